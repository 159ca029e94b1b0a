Grassquit-EIS design review
===========================

The plan was reviewed before any design work by readers who had no part in
it, working concrete cases through it to break it. Rows R1 to R16 are the
findings of that review. Rows S1 to S5 come from a second review of the plan
as fixed, which checked the cache, frame and ring protocols again. Rows L1 to
L5 come from a review of the walker links of release 1.1 (the specification's
section Walker links), given only the requirements and the changed
specification, which worked the cases below cycle by cycle through the RTL
and in the top bench with added checks, and found no fault. Rows M1 to M8 are
the mutants that survived the sign-off's mutant check of release 1.1, and
M9 one that first survived in the lane's check of run L15, each with the
bench check that now catches it or the reason why no check can. Rows
G1 to G3 come from a review of the clock gates that synthesis infers at the
top (the specification's sections Clocks, resets and modes and Clock
structure), given only the requirements, the changed specification and the
scripts. It found no fault in shift, capture, reset, gate enable timing, the
ring clock or chains that cross gated and ungated registers. The
lane's checks are runs of the lane bench, which the sign-off counts outside a
release only; with the release bars it counts the top bench alone, which
does not reach lane mutants 15, 19 and 98, so release 1.2's mutant check
still lists them, with 101, as lane survivors (``runs/release_1.2.rst``). Every fix
below is in the specification. A row is marked "passes" when its test runs
and passes, "partly" when part of the test exists, and "open" when it has not
run. The status is that of the bench and model runs of the commit that last
changed this table.

