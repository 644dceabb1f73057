Receive phase tracker: design specification
============================================

The receive phase tracker (RXPT) is one receive module of a compute chiplet.
Each rx_clk cycle it takes 16 data and 16 edge samples per lane from the
analog front end (FE), locks each lane's sampling phase with a bang-bang loop,
steers the shared injection-locked oscillator (ILO) from the sum of all lane
errors, deskews the lanes and hands one 16-bit word per lane to the adapter.
The process is ASAP7 and rx_clk runs at 1.5 GHz (666 ps).

The block has two levels. Eight copies of the hardened tile ``rxpt_tile`` sit
on the switched rail VDD_RX. The top ``rxpt_top`` stays on VDD and holds the
clamps, the common loop, retraining, the management port and the power
sequencer. There are no memories and no macros other than the tiles.

Ports and registers are specified in the interface document (sections
"Top ports", "Tile ports" and "Register map"). This document gives the
behaviour, the pipeline, the floorplan and the budgets.

Sizes
-----

All widths follow from ``rxpt_pkg``.

=====================  =========  =========================================
Parameter              Value      Meaning
=====================  =========  =========================================
``N_TILES``            8          tiles in the row
``LANES_PER_TILE``     16         lanes a tile (10 to 18; 16 gives 128 lanes)
``WORD_W``             16         bits a lane word
``CODE_W``             7          interpolator code bits
``ILO_W``              8          ILO code bits
``MAX_DELAY``          10         largest word delay
``ARRIVAL_W``          8          window cycle counter and arrival bits
``FE_CODE_DELAY``      3          code-to-sample delay of the FE, in cycles
``TILE_SCAN_CHAINS``   7          scan chains a tile
``TOP_SCAN_CHAINS``    3          the top's own chains (rx_clk west and east, mgmt_clk)
=====================  =========  =========================================

Bit order
---------

Bit 0 of every sample word and output word is the earliest bit in time.
A 32-bit header or PRBS value is sent bit 0 first.

Lane
----

Pipeline
~~~~~~~~

Latency is counted in rx_clk edges. Edge 1 is the edge at which the tile
input register captures a sample word. An event of edge N is launched by
that edge.

====  ==================================  ==================================
Edge  Lane code path                      ILO code path
====  ==================================  ==================================
1     tile input register                 tile input register
2     votes and first compression         votes and first compression
3     net vote                            net vote
4     loop filter, phase accumulator      tile sum, first stage
5     code register (tile output)         tile sum, second stage (tile output)
6     spare                               pair sums in the top
7                                         quad sums
8                                         total of eight tiles
9                                         ILO integrator, drives the port
10                                        spare
====  ==================================  ==================================

The lane code leaves the tile from its code register and reaches
``fe_pi_code`` through a clamp and a port buffer, with no register in the
top. The ILO code leaves the integrator register through a port buffer.
The bench figures ``lane_code_latency_cycles`` and
``ilo_code_latency_cycles`` are the edge numbers of the launching edge in
this table (5 and 9).

Phase detector
~~~~~~~~~~~~~~

For unit interval k (0 to 15) of a word, d(k-1) is the previous data bit
(for k = 0 the last data bit of the previous word), d(k) the data bit and
e(k) the edge sample taken half a unit interval before d(k).

* No vote when d(k-1) = d(k).
* Early (+1) when d(k-1) differs from d(k) and e(k) = d(k-1): the
  transition lies after the edge sample, so the sampling point is early.
* Late (-1) when d(k-1) differs from d(k) and e(k) = d(k).

Edge 2 registers four partial sums of four votes each (-4 to +4). Edge 3
registers the net vote, -16 to +16, as a 6-bit signed value. A disabled lane
(``CTRL.lane_en`` low) registers a net vote of 0.

Loop filter
~~~~~~~~~~~

The loop filter holds a signed 16-bit integral accumulator ``I`` and an
unsigned 16-bit phase accumulator ``P``. With net vote v, proportional shift
kp (``CTRL.kp_shift``) and integral shift ki (``CTRL.ki_shift``), at edge 4:

* ``I <= sat16(I + (v << ki))`` (saturating at -32768 and 32767) while
  ``CTRL.integral_en`` is set, else ``I <= 0``
* ``P <= P + (v << kp) + (I >>> 6)`` (modulo 2^16, ``I`` before its update)

The integral path is off after reset. The forwarded clock gives every lane
the same frequency, and the common loop through the ILO removes a common
frequency error only while the lane votes carry it. With lane integrals on,
each lane absorbs the error itself, the total vote averages zero and the ILO
code stops short, so every lane's code keeps turning and wraps.

The lane's own code is p = ``P[15:9]``. Edge 5 registers the code that
the FE sees, f, which the sampler swap below derives from p, and it drives
the tile's ``fe_pi_code`` bits. The proportional and integral terms are
each at most 2,560 in size, so p moves at most 5 codes a cycle. A disabled
lane holds ``I``, ``P``, the swap flag and the votes in its pipeline, so its
first three updates after a re-enable apply the votes of the last three
words that it sampled before the disable. ``I``, ``P`` and the code reset
to 0.

Both shifts are applied at edge 3, with the shift values of that cycle,
because the shift and the three-operand add of ``P`` do not fit one cycle
together.

Increasing the code moves the sampling point later by 1/128 of a unit
interval. The code is cyclic: code 0 samples one unit interval earlier than
code 128 would, so if the FE's code stepped from 127 to 0 it would deliver
one bit a second time, and from 0 to 127 one bit would never be sampled.

Sampler swap near the wrap
~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane whose lock point sits at the code wrap would dither across it, and
every wrap down loses a bit. So the lane keeps the code that the FE sees
away from the wrap. The lane's own code p = ``P[15:9]`` is where it samples
its data. A swap flag moves the FE's code half a unit interval:
f = (p + 64 x swap) mod 128 is the code that the code register holds and
that drives ``fe_pi_code``. While swap is set, the FE's edge sampler sits at
the lane's data point and its data sampler half a unit interval later, so
the lane takes its data bit k from the FE's edge sample k and its edge bit k
from the FE's data sample k - 1 (for k = 0 the last data sample of the
previous FE word).

* Swap rises when it is clear and the new p is 0 to 15 or 112 to 127. It
  falls when it is set and the new p is 40 to 88. The flag is updated at
  edge 4 with P and registered with the code at edge 5.
* Each raw word carries the swap flag of the code it was sampled at, that
  is the flag launched ``FE_CODE_DELAY`` edges before its capture, and the
  lane takes its data and edge bits by that flag. Everything after the
  input selection (votes, header search, aligner) sees only the lane's data
  and edge bits.
* With these bounds p never reaches the FE's wrap while swap is clear, nor
  64 while it is set, so the code register never wraps between 127 and 0.
  The sampling instant moves by a whole unit interval only when the flag
  changes with p at 64 or more: a rise there moves it one unit interval
  earlier, so the first bit of the word repeats, which is a step up; a fall
  there moves it one unit interval later, so one bit is never sampled,
  which is a step down. A change with p below 64 moves nothing.
* A full turn of p upward thus makes one step up, and a full turn downward
  one step down, whatever the dither at the bounds, since each bound is at
  least 24 codes from the next.
* ``STATUS.code`` shows f and ``STATUS`` bit 7 the swap flag. Swap resets
  to 0, and the first update after reset sets it with no step.

Bit slip and word delay
~~~~~~~~~~~~~~~~~~~~~~~

The lane forms its output stream from the raw words with a bit slip s (0 to
15) and a word delay d (0 to ``MAX_DELAY``). The aligner takes each raw word
three edges after its capture. It holds bits s to 15 of the previous raw
word and completes the output word with the first bits of the next one, so
slip 0 gives the previous raw word itself. Output words enter a delay line,
and the tile output register takes the word d places behind the newest. The
output word that ends in the raw word captured at edge c is in the tile
output register at edge c + 5 + d. Slip, delay and arrival reset to 0.

Each raw word carries the step, if any, of the code that it was sampled at,
so the slip steps on exactly the first raw word sampled at the new code,
that is the word captured ``FE_CODE_DELAY`` edges after the edge that
launched the new code.

* A step up moves the slip one step up. The first bit of that raw word
  repeats the last bit of the word before and is dropped.
* A step down moves the slip one step down. The bit before that raw word
  was never sampled, and a copy of the word's first bit takes its place, so
  the stream keeps its bit positions and only that bit is wrong.
* A step up from slip 15 completes no output word in its cycle, so the slip
  becomes 0 and the delay falls by one. A step down from slip 0 completes
  two, so the slip becomes 15 and the delay rises by one. Every output bit
  keeps its latency.
* Slip and delay change in the cycle in which the stepped word reaches the
  aligner.
* A carry that would take the delay outside 0 to 10 holds the delay at its
  end, which repeats or drops a word. On a locked lane the lane sees such a
  carry coming at the edge at which the code of its step leaves the code
  register, ``FE_CODE_DELAY`` + 4 edges before the carry: a step up with
  slip 15 and delay 0, or a step down with slip 0 and delay 10, with no
  step of the other direction on its way and no override set. At that edge
  it sets the sticky lane error (``STATUS.lane_error``) and clears
  ``STATUS.locked``, which requests a retraining window, so that
  ``ad_valid`` falls before the first word sampled at the new code (section
  "Valid strobe"). The slip and delay then at the lane are those that the
  step meets, because two steps in one direction lie at least 10 cycles
  apart. A carry outside the range that was not foreseen, where an override
  was cleared while the step was on its way, sets the error when it
  happens.
* While ``CTRL.slip_ovr_en`` is set the aligner uses ``CTRL.slip_ovr`` and
  neither steps nor carries. While ``CTRL.delay_ovr_en`` is set the output
  register takes the word ``CTRL.delay_ovr`` places back (an override above
  10 acts as 10) and carries leave the delay as it is. ``STATUS`` shows the
  lane's own slip and delay. Under a slip override the lane's own slip takes
  no step, and under either override its own delay takes no carry, so both
  can fall out of step with the stream. Neither override affects
  ``STATUS.locked`` or ``ad_valid``, and software retrains after clearing
  one.
