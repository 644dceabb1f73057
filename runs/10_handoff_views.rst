Hand-off views of the top
=========================

Commit ``811d126``. Chip integration takes rxpt_top as one block, so the
hand-off now carries the top's own abstract, a timing view at SS, TT and FF,
and the model constraints that these were written from. We ran
``make handoff`` (``THREADS=4``) on a copy of the build that ``make signoff``
had passed at ``9badadb``, with make told (``-o``) to take both levels'
final checkpoints, the tile's views and both GDS files as they were. Only
the top's views, the read-back and the manifest ran. The top's views took 3
to 5 s a corner, and each read-back 4 to 7 s. These layouts predate the
hold ECO stage, so the views are written again from the next build, which
make does by itself because they depend on the final database.

Views
-----

The timing views are written one corner a session, each from
``constraints/rxpt_top_model.sdc`` and with the tiles' Liberty of that
corner alone, as the session logs show:

::

    read /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz
    read .../rxpt_tile/rxpt_tile_ff.lib

The abstract came with its supply pins. The grid generator had already
made VDD, VDD_RX and VSS pins of the M9 straps, and the abstract writer
keeps them, so no script had to add them. The kit's extraction rules hold a
single process model, so the one SPEF serves every corner.

============================  ============  ========================================
File                          Bytes         Read back by
============================  ============  ========================================
``rxpt_top.lef``              731,352       layout tool, against the layout and the
                                            bump map
``rxpt_top_ss.lib``           11,750,970    OpenSTA, linked in a wrapper
``rxpt_top_tt.lib``           11,986,976    OpenSTA, linked in a wrapper
``rxpt_top_ff.lib``           11,708,836    OpenSTA, linked in a wrapper
``rxpt_top_model.sdc``        3,714         OpenSTA, on each wrapper
``rxpt_top.v``                2,760,482     not read back here
``rxpt_top_pg.v``             3,517,709     not read back here
``rxpt_top.spef``             31,059,132    not read back here
``rxpt_top.gds``              102,953,500   not read back here
============================  ============  ========================================

The netlists, SPEF, GDS, UPF and the func, tiles_off and shift constraints
were already handed over and are only copied. ``MANIFEST.tsv`` lists all 24
files of both levels with their bytes, the commit and their SHA-256. Three
runs of the top's views gave the same bytes.

Abstract
--------

The read-back holds the abstract to the routed layout:

::

    PASS outline: class BLOCK, 1071.360 x 97.470 um; layout die 1071.360 x 97.470 um
    PASS signal_pins: 4554 pins for 4554 ports, 0 missing, 0 extra
    PASS pin_shapes: 0 on another layer or direction, 0 off the edges; north M3 768, north M5 512,
         north M7 145, south M3 2000, south M5 1120, south M7 9
    PASS supply_VDD: POWER, 111 M9 shapes for 111 M9 straps in the layout
    PASS supply_VDD_RX: POWER, 112 M9 shapes for 112 M9 straps in the layout
    PASS supply_VSS: GROUND, 111 M9 shapes for 111 M9 straps in the layout
    PASS bump_pads: 44 sites, 0 without a strap of their rail
    PASS obstructions: on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 SLVTN SLVTP, 0 routing layers open
    shapes reach at most 0.023 um past the outline

Besides the M9 straps, each supply pin has short shapes on M1, M2, M6 and
M8 where the grid meets the die edges, as in the layout's own pins.

Timing views
------------

The read-back links each view as a black box in a wrapper with the same
ports, reads the model constraints on it and takes the worst path of each
port group. The port budgets count from the mean clock arrival at the
block's registers, so the outside is moved to that arrival. The model
gives the earliest and latest arrival behind each clock pin, and we take
the midpoint as the mean. Neither the model nor this check has margins,
so the chip's uncertainty and OCV still come off these slacks.

