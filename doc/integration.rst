Receive phase tracker: integration notes
========================================

``rxpt_top`` is one receive module of the compute chiplet, taken into the
chip as a single hard block. It receives 16 data and 16 edge samples per lane
each rx_clk cycle from the analog front end (FE) on its south edge, drives
the interpolator and ILO codes back to the FE, and hands one deskewed 16-bit
word per lane to the adapter on its north edge. Inside, eight copies of the
hardened tile ``rxpt_tile`` sit on the switched rail VDD_RX, and the top's
own logic (clamps, common loop, retraining, management port and power
sequencer) stays on VDD. ``LANES_PER_TILE`` is 16, so the block has the
specification's 128 lanes, and ``fe_data``, ``fe_edge`` and ``ad_data`` are
2,048 bits wide each.

These notes describe release 3.3, which asks the far end for transitions
before the first attempt after power-up (a wake request on ``ad_train``),
so that the common loop settles whatever the far end sent before it was
asked, and keeps the ports, pins, outline, bump map, budgets, register map
and tile of release 3.2 (`Changes from release 3.2`_). Release 3.2 mended
four cases in which release 3.1 delivered wrong words with ``ad_valid``
high (`Changes from release 3.1`_). Release 3.1 laid the top out again with
fewer added cells (`Changes from release 3.0`_), and release 3.0 added two
register fields to release 2.1 and changed one reset value (`Changes from
release 2.1`_). Ports
and registers are specified in the interface description (sections "Top
ports" and "Register map"), and the behaviour behind them in the design
specification. Measured figures stand in one table under `Measured
figures`_, each with the run that gave it.

Changes from release 3.2
------------------------

Release 3.3 is a drop-in for release 3.2 at the pins: the top's LEF has
every port of 3.2 on its layer at its place and size, and the outline, bump
map, port budgets and register map are 3.2's. The tile is 3.2's, byte for
byte. The top is laid out again from its mended RTL, so every mask of the
top's own area is new. What software and the link see:

=============================  ===============================  =====================================
Item                           Release 3.2                      Release 3.3
=============================  ===============================  =====================================
``ad_train`` after entry to    low until the first attempt,     high from the first edge in ON for
ON                             1,025 edges after the entry      1,008 cycles (the wake request), low
                                                                for 16, then the first attempt, 1,025
                                                                edges after the entry as before
ILO code at the first attempt  at its reset value (128) with a  within 6 of its target at gain
after power-up                 far end idle until asked         shifts 0 to 4
``STATUS[7]``                  high from an attempt's rise      high from the wake's rise as well
``STATUS[31:28]``              revision, reads 3                revision, reads 4
Top cells at the end (no       23,588                           23,565
fill, taps or decaps)
Power at TT in the             333.4 mW (tiles 8 x 38.9 mW,     334.2 mW (tiles 8 x 38.9 mW, top
retraining window              top 22.4 mW)                     22.6 mW)
Mean rx_clk arrival at the     497.1, 381.3 and 314.9 ps        506.1, 388.3 and 320.8 ps; the FE
registers (SS, TT, FF)                                          view's balance follows it
Views                          of the 3.2 layouts               tile as at 3.2, top written again
                                                                from the 3.3 layout
=============================  ===============================  =====================================

The times of an attempt after its rise of ``ad_train``, and of
``ad_valid`` after it, are those of 3.2 (design specification, sections
"Retraining" and "Valid strobe"). A far end that treats every rise of
``ad_train`` alike, as the specification asks, needs no change: it answers
the wake with filler, a header and payload, and the first attempt 1,024
cycles later as before.

The FE side must take the new clock balance: the FE view that ``make
handoff`` writes carries it, and an FE timed against 3.2's balance reads
its samples and codes 5.9 to 9.0 ps off.

Changes from release 3.1
------------------------

Release 3.2 is a drop-in for release 3.1 at the pins: the top's LEF has
every port of 3.1 on its layer at its place and size, the outline and bump
map are 3.1's, and so are the port budgets. Both levels are laid out again
from the mended RTL, so every mask is new. What software and the link see:

=============================  ===============================  =====================================
Item                           Release 3.1                      Release 3.2
=============================  ===============================  =====================================
First attempt after power-up   one edge after the sequencer     1,025 edges after it; a retrain write
                               enters ON                        before then is dropped
Lane error for a carry that    at the carry; ``ad_valid`` fell  when the step's code leaves the code
the delay cannot take          8 edges after the first wrong    register, 7 edges before the carry;
                               word                             ``ad_valid`` low from the first word
                                                                sampled at the new code
Recorded arrival               saturated at 0 and 255           exact from -1 to 256; ``ARRIVAL``
                                                                reads it within 0 to 255
Disabled lane                  kept ``STATUS.locked`` through   not locked; the window start clears
                               a window                         its lock and error
``CTRL.lane_en`` written to 1  the lane ran at once             the lane starts 12 cycles later,
                                                                ``ad_valid`` low 10 edges after the
                                                                write
``STATUS[31:28]``              revision, reads 2                revision, reads 3
Cells at the end (no fill,     tile 65,613, top 23,903          tile 66,974, top 23,588
taps or decaps)
Power at TT in the             337.9 mW (tiles 8 x 39.4 mW,     333.4 mW (tiles 8 x 38.9 mW, top
retraining window              top 22.8 mW)                     22.4 mW)
Mean rx_clk arrival at the     510.1, 391.4 and 323.0 ps        497.1, 381.3 and 314.9 ps; the FE
registers (SS, TT, FF)                                          view's balance follows it
Spare cells                    tile 52 sets (677 cells), top    tile 51 sets (664 cells), top 17
                               17 sets (223 cells)              sets (223 cells)
Views of both levels           tile as at 3.0, top of 3.1       written again from the 3.2 layouts
=============================  ===============================  =====================================

The FE side must take the new clock balance: the FE view that ``make
handoff`` writes carries it, and an FE timed against 3.1's balance reads
its samples and codes 8.1 to 13.0 ps off.

A lane that is switched on is therefore not locked, and ``ad_valid`` stays
low until an attempt passes: software writes ``CONTROL.retrain`` after
enabling lanes. The design specification gives each mechanism (sections
"Bit slip and word delay", "Header search", "Deskew target and lock",
"Retraining" and "Valid strobe").

Changes from release 3.0
------------------------

Release 3.1 is a drop-in for release 3.0 at the pins. The RTL, the tile
and every pin, port budget and bump site are those of 3.0, and the tile's
GDS, LEF, Liberty, netlists and SPEF are byte for byte 3.0's. The top is
laid out again: its hold buffers, the layout tool's buffers against
switching neighbours over the tiles and the padding of the output ports
were traced to their causes and cut (record "The top's added cells at
release 3.0"), so every mask of the top's own cells and wiring is new.

=============================  ===============================  =====================================
Item                           Release 3.0                      Release 3.1
=============================  ===============================  =====================================
Top cells (no fill, taps or    42,811, of them 15,637 hold      23,903, of them 2,358 hold and
                                                                306 slew buffers
decaps)                        and 6,242 slew buffers
Top power at TT in the         26.7 mW                          22.8 mW
retraining window
Mean rx_clk arrival at the     513.4, 393.9 and 325.3 ps        510.1, 391.4 and 323.0 ps
registers (SS, TT, FF)
FE view's clock balance        as the mean arrival              as the mean arrival, 3.1's
Spare cells at the top         18 sets, 17 rx_clk and one       17 sets, 16 rx_clk and one
                               mgmt_clk flops (237 cells)       mgmt_clk flops (223 cells)
Top timing views               from the 3.0 top                 written again from the 3.1 top
Tile views                     3.0                              unchanged, byte for byte
=============================  ===============================  =====================================

The FE side must take the new clock balance: the FE view that ``make
handoff`` writes carries it, and an FE timed against 3.0's balance reads its
samples and codes 2.3 to 3.3 ps off.

Changes from release 2.1
------------------------

Release 3.0 is not a drop-in for release 2.1. The FE and adapter buses, the
scan ports, every pin position, the outline and the bump map change, and
every mask is new. The clock periods, latencies, block port budgets,
resets, power sequence and management port are those of release 2.1.

=============================  ===============================  =====================================
Item                           Release 2.1                      Release 3.0
=============================  ===============================  =====================================
Lanes                          80, 10 a tile                    128, 16 a tile
``ad_data``                    1,280 bits                       2,048 bits
``fe_data``, ``fe_edge``,      1,280, 1,280 and 560 bits        2,048, 2,048 and 896 bits
``fe_pi_code``
Tile                           113.616 x 71.82 um               143.424 x 90.45 um
Outline                        1,002.24 x 92.07 um              1,213.92 x 114.75 um
Tile step                      123.984 um                       150.048 um, three bump pitches
Channels, ends                 10.368 um, 10.368 um             6.624 um, 10.08 um
North strip                    15.12 um                         19.17 um (south strip 5.13 um, as
                                                                before)
Bump map                       20 x 2 sites: VDD_RX 16, VSS     24 x 2 sites, all over the tiles;
                               20, VDD 4, with VDD and VSS      each tile VDD_RX 3, VSS 2, VDD 1;
                               over the channels                VDD_RX 24, VSS 16, VDD 8 in all
M9 supply straps               VDD_RX, VSS, VDD of 1.6 um at    VDD_RX, VSS, VDD, VSS of 2.1 um at
                               9.6 um                           12.5 um
Scan chains                    35: 4 a tile, the top's 32 to    59: 7 a tile, the top's 56 to 58
                               34
``scan_in``, ``scan_out``      35 bits each                     59 bits each
Clamps                         288 a tile, 2,304 in all         429 a tile, 3,432 in all
Lane addresses                 lanes 0 to 9 of a tile (10 to    lanes 0 to 15 (16 to 31 give a bad
                               31 give a bad header)            header)
Top ``TILES[23:16]``           0 (left out)                     found_all of each tile, held from
                                                                the last attempt
Top ``TILES[31:24]``           0                                lanes a tile, reads 16
Top ``STATUS[31:28]``          revision, reads 1                revision, reads 2
``ILO.gain_shift`` reset       2 (``ILO`` reads 0x00000002)     1 (``ILO`` reads 0x00000001)
Lane ``CTRL[20]``              ``inject``                       ``inject``, unchanged
Tile port budgets, func and    other inputs 300 and 2,250 ps,   other inputs 310 and 2,330 ps, scan
shift                          scan inputs 300 and 2,750 ps,    inputs 310 and 2,770 ps, scan
                               scan outputs 300 and 2,750 ps    outputs 300 and 2,770 ps; the rest
                                                                as at 2.1
Spare cells                    31 sets a tile and 14 at the     52 sets a tile and 18 at the top,
                               top, 21 and 2 cells used         all free
Masks                          M2 to M4 changed from 2.0        every layer new
=============================  ===============================  =====================================

The figures of release 3.0 in this table come from its layouts at commit
``14c17d3`` and from the records "Tile floorplan at release 3.0" and "Bump
map and floorplan at release 3.0".

``TILES[23:16]`` holds one flag a tile, set when every enabled lane of that
tile found the header in the last attempt. The top takes the flags with the
deskew target at the end of each attempt's gather, whether the attempt then
passes or fails, and holds them until the next gather. The rx reset and the
power sequencer leaving ON (state 6) clear them. A read between attempts, or
in the next attempt up to its target, therefore shows what the last attempt
saw, and 0 from a power-down until the first gather after the next
power-up. They tell a tile with a lane that missed the header from one whose
lanes all found it, where a failure lies in the delay range (see
`Deskew`_).

The ILO integrates the sum of all lane votes, which grows with the lanes,
and its gain shift resets to 1 for 128 lanes in place of 2.

Software tells the derivative by ``TILES[31:24]``, which reads 16 at
release 3.0 and 0 at every earlier release, whose tiles hold 10 lanes.
Software must take the lanes a tile from that field wherever it maps a lane
of the block to its tile and lane address. Lane i of the block is lane i mod
16 of tile i / 16, and its word stays at bits [16i+15:16i] of ``ad_data``.
It must read ``TILES[23:16]`` only when ``STATUS[31:28]`` is 2 or more,
because earlier releases read 0 there, which would look like every tile
missing its header.

Changes from release 2.0
------------------------

Release 2.1 is a drop-in for release 2.0: the ports, pins, outline, bump
map, scan chains, clocks, latencies and power sequence are unchanged, and
so are the base layers. Two register fields are new, and the wires and vias
of M2 to M4 change to make them from the spare cells of 2.0.

============================  =======================  ====================================
Item                          Release 2.0              Release 2.1
============================  =======================  ====================================
Lane ``CTRL[20]``             reads 0, ignores writes  ``inject``: a write of 1 inverts
                                                       received bit 0 of the word compared
                                                       at the write's edge; reads 0
Top ``STATUS[31:28]``         0                        revision, reads 1
Top ``TILES[23:16]``          0                        0 (the plan's found flags are left
                                                       out, design specification, section
                                                       "Release 2.1")
Masks that change             none                     M2, V1, V2, M3, V3 and M4 at both
                                                       levels; M1, V4 to V8, M5 to M9 and
                                                       the base layers as in 2.0
Spares used, tile             none                     21 of 406: nand2 10, xnor2 10, oa22 1
Spares used, top              none                     2 of 182: nor2 1, xor2 1
LEF                           as built                 the same pins and outline; the
                                                       tile's pins are listed in another
                                                       order
============================  =======================  ====================================

The spares that remain free are, in each tile, ao22 31, buf 31, flop 31,
inv 62, nand2 52, nor2 62, oa22 30, tie 34, xnor2 21 and xor2 31 (385), and
at the top ao22 14, buf 14, flop 14, inv 28, nand2 28, nor2 27, oa22 14,
tie 14, xnor2 14 and xor2 13 (180). Each level's spare-cell view of 2.1
lists the used spares under their 2.0 names with their new nets, in a
"Taken by" line and in their rows, and the remaining ones as at 2.0.

Changes from release 1.0
------------------------

Release 2.0 is a derivative of release 1.0 (commit ``a8e9db4``), not a
drop-in. The function, the ports' names and the register map are those of
release 1.0, while these change:

==========================  =======================  ==============================
Item                        Release 1.0              Release 2.0
==========================  =======================  ==============================
Outline                     1,071.36 x 97.47 um      1,002.24 x 92.07 um
Tile                        122.256 x 77.22 um       113.616 x 71.82 um
Tile step, channels         132.624, 10.368 um       123.984, 10.368 um
FE and adapter pins         in line with the tiles   in line with the narrower
                                                     tiles, so every one moves
Middle pins on M7           a row at 0.128 um        the same, with a wider step
                                                     at each M7 strap
Scan ports                  34 bits, chain 33 on     35 bits, chains 32 and 33 on
                            mgmt_clk                 rx_clk, chain 34 on mgmt_clk
Bump map                    22 x 2 sites             20 x 2 sites: VDD_RX 16,
                                                     VSS 20, VDD 4
FE view clock balance       435.1, 334.3, 276.5 ps   437.3, 334.2, 275.1 ps
                            (SS, TT, FF)
Power at the power point    245.7 mW                 207.6 mW (tiles 8 x 24.1 mW)
Spare cells                 none                     31 sets a tile, 14 at the top
==========================  =======================  ==============================

The figures of release 2.0 in this table come from the layouts of
``e0c2b01`` and their sign-off runs (run record "First layouts and sign-off
at release 2.0").

Outline and placement
---------------------

The outline is 1,213.92 x 114.75 um (139,297 um2), and the core fills the
die but for 0.27 um at the south and north edges. The tiles (143.424 x
90.45 um each) stand unmirrored in a row at y = 5.13 um, from x = 10.08 um on
a step of 150.048 um, which leaves 6.624 um channels between them and
10.08 um at each end. The step is three bump pitches, rounded to the
0.144 um grid of the M3 and M5 tracks, so every tile sees the same six bump
sites. The 5.13 um strip under the row holds the FE port buffers and the
code clamps. The 19.17 um strip over it holds each tile's output stage (256
bits in 5.4 um of rows straight above the tile), the pair and quad sums, and
the shared control in the middle.

* We built the block in R0 only, with the FE to the south and the adapter to
  the north. The east and west edges carry no signal pins.
* A mirror about the vertical axis keeps every pin on its edge and layer and
  only reverses the lane order along the edges. The fins rule out a rotation
  by 90 degrees.
* The origin should sit on a multiple of 0.144 um in x, as the tiles do in
  the top, so that the M3 and M5 pins keep their place on the routing
  tracks. The bump sites must also fall on the chip's 50 um bump grid (see
  `Supplies and bumps`_).
* The block uses M1 to M7 for signals and M8 and M9 for its grid, with M9
  straps across the whole die. Its LEF blocks every layer over the whole die,
  and the chip routes nothing over it.

=============================================  =====  ======  ============================================
Ports                                          Edge   Layer   Position
=============================================  =====  ======  ============================================
``fe_data``, ``fe_edge``, ``fe_pi_code``       south  M3, M5  in line with the tile pin that each reaches
``rx_clk``, ``fe_ilo_code``                    south  M7      middle, x = 606.480 to 607.504 um, 0.128 um
                                                              pitch
``ad_data``                                    north  M3, M5  in line with the tile pin that each reaches
``ad_valid``, ``ad_train``, ``mg_``, ``pwr_``  north  M7      middle, x = 590.096 to 623.888 um, with
                                                              ``mgmt_clk``, the resets and the scan ports
VDD, VDD_RX, VSS                               face   M9      straps over the whole die
=============================================  =====  ======  ============================================

The positions are pin centres in the routed DEF. The north middle row holds
195 pins on a 0.128 um pitch with twelve wider steps (0.768 or 0.896 um),
one at each of the twelve M7 straps that the row spans, and the south middle
row nine. Every middle pin stands on an M7 track, and the grid stage fails a
pin inside a strap's keep-out. The nearest stands 0.364 um from an M7 strap
(``scan_out[16]``), and 0.088 um across from the nearest strap's end (record
"Bump map and floorplan at release 3.0").

