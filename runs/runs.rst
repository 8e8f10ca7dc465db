Runs
====

Every run that decided something, in order. Slack is in ps at SS for setup and
FF for hold, from placement estimates until the sign-off runs, which extract
the routed wires. Area is the standard-cell area without macros.

=====  ========  =========  ======================  ========  ========  ========  ===========  =====  ==========
run    commit    level      stage reached           WNS       TNS       hold      overflow     DRC    area (um2)
=====  ========  =========  ======================  ========  ========  ========  ===========  =====  ==========
S1     eac8788   dtc_part   synthesis, PHI 12-16    -54/-68   --        --        --           --     1,918-2,063
P1     856d94c   dtc_part   detailed placement      -6.7      -12.1     --        0            --     2,455
T1     856d94c   dtc_top    detailed placement      +46.0     0         +22.3     1 edge (M7)  --     3,717
P2     5cc58dd   dtc_part   GDS, full sign-off      +58.6     0         +10.0     0            0      2,934
P3     ae7ec72   dtc_part   GDS, full sign-off      +58.6     0         +10.0     0            0      2,934
T2     ae7ec72   dtc_top    GDS, full sign-off      +105.3    0         +10.7     0            0      4,863
P4     fcea095   dtc_part   sign-off of P3 again    +58.6     0         +10.0     0            0      2,934
T3     fcea095   dtc_top    sign-off of T2 again    +105.3    0         +10.7     0            0      4,863
F1     760f598   flat top   flat timing of P4, T3   +58.6     --        +9.9      --           --     --
T4a    f69099e   dtc_top    global route, failed    --        --        --        112,962      --     --
T4b    f69099e   dtc_top    placement, failed       --        --        --        --           --     --
P5     f69099e   dtc_part   GDS, full sign-off      +60.3     0         +10.0     6            0      2,963
T4     7a023f1   dtc_top    GDS, full sign-off      +114.0    0         +11.1     44           0      5,075
B1     f1a522d   dtc_part   base, sign-off timing   +60.3     0         +10.0     --           --     --
E1     f1a522d   part ECO   ECO, sign-off in part   +60.3     0         +10.0     0            --     2,965
E2     f1a522d   top ECO    sign-off timing         +114.0    0         +11.1     --           --     --
E3     f1a522d   flat ECO   flat timing of E1, E2   +60.2     --        +10.0     --           --     --
H1     74eb027   dtc_part   hand-off views of P4    +58.6     0         +10.0     --           --     2,934
H1     74eb027   dtc_top    hand-off views of T3    +105.3    0         +10.7     --           --     4,863
H2     24ee118   dtc_part   hand-off views of P5    +60.3     0         +10.0     --           --     2,963
H2     24ee118   dtc_top    hand-off views of T4    +114.0    0         +11.1     --           --     5,075
C0     1812b19   both       routed, builder trees   +53.8     0         +10.4     --           0      --
C1     8828eae   dtc_part   GDS, sign-off timing    +55.2     0         +10.8     --           0      --
C1     8828eae   dtc_top    GDS, sign-off timing    +66.3     0         +2.3      --           0      --
P6     c1de193   dtc_part   GDS, full sign-off      +55.2     0         +10.8     --           0      2,974
T5     c1de193   dtc_top    GDS, full sign-off      +66.3     0         +2.3      --           0      5,016
E4     c1de193   part ECO   GDS, full sign-off      +55.2     0         +10.8     --           0      2,976
E5     c1de193   top ECO    GDS, full sign-off      +66.4     0         +2.3      --           0      5,016
G1     c1de193   dtc_part   grant trace, base       --        --        --        --           --     --
G2     c1de193   part ECO   grant trace, ECO        --        --        --        --           --     --
R1     c1de193   dtc_part   bench, split undone     --        --        --        --           --     --
M1     75e0ef5   all four   clean make signoff      +55.2     0         +2.3      --           0      --
D1     9667591   dtc_top    hold of T5, diagnosis   --        --        +2.3      --           --     --
P7     09f8995   dtc_part   GDS, full sign-off      +50.0     0         +11.4     --           0      2,989
T6     09f8995   dtc_top    GDS, full sign-off      +55.3     0         +12.2     --           0      5,127
E6     09f8995   part ECO   GDS, full sign-off      +50.0     0         +11.0     --           0      2,991
E7     09f8995   top ECO    GDS, full sign-off      +55.3     0         +12.2     --           0      5,127
L1     09f8995   part L80   GDS, full sign-off      +50.0     0         +11.4     --           0      2,991
L2     09f8995   top L80    GDS, full sign-off      +55.3     0         +12.2     --           0      5,127
G3     09f8995   part L80   grant trace, limit 80   --        --        --        --           --     --
H3     529fca4   all six    hand-off views          --        --        --        --           --     --
M2     529fca4   all six    clean make signoff      +50.0     0         +11.0     --           0      --
N1     90b6599   both       hold cells of M2        --        --        --        --           --     --
N2     c700921   both       hold spread of M2       --        --        --        --           --     --
K1     86e422b   dtc_part   global route, trial     +41.2     --        --        --           --     --
K2     e3ab4f5   dtc_part   global route, trial     +52.4     --        --        --           --     --
K3     13b0f6f   dtc_part   global route, trial     +32.5     --        --        --           --     --
K4     e3ab4f5   dtc_part   global route, trial     +42.4     --        --        --           --     --
K5     e3ab4f5   dtc_part   global route, trial     +34.2     --        --        --           --     --
K6     e3ab4f5   dtc_part   global route, trial     +21.1     --        --        --           --     --
K7     70bee4b   dtc_top    GDS, clock check        --        --        --        --           --     4,897
K8     daa811c   dtc_top    GDS, sign-off timing    +6.9      0         --        --           --     --
K9     70bee4b   dtc_top    GDS, full sign-off      +61.6     0         +6.7      --           0      4,965
K10    --        dtc_top    global route, failed    --        --        --        3.6% of die  --     --
P8     d6f4a9b   dtc_part   GDS, full sign-off      +74.7     0         +4.4      --           0      2,804
T7     d6f4a9b   dtc_top    GDS, full sign-off      +51.0     0         +2.8      --           0      4,972
E8     d6f4a9b   part ECO   GDS, full sign-off      +74.7     0         +4.3      --           0      2,806
E9     d6f4a9b   top ECO    GDS, full sign-off      +51.2     0         +2.8      --           0      4,972
L3     d6f4a9b   part L80   GDS, full sign-off      +74.7     0         +3.9      --           0      2,806
L4     d6f4a9b   top L80    GDS, full sign-off      +51.2     0         +2.8      --           0      4,972
N3     d6f4a9b   both       hold spread of M3       --        --        --        --           --     --
M3     d6f4a9b   all six    clean make signoff      +51.0     0         +2.8      --           0      --
H4     d6f4a9b   all six    hand-off views          --        --        --        --           --     --
V1     990035e   dtc_part   1,000 MHz trial, GR     -11.5     --        +7.6      --           --     --
V1     990035e   dtc_top    1,000 MHz trial, GR     +44.8     0         +9.4      --           --     --
V2     6aea65a   dtc_part   1,000 MHz, sign-off     +27.1     0         +4.5      --           0      2,862.9
V2     6aea65a   dtc_top    1,000 MHz, GR           +3.1      0         +3.0      --           --     --
V3     fa7ce56   dtc_top    1,000 MHz, sign-off     +49.1     0         +6.1      --           0      4,960.5
V4     fa7ce56   both       hold spread of V2, V3   --        --        --        --           --     --
V5     fa7ce56+  dtc_top    west pair, flat clock   --        --        --        --           --     --
V6     fa7ce56+  both       M8 mesh, sign-off       +25.6     0         +3.3      --           0      2,857.6
V7     fd70675   dtc_top    south pairs, sign-off   +26.0     0         +5.3      --           0      5,036.0
V8     85d3ed2+  both       clock pads at 15 ps     +49.9     --        +7.9      --           --     --
M4     85d3ed2   all ten    clean make signoff      +25.6     0         +2.8      --           0      --
G4     85d3ed2   dtc_part   grant trace, 1,000 MHz  --        --        --        --           --     --
G5     85d3ed2   part ECO   grant trace, 1,000 MHz  --        --        --        --           --     --
H5     85d3ed2   all ten    hand-off views          --        --        --        --           --     --
Q1     85d3ed2   dtc_part   clock trace of M4       --        --        --        --           --     --
X1     116a0fe   both       tree changes, to GDS    -420.2    --        +2.7      4,187        0      --
X2     85d3ed2+  both       V8 again, to GDS        +49.9     --        +7.9      --           0      --
X3     85d3ed2+  dtc_top    wide trunk nets         -27.8     --        +5.0      --           0      --
X4     215bf73+  both       lane hold lead, to GDS  +20.1     --        +2.7      12           0      --
X5     3dc16af   both       routed trim, to GDS     +20.1     --        +3.4      12           0      --
X6     3dc16af+  dtc_top    trim on V8's partition  +49.9     --        +8.8      --           0      --
X7     3dc16af+  both       15 ps pads, trim        +8.1      --        +5.3      --           0      --
X8     3dc16af   dtc_part   clock tree variants     --        --        --        --           --     --
X9     3dc16af   both       850 MHz rebuilt         +74.7     0         +4.4      --           0      --
Y1     3dc16af   both       hold spread of X4, X5   +20.1     0         +3.2      --           --     --
M5     3dc16af   all ten    clean make signoff      +44.3     0         +2.8      --           0      --
H6     3dc16af   all ten    hand-off views          --        --        --        --           --     --
U1     3b922cc   short      first short build       +77.6     0         +5.1      18 part,     0      --
                                                                                  154 top
