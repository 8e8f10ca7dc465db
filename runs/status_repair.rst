Lane status repair of the top
=============================

Release 1.7 mends the top's lane status reads near a core reset, declares
the real ``cfg_clk`` waveform and narrows the status bus's crossing entry to
bit 15. The partitions do not change. Every top was laid out again from the
new netlist and signed off with the partitions' released views. Slack below
is in ps at SS for setup and FF for hold, the flow's own until a run says
sign-off.

Fault and mend
--------------

A reset reloads the ``cfg_clk`` phase and can stretch one ``cfg_clk`` period
to three ``clk`` periods, or four when both resets assert in consecutive
cycles. The register file loads ``cfg_rdata`` at its second ``cfg_clk`` edge
after the read address, and the register bus sampled the selected lane
status in every ``clk`` cycle. A read whose answer straddled a stretched
period therefore returned the status of one or two edges later, or, when the
address came two edges after the reset pin fell, the cleared status of the
partition. The bench's new ``status_reset`` run sweeps the address handshake
edge by edge across the fall of ``rst_n``, alone and with ``cfg_rst_n`` one
cycle before or after it. On the RTL of release 1.6 it failed (run Z8)::

    case status, rst_n alone: lane 3 status with its address at A = P+2 (P on a cfg_clk edge)
        read 00000000, right after edge A+1 it was 00f6052e
    case status, rst_n alone: lane 3 status with its address at A = P+0 (P on a cfg_clk edge)
        read 00fa0242, right after edge A+1 it was 00fa0241

The register file now toggles ``read_request`` with each address it takes,
and the register bus loads ``status_data`` three ``clk`` edges later through a
clock gate, which is the word as it stood right after the first ``clk`` edge
past the address. The register then holds until the register file answers.
No other place in the top counts ``clk`` cycles per ``cfg_clk`` period: the
write request and its done flag are toggles, and the register file holds the
write's address and data until the done toggle returns.

A first version loaded ``status_data`` through a load enable with a reset
(run Z1). Synthesis folded both into the 4:1 select of the partitions'
status buses, global placement pulled that select into the channel under
``u_part0``, and detailed placement then moved 769 cells by more than 20 um
(12.7 um on average, 327 um at most). The setup repair that followed left
3,110 more repair buffers in the routed top than the released one had, and
the top's standard-cell area rose to 5,225.1 um2 in sign-off, over the
release goal of 5,030. The clock gate keeps the released
select on the register's data input.

The bench's ``cfg_clk_out`` check now predicts every rising edge from the
reset pins instead of allowing periods of two and three cycles. On a divider
whose phase is reloaded by ``cfg_rst_n`` alone, it failed in the
``reset_core`` and ``status_reset`` runs (run Z7)::

    cycle 11363: cfg_clk_out period of 2 clk cycles

Layout
------

The 850 MHz top on the strip failed global route with the new netlist (run
Z2): 9,583 tracks of overflow against 4,532 in the released layout, 148% of
the routable tracks at (14.8, 267.9) um::

    [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill, up to 148% near (14.8, 267.9) um

Global placement of the two netlists is alike, and the congestion grew in
the west ends of all three channels, on the horizontal layers (M2 3,637,
M4 2,882 and M6 2,504 tracks, against 1,107, 1,162 and 846 for the released
netlist under the new constraints, run Z0). The repeater
chains of ``u_part1``'s return bus 0 show the cause. They run from its pins at
x = 70 to 76 um west along channel 2 and up to pair 0's return registers at
the west end of the top region. Those registers stood at x = 13 to 25 um in
the released layout and at x = 8 to 23 um in Z2, and the chains' second
repeater moved with them from x = 20 to 23 um to x = 9 to 11 um, into the
channel mouth beside the lane pins of the column. Channel 2 held 357 cells
west of x = 20 um in the released layout and 963 in Z2. Blocking the channel
mouths (run Z3) moved the hot spot to (58.1, 264.5) um at the same 148%. A
hard blockage over the top region's west end, 20 um wide and 20 um high
above the column, keeps pair 0's registers east of the lane pins. The top
then routes with 4,473 tracks of overflow, as the released one, moves cells
by 0.8 um on average at legalization and keeps 4,860.8 um2 of standard cells
(runs Z4 and Z5). The 1,000 MHz top on the strip has the same west end.
With the new netlist it overflowed global route by 1,597 tracks, 127% at the
mouth of channel 1 (8.0, 175.6) um, against 12 in the released layout, and
its detailed route left 2,478 violations, so the clock trim's extraction
refused the layout (657 faults, run Z6). With the blockage it routes with 16
tracks of overflow (run Z11). In the register-file derivative the blockage
raised the overflow from 165 to 3,540 tracks (Z4), and the short outline
routes with 203 without it, so the blockage is set for the two tops on the
strip with one queue macro.

The register-file derivative's top then missed setup on one lane input (Z5,
sign-off's slack check)::

    fail setup/func/SS: -0.00453 ns (at least 0), in_tdata[1019] to u_part3/in_tdata[251]

The routed stage's hold repair had put one ``HB1xp67`` on that input for a
1.2 ps shortfall (6.8 ps against the 8 ps margin at FF). That stage loads the
fast corner alone, so the repair's setup bound cannot see SS, where the cell
took 201 ps. With the cell swapped for a BUFx2, the input keeps 82.8 ps of
hold at FF and 113.3 ps of setup at SS. The top's routed stage now repairs
with plain buffers (run Z6). The partition's routed stage keeps the delay
cells, and its DEF and views are byte for byte those of release 1.6.

The tops' last layouts before the release run, in the flow's extraction:

============================  ==========  ===========  ===========  ==========
figure                        850 MHz     1,000 MHz    short        rf64
============================  ==========  ===========  ===========  ==========
run                           Z6          Z11          Z6           Z6
global route overflow         4,473       16           203          165
setup, SS                     +50.9       +33.4        +66.3        +68.5
hold, FF                      +9.1        +6.8         +9.2         +9.7
standard cells (um2)          4,860.8     4,926.6      4,696.9      5,168.7
============================  ==========  ===========  ===========  ==========

Constraints and crossings
-------------------------

Functional mode declares ``cfg_clk`` with edges 1, 2 and 5 of ``clk``, so it
falls half a ``clk`` period after it rises, as the clock gate makes it. Inside
the block only rising edges are used, and old RTL with the new SDC (run Z0)
routes as the released layout did (4,264 tracks of overflow). The crossing
entry of every top now names ``u_part*.reg_rdata[15]`` alone, and sign-off's
crossing check passes with it.

Release build (M8)
------------------

Run M8, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
``4136443``, rebuilt every level from the RTL and gave ``SIGNOFF PASS`` for
all sixteen configurations in one make, in 7,658 s. The partitions' DEFs
and views equal those of a rebuild of release 1.6 at ``3c9997c`` in its own
checkout, whose register-file derivative's top gave M7's DEF checksum
(``3874925f3a96b069``), so the partitions are the released ones. The tops'
DEFs equal those of Z6 and Z11 built in the working tree. Every project check
passed but two: ``check-hold-cells`` on the derivative's top (7.200 mW,
``signoff/pending``) and ``check-clock-tree`` on the short outline's top,
base and truncation revision alike::

    u_part2/ clk: clock pin at 166.9 ps, registers from 310.6 to 350.0 ps
    CLOCK FAIL: clk reaches a sink after 350.0 ps

