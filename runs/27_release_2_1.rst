Release 2.1
===========

Commit ``80bf0de``, from a clean clone with an empty build folder:
``make signoff THREADS=8 SIGNOFF_ARGS=--release``. Make rebuilt both levels
of release 2.0 from synthesis to GDS and checked their DEF, GDS and netlist
against the 2.0 release's sums, ran the ECO stage of the tile and then of
the top, made the views, spare-cell views, mask reports and hand-off of
2.1, ran the inject's unit bench and the mutant proof, then the whole
sign-off of both ECO configurations with the release bars, and then every
own script on the ECO'd levels. The whole make took 79 minutes.

The record rows of the ECO configurations come from a whole run of each
with ``--record`` before the release (commits ``752877c`` and ``80bf0de``):
the tile's gave SIGNOFF PASS with 28 checks passed, and the top's, run
beside it, passed every check but ``levels``, which found no tile report
yet, and counted the tiles at no power. Its power figure was written again
from a power run of its own (207.62 mW), and the release run compared both
levels' figures with those rows.

Verdicts
--------

::

    eco-base-check: build/rxpt_tile/final.def equals release 2.0   (and five more files)
    SIGNOFF PASS rxpt_tile-eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxpt_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

Sign-off's frozen check compared each ECO'd DEF with the routed 2.0 DEF of
its level: ports, pins, outline, base layers and clock tree unchanged, and
no change on the frozen layers (tile M1, M5, M6, V4, V5; top M1, M5 to M9,
V4 to V8) but the V1 vias of the patch list's nets on M1, which
``frozen.except`` names (53 at the tile, 5 at the top). Goals: 0 cells
added, removed, resized or moved; ``nets_rerouted`` 56 at the tile and 6
at the top, equal to the patch lists.

==================================  ===============  ===============  ======================
Figure                              Tile             Top              Release 2.0
==================================  ===============  ===============  ======================
Setup at SS, func                   +32.5 ps         +45.0 ps         +32.5 / +45.0 ps
Setup at SS, tiles_off and shift    shift +1,931 ps  +45.0, +522.8    +1,931 / +45.0, +522.8
Hold at FF                          +13.6 ps         +17.4 ps         +13.6 / +17.4 ps
Power at the retraining window, TT  24.1 mW          207.6 mW         24.1 / 207.6 mW
Static IR drop at that power        0.345%           1.344%           0.345 / 1.344%
Die area                            8,160 um2        92,276 um2       8,160 / 92,276
Cells at the end (no fill, taps)    41,167           25,402           41,167 / 25,402
Synthesized cells (patched RTL)     35,410           8,041            35,444 / 8,065
Mutants, all and control            100%, 100%       93.3%, 100%      96.7/95, 96.7/95
Coverage, lines and branches        100%, 98.4%      99.6%, 98.6%     100/98.4, 99.6/98.6
Bench run time                      53 s             52 s             54 / 56 s
DRC (sampled windows)               0 in 36 of 96    0 in 202 of      0 / 0
                                                     1,010
==================================  ===============  ===============  ======================

The slack figures equal release 2.0's because the worst paths do not pass
through the patch; through the changed nets the tile keeps +55.5 ps of
setup and +44.0 ps of hold at the flow's corners, and the top +101.4 and
+52.7 ps (record "The ECO stage of release 2.1"). The synthesized cells
are those of the patched RTL, for sign-off's equivalence; the layouts keep
2.0's cells. The tile's mutants rose to 100%: its two survivors of 2.0
(the BIT_ERRORS clock gate held open) are caught by the inject written with
``check_en`` falling. At the top one of 2.0's survivors (a lane's load
range at -1) is caught by the delay load of -1, and the other (tile 6's
answer flop held at 1 in reset) is proved equal to the design at the ports
by ``make eco-proofs``; a new survivor drawn from the patched RTL (a lane's
``new_words`` loading 1 in reset) has neither a test nor a proof.

Own scripts
-----------

All passed:

* Base check: the rebuilt DEF, GDS and netlist of both levels equal the
  2.0 release's sums.
