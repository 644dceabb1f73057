First layouts and sign-off at release 3.0
=========================================

Both levels were built at 16 lanes a tile from the RTL of ``1d3f87b`` with
``make tile tile-views top top-views THREADS=8`` and signed off whole, the
tile first, each with ``signoff run signoff/NAME.toml -j 8 --record``,
since the figures of the record check moved with the lane count. The
layouts are byte for byte those of ``14c17d3`` (the same DEF and netlists
at 2, 4 and 8 threads), and the later commits up to the runs change the
bench, its proofs and documents only. The tile ran on ``6305ecc`` and the
top on ``dc0be45``, which hold the same RTL, bench and flow.

Verdicts
--------

::

    SIGNOFF PASS rxpt_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rxpt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check reads N/A because both runs wrote the figures of
``runs/signoff.csv``; later runs compare with them. An earlier whole run of
the tile on ``14c17d3`` (the bench before the tests for the first mutant
survivors) passed every check but record.

==================================  =================  =================  ==================
Figure                              Tile               Top                Release 2.1
==================================  =================  =================  ==================
Setup at SS, func                   +42.1 ps           +32.7 ps          +32.5 / +45.0 ps
Setup at SS, tiles_off / shift      (none) / +1.91 ns  +34.2 / +521.4 ps    top +45.0 / +522.8
Hold at FF                          +13.8 ps           +21.2 ps           +13.6 / +17.4 ps
Power at the retraining window, TT  39.5 mW            342.4 mW          24.1 / 207.6 mW
Static IR drop at that power        0.311%             1.595% (VSS)             0.345 / 1.344%
Synthesized cells                   56,629             10,865          35,444 / 8,065
Cells at the end (no fill, taps)    65,613             42,811          41,167 / 25,402
Die area                            12,973 um2         139,297 um2           8,160 / 92,276 um2
Coverage, lines and branches        100%, 98.4%        99.6%, 98.7%          100/98.4, 99.6/98.6
Mutants, all and control            100%, 95%          93.3%, 100%        100/100, 93.3/100
Bench run time (all runs)           121 s              127 s          58 / 59 s
DRC (sampled windows)               0 in 36 of 150     0 in 293 of 1,464
==================================  =================  =================  ==================

The top's power counts each tile at its own run's 39.5 mW (315.6 mW for
the eight), and the top's own cells draw 26.8 mW. The block holds 463,829
synthesized cells at all levels and 567,715 at the end (8 x 65,613 and
42,811; 562,062 without the 677 spare cells of each tile and the top's
237), against the plan's about 559,000 with this lane.

Own scripts
-----------

On the layouts of ``14c17d3`` with ``make checks scan-shift-tile
scan-shift-top equivalence-tile equivalence-top power-cycle
power-cycle-layout`` and, after both whole runs, ``make checks-ir fe-view
fe-view-balance fe-integration check-cases``:

* Flat timing through the hierarchy: setup at SS func +20.6 ps, tiles_off
  +28.5 ps, shift +519.2 ps; hold +8.9 ps at FF in every mode.
* Clock tree over all 93,560 rx_clk flops and 1,152 clock gates: insertion
  550.5 ps at SS and 347.5 ps at FF (limit 650), skew 26.8 and 22.3 ps
  over the registers (limit 120).
* IR drop at the retraining window: tile 0.311% (VDD_RX and VSS at its M6
  pins), top VDD 1.052%, VDD_RX 0.905%, VSS 1.595%. Added at 1.25 times (``make checks-ir``):
  VDD_RX 1.50%, VSS 2.38%, VDD 1.32% against 3%.
* Clamps 3,432 of 3,432 on VDD; SLVT tile 5.4%, top 17.3%, overall 6.3%
  (limit 32%); tile utilization 70.4% routed (limit 72%), 68.3% placed;
  bump map 48 sites, VDD_RX 3, VSS 2 and VDD 1 whole pads over every tile.
* Scan shift and capture: tile 7 chains of 1,580 to 1,695 flops (11,346,
  144 clock-gate latches off the chains); top 59 chains, 2,926 flops of
  its own in three (1,463, 1,329 and 134); 8 captures, no error.
* Equivalence of each routed netlist with its RTL: EQUIVALENT at both
  levels.
* Four-state power cycle on the RTL (seed 1): PASS, 0 unknowns, 0 errored
  words on all 128 lanes. On the routed netlists: seed 2 PASS (0 unknowns
  over 39,635 top signals, 0 errored words, every spare flop at 0 after its
  first edge); seed 1 FAIL with one payload word in error after the power
  cycle (lane 118 at rx cycle 5,725, ``c61b`` against the stream's
  ``861b``, one bit) and 0 unknowns. Each seed took 75 minutes, and the
  cause was not traced.
