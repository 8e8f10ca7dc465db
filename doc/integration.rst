Integration notes of tocantins-dtc
==================================

tocantins-dtc is one hard block, ``dtc_top``, with four placed copies of the
input partition ``dtc_part`` inside it. It runs on one clock (``clk``) of
850 MHz, or of 1,000 MHz in its faster grade, forwards a divided copy of it
to the AXI4-Lite master (``cfg_clk_out``) and is built in ASAP7. The ports, registers and the
partition boundary are specified in *Interface of tocantins-dtc*, and the
floorplan and clocking in *Plan of tocantins-dtc*. These notes give what chip
integration needs beyond them, and where each figure comes from.

Three revisions are delivered with the same pins and the same footprint. The
base revision routes every stub. The truncation revision adds one functional
ECO inside the routed partition, and the limit-80 revision changes that
partition's metal and vias alone.

The delivered views are those of release 1.7, whose flow, constraints and RTL
are those of ``1ee860e``. Run M8, ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout of ``4136443``, signed off all three revisions of the
850 MHz grade on the strip of 3.5:1 at both levels, and the base and
truncation revisions of the 1,000 MHz grade and of the register-file
derivative. The short outline's base and truncation revision were signed
off at both levels by run M9, ``make OUTLINE=short signoff-grade
SIGNOFF_FLAGS=--record`` from a clean checkout of ``32b3f17``, and run M10,
``make OUTLINE=short signoff-eco SIGNOFF_FLAGS=--record`` in that checkout
updated to ``1ee860e``; ``1ee860e`` differs from ``4136443`` only in the
short outline's clock trim and in the make of its truncation revision. Run
H9 built the hand-off views from the layouts and sign-off runs of M8, M9
and M10.

Hand-off views
--------------

The views are built by make from the routed databases and the sign-off runs,
which must exist first (``make signoff``)::

    make handoff                # every grade, outline and the derivative, all their revisions
    make handoff-base           # one revision, both levels, then check-handoff
    make handoff-pins           # outline and pin table of the built views

They land in ``build/handoff/<revision>/<level>/``, with ``<revision>`` either
``base``, ``truncation`` or ``limit80``, and ``<level>`` either ``dtc_part`` or
``dtc_top``, and those of the 1,000 MHz grade in
``build/g1000/handoff/<revision>/<level>/`` (``make GRADE=g1000 handoff-base``
builds one of its revisions). The folders that a revision is built from are make variables
(``truncation_dtc_part_DIR``, ``truncation_dtc_top_SIGNOFF`` and so on; see
``scripts/handoff.mk``). A hand-off never starts a layout stage or a sign-off
run. It stops when an input is missing or empty, and when a level's DEF or
GDS is not the file that its sign-off run judged, whose verdict it prints.

===================================  ========================================================
file                                 contents
===================================  ========================================================
``<level>.gds``                      the level's GDS as the flow streamed it from the routed
                                     DEF. The top's holds the partition's layout. The register
                                     file cells are empty (see Register files).
``<level>.lef``                      abstract (``CLASS BLOCK``) with every signal pin, the
                                     supply pins ``VDD`` and ``VSS``, and every layer in use
                                     blocked over the whole outline
``<level>_<corner>.lib``             timing model at SS, TT and FF, one corner per session,
                                     written from the routed layout without driving cells on
                                     the ports
``<level>.v``                        netlist without supply pins, for timing and simulation
``<level>.pg.v``                     the same netlist with ``VDD`` and ``VSS`` connected
``<level>_<corner>.spef``            the sign-off run's extraction of the level
``<level>_<mode>_<corner>.sdc``      the constraints of mode ``func`` or ``shift``, resolved
                                     at one corner
===================================  ========================================================

* Both netlists are written from the routed DEF and leave out the cells
  without a signal pin (fillers and taps), as do the netlists that sign-off
  exports. The top's netlist instantiates ``dtc_part`` four times, and its
  module comes from the partition's netlist of the same revision.
* The partition's LEF and Liberty are the views that its flow wrote
  (``flow/abstract.tcl``), from the flow's own extraction, and that the top
  was laid out and signed off with. The top's are written by
  ``flow/handoff_views.tcl`` from the routed top, the sign-off extraction and
  the partition's Liberty of the same corner.
* ASAP7 has one set of RC rules, so the three SPEF files of a level hold the
  same extraction. They are kept per corner so that every corner of an
  integration run names its own file.