* A disabled lane holds its datapath, the delay line included, so the words
  it sends around its re-enable are not aligned. A write of
  ``CTRL.lane_en`` to 1 starts the datapath ``LANE_START_CYCLES`` (12)
  cycles later, while the tile's lock check counts the lane, not locked,
  from the write: ``ad_valid`` falls 10 edges after the write, before the
  first word of the restarted datapath reaches ``ad_data`` 14 edges after
  it. The rule above holds for a lane from that word on. A write to 0 stops
  the lane at once, and a lane enabled through the tile reset starts with
  it.

The requirement that the bench checks is: from lock to the next window,
output word m of every enabled lane carries bits 16m+c to 16m+c+15 of the
lane's transmitted stream, for one c common to all lanes. Steps keep this,
at the cost of one bit for a step down.

Header search
~~~~~~~~~~~~~

While the tile's window flag is high, the search compares the 32-bit
``HEADER`` register against all 16 bit offsets of the last three raw words
(48 bits): the word in the input register and the two before it, with the
window flag of the same cycle. At the first match inside a window, the
lowest offset if several match, the lane records

* its arrival, the value of the tile's window cycle counter (0 at the first
  cycle of the window, saturating at 255) in the cycle of the compare,
* the slip that makes the header's bit 0 the first bit of an output word,
  which it loads at once,
* ``STATUS.found``.

Found, arrival and slip change two edges after the compare, when the
aligner reaches the raw word in which the header starts. The output words
of that edge still follow the old slip. A disabled lane never matches,
and a lane disabled after its match drops the pending load, so it is not
locked in that attempt.
A match is dropped if its 32 bits run across the start of a raw word that
carries a slip step, because the raw words hold a missing or repeated bit
there. The lane may then miss the header, and the attempt fails.
Every lane of every tile sees the window flag in the same cycle, so
arrivals compare across tiles. ``STATUS.found``, ``STATUS.locked`` and
``STATUS.lane_error`` are cleared in the first cycle of each window, on a
disabled lane too.

From the edge after the one that loads the slip until the delay is loaded, a
slip carry changes the recorded arrival instead of the delay: a carry that
would add one word of delay subtracts one from the arrival, and the other
way round. A carry before that, the one of the header's own raw word
included, changes the delay. The delay is then loaded from the corrected
arrival. A carry in the cycle of the load, and every carry after it,
changes the delay.

The corrected arrival is kept exactly, so it can reach -1 and 256. The
carries between a match and the load alternate in direction, because 16
steps one way take longer than any attempt, so it stays within one of the
count. The tile's latest arrival and the lane's ``ARRIVAL`` register take
it within 0 to 255. An arrival of -1 then counts as 0, which leaves the
target above every lane's arrival, and a lane with an arrival of 256 loads
no delay and is not locked.

Deskew target and lock
~~~~~~~~~~~~~~~~~~~~~~

When the window closes, each tile reports the latest arrival of its enabled
lanes that found the header, and whether every enabled lane found it. The
top takes the latest over all tiles, adds one and sends the result back as
the deskew target T. Each enabled lane loads ``d = T - arrival``. The lane
whose header came last gets delay 1, and a lane-to-lane skew of up to 8
words less one unit interval gives delays up to 9, which leaves one word at
each end for wrap carries. The sampler swap of each lane can add one unit
interval to the skew that the headers see, so two lanes 8 words apart whose
swaps differ take their headers 129 bits apart. Where the earlier header lies
at offset 15 of its raw word, the later one arrives 9 words after it, and
the earlier lane asks for a delay of 10 and is not locked. A skew of 127 unit
intervals gives at most 128 bits, which is always within 8 words.

In the cycle in which the lane sees ``rt_target_load`` (one edge after the
tile pins), an enabled lane that found the header loads the delay if ``T -
arrival`` lies in 0 to 9, and ``STATUS.locked`` is set with it at the next
edge. Otherwise the lane keeps its delay and is not locked. A second load
in one window changes nothing. ``STATUS.locked`` is cleared at the start of
each window, by a lane error and while the lane is disabled, because a
disabled lane's datapath stops while its stream goes on.

PRBS checker
~~~~~~~~~~~~

The checker runs on the lane's aligned words as the aligner writes them
into the delay line, so a delay load does not disturb it. From the rise of
the tile's attempt flag (``rt_active``), the first header in that stream
(two consecutive words equal to ``HEADER[15:0]`` and ``HEADER[31:16]``)
arms it. From the next word on it compares each word with PRBS31 (x^31 +
x^28 + 1):

* ``s(n) = s(n-31) XOR s(n-28)``, with ``s(0)`` to ``s(30)`` equal to
  ``SEED[0]`` to ``SEED[30]``;
* the first checked word holds ``s(0)`` to ``s(15)``, the next ``s(16)`` to
  ``s(31)``, and so on.

``BIT_ERRORS`` counts differing bits and ``WORD_ERRORS`` words with any
difference, both saturating at 2^32 - 1 and cleared by a write. The checker
counts only while ``CTRL.check_en`` is set, the lane is locked and the
attempt flag is low. A word that enters the delay line at edge x is
compared at edge x + 1 and counted at edge x + 3, if the checker is still
armed and enabled then.

* A cycle that writes two words (a carry down) compares only the second,
  and the sequence moves on by both. A header whose two halves are the two
  words of such a cycle arms the checker, and one whose second half is the
  first word of such a cycle does not.
* The checker is disarmed at the rise of the attempt flag, while the lane
  is disabled, and while ``CTRL.check_en`` is low outside an attempt. It
  then waits for the header of the next attempt.

A write to ``CTRL`` with bit 20 (``inject``) set injects one error, so that
software can prove each lane's counters and their read path without a bad
line. The lane's ``CTRL`` write strobe is high in one
cycle, and at the edge that ends it, where the other ``CTRL`` fields load,
the compare register takes received bit 0 of the word it compares inverted
(an XOR at the D input of ``difference[0]``). Bit 20 is not stored and
reads 0. The counters then follow their usual rules on the changed word:

* A clean word counts one bit error and one errored word, and a word whose
  only error is bit 0 then counts as correct. A saturated counter stays
  saturated.
* The compare clock runs only during an attempt or while ``CTRL.check_en``
  is set, so a write while it is stopped changes nothing. Neither does a
  write at an edge that compares no word (a carry up), or one that the
  checker would not count (not armed, not locked, or during an attempt).
* A write that clears ``CTRL.check_en`` and sets ``inject`` compares the
  changed word, since the compare takes the enable from before the write,
  but the counters no longer add it two edges later, because the enable is
  then low.
* In a carry down only the second word is compared, and that word is
  changed.

Clock gates
~~~~~~~~~~~

Each lane has nine clock gates, each in front of a bank of registers that
loads under one enable, so that no register of the bank holds its value
through a multiplexer of its own:

======================  ===============================================  ==========================
Gate                    Enable                                           Registers
======================  ===============================================  ==========================
``u_datapath_gate``     ``CTRL.lane_en``, once started                   phase detector, loop
                                                                         filter, deskew but
                                                                         not its two flags
``u_check_gate``        attempt flag or ``CTRL.check_en``                header search, checker
                                                                         compare
``u_line_gate``         the started enable without a carry up            delay line
``u_sequence_gate``     arming, or an armed checker taking a word        PRBS sequence
                        while its compare clock runs
``u_ctrl_gate``         write of CTRL                                    CTRL fields
``u_seed_gate``         write of SEED                                    SEED
``u_header_gate``       write of HEADER                                  HEADER
``u_bit_errors_gate``   count enable or write of BIT_ERRORS              BIT_ERRORS
``u_word_errors_gate``  count enable or write of WORD_ERRORS             WORD_ERRORS
======================  ===============================================  ==========================

The count enable is ``CTRL.check_en`` and the checker armed. The lane
registers, the bus endpoint, the net vote register and the checker's
arming state never sit behind the lane_en gate, so a lane written off can
be written on again. Nor do the deskew's lock and lane error flags, so that
the window start clears them on a disabled lane. The tile reset opens every gate, so the synchronous
reset reaches every flop that has a reset. The sample input registers, the
delay line and the other word registers have none and fill with samples
through the open gates. The bus endpoint hands each lane a registered
one-hot write strobe for each register, so every gate's enable is at most
two gates behind registers. The gates' test enable is ``scan_en``.

Tile
----

* ``rxpt_tile_sum`` adds the 16 lane votes in two stages (edges 4 and 5)
  into a signed 10-bit tile error, registered at the tile output.
* ``rxpt_skew_max`` gives the latest arrival among the enabled lanes that
  found the header, and whether all enabled lanes found it and are locked,
  each in two register stages, and whether any enabled lane has a lane
  error, in one.
* The bus endpoint takes one register request at a time and answers after a
  fixed number of cycles.
* The reset pipeline registers ``tile_rst_n`` twice and fans it out.
* The window counter counts from the first cycle of the window flag.

Top
---

Phase gather and ILO loop
~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile error passes its clamp and is added in pairs (edge 6), quads
(edge 7) and the total of eight (edge 8). The ILO integrator is a 20-bit
unsigned accumulator ``A`` that resets to 128 * 2^12:

* ``A <= clamp(A + (total << g), 0, 2^20 - 1)`` with g = ``ILO.gain_shift``,
  where 8 to 15 act as 7 so that the add stays within 20 bits
* ``fe_ilo_code = A[19:12]``, or ``ILO.override_code`` while
  ``ILO.override_en`` is set.

A positive total (lanes early) raises the ILO code, which moves every lane's
sampling point later from cycle to cycle.

Loop gain
~~~~~~~~~

