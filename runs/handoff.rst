Hand-off views
==============

Runs H1 and H2 built the hand-off views of the base, from the first outline
and from the reshaped levels, and H3 those of all three revisions.

First outline
-------------

Run H1 built the hand-off views of both levels with ``make handoff-base`` at
commit ``74eb027``, from the partition layout of run P4 and the top layout of
run T3 and from those sign-off runs' extraction. The input check found the
DEF and GDS of both levels to be the files that the sign-off runs judged::

    signed layout: build/dtc_part/final.def build/dtc_part/final.gds judged PASS in build/signoff/dtc_part/report.json
    signed layout: build/dtc_top/final.def build/dtc_top/final.gds judged OPEN in build/signoff/dtc_top/report.json

Each corner's session of the top's timing model found the four partitions on
their own Liberty cell of that corner::

    handoff: dtc_top SS, 4 partitions timed as dtc_part_SS/dtc_part
    handoff: dtc_top SS, worst setup slack 106.2 ps, worst hold slack 36.0 ps
    handoff: dtc_top TT, worst setup slack 289.6 ps, worst hold slack 22.4 ps
    handoff: dtc_top FF, worst setup slack 381.8 ps, worst hold slack 10.8 ps

These slacks are in the flow's mode of the constraints, without driving
cells, and are not sign-off figures. The check passed on both levels::

    HANDOFF PASS: dtc_part: 16 views in build/handoff/base/dtc_part, 663 signal ports
    HANDOFF PASS: dtc_top: 16 views in build/handoff/base/dtc_top, 1744 signal ports

and ``make check-handoff-fails`` passed.

Each level's hand-off netlist, SPEF and SDC, with the kit's Liberty of the
corner and, at the top, the partition's hand-off Liberty, were read by hand in
one timer session for each mode and corner, and the worst slack was compared
with the sign-off reports of P4 and T3. In shift mode the sequential view was
the copy without the clock gate's test condition, as the flat timing check
reads it. Setup and hold slack in ps:

=========  =====  ======  ====================  ====================  ====================
level      mode   corner  sign-off              views, OpenROAD       views, router's timer
=========  =====  ======  ====================  ====================  ====================
dtc_part   func   SS      +58.6 / +36.0         +58.6 / +36.0         +58.6 / +36.0
dtc_part   func   TT      +167.7 / +21.6        +167.7 / +21.6        +147.6 / +21.6
dtc_part   func   FF      +201.5 / +10.0        +201.5 / +10.0        +187.5 / +9.9
dtc_part   shift  SS      +4,517.6 / +36.0      +4,517.6 / +36.0      +4,486.8 / +36.0
dtc_part   shift  TT      +4,579.7 / +21.6      +4,579.7 / +21.6      +4,559.6 / +21.6
dtc_part   shift  FF      +4,613.6 / +10.0      +4,613.6 / +10.0      +4,599.8 / +9.9
dtc_top    func   SS      +105.3 / +36.0        +105.3 / +36.0        +104.9 / +36.0
dtc_top    func   TT      +283.2 / +22.4        +283.2 / +22.4        +283.0 / +22.4
dtc_top    func   FF      +383.5 / +10.7        +383.5 / +10.7        +380.8 / +10.8
dtc_top    shift  SS      +441.8 / +36.0        +441.8 / +36.0        +441.8 / +36.0
dtc_top    shift  TT      +462.8 / +22.4        +462.8 / +22.4        +462.8 / +22.4
dtc_top    shift  FF      +470.5 / +10.7        +470.5 / +10.7        +470.5 / +10.8
=========  =====  ======  ====================  ====================  ====================

The router's timer reads the partition's worst TT path with its capture clock
24 ps earlier than OpenROAD does. The top's timing models and the partition's
views come from that timer, so they carry its delays (``tools/README.rst``).

What was changed on the way:

* The first SDC was resolved once for all three corners. The port budgets
  refer to the register whose clock arrives nearest the mean, which differs
  between corners, and sign-off resolves each corner on its own. The SDC is
  now resolved at each corner.
* Resolved by the router's timer at TT, the partition's SDC still referred to
  another register than sign-off's (``g_lane[1].u_lane.u_head.front[22]``
  for ``g_lane[2].u_lane.u_status.count[6]``). OpenROAD picks sign-off's, and
  now writes the SDC.
* In shift mode the clock gates' test enable is held high, and the kit's
  Liberty then passes no rising edge through them, so the gated registers
  dropped out of the mean. The partition's shift views read +4,512.6 ps at SS
  against +4,517.6. The constraints session now reads the mended sequential
  view.
* The writer named the corner's library on every driving cell. That option is
  taken out, as the committed SDC leaves it to the timer.

