1,000 MHz grade
===============

The block gets a second speed grade at 1,000 MHz from the same RTL and
scripts on the 850 MHz grade's outline (*Plan of tocantins-dtc*, 1,000 MHz
grade). These runs took the 850 MHz grade's flow to the new clock, found
what it missed, and closed it. Runs V1 to V7 were built in place with
``make GRADE=g1000`` and eight threads. Their slacks are the flow's at global
route unless a sign-off run is named.

Trial
-----

Run V1 (commit ``990035e``) is the 850 MHz grade's flow as it stood, with
only the constraints at 1,000 MHz. Both levels reached global route and
were taken on to sign-off to see the rest. The global route stage wrote
every setup endpoint with its startpoint, and
``scripts/endpoint_classes.py`` sorted them (run again on V1's databases
after the report was added):

::

    dtc_part: 12603 endpoints, 1 failing
    class                       failing  below 20 ps  worst ps  worst endpoint
    scan                              1            5     -11.5  scan_out[6]
    FIFO write side                   0            0     565.6  g_fifo[1].u_fifo.u_memory.u_macro/wdata_in[47]
    FIFO read side                    0            0     154.9  g_fifo[5].u_fifo.u_memory.u_macro/ren_in
    lane ports                        0            0     117.1  in_tready[2]
    transport                         0            0      50.9  xfer_data[163]
    configuration bus                 0            0      41.8  g_lane[1].u_lane.u_lookup.u_table.u_macro/waddr_in[3]
    table read                        0            0      25.6  g_lane[0].u_lane.u_converter.product_high[14]$_DFF_P_/D
    window test                       0            1      17.1  g_lane[2].u_lane.u_window.tested_mask[1]$_DFF_P_/D
    converter                         0            0      37.3  g_lane[3].u_lane.u_converter.point_phi[14]$_DFF_P_/D
    allocator loop                    0            0      67.3  g_fifo[7].u_fifo.occupancy[5]$_SDFFE_PP0P_/D
    dtc_top: 15884 endpoints, 0 failing
    transport from u_part3            0            0      83.5  g_pair[3].u_transport.g_output[0].stored[47]$_DFF_P_/D
    transport from u_part2            0            0      89.4  u_part2/xfer_pop[7]
    transport, top side               0            0      44.8  g_pair[2].u_transport.count[1][3]$_SDFFE_PP0P_/D
    register file                     0            0      48.2  u_part3/reg_addr[1]
    merge read loop                   0            0      64.1  g_pair[0].g_output[0].u_merge.read_pointer[0][5]$_SDFFE_PP0P_/D
    lane ports                        0            0      56.7  g_pair[0].g_output[0].u_output_lane.u_entry_1_gate.u_icg/ENA
    AXI4-Lite                         0            0     525.4  cfg_rdata[1]

The only failing endpoint is a functional-mode path from a lockup latch to
``scan_out[6]``, which the top takes as false. The flow's repair had put a
fifth of the cells on LVT (a tenth at 850 MHz) and none on SLVT. The
partition's sign-off run then failed one goal: the faster netlist (15,498
cells after synthesis, 2,517.5 um2, against 15,126 and 2,468.5 um2) sized
the partition 122.1 um wide, and its die came to 9,658.9 um2 against the
9,600 allowed.

Outline and clock offsets
-------------------------

Run V2 (``6aea65a``) gave the grade's partition the 850 MHz grade's 2,199
sites. The denser placement then stopped the clock tree script: the ten
nearest tree nets all reached lane 2's table later than its plan allowed
(``no tree net early enough``, 184.8 to 225.3 ps against 178.6 ps), while
region and branch nets further down the list reached it by about 100 ps.
The fit now tries up to 30 nets. All of the 850 MHz grade's fits succeed
within ten, and its partition came out equal to run M3's (``final.def``
compared by checksum). V2's partition passed every sign-off check but the
record: setup +27.1 ps at SS, hold +4.5 ps at FF, static drop 0.98%,
placed utilization 55.4% (limit 56%). The FIFO clocks landed 37.4 to 42.9 ps
(write) and 16.4 to 37.9 ps (read) ahead of the registers, inside the
tolerance (plan, Offset tolerance). The top's global route then met setup
with +3.1 ps at SS, and no endpoint of any class failed.

Power grid
----------

