Spare cells in both levels
==========================

Runs P7 and T6 rebuilt both levels from the RTL with spare-cell islands
(``flow/spares.tcl``, *Plan of tocantins-dtc*, Spare cells) and with the hold
repair on the routed layout (``hold.rst``). E6 and E7 then rebuilt the
truncation revision on the new base with the unchanged ``flow/eco_part.tcl``.
All four passed sign-off in ``make signoff SIGNOFF_FLAGS=--record``.

Placement
---------

The stage runs after global placement. The islands of the units come first,
and coverage islands follow at the register farthest from every island.

==============================  ==============  ==============
figure                          partition (P7)  top (T6)
==============================  ==============  ==============
registers                       3,780           6,798
islands of units                12              19
islands added for coverage      7               7
spare cells                     266             364
spare area                      28.8 um2        39.4 um2
share of the standard cells     1.15%           0.95%
farthest register from an       19.7 um         22.5 um
island
==============================  ==============  ==============

In the partition the islands of lanes 0 and 1 stand 0.6 um apart, and those
of lanes 2 and 3 0.1 um apart, since the placer put the four lanes' status
registers together near the north edge (y = 73 um). The window test of lane 1, the allocator and
FIFOs 1, 3 and 7 share a neighbour's island. Of the seven coverage
islands, four sit within 4 um of the die's west or south edge, two more in
its west quarter and one in its south-east corner.
At the top the islands lie in the top region north of the partitions, and
the register file's has its flop on ``cfg_clk``. The stage's report is
``reports/spares.txt`` of each level's build.

The spare flops were stitched into the chains by location like the other
scan flops: the partition's eight chains went from 472 or 473 flops to 474 or 475,
and the scan flush check passes on both levels. The clock tree took the
partition's 19 flops as free registers (678 of them now) and the top's 26 on
its own tree.

Before and after
----------------

Sign-off figures of the layouts without spares (P6 and T5, as rebuilt by
run M1) and with them (P7 and T6). The top's hold also has the routed
repair of ``hold.rst`` in it, and both levels' synthesis of the top changed
with the partition's new views (256 more cells after synthesis).

===============================  ==========  ==========  ==========  ==========
figure                           P6          P7          T5          T6
===============================  ==========  ==========  ==========  ==========
worst setup slack at SS          +55.2 ps    +50.0 ps    +66.3 ps    +55.3 ps
worst hold slack at FF           +10.8 ps    +11.4 ps    +2.3 ps     +12.2 ps
cells placed                     20,512      20,606      33,765      34,184
standard-cell area               2,974 um2   2,989 um2   5,016 um2   5,127 um2
utilization, routed              58.6%       58.7%       --          --
utilization, placed              54.6%       54.9%       --          --
static IR drop                   0.84%       0.84%       1.98%       1.98%
power on the workload            70.7 mW     70.7 mW     334.9 mW    335.0 mW
clock insertion, own check       176.9 ps    177.5 ps    333.4 ps    337.7 ps
===============================  ==========  ==========  ==========  ==========

The partition's worst setup path is the same window-test stage in both
(``curvature_low`` to ``tested_mask`` of lane 1). It lost 5 ps in the
rebuild. The placement around it changed with the spares, but the cause was
not traced further. The top's worst setup moved from an input lane
into ``u_part3`` at +66.3 ps to another at +55.3 ps; the lane budget is
judged against the partition's new view, whose input arcs changed with its
layout. The top's own clock tree check gives 337.7 ps of insertion and
42.3 ps of skew (limits of our own, 350 and 60 ps), and flat timing of both
levels gives +49.9 ps of setup and +11.7 ps of hold.

Nothing failed. The die, the channels and the outline stay as they were, as
the floorplan is made before the spares.
