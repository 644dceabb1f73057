First synthesis at release 3.0
==============================

Release 3.0 puts 16 lanes in every tile, so the block reaches the
specification's 128 lanes (``LANES_PER_TILE`` 16 and ``TILE_SCAN_CHAINS`` 7
in ``rxpt_pkg``). The lane is that of release 2.0 with the inject of
release 2.1. Before any change to the layout flow we synthesized the tile
once and counted its cells by unit against the planned size (design
specification, section "Planned size with this lane"): about 3,400 cells a
lane and 56,400 for the tile.

Run: ``make tile-synth THREADS=4`` and ``make cell-count THREADS=4`` at
commit ``0347ffa``, whose RTL, synthesis script and constraints are those
of ``61690b5``. The netlist ``build/rxpt_tile/synth.v`` has SHA-256
``d845eacc62e7...``. For the change by unit we also synthesized a copy of
the same RTL at 10 lanes (``make tile-sweep SWEEP_LANES="10 16"
THREADS=4``) and compared the two netlists with ``flow/cell_count.py``.

=========================  ===========  ===========
Figure (synthesis)         10 lanes     16 lanes
=========================  ===========  ===========
Cells                      35,416       56,629
Registers                  7,148        11,294
Area                       4,464.3 um2  7,116.8 um2
Estimated slack at 666 ps  -31 ps       +5 ps
=========================  ===========  ===========

The slack is synthesis' own estimate of the layout (FLOW-040). Its latest
path at 16 lanes runs in the loop filter, from ``integral[6]`` to
``swap``.

Cells by unit
-------------

Every lane has the same count in every unit. The plan's lane is the lane
of release 2.0 (3,417 cells), and the plan's tile is the lane-count sweep's
16-lane row at release 2.0 (56,359 cells, record "The lane count at
release 2.0").

=================================  ============  ========  ========
Lane unit                          Plan (2.0)    10 lanes  16 lanes
=================================  ============  ========  ========
phase detector                     163           154       166
loop filter                        348           349       346
deskew and delay line              872           877       872
header search                      732           727       726
PRBS31 checker                     324           329       325
lane registers and error counters  683           675       684
lane level                         289           296       300
clock gates                        6             6         6
lane total                         3,417         3,413     3,425
=================================  ============  ========  ========

=====================================  ============  ========  ========
Tile unit                              Plan          10 lanes  16 lanes
=====================================  ============  ========  ========
lanes                                  54,672        34,130    54,800
tile sum                               \             177       237
skew maximum                           \             437       739
bus endpoint                           \             466       629
reset pipe                             \             13        19
window counter and other shared logic  \             193       205
shared logic                           about 1,690   1,286     1,829
tile total                             56,359        35,416    56,629
=====================================  ============  ========  ========

The plan's split of the tile is its 16 lanes of 3,417 cells and the rest
of its 56,359 cells.

What we read from it
--------------------

* The tile is 270 cells (0.5%) over the plan and the lane 8 cells over the
  2.0 lane, both inside the 400 cells or so by which one build differs
  from the next at this clock (record "A smaller lane at the same
  function"). No unit stands far from the plan.
* The lane units move by a few cells between 10 and 16 lanes, because
  synthesis optimizes across module borders and groups the cells back
  afterwards. The inject of release 2.1 adds its XOR and write term in the
  registers and the checker, and neither moved by more than 9 cells.
* The shared logic grows with the lane count, by 543 cells from 10 to 16
  lanes. The skew maximum takes the latest of 16 arrivals in place of 10
  (+302), the bus endpoint registers a strobe and a read pick for each
  lane and selects among 16 read words (+163, its ``reg_sel`` and
  ``read_pick`` grow from 10 to 16 flops), and the tile sum adds 16 votes
  (+60). The skew maximum and the tile sum keep their registers (four
  groups each), so the growth is in the logic that feeds them.

The lane count and the planned size hold. The layout flow takes this
netlist with the new chain count (record "Tile floorplan at release 3.0").

Not checked here: the placed and routed cell count, which that record
gives.
