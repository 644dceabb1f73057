Joint inputs in tiles_off
=========================

In tiles_off every clamp enable is held at clamp, so the tile errors that
enter the phase sums are constant. The layout tool's timer, with its
joint-input setting at its default, then reads the sums and the ILO loop
behind them much slower than in func, and the route stage repairs tiles_off
for setup as well (its SLVT share went from 13.1% to 23.3%). Sign-off reads
one input at a time and passes. We looked at which reading the cells
support, on the routed top of ``7b674e9`` (after the hold ECO), at SS.

Why the gates appear
--------------------

The layout tool's timer takes two inputs of a gate as switching together
when they carry one signal, and one signal is more than one net: registers
that load the same value count as one, a constant included, and so do
buffered copies and gates built only of such signals. With the tiles
clamped, the 44 pair-sum registers all load 0, so they become one signal,
and so does every net of the quad-sum adders built from them. Their MAJI,
OA21 and OAI21 cells then have all inputs joint. The ILO loop reads the sums
and gets joint inputs on nine gates of its worst path.

Sign extension is not the cause. No gate on the quad-sum path has a net on
two pins (the phase sums have one such gate, an OA331 with two pins tied, in
both modes). In func, of the 19 gates listed below, the timer slows only
``_317_``, whose A2 and B1 share a net, and on the worst func path it slows
only an AO32 with two pins tied, a form that synthesis uses widely. A netlist
simulation (``joint_pins.py``) finds 471 gates with joint inputs in func and
761 in tiles_off, and in tiles_off it puts 47 of the 81 registers of the
phase sums into one signal. It reproduces the timer's pairs on the quad-sum
path exactly but finds only four of the nine gates on the ILO path, so the
timer's rule is wider than equal logic there. The timer does not report
which inputs it pairs, and ``tools/joint_inputs.tcl`` finds them by holding
each input at 0 and at 1.

============================  =========  =========
Worst setup slack at SS       tiles_off  func
============================  =========  =========
Layout tool, joint (default)  +1.22 ps   +14.38 ps
Layout tool, one by one       +18.44 ps  +18.44 ps
OpenSTA, one by one           +18.48 ps  +18.48 ps
============================  =========  =========

The paths
---------

The worst tiles_off path runs from ``u_reg_bus.ilo_gain_shift[2]`` to
``u_ilo_loop.ilo_code[5]`` (slack +1.22 / +46.93 / +46.97 ps, joint, one by
one and OpenSTA), and the worst quad-sum path, sixth in the list, from
``u_phase_gather.pair_sum[0][1]`` to ``quad_sum[0][11]`` (+32.48 / +89.78 /
+89.74 ps). The joint reading adds 45.7 ps to the first and 57.3 ps to the
second. Read one by one, the layout tool and OpenSTA agree on every arc
within 0.02 ps. The gates with joint inputs on the two paths (delays are
derated and in ps, slew in ps and load in fF):

====================  ==========  =============  =====  ====  =====  ======  =======
Instance              Cell        Input (joint)  Slew   Load  Joint  Single  OpenSTA
====================  ==========  =============  =====  ====  =====  ======  =======
``u_ilo_loop._317_``  AO33x2 SL   B1v (A2)       37.74  1.56  50.79  44.54   44.52
``u_ilo_loop._318_``  AOI21x1 SL  Bv (A1 A2)     21.16  1.94  23.01  19.13   19.13
``u_ilo_loop._327_``  OA21x2 SL   A1^ (B)        30.38  1.60  30.35  25.91   25.91
``u_ilo_loop._328_``  OA331x1 SL  C1^ (A1 B1)    16.13  1.68  43.25  34.80   34.80
``remap22598``        AO211x2 SL  A2^ (A1)       26.71  1.43  32.79  28.45   28.45
``u_ilo_loop._413_``  AO21x1 SL   A1^ (A2)       16.12  1.55  24.35  21.23   21.22
``u_ilo_loop._414_``  FAx1 L      CI^ (A B)      20.71  0.67  27.56  20.39   20.39
``u_ilo_loop._418_``  FAx1 SL     CI^ (A B)      25.91  0.67  21.76  18.03   18.03
``u_ilo_loop._423_``  FAx1 SL     CIv (A B)      13.77  0.98  27.07  23.14   23.14
``remap10273``        MAJIxp5 SL  Av (B C)       31.69  0.62  24.13  19.08   19.09
``remap10274``        OA21x2 SL   B^ (A1 A2)     31.56  2.72  33.66  27.18   27.18
``remap10724``        MAJIxp5 SL  C^ (A B)       20.87  1.79  25.12  19.47   19.47
``remap10280``        MAJIxp5 SL  Av (B C)       40.08  2.21  40.57  35.33   35.33
``remap10300``        MAJIxp5 SL  A^ (B C)       57.85  0.80  24.49  17.90   17.90
``remap10301``        MAJIxp5 SL  Av (B C)       31.19  1.65  33.68  28.34   28.34
``remap10314``        OAI21x1 SL  A2^ (A1 B)     47.88  1.61  18.44  13.02   13.02
``remap10360``        MAJIxp5 SL  Av (B C)       25.80  2.45  38.96  33.80   33.80
``remap10373``        MAJIxp5 SL  A^ (B C)       61.22  0.80  25.11  18.13   18.13
``remap10374``        MAJIxp5 SL  Av (B C)       32.09  2.14  37.67  32.72   32.72
====================  ==========  =============  =====  ====  =====  ======  =======

