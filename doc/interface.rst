Interface of tocantins-dtc
==========================

tocantins-dtc takes sixteen AXI4-Stream lanes of unpacked stubs from the link
receivers of one tracker back-end board, converts each stub to global
coordinates, tests it against eight output regions and sends a copy to every
output lane whose region it matches. Each output lane carries the stubs of one
bunch crossing followed by a trailer with their count, crossing after
crossing. Tables and windows are loaded over AXI4-Lite.

This note gives what is seen at the ports and registers of ``dtc_top``, and at
the boundary of the input partition ``dtc_part``. Every rule that the
testbench and the reference model rely on is stated here once.

Parameters
----------

=============  =======  ============================================
name           value    meaning
=============  =======  ============================================
``PHI_BITS``   16       precision of global phi inside the block
=============  =======  ============================================

Phi is carried in a 16-bit field at the ports and in the registers. The block
uses the upper ``PHI_BITS`` bits of every phi value that it reads, and writes
phi left-aligned with zeros below.

Clocks and resets
-----------------

===============  =====  ==================================================
port             dir    description
===============  =====  ==================================================
``clk``          in     core clock, 850 MHz (1.176 ns)
``rst_n``        in     core reset, active low
``cfg_rst_n``    in     configuration reset, active low
``cfg_clk_out``  out    AXI4-Lite clock, every other ``clk`` pulse (425 MHz)
===============  =====  ==================================================

``cfg_clk_out`` is the block's internal ``cfg_clk`` forwarded to the
AXI4-Lite master. It rises on every second rising edge of ``clk``. It keeps
running during either reset. When either reset is asserted, the phase of
``cfg_clk`` is reloaded, so one ``cfg_clk`` period may be three ``clk``
periods long, or four when the two resets assert in consecutive cycles. No
period is ever shorter than two. A reset pin falling just after ``clk`` edge
``N`` reloads the phase at edge ``N+3``, so ``cfg_clk`` does not rise at edge
``N+4``.

Both resets are sampled by ``clk`` through two flip-flops, on assertion and on
release alike. A reset pulse must be held low for at least 8 ``clk`` cycles.
The phase of ``cfg_clk`` is set only when a reset is asserted, so a
four-state simulation must begin with both resets released for at least three
``clk`` cycles before the first reset pulse. In silicon either power-up phase
is correct.

* ``rst_n`` resets the stub path: input lanes, allocators, partition FIFOs,
  transport, merge and output lanes, and the lane status. It must also reset
  the far end of every input and output link (the link partners share it).
  Tables, windows, ``r_ref``, ``k`` and the lane enables keep their values.
* ``cfg_rst_n`` resets the AXI4-Lite interface, the configuration registers
  (windows, ``r_ref``, ``k``, lane enables) and their copies in the
  partitions. Tables are never cleared. Stubs already inside the block are
  still delivered, each tested against the old or the cleared windows,
  ``r_ref`` and ``k``, so one may be discarded as unmatched. A transfer in
  progress when ``cfg_rst_n`` asserts is dropped without an answer, so the
  AXI4-Lite master must take the same reset, as the link partners take
  ``rst_n``.

Both edges of a reset pass the synchronizer, so a reset reaches the top's
logic two ``clk`` cycles after its pin changes and the partitions' logic,
``in_tready`` included, three cycles after, in both directions. From then until the synchronized
reset is released, no port completes a transfer for the logic behind it:

* ``in_tready`` is low while either reset is active, and while the lane is
  disabled.
* ``out_tvalid`` is low while ``rst_n`` is active.
* The AXI4-Lite ports complete no handshake after the first ``cfg_clk`` edge
  at which the synchronized ``cfg_rst_n`` is active, until it is released.
  The readys and valids are ``cfg_clk`` registers with a synchronous reset,
  so they still show their earlier values at that edge, and a handshake there
  completes and is dropped with the reset. While the synchronized ``rst_n``
  alone is active, an access to a lane status register is held (``arready``
  or ``awready`` stays low) after the first ``cfg_clk`` edge of the core
  reset until it has ended. A lane status access whose handshake falls on
  that edge completes and is answered. Every other register can be accessed
  during a core reset.

Input lanes
-----------

Lane ``n`` (0 to 15) uses ``in_tdata[64n+63:64n]``, ``in_tvalid[n]``,
``in_tlast[n]`` and ``in_tready[n]``. It belongs to partition ``n/4`` as its
lane ``n%4``. A beat is transferred on a rising edge of ``clk`` with
``in_tvalid`` and ``in_tready`` both high. ``in_tready`` is a function of
registers alone and never depends on ``in_tvalid``.

