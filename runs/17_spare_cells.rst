Spare cells
===========

Release 2.0 adds spare cells at both levels for metal-only fixes (design
specification, section "Spare cells"). Figures come from ``make tile`` and
``make top`` at commit ``813eac9`` with THREADS=4 and an empty build folder,
and the baseline from the same make at ``33ed96a``, which has no spares and
reproduced the release layouts (the same summaries as record 15).

::

    spare flops on rx_clk: 34 wanted, room for 857 on its chains, 34 inserted
    spare cells: 41012 cells at global placement, 34 sets on a grid of 8 x 5 bins; tie 39 inv 68 buf 34 nand2 68 nor2 68 ao22 34 oa22 34 xor2 34 xnor2 34 flop 34
    spare flops on rx_clk: 12 wanted, room for 1 on its chains, 1 inserted
    spare flops on mgmt_clk: 1 wanted, room for 1867 on its chains, 1 inserted
    spare cells: 16130 cells at global placement, 13 sets on a grid of 21 x 2 bins; tie 13 inv 26 buf 13 nand2 26 nor2 26 ao22 13 oa22 13 xor2 13 xnor2 13 flop 2

Results
-------

==============================  ===================  ===================  ===================  ===================
Figure                          Tile, no spares      Tile, spares         Top, no spares       Top, spares
==============================  ===================  ===================  ===================  ===================
Spare cells (with ties)         0                    447                  0                    158
Placed cells                    41,187               41,778 (41,331       16,408               16,480 (16,322
                                                     without spares)                           without spares)
Final cells                     44,383               45,291 (44,844)      25,220               26,233 (26,075)
Core or die (um)                120.10 x 75.06       120.53 x 75.33       1,071.4 x 97.5       1,074.8 x 97.7
Utilization, placed and routed  68.3%, 70.9%         69.0%, 71.4%         n/a                  10.8% routed
Setup at placement              +19.4 ps             +25.0 ps             +52.2 ps             +43.4 ps
Final setup at SS, hold at FF   +29.4, +14.1 ps      +30.2, +14.1 ps      +23.3, +18.9 ps      +15.5, +17.6 ps
Router markers, unrouted nets   0, 0                 0, 0                 0, 0                 0, 0
Chains                          1,825 1,742 1,824    1,824 1,767 1,834    1,999 and 133        2,000 and 134
                                1,752                1,752
==============================  ===================  ===================  ===================  ===================

With spares every target below passed: ``make tile-check top-check
tile-layout-check top-layout-check scan-shift-tile scan-shift-top
equivalence-tile equivalence-top power-cycle`` and the flat timing, clock
tree and netlist checks of ``make checks`` (all but the IR sum, which reads
a whole sign-off run). Flat timing read setup +24.8 ps in func, +25.2 in
tiles_off and +502.2 in shift at SS, and hold +9.2 ps at FF. The clock tree
read 497.4 ps of insertion and 30.4 ps of skew at SS, 308.9 and 16.3 at FF.
The scan shift captured every chain against its reference, with no spare
flop off a chain. The equivalence jobs proved both levels without any
change to their templates, since the spares drive nothing that the RTL
reads while scan_en is 0. The power cycle runs on the RTL, which has no
spares.

::

    PASS scan_chains: 2 chains of 2000 134 flops (at most 2000), 2134 of 2134 scan flops on them, 0 plain flops; every chain reaches its output
    PASS utilization_tile: 71.4% (6478 of 9079 um2 of core; planned 68%, +3.4 points; maximum 72%)
    scan_shift: PASS (top, 34 chains, 59550 flops, 8 captures, seed 1, 8 s)

Findings on the way
-------------------

The first build put the spares into the release outline. The tile routed
clean, but the netlist check failed it on utilization, since the spares
(53 um2) and the repair that moved with them took the routed tile from 70.9%
to 72.1%:

::

    FAIL utilization_tile: 72.1% (6495 of 9014 um2 of core; planned 68%, +4.1 points; maximum 72%)

The floorplan now adds the spares' area to the cell area before it sizes the
core at 68%, which gives the tile one row and eight sites more and the top
3.4 um more width. The bump map was generated again from the new grid and
keeps its 44 sites.

With the new tile views, synthesis of the top put an enable inverter into
one clamp's module beside its AND, and the top floorplan stopped on it
("clamp u_err_clamp[21]._2_ is not fed by a tile"). Only a clamp's own gate
is now placed by its tile pin, and such a gate joins its loads' region.

In the first builds each set stood at the cell nearest its group's centre.
At the top that put the sets into the full rows of the output stages and
eight of them into the middle, and with the new tile views the top ended at
-0.9 ps. The sets now start in the emptiest square near that centre, which
did not by itself bring the top back at 2%. The top's share gave these
results on the same tile views:

============  ============  ===================  =========================================
Top share     Spare cells   Final setup at SS    Worst path
============  ============  ===================  =========================================
0             0             +5.1 ps              FE code clamps from the power sequencer
1%            158           +15.5 ps             FE code clamps from the power sequencer
2%            327           -15.4 ps             ILO gain to ilo_code in the middle
============  ============  ===================  =========================================

So the top takes 1% like the tile. Setup at the top moved by 20 to 30 ps
between these runs, and also between two runs at 2% with the first tile
views (+8.0 and +34.9 ps), so a single run does not tell the share apart
from that spread. The final top (+15.5 ps) stays under its 20 ps setup
margin, as the run without spares (+5.1 ps) on the same tile views does.

At each repair the layout tool warns that 34 of the tile's tie cells and
the top's 13 drive too many pins (RSZ-9918, 23 or more each) and leaves
them, as dont_touch asks.
Their Liberty views set no limit on the output, and the router routed them.

Open and not checked
--------------------

* The top's rx_clk chain holds 2,000 flops with its one spare, at the
  chain limit. Its share would be 12. A third chain for the top, or a
  higher limit, would let it take them; the RTL's chain count stays as it
  is until then.
* No whole sign-off run was made on these layouts, so sign-off's slack,
  drc, lvs and power were not checked, nor the IR sum, the hand-off views or
  ``make check-cases``.
* No fix was made with the spares, so a metal-only ECO that uses them was
  not tried.
