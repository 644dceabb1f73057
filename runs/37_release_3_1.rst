Release 3.1
===========

Release 3.1 is release 3.0 with its top laid out again from the same
netlist, RTL, tile, outline, pins and budgets, with the added cells cut at
their causes (record "The top's added cells at release 3.0"). Release
commit ``e36b780``.

Changes and what each removed
-----------------------------

Each change was judged on the layouts before the next; the top's flow runs
in under three minutes at eight threads, so each trial went to the routed
and extracted top and sign-off's ``slack`` and ``electrical`` checks
(``--only``, a folder each). Cells are the top's without fill, taps and
decaps; slacks are sign-off's at FF (hold) and SS (setup).

==============================================  ======  ======  ======  ======  =========
Build                                           Cells   ECO     Setup   Hold    Flat hold
                                                        hold    SS      FF      FF
==============================================  ======  ======  ======  ======  =========
3.0 (``d0f9543``)                               42,811  7,516   +32.7   +21.2   +8.9
Cures off; hold once, on the extracted wires,   26,341  4,770   +67.4   +10.9   not run
20 ps at tile pins and 10 ps elsewhere
``scan_mode``'s nets repaired for slew          26,346  4,771   +41.8   +10.2   not run
Hold repair only at ends that miss the margin   22,325  750     +48.6   +4.8    not run
Routing margin 15 ps                            23,069  1,494   +65.6   +12.1   +4.9
FE code ports 35 ps                             23,078  1,503   +65.6   +12.1   not run
Constraints read after the parasitics (ECO,     22,137  562     +48.6   +12.1   -0.4
finish)
Output ports 40 ps (released)                   23,903  2,336   +65.6   +12.1   +6.0
==============================================  ======  ======  ======  ======  =========

ECO hold counts the cells that the ECO's hold repair added; at 3.0 the
clock tree and route stages had added 8,121 before it, and in the 3.1
builds the route stage's setup repair adds 18 to 22. The electrical check
failed on the first build only (one pin, below).

* **Cures against switching neighbours off.** The layout tool buffers and
  sharpens nets into and over hardened blocks against switching
  neighbours, which no limit of sign-off's asks for: at 3.0 these were
  6,351 buffers and 5,358 resizes at the route stage. Turned off from
  placement on (``tools/noise_cures.tcl``), the route stage's
  ``repair_design`` added 21 buffers for 4 slew violations. The slew
  class went from 6,242 cells and 9.21 mW to 306 and 0.11 mW; the port buffers,
  which now drive the long nets into the tiles themselves, from 3.26 to
  9.90 mW, so the two together lost 2.46 mW and 5,609 cells.
* **Hold repaired once.** No hold repair at the clock tree or on global
  routes; one in the top's ECO stage on the extracted wires
  (``flow/top/eco.tcl``). 15,637 hold cells and 2.44 mW at 3.0, 2,358
  and 1.01 mW at 3.1.
* **``scan_mode``'s nets.** With the cures off, a net behind ``scan_mode``,
  which the case analysis holds at 0, had no slew in the flow and 321.5
  ps (limit 320 ps) in sign-off. The route stage repairs slews with that
  case analysis lifted; 5 cells.
* **Delay cells.** On the routed top of the third build, hold repair with
  each set of cells put one cell at each of 4,791 places; with all four of
  the kit's HB cells it took HB1xp67 4,374, HB2xp67 252, HB3xp67 142,
  HB4xp67 3 and BUFx4 20, for 738 fJ a transition of all of them at FF
  (``make delay-cells``), against 793 fJ with HB1xp67 and HB4xp67 alone,
  1,030 with HB2xp67 and HB4xp67, and 1,664 with HB4xp67 alone (which
  took BUFx2 for the short ones). All four stay.
* **Ends that miss.** The layout tool's hold repair also pads ends that
  meet the margin narrowly; kept to ends that miss
  (``tools/hold_margins.tcl``), it took 750 cells where it had taken
  4,771.
* **Routing margin.** Sign-off's extraction read the top's hold up to 13.4
  ps worse than the flow's (per endpoint, both extractions of one layout;
  median 0.5 to 2.4 ps by class): sign-off hold +4.8 ps at 10 ps, so the
  margin is 15 ps.
