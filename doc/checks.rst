Project checks
==============

Both levels of tocantins-dtc are signed off by the machine's ``signoff`` command. A few
things that the statement of work (Requirements, Targets) asks for lie outside it: the
scan chains are not traced, nothing is timed across the partition boundary, and some
floorplan and clock figures are not measured. We cover these with short checks of our
own, listed in the make variable ``OWN_CHECKS``. A check that cannot run, or whose result
cannot be read, fails.

Running them
------------

Every check runs on both levels of one stage. With ``CHECK_STAGE=place`` (the default)
the netlists are written from the placed databases and their parasitics are estimated
from the cell locations. With ``CHECK_STAGE=final`` the checks read what sign-off
exported and extracted for each level (``layout/final.v``, ``layout/final.def`` and
``parasitics/SS.spef`` and ``FF.spef`` under ``build/signoff/<level>``), so a sign-off run
of both levels comes first. Any input can be given by hand, for example
``make check-scan-flush CHECK_LEVELS=dtc_top dtc_top_NETLIST=x.v``.

=========================  ===========================================================
target                     passes when
=========================  ===========================================================
``check-scan-flush``       a random pattern leaves every chain at ``scan_out`` exactly
                           one chain length after it entered, inverted for an odd
                           length
``check-reset-known``      no control output is unknown after reset, in a four-state
                           run of the RTL and of the netlists of the top
``check-flat-timing``      with the partitions linked into the top, every boundary net
                           carries both levels' parasitics, every driver with a load is
                           annotated, and setup and hold slack is not negative in
                           either mode at SS and FF
``check-figures``          utilization, channels and SLVT share are within their limits
``check-clock-tree``       insertion delay and register skew of each clock are within
                           their limits, and each register file's clock pins stand at
                           their planned offsets
``check-hold-cells``       each routed level holds at most half of release 1.1's
                           hold-repair cells, and its standard-cell power on the
                           workload is below release 1.1's
``check-grant-trace``      the partition testbench passes on the synthesized netlist and
                           on the stage's netlist
``check-scan-paths``       every path through a partition's ``scan_out`` ends on a scan
                           input, and every scan enable follows ``scan_en``
=========================  ===========================================================

Each target has a ``-fails`` twin, also in ``OWN_CHECKS``, that runs the check on a bad
input kept in ``tests/cases`` and passes only when the check fails.

``check-axi-read`` runs the top's AXI4-Lite read bench on the RTL, and its twin
``check-axi-read-fails`` runs it on a copy of the RTL with a bad read address register
(``doc/verification.rst``, AXI4-Lite reads). They need no layout and are not in
``OWN_CHECKS``; CI runs both.

The truncation revision adds ``eco-grant-trace`` (``eco/eco.mk``), which runs the
revision's partition testbench on the patched partition's netlist. Its twin
``eco-grant-trace-fails`` runs the ``truncate`` run on the base netlist, which has no
truncation, and passes only on a ``trace_grant`` mismatch. Neither is in ``OWN_CHECKS``
yet.

The truncation revision is also checked by the layout targets above on its own
sign-off outputs (``make eco-own-checks``), and by a few checks of its own, described
in ``doc/eco.rst``. The limit-80 revision has the same set: ``limit80-grant-trace``
with its twin on the truncation RTL (``eco/limit80.mk``), ``make limit80-own-checks``
on its sign-off outputs, and the checks of ``doc/limit80.rst``. ``make signoff``
runs the grant traces of both revisions on their routed netlists.

With ``GRADE=g1000`` every check runs on the 1,000 MHz grade's levels in
``build/g1000``, with the grade's constraints. ``check-hold-cells`` then holds each
level to the same cell count as the 850 MHz grade and reports its power without a
limit, since the grade has no earlier release to compare with. ``make vt-shares``
prints the SLVT and LVT shares of both levels after placement, the clock tree, global
route and routing, from the same script as ``check-figures``.

With ``QUEUE=rf64`` every check runs on the register-file derivative's top in
``build/rf64`` with the strip's partition. The derivative's queue memory has checks of
its own (``scripts/queue_ram.mk``, ``scripts/queue_ram_equiv.mk``): the wrapper's
testbench on both wrappers (``check-queue-ram``), its mutants
(``check-queue-ram-mutants``), and the proof that the two-bank wrapper stands for the
one-macro wrapper (``check-queue-ram-equiv``) with its twin, which swaps the read data
select (*Verification of tocantins-dtc*, Queue memory equivalence).

