Tile floorplan at release 3.0
=============================

The tile of release 3.0 holds 16 lanes (record "First synthesis at release
3.0"). We sized its outline again at 68% and 1.6:1, gave it seven scan
chains, derived its port budgets again for the longer row of the top, and
built it to its GDS and views. This record gives the outline, the layout's
figures and the checks that were run on it.

Run: ``make tile tile-views tile-clock tile-check tile-layout-check
tile-early tile-picture THREADS=4`` at commit ``9e9898f`` (this branch with
main merged in, whose RTL is that of ``feaa2ef``), then ``signoff run
signoff/rxpt_tile.toml --only slack,electrical -j 4``. The synthesized
netlist is the one of the first synthesis (SHA-256 ``d845eacc62e7...``),
since the new port budgets did not change it, and the routed DEF has
SHA-256 ``db9c57a5e0a5...``. The first flow run of this branch, with
seven chains and release 2.0's growth of 1.04, is the "before" column
below.

Outline
-------

The floorplan sizes the core from the scan netlist's cell area, grown for
taps, port buffers and repair, and the spare cells' area, at 68%:

* scan netlist 7,940.2 um2, growth 1.055, spare cells 77.3 um2 (52 sets
  for about 62,300 cells at global placement)
* (7,940.2 x 1.055 + 77.3) / 0.68 = 12,433 um2 of core
* 1.6:1 gives a height of 88.15 um, so 327 rows of 0.27 um and
  2,616 sites of 0.054 um across

=========================  =====================  =====================
Figure                     Growth 1.04 (before)   Growth 1.055 (this)
=========================  =====================  =====================
Core                       140.40 x 87.75 um      141.26 x 88.29 um
Rows                       325                    327
Core area                  12,320 um2             12,472 um2
Die                        142.56 x 89.91 um      143.42 x 90.45 um
Die area                   12,818 um2             12,973 um2
Placed cell area           8,487 um2, 68.9%       8,522 um2, 68.3%
Routed cell area           8,836 um2, 71.7%       8,776 um2, 70.4%
=========================  =====================  =====================

Cell areas count cells and taps and leave out fill and decap, as the
netlist check does. The first run's growth of 1.04 came from release 2.0;
its placement grew the scan netlist by 1.059, and its routed tile stood
0.3 points under the netlist check's 72%, so we took the growth from that
placement. The core and the die stay 1.600:1.

The die is 143.42 um wide. The floorplan now stops unless the die is 140 to
146 um wide, the widths at which the top's step of 150 um gives every tile
three whole VDD_RX pads. A trial run with the utilization set to 62%, in a
scratch build folder, stopped as it should::

    core 146.880 x 91.800 um (340 rows), die 149.040 x 93.960 um
    Error: floorplan.tcl, 91 die width 149.040 um lies outside 140.0 to 146.0 um, where the top's row needs the tile

The row plan in this branch is still that of release 2.0. It laid a tile
step of 153.79 um with two VDD_RX pads over every tile, which the floorplan
took as its floor. The bump map of release 3.0 (step 150 um, three pads)
is not checked here.

Columns, band and pins
----------------------

* Sixteen lane columns of 8.83 um. Every lane's 39 front-end pins lie on
  the south edge in front of its column (624 pins over 141 um) and its 16
  output pins on the north edge above it.
* The north band has 12 rows from y = 86.13 um (222 um2 of shared cells at
  55%). Its pins and the clock pin stand within 24 um of the middle of the
  north edge.
* The floorplan check passes all 12 of its items: 68.3% of the core,
  1,005 pins on their sides, 0.10% of the 54,523 lane cells more than 1 um
  outside their column, 21 straps each of VDD_RX and VSS, every cell within
  24.9 um of a tap.

Scan chains
-----------

Seven chains, each over a seventh of the core's width, stitched by
location after global placement, one clock net at a time. All 11,346 scan
flops (11,294 and 52 spare flops) are on them.

=====  =====  =====  =====  =====  =====  =====
0      1      2      3      4      5      6
=====  =====  =====  =====  =====  =====  =====
1,695  1,601  1,675  1,608  1,583  1,604  1,580
=====  =====  =====  =====  =====  =====  =====

``make scan-shift-tile THREADS=4`` on the routed netlist shifted through
every chain and captured 8 patterns with no error, and ``make
equivalence-tile THREADS=4`` proved the routed netlist equal to the RTL
with ``scan_en`` at 0::

    scan_shift: PASS (tile, 7 chains, 11346 flops, 8 captures, seed 1, 4 s)

The equivalence check proved ``rxpt_tile`` equal to the RTL in 10 s.

Port budgets
------------

The top's row at release 3.0 is about 1,200 um long, and the end tiles'
pins stand about 540 um from the middle of the north strip. At the 0.36 ps
a um of repeated wire that release 2.0 used (180 ps for 500 um), that is
195 ps. The budgets of the ports that cross the row are their sums rounded
up to 10 ps (design specification, section "Port budgets"):

========================  =========  ========  ========  ========  =======================================
Tile ports                func 2.0   func 3.0  shift     shift     Derivation at 3.0 (ps)
                                               2.0       3.0
========================  =========  ========  ========  ========  =======================================
``fe_data``, ``fe_edge``  263 ps     263 ps    1,780 ps  1,780 ps  233 + port buffer 20 + wire 10
``fe_pi_code``            303 ps     303 ps    1,820 ps  1,820 ps  233 + clamp 27 + port buffer 35 + wire 8
other inputs              300 ps     310 ps    2,250 ps  2,330 ps  clock-to-output 70 + row 195 + skew 40
other outputs             300 ps     300 ps    2,250 ps  2,250 ps  clamp 27 + row 195 + setup 30 + skew 40
scan inputs               300 ps     310 ps    2,750 ps  2,770 ps  as other inputs; shift 50% + 262
scan outputs              300 ps     300 ps    2,750 ps  2,770 ps  as other outputs; shift 50% + 262
========================  =========  ========  ========  ========  =======================================

The sums are 305 ps in and 292 ps out. In shift the other ports take their
func share of the shift clock, and the scan ports half of it plus the
row's wire, the clamp and the skew (262 ps). The early sign-off passed the
constraints against these budgets::

    PASS  constrained  19 of 19 items passed, 94 s
    PASS  sdc          20 of 20 items passed, 94 s

Timing
------

Placement, at SS with scan flops, clock gates, 5% on-chip variation and
20 ps of uncertainty and ideal clocks, met by 15.7 ps. Its worst ends are
the scan enables of lane 12, which the flow times from ``scan_en`` at the
functional clock, and the worst data end is a lane's swap flag::

    g_lane[12].u_lane.u_deskew.oldest_word[7]$_DFF_P_/SE  597.80  582.13  15.67 (MET)
    g_lane[4].u_lane.u_loop_filter.swap$_SDFF_PP0_/D      621.70  601.04  20.66 (MET)

==========================  ==========  ==========  =============================
Stage                       Setup, SS   Hold, FF    Note
==========================  ==========  ==========  =============================
Placement                   +15.7 ps    -           ideal clocks
Clock tree                  +12.0 ps    +10.0 ps    estimated wires
Global route, repaired      +22.1 ps    +9.5 ps     SLVT freed for setup
ECO, before (extracted)     +34.8 ps    +2.8 ps
ECO, after (extracted)      +34.8 ps    +14.3 ps    1,082 hold buffers
Final (extracted)           +34.6 ps    +14.3 ps    margins 10, 10 and 13 ps
Sign-off, slack             +42.1 ps    +13.8 ps    ``--only slack,electrical``
==========================  ==========  ==========  =============================

The global route's LVT repair left four ends of the loop filter's swap
flag 1.6 ps short of the 10 ps margin, so the route stage freed SLVT
cells, and its repair then resized cells on paths that met as well: the
routed tile holds 3,514 SLVT cells (5.4%, against 0% at release 2.0). The
worst routed path runs into that flag::

    Startpoint: g_lane[5].u_lane.u_loop_filter.proportional_term[1]$_DFF_P_
    Endpoint: g_lane[5].u_lane.u_loop_filter.swap$_SDFF_PP0_
                                 34.6   slack (MET)

The sign-off run's verdict lines, with TT at +159.8 and +21.8 ps and shift
at +1,912 ps of setup::

    PASS  electrical   13 of 13 items passed, 244 s
    PASS  slack        30 of 30 items passed, 245 s
    figures: period_ns=0.666 setup_slack_ns=0.042066 hold_slack_ns=0.013793

Routing
-------

Global routing had no overflow: at most 239 gcell edges went over the
adjusted capacity, which holds back 25% of each layer's tracks, and all of
them had free tracks. Detailed routing left 0 markers and 0 unrouted nets
(``make tile-layout-check`` passes). The routed picture shows the band's
horizontal wiring to the lanes along the north edge and no crowded column.

Cells
-----

==================================  ========  ================
Stage                               Cells     Without spares
==================================  ========  ================
Synthesis                           56,629    56,629
Placement                           63,388    62,711
Routed, after the ECO (final)       65,613    64,936
==================================  ========  ================

Counts leave out taps (1,476), fill and decap. The 677 spare cells are 52
sets of 12 and 53 tie cells. The final tile holds 1.16 cells for each
synthesized cell, against 1.15 at release 2.0.

Clock tree
----------

One tree from the north pin, skew bound 30 ps, through 748 buffers to the
11,346 flops and 144 lane clock gates. On the extracted wires, as late
arrivals with the derate from the tile's clock pin (``make tile-clock``):

======  ================  ===============  ================  ===========
Corner  Latest register   Registers' skew  Clock gates       Worst slew
======  ================  ===============  ================  ===========
SS      245.9 ps          18.5 ps          134.7 to 210.9    51.3 ps
FF      145.9 ps          17.9 ps          79.4 to 122.1     35.7 ps
======  ================  ===============  ================  ===========

Both stay inside the tile's share of 250 ps and 40 ps, the insertion by
only 4 ps. The tile is 30 um wider and 18 um higher than at release 2.0,
so its tree reaches farther from the pin. The latest register, a SEED bit of lane 2 behind its gate, is
reached through two trunk levels of BUFx12, two leaf buffers, the gate and
one buffer behind it. A BUFx16f root and trunk took the SS figure
to 241.7 ps but added 116 buffers, 0.7 points of utilization and 2,200 SLVT
cells, so we kept the BUFx12 tree. The new check was seen to fail with a
share of 200 ps::

    FAIL insertion: 245.9 ps at g_lane[2].u_lane.u_lane_regs.seed[13]$_SDFF_PP1_/CLK, over 11346 registers (share 200 ps)

Hold repair added 328 buffers in the clock tree stage, 234 at global
routing and 1,082 in the ECO on the extracted wires.

Pictures
--------

.. image:: rxpt_tile_placed_3_0.png
   :width: 100%

.. image:: rxpt_tile_routed_3_0.png
   :width: 100%

The placed tile (``make tile-picture``, supply straps left out) shows the
sixteen columns, the band along the north edge and the pins of both edges,
and the routed tile its wiring on M2 to M6.

Not done or not checked
-----------------------

* The clocks check of sign-off was not run (only slack and electrical), so
  the clock slew limit at TT and the port registers' spread were not
  judged by it. The worst clock pin slew measured here is 51.3 ps at SS.
* The top's bump map for release 3.0 (three pads over every tile at a
  step of 150 um) belongs to the top's row plan and was not checked with
  this outline.
* The whole sign-off, the netlist checks and flat timing with the top were
  not run on this tile.
* The insertion leaves 4 ps of the tile's share.
