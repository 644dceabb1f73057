Check cases: every own check on a faulty input
==============================================

Run: ``make check-cases BUILD=/var/cache/rxpt-faults CASE_SOURCE=/var/cache/rxpt-build``
at commit ``8f33cf6``, on a finished build of both levels whose layouts were
written on 24 Dec between 07:41 and 07:46. The inputs it read had the same
hashes before and after the run. Result: 17 of 17 cases failed as expected,
exit 0, 176 s in all.

Each of the project's own checks was seen to fail once when it was written
(commits ``20c3ca9``, ``047332d`` and ``3914e78``), but those inputs were
made by hand and not kept. The cases now live in ``tests/cases``. For every
case, make writes a faulty copy of a real result into ``BUILD/cases/NAME``
from the build in ``CASE_SOURCE``, runs the check on it as its own make
target would, and passes only when the check exits with an error and its
log holds the expected message. A crash, a missing file or a miss that the
pending list excuses therefore reads ``NOT CAUGHT``. A generator that fails,
or an edit that leaves its source as it was, reads ``cannot be built``. No
result is a prerequisite of a case, so a case never starts a stage of the
flow. The netlists and layouts are never committed, only their edits.

We reused two of the earlier faults, the clamp removed with its loads moved
onto the tile output and the clamp supplied from VDD_RX. The earlier faults
that changed a limit or a setting (an SLVT limit of 10%, utilization maxima
of 68% and 5%, ideal clocks) are not used, because they move the bar rather
than break the design. The SLVT and utilization cases edit the tile's DEF
instead.

Cases
-----

"Unedited" is the same command on the same build without the edit. Every
unedited run passed. Times are those of the check alone; writing an input
took at most 2 s.

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 22 10 22 6

   * - Case
     - Check
     - Fault
     - Expected message
     - Unedited
     - Faulty
     - s
   * - clamp_removed
     - netlist check
     - ``u_ack_clamp[0]`` removed, its load moved onto ``u_tile_0/rb_ack``
     - ``FAIL clamp_crossings: 1 loads``
     - 0 loads
     - 1 load, a buffer
     - 1
   * - clamp_vdd_rx
     - netlist check
     - supply pin of ``u_ack_clamp[0]`` on VDD_RX
     - ``FAIL clamp_supply: ... on VDD_RX``
     - 2,304 on VDD
     - 1 on VDD_RX
     - 1
   * - slvt_share
     - netlist check
     - every logic cell of the routed tile made SLVT
     - ``FAIL slvt_tile:``
     - 0.0%
     - 100.0%
     - 1
   * - utilization_upsized
     - netlist check
     - every SDFHx1 of the routed tile made SDFHx4
     - ``FAIL utilization_tile:``
     - 70.9%
     - 77.5%
     - 1
   * - bump_off_grid
     - netlist check
     - first VDD_RX bump moved 7 um east
     - ``FAIL bump_grid: ... 1 off the``
     - 0 off
     - 1 off (1_1)
     - 0
   * - flat_late_tile
     - flat timing, func at SS
     - the two clock buffers before ``u_tile_3/rx_clk`` made HB4xp67
     - ``FAIL setup: WNS -``
     - +8.0 ps
     - -304.2 ps, 957 endpoints
     - 12
   * - clock_late_tile
     - clock tree at SS
     - as flat_late_tile
     - ``FAIL skew:``
     - 39.8 ps
     - 390.6 ps
     - 9
   * - floorplan_pin
     - floorplan check, tile
     - ``ad_data[0]`` moved to the south edge
     - ``FAIL pin_sides: ... ad_data[0] at``
     - none misplaced
     - at (13.04, 0.02)
     - 21
   * - floorplan_mirrored
     - floorplan check, top
     - ``u_tile_7`` placed FN
     - ``FAIL macros: ... u_tile_7 is``
     - as planned
     - MY
     - 67
   * - layout_markers
     - routing and slack check
     - 3 router markers in the tile's summary
     - ``FAIL rxpt_tile: router_markers``
     - 0
     - 3
     - 0
   * - layout_unrouted
     - routing and slack check
     - 1 unrouted net
     - ``FAIL rxpt_tile: unrouted_nets``
     - 0
     - 1
     - 0
   * - layout_slack
     - routing and slack check
     - setup WNS -12.5 ps at SS, with a pending list that holds only the
       top's slack row
     - ``FAIL rxpt_tile: ss_setup_wns_ps``
     - +29.4 ps
     - -12.5 ps
     - 0
   * - shift_swap
     - scan shift, tile
     - scan inputs of two flops in a row exchanged
     - ``1 scan flops on no chain``
     - 7,143 on 4 chains
     - 1 on no chain
     - 1
   * - shift_clock
     - scan shift, tile
     - clock pin of one chain flop tied low
     - ``chain N ... errors`` above 0
     - 0 errors
     - 1,909 on chain 1
     - 3
   * - shift_power
     - scan shift, top
     - scan_mode input of the gate before ``pwr_rx_on`` tied to 1
     - ``PWR_RX_ON checked N edges, drops`` above 0
     - 0 drops
     - 3,499 of 3,998
     - 4
   * - power_unclamped
     - four-state power cycle
     - RTL copy in which ``u_err_clamp[0]`` always passes
     - ``POWER CYCLE FAIL:`` with unknowns above 0
     - 0 unknowns
     - 59,709, the first at cycle 64
     - 10
   * - power_clamp_buffer
     - four-state power cycle, routed netlists, 600 cycles
     - routed top with ``u_err_clamp[0]`` made a buffer (record 18)
     - ``POWER CYCLE FAIL:`` with unknowns above 0
     - 0 unknowns
     - 112,111, the first at cycle 64
     - 164
   * - equivalence_gate
     - equivalence, tile
     - one AND2 that feeds a flop made OR2
     - the checker's not-equivalent verdict
     - proved, 7 s
     - not equivalent
     - 37

