Mutants
=======

Runs: ``signoff run signoff/NAME.toml --only mutants -j 4`` at both levels.

==============================  ==========  ==========  ==========
Bench                           Level       All (85%)   Control (70%)
==============================  ==========  ==========  ==========
three runs                      tile        18 of 30    11 of 20
ten runs                        tile        20 of 30    11 of 20
ten runs                        top         18 of 30    10 of 20
twelve runs, sharper checks     tile        28 of 30    20 of 20
twelve runs, sharper checks     top         27 of 30    17 of 20
eleven runs, targeted tests     tile        29 of 30    20 of 20
eleven runs, targeted tests     top         28 of 30    19 of 20
==============================  ==========  ==========  ==========

The survivors showed what the bench never did: several wrong bits in one
word against exact per-lane counters, ``check_en`` low, seeds and headers
other than the defaults on every lane with every bit read back, slip and
delay overrides on every lane, a lane disabled while armed, the integral
path with a large gain, and the checker's arming on the header. The new
``registers`` and ``checker`` runs and the sharper checks in the others
catch them. The design was not changed for any mutant.

Survivors left, and why no short run reaches them: the tile sum's reset
shows only in one cycle while the clamps are still set; the checker's
clock-gate enable stuck at 1 changes only power; a stuck answer strobe in
one tile's bus endpoint is sampled only in its answer cycle; one compare in
a group maximum needs one ordering of four arrivals; the bridge taking a
request while busy needs a request that the protocol never offers; the
high half of WORD_ERRORS needs 65,536 errored words; and a delay of 0 at
the load needs a carry on the latest lane between the target and the load.
The figures after the sampler swap are those of the CI run at commit
4cbbaa3, where both checks passed again.

Targeted tests
--------------

We then wrote a test for each survivor that the ports can reach, and left
the RTL as it was. The figures come from ``signoff run
signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 4`` at both
levels on commit ``48081d9``: 96.7% of all mutants and 100% of control
mutants at the tile, 93.3% and 95% at the top, with coverage passing at
both levels. One mutant at each level was proved equivalent and replaced.

====================================  ======  ======================================
Survivor                              Level   Caught by
====================================  ======  ======================================
Tile sum reset (group 0 keeps its     tile    ``power_header``: a power-up with
value through reset)                          ``scan_mode`` high, which shows the
                                              stale sum on the ILO code
Group maximum compare of quarters     top     ``skew9``: 64 short attempts that
0 and 2 in tile 1                             put the only latest arrival in each
                                              quarter of each tile, the other
                                              quarters in rising and falling order
Bridge request while busy             top     ``power_header``: the rail lost at
                                              every rx cycle of a lane read; a read
                                              that held DOWN must end done
High half of ``WORD_ERRORS`` on       top     ``registers``: the payload inverted
lane 78                                       until every lane counted 66,536
                                              errored words
====================================  ======  ======================================

Notes on the new tests:

- The tile sum mutant shows only in the one cycle after the tile reset,
  while the clamps are normally still set. ``scan_mode`` opens them. Every
  lane is first made to sample a quarter of a unit interval late, so that
  its votes are all late, and an rx reset then resets the top. The stale
  negative sum takes the ILO code from 128 to 127 after the tile reset,
  while the idle line gives zero votes.
- The rail-loss sweep held DOWN for two to six edges at five of the sixteen
  offsets. With the bridge mutant, a repeated request that the register bus
  refuses once DOWN is entered answers first, so those reads came back
  unavailable.
- The ``registers`` run now also holds the management reset sweeps, which
  run during its wait, so the ``mgmt_reset`` run was dropped. The
  ``checker`` run's 4,200 inverted words went too, since every BIT_ERRORS
  counter now carries into its high half in ``registers``. The runs take
  33.2 s together (the ``rtl_simulation_s`` figure of the tile run), against
  30.9 s for ``--only design,bench`` at ``25cc76d`` on the same machine.
- ``wraps`` gained a carry up between the target and the load on every lane
  at once, timed from a line fitted through the slip steps, so that every
  lane loads a delay of 0. It is a boundary test of the load range and
  catches a lane that refuses a load of 0.

Three survivors remain. We checked each against the unmutated RTL with a
hash of every top output, sampled at both clocks, over all eleven runs.
The traces were equal from the first cycle after reset on. They are not
caught because they change no port value, and no test can reach them.

- The checker's clock-gate enable stuck at 1 (tile and top). The gated
  flops are the header search's match, found, pending and arrival and the
  checker's compare pipeline. With the gate closed, found and arrival change
  only inside an attempt, pending is cleared by the target load of its own
  attempt, and counting needs ``check_en`` and an armed checker. Arming
  needs a new attempt and its header, and by then the pipeline has been
  refreshed. An attempt that ends inside its window does so only by leaving
  ON, and the tiles are reset before the next one.
- Tile 6's answer strobe stuck at 1 (top). The register bus reads the ORed
  answers only in cycle 6 of a tile access. Every tile shares one reset and
  one clamp decision, and the sequencer keeps both released while
  ``tile_busy`` is high, so the addressed tile always answers in that cycle.
  The other cycles are never sampled.
- ``load_delay >= 0`` with a constant bit inverted (top, lane 67). Yosys
  sizes the 0 as one signed bit, so the mutant compares against -1 and
  accepts a load of -1. That needs a lane whose arrival at the load lies
  above the target. The target is taken from every enabled lane that found
  the header, and after it only one carry can move the arrival before the
  load, since carries on a lane are 16 slip steps apart. The timed carry in
  ``wraps`` brings the load to 0 but not below.
