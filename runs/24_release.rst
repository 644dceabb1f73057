Release 2.0
===========

Commit ``30e64c4``, from a clean clone with an empty build folder:
``make signoff THREADS=8 SIGNOFF_ARGS=--release``. Make rebuilt both levels
from synthesis to GDS and the hand-off views, ran the whole sign-off of the
tile and then of the top with the release bars, and then the project's own
scripts. The whole make took 119 minutes. The routed DEF, GDS, netlist and
SPEF of both levels are byte for byte those of ``e0c2b01``, on which the
first sign-off at release 2.0 and the closure runs were made (records 21
and 23).

Verdicts
--------

::

    SIGNOFF PASS rxpt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

==================================  ==============  ===============  ===================
Figure                              Tile            Top              Release 1.0
==================================  ==============  ===============  ===================
Setup at SS, func                   +32.5 ps        +45.0 ps         +36.1 / +35.5 ps
Hold at FF                          +13.6 ps        +17.4 ps         +13.8 / +18.0 ps
Power at the retraining window, TT  24.1 mW         207.6 mW         28.8 / 245.7 mW
Static IR drop at that power        0.345%          1.344%           0.34 / 1.35%
Die area                            8,160 um2       92,276 um2       9,441 / 104,425
Cells at the end (no fill, taps)    41,167          25,402           44,383 / 25,212
Synthesized cells                   35,444          8,065            38,143 / 8,209
Mutants, all and control            96.7%, 95%      96.7%, 95%       96.7/100, 93.3/95
Coverage, lines and branches        100%, 98.4%     99.6%, 98.6%     100/98.6, 99.6/98.7
Bench run time                      54 s            56 s             42 s (one run)
DRC (sampled windows)               0 in 36 of 96   0 in 202 of      0 in 36 of 104,
                                                    1,010            216 of 1,080
==================================  ==============  ===============  ===================

The block holds 354,738 cells at the end (8 x 41,167 and 25,402), 351,272
without the spare cells, against release 1.0's 380,276 and the
specification's about 330,000.

Own scripts
-----------

All passed:

* Flat timing through the hierarchy: setup at SS func +23.9 ps, tiles_off
  +23.9 ps, shift +520.8 ps; hold at FF +9.4 ps in every mode (release 1.0:
  +19.4, +28.9, +514.5 and +7.4 ps).
* Clock tree over 59,444 rx_clk flops and 720 clock gates: insertion 435.3
  to 483.2 ps at SS and 272.4 to 300.0 ps at FF (limit 650), skew 47.9 and
  27.5 ps (limit 120); port to the tile clock pins 269.2 to 272.3 ps, 3.1 ps
  between tile pins.
* Netlist checks: 2,304 clamps on 2,304 tile outputs, all on VDD; SLVT 0%
  (tile), 12.9% (top), 0.9% overall; tile utilization 71.4% (limit 72%);
  40 bump sites on the grid, two VDD_RX pads over every tile.
* IR sum of both levels at 1.25 times: VDD_RX 1.94%, VSS 1.52%, VDD 1.68%
  (limit 3%).
* Scan shift and capture: tile 4 chains (7,179 flops), top 35 chains
  (59,578 flops), 8 captures each.
* Equivalence of each routed netlist with its RTL.
* Four-state power cycle on the RTL (seed 1) and on the routed netlists of
  both levels, seeds 1 and 2 side by side. Each run on the routed netlists
  checked 23,400 top signals over 7,034 cycles, 436 of them with the rail
  down, and found no unknown; 5,848 words on all 80 lanes came through with
  no word in error, 4,340 of them after the power cycle; every spare flop
  read 0 after its first edge. Seed 1 took 987 s and seed 2 3,421 s. The
  seed sets every lane's skew; the power sequence's cycles are set by the
  protocol and came out the same on both (``ad_valid`` 422 cycles after the
  write of ``CONTROL.power_on``).
* The top's abstract and timing views read back; the front-end view's
  balance (437.3, 334.2 and 275.1 ps) and its timing at every corner; the
  spare-cell views (406 tile and 182 top spares, every check passed).
* ``make check-cases``: 24 of 24 faulty inputs caught, each with its own
  message, among them the new ``spare_untied``.

Sign-off's drc check judges a sample of windows a draw. Beside the draw of
the release run, the drc check alone (``signoff run signoff/NAME.toml
--only drc --seed N``) ran on five more draws at the tile (seeds 2 to 6)
and four at the top (seeds 2 to 5), on the same layouts. No draw found a
marker:

=====  ==================  ======  ==============================
Level  Windows a draw      Draws   Markers judged
=====  ==================  ======  ==============================
Tile   36 of 96            6       0 in each
Top    202 of 1,010        5       0 in each
=====  ==================  ======  ==============================

How far the draws overlap was not counted. Were each draw independent,
about 94% of the tile's windows and 67% of the top's would have been
checked at least once.

A CI dry run of the same commit (``.ci/run`` on a clean clone with an empty
home folder) passed in 31 minutes.

Against release 1.0
-------------------

The function, the ports but the scan ports, and the register map are
unchanged. The tile is 14% smaller and the top 12%, the power at the
retraining window is 15% lower, and the setup slack at the top rose by
9.5 ps while the tile's fell by 3.6 ps. Spare cells, the spare-cell views
and a third top scan chain are new.

Open
----

Every open item stands in ``tb/pending`` with its figure: 80 lanes against
the specification's 128, two mutant survivors at each level, the top's
hold under its route stage's margin, drc on sampled windows, joint inputs
not counted by sign-off's timer, no ATPG, the bench's run time, the tile
state in the gate-level power cycle, and the top's M7 pin columns, which
stand 0.272 um off the straps.
