Where the tile's cells go at release 1.0
========================================

The lane came out at about 3,700 cells against the specification's
estimate of 37,000 cells for a 16-lane tile, about 2,300 a lane. Before
release 2.0 makes the lane smaller we count where its cells go, by unit and
by kind, so that every later change can be set against a line of this
count.

Run: ``make cell-count THREADS=2`` on ``build/rxpt_tile/synth.v``, which
runs ``flow/cell_count.py`` and writes
``build/rxpt_tile/reports/cell_count.rst``. The netlist is the release
run's synthesized tile (release 1.0, commit ``a8e9db4``, RTL ``13f11e0``,
SHA-256 ``84305823d49f...``). ``make tile-synth THREADS=2`` from this
branch, whose RTL, synthesis script and constraints are those of
``a8e9db4``, gave the same file byte for byte (its estimate met the 666 ps
clock with 4 ps to spare), and the script gives the same tables on both. The line numbers below are those of the tables at
the end of this record.

Units and kinds
---------------

A cell's unit is the module path in its instance name, such as
``g_lane[3].u_lane.u_deskew``, written with ``.`` or ``/``. Synthesis
optimizes across module borders and then groups the cells back into their
modules, so a cell that serves a unit can be named at the lane level. Every lane has the same count
in every unit and kind.

Every cell takes exactly one kind, in this order:

* Flops: cells with a clock and a D pin. All are DFFHQN, with QN only.
* Clock gates: the ICG cells.
* Inverters behind flops: an inverter whose input is a flop's QN.
* Adders: FA, HA and MAJ cells by type, and an XOR or XNOR that reads an
  output of one of them or drives one of their inputs. The XORs of the
  PRBS sequence and of the compares touch no such cell and stay in other
  logic. A sum that synthesis built from other cells, such as most of the
  error counters' increments, is not seen as an adder.
* Hold gates: the D gate of a flop that reads the flop's own value, from
  QN or from an inverter behind it. The D gate is the cell that drives D,
  or the cell behind it where D is driven by an inverter of its own, and
  that inverter counts with the gate ("inverters at D").
* Reset gates: a D gate that is no hold gate and reads a reset net. The
  reset nets are found from the port ``tile_rst_n``: the flops that it
  reaches through flops, inverters and buffers alone (the reset pipe),
  their outputs and the inverter and buffer trees behind them.
* Multiplexers: AND-OR and OR-AND cells with two or more terms of two or
  more inputs each (AO22, AO32, AO221, AO332, OA22, OA332, OAI22 and so
  on), which are not hold or reset gates. This is a class by cell shape.
  In the header search these cells make the compare, not a selection.
* Other logic: every other cell, inverters not behind a flop included.

The register tables group the flops by register name and give each
register its flops, the inverters behind them, and the hold and reset gates
that drive their D pins.

What holds the cells
--------------------

The lane has 3,694 cells (line 9), 1.61 times the estimate (line 139).
Sixteen such lanes with this tile's shared logic would be 60,307 cells
against 37,000 (line 140). The shared logic is small: 1,203 cells of the
tile's 38,143 (lines 11 to 15).

By unit, the deskew and delay line (999, line 3), the header search (749,
line 4) and the lane registers with their error counters (747, line 6) hold
two thirds of the lane. The lane level's 360 cells (line 7) are mostly 237
inverters behind the flops of the units below (line 49).

By kind, the 688 flops (line 17) bring 994 cells more: 389 inverters behind
QN (line 18), 513 hold cells (line 20) and 92 reset gates (line 22). That
is 27% of the lane, and 71% of the 1,394 cells that the lane is over the
estimate. The multiplexers (985, line 26) are for the most part the header
compare (520 in the header search, line 46). The adders are small (89, line
25).

Candidates for release 2.0
--------------------------

Clock gating of shared-enable banks. These registers hold under one enable
for the whole bank, and hold 499 of the lane's 513 hold cells:

=========================  ==========  =====  ===========  =========  ==========
Bank                       Lines       Flops  Hold cells   Inverters  All cells
=========================  ==========  =====  ===========  =========  ==========
Delay line                 62          176    288          64         528
HEADER                     93          32     32           32         96
SEED                       95          31     31           31         93
CTRL fields                97 to 105   19     18           19         56
Error counters             92, 94      64     99           29         192
PRBS sequence              83          31     31           31         93
Total                                  353    499          206        1,058
=========================  ==========  =====  ===========  =========  ==========

A gate takes the hold term out of each D gate. It does not take the whole
gate: the registers with a reset keep a reset gate, and the delay line keeps
its choice between one and two words back. Most of the inverters stay as
well, because they also feed the compares and the read port: only 15 a lane
are read by nothing but their own hold gate (line 19). We did not estimate
the saving.

