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
  and 16,424 in shift, at FF and at SS. Each path is split into the nominal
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
into or over the tiles (``load_slew``)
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
Adapter ports               932    3,036         2,802  6,770
Output stage D pins         40     2,915         1,333  4,288
FE inputs into tile pins    0      44            1,322  1,366
FE code ports               0      0             4      4
Other ports                 0      5             5      10
Scan inputs (SI)            678    206           1,890  2,774
Other top paths             107    115           155    377
==========================  =====  ============  =====  ======

Hold at FF by class, means over each class's endpoints, in ps (sign-off's
extraction; ``need`` is what the data path must take: nominal skew, derate
behind the common point, uncertainty and hold time, less the common point's
credit as the timer gives it):

==================  =====  =====  =====  =======  ======  =====  =====  =====  =======
Class               Ends   Worst  Mean   Nominal  Derate  CRPR   Hold   Need   Padding
                           slack  slack  skew     behind  credit time
==================  =====  =====  =====  =======  ======  =====  =====  =====  =======
Adapter ports       2,050  26.8   53.6   10.2     21.2    15.7   0.0    35.0   36.2
Output stage D      2,048  43.8   57.2   132.8    6.4     27.2   5.8    145.8  23.5
FE inputs to tiles  4,096  25.9   47.7   -115.3   15.9    0.0    63.2   -18.0  3.7
FE code ports       904    49.5   87.2   75.2     18.9    14.6   0.0    97.8   0.1
Other ports         94     44.0   108.8  47.4     12.7    10.2   0.0    65.0   1.3
Tile inputs, other  496    50.3   176.6  -120.5   15.9    13.1   68.3   -30.9  0.0
Scan inputs (SI)    2,908  21.2   31.0   10.0     0.6     40.2   6.0    15.0   13.0
Other top paths     3,797  21.2   121.9  15.2     17.6    6.4    4.0    51.1   39.1
==================  =====  =====  =====  =======  ======  =====  =====  =====  =======

One path of each class, as the trace prints it:

* Adapter port: ``u_output_stage[6].port_data[34]`` to ``ad_data[1570]``,
  slack 26.8 = data 47.6 (no padding) - need 20.8 (nominal skew 15.5, derate
  behind the common point 5.8, uncertainty 8.0; the common point, at the
  half node of the H-tree, takes 34.9).
* Output stage D: ``u_power_seq.pass_q[5]`` to
  ``u_output_stage[5].port_data[3]/D`` through the clamp, slack 43.8 =
  data 61.4 - need 17.6. The path from the tile's own pin to the same D
  pin needs 145.8 on average, as the tile's clock pin is reached
  about 133 ps before the top's registers and its clock-to-output arc holds
  the tile's own tree.
* FE input into a tile: ``fe_edge[1783]`` to ``u_tile_6/fe_edge[247]``,
  slack 25.9 = data 18.6 - need -7.3 (the tile's input hold of 76.8 ps
  against a tile clock pin 118 ps before the port's reference).
* Scan input: ``u_phase_gather.pair_sum[1][5]`` to ``pair_sum[1][6]/SI``,
  slack 21.2 = data 36.5 - need 15.3, with both registers on one leaf.

The clock schedule does not explain the padding. The adapter ports need 35
ps of data path on average and the register's clock-to-output, its inverter
and the port buffer already give about 50: taken without their padding, the
adapter ports' hold slack is 0.6 ps at the worst and 18.1 ps at the median,
and the output stage's D pins' 17.7 and 28.9. They carried a median of four
delay cells an adapter bit (45 ps) and two a D pin, which no path of theirs
at FF or SS asked for at the sign-off reading. At SS no class needs padding
beyond FF's.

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

Each class's count by its traced requirement, with the margins that the
trace gives each class (below), at 10 ps a cell (one ``HB1xp67`` at FF on
a short net reads 9.5 to 12 ps):

===================================  ============  ========================
Class                                3.0           Traced requirement
===================================  ============  ========================
Hold repair                          15,637        1,868 at most (adapter
                                                   1,134, SI 396, other
                                                   242, FE inputs 67,
                                                   D pins 28, other ports
                                                   1), none more at SS
Repair: cures of nets over tiles     about 6,300   0 (no limit asks)
Repair: slew, capacitance, wires     about 1,200   about 300 (278 slew and
                                                   capacitance cases)
Repair: setup                        2,566         not traced (as 3.0)
Port buffers                         6,862         7,235 (one a port)
Clock                                240           240 (taps stay)
Clamps, registers, logic, spares     11,181        about 11,200
Top                                  42,811        about 23,400
===================================  ============  ========================

The hold count is an upper bound: it sums each endpoint's shortfall as if
no cell served two ends. The margins by class follow from what reads a
path differently from sign-off's hierarchical timing: flat timing reads
paths into or out of a tile's pins up to 13 ps worse than the tiles' views
(3.0), so those keep 20 ps; the top's own paths read alike flat and
hierarchically and take the routing margin, which on the 3.1 layout had to
cover sign-off's extraction reading the top's hold up to 13.4 ps worse than
the flow's (15 ps; record "Release 3.1"). The FE code ports take 35 ps (see
there). The statement of work's estimate of about 30,000 for the top lies
above the traced total; no class needs more than its trace.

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