U2     e90ef6b   short      GDS, full sign-off      +88.6     0         +4.8      18 part,     0      2,855
                                                                                  78 top
U3     e90ef6b+  dtc_part   tree trials, routed     +32.2 to  0         --        --           --     --
                 short                              +77.6
U4     8380658   short      GDS, full sign-off      +39.4     0         +5.5      95 top       0      2,845
M6     e30c3ec   all        clean make signoff      +39.4     0         +2.8      --           0      --
                 fourteen
H7     e30c3ec   short      hand-off views          --        --        --        --           --     --
J1     0e4461d   rf64 top   GDS, full sign-off      +74.8     0         +7.2      4,182        0      5,069
J2     b5940ee   rf64 top   clock trim, sign-off    -8.3      -8.3      --        --           0      --
J3     7d94107   rf64 top   top region's aim        +84.3     0         +7.0      --           0      --
M7     09a435a   all        clean make signoff      +39.4     0         +2.8      --           0      --
                 sixteen
H8     09a435a   rf64       hand-off views          --        --        --        --           --     --
Z0     3c9997c   dtc_top    new SDC, released RTL   --        --        --        4,264        --     4,987.0
Z1     f75f2a4   dtc_top    load enable capture     +66.6     0         +8.5      --           --     5,225.1
Z2     0f3ab1e   dtc_top    global route, failed    --        --        --        9,583        --     --
Z3     0f3ab1e   dtc_top    channel mouths blocked  --        --        --        9,587        --     --
Z4     0f3ab1e   all tops   west end blocked        +42.4     0         +9.1      4,473        --     4,860.5
Z5     bd36357   rf64 top   setup, one lane input   -4.5      --        +8.1      165          --     --
Z6     5e0db2e   all tops   routed, plain buffers   +50.9     0         +9.1      4,473        --     4,860.8
Z7     5e105cf   bench      divider without reload  --        --        --        --           --     --
Z8     2cef4a6   bench      status_reset, old RTL   --        --        --        --           --     --
Z9     7ee464e   bench      mutants of the capture  --        --        --        --           --     --
Z10    9e3a061   bench      mutants of the gate     --        --        --        --           --     --
Z11    4136443   g1000 top  west end blocked        +33.4     0         +6.8      16           --     4,926.6
M8     4136443   all        clean make signoff      +33.4     0         +3.2      --           0      --
                 sixteen