Each lane's 39 FE pins lie on the south edge in front of its column in the
tile, and its 16 output pins on the north edge above it. Over the 143.4 um
of each tile the block has 624 pins on its south edge and 256 on its north
edge, at the x of the tile pin plus the tile's origin and on the tile pin's
layer. The FE and the adapter reach them straight across the edge, on the
layer of the pin.

Supplies and bumps
------------------

VDD and VDD_RX are both 0.7 V and share VSS. The package regulator switches
VDD_RX, which feeds the tiles only. The supply pins of the block are its M9
straps, 2.1 um wide over the whole height, in groups of VDD_RX, VSS, VDD and
VSS on a 12.5 um pitch (centres at x = 3.835, 6.96, 10.085 and 13.21 um plus
multiples of 12.5 um), 97 of VDD_RX, 97 of VDD and 193 of VSS. Below
them an M8 mesh of 1.6 um straps on 2.7 um slots (over each tile VSS,
VDD_RX, VSS, VDD_RX, VSS and VDD in turn) and M7 pairs carry the rails to
the strips and onto the tiles' M6 straps. The LEF also lists the ends of the
M1, M2, M6 and M8 straps where they meet the east and west edges. The chip
connects to the M9 straps alone.

The bumps stand on a 50 um grid of 24 x 2 sites, with 20 um square pads and
one rail a site. The pad centres lie at x = 31.96 + 50k um (k = 0 to 23) and
at y = 25.355 and 75.355 um from the block's origin. Every site lies wholly
over a tile, six over each in two rows of three, in the same pattern over
every tile:

