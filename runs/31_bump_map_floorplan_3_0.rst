Bump map and floorplan at release 3.0
=====================================

Release 3.0 puts 16 lanes in each tile, and the tile of 143.42 x 90.45 um
(record "Tile floorplan at release 3.0") no longer fits release 2.0's row
and bump map. We laid the bump map first, rail by rail, then the top's
outline, strips, clock tree, pins and scan chains around it, and built the
top to its GDS. This record gives the map and the estimate that chose it,
the grid trial, the outline, and the timing of the placed and routed top.

Run: ``make tile tile-views top top-views top-check top-ir top-picture
top-layout-check checks-flat-func-SS checks-flat-func-FF
checks-flat-tiles_off-SS checks-flat-tiles_off-FF checks-flat-shift-SS
checks-flat-shift-FF checks-clock-SS checks-clock-FF checks-netlist
THREADS=4`` at commit ``dee1084`` (this branch with main's ``3906019``
merged in), then ``signoff run signoff/rxpt_top.toml --only
slack,electrical -j 4`` and ``make top-early``. Main's later commits up to
``c8c9a87`` (the seed regression and bench fixes) were merged after it, and
``make top top-views`` then rebuilt nothing. The routed DEF has SHA-256
``73e59ac0da3d...`` and the synthesized netlist ``09abae6a98f3...``. Earlier
runs of the branch, on release 2.0's tile flow with a tile of 142.56 x
89.91 um, made the grid trials and the timing steps below.

Bump map
--------

The tiles stand three bump pitches apart, so every tile sees the same six
sites, two rows of three, all of them wholly over the tile. The step is
150.048 um, the multiple of the 0.144 um tile grid (the M3 and M5 tracks)
nearest 150 um, so the sites drift by 0.048 um a tile. On this row the
pads stand 11.54 to 11.88 um inside the tiles' east and west edges and
10.2 um inside their south and north edges.

==========  ========  ========  ========
Row         West      Middle    East
==========  ========  ========  ========
North       VDD_RX    VDD       VDD_RX
South       VSS       VDD_RX    VSS
==========  ========  ========  ========

=======  =========================  =====  ===========
Rail     Whole pads, tiles 0 to 7   Sites  Feed points
=======  =========================  =====  ===========
VDD_RX   3 3 3 3 3 3 3 3            24     352
VSS      2 2 2 2 2 2 2 2            16     384
VDD      1 1 1 1 1 1 1 1            8      112
=======  =========================  =====  ===========

The 24 x 2 sites fill the die's width, so no site stands over a channel or
an end.

Estimate
~~~~~~~~

VDD_RX takes three of the six sites. The split of the other three between
VSS and VDD was chosen from release 2.0's top drops at the power point in
sign-off (VDD_RX 1.21% with two pads a tile, VSS 0.87% with 20 pads, VDD
1.34% with four pads 250 um apart, all at 0.7 V). At 3.0 the power point is
1.6 times 2.0's 207.6 mW, about 332 mW: each tile 38.6 mW (55.1 mA) and the
top's own cells 23.5 mW (33.5 mA). VSS carries the current of both rails,
VDD the top's alone. The drops of VDD_RX and VSS were scaled with the
current a pad, and that of VDD with the current a micron of row times the
square of the pad spacing, since its cells lie along the strips:

=======  ===========  ==========  ==================  ===========
Rail     Pads a tile  Per pad     At the power point  At 1.25 x
=======  ===========  ==========  ==================  ===========
VDD_RX   3            18.4 mA     1.29%               1.61%
VSS      2            29.6 mA     1.74%               2.18%
VSS      1            59.3 mA     3.49%               4.36%
VDD      1 (150 um)   4.2 mA      0.64%               0.80%
VDD      2            2.1 mA      about 0.2%          about 0.2%
=======  ===========  ==========  ==================  ===========