Z12    d51f329   short top  trim, pad removed       +66.3     0         +9.2      203          --     4,696.7
M9     32b3f17   short      clean signoff-grade     +39.4     0         +5.5      --           0      --
M10    1ee860e   short      truncation revision     +39.4     0         +5.5      --           0      --
H9     4136443,  all        hand-off views          --        --        --        --           --     --
       1ee860e
Z13    5312d67   bench      read bench, read fault  --        --        --        --           --     --
Z14    5312d67   bench      write faults, probe     --        --        --        --           --     --
=====  ========  =========  ======================  ========  ========  ========  ===========  =====  ==========

* S1: *Trial synthesis of the phi precision* (``phi_trial.rst``). Slack
  there is the synthesis estimate with ideal clocks.
* P1 and T1: *First placement of both levels* (``placement.rst``).
* P2, P3 and T2: *First sign-off of both levels* (``signoff_first.rst``).
* P4 and T3: the same layouts signed off again at the last commit of the
  records, with the bench that waits for the first reset and the top fed
  from three bump columns per rail. The partition passes, and the top is open
  on one ``tool:`` row alone. The report excerpts are
  ``signoff_dtc_part.txt`` and ``signoff_dtc_top.txt``, and the figures are
  in ``signoff.csv``.
* F1: *Flat timing of the top with its partitions* (``flat_timing.rst``),
  the project's own check on copies of the P4 and T3 layouts. Setup is the
  worst of both modes at SS, hold the worst at FF.
