Limit-80 revision in metal
==========================

Run L1 made the limit-80 revision on the routed truncation partition of run
E6 with ``flow/limit80_part.tcl`` (*Limit-80 ECO*), and L2 timed the base
top with its views. Both passed sign-off in ``make signoff
SIGNOFF_FLAGS=--record``.

Spares used
-----------

Each lane took the nearest free AOI21 and inverter, measured from the middle
of the cells that each one serves (straight-line distance between centres):

======  ======================  ========  ======================  ========
lane    AOI21                   distance  inverter                distance
======  ======================  ========  ======================  ========
0       ``spare_lane0_aoi210``  4.2 um    ``spare_lane0_inv1``    1.4 um
1       ``spare_lane1_aoi210``  3.4 um    ``spare_lane1_inv1``    1.4 um
2       ``spare_lane2_aoi210``  2.4 um    ``spare_lane2_inv1``    1.4 um
3       ``spare_lane3_aoi210``  5.0 um    ``spare_lane2_inv0``    0.4 um
======  ======================  ========  ======================  ========

Lane 3's inverter comes from lane 2's island, which stands 0.1 um from its
own. Eight of the partition's 266 spares are now in use.

The stage routed 24 nets again: count bits 4 to 6 of each lane (12 nets),
the four islands' tie nets, each lane's limit net, whose driver changed, and
the four new nets from the inverters to the truncate gates. The router
reported no violation.

Layers
------

``make dtc_part_limit80-layers`` compares the final DEF with the truncation
revision's:

=====  =============  ============  ============
layer  shapes before  shapes after  nets changed
=====  =============  ============  ============
M2     77,964         77,965        24
M3     62,792         62,804        24
M4     25,495         25,503        16
M5     14,843         14,841        8
M6     2,781          2,780         5
V1     62,060         62,063        24
V2     78,043         78,058        24
V3     27,732         27,742        16
V4     11,621         11,623        8
V5     5,270          5,268         5
=====  =============  ============  ============

No cell was added, removed or moved, fill included (98,251 components in
both), and no supply shape changed on any layer. Sign-off's frozen check
agrees: base layers, ports, pins, pin order, outline and clock tree with 0
changes, cells added, removed and moved 0, nets rerouted 24.

Timing
------

The upper count bits feed the limit, the request gating and the allocator in
one cycle. ``make limit-paths`` gives their worst setup slack at SS in the
flow's own timing of the routed partitions:

======  ===========  ===========  ======
lane    truncation   limit80      change
        (E6)         (L1)
======  ===========  ===========  ======
0       +105.6 ps    +80.8 ps     -24.8
1       +83.7 ps     +55.0 ps     -28.7
2       +81.8 ps     +51.5 ps     -30.3
3       +95.7 ps     +63.8 ps     -31.9
======  ===========  ===========  ======

Every path ends at a FIFO's occupancy. The AOI21 is an x1 RVT cell and
drives the limit net, which the truncation revision drove with an LVT NOR2
beside the count registers, and the inverter adds a gate on the truncate
path. A first version of the stage made "bits 5 and 4 both low" with a NAND2
and an inverter and fed that to both compares, three gates deep on the
request path; it lost 38 to 43 ps on the same paths and was dropped. The
partition's worst path is still the window-test stage, so sign-off reads the
same worst slack on both revisions:

===========================  ==========  ==========
figure                       E6          L1
===========================  ==========  ==========
worst setup slack at SS      +50.0 ps    +50.0 ps
worst hold slack at FF       +11.0 ps    +11.4 ps
static IR drop               0.84%       0.84%
power on the workload        70.7 mW     70.7 mW
===========================  ==========  ==========

Equivalence
-----------

``make dtc_part_limit80-equiv`` proves the routed netlist equal to the RTL
patched to 80, with scan held off, and ``dtc_part_limit80-equiv-fails``
passes because the same proof against the truncation RTL ends not
equivalent. Sign-off's ``equiv`` and ``rtl`` checks pass on the revision
too.
