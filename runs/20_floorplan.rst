Floorplan at release 2.0
========================

The smaller lane left the tile at 10 lanes (record "The lane count at
release 2.0") with 16.5% less synthesized area, so the tile's outline,
sized at 68% and 1.6:1 from its cells, shrank, and the top's row with it.
This record covers how the outline is now bounded by the bump map, the new
outlines, the pins and the top's scan chains.

Bump floor
----------

Every tile must keep two whole VDD_RX pads of the top's bump map (50 um
grid, 20 um pads, VDD_RX only wholly over a tile, alternating with VSS like
a chessboard). The map is made afresh for each outline, centred on the
top's die, so whether a tile keeps its pads depends on the whole row, not
on the tile alone. A fixed floor of 120 um (two pitches and a pad) would
have held release 1.0's outline and left 64.5% utilization, which fails the
floorplan check's 68% within 2 points (review finding 30).

``flow/common/row_plan.tcl`` lays the top's row of tiles and its bump
sites from the top's settings. The tile's floorplan sizes the core at 68%,
lays the row for that outline, and widens the top's channel a tile grid
unit at a time from 10 um up to 12 um, then adds rows, until every tile
has two whole VDD_RX pads. The top's floorplan lays its row from the same
plan and stops before the grid if a tile lacks its pads, and the
floorplan check counts them again on the placed top (``bump_floor``, seen
failing on the placed top with ``u_tile_0`` moved 8 um east). Worked
through the plan's outlines:

=====  =================  =========  =============================
Rows   Tile die (um)      Channel    VDD_RX pads over tiles 0 to 7
=====  =================  =========  =============================
251    110.59 x 69.93     any        0 (the die is under 70 um high)
252    111.02 x 70.20     10.37      1 2 2 2 2 2 2 1 (no channel up to 12 um serves)
253    111.46 x 70.47     11.23      2 each
258    113.62 x 71.82     10.37      2 each (this release)
268    117.94 x 74.52     11.23      2 each
269    118.37 x 74.79     10.80      2 each
278    122.26 x 77.22     10.37      2 each (release 1.0)
=====  =================  =========  =============================

Outlines
--------

From ``make tile top THREADS=8`` at ``23a034b``:

=====================  ==================  ==================  ====================
Figure                 Release 1.0         Release 2.0         Note
=====================  ==================  ==================  ====================
Tile core              120.10 x 75.06 um   111.46 x 69.66 um   258 rows, 1.600:1
Tile die               122.26 x 77.22 um   113.62 x 71.82 um
Tile cell area (scan)  5,875 um2           4,994 um2           and 48 um2 spares
Tile utilization       68.6% placed        68.0% placed        floorplan check
Top die                1,071.4 x 97.5 um   1,002.2 x 92.1 um   92,276 um2
Channels               10.37 um            10.37 um            at most 12
Bump sites             22 x 2              20 x 2              VDD_RX 16, VSS 20,
                                                               VDD 4
=====================  ==================  ==================  ====================

The bump floor did not bind at this outline: 258 rows at 68% give every
tile its two pads at the 10 um channel. The tile's height is 1.8 um above
the 70 um under which two pad rows no longer fit.

Pins
----

The tile keeps its pin plan: a lane column of 11.15 um for each lane, its
39 front-end pins on the south edge in front of the column and its 16
output pins on the north edge above it, the control pins in the middle of
the north edge, all on the vertical layers M3 and M5. On the routed tile
the south edge holds 246 pins on M3 and 144 on M5 (3.4 pins a um over
113.6 um), and the north edge 172 on M3 and 107 on M5. M3's tracks stand
at 36 nm and M5's at 48 nm, so the south edge uses about a tenth of its
tracks. The top's pins stand in line with the tile pins they reach: north
M3 760, M5 520 and M7 147 (the middle group), south M3 1,968, M5 1,152 and
M7 9 (the abstract's read-back).

The first build of the narrower top left 20 router markers, all Metal
Spacing on M7 between middle north pins (``mg_req_data``, ``mg_rsp_data``,
``scan_in``, ``scan_out``) and VDD straps: the M7 straps end a row inside
the die, and a pin on M7 beside a strap's end came within 24 nm of it. In
release 1.0 the middle group happened to fall clear of the straps. The
middle pins now keep out of a column of the strap's half width and 0.1 um
about each M7 strap, which the grid and the pins take from shared settings,
and the next build routed with 0 markers.

Top scan chains
---------------

The top's own rx_clk flops (1,999 at release 1.0) and their share of spare
flops would pass the 2,000 a chain that the floorplan check holds (review
finding 31). The top now has three chains: rx_clk flops west and east of
the die's middle (chains 32 and 33) and mgmt_clk last (chain 34), so the
scan ports are 35 bits wide. The constraints of every mode take the last
chain as the mgmt_clk chain.

=============  ====================  ====================
Chains         Release 1.0           Release 2.0
=============  ====================  ====================
Tile           1,825 1,742 1,824     1,845 1,752 1,827
               1,752                 1,755
Top            1,999 and 133         1,020, 992 and 134
=============  ====================  ====================

The counts include the spare flops, 31 in each tile, and 13 on rx_clk and
one on mgmt_clk at the top (record "Spare cells").