* The constraints are one file per level with a ``MODE`` variable
  (``constraints/``). That file sources a helper of the sign-off installation
  and refers the port budgets to the register whose clock arrives nearest the
  mean, which differs between corners. The hand-off SDC has that resolved:
  each file names its reference register (``-reference_pin``), sets the
  propagated clocks of the routed tree and needs no helper. Read with the
  hand-off netlist, SPEF and Liberty in OpenROAD, each level's six files give
  the worst setup and hold slack that sign-off reported for that mode and
  corner. That was shown on the views of the first two layouts, before
  release 1.0 (runs H1 and H2), and has not been run on the views of any
  release since, those of release 1.7 included.

Timing model of the top
~~~~~~~~~~~~~~~~~~~~~~~

The top's Liberty is written from the routed top in which each partition is
its own Liberty cell of the same corner. The session stops if a partition is
timed by any other cell. Both levels' models use the flow's mode of the
constraints: functional periods, with neither ``scan_en`` nor ``test_mode``
held, so the scan arcs stay in. The model holds:

* setup and hold checks against the rising edge of ``clk`` for every input
  that is read, with the top's clock tree, port buffers and wires and, for the
  lane inputs, the partition's own checks at its pins;
* clock-to-output arcs for every output, ``in_tready`` taken from the
  partitions' arcs;
* a combinational arc from ``clk`` to ``cfg_clk_out``;
* the insertion delay of ``clk`` (``min_clock_tree_path`` and
  ``max_clock_tree_path``), its minimum period and pulse width, and the pin
  capacitances and limits.

It does not hold the paths between registers, which the level's sign-off
times, nor any path inside a partition. Inputs that no logic reads have no
arc: bits 29 to 0 of every input beat, bits 1 and 0 of both AXI4-Lite
addresses and ``cfg_wstrb``. Exceptions with ``-through`` or ``-to`` are left
out of the model, so ``rst_n`` and ``cfg_rst_n`` carry plain setup and hold
checks against ``clk`` in place of their 500 ps bound to the synchronizers.
At the top, ``scan_en`` and ``test_mode`` have hold checks alone, since the
flow's mode takes their setup as false.

The models carry the delays of the router's own timer, which read setup up
to 31 ps lower than sign-off's timer on the same views, most at TT and FF,
and agreed with it on hold within 0.1 ps, on the views of runs H1 and H2.
That comparison has not been run on the views of release 1.7. The
partition's views, which its flow writes, come from the same timer.

The AXI4-Lite checks and arcs refer to ``clk`` as well. The AXI4-Lite
slave's flops are clocked by ``cfg_clk``, on every second ``clk`` edge, which
the model cannot say, so a chip timer that reads it takes one core period for
paths that have two. AXI4-Lite is therefore best timed against
``cfg_clk_out`` with the budgets of the block's SDC (Clocks below).

Revisions
---------

=============  ================================================  =================================
revision       function                                          views
=============  ================================================  =================================
base           routes every stub                                 ``build/handoff/base``
truncation     sends at most 96 stubs of a crossing on each      ``build/handoff/truncation``
               lane and sets the sticky flag ``truncated`` in
               bit 7 of the lane status
limit80        as truncation, with a limit of 80 stubs           ``build/handoff/limit80``
=============  ================================================  =================================

The limit of 96 awaits the trigger group's approval, so all three revisions
are delivered. The two limits are specified in *Interface of tocantins-dtc*,
Truncation revision and Limit-80 revision. In the base, bit 7 of the lane
status is reserved and reads zero. Each ECO keeps the SRAMs, pins, clock tree
and power grid of the revision that it starts from and changes the top only
through the partition's new abstract. The three revisions therefore have the
same LEF footprint and pins, the same top layout and the same file names, and
the integrator chooses one by taking its folder. The top's Liberty of the
three will differ only through the partitions' arcs.

* Take the base when no limit is approved.
* Take the truncation revision for a limit of 96.
* Take the limit-80 revision for a limit of 80. It has the truncation
  revision's base layers (every cell and fill cell in the same place), so a
  partition made with the truncation revision's base layers can be finished
  as either limit by its metal and via layers alone.

Clock offsets, hold cells and scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock trees and hold repairs of both levels are planned in *Plan of
tocantins-dtc*, Hold repair. What they mean for integration:

