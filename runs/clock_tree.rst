Clock trees of both levels
==========================

Run C0 builds both levels of the reshaped floorplan (partition die 120.9 x 79.1 um, top
131.0 x 459.0 um) at commit ``1812b19`` with the trees that the tree builder makes from
its defaults. Run C1 builds the same floorplan at commit ``8828eae`` with the scripted
trees described in *Plan of tocantins-dtc*, Clock structure. Both were built with
``make THREADS=4`` and measured with the clock tree check of ``d872d6c``, which times the
top flat. C0 was measured on the router's own extraction, C1 on sign-off's
(``signoff run ... --only timing``, then ``make CHECK_STAGE=final check-clock-tree``).
All delays are at SS with derates set to one.

Cause
-----

On the first floorplan (the layouts of runs P4 and T3, rebuilt with four threads to the
same tree) the partition's registers were reached 186 to 210 ps after its clock pin. The
tree had five or six stages of 33 to 50 ps each, as our listing of the routed partition
shows (arrivals in ps)::

    level  kind       cells   fanout   in_min   in_max  out_max
    1      repeater       1      6.0     21.2     21.2     56.9  BUFx16f 1
    2      repeater       6      7.3     59.7     63.0     96.4  BUFx16f 6
    3      gate          35      1.0     89.4    102.4    145.8  ICGx1 35
    4      repeater      46      7.1    122.9    146.4    196.2  BUFx16f 34 BUFx6f 8 BUFx8 4
    4      gate          14      1.0    123.5    135.5    170.3  ICGx1 14
    5      repeater     281     13.4    153.7    173.5    209.2  BUFx4 145 BUFx16f 34 ...

* The root stood at (42, 39), 43 um below the clock pin, so the port reached it after
  21 ps.
* Two levels of buffers stood between the root and the gates.
* Each of the 49 clock gates was the kit's ICGx1 (35 to 45 ps), which drove a single
  buffer behind it (about 50 ps), and that buffer drove the leaves.
* Half the leaves were BUFx4 with 13 registers each.

The partition has 3,812 sinks: 3,129 registers behind 49 gates (28 to 438 each, a
gate's registers spread over up to 70 um), 659 free registers and the 24 clock pins of
the register files, 25 fF each. At the top the builder chained BUFx16f buffers down
the strip to the partition pins (200 to 209 ps) and balanced the top's own registers to
the partitions' registers, 185 to 190 ps further, which gave the 389 ps of the check.

A stage costs 25 to 40 ps at SS, and wires on M4 to M6 (12 to 20 ohm/um) add 10 to 35 ps
to every long net. Four cell levels are the fewest that reach 3,800 sinks through the
gates. With every wire's resistance and capacitance taken out, our first four-level tree
read 108 to 138 ps in placement estimates, and 143 to 220 ps with its wires. So the
130 ps that we aimed at would need a tree without wires.

Fix
---

The partition now takes three roots at its clock pin, nine region buffers, the gates and
free drivers on one level and leaves of at most 24 gated or 16 free registers. Every sink
sees four cells, and 47 free registers behind a pad see five. Sizes are then evened out
level by level. The top takes a root at its clock pin, one spine repeater over
``u_part1``, a tap over each partition pin, pads that bring the partitions' registers
together, and the builder's tree for the top region, padded as a whole to the partitions'
registers.

==============================  ===================  ===================  ===================
figure                          first floorplan      C0, builder          C1, scripted
                                (P4, T3)
==============================  ===================  ===================  ===================
partition insertion delay       210 ps               205.1 ps             176.9 ps
partition skew                  24 ps                17.5 ps              30.7 ps
partition tree cells            344 buffers,         283 buffers,         263 buffers,
                                49 ICGx1             49 ICGx1             49 gates resized
cells to a partition sink       4 to 6               4 to 5               4 to 5
partition clock pins at top     200 to 209 ps        199 to 208 ps        166 to 175 ps
top clk insertion delay         389 ps (own)         401.7 ps (flat)      333.4 ps (flat)
top clk skew                    17 ps (own)          29.3 ps (flat)       39.2 ps (flat)
top cfg_clk insertion delay     386 ps               388.7 ps             313.2 ps
top cfg_clk skew                10 ps                8.0 ps               8.1 ps
top tree buffers                464                  612                  657, 13 of them in
                                                                          the trunk
cells to a top register         10 to 12             9 to 11              10 to 11
hold buffers, partition         not recorded         3,408                3,277
hold buffers, top               not recorded         3,154                3,040
setup / hold, partition         +58.6 / +10.0 ps     +53.8 / +10.4 ps     +55.2 / +10.8 ps
setup / hold, top               +105.3 / +10.7 ps    +103.3 / +11.6 ps    +66.3 / +2.3 ps
==============================  ===================  ===================  ===================

The first floorplan's top figures are the old check's, over the top's own registers
only. Cell counts take the gates in, and hold buffers add the tree step's and the
global route's. The setup and hold of C0 are the flow's final report on the router's extraction;
those of C1, P4 and T3 are sign-off's, setup at SS and hold at FF. Flat timing of C1
(``make CHECK_STAGE=final check-flat-timing``) gives +55.0 ps setup at SS and +10.9 ps hold
at FF.

Lines from C1::

    FIGURE dtc_part clk_insertion_delay 176.9 ps (limit at most 350 ps)
    FIGURE dtc_part clk_skew 30.7 ps (limit at most 60 ps)
    u_part0/ clk: clock pin at 169.0 ps, registers from 296.1 to 326.9 ps
    u_part1/ clk: clock pin at 171.3 ps, registers from 298.5 to 329.3 ps
    u_part2/ clk: clock pin at 166.4 ps, registers from 294.2 to 325.0 ps
    u_part3/ clk: clock pin at 174.5 ps, registers from 302.6 to 333.4 ps
    dtc_top clk: own sinks from 301.6 to 315.2 ps
    FIGURE dtc_top clk_insertion_delay 333.4 ps (limit at most 350 ps)
    FIGURE dtc_top clk_skew 39.2 ps (limit at most 60 ps)
    FIGURE dtc_top cfg_clk_insertion_delay 313.2 ps (limit at most 350 ps)
    FIGURE dtc_top cfg_clk_skew 8.1 ps (limit at most 60 ps)

and the routed partition's own listing (``flow/clock_report.tcl``, router's extraction)::

    level  kind     count  fanout   in min   in max  out max  cells
    1      buffer       3     3.3     15.1     15.3     45.0  BUFx16f 3
    2      buffer       9     7.2     48.5     58.8    102.6  BUFx24 9
    2      gate         1     4.0     55.5     55.5     82.6  ICGx8DC 1
    3      buffer      21     4.0     83.5    110.3    139.0  BUFx16f 8 BUFx5 4 BUFx24 3 ...
    3      gate        48     3.0     84.1    113.3    141.5  ICGx8DC 34 ICGx5 8 ICGx4 6
    4      buffer     227    16.6    112.0    146.4    174.7  BUFx12f 85 BUFx16f 59 BUFx5 42 ...

