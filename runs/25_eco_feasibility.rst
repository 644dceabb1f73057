ECO feasibility for release 2.1
===============================

Release 2.1 adds three functions in metal alone, built from the spare cells
of release 2.0: the lane's CTRL[20] inject at the tile, and at the top the
held ``found_q`` with its read in TILES[23:16] and the revision bit
STATUS[28]. Before the patch lists were fixed, we measured on the routed 2.0
databases of both levels the slack at every pin a patch joins, the spares in
reach and the delay the patch adds. The patch lists are
``eco/rxpt_tile.patch.tsv`` and ``eco/rxpt_top.patch.tsv``.

The tile's function fits with margin. At the top, the TILES and STATUS read
paths fit by the wire estimate with a thin margin, and the held ``found_q``
does not fit: its load term cannot reach the two end flops within the cycle.

The patch
---------

Every flop is a scan flop with a QN output, and synthesis kept the register
polarity, so a flop's D net carries the register's next value and its QN net
the complement. Names in the lists are written as the DEF writes them, with
brackets escaped (``g_lane\[3\]``).

Tile, every lane. The CTRL write strobe is not one net: each lane's CTRL clock
gate takes ``reg_sel`` and ``reg_writes[0]`` on an AO21 with the reset term.
We take the true ``reg_writes[0]`` (``net2716``) and ``reg_wdata[20]``
(``net733``), both routed past every lane, into one OA22 with A2 and B2 left
on its tie, which makes an AND2 (``eco_inject_20``). Each lane then has a
NAND2 of its own ``reg_sel`` with that term (``eco_inject_n_L``) and an XNOR2
of the old D net of ``difference[0]`` with it, whose output
(``eco_inject_d_L``) takes the flop's D pin. The XNOR with the inverted
inject term is the XOR of the function. Lanes 3 and 9 keep their hold buffers
on the old D net.

Top, TILES[23:16]. The read strobe (top access, reset released, register 9)
is one NOR2 of two existing nets, ``net7175`` (not top access with reset
released) and ``net7095`` (not register 9), in two copies, one for each half
of the bits. The term is not added at the rdata D pins, since the tiles'
answer reaches them with 108 to 133 ps to spare, and in a first trial of the
list an OR there cost 90 to 160 ps. Each bit instead joins the branch of the read multiplexer that holds
only the top registers, where an OA22 or AO22 adds ``strobe & found_q[k]`` to
one existing net. ``found_q`` is taken from the QN buffer chains that run to
the lock check, through an inverter, or from a true copy where one exists
(bits 17 and 22). Bits 18 and 23 enter an AOI221 through a pair of inputs, so
both inputs of the pair take the term; on bit 23 the select input takes it
through an XNOR2, which is exact because that select is 0 under the strobe.

Top, STATUS[28]. One NOR2 of ``net7175`` and ``net7099`` (not register 2)
gives the STATUS read strobe, and an XOR2 adds it to the top branch of bit
28, whose net is 0 under the strobe.

Top, ``found_q``. ``load = !(tiles_on & rst_n) | phase_q[2:1] == 2'b01`` is
one NAND2 of two existing nets, ``u_retrain._0200_`` (``tiles_on & rst_n``)
and ``u_retrain._0193_`` (not WINDOW or GATHER). An inverter on each side
turns it into ``hold`` and a BUFx2 repeats it once on each side. Each bit has
an OA22 at its D pin, ``(old D | hold) & keep`` with ``keep = !(QN & hold)``
from a NAND2, which loads the old D when ``hold`` is low and holds otherwise.

=========  =============================  ====================================  ======  ==============
Level      Function                       Spares used                           Cells   Nets rerouted
=========  =============================  ====================================  ======  ==============
Tile       CTRL[20] inject                oa22 1, nand2 10, xnor2 10            21      56
Top        ``found_q`` hold               nand2 9, inv 2, buf 2, oa22 8         21      48
Top        TILES[23:16]                   nor2 2, inv 6, ao22 4, oa22 5,        19      43
                                          nand2 1, xnor2 1
Top        STATUS[28]                     nor2 1, xor2 1                        2       6
=========  =============================  ====================================  ======  ==============

The top's list counts 94 nets rerouted in all (``net7175`` serves both read
strobes, so TILES and STATUS alone count 47). It uses 17 of the 28 AO22 and
OA22 at the top. No unused spare input leaves its tie net, and every input of
a used spare is on a defined net (an OR is an AO22 or OA22 with its two pairs
on the same two nets).

Method
------

``eco/feasibility.tcl`` runs in the layout tool, once a level, and reads
``final.odb``, both corners and the flow constraints as the finish step does,
and ``final.spef``. Its make target is ``eco-feasibility``, and it takes its
inputs from the environment:

