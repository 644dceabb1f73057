Receive phase tracker: integration notes
========================================

``rxpt_top`` is one receive module of the compute chiplet, taken into the
chip as a single hard block. It receives 16 data and 16 edge samples per lane
each rx_clk cycle from the analog front end (FE) on its south edge, drives
the interpolator and ILO codes back to the FE, and hands one deskewed 16-bit
word per lane to the adapter on its north edge. Inside, eight copies of the
hardened tile ``rxpt_tile`` sit on the switched rail VDD_RX, and the top's
own logic (clamps, common loop, retraining, management port and power
sequencer) stays on VDD. ``LANES_PER_TILE`` is 10, so the block has 80 lanes
against the specification's 128 (run record "The lane count at release
2.0"), and ``fe_data``, ``fe_edge`` and ``ad_data`` are 1,280 bits wide each.

These notes describe release 2.1, a metal-only change of function on the
layouts of release 2.0 (commit ``30e64c4``), whose cells, places, fill and
pins it keeps. Ports and registers are specified in the interface
description (sections "Top ports" and "Register map"), and the behaviour
behind them in the design specification. Measured figures stand in one
table under `Measured figures`_, each with the run that gave it.

Changes from release 2.0
------------------------

Release 2.1 is a drop-in for release 2.0: the ports, pins, outline, bump
map, scan chains, clocks, latencies and power sequence are unchanged, and
so are the base layers. Two register fields are new, and the wires and vias
of M2 to M4 change to make them from the spare cells of 2.0.

============================  =======================  ====================================
Item                          Release 2.0              Release 2.1
============================  =======================  ====================================
Lane ``CTRL[20]``             reads 0, ignores writes  ``inject``: a write of 1 inverts
                                                       received bit 0 of the word compared
                                                       at the write's edge; reads 0
Top ``STATUS[31:28]``         0                        revision, reads 1
Top ``TILES[23:16]``          0                        0 (the plan's found flags are left
                                                       out, design specification, section
                                                       "Release 2.1")
Masks that change             none                     M2, V1, V2, M3, V3 and M4 at both
                                                       levels; M1, V4 to V8, M5 to M9 and
                                                       the base layers as in 2.0
Spares used, tile             none                     21 of 406: nand2 10, xnor2 10, oa22 1
Spares used, top              none                     2 of 182: nor2 1, xor2 1
LEF                           as built                 the same pins and outline; the
                                                       tile's pins are listed in another
                                                       order
============================  =======================  ====================================

The spares that remain free are, in each tile, ao22 31, buf 31, flop 31,
inv 62, nand2 52, nor2 62, oa22 30, tie 34, xnor2 21 and xor2 31 (385), and
at the top ao22 14, buf 14, flop 14, inv 28, nand2 28, nor2 27, oa22 14,
tie 14, xnor2 14 and xor2 13 (180). Each level's spare-cell view of 2.1
lists the used spares under their 2.0 names with their new nets, in a
"Taken by" line and in their rows, and the remaining ones as at 2.0.

Changes from release 1.0
------------------------

Release 2.0 is a derivative of release 1.0 (commit ``a8e9db4``), not a
drop-in. The function, the ports' names and the register map are those of
release 1.0, while these change:

==========================  =======================  ==============================
Item                        Release 1.0              Release 2.0
==========================  =======================  ==============================
Outline                     1,071.36 x 97.47 um      1,002.24 x 92.07 um
Tile                        122.256 x 77.22 um       113.616 x 71.82 um
Tile step, channels         132.624, 10.368 um       123.984, 10.368 um
FE and adapter pins         in line with the tiles   in line with the narrower
                                                     tiles, so every one moves
Middle pins on M7           a row at 0.128 um        the same, with a wider step
                                                     at each M7 strap
Scan ports                  34 bits, chain 33 on     35 bits, chains 32 and 33 on
                            mgmt_clk                 rx_clk, chain 34 on mgmt_clk
Bump map                    22 x 2 sites             20 x 2 sites: VDD_RX 16,
                                                     VSS 20, VDD 4
FE view clock balance       435.1, 334.3, 276.5 ps   437.3, 334.2, 275.1 ps
                            (SS, TT, FF)