The top bench is ``tb_grassquit_eis`` and the lane bench ``tb_eis_lane``, each
run with ``+test=NAME``. The message model and the pipeline model are the two
protocol models that ``make model`` checks.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix or reason
     - test or run
     - status
   * - R1
     - With the queue full, hints got the tag match only in idle cycles and so
       never ran. The next segment's tiles became serial demand misses and
       throughput fell to about 36%. A segment that hits everywhere also gave
       hints no slot.
     - serious
     - A hint takes the tag match whenever the coordinate is absent or
       stalled, and ahead of it after 16 cycles of waiting. The fill engine
       serves demand requests first.
     - top ``workload`` with 400-cycle latency (throughput, demand misses per
       segment in ``make bench-probes``), pipeline model
     - passes (3,598 samples per kcycle, 5 demand misses in 654 tiles, at
       most 3 in a segment, none after a band's first segment)
   * - R2
     - Hinting a whole segment needs 40 lines at identity and 42 at the change
       to chroma, so hints evicted live tiles, which came back as demand
       misses. Offsets of 14 or 15 samples gave 36 to 40.
     - serious
     - Hints go one tile row at a time. A victim is an invalid line or a dead
       unlocked one, and otherwise the hint waits with its credit held.
     - top ``offsets`` (identity, shifts of 1, 14 and 15, 5 degree roll) and
       ``workload``, tiles fetched twice within one segment of a lane counted
       by ``make bench-probes``, message model
     - passes (none in any frame; the 84 tiles that one-stripe frames fetch
       again were first fetched by a neighbouring lane)
   * - R3
     - Lane 0 starts frame N+1 while lane 3 finishes frame N. One register set
       sends one of them to the wrong buffer, and a cached tile of frame N
       hits for frame N+1.
     - serious
     - A frame parity bit runs from the keyframe to every tag and selects one
       of two frame register copies.
     - top ``frames``
     - passes
   * - R4
     - Windows at the frame edges requested tiles outside the plane, about
       15,000 reads a frame outside the buffer.
     - serious
     - Each tap is clamped to the plane, so the window repeats the edge.
       Non-OKAY responses are counted.
     - top ``edges``
     - passes
   * - R5
     - A pending, locked tag line behind a clock gate kept its state through
       reset, because the gate's enable was low, and the lane hung on the
       next touch of that tile.
     - serious
     - The clock-gate wrapper ORs the reset into its enable.
     - four-state reset check (``make xcheck``), top ``main_reset``
     - passes
   * - R6
     - A two-flop ring reset synchronizer held the node in reset for two or
       three ring cycles after release, and a packet sent then was lost.
     - serious
     - ``ring_rst_n`` is synchronous and released for the whole ring, and the
       node takes a packet in the first cycle after it.
     - top ``ring_reset``
     - passes
   * - R7
     - With a 64-row correction, band j read source rows about 250 us before
       the sensor wrote them.
     - serious
     - Band j starts only when keyframe j+1+LEAD is written, with LEAD derived
       in the specification.
     - top ``pacing``
     - passes
   * - R8
     - The hit latency of 14 ended inside the lane, and the output register,
       the port register and the links made it 15 to 16.
     - serious
     - Latency is defined from the lane's input register to its output
       register, 12 cycles, and 14 from the interpolator to the port. No link
       gains a register.
     - lane ``latency``; top ``offsets`` in ``make bench-probes`` times lanes
       0 and 3 from launch to port
     - partly (14 cycles at the top and 12 in the lane, measured on the RTL;
       the sign-off bench reaches no internal net, so no netlist run)
   * - R9
     - The utilization measure was undefined, and one lane gave 41%, 52% or
       64% by different measures.
     - serious
     - Utilization is cell area, taps included, over the core less the macro
       footprints, measured by the project's own script.
     - CI floorplan check on the placed lane
     - passes
   * - R10
     - At worst alignment the staging port, written and read for every beat,
       was 87% busy over a band and 112% in the chroma half.
     - serious
     - Beats of the head tile that arrive in order bypass the port.
     - top ``offsets`` identity frame in ``make bench-probes`` (port busy
       share per half, on the RTL)
     - passes (luma half 55%, chroma half 90%, of one-stripe frames)
   * - R11
     - With a synchronous reset, ARVALID stayed high for a cycle into reset,
       and late responses could land in freed slots.
     - minor
     - ``rst_n`` is the port's ARESETn, ARVALID and RREADY are gated by the
       synchronizer, and stray beats are dropped and counted.
     - top ``main_reset`` (reset in each cycle of a burst), top ``axi_corners``
     - passes
   * - R12
     - A beat accepted in the cycle in which a staging read starts had nowhere
       to go, because RREADY fell one cycle late.
     - minor
     - RREADY comes from a skid register.
     - top ``axi_corners`` (RVALID held high, row scoreboard)
     - passes
   * - R13
     - One holding register per row bank cost 1,024 flops, where only one
       half-row is ever pending.
     - minor
     - A single 128-bit holding register.
     - lane ``backtoback`` and ``chroma``
     - passes
   * - R14
     - The fill bus carried the 4-bit staging slot, but the lane writes by its
       5-bit line.
     - minor
     - The fill engine keeps each slot's line and drives it on the fill bus.
     - lane ``misses`` (lines 16 to 31)
     - passes
   * - R15
     - Raising the queue depth towards the cell estimate was read as logic
       added to reach a size.
     - not adopted
     - The queue depth is the sizing parameter, 4 to 16, and every entry
       serves as lookahead. It stays within 8 to 16 and is set at the first
       synthesis.
     - none needed
     - n/a
   * - R16
     - A hit held unqueued in the tag stage was unlocked, so a hint took its
       line as a victim, and the coordinate later filtered the hint's tile.
     - serious
     - The lock is taken at the tag match and held to the bank read, and a
       line matched in the same cycle is never a victim.
     - lane ``r16``, pipeline model
     - passes
   * - S1
     - A demand miss chose as victim a line that was pending, or that a hint
       had just filled for the next segment, so a fill landed in a line with
       another tag or a prefetched tile was lost.
     - serious
     - A pending or locked line is never a victim. A line stamped for the next
       segment is taken only by a demand miss with no other victim.
     - message model, lane ``walk``
     - passes
   * - S2
     - The parity bit repeats every two frames, so a tile of frame N still
       cached hit for frame N+2.
     - serious
     - At a frame's last window the lane invalidates every line of that
       parity, and pending lines become invalid when their fill ends.
     - lane ``frames`` and ``stale``, top ``frames``
     - passes
   * - S3
     - The prefetcher hinted the next band's tiles before that band's start
       condition held, and so read source rows not yet written.
     - serious
     - A hint for band j+1 is sent only when band j+1 may start, and LEAD
       covers the deepest tile row that a hint can fetch.
     - top ``pacing`` and ``paced_frames``: the AXI model fails a read of a
       row deeper than the keyframes written so far guarantee. In
       ``paced_frames``, 142 tiles of frame 1 are fetched while frame 0 is
       still in a lane, the first just after frame 1's band-0 keyframe, and
       17 beats read that gate's last row
     - passes
   * - S4
     - An overdue hint with no victim took the tag match ahead of the
       coordinate in every cycle, and the coordinate, whose progress frees
       lines, never moved.
     - serious
     - A hint that finds no victim yields the tag match and restarts its wait,
       and never takes priority twice in a row without progress.
     - lane ``hintwait``, pipeline model
     - passes
   * - S5
     - Two ring writes in consecutive ring cycles met a node that could hold
       only one access, and the second was lost without a response.
     - serious
     - Requests enter an 8-entry queue, and a request that finds it full is
       answered with BUSY in its own slot.
     - top ``workload`` (keyframe words back to back, one response each),
       top ``ring_reset``
     - passes
   * - L1
     - A band start and a frame end with the added cycles. The walker opens a
       band on a copy of the tracker's rows one cycle old, and its band
       completion reaches the tracker one cycle later. Could it open a row
       that was retired or rewritten in between, skip a band or take the
       wrong frame's row, with one-band and multi-band frames, the slot step
       of two at a frame end, lanes two bands apart and LEAD?
     - serious
     - No fault. A row is retired only after every lane has reported its
       band done, and a walker only waits for a row that it has not
       finished, so a row that it can open cannot change under its copy. The
       copies come from one register stage and so show one consistent state.
     - top ``pacing``, ``paced_frames``, ``frames`` and ``keyframe_slots``,
       with the bench check that every band opened matches the tracker's
       live row and slot (built with the internal probes); the review also
       ran them with lanes 2 and 3 slowed until the lanes were three bands
       apart
     - passes
   * - L2
     - A main reset in mid-fill, with a vertex read in every stage of the
       link (a send in the lane's register, a request in the arbiter's slot,
       a credit on its way back, read data in the store or the lane's
       register) and fills on the bus. Could a credit be lost or doubled, or a
       stale read reach a walker?
     - serious
     - No fault. The link, the arbiter, the vertex store and the captures all
       reset on the top's reset in the same cycle. The copies without reset
       take their reset values in the second cycle of the reset, within its
       minimum of 64 cycles (see Walker links).
     - top ``main_reset`` and ``both_resets``; the review also swept the
       reset over the 27 cycles after a segment start, and ran the four-state
       check on the link's signals; ``make xcheck``
     - passes
   * - L3
     - A configuration write while lanes walk. The frame registers and the
       walk enable now reach each walker one cycle late. Does any order of
       writes that firmware can make over the ring behave differently?
     - moderate
     - No fault. The frame registers, the walk enable and the rows reach the
       walker through the same register stage, so each band start is decided
       as before, one cycle later. Ring accesses are tens of cycles apart. Lane
       status in STATUS is read one cycle late.
     - top ``frames``, ``keyframe_slots``, ``main_reset`` (LEAD written
       during traffic)
     - passes
   * - L4
     - A miss stall reaching every stage. With a lane's coordinate credits
       spent, could the vertex read credits deadlock or drop a read when a
       walker or prefetcher is stalled, in LOAD, or leaves LOAD on a stale
       segment? Could a seventh read be accepted, or data reach the wrong
       client?
     - serious
     - No fault. A credit returns when the arbiter picks the request,
       whatever the client does. Both clients leave LOAD only after their
       sixth read returns, and a client holds at most one request.
     - top ``axi_corners`` (its last frame, with random ``sample_ready`` and
       ARREADY) and ``frames`` (lane 3 slowed), with the bench
       check that no read is sent into a held request slot; the check failed
       on every run with the link's credit left out (runs/T21.rst)
     - passes
   * - L5
     - The vertex arbiter with eight clients of one request slot each, and
       the lane's one read-data register shared by its walker and prefetcher.
     - moderate
     - No fault. Round robin over the held requests lets a request wait at
       most seven other picks (eight cycles measured). The data register
       loads every cycle, and each client takes it only in its own valid
       cycle.
     - top ``workload`` (3,581 samples per kcycle) and ``offsets``
     - passes
   * - M1
     - Top mutant 11: lane 2's prefetcher opens a row on the inverse of
       ``walk_first``, so it holds its hints and every tile of the next
       segment becomes a demand miss.
     - moderate
     - Caught. Each tile row of the next segment is hinted when the walk
       reaches that row (the specification's section Prefetcher), so no
       lane's sample stream may pause inside the measuring window for as long
       as the memory's shortest read, 200 cycles. The real RTL pauses at most
       58 cycles on any lane; with the mutant lane 2 paused 474.
     - top ``workload``, pause check
     - passes
   * - M2
     - Top mutant 21: the row tracker's ``band_ready`` ignores ``row_last``.
     - minor
     - No check can catch it. Rows enter the four slots in order and only
       into a free slot, and consecutive frames have opposite parity, so the
       slot after a frame's last row never holds the next index of the same
       parity, and ``band_ready`` does not change. A probe in all 12 top runs
       found no such cycle in about 540,000 slot-cycles with a valid last
       row. This is an argument and a measurement, not a proof.
     - all 12 top runs with a probe
     - partly
   * - M3
     - Top mutant 91: lane 3 never retires a dropped hint
       (``hint_drop_retire`` held low).
     - minor
     - Open. No hint is dropped in any lane in any of the 12 top runs, nor in
       ``edges`` with every read slowed to 3,000 to 6,000 cycles, since the
       prefetcher sends a frame's hints before its last segment starts. A
       case that drops a hint needs a run of its own, and the top bench
       already has the 12 runs that the sign-off takes.
     - none
     - open
   * - M4
     - Lane mutant 15: line 5 is never taken as the lowest protected line.
     - serious
     - Caught. With lines 0 to 4 live and 5 to 31 hinted for the next
       segment, a demand miss must fetch into line 5 (the specification's
       victim rule). The mutant fetched into line 0 again and again.
     - lane ``victims``, case protected
     - passes
   * - M5
     - Lane mutant 19: line 24 ignores the window's exclusion.
     - serious
     - Caught. With lines 24 and 25 dead and the rest hinted, a miss whose
       window also reads line 24 must fetch once, into line 25. The mutant
       fetched twice, into line 24.
     - lane ``victims``, case exclusion
     - passes
   * - M6
     - Lane mutant 23: line 5's segment stamp comparison is wrong.
     - moderate
     - Caught. A line hinted for the next segment and read by the current one
       keeps its stamp, so a later hint must take dead line 7. The mutant took
       line 5. The sign-off's mutant check catches it first in the top
       ``workload`` run, through the pause check.
     - lane ``victims``, case stamp ahead
     - passes
   * - M7
     - Lane mutant 98: the hint wait is not restarted while no hint is
       present.
     - moderate
     - Caught. Behind an unbroken stream of hits, a hint's fetch leaves 16 to
       19 clock edges after the hint: the specification's 16 cycles of
       waiting and the RTL's three register stages from input to fetch. The
       mutant's left after 3.
     - lane ``victims``, case hint wait
     - passes
   * - M8
     - Lane mutant 101: the clock gate of miss queue entry 14 loses its
       reset input.
     - minor
     - No check can catch it. The reset input only adds clock edges to the
       entry during reset, when its valid bit is cleared, and an entry is
       read only while valid. A k-induction proof (depth 4) on a copy of the
       miss queue with its state brought out showed that the head of a
       non-empty queue is always valid, and failed on a planted write-pointer
       fault; the copy is not kept in the repository.
     - every lane run passes on the mutant
     - passes
   * - M9
     - Lane mutant 99 (L15's draw): bit 3 of the hint wait count is held at
       0 at one input of the multiplexer of the branch
       ``else if (!hint_overdue)``, taken here to be the input that keeps the
       count while the hint is overdue.
     - minor
     - No check can catch it. The count is read only while the hint is not
       overdue, to step it and to set ``hint_overdue``, and an overdue hint
       keeps its count until the hint takes the tag match, leaves or yields
       to an allocation, which all clear it. The mutant's count is then 7
       instead of 15 for as long as nothing reads it. A copy of the RTL with
       bit 3 forced to 0 where the count steps was caught by the ``victims``
       run (its hint waited 81 edges), which supports that reading of the
       mutant. This is an argument, not a proof.
     - every lane run passes on the mutant
     - partly
   * - G1
     - A gate's tap stands at its trunk node and drives the wire to the gate
       with no buffer on it. A gate far from its node, such as one beside the
       AXI registers at the west edge, could see 125 to 175 um of wire and a
       slew over the sign-off's 60 ps clock limit.
     - moderate
     - No change. The slew of every clock pin is judged by the sign-off's
       clocks check, which passes on the gated tops T50 and T51 (16 of 16
       items). T49's only slew miss was behind the ring clock's gates, which
       had no tree, and those gates are no longer inferred.
     - whole top sign-off of T51, ``clocks``
     - passes
   * - G2
     - The specification gave every gate on the main clock a balanced tap of
       its own, which would take the SRAM gates off their early feed two
       levels above the register leaves and lose the hold margin at the
       macros.
     - minor
     - The text was wrong, not the flow: the SRAM gates are taken off the
       tree before the trunk is laid (``flow/cts_setup.tcl``), so they get no
       tap. The specification now says that the taps serve the register
       gates alone.
     - T51 clock trunk log: taps only for register gates; sign-off ``macros``
     - passes
   * - G3
     - Synthesis ties each inferred gate's test enable low. After the scan
       swap joins the pins to ``scan_en``, a tie cell could be left driving
       nothing.
     - minor
     - No change. The inferred gates share one tie cell with other constant
       inputs, and it keeps its other loads. The placed-top check counts
       every driving cell with no load.
     - ``make check-place-top`` (0 cells drive nothing on T50 and T51)
     - passes
