Verification
============

Two self-checking testbenches test the design against a reference model. Both
were written from *Interface of tocantins-dtc*, not from the RTL. A third,
smaller bench checks the top's AXI4-Lite reads against the register map alone
(AXI4-Lite reads, below). The model
(``model/dtc_model_pkg.sv``) computes the conversion and match mask with the
interface's integer formulas, predicts each output's crossings as sets of stub
words with their trailers, and follows each partition cycle by cycle, so that it
predicts ``trace_grant``, ``in_tready``, the pushes and the popped words.

Benches
-------

The top bench (``tb/dtc_tb.sv``) drives all sixteen lanes, the eight output
links and an AXI4-Lite master clocked by ``cfg_clk_out``. Every output is
compared with the model crossing by crossing.

==============================  ===============================================
run                             what it shows
==============================  ===============================================
``workload``                    sixteen saturated lanes, crossings of about 32
                                stubs, 1.25 copies per stub spread over the
                                outputs; prints ``FIGURE stubs_per_cycle`` and
                                fails below 5.2
``latency``                     idle block, all lanes close a crossing in one
                                beat with one stub on one lane, for a lane of
                                every partition; prints the worst as ``FIGURE
                                latency_cycles``; then the last crossing and
                                pull order cases
``pauses``                      random ``out_tready`` and ``in_tvalid`` gaps;
                                then the stall case
``pauses,readies=after_reset``  the same with the AXI4-Lite response readies
                                held low until the first reset has acted
``crossings``                   empty crossings, unmatched and eight-way stubs,
                                copies on every pair of adjacent regions; the
                                ends and ahead cases; window edges with the
                                curvature allowance in every lane and region
``config_writes``               window and table writes in mid-traffic
``long``                        a 200-stub crossing (the count saturates at
                                127) with status reads while it runs and
                                closes, and a misaligned crossing number
                                (``bx_error`` set, then cleared)
``registers``                   register map, read back, ``DECERR``, lanes
                                disabled after reset
``reset_core``                  ``rst_n`` alone in mid-traffic and in mid
                                AXI4-Lite transfer, at the minimum length, at
                                both phases against ``cfg_clk``, with an access
                                in the first cycle after it
``reset_config``                the same for ``cfg_rst_n``
``reset_both``                  both resets together
``status_reset``                reads of a busy lane's status with the address
                                handshake swept edge by edge across the fall
                                of ``rst_n``, alone and with ``cfg_rst_n`` one
                                cycle after or before it. Each answer must be
                                the status right after the first ``clk`` edge
                                past the handshake, and only ``cfg_rst_n`` may
                                drop a read
==============================  ===============================================

Every run also checks, on the ports alone, that a payload holds while valid
waits (input lanes, output lanes and every AXI4-Lite channel), that no handshake
completes on a port whose logic is in reset, that no stub takes longer than 18
cycles when nothing contends, that ``in_tready`` of each lane is exactly the
model's while no FIFO can be full, and that ``cfg_clk_out`` rises at exactly the
``clk`` edges that the reset pins leave it. The checks follow the forms that the
article *SVA sequence operators explained: throughout, within, intersect and
their pitfalls* describes for stream handshakes. Verilator 5.046 builds no sequence
ranges, so they are written as one-cycle implications with a cycle counter for
the latency bound.

The partition bench (``tb/dtc_part_tb.sv``) drives one ``dtc_part`` alone and
compares ``trace_grant``, ``xfer_push``, ``xfer_mark``, every popped word and
``reg_rdata`` with the model in every cycle. Its runs are ``random``, ``full``
(FIFO-full back-pressure, then 64 stubs for every output that hold a marker),
``markers``, ``contention`` (eight-way masks on every lane), ``unmatched``,
``resets``, ``enables`` and ``long``.

Both benches pass every run in Verilator and in the project's four-state
simulator. The partition's runs take 0.2 s together and the top's 9.4 s.

The transport of the top asserts its own pull rules: one pull per partition
return bus and cycle, and no pull of a word whose push was not seen. A copy of
the RTL with the first rule inverted fails every top run.

Protocol cases
--------------

The top bench follows every partition's boundary through the partition
models while they are exact (a core reset makes them so again) and matches
every stub that leaves an output with its push. From that it counts the
situations of the protocol model's counterexamples (*Plan of tocantins-dtc*,
Protocol model), prints them at the end of every run, and its directed cases
fail when they did not reach theirs. *Design review* names each case beside
its counterexample (P1 to P12).

==================  ===========================================================
case                what it reaches
==================  ===========================================================
ends (crossings)    partition 0 closes seven crossings before the others
                    start: its fifth marker waits for a crossing end, the
                    sixth and seventh wait behind it with unknown kind; stubs
                    of three partitions for one output in the same cycles
ahead (crossings)   partition 0 a crossing ahead with 48 stubs for one output:
                    32 in its queue, 16 in its FIFO, while the others finish
                    the crossing before
stall (pauses)      output 6 held for 250 cycles: 24 stubs of partition 1
                    wait in its queue after every crossing end is in, then 48
                    stubs overfill what the queue holds; the skid stays full