* The partition clocks its eight FIFOs ahead of its registers, the write
  clock by 50 ps and the read clock by 40 ps at SS (planned, derates off),
  through a fourth root and branches of their own. The offsets stay inside
  the partition. Its timing views are written from the routed partition and
  carry what they do to the port paths, which are the ``xfer_pop`` inputs
  into the FIFOs' read enables. The tables and the top's queues keep no
  offset.
* The hold repairs use the kit's RVT delay cells ``HB1xp67_ASAP7_75t_R`` to
  ``HB4xp67_ASAP7_75t_R``, which the netlists and GDS of every revision
  therefore contain; the top's last repair, on its routed layout, uses plain
  buffers. No other kind of cell is used for hold.
* The scan chains are stitched by location on each layout, spare flops
  included, so their order and the split of the top's flops among the eight
  chains follow the layout of each grade, outline and derivative. The ports
  and lockup latches are the same in all. A test program must take the chain
  order and lengths from the delivered netlists of release 1.7.

1,000 MHz grade
~~~~~~~~~~~~~~~

The block is also delivered as a 1,000 MHz grade, in its base and
truncation revisions, built from the same RTL and scripts with
``GRADE=g1000``. The limit-80 revision exists at 850 MHz only. The grade has
the same pins, outline, die, layers and scan chains' ports as the 850 MHz
grade, so it fits the same place in the chip. ``make handoff`` builds its
views in ``build/g1000/handoff/<revision>/<level>/`` beside those of the
850 MHz grade. What differs (*Plan of tocantins-dtc*, 1,000 MHz grade):

* ``clk`` runs at 1.000 ns, and ``cfg_clk`` and ``cfg_clk_out`` at
  2.000 ns from the same divider. The lanes and test ports are budgeted
  400 ps outside the block and AXI4-Lite 1,100 ps outside against
  ``cfg_clk_out``. The grade's hand-off SDCs carry these figures.
* The layouts use LVT cells on 23.4% of the partition's cells and 23.2% of
  the top's, against 10.4% and 15.5% at 850 MHz, and no SLVT cell (run M8,
  counted on the signed DEFs). The delay cells of the hold repair are those
  of the 850 MHz grade.
* The top's M8 straps are 1.0 um wide on a 3 um pitch instead of 2.0 um on
  6 um, the same share of the layer, and ``u_part3``, the southernmost
  partition, has one more pair of M7 straps on either side of the pair over
  its centre line. The M9 straps, and so the supply pins and the bump
  sources, are those of the 850 MHz grade.
* Sign-off's workload gives a partition 82.8 mW and the top 392.0 mW,
  with the register files' power of the specification scaled with the clock
  (0.47 mW per table, 1.18 mW per FIFO or queue). The static drop is
  0.98% in the partition and 1.78% at the top, within their 1% and 2%
  (run M8).
* At the top's ``clk`` pin, the flat clock check reads 332.6 ps of insertion
  delay and 37.0 ps of skew at SS, partitions' registers included, and
  ``cfg_clk`` 325.4 ps and 10.0 ps (run M8). The partitions' clock pins
  are reached 161.2 to 169.5 ps after the top's pin, and their registers
  295.6 to 332.6 ps.
* At a partition's ``clk`` pin, the grade's timing views give the clock tree
  paths at a 20 ps input slew as 100.3 ps (earliest, a FIFO's clock) to
  162.1 ps (latest register) at SS and 61.9 to 107.0 ps at FF. Alone, with
  its port's edge, the partition reads 183.6 ps of insertion delay and
  28.2 ps of register skew (run M8). A top built on these views must fit
  its clock to them.
  The block's own top does so on its routed layout (*Plan of
  tocantins-dtc*, 1,000 MHz grade, Clock tree).
* Inside the partition the FIFOs' clocks lead the registers as at 850 MHz:
  the write clocks by 37.3 to 44.9 ps (plan 50) and the read clocks by 25.7
  to 39.4 ps (plan 40), all within the check's tolerance.

Short outline
~~~~~~~~~~~~~

The 850 MHz grade's netlists are also delivered on an outline of about 2:1,
in the base and truncation revisions, built with ``OUTLINE=short`` (*Plan of
tocantins-dtc*, Short outline). ``make handoff`` writes its views into
``build/short/handoff/<revision>/<level>/``. Clocks, budgets, modes, ports
and their sides are those of the 850 MHz grade. What differs:

