Bench at the skew range
=======================

The seed regression of the frozen 3.0 bench failed two runs in both
simulators, ``window_edges`` seed 30 and ``checker`` seed 49 (record "First
layouts and sign-off at release 3.0"). Both came from skew draws past the
specification's skew range of 8 words less one unit interval (127 UI), and
the same draws stood in ``set_skews``, ``set_latest_lane``, the checker's
drifting lanes, the arrival orders and the power-cycle bench on seeds that
had not failed yet.

Cause
-----

A lane with its sampler swap set and p at 64 or more samples one unit
interval earlier, so two lanes D UI apart can take their headers up to
D + 1 bits apart, rounded up. Arrivals stay within 8 words only up to 128
bits, so D may be 127 UI at most. ``set_skews`` put lane 1 at exactly 8
words and the others up to 127.99 UI, ``set_latest_lane`` put its lane at 8
words, and the checker let a lane drift up to 4.6 UI ahead while lane 81
stood at 8 words, keeping the drifted skew for every later attempt.

Fix
---

Every draw now lies within 127 UI. ``set_skews`` ends its 8-word spread at
127 UI, ``set_latest_lane`` puts its lane there and the rest within six
words, drifting lanes start far enough inside for their longest drift, and
lanes that come back from past the range are placed inside it by whole
words. The power-cycle bench draws in [0, 127) UI with lane 1 at 127 UI. A
watch fails any attempt that sees the lanes further apart from its window
to its delay load, except in the parts of ``skew9``, ``checker`` and
``wraps`` that go past the range on purpose. With the draw's reach put back
to 8 words, the watch failed ``workload`` seed 1 at rx cycle 249 and
``window_edges`` seeds 10 and 30.

``skew9`` gained two tests of the limit itself. Lanes 0 and 1 are steered
until their sampler swaps are apart and both sit near p = 100, inside the
flags' hysteresis, and lane 0's header is placed at the last offset of a
raw word, where 129 bits make 9 words. At 127 UI they lock at delays 9 and
1 and count no error; at exactly 8 words three attempts fail, lane 0 found
and not locked, with the failure count rising as the model predicts and
``ad_valid`` low. Each test failed with its expectation inverted. Before
the offset was set, the 8-word pair still locked on seeds 1 to 4, so the
case needs that alignment (1 in 16), which the specification and the
integration notes now say. ``skew9`` takes about 3,100 more rx cycles, and
no run was added.

From the sign-off bench at the top (a32818d)::

    PASS  bench        15 of 15 items passed, 113 s
            note: the runs took 114 s in all; over 40 s makes gatesim and mutants slow

From ``skew9`` seed 2::

    BENCH: lanes 0 and 1 at p 100 and 99 with swaps 0 and 1 after 602 cycles
    MODEL: attempt 6 at sample 3350 predicted to fail (latest arrival 22, 0 lanes without header, 1 out of range, first 0)

===========================  ======================  ======================
Seed regression, 550 runs    The team's simulator    Verilator
===========================  ======================  ======================
Bench of 6305ecc             548 (2 failed)          548 (2 failed)
Bench of a32818d             550                     550
===========================  ======================  ======================

The regression took 17.6 minutes at three jobs and 65 minutes at two
(``make seed-regression``). The loop figures that sign-off records moved
with the new draws (lock at +200 in 469 cycles where it took 728, a second
attempt before), and were recorded again.

Not checked
-----------

* Coverage and mutants on this bench come from the release run (record
  "Release 3.0"), not from these runs.
* Seeds above 50 were not run.
* The power-cycle bench has no skew-range watch of its own.