The hand-off views have a check of their own, ``check-handoff``, with its twin
``check-handoff-fails``. It runs at the end of ``make handoff`` and not under
``own-checks``, because it needs the built views of a revision. What it covers is
described in *Integration notes of tocantins-dtc*, Checks on the views.

Scan shift
----------

The chain lengths come from the stitch's chain lists (``scan_chains.txt`` of each
level). A partition chain is its own flops. A top chain is the top's segment, then the
chain of the same number in each of the four partitions, then the tail flop beside its
``scan_out`` pin. The lockup latches are open while ``clk`` is low, so they add no stage.
The testbench holds ``test_mode`` and ``scan_en`` high, runs ``clk`` at 100 MHz and
drives each chain with its own random pattern, so that a chain that picked up another's
tail fails too. It reads ``scan_out`` just before each rising edge and compares 64 bits
of every chain.

Scan paths
----------

In functional mode the top's SDC (``constraints/dtc_top.sdc``, section SCAN PATHS) sets
``set_false_path -through [get_pins {u_part*/scan_out[*]}]``. The check proves it on the
layout of each level. At the top, every load that a partition's ``scan_out[k]`` reaches
through buffers and inverters must be the SI pin of a top scan flop or ``scan_in[k]`` of a
partition. In the partition, every load that ``scan_in[k]`` reaches the same way must be
an SI pin, the level's ``scan_out[k]``, or the D pin of a lockup latch whose output ends on
those alone. A D, SE or clock pin, a logic gate or any other port fails. At both levels
the SE pin of every scan flop, and at the top each partition's ``scan_en``, must lead back
to the ``scan_en`` port through buffers and an even number of inverters. The setup repair
of the 1,000 MHz grade pairs inverters on the partition's enable tree, and an odd count
would select SI with ``scan_en`` low. Functional mode's case analysis holds ``scan_en``
at 0, so every scan flop takes D and these paths end on inputs that are not selected. Cells are sorted by their Liberty: buffers and inverters by function, scan
flops by their setup checks on SI and SE, and latches by their D to Q arc.

Known control outputs
---------------------

The ``cfg_clk`` phase is loaded only when a reset asserts, so the run begins with both
resets released for four ``clk`` cycles. Both resets are then held low for 16 cycles and
released. From the ninth cycle of the pulse on, a quarter period after every rising edge
of ``clk``, these outputs must be known: ``in_tready``, ``out_tvalid``, ``out_tlast``,
``cfg_awready``, ``cfg_wready``, ``cfg_bvalid``, ``cfg_arready``, ``cfg_rvalid`` and
``cfg_clk_out``. The run writes and reads the lane enable register meanwhile. It then
enters shift mode, shifts zeros for 3,000 cycles (longer than any top chain) and requires
``scan_out`` to be known for 16 more cycles. The design's own assertions are switched on
from the ninth cycle of the pulse, because before the first reset they see unknown
values by design.

Flat timing
-----------

