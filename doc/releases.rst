Releases of tocantins-dtc
=========================

Each release is a commit whose revisions were rebuilt from the RTL to GDS and
signed off by ``make signoff`` in a clean checkout, in the run named below.
Release 1.6 stays buildable from ``09a435a``, release 1.5 from ``c2242e6``, release 1.4 from ``527242d``,
release 1.3 from ``1cd51d5``,
release 1.2 from ``06e6c3f``, release 1.1 from ``529fca4`` and release 1.0
from ``75e0ef5``, where
``make signoff`` rebuilds and signs off their revisions as before. Runs are
listed in ``runs/runs.rst``.

=======  ===================  =========================================
release  sign-off run         revisions
=======  ===================  =========================================
1.7      M8 from ``4136443``  base, truncation and limit-80 at 850 MHz,
         (short outline: M9   base and truncation at 1,000 MHz, base and
         from ``32b3f17``,    truncation at 850 MHz on the short outline
         M10 at ``1ee860e``)  and of the register-file derivative
1.6      M7 from ``09a435a``  base, truncation and limit-80 at 850 MHz,
                              base and truncation at 1,000 MHz, base and
                              truncation at 850 MHz on the short outline
                              and of the register-file derivative
1.5      M6 from ``e30c3ec``  base, truncation and limit-80 at 850 MHz,
                              base and truncation at 1,000 MHz, base and
                              truncation at 850 MHz on the short outline
1.4      M5 from ``3dc16af``  base, truncation and limit-80 at 850 MHz,
                              base and truncation at 1,000 MHz
1.3      M4 from ``85d3ed2``  base, truncation and limit-80 at 850 MHz,
                              base and truncation at 1,000 MHz
1.2      M3 from ``d6f4a9b``  base, truncation and limit-80
1.1      M2 from ``529fca4``  base, truncation and limit-80
1.0      M1 from ``75e0ef5``  base and truncation
=======  ===================  =========================================

Release 1.7
-----------

Release 1.7 mends the top's lane status reads near a core reset, declares
``cfg_clk`` with its real waveform and narrows the crossing entry of the
partitions' status buses to bit 15 (``runs/status_repair.rst``). A read now
returns the status as it stood right after the first ``clk`` edge past its
address handshake however long the ``cfg_clk`` periods around it, as
*Interface of tocantins-dtc* (Register map) requires; release 1.6 returned a
later cycle's status, or the cleared one, for an address taken on the edge
of the ``rst_n`` pin's fall or two edges after it. The register file toggles
``read_request`` with each read address and the register bus captures the
word through a clock gate three ``clk`` edges later. ``cfg_clk`` is declared
with edges 1, 2 and 5 of ``clk`` in functional mode, so the hand-off SDCs
carry its falling edge half a ``clk`` period after the rising one. The
partitions are unchanged, with DEFs and views equal to release 1.6's.

Every top was laid out again. The 850 MHz and 1,000 MHz tops on the strip
keep a hard blockage over the west end of the top region, without which
their global route overflowed by 9,583 and 1,597 tracks. The top's routed
hold repair takes plain buffers, after a delay cell cost a lane input of the
derivative 201 ps at SS. The short outline's top runs the clock trim, which
now also takes out a pad that the global route fit added against a late
estimate. Run M8 signed off all sixteen configurations in one ``make
signoff``, and M9 and M10 the short outline's four again at ``32b3f17`` and
``1ee860e``.

==================================  ===================  ===================  ====
figure at the top, 1.6 -> 1.7       850 MHz strip        1,000 MHz strip      runs
==================================  ===================  ===================  ====
worst setup at SS (ps)              +51.0 -> +59.2       +76.3 -> +33.4       M7,
                                                                              M8
worst hold at FF (ps)               +2.8 -> +7.7         +7.7 -> +5.0         M7,
                                                                              M8
flat clock insertion, skew (ps)     344.4, 41.1 ->       334.3, 36.9 ->       M7,
                                    345.7, 49.6          332.6, 37.0          M8
standard-cell area (um2)            4,972.1 -> 4,860.8   4,934.4 -> 4,926.6   M7,
                                                                              M8
wire (um)                           625,390 -> 588,324   549,451 -> 559,851   M7,
                                                                              M8