* T4a, T4b, P5 and T4: *Reshape to 3.5:1 with a lane port buffer column*
  (``reshape.rst``).
* B1, E1, E2 and E3: *Truncation ECO on the routed partition* (``eco.rst``).
  E1 ran the logic, timing, layout and goals checks of the revision's
  partition, E2 the timing and frozen checks of its top, and E3 our own layout
  checks on both. B1 is the base partition's timing at the same commit.
* H1 and H2: *Hand-off views* (``handoff.rst``), of the base revision. Slack
  is that of the views read with their SDC, which equals the sign-off runs'
  at every mode and corner.
* C0 and C1: *Clock trees of both levels* (``clock_tree.rst``), the reshaped
  floorplan with the builder's trees and with the scripted ones. C0's slack is
  the partition's, from the flow's final report; the top's is +103.3 and
  +11.6 ps. C1 ran only some groups of sign-off, so its DRC count is the
  router's own. The flat check of C1 gives +55.0 ps setup and +10.9 ps hold.

* P6, T5, E4 and E5: ``make signoff SIGNOFF_FLAGS=--record`` on the layouts
  with the scripted clock trees, at commit ``c1de193``: SIGNOFF PASS at all
  four levels and every project check passing, in 52 minutes on layouts that
  were already built. The figures are in ``signoff.csv``.
* G1 and G2: *Grant-trace comparisons* (``grant_trace.rst``).
* R1: *Restructuring for timing* (``restructuring.rst``).
* M1: ``make signoff`` from a clean checkout of commit ``75e0ef5``, release
  1.0: both levels and both revisions rebuilt from the RTL, SIGNOFF PASS at
  all four, the record check within 2% of P6 to E5, and every project check
  passing, in 2,635 s. WNS and hold are the worst over the four
  configurations.

* D1: *Hold of the top's scan input* (``hold.rst``), the routed top of T5
  timed in the flow with both corners and with the fast corner alone.
* P7, T6, E6, E7, L1 and L2: ``make signoff SIGNOFF_FLAGS=--record`` at
  commit ``09f8995``, on layouts built in place, with the spare cells
  (``spares.rst``), the hold repair on the routed layout (``hold.rst``) and
  the limit-80 revision (``limit80.rst``): SIGNOFF PASS at all six levels and
  every project check passing, in 66 minutes. The figures are in
  ``signoff.csv``.
* G3: the limit-80 revision's grant trace (``grant_trace.rst``).
* H3: *Hand-off views* (``handoff.rst``), of all three revisions.
* M2: ``make signoff`` from a clean checkout of commit ``529fca4``, release
  1.1: both levels and all three revisions rebuilt from the RTL, SIGNOFF PASS
  at all six, the record check within 2% of P7 to L2 (every figure came out
  the same), and every project check passing, in 3,979 s. WNS and hold are the
  worst over the six configurations. The excerpts are ``signoff_<level>.txt``,
  which until then held those of M1.

* N1, N2, K1 to K10, N3 and P8 to M3: *Hold-repair recovery*
  (``hold_recovery.rst``). N1 counted release 1.1's hold cells (area is the
  standard-cell area of both levels), N2 and N3 compared the flow's hold
  with sign-off's at every endpoint. K1 to K6 are trials on the partition,
  judged at global route, where the setup slack is the flow's. K7 to K10 are
  trials of the top on their partitions, from before the commits named, whose
  changes they led to. K10 stopped at global route with 3.6% of the die over
  capacity.
* P8, T7, E8, E9, L3 and L4: the runs of M3, ``make signoff
  SIGNOFF_FLAGS=--record`` from a clean checkout of ``d6f4a9b``, release 1.2:
  both levels and all three revisions rebuilt from the RTL, SIGNOFF PASS at
  all six, and every project check passing but ``check-hold-cells`` on the
  top's power (``signoff/pending``), in 4,651 s. The figures are in
  ``signoff.csv`` and the excerpts in ``signoff_<level>.txt``.
* H4: *Hand-off views* (``handoff.rst``), of all three revisions of release
  1.2.