The 850 MHz strip top passes ``check-hold-cells`` for the first time since
release 1.1: 643 hold-repair cells and 6.526 mW of standard-cell power
against 6.640 mW.

==============================  ===============  ===============  ===============
sign-off, M7 -> M8              850 MHz strip    1,000 MHz strip  rf64
==============================  ===============  ===============  ===============
setup at SS (ps)                +51.0 -> +59.2   +76.3 -> +33.4   +84.3 -> +76.3
hold at FF (ps)                 +2.8 -> +7.7     +7.7 -> +5.0     +7.0 -> +8.1
standard cells (um2)            4,972.1 ->       4,934.4 ->       5,069.5 ->
                                4,860.8          4,926.6          5,168.7
wire (um)                       625,390 ->       549,451 ->       653,598 ->
                                588,324          559,851          626,722
flat clock, insertion and       344.4, 41.1 ->   334.3, 36.9 ->   344.8, 39.5 ->
skew (ps)                       345.7, 49.6      332.6, 37.0      348.6, 43.6
hold-repair cells               791 -> 643       515 -> 591       745 -> 560
standard-cell power (mW)        7.034 -> 6.526   7.470 -> 7.472   7.253 -> 7.200
static drop at the top          1.98% -> 1.98%   1.78% -> 1.78%   1.97% -> 1.97%
==============================  ===============  ===============  ===============

The 1,000 MHz top lost 42.9 ps of setup. Its worst path is now a lane input
into ``u_part3`` (``in_tdata[956]``), as at 850 MHz. That loss was not traced
further, since the top passes. The mutants checks of M8 drew none of the new
lines: each top's ``mutants.csv`` lists 50 mutants, none on ``read_request``,
``read_seen``, ``capture_delay``, the capture gate or ``status_data``. The
hand-made mutants of Z9 and Z10 stand in for them.

Short outline's clock (Z12, M9, M10)
------------------------------------

The short outline's top of M8 reached its latest register 350.0 ps after the
clock pin, in ``u_part2``, where release 1.6's reached 341.7 ps. Its global
route fit priced ``u_part3``'s pin 17 ps later than the routed layout
(173.7 ps against 156.6 ps) and padded ``u_part2`` towards it, which the
released top's fit did not (2.3 and 2.6 ps short of the aim, one pad kept
in the new top only). The clock trim now runs on the short outline's top as
well, and takes pads out of a partition's chain that ends more than 9 ps
after its aim (run Z12)::

    clock trim: u_part2, 1 of 1 pads removed, about -5.3 ps from the aim of the chains without pads
    clock trim: u_part2 registers at 332.0 ps after the swaps

The 1,000 MHz top and the derivative's have no such chain, and their DEFs
and those of the 850 MHz top and the partitions are unchanged with the new
trim. Run M9, ``make OUTLINE=short signoff-grade SIGNOFF_FLAGS=--record``
from a clean checkout of ``32b3f17``, gave ``SIGNOFF PASS`` for the
partition and the top, and the flat clock check reads 343.1 ps and 50.0 ps.
Its truncation revision failed in sign-off's design check, because the short
outline's revision signs off with the strip's design files, which name the
strip's patched sources, and a make of the short outline alone never made
them. The full ``make signoff`` had only passed because the strip's chain
made them first. Run M10, ``make OUTLINE=short signoff-eco
SIGNOFF_FLAGS=--record`` in M9's checkout updated to ``1ee860e``, makes them
first and signed off the revision.