==========  ========  ========  ========
Row         West      Middle    East
==========  ========  ========  ========
North       VDD_RX    VDD       VDD_RX
South       VSS       VDD_RX    VSS
==========  ========  ========  ========

======  =====  ==============  =========
Rail    Sites  Over each tile  Elsewhere
======  =====  ==============  =========
VDD_RX  24     3               none
VSS     16     2               none
VDD     8      1               none
======  =====  ==============  =========

The step of 150.048 um moves the sites against the tiles by 0.048 um a tile.
The pads stand 11.54 to 11.88 um inside the tiles' east and west edges and
10.2 um inside their south and north edges. A VSS strap stands under the
centre of every pad, so every pad covers the same straps (three VSS, two
VDD_RX and two VDD). VSS carries the current of both rails.

The bump script writes the map from the power grid, one row per site (site,
x, y, rail and tile), to ``flow/top/bumps.csv``. The block draws no pads.
The chip places a pad on every site, on the rail that the map gives, and
connects it through V9 to every M9 strap of that rail under it. VDD_RX must
enter only at its 24 sites.

The specification allows a static drop of 3% per rail at 1.25 times the
power of all lanes retraining, which is 2.4% at that power. We give 0.5% to
the tile (M6 pins to cells) and 1.9% to the top (bumps to the tile pins and
to its own cells). The map and mesh were chosen by an estimate at about
332 mW (38.6 mW a tile) and a grid trial on the placed top, which read VDD
0.63%, VDD_RX 1.15% and VSS 1.64% at the power point (design specification,
section "IR drop", and record "Bump map and floorplan at release 3.0").
Sign-off holds every pad at its ideal voltage, fed at the crossings of its
rail's M9 straps with the M8 straps under it. The bump script lists 352 such
points on VDD_RX, 384 on VSS and 112 on VDD. Drop in the bumps, the package
and the chip's own grid is therefore outside the block's 2.4%.

