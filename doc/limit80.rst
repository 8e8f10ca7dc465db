Limit-80 ECO
============

The limit-80 revision (*Interface of tocantins-dtc*, Limit-80 revision) moves
the truncation limit from 96 to 80 stubs. It is made in metal and vias alone
on the routed truncation partition, with spare cells that the base layout
already holds (*Plan of tocantins-dtc*, Spare cells). Every cell, fill cell
and placement of the truncation revision stays, so the revision can follow
the truncation revision's base layers into production. The frozen RTL, the
truncation patches and the base scripts stay as they are.
``eco/limit80/rtl.patch`` gives the change in RTL over the truncation
patches, and ``flow/limit80_part.tcl`` makes the same change in the routed
``dtc_part``. The top is not changed. It takes the revision's partition views
and GDS.

Starting point
--------------

The stage reads ``build/dtc_part_eco/route.odb``, the truncation revision's
routed database before its fill, as the truncation stage does on the base.
The base ``flow/finish.tcl`` then fills and extracts it. No cell moves, so
the fill comes out as in the truncation revision, cell for cell.

Change
------

For each lane the stage finds the count registers 4 to 6 by name, and the
truncation ECO's two compares of the lane (``eco_lane<N>_limit``, a NOR2 of
the inverted bits 6 and 5 that drives the request gating, and
``eco_lane<N>_truncate``, an OR3 with the inverted head request that drives
the discard and the flag). It stops with an error when a register or a gate
is missing, or when a compare does not read both count bits.

* The nearest free spare AOI21 takes the inverted bits 5 and 4 on ``A1`` and
  ``A2`` and bit 6 on ``B``, and drives the NOR2's output net. That net is
  now ``count[6] & (count[5] | count[4])``, 80 or more. The NOR2 stays in
  place with its output open.
* The nearest free spare inverter takes that net and drives both count inputs
  of the OR3, which then reads the limit's complement.

Only the connections of the two spares and of the OR3's two inputs change.
The wires of every net whose pins changed are destroyed between
``global_route -start_incremental`` and ``-end_incremental``, and
``detailed_route`` routes those nets alone. No ``detailed_placement`` runs.
A spare is free while every data input is on its island's tie net, and the
spares that a change takes are no longer marked dont-touch.

Checks
------

========================================  ====================================================
target                                    passes when
========================================  ====================================================
``dtc_part_limit80-equiv``                the routed netlist of the revision is proved equal
                                          to the RTL patched to 80, with scan held off and
                                          ``scan_out`` left out on both sides
``dtc_part_limit80-equiv-fails``          the same proof against the truncation RTL fails
``check-limit80-changes``                 no cell of the partition is added or moved, fill
                                          included, and the supply wiring is unchanged
``limit80-own-checks``                    the layout checks of ``doc/checks.rst`` pass on the
                                          revision's sign-off outputs
``limit80-grant-trace``                   the partition bench on the revision's synthesized
                                          and routed netlists matches the patched model's
                                          ``trace_grant`` in every cycle
========================================  ====================================================

``check-limit80-changes`` has a ``-fails`` twin on a bad layout made from
the revision's (400 more cells and a supply strap moved), and the grant trace
has one on the truncation RTL. ``make dtc_part_limit80-layers`` prints the
layer comparison against the truncation revision and ``make limit-paths``
the slack of the upper count bits' paths on either revision.

``signoff/dtc_part_limit80.toml`` and ``signoff/dtc_top_limit80.toml`` hold
the same limits as the base. The partition's ``[frozen]`` table starts from
the truncation revision's final DEF and keeps its base layers (every cell and
fill cell in its place), ports, pins, pin order, outline and clock tree, with
a goal of no cell added, removed or moved. The top's starts from the base top
as routed, before its fill, as for the truncation revision.

Running it
----------

``make signoff`` builds and signs off the revision after the truncation
revision (``signoff-limit80`` in ``eco/limit80_layout.mk``). The steps can
also be made one by one::

    make dtc_part_limit80-final dtc_part_limit80-gds dtc_part_limit80-views dtc_top_limit80-gds
    make dtc_part_limit80-equiv check-limit80-changes dtc_part_limit80-layers

Figures of the revision are in ``runs/limit80.rst``.
