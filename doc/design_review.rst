Design review
=============

The plan was reviewed against the statement of work by working concrete cases
through it. Each row gives the failing case, its severity, the fix now in
*Plan of tocantins-dtc* or the reason for none, and the test or run that
covers it. R1 to R7 are serious, M1 to M6 minor, and L1 to L3 came from later
changes to the architecture. P1 to P12 are the counterexamples of the protocol
model (*Plan of tocantins-dtc*, Protocol model), each beside the directed bench
case that reaches it. Each case prints what it reached and fails its run when
it did not; "broken copy" names the scratch copy of the RTL, with the rule
removed, on which the case was seen to fail.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - All sixteen lanes close a crossing in one beat and a lane of P1 to P3
       has the only stub. With markers stored in the queue and read in
       partition order, the stub leaves 19 to 21 cycles after its input. The
       lane count also missed the table's read register.
     - serious
     - Markers are decoded at the top's return register into crossing ends in
       flops. Crossing order stays strict and the order within a crossing is
       free. The push leaves from the write stage and the pop register drives
       the FIFO read. The recount gives 17 cycles.
     - top bench, latency run
   * - R2
     - The AXI4-Lite ports have no clock phase at the boundary. A master on the
       other ``clk`` edge has 2,466 ps of a 2,352 ps period on inputs and
       -114 ps on outputs. An unreset toggle flop stays unknown in a
       four-state run.
     - serious
     - ``cfg_clk`` is forwarded on ``cfg_clk_out`` and the ``cfg_*`` ports
       are timed against it. The toggle flop takes a fixed phase when either
       reset asserts.
     - top bench, registers run (master on ``cfg_clk_out``); four-state reset
       run; sign-off port timing
   * - R3
     - ``cfg_rst_n`` alone clears the windows while lanes take stubs, and
       ``rst_n`` alone lets status reads return registers held in reset.
     - serious
     - Lanes hold ``in_tready`` low during either reset. Lane status accesses
       wait for the end of a core reset.
     - top bench, reset_core and reset_config runs
   * - R4
     - ``rst_n`` alone drops ``out_tvalid`` without a handshake at a receiver
       not in reset, and lanes reset in mid-crossing resume misaligned.
     - serious
     - ``rst_n`` also resets both ends of every link. Every beat carries its
       crossing number, and a partition whose lanes disagree sets
       ``bx_error``.
     - top bench, reset_core run (link models reset with it) and long run
       (one lane with another crossing number)
   * - R5
     - Macro pins stay on the left edge in every orientation. Eight FIFOs in
       two columns need 112 um in an 88 um partition, and eight queues along
       the top's east side need 269 um.
     - serious
     - FIFOs stand in two rows of four in facing pairs around the allocator.
       Queues stand in one row of facing pairs across the top region.
     - floorplan check of both levels; global route at the clusters
   * - R6
     - P3's transport runs about 440 um, not 300 um.
     - serious
     - Budgeted at 440 um with a repeater in each channel, about 360 ps at SS,
       one cycle.
     - flat timing of the placed top, ``u_part3`` push, pop and return paths
   * - R7
     - Two outputs with a common return bus pop it in the same cycle and one
       word is lost.
     - serious
     - One pull arbiter per output pair grants each partition's bus at most
       once per cycle.
     - top bench, every run (the transport asserts one pull per partition
       bus and cycle); top bench,
       crossings run (copies on every pair of regions)
   * - M1
     - The merge read loop conflicted with a single register on read data.
     - minor
     - Resolved by R1. The read side decides from flops and queue data goes
       straight to the skid.
     - top bench, latency run
   * - M2
     - ``scan_out`` misses the 470 ps budget in functional mode when a chain
       ends on a partition's lockup latch 440 um from the pin.
     - minor
     - Every chain ends at a top flop beside its pin.
     - sign-off func mode port timing; scan flush check
   * - M3
     - The per-crossing count wraps at 128, so the truncation ECO would pass
       stubs 129 onward.
     - minor
     - The count saturates.
     - top bench and partition bench, long runs (200-stub crossing)
   * - M4
     - Unwritten table entries read unknown and make masks and grants unknown
       in a four-state run.
     - minor
     - A lane takes nothing until its enable bit is set, after its table is
       written.
     - four-state reset run with lanes disabled
   * - M5
     - The locked cell ceilings allow three times the estimate.
     - minor
     - No change. The ceiling is twice each level's estimate because synthesis
       settings alone move the count by half. ``PHI_BITS`` is set to come
       nearest the estimate.
     - sign-off size check
   * - M6
     - Die height, M7 tracks over P0 and east-edge pin sites were computed
       wrong.
     - minor
     - Figures corrected in the plan. Output pins use M4 and M6 by turns.
     - routed top (run T3 layout): 851 signal nets cross the middle of
       ``u_part0`` on M7, 47% of its 1,808 tracks
       (``scripts/count_m7_crossings.py``); east-edge pins routed with no
       router or DRC marker
   * - L1
     - An asynchronously asserted reset reaches synchronous logic and the
       divider's toggle flop, which can go metastable and cut a runt
       ``cfg_clk`` pulse.
     - serious
     - Both edges of each reset pass two plain ``clk`` flops before any use,
       the divider included.
     - sign-off crossings check (the raw resets reach only the two-flop
       chains); top bench, reset_core, reset_config and reset_both runs at 8
       cycles and both phases against ``cfg_clk``; four-state reset run
   * - L2
     - Markers of the other partitions, pulled one word per output and cycle,
       delay a lone stub beyond 18 cycles.
     - serious
     - Each push carries ``xfer_mark``. The top knows the kind of the oldest
       word of each FIFO and pulls known stubs before known markers.
     - top bench, latency run; protocol model (order and loss with word
       kinds)
   * - L3
     - A two-entry output skid allows two beats in three cycles, about 4.2
       stubs per cycle against 5.2.
     - serious
     - The skid has three entries and counts the queue read in flight.
     - top bench, workload run
   * - P1
     - Full flag counts the write stage: without it, a second stub granted
       while the first is still in the write stage overruns a one-word FIFO.
     - serious
     - The occupancy counts the word in the write stage and the full flag is
       set with the 64th word (*Interface*, FIFOs and transport).
     - partition bench, ``full`` run: stubs refused by a FIFO whose 64th word
       is in the write stage. Broken copy (occupancy counting written words):
       fails at once
   * - P2
     - Marker waits for free FIFOs: a marker written into a full FIFO overruns
       it.
     - serious
     - No marker while a full flag is set.
     - partition bench, ``full`` run: cycles of a marker held by a full FIFO.
       Broken copy (marker ignores the full flags): fails
   * - P3
     - Pop only after the push is seen: the top pops a word still in the
       write stage.
     - serious
     - The top counts a word from the cycle after its ``xfer_push``.
     - partition bench, every run: pops in the first cycle after the push;
       top bench, ``latency`` run: lone stubs, and in the pull order case the
       first stub of each output pulled in the first cycle its push was seen.
       Broken copy (pull in the push cycle): ``latency`` fails
   * - P4
     - One stub per output and cycle: two partitions return stubs for one
       output in one cycle, two writes into one queue.
     - serious
     - Each output's arbiter grants one stub a cycle (R7).
     - top bench, ``crossings`` run, case ends (three partitions push stubs
       for one output in the same cycles), and ``latency`` run, pull order
       case; the transport asserts one pull per bus. Broken copy (a second
       grant for one output): both fail
   * - P5
     - Crossing-end credit counts markers in flight: two back-to-back empty
       crossings of one partition while the other lags, and the second marker
       finds no free crossing end.
     - serious
     - A marker takes a crossing-end credit when it is pulled.
     - top bench, ``crossings`` run, case ends: partition 0 closes seven
       crossings before the others start, three beyond its four crossing ends.
       Broken copy (markers take no credit): hangs
   * - P6
     - Word of unknown kind holds a crossing end: a marker pushed behind
       another marker has an unknown kind, is pulled as a stub and returns
       with no free crossing end.
     - serious
     - A word pulled before its kind is known takes a queue credit and a
       crossing end until it returns.
     - top bench, ``crossings`` run, case ends: the sixth and seventh markers
       wait behind the fifth, which waits for a crossing end. Broken copy
       (unknown words take no crossing end): hangs
   * - P7
     - Queue credit counts stubs in flight: two stubs of one crossing back to
       back overfill a one-word queue while the link is stalled.
     - serious
     - A stub takes its queue credit when it is pulled.
     - top bench, ``pauses`` run, case stall: 48 stubs of one partition for a
       stalled output, 16 more than its queue; ``crossings`` run, case ahead.
       Broken copy (credit of 35 for the 32-word queue, as a credit that
       misses three stubs in flight): both fail
   * - P8
     - Trailer only after the crossing's stubs: a trailer chosen while a stub
       of its crossing waits in a queue loses the stub.
     - serious
     - No trailer while a stub below the crossing end can be read.
     - top bench, ``pauses`` run, case stall: stubs that wait in their queue
       behind a stalled link after every crossing end is in. Broken copy
       (trailer as soon as every end is in): fails
   * - P9
     - Read side stops at the crossing end: a partition one crossing ahead has
       its stub read in the crossing before its own.
     - serious
     - A crossing end holds the queue write pointer at its marker and reads
       stop there.
     - top bench, ``crossings`` run, case ahead: partition 0 has 32 stubs of
       the next crossing in its queue while the others have not closed the
       current one. Broken copy (reads up to the write pointer): fails
   * - P10
     - Skid counts the read in flight: a queue read lands on a full skid.
     - serious
     - A read starts only when the skid and the read stage have room (L3).
     - top bench, ``pauses`` run and its case stall: stalled cycles with a
       full skid and more words behind it. Broken copy (read stage not
       counted): hangs
   * - P11
     - One queue per partition: with one common queue per output, stubs of a
       partition a crossing ahead fill it while the current crossing waits,
       a deadlock.
     - serious
     - Each partition owns 32 words of each output's queue.
     - top bench, ``crossings`` run, case ahead: 48 stubs of partition 0 a
       crossing ahead, 32 in its queue and 16 in its FIFO, while the others
       finish the crossing before through their own queues. No broken copy:
       a shared queue is a different design
   * - P12
     - Deadlock check, first form: the last trailer moving from the read
       stage to the skid was not counted, and the end of a run looked like a
       deadlock.
     - minor
     - The model's progress rule counts it. In the design the last crossing's
       trailer must leave with no input behind it.
     - top bench, ``latency`` run: every probe crossing's trailers leave with
       idle inputs behind them (at most 19 cycles after the last beat). No
       broken copy: the fault was in the model