Power intent
------------

The UPF (``constraints/rxpt.upf``) has two power domains. PD_TOP is the top
itself on VDD and VSS, and PD_TILE holds ``u_tile_0`` to ``u_tile_7`` on
VDD_RX and VSS. Its power state table has two states, and none with VDD off.
Release 3.0 changes only its clamp list, for 16 lanes and seven scan outputs
a tile.

=========  ======  ======  ===  =================================================
State      VDD     VDD_RX  VSS  Block
=========  ======  ======  ===  =================================================
RUN        0.70 V  0.70 V  0 V  tiles on, clamps open once the sequencer releases
TILES_OFF  0.70 V  off     0 V  clamps set, tile reset held, tile state lost
=========  ======  ======  ===  =================================================

* Every tile output passes an AND2 clamp (``rxpt_clamp``) in the top, on VDD,
  with clamp value 0: those of ``ad_data`` in the tile's output stage, the
  others beside the tile pin. That is 429 clamps a tile and 3,432 in all.
* The isolation strategies ``iso_tile_0`` to ``iso_tile_7`` apply to the
  outputs of each tile, with VDD and VSS as isolation supply and location
  parent. They name the clamps of the RTL by instance, so no isolation cell
  is to be inserted. Each tile has its own enable, ``clamp_pass[t]``, which
  clamps when low.
* The clamp list in the UPF follows ``LANES_PER_TILE`` and
  ``TILE_SCAN_CHAINS`` (16 and 7) and must change with them.
* Tile inputs carry no isolation. The top drives them from VDD, with the
  tile reset asserted, while VDD_RX is off.
* The block has no power switch (the regulator switches the rail), no level
  shifters, since both rails are 0.7 V, and no retention. Tile registers
  return to their reset values after every rail cycle.

The ``tiles_off`` constraints time the block in TILES_OFF, with every clamp
enable held at clamp, so that only the always-on logic is timed.

Clocks
------

============  ==========  ===============================  ======  ============
Clock         Source      Pin                              Period  Relation
============  ==========  ===============================  ======  ============
``rx_clk``    FE          south middle, M7, x = 606.99 um  666 ps
``mgmt_clk``  management  north middle, M7, x = 590.35 um  2.5 ns  asynchronous
============  ==========  ===============================  ======  ============

In the shift mode both pins carry the 200 MHz test clock. Inside, a BUFx16f
at the rx_clk pin drives the climb up the middle channel to an H-tree in the
north strip. Its root drives a node for each half of the row, each half node
one for each pair of tiles and each pair node one leaf over each tile's
clock pin, with two repeaters on each 300 um branch to a half node and one
on each 150 um branch to a pair node. The top's own registers hang on local
trees balanced to the tiles' internal latency. No clock is generated or
divided, and the clock gates are ICG cells whose test enable is
``scan_en``. Every crossing between the two clocks lies inside the block, in
the management bridge and its synchronizers, so the chip only keeps the two
clocks asynchronous.

The registers of the block see rx_clk 511.9 to 548.3 ps after the pin at SS
and 319.8 to 343.8 ps after it at FF, and the pin reaches the eight tile
clock pins in 313.8 to 320.9 ps at SS (`Measured figures`_). The FE launches
the samples and takes the codes, and the adapter takes the words, on edges
that must line up with these registers. The chip must balance the FE's
sample and code registers and the adapter's input registers to this
insertion at each corner. The insertion moves by about 200 ps from SS to
FF, so the other side's tree must track it, or that side must absorb the
difference in its share of the period.

The FE timing view carries the block's mean rx_clk arrival at its port
registers as its clock balance, and that arrival follows the clock tree. At
release 3.3 it is 506.1, 388.3 and 320.8 ps at SS, TT and FF, from
sign-off's clocks check of the 3.3 top, 9.0, 7.0 and 5.9 ps later than at
3.2, since the top was laid out again.

Port budgets
------------

