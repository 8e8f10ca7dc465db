Hold-repair recovery
====================

Release 1.1 (``529fca4``, run M2) carried 3,073 hold-repair cells in the
partition and 3,957 at the top. Release 1.2 cuts them at their causes and
rebuilds all three revisions on the result. The plan derives the fixes
(*Plan of tocantins-dtc*, Hold repair).

Baseline
--------

Run N1 counted release 1.1's layouts (the clean build of M2) with
``make check-hold-cells``. The global route stage of 1.1 wrote no DEF, so
``flow/write_def.tcl`` wrote one from its ``route_global.odb`` first. The
script read::

    summary dtc_part hold_cells 3073 hold_area_um2 258.4 cell_area_um2 2988.9 cell_power_mw 4.554 hold_power_mw 0.451
    summary dtc_top hold_cells 3957 hold_area_um2 317.6 cell_area_um2 5126.6 cell_power_mw 6.640 hold_power_mw 0.478

====================================  ======  ======  =====  =====  ======  =====
endpoints                             part    part    part   top    top     top
                                      cts     global  route  cts    global  route
====================================  ======  ======  =====  =====  ======  =====
register-file write data              1,263   54      0      1,661  179     0
register-file write address, enable   66      6       0      36     16      0
register-file read address, enable    78      7       0      45     18      0
scan inputs and enables               478     178     4      853    413     122
functional register inputs            599     86      1      2      65      0
partition inputs                      --      --      --     153    340     0
mixed                                 221     32      0      18     36      0
====================================  ======  ======  =====  =====  ======  =====

The cells were BUFx2 and BUFx4 alone. They took 8.65% of the partition's
standard-cell area and 6.19% of the top's, and 0.451 mW of the partition's
4.554 mW and 0.478 mW of the top's 6.640 mW on the workload. The top's
partition inputs took 386 uW of those 478 on their own, since the lane data
switch most.

Spread of the flow's hold against sign-off's
--------------------------------------------

Run N2 (``scripts/hold_spread.tcl`` and ``scripts/hold_spread.py``) timed
every endpoint of 1.1's routed layouts at FF in the functional mode with
each stage's wires and compared it with sign-off's hold slack of the same
endpoint. All 8,751 partition and 15,882 top endpoints joined. A positive
difference means the flow reads more slack than sign-off:

=============  ==========  ==================  ==================
estimate       endpoints   partition, p50 /    top, p50 /
                           p95 / max (ps)      p95 / max (ps)
=============  ==========  ==================  ==================
placement      all         0.3 / 4.7 / 21.7    0.5 / 6.0 / 92.4
placement      under 30    0.4 / 4.4 / 12.3    0.4 / 2.0 / 23.3
global route   all         0.6 / 6.2 / 16.5    0.5 / 6.2 / 62.3
global route   under 30    0.7 / 5.3 / 15.6    0.4 / 2.7 / 17.9
extracted      all         0.6 / 1.9 / 5.2     0.7 / 2.1 / 7.2
extracted      under 30    0.6 / 1.6 / 2.6     0.6 / 1.3 / 4.7
=============  ==========  ==================  ==================

The output ports read 9 to 23 ps less slack in the flow than in sign-off,
because the flow takes another register as the mean-arrival reference of
the port delays. Inputs that reach a register through a port path move the
other way.

Trials at global route
----------------------

Each trial changed one thing on the partition, from the same placement as
1.1, and was judged at global route. Counts are ``scripts/hold_cells.py``'s
on the clock tree and global route DEFs, or the repair's own messages where
the trial wrote no DEF (K3, K4).

=====  =============================================  ==========  ==========
run    change                                         hold cells  setup at
                                                      at global   SS, global
                                                      route       route (ps)
=====  =============================================  ==========  ==========
1.1    (release 1.1)                                  3,068       +39.1
K1     register-file offsets, delay cells,            1,571       +41.2
       missed-only repair, margins 12 and 9 ps
K2     hold repaired before setup repair as well,     1,217       +52.4
       margins 8 and 9 ps
K3     scan chains stitched again by clock leaf       693         +32.5
K4     hold cells kept off paths under 20 ps of       730         +42.4
       setup
K5     margins 4 and 4 ps (3 ps routed)               567         +34.2
K6     K5 without the delay cells                     1,203       +21.1
=====  =============================================  ==========  ==========

