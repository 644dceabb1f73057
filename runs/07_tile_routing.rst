Tile: clock tree, routing and sign-off
======================================

Commit ``3914e78``. The tile went from its placed database through the
clock tree, global and detailed routing, fill, extraction and the GDS merge,
and then through a whole sign-off run, which passed (``make tile``, then
``signoff run signoff/rxpt_tile.toml --record``).

Clock tree
----------

The tree is built from the clock pin at the middle of the north edge with a
skew bound of 30 ps. It has 272 buffers over 7,143 flops and 20 clock gates.
The layout tool reported a latency of 186 to 195 ps and 9.1 ps of skew
before routing. Sign-off measured a mean arrival of 175 ps at SS and 10 ps
of skew at the registers. Hold is repaired at SS and FF in one session, with
the kit's delay cells freed for that alone: 808 hold cells after the tree
and 450 more after global routing, mostly on the front-end inputs, whose
budget starts at the mean clock arrival with a minimum delay of 0.

First whole run
---------------

The first whole run (before ``53c121c``) failed on three checks:

::

    FAIL  electrical   fail port_buffers: 19 ports meet logic with no buffer or pad between: rb_addr[1], ...
    FAIL  ir           fail drop/VDD_RX: 0.63957 % (at most 0.5), 4.48 mV at g_lane[9]...line[5][11] (120.393, 36.99)
                       fail drop/VSS: 0.77271 % (at most 0.5), 5.41 mV at g_lane[9]...out_data[2] (120.393, 30.24)
    FAIL  size         fail pending/*: nothing fails under the pending row rxpt_tile:size: remove the row

The tile had no port buffers, and repair had buffered only the ports with a
large fanout, so placement now puts a buffer on every port but the clock.
The drop was worst at the east row ends: the M5 straps started 1.35 um from
the west edge at a 5.4 um pitch, which left 5.2 um of rail at the east edge
fed from one side only. The straps are now centred on the core, and the
pitch is 4.32 um. The size row went from the pending list.

==============================  ==============  ============  ==============
Run                             VDD_RX drop     VSS drop      Limit
==============================  ==============  ============  ==============
straps from the west, 5.4 um    0.64%           0.77%         0.5%
centred, 5.4 um                 below 0.5%      0.53%         0.5%
centred, 4.32 um                0.33%           0.33%         0.5%
==============================  ==============  ============  ==============

Sign-off
--------

The whole run at ``3914e78`` (with the bench of ``89b925d``) passed:

::

    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS rxpt_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

====================================  ===========================
Figure (sign-off)                     Value
====================================  ===========================
Setup slack, func, SS                 +36.0 ps
Hold slack, func, FF                  +3.8 ps
Setup slack, shift, SS                +1,927 ps
Mean clock arrival, SS                175 ps (tile share 250 ps)
Skew at the registers                 10.0 ps (tile share 40 ps)
Clock slew                            29.1 ps
Cells after routing (no fill)         43,566
Utilization                           70.3%
Wire                                  250,607 um, 0 router markers
Power at TT on the workload           34.8 mW
IR drop                               0.38% (tile share 0.5%)
DRC                                   0 violations, 17,361 markers of stock rules
====================================  ===========================

The drc check ran on 36 of the tile's 104 windows, as it does by default;
the other windows were not checked. The hold slack at FF is thin, and flat
timing across the hierarchy reads the front-end inputs of the tiles up to
6 ps worse, so the top repairs hold to 20 ps.