Every budget is counted from the mean clock arrival at the port registers
inside the block, not from the clock pin. The outside of the block (the FE
or the adapter, with the chip's wires) gets the share below, and the block
uses the rest of the period. The constraints set the shares in every mode
at SS, TT and FF. Release 3.0 keeps the shares of release 2.1.

=========================================================  =========  ================  ===
Ports                                                      Clock      Outside, max      min
=========================================================  =========  ================  ===
``fe_data``, ``fe_edge`` (in)                              rx_clk     233 ps (35%)      0
``fe_pi_code``, ``fe_ilo_code`` (out)                      rx_clk     233 ps (35%)      0
``ad_data``, ``ad_valid``, ``ad_train`` (out)              rx_clk     300 ps (45%)      0
``pwr_rx_on`` (out)                                        rx_clk     333 ps (50%)      0
``mg_req_valid``, ``mg_req_data``, ``mg_rsp_ready`` (in)   mgmt_clk   1,250 ps (50%)    0
``mg_req_ready``, ``mg_rsp_valid``, ``mg_rsp_data`` (out)  mgmt_clk   1,250 ps (50%)    0
``scan_in``, ``scan_out``, ``scan_en`` (shift mode)        test       2,500 ps (50%)    0
``scan_in``, ``scan_out`` (functional modes)               own clock  5% of its period  0
``rx_rst_n``, ``mgmt_rst_n``, ``pwr_rx_good``              none       asynchronous
=========================================================  =========  ================  ===

Taking the rx_clk edge at the registers inside the block as time 0, this
means:

* An input may change no earlier than 0 and must settle by its share after
  it (``fe_data`` by 233 ps).
* An output changes no earlier than 0 and settles early enough to leave the
  receiver its share before the next edge, for its setup and the wire. The
  receiver must meet its hold with data that can change as early as 0.
* The shift mode keeps the functional shares of the 5 ns test clock on the
  FE, adapter and management ports. The scan ports have no at-speed role, so
  the functional modes give them a nominal 5%.
* The asynchronous inputs enter three-flop synchronizers. The block bounds
  each path from the pin to its synchronizer by one rx_clk period and sets
  no hold check on them, so the chip has nothing to time there.

The block assumes a BUFx2_ASAP7_75t_R driving each input and 5 fF on each
output. The chip times the block from its Liberty view (see `Hand-off
views`_), whose arcs already hold the insertion, so the chip constraints add
nothing for the block itself. They must hold the FE and the adapter to the
shares above at the pins. A weaker driver or a heavier load must be timed
again against that Liberty view.

The tile's own ports have budgets of their own, which the top's paths set
and the tile's timing views carry. At 3.0 the end tiles' pins stand about
540 um from the top's shared registers in the middle of the north strip, so
the other inputs and the scan ports took new budgets (design specification,
section "Port budgets"):

========================  ==========  ========
Tile ports                func        shift
========================  ==========  ========
``fe_data``, ``fe_edge``  263 ps      1,780 ps
``fe_pi_code``            303 ps      1,820 ps
other inputs              310 ps      2,330 ps
other outputs             300 ps      2,250 ps
scan inputs               310 ps      2,770 ps
scan outputs              300 ps      2,770 ps
========================  ==========  ========

Resets
------

==============  ========  ==================  ========================================
Reset           Domain    Minimum length      Clears
==============  ========  ==================  ========================================
``rx_rst_n``    rx_clk    64 rx_clk cycles    the top's rx logic, the tiles (through
                                              ``tile_rst_n``), the power sequencer and
                                              the rx side of the bridge
``mgmt_rst_n``  mgmt_clk  16 mgmt_clk cycles  the management decoder and the mgmt side
                                              of the bridge, and drops a packet in
                                              progress with no response
==============  ========  ==================  ========================================

Both resets are active low and asynchronous at the pin. Each passes a
three-flop synchronizer into a synchronous reset of its domain, because the
kit's scan flops have no asynchronous reset, so both clocks must run for
the whole of either reset. Outside the resets mgmt_clk may stop between
packets, once the status word of the last packet has been taken. Either
reset may be applied alone or with the other, and the design specification
(section "Bridge") gives the outcome of a transfer that each one catches.

* ``mg_req_ready`` and ``mg_rsp_valid`` fall at most 4 mgmt_clk cycles after
  ``mgmt_rst_n`` falls at the pin, and at most 5 rx_clk plus 4 mgmt_clk
  cycles after ``rx_rst_n`` falls. They stay low while either domain is in
  reset.
* ``ad_valid`` is low while the rx domain is in reset.
* An rx reset also powers the tiles down. The sequencer enters OFF, and the
  clamps, the tile reset and ``pwr_rx_on`` low are set at one edge. Since
  ``CONTROL.power_on`` resets to 1, the block powers up again by itself
  after the reset, once the rail has been seen low.

Power sequence
--------------

The block controls VDD_RX through a two-wire handshake with the package
regulator.

* ``pwr_rx_on`` (out, registered on rx_clk) requests the rail. The regulator
  switches VDD_RX on and off by it.
* ``pwr_rx_good`` (in, asynchronous) reports the rail up. It passes a
  three-flop synchronizer on rx_clk.

The regulator must raise ``pwr_rx_good`` only when VDD_RX is within range,
and lower it when the rail is off. The block starts a power-up only after it
has seen ``pwr_rx_good`` low during OFF, so a regulator that holds it high
keeps the block in OFF. A fall of ``pwr_rx_good`` from SETTLE on is taken
as a power-down. rx_clk must run through the whole sequence, the tile reset
included.

====  ==========  ===========================================================
Code  State       Action and exit
====  ==========  ===========================================================
0     OFF         clamps set, tile reset and ``pwr_rx_on`` low, until
                  ``CONTROL.power_on`` is set, the rail has been seen low and
                  64 cycles have passed since entry
1     RAMP        ``pwr_rx_on`` high, until the rail good flag
2     SETTLE      32 cycles
3     TILE_RESET  tile reset held for 32 cycles with rx_clk running
4     FLUSH       24 cycles, until the tile pipelines hold only fresh samples
5     RELEASE     clamps open, and with ``CONTROL.pause`` set a wait for a
                  write of ``CONTROL.resume``
6     ON          wake request, retraining, then data
7     DOWN        ``ad_valid`` low, clamps set, tile reset asserted and
                  ``pwr_rx_on`` low, one edge after the other, then OFF
====  ==========  ===========================================================

The minimum off time is thus 64 rx_clk cycles (42.6 ns) with the rail seen
low inside it. The code is ``STATUS[3:0]``. Software drives the sequence
through two top registers.

===========  =======  ========================================================
Register     Address  Fields used here
===========  =======  ========================================================
``CONTROL``  0x01     [0] power_on (reset 1), [1] pause, [9] resume (write 1)
``STATUS``   0x02     [3:0] power state, [4] locked, [5] ad_valid, [6] paused,
                      [15:8] lock failures, [16] rail good