The top is timed with the partition's netlist linked into all four instances, in
one timer session for each mode (``func`` and ``shift``, the SDC's ``MODE``) and
corner (SS and FF). Each session reads the kit's Liberty of its corner, both
netlists, the top's SPEF, the partition's SPEF once under each instance path
(``read_spef -path u_part0`` and so on) and the top's committed SDC, so the
uncertainty (35 ps setup, 8 ps hold) and the derates are those of sign-off. Clocks
are propagated through both levels' trees.

A clock gate whose test enable is held high has its falling arc conditioned on that
state in the kit's Liberty, and the timer then passes no rising edge through it. The
session reads copies of the sequential views without that condition, so that the
gated registers are timed in shift mode.

Boundary nets
~~~~~~~~~~~~~

A net that crosses a partition pin is extracted in two parts. The top's SPEF holds
the part outside, ending at the pin as a node of the instance
(``*I u_part0:in_tdata[40]``), and the partition's SPEF holds the part inside,
starting at the port (``*P in_tdata[40]``). Read under the instance path, both
nodes name the same pin, and the timer joins the two networks there. In a
session of its own on the layouts of runs P4 and T3, the net of
``u_part0/cfg_rst_n`` got 26.79 fF of wire from the top and 0.20 fF from the
partition, and the rising slew at the partition's input buffer grew from
101.1 ps with the top's part alone to 104.6 ps with both.

The check weighs each level's part itself. It reads the top's SPEF and then each
partition's, and takes the wire capacitance that every read adds to the flat net
at each partition pin. A pin whose net reaches cells outside the partition (or a
top port) must get a part from the top, and a pin whose net reaches cells inside
must get one from the partition. The pins of run F1 sort as follows.

=====================================  ======  ====================================
partition pins (four instances)        count   parts required
=====================================  ======  ====================================
reach cells on both levels             2,072   top and partition
reach the top only                     484     top (lane bits 29 to 0, which no
                                               logic reads, and ``reg_addr[7]``,
                                               which the partition does not read)
reach the partition only               96      partition (``trace_grant`` and 20
                                               ``xfer_data`` bits, which the top
                                               does not use)
=====================================  ======  ====================================

Any message of the SPEF reader also fails the run, since it names a net or pin
that the netlist lacks (a net that the SPEF names differently, for example), and
that net's wires are then dropped.

Annotation
~~~~~~~~~~

The timer's annotation report lists the drivers without parasitics and those
that reach only some of their loads through them. Every line of it must be read.
A driver without a load has no wire, so extraction writes no net for it and the
report lists it as unannotated. The check passes such a driver only when its
flat net has no load. In run F1 there are 247 of them: the unused carry and sum
outputs of 63 adder cells, 176 SRAM read data bits that no logic reads, and 8
AXI4-Lite inputs that no logic reads (``cfg_araddr[1:0]``, ``cfg_awaddr[1:0]``
and ``cfg_wstrb``). Any other unannotated driver, and any partially annotated
one, fails.

The report is not enough on its own. With the partition's SPEF stripped of its
542 port nets it still counts no partially annotated driver, and with the net on
``u_part0/clk`` renamed in the top's netlist it counts no unannotated one. The
weighing above catches both (see the ``-fails`` twin below).

Slack
~~~~~

The setup figure is the worst slack over every late check of the timer (setup,
recovery and clock gating among them), the hold figure over every early one. The
limit is 0 ps for both. Each figure is printed as a ``FIGURE`` line, for example
``FIGURE flat func_SS_setup_slack 58.6 ps (limit at least 0 ps)``, and the worst
path of each goes to ``build/checks/flat_timing_final/MODE_CORNER_CHECK.txt``.
Run F1 (commit ``760f598``, on the layouts of runs P4 and T3) gave:

=====  ======  ==========  =========  ============================================
mode   corner  setup (ps)  hold (ps)  worst paths
=====  ======  ==========  =========  ============================================
func   SS      +58.6       +36.0      setup inside ``u_part0``, the window test's
                                      region compare, as in the partition's run P4
func   FF      +378.8      +9.9       setup from a lockup latch of the top to
                                      a scan input in ``u_part0``, hold inside
                                      ``u_part3``
                                      (``point_token`` to ``product_radius[7]``)
shift  SS      +441.8      +36.0      setup on ``rst_n`` to its synchronizer
shift  FF      +470.5      +9.9       as above
=====  ======  ==========  =========  ============================================

The partition alone had +58.6 ps setup and +10.0 ps hold (P4), the top on the
partition's views +105.3 ps and +10.7 ps (T3).

Placed levels
~~~~~~~~~~~~~

With ``CHECK_STAGE=place`` the clocks are ideal and the parasitics are estimated
from the cell locations. The estimate leaves out the nets of many drivers, tie
cells among them, and some boundary nets, so the run is a dry run. It prints
every figure and count with ``(dry run, not judged)`` and fails only when a
session cannot finish or a report line cannot be read. CI does not run it.

The ``-fails`` twin
~~~~~~~~~~~~~~~~~~~

The twin runs the check four times in ``func`` at SS, judged as on the routed
levels, and passes only when each run fails for its own reason.

==========================================  ==================================
bad input                                   expected failure
==========================================  ==================================
partition SPEF missing                      the input is missing
clock period cut to 600 ps                  negative setup slack (-517.4 ps)
partition SPEF without its port nets        2,168 pins without a partition
                                            part
net on ``u_part0/clk`` renamed in the top   a message of the SPEF reader
==========================================  ==================================

Left out
~~~~~~~~

* The typical corner, pulse width and minimum period are not checked.
* Slew, capacitance and fanout of the joined boundary nets are not judged. Each
  level's sign-off judges only its own side of them.
* Crosstalk is not analysed, and coupling capacitance is read as grounded. The
  top's M7 wires that cross a partition and the partition's wires below are
  extracted apart, so the coupling between them is in neither SPEF.
* Each level's part of every boundary net is weighed, but that the timer joins
  the parts into one network for delay calculation was seen on the one net
  above only.

Floorplan and scan targets
--------------------------

``make check-floorplan`` and ``make check-floorplan-top`` (``scripts/check_floorplan.tcl``)
read each placed level and hold it to the floorplan of the plan: routing and supply
layers, pin sides, register files facing across their channels, the FIFOs' rows, the
partitions' strip and channels, the port buffer column, the keep-outs, the
partition's utilization and the eight scan chains. With ``OUTLINE=short`` the FIFOs
stand in one row of eight, the tables may stand up to 25 um inside the west edge, and
the top's die must lie between 1.9:1 and 2.1:1. ``check-floorplan-fails`` turns one FIFO
and moves one lane pin, and ``check-floorplan-top-fails`` stretches the short top's die
by 10%; both must fail, the second on the ratio. With ``QUEUE=rf64`` the top's queue
banks must face each other across their channels like the base queues, and the die
must lie between 3.3:1 and 3.8:1; ``make QUEUE=rf64 check-floorplan-top-fails``
stretches that die by 10% and must fail on the ratio.

Limits
------

=========================  ============================  ================================
figure                     limit                         from
=========================  ============================  ================================
partition utilization      52 % within 4 points          statement of work, Targets
channel between            at most 12 um                 statement of work, Targets
partitions
SLVT cells per level       at most 35 % of the cells     statement of work, Targets
clock skew                 at most 60 ps                 derived below
insertion delay            at most 350 ps                derived below
hold-repair cells          1,536 part, 1,978 top         half of release 1.1's (run N1)
standard-cell power        below 4.554 mW part,          release 1.1's (run N1)
                           6.640 mW top
=========================  ============================  ================================

Utilization counts standard cells, taps and macros over the core area, and leaves
fillers and decaps out. The target is the floorplan's, so the check judges it on the
placed partition with its scan flops, before the clock tree and the hold repair add
their buffers, and only prints the figure of a later layout (58.1% on the first
routed partition). The band of 4 points is the one that the floorplan check uses.
The SLVT share counts logic cells only, without taps, fillers and macros.

Clock figures are taken at the slow corner in functional mode, with derates set to one,
over the rising-edge register and macro clock pins of each clock, from the routed
netlist and its extracted SPEF. The register files' clock pins stand ahead of the
registers by design (*Plan of tocantins-dtc*, Hold repair), so they count in the
insertion delay but not in the skew. Each of them is printed as its own figure, its
lead over the median of its level's registers, which must lie between 25 ps short of
the plan in ``flow/clock_offsets.tcl`` and 10 ps beyond it. The top is timed flat: the partition's netlist stands in
every partition instance with its SPEF read under the instance's path, so the figures
run from the top's clock pin to every register of the chip, the partitions' included.
The check also prints each partition's clock pin arrival and the range of its registers
beside the top's own, which shows how the trunk matches the levels. Its ``-fails`` twin
gives the partition's clock nets twenty times their capacitance, read alone and in the
flat top, and reads the routed partition against a plan with no offsets.

``check-hold-cells`` (``scripts/hold_cells.py``) counts the cells named ``hold<N>``,
which every hold repair of the flow inserts, by the stage whose DEF first holds them,
and follows each cell's output through other hold cells and logic gates to the
endpoints it serves. Its power column is sign-off's per-instance power table of the
same layout, read as it stands, and a table that does not match the layout cell for
cell stops it. Its twin reads the partition with the top's power table, and with a
limit of 100 cells.

* Skew. The SDC carries no skew in its uncertainty, so the tree's skew comes straight
  out of the 1,176 ps cycle. We allow 5 % of it, 60 ps.
* Insertion delay. The 5 % late and early derates act on every part of the tree that
  launch and capture do not share. With both branches at 350 ps that costs
  0.05 x 2 x 350 = 35 ps, as much as the setup uncertainty, which we take as the most
  that the tree may add.
