Power cycle at release 3.0
==========================

The four-state power cycle on the routed netlists of ``14c17d3`` failed on
seed 1 with one payload word in error after the power cycle: lane 118
(tile 7, lane 6), rx cycle 5,725, ``c61b`` against the stream's ``861b``,
bit 14 alone, and no unknown. Seed 2 passed. The record of the first full
pass said that seed 1 passed on the RTL, but that run was made before the
gain shift's reset value changed from 2 to 1 (``1d3f87b``). On the frozen
RTL seed 1 fails with the same word at the same cycle, so the miss is not
a gate-level effect, and that record's line on the RTL run is wrong.

Cause
-----

At the edge of cycle 5,711 lane 118's sampler swap falls with its code at
p = 89. The specification calls that a step down (design specification,
"Sampler swap near the wrap"): the sampling point moves one unit interval
later, so the bit before the stepped raw word is never sampled and a copy
of the word's first bit stands in its place, at the cost of one bit. The
aligner applies the step at 5,717 (slip 2 to 1), and with delay 5 the word
reaches ``ad_data`` at 5,725 with bit 14 a copy of bit 0 of raw word
``d363``. The main bench's model lets that bit through; the power-cycle
bench compared every word exactly and counted it as an error. This is a
bench fault. The step down comes from the drift across the swap bound and
would come without the power cycle too.

To find a difference between the gate run and the RTL, both runs printed
974 flops of tile 7 (the 694 of lane 6 and the 280 shared ones) at every
falling edge from cycle 3,790 to 5,735, and all 128 interpolator codes, the
ILO code and the bench's random state in every cycle. No register differs
in a 0 or 1 in any cycle, and the codes and random state are equal from
cycle 1 to 7,097. The gate copy holds an unknown one to three cycles longer
than the RTL in the first cycles of the tile reset (3,817 to 3,834), which
is the RTL's optimism at an unknown enable; from 4,194 neither has any.

The simulator noted an internal fault in every gate run, between the first
rail rise and the first counter check, and went on at a lower level. A run
in the simulator's plain form had no such note and gave the same word at
the same cycle, 16% faster (2,630 s against 3,131 s at two threads), so the
fault did not change the result. The power-cycle script now runs the
routed netlists in the plain form.

Fix
---

The bench notes each lane whose interpolator code rises by about half a
unit interval from below 64 in one cycle, as a swap fall with p at 64 or
more makes it, takes the unsampled position from the capture record and
accepts a word whose only wrong bit is that position and holds a copy of
the bit after it. The lane's counter check allows the same count of bit and
word errors. The summary gives both counts::

    PAYLOAD CHECK 311 rises of a lane code by half a unit interval, 0 words with the one bit that a step down never sampled

With the bit moved to the wrong place or its polarity inverted, the run
fails at lane 118 as before, and ``+flip_bit`` still fails on lane 19.

=============================  =========================  =========================
Seed 1                         Bench before               Bench after
=============================  =========================  =========================
RTL                            1 word in error            pass, 1 step-down bit
Routed netlists                1 word in error            pass, 1 step-down bit
RTL, seeds 1 to 12             10 pass (1 and 5 fail)     12 pass
=============================  =========================  =========================

The skew draws of record "Bench at the skew range" changed what every seed
draws, and on the new draws RTL seeds 1 to 5 pass with no step-down bit.
The routed netlists' seeds 1 to 4 ran with the release (record "Release
3.0").

The statement of work asks for error-free data after the power cycle. The
bench now accepts the one bit that a step down loses by the specification,
and that stays listed (``power_cycle_step_down_bit``).

Not checked
-----------

* The clock gates' latch state was not printed; the other lanes were
  compared through their codes only.
* The simulator's internal fault was not traced further.
* The front-end model reads the interpolator code at the rising edge in
  the time step in which the routed netlist's flops change. In these runs
  it took the same code as on the RTL in every cycle.
