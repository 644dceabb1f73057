Design review
=============

The plan was reviewed before any design work by working concrete cases
through it. Each row gives the failing case, its severity, the fix taken into
the specification (or the reason for none), and the bench run or flow run
that covers it. Bench runs are named by their ``+test=`` argument.

At release 2.0 every bench run named below is one of the locked bench's
eleven runs, and all of them ran on the RTL and on the gate-level netlists
in both levels' sign-off with the release bars. The flow runs named below
(the IR sum, the read-back of the views, the scan shift and capture, the
bump checks and the check cases) ran in ``make signoff`` of the same
release run (record "Release 2.0"). The one exception is row 17's
``mgmt_reset`` run with seed 13, a run of our own outside the bench's list,
which was not run again at release 2.0; ``window_edges``, which covers that
rule's cases, was.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The lane clock gate also stopped the registers that hold its enable,
       so a lane written off could never be written on, and flops that
       power up behind a closed gate never saw the synchronous reset. A
       disabled lane kept its last net vote, which the tile sum added every
       cycle, so the ILO code ran to its rail.
     - high
     - Lane registers and the bus endpoint run on the ungated clock. The tile
       reset forces every gate open. A disabled lane votes zero and records
       no arrival.
     - ``lane_toggle`` (disable and re-enable in mid-traffic, ILO code
       held in range); ``both_resets`` (random start)
   * - 2
     - ad_valid and ad_train followed the window flag through one register
       while the data lags by the deskew delay and two output registers, so
       up to 9 words a lane were lost or taken as data at each window edge.
     - high
     - The valid flag is delayed over the whole range of data latencies, so
       ad_valid is low on every word any lane sampled during retraining.
     - ``window_edges`` (every valid word against the model across window
       edges at the smallest and largest skew)
   * - 3
     - A toggle bridge repeated or invented transfers when one domain reset
       alone, and the reset lengths did not cover the handshake.
     - high
     - Four-phase level handshake, a side in reset reads as idle, a caught
       transfer ends aborted, each side takes a new request only after
       seeing the other idle. Reset minimums cover the round trip.
     - ``rx_reset``, the mgmt reset sweeps of ``registers``,
       ``both_resets`` (each reset alone at each cycle of a transfer, both
       together, an access in the first cycle after each reset)
   * - 4
     - The latest lane got delay 0 and the earliest delay 8, so a wrap that
       carried past either end asked for delay -1 or 9, and a 9-word skew
       had no setting.
     - high
     - Delay 0 to 10, target = latest arrival + 1. A carry past either end
       or a skew over 8 words sets a sticky lane error and requests
       retraining.
     - ``wraps`` (wraps both ways at slip 0 and 15 with the smallest and
       largest delay); ``skew9`` (a 9-word skew is not locked and the
       attempt repeats)
   * - 5
     - Power-up raised ad_valid after the window whether or not it locked,
       so a far end with a non-default header gave unaligned data marked
       valid.
     - high
     - ad_valid rises only when every enabled lane found its header in
       range, else the failure is counted and the attempt repeats. A pause
       bit holds the sequence after the clamps release.
     - ``power_header`` (non-default header, with and without pause)
   * - 6
     - Full scan put the pwr_rx_on flop on a chain, so a shift could switch
       VDD_RX off under the chains being tested.
     - medium
     - Static ``scan_mode`` opens the clamps and holds pwr_rx_on high; case
       analysis holds it in every mode.
     - Case analysis in every mode; the scan shift simulation is not
       written yet
   * - 7
     - Edges 3 and 4 each summed 16 operands in one stage, 560 to 670 ps
       at SS against about 470 ps.
     - medium
     - First compression in the vote stage, the tile sum in two stages,
       the ILO integrator register drives the port (edge 9).
     - Placed timing at SS; ``workload`` latency figures
   * - 8
     - A status word sent ahead of the read data forced the decoder to
       buffer a whole read before it could report an abort.
     - medium
     - Fixed-length response: read data words, zeros where aborted, then
       the status word.
     - ``rx_reset`` (a reset in the middle of a 10-word read)
   * - 9
     - The top's IR share at 2.9 W/mm2 on the tiles, with two or three
       VDD_RX bumps a tile, scaled to 3.7 to 7.7% on a sparse mesh.
     - high
     - Split 0.5% tile and 1.9% top, dense M8 and M9 mesh, feeds across
       whole pads, bump map per rail and tile, grid trial at placement.
     - IR trial on the placed design
   * - 10
     - The stage budget used SLVT clock-to-output and setup figures.
     - medium
     - Vt plan: LVT flops, clock buffers and logic, SLVT by repair, about
       12 levels a stage.
     - Placed timing at SS with scan flops; SLVT share
   * - 11
     - The tile outline came from netlist area and was already at 68%
       before scan, tree and hold buffers.
     - medium
     - Outline sized from placed area with scan and repair in.
     - Utilization at placement, both levels

