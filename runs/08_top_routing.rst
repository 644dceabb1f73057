Top: H-tree, routing and sign-off
=================================

Commits ``3914e78`` to ``54b5117``. The top went from its placed database
through its own clock tree, routing, fill, extraction and the GDS merge with
the routed tile, and then through two whole sign-off runs
(``signoff run signoff/rxpt_top.toml --record``).

Clock tree
----------

The first H-tree hung the root on the port itself. The port's driver
(the SDC's BUFx2) then drove about 90 um of climb at a slew of 148 ps, the
root drove both halves over 535 um with one weak repeater that the tool had
added, and the tile pins were reached at 356 ps against the top's 350 ps:

::

     1   18.2  147.8   47.8   47.8 ^ rx_clk (in)
     2   43.8   58.1   74.5  122.3 ^ clk_htree_root/Y (BUFx12f_ASAP7_75t_L)
     1   23.3  103.9   79.2  201.5 ^ wire13180/Y (BUFx3_ASAP7_75t_L)
     ...
     2    5.9   13.8   35.2  401.5 ^ clk_htree_leaf0/Y (BUFx12f_ASAP7_75t_L)   (late, derated)

A BUFx16f now stands at the port in the south strip, the nodes are BUFx16f,
and every branch over 100 um gets a repeater half way. Flat timing of the
routed layout (``make checks``) then gives:

===============================  ==========  ==========  ============
Share                            SS          FF          Plan
===============================  ==========  ==========  ============
Port to the tile clock pins      281-287 ps              350 ps
Spread between tile pins         6.1 ps                  40 ps
Tile pin to its registers        185 ps                  250 ps
Skew inside a tile               10.2 ps                 40 ps
Insertion, all rx_clk registers  479.6 ps    301.9 ps    650 ps (600)
Skew, all rx_clk registers       27.6 ps     16.7 ps     120 ps
===============================  ==========  ==========  ============

Clamps
------

The clamp check found 421 clamps rebuilt by repair into other gates
(``remapNNNN``) and 885 tile outputs buffered ahead of their clamp. Repair
may do so unless the instance is dont_touch. Every clamp gate and every net
from a tile output into one is now dont_touch from placement on, and the
check passes: 2,304 clamps on 2,304 tile outputs, all on VDD.

First whole run
---------------

Everything passed but the crossings, which had never run at the top:

::

    FAIL  crossings    3 of 6 items passed
          fail unlisted/func: 89 crossings with no [[crossing]] entry: mgmt_rst_n (asynchronous) to
          u_mgmt_reset_sync.first (mgmt_clk), pwr_rx_good (asynchronous) to u_rail_good_sync.first ...
    PASS  slack        54 of 54 items passed
    PASS  ir           3 of 3 items passed
    PASS  drc          3 of 3 items passed, 1558 s
    PASS  mutants      2 of 2 items passed, 1763 s
    PASS  levels       1 of 1 items passed

The reset pins, rail-good, the bridge's handshake and ready levels and the
words that those levels qualify are now listed with their schemes, and the
crossings check passes in every mode. In that run setup was +50.6 ps at SS
in every mode, hold +13.7 ps at FF, and the drop 1.56% against the top's
1.9%.

tiles_off in flat timing
------------------------

The project's flat timing read tiles_off at -6.5 ps on the quad sums, where
sign-off passed the same layout by 50 ps, and func had +22.8 ps on the same
cells. The layout tool's timer takes a gate's inputs that carry one signal
as switching together, and with the tiles clamped the sums have such
inputs; each adder stage read 5 to 13 ps slower. The route stage now also
repairs setup against the tiles_off constraints.

=========================  ==========  ==========
Flat timing, SS            before      after
=========================  ==========  ==========
func setup                 +22.8 ps    +29.4 ps
tiles_off setup            -6.5 ps     +14.6 ps
shift setup                +512.8 ps   +511.0 ps
hold at FF, every mode     +1.7 ps     +5.5 ps
SLVT share of the top      13.1%       23.3%
=========================  ==========  ==========

Second whole run
----------------

On the layout with the tiles_off repair, every check passed but one:

::

    PASS  crossings    13 of 13 items passed
    PASS  slack        54 of 54 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed, 1885 s
    FAIL  levels       0 of 1 items passed
          fail rxpt_tile: no run of its own has judged this GDS; see 'signoff help levels'

The tile had been rebuilt in between with an unchanged layout, but the GDS
merge wrote new time stamps into the file, so its bytes no longer matched
the GDS of the tile's passing run. The merge now writes no time stamps (a
second stream of the same DEF gives the same SHA-256), and both levels were
run whole again, the tile first.

Third whole runs
----------------

At ``54b5117`` the tile passed again with the same figures (setup +36.0 ps,
hold +3.8 ps), and then the top passed:

::

    PASS  crossings    13 of 13 items passed
    PASS  slack        54 of 54 items passed
    PASS  clocks       24 of 24 items passed
    PASS  ir           3 of 3 items passed
    PASS  drc          3 of 3 items passed, 1657 s
    PASS  mutants      2 of 2 items passed, 1862 s
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS rxpt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

====================================  ==================================
Figure (sign-off, top)                Value
====================================  ==================================
Setup slack at SS, every mode         func and tiles_off +54.3 ps,
                                      shift +512.9 ps
Hold slack at FF                      +15.7 ps
Mean clock arrival, top registers     445 ps at SS
Skew at the top's registers           21.0 ps
Cells after routing (no fill)         25,229 (8,207 synthesized)
Cells of both levels                  313,308
Wire                                  240,401 um, 0 router markers
Power at TT on the workload           297.5 mW (tiles 278.7 mW)
IR drop, bumps as sources             1.57% (top share 1.9%)
Coverage                              99.6% of lines, 98.7% of branches
Mutants                               90% and 85%
DRC                                   0 violations, 316,674 markers of
                                      stock rules
====================================  ==================================

The drc check ran on 216 of the top's 1,080 windows and 36 of the tile's
104, as it does by default; the other windows were not checked. The
figures of both passing runs are in ``runs/signoff.csv``.

make signoff
------------

At ``9badadb`` ``make signoff`` ran end to end with exit 0: the tile's whole
run (SIGNOFF PASS, 27 checks, the record check now among them), the top's
whole run (SIGNOFF PASS, 30 checks), ``make checks`` (every item passed),
the scan shift at both levels, the equivalence of both routed netlists with
their RTL, and the four-state power cycle (seed 1).
