Release 3.2
===========

Release 3.1 delivered words that were not the lane's stream while
``ad_valid`` was high in four cases, each with every input within its
documented range, and its CI never judged the routed top. Release 3.2
mends the four in the RTL (``ff7fd3c``, ``20cef7e``), lays both levels out
again from it once, and adds the top's routing and slack check, scan shift
and equivalence to CI (``b21e1a8``). Release commit ``7065481``, whose
layouts, views and sign-off are those of ``450c8d8``, the commit of the
release run.

Causes and fixes
----------------

* **First attempt during the common loop's settling.** The first attempt
  after power-up started one edge into ON. At a frequency error of 200 a
  lane's proportional path follows at most about 8 votes x 2^4 = 128 a
  cycle, so a lane locked on its header while the ILO was still far from
  its target fell a unit interval behind without a step and tracked the
  next bit. No attempt now starts in the first 1,024 cycles of ON
  (``LOOP_SETTLE_CYCLES``), and the first starts 1,025 edges after the
  sequencer enters it. The wait serves only a far end that transmits from
  the time the tiles are on; a far end silent until the first ``ad_train``
  leaves the ILO at its reset code, and the bench's loop run at gain shift
  0 then showed a lane one bit off on the 3.2 RTL (pending row
  ``first_attempt_silent_far_end``).
* **A carry that the delay cannot take.** At delay 0 a carry up held the
  delay and repeated a word, and the lane error reached the valid flag
  through two tile stages and the row register, 8 edges after the first
  late word was at the port. The lane now raises its error when the step's
  code leaves the code register, FE_CODE_DELAY + 4 edges ahead of the
  carry; the slip and delay then are those that the step meets, since two
  steps in one direction lie at least 10 cycles apart (proof
  ``loop_steps``) and a step the other way still on its way rules the carry
  out. The tile sends the error in one stage and the top's valid flag takes
  it, so ``ad_valid`` is low from the first word sampled at the new code.
  The proof ``error_ahead`` shows that every such carry on a locked lane
  finds the error set, with no override in the 9 cycles before it.
* **Arrival saturated at 0.** A carry down between the match and the load
  at arrival 0 left the arrival at 0, so the lane loaded the target and
  locked one word ahead. The arrival is now kept exactly, two bits wider
  (proof ``arrival_exact``: within one of the recorded count), and the
  tile's latest arrival and ``ARRIVAL`` take it within 0 to 255.
* **Disabled lane kept its lock.** ``locked`` and ``lane_error`` sat behind
  the lane_en clock gate, where the window start did not reach them. They
  now run on the free clock; a disabled lane is not locked and drops a
  pending load. The new test then found that a lane switched on again
  sent its held delay line at once, with ``ad_valid`` high for 8 cycles:
  a lane written on now starts its datapath 12 cycles later, while the
  lock check counts it, not locked, from the write, so ``ad_valid`` falls
  10 edges after the write and the restarted lane's first word reaches the
  port 14 edges after it.
* **CI.** The top's ``top-layout-check``, ``scan-shift-top`` and
  ``equivalence-top`` join the CI targets (2, 21 and 8 s on the 3.2
  layout).

Tests on the RTL of 3.1 and of 3.2
----------------------------------

