Seed regression of release 2.1
==============================

The bench has eleven runs, each with one fixed seed, and sign-off runs each
once. We ran every run over seeds 1 to 50 on the released RTL and bench of
release 2.1 (commit ``f066233``), once in the simulator and once in
Verilator, which sign-off runs. Both levels' design descriptions name one
bench (``rxpt_tb``, the same 31 files) and one list of runs, so each run was
made once a seed and counts for both levels: 550 runs a simulator.

The simulator failed 4 of the 550 runs and Verilator 5. All five failures
trace to the bench or its reference model, and none to the RTL. With the
four fixes below, both simulators pass 550 of 550.

The target
----------

``make seed-regression`` builds the bench once a level (once for both here)
and runs it ``JOBS`` at a time (default ``THREADS``, 4), each run in its own
folder under ``build/regress``. Only the seed of each run's plusargs
changes, so the extra plusargs (``+verilator+rand+reset+2`` of
``both_resets``) are kept. A run passes only with ``BENCH PASS`` as its
last verdict, no ``BENCH FAIL`` or error line, a ``$finish`` and exit status
0. A run that times out (``REGRESS_TIMEOUT``, 300 s), crashes or prints no
verdict fails and is counted as one that did not end, as is a run stopped by
the bench watchdog. The failing runs go to ``report.txt`` and
``failures.tsv``, and every run to ``runs.tsv``, with its time.

======================  ================================================  =========================
Variable                Meaning                                           Default
======================  ================================================  =========================
``SEEDS``               seeds, as ``1..50`` or a list such as ``3,12``    ``1..50``
``JOBS``                runs at a time                                    ``THREADS``
``REGRESS_DESIGNS``     design descriptions whose runs are taken          both levels
``REGRESS_DIR``         build folder of the regression                    ``build/regress``
``REGRESS_TIMEOUT``     limit of one run, in seconds                      300
``REGRESS_BENCH``       a built bench to run in place of a build
``VERILATE``            the build command, ``verilator`` for Verilator    the simulator
======================  ================================================  =========================

We saw the target fail on three bad inputs, each with exit status 2 from
make:

* a copy of the top's description with a second run ``+test=no_such_test``
  (seeds 1 and 2): 4 runs, 2 passed, 2 failed with "unknown test
  no_such_test";
* ``REGRESS_BENCH`` set to a script that exits 1 and prints nothing: 11
  runs, 11 failed, 11 did not end ("exit status 1 with no BENCH verdict");
* a script that prints one line and sleeps, with ``REGRESS_TIMEOUT=5``: 2
  runs, 2 failed, 2 did not end ("no end after 5 s").

Failures
--------

From the report of the released bench in Verilator (paths left out)::

    FAIL rxpt_tile,rxpt_top  test checker  seed 3  rx cycle 19856  fail: read of 8183 returned 00054359, model value 00054259 mask ffffffff (3 candidates)
    FAIL rxpt_tile,rxpt_top  test rx_reset  seed 33  rx cycle 14759  fail: lock after the reset sweep: ad_valid not high within 1500 cycles
    FAIL rxpt_tile,rxpt_top  test wraps  seed 12  rx cycle 60000  fail: watchdog: test wraps still running after 60000 rx cycles
    FAIL rxpt_tile,rxpt_top  test wraps  seed 20  rx cycle 27677  fail: lock after the timed retrain: ad_valid not high within 2000 cycles
    FAIL rxpt_tile,rxpt_top  test wraps  seed 29  rx cycle 25508  fail: lock after the timed retrain: ad_valid not high within 2000 cycles
    runs 550, passed 545, failed 5, did not end 1 (bench watchdog 1, time limit 0, crash or no verdict 0), builds failed 0

The simulator's report holds the same lines but ``wraps`` seed 12, which
passes there (runs 550, passed 546, failed 4). Each level shows the same
failures, since both run the same bench.

=========  ===========  ====  =======  ==================================================  ======  ===========
Level      Test         Seed  Cycle    Cause                                               Kind    Fix
=========  ===========  ====  =======  ==================================================  ======  ===========
both       checker      3     19,856   the model stepped the slip under a slip override    model   ``5e9a834``
both       rx_reset     33    14,759   lanes exactly 8 words apart read 8 words and a bit  bench   ``7f82e6a``
both       wraps        20    27,677   drifting halves drifted past the skew range         bench   ``51aa7ce``
both       wraps        29    25,508   drifting halves drifted past the skew range         bench   ``51aa7ce``
both       wraps        12    60,000   step collector overshot its count (Verilator only)  bench   ``b93253a``
=========  ===========  ====  =======  ==================================================  ======  ===========