* Flat timing through the hierarchy on the ECO'd netlists: setup at SS func
  +23.9 ps, tiles_off +23.9 ps, shift +520.8 ps, as at 2.0; hold at FF
  +8.7 ps in every mode against 2.0's +9.4 ps. The worst hold endpoint is
  the same (``u_tile_3/g_lane[6].u_lane.fe_edge_word[5]``), its data
  arriving 0.7 ps earlier. The ECO changed the coupling of nets next to
  the new wires (81 nets' capacitance in the tile's SPEF); which of them
  this path crosses was not traced.
* Clock tree over 59,444 rx_clk flops and 720 clock gates: insertion 435.3
  to 483.2 ps at SS and 272.4 to 300.0 ps at FF (limit 650), skew 47.9 and
  27.5 ps (limit 120), as at 2.0.
* Netlist checks: 2,304 clamps on 2,304 tile outputs, all on VDD; SLVT 0%
  (tile), 12.9% (top), 0.9% overall; tile utilization 71.4% (limit 72%);
  40 bump sites on the grid, two VDD_RX pads over every tile.
* IR sum of both levels at 1.25 times: VDD_RX 1.94%, VSS 1.52%, VDD 1.68%
  (limit 3%), from the top's VDD_RX 1.21%, VSS 0.87%, VDD 1.34% and the
  tile's VDD_RX 0.34%, VSS 0.35%.
* Scan shift and capture through the ECO'd netlists: tile 4 chains, top 35
  chains (59,578 flops), 8 captures each, no error.
* Equivalence of each ECO'd netlist with the patched RTL (the project's
  script), besides sign-off's equiv and rtl.
* The inject's unit bench (a carry up, two new words, saturated counters,
  ``check_en`` falling) and the mutant proof with its bad task failing.
* Four-state power cycle on the patched RTL and on the ECO'd netlists of
  both levels, seeds 1 and 2 side by side. Each run on the ECO'd netlists
  checked 23,402 top signals over 7,034 cycles, 436 of them with the rail
  down, and found no unknown; 5,848 words on all 80 lanes came through with
  no word in error, 4,340 of them after the power cycle; every spare flop
  (none is taken) read 0 after its first edge. Seed 1 took 862 s and seed
  2 810 s.
* The top's abstract and timing views of 2.1 read back; the front-end
  view's balance and its timing at every corner; the 2.1 spare-cell views
  (21 tile and 2 top spares taken, the others as at 2.0).
* ``make check-cases`` on the ECO'd levels: 26 of 26 faulty inputs caught,
  each with its own message, among them the new ``eco_base_changed`` and
  ``eco_goal_count``.

Beside the release run, the drc check alone ran on five more draws of the
ECO'd tile (``signoff run signoff/rxpt_tile-eco.toml --only drc --seed N``,
seeds 2 to 6, 36 of 96 windows each), on the release run's layout: no
marker judged in any. The top had the release run's draw only. The patch's own nets were checked by the
router's rule check on the spliced layout, with no marker (record "The ECO
stage of release 2.1"); whether sign-off's sampled windows hold them was
not counted.

A CI dry run of the same commit (``.ci/run`` on a clean clone with an empty
home folder, eight threads) passed in 20 minutes.

Against release 2.0
-------------------

The ports, pins, outline, cells, fill and base layers are those of release
2.0; M2, V1, V2, M3, V3 and M4 change at both levels. Two register fields
are new (``CTRL.inject`` and ``STATUS[31:28]``), and the plan's
``TILES[23:16]`` is left out (record "ECO feasibility for release 2.1").
Every sign-off figure of 2.0 holds; the flat hold at FF is 0.7 ps lower.

Open
----

Every open item stands in ``tb/pending`` with its figure: ``TILES[23:16]``
left out, 80 lanes against the specification's 128, the top's new
reset-time mutant survivor, the two inject cases that only the unit bench
reaches and the failing extra seed of the checker run, the top's hold under
its route stage's margin, drc on sampled windows, joint inputs not counted
by sign-off's timer, no ATPG, the bench's run time, the tile state in the
gate-level power cycle, and the top's M7 pin columns.
