Design review
=============

The plan was reviewed against the statement of work by working concrete cases
through it. Each row gives the failing case, its severity, the fix now in
*Plan of tocantins-dtc* or the reason for none, and the test or run that
covers it. R1 to R7 are serious, M1 to M6 minor, and L1 to L3 came from later
changes to the architecture. C1 to C7 came from reading the first complete
layouts, and V1 to V9 from the review of the plan as changed for them (the
3.5:1 outline, the port buffer column and the clock structure), which worked
cases through the statement of work and the changed plan alone. S1 to S8 came
from the same kind of review of the spare cells and the limit-80 revision
(*Plan of tocantins-dtc*, Spare cells, and *Interface of tocantins-dtc*,
Limit-80 revision), and A1 to A18 from one of the hold-repair recovery
(*Plan of tocantins-dtc*, Hold repair). W1 to W8 came from one review of
the 1,000 MHz grade, given the specification's targets and the grade's
section of the plan alone (*Plan of tocantins-dtc*, 1,000 MHz grade). Z1 to Z11 came from one
review of the grade's clock tree as built for release 1.4, given the
specification's targets and the plan's clock sections alone (*Plan of
tocantins-dtc*, Clock structure and 1,000 MHz grade). O1 to O13 came from
one review of the short outline before its first placement, given the
specification's targets and the plan's section alone (*Plan of
tocantins-dtc*, Short outline). D1 to D30 came from one review of the
register-file derivative, given the specification's targets and the plan's
section alone (*Plan of tocantins-dtc*, Register-file derivative). It was made
after the derivative's first placement and routing (run J1), not before them,
and its cases were worked against that run and the next. P1 to P12 are the counterexamples of the protocol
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
   * - C1
     - The 1,072 lane ports of the top met the partitions' pins 2 um away
       with no cell of the top between them, so the block handed to chip
       integration had no port isolation (sign-off ``electrical``, port
       buffers).
     - serious
     - Each lane port has a BUFx2 of the top in a column between the west
       edge and its partition, placed by ``flow/floorplan_top.tcl``. The
       partitions moved 8.1 um east. The lane budget (520 ps) and hold pad
       (-20 ps) follow the buffer.
     - runs T4 and T5: sign-off ``electrical``, 13 of 13 items;
       ``check-floorplan-top`` traces every lane port to one buffer in the
       column
   * - C2
     - The die came out 4.0:1 (119.4 x 477.4 um) against about 3.5:1.
     - serious
     - The partition's height comes from its four table bands (79.1 um) and
       its width from the area at 52% (120.9 um). The die is 130.95 x
       459.0 um, 3.50:1, inside the specification's outline goals.
     - runs P5, T4 and T5 (``goals``, ``check-figures`` for the channels),
       *Reshape to 3.5:1 with a lane port buffer column*
   * - C3
     - The top's insertion delay was 389 ps against our 350 ps, from the
       tree builder's defaults at both levels.
     - serious
     - Scripted trees: the partition's with four cell levels, the top's with
       a root, one M7 spine repeater, a tap over each partition pin and
       pads matched to ``u_part3``. 333.4 ps and 39.2 ps of skew.
     - runs C1 and T5, ``check-clock-tree`` (flat at the top),
       *Clock trees of both levels*
   * - C4
     - The flat timing check left about 250 nets with one level's
       parasitics and did not judge its summary.
     - minor
     - The 247 nets were drivers with no load. The check now measures each
       level's part of every partition pin's net, fails on any
       missing part, and judges setup and hold at SS and FF in both modes.
     - run F1 and the final runs, ``check-flat-timing`` and its failing twin
       (missing partition SPEF, SPEF without port nets, renamed net, tight
       period)
   * - C5
     - A bench variant with the AXI4-Lite response readies held low read a
       lane status that the model did not expect.
     - minor
     - The bench counted a response handshake that the register file never
       took. It now takes both sides of every handshake from values sampled
       before the edge, and the interface states what a status read that
       meets an update returns.
     - top bench, ``pauses`` run with ``readies=after_reset``; every status
       read checked against the model
   * - C6
     - The protocol model's counterexamples were not bench cases.
     - minor
     - Each is a directed case, rows P1 to P12.
     - rows P1 to P12
   * - C7
     - Two pull-arbiter mutants survived, because no rule between partitions
       was stated.
     - minor
     - The interface states the pull order: a stub at the front of its FIFO
       is pulled within 3 cycles of waiting, under the conditions given
       there. One mutant is now caught. The other stays within the stated
       bound and survives.
     - top bench, ``latency`` run, which times all 1,536 pulls
   * - V1
     - Changed plan, M7: every net from ``u_part1`` to ``u_part3`` must cross
       the middle of ``u_part0``, at least 951 own nets, while only 715 did
       so on M7. The rest run in the port buffer column or east of the
       partition, outside the budget, and the supply straps were not
       counted.
     - minor
     - The plan budgets the crossing by cut line with the straps (about
       12% of the M7 tracks) and gives the measured split: 661 on M7, 244 in
       the column on M3, M5 and M7, 27 east. Transport is judged on the
       routed slack.
     - run T5, ``scripts/count_m7_crossings.py``, ``make dtc_top-transport``
   * - V2
     - Changed plan, bumps: "a 50 um pitch" while VDD and VSS rows alternate
       25 um apart, so the array is 50 x 25 um. Row positions were not
       given, and the end rows leave one rail farther away.
     - minor
     - The plan gives the 50 x 25 um array and its rows as an assumption
       for chip integration to confirm, and where the worst drop lies.
     - runs T4 and T5, sign-off ``ir``
   * - V3
     - Changed plan: the figures table still paired the first outline's
       dies with its drops.
     - minor
     - The figures table gives the final runs.
     - runs P6 and T5
   * - V4
     - Changed plan, clocks: 28 + 34 + 46 + 27 + 30 is 165 ps, not 170, and
       the partition's latency was given as 147 to 177 ps in one place and
       128 to 160 ps in another. With a 5% late derate the measured 333.4 ps
       would be 350.1 ps.
     - minor
     - Fixed to 165 ps. Both partition figures stand and the plan says what
       each is measured from. The limit is our own and is taken with derates
       off, as *Project checks* defines it.
     - ``check-clock-tree``, run T5
   * - V5
     - Changed plan: the trunk is matched at SS only. At FF the cells speed
       up and the wires do not, so ``u_part3`` can come 15 to 33 ps after the
       mean, against the 25 ps that the lane hold pad assumes.
     - minor
     - Hold at the lanes and at every boundary is judged at FF on the
       routed top (+17.5 ps on the lanes) and by flat timing.
     - run T5 (sign-off ``slack`` at FF), ``check-flat-timing``
   * - V6
     - Changed plan, cycle budget: the flop overhead is 113 to 146 ps at SS,
       not 90, and the unshared clock paths need a 5% derate (about 30 ps).
     - minor
     - The budget table takes both, about 890 to 920 ps per cycle. The
       transport still fits (about 625 ps).
     - run T5, sign-off ``slack``
   * - V7
     - Changed plan: the transport path was priced at 440 um with 3 x 88 um
       partitions, and "a second cycle would break the latency budget" is
       wrong, since one more stage gives 18 cycles.
     - minor
     - 410 um in five segments, and the latency sentence corrected.
     - run T5, ``make dtc_top-transport``
   * - V8
     - Changed plan: macro pins were said to stay on the left edge in every
       legal orientation, while MY and R180 put them east, and the facing
       FIFO pairs need MY.
     - minor
     - Corrected, with the orientations used.
     - ``check-floorplan``
   * - V9
     - Changed plan: the divider's reset phase was not named. Loading the
       pulse phase would shorten a ``cfg_clk`` period to one ``clk`` period.
     - minor
     - The toggle flop is loaded with 0, the phase that passes no pulse.
     - top bench, ``reset_core`` and ``reset_config`` runs at both phases
   * - S1
     - Spare cells: the partition's core was sized for 52% from the
       synthesized netlist, so the 28.8 um2 of spares either lift the
       utilization above 52% or need a larger die, over 9,600 um2. The plan
       gave no figure with the spares in.
     - minor
     - The spares come after the floorplan, so the outline stays at
       9,565 um2. They count in the placed utilization, which the floorplan
       check holds within 4 points of 52%: 54.9% with them. The plan says so
       and what the share is taken of.
     - ``check-floorplan`` (CI), run P7 (sign-off ``goals``)
   * - S2
     - A free spare was one "whose output drives nothing", but the spare flop
       sits in a scan chain and drives the next scan input, so a change that
       needs a register would find none.
     - minor
     - A spare is free while every data input is on its island's tie net
       (the flop's ``D``). ``flow/limit80_part.tcl`` uses this rule. No
       change has used a spare flop yet.
     - run L1 (spares taken, printed by the stage)
   * - S3
     - The limit compare may share its gate or net with the count's
       saturation logic, or be folded into several request gates. Rewiring it
       would then break saturation (``last_count`` reading 95 after 200
       stubs) or need more spares than an island holds.
     - major
     - The truncation ECO built each lane's compares as cells of their own
       that only the truncation logic reads: one NOR2 on the request gating
       and one OR3 for the discard and flag. The stage finds them by name,
       checks that they read count bits 6 and 5, and rewires them with one
       AOI21 and one inverter a lane.
     - ``make dtc_part_limit80-equiv``, limit-80 benches (200-stub crossing at
       both levels)
   * - S4
     - The changed limit path lies on the one-cycle allocator loop, the
       spares are x1 RVT, and the island may be up to 20 um away. Its cost
       had no budget.
     - major
     - The AOI21 takes over the limit net, so the request gating stays one
       gate deep. The count-to-occupancy paths are measured on both revisions
       by ``make limit-paths`` and judged by sign-off. Distances are straight
       lines between cell centres, as the plan now says.
     - runs E6 and L1 (``runs/limit80.rst``), sign-off ``slack``
   * - S5
     - The plan named only the stage of the limit-80 revision: no patch, no
       equivalence proof, no sign-off of either level with the new views, and
       no check that no cell or fill moved.
     - major
     - The revision has its patches in ``eco/limit80/``, sign-off
       configurations of both levels with a ``[frozen]`` table on the base
       layers and a goal of no cell changed, the proof against the RTL
       patched to 80 with a ``-fails`` twin, and ``check-limit80-changes``
       (*Limit-80 ECO*).
     - runs L1 and L2, ``make signoff``
   * - S6
     - The truncation ECO lands at the lane islands and may take or move the
       spares that the limit change needs.
     - minor
     - The truncation ECO adds cells of its own and legalizes them with
       every other cell locked, so it neither uses nor moves a spare.
     - run E6 (sign-off ``frozen`` placement: no start cell moved)
   * - S7
     - The register file runs on ``cfg_clk``, but every spare flop was on
       ``clk``, so a late register in the AXI4-Lite slave would load on
       every ``clk`` edge.
     - minor
     - The register file keeps an island of its own, whose flop is on
       ``cfg_clk`` from the divider's gate.
     - run T6 (``reports/spares.txt``), sign-off ``crossings`` and ``clocks``
   * - S8
     - The limit-80 table replaced counts but not ordinals ("the 96th stub",
       "stubs after the 96th"), so a 100-stub crossing with matched stubs 81
       to 96 and empty ones after could be read as leaving ``truncated``
       clear.
     - minor
     - The section reads every 96, 95, 96th and 95th as 80, 79, 80th and
       79th, and the table names the 81st stub as the first truncated.
     - limit-80 benches (counts 79, 80 and 81, flag checks)
   * - A1
     - The offset table's spare setup took off the offset alone, though a pin
       may land 10 ps beyond its plan, so the queues' read side kept 10 ps
       less than it showed.
     - minor
     - The table takes off the offset and the 10 ps (*Hold repair*). The
       queues now take no offset, and the tables' write enable keeps the least,
       63 ps.
     - runs P8 and T7 (sign-off setup at SS)
   * - A2
     - A 20 ps setup bound on hold cells lies below the setup targets, and
       delay cells had cost the window-test paths 28 to 37 ps in a trial.
     - major
     - Hold cells keep off paths within the level's setup target, 45 ps in the
       partition and 50 ps at the top, at the stages that load the slow
       corner. At 20 ps the top's lane inputs had kept +6.9 ps in sign-off.
     - runs P8 and T7 (sign-off setup at SS)
   * - A3
     - The repair on the routed layout loads the fast corner alone, so a delay
       cell added there is never timed at SS by the flow.
     - major
     - Left as is: that stage adds a handful of cells (7 in the partition, 2
       at the top), and sign-off judges setup at SS after it.
     - runs P8 and T7 (sign-off setup at SS, ``route.log``)
   * - A4
     - The offset derivation takes the launching register at the median and
       leaves out its skew, the derates on both unshared clock paths and the
       tolerance, so a pin at its plan can still need a hold cell.
     - major
     - The offsets are designed to cut most cells, not all. The pins that
       still need one are counted by class in every build.
     - ``check-hold-cells`` (runs P8 and T7)
   * - A5
     - The FIFOs' read enable sits on the ``xfer_pop`` port paths, and a read
       offset near 50 ps plus its tolerance could pass 58.8 ps (5% of the
       period) off the mean arrival.
     - major
     - The FIFOs' read offset is 40 ps, at most 50 ps with the tolerance.
     - sign-off ``clocks`` (port skew) of run P8
   * - A6
     - The top sees a partition through its timing view and may not carry the
       FIFOs' earlier read clock or the tables' clocks on the port paths into
       them.
     - major
     - The views are written from the routed partition, one corner a session,
       and carry the constraints that its own clock arrivals give at each pin.
       The flat timing check times both levels' netlists and parasitics
       together.
     - ``check-flat-timing`` on runs P8 and T7
   * - A7
     - The margins were measured at FF alone, while sign-off checks hold at SS
       and TT too.
     - minor
     - Left as is: sign-off's worst hold is +32.3 ps at SS and +19.7 ps at TT
       in the partition, +20.5 and +11.4 ps at the top, above FF's at both.
     - runs P8 and T7 (sign-off hold at SS and TT)
   * - A8
     - The delay cells were freed without a trial of pin access, routing, DRC
       and LVS, and a weak delay cell driving a long wire may miss the slew
       limit.
     - major
     - The trial is the signed-off layouts themselves, with the cell counts
       of runs K5 and K6 beside them (*Hold repair*, Delay cells).
     - runs P8 and T7 (sign-off ``routing``, ``drc``, ``lvs``, ``electrical``)
   * - A9
     - The largest difference measured on release 1.1 is no bound for a new
       layout with delay cells and offsets.
     - major
     - The spread was measured again on the release layouts (run N3). The
       partition stays inside its 6 ps margin (5.4 ps at most), but the top's
       partition pins spread up to 15.0 ps beyond its 8 ps margin, so the
       margin is no bound there. Sign-off keeps hold at or above zero, those
       endpoints keep 6.0 ps or more, and the next change of the margins should
       start from N3.
     - run N3, sign-off hold at FF (runs P8 and T7)
   * - A10
     - Port endpoints depend on which register the constraints take as the
       mean-arrival reference, which differs between the flow and sign-off.
     - major
     - The routed margin covers the largest difference at any endpoint, ports
       included, after a trial at 3 ps left the configuration-port paths into
       the tables 2.2 ps short.
     - runs K5 and P8 (sign-off hold at FF)
   * - A11
     - The re-stitched chains no longer keep their first flop, so the flop
       behind a scan input port can move to the latest leaf.
     - major
     - A chain now keeps its first flop as well, after a build that moved it
       left that port path at 0.0 ps of hold in the flat timing check. The
       top's worst hold at FF is still such a path, at +2.8 ps.
     - runs P8 and T7 (sign-off hold), ``check-scan-flush``
   * - A12
     - The leaf order's corner and mode are not stated, and no check reads
       the chains after the new stitching.
     - minor
     - The leaves are ordered by their arrival at SS on placement estimates.
       ``check-scan-flush`` shifts every chain of both routed levels and
       ``check-scan-paths`` reads the stitched paths.
     - ``make signoff`` project checks
   * - A13
     - The unchanged truncation ECO on the new base may add cells with the
       old margins or break hold on its new paths.
     - major
     - The ECO script repairs no timing, so it adds only its own cells (23,
       77 with fill, none moved), and sign-off of the revision judges its
       paths (+74.7 ps setup, +4.3 ps hold at FF).
     - runs E8 and E9, ``check-eco-changes``
   * - A14
     - The limit-80 revision cannot add a cell, so a base whose hold cells
       used the allocator loop's setup leaves it no room.
     - major
     - The base keeps hold cells off paths within 45 ps of setup. In the
       flow's timing the count paths keep +81.2 to +125.8 ps on the
       truncation revision and +60.7 to +91.3 ps on the limit-80 revision
       (+51.5 to +80.8 ps in release 1.1).
     - runs L3 and L4, ``make limit-paths``
   * - A15
     - The island figures are those of release 1.1, and the nearest free
       spare can be another lane's.
     - minor
     - The islands are placed before the clock tree, which alone changed, and
       ``reports/spares.txt`` is read again on the new base. The spare search
       is unchanged.
     - runs P8 and T7 (``reports/spares.txt``), run L3
   * - A16
     - The FIFOs' root and the queues' leaves load nets after the trees are
       balanced, with 12 ps of insertion headroom at the top.
     - minor
     - The FIFOs' leaves are kept off the registers' roots, which had made the
       partition's latest register 14 ps later and the top's insertion
       367.6 ps, and the queues take no offset, since their leaves made the
       top's registers later (368.3 ps, 72.4 ps of skew). The clock check is
       run flat on both levels.
     - ``check-clock-tree`` (runs P8 and T7)
   * - A17
     - No projected hold-cell count was given, and several groups had no fix.
     - major
     - The trials count every class at global route
       (``runs/hold_recovery.rst``), and each build is held to half of release
       1.1's count.
     - runs K1 to K6, ``check-hold-cells``
   * - A18
     - No projection of area and power was given.
     - minor
     - Sign-off's ``cell_area_um2`` is a goal of each level, and
       ``check-hold-cells`` holds the standard-cell power below release
       1.1's. The partition meets both. The top meets its area and misses its
       power, which stands in ``signoff/pending`` with its cause.
     - runs P8 and T7
   * - W1
     - The offset tolerance took 10 ps off the tables' write slack measured
       at their landing, not at plan, so a table clock short in one build and
       beyond plan in the next could lose 35 ps of 28.8 ps. The plan also had
       the read data gaining setup when their clock comes late.
     - major
     - The slacks are read back to the plan with each pin's landing. The
       tables landed within 5.2 ps of plan in run M4 and keep 25.6 ps, so
       they keep at least 10.4 ps at 10 ps beyond plan. The read data lose setup when late
       (321.1 ps left) and hold when early, which their 196 ps from clock to
       output covers. Plan text corrected.
     - ``check-clock-tree`` offsets and sign-off's setup (run M4)
   * - W2
     - The partition's lane ports kept +117.1 ps against 450 ps and the
       top's lane class +56.7 ps against 400 ps, which suggests the port
       buffer costs about 110 ps, not 35 ps.
     - major
     - The two figures are different paths: the top's was ``out_tready`` into
       an output lane's clock gate, not an input lane. The input lanes are
       timed through the partition's view on the routed top and in the flat
       check, which judge the 450 ps budget's split; the budget only steers
       the partition's repair. In run M4 the worst input lane into
       ``u_part3`` keeps +26.0 ps at the top.
     - sign-off of ``dtc_top_g1000``, ``check-flat-timing`` (run M4)
   * - W3
     - Nothing keeps SLVT out, yet the partition's drop (0.98% of 1%) leaves
       about 1.7 mW, which SLVT leakage on a small share of cells would use.
     - major
     - The flow reads RVT and LVT libraries alone in synthesis and every
       repair, the ECO's included, so no SLVT cell can be placed. The plan
       now says the 35% allowance cannot be used under the 1% limit, and
       that leakage was measured (1.555 mW in V2), not carried over.
     - ``check-figures``, ``make vt-shares`` (run M4)
   * - W4
     - The truncation revision at 1,000 MHz had no plan: its gates on the
       allocator's requests, their slack and the 400-cell limit.
     - major
     - The plan now has a section on it: 24 logic cells added (58 with
       fill) and none moved in run M4, the gated paths at +77.2 to +108.9 ps
       at 1,000 MHz in the flow's timing, and the revision's own sign-off,
       equivalence and grant trace.
     - ``dtc_part_g1000_eco`` sign-off, ``check-eco-changes``,
       ``make limit-paths`` (run M4)
   * - W5
     - The budget's 30 ps of unshared clock derate is 5% of 305 ps a side;
       at the 350 ps insertion limit it would be 35 ps, and the budget has
       no term for skew on internal paths.
     - minor
     - No change to the limits. The budget is a plan figure and follows the
       built tree (344.6 ps at the latest register in V7, most of it shared
       with the launch side); sign-off times every path with its own clock
       arrivals and derates, skew included.
     - sign-off slack at every corner (run M4)
   * - W6
     - The transport's 300 ps of spare counted the whole cycle, though the
       partition's side uses 400 ps of it.
     - minor
     - The plan now budgets the top's 600 ps share, which leaves about
       175 ps for the select and setup, and quotes the routed slacks.
     - ``make GRADE=g1000 dtc_top-transport`` (runs V3 and M4)
   * - W7
     - The 850 MHz budget column gave 890 to 920 ps of logic, where its terms
       leave 911 to 944 ps.
     - minor
     - Corrected in both budget tables.
     - none needed
   * - W8
     - The top's routed margin (8 ps) comes from one run's spread; the
       partition pins spread 15.0 ps at 850 MHz (N3).
     - minor
     - The margin follows the grade's own spread (7.30 ps at the partition
       pins in V4). Sign-off judges hold at those pins whatever the margin,
       and the 15.0 ps of N3 came with the 850 MHz grade's trees and margins.
     - sign-off hold at FF of ``dtc_top_g1000`` (run M4)
   * - Z1
     - The routed trim could run again in the truncation revision's top and
       swap pads of a frozen tree.
     - major
     - It does not run there: that top copies the base top's routed
       database, trimmed, and runs only the finish stage. The plan says so.
     - sign-off's frozen table of ``dtc_top_g1000_eco`` (run M5)
   * - Z2
     - A new partition view under a top that is not timed again could
       deliver 50.3 ps of partition skew (X6) and 59.4 ps flat, and a higher
       hold on the lane pins, unchecked.
     - major
     - ``make signoff`` rebuilds the top from the partition's views and runs
       the flat clock and flat timing checks on the routed netlists of both
       levels, so no top is signed off against another partition than its
       own. The flat check, not a separate partition limit, holds the sum.
     - ``check-clock-tree`` and ``check-flat-timing`` at 1,000 MHz (run M5)
   * - Z3
     - The trunk's 61 ps of M7 that the top region's launch clock lacks
       could eat the top's +5.3 ps of hold at FF into ``u_part3`` if the
       wire were slower than extracted.
     - major
     - Sign-off times FF on its own FF extraction with the 5% derate on
       cells and wires, and the flat timing check reads both levels at FF.
       The kit gives no wire corner beyond those. The plan now says which
       checks judge this.
     - sign-off hold at FF of ``dtc_top_g1000`` and ``check-flat-timing``
       (run M5)
   * - Z4
     - The chains' offsets at FF differ from those at SS by their unmatched
       wire, up to about 35 ps for the top region, and no clock limit bounds
       them.
     - minor
     - Listed as a limit of the trim in the plan. Hold at FF is judged by
       sign-off on the routed layout after the trim.
     - sign-off hold at FF (run M5)
   * - Z5
     - The offset tolerance of 25 ps at SS is 15 ps at FF only if the
       shortfall is cell delay, and a wire shortfall keeps its size.
     - minor
     - The trace found FIFO 7's shortfall in later leaves loading its nets,
       not in routed wire, and the plan's account is corrected. Sign-off
       times each pin where it landed, at FF.
     - run Q1, sign-off hold at FF of ``dtc_part_g1000`` (run M5)
   * - Z6
     - The trim moves ``cfg_clk`` with the top region, and the section gave
       no ``cfg_clk`` figures for the new runs.
     - minor
     - The table now gives ``cfg_clk`` for each run. Its registers move with
       the top's own ``clk`` registers behind the same pads.
     - ``check-clock-tree`` (``cfg_clk``) at 1,000 MHz (run M5)
   * - Z7
     - ``u_part3`` sets the insertion delay, the trim cannot move it, and a
       swap on the root net moves it after it was read.
     - minor
     - Stated in the plan with X5's 2.1 ps. No tap size brought it earlier
       (X7). The aim of 340 ps is missed in X7 by 1.2 ps and recorded.
     - runs X5 and X7
   * - Z8
     - A padded partition left later than ``u_part3`` by the first fit would
       become the trim's reference, and a chain outside the band is left
       there.
     - minor
     - Listed as limits of the trim. Neither case moved a clock figure past
       its limit in X5 to X7, and the clock check judges every build.
     - runs X5 to X7, ``check-clock-tree`` (run M5)
   * - Z9
     - The evidence that the 850 MHz grade is unchanged named run M4 without
       saying it holds both grades.
     - minor
     - The plan names M4's 850 MHz build and says the trim runs at
       1,000 MHz only.
     - run X9, DEF checksums of M5 against M4
   * - Z10
     - The aims of 340 ps and 50 ps were neither gates nor derived.
     - minor
     - The plan states that they are the release's recorded goals, on which
       no check fails, and what the 10 ps covers.
     - none needed
   * - Z11
     - Figures that did not follow: the read clocks' 47.7 ps, the two
       accounts of FIFO 7, the tables' 10 ps, X5's 338.6 against 336.4 ps.
     - minor
     - Corrected: the read clocks end 31.4 to 42.6 ps ahead, FIFO 7's
       shortfall came from later leaves, the tables landed within 5.2 ps, and
       338.6 ps is X5's figure before the trim.
     - none needed
   * - O1
     - The allocator's loop to pin channels 0 and 3 runs about 60 um more
       than on the strip, 36 to 53 ps at the strip's wire rates, against the
       strip partition's +74.7 ps; M4 is blocked over the FIFOs.
     - major
     - The plan prices the loop again and judges it on the reports. No
       placement region was needed: the loop's worst endpoint kept +113.2 ps
       at global route (+150.4 ps on the strip).
     - runs U1 and U2 (``scripts/endpoint_classes.py``), sign-off setup of
       M6
   * - O2
     - Every pin of lanes 0 and 3 lies behind the west column's tables, and
       the inner lanes' pins and input slices share the gap between them.
     - major
     - Kept. On the strip every lane's table already stood in front of its
       own pins 5 um inside the edge, and the router reached them over the
       tables. The lane ports are judged on the routed layout.
     - runs U2 and M6: routing and DRC clean, lane ports +133.9 ps at global
       route
   * - O3
     - The lanes' data and the outer tables' read data pass the east column
       through two strips of 9.15 um.
     - minor
     - Judged on the congestion and the picture.
     - run U1: 18 tracks of overflow at the end of global route, routed with
       no violation
   * - O4
     - 536 output pins at every fourth M6 track need more than the 67.3 um
       of the top's east edge.
     - major
     - Not a fault: the pins stand 0.126 um apart on M4 and M6 by turns, and
       each is put on its own layer's nearest track. In U2 the 536 pins
       took 536 places, at least 0.240 um apart on M4 and 0.192 um on M6.
       The plan's pin table says so.
     - floorplan check of U2, routing and LVS of U2 and M6
   * - O5
     - The partition's clock pin at the north edge's middle falls inside bus
       1's pins, and the top's trunk and centre-line M7 straps would share
       tracks.
     - major
     - The clock pin stands over the FIFO row's middle gap (x = 96.8 um),
       between buses 1 and 2, 15 um east of the centre-line straps.
     - floorplan of U2 and M6
   * - O6
     - The transport estimate (180 ps) is too low, repeaters stand only in
       the channels, and bus 0 needs 40 um across.
     - minor
     - Estimate redone on 67.5 um segments (about 215 ps), and each queue
       pair now stands over its bus, found by query of the partition's
       view.
     - ``make OUTLINE=short dtc_top-transport`` of U4: push +379.9, pop
       +221.0, return +216.2 ps
   * - O7
     - The top's drop scales from the strip's 1.98% to about 2.6% with fewer
       bump rows per partition, and the finer M8 keeps the same share.
     - major
     - Confirmed: 2.38% on VSS at ``u_part3``'s centre line in U2. Every
       partition gets a pair of M7 straps on either side of the centre-line
       pair, where sign-off takes its current in.
     - sign-off drop of U4 (1.87% VSS, 1.31% VDD) and M6
   * - O8
     - The partition's lateral M6 drop would be 1.8 times the strip's with
       longer straps fed from the centre line.
     - major
     - Not a fault in sign-off's model, which feeds a block over its pins on
       their highest layer, here every M6 strap along its length.
     - sign-off drop of U2 (0.82%, strip 0.84%) and M6
   * - O9
     - The far sinks are about 110 um from the partition's clock pin, and
       the FIFO offsets must hold across a row of 123 um.
     - minor
     - The strip's tree left 52.4 ps of partition skew and 63.2 ps flat in
       U2, over the limit. The short outline takes the 1,000 MHz grade's
       finer tree, which gave 39.3 ps and 50.1 ps flat in U4.
     - ``check-clock-tree`` of U2, U4 and M6
   * - O10
     - No spare cells are reserved near the allocator, and the truncation
       revision's gating lands on a stretched request path.
     - major
     - The spare-cell script already places an island at the allocator's
       registers; on this outline the allocator shares one 1.5 um from
       their middle. The revision adds 24 logic cells and moves none.
     - spares log of U2, ``check-eco-changes`` and the revision's sign-off
       in M6
   * - O11
     - Chains reordered by location may lose balance and cross clock
       branches, and the revision might add flops.
     - minor
     - The chains are stitched by location as on the strip; the revision
       adds no flop (*Plan of tocantins-dtc*, ECO provision).
     - floorplan check (chains of 475 and 476 flops, U2), ``check-scan-flush``
       and shift hold at FF in M6
   * - O12
     - The pin table leaves out the die's west edge, and the strip's column
       blockages cannot be reused.
     - minor
     - The table gains the west edge. The buffers and blockages are made by
       the same script from the short outline's pins, not copied.
     - floorplan check of U2 (every lane port meets one buffer in the
       column)
   * - O13
     - The top region's height, areas and channel rows did not follow from
       the formula.
     - minor
     - Corrected: the top region is rounded up to the 2.16 um strap pitch,
       and the areas and the die's width are restated.
     - none needed
   * - D1
     - The read path through the bank mux at SS. The select flop runs beside
       the macro's 218 ps, so the mux adds about 20 ps and about 750 ps stay
       free before OCV and the clock offsets.
     - fine
     - The plan's table is marked as an estimate, not as sign-off slack.
     - sign-off setup at SS with OCV on J1 (+74.8 ps worst, on the transport
       from ``u_part3``, not on a queue path)
   * - D2
     - The enable decode ahead of the banks (``reading`` to both banks' read
       enables and the select flop) spans 52 um between a queue's two banks,
       and nothing was budgeted for it.
     - minor
     - No change: these are register-to-macro paths inside the top region,
       timed by sign-off at every corner and in both modes.
     - sign-off setup and hold of J1 in both modes
   * - D3
     - The select flop makes a new short path through two mux levels into
       the skid registers, which could miss hold at FF on all 64 bits.
     - minor
     - No change: the hold repair sees the path like any other.
     - sign-off hold at FF of J1 (+7.2 ps worst over the top) and flat hold
       (+7.0 ps)
   * - D4
     - The die has 565 um2 of margin under 63,500 um2. Top cells 0.8% over
       the estimate would round the region up one strap pitch, 4.4% over
       would break the goal.
     - major
     - The cell area is the synthesized netlist's (4,032.7 um2, scan twins
       counted), read by the floorplan script. The locked die goal is judged
       by sign-off.
     - sign-off goals of J1 (62,935 um2)
   * - D5
     - The free height above the banks did not follow from the figures.
     - minor
     - Corrected in the plan: the stacks end 61.4 um above the region's south
       edge, leaving 55.2 um (57.1 um on the strip).
     - none needed
   * - D6
     - The pin density per micron of channel was misstated, and the hot spot
       is the 256 read data pins about the row boundary.
     - minor
     - Corrected in the plan.
     - none needed
   * - D7
     - Routing demand about the row boundary, where read data, the muxes'
       outputs and bank 0's write nets meet in a 10 um channel.
     - major
     - No change before routing. The global route's overflow stayed in the
       lane port column, as on the strip, and detailed routing ended clean.
     - global route of J1 (4,182 overflowing tracks, strip 4,392, none in the
       pin channels), detailed route of J1 (0 violations), sign-off routing
       and drc
   * - D8
     - A minimum-distance check would fail the 1.08 um gap inside each
       stack, and the gap leaves row fragments between the banks.
     - minor
     - The floorplan check pairs banks by pin edge only. The tap cells' 2 um
       halo keeps every row out of the gap.
     - floorplan check of J1 (keep-outs and pairs pass)
   * - D9
     - Flipped banks could put their pins off the M4 tracks, or the view
       could refuse the orientation.
     - minor
     - The view allows X and Y symmetry. Bank origins are on the 0.054 um
       site grid.
     - detailed route of J1 (0 violations) and sign-off routing
   * - D10
     - The added VDD bump row leaves VSS without a new feed point, and the
       strip's VSS drop was 1.98%.
     - major
     - No change: the partitions' current sets the VSS peak at
       ``u_part3``, below the top region.
     - sign-off IR of J1: 1.97% VSS at ``u_part3``, 1.62% VDD at
       ``u_part2``
   * - D11
     - The macro grid might miss the 64x64 view's M4 straps.
     - minor
     - The macro grid finds the banks by the queue setting, as the
       partitions' grid finds their FIFOs.
     - sign-off grid and IR of J1
   * - D12
     - The IR model's macro count: 64 instances of the 64x64 register file
       exist, 48 of them inside the partitions.
     - major
     - None needed in the design: sign-off adds the limits' 1.0 mW to each of
       the sixteen top banks (4.71 mW of Liberty power on the workload, so
       5.71 mW each) and takes each partition at its own run's 70.47 mW.
     - IR inputs of J1's sign-off run, read: sixteen queue banks and four
       partitions
   * - D13
     - 32 queue clock pins in a 35 ps window, two heights 52 um apart.
     - major
     - No change: the tree fits every register-file pin. The clock check
       lists every top queue pin.
     - ``check-clock-tree``: on J1 every queue pin lay within 8 ps of its
       plan, but the flat insertion was 353.8 ps (top region padded late),
       mended by the clock trim in J2
   * - D14
     - Bank boundary at words 63 and 64.
     - fine
     - none
     - queue memory testbench (boundary cases), proof
   * - D15
     - A swap of both ports' banks is a permutation of storage that no port
       sees, so a -fails twin built from it would pass.
     - major
     - The proof's -fails twin inverts the read data select, which
       ``read_data`` shows. The mutation run keeps the both-sides swap as an
       equivalent mutant that must pass. The bank that a partition's words
       use is not a requirement of the block.
     - ``check-queue-ram-equiv-fails``, ``check-queue-ram-mutants``
   * - D16
     - The proof's initial state and depth were not defined.
     - major
     - The proof matches every start state of the two-bank wrapper to one of
       the one-macro wrapper and is unbounded (*Verification*, Queue memory
       equivalence).
     - ``check-queue-ram-equiv``
   * - D17
     - Wrap at word 127.
     - fine
     - none
     - queue memory testbench, locked suite
   * - D18
     - Full and empty at 128 words and at a 32-word segment.
     - fine
     - none
     - queue memory testbench, locked suite on the derivative's RTL and
       routed netlist
   * - D19
     - Reset in mid-traffic with words in both banks.
     - fine
     - The select flop keeps no reset, so ``read_data`` matches the one
       macro's after a reset.
     - queue memory testbench, locked suite (reset runs)
   * - D20
     - A reset near a clock edge could let the select flop and a bank's
       enable resolve differently.
     - minor
     - None needed: both resets pass two-flop synchronizers, so ``reading``
       changes only with the clock.
     - sign-off crossings of J1
   * - D21
     - Scan shift with the macros' enables and the select flop.
     - minor
     - The select flop is a scan flop on the chains. Shift writes to the
       banks as it did to the one macro.
     - ``check-scan-flush`` and shift timing of J1
   * - D22
     - "Cycle-equal at every port" cannot hold for the scan outputs, whose
       chains are stitched again.
     - major
     - The plan's specification now names the functional ports. Scan chains
       are judged by their flush and by the scan path check.
     - ``check-scan-flush``, ``check-scan-paths`` of J1
   * - D23
     - The truncation revision must change the top only through the
       partition's abstract.
     - minor
     - The revision copies the derivative's routed top and finishes it with
       the revision's views, as the base revision does.
     - sign-off frozen check of ``dtc_top_rf64_eco``
   * - D24
     - Two files define ``dtc_queue_ram``, so a glob could take both.
     - minor
     - The RTL file list takes one of them by the queue setting. The released
       netlists are compared by checksum.
     - the long make (synthesized netlists of every released configuration
       equal to M6's)
   * - D25
     - A write-to-read collision window in the Liberty would make the model's
       old-word rule wrong.
     - minor
     - The kit's Liberty of the 64x64 view has no arc between ``wclk`` and
       ``rclk``, and both pins hang on one net in every bank.
     - none needed
   * - D26
     - No equivalence of the derivative's netlists with its RTL.
     - minor
     - Sign-off proves the routed netlist equal to the RTL.
     - sign-off equiv of J1
   * - D27
     - Latency and rate.
     - fine
     - none
     - sign-off goals of J1 (17 cycles, 5.95 stubs per cycle)
   * - D28
     - SLVT mix.
     - fine
     - none
     - ``check-figures`` of J1
   * - D29
     - Outline, channels and layers.
     - fine
     - none
     - floorplan check of J1
   * - D30
     - Pin access with the unchanged view.
     - fine
     - none
     - detailed route of J1, sign-off routing