======== ======== ===============================================
bits     name     meaning
======== ======== ===============================================
63       valid    the beat carries a stub
62:55    bx       crossing number
54:50    module   module index, selects the table entry
49:39    strip    strip number, unsigned, centre at 1024
38:34    column   column (barrel) or ring (endcap) index
33:30    bend     bend, passed through unchanged
29:0     --       ignored
======== ======== ===============================================

``in_tlast`` marks the last beat of a crossing. A beat with ``valid`` low and
``in_tlast`` high closes a crossing without adding a stub, so an empty
crossing is a single such beat. A beat with ``valid`` and ``in_tlast`` both
low carries nothing and is dropped. Every beat of a crossing carries the same
``bx``. The lanes of one partition are expected to close the same crossings in
the same order.

Module table
~~~~~~~~~~~~

Each lane has a table of 32 entries of 46 bits, one per module.

======== ============== =================================================
bits     name           meaning
======== ============== =================================================
15:0     phi_offset     phi of the module's strip 1024 (16-bit field)
25:16    pitch          strip pitch over radius, unsigned
34:26    r              radius, unsigned
43:35    z              z, signed
44       endcap         0 barrel, 1 endcap
45       --             reserved, write 0
======== ============== =================================================

Conversion
~~~~~~~~~~

All arithmetic is on integers, with ``P = PHI_BITS``.

* ``offset = phi_offset[15:16-P]``
* ``delta = (strip - 1024) * pitch``, a signed 22-bit product
* ``phi = (offset + (delta >>> (22 - P))) mod 2**P``, where ``>>>`` is an
  arithmetic shift (rounding towards minus infinity)
* barrel: ``r = r_table``, ``z = z_table + column``
* endcap: ``r = r_table + column``, ``z = z_table``

``r`` is a 10-bit unsigned and ``z`` a 10-bit signed number. Neither can
overflow.

Window test
~~~~~~~~~~~

Region ``m`` (0 to 7) has the window ``phi_min``, ``phi_max``, ``z_min``,
``z_max``. The region index is ``4*nonant + 2*sector + half``: bit 0 selects
the r-z half, bit 1 the phi sector and bit 2 the nonant. The phi window is
widened on both sides by the curvature allowance

* ``allow = ((k * abs(r - r_ref)) >> 2) >> (16 - P)``

and the stub matches region ``m`` when all four of these hold, compared as
unsigned ``P+1``-bit numbers for phi and as signed numbers for z:

* ``phi + allow >= phi_min[15:16-P]``
* ``phi <= phi_max[15:16-P] + allow``
* ``z >= z_min``
* ``z <= z_max``

The eight results form the match mask, bit ``m`` for region ``m``. Phi
windows do not wrap around.

Routing and order
~~~~~~~~~~~~~~~~~

A stub is sent to every output whose bit is set in its match mask, once. A
stub with an empty mask is discarded and counted in its lane's status.

Output ``m`` carries the crossings in the order in which the input lanes close
them. Within one crossing the order of stubs on an output is free: stubs of
one input lane keep their order, but stubs of different lanes may interleave
in any way. The testbench compares each crossing of each output as a set.

Output lanes
------------

Output ``m`` (0 to 7) uses ``out_tdata[64m+63:64m]``, ``out_tvalid[m]``,
``out_tlast[m]`` and ``out_tready[m]``. ``out_tdata`` and ``out_tlast`` hold
their value while ``out_tvalid`` is high and ``out_tready`` is low.
``out_tvalid`` never falls without a transfer, except by ``rst_n``.

Stub word (``out_tlast`` low):

======== ========== ==========================================
bits     name       meaning
======== ========== ==========================================
63       trailer    0
62:55    bx         crossing number of the stub's input beat
54:51    lane       input lane 0 to 15
50:35    phi        global phi, ``phi << (16 - P)``
34:25    r          radius
24:15    z          z, signed
14:11    bend       bend of the input beat
10:3     mask       the stub's match mask
2:0      --         zero
======== ========== ==========================================

Trailer word (``out_tlast`` high), one per crossing and output, also for an
output that got no stub of that crossing:

======== ========== ==========================================
bits     name       meaning
======== ========== ==========================================
63       trailer    1
62:55    bx         crossing number of the marker from the lowest
                    partition that has an enabled lane