* K1. With the offsets the write-data cells fell from 1,263 to 180 at the
  clock tree. The rest sat on scan and functional inputs.
* K2. The setup repair ran a hold pass of its own with plain buffers, which
  put in 651 of K1's 1,451 cells at the clock tree before the flow's own
  repair ran. With hold repaired first, that pass added 10.
* K3. Every scan hold cell sat on a link between flops of different clock
  nets: 448 of the 1,852 such links took one, and none of the 1,876 links
  within a leaf did. Stitched again after the tree, scan inputs took 10
  cells instead of 454.
* K4. K3's worst setup path, a window-test stage of lane 2, had a delay
  cell at its end (HB1, 37.2 ps at SS). With the bound the stage kept
  +42.4 ps.
* K5 and K6 decide the delay cells: 567 cells and 46.7 um2 with them, 1,203
  and 97.5 um2 without, at global route.

The top was tried on the partitions of these trials, through sign-off's
timing and our clock and flat checks. K8's count is the repair's messages,
the others the script's:

=====  ==============================================  ==========  ==============================
run    change                                          hold cells  result
=====  ==============================================  ==========  ==============================
K7     queues at 70 and 55 ps, each with a BUFx12f     100         flat clock check: 367.6 ps
       leaf hung on the balanced tree                              of insertion, 68.7 ps of skew
K8     K7 on partitions with their own FIFO root,      353         setup +6.9 ps at SS (lane
       hold cells bounded at 20 ps of setup                        inputs into u_part3)
K9     K8 with the bound at 50 ps                      305         setup +61.6 ps, but 368.3 ps
                                                                   of insertion, 72.4 ps of skew
                                                                   and the flat check's scan
                                                                   port hold at 0.0 ps
=====  ==============================================  ==========  ==============================

In K9 the 16 queue leaves took 252 uW of the top's standard-cell power, so
the top's power stayed at 6.636 mW against 1.1's 6.640 mW although its hold
cells took 108 uW instead of 478. The queues went back onto the tree
builder's tree with no offset, and each scan chain kept its first flop as
well as its last.

What failed
-----------

* K5's margins (3 ps on the routed layout) left the partition's
  configuration-port paths into the tables 2.2 ps short in sign-off
  (``hold/func/FF: -0.002174 ns, reg_wdata[14] to
  g_lane[2].u_lane.u_lookup.u_table.u_macro/wdata_in[14]``). N2's largest
  difference under 30 ps had left ports aside. The margins became the
  largest difference at any endpoint, ports included.
* The first FIFO offsets (70 and 60 ps) were reached only with branches on
  the registers' roots, which made the partition's latest register 14 ps
  later in its view, and the top padded its own registers to that. The
  FIFOs got a root of their own, kept off the registers' roots, at 50 and
  40 ps.
* Fitting the offsets on a global route left them as short as placement
  estimates did, and at the top it cost the transport paths 160 ps at
  global route. It was taken out.
* The routed repair once rewired two nets of the top without adding a cell
  and skipped detailed routing, so extraction found them open. The stage
  now routes again whenever the repair ran.
* The queue offsets (K7 to K9), as above.
* K10 stopped the top's placement repair once no endpoint missed, to keep
  it from the buffers of T7 (below). Its placement repair sized cells alone,
  as 1.1's had, but the top's global route failed with congestion: 3.6% of
  the die over capacity near the port buffer column, with 728,815 um of
  wire. It was taken out.

Release layouts
---------------

Runs P8 and T7 are the base levels of ``make signoff`` from a clean checkout
of ``d6f4a9b`` (run M3), E8 and E9 the truncation revision and L3 and L4 the
limit-80 revision built on them. ``make check-hold-cells`` read:

====================================  ===========  ===========
endpoints                             partition    top
====================================  ===========  ===========
register-file write data              468          477
register-file write address, enable   66           10
register-file read address, enable    61           11
scan inputs and enables               15           23
functional register inputs            378          0
partition inputs                      --           261
mixed                                 8            9
all                                   996          791
====================================  ===========  ===========

