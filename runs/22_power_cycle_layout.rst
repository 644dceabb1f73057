Power cycle on the routed netlists
==================================

Run: ``make power-cycle-layout`` (seed 1, THREADS=4) on the routed netlists
of both levels built by ``make top`` at ``fa6da89``, with the script of
``d987838``. The RTL run (``make power-cycle``) is the reference.

The bench is the locked four-state power-cycle bench. The design files are
the routed top, the routed tile and the kit's cell models, run without
timing (zero-delay tables). Every net of the tile netlist has a driver in a
cell, so forcing and releasing nets can't stand for a lost state the way
forcing the RTL's registers does. While the rail is down we force the tile
outputs unknown, and every flop and clock gate of the tiles loads unknown
state through an XOR on its D or ENA pin with one net of the copy,
``tile_rail``, which is unknown while the rail is down and 0 once it is up.
Outside the tiles every net and port of the top is checked at each falling
edge, except the 2,304 net bits that tile outputs drive into the clamps.

::

  power_cycle: tiles: 10 output ports forced and 7195 cells that hold state (20 clock gates) fed through tile_rail in each of 8 tiles, 32 spare flops a tile
  power_cycle: top: 23606 signals checked (23 ports, 23583 nets, 0 register pins on no net), 2146 register outputs, 14 spare flops, 2304 net bits from tile outputs left out
  TILE STATE at the rail rise, cycle 155: 57400 of 57400 tile flops unknown
  SPARE FLOPS rail rise 1, cycle 156: 256 tile spare flops, 256 unknown at the rise; after the first rx_clk edge 256 at 0, 0 at 1, 0 unknown
  TILE STATE at the rail rise, cycle 3816: 57400 of 57400 tile flops unknown
  SPARE FLOPS rail rise 2, cycle 3817: 256 tile spare flops, 256 unknown at the rise; after the first rx_clk edge 256 at 0, 0 at 1, 0 unknown
  CYCLES power-up valid 533, power-down write 3441, rail down 3472, power_on write 3772, rail good 3816, valid again 4194, end 7097
  UNKNOWN CHECK 23606 top signals in 7034 cycles (436 with the rail down), 57640 tile variables forced, 0 unknowns
  PAYLOAD CHECK 5848 words on all 80 lanes (1508 before the power cycle), 0 lane words in error (0 after the power cycle, first at cycle 0 on lane -1), 0 bits, 0 lanes
  SPARE FLOPS 14 top spare flops checked in 7034 cycles, 256 tile spare flops in 6598 cycles after 2 rail rises, 0 not at 0
  power_cycle: PASS (seed 1, 2610 s)

==============================  ====================  ====================
Figure                          RTL                   Routed netlists
==============================  ====================  ====================
Cycles to the end               7,097                 7,097
Top signals checked             273                   23,606
Unknowns at the top             0                     0
Errored lane words              0                     0
Spare flops not at 0            n/a                   0 of 14 + 256
Time                            8 s                   2,610 s
Peak memory                     0.7 GB                4.2 GB
==============================  ====================  ====================

The netlists go through the sequence cycle for cycle as the RTL does. The
14 spare flops of the top (13 on rx_clk, 1 on mgmt_clk) read 0 at every
falling edge from the end of the resets on. The 32 spare flops of each tile
are unknown at each rail rise and read 0 after the first rx_clk edge. No
top flop or port was unknown after the reset, with the rail down or up.

On the layouts of release 2.0
-----------------------------

The same run on the routed netlists of ``e0c2b01`` (the frozen RTL of
release 2.0, 31 spare flops a tile, tile chains grouped by clock net), with
``make power-cycle-layout THREADS=8`` on a machine that also ran CI::

  power_cycle: tiles: 10 output ports forced and 7269 cells that hold state (90 clock gates) fed through tile_rail in each of 8 tiles, 31 spare flops a tile
  TILE STATE at the rail rise, cycle 3816: 57432 of 57432 tile flops unknown
  SPARE FLOPS rail rise 2, cycle 3817: 248 tile spare flops, 248 unknown at the rise; after the first rx_clk edge 248 at 0, 0 at 1, 0 unknown
  UNKNOWN CHECK 23400 top signals in 7034 cycles (436 with the rail down), 58232 tile variables forced, 0 unknowns
  PAYLOAD CHECK 5848 words on all 80 lanes (1508 before the power cycle), 0 lane words in error (0 after the power cycle, first at cycle 0 on lane -1), 0 bits, 0 lanes
  SPARE FLOPS 14 top spare flops checked in 7034 cycles, 248 tile spare flops in 6598 cycles after 2 rail rises, 0 not at 0
  power_cycle: PASS (seed 1, 3532 s)

Speed
-----

The first netlist run forced all 41,220 nets of each tile while the rail
was down. After the first release the simulator slowed several hundred
times, and a run of 400 cycles did not end in 900 s. Changing each flop's
notifier at the rail edges, from the bench or through a new pin, kept
400 cycles at 121 s to more than 300 s. With the XOR the same 400 cycles
took 45 s, and 9 s with no state lost at all, so unknown tile state is
itself costly at gate level. The whole sequence took 2,610 s, over the
limit of 1,800 s that the RTL run keeps, so the netlist run's limit is
9,000 s. That covers the bench's limit of 20,000 cycles at the average
rate of 2.7 cycles a second. Another sign-off ran on the machine during the
first netlist runs, so their times are high by an unknown share.

Bad input
---------

``make case-power_clamp_buffer`` makes the clamp of ``tile_err[0]`` of
``u_tile_0`` a buffer from its tile-side pin, and stops at 600 cycles::

  buffer_clamp: \u_err_clamp[0].u_gate (AND2x2_ASAP7_75t_L) made a BUFx2_ASAP7_75t_L from its pin A
  FAIL cycle 64 (power-up): _04114_ is unknown
  FAIL cycle 67 (power-up): u_phase_gather._256_ is unknown
  UNKNOWN CHECK 23606 top signals in 536 cycles (92 with the rail down), 57640 tile variables forced, 112111 unknowns
  power_cycle: FAIL: POWER CYCLE FAIL: 112111 unknowns, 0 payload words in error (0 after the power cycle), 1 other failures, 164 s
  case power_clamp_buffer: failed as expected

The check of the tile state at the rise failed once, on a trial run with
the state loss left out: 53,640 of the 57,400 tile flops kept a known value
at cycle 155.

Not checked
-----------

* Only seed 1, and no timing.
* The tiles' combinational nets are not forced while the rail is down.
  They follow the unknown state and the inputs, and reach the top only
  through the forced outputs.
* The check that a spare flop reads 0 was not seen to fail on a bad input.
* ``make top`` rewrote ``flow/top/bumps.csv`` and ``bumps.toml`` (20 x 2
  sites against the committed 22 x 2). They were restored and are not part
  of this change.