The rules of the truncation revision were run on the base by pointing that
revision at the base's folders (``truncation_dtc_part_DIR=build/dtc_part``
and so on), at ``74eb027``. They passed the check, and 30 of the 32 views came
out equal to the base's byte for byte. The other two, the partition's TT SDC
of both modes, hold the same lines in another order: the writer lists the
register file derates in no fixed order. An earlier run also differed in the
time of writing in every SDC header, which is no longer written.

Reshaped levels
---------------

Run H2 built the views again with ``make handoff-base`` at commit
``24ee118``, with the same scripts as H1, from the reshaped partition of run
P5 and top of run T4 and those sign-off runs, which had failed only their
record and levels checks::

    signed layout: build/dtc_part/final.def build/dtc_part/final.gds judged FAIL in build/signoff/dtc_part/report.json
    signed layout: build/dtc_top/final.def build/dtc_top/final.gds judged FAIL in build/signoff/dtc_top/report.json
    handoff: dtc_top SS, 4 partitions timed as dtc_part_SS/dtc_part
    handoff: dtc_top SS, worst setup slack 105.7 ps, worst hold slack 39.7 ps
    handoff: dtc_top TT, worst setup slack 267.0 ps, worst hold slack 22.9 ps
    handoff: dtc_top FF, worst setup slack 358.4 ps, worst hold slack 11.1 ps
    HANDOFF PASS: dtc_part: 16 views in build/handoff/base/dtc_part, 663 signal ports
    HANDOFF PASS: dtc_top: 16 views in build/handoff/base/dtc_top, 1744 signal ports

``make check-handoff-fails`` passed again. The views were timed by hand as in
H1. Setup and hold slack in ps:

=========  =====  ======  ====================  ====================  ====================
level      mode   corner  sign-off              views, OpenROAD       views, router's timer
=========  =====  ======  ====================  ====================  ====================
dtc_part   func   SS      +60.3 / +37.2         +60.3 / +37.2         +60.2 / +37.2
dtc_part   func   TT      +170.6 / +20.9        +170.6 / +20.9        +151.7 / +20.9
dtc_part   func   FF      +204.6 / +10.0        +204.6 / +10.0        +188.9 / +10.0
dtc_part   shift  SS      +4,523.9 / +37.2      +4,523.9 / +37.2      +4,495.4 / +37.2
dtc_part   shift  TT      +4,582.6 / +20.9      +4,582.6 / +20.9      +4,563.9 / +20.9
dtc_part   shift  FF      +4,616.8 / +10.0      +4,616.8 / +10.0      +4,601.1 / +10.0
dtc_top    func   SS      +114.0 / +39.7        +114.0 / +39.7        +106.6 / +39.7
dtc_top    func   TT      +287.0 / +22.9        +287.0 / +22.9        +266.8 / +22.9
dtc_top    func   FF      +378.2 / +11.1        +378.2 / +11.1        +358.5 / +11.1
dtc_top    shift  SS      +440.7 / +39.7        +440.7 / +39.7        +440.7 / +39.7
dtc_top    shift  TT      +461.9 / +22.9        +461.9 / +22.9        +461.9 / +22.9
dtc_top    shift  FF      +469.9 / +11.1        +469.9 / +11.1        +469.9 / +11.1
=========  =====  ======  ====================  ====================  ====================

The router's timer now also reads the top's functional setup at SS 7.4 ps
lower than sign-off. ``make handoff-pins`` gave an outline of 120.906 x
79.110 um for the partition and 130.950 x 459.000 um for the top, with every
pin group on the same edge and layer as in H1.

Not run
-------

The GDS was not read beyond its size, and no view was used in a chip-level
run. The truncation revision has no databases yet, so ``make
handoff-truncation`` stops at its first missing input.
That was true at H2. Run H3 below built the truncation revision's views with
the other two.

Three revisions
---------------

Run H3 built the views of all three revisions with ``make handoff`` at commit
``529fca4``, from the layouts and sign-off runs of P7, T6, E6, E7, L1 and L2,
in 21 minutes. The input check found every DEF and GDS to be the files that
the sign-off runs judged, for example::

    signed layout: build/dtc_part_limit80/final.def build/dtc_part_limit80/final.gds judged PASS in build/signoff/dtc_part_limit80/report.json
    signed layout: build/dtc_top_limit80/final.def build/dtc_top_limit80/final.gds judged PASS in build/signoff/dtc_top_limit80/report.json