hold-repair cells                   791 -> 643           515 -> 591           M7,
                                                                              M8
standard-cell power (mW)            7.034 -> 6.526       7.470 -> 7.472       M7,
                                                                              M8
static drop at the top              1.98% -> 1.98%       1.78% -> 1.78%       M7,
                                                                              M8
==================================  ===================  ===================  ====

The register-file derivative's top went from +84.3 to +76.3 ps of setup and
from +7.0 to +8.1 ps of hold, with 560 hold-repair cells against 745 and
7.200 mW of standard-cell power against 7.253 mW, still over the bar of
6.640 mW (``signoff/pending``). The short outline's figures are in the
README.

Release 1.6
-----------

Release 1.6 adds the register-file derivative of the 850 MHz grade on the
strip, in its base and truncation revisions (*Plan of tocantins-dtc*,
Register-file derivative; ``runs/rf64.rst``). Each of the top's eight output
queues holds two kit ``fakeregfile_64x64`` banks instead of one
``fakeregfile_128x64``, so the hand-off carries no modified memory view. Only
the queue's wrapper changes (``rtl/dtc_queue_ram_rf64.v``, chosen by the
build), and it is proved to stand for the one-macro wrapper. The top region
is 116.6 um tall instead of 95.0 um, with the banks in two rows, and the
derivative runs the clock trim of the 1,000 MHz grade aimed at the
partitions' latest register. The partitions and every released layout are
unchanged: run M7 rebuilt them with DEF checksums equal to M6's.

==================================  ==================  =====
figure at the top, strip ->         value               runs
register-file derivative
==================================  ==================  =====
die (um2)                           60,106 -> 62,935    M6,
                                                        M7
outline                             3.50:1 -> 3.67:1    M6,
                                                        M7
worst setup at SS (ps)              +51.0 -> +84.3      M6,
                                                        M7
worst hold at FF (ps)               +2.8 -> +7.0        M6,
                                                        M7
clock insertion, skew, flat (ps)    344.4, 41.1 ->      M6,
                                    344.8, 39.5         M7
static drop                         1.98% -> 1.97%      M6,
                                                        M7
wire length (um)                    625,390 ->          M6,
                                    653,598             M7
standard-cell power (mW)            7.034 -> 7.253      M6,
                                                        M7
==================================  ==================  =====

