Release 3.3
===========

Release 3.2 let the common loop settle for 1,024 cycles of ON before the
first attempt after power-up, counted from the entry to ON whatever the
lanes saw. The loop takes out the FE's frequency error only while there
are transitions, and ``ad_train`` is the block's only request to the far
end, so a far end that sends nothing until it is first asked, which the
specification allows, left the ILO code at its reset value for the first
attempt, and a lane could lock one bit off with ``ad_valid`` high. Release
3.3 asks the far end at once (``552c336``, revision 4 in ``6c94f91``),
lays the top out again once, and keeps the tile of 3.2 byte for byte.

Cause and fix
-------------

``rxpt_retrain`` counted ``LOOP_SETTLE_CYCLES`` (1,024) from the entry to
ON. The common loop moves the ILO code only on the lanes' votes, and a lane
votes only on transitions, so with a far end that holds its lines at a
constant level until the first rise of ``ad_train`` the wait passed with
the ILO code at 128. The first attempt then judged the headers while the
code still had to travel 100 codes to its target, and a lane's own loop
follows at most about 8 votes x 2^4 = 128 of a frequency error of 200 a
cycle: the case of release 3.1 came back for that far end.

The settling now runs after the far end has been asked. Each entry into ON
begins with a wake request: ``ad_train`` rises at the first edge in ON,
stays high for 1,008 cycles and falls for 16, as after a failed attempt,
and the first attempt rises at the edge at which the count ends, 1,024
edges after the wake's rise and 1,025 after the entry to ON, as at 3.2.
The wake drives only the port: ``rt_active``, ``rt_window`` and the target
load stay low, so no tile searches, arms its checker or changes its lock,
and nothing is judged or counted. ``STATUS[7]`` is high from the wake's
rise through its gap (one flop, ``waking_q``), and ``STATUS.revision``
reads 4. A retrain write, period expiry or lane error in the 1,024 cycles
starts nothing, as before. The times of an attempt after its rise, and of
``ad_valid`` after it, are those of 3.2.

Of the ways out, this keeps the first attempt's time and every stated
figure, fails no attempt, adds no count and asks no new behaviour of the
far end beyond answering a rise, which the specification already states.
Judging lock also on the lanes following the common phase was not taken:
it needs a measure of each lane's tracking that the tiles do not send to
the top, a change to both levels.

Tests on the RTL of 3.2 and of 3.3
----------------------------------