The -fails twin of the check refused the partition's SPEF with twenty times the
capacitance on every clock net, alone (656.2 ps) and in the flat top (795.6 ps).

The trunk's two long nets were routed on M7 for 190.8 of 200 um (root to repeater) and
179.5 of 184 um (repeater to the taps). Sign-off's structure, equiv and rtl groups pass
on both levels of C1, so the resized gates and the added buffers keep every register's
clock. The partition also passes gatesim, placement, routing, DRC and LVS, and the top
placement and routing. Our own checks ``check-scan-paths``, ``check-figures``,
``check-reset-known/netlist``, ``check-scan-flush``, ``check-grant-trace`` and
``check-flat-timing`` pass on C1 (``CHECK_STAGE=final``).

What did not work
-----------------

* Our first four-level tree without balancing left 55 ps of skew in the partition,
  because regions near the clock pin come early. Stepping cells along ladders and a
  pad ahead of the earliest third-level cells brought it to 30 ps.
* BUFx24 is slower than BUFx16f and BUFx12f below about 40 fF (33, 31 and 30 ps at
  25 fF), so the first ladders made late leaves slower.
* Clocking the register files one stage early helped their 50 ps hold time, but
  stretched the partition's own skew to 58 ps with them, which leaves nothing of the
  60 ps for the top. They are now reached with the registers.
* Wires of twice the width and spacing on the trunk made the global route's estimate of
  the spine 35 ps faster, but not the extraction, which left the padded partition pins
  33 ps apart, so the rule was dropped.
* A spine repeater in every channel brought ``u_part3``'s pin about 40 ps later than the
  one repeater over ``u_part1`` (global route estimate).
* Placement estimates price the spine as M5 wires, 58 ps for 194 um where the route
  gives 34 ps, and the global route put the unbuffered end of the spine at
  ``u_part3`` 20 ps later than extraction did. A tap at every partition pin and pads fitted
  on a global route fixed both.
* Twelve regions in place of nine gained 4 ps in the partition, but the top rebuilt on
  that partition's views overflowed at global route in the channels beside the column
  of lane port buffers (x = 7 to 15 um), so we kept nine.

Not checked
-----------

Of sign-off's groups, timing, structure, equiv, rtl, placement and routing ran on C1 at
both levels, and gatesim, DRC and LVS on the partition alone. The top's gate-level
simulation, DRC and LVS, and every other group, were not run on the new trees, which
resize the partition's 49 gates from ICGx1 to ICGx8DC, ICGx5 and ICGx4 (LVT) and add
fixed cells in the top's channels.

The top's hold at FF is +2.3 ps on its own, against +10.7 ps in T3, on one endpoint of
15,856 (a path from ``scan_in[3]`` to a scan input, timed from the mean clock arrival).
All others keep 10 ps, and the flat check gives +10.9 ps. The insertion delay leaves
16.6 ps to the limit, and the pads are fitted on estimates that came within 10 ps of
extraction in the runs above, which is all the testing they have had. The top's first
global route still overflows by over 170,000 tracks before its rounds clear it.

The truncation ECO (E1 to E3) and the hand-off views (H1, H2) were made on the builder's
trees and were not rebuilt on C1.
