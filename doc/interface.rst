Receive phase tracker: interface
================================

This document gives every port of ``rxpt_top`` and ``rxpt_tile`` and every
register, with the outcome wherever two requests can meet. Behaviour behind
the ports is in the design specification. ``L`` is ``LANES_PER_TILE`` and
``N = 8 * L`` the number of lanes. Lane ``i`` of the top is lane ``i mod L``
of tile ``i / L``.

Top ports
---------

All rx_clk ports are timed against rx_clk, all ``mg_`` ports against
mgmt_clk. Bus bits of lane ``i`` are ``[16i+15:16i]`` for words and
``[7i+6:7i]`` for codes.

=====================  ======  ==========  ========  ==================================================
Port                   Dir     Width       Clock     Meaning
=====================  ======  ==========  ========  ==================================================
``rx_clk``             in      1                     1.5 GHz receive clock from the FE
``mgmt_clk``           in      1                     400 MHz management clock, asynchronous
``rx_rst_n``           in      1           async     rx domain reset, active low, at least 64 rx_clk cycles
``mgmt_rst_n``         in      1           async     mgmt domain reset, active low, at least 16 mgmt_clk cycles
``fe_data``            in      2,048       rx_clk    data samples
``fe_edge``            in      2,048       rx_clk    edge samples
``fe_pi_code``         out     896         rx_clk    interpolator codes
``fe_ilo_code``        out     8           rx_clk    ILO code
``ad_data``            out     2,048       rx_clk    deskewed words
``ad_valid``           out     1           rx_clk    all of ``ad_data`` is payload this cycle
``ad_train``           out     1           rx_clk    retraining request to the far end
``mg_req_valid``       in      1           mgmt_clk  request word valid
``mg_req_ready``       out     1           mgmt_clk  request word accepted when both are high
``mg_req_data``        in      32          mgmt_clk  request word
``mg_rsp_valid``       out     1           mgmt_clk  response word valid
``mg_rsp_ready``       in      1           mgmt_clk  response word taken when both are high
``mg_rsp_data``        out     32          mgmt_clk  response word
``pwr_rx_on``          out     1           rx_clk    VDD_RX on request to the regulator
``pwr_rx_good``        in      1           async     VDD_RX is up
``scan_mode``          in      1           static    test mode: clamps open, ``pwr_rx_on`` high
``scan_en``            in      1           shift     scan shift enable
``scan_in``            in      59          shift     chain inputs
``scan_out``           out     59          shift     chain outputs
=====================  ======  ==========  ========  ==================================================

Scan chain ``7t+j`` is chain ``j`` of tile ``t``. Chains 56 and 57 hold the
top's rx_clk flops west and east of the die's middle, and chain 58 its
mgmt_clk flops. ``scan_mode`` is held at 0 in
functional use and at 1 for the whole of a test.

Release 3.0 carries 16 lanes in each tile, where releases 2.0 and 2.1 had
10, so ``fe_data``, ``fe_edge`` and ``ad_data`` grow from 1,280 to 2,048
bits and ``fe_pi_code`` from 560 to 896. Each tile has seven scan chains
against four, so ``scan_in`` and ``scan_out`` grow from 35 to 59 bits. The
other ports keep their names and widths.

``mg_req_ready`` and ``mg_rsp_valid`` are low while either reset is applied.
A request word is taken in each cycle with ``mg_req_valid`` and
``mg_req_ready`` high. ``mg_rsp_data`` is held while ``mg_rsp_valid`` is high
and ``mg_rsp_ready`` low.

Tile ports
----------

All tile ports are timed against rx_clk. Every tile output passes a clamp in
the top.