* **FE codes.** The FE's chip check holds the code inputs to its balance
  with no clock path in common with the block's registers, and read
  ``fe_ilo_code[5]`` at -1.6 ps where sign-off's port budget read +14.0.
* **Constraints after the parasitics.** The ECO and finish stages read
  the constraints before the extraction, so the register that the port
  budgets count from was found on unrouted wires, about 30 ps later than
  sign-off's for the adapter ports, and padded them for it.
* **Output ports.** Flat timing counts the output ports' budgets from a
  register among all 93,560, a tile's, whose clock shares only the H-tree's
  root with the top's registers, and read them up to 35.2 ps worse than the
  flow (flat hold at FF -0.4 ps at ``scan_out[57]``). Output ports take 40
  ps, which also covers the FE codes.

Hold by class at 3.1
--------------------

``make hold-trace`` on the 3.1 layout with the release run's extraction
(the layout tool's timer, FF), with the hold cells counted by the class of
the worst path through each, against 3.0's (record 36):

==================  =========  =========  ==========  ==========
Class               Worst ps   Mean ps    Cells 3.0   Cells 3.1
==================  =========  =========  ==========  ==========
Adapter ports       26.3       49.8       6,771       2,070
Output stage D      21.8       39.0       4,288       0
FE inputs to tiles  14.8       38.3       1,366       61
FE code ports       37.2       87.3       4           7
Other ports         45.1       106.3      10          2
Scan inputs (SI)    12.5       20.0       2,773       165
Other top paths     12.1       84.5       377         51
==================  =========  =========  ==========  ==========

The adapter ports keep most of the hold cells, for the 40 ps that flat
timing's reading of the output ports asks for; the D pins need none. Sign-
off's own reading at FF: hold +12.4 ps in func (``fe_data[1418]`` into
``u_tile_5``), +12.1 ps in shift (``scan_en`` to an SE pin), output ports
+48.5 ps. Flat timing: hold +6.0 ps at FF in every mode.

Cells and power by class
------------------------

Sign-off's power table of each layout at TT in the retraining window
(``flow/checks/top_cells.py``; 3.0 from a power run of the 3.0 layout on
the locked bench, 3.1 from the release run):

=====================================  ======  =======  ======  =======
Class                                  3.0              3.1
-------------------------------------  ---------------  ---------------
                                       Cells   mW       Cells   mW
=====================================  ======  =======  ======  =======
Hold repair                            15,637  2.44     2,358   1.01
Repair: slew and cures (load_slew)     6,242   9.21     306     0.11
Repair: long wires                     83      0.01     0       0
Repair: setup (rebuffer)               2,566   0.41     2,733   0.24
Port buffers                           6,862   3.26     7,189   9.90
Clock tree and H-tree                  240     3.45     246     3.42
Clamps                                 3,432   0.66     3,432   0.79
Registers                              2,908   6.84     2,908   6.88
Logic                                  4,604   0.41     4,508   0.47
Spare cells                            237     0.03     223     0.03
Top without tiles                      42,811  26.72    23,903  22.84
=====================================  ======  =======  ======  =======

The top's own power fell by 3.9 mW (14.5%) and its cells by 18,908
(44%); the block's power is 337.9 mW against 342.3 mW on the same bench
at 3.0. Against the traced targets (record 36): hold 2,358 against at
most about 4,060, slew and cures 306 against about 300, port buffers
7,189 against 7,235, and the top 23,903 against about 25,600 at most and
the statement of work's 30,000.

Release run
-----------

From a clean clone of ``e36b780`` beside the project, with an empty build
folder, ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran in 88.1
minutes and ended with ``signoff: every step passed``. Its verdicts::

    SIGNOFF PASS rxpt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check-cases: 26 of 26 cases failed as expected
    power_cycle: PASS (seed 1, 2887 s) ... (seed 4, 3022 s)

A first start of the release command, at ``bdb57c3``, failed sign-off's
``record`` check alone at the top (cell area, excepted endpoints and setup
slack against 3.0's recorded figures), so the own checks did not run; the
figures were recorded from a whole run of the 3.1 top (``--record``,
``e36b780``) and the release command was run again. Its layouts were the
same: the tile's DEF ``db9c57a5...`` (3.0's), the top's ``0cf705cb...``.