While the lanes track, a common frequency error f (in 1/65,536 of a unit
interval a cycle) moves every lane's code by f a cycle, which the lane's
proportional path does with a mean net vote of f / 2^kp. The N lanes' votes
then move ``A`` by N * f * 2^g / 2^kp a cycle and the ILO code by that over
2^12, and each code changes the FE's phase step by ``ILO_STEP`` (2). So each
cycle the ILO takes away a share

    G = ILO_STEP * N * 2^g / 2^(12 + kp)

of the error. At 128 lanes and the reset kp of 4, G = 2^g / 256. The same g
gives 1.6 times the share of 80 lanes, where release 2.1's g = 2 gave
1/102.

The lanes' own loops sit inside this one. With about 8 transitions a word
of PRBS31 and a peak jitter J, a lane's net vote is about 8e / J for a phase
error e within the jitter, so its code takes a share K = 2^kp * 8 / J of e
a cycle. The two loops form one of second order with omega_n^2 = G * K and
a damping of zeta = sqrt(K / G) / 2:

==============  =======  ===============  =============  =============
g               G        Time constant    zeta at        zeta at
                         (cycles)         J = 2,600      J = 5,200
==============  =======  ===============  =============  =============
0               1/256    256              1.78           1.26
1               1/128    128              1.26           0.89
2               1/64     64               0.89           0.63
3               1/32     32               0.63           0.44
4               1/16     16               0.44           0.31
2 at 80 lanes   1/102    102              1.12           0.79
==============  =======  ===============  =============  =============

The ILO code also reaches the samples about 12 cycles after the votes that
moved it (edge 9 and the FE's 3), which takes damping away as G grows.

``ILO.gain_shift`` resets to 1 for 128 lanes: the share nearest release
2.1's (0.8 of it), with zeta at 0.89 or more up to the FE model's largest
jitter and no overshoot. Shifts of 0 to 2 are the range in use: zeta stays
at 0.63 or more, and 0, the slowest, still brings the ILO code within 6
codes of its target about 630 cycles after the wake request's rise, before
the first attempt (section "Retraining"). The field takes 0 to 15 all the
same.

The bench showed this at the FE model's largest frequency error and jitter
(``+test=loop`` with ``+ilo_gain=G`` at commit ``790297d``, seeds 1 to 3,
both signs, jitter 5,200), counted from the release of the rx reset. The
far end of this test sends a constant level from the rx reset until the
first rise of ``ad_train``, the wake request, which comes 186 cycles after
the release; the first attempt rises 1,210 cycles after it:

=====  =================  ================  =======================================
g      Lock (cycles)      Code within 6     Code over the next 2,000 cycles
                          (cycles)          (target 228 and 28)
=====  =================  ================  =======================================
0      1,493              807 to 826        227 to 228, 28 to 29
1      1,493              485 to 498        228 to 229, 27 to 28
2      1,493              322 to 359        227 to 229, 27 to 29
3      1,493              282 to 301        227 to 229, 27 to 29
4      1,493              268 to 275        225 to 232, 25 to 31
5      1,493              238 to 258        187 to 255, 0 to 70 (between the rails)
=====  =================  ================  =======================================

Every lock is the first attempt's, and at g = 0 to 4 the code stays within
6 of its target. None of the 36 power-ups (18 runs, both signs) showed a
wrong word; at g = 5 the code swings between the rails and the run fails
its span, as at release 3.2. On the
RTL of release 3.2, which asked the far end nothing before the first
attempt, the same test at g = 0, +200, seed 1 found the ILO code at 128 at
the first attempt, and lane 82 delivered words one bit off under
``ad_valid`` (15 failures). The run ``lane_toggle`` checks the reset value
in every sign-off of the bench (section "Verification").

Retraining
~~~~~~~~~~

A retraining attempt has four phases.

1. Lead: ``ad_train`` rises, and stays high for ``TRAIN_LEAD`` cycles before
   the window opens. The far end answers every rising edge of ``ad_train``
   with filler words, then exactly one header, then its payload, which in
   test is PRBS31 from the seed.
2. Window: the window flag to the tiles is high for ``WINDOW_LENGTH``
   cycles. Lanes search for the header.
3. Gather: the top waits for the tiles' latest arrivals, computes the
   target, sends it with a load strobe and then reads every tile's lock.
4. Tail: if every tile reports all its enabled lanes locked, ``ad_train``
   stays high for ``TRAIN_TAIL`` more cycles and then falls. Otherwise the
   lock failure count in ``STATUS`` is raised, ``ad_train`` falls for 16
   cycles, and a new attempt begins with a new lead.

An attempt starts after the wake request of a power-up, on a write of
``CONTROL.retrain``, when the period counter (``WINDOW_PERIOD``, 0 for none)
expires, and when any tile reports a lane error after lock.

``TRAIN_LEAD`` and ``WINDOW_LENGTH`` must cover the round trip to the far
end, its filler and the largest lane skew, so that each lane's header
arrives inside the window. The far end sends no header at any offset in its
filler.

The events of an attempt, in rx_clk edges from the rise of ``ad_train``
(``rt_active`` to the tiles rises with it), with W = ``TRAIN_LEAD`` +
``WINDOW_LENGTH``. A ``TRAIN_LEAD``, ``WINDOW_LENGTH`` or ``TRAIN_TAIL`` of
0 counts as 1. Retraining reads ``TRAIN_LEAD`` at each rise of ``ad_train``,
``WINDOW_LENGTH`` when the window opens and ``TRAIN_TAIL`` at the lock
decision, so a write during an attempt acts from the setting's next read.

==========================  ==================================================
Edge                        Event
==========================  ==================================================
``TRAIN_LEAD``              ``rt_window`` rises
W                           ``rt_window`` falls
W + 12                      ``rt_target_load`` high for one cycle, with
                            ``rt_target``
W + 19                      lock decided
W + 19 + ``TRAIN_TAIL``     ``ad_train`` falls after a pass
W + 19, W + 35              ``ad_train`` falls after a failure, and rises for
                            the next attempt
==========================  ==================================================

* The target is the largest ``rt_arrival_max`` over the tiles, as it stood at
  the tile pins in cycle W + 7, plus one, saturating at 255. The last
  arrival reaches the pins at W + 4. ``DESKEW`` is written at every load.
* An attempt passes when every tile shows ``rt_locked_all`` and
  ``rt_found_all`` at its pins in cycle W + 17, one cycle after the
  ``TILE_LOCK_LATENCY``. A pass sets ``STATUS.locked``, and the start of an
  attempt clears it (a retry after a failure is no start). A failure adds
  one to the lock failure count, which saturates at 255.
* ``TILES.found_all`` holds each tile's ``rt_found_all`` as it stood at the
  pins in cycle W + 10, taken at edge W + 12 with the target into eight
  flops of their own. The rx reset and leaving ON clear them, and
  otherwise they change only there, so a read between attempts, or in an
  attempt before its edge W + 12, returns the flags of the last gather
  since the sequencer entered ON (0 before the first). While failing
  attempts repeat, a tile whose lanes missed the header thus reads 0 in
  every cycle, and one whose lanes found it but failed the lock reads 1.
  The lock check reads the row register, which follows the tiles every
  cycle.
* Each entry into ON begins with a wake request. ``ad_train`` rises at
  the first edge in ON, stays high for 1,008 cycles and falls for 16, as
  after a failed attempt, and the first attempt rises 1,024 edges after
  the wake's rise, 1,025 edges after the sequencer enters ON. The far end
  answers the wake's rise as it answers any rise, with filler, one header
  and its payload, so the lanes see transitions through the wait whatever
  the far end sent before it was asked. The wake opens no window:
  ``rt_active`` and ``rt_window`` stay low, the tiles search for nothing,
  no lock is judged and no failure is counted.
* No attempt starts in the first ``LOOP_SETTLE_CYCLES`` (1,024) cycles of
  ON. A lane can follow the common phase only once the common loop has
  taken out most of the FE's frequency error (at most about 8 votes x 2^4
  = 128 of a frequency error of 200 at the reset ``kp_shift``), and a
  header matched before that can be one bit off by lock, with no step to
  show it. At the slowest gain shift in use (0) the ILO code comes within 6
  of its target about 630 cycles after the wake's rise (section "Loop
  gain"). A retrain write, a period expiry or a lane error in those cycles
  starts nothing.
* A lane error starts an attempt only when none is in progress and the
  last one passed. Lanes clear their error at the start of the window.
* The period counter runs while ``CONTROL.periodic_en`` is set,
  ``WINDOW_PERIOD`` is not 0 and the sequencer is in ON. It restarts when
  it starts to run, at every start of an attempt and at every expiry, and
  takes a new ``WINDOW_PERIOD`` only when it restarts. An expiry during an
  attempt is dropped, so periodic attempts start exactly ``WINDOW_PERIOD``
  cycles apart.
* ``STATUS`` bit 7 is high from the first rise of ``ad_train`` to its last
  fall, the wake request and the 16-cycle gaps included. Leaving ON ends
  the wake request or an attempt at once and clears ``STATUS.locked``.

Valid strobe
~~~~~~~~~~~~

The top keeps a sample-time valid flag that is high only while the tiles
are on, every enabled lane is locked and no retraining attempt is in
progress (from the rise of ``ad_train`` to its fall). ``ad_valid`` is high
for an output cycle only if the flag was high at every capture edge whose
word can appear in that cycle at any delay from 0 to ``MAX_DELAY``. So
``ad_valid`` is low on every word that any lane sampled during retraining,
and the lead and tail cover the words in flight at both ends.

A raw word captured at edge c reaches ``ad_data`` at edge c + 6 + d for a
word delay d, and the aligned word also carries bits of the word captured
at c - 1. The flag of capture edge c is the state in the cycle before c:
the sequencer in ON, the last attempt passed, no attempt in progress,
every tile showing ``rt_locked_all`` and none showing ``rt_lane_error``.
``ad_valid`` at edge u is the AND of the flag over the captures u - 17 to
u - 6, so it falls 7 edges after ``ad_train`` rises and rises 18 edges
after it falls. A lane error set at edge L, the edge at which the code of a
step leaves the lane's code register, is at the tile pins at L + 1 and in
the top's row register at L + 2, so the flag is low from capture L + 3, the
first word sampled at the new code. At delay 0 that word reaches
``ad_data`` at L + 9, where the word that the held delay repeats would
stand, and ``ad_valid`` is low there. In every power state other than ON,
``ad_valid`` is low from the next edge and the flag history is cleared.