The FIFOs' write data keep 270 cells (1,046 in 1.1), since their offsets
land short of the 53 ps that would spare them all, and the tables' write
data 198 (279), which take no offset. The partition's remaining functional
inputs are its lane-input registers, padded for data 20 ps ahead of the
mean clock (*Plan of tocantins-dtc*, Timing budget). The top's partition
inputs are the same lanes seen from the top.

============================  ==============  ==============  ==========  ==========
figure                        partition, 1.1  partition, 1.2  top, 1.1    top, 1.2
============================  ==============  ==============  ==========  ==========
hold-repair cells             3,073           996             3,957       791
hold-repair cell area (um2)   258.4           75.1            317.6       64.5
standard-cell area (um2)      2,988.9         2,804.1         5,126.6     4,972.1
standard-cell power (mW)      4.554           4.358           6.640       7.034
of which hold cells (mW)      0.451           0.208           0.478       0.226
worst setup at SS (ps)        +50.0           +74.7           +55.3       +51.0
worst hold at FF (ps)         +11.4           +4.4            +12.2       +2.8
cells placed                  20,606          18,557          34,184      33,254
static IR drop                0.84%           0.84%           1.98%       1.98%
clock insertion (ps)          178             186             337.7       344.4
clock skew (ps)               --              30.3            42.3        41.1
============================  ==============  ==============  ==========  ==========

Release 1.1 is run M2 and release 1.2 run M3. The power is the standard
cells' share of sign-off's power on the workload at its power corner, the
macros left out. The partition's clock figures are its own, the top's those
of the flat chip.

Spread on the release layouts
-----------------------------

Run N3 measured the spread again on P8 and T7 against M3's sign-off. The
extracted wires, on which the routed repair aims:

==========================  ==================  ==================
flow - sign-off, extracted  partition           top
(ps)                        p50 / p95 / max     p50 / p95 / max
==========================  ==================  ==================
all endpoints               0.6 / 2.4 / 5.4     0.7 / 4.1 / 15.0
under 30 ps                 0.7 / 2.4 / 5.4     0.6 / 3.0 / 10.9
register-file and           1.9 / 3.8 / 5.4     2.9 / 10.6 / 15.0
partition pins
==========================  ==================  ==================

