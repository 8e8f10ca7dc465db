Plan of tocantins-dtc
=====================

tocantins-dtc sends every stub of one tracker back-end board to the track
finders of its own nonant and of the neighbouring nonant. Sixteen input lanes
feed four identical input partitions (``dtc_part``, instances ``u_part0`` to
``u_part3``). Each partition converts its stubs to global coordinates, tests
them against eight output regions and writes each stub into the FIFO of every
region that it matches. The top level (``dtc_top``) pulls the partition FIFOs,
merges the four partitions per output in crossing order, appends a trailer
with the stub count and drives eight output lanes. The block is built in
ASAP7 for a core clock of 850 MHz (1.176 ns), and from the same RTL on the
same outline as a second grade for 1,000 MHz (1,000 MHz grade).

What is seen at the ports, at the registers and at the partition boundary is
specified in *Interface of tocantins-dtc* and is not repeated here. Global
phi is carried with ``PHI_BITS`` = 16 bits inside the block. The statement of
work plans 14 and accepts 12 to 16 after a trial synthesis. The partition came
to 13,916, 14,454 and 14,951 cells at 12, 14 and 16 bits, so 16 comes nearest
the planned 26,000 (run record *Trial synthesis of the phi precision*).

Units
-----

=======================  ========  ===================================================
unit                     level     job
=======================  ========  ===================================================
``dtc_lane``             part      input slice, table read, conversion, window test,
                                   head queue, lane status
``dtc_allocator``        part      one-cycle multicast grant of the four heads, markers
``dtc_part_fifo``        part      write stage, full flag and 64x64 FIFO, one per output
``dtc_part_return``      part      return register of one return bus
``dtc_transport``        top       push counts, word kinds and pull arbiter of one
                                   output pair
``dtc_merge``            top       queues, crossing ends, read side and trailer of one
                                   output
``dtc_output_lane``      top       three-entry output skid at the east edge
``dtc_regfile``          top       AXI4-Lite slave on ``cfg_clk``
``dtc_clock_divider``    top       ``cfg_clk`` from every other ``clk`` pulse
``dtc_reset_sync``       top       two plain ``clk`` flops per reset
=======================  ========  ===================================================

Stub path and latency
~~~~~~~~~~~~~~~~~~~~~

The lane pipeline is fixed by the interface: a stub accepted at edge 1 is in
the head queue at edge 8 and can be granted in the following cycle. The rest
of the path is counted the same way, in rising edges of ``clk``, for a stub
that meets no contention.

====  =====================================================================
edge  event
====  =====================================================================
1     input handshake, stub enters the input slice
2-7   table read and register, conversion, window test
8     stub enters the head queue
9     grant, stub enters the write stage, ``xfer_push`` high after it
10    push registered at the top, kind of the word known
11    pop register loaded, ``xfer_pop`` high after it
12    partition FIFO read
13    partition return register, word on the return bus after it
14    top return register
15    queue write, queue count updated
16    queue read decided from flops, queue SRAM read
17    read data enters the output skid, ``out_tvalid`` high after it
18    output handshake
====  =====================================================================

The distance between the two handshake edges is 17 cycles. A stub sent to
both outputs of one pair leaves on them after 17 and 18 cycles, because its
two copies share the partition's return bus, so the worst case without
contention is 18 cycles, the specification's limit. The top bench's latency run closes a crossing on all sixteen
lanes in the same beat with one stub on one lane, for every lane, and prints
the worst distance.

Rate
~~~~

Each allocator grants at most one stub per lane and cycle, and a stub with
1.25 copies on average spread evenly over eight outputs loads each output with
5.2 x 1.25 / 8 = 0.81 words per cycle, plus one trailer per crossing. Every
queue can be written once and read once per cycle, so each output must also
drain one word per cycle. The output skid has three entries and counts a
queue read in flight as an entry. A skid of two entries stalls the read
decision, which sees the skid count as it was at the start of the cycle, in
every third cycle and limits an output to two beats in three cycles. That
gives about 4.2 stubs per cycle for the block.

Memories
--------

All 56 macros are two-port with both clocks on ``clk``, pins on the left edge
in M4 and a typical-only Liberty view. Timing through them is derated 10% and
every figure that depends on them is an estimate. Each sits behind its own
wrapper, with a behavioural model written for the project.

=====================  ===================  =====  ==============  =================
use                    macro                count  size (um)       wrapper
=====================  ===================  =====  ==============  =================
module table           fakeregfile_32x46    16     6.08 x 16.8     ``dtc_table_ram``
partition FIFO         fakeregfile_64x64    32     8.36 x 28.0     ``dtc_fifo_ram``
output queue           fakeregfile_128x64   8      8.36 x 33.6     ``dtc_queue_ram``
=====================  ===================  =====  ==============  =================

* A table read and a write of one entry in the same cycle return the old
  entry.
* A FIFO read and write never meet at one address, since the occupancy,
  which counts the word in the write stage, never exceeds 64.
* A queue is read only below the queue count, which is updated at the write
  edge, and credits keep each partition's part at 32 words, so a queue read
  never meets a write to the same address either.

Table read data is registered before the converter. FIFO and queue read data
passes at most a 2:1 select before its register.

The kit's view of ``fakeregfile_128x64`` ends its M4 supply straps 0.024 um
from the signal pins at its side edge, inside the M4 corner spacing of
0.04 um, so every wire into one of those pins broke that rule (about 1,600
DRC markers at the first routed top). The smaller register files keep
0.096 um. The flow writes a copy of the view at run time (``flow/macro_lef.py``)
whose supply straps stop 0.096 um short of the side edges, and the layout and
sign-off of the top use that copy. The kit's file is not changed. Since the
macro has no drawn layout, its real straps are not known, and this is a
deviation that chip integration must confirm with the macro's owner.

Clocks
------

==================  ================================  =========  ==================
clock               source                            period     constraint
==================  ================================  =========  ==================
``clk``             port, north edge                  1.176 ns   primary clock
``cfg_clk``         clock gate output in              2.352 ns   generated from
                    ``dtc_clock_divider``                        ``clk``, edges 1, 2
                                                                 and 5
``cfg_clk_out``     output port, north edge           2.352 ns   generated on the
                                                                 port
==================  ================================  =========  ==================

``cfg_clk`` is every other ``clk`` pulse through an ICG whose enable toggles
each cycle. It runs whenever ``clk`` runs, so neither reset stops it. The
toggle flop is loaded with 0, the phase that passes no pulse, in the cycle in
which either synchronized reset asserts, which can lengthen one ``cfg_clk``
period to three ``clk`` periods, or four when the two resets assert in
consecutive cycles, and never shortens one. ``cfg_clk`` is high for the high
phase of every second ``clk`` period. The AXI4-Lite master is clocked by
``cfg_clk_out`` and the ``cfg_*`` ports are timed against it. Paths between
``clk`` and ``cfg_clk`` are timed at one core period without exception.

Clock structure
~~~~~~~~~~~~~~~

Both trees are built by script (``flow/clock_part.tcl`` and ``flow/clock_top.tcl``),
which find the clock pins, gates, register files and partitions by query. At SS a buffer
stage costs 25 to 40 ps: a BUFx24 driving 46 fF takes 39 ps, a BUFx16f driving 23 fF
30 ps and an ICGx8DC (LVT) driving 23 fF 32 ps. The clock wires run on M4 to M7 at 12
to 20 ohm/um, so a net of 100 um with its loads adds 10 to 35 ps. Every stage and every
long net counts, and the limits are met by keeping both few.

**Partition.** Every register is four cells from the clock pin, or five behind a pad:

=======  ========================================  =====  =====================================
level    cells                                     count  place
=======  ========================================  =====  =====================================
root     BUFx16f, and a BUFx24 for the FIFOs       3 + 1  side by side inside the clock pin
region   BUFx24                                    9      centre of the cells it drives
third    clock gates, resized to ICGx8DC, ICGx5    66     gates where placement put them,
         or ICGx4, and free drivers                       drivers at the centre of their leaves
leaf     BUFx5 to BUFx24                           230    centre of at most 24 gated or 16
                                                          free registers, or at a register
                                                          file clock pin
=======  ========================================  =====  =====================================

Three roots split the root net, which would otherwise run 100 um from the pin to every
region and slow all of them. A region drives the seven or so cells around it. Each gate
drives its leaves itself, and the free registers' leaves are driven in fours by a buffer
on the gates' level, so that gated and free registers see the same four cells. The
window registers' gate (438 registers, 19 leaves) drives a middle level and hangs on a
root. Four stages cost about 130 ps of cells and the wires add 40 to 50 ps, so the
registers are reached 147 to 177 ps after the clock port (run C1). Each register file
clock pin (25 fF) has a leaf of its own. The FIFOs' pins are clocked ahead of the
registers by a designed offset (*Hold repair*), through a fourth root of their own
(BUFx24) beside the others and a branch (BUFx16f) for every four pins. The tables'
leaves hang on the register tree and are reached with the registers. The sizes are then evened out,
regions first, then gates and drivers, then leaves, each cell stepping along a ladder
from the fastest at its load to the slowest. BUFx24 is slower than BUFx16f below about
40 fF. The cells near the pin that stay more than 15 ps early get a pad.

**Top.** The clock pin stands in the middle of the north edge, and ``u_part3``'s clock
pin 377 um south of it:

* A BUFx24 root inside the clock pin drives the spine, the pads of ``u_part0`` and the
  top region's tap.
* The spine runs on M7 straight over the partitions' clock pins, with one BUFx24
  repeater in the channel over ``u_part1``, 199 um from the root and 180 um from
  ``u_part3``'s pin.
* A BUFx12f tap stands in the channel over each partition's clock pin, so that every
  partition sees the same sharp edge.
* Pads (BUFx2 to BUFx24) stand ahead of the taps of ``u_part0`` to ``u_part2`` and bring
  their registers to 5 ps short of ``u_part3``'s.
* The top region (registers, gates, the divider's gate and the queues) has the tree
  builder's tree behind a tap at the root, padded as a whole to the partitions'
  registers.

M7 has 12.5 ohm and 0.15 fF per um, so a 190 um segment carries 2.4 kOhm and 28 fF. It
delays the edge by about 30 ps and stretches it to 100 ps, which slows the next buffer to
45 ps. To ``u_part3``'s pin this gives 28 ps for the root, 34 ps of wire, 46 ps for the
repeater, 27 ps of wire and 30 ps for the tap, 165 ps in all. A repeater in every
channel adds 25 ps of cell delay per channel and comes out about 40 ps later. Behind
the tap's sharp edge the partition's registers follow 128 to 160 ps after its pin (its
timing view), less than the 147 to 177 ps measured from the partition's own port with
the port's slower edge. The latest register of the chip lands near 165 + 160 = 325 ps
by this sum and at 333.4 ps as measured, against the 350 ps limit. The limit and the
figures are taken with derates off, as *Project checks* defines them. At FF the cells
are about 0.55 times as fast and the wires are not, so the trunk's wire share (about
60 ps) no longer matches the pads' cells. The lanes' hold and the boundaries' hold are
therefore judged at FF on the routed layouts rather than from this sum (see Timing
budget). The pads are fitted on a global route
of the trunk, since placement estimates price the spine as thin M5 wires, and a
partition's registers are reached through its view's latest clock tree path at the
pin's slew. ``cfg_clk`` comes out of the divider's gate in the top region's tree, so its
registers are balanced with the top's ``clk`` registers.

======================  ====================  ===================
run C1 at SS            insertion delay       skew
======================  ====================  ===================
partition ``clk``       176.9 ps              30.7 ps
top ``clk`` (flat)      333.4 ps              39.2 ps
top ``cfg_clk``         313.2 ps              8.1 ps
======================  ====================  ===================

The figures are those of ``check-clock-tree`` on the sign-off extraction of run C1
(*Clock trees of both levels*), derates off. The limits are derived in *Project
checks*, Limits.

Resets
------

Both ``rst_n`` and ``cfg_rst_n`` pass two plain ``clk`` flip-flops in the top,
on assertion and on release alike. Neither synchronizer flop has an
asynchronous reset, and nothing uses a reset before it. An asynchronously
asserted reset that reached the divider's toggle flop directly could leave it
metastable and cut a runt ``cfg_clk`` pulse, so the divider takes the
synchronized resets like every other flop. All other flops have a synchronous
reset or none, since the ASAP7 scan flops have no asynchronous reset. Each
partition registers both resets again at its boundary.

