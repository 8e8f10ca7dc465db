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
``check-flat-timing``      setup and hold slack of the top with the partitions linked
                           in is not negative in either mode at either corner
``check-figures``          utilization, channels and SLVT share are within their limits
``check-clock-tree``       insertion delay and skew of each clock are within their limits
``check-grant-trace``      the partition testbench passes on the synthesized netlist and
                           on the stage's netlist
``check-scan-paths``       every path through a partition's ``scan_out`` ends on a scan
                           input, and every scan enable follows ``scan_en``
``check-lane-ports``       every lane port of the top meets only its partition's lane
                           pin, and the partition buffers that pin
=========================  ===========================================================

Each target has a ``-fails`` twin, also in ``OWN_CHECKS``, that runs the check on a bad
input kept in ``tests/cases`` and passes only when the check fails.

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

Lane ports
----------

The top's 1,072 lane ports (``in_tdata``, ``in_tvalid``, ``in_tlast`` and
``in_tready``) are wired straight to the same pins of their partitions, which stand
2 um inside the die's west edge, because buffers in the channels overflowed the west
edge at global route. Each partition buffers those pins itself. The top's sign-off
reads a partition as one Liberty cell and counts its pin as logic, so the check traces
both layouts: at the top, each lane port must meet exactly one pin, the lane pin of its
own partition, no more than 5 um away; in the partition, each lane input that is read
must meet one buffer alone, and ``in_tready`` must be driven by a buffer that drives
nothing else. Lane inputs that no logic reads (bits 29 to 0 of each beat) are counted
and pass.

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
to the ``scan_en`` port through buffers only, no inverter. Functional mode's case analysis
holds ``scan_en`` at 0, so every scan flop takes D and these paths end on inputs that are
not selected. Cells are sorted by their Liberty: buffers and inverters by function, scan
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

One timer session for each mode (``func``, ``shift``) and corner (SS, FF) reads the
top's netlist, the partition's netlist for all four instances, the top's parasitics and
the partition's with ``read_spef -path``, and the top's committed SDC. Clocks are
propagated once the levels have a clock tree. The placed levels have none, so there the
run is a dry run with ideal clocks and estimated parasitics.

A clock gate whose test enable is held high has its falling arc conditioned on that
state in the kit's Liberty, and the timer then passes no rising edge through it. The
session reads copies of the sequential views without that condition, so that the gated
registers are timed in shift mode. Nets that cross a partition boundary carry the
parasitics of one level only. The annotation summary is printed with the slack.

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
=========================  ============================  ================================

Utilization counts standard cells, taps and macros over the core area, and leaves
fillers and decaps out. The target is the floorplan's, so the check judges it on the
placed partition with its scan flops, before the clock tree and the hold repair add
their buffers, and only prints the figure of a later layout (58.1% on the first
routed partition). The band of 4 points is the one that the floorplan check uses.
The SLVT share counts logic cells only, without taps, fillers and macros.

Clock figures are taken at the slow corner in functional mode, with derates set to one,
over the rising-edge register and macro clock pins of each clock. At the top the
partitions' clock pins are left out, because each partition's own tree follows them.

* Skew. The SDC carries no skew in its uncertainty, so the tree's skew comes straight
  out of the 1,176 ps cycle. We allow 5 % of it, 60 ps.
* Insertion delay. The 5 % late and early derates act on every part of the tree that
  launch and capture do not share. With both branches at 350 ps that costs
  0.05 x 2 x 350 = 35 ps, as much as the setup uncertainty, which we take as the most
  that the tree may add.
