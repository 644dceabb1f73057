First layouts and sign-off at release 2.0
=========================================

Both levels were built from the frozen RTL of release 2.0 with ``make tile
top THREADS=8`` and signed off whole, the tile first, each with ``signoff
run signoff/NAME.toml -j 8 --record``, since the figures of the record check
had moved from release 1.0's. The project's own scripts followed. The
layouts are those of ``e0c2b01`` (later commits change no input of a
layout stage), and the figures below come from them.

Verdicts
--------

::

    SIGNOFF PASS rxpt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxpt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check reads N/A in both runs because they wrote the figures of
``runs/signoff.csv`` (commit ``cfa870f``). Later runs compare with them.

==================================  =================  =================  =================
Figure                              Tile               Top                Release 1.0
==================================  =================  =================  =================
Setup at SS, func                   +32.5 ps           +45.0 ps           +36.1 / +35.5 ps
Setup at SS, tiles_off / shift      (none) / +1.93 ns  +45.0 / +522.8     top +35.5 / n/a
Hold at FF                          +13.6 ps           +17.4 ps           +13.8 / +18.0 ps
Clock latency (own registers), SS   187 ps             437 ps             175 / 435 ps
Clock skew (own registers)          19.7 ps            46.2 ps            tile 10 ps
Power at the retraining window, TT  24.1 mW            207.6 mW           28.8 / 245.7 mW
Static IR drop at that power        0.345%             1.344%             0.34 / 1.35%
Synthesized cells                   35,444             8,065              38,143 / 8,209
Cells at the end (no fill, taps)    41,167             25,402             44,383 / 25,212
Die area                            8,160 um2          92,276 um2         9,441 / 104,425
Coverage, lines and branches        100%, 98.4%        99.6%, 98.6%       100/98.6, 99.6/98.7
Mutants, all and control            96.7%, 95%         96.7%, 95%         96.7/100, 93.3/95
DRC (sampled windows)               0 in 36 of 96      0 in 202 of 1,010
==================================  =================  =================  =================

The block holds 291,573 synthesized cells at all levels, and 354,738 cells
at the end (8 x 41,167 and 25,402), against the specification's about
330,000. Without the spare cells (406 in each tile, 182 at the top) it is
351,272.

Own scripts
-----------

``make checks scan-shift-tile scan-shift-top equivalence-tile
equivalence-top power-cycle fe-integration check-cases checks-gates
THREADS=8``, then ``make fe-view-balance`` once the front-end view took the
new clock balance:

* Flat timing through the hierarchy: setup at SS func +23.9 ps, tiles_off
  +23.9 ps, shift +520.8 ps; hold +9.4 ps at FF in every mode.
* Clock tree over all 59,444 rx_clk flops and 720 clock gates: insertion
  483.2 ps at SS and 300.0 ps at FF (limit 650), skew 47.9 and 27.5 ps
  (limit 120).
* IR drop of both levels added at 1.25 times: VDD_RX 1.936%, VSS 1.522%,
  VDD 1.680% against 3%.
* Clamps 2,304 of 2,304 on VDD; SLVT tile 0%, top 12.9%, overall 0.9%;
  tile utilization 71.4% routed (limit 72%), 68.1% placed; bump map 40
  sites, two VDD_RX pads over every tile.
* Scan shift and capture: tile 4 chains, 7,179 flops, 90 clock-gate latches
  off the chains (listed); top 35 chains, 2,146 flops of its own.
* Equivalence of each routed netlist with its RTL: EQUIVALENT at both
  levels.
* Four-state power cycle on the RTL: PASS. On the routed netlists: record
  "Power cycle on the routed netlists".
* Front-end view: balance 437.3, 334.2 and 275.1 ps, and the FE paths at
  every corner pass as the block alone and as a chip.
* Check cases: all pass after two were renewed for the new netlists (the
  scan capture case's gate and the cell count's cut netlist).

Clock gates
-----------

``make checks-gates``: the setup slack of each gate's enable and the mean
clock arrival at the gates, flat at SS in func, over the eight tiles:

================================  =====  ============  ==========
Gate                              Count  Worst slack   Mean clock
================================  =====  ============  ==========
``u_check_gate``                  80     187.5 ps      392.4 ps
``u_datapath_gate``               80     146.7 ps      384.5 ps
``u_line_gate``                   80     190.7 ps      402.0 ps
``u_sequence_gate``               80     98.8 ps       428.2 ps
``u_ctrl_gate``                   80     158.3 ps      427.3 ps
``u_seed_gate``                   80     175.8 ps      415.9 ps
``u_header_gate``                 80     177.1 ps      410.7 ps
``u_bit_errors_gate``             80     110.0 ps      427.9 ps
``u_word_errors_gate``            80     177.5 ps      428.2 ps
================================  =====  ============  ==========

The sequence gate's enable, which missed synthesis' ideal estimate by
32.5 ps, has 98.8 ps once its fan-out is buffered. The gates take the clock
about 50 ps before the flops they feed (483 ps at the latest flop), and the
tile's tree holds 19.7 ps of skew over its own flops against 10 ps at
release 1.0.

Hold buffers on the scan chains
-------------------------------

The first whole run of the tile passed every check but record, and the
netlist check then failed the routed tile at 72.5% utilization against its
72%. The tile had 43,068 cells against 44,383 at release 1.0 from 7%
fewer synthesized cells: the clock tree stage added 1,223 hold buffers
(820 at release 1.0) and the ECO 837 (817). Of the hold cells, most drove
the scan inputs of the gated banks (260 into the delay line, 206 into
HEADER, 127 into SEED, 105 into the read register, 56 into the sequence).
The chains were stitched by location alone, so they stepped between flops
behind different gates, whose clocks arrive through different branches.

The stitching now takes the flops of one clock net at a time within each
chain, the nets in the order of their flops' mean place. The tile then took
258 hold buffers at the clock tree stage and 676 in the ECO, ended at
41,167 cells and 71.4%, and both levels passed sign-off again with the
figures above.

=====================  ============  ===========
Tile                   By location   By clock
=====================  ============  ===========
Hold buffers, tree     1,223         280
Hold buffers, ECO      837           676
Cells at the end       43,068        41,167
Routed utilization     72.5%         71.4%
Setup / hold, flow     +28.4 / 13.1  +23.9 / 14.0
Sign-off setup / hold  +33.3 / 13.1  +32.5 / 13.6
=====================  ============  ===========

Not checked
-----------

* Sign-off's drc check ran on 36 of the tile's 96 windows and 202 of the
  top's 1,010, its sample.
* The bench's runs took 54.7 s (tile) and 58.1 s (top) together in these
  runs on a loaded machine, over the 40 s that sign-off asks for; the bench
  is locked.
* The power cycle on the routed netlists ran on seed 1 only.