* Front-end view: black box and case inputs at 128 lanes; balance renewed
  to 513.4, 393.9 and 325.3 ps from the top's mean arrival; the view check,
  its four cases, the balance against sign-off and the FE paths as a chip
  pass (samples setup +98.0 ps, hold +118.1 ps; codes setup +77.1 ps, hold
  +87.0 ps).
* Check cases: 26 of 26 fail as they should on their faulty inputs,
  ``bump_two_supply_pads`` among them (a tile with two VDD_RX pads).
* Unit bench of the inject and the proofs (``make inject-bench proofs``):
  PASS; both proofs pass and their bad tasks fail.

RTL freeze and outlines
-----------------------

The RTL of release 3.0 is frozen at ``1d3f87b``; no later commit changes
``rtl/``. The outlines that 68% utilization and the row give, for the
locked limits:

* Tile: core 141.26 x 88.29 um (327 rows, 1.600:1) from the scan netlist's
  7,940.2 um2 times 1.055 for taps and repair, plus 77.3 um2 of spare
  cells, at 68%; die 143.42 x 90.45 um with its 1.08 um margin, 12,973 um2
  (record "Tile floorplan at release 3.0").
* Top: 8 x 143.42 um of tiles at a step of 150.048 um (three bump pitches
  on the M3 and M5 tracks), channels of 6.62 um and 10.08 um at each end,
  by a south strip of 5.13 um, the tile's 90.45 um and a north strip of
  19.17 um; die 1,213.92 x 114.75 um, 139,297 um2 (record "Bump map and
  floorplan at release 3.0").

Continuous integration
----------------------

The flow and check targets of ``make ci`` (all but ``function``) passed on
clean clones with an empty home folder at ``THREADS=4``: the tile's, the
unit bench and the proofs on ``dc0be45`` in 5.4 minutes, and the FE view,
its cases and the top's on ``e6f8ca1`` in 4.6 minutes, after the FE black
box and its case inputs were brought to 128 lanes. The ``function`` target
runs sign-off's bench, coverage and mutant checks of both levels, which
took about 35 minutes a level inside the whole runs, so CI is expected to
take about 80 minutes against its 30-minute aim; a whole ``.ci/run`` was
not timed.

Seed regression of the frozen RTL and bench
-------------------------------------------

``make seed-regression`` (seeds 1 to 50, 550 runs shared by both levels)
on the bench and RTL of ``6305ecc``: 548 of 550 pass in the team's
simulator, and the same 548 in Verilator, which sign-off uses, with the
same two runs failing at the same cycles. Both failures were traced to the bench,
and neither was fixed in this pass:

=============  ====  ==========  =========================================================
Run            Seed  Rx cycle    Cause
=============  ====  ==========  =========================================================
window_edges   30    6,734       lane 95 drawn 127.988 UI behind lane 0; locked with their
                                 sampler swaps apart they sample 129 bits apart, so lane 0
                                 asks for a delay of 10 (the eight-word limit of the
                                 deskew range, reached just under 8 words)
checker        49    35,839      the step-under-override drift carries lane 12 to 0.918 UI
                                 before lane 0 while lane 81 stands 8 words behind, so lane
                                 12 lies 128.92 UI ahead of the latest; the bench never
                                 moves it back
=============  ====  ==========  =========================================================

The model predicted every failed attempt in both. Each fix was tried in a
scratch copy of the bench on its seed alone (seed 30 passes with every lane
kept within 127 UI; seed 49 passes once a drifted lane ending before lane 0
is moved one word later); neither was run over the other seeds, so both
stay open in ``tb/pending``.

Synthesis
---------

The tile synthesized to 56,629 cells (plan 56,400) and the top to 10,865
(plan about 13,000; record "First synthesis at release 3.0" and record
"Bump map and floorplan at release 3.0"). Synthesis' own slack estimate,
with ideal clocks and wires by fan-out before any repair, read -376 ps in
the tile and -254 ps at the top; the placed and routed levels meet the
clock, so it was not traced further.

Pictures
--------

.. image:: rxpt_tile_routed_3_0.png
   :width: 100%

.. image:: rxpt_top_signoff_3_0.png
   :width: 100%

Not checked
-----------

* Sign-off's drc check ran on 36 of the tile's 150 windows and 293 of the
  top's 1,464, its sample, one draw each.
* The bench's runs took 121 s (tile) and 127 s (top) on a loaded machine,
  over the 40 s that sign-off asks for.
* The hand-off views of 3.0 were not collected or read back in this pass
  (``make handoff``).
* The gate-level power cycle's seed-1 miss was not traced.
* The tile's port budgets rest on the 3.0 row; flat timing across the
  hierarchy passes with them, but the tile's sign-off alone did not see the
  top.
