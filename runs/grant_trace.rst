Grant-trace comparisons
=======================

The allocator's grants must match the reference model's cycle for cycle at the
partition boundary (``trace_grant``). The partition testbench
(``tb/dtc_part_tb.sv``) compares ``trace_grant`` with the model in every cycle
of every run, and counts a mismatch in any cycle as a failure. The four
partition instances of the top are one netlist, so one boundary is compared
for each revision, on the RTL, on the synthesized netlist and on the routed
netlist that sign-off exported. The counts below are mismatching cycles.

Base revision
-------------

Run G1: ``make check-grant-trace`` (``scripts/checks.mk``) at commit
``c1de193`` under ``make signoff`` for the netlists of run P6, and at ``ff0675f``, which adds the RTL to the check, with
``GRANT_NETLISTS=rtl`` for the RTL.

==============  ======  ===========  ===  ===========  ======
run             cycles  stub grants  RTL  synthesized  routed
==============  ======  ===========  ===  ===========  ======
``random``      5,622   3,299        0    0            0
``full``        6,079   2,924        0    0            0
``markers``     1,252   463          0    0            0
``contention``  4,912   1,906        0    0            0
``unmatched``   1,300   79           0    0            0
``resets``      1,870   854          0    0            0
``enables``     915     434          0    0            0
``long``        1,360   960          0    0            0
all             23,310  10,919       0    0            0
==============  ======  ===========  ===  ===========  ======

Truncation revision
-------------------

Run G2: ``make eco-grant-trace`` (``eco/eco.mk``) under ``make signoff`` at
commit ``c1de193`` for the patched synthesized netlist and the routed ECO
netlist of run E4, and with ``ECO_GRANT_NETLISTS=rtl`` for the patched RTL. The
revision's model truncates at 96, and its ``long``, ``truncate`` and
``truncate_full`` runs drive crossings past the limit, so truncated stubs are
compared too: they must show in no ``trace_grant`` bit.

=================  ======  ===========  ===  ===========  ======
run                cycles  stub grants  RTL  synthesized  routed
=================  ======  ===========  ===  ===========  ======
``random``         5,622   3,299        0    0            0
``full``           6,079   2,924        0    0            0
``markers``        1,252   463          0    0            0
``contention``     4,912   1,906        0    0            0
``unmatched``      1,300   79           0    0            0
``resets``         1,870   854          0    0            0
``enables``        915     434          0    0            0
``long``           912     552          0    0            0
``truncate``       982     781          0    0            0
``truncate_full``  2,638   1,541        0    0            0
all                26,482  12,833       0    0            0
=================  ======  ===========  ===  ===========  ======

Both checks are seen to fail on a bad input. ``check-grant-trace-fails`` swaps
``trace_grant[0]`` and ``[1]`` in the synthesized netlist, and the bench
reports 20 mismatching cycles in its ``random`` run.
``eco-grant-trace-fails`` runs the revision's ``truncate`` run on the base
netlist, which never truncates, and fails on the first stub past the limit.

Limit-80 revision
-----------------

Run G3: ``make limit80-grant-trace`` (``eco/limit80.mk``) under ``make
signoff`` at commit ``09f8995`` for the synthesized netlist of the RTL
patched to 80 and the routed netlist of run L1, and with
``LIMIT80_GRANT_NETLISTS=rtl`` for the patched RTL. The model truncates at 80,
and the ``long``, ``truncate`` and ``truncate_full`` runs drive crossings
past that limit.

=================  ======  ===========  ===  ===========  ======
run                cycles  stub grants  RTL  synthesized  routed
=================  ======  ===========  ===  ===========  ======
``random``         5,622   3,299        0    0            0
``full``           6,079   2,924        0    0            0
``markers``        1,252   463          0    0            0
``contention``     4,912   1,906        0    0            0
``unmatched``      1,300   79           0    0            0
``resets``         1,870   854          0    0            0
``enables``        915     434          0    0            0
``long``           851     490          0    0            0
``truncate``       1,102   921          0    0            0
``truncate_full``  2,500   1,330        0    0            0
all                26,403  12,700       0    0            0
=================  ======  ===========  ===  ===========  ======

``limit80-grant-trace-fails`` runs the revision's ``truncate`` run on the
truncation RTL, which truncates from 96, and fails with a ``trace_grant``
mismatch on lane 0's first stub past 80. The same ``make signoff`` run
repeated G1 on the netlists of run P7 and G2 on those of run E6, with no
mismatch.

1,000 MHz grade
---------------

Runs G4 and G5: the same benches on the 1,000 MHz grade's partition under
run M4 (commit ``85d3ed2``). G4 is ``check-grant-trace`` on the RTL, the
grade's synthesized netlist and the routed netlist that sign-off exported;
G5 is ``eco-grant-trace`` on the grade's truncation revision, synthesized and
routed. The RTL is the same in both grades, so the RTL column of G5 is that
of G2.

======================  ======  ===========  ===  ===========  ======
run                     cycles  stub grants  RTL  synthesized  routed
======================  ======  ===========  ===  ===========  ======
G4 ``random``           5,622   3,299        0    0            0
G4 ``full``             6,079   2,924        0    0            0
G4 ``markers``          1,252   463          0    0            0
G4 ``contention``       4,912   1,906        0    0            0
G4 ``unmatched``        1,300   79           0    0            0
G4 ``resets``           1,870   854          0    0            0
G4 ``enables``          915     434          0    0            0
G4 ``long``             1,360   960          0    0            0
G4 all                  23,310  10,919       0    0            0
G5 ``long``             912     552          --   0            0
G5 ``truncate``         982     781          --   0            0
G5 ``truncate_full``    2,638   1,541        --   0            0
======================  ======  ===========  ===  ===========  ======

G5's other seven runs are those of G4, with the same cycles and grants and
no mismatch on either netlist. ``eco-grant-trace-fails`` ran the
revision's ``truncate`` run on the grade's base netlist and failed with 20
``trace_grant`` mismatches, as it should.

Release 1.4
-----------

``make signoff`` of run M5 ran the same comparisons on release 1.4's
netlists of both grades: 108 runs on the RTL and on the synthesized and
routed netlists of every revision (the 1,000 MHz grade's base and truncation
among them, on its new partition) passed with no mismatch, and
``eco-grant-trace-fails`` failed with 20 ``trace_grant`` mismatches at both
grades, as it should. The synthesized netlists of the partition are those
of release 1.3 in cell count (15,498 cells at 1,000 MHz); the grade's
partition was synthesized again, since its constraints changed.