=============  =================================  ====================================
reset alone    clears                             keeps, and what the ports do
=============  =================================  ====================================
``rst_n``      lanes, allocators, partition       tables, windows, ``r_ref``, ``k``,
               FIFOs, transport, merge, output    lane enables. ``in_tready`` and
               lanes, lane status                 ``out_tvalid`` low. Lane status
                                                  accesses wait for the end of the
                                                  reset.
``cfg_rst_n``  AXI4-Lite slave, windows,          tables and stubs already inside,
               ``r_ref``, ``k``, lane enables,    which are still delivered.
               their copies in the partitions     ``in_tready`` low, no AXI4-Lite
                                                  handshake.
=============  =================================  ====================================

``rst_n`` also resets the far end of every input and output link, so the link
partners are reset together with the block.

A reset pulse must last at least 8 ``clk`` cycles. A pulse of ``L`` cycles
reaches the synchronizer output for at least ``L - 1`` cycles, because its
edges are sampled. Inside that window the configuration logic needs a
``cfg_clk`` rising edge. The first one comes at most three ``clk`` edges after
the synchronized ``cfg_rst_n`` asserts, or four when ``rst_n`` asserts one
cycle after it, which requires ``L - 1 >= 4``. The core logic needs a single
``clk`` edge after the partition's boundary register. We fix 8 cycles for
both resets, nearly twice what is needed, so that the figure still holds
if a register is added to a reset path. The bench applies each reset at that length, alone
and together, at both phases against ``cfg_clk`` and in mid-traffic.

Modes and scan
--------------

========  =============  ===========  ============  ===========================
mode      ``test_mode``  ``scan_en``  ``clk``       ``cfg_clk``
========  =============  ===========  ============  ===========================
func      0              0            850 MHz       divided
shift     1              1            100 MHz       gate held open
========  =============  ===========  ============  ===========================

Both modes are set by case analysis. The design has full scan with eight
chains (``scan_in[7:0]`` to ``scan_out[7:0]``). Each chain starts in the top,
passes through the segment of every partition and ends at a top flop beside
its output pin, so that no chain ends on a partition's lockup latch 440 um
from the pin. A lockup latch sits where a chain leaves a level. The chains are
stitched in the layout, and the RTL drives ``scan_out`` low. Clock gates
(``dtc_clock_gate``, an ICG with its test enable on ``scan_en``) sit on the
window registers, write stages, pipeline stages and output skids.

Configuration bus
-----------------

The register file turns AXI4-Lite writes into single-cycle writes on the
core-domain bus ``reg_*``. A table write carries the whole 46-bit entry on
``reg_wdata[45:0]``, assembled from the held low word and the high word. The
bus has one write strobe per partition (``reg_wr[3:0]`` at the top,
``reg_wr`` at each partition), so a table write reaches only its lane's
partition and a window write strobes all four. A lane enable write goes to
one partition per cycle with that partition's four bits. Status reads use a
lane select ``reg_rsel[1:0]`` common to the four partitions, and each
partition returns that lane's status on its own 32-bit ``reg_rdata`` one
cycle later. The register file toggles ``read_request`` with each read
address, and the register bus captures the selected word three ``clk``
edges later, through a clock gate, and holds it until the register file
answers. A reset can stretch a ``cfg_clk`` period to four ``clk`` periods, so
the answer's edge is not a fixed number of ``clk`` cycles after the address.
Register addresses and fields are in *Interface of tocantins-dtc*.

Transport and merge
-------------------

This is a protocol between the levels, and it decides the crossing order on
every output.

Partition side
~~~~~~~~~~~~~~

* When the front items of all enabled lanes are end tokens and no full flag
  is set, the allocator writes one marker into all eight FIFOs. A partition
  never mixes two crossings in one FIFO.
* Each FIFO write leaves the write stage as ``xfer_push[f]`` with
  ``xfer_mark[f]`` high for a marker.
* The full flag is a register and counts the word in the write stage. A stub
  whose outputs include a full FIFO waits whole, as the multicast is all or
  nothing.
* ``xfer_pop[f]`` reads the FIFO and the word returns two cycles later on the
  bus that FIFOs ``2j`` and ``2j+1`` have in common.

Top side
~~~~~~~~

* The top counts the available words of every partition FIFO from the
  pushes. It knows the kind of the oldest word when that word was pushed into
  an empty FIFO, from ``xfer_mark``. Otherwise the kind is unknown until the
  word returns.
* One pull arbiter per output pair grants each partition's bus at most once
  per cycle. Each output takes at most one stub or word of unknown kind per
  cycle, because its queue has one write port. Known stubs come first. A
  known marker takes a bus that no stub uses, and markers of several
  partitions for one output can be pulled in the same cycle.
* A stub needs a queue credit. A marker needs a crossing-end credit. A word of
  unknown kind needs both and hands back the one that it did not use when it
  returns. Credits count words in flight.
* Each output queue (one 128x64 SRAM) holds 32 words per partition. A marker
  is decoded at the top's return register and never written to the SRAM. It
  closes the partition's crossing in the crossing-end table of that output,
  which holds four entries per partition, each with the marker's crossing
  number and the partition's queue write pointer at the marker.
* The read side decides from flops. It reads stubs of the current crossing
  from any partition's queue below its crossing end, or below its write
  pointer while the partition has not closed the crossing. Within a crossing
  the order of stubs on an output is free.
* When every partition with an enabled lane has closed the current crossing
  and none of its queue holds a stub of it, the read side sends the trailer
  with the count through the same read stage as the queue data, so a trailer
  never passes a stub. The trailer takes its crossing number from the lowest
  of those partitions.
* Queue read data goes to the three-entry output skid, which drives the
  output lane from registers. A link pause fills the skid, then the queues,
  then the partition FIFOs, and finally stalls the allocators.

Without the marker flag, the top could only pull one word per output and
cycle in partition order. When all sixteen lanes close a crossing in the same
beat and a lane of ``u_part3`` carries the only stub, the markers of
``u_part0`` to ``u_part2`` would go first and push the stub past 18 cycles.
Taking known stubs before known markers removes that delay.

Protocol model
~~~~~~~~~~~~~~

The rules above were checked in Murphi before the merge RTL, with the model
``model/protocol/crossing_order.m``. ``make model`` runs it outside CI
(``model/protocol/run.sh``, which needs the ``rumur`` package). It follows the
registers of the design cycle by cycle, at the smallest size at which
requests collide: two partitions of one lane each, two outputs with one common
return bus per partition, two crossings, and partition FIFO and queue depths
of one and two. Every input, pause and arbitration choice is free. Lanes send
stubs with any non-empty mask and end tokens, and the output links stall at
will. It checks:

* order: a stub is read only in its own crossing, and trailers leave in
  crossing order;
* loss: a trailer leaves only when no stub of its crossing for that output is
  anywhere between grant and queue read;
* duplication: a stub read from a queue has no other copy;
* every message that its receiver does not expect, such as a pop of a word
  whose push was not seen, a stub into a full queue, two stubs into one queue
  in a cycle, a marker without a free crossing end, or a push flag that
  disagrees with the word;
* deadlock: in every state, a cycle with every link ready and end tokens at
  every empty head must move something. Every register change moves a word
  forward, so such a state can always reach the end of the run.

======================================  =========  ======
run                                     states     time
======================================  =========  ======
FIFO 1, queue 1, 2 crossings, 1 stub    314,708    19 s
FIFO 1, queue 2, 2 crossings, 1 stub    351,252    19 s
FIFO 2, queue 1, 2 crossings, 1 stub    1,185,985  61 s
FIFO 2, queue 2, 2 crossings, 1 stub    787,760    42 s
FIFO 2, queue 1, 1 crossing, 2 stubs    111,071    5 s
FIFO 2, queue 2, 1 crossing, 2 stubs    129,789    6 s
======================================  =========  ======

All six pass in 3.2 minutes on two threads (``run.sh`` at this revision).
The two-stub runs are needed because, with one stub per crossing, a marker
always separates two stubs of one partition, so two of its stubs are never in
flight to one queue together.

The model leaves out the following, to stay within five minutes:

* a lane holds back only before the first item of a crossing, not between
  items;
* the transport from pop to the top's return register takes one cycle, not
  three, and the output skid has one entry, so that a stalled link reaches
  the queues at this size;
* the crossing-end table has one entry per partition and output;
* one lane per partition, so the allocator's rotating priority, lane enables
  and crossing-number errors are not modelled;
* the rate and the latency bound, which are measured by the top bench.

While the model was written, each rule below was removed in turn and the
counterexample that followed was kept as a case for the benches. Each is now
a directed case of the partition bench's ``full`` run or of the top bench's
``crossings``, ``pauses`` and ``latency`` runs, named beside its
counterexample in *Design review* (P1 to P12). Each case prints what it
reached and fails its run when it did not, and each fails on a scratch copy
of the RTL with its rule removed, except the common queue, which is a
different design, and the deadlock check's own fault below. The transport
also asserts the pull rules.

==================================  =================================================
rule removed                        counterexample
==================================  =================================================
full flag counts the write stage    a second stub granted while the first is still in
                                    the write stage overruns a one-word FIFO
marker waits for free FIFOs         a marker written into a full FIFO overruns it
pop only after the push is seen     the top pops a word still in the write stage
one stub per output and cycle       two partitions return stubs for one output in
                                    one cycle, two writes into one queue
crossing-end credit counts          two back-to-back empty crossings of one partition
markers in flight                   while the other lags: the second marker finds no
                                    free crossing end
word of unknown kind holds a        a marker pushed behind another marker has an
crossing end                        unknown kind, is pulled as a stub and returns
                                    with no free crossing end
queue credit counts stubs           two stubs of one crossing back to back overfill a
in flight                           one-word queue while the link is stalled
trailer only after the crossing's   a trailer chosen while a stub of its crossing
stubs                               waits in a queue loses the stub
read side stops at the crossing     a partition one crossing ahead has its stub read
end                                 in the crossing before its own
skid counts the read in flight      a queue read lands on a full skid
one queue per partition             with one common queue per output, stubs of a
                                    partition that is a crossing ahead fill it while
                                    the current crossing waits: deadlock
==================================  =================================================

One more counterexample came from the deadlock check itself: its first form
did not count the last trailer moving from the read stage to the skid, and
reported a deadlock at the end of the run. The matching case is a last
crossing with no traffic behind it, whose trailer must leave without a later
input. The latency run forms it, since its crossings are followed by idle
inputs.

Decisions that the model settled:

* A marker closes its crossing at the same edge as a stub in the same
  position would be written into the queue, so the stubs of a closed crossing
  are always in the queue.
* The crossing end stores the queue write pointer at the marker, and the read
  side counts against it.
* Stubs of the current crossing are read before the trailer, and the trailer
  uses the queue read stage.
* Words of unknown kind are pulled like stubs, hold both credits and release
  one when they return.
* A partition with no enabled lane writes no marker, so the top leaves it out
  of the merge. The interface gives the trailer's crossing number from
  partition 0's marker, which does not exist when partition 0 has no enabled
  lane, and the lowest partition with an enabled lane stands in for it.

Floorplan
---------

The die is a strip of 3.5:1, long side north to south, between the link
receive column on the west and the transmit column on the east. From north to
south it holds the top region and ``u_part0`` to ``u_part3``, all in R0, with
each partition's north edge facing the top. A column of lane port buffers runs
down the west edge beside the partitions. ``u_part3`` lies three quarters of
the strip from the outputs.

Outline
~~~~~~~

The specification's outline goals are a partition die of 9,300 to 9,600 um2
and a top die of at most 60,500 um2. Both follow from the frozen netlist.
Flops are counted at the area of their scan twins, and the utilization of 52%
counts the macros.

==================  ===============  ==============  ==============================
                    partition        top region      source
==================  ===============  ==============  ==============================
cells               2,469 um2        3,999 um2       synthesized netlist, scan
                                                     twins counted
macros              2,281 um2        2,247 um2       4 x 32x46 + 8 x 64x64, and
                                                     8 x 128x64
area at 52%         9,134 um2        12,015 um2      (cells + macros) / 0.52
core                118.8 x 77.0 um  128.8 x 95.0    see below
die                 120.9 x 79.1 um  --              core and a 1.08 um margin
==================  ===============  ==============  ==============================

