Truncation ECO
==============

The truncation revision (*Interface of tocantins-dtc*, Truncation revision) is
made by one functional ECO on the routed base partition. The frozen RTL and
the base scripts stay as they are, so make still rebuilds the base database.
``eco/rtl.patch`` gives the change in RTL, and ``flow/eco_part.tcl`` makes the
same change in the routed ``dtc_part``. The top is not changed. It takes the
revision's partition views and GDS.

Starting point
--------------

The stage reads ``build/dtc_part/route.odb``, the last database that the
router wrote. The base finish stage adds only fill and the supply connections
to it, so we start before the fill, where the free sites are still open, and
run the base ``flow/finish.tcl`` unchanged afterwards. Fill, extraction and
reports of the revision are then made by the base's own script. Filler names
follow their row and site, so the fill of every unchanged row comes out as in
the base. The stage reruns on whatever routed database the base build leaves,
and stops with an error where a register or a load that it looks for is
missing.

Logic added
-----------

Each lane gets the limit compare, the gate on its allocator request, the
discard of a truncated stub and the sticky flag. The registers have only an
inverted output (``QN``), so every new net carries a complement. Every object
is found by query from the register names, which synthesis keeps
(``g_lane[i].u_lane.u_head.front_request``, ``front_discard``,
``u_status.count[6:5]`` and ``u_status.truncated``).

============================  ==============  =========================================
cell (lane i)                 type            output
============================  ==============  =========================================
``eco_lanei_limit``           NOR2x1p5, LVT   ``at_limit``, a count of 96 or more
``eco_lanei_truncate``        OR3x1, LVT      not ``truncate``, that is not
                                              (``front_request`` and ``at_limit``)
``eco_lanei_request``         OR2x2, LVT      not ``stub_request``, to every functional
                                              load of ``front_request``
``eco_lanei_discard``         AND2x2          not (``front_discard`` or ``truncate``),
                                              to the head queue and the crossing count
``eco_lanei_flag``            AND2x2          not (``truncated`` or ``truncate``), in
                                              place of ``truncated`` at the flag's own
                                              reset gate
``eco_lanei_discard_copy1``   INVx1           copy of the inverter of ``front_discard``
                                              that fed both counts (lanes 0, 2 and 3)
============================  ==============  =========================================

The loads of each register output are sorted by the registers that they reach
through logic. The request's loads all move to the gated request, except the
scan path. The discard's loads move to the new discard, except those that
reach only the lane's ``unmatched`` count, which keeps the plain discard. A
gate that reaches both kinds moves, and a copy wired from the old net keeps
the ``unmatched`` loads. The flag's output moves only where it feeds the flag
itself, and the status read keeps the plain flag. The gated request also
reaches the head queue's hold path, which is harmless, because a truncated
stub always pops.

The gates on the allocator loop are LVT. With RVT cells the worst setup path
(``count[5]`` through the limit and request gates into a FIFO's occupancy)
lost about 46 ps at SS, against 4 ps with LVT (``runs/eco.rst``).

Placement and routing
---------------------

Each new cell starts at the mean location of the cells that it connects. Every
other instance is set ``LOCKED`` around ``detailed_placement`` and gets its
own status back afterwards, so only the new cells are legalized and no base
cell moves. The edits sit between ``global_route -start_incremental`` and
``-end_incremental``. The wires of every net whose pins changed are destroyed
first, and ``detailed_route`` then routes those nets alone.

Checks
------

========================================  ====================================================
target                                    passes when
========================================  ====================================================
``dtc_part_eco-equiv``                    the routed netlist of the revision is proved equal
                                          to the patched RTL, with scan held off and
                                          ``scan_out`` left out on both sides
``dtc_part_eco-equiv-fails``              the same proof against the base RTL fails
``check-eco-changes``                     at most 400 cells of the partition are added or
                                          moved, fill included, and the supply wiring is
                                          unchanged
``eco-own-checks``                        the layout checks of ``doc/checks.rst`` pass on the
                                          revision's sign-off outputs
========================================  ====================================================

``check-eco-changes`` has a ``-fails`` twin on a bad layout made from the
revision's (400 more cells and a supply strap moved). ``make signoff`` also runs the revision's grant trace
(``eco-grant-trace`` in ``eco/eco.mk``) on the routed netlist that sign-off
exported, as well as on the synthesized one.

The sign-off configurations ``signoff/dtc_part_eco.toml`` and
``signoff/dtc_top_eco.toml`` hold the same limits as the base. Their
``[frozen]`` table of the partition starts from the base's final DEF. The
top's starts from the base top as routed, before its fill (``start.def``,
written from ``route.odb``), and keeps every cell, pin and wire, so that
sign-off finds only the fill added. A start equal to the final layout byte for
byte is refused by the check, which is why the fill is left out of it. The
supply grid shares M1, M2, M5 and M6 with signal wires, and the frozen check's
layer comparison counts every wire on a layer, so it cannot freeze the grid
alone. ``check-eco-changes`` compares the supply nets' wiring in its place.

Running it
----------

``make signoff`` builds and signs off the revision after the base levels and
their checks (``signoff-eco`` in ``eco/eco_layout.mk``). The steps can also be
made one by one::

    make dtc_part_eco-final dtc_part_eco-gds dtc_part_eco-views dtc_top_eco-gds
    make dtc_part_eco-equiv check-eco-changes

Figures of the revision are in ``runs/eco.rst``.