The partition stays inside its 6 ps margin. At the top the partitions' pins
spread up to 15.0 ps, beyond the 8 ps margin taken from
1.1, so that margin is no bound there. Sign-off's worst hold at the top is
+2.8 ps (``scan_in[3]`` into its chain's first flop), and the 290 endpoints
that spread more than 8 ps keep 6.0 ps or more. 281 of them are partition pins, most of
them lane inputs, where the top reads the partition through its timing
view. An earlier build of release 1.2
(the partition of K9) spread up to 8.6 ps at its register-file pins.

Power at the top
----------------

The top's hold cells took 226 uW instead of 478, but its standard-cell power
rose from 6.640 to 7.034 mW, so ``check-hold-cells`` fails on the top and
the miss is listed in ``signoff/pending``. Sign-off's per-instance table
gives the cause:

==========================  ==============  ==============
cells (count, uW)           1.1 (M2)        1.2 (M3)
==========================  ==============  ==============
tree builder's clock cells  489, 1,872.5    585, 2,179.8
slew and setup repair       3,772, 371.0    6,114, 685.3
buffers
hold-repair cells           3,957, 478.4    791, 225.5
lane port buffers           1,072, 491.1    1,072, 535.6
==========================  ==============  ==============

The top's synthesis follows the partition's views, so each release
synthesizes and places the top anew. In this one the placement stage's
setup repair kept 1,483 buffers on the transport paths, which had met by
sizing alone (1.1's repair took its buffering step back), and the top's
wires came out 10% longer (625,390 um against 568,574 um), with 96 more
clock cells from the tree builder. Neither comes from the hold repair,
which runs after them. K9 came in at 6.636 mW but missed the clock limits,
and K10 did not route.

Setup losses of release 1.1
---------------------------

Release 1.1's rebuild with the spare cells lost 5.2 ps of worst setup in the
partition and 11.0 ps at the top, and neither was traced then. The paths of
M2 and M3 show both causes. No layout of release 1.0's flow was rebuilt, so
the before side of each is read from its path, not from a second run.

* Partition. M2's worst path is a window-test stage of lane 1
  (``curvature_low[2]`` to ``tested_mask[3]``, +50.0 ps). Its launching
  register sits behind the window's allow gate on one region buffer and its
  capturing register behind the tested gate on another, so the two clock
  paths share only the root and the launch comes 36.4 ps after the capture
  (170.0 against 133.6 ps) with 9.4 ps of reconvergence credit. In M3 the
  worst path is the same stage of lane 3 (+74.7 ps). Its clock paths are as
  far apart (35.7 ps), the logic as long (1,031.5 against 1,032.9 ps), but
  both gates hang on one region, which gives 24.4 ps of credit. The regions
  are clusters by location, and the spare islands moved the gates of lane 1
  onto two of them, so 1.1's loss came from the clock tree's regions, not
  from the logic.
* Top. M2's worst path runs from ``in_tvalid[15]`` through its port buffer
  and two hold buffers of the top (``hold13759`` and ``hold13760``, 121.7 ps
  at SS) into ``u_part3/in_tvalid[3]`` (+55.3 ps). Release 1.1 padded the
  partitions' lane pins at the top with 493 hold cells, repaired to 12 and
  10 ps with no bound on setup. In M3 the worst path is of the same kind (``in_tvalid[14]``
  into ``u_part3/in_tvalid[2]``) and keeps one hold cell of the top, a BUFx2
  of 107.4 ps at SS, and +51.0 ps, since the hold cells now keep off paths
  within 50 ps of setup at the stages that load SS.

Flat timing and checks
----------------------
Every configuration passed sign-off in M3, the goals included (standard-cell
area 2,804.1 um2 against 2,900 and 4,972.1 um2 against 5,030). Of the
project's own checks on the base, only ``check-hold-cells`` failed, on the
top's power. Their figures, each from M3::

    FIGURE flat func_SS_setup_slack 54.3 ps (limit at least 0 ps)
    FIGURE flat func_FF_hold_slack 6.6 ps (limit at least 0 ps)
    FIGURE dtc_part utilization 54.90 % (limit 48 to 56 %)
    FIGURE dtc_part clk_insertion_delay 186.1 ps (limit at most 350 ps)
    FIGURE dtc_part clk_skew 30.3 ps (limit at most 60 ps)
    FIGURE dtc_top clk_insertion_delay 344.4 ps (limit at most 350 ps)
    FIGURE dtc_top clk_skew 41.1 ps (limit at most 60 ps)
    HOLD CELLS FAIL: standard-cell power 7.034 mW, limit below 6.640 mW

The FIFOs' offsets on the routed partition, from the same check, in ps
ahead of the registers' median at SS, derates off:

=======  ===========  ===========
FIFO     write (50)   read (40)
=======  ===========  ===========
0        46.1         35.4
1        44.1         37.6
2        42.0         36.4
3        41.6         37.6
4        47.7         31.3
5        47.2         28.2
6        43.4         34.9
7        26.7         24.4
=======  ===========  ===========

The tables and the top's queues, planned at no offset, land within 10 ps of
their registers' median. FIFO 7, farthest from the clock pin, lands 23 ps
short of its write plan, inside the 25 ps that the check allows.

The truncation revision added 23 logic cells (77 with fill) and moved none
(``check-eco-changes``), and the limit-80 revision rewired 8 spares and 24
nets with no cell added, removed or moved, as in release 1.1. Both
equivalence proofs passed with their ``-fails`` twins, and both revisions'
grant traces matched the model.

Delay cells
-----------

We keep the kit's RVT delay cells in the hold repair. The trial (K5 against
K6) halved the count and the area at global route, and the release layouts
with 901 of them in each partition and 651 at the top route with no
violation in the router's own check and pass sign-off's routing, DRC, LVS
and electrical checks at both levels in all three revisions. Their delay is about twice as long at SS as at FF, as for
buffers, so they cost setup in the same proportion, which the setup bound
of the repair keeps in hand.

What was not checked
--------------------

* The hold repair on the routed layout loads the fast corner alone and does
  not see setup. It added 7 cells in the partition and 2 at the top, and
  sign-off judged setup after it.
* N3 shows the top's routed margin (8 ps) short of the spread at the
  partitions' pins (15.0 ps). Sign-off holds them at 6.0 ps or more, but no
  margin of ours bounds them.
* The partition's margins were derived on release 1.1, not re-derived on
  release 1.2, whose own spread (N3) they cover.