last crossing       every probe crossing's trailers leave with idle inputs
(latency)           behind them, at most 19 cycles after the last beat
pull order          see below; the first stub of each output is pulled in the
(latency)           first cycle in which its push is seen
full (partition)    stubs refused by a FIFO whose 64th word is in the write
                    stage, a marker held by full FIFOs, pops in the first
                    cycle after the push
==================  ===========================================================

Each case fails on a scratch copy of the RTL with its rule removed: the full
flag counting written words only, the marker ignoring the full flags, pulls
in the push cycle, a second stub grant for one output, markers or words of
unknown kind taking no crossing end (both hang), a queue credit of 35, the
trailer chosen as soon as every crossing end is in, reads past the crossing
end and a read stage not counted against the skid (hangs). The common queue
per output (P11) was not tried, since it is a different design, and the
deadlock check's own fault (P12) was in the model. ``+cases_only`` runs the
cases of a run without the rest, for such copies.

Pull order
----------

*Interface of tocantins-dtc* (Pull order) bounds the wait of a stub at the
front of a partition's FIFO at 3 cycles. In the ``latency`` run every lane
sends a crossing of 12 stubs for one output alone, output after output, with
every link ready. Each stub then leaves 7 cycles after its pull, so the bench
knows every pull of that output, and it counts each stub's wait from the
later of the cycle after its push and the cycle after the previous pull of
its FIFO. It fails on a wait over 3 cycles, and when the shortest wait is not
0, which would mean that the 7 cycles are off. All 1,536 stubs wait 0 to 3
cycles. A copy of the RTL whose pull arbiter keeps one output's turn at
partition 0 fails with waits of 48 to 146 cycles.

Lane status reads
-----------------

A bench variant that held the AXI4-Lite response readies low until the first
reset had acted once failed ``pauses`` with seed 1: the read of lane 1's
status gave a last count of 20 and 10 unmatched stubs where the model
expected 28 and 9 (cycle 15,209). Those are exactly lane 0's final values, the
answer to the read before. Neither the register file nor the model was at
fault: the read path selects the lane at the first ``clk`` edge after the
address handshake and captures it two edges later, inside the four ``clk``
cycles before ``cfg_rvalid`` (traced in Verilator), and the variant as
described, with its readies drawn only once the reset has acted, passes
``pauses`` with seeds 1 to 60, in RTL and in both gate netlists of the last
gate simulation, and in the four-state simulator. The failure comes back with
the same figures (at cycle 15,211) when the variant draws the readies for the
next ``cfg_clk`` edge before it counts the handshakes of the edge just passed:
the bench then takes a response that the register file never saw, and every
read after it gets the answer to the one before. The committed bench takes
both sides of every AXI4-Lite handshake from the values sampled before the
edge, and the variant runs as ``test=pauses,readies=after_reset``.

*Interface of tocantins-dtc* now states which status a read that meets an
update returns. The partition bench checks ``reg_rdata`` in every cycle
against the status before that cycle's updates, and the top bench checks
every status read whose partition model is exact against the lane's status
right after the first edge that follows the address handshake; the ``long``
run reads lane 9 while its 200-stub crossing runs and closes, and reports how
many reads met an update of the lane (11 of 30 with seed 1). A check one
cycle early or late fails.

That check skips reads near a reset, where the partition models are not
exact. The ``status_reset`` run covers them. Lane 3 takes a stub in every
cycle, and a read of its status is started at a fixed ``cfg_clk`` alignment
while the fall of ``rst_n`` moves one ``clk`` edge at a time against it, from
the address handshake 15 edges after the fall to 6 edges before it. The sweep
runs with ``rst_n`` alone and with ``cfg_rst_n`` one cycle after and one cycle
before it. Every answered read is compared with partition 0's model right
after the first ``clk`` edge past the handshake, with no tolerance. The
model is exact there, because it steps with every handshake at lane 3's port
and takes both resets as the partition registers them. A read may go
unanswered only when the register file takes ``cfg_rst_n`` before its answer,
an edge that the bench works out from the pins. On the RTL of release 1.6 the
run failed at the address handshakes on the reset pin's edge and two edges
after it (run Z8). On the clock-gated capture, a gate held open (the
behaviour of release 1.6) fails ``status_reset`` alone, and a gate opened one
edge early fails nine runs (run Z10). Mutants of the first version of the
capture, a load enable with a reset, were injected by hand into a copy of the
RTL (run Z9) and were caught, but for the removed resets of ``read_seen``,
``capture_delay`` and ``read_request`` and a ``read_request`` that toggles at
every ``cfg_clk`` edge. A reset of 8 cycles or more clears the first three
before any read, and the fourth differs only when a four-cycle ``cfg_clk``
period ends at an answer, which cannot happen, because that period ends at the
edge where the register file takes ``cfg_rst_n`` and drops the read.

AXI4-Lite reads
---------------

