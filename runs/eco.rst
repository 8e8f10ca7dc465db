Truncation ECO on the routed partition
======================================

The truncation logic was added to the routed base partition by
``flow/eco_part.tcl`` (``doc/eco.rst``), on the base layout of the 120.9 x
79.1 um partition floorplan. The figures below come from the stage at commit
``f1a522d`` and from these runs of the sign-off command and our own checks,
all at that commit:

====  ==================  ======================================================
run   level               what ran
====  ==================  ======================================================
B1    ``dtc_part``        sign-off, timing only, on the base layout
E1    ``dtc_part_eco``    sign-off, logic, timing, layout and goals
E2    ``dtc_top_eco``     sign-off, timing and frozen
E3    both revisions      ``eco-own-checks`` on the outputs of E1 and E2
E4    ``dtc_part_eco``    ``eco-grant-trace`` on E1's routed netlist, at ``0accbf8``
====  ==================  ======================================================

Changes
-------

Each lane got five cells, and lanes 0, 2 and 3 one copy of the inverter that
had fed both the crossing count and the ``unmatched`` count. No base cell was
moved, resized or removed. From the frozen check of E1::

    PASS  frozen       6 of 6 items passed, 84 s
    figures: ... cells_added=23 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=46

``make check-eco-changes`` counts fill too. The new cells took the place of 80
fillers, and 45 fillers were added or changed size in the gaps that they left::

    FIGURE dtc_part cells_added 68 (23 logic, 45 fill)
    FIGURE dtc_part cells_moved 0 (0 logic, 0 fill)
    FIGURE dtc_part cells_added_and_moved 68 cells (limit at most 400)
    FIGURE dtc_part nets_rerouted 46 (new nets included, not judged)
    FIGURE dtc_part supply_nets_changed 0 nets (limit 0)

The 46 rerouted nets are exactly the nets whose pins changed (23 new nets and
23 base nets that gained or lost a pin). The router found no violation.

Timing
------

==================================  ===========  ===========
figure                              base         revision
==================================  ===========  ===========
partition setup at SS, sign-off     +60.3 ps     +60.3 ps
partition hold at FF, sign-off      +10.0 ps     +10.0 ps
partition setup at SS, finish       +53.8 ps     +49.5 ps
partition hold at FF, finish        +10.4 ps     +10.4 ps
top setup at SS, sign-off           --           +114.0 ps
top hold at FF, sign-off            --           +11.1 ps
top setup at SS, finish             +103.3 ps    +103.3 ps
top hold at FF, finish              +11.6 ps     +11.6 ps
flat setup at SS (E3)               --           +60.2 ps
flat hold at FF (E3)                --           +10.0 ps
==================================  ===========  ===========

Sign-off figures are from B1, E1 and E2, and finish figures from
``reports/final_summary.txt`` of each level. The worst path of the revision in
the finish stage's timing goes from ``g_lane[3].u_lane.u_status.count[5]``
through ``eco_lane3_limit`` and ``eco_lane3_request`` into
``g_fifo[5].u_fifo.occupancy[4]``. Sign-off's worst setup path lies elsewhere
in both layouts, so the change did not move its figure.

The first version of the stage (trial E0, not committed) used RVT cells
(NOR2x1, OR2x2) for the limit and the request gate. The same path then ended at
+7.9 ps in the finish timing, because the two gates took 116 ps. The LVT gates
(NOR2x1p5, OR2x2) take 72 ps and bring it to +49.5 ps. A complex gate on the
positive request (OAI21 after a new inverter) was tried too and ended at
+28.9 ps, because it put two gates on the request's own path.

Equivalence
-----------

``make dtc_part_eco-equiv`` proved the routed netlist of the revision equal to
the patched RTL in about 7 s, with scan held off and ``scan_out`` left out on
both sides. The same proof against the base RTL fails
(``dtc_part_eco-equiv-fails``), at ``trace_grant[2]`` after 2,382 cycles, as
it must. E1's ``equiv`` check (against the patched RTL synthesized into
``build/dtc_part_eco/synth.v``) and its ``rtl`` check (against the patched
RTL) pass on all 3,780 registers.

In E4 the revision's partition bench passed all ten runs on the synthesized
and on the routed netlist, the eight of the base and the two truncation runs,
with ``trace_grant`` compared with the patched model in every cycle::

    grant trace: build/so_part_eco4/layout/final.v, test truncate: pass
    grant trace: build/so_part_eco4/layout/final.v, test truncate_full: pass

``eco-grant-trace-fails`` passed too, so the truncation run still refuses the
base netlist.

What failed
-----------

* The first run of E1 stopped in every check that reads the netlist: the copy
  ``eco_lane0_discard_copy1`` and its output net had the same name, which the
  netlist reader refuses. The copies' nets now end in ``_out``.
* The top's frozen check refuses a start that is byte for byte the final DEF,
  and the revision's top DEF is the base top's. E2 shows it as open. The start
  is now the base top as routed before its fill, and the frozen check then
  passed (27 of 27 items).
* In E3 ``check-clock-tree`` fails on the top (399.0 ps of insertion delay on
  ``clk`` against 350 ps). The top and its tree are the base's, so this is the
  base top's open item ``check-clock-tree`` and not a result of the ECO.

A clone of commit ``6a96e3d`` built the revision from nothing (``make
dtc_part_eco-gds dtc_part_eco-views dtc_top_eco-gds dtc_part_eco-equiv
dtc_part_eco-equiv-fails``), and its partition and top DEFs were byte for byte
those of the working build at the same commit. The partition DEF is also the
one of E1. The top DEF differs from E2's only in fill and placement
blockages, because the base finish stage now lifts the blockages and fills the
rows of the top's port buffer column. That build made the base top only to
its routed database, so the comparison of the two tops found no base final DEF
there. The sign-off targets now build it first.

What was not run
----------------

No whole sign-off run of either revision was made here. DRC, LVS, gate-level
simulation, bench, coverage, mutants, levels, rebuilt, record and faults were
not run on the revision, and the top revision was run only for timing and
frozen. ``make signoff`` from a clean checkout, which runs them all, was not
run. The revision's coverage and mutants belong to its function checks and were
not run here.