===========  =======  ========================================================

* After both resets the block powers up by itself, trains with the default
  header and seed, and raises ``ad_valid`` once every enabled lane has
  locked.
* Each entry into ON begins with a wake request: ``ad_train`` rises at the
  first edge in ON, stays high for 1,008 cycles and falls for 16, and the
  first attempt's rise follows 1,024 cycles after the wake's. The far end
  answers the wake as it answers every rise of ``ad_train`` (filler, one
  header, payload), and the common loop settles on those transitions, so
  the far end may send anything, or nothing, before it is first asked. No
  window opens in the wake, so its header is not searched for.
  ``STATUS[7]`` is high from the wake's rise.
* To power down, software clears ``CONTROL.power_on`` and waits for state 0.
  Tile accesses are answered as unavailable from DOWN until RELEASE.
* To power up, software sets ``CONTROL.power_on``. With ``CONTROL.pause`` set
  too, the sequence stops in RELEASE (``STATUS.paused``) so that software can
  rewrite the lane registers, which the rail cycle has reset, and goes on at
  a write of ``CONTROL.resume``.
* The first power-up after an rx reset starts by itself and can pass RELEASE
  before software sets pause. Software that needs other training values then
  writes them while the block retrains, since a failed attempt is repeated,
  or cycles the power with pause set.

In the four-state power-cycle run of release 2.0 (``make power-cycle``,
seed 1, within ``make signoff``, record "Release 2.0") ``ad_valid`` returned
422 rx_clk cycles after the write of ``CONTROL.power_on``, 44 of them until
the bench's regulator reported the rail good. The sequence is unchanged at
release 3.0, and its run comes with the first sign-off runs.

Management port
---------------

The port is a 32-bit valid/ready pair each way on mgmt_clk. A packet is a
header word (signature 0xA5, operation, word count less one and first
register address) followed by its write data. Every packet gets one
response of fixed length: the read data words, zeros for any register not
read, and then a status word (signature 0x5A, registers accessed, and a code
of done, bad header, unavailable or aborted). The decoder handles one packet
at a time, and ``mg_req_ready`` is low while it is busy. Packets, the bridge
and the register bus are specified in the design specification (section
"Management"), and the registers and the outcome where requests meet in the
interface description (sections "Register map" and "Where requests meet").

Deskew
------