Power at the power point    245.7 mW                 207.6 mW (tiles 8 x 24.1 mW)
Spare cells                 none                     31 sets a tile, 14 at the top
==========================  =======================  ==============================

The figures of release 2.0 in this table come from the layouts of
``e0c2b01`` and their sign-off runs (run record "First layouts and sign-off
at release 2.0").

Outline and placement
---------------------

The outline is 1,002.24 x 92.07 um (92,276 um2), and the core fills the die
but for 0.27 um at the south and north edges. The tiles (113.616 x 71.82 um
each) stand unmirrored in a row at y = 5.13 um, from x = 10.368 um on a step
of 123.984 um, which leaves 10.368 um channels between them and at each
end. The 5.13 um strip under the row holds the FE port buffers and the code
clamps. The 15.12 um strip over it holds the output stage of each tile and
the shared control.

* We built and signed off the block in R0 only, with the FE to the south and
  the adapter to the north. The east and west edges carry no pins.
* A mirror about the vertical axis keeps every pin on its edge and layer and
  only reverses the lane order along the edges. The fins rule out a rotation
  by 90 degrees.
* The origin should sit on a multiple of 0.432 um in x, as the tiles do in
  the top, so that the M3 and M5 pins keep their place on the routing
  tracks. The bump sites must also fall on the chip's 50 um bump grid (see
  `Supplies and bumps`_).
* The block uses M1 to M7 for signals and M8 and M9 for its grid, with M9
  straps across the whole die. The chip routes nothing over it.

=============================================  =====  ======  ============================================
Ports                                          Edge   Layer   Position
=============================================  =====  ======  ============================================
``fe_data``, ``fe_edge``, ``fe_pi_code``       south  M3, M5  in line with the tile pin that each reaches
``rx_clk``, ``fe_ilo_code``                    south  M7      middle, x = 501.01 to 502.03 um, 0.128 um
                                                              pitch
``ad_data``                                    north  M3, M5  in line with the tile pin that each reaches
``ad_valid``, ``ad_train``, ``mg_``, ``pwr_``  north  M7      middle, x = 488.21 to 513.55 um, with
                                                              ``mgmt_clk``, the resets and the scan ports
VDD, VDD_RX, VSS                               face   M9      straps over the whole die
=============================================  =====  ======  ============================================

The positions are pin centres. The north middle row stands on a 0.128 um
pitch with nine wider steps (0.768 or 0.896 um), one at each of the nine M7
straps of the grid that the row spans.

Each lane's 39 FE pins lie on the south edge in front of its column in the
tile, and its 16 output pins on the north edge above it. Over the 113.6 um
of each tile the block has 390 pins on its south edge and 160 on its north
edge. The FE and the adapter reach them straight across the edge, on the
layer of the pin.

Supplies and bumps
------------------

VDD and VDD_RX are both 0.7 V and share VSS. The package regulator switches
VDD_RX, which feeds the tiles only. The supply pins of the block are its M9
straps, 1.6 um wide over the whole height, in triples of VDD_RX, VSS and VDD
on a 9.6 um pitch (at x = 2.0, 5.2 and 8.4 um plus multiples of 9.6 um).
Below them an M8 mesh of 1.6 um straps on 2.7 um slots and M7 pairs carry
the rails to the strips and onto the tiles' M6 straps.

The bumps stand on a 50 um grid of 20 x 2 sites, with 20 um square pads and
one rail a site. The pad centres lie at x = 26.12 + 50k um (k = 0 to 19) and
at y = 16.04 and 66.04 um from the block's origin. A site whose whole pad
lies over a tile is VDD_RX or VSS, alternating like a chessboard. The other
four columns of sites, over the channels, are VDD in the upper row and VSS
in the lower one.

======  =====  ==============  ==================================
Rail    Sites  Over each tile  Elsewhere
======  =====  ==============  ==================================
VDD_RX  16     2               none
VSS     20     2               4, lower row, over the channels
VDD     4      0               4, upper row, over the channels
======  =====  ==============  ==================================

The bump script writes the map from the power grid, one row per site (site,
x, y, rail and tile), to ``flow/top/bumps.csv``. The block draws no pads.
The chip places a pad on every site, on the rail that the map gives, and
connects it through V9 to every M9 strap of that rail under it. VDD_RX must
enter only at the 16 sites over the tiles.