A2 of ``_317_`` shares a net with B1. The other joint inputs arrive from
1 ps after to 270 ps ahead of the path's own input, and the timer adds as
much when they arrive 200 ps apart (``remap10373``) as when they arrive
together.

Circuit simulation
------------------

Twelve of these arcs and the tied AO32 on the worst func path
(``u_ilo_loop._272_``) were simulated in ngspice with the kit's SS models
and its extracted cell netlists at 0.63 V and 100 C. Each deck drives the
path's input with a ramp of the path's slew into the net's load, three ways:
alone, with the other inputs at the values of a Liberty condition; with the
joint inputs switching the same way at the same instant; and with them at
their own arrivals on the layout (each pin's latest arrival, read one by
one). Delays in ps; "added" is the aligned joint delay less the single one,
and a negative "at arrivals" means the output switched before the path's
input did, since the earlier inputs had already decided it.

================  =================  =======  ======  =====  =====  ===========  =====  =====
Instance          Arc                Liberty  Single  Joint  Added  At arrivals  Table  Timer
================  =================  =======  ======  =====  =====  ===========  =====  =====
``_317_``         AO33x2 SL B1v Yv   40.41    40.35   43.78  +3.43  43.78        42.42  +6.85
``_318_``         AOI21x1 SL Bv Y^   14.17    13.92   16.56  +2.64  14.00        18.22  +3.62
``_327_``         OA21x2 SL A1^ Y^   24.71    25.31   27.40  +2.08  27.77        24.68  +3.87
``_328_``         OA331x1 SL C1^ Y^  26.95    27.57   33.78  +6.21  29.64        33.15  +9.10
``remap22598``    AO211x2 SL A2^ Y^  27.13    27.84   31.43  +3.59  30.63        27.10  +4.03
``_413_``         AO21x1 SL A1^ Y^   20.27    21.09   25.11  +4.02  21.11        20.22  +2.92
``_414_``         FAx1 L CI^ CONv    19.44    19.57   13.49  -6.08  -81.53       19.42  +6.81
``_418_``         FAx1 SL CI^ CONv   17.16    17.43   10.57  -6.86  -101.65      17.17  +3.47
``remap10273``    MAJIxp5 SL Av Y^   18.14    17.79   12.65  -5.14  -2.78        18.18  +4.86
``remap10274``    OA21x2 SL B^ Y^    25.97    27.03   27.08  +0.05  25.44        25.88  +6.26
``remap10314``    OAI21x1 SL A2^ Yv  12.45    13.73   15.11  +1.38  -26.57       12.40  +5.11
``remap10373``    MAJIxp5 SL A^ Yv   16.78    18.28   12.19  -6.10  -31.08       17.27  +6.57
``_272_`` (func)  AO32x1 SL A2^ Y^   29.58    31.21   36.02  +4.81  36.02        29.54  +5.19
================  =================  =======  ======  =====  =====  ===========  =====  =====

"Table" and "Timer" are the layout tool's table value (worst condition,
read one by one) and what its joint reading adds, both without derate. The
single-input simulation lies within 1.7 ps of the kit's Liberty for the
same condition.

* Where the joint inputs sit in series with the path's input and switch at
  one instant, the gate is slower, by 1.4 to 6.2 ps. That is the timer's
  premise, and its addition lies between 1.1 ps below and 3.7 ps above the
  simulated one.
* Where every input of a gate switches together, as in the quad sums, the
  majority and carry cells are 5 to 7 ps faster, since parallel paths turn
  on at once, and the OA21 is unchanged. The timer adds 3.5 to 6.8 ps there.