The top bench's master holds ``cfg_araddr`` from a read's address handshake
until it starts its next read. A register file that takes the read address
at the wrong edges then gives the same answers: a copy of the RTL in which
the register file loads it at every ``cfg_clk`` edge but that of the address
handshake (``if (ar_handshake)`` inverted in ``rtl/dtc_regfile.v``) passes all
twelve runs of the top bench (run Z13). The top bench is locked with the
specification's limits, and sign-off's bench check already runs its twelve
runs, the most it takes, so the test stands in a bench of its own,
``tests/dtc_axi_read_tb.sv``, written from *Interface of tocantins-dtc*
(Clocks and resets, AXI4-Lite, Register map).

Its master on ``cfg_clk_out`` takes both resets low together for 12 cycles,
writes each of the 35 read-write registers (windows, ``r_ref``, ``k`` and the
lane enables) with a random value, and then makes 600 reads: half of them of
those registers, the rest of tables, lane status words and addresses outside
the map, each with random address bits 1:0. Every answer must carry the
register map's response, and an ``OKAY`` answer the written value under the
register's field, or zero for a table and for a lane status, since no stub is
sent. The data of a ``DECERR`` answer is not checked, as the interface does not
define it. ``cfg_rready`` and ``cfg_bready`` are high at 60% of the edges, so
answers wait from none to several edges. The two runs differ in what the read
address channel carries after each handshake:

==================  ==========================================================
run                 read address channel after a handshake
==================  ==========================================================
``idle_address``    ``cfg_arvalid`` low until the answer and for 0 to 3 edges
                    after it, with ``cfg_araddr`` taking the next value of a
                    16-bit LFSR at every edge of that time
``next_address``    the next read at once: ``cfg_arvalid`` high with the next
                    address while the read before it waits for its answer
==================  ==========================================================

The bench is an extra bench of ``signoff/dtc_top.toml``, so sign-off's
coverage and mutant checks of the top run it in Verilator beside the top
bench. Sign-off's bench check runs only the top bench, and no full sign-off
has run since the read bench was added, so whether sign-off's gate
simulation runs it has not been seen. ``make check-axi-read``
runs both runs on the RTL in the project's four-state simulator, and ``make
check-axi-read-fails`` runs them on the copy above
(``tests/cases/read_address_off_handshake.patch``) and passes only when each
run reports a wrong answer. CI runs both targets.

Results of run Z13, at commit ``5312d67``:

======================  ==================================  ==================================
run                     RTL                                 copy with the read address
                                                            taken off its handshake
======================  ==================================  ==================================
``idle_address``,       pass: 9,203 cycles, 600 reads       fails at cycle 529: a read of
Verilator               (148 ``DECERR``), 440 edges with    ``0x1063`` answered ``DECERR``
                        an answer held
``next_address``,       pass: 7,313 cycles, 600 reads       fails at cycle 529: a read of
Verilator               (148 ``DECERR``), 397 edges held    ``0x1063`` gave ``0x2FF``, not
                                                            ``0x46D3``
``idle_address``,       pass: 9,124 cycles, 600 reads       fails at cycle 534: a read of
four-state              (147 ``DECERR``)                    ``0x1102`` answered ``DECERR``
``next_address``,       pass: 7,364 cycles, 600 reads       fails at cycle 504: a read of
four-state              (147 ``DECERR``)                    ``0x10B8`` answered ``OKAY``
======================  ==================================  ==================================

Each failure is the run's first wrong answer; every run on the copy stops at
its twentieth.
The two simulators draw different random streams, hence the different
cycles. The Verilator runs on the RTL are those of sign-off's coverage and
mutant checks in a CI trial at that commit, the runs on the copy a build of
our own with the options of sign-off's bench build, and the four-state runs
those of the two make targets. With the read bench added, the coverage and
mutant checks of the top give the figures of run M8 (below): 579 of 580
lines and 285 of 286 branches covered, 28 of 30 and 19 of 20 mutants caught,
with the same survivors; the check's list of mutants names no run of the
read bench as the one that caught a mutant.

The write side has the same weakness, and no test was added for it. Copies
whose register file takes ``cfg_awaddr`` or ``cfg_wdata`` at every edge but
that of its handshake (``if (aw_handshake)`` or ``if (w_handshake)``
inverted) pass all twelve runs of the top bench and both runs of the read
bench, whose masters hold the write address and data until the next write
(run Z14).

Coverage and mutants
--------------------

Figures from the sign-off command's coverage and mutant checks in run M8
(release 1.7).

==========  ===========  ===========  ==================  ==================
level       lines        branches     mutants, all        mutants, control
==========  ===========  ===========  ==================  ==================
dtc_part    100%         100%         29 of 30 caught     20 of 20 caught
dtc_top     99.8%        99.7%        28 of 30 caught     19 of 20 caught
==========  ===========  ===========  ==================  ==================

The line and branch left uncovered at the top are in ``dtc_merge``: the
trailer takes its crossing number from partition 2 only when partitions 0 and
1 have no enabled lane and partition 2 has one, which no run sets up.

Mutants that survive, with the reason that no test at the ports catches them:

* ``dtc_table_lookup``, lane 1: the reset of ``entry_valid`` held off. The
  earlier stage and the head queue are reset in the first cycle of a reset, so
  the mutant clears itself in the second. Only a reset of one cycle shows it,
  and the shortest legal reset is 8 cycles.