* The die is 173.34 x 345.6 um (59,906 um2, 1.99:1). The partitions are
  163.30 x 58.86 um, in R0 with their west edges at x = 8.064 um and their
  south edges at y = 205.728 (``u_part0``), 138.240, 70.752 and 3.264 um
  (``u_part3``), 8.64 um apart. The top region above them is 71.3 um tall.
* Pins. Each of the 1,072 lane inputs stands on the west edge on M4 in the
  row of its partition's pin, lanes 4p to 4p+3 within ``u_part<p>``'s 58.86 um.
  The 536 output-lane pins take 67 um of the east edge beside the top region,
  on M4 and M6 by turns, at least 0.240 um apart on M4 and 0.192 um on M6.
  The north pins stand as on the strip: ``clk`` at the edge's middle,
  AXI4-Lite 30 um west of it and test 30 um east, on M5. ``make handoff-pins``
  prints each group's span from the views.
* Supply. The M9 straps, and so the supply pins, run north to south over
  the whole die. Every partition has a pair of M7 straps on either side of
  the pair over its centre line, and the M8 straps are 1.0 um on a 3 um
  pitch. The bumps (``signoff/dtc_top_short_bumps.toml``) follow the strip's
  rule on the wider die: three columns at x = 36.7, 86.7 and 136.7 um, VDD
  rows at y = 25 to 325 um and VSS rows at y = 50 to 300 um, every 50 um.
  Sign-off's static drop is 0.82% in the partition and 1.87% at the top
  (VSS at ``u_part3``'s centre line; VDD 1.31%), within their 1% and 2%
  (run M9).
* Clocks. Each partition's ``clk`` pin stands on its north edge 96.8 um from
  its west edge, over the FIFO row's middle. At the top's ``clk`` pin the flat clock check
  reads 343.1 ps of insertion delay and 50.0 ps of skew at SS, partitions'
  registers included, and ``cfg_clk`` 331.9 ps and 6.8 ps (run M9). The
  partitions' clock pins are reached 149.3 to 160.1 ps after the top's pin,
  and their registers 293.1 to 343.1 ps. At a partition's ``clk`` pin its
  timing views give the clock tree paths at a 20 ps input slew as 106.0 ps
  (earliest, a FIFO's clock) to 181.9 ps (latest register) at SS and 64.7 to
  126.4 ps at FF. Alone, with its port's edge, the partition reads 205.0 ps
  of insertion delay and 39.3 ps of register skew (run M9). The partition's
  tree is the 1,000 MHz grade's finer one, and the FIFOs' clocks lead the
  registers by 39.1 to 54.0 ps (write, plan 50) and 30.4 to 43.5 ps (read,
  plan 40).

Register-file derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The 850 MHz grade is also delivered with each output queue built from two
``fakeregfile_64x64`` banks, in the base and truncation revisions, built with
``QUEUE=rf64`` (*Plan of tocantins-dtc*, Register-file derivative). Its
partitions are the released ``dtc_part`` and its truncation revision, with
their views unchanged, and ``make handoff`` writes the derivative's views
into ``build/rf64/handoff/<revision>/<level>/``. Clocks, budgets, modes,
ports and their sides are those of the 850 MHz grade on the strip. What
differs:

* Memories. The block holds 64 register files, every one from a kit view
  used as it stands: in each partition four ``fakeregfile_32x46`` (tables)
  and eight ``fakeregfile_64x64`` (FIFOs), and at the top sixteen
  ``fakeregfile_64x64`` (``g_pair[j].g_output[k].u_merge.u_queue.u_bank0``
  and ``u_bank1``). The LEF is the kit's ``lef/fakeregfile_64x64.lef``, the
  Liberty its ``lib/NLDM/fakeregfile_64x64.lib``, and no modified memory view
  is part of this hand-off.
* The die is 130.95 x 480.6 um (62,935 um2, 3.67:1). The partitions stand in
  R0 with their west edges at x = 8.064 um and their south edges at y =
  272.976 (``u_part0``), 183.072, 93.168 and 3.216 um (``u_part3``), 10.8 um
  apart. The top region above them is 116.6 um tall. The banks stand in two
  rows, bank 0 at y = 367.208 um (R180 or MX) and bank 1 at y = 396.288 um
  (MY or R0), in eight columns at x = 3.08, 21.44, 35.77, 54.13, 68.46,
  86.82, 101.15 and 119.51 um.
* Pins. The lane inputs stand as on the strip, each in the row of its
  partition's pin. The 536 output-lane pins take the east edge beside the top
  region, 112.4 um of it from y = 365.1 to 477.5 um, on M4 and M6 by turns
  (run H9). The north pins stand as on the strip. ``make QUEUE=rf64
  handoff-pins`` prints each group's span from the views.
* Supply. The grid is the strip's. The bumps
  (``signoff/dtc_top_rf64_bumps.toml``) follow the strip's rule on the taller
  die: three column pairs about the centre line, VDD rows at y = 17 to 479.5
  um and VSS rows at y = 42 to 458 um, every 50 um, 210 VDD and 189 VSS feed
  points. Sign-off's static drop at the top is 1.97% on VSS at ``u_part3``'s
  centre line and 1.62% on VDD, within 2% (run M8; each of the sixteen
  banks counts at 5.71 mW, its Liberty power on the workload and the 1.0 mW
  that the limits add for each register file).
* Clocks. At the top's ``clk`` pin the flat clock check reads 348.6 ps of
  insertion delay and 43.6 ps of skew at SS, partitions' registers included,
  and ``cfg_clk`` 339.5 ps and 7.6 ps (run M8). The latest registers are the
  top's own. The partitions' clock pins are reached 172.1 to 180.4 ps after
  the top's pin, and their registers 305.0 to 343.5 ps. The 32 queue clock
  pins lie 6.4 ps behind to 4.9 ps ahead of the top's register median (plan
  0, 25 ps behind to 10 ps ahead allowed; run M8).

Spare cells
~~~~~~~~~~~

Both levels hold spare-cell islands for later changes in metal (*Plan of
tocantins-dtc*, Spare cells). Each island holds 14 cells, its ``TIELO``
included. The islands follow each layout's placement, so their number
differs between grades and outlines. The delivered views hold, in every
revision alike (counted on the signed DEFs of runs M8, M9 and M10):

=====================================  =========================  =========================
views                                  each partition             top
=====================================  =========================  =========================
850 MHz grade, strip                   19 islands, 266 cells      23 islands, 322 cells
1,000 MHz grade, strip                 21 islands, 294 cells      21 islands, 294 cells
850 MHz grade, short outline           23 islands, 322 cells      23 islands, 322 cells
register-file derivative               19 islands, 266 cells      25 islands, 350 cells
                                       (the strip's partition)
=====================================  =========================  =========================

The cells are named ``spare_<island>_<cell>``. Their inputs are tied low by
the island's ``TIELO`` (``spare_<island>_tie``), and gate outputs are open.
The spare flops are clocked and sit in the scan chains, so they are part of
the chain lengths and of the clock trees of the delivered views. The limit-80 revision uses eight of a partition's spares
(*Limit-80 ECO*). The hand-off netlists hold every spare, and the
power-aware netlist connects them like any other cell.

Pins
----

Pin sides are fixed by the statement of work. The layers and coordinates
follow the layout. The layers below are those of the views of release 1.7
(run H9), the same for every grade, outline and the derivative. The
outline and the span of each pin group along its edge are printed from the
built views by ``make handoff-pins`` (``HANDOFF_REVISION=truncation`` or
``limit80`` for the other revisions), and must be taken from there.

====================================  =====  =======  =====  ===============
group                                 dir    pins     edge   layer (H9)
====================================  =====  =======  =====  ===============
``in_tdata``                          in     1,024    west   M4
``in_tvalid``, ``in_tlast``           in     16 + 16  west   M4
``in_tready``                         out    16       west   M4
``out_tdata``                         out    512      east   M4 and M6
``out_tvalid``, ``out_tlast``         out    8 + 8    east   M4 and M6
``out_tready``                        in     8        east   M4 and M6
``clk``                               in     1        north  M5
``rst_n``, ``cfg_rst_n``              in     2        north  M5
``cfg_clk_out``                       out    1        north  M5
AXI4-Lite ``cfg_*``                   in     73       north  M5
AXI4-Lite ``cfg_*``                   out    41       north  M5
``test_mode``, ``scan_en``            in     2        north  M5
``scan_in``                           in     8        north  M5
``scan_out``                          out    8        north  M5
``VDD``, ``VSS``                      inout  2        face   M9 straps
====================================  =====  =======  =====  ===============

The supply pins are straps over the whole face of the die, which run north
to south (see Power and IR drop).

Every port of the input lanes meets a buffer of the top in a column along
the west edge, and every port of the output lanes a buffer of the top near
the east edge.
The plan names M4 for the north pins, and the built views carry them on M5.

Clocks
------

==================  =====================  ===========  ==================================
clock               where                  period       constraint
==================  =====================  ===========  ==================================
``clk``             input, north edge      1.176 ns     primary clock
``cfg_clk_out``     output, north edge     2.352 ns     generated clock on the port, from
                                                        ``clk`` with edges 1, 2 and 5
==================  =====================  ===========  ==================================

Setup uncertainty is 35 ps and hold uncertainty 8 ps on every clock, with
derates of 5% on every delay and 10% on the register files. ``cfg_clk_out``
is the internal ``cfg_clk`` forwarded to the AXI4-Lite master, which is
clocked by it. It is high for the high phase of every second ``clk``
period. It keeps running through both resets. When either reset asserts, the
phase is reloaded and one period may last three ``clk`` periods, or four when
the two resets assert in consecutive cycles, never fewer than two. The
``cfg_*`` inputs and outputs are budgeted 1,290 ps outside the block against
``cfg_clk_out`` (statement of work, Targets). The integrator declares
``cfg_clk_out`` at the instance pin as a clock generated from ``clk`` with
edges 1, 2 and 5, as the block's SDC does at its port.

The insertion delay of ``clk`` and the delay from ``clk`` to ``cfg_clk_out``
depend on the layout. They stand in each corner's Liberty of the top (the
clock tree path groups of ``clk`` and the arc of ``cfg_clk_out``) and are not
copied here. Our own clock tree check passes on the base of release 1.7 (run
M8): 345.7 ps of insertion delay and 49.6 ps of skew at SS, partitions'
registers included, against the 350 ps and 60 ps that we allow. Inside the
partition the FIFOs' clock pins lead its registers by design (Clock offsets,
hold cells and scan chains), which that check reports pin by pin and leaves
out of the skew.

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins. Each
passes two plain ``clk`` flip-flops in the top, on assertion and on release
alike, and the block's SDC bounds the wire from each pin to the first stage
at 500 ps. A reset pulse must last at least 8 ``clk`` cycles (*Plan of
tocantins-dtc*, Resets). ``rst_n`` also resets the far end of every input and
output link, so the link partners must take the same reset. A transfer in
progress when ``cfg_rst_n`` asserts is dropped without an answer, so the
AXI4-Lite master must take ``cfg_rst_n`` as well. For a four-state
simulation both resets must be released for at least three ``clk`` cycles
before the first pulse, because the ``cfg_clk`` phase is set only when a
reset asserts.