Slip override (checker, seed 3)
-------------------------------

The run sets ``CTRL.slip_ovr_en`` on the locked lanes and then reads their
``STATUS``. Lane 3 (address 0x8183) took a sampler swap fall at code 88
while its override was on (``CTRL`` 0x000246B5 since well before), so its
raw word at capture 8,149 carried a step down. A probe of the aligner showed
the step reach it with the override register set, and the slip stayed at 3.
The design specification (section "Bit slip and word delay") says that under
the override the aligner neither steps nor carries, so the lane is right.
The model applied every step whatever the override, and once the override
was cleared it expected slip 2. The model now skips a step whose aligner
holds the override, and leaves slip and delay unjudged for a step within a
write that changes it (to 8 captures after the write's answer). The run
passes with only this change.

Skew at the 8-word limit (rx_reset, seed 33)
--------------------------------------------

After the reset sweep every attempt failed, as the model also predicted
("1 out of range, first 0"). Lane 1 sits exactly eight words behind lane 0
with the same fraction, so both lock at one code (95 to 96). Lane 0's code
touched 88 on the way and its swap fell, and lane 1's did not, so from cycle
13,358 the two sampled one unit interval apart. Lane 1's header then came at
offset 0 of arrival 22 and lane 0's at offset 15 of arrival 13, so lane 0
was asked for a delay of 10, which no load takes. This follows the
specification's rules, and the model agrees with the lanes. The bench
expected a lock that those rules do not give, so the ``rx_reset`` run now
sets its skews within seven words. Note that the specification's sentence
that "a lane-to-lane skew of up to 8 words gives delays up to 9" holds only
for a skew one unit interval under 8 words. Other runs still place a lane
exactly 8 words behind (``skew9``, ``window_edges``, ``wraps``) and may meet
the same case on a seed we did not run.

Drifting halves (wraps, seeds 20 and 29)
----------------------------------------

The run locks with the even lanes one to three words after the early end
and the odd lanes as far before the late end, drifts the halves apart for
two timed retrains and back for two more. Each timed retrain takes up to
four attempts, so the time spent drifting is unbounded. In seed 20 the
second pair ran long: lane 6 reached 0.24 words below the early end (skew
1,807,098 against 2,053,884), 14 lanes were out of range at attempt 9 and 40
by attempt 18, and 28 attempts in a row failed. The model predicted every
one of those failures. At the start of a timed attempt, and before any
header arrives, a half whose leading lane is within three words of its end
now moves back to the middle of the range by whole words, which keep each
lane's bit phase and so the slip steps that time the retrains.
Seeds 20 and 29 pass with it and move a half five and six times.

Step collector (wraps, seed 12)
-------------------------------

The carry-at-load part fits a line through the times of eight rounds of
slip steps of one lane a tile. The collector counted every slip change and
closed a round at exactly eight. In Verilator the collection began just
after four of the lanes had stepped. The other four stepped at cycle
25,007, and at the next step one lane moved at cycle 25,162 and seven at
25,163, so the count went from 5 to 12 and no round ever closed. The run
then sat in lane errors and retrains until the watchdog. A round now takes
the first slip change of each step lane within 40 cycles of its opening (a
step reached them all within two cycles in these runs), and a round that
does not fill is dropped.

Our first version dropped only the first round. On the released bench it
passed seed 12, but with the other fixes the full Verilator run failed seed
12 again ("carry up -39 cycles after the window, not between the target and
the load"). A round had split one step in two, and the biased point moved
the fitted carry 46 cycles late. With rounds grouped in time,
seed 12 passes on the released bench with only this change (31,328 cycles,
carry 7 cycles after the window, aimed at 7), and the ``wraps`` run passes
seeds 1 to 50 with all fixes in both simulators, with the carry 5 to 8
cycles after the window. The two simulators run this seed alike up to
attempt 8 (cycle 23,324) and apart from there on.

Result
------

==============================  ======================  ======================
Bench                           Simulator               Verilator
==============================  ======================  ======================
Released (``f066233``)          546 of 550 (4 failed)   545 of 550 (5 failed)
With the fixes (``b93253a``)    550 of 550              550 of 550
==============================  ======================  ======================


Not checked
-----------

* Why the two simulators part on ``wraps`` seed 12 after attempt 8 was not
  traced.
* The model's delay under a delay override alone was not looked at, since
  no run sets that override without the slip override.
* Seeds above 50, and a whole sign-off run on the fixed bench, were not run.
* Run times were not compared. The machine ran other work, and the same runs
  took 10 to 30% longer in the last regression than in the first, with or
  without a change to them.