* ``dtc_rotating_priority`` in a pull arbiter: the changed bit is never set,
  because the first choice always takes that request. A proof of the second
  choice against the original holds.
* The reserved status bit held at 0: it reads zero in this revision.
* One of the two pull-arbiter mutants that change which partition an output
  takes first: the turn of output 7 moves in every cycle, so after a cycle
  in which it pulls nothing it starts again at partition 1. The pull order
  bound still holds (an exhaustive run of the arbiter's turns gives at most
  3 cycles of wait for the design and this mutant alike), and the interface
  leaves the first partition after such a cycle open. The other mutant,
  whose turn of output 5 never moves, now fails the ``latency`` run's pull
  order case (waits of up to 146 cycles).

What is not verified by simulation
----------------------------------

* Metastability: both resets pass two plain flops on both edges, and the
  sign-off crossing check confirms that the raw resets reach only those
  chains. The simulations apply the resets at clock edges only.
* The protocol model (``make model``) leaves out the rate and the latency
  bound, which the top bench measures, and several sizes that *Plan of
  tocantins-dtc* lists.

Truncation revision
-------------------

The truncation revision (*Interface of tocantins-dtc*, Truncation revision)
keeps its RTL, model and bench changes as patches in ``eco/``. ``make
eco-src`` copies ``rtl/``, ``macros/``, ``model/`` and ``tb/`` to
``build/eco/src`` and applies them there, so the base sources and their runs
stay as they are. ``eco/refresh.sh`` rewrites the patches from an edited copy
(``make eco-edit`` makes one). The sign-off configurations
``signoff/dtc_part_eco.toml`` and ``signoff/dtc_top_eco.toml`` include the
base limits and read the patched copy through ``designs/dtc_part_eco.json``
and ``designs/dtc_top_eco.json``.

The patched model discards a lane's matched stubs while its count is 96 or
more and keeps the flag. The stream model drops every stub of a lane's
crossing after its 96th. Every base run also runs on the revision, with the
patched model. The new runs are:

==================  ==========================================================
run                 what it shows
==================  ==========================================================
``truncate``        partition: a crossing of 200 stubs on one lane (96 sent,
                    flag set, ``last_count`` 127), the next crossing whole with
                    the flag kept, crossings of 95, 96 and 97 matched stubs
                    (the last two closed by ``in_tlast`` on their last stub),
                    96 matched stubs followed by four unmatched ones (flag
                    clear), a core reset while a lane discards
``truncate_full``   partition: every lane truncates in one crossing while the
                    FIFOs fill, three times with pops from 0% to 30%; a lane's
                    96th stub waits with the count at 95 behind a full FIFO,
                    then the rest of its crossing is discarded
``truncate``        top: a crossing of 200 stubs on lane 9 with the flag read
                    over AXI4-Lite and kept, crossings of 95, 96 and 97 stubs
                    in partition 0, every lane of partition 1 and then all
                    sixteen lanes truncating in one crossing under output
                    pauses, a core reset while lane 12 discards
==================  ==========================================================

The partition bench counts the grants of each lane on ``trace_grant`` and
reads each lane's status at ``reg_rdata``, and checks both against the
interface's rule, not only against the model. It compares ``trace_grant``,
``in_tready``, the pushes and the popped words with the patched model in
every cycle, as in the base. The top bench compares every output crossing and
its trailer with the patched stream model and the lane status over
AXI4-Lite.

Results of ``make eco-function`` at commit ``e630ff2``:

==========  =======  ==========  ===========  ===============  ================
level       runs     lines       branches     mutants, all     mutants, control
==========  =======  ==========  ===========  ===============  ================
dtc_part    10 pass  100%        100%         29 of 30 caught  20 of 20 caught
dtc_top     11 pass  99.8%       99.6%        29 of 30 caught  18 of 20 caught
==========  =======  ==========  ===========  ===============  ================

The top's ``workload`` run gives 5.95 stubs per cycle and the ``latency``
run 17 cycles, as in the base. The uncovered line and the survivors are those
of the base (``dtc_table_lookup`` at the partition, the rotating priority and
two pull-arbiter mutants at the top), explained above. In a first draw the
top bench missed the truncation flag stuck at zero in lane 11, which no run
truncated, so the top's ``truncate`` run now truncates every lane.
``make eco-function`` took 9 to 16 minutes for both levels on a machine busy with other runs.
CI runs only the revision's benches (``make eco-bench``, 90 s).

Two probes show that the new runs test the change:

* With the model and bench patches applied to the base RTL, the partition's
  ``long``, ``truncate`` and ``truncate_full`` runs and the top's ``long``
  and ``truncate`` runs fail.
* ``make eco-grant-trace ECO_GRANT_NETLISTS=rtl`` runs the revision's
  partition bench on the patched RTL in the four-state simulator, and all ten
  runs pass. ``make eco-grant-trace-fails`` runs ``truncate`` on the base
  partition netlist, which fails with a ``trace_grant`` mismatch at the 97th
  stub of lane 0 (cycle 294).

Not yet run on the revision: gate-level simulation and the grant trace on its
netlist, equivalence and every layout check, which need the ECO's netlist and
layout. The stream model treats a stub past the limit whose mask depends on a
setting write in flight as matched, so it predicts the flag for it. No run
writes a setting during a truncating crossing.

