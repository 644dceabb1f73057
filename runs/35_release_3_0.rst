Release 3.0
===========

Commit ``d0f9543``, from a clean clone with an empty build folder:
``make signoff THREADS=8 SIGNOFF_ARGS=--release``. Make built both levels
from synthesis to GDS, their views, spare-cell views and hand-off, started
the power cycle on the routed netlists of seeds 1 to 4 beside the whole
runs, ran the whole sign-off of the tile and then of the top with the
release bars and the die-area goals, and then every own script. The whole
make took 84.9 minutes (16:49 to 18:14), with the power cycle's four seeds
(2,622 to 2,725 s each at two threads) inside that time. The RTL is that
of the freeze (``1d3f87b``), and the routed DEF, GDS and netlists of both
levels are byte for byte those of ``14c17d3`` (record "First layouts and
sign-off at release 3.0"): the tile's DEF ``db9c57a5...``, the top's
``9752328a...``.

A first start of the same command, from a clone in another folder, failed
sign-off's lock check at the tile, because the comparison with the locked
limits reads them beside the project's folder; the clone was made again
beside the project and every check of that first tile run other than the
lock had passed.

Verdicts
--------

::

    SIGNOFF PASS rxpt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  goals        1 of 1 items passed   (tile: die_area_um2 12,973 at most 13,100)
    PASS  goals        4 of 4 items passed   (top: die_area_um2 139,297 at most 140,700)
    power_cycle: PASS (seed 1, 2622 s)   (routed netlists; seeds 2, 3, 4 in 2637, 2725, 2681 s)
    check-cases: 26 of 26 cases failed as expected
    signoff: every step passed

Figures
-------

==================================  ===================  ====================  ==========================
Figure                              Tile                 Top                   Release 2.1 (tile / top)
==================================  ===================  ====================  ==========================
Lanes                               16                   128                   10 / 80
Setup at SS, func                   +42.1 ps             +32.7 ps              +32.5 / +45.0 ps
Setup at SS, tiles_off and shift    shift +1,912 ps      +34.2, +521.4 ps      +1,931 / +45.0, +522.8
Hold at FF                          +13.8 ps             +21.2 ps              +13.6 / +17.4 ps
Power at the retraining window, TT  39.4 mW              341.7 mW              24.1 / 207.6 mW
Static IR drop at that power        VDD_RX 0.292%,       VDD 1.051%, VDD_RX    0.345 / 1.344%
                                    VSS 0.311%           0.904%, VSS 1.592%
Die area (goal)                     12,973 um2 (13,100)  139,297 um2           8,160 / 92,276 um2
                                                         (140,700)
Cells at the end (no fill, taps)    65,613               42,811                41,167 / 25,402
Synthesized cells                   56,629               10,865                35,410 / 8,041
Mutants, all and control            100%, 95%            93.3%, 100%           100/100, 93.3/100
Coverage, lines and branches        100%, 98.4%          99.6%, 98.7%          100/98.4, 99.6/98.6
Bench run time                      106 s                111 s                 53 / 52 s
DRC (sampled windows)               0 in 36 of 150       0 in 293 of 1,464     0 / 0
==================================  ===================  ====================  ==========================

The own scripts on the same build:

=========================================  ==================================================
Check                                      Result
=========================================  ==================================================
Flat setup at SS                           func +20.6 ps, tiles_off +28.5 ps, shift +519.2 ps
Flat hold at FF                            +8.9 ps in every mode
rx_clk insertion, all registers            550.5 ps at SS, 347.5 ps at FF (limit 650)
rx_clk skew, all registers                 26.8 ps at SS, 22.3 ps at FF (limit 120)
IR of both levels added, 1.25 times        VDD_RX 1.495%, VSS 2.378%, VDD 1.313% (limit 3%)
SLVT share                                 tile 5.4%, top 17.3%, overall 6.3% (limit 32%)
Clamps                                     3,432 of 3,432 tile outputs, all on VDD
Bumps                                      every tile VDD_RX 3, VSS 2, VDD 1
Scan shift and capture                     tile 7 chains, 11,346 flops; top 59 chains, 93,694
                                           flops; 8 captures each
Equivalence with the RTL                   both routed netlists proved equal
Four-state power cycle, RTL                seed 1 pass, 0 unknowns, 0 errored words
Four-state power cycle, routed netlists    seeds 1 to 4 pass: 0 unknowns at 39,635 top signals,
                                           0 errored words, 0 step-down bits accepted, every
                                           spare flop at 0
FE view balance and integration            513.4, 393.9 and 325.3 ps equal sign-off's mean
                                           arrival; block and chip paths pass at SS, TT, FF
Inject unit bench, proofs                  pass; five proofs pass and their bad tasks fail
Own checks on bad inputs                   26 of 26 fail as they should
Hand-off                                   34 files in the manifest; the top's abstract and its
                                           three timing views read back
=========================================  ==================================================

The block holds 567,715 cells at the end (8 x 65,613 and 42,811), 562,062
without the spare cells, against the specification's planned 559,000 with
this lane, and 463,829 synthesized. Power fell by 0.7 mW against the first
pass because the bench's new skew draws change the activity of the
retraining window; every other figure equals that of the first pass on the
same layouts.

CI dry run
----------

``.ci/run`` on a clean clone of ``d0f9543`` with an empty home folder
passed in 32.2 minutes (18:19 to 18:51), against the 30-minute aim, with a
drc draw of the top at three threads running beside it for most of that
time. The new proof of the clock gates in scan (``scan_gates``) takes
about 4 of those minutes; the CI of the previous landing took 27.7. The targets were not split to run side by side.

DRC draws
---------

Sign-off's drc judges a sample of windows in each run. On the same layouts
(same GDS as above) further draws ran with ``--seed``, each in its own
folder, and ``flow/checks/drc_windows.py`` counted the distinct windows
judged by the whole run and the draws (``make drc-draws`` runs the same):

======  ===================  ==========================  ==============
Level   Draws                Windows judged, distinct    Violations
======  ===================  ==========================  ==============
Tile    whole run, seeds     131 of 150 (87.3%)          0
        2 to 8
Top     whole run, seeds     692 of 1,464 (47.3%)        0
        2 to 5
======  ===================  ==========================  ==============

Each draw took about 6 to 9 minutes at the tile and 41 at the top. The
windows that no draw reached (19 of the tile's, 772 of the top's)
stay unchecked (``drc_sampled``).

Not run or not checked
----------------------

* The kit has no LVS deck and no antenna rules; sign-off traces metal and
  vias to the cells' pins.
* The top's timing in sign-off reads the tile's Liberty views; the flat
  runs above read both netlists with their parasitics.
* Flat hold at FF is +8.9 ps, under the top's 20 ps route margin, though it
  passes. No other placement seed was tried.
* The power cycle on the routed netlists ran seeds 1 to 4; it loses the
  tiles' state through their flops and clock gates, as at 2.0.
* The bench's runs take 106 and 111 s, over sign-off's 40 s aim.