Release 1.6 is commit ``314030c``. Its flow, constraints and RTL are those of
``09a435a``, from whose clean checkout run M7, ``make signoff
SIGNOFF_FLAGS=--record``, rebuilt all sixteen configurations from the RTL to
GDS in 10,117 s (169 minutes; a rebuild of M6's layouts from ``e30c3ec`` in
a checkout of its own shared the machine for the first 36 of them) and
wrote the figures of ``runs/signoff.csv``. Fourteen configurations gave
``SIGNOFF PASS`` there. ``dtc_part_g1000_eco`` failed its mutants check
because sign-off could not start one bench script (``Text file busy``), and
``dtc_top_g1000_eco`` failed its levels check on that run. ``make GRADE=g1000
SIGNOFF_FLAGS=--record signoff-eco`` in the same checkout then gave
``SIGNOFF PASS`` for both in 2,014 s, with the same layouts; so the sixteen
passes come from one checkout but not from one ``make signoff``. Every
project check passes but ``check-hold-cells`` on the power of the strip's
and the derivative's 850 MHz tops (``signoff/pending``). The released
layouts equal M6's: the DEF of every level and revision, the synthesized
netlists and the partitions' views were compared with a rebuild of
``e30c3ec`` at the same thread count. Run H8 built the derivative's hand-off
views (``runs/handoff.rst``). CI's ``.ci/run`` on a clean clone of
``cce442f`` (the release note's commit) with an empty ``HOME``, alone on the
machine, passed 29 of 29 checks and exited 0 in 407 s. A first trial at
``09a435a`` also reported 29 of 29 (394 s), but its wrapper's exit status was
lost when the shell that started it was killed.

Release 1.5
-----------

Release 1.5 adds a derivative of the 850 MHz grade for a board site of about
2:1: the same netlists, clocks, budgets and limits on a die of 173.34 x
345.6 um, in its base and truncation revisions (*Plan of tocantins-dtc*,
Short outline; ``runs/short_outline.rst``). Its partition is 163.30 x
58.86 um, with the tables in two columns and the FIFOs in one row of four
facing pairs, and the channels are 8.64 um. Its partition takes the 1,000 MHz
grade's finer clock tree, and every partition gets M7 strap pairs beside its
centre line. The strip's grades are unchanged: their layouts equal those of
release 1.4.

==================================  ==================  ==================  =====
figure, strip -> short outline      partition           top                 runs
==================================  ==================  ==================  =====
die (um2)                           9,565 -> 9,612      60,106 -> 59,906    M5,
                                                                            M6
outline                             120.9 x 79.1 ->     3.50:1 -> 1.99:1    M5,
                                    163.3 x 58.9 um                         M6
worst setup at SS (ps)              +74.7 -> +39.4      +51.0 -> +119.8     M5,
                                                                            M6
worst hold at FF (ps)               +4.4 -> +5.5        +2.8 -> +6.6        M5,
                                                                            M6
clock insertion, skew (ps)          186.1, 30.3 ->      344.4, 41.1 ->      M5,
                                    205.0, 39.3         341.7, 50.1 flat    M6
static drop                         0.84% -> 0.82%      1.98% -> 1.87%      M5,
                                                                            M6
wire length (um)                    130,986 ->          625,390 ->          M5,
                                    155,208             474,373             M6
standard-cell power (mW)            4.358 -> 4.543      7.034 -> 6.126      M5,
                                                                            M6
==================================  ==================  ==================  =====

Release 1.5 is commit ``c2242e6``. Its flow, constraints and RTL are those
of ``e30c3ec``, from whose clean checkout run M6, ``make signoff
SIGNOFF_FLAGS=--record``, rebuilt both grades and the short outline, all
seven revisions, from the RTL to GDS in 11,124 s (185 minutes; a trial
hand-off of U4 and two early sign-off runs shared the machine for about 15 of
them) and wrote the figures of ``runs/signoff.csv``. Run H7 built the short
outline's hand-off views (``runs/handoff.rst``). CI's script gained one step
after ``e30c3ec`` (``04f1834``), and then passed 21 of 21 in 1,181 s.

Release 1.4
-----------

Release 1.4 gives the 1,000 MHz grade's clock room inside the project's
limits, at the causes that a trace of release 1.3 found (*Plan of
tocantins-dtc*, 1,000 MHz grade, Clock tree; ``runs/clock_margin.rst``). In
the partition the tree has twelve regions, sized roots, pads from a ladder
of three cells, pads on early leaves, and a second fit of every register-file
pin on the finished tree. The partition pads the lane inputs' hold for data
30 ps ahead of its mean clock, so that the top's hold cells stay out of its
channel mouths. The top fits its trunk's pads again on the routed and
extracted layout. RTL, limits, outline and testbench are unchanged, and the
850 MHz grade's layouts are those of release 1.3.

==================================  ================  ================  =========
figure at 1,000 MHz, 1.3 -> 1.4     partition         top               runs
==================================  ================  ================  =========
clock insertion, flat (ps)          --                344.6 -> 334.3    M4, M5
clock skew, flat (ps)               --                57.8 -> 36.9      M4, M5
register skew, partition alone      49.2 -> 28.2      --                M4, M5
(ps)
FIFO write clocks ahead (ps,        21.4 to 43.2 ->   --                M4, M5
plan 50)                            37.3 to 44.9
FIFO read clocks ahead (ps,         17.7 to 38.3 ->   --                M4, M5
plan 40)                            25.7 to 39.4
worst setup at SS (ps)              +25.6 -> +44.7    +26.0 -> +76.3    M4, M5
worst hold at FF (ps)               +3.3 -> +3.2      +5.3 -> +7.7      M4, M5
hold-repair cells                   964 -> 784        698 -> 515        M4, M5
standard-cell area (um2)            2,857.6 ->        5,036.0 ->        M4, M5
                                    2,848.5           4,934.4
standard-cell power (mW)            5.279 -> 5.250    7.964 -> 7.470    M4, M5
==================================  ================  ================  =========

Release 1.4 is commit ``527242d``. Its flow, constraints and RTL are those
of ``3dc16af``, from whose clean checkout run M5, ``make signoff
SIGNOFF_FLAGS=--record``, rebuilt both grades and all five revisions from
the RTL to GDS in 7,760 s (129 minutes, while CI and the 850 MHz grade's
hand-off shared the machine) and wrote the figures of ``runs/signoff.csv``.
The commits after ``3dc16af`` add records, documents and a diagnostic make
target (``clock-trace``). M5 gave ``SIGNOFF PASS`` at all ten
configurations, and every project check passed but ``check-hold-cells`` on
the 850 MHz top's power, which stays in ``signoff/pending`` after three
attempts. The 1,000 MHz grade's clock check now passes, and its row left
``signoff/pending``. The 850 MHz grade's final DEFs equal M4's at every level
and revision.

Release 1.3
-----------

Release 1.3 adds the 1,000 MHz grade, in its base and truncation revisions,
beside the three revisions at 850 MHz, whose layouts and figures are those of
release 1.2. The grade closed with the 850 MHz grade's flow and RVT and LVT
cells alone, on the same outline (2,199 sites), with a partition built on its
own hold margins and a top whose M8 mesh is finer and whose southernmost
partition has two more pairs of M7 straps. The limit-80 revision is
delivered at 850 MHz only.

==================================  ================  ================  =========
figure, 850 -> 1,000 MHz            partition         top               runs
==================================  ================  ================  =========
worst setup at SS (ps)              +74.7 -> +25.6    +51.0 -> +26.0    M4
worst hold at FF (ps)               +4.4 -> +3.3      +2.8 -> +5.3      M4
LVT share of the cells              10.4% -> 22.5%    15.5% -> 22.1%    M4
standard-cell area (um2)            2,804.1 ->        4,972.1 ->        M4
                                    2,857.6           5,036.0
power on the workload (mW)          70.5 -> 82.8      334.6 -> 392.6    M4
static drop                         0.84% -> 0.98%    1.98% -> 1.78%    M4
==================================  ================  ================  =========

Release 1.3 is commit ``1cd51d5``. Its flow, constraints and RTL are those of
``85d3ed2``, from whose clean checkout run M4, ``make signoff
SIGNOFF_FLAGS=--record``, rebuilt both grades and all five revisions from the
RTL to GDS in 8,532 s (142 minutes, while CI, the 850 MHz grade's hand-off
and a second run of the 1,000 MHz half shared the machine) and wrote the
figures of ``runs/signoff.csv``. The commits after ``85d3ed2`` add only
records and documents. M4 gave ``SIGNOFF PASS`` at all ten configurations,
and every project check passed but two, which stand in ``signoff/pending``
with their causes. ``check-hold-cells`` finds the 850 MHz top's standard-cell
power above release 1.1's, as in release 1.2. ``check-clock-tree`` finds one
FIFO write clock of the 1,000 MHz partition, and so of its truncation
revision, 28.6 ps short of its planned offset, 3.6 ps beyond the tolerance
(``runs/grade_1000.rst``). To deliver the 1,000 MHz grade, take the views of
``build/g1000/handoff/base`` or ``build/g1000/handoff/truncation``
(``doc/integration.rst``, 1,000 MHz grade).

Release 1.2
-----------

Release 1.2 cuts the hold-repair cells of release 1.1 at their causes and
rebuilds all three revisions on the result. The partition's FIFOs are
clocked ahead of its registers, the scan chains are stitched again by clock
leaf once the tree stands, and hold repair takes the kit's delay cells and
margins derived from the measured spread against sign-off (*Plan of
tocantins-dtc*, Hold repair, and ``runs/hold_recovery.rst``). Counted by the
same script (``make check-hold-cells``) on both releases, with sign-off's
power on the workload:

==================================  ================  ================  =========
figure                              partition         top               runs
==================================  ================  ================  =========
hold-repair cells                   3,073 -> 996      3,957 -> 791      N1, P8 T7
standard-cell area (um2)            2,988.9 ->        5,126.6 ->        M2, M3
                                    2,804.1           4,972.1
standard-cell power (mW)            4.554 -> 4.358    6.640 -> 7.034    M2, M3
==================================  ================  ================  =========

Release 1.2 is commit ``06e6c3f``. Its flow, constraints and RTL are those of
``d6f4a9b``, from whose clean checkout run M3, ``make signoff
SIGNOFF_FLAGS=--record``, rebuilt both levels and all three revisions from
the RTL to GDS in 4,651 s (78 minutes) and wrote the figures of
``runs/signoff.csv``. M3 gave ``SIGNOFF PASS`` for ``dtc_part``,
``dtc_top``, ``dtc_part_eco``, ``dtc_top_eco``, ``dtc_part_limit80`` and
``dtc_top_limit80``, and its runs are P8, T7, E8, E9, L3 and L4. The commits
after ``d6f4a9b`` add only the records and documents of M3 and of the
hand-off views built from it (run H4). The top misses one target of the
release. Its standard-cell power rose by 0.39 mW although its hold cells took
0.25 mW less, because its placement repair kept 1,483 buffers and its wires
grew by a tenth (``signoff/pending``, ``runs/hold_recovery.rst``). To deliver
a revision other than the base, take the views of
``build/handoff/truncation`` or ``build/handoff/limit80``
(``doc/integration.rst``, Revisions).

Release 1.1
-----------

Release 1.1 is commit ``529fca4``. It adds generic spare cells at both
levels (*Plan of tocantins-dtc*, Spare cells), a hold repair on each routed
level (``runs/hold.rst``) and the limit-80 revision, made in metal and vias
alone on the truncation revision's layout, which sends at most 80 stubs of a
lane's crossing (*Interface of tocantins-dtc*, Limit-80 revision).
``make signoff`` from a clean checkout of it (run M2) rebuilt both levels and
all three revisions from the RTL to GDS and gave ``SIGNOFF PASS`` for all six
configurations, the record check included, with every project check passing,
in 66 minutes (3,979 s). ``signoff/pending`` was empty. To deliver a revision
other than the base, take the views of ``build/handoff/truncation`` or
``build/handoff/limit80`` (``doc/integration.rst``, Revisions).

The release's figures, all at 850 MHz, are those of runs P7, T6, E6, E7, L1
and L2 at commit ``09f8995``, on layouts built in place, which M2 rebuilt with
the same figures:

=============================  ==================  ==================  =============  =============  ========
target (statement of work)     limit               base                truncation     limit-80       runs
                                                                       revision       revision
=============================  ==================  ==================  =============  =============  ========
core clock at SS, setup (ps)   slack >= 0          +50.0 part,         +50.0 part,    +50.0 part,    P7 T6 E6
                                                   +55.3 top           +55.3 top      +55.3 top      E7 L1 L2
hold at FF (ps)                slack >= 0          +11.4 part,         +11.0 part,    +11.4 part,    P7 T6 E6
                                                   +12.2 top           +12.2 top      +12.2 top      E7 L1 L2
flat timing, both levels (ps)  slack >= 0          +49.9 setup,        +49.9 setup,   +49.9 setup,   P7 T6 E6
                                                   +11.7 hold          +11.6 hold     +11.6 hold     E7 L1 L2
lanes, 470 ps outside          met in SDC          +55.3 ps setup at   same top       same top       T6
                                                   the top             layout         layout
AXI4-Lite, 1,290 ps outside    met in SDC          met                 met            met            T6 E7 L2
partition utilization          52%                 54.9% placed,       58.7% routed   58.7% routed   P7 E6 L1
                                                   58.7% routed
die area, specification (um2)  part 9,300-9,600,   9,565 part,         9,565 part,    9,565 part,    P7 T6
                               top at most 60,500  60,106 top          60,106 top     60,106 top
outline                        about 3.5:1         130.95 x 459.0 um,  same           same           T6
                                                   3.50:1
channels between partitions    at most 12 um       10.8 um             same           same           T6
routing layers                 part M1-M6, top M7  routing check       passes         passes         all
                                                   passes
SLVT share per level           at most 35%         0% and 0%           0% and 0%      0% and 0%      all
static IR drop                 1% part, 2% top     0.84% part,         0.84% part,    0.84% part,    all
                                                   1.98% top           1.98% top      1.98% top
clock insertion, skew (ps)     our 350, 60         337.7, 42.3         same tree      same tree      T6 E7 L2
                                                   at the top
latency, input to output lane  at most 18 cycles   17 cycles           17 cycles      17 cycles      T6 E7 L2
sustained rate, 1.25 copies    at least 5.2        5.95 stubs per      5.95           5.95           T6 E7 L2
                               stubs per cycle     cycle
ECO cells added or moved       at most 400 a part  --                  23 logic (50   none, 8        E6 L1
                                                                       with fill)     spares
                                                                                      rewired
cells, synthesized             estimate 26,000     15,126 part,        15,066 part    15,120 part    P7 T6 E6
                               a part and          22,960 top,         (patched RTL)  (patched RTL)  L1
                               14,000 top          83,464 block
cells, placed                  block about         20,606 part,        20,629 part,   as truncation  P7 T6 E6
                               118,000             34,184 top,         116,700 block                 L1
                                                   116,608 block
spare cells                    --                  266 a part,         same           8 of a part's  P7 T6 L1
                                                   364 top                            in use
=============================  ==================  ==================  =============  =============  ========

Release 1.0
-----------

Release 1.0 is commit ``75e0ef5``. It delivers the base, which routes every
stub, and the truncation revision, made by one functional ECO on the routed
partition, which sends at most 96 stubs of a lane's crossing (*Interface of
tocantins-dtc*, Truncation revision). ``make signoff`` from a clean checkout
of it (run M1) rebuilt both levels and both revisions from the RTL to GDS and
gave ``SIGNOFF PASS`` for ``dtc_part``, ``dtc_top``, ``dtc_part_eco`` and
``dtc_top_eco``, the record check included, with every project check
passing, in 44 minutes (2,635 s). ``signoff/pending`` was empty. To deliver
the truncation revision instead of the base, take the views of
``build/handoff/truncation`` (``doc/integration.rst``, Revisions).