The specification allows a static drop of 3% per rail at 1.25 times the
power of all lanes retraining, which is 2.4% at that power. We give 0.5% to
the tile (M6 pins to cells) and 1.9% to the top (bumps to the tile pins and
to its own cells). Sign-off holds every pad at its ideal voltage, fed at the
crossings of its rail's M9 straps with the M8 straps under it (64 points on
VDD, 240 on VDD_RX and 304 on VSS in the top's sign-off at release 2.0).
Drop in the bumps, the package and the chip's own grid is therefore outside
the block's 2.4%.

Power intent
------------

The UPF (``constraints/rxpt.upf``) has two power domains. PD_TOP is the top
itself on VDD and VSS, and PD_TILE holds ``u_tile_0`` to ``u_tile_7`` on
VDD_RX and VSS. Its power state table has two states, and none with VDD off.

=========  ======  ======  ===  =================================================
State      VDD     VDD_RX  VSS  Block
=========  ======  ======  ===  =================================================
RUN        0.70 V  0.70 V  0 V  tiles on, clamps open once the sequencer releases
TILES_OFF  0.70 V  off     0 V  clamps set, tile reset held, tile state lost
=========  ======  ======  ===  =================================================

* Every tile output passes an AND2 clamp (``rxpt_clamp``) in the top, placed
  beside its tile pin, on VDD, with clamp value 0. That is 288 clamps a tile
  and 2,304 in all.
* The isolation strategies ``iso_tile_0`` to ``iso_tile_7`` apply to the
  outputs of each tile, with VDD and VSS as isolation supply and location
  parent. They name the clamps of the RTL by instance, so no isolation cell
  is to be inserted. Each tile has its own enable, ``clamp_pass[t]``, which
  clamps when low.
* The clamp list in the UPF follows ``LANES_PER_TILE`` and must change with
  it.
* Tile inputs carry no isolation. The top drives them from VDD, with the
  tile reset asserted, while VDD_RX is off.
* The block has no power switch (the regulator switches the rail), no level
  shifters, since both rails are 0.7 V, and no retention. Tile registers
  return to their reset values after every rail cycle.

The ``tiles_off`` constraints time the block in TILES_OFF, with every clamp
enable held at clamp, so that only the always-on logic is timed.

Clocks
------

============  ==========  ===============================  ======  ============
Clock         Source      Pin                              Period  Relation
============  ==========  ===============================  ======  ============
``rx_clk``    FE          south middle, M7, x = 501.52 um  666 ps
``mgmt_clk``  management  north middle, M7, x = 488.46 um  2.5 ns  asynchronous
============  ==========  ===============================  ======  ============

In the shift mode both pins carry the 200 MHz test clock. Inside, a BUFx16f
at the rx_clk pin drives the climb up the middle channel to an H-tree in the
north strip, with one leaf over each tile's clock pin. The top's own
registers hang on local trees balanced to the tiles' internal latency. No
clock is generated or divided, and the clock gates are ICG cells whose test
enable is ``scan_en``. Every crossing between the two clocks lies inside the
block, in the management bridge and its synchronizers, so the chip only
keeps the two clocks asynchronous.

The registers of the block see rx_clk up to 483 ps after the pin at SS and
up to 300 ps after it at FF, with under 50 ps of skew
(`Measured figures`_). The FE launches the samples and takes the codes, and
the adapter takes the words, on edges that must line up with these
registers. The chip must balance the FE's sample and code registers and the
adapter's input registers to this insertion at each corner. The insertion
moves by about 180 ps from SS to FF, so the other side's tree must track
it, or that side must absorb the difference in its share of the period.

Port budgets
------------