Resets. The lane has 92 reset gates, 61 of them two-input gates that do
nothing else (line 23). The specification names the resets of I, P, the
code, the swap flag, slip, delay and arrival. The pipeline registers
between them are the candidates: the partial sums (16 gates, line 51) and
the two gain terms (17, lines 54 and 55) in a lane, and in the shared logic
the tile sum (40, lines 111 and 112) and the bus endpoint's read data (32,
line 121). Each must be shown to leave no unknown after power-up in the
four-state power cycle before its reset goes. The count understates the
cost of resets, because synthesis often folds the reset into a term shared
with an enable or a clear ahead of the D gate (the integral and the vote,
lines 57 and 108), and such a gate is counted by its shape.

Inverters behind QN. Every register that logic, a port or another register
reads needs one (389 a lane, line 18). Between two registers, as in the raw
word pipeline (48, lines 63 to 65), the inverter is there because synthesis
keeps every register in its own polarity, so that the equivalence check can
pair them. Storing alternate stages inverted would save some of these, at
the cost of that rule. The others serve the compares, the read data (line
96) and the output register (line 66), and stay as long as the flops have
QN only.

Checks on the count
-------------------

* The parser is strict. A case of ``make check-cases`` cuts the netlist at
  half its size, inside a cell. ``make case-cell_count_truncated`` failed
  as expected with the message below (the whole of ``make check-cases`` was
  not run). By hand the script also failed on an empty file, a pin with an
  unknown token, a bus range on a pin, a netlist with no lane and a reset
  port that is missing.

  ::

      cell_count: FAIL: build/cases/cell_count_truncated/synth.v:138272: the netlist ends inside a statement

* The comparison of the netlist with itself (``flow/cell_count.py A B``)
  gave a change of 0 on every row.
* The flop names carry synthesis's register kind, which the script does
  not read. By those marks 3,387 flops have a synchronous reset: 1,041 have
  a reset gate here, 1,586 carry the reset in their hold gate, and for 760
  it is folded ahead of the D gate. Of the 1,958 flops with an enable,
  1,896 have a hold gate. The other 62 read their own value one or two
  gates further back (``lane_en`` through its OR with the reset, which
  also enables the datapath clock gate), and 20 of them take a reset gate
  instead. The 1,760
  delay-line flops have hold gates without an enable mark, because the RTL
  writes the hold as an AND-OR.
* No adder drives a D pin, so the order of adders before hold gates changes
  nothing here.

Not checked: that the shapes counted as multiplexers select data, and how
many cells clock gating or fewer resets would save. Both need a synthesis
of the changed RTL, which the comparison mode of the script is for.

Tables
------

The tables as ``make cell-count`` wrote them for the release netlist.

Cells by unit, one lane
~~~~~~~~~~~~~~~~~~~~~~~

====  =================================  =====  ======
Line  Unit                               Cells   Share
====  =================================  =====  ======
1     phase detector                       158    4.3%
2     loop filter                          336    9.1%
3     deskew and delay line                999   27.0%
4     header search                        749   20.3%
5     PRBS31 checker                       342    9.3%
6     lane registers and error counters    747   20.2%
7     lane level                           360    9.7%
8     clock gates                            3    0.1%
9     lane total                         3,694  100.0%
====  =================================  =====  ======

Cells by unit, tile
~~~~~~~~~~~~~~~~~~~

====  =====================================  ======  ======
Line  Unit                                    Cells   Share
====  =====================================  ======  ======
10    lanes                                  36,940   96.8%
11    tile sum                                  183    0.5%
12    skew maximum                              403    1.1%
13    bus endpoint                              419    1.1%
14    reset pipe                                 13    0.0%
15    window counter and other shared logic     185    0.5%
16    tile total                             38,143  100.0%
====  =====================================  ======  ======

Cells by kind, one lane
~~~~~~~~~~~~~~~~~~~~~~~

====  =========================================  =====  ======
Line  Kind                                       Cells   Share
====  =========================================  =====  ======
17    flops                                        688   18.6%
18    inverters behind flops                       389   10.5%
19    of which read only by their own hold gate     15    0.4%
20    hold gates                                   513   13.9%
21    of which inverters at D                      148    4.0%
22    reset gates                                   92    2.5%
23    of which two-input gates                      61    1.7%
24    of which inverters at D                        0    0.0%
25    adders                                        89    2.4%
26    multiplexers                                 985   26.7%
27    clock gates                                    2    0.1%
28    other logic                                  936   25.3%
29    lane total                                 3,694  100.0%
====  =========================================  =====  ======

Cells by kind, tile
~~~~~~~~~~~~~~~~~~~