Power sequence
~~~~~~~~~~~~~~

The sequencer runs on rx_clk. ``pwr_rx_good`` passes an ``rxpt_sync``.

==========  ==================================================================
State       Action and exit
==========  ==================================================================
OFF         clamps set, tile reset asserted, ``pwr_rx_on`` low. Leaves when
            ``CONTROL.power_on`` is set, the rail is seen low and
            ``MIN_OFF_CYCLES`` (64) have passed.
RAMP        ``pwr_rx_on`` high. Waits for the rail good flag.
SETTLE      waits ``SETTLE_CYCLES`` (32).
TILE_RESET  tile reset held for ``TILE_RESET_CYCLES`` (32) with rx_clk
            running, then released.
FLUSH       waits ``FLUSH_CYCLES`` (24) until the tile pipelines hold only
            fresh samples.
RELEASE     clamps released. With ``CONTROL.pause`` set, waits for a write
            of ``CONTROL.resume``.
ON          wake request, retraining and data (section "Retraining").
            Clearing ``CONTROL.power_on``, or the rail good flag falling,
            leaves for DOWN.
DOWN        ad_valid dropped, clamps set, tile reset asserted, then
            ``pwr_rx_on`` dropped, each one cycle after the other, then OFF.
==========  ==================================================================

The cycle counts are exact. OFF lasts at least 64 cycles from its entry,
and the rail must be seen low inside it. RELEASE lasts one cycle unless
``CONTROL.pause`` is set, and then waits until ``CONTROL.resume`` is written
or pause is cleared (``STATUS.paused``). ``pwr_rx_on`` rises at the edge
that enters RAMP, ``tile_rst_n`` at the edge that enters FLUSH, and the
clamps open one edge after the edge that enters RELEASE. The clamp enables
cross the row in two register stages, a decision at the middle of the row
and a copy beside each tile.

Clearing ``CONTROL.power_on`` in RAMP, or clearing it or losing the rail
good flag in SETTLE to ON, leads to DOWN. With DOWN entered at edge k,
``ad_valid`` is low from k + 1 and the clamps are set at k + 2. A tile
access that is still outstanding holds DOWN in its first cycle until
``tile_busy`` is low, and the clamps are then set two edges after the
first cycle with ``tile_busy`` low. ``tile_rst_n`` falls one edge after the
clamps, and ``pwr_rx_on`` one edge after that, together with the entry to
OFF. An rx reset enters OFF at once, with the clamps, the tile reset and the
rail request all set at one edge.

``CONTROL.power_on`` resets to 1, so the block powers up after reset.
While ``scan_mode`` is high the clamps are open and ``pwr_rx_on`` is high
whatever the sequencer does. Both are forced after their registers, so
that a scan shift through the sequencer never switches them. Tile registers
lose their contents with the rail and return to their reset values, which
make a working link with the default header and seed.

Management
----------

Packets
~~~~~~~

A packet is a header word followed by its write data.

========  ==============================================================
Bits      Header field
========  ==============================================================
31:24     signature, 0xA5
23:22     operation: 0 read, 1 write, 2 and 3 unknown
21:18     word count less one (1 to 16 words)
17:16     reserved, 0
15:0      first register address
========  ==============================================================

A header is bad when the signature is wrong, a reserved bit is set, the
operation is unknown, or any address of the packet lies outside the map.
The words of a packet address consecutive registers from the first.

Every packet gets one response of fixed length: for a read operation, the
count of data words (zeros for every register not read), then the status
word; otherwise the status word alone. A bad header whose operation field is
not read is followed by count data words, which are skipped.

========  ==============================================================
Bits      Status field
========  ==============================================================
31:24     signature, 0x5A
15:8      number of registers accessed
3:0       0 done, 1 bad header, 2 unavailable, 3 aborted
========  ==============================================================

The count is the number of accesses answered done, and the code is that of
the first access that was not.

A tile access while the tiles are off or in reset (power state other than
RELEASE or ON) is answered as unavailable and writes nothing. After the
first access that is not done, the packet's later accesses are skipped.
``mg_req_ready`` is low while either domain is in reset and while the
decoder is busy with a packet's accesses or its response.

The decoder keeps no copy of a packet. A write starts in the cycle in which
its data word is taken, and the data word of a read is offered as soon as
its access ends, so the next access waits until that word has been taken.

While the mgmt side sees the rx domain in reset, the decoder starts no
access and holds ``mg_req_ready`` and ``mg_rsp_valid`` low. A response word
that was offered is withdrawn and offered again, unchanged, after the reset.
A packet caught by an rx reset goes on afterwards: an access in flight ends
aborted and skips the rest, but when none was in flight the remaining
accesses run after the reset. Both signals fall at most 4 mgmt_clk cycles
after ``mgmt_rst_n`` falls at the port, and at most 5 rx_clk plus 4 mgmt_clk
cycles after ``rx_rst_n`` falls.

Bridge
~~~~~~

``rxpt_cdc_bridge`` carries one request at a time with a four-phase level
handshake. The mgmt side holds the request (write, address, data) and
raises ``req``. The rx side sees ``req`` through a three-flop synchronizer,
performs the access on the register bus, holds the read data and status and
raises ``ack``. The mgmt side sees ``ack`` through its synchronizer, takes
the data and drops ``req``, and the rx side then drops ``ack``.

The held words cross without synchronizers, because they are stable
whenever the other side samples them.

Resets of one side:

* Each side's ready state passes a synchronizer into the other domain. A
  side is not ready while in reset, and the rx side stays not ready after
  its reset until it has seen ``req`` low. A side in reset reads as idle.
* A reset drops that side's handshake level at once, but clears its held
  words only after ``RX_BRIDGE_HOLD`` (16) rx cycles or ``MGMT_BRIDGE_HOLD``
  (4) mgmt cycles of reset, when the other side can no longer sample them.
  The held status clears to aborted and the held request to a read, so a
  late sample could never complete as done or write.
* A transfer whose acknowledge the mgmt side's synchronizer has caught
  completes with the data the rx side held, even after an rx reset. A
  transfer ends aborted, with zero read data, when the mgmt side sees the
  rx side leave ready before it has caught the acknowledge. An acknowledge
  that an rx reset drops within one mgmt_clk cycle can be missed, so
  aborted means that the access may or may not have taken place.
* A request caught by an mgmt reset may still be executed once with its
  held address and data, and never with changed ones. An access whose
  request dropped before it ended raises no acknowledge.
* The mgmt side takes a request only while it is ready, sees ``ack`` low
  and sees the rx side ready. The rx side takes one only while it is
  ready, has ``ack`` low and sees the mgmt side ready. No transfer is
  repeated or invented.

Register bus
~~~~~~~~~~~~

``rxpt_reg_bus`` registers the bridge's request beside the bridge and
answers it a fixed number of rx_clk cycles later. Cycles are counted from
the bridge's request cycle as 0.

=======================  ===============================================
Access                   Answer (``done``)
=======================  ===============================================
top register             cycle 2
tile, tiles ready        cycle 8 (``rb_sel`` in cycle 2, ``rb_ack`` in cycle 6)
tile, tiles not ready    cycle 2, unavailable
=======================  ===============================================

* A tile request is registered twice on its way along the row: in the
  request register and at the ``rb_`` outputs. The clamped answers are
  ORed and registered once for each half row.
* ``tiles_ready`` is sampled in cycle 1. A tile that gives no ``rb_ack`` in
  cycle 6, because it is clamped, is answered unavailable with zero data.
* ``tile_busy`` is high from cycle 1 to cycle 7, when the answer has passed
  the clamps. The power sequencer sets no clamp while it is high, and it
  must drop ``tiles_ready`` no later than the cycle in which it samples
  ``tile_busy`` low before setting the clamps.
* A top register write takes effect at the end of cycle 1, and
  ``retrain_pulse`` or ``resume_pulse`` is high in cycle 2.

Resets
------

``rx_rst_n`` and ``mgmt_rst_n`` are active low and asynchronous at the
port. Each passes an ``rxpt_sync`` into a synchronous reset of its domain,
because the ASAP7 scan flops have no asynchronous reset, so the clock must
run during reset.

* An rx reset clears the top's rx logic, the tiles (through ``tile_rst_n``),
  the power sequencer and the rx side of the bridge.
* An mgmt reset clears the decoder and the mgmt side of the bridge, and
  drops a packet in progress with no response.

Minimum reset lengths, with both clocks running:

* ``rx_rst_n``: 64 rx_clk cycles. It must cover the synchronizer (3), the
  tile reset pipeline (2 in the top, 2 in the tile), the deepest pipeline to
  clear (the word delay and output registers, 14), the bridge hold (16) and
  two mgmt_clk cycles for the mgmt side to see the reset (4 rx cycles), with
  margin.
* ``mgmt_rst_n``: 16 mgmt_clk cycles, covering its synchronizer (3), the
  bridge hold (4) and the rx side's synchronizer (3 rx cycles), with margin.

Front-end view
--------------

Behavioural model
~~~~~~~~~~~~~~~~~

The bench's FE model (``tb/rxpt_fe_model.sv``) delivers words for each lane:

* Slot k of word n is sampled at time ``16n + k + code/128 + phi(n)`` unit
  intervals, where ``code`` is the lane's code launched ``FE_CODE_DELAY``
  edges before the capture and ``phi`` the common phase set by the ILO.
* The data sample is the transmitted bit whose interval
  ``[b + skew, b + 1 + skew)`` holds that time plus jitter; the edge sample
  is taken half a unit interval earlier.