54:16    --         zero
15:0     count      stubs sent on this output in this crossing,
                    modulo 2^16 (more than 65,535 stubs of one
                    crossing on one output can only occur in the
                    base revision)
======== ========== ==========================================

Latency and rate
~~~~~~~~~~~~~~~~

Without contention, a stub leaves on its output at most 18 ``clk`` cycles after
its input handshake: 18 cycles is the largest allowed distance between the
input and output handshake edges, with ``out_tready`` high. The bound holds
for every copy of a stub, also for a stub sent to both outputs of a pair. With all sixteen
lanes saturated, 1.25 copies per stub on average spread evenly over the
outputs, crossings of about 32 stubs per lane and ``out_tready`` high, the
block delivers at least 5.2 stubs per cycle.

AXI4-Lite
---------

The register file is an AXI4-Lite slave on ``cfg_clk`` (``cfg_clk_out``),
with 16-bit byte addresses and 32-bit data.

=================  =====  =====================================
port               dir    width
=================  =====  =====================================
``cfg_awvalid``    in     1
``cfg_awready``    out    1
``cfg_awaddr``     in     16
``cfg_wvalid``     in     1
``cfg_wready``     out    1
``cfg_wdata``      in     32
``cfg_wstrb``      in     4
``cfg_bvalid``     out    1
``cfg_bready``     in     1
``cfg_bresp``      out    2
``cfg_arvalid``    in     1
``cfg_arready``    out    1
``cfg_araddr``     in     16
``cfg_rvalid``     out    1
``cfg_rready``     in     1
``cfg_rdata``      out    32
``cfg_rresp``      out    2
=================  =====  =====================================

