First sign-off of both levels
=============================

Partition
---------

The first full sign-off of the routed partition (run P2, layout from commit
``5cc58dd``) passed 26 checks and failed only the design check, because the
specification that the design description names was not in the tree yet.
With ``doc/plan.rst`` added, the next run (P3, layout from ``ae7ec72``)
passed all 27 checks::

    SIGNOFF PASS dtc_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    slack    setup/func/SS   0.058599 ns, g_lane[2].u_lane.u_window.allow_phi[0] to tested_mask[4]
    slack    hold/func/FF    0.010005 ns, point_token to product_radius[7] (scan input)
    ir       0.82% (5.7 mV), fed over its 19 M6 pin shapes per rail

The worst setup path is the second window stage, the region compare after the
curvature allowance. The routed partition holds 20,585 placed cells at 58.1%
utilization and draws 70.3 mW on the workload, 66 mW of it in the macros.

Top
---

The first full sign-off of the routed top (run T2, layout from ``ae7ec72`` on
the partition's views of the same commit) passed 26 checks, with setup at
+105.3 ps and hold at +10.7 ps. Three were open:

* ``gatesim``. From the seed-3 and all-ones starts the top bench took output
  beats and an AXI4-Lite response in the three cycles that the interface asks
  with both resets released before the first pulse, while the netlist's
  registers still held their start values::

      fail final/test=workload: fails from ones: BENCH FAIL: 4 faults, after: cycle 1:
          crossing mismatch: output crossing with no crossing closed at the inputs

  The bench now keeps the output links not ready and counts no response
  before the first reset has acted (``d34f84f``), and all 20 gate-level runs
  pass.
* ``electrical:port_buffers``. The 1,072 lane ports meet only the partitions'
  lane pins, 2 um away, which the partition buffers itself. The check reads
  the partition as one Liberty cell. This stands as a ``tool:`` row, and the
  project's lane port check traces each port to its buffer instead.
* ``ir``. VSS drops 2.93% (20.5 mV) at ``u_part3`` against the top's 2%
  share, VDD 1.43%. The check lumps each partition's current (70.3 mW from
  its own run) at the middle of its M6 pin straps, and ``u_part3`` is the
  farthest from the VSS bumps. The bumps were then placed in three columns
  for each rail, with VDD and VSS rows alternating 25 um apart, which keeps
  each rail's 50 um pitch; VSS then dropped 1.74% and VDD 1.43% (run T3).

The bench's figures in this run were 5.95 stubs per cycle and a latency of 17
cycles. Run T3, at commit ``fcea095`` on the same layouts, passed 28 checks
and left only the ``tool:`` row open::

    SIGNOFF OPEN dtc_top (not signed off): 28 passed; open: electrical
