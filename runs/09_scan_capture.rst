Scan capture and cells off the chains
=====================================

The scan simulation used to shift random data through every chain and
stop there. It now also runs capture cycles at both levels and checks that
every cell that holds state is either on a chain or listed with a reason.
Figures come from ``tools/scan_shift.sh`` at commit ``84091c3``, on the
routed netlists with the hold ECO, from a build whose final-stage inputs
match those of commit ``7b674e9``. ``make scan-shift-tile`` and ``make
scan-shift-top`` run the first two commands.

::

    tools/scan_shift.sh tile build/rxpt_tile/final.v
    tools/scan_shift.sh top build/rxpt_top/final.v build/rxpt_tile/final.v
    SEED=2 tools/scan_shift.sh tile build/rxpt_tile/final.v      # and SEED=3, and both at the top
    PATTERNS=64 tools/scan_shift.sh top build/rxpt_top/final.v build/rxpt_tile/final.v

Capture
-------

Each pattern is a random state for every flop on the chains. It is shifted
in with scan_en high while the pattern before it is shifted out. Then
scan_en falls, every functional input takes a random value, and one clock
edge captures. The top runs with both clocks on the scan clock, so the
rx_clk and mgmt_clk flops capture on the same edge.

The expected state comes from a second copy of the same netlists in the
bench, in which the SI pin of every scan flop is cut from its chain and
driven from a register that the bench sets, so that one clock with SE high
loads the pattern without the chains, and whose QN pins are read directly
after the same capture edge. The copy under test is loaded and unloaded only
through its chains, so a wrong place or inversion in the chain map, a flop
that takes SI instead of D, or any difference between the two copies shows
as a mismatch, as the bad gate below does.

scan_mode stays high through the capture, as the shift mode holds it. The
clamps therefore pass every tile output to the top in the capture cycle,
and pwr_rx_on is held high by scan_mode whatever its register captures. The
clamp enable registers and the power register are captured and unloaded
like any other flop, but a clamp forcing its output to 0 and a fall of
pwr_rx_on are never seen by a capture. The four-state power cycle covers
both. At the top, pwr_rx_on was checked at every shift and capture edge.

Cells off the chains
--------------------

The scan stage swaps every DFFHQN for its SDFH twin and the placement
stitches every SDFH, so no flop is left off a chain at either level. The
seven synchronizer first stages of the top and the first stage of each
tile's reset pipe are on chains too. The top's stitching only keeps them
off the end of a chain. The script marks every cell model built on a flop
or latch table as holding state, so the 20 clock gates of each tile (the
datapath and check gates of each lane) are the only such cells on no chain.
Their latch is transparent while the clock is low, so it holds only the
enable of the current cycle. ``flow/scan_exclusions.txt`` gives that reason
with a cell glob and an instance glob. A cell that holds state, is on no
chain and matches no line fails the run, and so does a line that matches
no cell.

Results
-------

=======================================  ====================  ============================
Figure                                   rxpt_tile             rxpt_top (tile netlist in
                                                               each tile)
=======================================  ====================  ============================
Chains                                   4 (1,742 to 1,825)    34 (32 through the tiles,
                                                               own 1,999 and 133)
Flops on the chains                      7,143                 59,276 (2,132 own)
Cells off the chains, listed             20 clock gates        0 own, 20 in each tile
Cells off the chains, not listed         0                     0
Capture patterns                         8                     8
Captured bits compared                   57,144                474,208
Mismatches                               0                     0
Captured bits unlike the loaded ones     18,566                152,269
pwr_rx_on edges checked, drops           n/a                   21,997, 0
Simulator time, whole script             3 s, 4 s              10 s, 12 s
=======================================  ====================  ============================

Seeds 2 and 3 also passed at both levels, and 64 patterns at the top
(3,793,664 bits, 0 mismatches) took 29 s. The shift lines of every chain
are the same as those of the script at ``0110a68`` on the same netlists.

::

    scan_shift: capture: 59276 flops, 8 patterns, 152269 captured bits unlike the loaded ones, 0 unknown in the reference
    scan_shift: PWR_RX_ON checked 21997 edges, drops 0
    scan_shift: PASS (top, 34 chains, 59276 flops, 8 captures, seed 1, 10 s)

Bad inputs
----------

Each command below must exit non-zero. The netlist paths are those of a
build in ``build/``.

The first gives the copy under test, and not the reference, one changed
gate. The XOR2 that feeds ``difference[0]`` of lane 3's PRBS checker becomes
an XNOR2. The shift passes, and chain 1 shows 8 capture mismatches, all on
that flop.

::

    DUT_EDIT=tests/cases/scan_capture_bad_gate.sed BUILD=build/scansim/bad_gate tools/scan_shift.sh tile build/rxpt_tile/final.v

    CAPTURE MISMATCH pattern 1 chain 1 flop g_lane[3].u_lane.u_prbs_checker.difference[0]$_DFF_P_ expected 0 got 1
    scan_shift: chain  1  length 1742  inversions 1768  compared 1909  errors 0  captured 13936  errors 8
    scan_shift: FAIL: results missed: 1 (4 chains), simulator exit code 1, 2 s

The second reads a list that names the datapath gates only. The ten check
gates are reported with no listed reason, and the run stops before the
simulation.

::

    EXCLUSIONS=tests/cases/scan_exclusions_no_check_gate.txt BUILD=build/scansim/bad_list tools/scan_shift.sh tile build/rxpt_tile/final.v

    scan_shift: rxpt_tile: off the chains with no listed reason: g_lane[0].u_lane.u_check_gate.u_icg (ICGx2)
    scan_shift: rxpt_tile: 10 cells that hold state are off the chains with no listed reason
    scan_shift: FAIL: chain trace

Both inputs fail the top run too. With the bad gate, each of the eight
tiles shows 6 to 8 mismatches on that flop, 56 in all, since its clock gate
is closed in some patterns.

The sed script names a synthesis instance. If a new synthesis renames it,
the script stops with "changes no line of the netlists", which is also a
non-zero exit, so a harness should check for the capture mismatch line.

Not checked
-----------

* The capture runs at zero delay, with no timing. Both copies use the same
  netlist and cell models, so a fault common to both, or a race through
  zero-delay gates, passes. The function of the netlists is covered by the
  equivalence check and by the bench on the netlists.
* The check that a capture changes at least one bit guards against a lost
  capture edge. No input of the script removes that edge alone, so it was
  not seen to fail.
* The patterns are random, with no fault model and no coverage figure.
* Captures with scan_mode low were not run, so the clamps' value of 0 and
  the power register's hold on pwr_rx_on stay with the power-cycle
  simulation.