The regular expressions themselves stand in ``tests/cases/cases.mk`` and,
for the equivalence case, in ``tools/cases.mk``. From the log of
power_unclamped::

  FAIL cycle 64 (power-up): err_clamped is unknown
  FAIL cycle 64 (power-up): u_phase_gather.tile_error[0] is unknown
  UNKNOWN CHECK 273 top signals in 11422 cycles (436 with the rail down), 16208 tile variables forced, 59709 unknowns

We also saw the target fail. With ``CASE_SOURCE`` pointing at a folder
that does not exist, 15 cases could not be built, bump_off_grid was not
caught because its check could not read the top layout, power_unclamped
(which reads only the checkout) was caught, and make exited with an error.
With a pending row for the tile's slack, layout_slack read ``NOT CAUGHT``.

Adding a case
-------------

A case is a name in ``CHECK_CASES``, a rule that writes its input with
``case_input``, and a ``case-NAME`` target that runs the check through
``expect_failure`` with its message. The IR sum of both levels has no case
yet.

Not covered
-----------

* Verdicts with no case of their own: hold, parasitics and constraints in
  flat timing; clock_network and insertion in the clock tree (insertion
  also fails in clock_late_tile, at 827.5 ps, but is not what the case
  matches); clamp_cells, slvt_top, slvt_overall, utilization_top and
  bump_vdd_rx in the netlist check; every floorplan verdict except
  pin_sides and macros; the scan_en and cut-chain checks of the scan shift.
* The clock tree's clock_slew verdict is only judged when the constraints
  set a slew limit on clock paths. They set none, so it prints a note and
  can't fail.
* The equivalence script always works in one fixed folder a level, so the
  equivalence case replaces the folder of the last real equivalence run of
  the tile.
* The scan shift and power-cycle scripts take their work folder from
  ``BUILD`` in the environment, and make passes a ``BUILD=`` given on its
  command line into the environment. ``make scan-shift-tile BUILD=DIR``
  therefore writes the simulator's files straight into ``DIR``. The cases
  set that folder themselves.
* Only seed 1 was run for the simulations.