Every budget is counted from the mean clock arrival at the port registers
inside the block, not from the clock pin. The outside of the block (the FE or the
adapter, with the chip's wires) gets the share below, and the block uses the
rest of the period. Sign-off meets the shares in every mode at SS, TT and FF.

=========================================================  =========  ================  ===
Ports                                                      Clock      Outside, max      min
=========================================================  =========  ================  ===
``fe_data``, ``fe_edge`` (in)                              rx_clk     233 ps (35%)      0
``fe_pi_code``, ``fe_ilo_code`` (out)                      rx_clk     233 ps (35%)      0
``ad_data``, ``ad_valid``, ``ad_train`` (out)              rx_clk     300 ps (45%)      0
``pwr_rx_on`` (out)                                        rx_clk     333 ps (50%)      0
``mg_req_valid``, ``mg_req_data``, ``mg_rsp_ready`` (in)   mgmt_clk   1,250 ps (50%)    0
``mg_req_ready``, ``mg_rsp_valid``, ``mg_rsp_data`` (out)  mgmt_clk   1,250 ps (50%)    0
``scan_in``, ``scan_out``, ``scan_en`` (shift mode)        test       2,500 ps (50%)    0
``scan_in``, ``scan_out`` (functional modes)               own clock  5% of its period  0
``rx_rst_n``, ``mgmt_rst_n``, ``pwr_rx_good``              none       asynchronous
=========================================================  =========  ================  ===

Taking the rx_clk edge at the registers inside the block as time 0, this
means:

* An input may change no earlier than 0 and must settle by its share after
  it (``fe_data`` by 233 ps).
* An output changes no earlier than 0 and settles early enough to leave the
  receiver its share before the next edge, for its setup and the wire. The
  receiver must meet its hold with data that can change as early as 0.
* The shift mode keeps the functional shares of the 5 ns test clock on the
  FE, adapter and management ports. The scan ports have no at-speed role, so
  the functional modes give them a nominal 5%.
* The asynchronous inputs enter three-flop synchronizers. The block bounds
  each path from the pin to its synchronizer by one rx_clk period and sets
  no hold check on them, so the chip has nothing to time there.

The block assumes a BUFx2_ASAP7_75t_R driving each input and 5 fF on each
output. The chip times the block from its Liberty view (see `Hand-off
views`_), whose arcs already hold the insertion, so the chip constraints add
nothing for the block itself. They must hold the FE and the adapter to the
shares above at the pins. A weaker driver or a heavier load must be timed
again against that Liberty view.

Resets
------

==============  ========  ==================  ========================================
Reset           Domain    Minimum length      Clears
==============  ========  ==================  ========================================
``rx_rst_n``    rx_clk    64 rx_clk cycles    the top's rx logic, the tiles (through
                                              ``tile_rst_n``), the power sequencer and
                                              the rx side of the bridge
``mgmt_rst_n``  mgmt_clk  16 mgmt_clk cycles  the management decoder and the mgmt side
                                              of the bridge, and drops a packet in
                                              progress with no response
==============  ========  ==================  ========================================

Both resets are active low and asynchronous at the pin. Each passes a
three-flop synchronizer into a synchronous reset of its domain, because the
kit's scan flops have no asynchronous reset, so both clocks must run for
the whole of either reset. Either reset may be applied alone or with the
other, and the design specification (section "Bridge") gives the outcome of
a transfer that each one catches.

* ``mg_req_ready`` and ``mg_rsp_valid`` fall at most 4 mgmt_clk cycles after
  ``mgmt_rst_n`` falls at the pin, and at most 5 rx_clk plus 4 mgmt_clk
  cycles after ``rx_rst_n`` falls. They stay low while either domain is in
  reset.
* ``ad_valid`` is low while the rx domain is in reset.
* An rx reset also powers the tiles down. The sequencer enters OFF, and the
  clamps, the tile reset and ``pwr_rx_on`` low are set at one edge. Since
  ``CONTROL.power_on`` resets to 1, the block powers up again by itself
  after the reset, once the rail has been seen low.

Power sequence
--------------

The block controls VDD_RX through a two-wire handshake with the package
regulator.

* ``pwr_rx_on`` (out, registered on rx_clk) requests the rail. The regulator
  switches VDD_RX on and off by it.
* ``pwr_rx_good`` (in, asynchronous) reports the rail up. It passes a
  three-flop synchronizer on rx_clk.

The regulator must raise ``pwr_rx_good`` only when VDD_RX is within range,
and lower it when the rail is off. The block starts a power-up only after it
has seen ``pwr_rx_good`` low during OFF, so a regulator that holds it high
keeps the block in OFF. A fall of ``pwr_rx_good`` from SETTLE on is taken
as a power-down. rx_clk must run through the whole sequence, the tile reset
included.