* Each cycle ``phi`` grows by ``(ilo_code - 128) * ILO_STEP - f_err``, so
  the common loop must cancel a frequency error.

The module has no parameters. Its widths come from ``rxpt_pkg``, and its
settings are variables of the bench package ``rxpt_tb_pkg``, which a bench
may set before or during a run. Phases count in 1/65,536 of a unit interval.

=====================  ========  ===========================================
Setting                Default   Meaning
=====================  ========  ===========================================
``lane_skew[lane]``    0         skew of the lane's stream (words, bits and fraction)
``lane_drift[lane]``   0         change of that skew every cycle
``jitter_peak``        2,600     peak sampling jitter (about 0.04 UI), at most 5,200
``ilo_step``           2         phase step per ILO code and cycle (``ILO_STEP``)
``frequency_error``    40        phase lost every cycle (``f_err``), cancelled at ILO code 148; -200 to 200
``phase_start``        20,000    common phase at the start
=====================  ========  ===========================================

The largest frequency errors, -200 and 200, are cancelled at ILO codes 28
and 228, which leaves 28 codes to each end of the code's range for the
loop's transient and noise. The largest jitter doubles the default.

The code-to-sample delay is built into the model's registers and equals
``FE_CODE_DELAY`` (3). The model does not read that parameter, so a change
of it needs a change of the model. The model takes the transmitted stream
from the far-end model (``tb/rxpt_far_end.sv``), so the hand-off carries
both with the two packages.

Timing view
~~~~~~~~~~~

Chip integration times the FE against the block with a black box
(``views/fe/rxpt_fe.v``) and a Liberty view at SS, TT and FF, which
``make fe-view`` writes from ``rxpt_pkg`` into ``build/handoff_fe``, with
the model. The cell ``rxpt_fe`` has the block's FE ports in the other
direction and ``rx_clk`` as a clock output, on which the chip's clock is
created.