Limit-80 revision
-----------------

The limit-80 revision (*Interface of tocantins-dtc*, Limit-80 revision) keeps
its patches in ``eco/limit80/``, over the truncation sources. ``make
limit80-src`` copies ``build/eco/src`` to ``build/limit80/src`` and applies
the RTL, model and bench patches there, and stops on any reject. ``make
limit80-edit`` and ``make limit80-refresh`` work as for the truncation
revision, with ``eco/refresh.sh`` diffing the edited copy against
``build/eco/src``. The sign-off configurations
``signoff/dtc_part_limit80.toml`` and ``signoff/dtc_top_limit80.toml`` read
the patched copy through ``designs/dtc_part_limit80.json`` and
``designs/dtc_top_limit80.json``.

The model's limit is its constant ``STUB_LIMIT``, which the model patch sets
to 80. The bench patch makes the truncation runs count from it, so that
their crossings sit at the limit of the revision being built, and adds the
cases below. The runs keep their names:

==================  ==========================================================
run                 what it shows
==================  ==========================================================
``truncate``        partition: a crossing of 200 stubs on one lane (80 sent,
                    flag set, ``last_count`` 127), the next crossing whole
                    with the flag kept, crossings of 79, 80 and 81 matched
                    stubs closed by a beat, by ``in_tlast`` and by
                    ``in_tlast``, then again closed by ``in_tlast``, by a beat
                    and by a beat, 80 matched stubs followed by four
                    unmatched ones (flag clear), a core reset while a lane
                    discards
``truncate_full``   partition: every lane truncates in one crossing while the
                    FIFOs fill, three times with pops from 0% to 30%; a
                    lane's 80th stub waits with the count at 79 behind a full
                    FIFO, then the rest of its crossing is discarded
``truncate``        top: a crossing of 200 stubs on lane 9 (``last_count``
                    127) with the flag read over AXI4-Lite and kept,
                    crossings of 79, 80 and 81 stubs closed by a beat in
                    partition 0 and by ``in_tlast`` in partition 3, every
                    lane of partition 1 and then all sixteen lanes truncating
                    in one crossing under output pauses, a core reset while
                    lane 12 discards, and each output held in turn while
                    three lanes of every partition fill their FIFO for it
                    and the fourth sends 80 stubs elsewhere and 30 more for
                    the held output
==================  ==========================================================

In the top's last case the 30 stubs past the limit must leave the lane's head
although their FIFO is full. The case fails when a lane past the limit has
not taken its last beat 400 cycles after its first, or when the other three
lanes of a partition have no beat left waiting, which would mean that their
FIFO never filled. Every other check is that of the truncation revision: the
partition bench compares ``trace_grant``, ``in_tready``, the pushes and the
popped words with the patched model in every cycle and checks each lane's
grants and status against the interface's rule, and the top bench compares
every output crossing with the stream model and the lane status over
AXI4-Lite.

Results of ``make limit80-function SIGNOFF_FLAGS="-j 4"`` at commit
``628f700``:

==========  =======  ==========  ===========  ===============  ================
level       runs     lines       branches     mutants, all     mutants, control
==========  =======  ==========  ===========  ===============  ================
dtc_part    10 pass  100%        100%         29 of 30 caught  20 of 20 caught
dtc_top     11 pass  99.8%       99.6%        29 of 30 caught  19 of 20 caught
==========  =======  ==========  ===========  ===============  ================

The top's ``workload`` run gives 5.95 stubs per cycle and the ``latency``
run 17 cycles, as in the base. The uncovered line is the base's, in
``dtc_merge``. The survivors are also the base's, explained above: the reset
of ``entry_valid`` in lane 1's ``dtc_table_lookup`` at the partition, and at
the top the rotating priority of a pull arbiter and the turn of output 7 that
moves in every cycle. The mutant of the changed limit line (``count[5] |
count[4]`` inverted) fails ``truncate``. The run took 16 minutes with four
cores on a busy machine.

In the first draw the top had a third survivor, bit 3 of the occupancy of
partition 2's FIFO for output 2 stuck at 0, so that this FIFO never raised its
full flag. No run filled that FIFO, and the full-FIFO case then held output 3
for partition 1 alone. It now holds every output in turn for every
partition, and the mutant fails ``truncate``.

Probes that the runs test the change:

* With the limit-80 model and bench patches applied to the truncation RTL,
  the partition's ``long``, ``truncate`` and ``truncate_full`` runs and the
  top's ``long`` and ``truncate`` runs fail.
* A scratch copy of the RTL whose lanes truncate only while no FIFO of the
  stub's mask is full fails the top's ``truncate`` run in the full-FIFO case,
  for every partition and output.
* ``make limit80-grant-trace LIMIT80_GRANT_NETLISTS=rtl`` passes all ten runs
  in the four-state simulator. So do the same runs on a netlist of the
  patched partition made with the project's synthesis script in the build
  folder. The committed rule for ``build/dtc_part_limit80/synth.v`` comes
  with the revision's layout.