=================  =======================================================
Variable           Tile / top
=================  =======================================================
BUILD              ``build/rxpt_tile`` / ``build/rxpt_top``
SETTINGS           ``flow/tile/settings.tcl`` / ``flow/top/settings.tcl``
SDC                ``constraints/rxpt_tile_flow.sdc`` / ``..._top_flow.sdc``
TILE_LIB_SS, _FF   top only: the tile's SS and FF timing views
PATCH              the level's patch list
SPARES             the level's spare-cell view
REACH              um for the count of spares in reach: 20 / 60
OUT                the report, one line a figure
THREADS            4
=================  =======================================================

The script checks that every row's old net is the one on the pin (a list with
a wrong tie net stopped it with an error and exit 1), then reports:

* setup slack at SS and hold slack at FF from the SPEF at every pin the patch
  moves, at the driver of every net it joins, and at the register that a pin
  moved inside logic leads to;
* for every used spare, the pin it joins, its distance (Manhattan, pin to
  spare centre), its rank among the spares of its kind and their count in
  reach;
* the longest new wire of every net of the patch;
* an estimate of the patch. The wires of all nets are estimated from the
  placement, once before and once after the patch is made in memory, and the
  change between the two estimates is added to the extracted slack. It is
  done with the kit's M2-M4 values and again with M5-M6:

==========  =======================  =======================
Layers      Horizontal               Vertical
==========  =======================  =======================
M2-M4       0.0333 kohm/um, 0.187    0.0363 kohm/um, 0.154
            fF/um                    fF/um
M5-M6       0.0119 kohm/um, 0.176    0.0193 kohm/um, 0.172
            fF/um                    fF/um
==========  =======================  =======================

The estimate holds the cells' delay at their real load and slew. Their
intrinsic delays at SS (LVT, 20 ps input slew, the least load in the kit's
tables) are 10 to 17 ps for NAND2x1, 14 ps for NOR2x1, 9 to 11 ps for INVx2,
23 to 33 ps for BUFx2, AO22x1, OA22x2, XOR2x2 and XNOR2x2. As a rough figure,
100 um of M2-M4 driven by an x2 spare adds about 100 ps at SS, and about
75 ps on M5-M6.

Tile
----

The XNOR2 of each lane is the nearest to the ``difference[0]`` D pin, with no
spare taken twice (lanes 1 and 6 take their second and third nearest, 13.3 and
19.7 um away). The NAND2 sits beside its XNOR2 rather than at the nearest
point of the ``reg_sel`` net, for the least wire over both of its joins
(9.8 to 26.4 um from ``reg_sel``). The OA22 is 7.3 um from ``net733`` and
20.2 um from ``net2716``; ``eco_inject_20`` spans 63 um to the NAND2 of
lane 9, the longest new wire.

=====  =======  ========  ========  ========  ========  ===========
Lane   XNOR2    Setup SS  Setup SS  Hold FF   Hold FF   XNOR2 delay
       from D   before    after     before    after     at SS
=====  =======  ========  ========  ========  ========  ===========
0      4.8 um   +99.3     +57.0     +37.3     +57.4     51 ps
1      13.3     +149.5    +94.0     +32.4     +60.3     58
2      7.7      +160.1    +116.3    +33.7     +54.4     53
3      13.0     +135.2    +61.4     +31.0     +60.8     55
4      11.5     +173.3    +111.0    +44.0     +76.5     60
5      0.7      +142.8    +106.3    +34.2     +51.0     47
6      19.7     +142.4    +65.8     +39.8     +81.2     64
7      0.5      +148.5    +111.1    +26.6     +43.9     47
8      7.7      +155.8    +114.8    +33.9     +52.7     52
9      4.7      +141.1    +88.6     +34.5     +55.2     38
=====  =======  ========  ========  ========  ========  ===========

Slacks are in ps at the ``difference[0]`` D pin, after is the estimate at
M2-M4. The inject path, launched by the bus registers and captured on the
checker's gated clock, is not the worst path into any D pin: its worst slack
is +100.5 ps, through ``net733``. The ``reg_sel`` drivers keep at least
+63.7 ps (lane 4). Everything stays on M2-M4.

Top
---

``found_q``. The decode sits in the middle of the die (x about 500 um), the
flops over their tiles from x = 123 to 879 um, and no spare lies west of
x = 218 um or east of 821 um. The nearest OA22 is 108 um from ``found_q[0]``
and 69 um from ``found_q[7]``, so none is in reach of either (60 um).

=====  ========  ========  ========  ========  ========  ========
Bit    OA22      Setup SS  Setup SS  Setup SS  Hold FF   Hold FF
       from D    before    M2-M4     M5-M6     before    M2-M4
=====  ========  ========  ========  ========  ========  ========
0      107.9 um  +104.4    -97.2     -61.9     +57.5     +118.7
1      35.2      +113.9    +4.6      +38.0     +61.5     +51.6
2      11.5      +233.0    +129.3    +171.7    +52.0     +42.9
3      14.1      +340.0    +112.6    +155.6    +65.5     +45.8
4      12.9      +372.4    +130.2    +178.4    +75.8     +47.1
5      22.7      +386.4    +40.2     +67.8     +60.7     +56.0
6      19.0      +260.6    -13.1     +53.7     +76.4     +57.6
7      68.5      +168.1    -88.4     -7.7      +66.6     +96.0
=====  ========  ========  ========  ========  ========  ========

