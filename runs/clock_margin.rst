Clock margin of the 1,000 MHz grade
===================================

Release 1.3 signed off the 1,000 MHz grade with its clock at the edge of the
project's limits: 344.6 ps of insertion and 57.8 ps of skew in the flat clock
check against 350 and 60 ps, 49.2 ps of register skew in the partition
against 30.3 ps at 850 MHz, and FIFO 7's write clock 21.4 ps ahead of the
registers' median against a plan of 50 ps, 3.6 ps past the tolerance (run
M4). This job traced each figure to its cause and set the grade's own aims
at 10 ps inside the limits: at most 340 ps and 50 ps for ``clk`` in the flat
check, at most 35 ps in the partition, and every register-file pin within its
tolerance. The runs here were built with ``make GRADE=g1000`` and eight
threads in working trees of their own, from copies of M4's databases where a
stage had not changed. Their clock figures are the flat clock check
(``scripts/check_clock_tree.tcl``) on the flow's own extraction, with
netlists written from the flow's final databases by a scratch script (not
kept), which read M4 within 0.5 ps of sign-off. The plan gives the resulting tree (*Plan of
tocantins-dtc*, 1,000 MHz grade, Clock tree).

Trace
-----

**Partition skew.** Run Q1 wrote every clock pin of M4's partitions, both
grades, with the tree cells above it, at the clock tree, global route and
routed stages (``scripts/clock_trace.tcl``), and ``scripts/clock_trace.py``
grouped them by leaf, level and region (``make GRADE=g1000 clock-trace
TRACE_STAGE=final`` does both for a built partition). On the routed layouts:

::

    850 MHz:   3799 registers: earliest 157.4, median 168.3, latest 185.9, skew 28.5 ps
               level 2: 10 cells, medians of their registers from 166.0 to 177.8 ps
    1,000 MHz: 3801 registers: earliest 146.5, median 166.9, latest 195.3, skew 48.8 ps
               level 2: 10 cells, medians of their registers from 159.7 to 185.8 ps

The regions' medians spread twice as wide at 1,000 MHz. The early and late
ends, with each leaf's master, register count, wire and the cells above it
(name, master, output arrival, net length):

::

    clock_leaf_gate35_12259  BUFx5    14  15.2  146.5  147.0  clock_root_02364(BUFx16f,50,78um) >
        clock_region_32358(BUFx16f,89,20um) > g_lane[0].u_lane.u_lookup.u_read_gate.u_icg(ICGx4,114,8um)
    clock_leaf_gate22_12221  BUFx12f  20  49.6  194.1  195.3  clock_root_12365(BUFx16f,50,103um) >
        clock_region_42359(BUFx24,112,100um) > g_lane[1].u_lane.u_window.u_allow_gate.u_icg(ICGx8DC,154,63um)