=======================================  =======================  =======================
Figure                                   3.0 (``d0f9543``)        3.1 (``e36b780``)
=======================================  =======================  =======================
Top cells (no fill, taps or decaps)      42,811                   23,903
Block cells, without spares              567,715, 562,062         548,807, 543,168
Top power at TT, retraining window       26.7 mW                  22.8 mW
Block power                              341.7 mW                 337.9 mW
Setup at SS, tile / top                  +42.1 / +32.7 ps         +42.1 / +65.6 ps
Hold at FF, tile / top                   +13.8 / +21.2 ps         +13.8 / +12.1 ps
Top hold at FF in shift (scan)           +21.2 ps                 +12.1 ps
Flat setup at SS: func, tiles_off,       +20.6, +28.5, +519.2 ps  +8.3, +33.4, +519.7 ps
shift
Flat hold at FF                          +8.9 ps                  +6.0 ps
Insertion, SS / FF                       550.5 / 347.5 ps         550.4 / 348.3 ps
Skew, SS / FF                            26.8 / 22.3 ps           42.3 / 29.5 ps
Mean rx_clk arrival, SS, TT, FF          513.4, 393.9, 325.3 ps   510.1, 391.4, 323.0 ps
IR top: VDD, VDD_RX, VSS                 1.051, 0.904, 1.592%     0.936, 0.904, 1.567%
IR added at 1.25x: VDD_RX, VSS, VDD      1.50, 2.38, 1.31%        1.50, 2.35, 1.17%
SLVT: tile, top, overall                 5.4, 17.3, 6.3%          5.4, 16.5, 5.8%
Die area, tile / top (goals 13,100 /     12,973 / 139,297 um2     12,973 / 139,297 um2
140,700)
Coverage, mutants                        the same as 3.1          tile 100 / 98.4%, 100 /
                                                                  95%; top 99.6 / 98.7%,
                                                                  93.3 / 100%
Bench run time                           106 / 111 s              103 / 103 s
=======================================  =======================  =======================

The own scripts of the run: flat timing and the clock tree at SS and FF,
the netlist check (3,432 clamps on VDD, SLVT, utilization 70.4% and 8.5%,
bump rails 3, 2 and 1 over every tile), the IR sum, scan shift and
capture of both levels (top 59 chains, 93,693 flops), equivalence of both
levels, the four-state power cycle on the RTL and on the routed netlists
of seeds 1 to 4 (0 unknowns over 20,743 top signals, 0 errored words, 0
step-down bits, every spare flop at 0), the FE view's balance against the
run's mean arrival, FE integration at SS, TT and FF (codes hold at FF
+3.9 ps at the chip, +59.2 ps at the block), the inject's unit bench, the
proofs and the check cases. ``make handoff`` wrote 34 views and the
manifest, and read the top's abstract and its three timing views back.

The skew over the top's own registers rose from 21.4 to 42.3 ps at SS:
the local trees were built again on the new placement. It stays within
the 120 ps limit and sign-off's port skew (22.8 ps against 33.3 ps at
SS), and was not traced further.

DRC on the 3.1 top: the release run's whole drc and draws with seeds 2 to
10 on the same layout (``signoff run --only drc --seed N``, each in a
folder of its own) judged 992 of the 1,464 windows (67.8%;
``flow/checks/drc_windows.py``), all with 0 violations, under the aim of
80%. The tile's 131 of 150 from 3.0's draws stand, its layout unchanged.

CI
--

``.ci/run`` on a clean clone of ``e36b780`` with an empty home folder, now
``make -j2 ci THREADS=8`` (two targets side by side at eight threads each,
none dropped; the serial run took 32.2 minutes at 3.0), passed in 19.1
minutes against the 30-minute aim. The release run's last 12 minutes (the
check cases and the end of the power cycle) ran beside it.

Not run
-------

* The seed regression was not run again; the RTL and the bench are 3.0's
  (record 33).
* 472 of the top's windows were never judged by the drc.
* The intermediate builds of the table above were judged by sign-off's
  ``slack`` and ``electrical`` checks and, where the table gives it, flat
  timing; none had a whole sign-off run.
* The power of each change comes from the power tables of 3.0 and 3.1 by
  class, not from a power run of each intermediate build.
* The skew rise at SS and the thinner flat setup in func (+8.3 ps) were
  not traced.