The run ``+test=repairs +seed=13`` (the bench's twelfth) holds four tests,
each also a run of its own. On the RTL of ``1d3f87b``, with
``+loose_timing``, which drops only the timing checks that the change
moved (the first attempt's time, the rise of ``ad_train`` against the
carry, the ILO code at the first attempt):

===================  =============================================================  ======
Test                 3.1 (``1d3f87b``)                                              3.2
===================  =============================================================  ======
``first_attempt``    FAIL: valid words match no stream offset common to the lanes   PASS
                     (power-up at +200, jitter 5,200, gain shift 0, 119-word
                     filler; ILO code 128 at the first attempt against 228)
``carry_hold``       FAIL: lane 1's eight words after the held carry, one word      PASS
                     late, with ``ad_valid`` high
``arrival_ends``     FAIL: valid words match no common offset; delay 3 loaded       PASS
                     where 4 is due
``lane_off_window``  FAIL: ``STATUS.locked`` set on the lane switched off through   PASS
                     an attempt, then about 300 valid words three words off
===================  =============================================================  ======

``first_attempt`` passes at seeds 1 to 5 on 3.2; its failing power-up
draws from a fixed seed of its own, since at 128 lanes only 3 of 150 draws
showed case 1 on the 3.1 RTL. ``arrival_ends`` runs its early lanes at
``kp_shift`` 6, not 7: at 7 a lane whose code sits between the swap bounds
steps over and over and drops header matches.

Layout
------

Both levels were laid out again from the mended RTL with the flow of 3.1
(``make top THREADS=8``, about four minutes for both). Three changes to the
tile's flow came out of the first layouts:

* **Outline kept.** The 3.2 netlist is 0.9% larger, and the outline
  derived from it took one row more (143.856 x 90.72 um), which moved the
  top's outline and every bump site. The floorplan now keeps 3.0's 327
  rows while the planned utilization stays under 0.70 (it is 0.685), so
  the tile is 143.424 x 90.45 um and the top 1,213.92 x 114.75 um, as at
  3.0 and 3.1.
* **Pins kept.** The pin placer's choice within each lane's span follows
  the netlist: the 3.2 netlist moved 952 of the tile's 1,005 signal pins,
  and with them 6,984 of the top's 7,248 ports, which stand in line with
  the tile pins. ``flow/tile/pin_record.tcl`` wrote the pins of 3.0's tile
  (DEF ``db9c57a5``, rebuilt from ``e36b780``) into
  ``flow/tile/pins_3_0.txt``, and the pins stage places every pin from it.
  The top's LEF then has every port of 3.1 on its layer at its place and
  size; 593 tile pins come out 1 nm longer into the tile than the record.
* **Output buffers kept.** Hold repair had turned 76 of the tile's 429
  output buffers into HB1 delay cells, whose slow edge (186 ps into 15 fF)
  ran through the top's clamp and wire: ``scan_out[6]`` of tile 0 missed
  setup by 9.9 ps in the flat func timing at SS, where the top's flow read
  +4.0 ps from the tile's view. The output buffers and their port nets are
  now left out of repair, so hold is padded ahead of them; every output
  pin is driven by its BUFx2, and flat func setup at SS reads +16.7 ps.

Each check that the project wrote for these was seen to fail on a bad
input: the kept outline with the utilization limit set to 0.60, and the
pin record with one pin taken out.

==============================  ==========  ==========  ==========  ==========
Build (flow figures, ps)        Tile setup  Tile hold   Top setup   Top hold
                                SS          FF          SS          FF
==============================  ==========  ==========  ==========  ==========
First layout (outline grown)    +15.7       +14.0       +28.8       +15.0
Outline kept                    +13.5       +14.5       +38.4       +15.1
Pins from the record            +26.3       +14.1       +4.0        +14.9
Output buffers kept             +28.3       +14.2       +29.9       +15.1
Lane start (released layout)    +16.7       +14.7       +41.7       +15.0
==============================  ==========  ==========  ==========  ==========

The flow's tile setup is that of ``scan_en`` into the clock gates, which
the flow times with ``scan_en`` free; sign-off holds it at 0 in func. The
released layouts: tile DEF ``5c031768...``, GDS ``b0997676...``; top DEF
``07bccacb...``, the same from the release clone as from the working
build.

Release run
-----------

Sign-off's record check compares a run's main figures with
``runs/signoff.csv``, so the figures of the 3.2 layouts were recorded
first (``--record``): the tile's from a whole run (SIGNOFF PASS, 27
passed), the top's from runs of the checks that give them and its block
power from ``power`` with ``levels`` (``450c8d8``). From a clean clone of
``450c8d8`` beside the project, with an empty build folder, ``make signoff
THREADS=8 SIGNOFF_ARGS=--release`` ran for 150 minutes, with the power
cycle on the routed netlists beside the whole runs (86 minutes a seed).
Its verdicts::

    SIGNOFF PASS rxpt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check-cases: 24 of 26 cases failed as expected
    power_cycle: PASS (seed 1, 5151 s) ... (seed 3, 5154 s)
    power_cycle: FAIL: simulator exit code 143 after 1998 s (seed 4)
    signoff: FAIL

Both whole runs passed with the release bars, the die-area goals and the
record check, and every own script passed but these three items, none of
them a fault of the design:

* Seed 4 of the power cycle on the routed netlists was ended at 1,998 s by
  a ``pkill`` of ours whose pattern, meant for a loop of drc draws on the
  working build, also matched that simulation. It was run again alone on
  the same netlists of the release clone (4 threads, a folder of its own):
  POWER CYCLE PASS in 4,589 s, with 0 unknowns over 20,427 top signals, 0
  errored words and every spare flop at 0, as seeds 1 to 3.
* Check case ``floorplan_pin`` could not build its faulty input: the tile's
  pins, now placed from the record, stand FIXED in the placed DEF, and the
  case's edit matched PLACED alone. Its edit takes both since ``af728c4``.
* Check case ``cell_count_truncated``: the cell count failed on the
  truncated netlist, but with "the netlist ends before the end of module"
  where the case looked for "ends inside a statement", since the 3.2
  netlist, cut at half its lines, ends between two statements. The case
  takes both since ``7065481``.

Both cases, run again in the release clone at ``7065481`` on its build,
failed as expected. Neither commit touches an input of the layouts or of
sign-off.