* At the layout's arrivals the gate is still slower only where the joint
  inputs share a net (``_317_``, ``_272_``) or arrive within a few ps of
  the path's input in series with it (``_327_``, ``_328_``,
  ``remap22598``), by 2.1 to 4.8 ps. Inputs that arrive 12 ps or more ahead
  change nothing, or decide the output before the path's input arrives.

Summed over the simulated arcs at the layout's arrivals, the worst
tiles_off path gains about 11 ps (3.4 ps of it from the AO33 whose pins
share a net, which func has too), against the 45.7 ps of the joint reading,
and the quad-sum path gains nothing against 57.3 ps. The joint reading is
therefore not physical for the inputs that tiles_off makes joint. Read one
by one, as sign-off does, that mode meets 18.4 ps at SS like func, and on
the worst tiles_off path about 11 ps of its 46.9 ps go to inputs that do
switch together.

A net on two pins is a real joint input in every mode. There the timer's
reading is close to the circuit (6.9 and 5.2 ps against 3.4 and 4.8 ps),
while sign-off does not count it at all. The worst func path, which holds
the tied AO32, reads 19.9 ps in OpenSTA, and its real margin is nearer
15 ps.

The layout before the hold ECO showed the same split: its worst quad-sum
path read 73.4 ps slower joint than one by one, the 70 ps that led to the
tiles_off repair.

What was run
------------

On a copy of the routed top of ``7b674e9`` (``final.odb``, ``final.v``,
``final.spef``) and the tile's SS and FF views, with the scripts of
``e7d4b41``:

* ``tools/joint_inputs.tcl`` in the layout tool, with ``LAYOUT``,
  ``TILE_VIEWS``, ``MODE=tiles_off DETAIL="1 6"`` and ``MODE=func
  DETAIL=1``: worst paths both ways, the slowed arcs with their table value,
  addition, joint inputs, arrivals and slews.
* ``sta -exit tests/cases/joint_inputs/sta_paths.tcl`` with the same
  variables: the same paths in OpenSTA, with the kit's SS Liberty and the
  tile's SS view.
* ``tests/cases/joint_inputs/path_table.py --reports paths_joint1.txt
  paths_joint0.txt paths_sta.txt``: the arcs side by side.
* ``tests/cases/joint_inputs/joint_pins.py --netlist final.v --mode
  tiles_off`` (and ``func``): gates whose inputs carry one signal.
* ``tests/cases/joint_inputs/run_decks.py --out build/joint_inputs/spice``
  with ``PLATFORM_DIR`` set: the thirteen decks, about 17 s. The runner was
  seen to fail on a deck the simulator rejected, on a measure out of range,
  on a missing measure line, and without ngspice or Liberty.

Not checked
-----------

* The arrivals are each pin's latest arrival read one by one, not those of
  a single launch. The decks drive ideal ramps into a lumped load and leave
  a full adder's other output open, and the input wires are not modelled.
* ``_423_`` and seven MAJI arcs of the quad-sum path were not simulated
  (their cell types were), nor the opposite edges or other Liberty
  conditions.
* The kit's model cards carry four parameters that the simulator's model
  ignores with a warning (version, coremod, capmod, nseg).
* Hold, where inputs that switch together can make a gate faster, was not
  looked at, nor the FF corner.
* The ngspice decks hold figures of the ``7b674e9`` layout and were not
  run again on the layout of the flow change below.

The flow change
---------------

Since the joint reading of tiles_off is not physical, the route stage no
longer repairs that mode on its own (``flow/common/route.tcl``), and the
flat check times it one input at a time through a hook kept with the tools
(``tools/joint_inputs_off.tcl``). Functional paths keep the layout tool's
joint reading in every stage, since a net on two pins is a real joint input
that sign-off does not count. The top was rebuilt from the same tile views
(``make top`` before and after the change, with the tile of the hold ECO).
Leakage is that of the top's own cells, from the layout tool's report with
the kit's Liberty:

=======================  ==================  =============
Top                      tiles_off repaired  Not repaired
=======================  ==================  =============
Cells                    26,718              25,220
SLVT cells               4,235 (15.9%)       3,973 (15.8%)
Leakage at SS            0.674 mW            0.670 mW
Leakage at TT            0.096 mW            0.095 mW
Flow setup at SS (func)  +14.4 ps            +23.3 ps
Flow hold at FF          +18.6 ps            +18.9 ps
=======================  ==================  =============

With the tile views of the hold ECO, the tiles_off repair spent 1,498 cells
and 262 SLVT cells, far less than on the layouts of ``54b5117``, where it
had taken the share from 13.1% to 23.3%. Most of today's SLVT cells come
from the clock-tree stage's setup repair (3,278 of 17,860 cells, 18.4%),
which is not affected.