and the check passed on all six levels::

    HANDOFF PASS: dtc_part: 16 views in build/handoff/base/dtc_part, 663 signal ports
    HANDOFF PASS: dtc_top: 16 views in build/handoff/base/dtc_top, 1744 signal ports
    HANDOFF PASS: dtc_part: 16 views in build/handoff/truncation/dtc_part, 663 signal ports
    HANDOFF PASS: dtc_top: 16 views in build/handoff/truncation/dtc_top, 1744 signal ports
    HANDOFF PASS: dtc_part: 16 views in build/handoff/limit80/dtc_part, 663 signal ports
    HANDOFF PASS: dtc_top: 16 views in build/handoff/limit80/dtc_top, 1744 signal ports

``make check-handoff-fails`` passed too. The limit-80 top's timing models
read, in the flow's mode of the constraints and not as sign-off figures::

    handoff: dtc_top SS, worst setup slack 66.4 ps, worst hold slack 37.6 ps
    handoff: dtc_top TT, worst setup slack 254.4 ps, worst hold slack 23.7 ps
    handoff: dtc_top FF, worst setup slack 341.4 ps, worst hold slack 12.2 ps

The views of H3 were not read in a timer session by hand, as H1's and H2's
were, and the GDS was not read beyond its size.

Release 1.2
-----------

Run H4 built the views of all three revisions of release 1.2 with
``make handoff`` in the clean checkout of run M3 (commit ``d6f4a9b``), from
the layouts and sign-off runs of P8, T7, E8, E9, L3 and L4, in 1,287 s. The
input check found every DEF and GDS to be those that the sign-off runs
judged, the check passed on all six levels with the same view and port
counts as H3, and ``make check-handoff-fails`` passed. The limit-80 top's
timing models read, in the flow's mode of the constraints and not as
sign-off figures::

    handoff: dtc_top SS, worst setup slack 54.3 ps, worst hold slack 17.2 ps
    handoff: dtc_top TT, worst setup slack 276.2 ps, worst hold slack 8.9 ps
    handoff: dtc_top FF, worst setup slack 357.9 ps, worst hold slack 1.4 ps

The netlists and GDS now hold the kit's RVT delay cells, and the partition's
FIFO clock offsets stay inside it (*Integration notes of tocantins-dtc*,
Clock offsets, hold cells and scan chains). The views were not read in a timer session by
hand, and the GDS was not read beyond its size.

Release 1.3
-----------

Run H5 built the views of both grades of release 1.3 from the layouts and
sign-off runs of M4's checkout (commit ``85d3ed2``): ``make GRADE=g850
handoff-grade`` in that checkout for the three revisions at 850 MHz, in
2,209 s while M4's 1,000 MHz half ran beside it, and ``make GRADE=g1000
handoff-grade`` for the base and truncation at 1,000 MHz in a second clean
checkout of the same commit, whose grade layouts are equal to M4's (the
DEFs' checksums), in 996 s, and ``make GRADE=g1000 check-handoff-fails``
there. The input check found every DEF and GDS to be
those that the sign-off runs judged, the check passed on all ten levels, and
both ``-fails`` runs passed. The 1,000 MHz base top's timing models read,
in the flow's mode of the constraints and not as sign-off figures::

    handoff: dtc_top SS, worst setup slack 35.9 ps, worst hold slack 32.9 ps
    handoff: dtc_top TT, worst setup slack 222.7 ps, worst hold slack 20.8 ps
    handoff: dtc_top FF, worst setup slack 299.6 ps, worst hold slack 5.3 ps

The 850 MHz views equal H4's in their counts of views and ports. The
1,000 MHz views carry the grade's constraints (``clk`` at 1.000 ns, 400 ps
on the lanes and test ports, 1,100 ps on AXI4-Lite), its LVT cells and its
grid (*Integration notes of tocantins-dtc*, 1,000 MHz grade). The views were
not read in a timer session by hand, and the GDS was not read beyond its
size.

Release 1.4
-----------

Run H6 built the views of both grades of release 1.4 from the layouts and
sign-off runs of M5's checkout (commit ``3dc16af``): ``make GRADE=g850
handoff-grade`` for the three revisions at 850 MHz, in 1,575 s while M5's
1,000 MHz half ran beside it, then ``make GRADE=g1000 handoff-grade`` for the
base and truncation at 1,000 MHz in 866 s, and ``make check-handoff-fails``
at both grades. The input check found every DEF and GDS to be those that the
sign-off runs judged, the check passed on all ten levels, and both
``-fails`` runs passed. The 850 MHz layouts are those of H5. The 1,000 MHz
base top's timing models read, in the flow's mode of the constraints and not
as sign-off figures::

    handoff: dtc_top SS, worst setup slack 76.0 ps, worst hold slack 26.9 ps
    handoff: dtc_top TT, worst setup slack 236.6 ps, worst hold slack 18.0 ps
    handoff: dtc_top FF, worst setup slack 311.4 ps, worst hold slack 6.8 ps

