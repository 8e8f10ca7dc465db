Register-file derivative
========================

The register-file derivative builds each of the top's eight output queues
from two kit ``fakeregfile_64x64`` banks instead of one
``fakeregfile_128x64`` (*Plan of tocantins-dtc*, Register-file derivative).
It is the 850 MHz grade on the strip, built with ``make QUEUE=rf64`` into
``build/rf64`` over the strip's released partitions in ``build/``. The
partitions were rebuilt with the derivative's flow scripts and their DEF,
GDS, LEF and Liberty checksums equal M6's, so their M6 sign-off runs stand.
Slack below is in ps at SS for setup and FF for hold, the flow's own until a
run says sign-off.

First build (J1)
----------------

The floorplan script sized the top region from the netlist at 116.6 um
(4,032.7 um2 of cells with scan twins, 3,745.3 um2 of banks), for a die of
130.95 x 480.6 um (62,935 um2, 3.67:1). The banks stood in two rows of
eight as planned, each queue's bank 0 flipped under its bank 1. At placement
the top kept +65.5 ps of setup and +33.8 ps of hold. Global route ended with
4,182 tracks of overflow on 3,722 edges, against 4,392 on the strip's top of
M6, and the congestion report places it in the lane port column west of the
partitions (x = 21 to 28 um), as on the strip, none in the queues' pin
channels. Setup at global route was +21.9 ps on the transport from
``u_part3`` (the strip's top read -99.5 ps there at the same stage). Detailed
routing ended with no violation.

Sign-off of J1 passed every check but ``record``, which had no row yet:
setup +74.8 ps, hold +7.2 ps, drop 1.62% on VDD at ``u_part2`` and 1.97% on
VSS at ``u_part3`` (68.5, 42.0), the same place as the strip's 1.98%. The
flat timing check read +74.8 ps and +7.0 ps. The flat clock check failed::

    u_part3/ clk: clock pin at 180.4 ps, registers from 313.5 to 343.7 ps
    dtc_top clk: own registers from 337.0 to 353.8 ps
    CLOCK FAIL: clk reaches a sink after 353.8 ps

The top region's tree has eight levels against the strip's six and came
30 ps later before its pads (322.8 against 292.8 ps). Its pads were fitted
to the partitions' latest register as the global route priced it, 378.4 ps,
with ``u_part3``'s pin at 217.2 ps. Routed, that pin came at 180.4 ps and the
partitions' latest register at 344.3 ps, so the top region ended 9.5 ps
after them. Every one of the 32 queue clock pins lay within 8 ps of its plan
(-7.6 to +4.2 ps).

Clock trim (J2)
---------------

The derivative took the 1,000 MHz grade's clock trim, which fits the trunk's
pads again on the extracted routed layout. It swapped two of the top
region's pads and brought its registers from 353.9 to 340.6 ps. Sign-off
then failed setup by 8.3 ps and the slew limit at two pins::

    fail setup/func/SS: -0.008276 ns (at least 0), in_tdata[1023] to u_part3/in_tdata[255]
    fail slew/func/SS: 2 pins over; worst u_part3/in_tdata[255] 0.3751 ns (at most 0.3199), hold13417/Y 0.3734 ns

The lane ports' budgets count from the mean arrival at the top region's
registers, so the trim moved the lanes' arrival 13 ps earlier with them. The
routed hold repair, which loads the fast corner alone, found three of
``u_part3``'s lane inputs 4.6 ps short of its 8 ps margin and put an
``HB1xp67`` on each. That cell drives the partition pin's 16 fF with a
0.37 ns edge at SS, which the repair cannot see.

Top region's aim (J3)
---------------------

The trim now takes the top region's aim as a setting. The derivative aims
the top region at the partitions' latest register instead of 5 ps short of
it (``TRIM_TOP_SHORT_PS=0``), and the 1,000 MHz grade keeps 5 ps. The trim
put the top region's registers at 344.8 ps, and the routed hold repair found
nothing under its margin (worst 8.5 ps) and added no cell. Sign-off's timing
checks passed (setup +84.3 ps, hold +7.0 ps, 13 of 13 electrical items),
and the flat clock check on J3's extraction read 344.8 ps of insertion and
39.5 ps of skew (``cfg_clk`` 342.6 ps and 11.2 ps).

``make QUEUE=rf64 dtc_top-queue`` reads the worst setup slack through the
queues on the routed top, in the flow's extraction:

=====================================  ============  ============
path                                   strip (M6)    derivative
                                                     (J3)
=====================================  ============  ============
read data to the output skids          +541.5        +527.4
into the read address and enable       +86.0         +135.5
into the write address, enable, data   +525.9        +469.3
=====================================  ============  ============

The bank mux costs the read data 14 ps. The tightest queue path is the read
decision into the banks' read address, which gained 49 ps. Why it gained
was not traced path by path.

Release build (M7)
------------------

Run M7, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
``09a435a``, rebuilt the derivative with every other configuration. Its top's
DEF equals J3's (checksum ``3874925f3a96b069``), and the strip's partitions
and top, whose layouts it stands on, equal those of M6 (``e30c3ec`` rebuilt
in a checkout of its own at the same thread count; 48 DEF, netlist and view
files compared, all equal). The strip's column below is therefore M6's
layout, signed off again in M7 with the same figures as M6's record. Slack
is sign-off's unless the row names the flat check or the flow's extraction.

==========================================  ==================  ==================
figure                                      strip top (M6       derivative top
                                            layout, M7 run)     (M7)
==========================================  ==================  ==================
setup at SS, functional (ps)                +51.0               +84.3
setup at TT, functional (ps)                +270.4              +282.8
setup at FF, functional (ps)                +377.6              +358.8
setup at SS, shift (ps)                     +438.6              +441.0
hold at SS, functional (ps)                 +20.5               +31.8
hold at TT, functional (ps)                 +11.4               +19.6
hold at FF, functional and shift (ps)       +2.8                +7.0
flat timing, setup at SS (ps)               +54.3               +74.8
flat timing, hold at FF (ps)                +6.6                +7.0
merge's pop decision into the queue's       +86.0               +135.5
read address and enable (ps, flow)
read data to the output skids (ps, flow)    +541.5              +527.4
clock insertion, skew, flat (ps)            344.4, 41.1         344.8, 39.5
``cfg_clk`` insertion, skew, flat (ps)      322.4, 10.5         342.6, 11.2
queue register-file clock pins, ps ahead    16 pins, -3.0 to    32 pins, -7.6 to
of the registers' median (plan 0, -25 to    +6.3                +4.2
+10 allowed)
static drop, VSS peak                       1.98% at            1.97% at
                                            ``u_part3``         ``u_part3``
                                            (68.5, 42.0)        (68.5, 42.0)