======================================  ==============  ==============  ==============
Figure (ps)                             SS              TT              FF
======================================  ==============  ==============  ==============
rx_clk arrival behind the pin           399.7 to 441.4  306.7 to 339.1  253.8 to 280.3
fe_data/fe_edge setup constraint        -190.3          -161.8          -147.8
fe_data/fe_edge hold constraint         328.1           253.7           217.1
ad_data latest clock to output          629.1           466.5           374.7
ad_data earliest clock to output        494.5           376.6           306.9
Front-end input budget, setup / hold    202.7 / 92.5    271.8 / 69.2    313.7 / 50.0
Front-end output budget, setup / hold   119.9 / 142.2   206.1 / 98.8    251.3 / 74.3
Adapter output budget, setup / hold     157.7 / 74.0    222.8 / 53.7    258.7 / 39.9
Regulator output budget, setup / hold   145.1 / 156.1   200.6 / 110.9   231.9 / 84.8
Management input budget, setup / hold   854.5 / 55.0    974.7 / 35.8    1040.1 / 26.6
Management output budget, setup / hold  890.2 / 99.7    998.5 / 69.5    1058.3 / 51.6
======================================  ==============  ==============  ==============

As a sanity check at SS, an ad_data word leaves 629.1 - 420.5 = 208.6 ps
after the mean arrival, where the adapter's 45% leaves it 366 ps. A
front-end word sent at the mean arrival with the front end's 233.1 ps
reaches the pin 653.6 ps after the clock edge there, and the setup
constraint of -190.3 ps lets it come as late as 856.3 ps, since the tiles'
input registers are clocked some 400 ps behind the pin. The sign-off run of
the top measured its mean arrival at 445 ps at SS with the 5% late derate,
against our 420.5 ps midpoint without it.

Checks seen to fail
-------------------

Each read-back, the manifest and the views session were run once on a bad
input:

===================================================  ================================================
Bad input                                            Outcome
===================================================  ================================================
Abstract without VDD_RX's M9 shapes and ad_data[0]   FAIL signal_pins, supply_VDD_RX and bump_pads
                                                     (16 VDD_RX sites unfed), exit 1
Abstract 98.01 um high, fe_data[0] on M4, no M9 OBS  FAIL outline, pin_shapes, obstructions, exit 1
Abstract missing                                     error, exit 1
Liberty cut off at 5 MB                              error while reading, exit 1
Liberty without the front-end input arcs             FAIL front_end_in_setup and _hold (no timed
                                                     path), exit 1
Model constraints with a 70% front-end input budget  FAIL front_end_in_setup at -30.4 ps, exit 1
Empty folder, or a folder outside git (manifest)     error, exit 1
Corner without kit libraries (views session)         error while reading, exit 1
===================================================  ================================================

Open points
-----------

* The M9 straps ran 9 nm past the north and south die edges in the layout
  itself, so the abstract's supply pins did too, and its obstructions
  reached 23 nm past the outline. The top's core now stops a row inside
  those edges (``f29938f``), every shape of the rebuilt abstract lies
  inside the outline, and the read-back judges that (``inside``). It was
  seen failing on the abstract above (0.023 um past the outline).
* The Liberty area (53,126.7 um2) is the cell area of the top and its tiles,
  not the outline (104,425.9 um2). The footprint comes from the abstract.
* The timing views carry no power figures.
* The model leaves out exceptions that name a ``-to`` or ``-through``, here
  the crossings between rx_clk and mgmt_clk. Every port of the model is
  related to its own clock alone and the model has no combinational arcs,
  so no arc rests on them.
* All top constraints, the model's among them, source the sign-off
  installation's helper for their reference pins. An integrator without it
  must replace the ``at_mean_arrival`` lines.
* The functional constraints repeat the model's clocks and budgets rather
  than sourcing them, as the tile's do. Sourcing them would change the
  top's stage stamps and rebuild its layout, so it was left for the next
  rebuild.
* The read-back judges the functional port groups. The scan ports' nominal
  budgets and the asynchronous inputs are not judged.
* Not run: the netlists, SPEF and GDS were not read back, KLayout did not
  read the abstract, and no chip-level placement or timing with a real
  clock tree used these views. The tile's views were copied as before.