The release's figures, all at 850 MHz, are those of runs P6, T5, E4 and E5 at
commit ``c1de193``, whose layouts M1 rebuilt within the record check's 2%.
The top's worst hold slack at FF was 2.3 ps, on one scan input port, and
every other endpoint kept 10 ps.

=============================  ==================  ======================  ======================  ========
target (statement of work)     limit               base                    truncation revision     runs
=============================  ==================  ======================  ======================  ========
core clock at SS, setup (ps)   slack >= 0          +55.2 part, +66.3 top   +55.2 part, +66.4 top   P6 T5 E4
                                                                                                   E5
hold at FF (ps)                slack >= 0          +10.8 part, +2.3 top    +10.8 part, +2.3 top    P6 T5 E4
                                                                                                   E5
flat timing, both levels (ps)  slack >= 0          +55.0 setup,            +55.0 setup,            P6 T5 E4
                                                   +10.9 hold              +10.9 hold              E5
lanes, 470 ps outside          met in SDC          +69.0 ps setup          same top layout         T5
                                                   at the top
AXI4-Lite, 1,290 ps outside    met in SDC          met                     met                     T5 E5
partition utilization          52%                 54.6% placed,           58.6% routed            P6 E4
                                                   58.6% routed
die area, specification (um2)  part 9,300-9,600,   9,565 part, 60,106 top  9,565 part, 60,106 top  P6 T5
                               top at most 60,500
outline                        about 3.5:1         130.95 x 459.0 um,      same                    T5
                                                   3.50:1
channels between partitions    at most 12 um       10.8 um                 same                    T5
routing layers                 part M1-M6, top M7  routing check passes    routing check passes    all
SLVT share per level           at most 35%         0% and 0%               0% and 0%               all
static IR drop                 1% part, 2% top     0.84% part, 1.98% top   0.84% part, 1.98% top   all
clock insertion, skew (ps)     our 350, 60         333.4, 39.2 at the top  same tree               T5 E5
latency, input to output lane  at most 18 cycles   17 cycles               17 cycles               T5 E5
sustained rate, 1.25 copies    at least 5.2        5.95 stubs per cycle    5.95 stubs per cycle    T5 E5
                               stubs per cycle
ECO cells added or moved       at most 400 a part  --                      23 logic                E4
                                                                           (68 with fill)
cells, synthesized             estimate 26,000     15,126 part,            15,066 part             P6 T5 E4
                               a part and          22,704 top,             (patched RTL)
                               14,000 top          83,208 block
cells, placed                  block about         20,512 part,            20,535 part,            P6 T5 E4
                               118,000             33,765 top,             115,905 block
                                                   115,813 block
=============================  ==================  ======================  ======================  ========