The early branches (lane 0's table read and input slice gates) stood at the
slowest gate and leaf of their ladders (ICGx4, BUFx5) under a region near the
clock pin. The pads meant to lift them had been refused: the stage's log
reads "15 third-level cells padded", but the counter counted attempts, and
only one pad stands in the tree, because a single BUFx4 overshot the 6 ps
aim and the fit took it out again. The late branches stood at the fastest
sizes under two regions of the same root (``clock_root_1``, BUFx16f, four
loads on 103 um): one region drove seven gates, six of them ICGx8DC, over
40 um of height and 100 um of wire, and the other stood farthest from the
pin. The tree's cells are LVT in both grades, the placed utilization was
55.4% against 54.9%, and the tables' leaves, fitted with up to 30 nets, landed
within 10 ps of plan, so none of these explains the rise.

**FIFO 7's write clock.** Its leaf hangs on the FIFOs' own root
(``clock_root_macro``, BUFx24 at the clock pin) through one pad (BUFx6f).
The root's net runs 83 um by its pins' box and 131 um routed to the FIFO
column on the east side. The stage log and the trace give its lead over the
registers' median at each point:

================================================  ===========
point (flow timing)                               ahead
================================================  ===========
fitted (cts log, median 179.4 ps)                 42.5 ps
end of the tree script (same timing)              28.0 ps
end of the clock tree stage (trace, derates off)  26.7 ps
global route (trace)                              23.5 ps
routed, flow extraction (trace)                   22.3 ps
routed, sign-off (M4)                             21.4 ps
================================================  ===========

The line at the end of the tree script came from a scratch copy of the
clock tree stage that printed the lead after each step (not kept). The lead
was lost inside the tree script, after the pin had been fitted:
the leaves fitted after it hung on the same root and branch nets, and the
repairs and routing took only 4.4 ps more. The plan's earlier reading, that
the long wire came 21 ps later when routed, was wrong.

**The top's estimate.** Run X2 rebuilt V8 (M4's flow with 15 ps pads in the
partition) and printed what the top's tree script reads at its fit, before
any pad, with a scratch copy of the tree script that also printed each trunk
cell's arrivals (not kept; the per-partition line is now part of
``flow/clock_top.tcl``). The partition's views differ by 2 ps (V8's latest clock tree path is
162.3 ps at zero slew against M4's 164.3 ps). The global route of the trunk
does not:

::

    M4  TRUNK clock_trunk_spine  in  69.4  out 117.6  slew_in 103.3
    V8  TRUNK clock_trunk_spine  in  87.1  out 142.5  slew_in 155.8
    V8  clock tree: u_part3/clk at 207.4 ps with a slew of 22.2 ps, its registers at 376.1 ps (global route)

The root net, which runs 95 um through the top region before it reaches the
partitions, was priced 17.5 ps slower in V8's placement. Routed and
extracted (the flow's extraction, read by a scratch script that was not
kept), the spine's input comes at 69.5 ps in M4 and 69.6 ps in V8. The
top's own registers, padded to the estimate, came 10 ps after the
partitions' latest register (flat 353.4 ps and 69.3 ps in X2, sign-off
351.3 ps and 68.6 ps in V8).

Fixes
-----

Partition, on M4's placement at the clock tree stage (run X8, placement
estimates, derates off), each line taking one change out of the full set in
a scratch copy of ``flow/clock_part.tcl`` (not kept):

=============================================  ===========  ===========  =============  ===============
partition tree                                 earliest     latest       register skew  FIFO 7 write
=============================================  ===========  ===========  =============  ===============
M4                                             151.4 ps     202.6 ps     51.2 ps        26.7 ps ahead
every change                                   164.0 ps     195.2 ps     31.2 ps        43.5 ps ahead
every change but the pads' ladder              160.0 ps     195.4 ps     35.4 ps        48.5 ps ahead
every change but the leaves' pads              155.6 ps     195.3 ps     39.7 ps        43.5 ps ahead
every change but the second fit                164.5 ps     195.0 ps     30.5 ps        43.2 ps ahead
every change but twelve regions                stopped      --           --             --
every change but the roots' ladder             stopped      --           --             --
=============================================  ===========  ===========  =============  ===============

The two runs that stopped found no tree net early enough for FIFO 7's write
clock. The pads' ladder kept five of eleven third-level pads (two with BUFx4 alone)
and two leaf pads. The second fit moved FIFO 7's write clock little in the
new tree, where it was fitted at 48.3 ps and kept 43.2 ps, but it brought
back two read clocks that had come 10 ps short (30 ps against 40) and bounds
every pin's drift.