Lesser findings taken into the plan: a power-up just after pwr_rx_on
dropped could see the rail still good, so the sequencer waits for the rail
low and a minimum off time; tile accesses while the tiles are off are
answered unavailable; headers carry a signature and range checks; the
header is 32 bits over a three-word window; the slip step applies to the
first word sampled at the new phase; the insertion split is 350 ps top and
250 ps tile; scan ports are buses with at least four chains a tile.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - Retraining was not coordinated with the far end. An unscheduled
       window opened while the far end still sent payload, which was lost,
       and a repeated window found a far end that had already resumed.
     - high
     - ad_train rises TRAIN_LEAD cycles before the window and falls
       TRAIN_TAIL cycles after lock. The far end answers each rising edge
       with filler and exactly one header. A failed attempt drops ad_train
       for 16 cycles and starts again with a new lead. ad_valid is low on
       every word any lane sampled from the rise of ad_train to its fall.
     - ``window_edges``
   * - 13
     - A slip carry between a lane's header match and its delay load was
       lost, so the lane ended one word off with no error.
     - high
     - Until the delay is loaded, a carry corrects the recorded arrival,
       and the delay is loaded from the corrected value.
     - ``wraps`` (a carry between a lane's match and its delay load)
   * - 14
     - An rx reset cleared the bridge's held read data while the mgmt side
       was still about to sample it, so a read returned zeros with a good
       status. An mgmt reset could likewise change a request under the rx
       side.
     - high
     - A reset drops its side's handshake level at once but clears its held
       words only after 16 rx or 4 mgmt cycles, and the reset minimums
       include that hold.
     - ``rx_reset`` (an rx reset at every cycle of a one-word read and
       through a 10-word read); the mgmt reset sweeps of ``registers`` (an
       mgmt reset at every cycle of a write and a read)

Findings from our own runs
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - With every lane integrating its own frequency error, the total vote
       averaged zero and the ILO code stopped short of cancelling the common
       error, so every lane's code kept turning and each wrap down lost a
       bit (60 errored words on 31 of 80 lanes in the power-cycle run).
     - high
     - The lane integral path is off after reset (``CTRL.integral_en``),
       so the common error stays in the votes and the ILO loop removes it.
     - Power-cycle run (1 lane left, see 16); ``wraps`` with integrals
       enabled on drifting lanes
   * - 16
     - A lane whose lock point lies at the code wrap dithers across it, and
       every wrap down loses the bit that the FE never samples. A header can
       be hit too, so an attempt fails and repeats.
     - high
     - A swap flag moves the FE's code by half a unit interval and makes
       the lane take its data from the edge samples, with hysteresis, so
       the FE's code never dithers across its wrap. A step is left only
       once per full turn of the lane's phase.
     - Power-cycle run (no errored bit on seeds 1 to 3); ``workload``,
       ``wraps`` and ``checker`` (code, swap flag and steps against the
       model)
   * - 17
     - A bit lost in a wrap down was header bit 0, and the filler bit before
       it happened to equal it, so the raw search matched one bit early and
       the lane locked one bit off until the next window.
     - high
     - A match whose bits run across the start of a raw word that carries a
       slip step is dropped. The lane may then miss the header, and the
       attempt repeats.
     - ``+test=mgmt_reset`` with a random start (seed 13, a run of our own);
       ``window_edges`` covers the rule's cases

Findings of the closure runs
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - Static IR drop was judged over the whole workload (a power-up and
       about 3,000 cycles of steady data), not at the specification's point
       of every lane retraining at once, and the drops of the two levels
       were never added.
     - high
     - The workload ends with a retraining window of every lane, whose
       start and end it prints, and sign-off's power and IR drop are judged
       over that window at both levels. An own script adds the drops of
       both levels per rail, times 1.25, against 3%.
     - Record "IR drop at the power point"; ``make checks-ir`` and its bad
       input
   * - 19
     - The tile's route stage repaired hold to 10 ps, but detailed routing
       took 2.6 ps of it and sign-off's extraction 3.2 ps more, so sign-off
       read +3.8 ps at FF and flat timing +5.5 ps.
     - medium
     - A hold ECO stage on the routed database repairs hold on the
       extracted wires to 13 ps at the tile and 12 ps at the top, before
       fill.
     - Record "Hold at FF and the ECO stage"; sign-off's slack check
   * - 20
     - The layout timer took the top's 44 clamped pair-sum registers as one
       signal in tiles_off and read the quad sums up to 57 ps slower, so
       the route stage spent cells and SLVT on a slowdown that circuit
       simulation does not show.
     - medium
     - The route stage no longer repairs tiles_off; the flat check times
       that mode one input at a time. A net tied to two pins stays a joint
       input in func.
     - Record "Joint inputs in tiles_off"; sign-off's slack check in
       tiles_off
   * - 21
     - The top's core reached the die edge, so its rails, the grid's strap
       ends and their vias stood 9 nm outside the outline (2,835 shapes),
       and the abstract's supply pins with them.
     - medium
     - The core stops a row inside the south and north edges, with the mesh
       offsets taken from the core.
     - Read-back of the top's abstract in ``make handoff``
   * - 22
     - The specification gave 21 x 2 bump sites with 21 VSS and 5 VDD,
       while the grid script generates 22 x 2 with 22 VSS and 6 VDD.
     - low
     - The specification follows the generated map.
     - Bump checks in ``make checks``
   * - 23
     - The scan simulation shifted alone: a flop that captures from the
       wrong input, or one left off every chain, was not seen.
     - low
     - A capture cycle against a reference copy of the netlist, and a list
       of the cells that may stay off the chains, with reasons.
     - Record "Scan capture and cells off the chains"; ``make check-cases``
   * - 24
     - No own check had a kept bad input, so a check that had stopped
       failing would not be noticed.
     - low
     - Every own check has a faulty input built from the real results in
       ``tests/cases``, and ``make check-cases`` expects each to fail with
       its own message.
     - Record "Check cases: every own check on a faulty input"
   * - 25
     - A net tied to two input pins of one gate switches them together, a
       slowdown of 3 to 5 ps that sign-off's timer does not count.
     - low
     - None in sign-off. The layout flow keeps its joint reading in func,
       so the layout carries that margin.
     - Record "Joint inputs in tiles_off"

Release 2.0 job plan review
---------------------------

The job plan for release 2.0 (a smaller lane, the lane count set again,
both levels laid out at the new size) was reviewed against the requirements
and the released design before it was started.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - Absorbing the inverters behind QN-only flops by storing each
       register's complement breaks sign-off's register-by-register
       equivalence, and the one Q-output flop has no scan twin, so it would
       stay off the chains.
     - high
     - Same polarity and scan-capable flops only. Inverters are absorbed in
       the logic that reads QN (synthesis may use the kit's weak inverting
       gates), and the hold multiplexers go with clock gates on
       shared-enable banks.
     - Equivalence of each routed netlist; scan shift and capture with no
       unscanned state but the clock gates (record "Release 2.0")
   * - 27
     - A tile below about 120 x 75 um leaves some tiles with one whole
       VDD_RX pad or none, so the top's VDD_RX drop roughly doubles on that
       tile and breaks its share and the 3% sum.
     - high
     - The tile's outline has a floor from the bump map: every tile keeps
       two whole VDD_RX pads, counted on the top's map before the grid.
     - Bump floor in the tile's and the top's floorplan stages (record
       "Floorplan at release 2.0"); IR drop at the retraining window with
       both levels added (record "Release 2.0")
   * - 28
     - A test for a new mutant survivor in an extra bench is not counted at
       a release run, and the bench holds twelve runs at most, so a third
       survivor at the top would pass CI and fail the release.
     - high
     - Coverage and mutants of each RTL change are judged with the locked
       bench alone. A new survivor is listed with its reason.
     - Mutants and coverage in CI on each RTL change; both levels'
       sign-off with the release bars (record "Release 2.0")
   * - 29
     - Spare flops with tied inputs and off the chains stay unknown in the
       four-state run, and a flop taken into use by a metal fix is then
       unscanned.
     - high
     - Spare flops are scan flops on their own rail's chains with D tied,
       clocked by their domain, inserted in the layout flow, within about
       2,000 flops a chain.
     - Four-state power cycle on the layout netlists, seeds 1 and 2; scan
       shift and capture (records "Power cycle on the routed netlists" and
       "Release 2.0")

Lesser findings taken into the job plan: rx_clk at 1.5 GHz binds in func
and tiles_off while shift keeps its 200 MHz; the list of open items moves to
``tb/pending``, which the README and CI name; the datapath registers carry
no reset without need and ``CTRL.lane_en`` resets to 1, so the reset
candidates are few; a new lane count would move every front-end and adapter
pin and the front-end view's clock balance, so release 2.0 is a derivative
with new views, not a drop-in for release 1.0.

Release 2.0 plan review
-----------------------

The changed plan (clock gates on shared-enable banks, resets, lane count,
floorplan, spare cells) was reviewed by working its cases through the
released files before its RTL changes were merged.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - The bump floor was taken as a fixed 120 x 75 um. The bump map is
       made afresh for each outline, centred on the top's die: cores of
       255 to 267 and 270 to 277 rows give every tile two whole VDD_RX
       pads, while 268 and 269 rows give the end tiles one. The plan's own
       estimate of the smaller lane lands at 269 rows, and holding the
       release 1.0 outline instead leaves 64.5% utilization, which fails
       the floorplan check's 68% within 2 points.
     - high
     - The tile is sized at 68% and the bump map of the top's row for that
       outline is counted at the floorplan. The top's channel widens, a
       tile grid unit at a time up to 12 um, and then rows are added,
       until every tile has two whole VDD_RX pads. The top's floorplan
       counts them again on the placed row before the grid.
     - Tile and top floorplan stages (the top stops on a tile with fewer
       than two pads); floorplan check (utilization); bump map check; IR
       sum of both levels (records "Floorplan at release 2.0" and "Release
       2.0")
   * - 31
     - The top's rx_clk chain holds 1,999 flops, so its share of spare
       flops (about 12) takes it past the 2,000 that the floorplan check
       holds, and a third chain added by index would leave its ports
       unconstrained or time an rx_clk chain against mgmt_clk.
     - medium
     - Three top chains: rx_clk west and east of the die's middle and
       mgmt_clk last. The constraints of every mode find the mgmt_clk
       chain as the last port.
     - Floorplan check (scan chains); early sign-off's constrained check;
       scan shift and capture through all 35 chains (record "Release 2.0")

Lesser findings taken into the plan: the area saved by the clock gates was
estimated from the cell count, so the outline is sized from the
synthesized area instead; the spare cells' area joins the outline's sizing,
since at release 1.0's 68.6% they would have taken the routed tile to the
netlist check's limit; the front-end view's clock balance is renewed from
the top's sign-off at 2.0, and its integration timing rerun at every
corner; the lane has nine clock gates (90 in the tile), not seven to nine;
CTRL has 19 field bits; release 1.0 placed 1.085 times its synthesized
cells and ended at 1.16 after the clock tree and the hold ECO, so the lane
count is judged on the final cells; every reset removed is listed register
by register with the reason its unknown start can't reach a port; and the
count of VDD_RX pads before the grid is computed from the row plan, since
the bump map itself is written from the grid.

Release 2.1 plan review
-----------------------

The plan for the metal-only change of function of release 2.1 was reviewed
against the released 2.0 files and the sign-off command's notes before its
job plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 32
     - ``TILES[23:16]`` read live from the found flags' row register reads
       0 for a tile whose lanes all found the header whenever the read
       lands between a window's start and the last arrival. With failing
       attempts repeating every 259 cycles at the reset values, that is up
       to 96 cycles in 259, so the field gives the wrong diagnosis it
       exists to give.
     - high
     - The row register loads only in the window and the gather and while
       the tiles are off, and holds otherwise. That hold misses setup at
       SS on the spares of 2.0, so the field is left out of 2.1 with it,
       rather than read live.
     - ECO feasibility record (bits 0, 6 and 7 at -97.2, -13.1 and
       -88.4 ps); pending row ``tiles_found_field``; the field reads 0 in
       every phase of a loop of failing attempts in the patched bench's
       checker run
   * - 33
     - The incremental router on the full database also moves neighbours
       and clock trunks, and the tile's M5 and M6 carry signal and clock
       wires, so frozen M5 and M6 fail and the ECO's sign-off fails.
     - high
     - The changed nets are routed alone in a scratch session from the DEF
       with every other net held as special wiring, on M2 to M4, and
       spliced into the 2.0 DEF. A changed net that has wires on M5 or M6
       keeps all of its 2.0 wiring and gets a branch from its new pins.
       ``frozen.layers`` is set before routing, with a goal on
       ``nets_rerouted``.
     - ``[frozen]`` in both ECO sign-off runs with the release bars; the
       mask comparison of each level
   * - 34
     - Renaming a used spare counts as a cell removed and one added (and a
       flop as a change of the clock tree) in ``[frozen]``; keeping the
       name fails the spare view's tie check and the power cycle's check
       that spare flops read 0.
     - high
     - Used spares keep their names, and both scripts take the used spares
       from the committed patch list. Goals of no cell added, removed,
       resized or moved.
     - ``[frozen]`` and the goals; the 2.1 spare-cell views; the power
       cycle on the ECO'd netlists
   * - 35
     - Each bench holds 11 of its 12 runs at 54 to 59 s, and CI took 31
       minutes at 2.0, so seven new tests as runs of their own and a second
       set of function checks would break the bench limit and push CI
       further.
     - medium
     - The new tests join the register and checker runs. CI runs bench,
       coverage and mutants on the ECO configurations only, and the
       spliced route takes seconds.
     - Bench run times and the CI duration in the record "Release 2.1"
   * - 36
     - "The word the checker compares next" contradicts "a cycle without a
       compared word changes nothing", and inverting bit 0 of a word whose
       only error is bit 0 lowers the counts, so a bench written from the
       plan fails correct hardware.
     - high
     - ``inject`` inverts received bit 0 of the word compared at the edge
       that ends the write strobe (an XOR at the D input of
       ``difference[0]``), with the counters' usual rules, and directed
       cases for a clean word, a word whose only error is bit 0, a
       saturated counter, ``check_en`` low, a carry up and ``check_en``
       falling in the same write.
     - Directed tests in the patched bench's checker and register runs;
       equivalence of the ECO'd tile with the patched RTL

Lesser findings taken into the plan: the top's spares are spread along
1 mm, so the feasibility step counts the spares within reach of each join
before the patch list is fixed (it found none within 60 um of the found
flags' end bits); a spare flop already sits on its clock tree, and none of
the functions needs one.

Release 3.0 plan review
-----------------------

The plan for the 128-lane derivative was reviewed against the requirements,
its job plan and the released files of releases 2.0 and 2.1 before the job
plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 37
     - A tile of about 144 um with channels of 10 to 12 um steps 154 to
       156 um along the 50 um bump grid, so the pads drift 28 to 42 um over
       the row and tiles 2 to 5 hold only two whole VDD_RX pads; with two
       pads the top's VDD_RX drop rises from 1.21% to about 1.94%, over its
       1.9% share.
     - high
     - Tiles at a step of three bump pitches (150 um), so every tile sees
       the same sites, with tiles of 140 to 146 um and channels of 4 to
       10 um; the row plan, the tile's bump floor and the floorplan check
       ask for three whole VDD_RX pads.
     - Bump check of the netlist check (three VDD_RX, two VSS and one VDD pads over every tile) and the floorplan check, with the cases ``bump_two_supply_pads`` and ``floorplan_shifted``; the IR sum of both levels (record "First layouts and sign-off at release 3.0")
   * - 38
     - Three VDD_RX pads a tile in the alternating pattern of 2.0 take all
       48 sites of two rows, and leave VDD with no bump while the top's own
       cells grow 1.6 times.
     - high
     - The bump map is planned rail by rail before the outline: six sites
       a tile, three VDD_RX and VSS and VDD on the other three, split by an
       estimate of each rail's drop; the die height keeps both rows over the
       tiles.
     - The bump map and its drop estimate per rail, with the grid trial (record "Bump map and floorplan at release 3.0"); IR per rail in both levels' sign-off and their sum
   * - 39
     - ``found_q`` loaded during WINDOW and GATHER still reads 0 for a tile
       whose lanes all find the header, from each window's start to its
       last arrival, in up to 108 of every 259 cycles of a loop of failing
       attempts, so a ``TILES[23:16]`` read from it gives the wrong
       diagnosis.
     - high
     - ``found_all``: eight flops of their own in the retraining unit,
       loaded once an attempt at the edge from GATHER to CHECK, cleared by
       the rx reset and 0 while the tiles are off; ``found_q`` keeps
       following the tiles for CHECK.
     - The checker run reads ``TILES`` in each of the 99 cycles of a failing-attempt loop, in GATHER of the first failing attempt and in CHECK of the passing one, with the model predicting the field; it fails on a live read, a load in WINDOW or GATHER, a load one phase late and a missing clear

Lesser findings taken into the plan, each with its cover:

* The tile's port budgets rested on a 1,000 um row; they are derived again
  from the 3.0 row, where the end tiles' pins stand about 540 um from the
  middle (record "Tile floorplan at release 3.0").
* The bench's cycle limits were fixed numbers that 128 lanes outgrow; they
  are set from measured 128-lane runs (each run's watchdog at 1.5 times its longest of seeds 1 to 5; the seed regression of seeds 1 to 50 on the frozen bench).
* Seven scan chains a tile, not six, keep every chain under about 2,000
  flops (the scan shift and capture through all seven chains of each tile).
* The common loop's gain at the reset value of ``ILO.gain_shift`` rises 1.6
  times with 128 lanes; its reset value and range are set again (``ILO.gain_shift`` resets to 1; the ``lane_toggle`` run locks after an rx reset at the FE model's largest frequency error, both signs, with jitter, and checks the ILO code's range).
* CI took 31 minutes at 2.0 against its 30-minute aim and the tile grows
  1.6 times; its duration is recorded (record "First layouts and sign-off at release 3.0").

Release 3.0 closure findings
----------------------------

The faults that the closure of release 3.0 found in the bench, the records
and the acceptance run, each with its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 40
     - The power-cycle bench compared every payload word exactly, so the
       one bit that a step down never samples (design specification,
       "Sampler swap near the wrap") failed the acceptance run on seed 1,
       on the RTL and on the routed netlists alike. The first full pass
       recorded an RTL pass that came from a build before the gain shift's
       reset value changed.
     - high
     - The bench notes each swap fall with the code at 64 or more and
       accepts a word whose only wrong bit is the unsampled one, holding a
       copy of the next bit; the counter check allows the same count. The
       requirement's error-free data stays listed against the step down.
     - Register-by-register comparison of tile 7 between the RTL and the routed netlists, RTL seeds 1 to 12 before and after, the bit's position and polarity mutated, ``+flip_bit`` (record "Power cycle at release 3.0"); seeds 1 to 4 on the routed netlists in the release run
   * - 41
     - Skew draws past the specification's skew range of 127 unit
       intervals (lane 1 at exactly 8 words, lanes up to 127.99 UI, drift
       carried past the range) in the main and power-cycle benches failed
       two regression runs and stood on other seeds.
     - medium
     - Every draw within 127 UI, drift included, and a watch that fails any
       attempt that sees the lanes further apart, except where a run goes
       past on purpose.
     - The watch seen failing with the old draw; the seed regression, seeds 1 to 50, 550 of 550 in both simulators (record "Bench at the skew range")
   * - 42
     - The specification said that two lanes 8 words apart with their
       swaps apart always fail; they fail only where the earlier header
       lies at the last offset of its raw word (1 alignment in 16).
     - low
     - Specification ("Deskew target and lock") and integration notes
       ("Lane skew at eight words") corrected; ``skew9`` places the header
       at that offset.
     - ``skew9``: lock at 127 UI with no error, every attempt failing at 8 words with the failure count rising and ``ad_valid`` low, each seen failing with its expectation inverted
   * - 43
     - The simulator met an internal fault in every gate-level power cycle
       and went on at a lower level, which no run had looked at.
     - low
     - The routed netlists run in the simulator's plain form, which met no
       fault and gave the same words, 16% faster.
     - Seed 1 in both forms, same word at the same cycle (record "Power cycle at release 3.0")
   * - 44
     - The two mutant survivors of the 3.0 draw rested on arguments.
     - low
     - Proofs in ``tb/proofs``: ``scan_gates`` for the clock gates' test
       enable, and ``arrival_saturation`` with ``attempt_timing`` for the
       arrival's saturation in attempts that reach their load.
     - ``make proofs`` (each proof passes and its bad task fails); an attempt cut by a power-down stays outside the proof and listed

Release 3.1 plan review and closure findings
--------------------------------------------

Release 3.1 recovers the top's added cells (record "The top's added cells
at release 3.0"). Rows 45 to 49 are the five findings of the review of its
plan, rows 50 to 55 the faults that its closure found, each with the run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 45
     - The plan would have changed margins and clock taps before knowing
       where the 14,745 hold buffers sat and what asked for them.
     - high
     - The hold paths of the 3.0 top traced by class first (nominal skew,
       derate behind the common point, common point, uncertainty, hold time,
       padding) and the added cells counted by class and by the repair that
       added them, with their power.
     - ``make hold-trace`` and ``flow/checks/top_cells.py`` on the 3.0 layout (record "The top's added cells at release 3.0")
   * - 46
     - A register whose clock moves changes the mean arrival that every
       port budget counts from, flat hold and the FE view's balance.
     - high
     - No clock tap moved. The top's tree was built again on the new
       placement, so the mean arrival was measured again and the FE view's
       balance follows it (510.1, 391.4 and 323.0 ps), stated to
       integration; every port class and flat hold in every mode were read
       on the 3.1 layout.
     - Sign-off's clocks check and ``fe-view-balance``; ``make hold-trace`` and flat timing on the 3.1 layout (record "Release 3.1")
   * - 47
     - A later output-stage clock moves hold from the adapter ports to the
       D pins, which the tile promises only at its own mean.
     - medium
     - The D pins were read first: without padding their worst hold is
       17.7 ps against the 20 ps that a tile pin keeps, so a later stage
       clock gains no path on both sides and the taps stay.
     - Record "The top's added cells at release 3.0" (output stage D against adapter ports)
   * - 48
     - Taking out buffers could take port buffers that sign-off's
       electrical check asks for.
     - medium
     - Every switching port keeps its buffer (7,189 at the end); only the
       layout tool's cures of nets over the tiles, which no limit asks for,
       were turned off.
     - Sign-off's electrical check (every digital port buffered) in the release run
   * - 49
     - Scan order and shift hold would change if registers were clocked
       later.
     - low
     - No register's clock moved, so the chains stay stitched by place with
       no lockup latch and no new port; shift hold at FF was read before and
       after.
     - Shift hold at FF: +21.2 ps at 3.0, sign-off's shift mode on the 3.1 layout in the release run; ``scan-shift-top``
   * - 50
     - Three hold repairs on three parasitic views (clock tree, global
       routes, extracted wires), each to 20 ps and each padding ends that
       met the margin narrowly, left 15,637 hold cells where the extracted
       wires asked for far fewer.
     - high
     - Hold is repaired once, on the extracted wires, to a margin by path
       class, and only at ends that miss it.
     - Top hold cells 15,637 to 2,358 (record "Release 3.1")
   * - 51
     - The top's ECO read its constraints before the extraction, so the
       register that the port budgets count from was found on unrouted
       wires, 30 ps later than sign-off's, and the adapter ports were
       padded for it.
     - high
     - The ECO and the finish stage read the constraints after the
       parasitics.
     - Flow and sign-off read the same reference register; record "Release 3.1"
   * - 52
     - Flat timing counts the output ports' budgets from a tile register,
       which shares less of the tree, and read them up to 35.2 ps worse
       than the flow: flat hold at FF -0.4 ps at ``scan_out[57]``.
     - high
     - Output ports take a hold margin of 40 ps.
     - Flat hold at FF +6.0 ps in every mode (record "Release 3.1")
   * - 53
     - Sign-off's extraction reads the top's hold up to 13.4 ps worse than
       the flow's, and the FE's chip check read ``fe_ilo_code`` 17.7 ps
       worse than the port budget.
     - medium
     - Routing margin 15 ps; the FE codes inside the 40 ps of the output
       ports.
     - Per-endpoint comparison of both extractions on the 3.1 layout; ``fe-integration`` at every corner
   * - 54
     - With the layout tool's cures gone, a net behind ``scan_mode``, held
       constant by case analysis, had no slew in the flow and 321.5 ps in
       sign-off (limit 320 ps).
     - medium
     - The route stage repairs slews with ``scan_mode``'s case analysis
       lifted.
     - Sign-off's electrical check, 19 of 19
   * - 55
     - The scan chain and enable trace did not know the clock inverter
       (``CKINVDC``) that setup repair now puts on data nets, and stopped.
     - low
     - The trace takes it for an inverter.
     - ``scan-shift-top`` on the 3.1 top; the cases of the scan check still fail as they should

Release 3.2 findings
--------------------

Release 3.1 delivered words that were not the lane's stream while
``ad_valid`` was high in four cases, each with every input within its
documented range; in the first three the RTL did what the specification
described. Rows 56 to 59 give them, and row 60 a check that CI had left
out. Each test named below fails on the RTL of 3.1 (``1d3f87b``) and passes
on that of 3.2 (record "Release 3.2").

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 56
     - The first attempt after power-up started one edge into ON, while the
       common loop was still taking out the FE's frequency error. At a
       frequency error of 200 a lane's own loop follows at most about 128 a
       cycle, so a lane locked on its header then fell a unit interval
       behind without a step and tracked the next bit: words one bit off
       under ``ad_valid`` until the next attempt.
     - high
     - No attempt starts in the first 1,024 cycles of ON; the first starts
       1,025 edges after the sequencer enters it.
     - ``first_attempt``
   * - 57
     - A carry up at delay 0 held the delay and repeated a word, and every
       later word came one word late, but the lane error reached the valid
       flag through two tile stages and the row register, 8 edges after
       the first late word was at the port.
     - high
     - The lane raises its error when the step's code leaves the code
       register, FE_CODE_DELAY + 4 edges ahead of the carry; the tile sends
       it in one stage and the valid flag takes it, so ``ad_valid`` is low
       from the first word sampled at the new code.
     - ``carry_hold``; proof ``error_ahead``
   * - 58
     - A carry down between the match and the load at arrival 0 saturated
       the arrival at 0, so the lane loaded the target instead of one more
       and locked one word ahead of the others (and alike at 255).
     - high
     - The arrival is kept exactly, two bits wider; the tile's latest
       arrival and ``ARRIVAL`` take it within 0 to 255.
     - ``arrival_ends``; proof ``arrival_exact``
   * - 59
     - A lane disabled through a window kept ``STATUS.locked``, whose flop
       sat behind the lane_en gate where the window start did not reach
       it, and counted as locked when enabled again, three words off.
     - high
     - The lock and lane error flags run on the free clock, the window
       start clears them on a disabled lane, a disabled lane is not locked
       and drops a pending load.
     - ``lane_off_window``
   * - 60
     - CI built the top to its GDS but never judged it: its routing and
       slack check, scan shift and equivalence ran only in the release
       command.
     - medium
     - The three join the CI targets.
     - ``make ci`` (record "Release 3.2")

Release 3.3 findings
--------------------

Release 3.2 counted its wait before the first attempt from the entry to ON,
which lets the common loop settle only while the lanes see transitions. A
far end that answers ``ad_train`` as the specification states but sends
nothing before it is first asked is within every documented range. Row 61
gives the case. Its test fails on the RTL of 3.2 and passes on that of 3.3
(record "Release 3.3").

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 61
     - With a far end idle until the first rise of ``ad_train``, the lanes
       saw no transitions in the 1,024 cycles of ON, the ILO code was still
       at 128 when the first attempt judged the headers, and a lane could
       lock one bit off with ``ad_valid`` high until the next attempt, which
       with ``WINDOW_PERIOD`` at 0 never comes. Such a far end answers
       ``ad_train`` as the specification states.
     - high
     - A wake request opens the wait: ``ad_train`` rises at the first edge
       in ON, stays high 1,008 cycles and falls for 16 before the first
       attempt's rise, 1,024 edges after the wake's. No window opens in the
       wake, and the far end may send anything before it is first asked.
     - ``first_attempt_idle`` (in ``repairs``); ``+test=loop`` at gain
       shift 0