The partition's height comes from its west side. Each lane's band holds its
module table (16.8 um tall) and 2.4 um beside the next table for the 2 um
keep-out and row rounding, so four bands need 76.8 um, or 285 rows (77.0 um).
The FIFO cluster (two rows of 28.0 um and a 4 um row gap) fits in that height
with 8.5 um above and below it for the write stages and the return path to
the north pins. The width then follows from the area: 118.8 um of core, of
which the table column takes 11 um, the cluster and its east inset 65.4 um,
and the lane datapath the 42.4 um between them. The partition die is 9,565 um2.
The first floorplan (115.4 x 82.6 um, 9,561 um2) fixed the height from an
aspect ratio of 88:124 instead, which left 3.3 um between tables and a
narrower datapath.

The top's width is the partition's plus 8.06 um for the port buffer column
and 2.0 um east of the partitions, 130.95 um. The top region is sized for the
top's own cells and queues at 52% over the core's width (93.3 um, rounded up
to 95.0 um on the 2.16 um grid of the power straps). Four partitions with
channels of 10.8 um and 2.0 um below ``u_part3`` take 361.7 um, so the die is
130.95 x 459.0 um, 60,106 um2 and 3.50:1. The specification's 60,500 um2 is this sum with the top region at
its first density.

* Inside a partition, stubs flow west to east. Each lane's table sits by its
  input slice near the west edge, turned MY so that its pins face east. A
  register file's pins lie on one long edge, west in R0 and MX and east in MY
  and R180, so the eight FIFOs stand in two rows of four (about
  61 x 60 um), each pair facing across a pin channel that holds the write
  stages and full flags, with the allocator at the centre of the cluster. The
  return buses leave the north edge above the cluster.
* The top region holds the eight queues in one row of facing pairs, the
  merges beside them, the output skids at the east edge, and the register
  file and clock root under the north pins.
* Channels between the partitions are at most 12 um wide and hold the
  repeaters of the signals that cross the partitions on M7.
* Every lane port has a buffer of the top (``lane_buffer_*``, BUFx2) in the
  column between the west edge and its partition, in the row of the
  partition's pin, so the ports are isolated from the partitions by the top's
  own cells. Four slots 1.2 um apart spread the vias of neighbouring pins.
  Hard blockages cover every other site of the column. Without them, the
  repeaters of the transport nets were legalized into the column and global
  route found 1,840 nets crossing the column beside ``u_part0``.
* In the tops on the strip with one queue macro (850 and 1,000 MHz), a hard
  blockage also covers the west end of the top region, 20 um wide and 20 um
  high above the column. Pair 0's return registers otherwise sit above the
  column, and the repeaters of the partitions' return nets for pair 0 follow
  them into the channel mouths beside the lane pins, where global route then
  overflowed by 9,583 tracks at 850 MHz and by 1,597 at 1,000 MHz, whose
  detailed route then failed. The short outline and the register-file
  derivative route without it.

Pins and layers
~~~~~~~~~~~~~~~

===================================  ========  =======================================
group                                edge      layers
===================================  ========  =======================================
input lanes                          west      M4, each in the row of its partition pin
output lanes (536 pins)              east      M4 and M6 by turns
clock, resets, AXI4-Lite, test       north     M5
partition transport, register bus,   north of  M5 at the partition, M7 across the
scan, resets                         each      partitions to the top
                                     part
===================================  ========  =======================================

Partitions route in M1 to M6 with their supply pins on M6. The top routes
signals up to M7, which runs north to south over the partitions. M8 and M9
carry the supply mesh, joined to the partition supply pins by short M7 straps.
Over ``u_part0`` M7 carries the signals of ``u_part1`` to ``u_part3``: each
partition has 280 transport signals (``xfer_push``, ``xfer_mark``,
``xfer_pop``, ``xfer_data``), 91 register bus signals, 17 scan signals, 4 grant
trace bits, 2 resets and the clock, about 395 in all. Three partitions make
about 1,185 signals against 1,889 M7 tracks across the partition's 120.9 um at
the 64 nm pitch. The supply straps over a partition (two of 0.544 um every
10.8 um) take about 12% of those tracks, which leaves about 1,660, so the
budget is 71%. Shared register bus nets count once, and each net from
``u_part1`` to ``u_part3`` must cross the middle of ``u_part0`` somewhere: on
M7 over it, or on any layer in the port buffer column west of it or the 2 um
east of it. On the routed top of run T5, 932 signal nets cross that line: 661
on M7 over ``u_part0`` (35% of its tracks, 40% of those the straps leave), 244
in the column on M3, M5 and M7, and 27 east of it on M5 and M7. The first
outline had 851 nets on M7 over ``u_part0`` (47%, run T2). The nets in the
column run on M3 and M5, which have more resistance than M7, so the transport
is judged on the routed timing (``make dtc_top-transport``) rather than on the
M7 figures below. The counts come from ``scripts/count_m7_crossings.py``.

IR drop
~~~~~~~

The static drop limit of 3% is split between the levels, since their drops
add: at most 1% (6.3 mV at 0.63 V) inside a partition and 2% (12.6 mV) in the
top's grid and straps. The macro power is taken as 0.4 mW per table and
1.0 mW per FIFO or queue macro, which gives 9.6 mW of macros per partition
and 8.0 mW in the top, to which the power run adds the logic. The top is fed
from bumps over the die, which are the analysis's sources.
The bumps of both rails stand in the same three columns, 50 um apart about
the die's centre line (x = 15.5, 65.5 and 115.5 um on the 131 um die), with
VDD rows at y = 25, 75 to 425 um and VSS rows at y = 50, 100 to 450 um. The
bump array is thus 50 x 25 um, and each rail has its own 50 x 50 um array.
This pitch is an assumption that chip integration must confirm with the
package. The points farthest from a bump of their rail are the die's south
corners for VSS, about 52 um away. The worst drop is not there but at
``u_part3``'s VSS pins beside its FIFO cluster, where each partition's 70 mW
enters the top's grid through the M7 straps. A checkerboard at 50 um gave VSS
only two columns on the first 119 um die, and its drop was 2.9%. ``scripts/bump_sources.py``
writes them from the routed top into ``signoff/dtc_top_bumps.toml``, which
both revisions' sign-off configurations of the top include.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Cells are mapped to RVT and LVT first. SLVT is used only where timing needs
it, and at most 35% of the cells of each level may be SLVT.

Spare cells
-----------

Both levels carry spare cells, so that a late change can be made in metal
and vias alone once the base layers are made. They are generic and serve
whatever change comes. ``flow/spares.tcl`` places them as islands after
global placement, before the scan chains are stitched, and the later stages
legalize, clock and route them with the rest.

An island stands at the middle of the registers of each unit where late
changes land, found by name in the placed database:

=========  ===========================================================
level      units with an island of their own
=========  ===========================================================
partition  the status, count and head request of each lane (4); the
           window test of each lane (4); the allocator; the pointers,
           occupancy and full flag of each FIFO (8)
top        the merge of each output, with its queues, crossing ends
           and read side (8); the output lane and trailer of each
           output (8); the transport of each output pair (4); the
           register file and configuration bus
=========  ===========================================================

An island within 8 um of an earlier one is dropped, since the two units then
share it. A lane's island always stands, because the lane's stub count and
request gating decide what the lane admits, and a late change to a lane's
rules lands there. The register file's island stands too, because its flop
runs on ``cfg_clk``. Islands are then added at
the register farthest from every island until no register is more than
20 um (partition) or 25 um (top) from one. Distances are straight lines
between cell centres, so a wire to a spare runs up to 1.4 times as far.

Every island holds the same mix of 14 cells, all RVT, 1.52 um2:

==========  =====  ===============================================
cell        count  use
==========  =====  ===============================================
INVx1       2      inversion, and an AND or OR with a NAND or NOR
BUFx2       1      a buffer or a delay
NAND2x1     2
NOR2x1      2
AOI21x1     1
OAI21x1     1
AOI22x1     1      a 2:1 select with an inverter
XOR2x1      1      a compare or a parity bit
TIEHIx1     1      a constant one for a change
SDFHx1      1      a register
TIELOx1     1      holds every input of the island low
==========  =====  ===============================================

==============================  ===========  ===========
figure                          partition    top
==============================  ===========  ===========
islands                         19           26
spare cells                     266          364
area                            28.8 um2     39.4 um2
share of the standard cells     1.15%        0.96%
farthest register from an       19.7 um      24.3 um
island
==============================  ===========  ===========

The figures come from ``reports/spares.txt`` of each level's build (runs P8
and T7). The top's islands follow its placement, which release 1.2 changed
(22.5 um and 0.95% in T6). The share is taken of the standard-cell area after global
placement, taps, ties and the top's port buffers included. The spares come
after the floorplan, which is sized from the synthesized netlist, so the
outline does not change. They do count in the placed utilization, which the
floorplan check holds within 4 points of 52%: the partition's is 54.9% with
them (run P7), against 54.6% without (run P6).

* Gate inputs and the flop's data input are tied low by the island's TIELO.
  Gate outputs are left open. Gates, ties and the tie net are marked
  dont-touch, so that repair neither removes nor resizes them.
* The spare flop is clocked by the ungated core clock, and the register
  file's by ``cfg_clk`` from the divider's gate. It is connected to that net
  before the tree is built, so the tree hangs it on a leaf like any other
  register. A flop whose clock is tied off would need a new clock tree sink
  when it is used, which a change in metal alone cannot make without
  touching the frozen tree.
* The spare flop is a scan flop in a scan chain: ``SE`` is on ``scan_en`` and
  the chains are stitched through it by location, so its output drives the
  next scan input. A spare flop that a change puts to use is then tested
  with no change to the chains. Its data input is tied low, so in shift mode
  it only passes the chain on. ``SDFHx1`` has no reset. A change that needs
  one builds it from a spare gate on the reset net.
* A change finds its spares by query. A spare is free while every data
  input is on its island's tie net (for the flop, its ``D``), and the
  nearest free spare of the cell that the change needs is taken.
* The truncation ECO adds cells of its own and legalizes them with every
  other cell locked, so it neither uses nor moves a spare.

No check notes the spares as unread or constant. Sign-off's structure check
lists only the ports named in its allow tables, as before the spares (21
constant outputs and 121 unread inputs in the partition, 8 unread inputs at
the top). At the top the worst hold path at SS and TT starts at a spare
flop's scan output, which sign-off prints as ``hold/func/SS 0.037614 ns (at
least 0), spare_output2_1_flop0/QN to
g_pair[2].g_output[1].u_output_lane.entry_2[16]$_DFF_P_/SI`` (run T6).

The limit-80 revision is the first change made on them
(``flow/limit80_part.tcl``). The truncation ECO built each lane's compares as
cells of their own, which only the truncation logic reads: a NOR2 of the
inverted count bits 6 and 5 (``eco_lane<N>_limit``, 96 or more) that drives
the request gating, and an OR3 with the head request (``eco_lane<N>_truncate``)
that drives the discard and the flag. The stage finds both by name and checks
that each reads those two count bits. The base's count and saturation logic
is untouched. A spare AOI21 of the inverted bits 5 and 4 with bit 6 gives
``count[6] & (count[5] | count[4])``, 80 or more, and takes over the NOR2's
output net, whose gate stays in place with its output open. The request gating
then sees one gate, as before. A spare inverter gives the OR3 the limit's
complement on both of its count inputs. Each lane takes the nearest free
AOI21 and INVx1, and no constant is needed. The path from the upper count
bits through the request gating and the allocator to the FIFO occupancy lies
on the one-cycle allocator loop. ``make limit-paths`` gives its slack on
either revision (``runs/limit80.rst``).

Hold repair
-----------

Release 1.1 carried 3,073 hold cells in the partition and 3,957 at the top,
8.6% and 6.2% of the standard-cell area (run N1, ``make check-hold-cells``
on the layouts of ``529fca4``). Nearly all were BUFx2 and BUFx4, sorted here
by the endpoints they serve:

=================================  =========  =====
endpoints                          partition  top
=================================  =========  =====
register-file write data           1,317      1,840
register-file write address,       72         52
enable
register-file read address,        85         63
enable
scan inputs                        660        1,386
functional register inputs         686        67
partition inputs                   --         493
other and mixed                    253        56
=================================  =========  =====

Four causes stand behind them, and each has its fix below.

* The register-file views give every input pin 50 ps of hold, which the
  constraints grow by 10% for a typical-only view. With 8 ps of hold
  uncertainty a pin needs its data 63 ps after its clock. An SDFHx1 gives
  QN about 34 ps after its clock at FF, so with the clocks matched each pin
  needed two to four buffers.
* Every scan hold cell sat on a link between flops on different clock
  leaves. The chains are stitched by location before the tree exists.