====  ==========  ===========================================================
Code  State       Action and exit
====  ==========  ===========================================================
0     OFF         clamps set, tile reset and ``pwr_rx_on`` low, until
                  ``CONTROL.power_on`` is set, the rail has been seen low and
                  64 cycles have passed since entry
1     RAMP        ``pwr_rx_on`` high, until the rail good flag
2     SETTLE      32 cycles
3     TILE_RESET  tile reset held for 32 cycles with rx_clk running
4     FLUSH       24 cycles, until the tile pipelines hold only fresh samples
5     RELEASE     clamps open, and with ``CONTROL.pause`` set a wait for a
                  write of ``CONTROL.resume``
6     ON          retraining, then data
7     DOWN        ``ad_valid`` low, clamps set, tile reset asserted and
                  ``pwr_rx_on`` low, one edge after the other, then OFF
====  ==========  ===========================================================

The minimum off time is thus 64 rx_clk cycles (42.6 ns) with the rail seen
low inside it. The code is ``STATUS[3:0]``. Software drives the sequence
through two top registers.

===========  =======  ========================================================
Register     Address  Fields used here
===========  =======  ========================================================
``CONTROL``  0x01     [0] power_on (reset 1), [1] pause, [9] resume (write 1)
``STATUS``   0x02     [3:0] power state, [4] locked, [5] ad_valid, [6] paused,
                      [15:8] lock failures, [16] rail good
===========  =======  ========================================================

* After both resets the block powers up by itself, trains with the default
  header and seed, and raises ``ad_valid`` once every enabled lane has
  locked.
* To power down, software clears ``CONTROL.power_on`` and waits for state 0.
  Tile accesses are answered as unavailable from DOWN until RELEASE.
* To power up, software sets ``CONTROL.power_on``. With ``CONTROL.pause`` set
  too, the sequence stops in RELEASE (``STATUS.paused``) so that software can
  rewrite the lane registers, which the rail cycle has reset, and goes on at
  a write of ``CONTROL.resume``.
* The first power-up after an rx reset starts by itself and can pass RELEASE
  before software sets pause. Software that needs other training values then
  writes them while the block retrains, since a failed attempt is repeated,
  or cycles the power with pause set.

In the four-state power-cycle run of the release (``make power-cycle``,
seed 1, within ``make signoff``, record "Release 2.0") ``ad_valid`` returned
422 rx_clk cycles after the write of ``CONTROL.power_on``, 44 of them until
the bench's regulator reported the rail good.

Management port
---------------

The port is a 32-bit valid/ready pair each way on mgmt_clk. A packet is a
header word (signature 0xA5, operation, word count less one and first
register address) followed by its write data. Every packet gets one
response of fixed length: the read data words, zeros for any register not
read, and then a status word (signature 0x5A, registers accessed, and a code
of done, bad header, unavailable or aborted). The decoder handles one packet
at a time, and ``mg_req_ready`` is low while it is busy. Packets, the bridge
and the register bus are specified in the design specification (section
"Management"), and the registers and the outcome where requests meet in the
interface description (sections "Register map" and "Where requests meet").

Scan
----

``scan_mode`` is a static test input. It must be held at 0 in functional use
and at 1 for the whole of a test, and is never a timed signal. While it is
high the clamps are open and ``pwr_rx_on`` is high, so the tile chains reach
the scan outputs and a shift never switches the rail. The regulator must
keep VDD_RX on for the whole test. The clamps open and ``pwr_rx_on`` rises
as soon as ``scan_mode`` is high, whatever the rail does, so the test must
wait for the rail before it shifts.

The chip brings the 200 MHz test clock to both clock pins. ``scan_en`` is
the shift enable and also the test enable of every clock gate. No chain
mixes clocks or rails, so there are no lockup latches.