The 850 MHz grade's top read 1.98% of drop (run M3). Sign-off takes each
partition's current in at the middle of its M6 pin straps, and the current
file of M3 shows 85 of ``u_part3``'s 104 mA of VSS current rising through
the one M7 VSS strap over its centre line. At 1,000 MHz a partition draws
82.7 mW instead of 70.5 mW, so the drop scales to about 2.32%.

=====  ===========================================  =========  ==========  ==========
run    grid of the 1,000 MHz top                    drop (VSS  flat clock  flat clock
                                                    worst)     insertion   skew
=====  ===========================================  =========  ==========  ==========
V3     a pair beside the centre pair on either      1.75%      357.5 ps    62.9 ps
       side, over every partition and in the core
V5     one pair on the west side only               --         351.4 ps    66.0 ps
V6     no extra M7, M8 at 1.0 um on a 3 um pitch    2.05%      344.6 ps    57.8 ps
V7     V6, and a pair on either side over the       1.78%      344.6 ps    57.8 ps
       southernmost partition alone                 (VDD)
=====  ===========================================  =========  ==========  ==========

V3 (``fa7ce56``) took the drop to 1.75%: the central VSS strap over
``u_part3`` carried 57 of 122 mA and its neighbours 39 and 15 mA. But the
clock spine, which runs beside the central pair down to the partitions'
clock pins, moved about 2 um east, and the global route estimate that the
tree script pads the partitions' taps to put the partitions' registers at
366.4 ps instead of 349.2 ps (the same partition with the old grid). The
padded partitions then came later than the latest one, and the flat clock
check read 357.5 ps of insertion and 62.9 ps of skew against 350 and 60.
V5 kept the east side free, but the estimate still rose to 367.6 ps. V6
took the extra M7 away and gave the M8 mesh straps half as wide at half the
pitch, the same share of the layer, so that every M7 strap meets it every
3 um. The clock came back (352.4 ps estimated, 344.6 ps and 57.8 ps flat),
and the drop fell to 2.05% at ``u_part3``'s VSS, the only place over 2%:
``u_part3`` is the southernmost partition, 50 um from the first VSS bump
row, while the other partitions read at most 1.59% on VSS and 1.78% on VDD.
V6 also padded the partition's third-level clock cells that came more than
6 ps early (15 ps at 850 MHz), which moved the partition's own skew from
49.7 to 49.2 ps only. V7 (``fd70675``) puts the extra pairs over
``u_part3`` alone, where the spine ends. Its VSS drop there fell to 1.54%,
and the worst on either rail is now 1.78% on VDD at ``u_part1``, which no
change touched. The spine's estimate stayed at 352.4 ps and the flat clock
check read V6's figures again.

FIFO 7's write clock
--------------------

The own checks of run M4 (below) found one register-file pin outside its
tolerance: FIFO 7's write clock in the grade's partition landed 21.4 ps ahead
of the registers' median, against a plan of 50 ps and a floor of 25 ps::

    FIGURE dtc_part offset g_fifo[7].u_fifo.u_memory.u_macro/wclk 21.4 ps ahead (plan 50.0 ps, from 25.0 to 60.0 ps)
    CLOCK FAIL: g_fifo[7].u_fifo.u_memory.u_macro/wclk is 21.4 ps ahead of the registers' median, planned 50.0 ps

The tree script had fitted it 42.5 ps ahead on placement estimates, and its
long leaf wire came 21 ps later on the routed layout. V6's third-level clock
pads (6 ps) had moved the registers' median and the nets that the fit could
take. Run V8 went back to the 850 MHz grade's pads (15 ps) on the same
commit: FIFO 7's write clock landed 37.3 ps ahead and the partition passed
its clock check (skew 49.9 ps), but the top's tree script then put the
partitions' registers at 376.1 ps instead of 352.4 ps, and the flat clock
check read 351.3 ps of insertion and 68.6 ps of skew. M4's layout stays, and
the pin stands in ``signoff/pending``.

Hold spread and margins
-----------------------