* The router's hold repair also pads endpoints that meet the margin
  narrowly, and the setup repair runs a hold pass of its own with plain
  buffers.
* The margins (12, 10 and 12 or 13 ps at the clock tree, global route and
  routed layout) were set from single endpoints, well above the measured
  spread.

**Register file clock offsets.** A register file's clock pins are clocked
ahead of the level's registers by a designed offset, one for the write clock
and one for the read clock. An earlier write clock eases the write pins'
hold and costs their setup. An earlier read clock eases the read address
and enable hold, costs their setup and gives the read data more time. The
read data leave the macro 196 ps after its clock (218 ps derated by 0.9),
far beyond any offset, so their hold is not at risk.

At FF a pin meets its hold with no cell when the clock leads the launching
register by about 63 + 5 - 34 - 2 = 32 ps (hold and uncertainty, the
derates on the unshared clock paths, the register's clock to QN, the
wire). The tree's cells are about 0.6 times as fast at FF as at SS, so that
is about 53 ps at SS, where the tree is built. The setup slack at SS of
release 1.1 (run M2) bounds each side, and the column on the right takes
off the offset and the 10 ps by which a pin may land beyond it:

==================  ========  ============================  ======  =========
register files      side      worst setup slack, 1.1        offset  left
==================  ========  ============================  ======  =========
partition FIFOs     write     748.8 ps (waddr)              50 ps   688 ps
partition FIFOs     read      279.7 ps (ren)                40 ps   229 ps
partition tables    write     73.3 ps (wen, from reg_addr)  0       63 ps
partition tables    read      487.7 ps (ren)                0       477 ps
top queues          write     564.0 ps (waddr)              0       554 ps
top queues          read      130.5 ps (raddr)              0       120 ps
==================  ========  ============================  ======  =========

The tables take no offset. Their write pins sit on paths from the
configuration bus ports, where 73 ps of setup leaves no room, and they
stand at the partition's west edge, up to 130 um of wire from the clock
pin, where no net of the tree reaches them early enough for their read
side. The FIFOs get a root of their own beside the registers' roots, with a
branch for every four pins, and from there the farthest pins reach about
55 ps ahead at most. Leaves on the registers' roots would reach further,
but their long wires made the partition's latest register 14 ps later and
took the top over its insertion limit (runs/hold_recovery.rst). The FIFOs'
offsets are therefore 50 and 40 ps, short of the 53 ps above, and their
pins keep a few hold cells. The FIFOs' read enable also comes from the
``xfer_pop`` ports, so their read clock stays inside the 5% of the period
(58.8 ps) by which sign-off lets a register on a port path stand off the
mean arrival. The read data leave a register file 196 ps after its read clock, so
the read offsets put no hold at risk.

The top's queues take no offset either. A first build gave them 70 and 55 ps
with a leaf each (BUFx12f) hung on nets of the top region's tree after the
tree builder had balanced it. The leaves' wires made the top's own registers
later, so the flat clock check read 368.3 ps of insertion and 72.4 ps of
skew, and the 16 leaves took 252 uW of clock power, where release 1.1's
1,840 hold cells on the queues' write data took 75 uW. The queues stay on
the tree builder's tree, as in release 1.1, and the delay cells and margins
cut their hold cells instead.

The tree script takes the register files' clock pins off the net while the
register tree is built and balanced. Each pin then gets a leaf of its own,
hung on the latest free tree net that still reaches it before its planned
arrival, and padded up to it. ``flow/clock_offsets.tcl`` holds the plan.
The offsets are fitted on placement estimates, which put the registers'
median later and the long leaf wires earlier than the routed layout, so on
the routed layout a pin lands up to 23 ps short of its plan and rarely
beyond it. ``check-clock-tree`` judges the register skew without the
register-file pins, against the same 60 ps limit as before, and reports
each pin's offset from the median of its level's registers as a figure of
its own, which must lie between 25 ps short of the plan and 10 ps beyond
it. Falling short costs hold cells, and landing beyond costs setup on the
register file's input paths, which the table above allows for. The
insertion delay limit (350 ps) still counts every sink.

**Scan order.** Once the tree stands, each chain is stitched again leaf by
leaf, the leaves that the clock reaches latest first, so that a scan stage
feeds a flop on its own leaf or on an earlier one. A chain keeps its flops,
its first flop, which the scan input port feeds, and its last flop, which
the lockup latch follows, so the chain lengths, the port paths and the
lockups stay as stitched. A first build moved the first flop too, onto the
latest leaf behind the port, and the flat timing check read that port path
at 0.0 ps of hold at SS.

**Delay cells.** Hold repair may take the kit's RVT delay cells
(``HB1xp67`` to ``HB4xp67``), which the stock dont-use list bars with the
other small cells. At FF and a light load ``HB4xp67`` gives 34 to 36 ps for
0.102 um2, where a BUFx2 gives 13 to 15 ps for 0.073 um2. Both are about
twice as slow at SS, so a delay cell costs setup in the same proportion as
buffers do. They are freed for the hold repair calls alone, so setup
repair and synthesis never use them. The trial on the partition (runs K5
and K6) took 567 cells and 46.7 um2 with them against 1,203 cells and
97.5 um2 without, and the release layouts route with no violation in the
router's own check and pass sign-off's routing, DRC, LVS and electrical
checks with them (runs P8 and T7).

**Margins.** The flow's hold slack at FF was compared with sign-off's at
every endpoint of release 1.1's layouts (run N2, ``scripts/hold_spread.tcl``
and ``scripts/hold_spread.py``), with each stage's own wires. A positive
difference means that the flow reads more slack than sign-off:

==========================  ===============  ===============
flow minus sign-off, ps     partition        top
==========================  ===============  ===============
placement, median / max     +0.4 / +21.7     +0.5 / +92.4
global route, median / max  +0.6 / +16.5     +0.5 / +62.3
extracted, median / max     +0.6 / +5.2      +0.7 / +7.2
==========================  ===============  ===============

The extracted wires of the routed layout spread least, so that is where the
repair aims closest. Its margin covers the largest difference at any
endpoint, ports included, rounded up: 6 ps in the partition and 8 ps at the
top. The largest difference under 30 ps of slack left the ports aside, and
a trial at 3 ps left the partition's configuration-port paths into the
tables 2.2 ps short in sign-off. The earlier stages repair to that margin
plus their median difference, 7 and 9 ps, and leave the tail to the routed
layout. The 8 ps hold uncertainty of the specification lies inside every
one of these slacks, so sign-off is held to zero, not to a margin.

**Setup.** At the stages that load the slow corner, hold cells may not take
a path's setup slack below the level's setup target, 45 ps in the partition
and 50 ps at the top. With a bound of 20 ps, delay cells went onto the ends
of the partition's window-test paths and onto the top's lane inputs, which
then kept 6.9 ps in sign-off. Hold goes before setup repair and again after
it, so that the setup repair's own hold pass, which takes plain buffers,
finds little left. The repair on the routed layout loads the fast corner
alone and cannot see setup. It adds few cells (a handful per level), and
sign-off judges setup after it. At the top it takes plain buffers instead of
delay cells, because a delay cell is three to four times slower at SS than at
FF. One ``HB1xp67`` there closed a 1.2 ps shortfall on a lane input of the
register-file derivative and cost that path 201 ps at SS.

Timing budget
-------------

Corners are SS at 0.63 V and 100 C with OCV for setup, and SS and FF for hold.
Setup uncertainty is 35 ps and hold uncertainty 8 ps.

=================================  =========  ====================================
item                               ps         note
=================================  =========  ====================================
period                             1,176
setup uncertainty                  -35
5% derate of the data path         -54        1,141 / 1.05
5% derate of the clock paths       -30        for paths between ``u_part3`` and
that are not shared                           the top region, which share only
                                              the root (about 305 ps a side)
flop clock to output and setup     -113 to    SDFHx1 at SS, LVT to RVT, 40 ps
                                   -146       clock slew and 5 fF
logic and wire per cycle           911 to
                                   944
=================================  =========  ====================================

* Input lanes: 470 ps outside leaves about 670 ps from the pin to the first
  register. The top's port buffer and its wires take 35 ps at SS (run T4, the
  worst of the 1,072 lane ports), so the partition budgets 520 ps outside its
  lane inputs and outputs, 15 ps above what it gets. The top's early derate
  on the trunk and the 5 ps by which ``u_part0`` to ``u_part2`` lead
  ``u_part3`` take most of that margin, so the lanes are judged on the routed
  top: their worst setup slack there is +69.0 ps at SS (run T5). For hold,
  the partition pads its lane inputs for data 20 ps ahead of its mean clock:
  the top's tree may reach a partition up to 25 ps after its mean arrival at
  FF, and the port buffer (a BUFx2, at least 11 ps at FF) delays the data.
  The trunk is matched at SS, and at FF its wires weigh more against its
  cells, so ``u_part3`` can come later than the others there. The routed top
  gives the lanes +17.5 ps of hold at FF (run T5), and the flat timing check
  judges the same boundary with both levels' parasitics. The first layout had
  no port buffer and padded for 30 ps.
* Output lanes: each output is driven from its skid register with 470 ps
  outside.
* AXI4-Lite: 1,290 ps outside of the 2,352 ps ``cfg_clk_out`` period.
* Allocator loop (heads, full flags, pointer, grant and back): one cycle
  inside the FIFO cluster, with the FIFO write registered after the grant.
* Table read, about 240 ps derated, ends in a register.
* Transport: from ``u_part3``'s return register about 410 um to the top's
  return register (5 um to its north edge, 3 x 79.1 um of partitions, 4
  channels, and about 124 um in the top), in five segments between the
  repeaters of the channels. With M7 at 12.5 ohm and 0.147 fF per um,
  segments of about 100 um cost about 60 ps each at SS, about 360 ps in all,
  which leaves the top's 4:1 select and the flop overhead inside one cycle
  (about 625 ps with the derates). Part of the nets run in the port buffer
  column on M3 and M5 instead (see Pins and layers), so the routed slack is
  what counts: +198.6 ps on push, +175.5 ps on pop and +155.3 ps on return
  (run T5, ``make dtc_top-transport``). One more register stage on any of
  these paths would break the limit of 18 cycles for the second copy of a
  stub sent to both outputs of a pair.
* Merge read decision: local to one merge, one cycle.

RTL freeze
----------

The RTL and the macro models are frozen at commit ``e7ecfc0``, the last commit
that touched ``rtl/`` or ``macros/``. Both levels were laid out and signed off
from it. A later change to the RTL needs a reason from a report, a review or a
failing test, written in its commit message. The truncation ECO leaves the
frozen RTL as it is and comes as a patch that the build applies to a copy.
The limit-80 revision comes the same way, as patches over the truncation
patches (``eco/limit80/``), and its layout is a change in metal on the
truncation revision's (*Limit-80 ECO*).

Figures of the signed-off layouts
---------------------------------

The run table under ``runs/`` keeps every run. These are the figures of
release 1.1 (runs P7 and T6, with the spare cells and the hold repair on the
routed layout) and of release 1.2 (runs P8 and T7, with the hold-repair
recovery), from the sign-off runs recorded there.

==================================  =============  =============  =============  =============
figure                              partition,     partition,     top,           top,
                                    P7             P8             T6             T7
==================================  =============  =============  =============  =============
cells after synthesis               15,126         15,126         22,960         22,705
cells placed                        20,606         18,557         34,184         33,254
hold-repair cells                   3,073          996            3,957          791
standard-cell area (um2)            2,988.9        2,804.1        5,126.6        4,972.1
utilization, placed before the      54.9%          54.9%          --             --
clock tree
utilization, routed                 58.7%          56.7%          --             --
die (um)                            120.9 x 79.1   120.9 x 79.1   131.0 x 459.0  131.0 x 459.0
worst setup slack at SS             +50.0 ps       +74.7 ps       +55.3 ps       +51.0 ps
worst hold slack at FF              +11.4 ps       +4.4 ps        +12.2 ps       +2.8 ps
clock insertion delay at SS         178 ps         186 ps         338 ps         344 ps
SLVT fraction                       0%             0%             0%             0%
static IR drop                      0.84%          0.84%          1.98%          1.98%
==================================  =============  =============  =============  =============

The partition's placement before the clock tree is the same in both
releases, since the recovery changes only the stages from the clock tree on.
The hold slack at FF is smaller by design, since the margins now follow the
measured spread. The top's synthesis changed with the partition's new views
(255 fewer cells).

1,000 MHz grade
---------------