* V1 to V7: *1,000 MHz grade* (``grade_1000.rst``). V1 is the 850 MHz
  grade's flow at 1,000 MHz (the partition's sign-off failed the die goal),
  V2 the grade's partition on the 850 MHz grade's outline, V3 to V7 the
  top's grid and clock trials, and V4 the flow's hold against sign-off's at
  every endpoint. V5 and V6 ran on ``fa7ce56`` with the grid change of their
  row in the record, and V6's partition with the grade's margins and clock
  pads. Slack and area of V6 are its partition's. V8 ran on ``85d3ed2``
  with the 850 MHz grade's clock pads in the grade's partition, to the
  routed top and the flat clock check; its slack is the top's in the flow.

* M4: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
  ``85d3ed2``, release 1.3: both grades and all five revisions rebuilt from
  the RTL, SIGNOFF PASS at all ten configurations, and every project check
  passing but the two in ``signoff/pending``. The 850 MHz grade's layouts
  and figures equal those of M3 (P8 to L4), and the 1,000 MHz grade's
  layouts those of V6 and V7. WNS and hold are the worst over the ten. The
  figures are in ``signoff.csv`` and the excerpts in
  ``signoff_<configuration>.txt``.
* G4 and G5: *Grant-trace comparisons* (``grant_trace.rst``), the
  1,000 MHz grade's base and truncation revision under M4.
* H5: *Hand-off views* (``handoff.rst``), of both grades of release 1.3.

* Q1, X1 to X9 and Y1: *Clock margin of the 1,000 MHz grade*
  (``clock_margin.rst``). They ran in working trees of their own with
  ``make GRADE=g1000`` from copies of M4's databases; a commit with a plus
  names the commit with the run's one change beside it (X2 and X6: V8's
  15 ps pads in the partition; X3 and X4's top: wide trunk nets; X7: 15 ps
  pads in the new partition). Slack is the flow's final SS setup and FF
  hold of the level named, or of the partition for both, and the figures of
  X9 are M4's, since its DEFs equal M4's. Y1's are sign-off's timing.
* M5: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
  ``3dc16af``, release 1.4: both grades and all five revisions rebuilt from
  the RTL, SIGNOFF PASS at all ten configurations, and every project check
  passing but ``check-hold-cells`` on the 850 MHz top's power
  (``signoff/pending``), in 7,760 s. The 850 MHz grade's layouts equal M4's
  and the 1,000 MHz grade's those of X4 (partition) and X5 (top). WNS and
  hold are the worst over the ten. The figures are in ``signoff.csv`` and
  the excerpts in ``signoff_<configuration>.txt``.
* H6: *Hand-off views* (``handoff.rst``), of both grades of release 1.4.

* U1 to U4: *Short outline* (``short_outline.rst``), built with ``make
  OUTLINE=short`` in working trees of their own. U1's slack is the flow's;
  U2 and U4 are sign-off's, the partition's setup and hold and the top's
  overflow. U3's partitions are the flow's, each with one change to
  ``flow/clock_part.tcl`` or ``flow/floorplan_part_short.tcl`` (the plus).
  U4's top drop comes from a second sign-off run of the drop alone.
* M6: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
  ``e30c3ec``, release 1.5: both grades, the short outline and all seven
  revisions rebuilt from the RTL, SIGNOFF PASS at all fourteen
  configurations, and every project check passing but ``check-hold-cells``
  on the 850 MHz strip top's power (``signoff/pending``), in 11,124 s. The
  strip's layouts equal M5's and the short outline's those of U4. WNS and
  hold are the worst over the fourteen. The figures are in ``signoff.csv``
  and the excerpts in ``signoff_<configuration>.txt``, renewed from M6 for
  every configuration.
* H7: *Hand-off views* (``handoff.rst``), of the short outline's base and
  truncation revisions in release 1.5.

* J1 to J3: *Register-file derivative* (``rf64.rst``), the top built with
  ``make QUEUE=rf64`` in the working tree over the strip's partitions (DEF
  checksums equal M6's). Slack is sign-off's, J2's and J3's from its timing
  checks alone. J1's overflow is the global route's at its end; J1 failed the
  flat clock check (353.8 ps) and J2 sign-off's setup and slew.
* M7: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
  ``09a435a``, release 1.6: all sixteen configurations rebuilt from the RTL in
  10,117 s, fourteen with ``SIGNOFF PASS``. ``dtc_part_g1000_eco`` failed its
  mutants check because sign-off could not start a bench script (``Text file
  busy``), and ``dtc_top_g1000_eco`` its levels check on that run; ``make
  GRADE=g1000 SIGNOFF_FLAGS=--record signoff-eco`` in the same checkout then
  passed both (2,014 s). Every project check passes but ``check-hold-cells``
  on the 850 MHz strip top's and the derivative top's power
  (``signoff/pending``). The released layouts equal M6's (``e30c3ec`` rebuilt
  beside it), and the derivative's top equals J3's. WNS and hold are the worst
  over the sixteen. The figures are in ``signoff.csv`` and the excerpts in
  ``signoff_<configuration>.txt``, renewed from M7 for every configuration.