* ``make limit80-grant-trace-fails`` runs ``truncate`` on the truncation RTL,
  which fails with a ``trace_grant`` mismatch at lane 0's first stub past 80
  (cycle 268).

CI runs the revision's benches (``make limit80-bench``), which took 97 s with
four cores from a clean ``build/limit80``. Not yet run on the revision:
gate-level simulation, equivalence, the frozen and goal checks and every
layout check, which need its routed partition, and the grant trace on that
partition's netlists.

Queue memory of the register-file derivative
--------------------------------------------

The register-file derivative (build setting ``QUEUE=rf64``) keeps the 128
words of each output queue in two ``fakeregfile_64x64`` banks, where the base
has one ``fakeregfile_128x64`` (*Plan of tocantins-dtc*, Register-file
derivative). Its
wrapper ``rtl/dtc_queue_ram_rf64.v`` has the module name and ports of the
base wrapper ``rtl/dtc_queue_ram.v``, and both must behave as the same
memory.

=================  =====  =====  ============================================
port               dir    width  meaning
=================  =====  =====  ============================================
``clk``            in     1      both ports act at its rising edge
``read_enable``    in     1      read at this edge
``read_address``   in     7      word 0 to 127
``read_data``      out    64     registered read data
``write_enable``   in     1      write at this edge
``write_address``  in     7      word 0 to 127
``write_data``     in     64     word to write
=================  =====  =====  ============================================

A write at a rising edge stores ``write_data`` in word ``write_address``. A
read at a rising edge loads ``read_data`` with the word that
``read_address`` held before that edge, so a write of the same word at the
same edge is seen only by the next read. While ``read_enable`` is low,
``read_data`` holds. There is no reset, and the words and ``read_data`` are
unknown until written and read. The merge addresses the memory as
``{partition, slot}``, 32 words to each partition, with a write and a read
pointer of 6 bits for each partition (a wrap bit over the slot). The core
reset clears the pointers and leaves the words as they are.

Bench
~~~~~

``tb/dtc_queue_ram_tb.sv`` was written from these rules before either
wrapper was read. It keeps a reference model of the 128 words with a written
flag for each, and the merge's pointers with the list of words that each
partition holds. The ports are sampled at the rising edge and ``read_data`` is checked
three quarters of a period later. The inputs for the next edge have changed
by then, so read data that follows a live address is caught. After a read of
a written word, ``read_data`` must equal the model's word in every bit and
hold no X, and a pop must also return the partition's oldest word. While
``read_enable`` is low, ``read_data`` must keep its value. An idle port gets
random addresses and data. Every word is a bijective mix of a serial number,
so no two words of a run are equal and every bit toggles.

==========================  ==================================================
case                        what it does
==========================  ==================================================
unwritten                   reads of words never written, for which only
                            holding is checked
bank boundary               words 63 and 64 written, read, and read while the
                            other is written, back to back in both orders
wrap                        words 127 and 0 written and read back to back in
                            both orders
different banks in one      a read of one bank with a write of the other, at
cycle                       the same offset (words ``a`` and ``a + 64``) and
                            at random ones, each written word read next
same bank in one cycle      a read and a write of one word (the read gets the
                            old word, the next read the new one), and of two
                            words of one bank, at words 0, 63, 64, 127 and at
                            random ones
read_data holds             after a read, cycles with ``read_enable`` low in
                            which the read address runs over both banks and
                            the word and its twin in the other bank are
                            written, then both are read
segment full and empty      each partition filled to 32 words from slot 0 and
                            from slot 20 (its slots wrap from 31 to 0), a pop
                            and a push that meet at one word while full, then
                            drained
all words full and empty    all four partitions filled to 128 words and
                            drained, then held at 31 or 32 words each with a
                            push and a pop of two partitions in every cycle
reset in mid-traffic        words in all four partitions (both banks), the
                            pointers reset, each new word popped in the cycle
                            after its push, then 2,000 cycles of traffic with
                            a reset every 200 cycles and at least four words
                            in every partition at each reset
random                      20,000 cycles with reads and writes at 60% each,
                            addresses drawn towards the bank edges, the other
                            port's address and its twin in the other bank
random queue traffic        8,000 cycles of pushes and pops as the merge
                            makes them
==========================  ==================================================

A failure stops the run with ``$fatal`` and a line that begins ``QUEUE RAM
FAIL``. The run also fails when one of its situations never occurred: reads
of words 63 then 64, 64 then 63 and 127 then 0, writes of the same pairs, a
read and a write of one word, of one bank and of both banks in one cycle, a
cycle in which ``read_data`` holds, and one in which it holds across a write
of the word last read. ``QUEUE RAM PASS`` is printed after the last check.

``make check-queue-ram`` runs the bench in the project's four-state simulator
on each wrapper with its own macro model, the wrapper file taken from
``scripts/rtl_files.tcl`` as the flow takes it. Both pass: 32,909 cycles,
18,341 reads of written words checked, of which 1,146 cycles read and wrote
one word, 4,044 one bank and 5,087 both banks, and 14,552 cycles held
``read_data``. The target took 0.8 s. Seeds 1 to 12 (``+seed=N``) also pass
on both wrappers, and so does the bench in Verilator 5.046, which is not part
of the target.