The block has a second speed grade with a 1,000 MHz core clock. It is built
from the same RTL, constraints and scripts on the same outline as the
850 MHz grade, so that either grade fits the same place in the chip. The
constraints and the flow read the grade from the ``GRADE`` variable
(``make GRADE=g1000``), the grade builds in ``build/g1000``, and its sign-off
configurations are ``dtc_part_g1000``, ``dtc_top_g1000`` and their truncation
revisions ``dtc_part_g1000_eco`` and ``dtc_top_g1000_eco``. The limit-80
revision is delivered at 850 MHz only. The 850 MHz grade keeps every setting
of release 1.2.

Specification
~~~~~~~~~~~~~

=================================  ================  ================
item                               850 MHz grade     1,000 MHz grade
=================================  ================  ================
``clk`` at SS 0.63 V 100 C, OCV    1.176 ns          1.000 ns
``cfg_clk``, ``cfg_clk_out``       2.352 ns          2.000 ns
scan shift                         10 ns             10 ns
setup and hold uncertainty         35 ps, 8 ps       35 ps, 8 ps
lanes and test ports, outside      470 ps            400 ps
AXI4-Lite, outside                 1,290 ps          1,100 ps
partition lane budget              520 ps            450 ps
partition transport and register   500 ps in,        500 ps in,
bus budgets                        600 ps out        600 ps out
partition ``scan_in`` budget       808 ps            720 ps
table and FIFO or queue power      0.4, 1.0 mW       0.47, 1.18 mW
static drop, partition and top     1%, 2%            1%, 2%
SLVT cells at each level           at most 35%       at most 35%
latency, rate                      18 cycles, 5.2    18 cycles, 5.2
                                   stubs per cycle   stubs per cycle
clock insertion, register skew     350 ps, 60 ps     350 ps, 60 ps
=================================  ================  ================

Hold is judged at FF and at every other corner in both grades. The
neighbours keep their share of the cycle on the ports: 470 of 1,176 ps is
40%, which gives 400 ps, and 1,290 of 2,353 ps is 55% of the configuration
clock, which gives 1,100 ps. The register-file power that the statement of
work assumes at 850 MHz scales with the clock, 1,000 / 850 times 0.4 and
1.0 mW. The partition's lane budget is derived as before: 400 ps outside,
35 ps for the top's port buffer and its wires at SS (run T4) and a 15 ps
margin. The transport and register-bus budgets stay at 500 and 600 ps,
because they stand for the top's wires and select, which do not get faster
with the clock; the routed top, which reads the partition through its views,
is what judges those paths. The scan input budget stays half a period plus
220 ps. Outline, die goals, channels, layers, scan modes and spare islands
are those of the 850 MHz grade. ``flow/floorplan_part.tcl`` gives the
grade's partition the 850 MHz grade's 2,199 sites, since the faster netlist
(15,498 cells after synthesis against 15,126) sized it 122.1 um wide and
broke the die goal (run V1).

The latency and rate are counted in cycles and come from the same RTL, so
they hold in both grades. The allocator stays one cycle, and the grant
traces of the grade's RTL, synthesized and routed netlists are compared with
the model in every cycle, as in the 850 MHz grade.

The project's clock limits stay. At 1,000 MHz the budget below already
counts 30 ps for the derate on unshared clock paths, which follows from the
insertion delay (about 305 ps a side between ``u_part3`` and the top region),
and the sign-off clock check holds the registers on port paths to 5% of the
period (50 ps) off the mean arrival. A tighter insertion or skew limit would
buy nothing that these two do not already bound.

Timing budget
~~~~~~~~~~~~~

=================================  ==========  ==========
item                               850 MHz     1,000 MHz
=================================  ==========  ==========
period                             1,176       1,000
setup uncertainty                  -35         -35
5% derate of the data path         -54         -46
5% derate of unshared clock paths  -30         -30
flop clock to output and setup     -113 to     -113 to
                                   -146        -146
logic and wire per cycle           911 to 944  743 to 776
=================================  ==========  ==========

* Input lanes: 400 ps outside leaves 600 ps to the first register. The
  partition budgets 450 ps at its lane pins.
* Transport from ``u_part3``: the partition keeps its register within
  400 ps of the cycle (its 600 ps output budget), and the top's 600 ps take
  about 360 ps of M7 wire and repeaters at SS, 35 ps of uncertainty and
  30 ps of unshared clock derate, which leaves about 175 ps for the top's
  4:1 select and its register's setup. The routed top of run M4 gives
  +209.2 ps on push, +61.6 ps on pop and +111.5 ps on return
  (``make GRADE=g1000 dtc_top-transport``).
* Allocator loop, table read and merge read loop: one cycle each, as
  before.

Trial
~~~~~

The 850 MHz grade's flow was run unchanged at 1,000 MHz to global route on
both levels (run V1), with every setup endpoint written at global route and
sorted by path class (``scripts/endpoint_classes.py``). Synthesis and the
placement repair mapped about a fifth of the cells to LVT, against a tenth in
the 850 MHz grade, and no cell to SLVT. One partition endpoint failed:

=============================  =============  ==============
partition class                failing        worst at
                               endpoints      global route
=============================  =============  ==============
scan output (functional mode)  1              -11.5 ps
window test                    0              +17.1 ps
table read into converter      0              +25.6 ps
converter                      0              +37.3 ps
configuration bus to tables    0              +41.8 ps
transport ports                0              +50.9 ps
allocator loop                 0              +67.3 ps
lane ports                     0              +117.1 ps
FIFO read side                 0              +154.9 ps
FIFO write side                0              +565.6 ps
=============================  =============  ==============

=============================  =============  ==============
top class                      failing        worst at
                               endpoints      global route
=============================  =============  ==============
transport credits (top side)   0              +44.8 ps
register bus to partitions     0              +48.2 ps
lane ports                     0              +56.7 ps
merge read loop                0              +64.1 ps
transport from ``u_part3``     0              +83.5 ps
transport from ``u_part2``     0              +89.4 ps
scan                           0              +96.1 ps
output lanes                   0              +144.3 ps
AXI4-Lite                      0              +525.4 ps
=============================  =============  ==============

The failing endpoint is ``scan_out[6]`` in functional mode: the lockup latch
opens on the falling edge, half a period (500 ps) before the capture edge,
and the port keeps its 250 ps budget. The top's constraints take those paths
as false in functional mode, which ``check-scan-paths`` proves on both
levels, and the flow's setup repair closed it once the outline was fixed. The window-test stage of lane 2, the table read into the
converter and the converter are the tightest logic, all positive.

Closure plan
~~~~~~~~~~~~

* Every class closes by placement, buffering and sizing with RVT and LVT
  cells, which the flow already uses. No path needs SLVT, and the flow
  reads no SLVT library in synthesis or in any repair, the ECO's included,
  so the grade has no SLVT cell against the 35% that it may have. That
  allowance could not be used anyway: the partition's drop is 0.98% of its
  1%, and about 1.7 mW more would take it over, which SLVT leakage on a few
  percent of the cells would reach. The SLVT and LVT shares are reported at
  each stage as figures of their own (``make GRADE=g1000 vt-shares``), and
  ``check-figures`` judges the SLVT share of the routed levels.
* No RTL change: no path report shows logic that cannot meet the cycle.
* The FIFO offsets stay at 50 ps (write) and 40 ps (read). At 1,000 MHz the
  tightest pins of each side keep their setup (see the table below), and the
  read clock, 40 ps ahead and allowed 10 ps beyond that, stays within the
  5% of the period (50 ps) by which sign-off lets a register on a port path
  stand off the mean arrival, since the FIFOs' read enable comes from the
  ``xfer_pop`` ports. A larger read offset would break that bound.

==================  ======  ==================================  ==================================
register files      side    worst setup slack, 850 MHz          worst setup slack, 1,000 MHz
                            (run M3)                            (run V2)
==================  ======  ==================================  ==================================
partition FIFOs     write   754.8 ps (wen)                      571.3 ps (wdata)
partition FIFOs     read    301.1 ps (ren, ``xfer_pop``)        87.1 ps (ren, ``xfer_pop``)
partition tables    write   130.0 ps (wdata, ``reg_wdata``)     28.8 ps (waddr, ``reg_addr``)
partition tables    read    495.1 ps (ren)                      272.6 ps (ren)
==================  ======  ==================================  ==================================

**Offset tolerance.** ``check-clock-tree`` lets a register-file clock pin
land up to 25 ps short of its plan or 10 ps beyond it, in both grades.
Sign-off times every pin where it landed, so the tolerance bounds how far a
rebuild may move a pin from its plan, and the slacks above are read back to
the plan with each pin's landing of run V2. Beyond plan, the clock comes
earlier: the pin's inputs lose setup and the read data lose hold. The
tightest inputs are the tables' write pins. At 1,000 MHz they keep 25.6 ps
(run M4) with their clocks within 5.2 ps of plan, so at plan they keep at
least 20.4 ps, and 10 ps beyond plan leaves 10.4 ps. In run M5 the
partition's worst setup path kept +44.7 ps, so the tables' write pins kept at
least that with their clocks within 7.4 ps of plan. At 850 MHz they keep
130.0 ps (run M3). The read data
leave a register file 196 ps after its clock, far more than any offset, so
their hold is not at risk. Short of plan, the clock comes later: the read
data lose setup, and their registers keep 321.1 ps or more at 1,000 MHz,
and the pin's inputs lose hold, which the hold repair buys back. 25 ps at SS
is about 15 ps at FF, about one BUFx2 (13 to 15 ps at FF), so a pin within
the tolerance needs at most one small cell more on each input than planned.
In run M5 (release 1.4) the FIFOs' write clocks landed 37.3 to 44.9 ps
ahead (plan 50), their read clocks 25.7 to 39.4 ps ahead (plan 40), and the
tables' clocks within 7.4 ps of their plan of 0 ps, all within the
tolerance. In release 1.3 (run M4) FIFO 7's write clock landed 28.6 ps short
of plan, because the leaves fitted after it loaded the nets it hung on (see
Clock tree).

Power grid
~~~~~~~~~~

The drop follows the current. Sign-off's workload gives a partition
82.7 mW at 1,000 MHz against 70.5 mW at 850 MHz (runs V2 and M3), nearly
all of it in the register files (77.5 mW). Sign-off's leakage at its power
corner (TT) read 1.555 mW in V2 against 1.552 mW in M3, although the LVT
share doubled. Each level's drop therefore scales from
the 850 MHz grade by about 1.17:

==========  =========  ===============  ==========  ============
level       850 MHz    scaled to        limit       1,000 MHz,
            (run M3)   1,000 MHz                    as built
==========  =========  ===============  ==========  ============
partition   0.84%      0.98%            1%          0.98% (M4)
top         1.98%      2.32%            2%          1.78% (M4)
==========  =========  ===============  ==========  ============

The partition's worst drop sits at the centres of the four tables, where
sign-off takes each macro's current in, and it rises with the tables' power
(0.4 to 0.47 mW). Its grid stays as it is, since the scaled figure lies
within the 1% and the run confirmed it.

At 850 MHz the top's drop was worst at the VSS pins of ``u_part3``, the
southernmost partition, 50 um from the first VSS bump row. Sign-off takes
each partition's current in at the middle of its M6 pin straps, and at
850 MHz 85 of ``u_part3``'s 104 mA of VSS current rose through the one M7
VSS strap over the partition's centre line and left it at the M8 straps
every 6 um. The grade's top changes two things (runs V3 to V7 in the run
record):

* M8 takes straps of 1.0 um at a 3 um pitch instead of 2.0 um at 6 um, the
  same share of the layer for each rail, so that every M7 strap meets the
  mesh twice as often. Nothing but supply runs on M8, so this costs no
  signal track. It took the drop to 2.05%.
* ``u_part3`` alone gets one more pair of M7 straps on either side of its
  centre pair, 1.536 um apart. Pairs over every partition took the drop to
  1.75%, but the clock spine, which runs beside the centre pair down to the
  partitions' clock pins, then left 17 ps later in the tree script's global
  route estimate, and the flat clock check failed its limits. The spine
  ends at ``u_part3``'s north edge, so the pairs over ``u_part3`` leave it
  alone.