Its layouts are those of the working build: tile DEF ``5c031768...``, GDS
``b0997676...``; top DEF ``07bccacb...``.

=======================================  =======================  =======================
Figure                                   3.1 (``e36b780``)        3.2 (``450c8d8``)
=======================================  =======================  =======================
Tile cells (no fill, taps or decaps)     65,613                   66,974
Top cells                                23,903                   23,588
Block cells, without spares              548,807, 543,168         559,380, 553,845
Synthesized cells, tile / top            56,629 / 10,865          57,101 / 10,793
Power at TT, retraining window           337.9 mW (tile 39.4,     333.4 mW (tile 38.9,
                                         top 22.8)                top 22.4)
Setup at SS, tile / top                  +42.1 / +65.6 ps         +22.3 / +49.6 ps
Hold at FF, tile / top                   +13.8 / +12.1 ps         +14.0 / +13.9 ps
Flat setup at SS: func, tiles_off,       +8.3, +33.4, +519.7 ps   +16.7, +17.0, +492.1 ps
shift
Flat hold at FF                          +6.0 ps                  +9.1 ps
Insertion, SS / FF                       550.4 / 348.3 ps         538.9 / 339.9 ps
Skew, SS / FF                            42.3 / 29.5 ps           33.9 / 22.8 ps
Mean rx_clk arrival, SS, TT, FF          510.1, 391.4, 323.0 ps   497.1, 381.3, 314.9 ps
IR top: VDD, VDD_RX, VSS                 0.936, 0.904, 1.567%     0.957, 0.892, 1.547%
IR added at 1.25x: VDD_RX, VSS, VDD      1.50, 2.35, 1.17%        1.56, 2.35, 1.20%
SLVT: tile, top, overall                 5.4, 16.5, 5.8%          0.0, 16.2, 0.7%
Tile utilization, routed                 70.4%                    71.9% (limit 72%)
Die area, tile / top (goals 13,100 /     12,973 / 139,297 um2     12,973 / 139,297 um2
140,700)
Coverage, lines and branches             tile 100 / 98.4%, top    tile 100 / 99.3%, top
                                         99.6 / 98.7%             99.6 / 99.0%
Mutants, all and control                 tile 100 / 95%, top      tile 96.7 / 100%, top
                                         93.3 / 100%              86.7 / 95%
Bench run time, tile / top               103 / 103 s              182 / 190 s
=======================================  =======================  =======================

The tile's setup fell by 19.8 ps and its utilization rose by 1.5 points
with the 0.9% larger netlist in the kept outline; the tile is now 0.1
point under the netlist check's 72%. The tile has no SLVT cell: its
placement met timing with LVT alone, where 3.0's needed 5.4%.

The own scripts of the run: flat timing and the clock tree at SS and FF,
the netlist check (3,432 clamps on VDD, SLVT, utilization 71.9% and 8.7%),
the IR sum, scan shift and capture of both levels, equivalence of both
levels, the four-state power cycle on the RTL, the FE view's balance
against the run's mean arrival and FE integration at SS, TT and FF, the
inject's unit bench, the proofs (all seven pass, every bad task fails) and
the check cases as above. The power cycle on the RTL (seed 1) and on the
routed netlists of seeds 1 to 3 passed with 0 unknowns over 20,427 top
signals, 0 errored words and every spare flop at 0.

Sign-off's mutants left survivors within the bars. Four of them touch new
logic of 3.2 that no run reaches yet (a pending row names each): in the
tile, lane 2's early error for a step down kept off by an up step stuck in
flight; at the top, tile 0 lane 1's deskew taking the enable without the
lane start, tile 2 lane 4's start flag set while the lane is off, and tile
6 lane 6's exact arrival resetting to 64. Better tests for them were not
written in this release.

CI
--

``.ci/run`` on a clean clone of ``450c8d8`` with an empty home folder
(``make -j2 ci THREADS=8``, now with the top's routing and slack check,
scan shift and equivalence) passed in 30.9 minutes, against the 30-minute
aim (3.1: 19.1). The release run's own checks and the rerun of power-cycle
seed 4 ran beside it. Most of the time is sign-off's function checks, whose
mutants repeat the bench's runs, now 175 s at the tile and 165 s at the
top in that run.

Not run
-------

* The seed regression was not run on the 3.2 RTL and bench.
* No drc draw beyond the release run's was run on the 3.2 layouts: 114 of
  the tile's 150 windows and 1,171 of the top's 1,464 were never judged.
* ``first_attempt``'s failing power-up on the 3.1 RTL is one fixed draw
  (3 of 150 draws failed there); no test of the 3.2 RTL with a far end
  silent until the first ``ad_train`` shows the absence of wrong words,
  and the loop run showed one (pending row
  ``first_attempt_silent_far_end``).
* The layouts were not repeated with other placement seeds.