* H8: *Hand-off views* (``handoff.rst``), of the register-file derivative's
  base and truncation revisions in release 1.6.

* Z0 to Z8: *Lane status repair of the top* (``status_repair.rst``), in the
  working tree over the released partitions. Z0 is the released netlist under
  the new ``cfg_clk`` waveform, Z1 the first capture by load enable (sign-off
  without the partition's run, so its levels and record checks failed and
  its area missed the 5,030 um2 goal), Z2 to Z4 the 850 MHz strip top's
  global route with the clock-gated capture, Z5 sign-off's slack check alone
  on the derivative's top, and Z6 all four tops with the routed hold repair
  on plain buffers. Z2 to Z6 are the flow's extraction but for Z5, and the
  figures of Z4 and Z6 are the 850 MHz strip top's (``status_repair.rst``
  gives the others). Z7 is the top bench on a divider whose phase only
  ``cfg_rst_n`` reloads, which fails the ``cfg_clk_out`` edge check, and Z8
  the ``status_reset`` run on the RTL of release 1.6, which fails it. Z9 is
  the top bench on mutants of the first capture (load enable), each injected
  by hand into a copy of the RTL outside the repository and not scripted
  (``doc/verification.rst``, Lane status reads). Z10 is the same for the
  clock-gated capture: the gate's enable tied high, and taken one edge early
  from ``capture_delay[0]``. In Z6 the 1,000 MHz top's detailed route failed
  (2,478 violations), and Z11 is that top with the west end blockage.
* M8: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
  ``4136443``, release 1.7: all sixteen configurations rebuilt from the RTL
  and ``SIGNOFF PASS`` for all sixteen in one make, in 7,658 s. The
  partitions equal release 1.6's. Every project check passes but
  ``check-hold-cells`` on the derivative's top (``signoff/pending``) and
  ``check-clock-tree`` on the short outline's top (350.0 ps), which M9
  repeats. WNS and hold are the worst over the sixteen. The figures are in
  ``signoff.csv`` and the excerpts in ``signoff_<configuration>.txt``, renewed
  from M8 for every configuration but the short outline's
  (``status_repair.rst``).
* H9: *Hand-off views* (``handoff.rst``), of every grade and revision in
  release 1.7.
* Z12: the short outline's top with the clock trim that takes out a pad the
  global route fit added (``status_repair.rst``), in the flow's extraction.
* M9: ``make OUTLINE=short signoff-grade SIGNOFF_FLAGS=--record`` from a
  clean checkout of ``32b3f17``: ``SIGNOFF PASS`` for ``dtc_part_short`` and
  ``dtc_top_short``, every project check of both levels passing (flat clock
  343.1 ps). Its truncation revision failed sign-off's design check for want
  of the strip's patched sources, and the run was stopped in that revision's
  top. WNS and hold are the partition's.
* M10: ``make OUTLINE=short signoff-eco SIGNOFF_FLAGS=--record`` in M9's
  checkout updated to ``1ee860e``: ``SIGNOFF PASS`` for
  ``dtc_part_short_eco`` and ``dtc_top_short_eco`` and every project check of
  the revision passing, in 1,180 s. The excerpts and figures of the short
  outline's four configurations are M9's and M10's.
* Z13: the top bench and the AXI4-Lite read bench
  (``tests/dtc_axi_read_tb.sv``) on a copy of the RTL whose register file
  takes the read address at every ``cfg_clk`` edge but that of the address
  handshake. The top bench passes all twelve runs, and the read bench fails
  both, in Verilator and in the four-state simulator, while it passes both
  on the RTL. With it, the top's coverage and mutant checks give M8's
  figures (``doc/verification.rst``, AXI4-Lite reads). Z14: both benches on
  copies whose register file takes the write address or the write data at
  every edge but that of its handshake; both pass every run. The copies were
  made by hand outside the repository but for Z13's, which is
  ``tests/cases/read_address_off_handshake.patch``.

A DRC count of 0 means that the sign-off DRC found no marker beyond those of
a stock block, and that the router's own check found none.