Test modes
----------

========  =============  ===========  ====================
mode      ``test_mode``  ``scan_en``  ``clk``
========  =============  ===========  ====================
func      0              0            850 or 1,000 MHz
shift     1              1            100 MHz
========  =============  ===========  ====================

Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]`` through the
top and all four partitions. Each hand-off SDC holds its mode by case
analysis.

Power and IR drop
-----------------

The top's supply pins are its M9 straps, which run north to south over the
whole die. M8 and M9 carry the mesh, and short M7 straps join it to the
partitions' supply pins on M6. The top is fed from bumps, which stand in three
columns about the die's centre line, 50 um apart, with rows of VDD and VSS
bumps alternating 25 um apart (a 50 x 25 um array, 50 x 50 um for each rail).
This bump pitch is our assumption and must be confirmed with the package. The bump
positions follow the die. ``scripts/bump_sources.py`` derives them from the
routed top's DEF into ``signoff/dtc_top_bumps.toml``, the sources of the
drop analysis, and the integrator must take them from that file. The
script gives that file again from the signed top DEFs of both grades of run
M8, and the short outline's and the derivative's files
(``signoff/dtc_top_short_bumps.toml``, ``signoff/dtc_top_rf64_bumps.toml``)
from the signed DEFs of runs M9 and M8.