Mutants
~~~~~~~

``make check-queue-ram-mutants`` runs ``scripts/queue_ram_mutants.py`` over
the substitutions in ``scripts/queue_ram_mutants.txt``, each with its reason.
It runs the unmutated ``rtl/dtc_queue_ram_rf64.v`` first and stops unless it
passes. Each mutated copy is written under ``build/checks/queue_ram/mutants``
and must end with a nonzero exit and the bench's failure line. A mutant that
passes, a copy that does not compile, a time-out or a log without either line
fails the run, as does a substitution whose text is not found exactly once in
the wrapper. Mutants of kind ``equivalent`` must pass.

Results at commit ``46f89be`` (3.0 s for all 30 runs):

=================================  ===========================================  =======
mutant                             change                                       outcome
=================================  ===========================================  =======
``select_inverted``                select takes the other bank                  killed
``select_unregistered``            select from the live read address            killed
``select_without_read_enable``     select register loaded at every edge         killed
``select_on_write_enable``         select register loaded by the write enable   killed
``select_wrong_bit``               select register from address bit 5           killed
``select_from_write_address``      select register from the write bank          killed
``read_bank_wrong_bit``            read bank decoded from address bit 5         killed
``write_bank_wrong_bit``           write bank decoded from address bit 5        killed
``read_banks_swapped``             read port and select on the other bank       killed
``write_banks_swapped``            write port on the other bank                 killed
``write_bank_from_read_address``   write bank from the read address             killed
``bank0_read_always_on``           bank 0 read enable tied high                 killed
``bank1_read_always_on``           bank 1 read enable tied high                 killed
``bank0_write_both_banks``         bank 0 written at writes of either bank      killed
``bank1_write_both_banks``         bank 1 written at writes of either bank      killed
``bank0_write_enable_stuck``       bank 0 written without ``write_enable``      killed
``bank0_read_bit5_dropped``        bank 0 read address bit 5 at 0               killed
``bank1_read_bit0_dropped``        bank 1 read address bit 0 at 0               killed
``bank1_write_bits_swapped``       bank 1 write address bits 5 and 4 swapped    killed
``bank0_write_from_read_address``  bank 0 writes at the read address            killed
``read_data_bank0_only``           read data from bank 0 alone                  killed
``read_data_bank1_only``           read data from bank 1 alone                  killed
``bank0_wmask_bit63``              bank 0 write mask bit 63 at 0                killed
``bank1_wmask_bit0``               bank 1 write mask bit 0 at 0                 killed
``bank1_data_bits_swapped``        bank 1 stores the word's halves swapped      killed
``bank1_read_falling_edge``        bank 1 read port on the falling edge         killed
``bank0_read_ignores_bank``        bank 0 read enable without the bank          passes
``bank1_read_ignores_bank``        bank 1 read enable without the bank          passes
``banks_swapped``                  both ports and the select on the other bank  passes
=================================  ===========================================  =======

All 26 mutants of kind ``killed`` fail the bench. Of these, 17 first fail
within 40 cycles on an unknown word read from the wrong place. To see
that the kills do not rest on X alone, we also ran the target twice with the
simulator's random two-state start, at seeds 3 and 11. The unmutated file
passes both times, and every mutant fails on a wrong value or on
``read_data`` moving while it must hold.

The last three mutants are equivalent at the ports, and the run requires them
to pass:

* A bank whose read port ignores the bank also reads at every read of the
  other bank. Each such edge loads the select register with the other bank,
  and the register keeps it until the next read, so the extra output is
  never selected. The next read of the bank itself loads the same word in
  both designs, since the writes are unchanged. The only difference is the
  power of the extra reads.
* Swapping the bank of both ports and of the select renames the banks. Every
  word lies at the same offset of the other bank, and the select takes that
  bank.

A miter of the wrapper and each of the three, with the macro models
flattened in, was proved equal from an all-zero start with Yosys and ABC's
``dprove``, in about half a minute each. The same miter gives a
counterexample in two cycles for ``select_inverted``,
``bank0_read_always_on`` and ``bank0_wmask_bit63``. This proof of the
equivalent mutants was a one-off and is not part of the make targets.

What the queue memory runs leave open:

* The wrappers are simulated with the behavioural macro models at zero
  delay, never with the kit's views or a netlist of the derivative's top.
* The merge and the top with the derivative's wrapper are tested by the
  locked top testbench, not by this bench: its whole suite runs on the
  derivative's RTL in CI (``bench_rf64``, sign-off's bench check of
  ``dtc_top_rf64``) and on the routed netlists in sign-off's gate-level
  check of ``dtc_top_rf64`` and ``dtc_top_rf64_eco``.
* A read of a word never written is left unchecked, and the bench cannot see
  the power of extra bank reads.

Queue memory equivalence
------------------------

The register-file derivative builds each output queue (``dtc_queue_ram``, 128
words of 64 bits) from two ``fakeregfile_64x64`` register files instead of one
``fakeregfile_128x64``, with ``rtl/dtc_queue_ram_rf64.v`` in place of
``rtl/dtc_queue_ram.v``. Address bit 6 picks the bank. The bank of each read
is registered on ``read_enable`` and selects ``read_data`` until the next read.
We prove that the two-bank wrapper can stand for the one-macro wrapper at
``read_data``.

