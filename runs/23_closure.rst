Closure at release 2.0
======================

With the locked limits copied again, both levels were signed off with the
release bars on the layouts of the frozen RTL, the tile first:
``signoff run signoff/NAME.toml -j 8 --release``. The layouts are those of
``e0c2b01``, which ``make tile top THREADS=8`` rebuilt unchanged at
``d64a8fc``.

Limits
------

The locked outline goals are now release 2.0's outlines with a little room:
the tile at most 8,240 um2 and the top at most 93,200 um2, against 8,160
and 92,276 um2 drawn. ``signoff lock`` passes, and both levels' goals check
passes against them.

Verdicts
--------

::

    SIGNOFF PASS rxpt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing failed, so no fix was needed. The figures are those of the first
sign-off at release 2.0 (record "First layouts and sign-off at release
2.0"), and the record check passed against them at both levels:

==============================  ===============  ================
Figure                          Tile             Top
==============================  ===============  ================
Setup at SS                     +32.5 ps         +45.0 ps
Hold at FF                      +13.6 ps         +17.4 ps
Power at the retraining window  24.1 mW          207.6 mW
Die area                        8,159.9 um2      92,276 um2
Mutants, all and control        96.7%, 95%       96.7%, 95%
DRC windows checked             36 of 96         202 of 1,010
Bench run time                  59 s             55 s
Whole run                       19.5 minutes     28.4 minutes
==============================  ===============  ================

Open items
----------

Every open item of the first sign-off at release 2.0 was taken up again.
None is a failing sign-off check, so each stands in ``tb/pending`` under a
key of the project's own, with its figure and reason:

* ``lane_count``: 80 lanes against the specification's 128.
* ``tile_mutant_survivors`` and ``top_mutant_survivors``: two survivors at
  each level. The tile's hold the BIT_ERRORS clock gate open, and the
  top's are the two of release 1.0 that change no port value (record
  "Mutants"). The bench is locked for this release, so each row says that
  the next job that may change the bench looks for a test.
* ``top_hold_under_route_margin``: the route stage repairs hold on
  global-route parasitics to 20 ps, to cover what detailed routing and
  extraction take and the tile inputs read flat. The plan's last figure is
  the ECO stage's 12 ps on the extracted wires (record "Hold at FF and the
  ECO stage"), which the top meets with no end under it. Sign-off's +17.4
  ps and flat timing's +9.4 ps therefore miss only the route stage's
  margin, not the plan.
* ``drc_sampled``, ``joint_inputs``, ``no_atpg`` and ``bench_run_time``, as
  at release 1.0, each with its figure at release 2.0.
* ``power_cycle_tile_state``: the four-state run on the routed netlists
  loses the tiles' state through their flops and clock gates.

The four-state run on the routed netlists now runs on seeds 1 and 2 side
by side in ``make signoff``, so the release rests on both (record
"Release 2.0"). The scan shift and power-cycle scripts now share one
netlist reader in place of two copies; the files they generate on the
routed netlists came out byte for byte the same before and after, and both
scan shifts passed.

Spare-cell views
----------------

``make handoff`` now writes each level's spare cells from its routed
database (``flow/common/spare_view.tcl``): instance, kind, cell, place,
bin and the net on every pin. On the way it checks the spares against
placement's list, their places, their tie nets and dont_touch:

::

    PASS spare_count: 406 spares in the layout, 406 placed; 0 missing, 0 of another cell, 0 not placed by the flow
    PASS spare_inputs: 0 spare inputs not on a spare tie net or unconnected

The top lists 182. One tile spare flop was placed as SDFHx4 and sized to
SDFHx1 by the later repairs, which the view allows for flops. The case
``spare_untied`` moves one NAND2 input off its tie net and is caught
(``FAIL spare_inputs: 1 spare inputs``).