The statement of work allows 3% of static drop on each rail. The levels'
drops add, so we share it out as below. The figures cover the block from the
bumps down. The drop in the package and ahead of the bumps is not in them.

=============  ===========  =================  ===========  ======
level          share        at 0.63 V          measured     run
=============  ===========  =================  ===========  ======
``dtc_part``   1%           6.3 mV             0.84%        M8
``dtc_top``    2%           12.6 mV            1.98%        M8
=============  ===========  =================  ===========  ======

Sign-off reports 70.5 mW for one partition and 334.1 mW for the top (M8), in
which each partition counts with the power of its own run, on the
workload run of the top bench. Both figures, and both drops, are estimates, because
the macros' power is assumed at 0.4 mW per table and 1.0 mW per FIFO or queue
macro.

Register files
--------------

All 56 macros (64 in the register-file derivative) are the kit's register
files (``fakeregfile_32x46``, ``fakeregfile_64x64``, ``fakeregfile_128x64``),
with their pins on the left
edge in M4. Their cells in the GDS are empty, and sign-off's DRC and LVS take
them as their LEF pins. The memory's provider must deliver for each of the
three:

* the layout, to be merged into the GDS cells of the same names;
* Liberty views at SS and FF, since only a typical view exists now;
* the power of each macro, against the 0.4 mW and 1.0 mW assumed above.