Two VSS pads and one VDD pad keep every rail under the top's 1.9% at the
power point. With the tile's 0.5% added, the sums at 1.25 times are VDD_RX
2.24%, VSS 2.80% and VDD 0.80%, under 3%. Note that VSS at 1.25 times
(2.18%) is over 1.9% if the share is read at that power; the specification
sets the shares at the power point (2.4% there in all).

Grid trial
~~~~~~~~~~

``make top-ir`` on the placed top, tiles at 38.6 mW and the top's own cells
at 13.2 to 13.4 mW by the placement's estimate (no clock tree), with one
source a pad. On release 2.0's placed top, with 2.0's map and tiles at
24.1 mW, the same trial read VDD 0.94% (top at 9.0 mW), VDD_RX 1.73% and VSS
0.97%, against sign-off's 1.34% (top at 14.7 mW), 1.21% and 0.87%.

The first trial, with 2.0's mesh, read VSS at 2.59%, over the share, so we
tried other patterns and meshes on the same placement (drops to the tile
pins, and for VSS also to the top's cells):

======================================================  =====  ======  =============
Map and mesh                                            VDD    VDD_RX  VSS
======================================================  =====  ======  =============
2.0's mesh, the map above                               0.65   1.11    2.54 / 2.59
2.0's mesh, VSS south middle and north west, VDD NE     0.54   1.18    2.49 / 2.41
2.0's mesh, VSS north corners, VDD south middle         0.91   1.18    2.44 / 2.41
2.0's mesh, VDD_RX two pads a tile, VSS three           0.65   2.50    1.99 / 2.17
M9 VDD_RX VSS VDD VSS of 1.6 um at 12.8 um              0.75   1.34    1.99 / 2.05
M9 the same of 2.2 um                                   0.67   1.20    1.62 / 1.68
M9 of 2.1 um at 12.5 um, VSS under every pad            0.65   1.03    1.72 / 1.75
and M8 over the tiles half VSS (chosen)                 0.67   1.14    1.59 / 1.64
======================================================  =====  ======  =============

Figures in percent of 0.7 V. The drop with two pads of a rail over a tile
stays near 2.5% whatever their place, so the metal under the VSS pads had
to carry more. M9 straps of 1 um and more need 1.0 um to the next strap,
so 2.1 um is the widest that four fit in 12.5 um; a trial at 2.4 um with
0.8 um between straps read VSS 2.04% but breaks that rule. At 12.5 um, a
quarter of the bump pitch, every pad sees the same straps. On the final
placement the trial reads:

::

    top_power_mw 13.44
    tile_power_mw 38.60
    VDD_top_drop_pct 0.63
    VDD_RX_tiles_drop_pct 1.15
    VSS_tiles_drop_pct 1.59
    VSS_top_drop_pct 1.64

All three rails are under the top's 1.9% at the power point. Times 1.25
they read 0.79%, 1.44% and 2.05%. The trial leaves out the clock tree's
power, so the top's own current is about 40% under the 33.5 mA of the
estimate; VDD, which it alone feeds, would read about 1.1%.

Outline
-------

======================  ===========================================
Figure                  Value
======================  ===========================================
Tile                    143.42 x 90.45 um (main's tile flow)
Step                    150.048 um (1,042 x 0.144 um)
Channels                6.62 um (step less tile), 7 of them
Ends                    10.08 um each (10 um on the 0.144 um grid)
Row                     7 x 150.048 + 143.42 = 1,193.76 um
Die width               10.08 + 1,193.76 + 10.08 = 1,213.92 um
South strip             5.13 um (19 rows)
North strip             19.17 um (71 rows), output stage 5.4 um of it
Die height              5.13 + 90.45 + 19.17 = 114.75 um
Outline                 1,213.92 x 114.75 um, 139,297 um2
======================  ===========================================

The channel must lie between 4 and 12 um, so the tile must be 138.05 to
146.05 um wide. A scratch run of the tile's floorplan at 64% utilization
(die 146.88 um) stopped as it should::

    bump floor: 335 rows, die 146.880 x 92.610 um, tile step 150.048 um, channel 3.168 um; ...
    Error: floorplan.tcl, 86 a tile 146.880 um wide leaves a channel of 3.168 um at the step of 150.048 um, under the top's least of 4.0 um

The die stays under 120 um high, where the grid would add a third row of
sites over the north strip. The first build of the branch, with the tile
of 142.56 um, had a die of 1,213.06 x 114.21 um and 7.49 um channels.

The north strip holds 256 output bits over each tile, 2,048 in all, against
160 at release 2.0. The output stage rows grew from 4.05 to 5.4 um, which
keeps 2.0's density over the wider tile (4.05 x 256/160 x 113.6/143.4 =
5.1 um); the strip grew from 15.12 to 19.17 um with them and with the
wider buses along the row (56 tile scan chains to the north middle against
32). Global routing ended with no overflow (8 gcell edges over the
adjusted capacity before repair, all with free tracks).

The pair and quad sum boxes now stand at set points from the tiles' error
pins, which lie about 77.5 um from each tile's west edge, rather than from
the tile middles. The inner pairs stand midway between their two tiles'
pins, 75 um from each; in the channel they stood 65 and 85 um away on the
first build.

Clock tree
----------

The H-tree has 24 buffers: the port buffer, the root, two half nodes with
two repeaters each on their 300 um branches, four pair nodes with one
repeater each on their 150 um branches, and eight leaves. Release 2.0's
rule put one repeater half way on a branch over 100 um; the new rule, as
many evenly spaced repeaters as keep the stretches near 100 um, brought
the tile pins 13 ps sooner than three repeaters on the 300 um branch did.

=======================================  ===============  ===============
Flat, extracted (``checks-clock``)       SS               FF
=======================================  ===============  ===============
Port to the tile clock pins              313.8 to 318.1   205.3 to 208.6
Between tile pins                        4.3 ps           3.3 ps
Insertion, all 93,552 registers          548.6 ps         346.6 ps
Skew over the registers                  45.0 ps          30.3 ps
=======================================  ===============  ===============

The top's share is 350 ps and 40 ps between tile pins.

M7 pins
-------

The grid takes an M7 strap's offset as its centre. At release 2.0 the grid
was given the offset less half a strap width, so the straps stood 0.272 um
west of the columns that the pin stage keeps the middle pins out of. The
grid now gets the centre, and the straps stand at 1.0 um plus multiples of
2.7 um from the core's west edge, where the columns are.

The keep-out was also computed before the pin was put on an M7 track: the
die's middle fell between two tracks, and placing moved every middle pin
by 0.032 um. On the row of the 143.42 um tile that took ``scan_in[14]`` to
0.056 um across from a strap's end (0.357 um away in all). The slots now
start from the track nearest the middle, and the grid stage measures every
M7 signal pin against every M7 strap and fails a pin inside the keep-out
(it failed on that placement):

::

    M7 pins: 204, the nearest 0.364 um from an M7 strap (scan_out[16]), and 0.088 um across from the nearest strap end

0.088 um is the keep-out's least, 0.1 um from the strap's edge to the pin's
centre less half the pin's width. With the grid and the pins on the same
centres, and the grid stage checking every pin, the pending row of the
keep-out (``m7_pin_keepout``) is closed and leaves the list.

Scan chains
-----------

59 chains: seven in each tile (chains 0 to 55, tile t's at 7t to 7t + 6)
and the top's three after them, numbered from the scan ports. The first
placement of the top at 3.0 had stopped with ``ODB-0370`` on
``u_scan_clamp[32]``, because the settings still named the top's chains
32 to 34.

=====  ========  ======  =====
Chain  Clock     Half    Flops
=====  ========  ======  =====
56     rx_clk    west    1,451
57     rx_clk    east    1,333
58     mgmt_clk  all     134
=====  ========  ======  =====

The counts include the spare flops, 17 on rx_clk and one on mgmt_clk. The
scan ports are 59 bits wide each way, with ``scan_en`` and ``scan_mode``
61 inputs, all at the north middle on M7. The floorplan check passes
``scan_chains`` (2,918 of 2,918 scan flops on chains).

Timing
------

Placement, with scan, clock gates, 5% OCV and 20 ps of uncertainty at SS:

::

    cells 21945
    slvt_pct 14.7
    wns_ps 34.3
    tns_ps 0.0

Routed and extracted (``final_summary.txt``):

::

    ss setup_wns_ps 34.2 setup_tns_ps 0.0 hold_wns_ps 48.6
    ff setup_wns_ps 184.4 setup_tns_ps 0.0 hold_wns_ps 22.5
    cells 41972 slvt_cells 6348 slvt_pct 15.1
    router_markers 0 unrouted_nets 0

The routed slack moved by up to 30 ps with any change of the placement,
so we read the paths behind each miss of the 20 ps flow margin:

=====================================================  =======  =======  =======  ======  ======
Build                                                  Placed   Global   Routed   Hold    Cells
                                                                route    SS       FF
=====================================================  =======  =======  =======  ======  ======
First, 2.0's margins (hold ECO to 12 ps)               +23.9    +0.2     +24.3    +15.1   37,102
Hold ECO to 20 ps                                      +23.9    +0.2     +24.1    +22.6   41,405
H-tree with two repeaters to each half                 +23.9    -40.8    -2.6     +22.7   41,361
Sum boxes from the error pins                          +33.4    -5.5     +2.4     +22.6   41,064
Setup margin 30 ps                                     +33.4    +1.9     +9.7     +22.6   41,766
Route stage's hold repair keeps the setup margin       +33.4    +22.3    +29.7    +22.6   41,602
main merged, tile of 143.42 um                         +32.1    -8.3     +25.3    +22.0   42,314
Middle M7 pins on tracks                               +34.3    -46.1    +3.3     +22.7   42,349
Route repair closes every end within reach (final)     +34.3    -1.3     +34.2    +22.5   41,972
=====================================================  =======  =======  =======  ======  ======

Slacks in ps, cells without taps and fill. Two causes stood out:

* The route stage repaired hold on global routes after setup, and its
  delay cells on the D pins of registers such as
  ``u_power_seq.pass_middle_q`` and ``u_phase_gather.quad_sum`` (three and
  two cells, 47 to 94 ps) sat on late paths too. The top's own route
  stage now repairs hold with the setup margin kept; on one placement that
  took the routed setup from +9.7 to +29.7 ps.
* On global routes the longest wires, the scan outputs of the end tiles
  to the north middle and the register bus to the end tiles, read up to
  100 ps later than routed (``scan_out[6]`` at -71 ps there, +35 ps
  routed). The layout tool's repair goes by the worst end and stopped at
  that one, leaving the pair sums, ``pwr_rx_on`` and ``fe_pi_code`` under
  the margin. The route stage's repair now closes every end within reach
  (a setting in the tools); on the same placement the routed setup went
  from +3.3 to +34.2 ps.

The hold ECO works to the 20 ps flow margin. On the first build, at 12 ps,
it added 2,298 delay cells and left +15.1 ps at FF. On the final build, at
20 ps, it adds 6,776: 4,261 on the adapter outputs and the output stages'
registers and 2,051 on the front-end inputs. Moving each tile's clamp-enable copy and its gates
under the tile, beside the code clamps, was tried and taken back: the
enable's gates spread over both strips and the placed slack fell to
-124.8 ps.

Flat timing across the hierarchy (``flow/checks/flat_timing.tcl``, both
netlists and both extractions):

======================  ===============  ===============
Mode                    Setup at SS      Hold at FF
======================  ===============  ===============
func                    +21.4 ps         +14.3 ps
tiles_off               +35.1 ps         +14.3 ps
shift                   +524.5 ps        +14.3 ps
======================  ===============  ===============

Flat timing reads the output ports tighter than the flow (``pwr_rx_on``,
``fe_pi_code`` and ``ad_data`` at +6 to +8 ps on an earlier build), since
the mean clock arrival that their budgets count from then includes the
tiles' registers, and it reads the front-end inputs' hold up to 13 ps worse
than the tile's model.

Sign-off's slack and electrical checks on the final layout:

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    figures: period_ns=0.666 setup_slack_ns=0.042855 hold_slack_ns=0.021758

that is +42.9 ps of setup at SS and +21.8 ps of hold at FF, and the early
run on the placed DEF passed lock, placement, exceptions, constrained and
sdc. The floorplan check passes all its items, with
``bump_floor`` and ``macros`` (channels of 6.62 um); the netlist check
passes all of its, ``bump_rails`` among them, and the layout check passes
(0 markers, 0 unrouted nets).

Cells
-----

Synthesis gives 10,712 cells (2,900 registers) against the plan's 13,000,
which scales release 2.0's 8,073 by the lanes. Only the units that follow
the lanes grew:

========================  =========  =========  =====
Unit                      2.0        3.0        Ratio
========================  =========  =========  =====
Output stages             2,561      4,098      1.60
Top-level inverters       1,493      2,251      1.51
Code clamps               560        896        1.60
Retraining                891        888        1.00
Register bus              803        810        1.01
Other clamps              465        488        1.05
Bridge                    409        409        1.00
Phase gather              346        341        0.99
ILO loop                  253        242        0.96
Decoder                   167        165        0.99
Power sequencer           102        101        0.99
Synchronizers             15         15         1.00
Total                     8,065      10,704     1.33
========================  =========  =========  =====

Counted by instance name in the synthesized netlists, which leaves out a
few escaped names (10,704 of 10,712). The top-level inverters are those of
the adapter outputs' registers, whose scan flops have only QN.

At the end the top holds 41,972 cells, against the plan's 40,600 (2.0's
25,402 scaled by the lanes):

======================================  =======  =======
Kind                                    2.0      3.0
======================================  =======  =======
Hold buffers                            6,748    14,745
Synthesized logic, resized and rebuilt  8,205    10,788
Repair buffers                          5,702    9,245
Port buffers                            4,332    6,709
Clock tree                              233      241
Spare cells                             182      236
======================================  =======  =======

The hold buffers are most of the growth: the adapter outputs and the
output stages' registers take 11,366 of them and the front-end inputs
2,208, and the hold ECO now works to 20 ps, not 12.

Pictures
--------

``runs/rxpt_top_placed_3_0.png`` and ``runs/rxpt_top_routed_3_0.png``
(``make top-picture``): the placed top, cells on M1 and M2, and the routed
top with its M2 wiring. The north strip carries most of the wiring, thickest
in the middle.

Not met or not checked
----------------------

* The grid trial is the layout tool's static analysis with the top's power
  from the placement's estimate and the tiles at a fixed 38.6 mW; sign-off's
  ir check was not run here. At 2.0 the trial read VSS 11% and VDD_RX 43%
  above sign-off.
* VSS times 1.25 reads 2.05% in the trial, over 1.9% if the share is read
  at that power (see the estimate).
* The routed setup depends on the placement by up to 30 ps; the final
  build was not repeated with other seeds.
* Flat hold at FF is +14.3 ps, under the flow's 20 ps margin, though it
  passes its check.
* The top's own registers spread by 45.0 ps at SS (26 ps at FF), from about
  20 ps before the tiles' earliest register to 2 ps after their latest. The
  plan's 40 ps between the top's flops and the tiles holds against the
  tiles, but the top's own spread passes 40 ps.
* No whole sign-off run was made here.