M9, the M7 straps elsewhere, the M7 joins to the partitions' M6 pins and the
bump sources (``signoff/dtc_top_bumps.toml``) stay those of the 850 MHz
grade. The two pairs over ``u_part3`` take 3.1 um of M7 there, 48 of the
1,889 tracks across the partition, which no other partition's signals
cross. At the first pass of global route the top's M7
had 964,738 tracks in run V7 against 970,828 at 850 MHz (run M3's build),
29.3% of them used against 27.7%, and 2 edges over capacity against 332.

Hold
~~~~

The grade keeps the hold plan of release 1.2: the FIFO clock offsets, the
delay cells for the hold repair alone, repair before and after the setup
repair, and the setup bound of 45 ps in the partition and 50 ps at the top.
A path with less setup slack than the bound takes no hold cell. At
1,000 MHz more paths lie under it, but both levels closed hold in sign-off
with it (+3.2 ps in the partition and +7.7 ps at the top at FF, run M5), so
it stays. The grade uses no SLVT cell, so no
fast-corner path is shortened by one.

The margins come from the grade's own spread, measured as for the 850 MHz
grade (``scripts/hold_spread.tcl`` and ``scripts/hold_spread.py``): first on
the layouts of V2 and V3 (run V4), and again on the layouts of release 1.4
(run Y1, on the layouts of X4 and X5 against their sign-off timing). Flow
minus sign-off at FF, in ps, every endpoint joined (8,753 in the partition,
15,883 at the top):

==========================  ===================  ===================
estimate                    partition            top
                            p50 / p95 / max      p50 / p95 / max
==========================  ===================  ===================
placement, V4               0.24 / 4.38 / 20.2   0.32 / 5.30 / 74.9
placement, Y1               0.32 / 4.82 / 17.2   0.40 / 5.32 / 77.0
global route, V4            0.27 / 4.18 / 14.2   0.50 / 5.07 / 49.3
global route, Y1            0.45 / 4.76 / 14.2   0.47 / 6.95 / 69.5
extracted, V4               0.49 / 1.93 / 4.45   0.73 / 3.15 / 7.68
extracted, Y1               0.51 / 1.78 / 4.03   0.72 / 3.50 / 7.06
extracted, register-file    1.18 / 2.49 / 4.45   1.64 / 3.09 / 4.55
pins, V4
extracted, register-file    1.04 / 2.09 / 2.83   1.79 / 3.28 / 6.65
pins, Y1
extracted, the top's        --                   3.10 / 4.69 / 7.30
partition pins, V4
extracted, the top's        --                   4.65 / 5.40 / 5.51
partition pins, Y1
==========================  ===================  ===================

The rule is that of the 850 MHz grade: the routed repair's margin is the
largest extracted difference at any endpoint, rounded up, and the earlier
stages add their median. On Y1 that gives 5 ps on the routed partition and
6 ps at its clock tree and global route (6 and 7 ps at 850 MHz), and 8 ps on
the routed top and 9 ps before (as at 850 MHz), the margins that V4 gave, so
they are kept. ``flow/hold_repair.tcl`` holds both grades' margins. They
leave about 1 ps to spare on the routed layouts (4.03 against 5 ps and
7.06 against 8 ps). The top's partition pins, taken as a class of their
own, spread up to 5.51 ps, inside the top's 8 ps; at 850 MHz they spread up
to 15.0 ps (run N3). At global route the partition pins spread up to
40.3 ps, so that stage's margin does not bound them, and the routed repair
is the one that does. Only functional mode at FF was compared. The output
ports read 15 to 18 ps less hold slack in the flow than in sign-off (median),
which costs hold cells rather than hiding a miss.

Scan shift runs at 100 MHz in both grades, so its setup has about nine
nanoseconds to spare. Its hold paths, from each scan flop to the next one's
scan input, are repaired with the functional ones, since the flow's own mode
leaves ``scan_en`` free, and sign-off judges them in its shift mode. The
margins are derived at FF, where hold is tightest: the partition of run M5
kept +3.2 ps of hold at FF, +15.8 ps at TT and +20.6 ps at SS.

Clock tree
~~~~~~~~~~

The grade's trees are those of the 850 MHz grade (*Clock structure*) with
the changes below, which apply to the 1,000 MHz grade alone: the scripts
read the grade, and the make file puts the routed trim below into the
1,000 MHz top's stages only. Run X9 rebuilt the 850 MHz grade with them, and
its final DEFs of both levels equal those of M4's 850 MHz build.

In release 1.3 the partition's registers spread over 49.2 ps against
30.3 ps at 850 MHz. The trace of that layout (run Q1,
``scripts/clock_trace.tcl``) put the cause at the region level. The
regions' register medians spread over 26.1 ps (11.8 ps at 850 MHz). The
earliest branch (lane 0's table read gate, 146.5 ps) stood under a near
region at the slowest gate and leaf (ICGx4, BUFx5), and the pads that
should have lifted it were refused, since a single BUFx4 overshot the 6 ps
aim: one pad was kept of fifteen tried. The latest branch (lane 1's window
gate, 195.3 ps) stood under a region whose seven ICGx8DC gates spanned
40 um, at the fastest sizes, on a root that also fed the farthest region.
Vt and cell sizes of the tree were those of the 850 MHz grade, and the
tables' leaves landed within 5.2 ps of their plan.

**Partition.** The changes and what each gave at the clock tree stage, on
release 1.3's placement (run X8, placement estimates, derates off):

=============================================  ===========  ===========  =============
partition tree at the clock tree stage         earliest     latest       register skew
=============================================  ===========  ===========  =============
release 1.3 (run M4)                           151.4 ps     202.6 ps     51.2 ps
all changes below                              164.0 ps     195.2 ps     31.2 ps
all but the pads' ladder (one BUFx4)           160.0 ps     195.4 ps     35.4 ps
all but the leaves' pads                       155.6 ps     195.3 ps     39.7 ps
all but the second fit of the register files   164.5 ps     195.0 ps     30.5 ps
=============================================  ===========  ===========  =============

* Twelve regions instead of nine, so that no region drives a long row of
  strong gates.
* The three roots are evened out along a ladder (BUFx24 to BUFx10), as the
  regions are.
* Third-level pads take the best of BUFx2, BUFx3 and BUFx4.
* After the leaves are evened out, a leaf that stays more than 8 ps before
  the leaves' median gets a pad aimed 4 ps short of it.
* A register file's leaf hangs on no pad, since a pad is a weak cell that
  the leaf would slow with every register below it.
* Once every register file pin has its leaf, each pin more than 5 ps off
  its plan is fitted again on the finished tree, for up to three rounds. A
  leaf hung after a pin loads the nets that the pin hangs on. In release
  1.3 that left FIFO 7's write clock 16 ps later than fitted (42.5 ps ahead
  at its fit, 26.7 ps at the end of the stage, 22.3 ps routed), so the
  shortfall came from the later leaves and not from the routed wire. In the
  new tree two read clocks came 10 ps short (30 ps against 40), and after
  the three rounds every read clock stood 31.4 to 42.6 ps ahead at the
  clock tree stage.

Without twelve regions, or without the roots' ladder, the register files'
fit found no tree net early enough for FIFO 7's write clock and the stage
stopped (run X8), so the fit depends on the tree it hangs on.

The lifted early branches are the lane inputs' registers, and they raised
the hold that the partition's view asks of the top on the lane pins by 7 to
9 ps (``in_tdata[61]`` 31.8 to 39.3 ps at FF). The top's hold repair then
put 260 cells on lane inputs against 124, in the channel mouths beside the
column of port buffers, and its global route overflowed by 4,187 tracks
(run X1). The partition therefore pads the lane inputs' hold for data 30 ps
ahead of its mean clock at 1,000 MHz, not 20 ps, and the cells stand beside
its own pins. The top then carries 9 hold cells on lane inputs and
overflows by 12 tracks (run X4).

=================================  ==============  ==============  ==============
partition (run X4), derates off    clock tree      global route    routed
=================================  ==============  ==============  ==============
earliest / latest register         164.0 / 195.2   163.1 / 196.2   156.2 / 184.4
register skew                      31.2 ps         33.1 ps         28.2 ps
FIFO write clocks ahead (plan 50)  42.0 to 48.6    40.4 to 47.0    37.9 to 45.1
FIFO read clocks ahead (plan 40)   31.4 to 42.6    28.6 to 40.8    25.8 to 39.5
tables' clocks ahead (plan 0)      -7.4 to 4.3     -6.9 to 3.8     -7.0 to 3.9
=================================  ==============  ==============  ==============

The routed figures are the flow's extraction. The offset tolerance and its
derivation are unchanged.

**Top.** The trunk is the 850 MHz grade's, and its pads are still fitted at
the clock tree stage on a global route. That route priced the trunk's long
root net differently from one placement to the next. In release 1.3 it put
the latest partition's registers at 352.4 ps, 7.8 ps above the routed
344.6 ps. With run V8's partition it put them at 376.1 ps: the root net
brought the spine's input to 87.1 ps with a 156 ps slew, where the same net
routed brings it to 69.6 ps with 106 ps, and the partition's view was
2.0 ps earlier than release 1.3's, not later. The top's own registers,
padded to that figure, then came 9.9 ps after the partitions' latest
register. With the new partition the same route said 369.3 ps against
338.6 ps routed (run X5).

A stage between detailed routing and the routed hold repair
(``flow/clock_trim.tcl``) therefore fits the pads again on the extracted
layout. It reads each partition's latest register as the pin's extracted
arrival plus the latest clock tree path of the partition's routed view at
the pin's slew, and the top's own latest register, at SS with derates off.
Every chain of pads but the latest partition's aims 5 ps short of the
latest partition, as the first fit did, and is left alone within 4 ps of
that. Its pads' cells are swapped along a ladder (BUFx2 to BUFx24), pad by
pad, while that brings the chain nearer. The swapped pads are legalized
with every other cell locked, and only their own nets are routed again. A
chain can only be moved within its pads' range: in run X7 the top's two
pads ended 8.2 ps short of their aim. The latest partition's tap was tried
on every size from BUFx6f to BUFx24 and none brought its registers earlier
by half a picosecond (run X7), so the tap stays BUFx12f. The latest
partition's chain is the reference and is not trimmed, but the swapped pads'
nets are routed again, and where a swapped pad stands on the root net that
moves the reference too: in X5 the latest partition's registers went from
338.6 ps before the trim to 336.5 ps after it.

The truncation revision's top copies the base top's routed database, with
its trimmed pads, and runs only the finish stage with the revision's views,
so the trim does not run for it, and sign-off's frozen table compares every
cell and wire of that top with the base's. Hold at FF, where the trunk's wire
share and the pads' cells no longer match, is judged by sign-off on its own
FF extraction with the 5% derate on cells and wires, and by the flat timing
check at FF, not by the trim, which works at SS.

==================================  ========  ========  ========  ========
flat clock at SS, derates off       release   new       run V8's  second
                                    1.3 (M4)  (X5)      (X6)      (X7)
==================================  ========  ========  ========  ========
partition's own skew                49.2 ps   28.1 ps   50.3 ps   30.0 ps
top's registers before the trim     --        349.3 ps  353.5 ps  325.8 ps
insertion delay (``clk``)           344.6 ps  336.4 ps  344.3 ps  341.2 ps
skew (``clk``)                      57.8 ps   36.8 ps   59.4 ps   38.9 ps
``cfg_clk`` insertion, skew         328.9 ps  333.5 ps  338.7 ps  327.6 ps
                                    9.9 ps    10.0 ps   10.7 ps   8.5 ps
==================================  ========  ========  ========  ========

X6 is V8's partition under the new top. X7 is the new partition built with
the 850 MHz grade's 15 ps third-level pads, a partition change of V8's kind,
under the new top. Its skew stays within 50 ps, but its insertion is 1.2 ps
over the 340 ps aim: ``u_part3``'s pin came 3.5 ps later than in X5 and the
partition's own latest register 1.3 ps later. The insertion delay is that of
the latest partition, which the trim does not move. Release 1.3's figures
are sign-off's; the others are the flow's extraction through the same clock
check, which read release 1.3 within 0.5 ps of sign-off.

The limits stay 350 ps and 60 ps, as derived for both grades, and
``check-clock-tree`` holds every build to them. The aims of 340 ps and 50 ps
are 10 ps inside them. They are this release's goals for the ``clk`` figures
of the flat check, recorded in ``runs/`` and the README, and no check fails
on them. The 10 ps covers what moved between the runs above: 0.5 ps between
the flow's extraction and sign-off's, 3.5 ps of the spine between two top
placements, 1.3 ps of a partition change and the trim's 4 ps band.

The trim has limits of its own:

* It swaps cells and adds no pad, so a chain whose pads cannot reach its
  aim stays off it and the stage goes on (the top's chain in X7 ended 8.2 ps
  short of its aim).
* The reference is the latest partition by arrival. A padded partition that
  the first fit left more than 9 ps after the latest chain without pads, less
  5 ps, first loses pads, nearest its tap first, while the delay that each
  adds brings it nearer that aim. The short outline's top of release 1.7 had
  such a chain: the global route priced ``u_part3``'s pin 17 ps late, and
  ``u_part2`` got a pad that put its registers at 349.6 ps against 339.5 ps
  for ``u_part3``. The trim took it out (332.0 ps), and the partitions'
  latest became ``u_part1`` at 342.6 ps. The trim runs on the short outline's
  top for that reason as well. None of the tops of the 1,000 MHz grade and
  of the register-file derivative has such a chain.
* It aims at SS. A chain's offset at FF differs by the share of its unmatched
  wire, up to about 60 ps on the trunk, which sign-off's FF hold judges.

Other figures
~~~~~~~~~~~~~

* Placed utilization of the partition: 55.4% in runs M4 and M5, within the
  floorplan check's 48 to 56%, on the 850 MHz grade's core of 2,199 sites
  by 285 rows.
* ``cfg_clk``: the divider sits on the core tree, and the flat clock check
  reads ``cfg_clk`` at the top's registers with 332.6 ps of insertion and
  10.1 ps of skew (run M5; 328.9 ps and 9.9 ps in M4), within the same 350
  and 60 ps. ``clk`` reads 334.3 ps and 36.9 ps there, partitions'
  registers included (344.6 ps and 57.8 ps in M4). Paths between ``clk``
  and ``cfg_clk`` are timed at one core period, 1,000 ps.

Truncation revision
~~~~~~~~~~~~~~~~~~~

The grade's truncation revision is made by the unchanged
``flow/eco_part.tcl`` on the grade's routed partition, as at 850 MHz
(*Truncation ECO*). It adds the request gating of
each lane beside the lane's count and status registers, with the tree,
register files, pins and grid frozen, and it must stay within 400 cells
added or moved. On release 1.4's partition (run M5) it added 24 logic cells
(72 with fill) and moved none, and the paths through the new gates into the
FIFOs' occupancy registers kept +64.2 to +102.9 ps at 1,000 MHz in the
flow's timing (``make GRADE=g1000 limit-paths LIMIT_REVISION=dtc_part_eco``;
+77.2 to +108.9 ps in M4). Its equivalence with the patched RTL is proved
with the ``-fails`` twin, and its grant trace matched the patched model in
every cycle on the synthesized and routed netlists (run M5, as G5 did for
M4). Its sign-off read +44.3 ps of setup and +3.3 ps of hold in the
partition.


