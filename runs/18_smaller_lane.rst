A smaller lane at the same function
===================================

The cell count of release 1.0 (record "Where the tile's cells go at
release 1.0") put 994 cells a lane in the inverters behind the flops, the
hold gates and the reset gates (its lines 18 to 24), and 499 of the 513
hold cells in six banks of registers that share one enable: the delay
line, HEADER, SEED, CTRL, the two error counters and the PRBS sequence. We
took three changes at that cause and measured each at synthesis of the
whole tile (``make tile-synth THREADS=4``) before keeping it. The locked
bench of release 1.0 judged every change.

Clock gates on shared-enable banks
----------------------------------

Each bank loads through a clock gate (the wrapper ``rxpt_clock_gate``, test
enable ``scan_en``) in place of its hold multiplexer. Every gate is opened
by the lane reset, so that the synchronous reset reaches every flop behind
it, and none of the lane registers, the bus endpoint, the net vote or the
checker's arming state sits behind the lane_en gate. To keep the register
gates' enables one gate behind registers, the bus endpoint now registers a
one-hot write strobe for each lane register instead of each lane decoding
the address (about 200 cells, kept because the error counter gates had
missed the gating check by up to 101 ps through the lane's own decode).

Figures from the synthesis script of release 1.0, one commit at a time.
Cell counts at this clock move by about 400 from one build to the next
with no change in the lanes, so the smaller steps are within that noise.

===========  ======  =========  ======  ===========================  ========
After        Cells   Registers  Area    Lane cells (unit touched)    Estimate
===========  ======  =========  ======  ===========================  ========
1.0          38,143  7,143      5,354   3,694 (registers 747)        +4 ps
CTRL, SEED,  37,748  7,143      5,310   3,655 (registers 704)        +8 ps
HEADER
Counters     37,237  7,143      5,271   3,604 (registers 673)        -2 ps
Strobes      37,442  7,148      5,259   3,623 (registers 677)        -4 ps
Delay line   36,999  7,148      5,156   3,577 (deskew 982)           -7 ps
Sequence     35,631  7,148      5,099   3,440 (checker 279)          -12 ps
Resets       36,075  7,148      5,096   3,488                        -25 ps
===========  ======  =========  ======  ===========================  ========

"Estimate" is synthesis' own estimate of the layout's slack at 666 ps
(FLOW-040). The lane has nine gates, 90 in the tile against 20:

=========================================  ==============================================  =============
Gate                                       Enable                                          Synthesis
=========================================  ==============================================  =============
``u_ctrl_gate``, ``u_seed_gate``,          the register's write strobe, or the reset        +75.5 ps
``u_header_gate``
``u_bit_errors_gate``                      count enable, clear or reset                     +166.2 ps
``u_word_errors_gate``                     count enable, clear or reset                     +152.5 ps
``u_line_gate``                            lane_en without a carry up, or the reset         +75.5 ps
``u_sequence_gate``                        arm, or an armed checker taking a word while     -32.5 ps
                                           its compare clock runs, or the reset
``u_datapath_gate``, ``u_check_gate``      unchanged from release 1.0                       +78.8, +59.8 ps
=========================================  ==============================================  =============

The gating slack is synthesis' ideal-clock figure without buffering
(``reports/synth_gating.txt``). The sequence gate's enable shares its
``arm`` term with the 31-bit seed select, a net of 33 loads, which synthesis
leaves unbuffered. The layout's repair buffers it, and sign-off's gating
check judges the routed tile (record "First layouts and sign-off at
release 2.0").

The header search's arrival (8 bits) and the tile's window counter (8 bits)
stayed ungated: their gain is below the noise. The bus endpoint has no
register that holds under an enable, and the deskew's held word loads in
every datapath cycle.

Resets the function does not need
---------------------------------

These registers take only reset or constant values within 8 cycles of the
lane reset, and every register that reads them keeps its reset and is held
in it meanwhile. The tile reset lasts 32 cycles or more with the rail up and
the clock running (TILE_RESET), and FLUSH adds 24, so no unknown start of
theirs reaches a port or a top flop.

===================================================  ====  ===============================================
Registers                                            Bits  Reason
===================================================  ====  ===============================================
Loop filter gain terms                               32    fed from partial_sum, reset a cycle earlier, and
                                                           the CTRL shifts
Loop filter swap and step pipes                      12    fed from the reset swap flag and phase
Deskew step pipes, override and carries              9     fed from those pipes and CTRL.slip_override_en,
                                                           which resets to 0; their readers keep resets
Header search match and match count                  24    fed from the tile's reset window flag and count
Window edge and the checker's attempt edge           2     copies of reset flags
Checker header_seen, counted, bit_count, word_error  8     new_words keeps its reset and holds them at 0
Tile sum group stage                                 32    sums of reset lane votes
Skew maximum group stage                             44    maxima of reset lane state
===================================================  ====  ===============================================

At 666 ps this change read 444 cells more and 3.9 um2 less; over five other
periods the cells moved by +578 to -437 and the area fell every time. We
kept it on area and on the job's rule. ``make power-cycle`` on the RTL
afterwards: 0 unknowns in 273 top signals and 0 errored words of 5,848.

Inverters behind QN
-------------------

Synthesis still stores each register's own value and maps flops only to
DFFHQN, which has the scan twin SDFH. The inverters can then go only into
the logic that reads QN. Synthesis barred the kit's weak sizes (``xp`` and
``x1p``), as the platform does, which leaves almost no inverting AND-OR or
OR-AND gate, so each inversion took an inverter of its own. Trials on the
RTL of release 1.0, from copies of the synthesis script:

=====================================  ======  =========  ========  ==================
Trial                                  Cells   Area um2   Estimate  Inverters behind QN
=====================================  ======  =========  ========  ==================
baseline (release 1.0's script)        38,143  5,354.0    +4 ps     4,094
inverting gates' weak sizes freed      37,197  4,625.8    -24 ps    2,875
and XOR2, XNOR2, HA weak sizes (kept)  36,139  4,615.4    -9 ps     2,727
and INVxp33/xp67                       36,434  4,627.5    -24 ps    2,862
NAND2 and NOR2 only                    39,554  5,295.6    +5 ps     3,508
=====================================  ======  =========  ========  ==================

The 6,352 AO32 hold and reset muxes became 6,158 OAI22xp33 that read QN
directly. Freeing the tiny inverters gave more cells and a slower tile, so
they stay barred, as do the delay cells and every flop but DFFHQN. The kept
trial went through the tile's layout flow in a scratch build with the
flow's repair lists unchanged: global route overflow 0 (3,852 tracks in the
first pass against 2,164), detailed route 5,416 violations in the first
iteration and 0 at the end, placed slack +17.3 ps, and a routed tile of
40,532 cells against 44,383, with setup +30.6 ps and hold +14.0 ps.
Sign-off's placement, lvs, electrical, slack, routing and drc checks passed
on it (setup +36.0 ps, hold +13.1 ps).

All three together
------------------

``make cell-count`` on the tile of this release against release 1.0's
(``flow/cell_count.py`` with both netlists; lines as in the record of
release 1.0):

====  ===============================  =======  ======  ======
Line  Row                              1.0      2.0     Change
====  ===============================  =======  ======  ======
3     deskew and delay line            999      872     -127
6     lane registers and counters      747      683     -64
7     lane level                       360      289     -71
9     lane total                       3,694    3,417   -277
16    tile total                       38,143   35,444  -2,699
18    inverters behind flops, a lane   389      263     -126
20    hold gates, a lane               513      37      -476
26    multiplexers, a lane             985      1,120   +135
28    other logic, a lane              936      1,109   +173
====  ===============================  =======  ======  ======

The tile's area fell from 5,354 to 4,473 um2 (16.5%) and its cells by 7.1%.
The hold gates are nearly gone, but part of their logic stays as the
two-way selects of the delay line and the reset values behind the gates,
which count as multiplexers and other logic. The lane is 3,417 cells
against the specification's estimate of about 2,300: its 688 flops and
their inverters alone take 951, and the header search's 16 compares of 32
bits take 520 AND-OR cells.

Bench, coverage and mutants
---------------------------

The locked bench passed at both levels after every commit (``signoff run
--only design,bench``). On the final RTL (``--only
design,bench,coverage,mutants``):

=====  ======================  ==========  ============  =============  ==========
Level  Coverage (lines, br.)   Mutants     Control       1.0            Bars
=====  ======================  ==========  ============  =============  ==========
tile   100%, 98.4%             29 of 30    19 of 20      96.7%, 100%    26, 14
top    99.6%, 98.6%            29 of 30    19 of 20      93.3%, 95%     26, 14
=====  ======================  ==========  ============  =============  ==========

Two new survivors at the tile hold the BIT_ERRORS gate's enable at 1 (the
reset term and the clear term each stuck at 1). An open gate only adds a
bit count made while the count enable is low, which happens when an errored
word is in the checker's two-stage compare pipeline as ``CTRL.check_en`` is
cleared outside an attempt or as an attempt starts. The ports can show it,
but no run of the locked bench puts errors in flight at those moments. They
are listed in ``tb/pending``. The top's survivors are those of release 1.0.
