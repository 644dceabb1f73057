The ECO stage of release 2.1
============================

Release 2.1 is made in metal on the routed databases of release 2.0. Make
rebuilds those databases from the frozen ``rtl/``, ``tb/`` and ``flow/``,
checks them against the 2.0 release's sums and then runs one ECO stage a
level, the tile's first. Each stage takes its level's committed patch list
and ends with a DEF, netlists, SPEF and GDS in ``build/eco/LEVEL``. The
figures below come from ``make eco-tile eco-top eco-masks`` with THREADS=8,
run with the stage's scripts and patch lists as they stand at commit
``5435c7c``; the release run repeats them (record "Release 2.1").

The stage
---------

* ``eco/apply.tcl`` reads the routed 2.0 database, checks that every row's
  old net is the net on that pin (a wrong tie net stops it with the line
  number), moves the pins, creates the new nets and writes the patched DEF
  and both netlists, so that these keep the order of 2.0's.
* ``eco/trim.py`` cuts the 2.0 wiring of each old net back from the pins
  that left it. It never removes a shape on a layer outside M2 to M4 and
  stops if it would have to.
* ``eco/route.tcl`` reads the trimmed DEF in a scratch session, makes every
  net outside the patch special with its wiring as special wires and routes
  the changed nets on M2 to M4 alone. A changed net with wiring on M5 or M6
  keeps all of its 2.0 wiring and is joined by a branch from its new pins
  to the nearest kept M2 to M4 wire.
* ``eco/splice.py`` copies the changed nets' wiring into the patched DEF and
  fails unless the nets whose entries differ from 2.0 are exactly the
  changed nets and the other sections are identical.
* ``eco/finish.tcl`` reads the spliced DEF back, restores the spares'
  dont_touch, checks opens and the router's rules and antennas on the
  changed nets, extracts and reports timing as the flow's finish step
  does. ``eco/mask_diff.py`` then compares each level's GDS with 2.0's
  layer by layer.

============================  ========================  ================
Figure                        Tile                      Top
============================  ========================  ================
Patch list rows               73                        7
Spares used                   21: nand2 10, xnor2 10,   2: nor2 1, xor2 1
                              oa22 1
Nets rerouted (changed)       56                        6
Nets joined by a branch       11                        1
Nets held in the scratch      41,868                    30,233
Router calls, markers         1, 0                      2, 0
Opens, rule and antenna       0, 0, 0                   0, 0, 0
markers after the splice
Stage time (apply to GDS)     18 s                      21 s
============================  ========================  ================

Timing with the flow constraints and extracted wires, before and after the
ECO (``reports/final_summary.txt`` of each level, in ps):

======  ==============  ==============  ==============  ==============
Level   Setup SS 2.0    Setup SS 2.1    Hold FF 2.0     Hold FF 2.1
======  ==============  ==============  ==============  ==============
Tile    +23.9           +23.9           +14.0           +14.0
Top     +35.0           +35.0           +17.9           +17.9
======  ==============  ==============  ==============  ==============

The worst paths do not pass through the patch. Through the changed nets
the tile keeps +55.5 ps of setup and +44.0 ps of hold, and the top +101.4
and +52.7 ps (``reports/eco_paths.txt``). Sign-off's own figures are in
the record "Release 2.1".

Masks that change
-----------------

At both levels only M2, V1, V2, M3, V3 and M4 differ from 2.0; M1, V4 to V8,
M5 to M9, the cell layers and the boundary are identical. At the top the
differences lie in the top cell and in the tile cell, which the top places
eight times.

======  =======  =======  =======  =======  =======  =======
Level   M2       V1       V2       M3       V3       M4
======  =======  =======  =======  =======  =======  =======
Tile    249      163      400      326      302      149
Top     2,022    1,314    3,251    2,646    2,447    1,207
======  =======  =======  =======  =======  =======  =======

The table counts the shapes of the exclusive-or of each layer's flattened
layout. The comparison works cell by cell and flattens only the areas where
a cell differs, so the top takes 111 s and 0.9 GB (the flat comparison took
944 s and 5 GB and gave the same layers and areas).

Sign-off's frozen check counts a new V1 via as a change on M1, because the
via's bottom lies on M1, although the M1 mask does not change: each pin
that the patch joins takes a V1 via inside the cell's M1 pin. The ECO
configurations name the patch list's nets that gain such vias in
``frozen.except`` (53 at the tile, 5 at the top), and ``make eco-goals``
fails if that list names a net outside the patch list.

What failed on the way
----------------------

* Rerouting every changed net whole broke the frozen layers: twelve of the
  tile's old nets (the write strobe, write data, select and one tie net)
  have wiring on M5 and M6, and the first mask comparison failed on V4, M5,
  V5 and M6. The stage now trims such nets and joins their new pins by a
  branch.
* The first tile list took the first NAND2 of bin x5_y2 for lane 8. Its B
  and Y wires broke the M2 line-end rules under the held nets in four
  router calls (three markers). Lane 8 now takes the second NAND2 of that
  bin, which routes clean.
* ``frozen.except`` first listed all 56 and 6 nets of the lists. Sign-off
  fails a name that matches no change, and three tile nets and one top net
  keep their vias, so the lists hold 53 and 5.

Checks seen failing
-------------------

* apply: a wrong old net stops the stage with the row's line.
* splice: a changed-net list with one net missing fails.
* finish: a removed VIA12 gives one open net, an added M2 stub gives ten
  rule markers.
* mask comparison: a missing file, a truncated GDS, a DEF, an M5 box added
  in the tile and a standard cell moved by 54 nm each fail.
* base check: one byte changed in the top's netlist fails (case
  ``eco_base_changed``).
* goals: a patch list with one net more fails (case ``eco_goal_count``), and
  an exception outside the patch list fails.

Not checked
-----------

The router's stricter reading of line ends counts 2,430 ends in the tile's
check box against 2,429 at 2.0; sign-off's drc judges the layout. The
splice's copying of new via definitions was not exercised, since the route
made none.