Short outline
-------------

The block has a derivative for a board site of about 2:1 instead of 3.5:1.
It is the 850 MHz grade's frozen netlist (RTL of release 1.0, the same
synthesis script and constraints) with the same clocks, modes, budgets,
layers, drop limits, Vt share, latency and rate, laid out again. The flow
reads the outline from the ``OUTLINE`` variable (``make OUTLINE=short``), the
derivative builds in ``build/short``, and its sign-off configurations are
``dtc_part_short``, ``dtc_top_short`` and their truncation revisions
``dtc_part_short_eco`` and ``dtc_top_short_eco``. The limit-80 revision and
the 1,000 MHz grade are not built on this outline. The strip's layouts stay
as released.

Specification
~~~~~~~~~~~~~

* Outline about 2:1, long side north to south, held by the floorplan check
  between 1.9 and 2.1. Die at most 60,500 um2, partition die 9,300 to
  9,700 um2 (the locked goals of ``dtc_top_short`` and ``dtc_part_short``),
  partition utilization 52% held within 4 points, channels of at most 12 um.
* Input lanes on the west edge, output lanes on the east edge, AXI4-Lite,
  clock and test ports on the north edge. Partitions route in M1 to M6, the
  top up to M7, and M8 and M9 carry the supply.
* Every timing, drop, Vt, clock and register-file target of the 850 MHz
  grade, unchanged. Latency and rate are those of the netlist, so the
  benches' figures equal the strip's.

Outline
~~~~~~~

The netlist's area is the strip's: 2,469 um2 of cells (scan twins counted)
and 2,281 um2 of register files per partition, 9,134 um2 at 52%; 3,999 um2 of
cells and 2,247 um2 of queues in the top region, 12,012 um2 at 52%. The top
is built as on the strip: a column of lane port buffers (8.06 um) west of the
partitions, 2.0 um east of them, and the partitions stacked north to south
under the top region, all in R0. With a partition core of height h and width
w = 9,134 / h, and channels c, the die is w + 12.3 um wide. Its height is
the top region, 12,012 / (w + 10.1) um rounded up to the 2.16 um pitch of
the M5 straps, plus 4 (h + 2.16 + c) + 2.0 um of partitions and channels and
the 2.16 um of core margin. The rounding takes the top region from 70.2 to
71.3 um (51.2% dense), as on the strip from 93.3 to 95.0 um.

==============================  ==================  ==================
                                strip               short
==============================  ==================  ==================
partition core                  118.7 x 77.0 um     161.1 x 56.7 um
                                2,199 sites x 285   2,984 sites x 210
partition die                   120.9 x 79.1 um,    163.30 x 58.86 um,
                                9,565 um2           9,612 um2
channels                        10.8 um             8.64 um
top region                      95.0 um             71.3 um
die                             131.0 x 459.0 um,   173.34 x 345.6 um,
                                60,106 um2, 3.50:1  59,906 um2, 1.99:1
==============================  ==================  ==================

The partition's height is the choice. At 56.7 um (210 rows) the die comes to
1.99:1, and the window of 1.9 to 2.1 spans about 205 to 216 rows. Channels
of 10.8 um at this height would give a die of 61,400 um2, over the limit,
because every channel now spans 173 um instead of 131 um. Channels of
8.64 um (32 rows) leave 594 um2 of the die limit, so each channel row more
costs 187 um2. The partition die gains 47 um2 of core margin over the
strip's, within the derivative's goal.

Partition arrangement
~~~~~~~~~~~~~~~~~~~~~

``flow/floorplan_part_short.tcl`` places the partition. Stubs still flow
west to east, lane 0 at the north.

* Tables. The four tables (16.8 um, 19.2 um with keep-outs) no longer stack
  in one column of 56.7 um. They stand in two columns, all turned MY so that
  their pins face east: the outer lanes' tables (0 and 3) in the west column
  5 um inside the core, at its north and south ends, and the inner lanes'
  tables (1 and 2) in the east column, 10 um further east, 1.2 um on either
  side of the middle. The inner lanes' input slices sit between the west
  column's tables, by their pins; the outer lanes' slices sit east of their
  tables. The 10 um between the columns carry the west column's read data
  to its registers, and the outer tables' read data pass the east column
  north and south of it.
* FIFOs. The eight FIFOs (28.0 um tall) no longer fit in two rows (60 um
  with the row gap). They stand in one row against the east edge, 4 um
  inside it, at the core's middle height: FIFOs 2j and 2j+1 share return
  bus j and face each other across pin channel j (10 um), which holds their
  write stages, full flags and the bus's return register. The pairs stand
  back to back 4 um apart, and 8 um apart at the row's middle, where the
  allocator sits. The row is 122.9 um long, from x = 35.3 um to 158.2 um,
  and leaves 14.35 um of logic rows above and below it.
* Allocator. Its heads come from the lanes in the west and its flags and
  write enables go to all four pin channels, whose centres are 48.1 and
  17.4 um on either side of the row's middle. On the strip the farthest
  channel was about 17 um across and 16 um up from the cluster's middle. M4
  is blocked over the FIFOs, so the flags and enables of the outer channels
  run in the logic rows above and below the row, or over it on M6 between
  the supply straps. Repeaters can stand in those rows, the gaps between
  the pairs and the pin channels.
* Return buses. Each bus's 70 transport pins stand on the north edge over
  its pin channel, 14.35 um above the row. The register bus, scan, reset and
  trace pins (114) stand on the north edge over the datapath west of the
  row. The clock pin stands over the row's middle gap (x = 96.8 um on the
  partition die), between the pins of buses 1 and 2. At the north edge's
  middle it fell inside bus 1's pins, and the top's trunk would have shared
  tracks with the M7 supply straps over the partitions' centre line.

Top arrangement
~~~~~~~~~~~~~~~

``flow/floorplan_top.tcl`` takes the outline as a setting. The top region
(71.3 um over the full width of 171.2 um) keeps the eight queues in one row
of facing pairs along its south side, with the merges and transports beside
them, the output skids at the east edge, and the register file and clock
root under the north pins. On the strip the pairs are spread evenly over the
width. On the short outline that would put pair 0 about 40 um west of its
return bus, so each pair stands instead over the pins of its bus on the
partitions' north edge (found by query of the partition's view), at least
4.32 um from the next pair. The lane port buffers and the column's
blockages are made by the same script from the short outline's partition
pins.

Pins and tracks
~~~~~~~~~~~~~~~

====================================  ==========  ===================================
edge                                  length      pins and tracks
====================================  ==========  ===================================
partition west (4 lanes x 67)         58.9 um     268 on M4 at 0.144 um (every 3rd
                                                  track), 9.6 um per lane in bands
                                                  of 14.2 um; 1,226 M4 tracks
partition north, per pin channel      6.7 um      70 on M5 at 0.096 um (every 2nd
                                                  track), over the channel
partition north, register bus and     10.9 um     114 on M5 at 0.096 um
others
top east (8 lanes x 67)               67.3 um     536 on M4 and M6 by turns at
                                                  0.126 um, 0.251 um apart on
                                                  each layer before the placer
                                                  puts each on its layer's
                                                  nearest track (strip:
                                                  0.340 um); 1,402 M4 and
                                                  1,051 M6 tracks
top west (16 lanes x 67)              226.8 um    1,072 on M4, each in the row of
                                                  its partition pin (0.144 um),
                                                  with a port buffer in the
                                                  column
top north                             173.3 um    AXI4-Lite at 0.192 um 30 um west
                                                  of the clock pin, test 30 um
                                                  east, as on the strip
M7 over ``u_part0``                   163.3 um    2,551 tracks, about 2,245 beside
                                                  the straps, for about 1,185
                                                  signals of ``u_part1`` to
                                                  ``u_part3`` (53%; 71% on the
                                                  strip)
====================================  ==========  ===================================

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The partition grid is the strip's (``flow/grid_part.tcl``), found by query.
Its current is the strip's; its M6 straps are 35% longer and its height 26%
less. Sign-off feeds a block over its pins on their highest layer, every M6
strap along its length, so the longer straps do not add lateral drop: the
partition read 0.82% (run U2, strip 0.84%). The top's M8 takes the 1,000 MHz
grade's straps (1.0 um on 3.0 um, the same share of the layer), because each
partition's current enters the top through the M7 straps over its centre
line and, on the strip, the drop at the partitions' pins set the top's figure
(1.98% at 850 MHz). With the partitions 67.5 um apart instead of 89.9 um,
each has fewer bump rows, and the top read 2.38% on VSS at ``u_part3``'s
centre line (run U2). Sign-off takes a partition's current in at the middle
of its M6 pins, so every partition gets a pair of M7 straps 1.5 um on either
side of the centre-line pair, as the 1,000 MHz grade's southern partition
does: 1.87% on VSS and 1.31% on VDD (run U4). The clock trunk runs 15 um east
of them, so they cost it nothing. The bumps
are generated as on the strip by ``scripts/bump_sources.py`` into
``signoff/dtc_top_short_bumps.toml``: three columns 50 um apart about the
die's centre line (x = 36.7, 86.7 and 136.7 um), VDD and VSS rows 25 um
apart. The partitions' centre line (x = 89.7 um) is 3 um from the middle
column. The die's east and west strips are up to 37 um from a column
(16 um on the strip), which feeds only the top region's logic and the
output skids.

Clock trees
~~~~~~~~~~~

Both trees are built by the strip's scripts, which find the sinks by query.
The partition's clock pin stands over the FIFO row's middle gap, about
110 um (Manhattan) from the farthest table and 75 um from the east FIFO
pair. The top's trunk runs from the north pin down the partitions' common
clock pin line (x = 104.8 um on the die) to ``u_part3`` at 283 um (375 um on
the strip). Limits are the project's: 350 ps of insertion, 60 ps of skew,
and the register-file offsets and tolerances of the 850 MHz grade (FIFO
write 50 ps, read 40 ps ahead, tables and queues 0; 25 ps short, 10 ps
over).