====  =========================================  ======  ======
Line  Kind                                        Cells   Share
====  =========================================  ======  ======
30    flops                                       7,143   18.7%
31    inverters behind flops                      4,097   10.7%
32    of which read only by their own hold gate     150    0.4%
33    hold gates                                  5,136   13.5%
34    of which inverters at D                     1,480    3.9%
35    reset gates                                 1,043    2.7%
36    of which two-input gates                      674    1.8%
37    of which inverters at D                         2    0.0%
38    adders                                        946    2.5%
39    multiplexers                               10,167   26.7%
40    clock gates                                    20    0.1%
41    other logic                                 9,591   25.1%
42    tile total                                 38,143  100.0%
====  =========================================  ======  ======

Units by kind, one lane
~~~~~~~~~~~~~~~~~~~~~~~

====  =================================  =====  ===  ====  =====  ===  ===  ===  =====  =====
Line  Unit                               Flops  Inv  Hold  Reset  Add  Mux  ICG  Other  Total
====  =================================  =====  ===  ====  =====  ===  ===  ===  =====  =====
43    phase detector                        17    2     0     17   11   28    0     83    158
44    loop filter                           84    8     0     50   47   40    0    107    336
45    deskew and delay line                277   71   293     13    7  178    0    160    999
46    header search                         34    7     8      9    0  520    0    171    749
47    PRBS31 checker                        58   33    32      2   11  112    0     94    342
48    lane registers and error counters    178   31   180      0    3   96    0    259    747
49    lane level                            40  237     0      1   10   11    0     61    360
50    clock gates                            0    0     0      0    0    0    2      1      3
====  =================================  =====  ===  ====  =====  ===  ===  ===  =====  =====

Registers, one lane
~~~~~~~~~~~~~~~~~~~

====  ===============================  =================================  =====  ===  ====  =====  =====
Line  Register                         Unit                               Flops  Inv  Hold  Reset  Total
====  ===============================  =================================  =====  ===  ====  =====  =====
51    u_phase_detector.partial_sum     phase detector                        16    2     0     16     34
52    u_phase_detector.last_bit        phase detector                         1    0     0      1      2
53    u_loop_filter.phase              loop filter                           16    2     0     16     34
54    u_loop_filter.integral_term      loop filter                           16    2     0      8     26
55    u_loop_filter.proportional_term  loop filter                           16    1     0      9     26
56    u_loop_filter.code               loop filter                            7    7     0      7     21
57    u_loop_filter.integral           loop filter                           16    3     0      0     19
58    u_loop_filter.swap_pipe          loop filter                            4    1     0      4      9
59    u_loop_filter.down_pipe          loop filter                            4    0     0      3      7
60    u_loop_filter.up_pipe            loop filter                            4    0     0      3      7
61    u_loop_filter.swap               loop filter                            1    0     0      0      1
62    u_deskew.line                    deskew and delay line                176   64   288      0    528
63    u_deskew.aligner_word            deskew and delay line                 16   16     0      0     32
64    u_deskew.middle_word             deskew and delay line                 16   16     0      0     32
65    u_deskew.oldest_word             deskew and delay line                 16   16     0      0     32
66    u_deskew.out_data                deskew and delay line                 16   16     0      0     32
67    u_deskew.held                    deskew and delay line                 16    4     0      0     20
68    u_deskew.delay                   deskew and delay line                  4    4     4      0     12
69    u_deskew.slip                    deskew and delay line                  4    4     0      4     12
70    u_deskew.up_pipe                 deskew and delay line                  3    1     0      3      7
71    u_deskew.down_pipe               deskew and delay line                  3    0     0      3      6
72    u_deskew.new_words               deskew and delay line                  2    1     0      2      5
73    u_deskew.lane_error              deskew and delay line                  1    1     1      0      3
74    u_deskew.override                deskew and delay line                  1    1     0      1      3
75    u_deskew.carry_down              deskew and delay line                  1    1     0      0      2
76    u_deskew.carry_up                deskew and delay line                  1    1     0      0      2
77    u_deskew.locked                  deskew and delay line                  1    1     0      0      2
78    u_header_search.match            header search                         16    9     0      0     25
79    u_header_search.arrival          header search                          8    8     6      1     23
80    u_header_search.match_count      header search                          8    7     0      8     23
81    u_header_search.found            header search                          1    1     1      0      3
82    u_header_search.pending          header search                          1    1     1      0      3
83    u_prbs_checker.sequence_bits     PRBS31 checker                        31   31    31      0     93
84    u_prbs_checker.difference        PRBS31 checker                        16    0     0      0     16
85    u_prbs_checker.bit_count         PRBS31 checker                         5    2     0      0      7
86    u_prbs_checker.searching         PRBS31 checker                         1    1     0      1      3
87    u_prbs_checker.active_last       PRBS31 checker                         1    0     0      1      2
88    u_prbs_checker.armed             PRBS31 checker                         1    0     1      0      2
89    u_prbs_checker.counted           PRBS31 checker                         1    0     0      0      1
90    u_prbs_checker.header_seen       PRBS31 checker                         1    0     0      0      1
91    u_prbs_checker.word_error        PRBS31 checker                         1    0     0      0      1
92    u_lane_regs.bit_errors           lane registers and error counters     32   14    50      0     96
93    u_lane_regs.header               lane registers and error counters     32   32    32      0     96
94    u_lane_regs.word_errors          lane registers and error counters     32   15    49      0     96
95    u_lane_regs.seed                 lane registers and error counters     31   31    31      0     93
96    u_lane_regs.reg_rdata            lane registers and error counters     32   32     0      0     64
97    u_lane_regs.delay_override       lane registers and error counters      4    4     4      0     12
98    u_lane_regs.slip_override        lane registers and error counters      4    4     4      0     12
99    u_lane_regs.ki_shift             lane registers and error counters      3    3     3      0      9
100   u_lane_regs.kp_shift             lane registers and error counters      3    3     3      0      9
101   u_lane_regs.check_en             lane registers and error counters      1    1     1      0      3
102   u_lane_regs.delay_override_en    lane registers and error counters      1    1     1      0      3
103   u_lane_regs.integral_en          lane registers and error counters      1    1     1      0      3
104   u_lane_regs.slip_override_en     lane registers and error counters      1    1     1      0      3
105   u_lane_regs.lane_en              lane registers and error counters      1    1     0      0      2
106   fe_data_word                     lane level                            16    8     0      0     24
107   fe_edge_word                     lane level                            16    7     0      0     23
108   vote                             lane level                             6    6     0      0     12
109   window_last                      lane level                             1    0     0      1      2
110   fe_data_last                     lane level                             1    0     0      0      1
====  ===============================  =================================  =====  ===  ====  =====  =====