Run V4 measured the flow's hold at FF against sign-off's at every endpoint
of V2 and V3, as N2 and N3 did for the 850 MHz grade. All 8,753 partition
and 15,882 top endpoints joined. The figures and the margins that follow
from them are in the plan (Hold). The largest extracted differences were
4.45 ps in the partition (a FIFO's write data pin) and 7.68 ps at the top
(a transport register), and the top's partition pins, a class of their own,
reached 7.30 ps (``u_part1/reg_wr``), against 15.0 ps at 850 MHz (N3).

Scan enable and the scan path check
-----------------------------------

The own checks on V2 and V3 failed ``check-scan-paths`` on the partition:
at 1,000 MHz the setup repair had put a pair of inverters on the scan enable
tree (``rebuffer1829`` and ``rebuffer1830``), and the check followed
buffers alone. It now follows inverters too and refuses an odd count. Its
``-fails`` twin gained a top layout whose first buffer on ``scan_en`` is an
inverter, which it refuses.

Release run
-----------

Run M4 (``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
``85d3ed2``) built both grades from the RTL to GDS and signed off all ten
configurations. The grade's layouts came out equal to those of V6 (partition)
and V7 (top), checked by the DEFs' checksums, and the 850 MHz grade's equal
to run M3's. Every figure of the 850 MHz grade that the record holds came out
the same as M3's to the record's rounding, so none moved beyond its 2%.

======================================  ===============  ===============  ===============  ===============
figure                                  partition,       partition,       top,             top,
                                        850 MHz          1,000 MHz        850 MHz          1,000 MHz
======================================  ===============  ===============  ===============  ===============
setup at SS / TT / FF (ps)              +74.7 / +156.1   +25.6 / +86.5    +51.0 / +270.4   +26.0 / +217.0
                                        / +185.6         / +114.7         / +377.6         / +302.1
hold at SS / TT / FF (ps)               +32.3 / +19.7    +29.6 / +16.9    +20.5 / +11.4    +36.2 / +22.1
                                        / +4.4           / +3.3           / +2.8           / +5.3
flat timing, setup SS / hold FF (ps)    --               --               +54.3 / +6.6     +29.5 / +5.3
SLVT share                              0%               0%               0%               0%
LVT share, routed                       10.4%            22.5%            15.5%            22.1%
cells after synthesis                   15,126           15,498           22,705           23,119
cells placed                            18,557           19,050           33,254           33,854
standard-cell area (um2)                2,804.1          2,857.6          4,972.1          5,036.0
standard-cell power (mW), of it         4.358 (1.552)    5.279 (1.555)    7.034 (1.045)    7.964 (1.048)
leakage
hold-repair cells                       996              964              791              698
static drop                             0.84%            0.98%            1.98%            1.78%
clock insertion / skew at SS (ps)       186.1 / 30.3     194.7 / 49.2     344.4 / 41.1     344.6 / 57.8
placed / routed utilization             54.9% / 56.7%    55.4% / 57.3%    --               --
======================================  ===============  ===============  ===============  ===============

The top's clock figures are the flat check's, with the partitions' registers.
Power is sign-off's on the workload at its power corner (TT); leakage is the
standard cells'. The grade has fewer hold cells. In the partition its
margins are 1 ps lower, and at the top most of the difference lies in the
partitions' inputs (181 cells against 261), which was not traced further.
The grade's worst setup path at the top is an input lane into ``u_part3``
(``in_tdata[171]``, +26.0 ps). In the partition it is a table's write data
from the register bus port (``reg_wdata[38]``, +25.6 ps), then the
window-test stage (+29.6 ps).
``make GRADE=g1000 dtc_top-transport`` gives +209.2 ps on push, +61.6 ps on
pop and +111.5 ps on return from ``u_part3``.

The grade's routed levels (``make GRADE=g1000 build/g1000/dtc_top/final.png
build/g1000/dtc_part/final.png``). The pictures are those of release 1.4,
from M5's build (``clock_margin.rst``), whose floorplan, grid and macros are
those of M4:

.. image:: ../doc/images/dtc_top_g1000_routed.png
   :alt: routed top of the 1,000 MHz grade, u_part0 at the north and u_part3 at the south
   :width: 160

.. image:: ../doc/images/dtc_part_g1000_routed.png
   :alt: routed partition of the 1,000 MHz grade, tables at the west edge and the FIFO cluster at the east
   :width: 400

Not checked
-----------

* The grade's register-file views are the same typical-only estimates as
  the 850 MHz grade's, with their power scaled by the specification.
* The partition's drop (0.98% of 1%) is set by the tables' own supply pins,
  and no strap of the partition was changed for it.