The strip's partition tree left 52.4 ps of skew in the partition and
63.2 ps flat (run U2): the FIFO write stages by the clock pin came first at
their slowest gate and leaf, and the lanes' window registers, spread up to
133 um under one gate, came last. The short outline therefore takes the
1,000 MHz grade's finer tree (twelve regions, roots sized along a ladder,
third-level pads of BUFx2 to BUFx4 aimed 6 ps short, leaf pads, and the
register files' second fit), which gave 39.3 ps in the partition and
50.1 ps flat at 341.7 ps of insertion (run U4). It costs the partition's
setup 49 ps (+39.4 ps against +88.6 ps), mostly on lane 3's table read into
its converter. Three other trials failed (run U3): the clock pin between
buses 0 and 1 stopped the register files' fit, as did the strip's tree with
it; the register files' root at the FIFOs' middle made every register 5 ps
later; and leaves of 16 registers gave 49.1 ps.

Budgets
~~~~~~~

* Allocator to the farthest FIFO. The path from a full flag in pin
  channel 0 or 3 through the allocator to that channel's write enable runs
  about 48 um each way plus up to 14 um along the FIFO, about 60 um more
  per loop than on the strip. At the strip transport's 0.88 ps/um that is
  about 50 ps more, against the strip partition's +74.7 ps of setup (run
  M5), so the loop is judged on the placed and routed reports. It is met
  with placement, buffering and sizing; the allocator's own logic is
  unchanged.
* Transport from ``u_part3``. Its north edge is 284 um below the die's
  north edge (376 um on the strip): about 211 um of channels and partitions
  to the top region, 14 um inside the partition and about 20 um in the top
  region, with each queue pair over its bus, about 245 um against 410 um on
  the strip. Repeaters stand only in the channels, 67.5 um apart. At the
  strip's 0.88 ps/um that is about 215 ps at SS, against 360 ps on the
  strip.
* Partition port budgets. The lane ports keep the strip's 520 ps (the port
  buffer column is the same). The transport and register bus ports keep
  500 ps outside for inputs and 600 ps for outputs: the top's share of the
  transport is shorter than on the strip, so the strip's budgets remain an
  upper bound, and keeping them keeps the frozen netlist. The routed top is
  judged with ``make OUTLINE=short dtc_top-transport``.
* Scan shift at 100 MHz: chains are ordered again by location, with the
  strip's lengths (eight chains, within 1% of each other).

Risks
~~~~~

* The allocator loop, now spread over 123 um of FIFO row.
* Pin access on the west edge behind the west table column, and the read
  data of the outer tables past the east column.
* 536 output pins on 67.3 um of the top's east edge.
* The drop of the wider top region at its east and west edges.
* Spare cells within reach of the allocator for a later metal-only change.

Register-file derivative
------------------------

The block has a derivative whose top holds no 128x64 register file. The
released top is the only level with a modified memory view (the copy of
``fakeregfile_128x64`` with its M4 straps trimmed, *Memories*). In the
derivative each of the eight output queues is built from two kit
``fakeregfile_64x64`` macros, the register file of the partitions' FIFOs,
whose view is used as it stands. The block then holds 64 register files, 48
in the partitions and 16 in the top. It is the 850 MHz grade on the strip,
with the released partitions (``dtc_part`` and ``dtc_part_eco``, their
layouts unchanged). The build setting is ``QUEUE=rf64`` (folder
``build/rf64``), and the sign-off configurations are ``dtc_top_rf64`` and
its truncation revision ``dtc_top_rf64_eco``.

Specification
~~~~~~~~~~~~~

* Cycle-equal to the released block at every functional port, so the
  interface, the reference model, the testbenches, the latency (18 cycles
  at most) and the rate (5.95 stubs per cycle) stay as they are. The scan chains are
  stitched again by location, so the scan outputs are judged by the chains'
  flush and paths, not cycle by cycle against the released block.
* The 850 MHz top's targets and limits, with two changes in
  ``dtc_top_rf64.limits.toml``: the macro power is taken at 1.0 mW for every
  ``fakeregfile_64x64``, and the die is at most 63,500 um2. The IR report
  must show exactly sixteen top macros at 1.0 mW.
* Outline on the strip, held by the floorplan check between 3.3:1 and 3.8:1,
  channels at most 12 um. Lanes west and east, AXI4-Lite, clock and test
  ports north. The top routes up to M7, M8 and M9 carry the supply.
* The project's clock limits (350 ps, 60 ps flat) and the register-file
  offsets, now with 32 queue clock pins.

Queue memory
~~~~~~~~~~~~

Only the queue's wrapper changes. ``rtl/dtc_queue_ram_rf64.v`` holds the
module ``dtc_queue_ram`` with the ports of ``rtl/dtc_queue_ram.v``, and the
RTL file list takes it in place of the base file when the build asks for the
derivative (``scripts/rtl_files.tcl dtc_top rf64``). The netlists of every
released configuration are therefore unchanged.

* Words 0 to 63 lie in bank 0 and 64 to 127 in bank 1 (address bit 6). The
  merge addresses its queue as ``{partition, slot[4:0]}``, so partitions 0
  and 1 write bank 0 and partitions 2 and 3 bank 1. A read enables only its
  own bank, and a write only its own.
* The bank of the last read is registered with the read (``read_bank_q``,
  loaded when ``read_enable`` is high). Read data is a 2:1 mux of the two
  banks' outputs on that flop. Both the bank's output and the select change
  only at the clock edge of a read, so ``read_data`` holds while
  ``read_enable`` is low, exactly as the one macro's does.
* A read and a write in the same cycle go to different banks or to the
  same bank, and the bank's own two ports serve either case. A read of the
  word being written returns the old word, as in the one-macro wrapper.
* The select flop has no reset. Like the macros' outputs, ``read_data`` is
  unknown until the first read, and the merge never uses it before then.

The merge's read decision (``reading``) is taken from flops alone: the
pointers, the crossing ends and the skid occupancy. No decision depends on
read data within the cycle, so the mux sits only on the path from the
macros' outputs through the trailer mux (``skid_word``) to the output
skid's registers.

=========================================  ===========  =============
read data path at SS, estimate             base         derivative
=========================================  ===========  =============
macro clock to ``rdata_out`` (Liberty)     218 ps       218 ps
bank select mux                            none         about 20 ps
trailer mux, wires and skid setup          about 150    about 150 ps
total against the period of 1,176 ps       about 370    about 390 ps
=========================================  ===========  =============

The select flop's clock to output (about 50 ps) runs in parallel with the
macro's 218 ps, so the select is settled before the data arrives. These are
estimates without OCV, clock offsets or uncertainty; sign-off judges the
path.
The two kit views have the same timing tables (the Liberty differs in
address width and area only), so the derivative's read path is the base's
plus the mux, and about 750 ps stay free.

Outline
~~~~~~~

The partitions fix the width (die 130.95 um, core 128.8 um). The top region
is sized by ``flow/floorplan_top.tcl`` from the netlist, as on the strip:
4,032.7 um2 of cells (scan twins counted: the strip's 3,999 um2 and
33.7 um2 of bank muxes, enables and select flops) and 16 x 234.1 = 3,745.3 um2 of macros, at 52%
over 128.8 um, 116.1 um, rounded up to the 2.16 um strap pitch as
116.6 um (95.0 um on the strip).

==============================  ==================  ==================
                                strip               derivative
==============================  ==================  ==================
top region                      95.0 um             116.6 um
queue macros                    8 x 280.9 um2       16 x 234.1 um2
die                             131.0 x 459.0 um,   130.95 x 480.6 um,
                                60,106 um2, 3.50:1  62,935 um2, 3.67:1
channels                        10.8 um             10.8 um
==============================  ==================  ==================

Top region arrangement
~~~~~~~~~~~~~~~~~~~~~~

Data enters the top region from the south, on each partition's return buses,
and leaves it on the east edge. Each transport pair (outputs 2j and 2j+1)
pulls the four partitions' return buses, writes its two queues, and the two
merges read them into the output skids at the east edge. The released top
keeps each pair's two queues facing across a 10 um pin channel, with the
pair's transport and merges in that channel, four pairs in one row along the
south edge of the top region. The derivative keeps that arrangement and
stacks each queue's two banks in its column (``flow/floorplan_queues_rf64.tcl``,
sourced by the floorplan script when the queue memory is ``rf64``):

* Bank 0 stands at the row's old place, 4.32 um above the region's south
  edge, flipped north to south (R180 or MX), and bank 1 1.08 um above it in
  the pair's orientation (MY or R0). Both banks' read data pins then meet at
  the row boundary, where the read mux sits in the channel, 1 to 13 um from
  both banks' pins.
* The write data pins of the two banks are about 22 um apart in the same
  channel. One write bus from the transport serves both.
* The rest of the top region (the output skids, the register file and bus,
  the clock divider and the reset synchronizers) stays above the macros. The
  stacks end 61.4 um above the region's south edge, which leaves 55.2 um
  (57.1 um on the strip).
* The floorplan check requires every queue bank to face another across a
  channel of at least 6 um, as for the base queues.

Pin access. The kit's 64x64 view has its 208 signal pins on M4 at its west
edge (R0) on a 0.096 um pitch: read data at 0.1 to 6.1 um, write data at
7.4 to 13.4 um, addresses at 14.7 to 16.9 um, write mask at 18.1 to
24.2 um, enables and clocks at 25.4 to 25.7 um. Its M4 supply straps stop
0.096 um short of the pin edge, so wires into its pins keep M4 corner
spacing as in the partitions, and the view needs no copy. Each pin channel
now takes the pins of four banks (832) instead of two macros (420), at the
kit's pitch on every bank edge. The new crowding is the read data of four
banks, 256 pins, within about 13 um of the row boundary, beside the muxes.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The top's macro power doubles from 8 to 16 mW, all in the top region. The
grid is the strip's (``flow/grid_top.tcl``), with the macro grid on the
queue banks found by the queue setting. The bumps follow the die, as on the
strip (``scripts/bump_sources.py``), so the taller die gains one VDD row:
210 VDD and 189 VSS feed points against 189 and 189. The strip's top drop
was 1.98% of 2%, at ``u_part3``'s centre line, where the partitions' current
meets the fewest bumps, not in the top region. The extra 8 mW lies under the
northern bump rows, and the region is 21.6 um taller, so the derivative is
judged by sign-off's IR check. The risk is the drop over the top region; a
denser M8 over it (the 1,000 MHz grade's 1.0 um on 3.0 um) is the first
fix if it fails.

Clock tree
~~~~~~~~~~

The top's tree is the strip's (``flow/clock_top.tcl``), which finds its
sinks by query. It now drives 32 queue clock pins (``wclk`` and ``rclk`` of
16 banks) instead of 16. Their planned offset is 0, as for the base queues
(``flow/clock_offsets.tcl``), within the tolerance of 25 ps short and 10 ps
over, judged by ``check-clock-tree`` on the flat top.

The top region's tree is deeper (eight levels against six) and came 30 ps
later before its pads. In the first derivative top (run J1) the global route
priced the spine to ``u_part3`` 37 ps slower than the routed layout gave, so
the top region was padded to 374 ps on placement estimates and its registers
came at 353.8 ps, 9.5 ps after the partitions' latest, over the 350 ps
limit. The derivative therefore runs the 1,000 MHz grade's clock trim
(``flow/clock_trim.tcl``), which fits the trunk's pads again on the
extracted routed layout, between detailed routing and the last hold repair.
In run J2 it swapped two of the top region's pads and brought its registers
to 340.6 ps in the flow's extraction.

Verification
~~~~~~~~~~~~

* The wrapper's testbench (``tb/dtc_queue_ram_tb.sv``, from the wrapper's
  contract above) runs on both wrappers, and its mutants on the derivative's
  (*Verification*, Queue memory of the register-file derivative).
* A formal proof shows the two-bank wrapper equal to the one-macro wrapper at
  ``read_data`` for every sequence of reads and writes, with the macros'
  behavioural models (``macros/``) read in place, and fails with the banks
  swapped. The kit's own Verilog of the register files has one port and
  other pin names, so the project's models of the Liberty's ports are read.
* The locked testbench's whole suite on the derivative's RTL and on its
  routed top netlist with the released partitions' netlists; the grant
  traces as before.

Risks
~~~~~

* Drop over the top region with twice the macro current.
* The transport's write buses now reach two banks, 22 um apart, in each
  channel.
* 832 pins in each pin channel, beside the read muxes.
* 32 queue clock pins on the balanced tree, at offset 0.