The slave takes one write and one read at a time. A write's address and data
may arrive in either order or together. ``cfg_wstrb`` is ignored: every write
writes the whole register. Address bits 1:0 are ignored. Unused register bits
read as zero. Accesses to an address outside the map complete with
``DECERR`` (``2'b11``) and change nothing. Every other access completes with
``OKAY``. A read of a register whose write is in progress returns the old or
the new value, and never the old value after a read has returned the new one.

Register map
~~~~~~~~~~~~

==================  ======  ==========================================
address             access  register
==================  ======  ==========================================
0x0000 + 0x100*n    W       lane ``n`` table, entry ``e`` low word at
+ 8*e                       ``+0`` (bits 31:0 of the entry)
0x0004 + 0x100*n    W       entry ``e`` high word (bits 45:32 of the
+ 8*e                       entry in ``wdata[13:0]``, ``wdata[31:14]``
                            ignored); writes the entry
0x1000 + 0x10*m     RW      region ``m`` ``phi_min``, bits 15:0
0x1004 + 0x10*m     RW      region ``m`` ``phi_max``, bits 15:0
0x1008 + 0x10*m     RW      region ``m`` ``z_min``, bits 9:0, signed
0x100C + 0x10*m     RW      region ``m`` ``z_max``, bits 9:0, signed
0x1080              RW      ``r_ref``, bits 9:0
0x1084              RW      ``k``, bits 7:0
0x1088              RW      lane enables, bit ``n`` for lane ``n``
0x1100 + 4*n        R/W1C   lane ``n`` status
==================  ======  ==========================================

Tables are write-only and read as zero. The register file holds one low word
for all tables, and a high word of any entry writes that entry with the last
low word written. ``cfg_rst_n`` clears the held low word and ``rst_n`` keeps
it. All configuration registers reset to zero with ``cfg_rst_n``.

Lane status:

======== =========== ======================================================
bits     name        meaning
======== =========== ======================================================
6:0      count       stubs of the current crossing that have left the
                     lane's head (sent or discarded), saturating at 127
7        --          reserved, reads zero
14:8     last_count  ``count`` of the last closed crossing
15       --          zero
23:16    last_bx     crossing number of the lane's own token that closed
                     the last crossing (it can differ from the marker's
                     when the lanes of a partition disagree)
24       bx_error    sticky: the lanes of this lane's partition closed a
                     crossing with different crossing numbers. Writing 1
                     clears it for the whole partition.
31:25    unmatched   stubs discarded with an empty mask, saturating at 127
======== =========== ======================================================

The lane status resets with ``rst_n``.

A read of a lane status returns every field as it stands in one ``clk``
cycle: right after the first rising edge of ``clk`` that follows the
``cfg_clk`` edge of the read's address handshake. An update of the lane at
that edge or earlier is in the word, an update at any later edge is not. A
read that meets a crossing close therefore returns either the running
``count`` with the old ``last_count`` and ``last_bx``, or the cleared
``count`` with the new ones, never a mix of the two, and which of them
follows from the cycle of the handshake.

Writes during traffic
~~~~~~~~~~~~~~~~~~~~~

A lane accepts nothing until its enable bit is set, which software does after
it has written every entry of the lane's table. A disabled lane does not take
part in closing crossings in its partition.

A table or window write may arrive while stubs are in flight. Stubs accepted
at the input at a ``clk`` edge after the one at which ``cfg_bvalid`` rises
use the new value. A lane enable or a ``bx_error`` clear has taken effect by
that edge. Stubs accepted before the write's address handshake may use the
old or the new value. A read and a write of one table entry in the same cycle
read the old entry.

While the block carries traffic, every partition keeps at least one lane
enabled, and a lane is enabled only between its partition's crossings.
Otherwise the order of that partition's crossings on the outputs is not
specified.

Test
----

=============  =====  ==================================================
port           dir    description
=============  =====  ==================================================
``test_mode``  in     1 in scan modes: ``cfg_clk`` gate held open
``scan_en``    in     scan shift enable
``scan_in``    in     8 chain inputs
``scan_out``   out    8 chain outputs
=============  =====  ==================================================

In functional mode ``test_mode`` and ``scan_en`` are low. In shift mode both
are high and ``clk`` runs at 100 MHz. The eight chains are stitched in the
layout, so the RTL drives ``scan_out`` low.

Partition boundary
------------------

Each ``dtc_part`` holds four lanes, an allocator and eight FIFOs, one per
output. Every port is on ``clk``. Its resets ``rst_n`` and ``cfg_rst_n`` come
from the top's synchronizers and are registered once more at its boundary, so
the partition's logic follows them one cycle later. Below, "reset" means the
registered copy.

=====================  =====  =====  ========================================
port                   dir    width  description
=====================  =====  =====  ========================================
``clk``                in     1      core clock
``rst_n``              in     1      synchronized core reset
``cfg_rst_n``          in     1      synchronized configuration reset
``in_tdata``           in     256    lanes 0 to 3 of the partition
``in_tvalid``          in     4
``in_tlast``           in     4
``in_tready``          out    4
``xfer_push``          out    8      a word entered FIFO ``f``
``xfer_mark``          out    8      that word is a marker
``xfer_pop``           in     8      pop FIFO ``f``
``xfer_data``          out    256    four return buses
``reg_wr``             in     1      configuration write strobe
``reg_addr``           in     10     configuration write address
``reg_wdata``          in     46     configuration write data
``reg_rsel``           in     2      lane whose status is returned
``reg_rdata``          out    32     lane status
``trace_grant``        out    4      grant vector, registered
``scan_en``            in     1
``scan_in``            in     8
``scan_out``           out    8
=====================  =====  =====  ========================================

Lane pipeline
~~~~~~~~~~~~~

Counted in rising edges of ``clk``, a stub accepted at edge 1 enters the
lane's input slice, its table entry is read at edge 2 and registered at edge 3,
it is converted at edges 4 and 5, window-tested at edges 6 and 7 and enters the
lane's two-entry head queue at edge 8. From the cycle after edge 8 it can be
granted.

Exactly, per lane and cycle:

* The input slice holds up to two beats. ``in_tready`` is high when the slice
  holds fewer than two beats, the lane is enabled and neither synchronized
  reset is active (an AND of register outputs).
* The pipeline from the slice to the head queue advances in a cycle when the
  head queue held fewer than two entries at the start of that cycle. When it
  advances, every stage passes its item on, and the slice releases one item.
* A beat with a stub and ``in_tlast`` yields two items, the stub and then an
  end-of-crossing token, in consecutive advancing cycles. A beat with
  ``in_tlast`` and no stub yields a token. A beat with neither yields nothing
  and leaves the slice as it enters the pipeline's first stage.
* A head item that is a stub with an empty mask is discarded in the cycle that
  it is at the front of the head queue, without arbitrating.

Allocator
~~~~~~~~~

In every cycle the allocator looks at the front item of each lane's head
queue, the eight full flags and a rotating pointer ``ptr`` (0 to 3, reset 0).

* Stub grants. The lanes are visited in the order ``ptr``, ``ptr+1``,
  ``ptr+2``, ``ptr+3`` (mod 4). A lane whose front item is a stub with mask
  ``M`` is granted when ``M`` has no bit set in the full flags and no bit set
  in the masks of lanes granted before it in this cycle. A granted stub is
  written into the FIFO of every output in ``M``, and leaves the head queue.
* Pointer. After a cycle with at least one stub grant, ``ptr`` becomes one
  past the first lane granted in the visiting order. Otherwise it stays.
* Markers. When the front item of every enabled lane is a token, at least one
  lane is enabled and no full flag is set, one marker word is written into all
  eight FIFOs and the token of every enabled lane leaves its head queue. No
  stub is granted in that cycle. A disabled lane's token stays at its head.
* A stub discarded for an empty mask is not a grant. It shows in no
  ``trace_grant`` bit and does not move the pointer.
* ``trace_grant`` shows in each cycle the stub grants of the cycle before,
  bit ``i`` for lane ``i``.

The marker word has bit 63 set, the crossing number of the lowest enabled
lane's token in bits 62:55 and zeros elsewhere. Inside the partition a stub
word has the format of the output stub word with the lane number within the
partition in bits 52:51 and zeros in bits 54:53; the top fills in the
partition number.

FIFOs and transport
~~~~~~~~~~~~~~~~~~~

Each FIFO holds 64 words. Its occupancy counts the word in the write stage:
it rises at the end of the cycle in which a word is granted into the FIFO and
falls at the end of the cycle in which the top pops it. The full flag of FIFO
``f`` comes from a register and is high in exactly the cycles in which the
occupancy is 64.

* A word granted in cycle ``t`` is pushed: ``xfer_push[f]`` is high in cycle
  ``t+1``, with ``xfer_mark[f]`` high when the word is a marker.
* ``xfer_pop[f]`` high in cycle ``t`` pops the oldest word of FIFO ``f``,
  whose push the top has already seen. The word appears on return bus
  ``j = f/2`` (``xfer_data[64j+63:64j]``) in cycle ``t+2``. At most one of ``xfer_pop[2j]`` and
  ``xfer_pop[2j+1]`` is high in a cycle.

A stalled output holds 99 words of one partition (3 in its skid, 32 in that
partition's part of its queue and 64 in the partition's FIFO) before that
partition's allocator waits on it. A partition closes at most 68 crossings
(4 crossing ends and 64 markers) ahead of a partition that closes none.

Pull order
~~~~~~~~~~

The top pulls the partitions' FIFOs with one arbiter for each pair of outputs
``2j`` and ``2j+1``, which share return bus ``j`` of every partition. In every
cycle each output pulls at most one stub and each bus carries at most one
word; a marker takes only a bus that no stub uses. From one pull to the next,
each output takes the partitions that have a stub for it in turn, starting
after the partition that it pulled last, and when both outputs of the pair
pick the same partition they take turns at yielding it.

A user can rely on this bound, which follows from the turns: a stub that is
the oldest word of partition ``p``'s FIFO for output ``m``, with its push
seen, is pulled at most 3 cycles after the first cycle in which it is so,
whatever the other partitions push, as long as

* ``p``'s queue at output ``m`` has room: fewer than 32 of ``p``'s stubs for
  ``m`` are between pull and read;
* the stub was pushed into an empty FIFO, or ``p`` has a free crossing end at
  ``m``: fewer than four of its crossings for ``m`` are pulled and not yet
  finished at the output, counting words pulled before their kind was known;
* no word of ``p`` waits for the other output of the pair.

Each of the other three partitions is pulled for ``m`` at most once ahead of
it. When ``p`` also has words for the other output of the pair, the two
outputs share ``p``'s bus and the bound does not hold. Which partition an
output takes first after a cycle in which it pulled nothing is not specified.

Configuration bus
~~~~~~~~~~~~~~~~~

``reg_wr`` is high for one cycle per write, with ``reg_addr`` and
``reg_wdata`` valid in that cycle.

``reg_addr[9:8]`` chooses the space: 0 tables (``[6:5]`` lane, ``[4:0]``
entry), 1 windows (``[4:2]`` region, ``[1:0]`` field in the order
``phi_min``, ``phi_max``, ``z_min``, ``z_max``), 2 other settings (``[1:0]``:
0 ``r_ref``, 1 ``k``, 2 the partition's four lane enables in
``reg_wdata[3:0]``), 3 status clear (``reg_wdata[0]`` set clears the
partition's ``bx_error``). A write takes effect at the end of its ``reg_wr``
cycle. When ``bx_error`` is set and cleared in the same cycle, it is set.
Settings other than tables reset with ``cfg_rst_n``.

``reg_rdata`` holds the status of lane ``reg_rsel``, one cycle after
``reg_rsel`` is applied: in cycle ``t+1`` it shows the status of the lane
selected in cycle ``t`` as it stood in cycle ``t``, without the updates of the
edge that ends cycle ``t``.

Truncation revision
-------------------

The truncation revision is the base design above with one functional change
inside ``dtc_part``: a lane sends at most 96 stubs of a crossing. The base
routes every stub. Both revisions are delivered, and every rule of the base
holds for the truncation revision except those given here. The top, the
ports and the partition boundary are the same in both.

Limit
~~~~~

The limit is taken from the lane's ``count`` (lane status bits 6:0), which
counts every stub of the current crossing that has left the head queue, sent
or discarded for an empty mask. In input order, the first 96 stubs of a lane's
crossing are handled as in the base, and every later stub is never sent.

* While ``count`` is 96 or more, a stub with a non-empty mask at the front of
  the head queue is discarded in that cycle without arbitrating. It is
  truncated. A stub with an empty mask is discarded and counted in
  ``unmatched`` as in the base, also after the limit.
* The 96th stub arbitrates as in the base. When one of its FIFOs is full, it
  waits with ``count`` at 95 until it is granted, and only then does the limit
  apply. A truncated stub leaves whatever the full flags and markers, so a
  truncating lane drains at one stub per cycle.
* A truncated stub is not a grant. It shows in no ``trace_grant`` bit, writes
  no FIFO and does not move the pointer, and the other lanes arbitrate as if
  the lane had no request.
* ``count`` counts truncated stubs too and saturates at 127, so after a
  crossing of 200 stubs ``last_count`` reads 127.
* The lane's token still closes the crossing, with the other lanes' tokens
  and a marker as in the base. ``count`` returns to zero with it, so the next
  crossing is sent whole.
* ``in_tready`` follows the base rule. A truncating lane leaves one item of
  its head queue in every cycle, so its pipeline advances in every cycle
  after the first.
* A crossing of exactly 96 stubs that ends in a stub with ``in_tlast`` sends
  all 96 stubs, and its token closes it as in the base.

On the output lanes, a truncated stub is missing from the crossing. The
trailer counts the stubs sent on the output, so it does not count truncated
stubs. Crossing order, markers and ``bx_error`` are unchanged.

Truncation flag
~~~~~~~~~~~~~~~

Bit 7 of the lane status, reserved in the base, is the sticky flag
``truncated``:

======== =========== ======================================================
bits     name        meaning
======== =========== ======================================================
7        truncated   sticky: the lane has truncated a stub since the last
                     core reset
======== =========== ======================================================

The flag is set at the end of the first cycle in which the lane truncates a
stub. A crossing of 96 stubs or fewer leaves it clear, as does one whose
stubs after the 96th all have empty masks. It is kept through later
crossings and cleared only by ``rst_n``, in the same cycle as ``count``. A
write of 1 to bit 7 changes nothing, because the register file passes only
bit 24 of a status write to the partitions, and the top is not changed in
this revision.

Limit-80 revision
-----------------

The limit-80 revision (``limit80``) is the truncation revision with the limit
moved from 96 to 80 stubs. Every rule of the truncation revision holds, with
each 96 and 95 of it read as 80 and 79, and each 96th and 95th stub as the
80th and 79th. The table gives them. The top, the ports, the partition
boundary and the register map are the same in all three revisions.

=====================================================  ==========  =======
rule of the truncation revision                        truncation  limit80
=====================================================  ==========  =======
``count`` at which a stub with a matched mask is       96          80
truncated (the limit)
``count`` at which the last stub under the limit       95          79
waits behind a full FIFO
stubs of a crossing that are sent at most              96          80
crossing length that sends every stub and leaves       96          80
``truncated`` clear, at most
the stub from which stubs with a matched mask are      97th        81st
truncated and set ``truncated``
=====================================================  ==========  =======

``count`` still counts truncated stubs and saturates at 127, so after a
crossing of 200 stubs ``last_count`` reads 127 in this revision too.

The revision is made in metal and vias alone on the truncation revision's
layout (see the plan, Spare cells), so that it can follow the truncation
revision's base layers into production.
