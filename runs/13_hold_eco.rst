Hold at FF and the ECO stage
============================

The tile's route stage repairs hold to 10 ps over the sign-off uncertainty,
but the first full pass read +6.5 ps at FF in the flow's own report after
extraction and +3.8 ps at sign-off (layouts of ``54b5117``). Both
differences were traced on the worst path, and the last hold fixes now run
as an ECO stage on the routed database of each level
(``flow/common/eco.tcl``, between routing and fill).

Where the views differ
----------------------

Two steps took the 10 ps apart:

* Detailed routing. The route stage repairs hold on global-route
  parasitics, where FF hold read +9.1 ps. After detailed routing and
  extraction the same database read +6.5 ps.
* Extraction and the port reference. On the worst sign-off path
  (``rb_wdata[11]`` to ``u_tile_bus.request_wdata[11]``) the flow read
  +7.0 ps and sign-off +3.8 ps. Timing the flow's database with
  sign-off's FF parasitics in the layout timer gave +4.6 ps, so 2.4 ps came
  from extraction: the input net carried 7.08 fF in the flow's SPEF and
  5.37 fF in sign-off's, so the port's driver was slower and the data
  later. The remaining 0.8 ps came from the mean clock arrival that the
  port budget counts from (94.7 ps in the flow, 93.4 ps at sign-off).

The early derate and the corners were not the cause: both timers apply
0.95 early on cells and nets, and the flow's final report already reads
one SPEF at each corner.

::

    flow, extracted    rb_wdata[11] (in)  6.24   input333/Y  18.75   hold7201/Y  17.46   slack  7.01
    sign-off SPEF      rb_wdata[11] (in)  3.99   input333/Y  19.01   hold7201/Y  17.23   slack  4.59

The ECO
-------

The stage reads the routed database, extracts it, and brings the
extraction to the timer through a SPEF. A first trial without that step
repaired hold against a clock tree with no wires (-17.3 ps) and is not
used. It then repairs hold with the kit's delay cells at the level's ECO
margin, legalizes only the new cells (every cell placed before is locked),
and routes incrementally. Fill and the final extraction follow as before.

The tile's ECO margin is 13 ps: the 10 ps of the flow and the 3.2 ps by
which sign-off read the worst path lower. The top keeps 12 ps on extracted
wires (6 ps for the tiles read flat, 3.2 ps for extraction, and a little in
hand). Raising the top to its route-stage margin of 20 ps was tried on the
same routed database and was not taken:

======  =============  ===========  =======
Margin  Ends under it  Delay cells  FF hold
======  =============  ===========  =======
19 ps   2              2,954        21.5 ps
20 ps   28             3,516        22.6 ps
21 ps   100            4,018        23.7 ps
======  =============  ===========  =======

Nearly all of those cells went on the front-end inputs of tiles 0 to 5,
and 2,954 cells (11% of the top's) would buy 3 ps. The top's sign-off hold
therefore stays under its route-stage margin, as its settings say.

Results
-------

Tile, ``make tile`` at ``fd17638`` and the whole sign-off run that followed
(``signoff run signoff/rxpt_tile.toml --record``):

========================  ================  =============
Figure                    Before (54b5117)  After the ECO
========================  ================  =============
Ends under 13 ps at FF    164               0
Delay cells added         n/a               817
Cells                     43,566            44,383
Utilization (own check)   70.3%             70.9%
Flow FF hold              +6.5 ps           +14.1 ps
Flow SS setup             +29.4 ps          +29.4 ps
Sign-off FF hold          +3.8 ps           +13.8 ps
Sign-off SS setup         +36.0 ps          +36.1 ps
Flat FF hold (own check)  +5.5 ps           +10.2 ps
========================  ================  =============

The incremental route left 27 router markers after its first pass and none
after its third. The worst sign-off hold path is now
``u_skew_max.group_max[1][0]`` to ``u_tile_sum.group_sum[0][3]`` along a
scan link (+13.8 ps), and the port paths of ``rb_wdata`` read +14 ps and
more.

The top's ECO at 12 ps found no end under its margin and still added 494
delay cells, since the layout tool pads ends that meet narrowly (FF hold
+17.6 to +18.6 ps in the flow). After the tiles_off change (record "Joint
inputs in tiles_off") the top's whole sign-off run at ``9f20340`` read
+18.0 ps of hold at FF (+15.7 ps at ``54b5117``) and +35.5 ps of setup at
SS in func and tiles_off, and flat timing +7.4 ps of hold at FF (every mode), where
the tiles read 4 to 6 ps worse inside the top than alone.
