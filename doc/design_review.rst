Design review
=============

The plan was reviewed against the statement of work by working concrete cases
through it. Each row gives the failing case, its severity, the fix now in
*Plan of tocantins-dtc* or the reason for none, and the test or run that
covers it. R1 to R7 are serious, M1 to M6 minor, and L1 to L3 came from later
changes to the architecture.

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
