Release 1.0
===========

Commit ``a8e9db4``, from a clean clone with an empty build folder:
``make signoff THREADS=8 SIGNOFF_ARGS=--release``. Make rebuilt both levels
from synthesis to GDS and the hand-off views, ran the whole sign-off of the
tile and then of the top with the release bars (``signoff run
signoff/NAME.toml --release``), and then the project's own scripts. The
layouts are byte for byte those of ``9f20340``, on which the closure runs
were made (records 12 to 14).

Verdicts
--------

::

    SIGNOFF PASS rxpt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Tile: setup +36.1 ps at SS, hold +13.8 ps at FF, 28.83 mW at the power
point, mutants 96.7% and 100%. Top: setup +35.5 ps, hold +18.0 ps, 245.74
mW, mutants 93.3% and 95%. The whole make took 54 minutes.

Own scripts
-----------

All passed: flat timing (setup at SS func +19.4, tiles_off +28.9, shift
+514.5 ps; hold +7.4 ps at FF), the clock tree (insertion 473.1 ps at SS
and 299.2 ps at FF, skew 34.8 and 21.4 ps), the netlist checks (2,304
clamps on VDD, SLVT 0%, 15.8% and 1.0%, tile utilization 70.9%, bumps),
the IR sum of both levels, the scan shift and capture at both levels, the
equivalence of both levels, the four-state power cycle (0 unknowns, 0
errored words), the front-end view's balance and timing, and
``make check-cases`` (20 of 20 faulty inputs caught). A CI dry run of the
same commit on a clean clone passed.

A first attempt at ``91a3494`` (the same layouts, without release bars,
from a clone outside the project's parent folder, so the lock check read
N/A) passed the tile and failed the top's gate-level run of ``wraps`` from
one random start: a slip step inside the first periodic window cost every
lane its header, the attempt was retried, and the retry, which is no start
of the period counter, broke the timed carry's placement. The bench now
takes its two periodic starts again after a retry (``6844483``), and both
levels' gate-level runs passed before the release run.