static drop, VDD peak                       1.63% at            1.62% at
                                            ``u_part2``         ``u_part2``
global route overflow (tracks)              4,392               4,182
wire length (um)                            625,390             653,598
hold-repair cells (power)                   791 (0.226 mW)      745 (0.123 mW)
standard-cell area (um2)                    4,972               5,069
die (um2)                                   60,106              62,935
utilization (%)                             77.6                76.7
standard-cell power (mW)                    7.034               7.253
power with macros (mW)                      334.6               380.4
==========================================  ==================  ==================

The pop decision's and read data's rows are ``make dtc_top-queue`` on J3's
layout, which M7's equals. Each bank stands in sign-off's drop analysis at
5.71 mW, its Liberty power on the workload (4.71 mW) and the 1.0 mW that the
limits add for each register file; the sixteen banks and the four partitions
(70.47 mW each) are the macros it powers. The standard-cell power misses the
hold-cell check's bar of 6.640 mW as the strip's top does (``signoff/pending``).

The truncation revision's top (``dtc_top_rf64_eco``) stands on the released
truncation partition's views, and sign-off's frozen check found no change of
ports, netlist, clock tree, logic, placement, pins, outline or any layer
against the derivative's base top. It signed off with the base top's figures
within 0.1 ps (setup +84.3 ps, hold +7.0 ps, drop 1.97%), and the flat clock
check read 344.8 ps and 39.4 ps. In M7 the project's checks passed on the
base derivative (scan flush, known reset, flat timing, figures, clock tree,
grant traces, scan paths and hold cells, each with its ``-fails`` twin
failing; the grant traces read the RTL and the partition's netlists, which
the derivative shares with the strip), but ``check-hold-cells`` on the
standard-cell power, as listed in ``signoff/pending``. On the truncation
revision's top the scan flush, known reset, flat timing, figures, clock tree
and scan path checks passed. The hold-cell
check counted 745 hold-repair cells at the derivative's top against 791 at
the strip's, and 7.253 mW of standard-cell power against 7.034 mW: the
derivative's top has 1,034 more placed cells (its banks' muxes, the wider
region's buffers) and 28,208 um more wire.

Run M7 took 10,117 s for all sixteen configurations, of which the
derivative's two top sign-offs and checks ran after the strip's 850 MHz
grade, beside the 1,000 MHz grade and the short outline. The derivative's
hand-off views (run H8, ``runs/handoff.rst``) passed the view check.
