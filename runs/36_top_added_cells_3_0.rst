The top's added cells at release 3.0
====================================

Release 3.0 (``d0f9543``) synthesizes the top to 10,865 cells and routes it
at 42,811, against the statement of work's estimate of about 30,000. This
record traces each class of the cells that layout added to its cause, on
the routed top of 3.0 (DEF ``9752328a...``, byte for byte the release's),
before any change.

What was run
------------

* ``make hold-trace`` (``flow/checks/hold_trace.tcl`` and ``.py``): the
  routed top as sign-off times it, the tiles as their timing views, one
  corner a session, with sign-off's extraction of that layout from a whole
  sign-off run of it; one path to each of the 13,482 hold endpoints in func
  and 16,424 in shift, at FF and at SS. The constraints are read after the
  parasitics, so that the register that the port budgets count from is
  found on the extracted wires. Each path is split into the nominal
  skew between its launch and capture clocks (the derates taken off), the
  derate on the clock paths behind their common point, the common point's
  credit, the uncertainty (8 ps), the hold time or output delay, and the
  padding, which is the delay of the cells that hold repair added (names
  ``holdN``). A port buffer or repair buffer that hold repair resized into a
  delay cell keeps its name and is counted apart.
* ``flow/checks/top_cells.py``: every cell of the routed top by class, with
  its power from sign-off's power table of the same layout
  (``signoff run signoff/rxpt_top.toml --only power``, the retraining
  window at TT with the 3.0 bench's activity: 342.3 mW in all, the top
  26.7 mW; the release run read 341.7 mW).
* The layout logs of the 3.0 build (``place``, ``cts``, ``route`` and
  ``eco``), for which step added the cells and which check asked.
* ``make delay-cells`` (``flow/checks/delay_cells.py``): the kit's delay
  cells at FF from its Liberty tables.

Cells and power by class
------------------------

=====================================  ======  ============  =======
Class                                  Cells   Delay cells   mW (TT)
=====================================  ======  ============  =======
Hold repair (``holdN``)                15,637  14,519        2.44
Repair: slew and the cures of nets     6,242   87            9.21
into or over tiles (``load_slew``)
Repair: long wires (``max_length``)    83      4             0.01
Repair: setup (``rebuffer``)           2,566   320           0.41
Port buffers                           6,862   1,612         3.26
Clock tree and H-tree                  240     0             3.45
Clamps                                 3,432   0             0.66
Registers                              2,908   0             6.84
Logic (synthesized, resized, rebuilt)  4,604   0             0.41
Spare cells                            237     0             0.03
Top without tiles                      42,811  16,542        26.72
=====================================  ======  ============  =======

Delay cells are the kit's ``HB*`` cells wherever they stand; 1,612 port
buffers and 320 setup buffers were resized into them by hold repair. The
power of a cell is its internal, switching (of the net it drives) and
leakage power.

Hold: where and why
-------------------

The 15,637 hold cells came in three repairs, each to 20 ps on its own
parasitics: 1,819 at the clock tree on placement estimates (the worst end
then -49.8 ps, a scan input of a synchronizer), 6,302 on global routes, of
which 6,070 in one call that ran into the repair's buffer cap with the worst
end at +5.8 ps and left it at +8.7 ps, and 7,516 in the ECO on the
extracted wires, where 1,666 ends were under 20 ps (worst +9.4 ps). Padding
that one view asked for stayed when the next read the path longer, and the
layout tool's hold repair by default also pads ends that meet the margin
narrowly. Of the hold cells, 15,589 lie on some endpoint's worst hold path
at FF; each is counted with the class of the worst path through it:

==========================  =====  ============  =====  ======
Class                       CTS    Global route  ECO    Cells
==========================  =====  ============  =====  ======
Adapter ports               932    3,036         2,803  6,771
Output stage D pins         40     2,915         1,333  4,288
FE inputs into tile pins    0      44            1,322  1,366
FE code ports               0      0             4      4
Other ports                 0      5             5      10
Scan inputs (SI)            678    206           1,889  2,773
Other top paths             107    115           155    377
==========================  =====  ============  =====  ======

Hold at FF by class, means over each class's endpoints, in ps (sign-off's
extraction, the layout tool's timer; ``need`` is what the data path must
take: nominal skew, derate behind the common point, uncertainty and hold
time, less the common point's credit):

==================  =====  =====  =====  =======  ======  ======  =====  =====  =======
Class               Ends   Worst  Mean   Nominal  Derate  Common  Hold   Need   Padding
                           slack  slack  skew     behind  point   time
==================  =====  =====  =====  =======  ======  ======  =====  =====  =======
Adapter ports       2,050  -1.6   53.1   10.8     21.1    15.8    0.0    35.5   36.2
Output stage D      2,048  43.8   57.2   132.8    6.4     27.2    5.8    145.8  23.5
FE inputs to tiles  4,096  26.8   48.5   -116.2   15.8    0.0     63.2   -18.8  3.7
FE code ports       904    37.8   87.0   79.4     18.5    14.8    0.0    101.6  0.1
Other ports         94     44.0   108.6  45.2     12.7    10.4    0.0    62.7   1.3
Tile inputs, other  496    51.1   176.7  -120.6   15.9    13.1    68.3   -31.0  0.0
Scan inputs (SI)    2,908  21.2   31.0   10.0     0.6     40.2    6.0    15.0   13.0
Other top paths     3,797  21.2   122.6  14.6     17.1    6.4     4.0    50.5   39.1
==================  =====  =====  =====  =======  ======  ======  =====  =====  =======

One path of each class, as the trace prints it:

* Adapter port: ``u_output_stage[6].port_data[34]`` to ``ad_data[1570]``,
  slack -1.6 = data 47.6 (no padding) - need 49.2 (nominal skew 16.1,
  derate behind the common point 27.5, uncertainty 8.0; the common point,
  at the root of the H-tree, takes 7.1). Sign-off read the same port at
  +34.0 ps in the release run.
* Output stage D: ``u_power_seq.pass_q[5]`` to
  ``u_output_stage[5].port_data[3]/D`` through the clamp, slack 43.8 =
  data 61.4 - need 17.6. The path from the tile's own pin to the same D
  pin needs 145.8 on average, as the tile's clock pin is reached
  about 133 ps before the top's registers and its clock-to-output arc holds
  the tile's own tree.
* FE input into a tile: ``fe_edge[1783]`` to ``u_tile_6/fe_edge[247]``,
  slack 26.8 = data 18.6 - need -8.1 (the tile's input hold of 76.8 ps
  against a tile clock pin 119 ps before the port's reference).
* Scan input: ``u_phase_gather.pair_sum[1][5]`` to ``pair_sum[1][6]/SI``,
  slack 21.2 = data 36.5 - need 15.3, with both registers on one leaf.

The port budgets count from the register nearest the mean clock arrival,
and each timer picks its own: sign-off among the top's 2,925 registers at
one corner, flat timing among all 93,560, and the layout tool among the
top's at both corners of its session. An output port's hold then depends on
how much of the tree its register shares with that reference, and the
common point's credit on the adapter ports runs from 7.1 to 42.7 ps. The
layout tool's reading above, with the reference found on the extracted
wires, is the strictest of the three that were read for the adapter ports;
sign-off's hierarchical reading is the loosest.

The clock schedule does not explain the padding. The adapter ports need
35.5 ps of data path on average and the register's clock-to-output, its
inverter and the port buffer already give about 50: taken without their
padding, the adapter ports' hold slack is -1.6 ps at the worst and 16.3 ps
at the median, and the output stage's D pins' 17.7 and 28.9. They carried
a median of four delay cells an adapter bit (45 ps) and two a D pin. At SS
no class needs padding beyond FF's.

Repair buffers
--------------

At placement ``repair_design`` found 261 slew, 17 capacitance, 601
long-wire and 12 "nets into or over blocks" cases and added 1,145 buffers.
On global routes it found 1 slew and 1 capacitance violation, 741 long
wires and 9,547 nets into or over the tiles that the layout tool wants to
give sharper edges against switching neighbours, and added 6,351 buffers
and resized 5,358 cells. Sign-off's electrical check reads slew,
capacitance and fanout from Liberty and the SDC alone, and no limit of it
asks for those cures; they account for most of the 6,242 ``load_slew``
buffers and for 9.2 mW, the largest share of the top's own power (the
nets into the tiles are long, and each buffer drives one). The 2,566
setup buffers (``rebuffer``) answer setup misses; the 83 ``max_length``
buffers, long wires.

Other classes
-------------

Port buffers: one on each switching port, 7,235 at placement (4,190
inputs, 3,045 outputs), which sign-off's electrical check asks for; 6,862
at the end, since repair took some out. Clock: the H-tree's 24 buffers and
216 of the local trees. Clamps: 3,432, one on each tile output, for the
switched rail. Registers: 2,908 scan flops. Logic: the synthesized netlist
with its resizes and rebuilt cones. Spares: 237.

Targets
-------

Each class's count by its traced requirement, at the margins that the
3.1 flow gives it (below), from the layout tool's reading of the 3.0
layout at FF, at 20 ps a cell (the repair takes HB1xp67 to HB4xp67, 13.7 to
35.6 ps); no class needs more at SS:

===================================  ============  ========================
Class                                3.0           Traced requirement
===================================  ============  ========================
Hold repair                          15,637        about 4,060 at most
                                                   (adapter 3,422, SI 372,
                                                   other 180, FE inputs
                                                   51, D pins 28, codes
                                                   and other ports 8)
Repair: cures of nets over tiles     about 6,300   0 (no limit asks)
Repair: slew, capacitance, wires     about 1,200   about 300 (278 slew and
                                                   capacitance cases)
Repair: setup                        2,566         not traced (as 3.0)
Port buffers                         6,862         7,235 (one a port)
Clock                                240           240 (taps stay)
Clamps, registers, logic, spares     11,181        about 11,200
Top                                  42,811        about 25,600 at most
===================================  ============  ========================

The hold count is an upper bound: it sums each endpoint's shortfall as if
no cell served two ends. The margins by class follow from what reads a path
differently from the layout tool's timing at the ECO:

* Paths into or out of a tile's pins keep 20 ps, since flat timing reads
  them up to 13 ps worse than the tiles' views (3.0).
* Output ports take 40 ps, since flat timing counts their budgets from a
  tile register that shares less of the tree with the port's register, and
  read them up to 35.2 ps worse than the flow on the first 3.1 layout; the
  FE's chip check of the code ports reads them worse too (record "Release
  3.1").
* Every other path takes the routing margin of 15 ps, which covers
  sign-off's extraction reading the top's hold up to 13.4 ps worse than the
  flow's on the 3.1 layout.

The statement of work's estimate of about 30,000 for the top lies above
the traced total; no class needs more than its trace.

Delay cells
-----------

``make delay-cells``, FF, 10 ps in, 1 fF out:

============  =========  ============  =============  ==========
Cell          Delay ps   Energy fJ     Leakage nW     Area um2
============  =========  ============  =============  ==========
HB1xp67       13.7       0.150         0.274          0.058
HB2xp67       20.2       0.162         0.212          0.073
HB3xp67       27.5       0.182         0.202          0.088
HB4xp67       35.6       0.204         0.199          0.102
BUFx2         11.8       0.348         0.732          0.073
============  =========  ============  =============  ==========

Per unit of delay HB4xp67 is the cheapest (175 ps per fJ against HB1xp67's
91), but a repair puts one cell where a path is short and most shortfalls
are under 14 ps, where HB1xp67 alone covers them for the least energy. The
3.1 trials in record "Release 3.1" compare the sets.

Not done
--------

* The trace counts each padding cell with the worst path through it; a
  cell that serves several classes is counted once.
* Power by class is sign-off's vectored power at TT for the retraining
  window; no other test or corner was read.