Both wrappers are read with the register file models in ``macros/`` as they
are. The kit's Verilog models in ``$FLOW_HOME/platforms/asap7/verilog`` are not
used. They have a single address, clock and chip enable, where the kit's
library and abstract views have separate read and write ports, and they are
not the models that the project's benches and checks read.

=====================  ================================================  =========
wrapper                state                                             flop bits
=====================  ================================================  =========
one macro              128 words, the macro's read register              8,256
two banks              2 x 64 words, two read registers, the registered  8,321
                       bank
=====================  ================================================  =========

What is proved
~~~~~~~~~~~~~~

For every start state of the two-bank wrapper there is a start state of the
one-macro wrapper such that, for every sequence of inputs, the two
``read_data`` outputs are equal in every cycle from the first. The inputs
(``read_enable``, ``read_address``, ``write_enable``, ``write_address``,
``write_data`` and ``clk``) are unconstrained throughout, so the claim covers
every sequence of reads and writes, including a read and a write of one word in the
same cycle and cycles without a read. It is a claim about every cycle, not a
bounded depth.

Neither the memories nor the read registers have a reset, so the proof assumes
no fixed start state. The start state of the two-bank wrapper is arbitrary: any
contents of both banks, of both read registers and of the registered bank. The
start state of the one-macro wrapper is chosen to suit it, and nothing else is
assumed. One state that serves has word ``a`` of the macro equal to word
``a[5:0]`` of bank ``a[6]`` and the macro's read register equal to the read
register of the bank that the registered bank names. Every read and write keeps
this correspondence.

Every behaviour of the two-bank wrapper at ``read_data`` is therefore one that
the one-macro wrapper can show. A read of a word written in an earlier cycle
returns in both the last data written to it before the read, whatever their
power-up, and ``read_data`` before such a read shows only what the one-macro
wrapper could have powered up with. The merge is to read only words that it
has written (*Plan of tocantins-dtc*, Memories), a rule that this proof does
not check.

The converse, that every start state of the one-macro wrapper has a matching
start state of the two-bank wrapper, is not proved. The equivalence checker
found no relation between the registers in that direction. The derivative
only replaces the base queue and does not need it.

Engine
~~~~~~

The proof runs in the project's equivalence checker, in the mode that takes
every power-up of the netlist and lets the reference power up as suits it
(``tools/README.rst`` names the tool and holds the job). The one-macro wrapper
is the reference, read by the synthesis tool's word-level reference writer with
its model flattened into it. The two-bank wrapper is elaborated by Yosys
(``scripts/queue_ram_equiv.ys``) into gate cells with the models' memories as
flops. The address and data of a write port are unknown while its write enable
is low, and the checker refuses unknown values in a netlist, so the elaboration
drops the selects that carry them. The checker's result is a certificate, which
a separate proof checker accepts, of the claim above for all cycles. The claim
also rests on the reference writer and Yosys reading the Verilog alike. Both
wrapper files are taken from ``scripts/rtl_files.tcl`` for the base and rf64
queue settings, so the check follows any change to them.

``make check-queue-ram-equiv`` passes only when the proof exits 0 and prints
exactly one result line, ``EQUIVALENCE PROVED`` with 64 outputs compared. A
pass verdict that does not read word for word as expected, no answer, the
120 s budget running out, a time-out, a refused input or a missing tool all end
as ``EQUIVALENCE UNDECIDED`` and fail the check.

The -fails twin
~~~~~~~~~~~~~~~

``make check-queue-ram-equiv-fails`` applies
``tests/cases/swap_queue_banks.sed`` to a copy of the two-bank wrapper in
``build/queue_ram_equiv``, so that the copy returns bank 0's data where it
should return bank 1's and the reverse. It passes only when the proof of the
copy ends in a counterexample, ``EQUIVALENCE REFUTED`` at a bit of
``read_data``. Any other end fails it, a proof that passes included. The
counterexample differs at ``read_data[0]`` in frame 4 of the trace, after two
rising edges of ``clk``, and its waves are written to
``build/queue_ram_equiv/swapped/trace.vcd``.

Results
~~~~~~~

Each target ran four times with four threads, three times in a work tree and
once in a fresh clone. The Yosys elaboration takes about 3 s of each run.

=================================  ==============================================  ======
target                             result line                                     time
=================================  ==============================================  ======
``check-queue-ram-equiv``          ``EQUIVALENCE PROVED: 64 outputs compared from  7-8 s
                                   every power-up of the netlist, 8256 registers
                                   in the RTL and 8321 in the netlist``
``check-queue-ram-equiv-fails``    ``EQUIVALENCE REFUTED: read_data[0] differs in  8-10 s
                                   frame 4, waves in .../swapped/trace.vcd``
=================================  ==============================================  ======

Both targets run in CI (``queue_ram_equiv`` and ``queue_ram_equiv_fails``),
beside the bench and its mutants (``queue_ram`` and ``queue_ram_mutants``).