Registers, shared
~~~~~~~~~~~~~~~~~

====  ========================  =====================================  =====  ===  ====  =====  =====
Line  Register                  Unit                                   Flops  Inv  Hold  Reset  Total
====  ========================  =====================================  =====  ===  ====  =====  =====
111   u_tile_sum.group_sum      tile sum                                  32    5     0     30     67
112   u_tile_sum.tile_err       tile sum                                  10   10     0     10     30
113   u_skew_max.group_max      skew maximum                              32   24     0      0     56
114   u_skew_max.arrival_max    skew maximum                               8    8     0      0     16
115   u_skew_max.group_error    skew maximum                               4    0     0      4      8
116   u_skew_max.group_found    skew maximum                               4    0     0      4      8
117   u_skew_max.group_locked   skew maximum                               4    0     0      4      8
118   u_skew_max.found_all      skew maximum                               1    1     0      2      4
119   u_skew_max.locked_all     skew maximum                               1    1     0      2      4
120   u_skew_max.error_any      skew maximum                               1    1     0      1      3
121   u_tile_bus.rb_rdata       bus endpoint                              32   32     0     32     96
122   u_tile_bus.reg_wdata      bus endpoint                              32   32     0      0     64
123   u_tile_bus.request_wdata  bus endpoint                              32   32     0      0     64
124   u_tile_bus.reg_sel        bus endpoint                              10   10     0      4     24
125   u_tile_bus.request_addr   bus endpoint                               9    3     0      9     21
126   u_tile_bus.read_pick      bus endpoint                              10   10     0      0     20
127   u_tile_bus.reg_addr       bus endpoint                               4    4     0      4     12
128   u_tile_bus.rb_ack         bus endpoint                               1    1     0      1      3
129   u_tile_bus.reg_write      bus endpoint                               1    1     0      1      3
130   u_tile_bus.request        bus endpoint                               1    1     0      1      3
131   u_tile_bus.answered       bus endpoint                               1    0     0      1      2
132   u_tile_bus.issued         bus endpoint                               1    0     0      1      2
133   u_tile_bus.request_write  bus endpoint                               1    0     0      1      2
134   u_reset_pipe.rst_n        reset pipe                                11   11     0      0     22
135   u_reset_pipe.first        reset pipe                                 1    1     0      0      2
136   target                    window counter and other shared logic      8    8     0      8     24
137   window_count              window counter and other shared logic      8    8     6      0     22
138   active                    window counter and other shared logic      1    1     0      1      3
139   target_load               window counter and other shared logic      1    1     0      1      3
140   window                    window counter and other shared logic      1    1     0      1      3
====  ========================  =====================================  =====  ===  ====  =====  =====

Against the specification's estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  ==========================================  =======  ========  =====
Line  Figure                                      Netlist  Estimate  Ratio
====  ==========================================  =======  ========  =====
141   cells a lane                                  3,694     2,300   1.61
142   16 such lanes and this tile's shared logic   60,307    37,000   1.63
====  ==========================================  =======  ========  =====