Each retraining attempt searches for the header in every enabled lane, takes
the latest arrival over all tiles plus one as the deskew target, and loads
each lane's word delay with the target less the lane's arrival. A lane locks
only if that load lies in 0 to 9. The lane whose header came last gets
delay 1, and one word of the delay line's 0 to 10 stays free at each end for
the carries of the sampler swap (design specification, section "Deskew
target and lock"). ``TRAIN_LEAD`` and ``WINDOW_LENGTH`` must cover the round
trip to the far end, its filler and the largest lane skew, so that every
header arrives inside the window. A failed attempt adds one to the lock
failure count (``STATUS[15:8]``) and is repeated. From release 3.0,
``TILES[23:16]`` shows which tiles found the header in every enabled lane at
the last attempt, so a header that never arrived can be told from a delay
out of range.

Lane skew at eight words
~~~~~~~~~~~~~~~~~~~~~~~~

The specification reads that a lane-to-lane skew of up to 8 words gives
delays up to 9. The seed regression (record "Seed regression of release
2.1") found that this holds only for a skew at least one unit interval
under 8 words. Two lanes exactly 8 words apart can lock at one code with
their sampler swap flags apart, when one lane's code crossed the swap bound
on its way to lock and the other's did not. They then sample one unit
interval apart and take their headers 129 bits apart. Where the earlier
header lies at the last offset of its raw word, the later lane's header
arrives 9 words after the earlier one's. The earlier lane is asked for a
delay of 10, which is out of range, so it does not lock and every attempt
fails. The lock failure count rises and ``ad_valid`` stays low. The bench
shows both sides of the limit in its run ``skew9``: two lanes 127 unit
intervals apart with their swaps apart lock and count no error, and the
same lanes exactly 8 words apart fail three attempts in a row.

This is a limit of the deskew range, and release 3.3 does not fix it.
Releases 2.0 to 3.3 have the same deskew range and behave alike, and no
register setting avoids the case. The link budget must keep the
lane-to-lane skew under 8 words less one unit interval (127 unit
intervals), not under 8 words.

Errata
------

The seed regression ran every bench run over seeds 1 to 50 on the released
RTL and bench of release 2.1 and on those of release 3.0 (records "Seed
regression of release 2.1" and "Bench at the skew range"). Every failure
was traced to the bench or its model, and none to the design. The tests of
release 3.2 then found four cases of wrong words with ``ad_valid`` high in
the RTL of releases 3.0 and 3.1, which 3.2 mends (`Changes from release
3.1`_): the first attempt during the common loop's settling, a carry that
the delay cannot take, an arrival saturated at 0 before the delay load,
and a lane switched off through a window. Releases 2.0 and 2.1 have the
same mechanisms and were not run against those tests. Release 3.2 mends
the first only in part: with a far end that is idle until the first rise
of ``ad_train``, its first attempt after power-up judges the headers with
the ILO code still at its reset value, and a lane can lock one bit off
with ``ad_valid`` high until the next attempt. Release 3.3 mends it for
every far end (`Changes from release 3.2`_). Two behaviours that
the specification states are limits rather than errata, and software can
do nothing about either:

* The deskew range holds 127 unit intervals of lane skew, not 8 words
  (`Lane skew at eight words`_). The link budget must keep under it.
* A lane whose code drifts down across its sampler swap's upper bound loses
  one bit at that step (design specification, section "Sampler swap near
  the wrap"), and one that drifts up repeats one. Drift causes it, at any
  time, and the power cycle neither causes nor removes it. The four-state
  power-cycle run accepts that one bit and reports each one (record "Power
  cycle at release 3.0").

Scan
----

``scan_mode`` is a static test input. It must be held at 0 in functional use
and at 1 for the whole of a test, and is never a timed signal. While it is
high the clamps are open and ``pwr_rx_on`` is high, so the tile chains reach
the scan outputs and a shift never switches the rail. The regulator must
keep VDD_RX on for the whole test. The clamps open and ``pwr_rx_on`` rises
as soon as ``scan_mode`` is high, whatever the rail does, so the test must
wait for the rail before it shifts.

The chip brings the 200 MHz test clock to both clock pins. ``scan_en`` is
the shift enable and also the test enable of every clock gate. No chain
mixes clocks or rails, so there are no lockup latches.

==========  ========  ======  ==============================================
Chains      Clock     Rail    Flops
==========  ========  ======  ==============================================
7t to 7t+6  rx_clk    VDD_RX  1,702, 1,627, 1,676, 1,634, 1,586, 1,644 and
                              1,584 (tile t, 0 to 7)
56          rx_clk    VDD     1,498 (the top's own, west of the middle)
57          rx_clk    VDD     1,305 (the top's own, east of the middle)
58          mgmt_clk  VDD     134 (the top's own)
==========  ========  ======  ==============================================

The lengths count the spare flops, 51 in each tile, 16 on the top's two
rx_clk chains and one on its mgmt_clk chain (scan shift of the 3.3
release run). They load like any other flop
and hold 0 after the first functional edge. There are 59 chains on
``scan_in[58:0]`` and ``scan_out[58:0]``, which stand with ``scan_en`` and
``scan_mode`` in the north middle row (61 inputs and 59 outputs). Each tile
chain leaves the tile through one clamp in the top. The chains hold
inversions, because the kit's scan flops have only an inverted output. The
lengths and inversions come from the scan shift simulation of the routed
netlists of ``14c17d3`` (``make scan-shift-tile`` and ``make
scan-shift-top``), which shifted through every chain with ``pwr_rx_on`` held
high throughout and captured 8 patterns on every chain against a reference
copy. The tile's chains are those of record "Tile floorplan at release
3.0". Record "Bump map and floorplan at release 3.0" gives 1,451 and 1,333
flops for chains 56 and 57 of its build, made before the register fields of
3.0, which added eight flops to the top.

Hand-off views
--------------

``make handoff`` collects the views of release 3.3 in ``build/handoff``, one
folder for each level, reads the top's abstract (against the bump map) and
its timing views back, writes the FE view and lists every file in a
manifest. The top's GDS already holds the tiles, and its netlists
instantiate ``rxpt_tile`` eight times as a cell, so a flat simulation or
timing run reads both levels' netlists and parasitics. The extraction uses
one set of RC rules, so the one SPEF of each level serves every corner.

The names of the views are those of release 2.1. The last column names the
check that reads each view back, each of which passed in the release run
of 3.3 (record "Release 3.3"). A view marked *not read back* has no such
check.

======================  =======================================  ================================  ====================================
View                    Files                                    For                               Read back
======================  =======================================  ================================  ====================================
Top GDS                 ``rxpt_top.gds``                         the chip's GDS merge              top sign-off (drc, lvs)
Top LEF                 ``rxpt_top.lef``                         chip floorplan and routing        abstract read-back in make handoff
Top Liberty             ``rxpt_top_{ss,tt,ff}.lib``              chip timing at each corner        timing read-back in make handoff
Top netlist             ``rxpt_top.v``                           chip timing and simulation        equivalence, scan shift and flat
                                                                                                   timing
Top netlist, supplies   ``rxpt_top_pg.v``                        power-aware simulation, LVS       *not read back*
Top SPEF                ``rxpt_top.spef``                        flat timing with the tiles        flat timing
Top SDC                 ``rxpt_top_{func,tiles_off,shift}.sdc``  the block's budgets in each mode  top sign-off
UPF                     ``rxpt.upf``                             the chip's power intent           *not read back*
Tile GDS                ``rxpt_tile.gds``                        reference (inside the top's GDS)  tile sign-off (drc, lvs)
Tile LEF                ``rxpt_tile.lef``                        the top's layout                  top layout and sign-off
Tile Liberty            ``rxpt_tile_{ss,tt,ff}.lib``             the top's timing                  top sign-off
Tile netlist            ``rxpt_tile.v``                          flat timing and simulation        equivalence, scan shift and flat
                                                                                                   timing
Tile netlist, supplies  ``rxpt_tile_pg.v``                       power-aware simulation, LVS       *not read back*
Tile SPEF               ``rxpt_tile.spef``                       flat timing                       flat timing
Tile SDC                ``rxpt_tile_{func,model,shift}.sdc``     the tile's budgets and its model  tile sign-off and views
Top model SDC           ``rxpt_top_model.sdc``                   the top's timing views            timing read-back in make handoff
FE black box            ``rxpt_fe.v``                            the chip netlist                  linked to the FE Liberty, fe-view
FE Liberty              ``rxpt_fe_{ss,tt,ff}.lib``               timing the FE side at its budget  fe-view and fe-integration
FE model                ``rxpt_fe_model.sv``                     chip simulation                   the bench in sign-off
Spare-cell views        ``rxpt_{tile,top}_spares.tsv``           the next functional fix           written from each routed database
                                                                                                   and checked against it in make
                                                                                                   handoff
Manifest                ``MANIFEST.tsv``                         checking a delivery               written last by make handoff
======================  =======================================  ================================  ====================================

Spare cells for a fix
~~~~~~~~~~~~~~~~~~~~~

Release 3.3 carries spare cells at both levels (design specification,
section "Spare cells"): 51 sets in each tile and 17 at the top, none of
them used. A set holds two INVx2, one BUFx2, two NAND2x1, two NOR2x1, one
AO22x1, one OA22x2, one XOR2x2, one XNOR2x2 and one TIELOx1 whose low net
holds every input of the set. Each level also has scan flops (SDFH) with D
on a tie net, 51 on rx_clk in each tile, and 16 on rx_clk and one on
mgmt_clk at the top. That makes 664 spare cells in each tile and 224 at the
top (placement's spare list of the release commit; the tile had 52 sets
and 677 cells at 3.1, since the count follows the cells at global
placement). Two of the top's spare flops are SDFHx4 and the rest SDFHx1,
as the 3.3 layout left them, and the top has one more tie cell than at
3.2. Each level's view
``NAME_spares.tsv`` lists every spare, a row each:

=============  ================================================================
Column         Meaning
=============  ================================================================
instance       name in the level, ``spare_KIND_xCOL_yROW_N``
kind           inv, buf, nand2, nor2, ao22, oa22, xor2, xnor2, tie, or
               ``flop_CLOCK`` for a flop on that clock
cell           the cell, which for a flop may be any SDFH drive
x_um, y_um     lower-left corner in the level, before any mirroring
centre_*_um    centre of the cell
orient         placement orientation
bin            column and row of the spare grid, counted from the south-west
               corner of the core
inputs         ``PIN=NET`` for every input, so the tie net of each gate
outputs        ``PIN=NET``, ``-`` for an open output
=============  ================================================================

``make handoff`` writes it from the routed database with
``flow/common/spare_view.tcl``, which first checks that the spares are those
placement inserted, each inside the core, every gate input and every flop's
D on a spare tie net, and every gate dont_touch. It writes no view when a
check fails.

A fix picks its spares as follows:

#. Find the place of the change: the centre of the pins that the new gate
   will join (the driver of each new input and each load of the new output),
   in the level's coordinates. A fix inside the tile is made once in the
   tile and reaches all eight copies; the tile's view is read in the tile's
   coordinates.
#. Among the view's rows of the kind needed, take the one whose centre is
   nearest by Manhattan distance. For a flop, take only ``flop_CLOCK`` of the
   clock that the new register needs, since its clock pin already sits on
   that clock's tree.
#. Move the spare's inputs from the tie net to the fix's nets and connect
   its output. The other cells of the set keep their tie. A flop keeps its
   scan input, scan enable and output on its chain, so the chain's length
   and order stay as `Scan`_ gives them; only D moves.
#. Keep the used spare's name, so that no cell is added or removed, and
   list it in the level's patch list (a row for each pin that changes net),
   which ``ECO_TILE_PATCH`` or ``ECO_TOP_PATCH`` names. The spare-cell view
   and the power cycle's check of the spare flops take the used spares from
   that list.
#. Route the changed nets in metal alone (``make eco-tile`` and ``make
   eco-top`` route them on M2 to M4 with every other net held, on the base
   that ``ECO_BASE`` and ``ECO_BASE_SUMS`` name) and run the whole sign-off
   of the level, and of the top after a tile fix.

Measured figures
----------------

The figures of release 3.3 come from its release run (record "Release
3.3"): the whole sign-off runs of both levels with the release bars, the
outline from their LEF, the cells from the final reports, and the clock,
flat timing and IR sum from the own checks.

=======================================  ================================================  ==============  ======================
Figure                                   Value                                             Limit           Run
=======================================  ================================================  ==============  ======================
Outline                                  tile 143.42 x 90.45 um (12,973 um2), top                          LEF
                                         1,213.92 x 114.75 um (139,297 um2)
Cells at the end (no fill, taps or       tile 66,974, top 23,565                                           final reports
decaps)
rx_clk insertion, all registers, SS      511.9 to 548.3 ps                                 650 ps          own checks
rx_clk insertion, all registers, FF      319.8 to 343.8 ps                                 650 ps          own checks
rx_clk skew, all registers               36.4 ps at SS, 23.9 ps at FF (94,427 flops;       120 ps          own checks
                                         1,152 clock gates left out)
rx_clk pin to the tile clock pins, SS    313.8 to 320.9 ps                                 350 ps (share)  own checks
Mean rx_clk arrival at the registers     506.1 ps at SS, 388.3 ps at TT, 320.8 ps at FF                    sign-off
Mean mgmt_clk arrival at the registers   68.9 ps at SS, 49.8 ps at TT, 38.9 ps at FF                       sign-off
Setup slack at SS                        tile +22.3 ps, top +29.8 ps                       0               sign-off
Hold slack at FF                         tile +14.0 ps, top +11.6 ps                       0               sign-off
Flat setup slack at SS                   func +16.7 ps, tiles_off +17.0 ps, shift          0               own checks
                                         +489.9 ps
Flat hold slack at FF                    +9.4 ps in every mode                             0               own checks
IR drop, tile                            VDD_RX 0.357%, VSS 0.331%                         0.5% (share)    sign-off
IR drop, top                             VDD 0.985%, VDD_RX 0.894%, VSS 1.577%             1.9% (share)    sign-off
IR drop, both levels, 1.25 times         VDD_RX 1.56%, VSS 2.38%, VDD 1.23%                3%              own checks
Power at TT in the retraining window     334.2 mW, tiles 8 x 38.9 mW, top 22.6 mW                           sign-off
=======================================  ================================================  ==============  ======================

What was not checked
--------------------

* Both levels passed a whole sign-off run with the release bars. Its drc
  judges a sample of windows a draw (36 of the tile's 150, 293 of the
  top's 1,464), all without a violation on the 3.3 layouts (the tile is
  3.2's, with the same 36 windows). No further draw was run on them, so
  the rest were never judged.
* The four-state power cycle accepts the one bit that a step down never
  samples (`Errata`_). In the release run of 3.3, seed 1 showed one such
  word after the power cycle (lane 69) on the RTL and on the routed
  netlists alike, and seeds 2 to 4 on the routed netlists none; every seed
  passed with no unknown and no other errored word.
* The kit has no LVS deck. Sign-off traces the metal and vias of each GDS to
  the cells' pins and extracts no device, and the top's trace stops at the
  tile pins.
* The kit has no antenna rules, so antennas were not checked.
* Flat hold at FF reads +9.4 ps and flat setup at SS +16.7 ps in func,
  under the flow's margins, though both pass their checks. The port budgets
  count from one register near the mean clock arrival, and each timer picks
  its own: flat timing reads the output ports' hold up to 35 ps worse than
  the layout flow, which the top's 40 ps margin on those ports covers. The
  top's routed setup moves by up to 30 ps with any change of its placement,
  and the layouts were not repeated with other seeds.
* Sign-off's timer does not count a net tied to two input pins of one gate,
  which slows that gate by 3 to 5 ps at SS (run record "Joint inputs in
  tiles_off"). The layout flow keeps that margin in func.
* The scan simulation shifts and captures at zero delay with random
  patterns. No ATPG was run, so no patterns or fault coverage come with the
  block.
* The UPF is read by no tool in the flow. The clamps that it names were
  checked instead by the project's netlist check (3,432 clamps on 3,432 tile
  outputs, all on VDD, on the release layouts of 3.3).
* One RC extraction serves every corner, so SS and FF see the same wire
  capacitance.
* No crosstalk (coupling) analysis was run at either level, and the top is
  laid out with the layout tool's cures against switching neighbours off
  (the tile keeps them).
* The timing views of the top carry no power data, and their area is the
  cell area, not the outline. The SDCs of the top, its model's included,
  source sign-off's procedure for the mean clock arrival
  (``at_mean_arrival``), which an integrator without it must replace by
  fixed latencies.
* The seed regression ran every bench run over seeds 1 to 50 on the RTL
  and bench of 3.3 with its default build (600 runs, all passed, record
  "Release 3.3"); seeds above 50 were not run.
* Two inject cases, a carry up and a saturated counter, are tested only in
  the unit bench of the lane registers and checker (``make inject-bench``),
  since no port can place a write on the one carry-up cycle or preload a
  counter.