The load term is ready at about 640 to 690 ps at SS and the end flops need
their D by about 1,050 ps. The four ``hold`` segments run 119 to 173 um,
the BUFx2 repeaters take 102 to 106 ps each, and bit 0's old D also travels 108 um to the OA22 and back. At
about 1 ps/um for repeated M2-M4 with x2 spares, 380 um uses the whole budget
before the multiplexer; M5-M6 brings bits 1 and 6 to +38 and +54 ps but
leaves bits 0 and 7 short. The QN chain of ``found_q[7]``, which now also
drives a NAND2 70.8 um away and the inverter for bit 23, falls to +6.0 ps.

TILES[23:16] and STATUS[28]. Every cell that joins a read path is 13.6 to
37.3 um from its pin; the longest new wire is 110.9 um, from the QN chain of
``found_q[5]`` to its inverter, and the copies of the strobe span 25.0 and
41.1 um.

=====  ==================  ========  ========  ========  ========
Bit    Joined at           Setup SS  Setup SS  Worst at  Hold FF
                           before    after     join pin  after
=====  ==================  ========  ========  ========  ========
16     ``_0824_/A``        +108.9    +77.6     +28.7     +62.0
17     ``_0828_/A``        +127.5    +106.2    +34.1     +26.9
18     ``_0832_/A1, A2``   +116.3    +68.1     +85.9     +25.0
19     ``_0838_/A``        +116.5    +48.4     +38.9     +26.9
20     ``_0842_/A``        +121.0    +37.2     +31.1     +26.2
21     ``remap11291/B``    +107.7    +76.6     +53.3     +25.6
22     ``_0850_/A``        +109.2    +44.5     +15.5     +26.7
23     ``_0853_/A1, A2``   +121.7    +39.7     +12.7     +27.1
28     ``_0865_/B``        +132.5    +124.0    +133.6    +26.1
=====  ==================  ========  ========  ========  ========

Setup is at the rdata D pin and, for the worst path through the joined pin,
at the pin itself, both at M2-M4. Hold at FF is unchanged, since no hold
critical path passes through the patch. The driver of ``net7175``, which
feeds all three read strobes, keeps +8.6 ps, the least of the top's read
paths. M5-M6 moves these by -25 to +59 ps with no
gain on the worst, so no read net needs M5 or M6, and the top's frozen layers can stay M1 and M5 to M9.

Verdict
-------

* Tile, CTRL[20] inject: feasible on M2-M4, setup +57.0 ps and hold +43.9 ps
  at the least, 21 spares, 56 nets rerouted.
* Top, STATUS[28]: feasible on M2-M4, setup +96.8 ps at the least, 2 spares.
* Top, TILES[23:16]: feasible on M2-M4 by the estimate, setup +8.6 ps at the
  least (``net7175``) and +12.7 ps at bit 23, 19 spares. The margin is below
  what the estimate can promise, so it must be confirmed on the routed ECO.
* Top, ``found_q`` hold: not feasible. Bits 0, 6 and 7 miss setup at SS by
  97.2, 13.1 and 88.4 ps on M2-M4, and bits 0 and 7 still miss by 61.9 and
  7.7 ps on M5-M6; no spare multiplexer is in reach of ``found_q[0]`` or
  ``found_q[7]``. A load term registered near the middle in a spare flop
  would change the patched RTL's registers and was not evaluated.

Decision
--------

The held found flags and their read are one function, since a read of the
live flags gives the wrong diagnosis whenever it lands between a window's
start and the last arrival. The hold misses setup, so ``TILES[23:16]`` is
left out of release 2.1 with it and reads 0, and the RTL patch and the
specification drop both. The committed top list keeps only the STATUS[28]
rows, 2 spares and 6 nets rerouted. The figures above for the found flags
and TILES come from the full list as measured, 169 rows and 94 nets, which
is not committed. The top's frozen layers stay M1 and M5 to M9 with their
vias.

Not checked
-----------

* No net was routed. The figures are the extracted 2.0 slack plus the change
  in a placement estimate, and the routes that the frozen neighbours leave
  on M2-M4 can be longer.
* Only the flow constraints (func, scan enable free) at SS and FF were timed;
  tiles_off, shift, TT, hold at SS, flat timing across the hierarchy,
  transition and capacitance limits, crosstalk, DRC and antennas were not.
* Only the pins the patch joins were timed, not the whole design.
* The patch lists were compared with the intended functions on 4,096 random
  vectors of the 2.0 netlists (every changed D pin matched, and no other
  register or tile input changed). That is no proof; equivalence with the
  patched RTL is left to the ECO stage.