The 1,000 MHz views carry the new trees: the partition's clock tree paths at
its ``clk`` pin and the top's trimmed trunk (*Integration notes of
tocantins-dtc*, 1,000 MHz grade). The views were not read in a timer session
by hand, and the GDS was not read beyond its size.

Release 1.5
-----------

Run H7 built the short outline's views from the layouts and sign-off runs of
M6's checkout (commit ``e30c3ec``): ``make GRADE=g850 OUTLINE=short
handoff-grade`` for the base and truncation revisions in 1,035 s, then ``make
OUTLINE=short check-handoff-fails``. The input check found every DEF and GDS
to be those that the sign-off runs judged, the check passed on all four
levels (16 views each, 663 signal ports of the partition and 1,744 of the
top), and the ``-fails`` twin failed on a wrong layout, an empty Liberty, a
missing LEF pin and an extra Liberty pin, as it should. The base top's timing
models read, in the flow's mode of the constraints and not as sign-off
figures::

    handoff: dtc_top SS, worst setup slack 111.9 ps, worst hold slack 27.0 ps
    handoff: dtc_top TT, worst setup slack 283.4 ps, worst hold slack 13.2 ps
    handoff: dtc_top FF, worst setup slack 356.1 ps, worst hold slack 5.8 ps

The views are in ``build/short/handoff/<revision>/<level>/`` beside those of
the strip's grades, whose layouts are unchanged from release 1.4, so H6's
views of them stand and were not built again. The views were not read in a
timer session by hand, and the GDS was not read beyond its size.

Release 1.6
-----------

Run H8 built the register-file derivative's views from the layouts and
sign-off runs of M7's checkout (commit ``09a435a``): ``make GRADE=g850
QUEUE=rf64 handoff-grade`` for the base and truncation revisions, then ``make
QUEUE=rf64 check-handoff-fails``, in 1,086 s together, while the second run
of the 1,000 MHz truncation revision's sign-off shared the machine for about
eight minutes. The input check found every DEF and GDS to be those that the
sign-off runs judged (the strip's partitions and their revision, and the
derivative's two tops), the check passed on all four levels (16 views each,
663 signal ports of the partition and 1,744 of the top), and the ``-fails``
twin failed on a wrong layout, an empty Liberty, a missing LEF pin and an
extra Liberty pin, as it should. The base top's timing models read, in the
flow's mode of the constraints and not as sign-off figures::

    handoff: dtc_top SS, worst setup slack 84.3 ps, worst hold slack 31.8 ps
    handoff: dtc_top TT, worst setup slack 283.0 ps, worst hold slack 17.0 ps
    handoff: dtc_top FF, worst setup slack 358.8 ps, worst hold slack 5.7 ps

The views are in ``build/rf64/handoff/<revision>/<level>/``. The partitions'
views there are written from the strip's released partition layouts, which
M7 rebuilt equal to M6's. The other grades' layouts are unchanged from
release 1.5, so H6's and H7's views of them stand and were not built again.
The views were not read in a timer session by hand, and the GDS was not read
beyond its size.

Release 1.7
-----------

Run H9 built every grade's views again, since every top changed and the
SDCs now declare ``cfg_clk`` with edges 1, 2 and 5 of ``clk`` in functional
mode. ``make GRADE=g1000 handoff-grade`` (816 s), ``make GRADE=g850
handoff-grade`` (1,276 s) and ``make GRADE=g850 QUEUE=rf64 handoff-grade``
(896 s) ran in M8's checkout (``4136443``), and ``make OUTLINE=short
handoff-grade`` (742 s) in the checkout of M9 and M10
(``1ee860e``). ``make check-handoff-fails`` then ran once in M8's checkout
(2 s). The input check found every DEF and GDS to be those that
the sign-off runs judged, the view check passed on every level of every
revision (16 views each, 663 signal ports of the partition and 1,744 of the
top), and the ``-fails`` twin failed on all four bad inputs. Every
functional-mode SDC of the top declares::

    create_generated_clock -name cfg_clk -source [get_ports {clk}] -edges {1 2 5} [get_pins {u_clock_divider.u_gate.u_icg/GCLK}]

and the shift-mode SDCs keep ``-divide_by 1``. The 850 MHz base top's timing
models read, in the flow's mode of the constraints and not as sign-off
figures::

    handoff: dtc_top SS, worst setup slack 66.6 ps, worst hold slack 27.5 ps
    handoff: dtc_top TT, worst setup slack 282.5 ps, worst hold slack 19.1 ps
    handoff: dtc_top FF, worst setup slack 356.8 ps, worst hold slack 7.7 ps

The views are in ``build/handoff``, ``build/g1000/handoff``,
``build/short/handoff`` and ``build/rf64/handoff``. They were not read in a
timer session by hand, and the GDS was not read beyond its size.