======================  ======  ==========  ======================================================
Port                    Dir     Width       Meaning
======================  ======  ==========  ======================================================
``rx_clk``              in      1           clock, pin at the middle of the north edge
``tile_rst_n``          in      1           synchronous reset, active low
``fe_data``             in      256         data samples, south edge
``fe_edge``             in      256         edge samples, south edge
``fe_pi_code``          out     112         code registers, south edge
``ad_data``             out     256         tile output registers, north edge
``tile_err``            out     10          signed sum of the lane votes
``rt_active``           in      1           a retraining attempt is in progress
``rt_window``           in      1           window flag
``rt_target``           in      8           deskew target
``rt_target_load``      in      1           load the delays from ``rt_target``
``rt_arrival_max``      out     8           latest arrival of the enabled lanes that found the header
``rt_found_all``        out     1           every enabled lane found the header
``rt_locked_all``       out     1           every enabled lane is locked
``rt_lane_error``       out     1           some enabled lane has its sticky error set
``rb_sel``              in      1           register request to this tile, one cycle
``rb_write``            in      1           request is a write
``rb_addr``             in      9           ``[8:4]`` lane, ``[3:0]`` register
``rb_wdata``            in      32          write data
``rb_ack``              out     1           answer, ``TILE_BUS_LATENCY`` (4) cycles after ``rb_sel``
``rb_rdata``            out     32          read data with ``rb_ack``, else 0
``scan_en``             in      1           scan shift enable, also the clock gates' test enable
``scan_in``             in      7           chain inputs
``scan_out``            out     7           chain outputs
======================  ======  ==========  ======================================================

``rt_arrival_max``, ``rt_found_all`` and ``rt_lane_error`` are registered and
follow the lanes within 3 cycles. ``rt_locked_all`` is valid 4 cycles after
``rt_target_load``. A lane with an address at or above ``L``, or a register
above 7, reads 0 and is never sent by the top.

Register map
------------

Addresses are 16 bits. Bit 15 selects the top (0) or a tile (1). Every
register is 32 bits; unused bits read 0 and ignore writes. RO registers
ignore writes, which are answered as done.

Top registers (bit 15 = 0, bits 14:8 = 0, bits 7:0 the register):

=======  =================  ====  ===========  ======================================================
Address  Name               Kind  Reset        Fields
=======  =================  ====  ===========  ======================================================
0x00     ``ID``             RO    0x52585054   block identifier
0x01     ``CONTROL``        RW    0x00000001   [0] power_on, [1] pause, [2] periodic_en, [8] retrain (write 1, reads 0), [9] resume (write 1, reads 0)
0x02     ``STATUS``         RO    0x40000000   [3:0] power state, [4] locked, [5] ad_valid, [6] paused, [7] wake request or attempt in progress, [15:8] lock failures (saturating), [16] rail good, [31:28] revision (4)
0x03     ``WINDOW_PERIOD``  RW    0x00000000   [31:0] cycles between the starts of periodic attempts, 0 for none
0x04     ``WINDOW_LENGTH``  RW    0x00000060   [7:0] window cycles
0x05     ``TRAIN_LEAD``     RW    0x00000080   [7:0] cycles from ``ad_train`` rise to the window
0x06     ``TRAIN_TAIL``     RW    0x00000010   [7:0] cycles from lock to ``ad_train`` fall
0x07     ``ILO``            RW    0x00000001   [3:0] gain_shift (8 to 15 act as 7), [8] override_en, [23:16] override_code
0x08     ``DESKEW``         RO    0x00000000   [7:0] target of the last attempt, [15:8] its latest arrival
0x09     ``TILES``          RO    ``L << 24``  [7:0] locked_all per tile, [15:8] lane_error per tile, [23:16] found_all per tile at the last gather, [31:24] lanes_per_tile (``L``)
=======  =================  ====  ===========  ======================================================

Power state codes: 0 OFF, 1 RAMP, 2 SETTLE, 3 TILE_RESET, 4 FLUSH, 5
RELEASE, 6 ON, 7 DOWN.

Lane registers (bit 15 = 1, [14:12] tile, [11:7] lane, [6:4] 0, [3:0]
register). Lane ``l`` of tile ``t`` has its registers at 0x8000 + 0x1000t +
0x80l, so they lie from 0x8000 to 0xF007 + 0x80(``L`` - 1), which is 0xF787
with 16 lanes a tile. An address with a lane of ``L`` or more, a register
above 7 or bits [6:4] set is outside the map, and so is a top address above
0x09 or with bits [14:8] set.