Run X1 took the new partition (skew 28.3 ps routed, FIFO 7's write clock
40.2 ps ahead) to the top. Its global route overflowed by 4,187 tracks
(against 165 in M4) at the west ends of the channels, and the routed top
missed setup by 420.2 ps on a detoured net. The overflowing edges carried the
lane nets and the top's hold cells on them: 260 on lane inputs against 124 in
M4, because the lifted input registers had raised the hold that the
partition's view asks on the lane pins by 7 to 9 ps (``in_tdata[61]``
31.8 ps to 39.3 ps at FF, ``in_tdata[130]`` 22.5 to 31.4 ps). From run X4
on, the partition pads the lane inputs' hold for data 30 ps ahead of its
mean clock, not 20 ps, at 1,000 MHz: the top then put 9 hold cells on lane
inputs, overflowed by 12 tracks and kept +40.0 ps of setup.

Top: run X3 drew the trunk's root and spine nets at twice the width and
spacing, to take the layer choice out of their delay. It made the estimate
worse: with V8's partition the partitions' pins spread over 21 ps and the
flat skew read 72.3 ps, and X4's top, built the same way, 50.0 ps. It was
dropped. Run X5 kept the global-route fit and added the routed trim
(``flow/clock_trim.tcl``), which swaps the pads' cells on the extracted
layout:

::

    clock trim: u_part3 registers at 338.6 ps, partitions' latest 338.6 ps
    clock trim: top registers at 349.3 ps, partitions' latest 338.6 ps
    clock trim: top, 3 pads, now -0.1 ps from its aim
    clock trim: top registers at 333.5 ps after the swaps

The fit-time global route had put the partitions' latest register at
369.3 ps in X5, 30.7 ps above the routed figure. Runs X6 and X7 rebuilt the
top on two other partitions, V8's (X6) and the new flow with the 850 MHz
grade's 15 ps pads (X7). Run X7 also tried every size of ``u_part3``'s tap,
the latest partition's, and none brought its registers earlier by half a
picosecond. Run X9 rebuilt the 850 MHz grade with the new flow: its final
DEFs equal M4's.

=====================================  ========  ========  ========  ========  ========
flat clock at SS, derates off          M4        X4        X5        X6        X7
=====================================  ========  ========  ========  ========  ========
partition's own skew                   49.2 ps   28.1 ps   28.1 ps   50.3 ps   30.0 ps
``u_part0`` to ``u_part3`` clock pins  164.4 to  152.7 to  164.3 to  165.2 to  167.7 to
                                       172.7 ps  173.6 ps  172.7 ps  174.7 ps  176.2 ps
top's own registers                    314.8 to  305.2 to  318.8 to  324.3 to  316.7 to
                                       332.4 ps  319.3 ps  332.3 ps  338.6 ps  328.3 ps
insertion delay (``clk``)              344.6 ps  337.3 ps  336.4 ps  344.3 ps  341.2 ps
skew (``clk``)                         57.8 ps   50.0 ps   36.8 ps   59.4 ps   38.9 ps
``cfg_clk``                            328.9 /   319.5 /   333.5 /   338.7 /   327.6 /
                                       9.9 ps    9.7 ps    10.0 ps   10.7 ps   8.5 ps
top setup at SS, hold at FF (flow)     +26.5 /   +40.0 /   +64.9 /   +49.9 /   +26.5 /
                                       +8.6 ps   +2.7 ps   +9.6 ps   +8.8 ps   +8.3 ps
=====================================  ========  ========  ========  ========  ========

M4's figures are sign-off's except the last row. X6 keeps V8's partition
with its own 50.3 ps of skew, so its flat skew cannot meet the aim. X7 meets
the skew aim and misses the insertion aim by 1.2 ps: ``u_part3``'s pin came
3.5 ps later than in X5 from the top's own placement and routing, and the
partition's latest register 1.3 ps later, and the trim moves neither. X7's
partition kept only +8.1 ps of setup in the flow, against +20.1 ps for the
release partition.

Hold spread
-----------