The view holds budgets, not characterized figures. The block counts its FE
budget from the mean clock arrival at its registers (section "Port
budgets"). The FE samples and takes codes on its own clock, which the
specification balances with the block's, so every arc carries that arrival
as a clock balance B on top of the budget:

=========================================  ============  =========================
Arc from ``rx_clk``                        Value         SS / TT / FF (ps)
=========================================  ============  =========================
``fe_data``, ``fe_edge`` launch, latest    B + 233.1     670.4 / 567.3 / 508.2
``fe_data``, ``fe_edge`` launch, earliest  B             437.3 / 334.2 / 275.1
``fe_pi_code``, ``fe_ilo_code`` setup      233.1 - B     -204.2 / -101.1 / -42.0
``fe_pi_code``, ``fe_ilo_code`` hold       B             437.3 / 334.2 / 275.1
=========================================  ============  =========================

* B is the block's mean rx_clk arrival at its registers, taken from the
  top's whole sign-off run at commit ``cfa870f`` (release 2.0). It follows the
  block's clock tree and must be renewed with every new tree.
  ``make fe-view-balance`` compares it with the latest sign-off report.
* The earliest launch carries an always-true ``sdf_cond``, because OpenSTA
  otherwise gives both launch arcs the values of the last one.
* The corners are the kit's (0.63 V and 100 C, 0.70 V and 25 C, 0.77 V and
  0 C). Assumed, not characterized: 5 fF on every FE input (the load of the
  block's output constraints), output transitions of 38/29 ps (rise/fall)
  at SS, 25/21 at TT and 18/16 at FF (the kit's BUFx2 into about 6 fF, the
  driver of the block's input constraints), and an ideal edge at ``rx_clk``.
* OpenSTA reads each file with warning 1214 on every timing group, because
  the groups relate to an output pin. It builds the arcs all the same.

``make fe-view`` reads each file with OpenSTA, links it to the black box and
fails unless every sample bit has an earliest and a latest launch 233.1 ps
apart, and every code bit a setup and a hold that add up to 233.1 ps, all
from one balance. ``make fe-view-cases`` runs the view and balance checks on
the bad inputs in ``tests/cases/fe_*`` and passes only if each fails.

``make fe-integration`` times the FE paths of the routed top at each corner,
first alone under its functional constraints and then as a chip with the
FE instance, the block's uncertainty and derates, and no derate on the FE's
arcs. With the layouts of commit ``9f20340`` and that balance, the worst
slacks were (ps):

======  ===============  ===============  ===============  ===============
Corner  Samples, setup   Samples, hold    Codes, setup     Codes, hold
        (block / chip)   (block / chip)   (block / chip)   (block / chip)
======  ===============  ===============  ===============  ===============
SS      133.7 / 145.6    45.4 / 96.1      62.0 / 52.6      114.2 / 68.7
TT      218.0 / 225.5    29.8 / 69.9      159.8 / 154.5    83.4 / 46.9
FF      267.5 / 273.8    17.8 / 50.7      212.1 / 207.7    65.1 / 34.3
======  ===============  ===============  ===============  ===============

The hold slacks differ most, because the block counts its budget from the
derated arrival at one register and sees its clock through a BUFx2 driver,
while the chip takes B as the mean without derates and an ideal clock edge.
An FE view without the balance (``tests/cases/fe_unbalanced_ff.lib``)
misses hold by 230 ps at FF, which ``make fe-integration-case`` shows.

Verification
------------

The bench (``tb/rxpt_tb.sv``) drives the top through the FE and far-end
models, and the reference model (``tb/rxpt_ref_model.sv``) judges every
port in every cycle and every register read. Sign-off runs it at both
levels, the tile's copies tested where they stand in the top. It holds the
twelve runs that sign-off allows. The tests of release 3.0 joined existing
runs, and those of releases 3.2 and 3.3 make up the twelfth:

* ``checker``: ``TILES.found_all`` read at each of the 99 cycles of a loop
  of failing attempts in turn, one read every 76 cycles, which the loop's
  length does not divide. The first tile's lanes wait for a header that the
  far end never sends, and one lane of every other tile arrives nine or ten
  words before the latest, so those tiles find the header and fail the
  lock. Lead, window and filler are short (16, 48 and 16) so that the loop
  repeats every 99 cycles. Further reads fall in the gather of the first
  failing attempt (the passing one before it still shows), in the check of
  the passing attempt after the loop, in the tail of an attempt, in the
  pause after a power cycle and in the lead of the first attempt after it.
  The model predicts the field in every cycle.
* ``checker``: the inject cases of section "PRBS checker" on the first
  tile's 16 lanes: a clean word, words whose only error is bit 0, and
  ``check_en`` low and falling in the same write. One lane of every tile
  keeps ``check_en`` low through its header and raises it within the
  attempt, and its checker stays armed. Two lanes of every tile step under
  their slip overrides and keep their slip. The first tile's lanes without
  a header show no lock after the delay load of a failing attempt.
* ``wraps``: the lanes at delay 9 carry twice, to delay 10 and past it,
  and hold at 10.
* ``registers``: ``STATUS.revision`` reads 4 and ``TILES.lanes_per_tile``
  16, and writes of ones and zeros to ``STATUS`` and ``TILES`` change
  nothing.
* ``lane_toggle``: after an rx reset, lock at frequency errors of 200 and
  -200 with jitter 5,200 and the gain shift at its reset value, the ILO code
  within 6 codes of its target and never at either end of its range
  (``FIGURE loop_*``, section "Loop gain").
* ``skew9``: both sides of the skew limit (section "Deskew target and
  lock"). Lanes 0 and 1 are first steered to p of about 100 with their
  sampler swaps apart (lane 0 clear, lane 1 set), and lane 0's header is
  placed at offset 15 of its raw word. At 127 unit intervals apart they lock
  at delays 9 and 1 with equal slips and count no error over 300 cycles. At
  exactly 8 words apart three attempts fail, lane 0 found but not locked,
  the arrivals 9 words apart, the lock failure count rising as the model
  predicts and ``ad_valid`` low throughout.

The run ``repairs`` takes the four cases that release 3.2 mends and the one
that release 3.3 mends, in five parts that can also run alone (``+test=``
with the part's name):

* ``carry_hold``: the latest lane drifts from delay 1 through a carry to
  delay 0, and a second carry up there is held. No valid word is broken,
  and ``ad_train`` rises 7 edges after the lane error.
* ``arrival_ends``: with a window of 255, a lead of 32 and a tail of 4, the
  earliest headers arrive at 0 with offsets 0 to 3, and lanes carry down to
  an arrival of -1 before the delay load.
* ``lane_off_window``: a lane 70 to 110 unit intervals behind the others is
  switched off through a passing attempt and on again. It is not locked
  afterward, and none of its words changes while ``ad_valid`` is high.
* ``first_attempt``: power-ups at frequency errors of 200 and -200 with
  jitter 200, which check the time of the first attempt (a retrain written
  in the wait starts nothing) and the ILO code within 6 of its target at
  it. A third power-up at 200 with jitter 5,200, gain shift 0 and a filler
  of 119 words draws its skews and jitter from a seed of its own, whatever
  the run's seed. In these power-ups the far end sends its payload from
  the time the tiles are on. On the RTL of release 3.1 (``+loose_timing
  +no_wake``) the third locks a lane one bit off under ``ad_valid``.
* ``first_attempt_idle``: three power-ups from both resets, at 200 and
  -200 with jitter 200 and the reset gain shift and at 200 with jitter
  5,200 and gain shift 0, each drawing its skews and jitter from a seed of
  its own and each followed by a power-up after an rx reset. The far end
  holds its lines at a constant level until the first rise of
  ``ad_train``, the wake request. The ILO code must be within 6 of its
  target at the first attempt's rise, and every valid word right. On the
  RTL of release 3.2 (``+loose_timing +no_wake``: the model then expects
  no wake request) the ILO code is 128 at every first attempt.

Every lane skew that the bench draws lies within the skew range of 127 unit
intervals from the opening of each window to its delay load, drift
included, and a watch fails any attempt that sees the lanes further apart.
The runs that go past the range on purpose (the first part of ``skew9`` and
its 8-word test, the failing loop of ``checker`` and the carries past the
high end in ``wraps``) turn the watch off for that part.

The carry-up and saturated-counter inject cases need a port that no bench
of the top has, so the unit bench of the lane registers and checker
(``tb/rxpt_inject_tb.sv``) keeps them.

Each run has a watchdog in rx cycles, 1.5 times the most that the run took
over seeds 1 to 5 with 128 lanes, rounded up to a thousand, and the bench
prints the wait that came nearest its limit. The runs of commit
``083289a`` took, in the release run of 3.3, at the top and the tile (the
simulator's wall time of each run):

================  ========  =================
Run               Watchdog  Seconds, top and
                            tile
================  ========  =================
``workload``      12,000    4.3, 4.1
``rx_reset``      26,000    11.4, 10.0
``both_resets``   7,000     2.7, 2.7
``mgmt_packets``  13,000    4.3, 4.3
``lane_toggle``   20,000    6.6, 7.4
``wraps``         70,000    25.0, 26.3
``skew9``         22,000    8.0, 9.0
``power_header``  37,000    13.4, 14.7
``window_edges``  21,000    7.3, 7.8
``registers``     182,000   71.0, 63.5
``checker``       103,000   39.3, 34.7
``repairs``       43,000    12.9, 14.9
================  ========  =================

Sign-off counted 194 s for the runs at the top and 197 s at the tile,
against its 40 s. ``registers`` alone needs 66,536 cycles of errored words
to carry both counters past 2^16, and the model's cost grows with the
lanes.

=======  ======================  ======================  ==========================
Level    Lines                   Branches                Mutants (all, control)
=======  ======================  ======================  ==========================
Tile     414 of 414 (100%)       133 of 134 (99.3%)      29 of 30, 20 of 20
Top      982 of 986 (99.6%)      379 of 383 (99.0%)      26 of 30, 19 of 20
=======  ======================  ======================  ==========================

The figures are those of the release run of 3.3, whose survivors are
those of 3.2. Two of the top's survivors are those of 3.0, tile 6's answer
flop held at 1 in reset and a clock gate's test enable, which shows only
while ``scan_en`` is high. The other four touch logic of 3.2 that no run
reaches yet: one lane's early
error for a step down, two lanes' start after a re-enable, and one lane's
exact arrival before its first match (``tb/pending``). Mutants that no
test can catch have proofs in ``tb/proofs``, each with a task that must
pass and a bad task that must fail:

* ``answer_reset``: tile 6's answer flop held in reset is equal at the
  ports.
* ``new_words_reset``: a lane's word count loading 1 in reset, a survivor
  of release 2.1's draw.
* ``scan_gates``: with ``scan_en`` high a lane equals at its ports a lane
  whose nine clock gates take any enable, so every gated bank loads on
  every clock. The bad task ties the delay-line gate's test enable low, as
  the top's survivor does.
* ``attempt_timing``: at a tile's retraining ports, from the top's
  retraining unit and power sequence, the window lasts at most 255 cycles,
  the target load comes exactly 13 cycles after its last cycle, and a cut
  attempt is followed by the tile reset within 9 cycles; while the wake
  request and its gap last, the retraining unit is idle and the tiles see
  no attempt, window or target load. It assumes that the bus is never busy
  for more than 8 cycles in a row, as one tile access holds it for 7.
* ``loop_steps``: from the phase detector and loop filter with free words
  and settings, no up and down step leaves the code register at once,
  steps in one direction leave at least 10 cycles apart, p moves at most 5
  codes a cycle, and at most 13 more steps go one way than the other in
  any 300 cycles. The other proofs assume these facts.
* ``arrival_exact``: between a lane's match and its delay load, the exact
  arrival stays within one of the count recorded at the match, under the
  attempt timing above. An attempt cut by a power-down or the top's reset,
  and a slip override changed between the match and the load, are outside
  this proof.
* ``error_ahead``: on a lane with free inputs, a carry up at delay 0 or down
  at delay 10 on a locked lane finds the lane error set and the lane
  unlocked from the edge at which the step's code left the code register,
  if no override was set in the 9 cycles before the carry, and the carry's
  own error never finds a locked lane then. The bad task takes the early
  error away.

Size and lane count
-------------------

The lane came out larger than the plan's 2,400 cells. Its 688 flops are
mostly the 11-word delay line, the three-word header window, the register
file and the two 32-bit counters. On ASAP7 the scan flop has only QN and no
enable, so a register read by logic needs an inverter, and at release 1.0
every register that held under an enable was rebuilt each cycle through an
AND-OR gate as well. The first synthesis of the tile set
``LANES_PER_TILE``, at the slow corner with LVT cells:

==============  ==============  ===========  ===================================
Lanes a tile    Tile cells      Registers    Note
==============  ==============  ===========  ===================================
16              61,207          11,113       first synthesis
11              41,857          7,713        trial
10              37,122          7,033        chosen, nearest 37,000
==============  ==============  ===========  ===================================

Release 2.0 made the lane smaller at the same function: clock gates on the
banks that share an enable, no reset where the pipeline is flushed with the
clock running in reset, and the kit's weak inverting gates free for
synthesis, so that logic reads QN without an inverter. A lane is now 3,417
cells against 3,694: deskew 872, header search 732, registers and counters
683, loop filter 348, checker 324, lane level 289, phase detector 163 and
six cells of clock gates. The tile's own units add about 1,270. The tile
synthesizes to 35,444 cells and 4,473 um2, against 38,143 and 5,354.

The sweep of the lane count with this lane still puts 10 lanes nearest the
tile's estimate of 37,000 placed cells (41,100 estimated at 1.16 times the
synthesized cells, 11 lanes 45,200), so the block keeps 80 lanes and 1,280
output bits. The routed tile holds 41,167 cells, 40,761 without its spare
cells, 1.15 times its synthesized cells. The top synthesizes to about 8,100 cells of its own and ends at
about 25,900 with its clock tree, port, repair and hold buffers, well below
the plan's 30,000, because only the clamps, output registers and control
sit there.

Release 3.0 takes the larger tile that this lane needs and puts 16 lanes in
it, so the block has the specification's 128 lanes and 2,048 output bits.
The tile synthesizes to 56,629 cells and 7,116.8 um2, 3,425 a lane. Its
shared logic grows with the lanes to 1,829 cells, in the skew maximum, the
bus endpoint and the tile sum (run record "First synthesis at release
3.0"). The routed tile holds 65,613 cells, 64,936 without its spare cells,
1.16 times its synthesized cells.

Planned size with this lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's sizes (a tile of 16 lanes in about 37,000 placed cells, the
block in about 330,000) rest on a lane of about 1,900 to 2,300 cells. With
the lane of this function (3,417 synthesized cells), the sizes at the
specification's 128 lanes are, estimated from the lane-count sweep (run
record "The lane count at release 2.0") and the routed tile of release 2.0
(1.15 placed cells for each synthesized one):

=======================  ================  ==========================  =========================
Item                     Plan              With this lane, 128 lanes   Release 3.0 tile
=======================  ================  ==========================  =========================
Cells a lane             about 2,300       3,417 synthesized           3,425 synthesized
Tile of 16 lanes         about 37,000      56,359 synthesized, about   56,629 synthesized,
                                           64,800 placed               65,613 routed
Top's own cells          about 30,000      about 40,600 at most
                                           (release 2.0's 25,402
                                           scaled by 128/80)
Block                    about 330,000     about 559,000
Tile outline at 68%      -                 about 13,000 um2 (release   12,973 um2 (143.42 x
                                           2.0: 8,160 um2 for 10       90.45 um)
                                           lanes)
=======================  ================  ==========================  =========================

The top's figure scales all its cells with the lanes, though its
management, retraining and power control do not grow, so it is an upper
estimate. The outline scales release 2.0's tile by the synthesized area
(7,101.2 um2 at 16 lanes against 4,473.0 at 10). Release 2.0 kept 10 lanes
a tile, the count nearest the plan's tile of 37,000 placed cells, and so
80 lanes. 128 lanes at this lane need eight tiles of 16 lanes, or sixteen
tiles of 8 lanes, and release 3.0 takes the first. Its routed tile came out
1.3% over the estimate in cells and 0.2% under it in outline (run record
"Tile floorplan at release 3.0").

Floorplan and clocking
----------------------

Tile
~~~~

* Core 141.26 x 88.29 um (327 rows, 1.6:1), die 143.42 x 90.45 um
  (12,973 um2), 68.3% utilization after placement with repair and spare
  cells and 70.4% after routing (run record "Tile floorplan at release
  3.0"). Routing and grid use M1 to M6 only.
* The core is sized at 68% from the scan netlist's cells (7,940 um2) with a
  growth of 1.055 for taps, port and repair buffers, and from the spare
  cells (77 um2). It has a floor from the top's bump map: the top's row
  laid for that outline (``flow/common/row_plan.tcl``) must hold the VDD_RX
  pads that the map needs over every tile, and rows are added until it
  does.
* The top's step of three bump pitches (150 um) gives a tile three whole
  VDD_RX pads only if its die is 140 to 146 um wide, so the floorplan stops
  outside that range.
* Sixteen lane columns of 8.83 um from south to north. A lane's 39 FE pins
  lie on the south edge in front of its column, and its 16 output pins on
  the north edge above it. The south edge holds 624 pins.
* A north band of 12 rows holds the tile sum, skew maximum, bus endpoint,
  window counter and reset pipeline, with their pins within 24 um of the
  middle of the north edge and the clock pin at the middle.
* VDD_RX and VSS are M6 straps over the whole tile and are its supply pins.
  The M5 and M6 straps stand at a 4.32 um pitch, centred on the core, so
  that no row end is more than half a pitch from a strap. At 5.4 um from
  the west edge the east row ends were fed from one side and the tile
  dropped 0.77% against its 0.5% share.
* Seven scan chains, each over a seventh of the core's width, are
  stitched by location after global placement and take the flops of one
  clock net at a time. They hold 1,580 to 1,695 flops, the spare flops
  included.
* The clock tree starts at the north pin and is built with a skew bound of
  30 ps. It reaches the 11,294 flops, the 52 spare flops and 144 lane clock
  gates through 748 buffers.
* Every port but the clock has a buffer beside its pin.

Top
~~~

* Outline 1,213.92 x 114.75 um. The eight tiles stand unmirrored in a row
  from y = 5.13 um, three bump pitches apart, so that every tile sees the
  same six bump sites. The step is 150.048 um, the multiple of 0.144 um
  nearest 150 um, so that tile origins sit on the M3 and M5 tracks and tile
  pins land on the top's tracks. The sites then drift by 0.048 um a tile,
  0.34 um over the row.
* The channel is what the step leaves: 6.62 um for the tile of 143.42 um.
  It must lie between 4 and 12 um, so the tile must stay between 138 and
  146 um wide. A wider tile would need a wider step, which walks the end
  tiles off their sites.
* The south strip (5.13 um) holds the FE port buffers and the code clamps
  under each tile. The north strip (19.17 um) holds each tile's output stage
  (256 bits) and clamp-enable copy in 5.4 um of rows straight above it, and
  the total, retraining, register bus, power sequencer, decoder and bridge
  in the middle. The inner pair sums stand midway between their tiles'
  error pins (75 um from each), and the outer pairs and the quads at 0.32
  and 0.63 of the way from an end tile's error pins to the middle, so that
  each adder stage gets 150 to 200 um of wire.
* The channels carry only vertical wires and the grid.
* Every ``fe_`` and ``ad_data`` port sits on the edge in line with the tile
  pin it reaches. ``rx_clk`` and ``fe_ilo_code`` are at the south middle,
  the other control ports, the 59 scan inputs and outputs among them, at
  the north middle on M7. The middle M7 pins keep out of a column 0.372 um
  either side of each M7 strap's centre, where the grid puts it (1.0 um
  plus multiples of 2.7 um from the core's west edge). Top signals over the
  tiles use M7 at most.
* The top's own flops form three scan chains after the tiles' 56: rx_clk
  west and east, and mgmt_clk.
* rx_clk climbs the middle channel to the north strip, where an H-tree
  with one leaf a tile reaches the tiles' clock pins. The top's own flops
  hang on local trees balanced to the tiles' internal latency. mgmt_clk has
  its own tree in the middle of the north strip.

Clock trees
~~~~~~~~~~~

The top's rx_clk tree is drawn by script and not left to the tree builder,
so that every tile pin sees the same wire and load:

* a BUFx16f at the port in the south strip drives the climb of about 107 um
  up the middle channel;
* the root in the north strip, 12 um above the tiles, drives one node for
  each half of the row, each half node one for each pair of tiles, and each
  pair node one leaf over each tile's clock pin; every node stands at the
  middle of the pins that it serves;
* a branch gets evenly spaced repeaters, as many as keep its stretches near
  100 um: two on the 300 um from the root to each half node, one on each
  150 um branch to a pair node, none on the 75 um to a leaf;
* each leaf drives its tile's clock pin and the top's own registers over
  its eighth of the row. The builder makes the local tree under the leaf
  and balances it against the tile's internal latency, which it reads from
  the tile's timing model (``max_clock_tree_path``).

The tile's own tree, on its extracted wires with the late derate, brings
the clock to its latest register 245.9 ps after the tile pin at SS and
145.9 ps at FF, and the registers' arrivals spread by 18.5 and 17.9 ps, so
the tile keeps its share of 250 and 40 ps (``make tile-clock``, run record
"Tile floorplan at release 3.0"). Its clock
gates take the clock from 134.7 ps at SS, earlier by design.

The port reaches the tile pins in 314 to 318 ps at SS (the top's share is
350 ps), within 4.3 ps of each other. Flat timing measures an insertion of
549 ps and 45 ps of skew over all 93,552 rx_clk registers at SS, and 347 ps
and 30 ps at FF (run record "Bump map and floorplan at release 3.0"). The
clock gates' inputs arrive earlier, by the gate and its branch, and are
left out of the skew; their enables are timed as gating checks.

Repair and margins
~~~~~~~~~~~~~~~~~~

Setup is repaired to 10 ps in the tile and 30 ps at the top, with SLVT cells
freed only where LVT cells fall short of that. The top's repair runs on
estimated wires, and 30 ps there leaves the routed top its flow margin of
20 ps. Hold is repaired at SS and FF in one session, to 10 ps in the tile
and 20 ps at the top, with the kit's delay cells freed for hold alone. At
the top's route stage hold repair keeps the setup margin, since delay cells
on inputs that short and late paths share otherwise take the setup that
the repair before them won. The top's hold ECO on the extracted wires works
to 20 ps as well. Flat timing reads the tiles' front-end inputs up to
13 ps worse than the tile's model. The clamps and the nets from tile
outputs into them are dont_touch from placement on.

At 16 lanes the tile's LVT cells leave the loop filter's paths into the
swap flag a few ps short of the margin at global routing, so the route
stage frees SLVT cells. The repair then resizes cells on paths that met as
well, and the routed tile holds 3,514 SLVT cells (5.4%).

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that the next functional fix can be made
in metal alone. The placement stage inserts them after global placement and
before it stitches the chains, and they are legalized, routed and filled
around like every other cell. A set holds the gates that small fixes use, at
the drive that synthesis picks for each, all LVT and none of the barred
weak variants:

=====  ============  ======  ===============================================
Kind   Cell          A set   Typical use in a fix
=====  ============  ======  ===============================================
inv    INVx2         2       a lost or wrong polarity
buf    BUFx2         1       a longer wire, a hold repair
nand2  NAND2x1       2       a new term or gate of an enable
nor2   NOR2x1        2       the same in the other polarity
ao22   AO22x1        1       a mux or a second source, in one cell
oa22   OA22x2        1       a gated condition, in one cell
xor2   XOR2x2        1       compares, parity and PRBS terms
xnor2  XNOR2x2       1       the same, inverted
flop   SDFHx1        1       a missing pipeline stage or state bit
=====  ============  ======  ===============================================

Together these make any small function, and the AND-OR, OR-AND and XOR
cells are those that synthesis used most at release 1.0 (6,275 AO32, 2,328
AO221, 507 OA22 and 694 XOR2 in the tile), so a fix needs few of them. A set counts
12 cells with its flop. Each level gets 1% of its cells at global placement
in whole sets, the low end of the custom: 52 sets for the tile's 62,327
cells at release 3.0 and 14 for the top's 16,520 at release 1.0. The
tile's outline takes their area (77 um2) at the planned 68%, since at release 1.0 the routed tile stood 1.1 points
under the netlist check's 72% and reached 72.1% with the spares in the old
outline. The top's area is mostly free, but a trial at 2% left the middle's
repair 15 ps short of setup, against 16 ps to spare at 1% and 5 ps with no
spares on the same tile views. The top's slack moves by about 20 ps with any
change of its placement (run record "Spare cells").

Flops are scan flops like all others. Each clock asks for its share of one
flop a set, by its registers among all, and gets at most the room that its
chains have under 2,000 flops. The tile's 52 go on rx_clk and its seven
chains take them by location. At the top rx_clk takes 13 on its two chains
and mgmt_clk one. The
D pin is tied low and the clock is the root net of its clock, so a spare
flop holds 0 after the first edge and shifts with its chain.

Sets are shared over a grid of bins (15 um in the tile, 7 x 5 bins; 50 um at
the top, 24 x 2) in proportion to the placed logic of each bin, by area and
without buffers and dont_touch cells such as port buffers and clamps. Flops
are shared out in the same way by their clock's registers. Within a bin the
logic is cut from west to east into one group a set, and the set starts at
the cell of its group that lies in the emptiest square of ten rows, with
the distance from the group's centre counted in, so that legalization moves
few placed cells.

Every input of a set sits on a TIELOx1 of the set's own, and the D pin of a
flop on the tie of the first set in its bin, or on one of its own. Gates,
ties and tie nets are dont_touch. Flops stay free,
since a dont_touch flop stops the tree builder. The names give the kind and
the bin, with the column and row counted from the south-west corner of the
core, so a fix finds the nearest of a kind by its name and then its place:

* ``spare_nand2_x3_y1_0`` and ``spare_nand2_x3_y1_1`` are the NAND2s of the
  first set of bin (3, 1), and the next set's start at 2;
* ``spare_flop_rx_clk_x3_y1_0`` is the first rx_clk flop of that bin;
* ``spare_tie_x3_y1_0`` is the tie cell of its first set.

The placement stage writes every spare with its cell and place to
``reports/spare_cells.txt``. Its summary and the final summary count them
as ``spare_cells``, and the placement summary also by kind.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

* M1 and M2 rails, M5 pairs of 0.12 um at 2.7 um in the strips, M6 pairs of
  0.288 um at 5.4 um.
* M7 pairs of 0.544 um at 5.4 um: VDD and VSS in the strips and channels,
  VDD_RX and VSS over the tiles, with via stacks onto the tiles' M6 straps.
* M8 straps of 1.6 um on a 2.7 um grid: VDD and VSS in the strips, and over
  each tile VSS, VDD_RX, VSS, VDD_RX, VSS and VDD in turn. VSS takes half
  the slots, since it carries the current of both rails.
* M9 straps of 2.1 um in groups of VDD_RX, VSS, VDD and VSS at 12.5 um, a
  quarter of the bump pitch, 1.0 um apart as wide M9 requires. A VSS strap
  stands under the centre of every pad, so every pad sees the same straps:
  three VSS, two VDD_RX and two VDD.
* Bumps on a 50 um grid, 24 x 2 sites with 20 um pads, one rail a site. All
  48 sites lie wholly over a tile, six over each in two rows of three, in
  the same pattern over every tile:

  ==========  ========  ========  ========
  Row         West      Middle    East
  ==========  ========  ========  ========
  North       VDD_RX    VDD       VDD_RX
  South       VSS       VDD_RX    VSS
  ==========  ========  ========  ========

  That gives VDD_RX 24, VSS 16 and VDD 8 sites. The pattern is a setting
  of the top; the row plan lays the sites from it, the grid stage writes
  the map (``flow/top/bumps.csv``), and the floorplan and netlist checks
  count every rail's whole pads over each tile against it.

Budgets
-------

Stage timing
~~~~~~~~~~~~

At SS (0.63 V, 100 C) with LVT scan flops, the 666 ps cycle loses 20 ps of
uncertainty, about 73 ps of clock-to-output, about 30 ps of setup and 5%
on-chip variation on the data and on the unshared clock. That leaves about
470 ps of logic inside a tile and about 440 ps on paths across the row,
which is about 12 cell levels. The RTL keeps to three operands into one
adder and adders of about 20 bits.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  =========  ===========
Share                                  Insertion  Skew
=====================================  =========  ===========
Top: port to the tile clock pins       350 ps     40 ps between tile pins
Tile: clock pin to its registers       250 ps     40 ps inside a tile
Top's own flops against the tiles                 40 ps
Total (specification)                  650 ps     120 ps
=====================================  =========  ===========

The trunk to the end tiles needs about 320 ps, which sets the top's share.
We plan 600 ps in all.

Port budgets
~~~~~~~~~~~~

At the top the budgets are the specification's, counted from the mean
clock arrival at the port registers: FE 35% both ways (233 ps), adapter
45% (300 ps), management 50% of 2.5 ns (1,250 ps), and in shift 50% of
5 ns on the scan ports. Crossings and asynchronous inputs are bounded by
one rx_clk period. The specification gives no budget for the rest, so we
set them: ``pwr_rx_on`` 50% of rx_clk, the scan ports 5% each way in the
functional modes (they carry nothing there, since scan_en is held at 0),
and in shift the FE, adapter and management ports at their functional
shares of the shift clock.

The tile's budgets follow from the top's paths. At release 3.0 the row of
tiles is about 1,200 um long (a tile step of 150 um, the top's die about
1,210 x 115 um), and the end tiles' pins stand about 540 um from the middle
of the north strip, where the top's shared registers sit. A repeated wire
along the row takes 0.36 ps a um, the figure of release 2.0 (180 ps for
500 um), so 195 ps for 540 um. Every tile input is driven by a BUFx2 and
every output loads about 3 fF (a clamp input and up to 10 um of wire).
The budgets of the ports that cross the row are their sums rounded up to
10 ps, and in shift they take the same share of the 5 ns shift clock as
their func budget takes of rx_clk.

========================  ==========  ========  =============================================
Tile ports                func        shift     Derivation (ps)
========================  ==========  ========  =============================================
``fe_data``, ``fe_edge``  263 ps      1,780 ps  233 at the top + port buffer 20 + wire 10
``fe_pi_code``            303 ps      1,820 ps  233 + clamp 27 + port buffer 35 + wire 8
other inputs              310 ps      2,330 ps  top clock-to-output 70 + 540 um of row 195 +
                                                skew 40 = 305
other outputs             300 ps      2,250 ps  clamp 27 + row wire 195 + setup 30 + skew 40
                                                = 292
scan ports                310 ps in,  2,770 ps  func: as the other ports; shift: 50% + row
                          300 ps out            wire 195 + clamp 27 + skew 40 = 262
========================  ==========  ========  =============================================

The FE ports stand in line with their tile pins, so the row's length does
not enter their budgets. ``ad_data`` reaches its output stage straight
above the tile, well inside the other outputs' budget.

IR drop
~~~~~~~

The specification allows 3% per rail at 1.25 times the power of all lanes
retraining, that is 2.4% at that power. It is shared between the levels,
since their drops add: the tile gets 0.5% from its M6 pins to its cells and
the top 1.9% from the bumps to the tile pins and to its own cells. At about
38.6 mW a tile the tiles carry about 3.0 W/mm2, which needs the dense M8 and
M9 mesh and feeds across whole pads.

We chose the split of the three sites that VDD_RX leaves over each tile
from release 2.0's drops at the top (sign-off at the power point: VDD_RX
1.21% with two pads a tile, VSS 0.87% with 20 pads, VDD 1.34% with four
pads 250 um apart). At 3.0 the power point draws 1.6 times 2.0's 207.6 mW,
about 332 mW: 55.1 mA a tile and 33.5 mA for the top's own cells at 0.7 V.
VSS carries both. The drop of VDD_RX and VSS scales with the current a pad,
and that of VDD, whose cells lie along the strips, with the current a
micron of row times the square of the pad spacing.

=======  ===========  ==========  ==================  ============
Rail     Pads a tile  Per pad     At the power point  At 1.25 x
=======  ===========  ==========  ==================  ============
VDD_RX   3            18.4 mA     1.29%               1.61%
VSS      2            29.6 mA     1.74%               2.18%
VSS      1            59.3 mA     3.49%               4.36%
VDD      1 (150 um)   4.2 mA      0.64%               0.80%
VDD      2            2.1 mA      about 0.2%          about 0.2%
=======  ===========  ==========  ==================  ============

Two VSS pads and one VDD pad keep every rail under the top's 1.9% share at
the power point, and with the tile's 0.5% the sums at 1.25 times stay under
3% (VDD_RX 2.24%, VSS 2.80%, VDD 0.80%). One VSS pad would not.

The grid trial at the first placement (``make top-ir``, tiles at 38.6 mW,
the top's own cells at 13.2 mW by the placement's estimate without a clock
tree) read VSS at 2.59% on 2.0's mesh. On 2.0's placed top the same trial
read VSS 0.97% against sign-off's 0.87%, so the trial is somewhat harsher,
but not by that much. The M9 groups with two VSS straps and M8 with half
its slots on VSS brought it to 1.64%:

=================================  ======  =======  ======
Trial at the power point           VDD     VDD_RX   VSS
=================================  ======  =======  ======
2.0's mesh                         0.65%   1.11%    2.59%
3.0's mesh (above)                 0.63%   1.15%    1.64%
=================================  ======  =======  ======

The figures are the worst drops to the tile pins and to the top's own
cells (run record "Bump map and floorplan at release 3.0").

Area and outline
~~~~~~~~~~~~~~~~

The tile outline is sized from the placed cell area with scan, repair, taps
and spare cells in, at 68%, with room for the clock tree and hold buffers to
come. The tree and hold buffers took the 16-lane tile from 68.3% to 70.4%,
under the netlist check's 72%. The die must be 140 to 146 um wide for the
top's row of release 3.0 (section "Floorplan and clocking").

The top's row is 8 x 143.42 um of tiles and 7 channels of 6.62 um (the
step of 150.048 um less the tile), plus 10.08 um at each end, 1,213.92 um
in all. Its height is the tile (90.45 um) and both strips (5.13 and
19.17 um), 114.75 um, under the 120 um at which the grid would add a third
row of sites over the north strip. The outline is 139,297 um2.

RTL freeze
----------

Release 1.0's RTL was frozen at commit ``13f11e0`` (the sampler swap near
the code wrap). Release 2.0's RTL is frozen at commit ``a56752f``, which
brings together its last changes: the clock gates on shared-enable banks,
the resets that the function does not need, and the top's three scan
chains. The routed timing of both levels, the whole sign-off runs of
release 2.0, the scan shift and capture through every chain and the review
findings called for no further change. From here on an RTL change needs a reason from a report,
a review or a failing test, written in its commit and in ``runs/``. Coverage
of the bench runs in CI from the freeze on.

The bench reaches all but these points, which stay in the RTL:

* The window counter's saturation in the tile cannot act, since the longest
  window (255 cycles) stops it at 254.
* A header arrival of 255 that then takes a slip carry, and the deskew
  target's saturation at 255, need a header in the last cycle of the
  longest window; the first cannot happen and the second is not reached
  from the ports.
* The default arms of the management decoder's and the retraining unit's
  state machines serve recovery from an unused state code.

Release 2.1
-----------

Release 2.1 adds ``CTRL.inject`` and ``STATUS[31:28]`` as a metal-only
change on the routed databases of release 2.0. Every cell
keeps its name, place and size, so the base layers of 2.0 are reused and
only wires and vias of M2 to M4 change.

* ``rtl/``, ``tb/`` and ``flow/`` stay as release 2.0 froze them, so make
  rebuilds the 2.0 databases byte for byte. A check compares the rebuilt
  DEF, GDS and netlist of each level with the sums of the 2.0 release
  (the 2.0 release's sums) before any ECO stage runs.
* The change of function is a patch to the RTL, and one to the reference
  model and testbench, in ``eco/``. Make applies both to copies in the
  build folder, which the ECO's sign-off configurations
  (``rxpt_tile-eco`` and ``rxpt_top-eco``) read.
* A patch list for each level names the spare that takes each function,
  the pins that leave their tie net and the nets that change. The ECO
  stage routes the changed nets alone on M2 to M4, with every other net
  held, and splices their wiring into the 2.0 DEF. The tile's ECO comes
  first, and the top's ECO and its flat timing read the ECO'd tile.

The plan for 2.1 also held the tiles' found flags of the last attempt, read
as ``TILES[23:16]``. Release 3.0 gives them flops of their own (section
"Retraining"). That needs the found flags' row register to hold
outside the window and the gather, and its load term, decoded from the
attempt phase in the middle of the die, does not reach the flags' end flops
(about 380 um away) within the cycle on M2 to M4 from the spares of 2.0.
The field is left out of 2.1 and reads 0 (record "ECO feasibility for
release 2.1"). A read of the flags live would show 0 for a tile that found
the header whenever it lands between a window's start and the last arrival,
which is the wrong diagnosis the field exists to prevent, so the read is
left out with the hold.