==========  ========  ======  ==============================================
Chains      Clock     Rail    Flops
==========  ========  ======  ==============================================
4t to 4t+3  rx_clk    VDD_RX  1,845, 1,752, 1,827 and 1,755 (tile t, 0 to 7)
32          rx_clk    VDD     1,020 (the top's own, west of the middle)
33          rx_clk    VDD     992 (the top's own, east of the middle)
34          mgmt_clk  VDD     134 (the top's own)
==========  ========  ======  ==============================================

The lengths count the spare flops, 31 in each tile, 13 on the top's two
rx_clk chains and one on its mgmt_clk chain. They load like any other flop
and hold 0 after the first functional edge (run records "Spare cells" and
"Floorplan at release 2.0"). There are 35 chains on ``scan_in[34:0]`` and
``scan_out[34:0]``. Each tile chain leaves the tile through one clamp in the
top. The chains hold inversions, because the kit's scan flops have only an
inverted output. The lengths and inversions come from the scan shift
simulation of the routed netlists of ``e0c2b01``, which passed on every
chain with ``pwr_rx_on`` held high throughout, and captured every chain
against a reference copy (run records "Scan capture and cells off the
chains" and "First layouts and sign-off at release 2.0").

Hand-off views
--------------

``make handoff-eco`` collects the views of release 2.1 in
``build/eco/handoff``, one folder for each level, and ``make handoff`` the
same views of the 2.0 base in ``build/handoff``. The 2.1 views are made from
the ECO'd databases in the same way and read back in the same way (run
record "Release 2.1"). The top's GDS already holds the tiles, and its netlists
instantiate ``rxpt_tile`` eight times as a cell, so a flat simulation or
timing run reads both levels' netlists and parasitics. The extraction uses
one set of RC rules, so the one SPEF of each level serves every corner.

The last column names the run in which a tool read the view back. A view
marked *not on record* has no such run yet.

======================  =======================================  ================================  ====================================================
View                    Files                                    For                               Read back
======================  =======================================  ================================  ====================================================
Top GDS                 ``rxpt_top.gds``                         the chip's GDS merge              top sign-off (drc, lvs), record "Release 2.0"
Top LEF                 ``rxpt_top.lef``                         chip floorplan and routing        abstract read-back in make handoff
Top Liberty             ``rxpt_top_{ss,tt,ff}.lib``              chip timing at each corner        timing read-back in make handoff
Top netlist             ``rxpt_top.v``                           chip timing and simulation        equivalence, scan shift and flat timing,
                                                                                                   record "Release 2.0"
Top netlist, supplies   ``rxpt_top_pg.v``                        power-aware simulation, LVS       *not on record*
Top SPEF                ``rxpt_top.spef``                        flat timing with the tiles        flat timing, record "Release 2.0"
Top SDC                 ``rxpt_top_{func,tiles_off,shift}.sdc``  the block's budgets in each mode  top sign-off, record "Release 2.0"
UPF                     ``rxpt.upf``                             the chip's power intent           *not on record*
Tile GDS                ``rxpt_tile.gds``                        reference (inside the top's GDS)  tile sign-off (drc, lvs), record "Release 2.0"
Tile LEF                ``rxpt_tile.lef``                        the top's layout                  top layout and sign-off, record "Release 2.0"
Tile Liberty            ``rxpt_tile_{ss,tt,ff}.lib``             the top's timing                  top sign-off, record "Release 2.0"
Tile netlist            ``rxpt_tile.v``                          flat timing and simulation        equivalence, scan shift and flat timing,
                                                                                                   record "Release 2.0"
Tile netlist, supplies  ``rxpt_tile_pg.v``                       power-aware simulation, LVS       *not on record*
Tile SPEF               ``rxpt_tile.spef``                       flat timing                       flat timing, record "Release 2.0"
Tile SDC                ``rxpt_tile_{func,model,shift}.sdc``     the tile's budgets and its model  tile sign-off and views, record "Release 2.0"
Top model SDC           ``rxpt_top_model.sdc``                   the top's timing views            timing read-back in make handoff
FE black box            ``rxpt_fe.v``                            the chip netlist                  linked to the FE Liberty, fe-view
FE Liberty              ``rxpt_fe_{ss,tt,ff}.lib``               timing the FE side at its budget  fe-view and fe-integration
FE model                ``rxpt_fe_model.sv``                     chip simulation                   the bench in sign-off, record "Release 2.0"
Spare-cell views        ``rxpt_{tile,top}_spares.tsv``           the next functional fix           written from each routed database
                                                                                                   and checked against it in make handoff
Manifest                ``MANIFEST.tsv``                         checking a delivery               written last by make handoff
======================  =======================================  ================================  ====================================================

Spare cells for a fix
~~~~~~~~~~~~~~~~~~~~~

Release 2.0 carries spare cells at both levels (design specification,
section "Spare cells"): 31 sets in each tile and 14 at the top. A set holds
two INVx2, one BUFx2, two NAND2x1, two NOR2x1, one AO22x1, one OA22x2, one
XOR2x2, one XNOR2x2 and one TIELOx1 whose low net holds every input of the
set; each level also has scan flops (SDFHx1) with D on a tie net. Each
level's view ``NAME_spares.tsv`` lists every spare, a row each:

=============  ================================================================
Column         Meaning
=============  ================================================================
instance       name in the level, ``spare_KIND_xCOL_yROW_N``
kind           inv, buf, nand2, nor2, ao22, oa22, xor2, xnor2, tie, or
               ``flop_CLOCK`` for a flop on that clock
cell           the cell, which for a flop may be any SDFH drive
x_um, y_um     lower-left corner in the level, before any mirroring
centre_*_um    centre of the cell
orient         placement orientation
bin            column and row of the spare grid, counted from the south-west
               corner of the core
inputs         ``PIN=NET`` for every input, so the tie net of each gate
outputs        ``PIN=NET``, ``-`` for an open output
=============  ================================================================

``make handoff`` writes it from the routed database with
``flow/common/spare_view.tcl``, which first checks that the spares are those
placement inserted, each inside the core, every gate input and every flop's
D on a spare tie net, and every gate dont_touch. It writes no view when a
check fails.

A fix picks its spares as follows:

#. Find the place of the change: the centre of the pins that the new gate
   will join (the driver of each new input and each load of the new output),
   in the level's coordinates. A fix inside the tile is made once in the
   tile and reaches all eight copies; the tile's view is read in the tile's
   coordinates.
#. Among the view's rows of the kind needed, take the one whose centre is
   nearest by Manhattan distance. For a flop, take only ``flop_CLOCK`` of the
   clock that the new register needs, since its clock pin already sits on
   that clock's tree.
#. Move the spare's inputs from the tie net to the fix's nets and connect
   its output. The other cells of the set keep their tie. A flop keeps its
   scan input, scan enable and output on its chain, so the chain's length
   and order stay as the scan ports' description gives them; only D moves.
#. Keep the used spare's name, so that no cell is added or removed, and
   list it in the level's patch list (``eco/LEVEL.patch.tsv``, a row for
   each pin that changes net). The spare-cell view and the power cycle's
   check of the spare flops take the used spares from that list.
#. Route the changed nets in metal alone (``make eco-tile`` and ``make
   eco-top`` route them on M2 to M4 with every other net held) and run the
   whole sign-off of the level, and of the top after a tile fix.


Measured figures
----------------

The figures below come from the release run of release 2.1 (run record
"Release 2.1") on the ECO'd layouts. "Sign-off" is the whole run of each ECO
configuration with the release bars (``signoff run
signoff/NAME-eco.toml --release``), and "own checks" the project's scripts
that ``make signoff`` runs on the ECO'd levels. Power and IR drop are taken
over the retraining window of every lane at TT, the specification's power
point. The power over the whole workload was not measured at releases 2.0
and 2.1 (release 1.0: 296.4 mW, run record "IR drop at the power point").

=======================================  ================================================  ==============  ======================
Figure                                   Value                                             Limit           Run
=======================================  ================================================  ==============  ======================
rx_clk insertion, all registers, SS      435.3 to 483.2 ps                                 650 ps          own checks
rx_clk insertion, all registers, FF      272.4 to 300.0 ps                                 650 ps          own checks
rx_clk skew, all registers               47.9 ps at SS, 27.5 ps at FF                      120 ps          own checks
rx_clk pin to the tile clock pins, SS    269.2 to 272.3 ps                                 350 ps (share)  own checks
Mean rx_clk arrival at port registers    437.3, 334.2 and 275.1 ps (SS, TT, FF)                            own checks
Mean mgmt_clk arrival at port registers  67.6, 49.3 and 38.7 ps (SS, TT, FF)                               sign-off
Setup slack at SS                        tile +32.5 ps, top +45.0 ps (func and             0               sign-off
                                         tiles_off), top shift +522.8 ps
Hold slack at FF                         tile +13.6 ps, top +17.4 ps                       0               sign-off
Flat setup slack at SS                   func +23.9 ps, tiles_off +23.9 ps, shift          0               own checks
                                         +520.8 ps
Flat hold slack at FF                    +8.7 ps in every mode (2.0: +9.4 ps)              0               own checks
IR drop, tile                            VDD_RX 0.34%, VSS 0.34%                           0.5% (share)    sign-off
IR drop, top                             VDD 1.34%, VDD_RX 1.21%, VSS 0.87%                1.9% (share)    sign-off
IR drop, both levels, 1.25 times         VDD_RX 1.94%, VSS 1.52%, VDD 1.68%                3%              own checks
Power at TT in the retraining window     207.6 mW, tiles 8 x 24.1 mW                                       sign-off
=======================================  ================================================  ==============  ======================

What was not checked
--------------------

* Sign-off's drc check judges a sample of windows, 36 of the tile's 96 and
  202 of the top's 1,010 a draw. On the release layouts it found no marker
  on six draws at the tile and five at the top (run record "Release 2.0").
  How far the draws overlap was not counted, so some windows may still be
  unchecked.
* The kit has no LVS deck. Sign-off traced the metal and vias of each GDS to
  the cells' pins and extracted no device, and the top's trace stops at the
  tile pins.
* The kit has no antenna rules, so antennas were not checked.
* The middle M7 pins keep out of columns that stand 0.272 um east of the M7
  straps, since the grid takes the straps' offset as their centre. No M7
  pin comes nearer than 0.65 um to an M7 strap of the routed top, and the
  router and drc found nothing there.
* The top's hold at FF (+17.4 ps) stays under its route stage's margin of
  20 ps. That margin is set on global-route parasitics to cover what
  detailed routing and extraction take and the tile inputs, which flat
  timing reads up to 6 ps worse. The ECO stage's margin of 12 ps on the
  extracted wires, the flow's last hold repair, is met with no endpoint
  under it, and flat hold reads +8.7 ps, so only the route stage's margin is
  missed (run record "Closure at release 2.0").
* Sign-off's timer does not count a net tied to two input pins of one gate,
  which slows that gate by 3 to 5 ps at SS (run record "Joint inputs in
  tiles_off"). The layout flow keeps that margin in func.
* The scan simulation shifts and captures at zero delay with random
  patterns. No ATPG was run, so no patterns or fault coverage come with the
  block.
* The UPF is read by no tool in the flow. The clamps that it names were
  checked instead by the project's netlist check (2,304 clamps on 2,304 tile
  outputs, all on VDD).
* One RC extraction serves every corner, so SS and FF see the same wire
  capacitance.
* Power comes from activity without cell delays, so glitch power is left
  out. The top counts each tile at the power of the tile's own run.
* The timing views of the top carry no power data, and their area is the
  cell area, not the outline. The SDCs of the top, its model's included,
  source sign-off's procedure for the mean clock arrival
  (``at_mean_arrival``), which an integrator without it must replace by
  fixed latencies.
* The four-state run on the routed netlists loses the tiles' state through
  their flops and clock gates at each rail fall, rather than forcing every
  tile net unknown, which made the simulator too slow (run record "Power
  cycle on the routed netlists").
* On the patched RTL and bench the tile's mutants are all caught, and two
  survive at the top (93.3% of all, 100% of the control mutants): tile 6's
  answer flop held at 1 in reset, proved equal to the design at the ports
  (``make eco-proofs``), and a lane's ``new_words`` loading 1 in reset, for
  which neither a test nor a proof was made.
* Two inject cases, a carry up and a saturated counter, are tested only in
  the unit bench of the lane registers and checker (``make
  eco-inject-bench``), since no port can place a write on the one carry-up
  cycle or preload a counter.
* The bench's runs took 53 s at the tile and 52 s at the top in the release
  run of 2.1 (record "Release 2.1"), over the 40 s that sign-off asks for.
* Sign-off's drc samples windows, so it may not have judged the windows
  that hold the ECO's new wires; the router's rule check on the spliced
  layout found no marker on the changed nets (run record "The ECO stage of
  release 2.1").
* The locked planned sizes state twice the specification's cell estimates
  (74,000 cells for the tile and 60,000 for the top, against 37,000 and
  30,000). Sign-off's size check passes against either.