Run Y1 measured the flow's hold at FF against sign-off's at every endpoint
of X4's partition and X5's top, as V4 did on V2 and V3, with sign-off's
timing alone (``--only timing``, every timing check passing, hold at FF
+3.2 ps in the partition and +7.7 ps at the top). All 8,753 and 15,883
endpoints joined. The largest extracted differences were 4.03 ps in the
partition (``g_fifo[4].u_fifo.stage[5]/D``) and 7.06 ps at the top (a clock
gate's enable in ``g_pair[1]``), against 4.45 and 7.68 ps in V4, and the
top's partition pins reached 5.51 ps (``u_part0/in_tdata[176]``) against
7.30 ps. The rule gives the margins in use (partition 6 / 6 / 5 ps, top
9 / 9 / 8 ps), so they stay (*Plan of tocantins-dtc*, 1,000 MHz grade,
Hold).

Release run
-----------

Run M5, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
``3dc16af``, rebuilt both grades and all five revisions and gave
``SIGNOFF PASS`` at all ten configurations in 7,760 s. Its 1,000 MHz layouts
equal X4's partition and X5's top (DEF checksums), and its 850 MHz layouts
equal M4's. Every project check passed but ``check-hold-cells`` on the
850 MHz top's power, which stays pending. At 1,000 MHz ``check-clock-tree``
read, on sign-off's extraction:

::

    FIGURE dtc_part clk_insertion_delay 183.6 ps (limit at most 350 ps)
    FIGURE dtc_part clk_skew 28.2 ps (limit at most 60 ps)
    FIGURE dtc_part offset g_fifo[7].u_fifo.u_memory.u_macro/wclk 39.7 ps ahead (plan 50.0 ps, from 25.0 to 60.0 ps)
    u_part3/ clk: clock pin at 171.2 ps, registers from 305.9 to 334.3 ps
    dtc_top clk: own registers from 318.0 to 330.8 ps
    FIGURE dtc_top clk_insertion_delay 334.3 ps (limit at most 350 ps)
    FIGURE dtc_top clk_skew 36.9 ps (limit at most 60 ps)
    FIGURE dtc_top cfg_clk_insertion_delay 332.6 ps (limit at most 350 ps)
    FIGURE dtc_top cfg_clk_skew 10.1 ps (limit at most 60 ps)

Every goal of the job is met: 28.2 ps of partition skew (at most 35),
334.3 ps and 36.9 ps in the flat check (at most 340 and 50), ``cfg_clk``
within 350 and 60 ps, and every register-file pin of both grades within its
tolerance. The second partition layout (X7) kept the flat skew within its
aim and missed the insertion aim by 1.2 ps in the flow's extraction.

Before and after, sign-off figures of the 1,000 MHz base revision:

======================================  ===============  ===============  ===============  ===============
figure                                  partition, M4    partition, M5    top, M4          top, M5
======================================  ===============  ===============  ===============  ===============
register skew, clock check (ps)         49.2             28.2             57.8 (flat)      36.9 (flat)
insertion delay, clock check (ps)       194.7            183.6            344.6 (flat)     334.3 (flat)
``cfg_clk``, clock check (ps)           --               --               328.9 / 9.9      332.6 / 10.1
setup at SS / TT / FF (ps)              +25.6 / +86.5    +44.7 / +93.2    +26.0 / +217.0   +76.3 / +229.1
                                        / +114.7         / +120.8         / +302.1         / +309.7
hold at SS / TT / FF (ps)               +29.6 / +16.9    +20.6 / +15.8    +36.2 / +22.1    +30.6 / +21.1
                                        / +3.3           / +3.2           / +5.3           / +7.7
flat timing, setup SS / hold FF (ps)    --               --               +29.5 / +5.3     +36.4 / +4.4
hold-repair cells                       964              784              698              515
clock tree cells (named by the tree     272              281              635              546
scripts or the tree builder)
clock power (mW)                        2.07             2.04             2.79             2.79
standard-cell power (mW)                5.279            5.250            7.964            7.470
standard-cell area (um2)                2,857.6          2,848.5          5,036.0          4,934.4
LVT share, routed                       22.5%            23.4%            22.1%            19.0%
======================================  ===============  ===============  ===============  ===============

Register-file clock pins, ps ahead of the registers' median on sign-off's
extraction (plan 50 for FIFO write clocks, 40 for read clocks, 0 for the
tables and the top's queues):

=====================  =====  =====  =====  =====  ==============================  =====  =====  =====  =====
partition pin          wclk   wclk   rclk   rclk   top queue                       wclk   wclk   rclk   rclk
                       M4     M5     M4     M5                                     M4     M5     M4     M5
=====================  =====  =====  =====  =====  ==============================  =====  =====  =====  =====
``g_fifo[0]``          43.2   42.4   36.3   33.0   ``g_pair[0].g_output[0]``       -1.3   4.1    -1.6   3.2
``g_fifo[1]``          41.9   43.5   35.4   36.1   ``g_pair[0].g_output[1]``       -8.2   -2.4   -8.2   -2.5
``g_fifo[2]``          38.0   44.9   33.2   38.5   ``g_pair[1].g_output[0]``       2.0    -0.9   2.8    -0.9
``g_fifo[3]``          38.3   39.2   38.3   39.4   ``g_pair[1].g_output[1]``       -4.5   -6.8   -4.8   -5.8
``g_fifo[4]``          42.5   37.3   26.3   25.7   ``g_pair[2].g_output[0]``       4.6    5.5    3.7    5.1
``g_fifo[5]``          42.0   43.5   30.0   27.0   ``g_pair[2].g_output[1]``       4.9    -1.0   4.4    -1.1
``g_fifo[6]``          37.8   39.1   27.3   33.8   ``g_pair[3].g_output[0]``       4.8    0.6    1.1    0.1
``g_fifo[7]``          21.4   39.7   17.7   34.2   ``g_pair[3].g_output[1]``       -2.6   -7.1   -2.3   -7.5
``g_lane[0]`` table    0.8    -0.6   0.3    -0.9
``g_lane[1]`` table    -2.2   1.6    -2.3   1.6
``g_lane[2]`` table    -5.2   3.5    -4.8   3.3
``g_lane[3]`` table    1.6    -6.7   1.5    -7.4
=====================  =====  =====  =====  =====  ==============================  =====  =====  =====  =====

The clock power is sign-off's. The truncation revision keeps these trees: its
partition read +44.3 ps of setup and +3.3 ps of hold at FF, and its top is
the base top with the revision's views.

The grade's routed levels of M5 (``make GRADE=g1000
build/g1000/dtc_top/final.png build/g1000/dtc_part/final.png``):

.. image:: ../doc/images/dtc_top_g1000_routed.png
   :alt: routed top of the 1,000 MHz grade, release 1.4, u_part0 at the north and u_part3 at the south
   :width: 160

.. image:: ../doc/images/dtc_part_g1000_routed.png
   :alt: routed partition of the 1,000 MHz grade, release 1.4, tables at the west edge and the FIFOs at the east
   :width: 400

Failures
--------

* X1: top global route overflow and a 420 ps setup miss (lane hold cells in
  the channel mouths), fixed by the lane hold lead.
* X3: wide trunk nets, dropped.
* X8: without twelve regions or the roots' ladder, the register files' fit
  stopped the stage. The fit depends on the tree it hangs on.
* X7: insertion 1.2 ps over the aim on a second partition layout.

Not checked
-----------

* The trim was tried on three partitions (X5 to X7), not on the truncation
  revision's partition, whose top reuses the base top's routed database.
* The trim swaps cells only. It cannot add or take out a pad, so a chain
  that its pads cannot reach stays off its aim (the top's two pads in X7
  ended 8.2 ps short, inside the skew aim).
* The fit-time global route's error on the partitions' latest register was
  +7.8 ps in M4, +32.6 ps in X2 (376.1 ps against 343.5 ps routed) and
  +30.7 ps in X5. Its cause in the global router's layer choice for
  the root net was read from one pair of runs only.