The new part of the run ``repairs`` (the bench's twelfth, ``+seed=13``),
``first_attempt_idle``, also runs alone. It makes three power-ups from
both resets (+200 and -200 with jitter 200 at the reset gain shift 1; +200
with jitter 5,200 at gain shift 0), each drawing its skews and jitter from
a seed of its own, and each followed by a power-up after an rx reset; the
far end holds its lines at 0 until the first rise of ``ad_train``. It asks
for the ILO code within 6 of its target at the first attempt's rise and
every valid word right. The model takes the first rise of each power-up
for the wake and checks its time (``ON_EDGES`` + 1 after the rail good
rise), its length (1,008) and its gap (16); ``+no_wake`` runs it against an
RTL without the wake, where every rise is an attempt's. The runs on 3.2
take ``+loose_timing +no_wake``; a first form of the model, which judged
the wake by its time, misread the paused power-up of ``carry_hold`` on
3.2, and ``083289a`` replaced it before the release run.

======================================  =================================  ==================
Run                                     3.2 (``25bbf2c``)                  3.3 (``083289a``)
======================================  =================================  ==================
``+test=first_attempt_idle +seed=13``   FAIL: ILO code 128 at the first    PASS: 228, 28, 227
                                        attempt in all six power-ups       at the first
                                        (targets 228, 28, 228); no wrong   attempts
                                        word
``+test=loop +ilo_gain=0 +seed=1``      FAIL: lane 82 one bit off under    PASS: lock at the
                                        ``ad_valid`` (15 wrong words),     first attempt,
                                        ILO code 128 at the first attempt  code 227 to 228
``+test=repairs +seed=13``              FAIL: as ``first_attempt_idle``;   PASS
                                        the four parts of 3.2 pass
======================================  =================================  ==================

The 3.2 column runs the bench of ``083289a`` on the RTL of ``25bbf2c`` with
``+loose_timing +no_wake``, which drop only the timing checks that the
change moved and expect no wake request.

The six power-ups of ``first_attempt_idle`` show no wrong word on the 3.2
RTL at 128 lanes: a lane one bit off needs its loop to lose the common
phase in the window, which few draws do at 128 lanes. Sweeps of its
power-ups on the 3.2 RTL gave none either: 120 with pinned draws (draws 1
to 40 of each case), 120 drawn from the run's seed (seeds 1 to 40) and 80
pairs at gain shift 0 or 1, jitter 200 or 5,200 and both signs (seeds 1 to
10), and neither did 36 pairs at 80 lanes (below). Of 48 loop runs on the
3.2 RTL (gain shifts 0 and 1, seeds 1 to 24), one showed wrong words, the
run in the table. The test fails on 3.2 on the cause,
the ILO code at the first attempt, in every power-up; the loop run above is
the one run in hand that shows the wrong words on 3.2, as at its release.

The loop runs (``+test=loop +ilo_gain=G``, seeds 1 to 3, both signs,
jitter 5,200; far end at 0 from the rx reset to the wake) on ``790297d``:
every power-up locked at its first attempt, 1,493 cycles after the release
of the rx reset (3.2: up to 1,752, a second attempt), and the ILO code came
within 6 of its target 807 to 826 cycles after it at G = 0, 485 to 498 at
G = 1 and 322 to 359 at G = 2 (3.2: 1,838 to 1,877, 1,496 to 1,519, 1,357
to 1,398), before the first attempt's rise at 1,210. None of the 36
power-ups showed a wrong word; at G = 5 the code swings between the rails,
as at 3.2. The design specification's table (section "Loop gain") gives
them all.

Trial at 80 lanes
-----------------

The bench was built once at 80 lanes (``LANES_PER_TILE`` 10 in copies of
the RTL of 3.2 and of 3.3, outside the tree) for the lane count of the
case. On 3.2, 36 power-up pairs of ``first_attempt_idle`` (seeds 1 to 12
of each case, draws from the run's seed) showed no wrong word and the ILO
code at 128 at every first attempt. On 3.3, 12 pairs: at the reset gain
shift the code was 228 or 28 (one 29) at the first attempt; at gain shift 0
it was 221 against 228 in all four, 7 codes off where the test asks for 6,
with no wrong word. At 80 lanes the common loop's share at gain shift 0 is
1/410 a cycle, and the wait of 1,024 cycles does not scale with the lane
count (pending row ``first_attempt_gain0_80_lanes``).

Proof
-----

``attempt_timing`` (``tb/proofs``) now also shows that while the wake
request and its gap last the retraining unit stays idle and the tiles see
no attempt, window or target load (PDR, 26 s). With the wake also raising
the row copy of ``rt_active`` (an edited copy of the RTL outside the tree)
the assertion fails at step 156. ``make proofs``: all seven pass and every
bad task fails.

Layout
------

Only the top changes, so only the top was laid out again (``make top
tile-views top-views THREADS=8``, from a copy of 3.2's build folder: the
tile's stages found their inputs unchanged, and its DEF ``5c031768`` and
GDS ``b0997676`` are 3.2's). The flow's figures of the two top layouts:

==================================  ==========  ==========  ===============
Top layout (flow figures)           Setup SS    Hold FF     DEF
==================================  ==========  ==========  ===============
RTL of ``552c336`` (revision 3)     +51.7 ps    +15.1 ps    ``37d44c71``
RTL of ``6c94f91`` (revision 4)     +23.9 ps    +15.0 ps    ``2c603ffe``
==================================  ==========  ==========  ===============

The revision constant alone moved the routed setup by 28 ps: the top's
setup moves by up to 30 ps with any change of its placement (integration
notes, "What was not checked"). The second is the released layout. Its
whole sign-off run (``790297d``, ``--record``) read setup +29.8 ps at SS and
hold +11.6 ps at FF and passed every check but ``levels``, whose tile run,
of 3.2, predated the top's RTL change. The top's mean rx_clk arrival moved
to 506.1, 388.3 and 320.8 ps (9.0, 7.0 and 5.9 ps later), and the FE view's
balance follows it (``c82343b``). The own checks on that build (flat timing,
clock tree, netlist checks, IR sum, scan shift, equivalence, FE
integration, the inject's bench and the 26 check cases) passed before the
release run.

Seed regression
---------------

``make seed-regression JOBS=3`` ran every run of the bench over seeds 1 to
50 on the RTL and bench of ``083289a`` (600 runs, shared by both levels,
beside the release run at low priority): 600 passed, none failed or timed
out.

Release run
-----------

The figures that sign-off's record check compares were recorded first
(``--record``, committed in ``3fbc666``): the tile's bench figures from its
bench check, the top's from its whole run; the layouts, RTL and bench
figures did not change after that. A first start of the release command on
``016d66e`` was stopped after ten minutes, when the model's time test for
the wake (above) was found to misread paused power-ups on the 3.2 RTL, and
``083289a`` replaced it. From a clean clone of ``083289a`` beside the
project, with an empty build folder, ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` ran for 140 minutes, with the power cycle on
the routed netlists beside the whole runs (about 4,950 s a seed). Its
verdicts::

    SIGNOFF PASS rxpt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check-cases: 26 of 26 cases failed as expected
    power_cycle: PASS (seed 1, 22 s)          (the RTL)
    power_cycle: PASS (seed 1, 4953 s) ... (seed 4, 4956 s)
    signoff: every step passed

Both whole runs passed with the release bars, the die-area goals and the
record check (tile 30 of 30 figures, top 31 of 31 within 2%), and every own
script passed: flat timing and the clock tree at SS and FF, the netlist
check, the IR sum, scan shift and capture and equivalence of both levels,
the four-state power cycle on the RTL and on the routed netlists of seeds 1
to 4 (0 unknowns, 0 errored words; seed 1 showed one word after the power
cycle with the bit that a step down never sampled, lane 69, on the RTL and
on the routed netlists alike, which the run accepts and reports: pending
row ``power_cycle_step_down_bit``), the FE view's balance against the run's
mean arrival and FE integration at SS, TT and FF, the inject's unit bench,
the proofs (all seven pass, every bad task fails) and the 26 check cases.
The layouts are those of the working build: tile DEF ``5c031768...`` and
GDS ``b0997676...`` (3.2's), top DEF ``2c603ffe...`` and GDS
``5d8a64c3...``.

=======================================  =======================  =======================
Figure                                   3.2 (``450c8d8``)        3.3 (``083289a``)
=======================================  =======================  =======================
Tile cells (no fill, taps or decaps)     66,974                   66,974 (the same tile)
Top cells                                23,588                   23,565
Block cells, without spares              559,380, 553,845         559,357, 553,821
Synthesized cells, tile / top            57,101 / 10,793          57,101 / 10,790
Power at TT, retraining window           333.4 mW (tile 38.9,     334.2 mW (tile 38.9,
                                         top 22.4)                top 22.6)
Setup at SS, tile / top                  +22.3 / +49.6 ps         +22.3 / +29.8 ps
Hold at FF, tile / top                   +14.0 / +13.9 ps         +14.0 / +11.6 ps
Flat setup at SS: func, tiles_off,       +16.7, +17.0, +492.1 ps  +16.7, +17.0, +489.9 ps
shift
Flat hold at FF                          +9.1 ps                  +9.4 ps
Insertion, SS / FF                       538.9 / 339.9 ps         548.3 / 343.8 ps
Skew, SS / FF                            33.9 / 22.8 ps           36.4 / 23.9 ps
Mean rx_clk arrival, SS, TT, FF          497.1, 381.3, 314.9 ps   506.1, 388.3, 320.8 ps
IR top: VDD, VDD_RX, VSS                 0.957, 0.892, 1.547%     0.985, 0.894, 1.577%
IR added at 1.25x: VDD_RX, VSS, VDD      1.56, 2.35, 1.20%        1.56, 2.38, 1.23%
SLVT: tile, top, overall (by count)      0.0, 16.2, 0.7%          0.0, 27.2, 1.1%
Coverage, lines and branches             tile 100 / 99.3%, top    tile 100 / 99.3%, top
                                         99.6 / 99.0%             99.6 / 99.0% (982 of
                                                                  986, 379 of 383)
Mutants, all and control                 tile 96.7 / 100%, top    tile 96.7 / 100%, top
                                         86.7 / 95%               86.7 / 95%
Bench run time, tile / top               182 / 190 s              197 / 194 s
=======================================  =======================  =======================

The top's setup is 19.8 ps thinner and its SLVT share 11 points higher
than at 3.2 with the same outline, floorplan and flow: the netlist of the
revision change placed otherwise, and repair met timing with more SLVT.
The path was not traced further; the share stays under the 32% limit. The
mutant survivors are those of 3.2: in the tile, lane 2's early error for a
step down (``down_ahead``); at the top, tile 0 lane 1's deskew enable
without the lane start, tile 2 lane 4's start flag, tile 6 lane 6's exact
arrival reset, and the two of 3.0 that the proofs ``answer_reset`` and
``scan_gates`` answer. Of the 50 mutants of the top's draw, one fell in
the retraining unit (the latest-arrival tree, caught) and none in the
wake's logic, so sign-off's mutants did not exercise it; the bench's model
checks the wake's time, length and gap in every power-up, and the proof
``attempt_timing`` its reach. Better tests for the four survivors were
not written in this release (pending row ``mutant_survivors_3_2``).

CI
--

``.ci/run`` on a clean clone of ``083289a`` with an empty home folder
(``make -j2 ci THREADS=8``) passed in 1,751 s (29.2 minutes), against the
30-minute aim, with the last 28 minutes of the release run beside it. CI
on the landing of release 3.2 took 1,897 s (31.6 minutes); most of the time
is sign-off's function checks, whose mutants repeat the bench's runs, 197 s
at the tile and 194 s at the top in the release run.

Not run
-------

* No drc draw beyond the release run's was run on the 3.3 top: 1,171 of
  its 1,464 windows were never judged. The tile is 3.2's, and its draw
  judged the same 36 windows as 3.2's whole run (``drc_windows.py`` on
  both reports: 36 in all), so 114 were never judged.
* No data failure of the case was reproduced on the 3.2 RTL within the
  bench's new test; its failure there is on the ILO code at the first
  attempt (above).
* The layouts were not repeated with other placement seeds, and the top's
  thinner setup was not traced.