The top's eight queues use a copy of the kit's ``fakeregfile_128x64`` LEF in
which the M4 supply straps stop 0.096 um short of the side edges, as on the
two smaller register files. The kit's straps end 0.024 um from the signal
pins, inside the M4 corner spacing of 0.04 um (*Plan of tocantins-dtc*,
Memories). The flow writes the copy at run time
(``build/dtc_top/macros/fakeregfile_128x64.lef``) and the layout and sign-off
of the top use it. The provider must confirm that the real macro's M4 supply
shapes stop at least 0.096 um short of its side edges, as the copy has them,
or the top must be routed again on the real view. The register-file
derivative needs no such copy: its queue banks use the kit's 64x64 view,
whose straps already stop 0.096 um short.

Estimates
---------

The register files' Liberty is typical only, so every path that touches one
is timed with that view at every corner, derated 10%, and is an estimate.
Power and IR drop rest on the assumed macro power.

=======================  ============  ============  ======  ===================================
figure                   partition     top           run     estimate
=======================  ============  ============  ======  ===================================
worst setup slack, SS    +74.7 ps      +59.2 ps      M8      where the path touches a register
                                                             file
worst hold slack, FF     +4.4 ps       +7.7 ps       M8      where the path touches a register
                                                             file
power on the workload    70.5 mW       334.1 mW      M8      yes, macro power assumed
static IR drop           0.84%         1.98%         M8      yes, macro power assumed
=======================  ============  ============  ======  ===================================

In M8 the partition's worst setup path is a window-test stage of lane 3
(``curvature_low`` to ``tested_mask``) and its worst hold path at FF ends on
the write data of FIFO 6, through a register file's view. The top's worst
setup path runs from an input lane (``in_tdata[1009]``) into ``u_part3``,
and its worst hold path ends on a queue's read address
(``g_pair[1].g_output[1]``), through a register file's view. The other paths
near them were not read for register files, so the figures above are taken
as estimates.
The minimum period in each Liberty model follows from the level's worst
setup slack and is an estimate in the same way. In the partition's model the
checks of ``reg_wr``, ``reg_addr`` and ``reg_wdata`` end at the module tables'
write pins, since a table write goes straight to its macro, and are estimates
too. The top's port arcs start and end at flip-flops or at the partitions'
lane pins, and pass no register file.

Checks on the views
-------------------

``make check-handoff`` (``HANDOFF_REVISION`` chooses the revision) passes
when every expected file of both levels is there and not empty, every Liberty
reads and holds the level's cell in a library named after the level and
corner, the pins of the LEF and of every Liberty match the ports of the
plain netlist in name and direction, the power-aware netlist adds ``VDD`` and
``VSS``, every SPEF names the level, and every SDC creates ``clk`` and holds
``scan_en`` at its mode's value. ``make check-handoff-fails`` runs it on a
copy of the base partition's views with an empty FF Liberty, a renamed LEF
pin and a renamed TT Liberty pin, and runs the layout match on a sign-off
report with another digest, and passes only when both refuse them.

The check does not read the GDS beyond its size, nor compare the LEF's
shapes with the layout, nor time the views. Sign-off judges the GDS (DRC,
LVS) and the layout. The match of the views' timing with sign-off was run by
hand for the views of runs H1 and H2 alone, and not for those of release
1.7.