=======  ===============  ====  ===========  ======================================================
Offset   Name             Kind  Reset        Fields
=======  ===============  ====  ===========  ======================================================
0x0      ``CTRL``         RW    0x00024003   [0] lane_en, [1] check_en, [2] slip_ovr_en, [3] delay_ovr_en, [7:4] slip_ovr, [11:8] delay_ovr, [14:12] kp_shift, [18:16] ki_shift, [19] integral_en, [20] inject (write 1, reads 0)
0x1      ``SEED``         RW    0x1B2C3D4F   [30:0] PRBS31 seed, [31] reads 0
0x2      ``HEADER``       RW    0x9D2C5F6B   training header
0x3      ``STATUS``       RO    0x00000000   [6:0] code f, [7] swap, [11:8] slip, [15:12] delay, [16] found, [17] lane_error, [18] locked, [19] checker armed
0x4      ``ARRIVAL``      RO    0x00000000   [7:0] recorded arrival, corrected for carries, within 0 to 255
0x5      ``BIT_ERRORS``   RC    0x00000000   bit errors, saturating; a write clears
0x6      ``WORD_ERRORS``  RC    0x00000000   errored words, saturating; a write clears
0x7      ``INTEGRAL``     RO    0x00000000   loop filter integral, sign-extended
=======  ===============  ====  ===========  ======================================================

A slip or delay override, while enabled, replaces the value that the lane
would use; carries and the lane error then do not apply to it.

Software tells the releases apart by ``STATUS.revision`` and
``TILES.lanes_per_tile``:

=======  ========  ==============  ==================================================
Release  Revision  Lanes per tile  Fields added
=======  ========  ==============  ==================================================
1.0      0         0
2.0      0         0
2.1      1         0               ``CTRL.inject``, ``STATUS.revision``
3.0      2         16              ``TILES.found_all``, ``TILES.lanes_per_tile``
3.1      2         16
3.2      3         16              none (integration notes, "Changes from release 3.1")
3.3      4         16              none (integration notes, "Changes from release 3.2")
=======  ========  ==============  ==================================================

The edge at which an inject changes the compared word is given in the
design specification (section "PRBS checker"), the edge at which the found
flags are taken in section "Retraining", and the derivation of the gain
shifts in use in section "Phase gather and ILO loop".

Where requests meet
-------------------

* Management requests are executed one at a time in packet order, so a
  write and a read of one register in one packet or in successive packets
  see each other in that order.
* A counter cleared by a write in the cycle in which it would count reads
  0 afterwards: the write wins.
* A write of ``CONTROL.retrain`` while an attempt is in progress, or in
  the first 1,024 cycles of ON (the wake request and its gap, before the
  first attempt), is dropped. A
  write of ``CONTROL.resume`` while the sequencer does not wait is dropped.
* A tile access in any power state other than RELEASE and ON is answered
  unavailable, with nothing written. A power-down that begins between a
  tile request leaving the bridge and its answer lets that access finish:
  the clamps are set only after the register bus is idle.
* Clearing ``CONTROL.power_on`` during an attempt ends the attempt and
  powers down. Setting it again starts a new power-up once the rail has
  been seen low for ``MIN_OFF_CYCLES``.
* A write to a lane's ``CTRL``, ``SEED`` or ``HEADER`` during an attempt
  takes effect in the next cycle. The attempt may then fail and is
  repeated, and the lane's status tells why. A write of ``CTRL.lane_en``
  to 1 starts the lane's datapath 12 cycles later and drops ``ad_valid``
  before the lane's words change (design specification, section "Bit slip
  and word delay").
* A lane error during an attempt does not start another one; the current
  attempt decides lock.
* An rx reset during a transfer ends it as aborted unless the mgmt side
  had already caught its acknowledge. An aborted write may or may not have
  been executed, and never with changed address or data. An mgmt reset
  drops the packet with no response.
