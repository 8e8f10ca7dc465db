Short outline
=============

The short outline lays out the 850 MHz grade's frozen netlists on a die of
about 2:1 (*Plan of tocantins-dtc*, Short outline). Both levels' netlists
equal the strip's of run M5 (``synth.v`` checksums), and only the floorplan
and what follows it were built again. We ran it as ``make OUTLINE=short``
into ``build/short``. Slack below is in ps at SS for setup and FF for hold,
the flow's own until a run says sign-off.

First build (U1)
----------------

The partition's floorplan script put the tables in two columns and the
FIFOs in one row of facing pairs, and the strip's other scripts built the
rest unchanged. At placement the partition kept +58.4 ps of setup, its worst
path a lane's window test, and the allocator loop was not among its twenty
worst. At global route the loop's worst endpoint kept +113.2 ps against
+150.4 ps on the strip (``scripts/endpoint_classes.py``), which is the extra
60 um per loop that the review expected (O1). Global route ended with 18
tracks of overflow in the partition and 154 at the top, and both levels
routed clean.

The top's netlist came out 1.0 um2 larger than the strip's: synthesis read
the short partition's timing view at the top's boundary. The top is now
synthesized against the strip partition's view, and its netlist equals M5's.

Sign-off of the first layouts (U2)
----------------------------------

========================  ===========  ===========  ==========================
figure                    partition    top          limit
========================  ===========  ===========  ==========================
setup SS (ps)             +88.6        +130.6       >= 0
hold FF (ps)              +4.8         +7.1         >= 0
static drop               0.82%        2.38% VSS    1% part, 2% top
partition clock skew      52.4 ps      --           (flat limit 60 ps)
flat clock                --           345.8 ps,    350 ps, 60 ps
                                       63.2 ps
========================  ===========  ===========  ==========================

Two targets failed. The top's drop peaked at ``u_part3``'s centre line
(89.712, 31.264), where sign-off takes a partition's current in at the
middle of its M6 pins. The strip peaked at the same place at 1.98%; here each
partition has fewer bump rows. The flat skew was the partition's 52.4 ps plus
10.8 ps between the partitions' clock pins. The partition's earliest
registers were FIFO 7's write stage, by the clock pin at the slowest gate and
leaf, and its latest were lane 2's window registers, spread up to 133 um
under one gate::

    clock_leaf_gate41_22548  BUFx5    19  10.8  155.8  156.1  ... g_fifo\[7\].u_fifo.u_stage_gate.u_icg(ICGx4,119,16um)
    clock_leaf_gate12_22461  BUFx12f  20  91.7  206.5  208.3  ... g_lane\[2\].u_lane.u_window.u_allow_gate.u_icg(ICGx8DC,139,133um)

Partition tree trials (U3)
--------------------------

Each trial rebuilt the partition from its floorplan in a working tree of its
own. Figures are the flow's extraction (``make OUTLINE=short clock-trace``).

========================================  ==========  ==========  ==========
trial                                     skew (ps)   latest      setup (ps)
                                                      (ps)
========================================  ==========  ==========  ==========
strip tree (U2's partition)               52.5        208.3       +77.6
1,000 MHz grade's finer tree              38.9        204.4       +32.2
clock pin between buses 0 and 1 (the      --          --          --
register files' fit stopped)
the same with the finer tree (stopped)    --          --          --
finer tree, register files' root at the   40.1        209.7       +42.4
FIFOs' middle
finer tree, leaves of 16 registers        49.1        215.8       +48.9
========================================  ==========  ==========  ==========

With the clock pin further west, FIFO 4's write clock could not reach its
plan from any tree net (131.1 ps against 128.0 ps from the register files'
root). A root at the FIFOs' middle loaded the clock port with a long wire
and made every register later. Smaller leaves put middle levels under the
gates. The finer tree was kept.

Finer tree and strap pairs (U4)
-------------------------------

The short outline took the 1,000 MHz grade's finer partition tree, and every
partition got a pair of M7 straps on either side of its centre-line pair.

=============================  ============  ============  ======================
figure                         U2            U4            note
=============================  ============  ============  ======================
partition setup SS (ps)        +88.6         +39.4         lane 3's table read
                                                           into its converter
partition hold FF (ps)         +4.8          +5.5
partition skew, insertion      52.4, 208.3   39.3, 205.0   ``check-clock-tree``
(ps)
flat clock (ps)                345.8, 63.2   341.7, 50.1   limits 350 and 60
top setup SS (ps)              +130.6        +119.8
top hold FF (ps)               +7.1          +6.6
flat timing (ps)               --            +39.4 setup,
                                             +7.7 hold
top drop                       2.38% VSS     1.87% VSS,    limit 2%
                                             1.31% VDD
transport from ``u_part3``     --            push +379.9,  ``dtc_top-transport``
(ps)                                         pop +221.0,
                                             ret. +216.2
=============================  ============  ============  ======================

Every project check passed on U4 (``make OUTLINE=short CHECK_STAGE=final
own-checks``), the partition's standard-cell power only 11 uW under the
hold-cell check's limit (4.543 against 4.554 mW).

U4's full sign-off of the top read 1.01% of drop, because the partition's
own run in that working tree was from U2's layout, and the top then took the
partitions' power as zero. That run's ``levels`` check failed for it, so no
such top can pass. The drop above comes from a second run of the drop alone
after the partition's run of U4 was put in its place.

Release run (M6)
----------------

Run M6, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
``e30c3ec``, built the short outline after the strip's two grades, whose
layouts equal M5's (DEF checksums of every level and revision). The short
outline's layouts equal U4's (DEF checksums of both levels), and
``SIGNOFF PASS`` came for ``dtc_part_short`` (28 passed),
``dtc_top_short`` (29), ``dtc_part_short_eco`` (29) and
``dtc_top_short_eco`` (30). Every project check of the short outline passed.
The whole run took 11,124 s for all fourteen configurations.

==============================  ==============  ==============  ==============  ==============
figure (sign-off, SS setup,     strip part      short part      strip top       short top
FF hold)                        (M5)            (M6)            (M5)            (M6)
==============================  ==============  ==============  ==============  ==============
setup SS / TT / FF func (ps)    +74.7 / +156.1  +39.4 / +151.3  +51.0 / +270.4  +119.8 /
                                / +185.6        / +179.0        / +377.6        +283.3 / +356.1
setup SS shift (ps)             +4,511          +4,513          +438.6          +435.3
hold SS / TT / FF func (ps)     +32.3 / +19.7   +25.4 / +19.7   +20.5 / +11.4   +28.8 / +15.4
                                / +4.4          / +5.5          / +2.8          / +6.6
hold FF shift (ps)              +4.4            +5.5            +2.8            +6.6
flat timing (ps)                --              --              +54.3 setup,    +39.4 setup,
                                                                +6.6 hold       +7.7 hold
clock insertion, skew (ps)      186.1, 30.3     205.0, 39.3     344.4, 41.1     341.7, 50.1
                                                                flat            flat
FIFO write clocks ahead (ps,    see M5          39.1 to 54.0    --              --
plan 50)
FIFO read clocks ahead (ps,     see M5          30.4 to 43.5    --              --
plan 40)
tables and queues (ps, plan 0)  see M5          0.7 to 2.0      see M5          -7.8 to +0.5
static drop                     0.84%           0.82%           1.98%           1.87%
global route overflow at the    7               18              4,392 (final    95
end (tracks)                                                    pass)
wire length (um)                130,986         155,208         625,390         474,373
M7 wire (um)                    --              --              168,322         125,413
hold-repair cells               996             926             791             679
standard-cell area (um2)        2,804.1         2,844.5         4,972.1         4,749.7
die (um2)                       9,565           9,612           60,106          59,906
utilization routed (%)          56.7            57.0            77.6            77.5
power, standard cells (mW)      70.5, 4.36      70.7, 4.54      334.6, 7.03     334.4, 6.13
==============================  ==============  ==============  ==============  ==============

The strip's register-file offsets of M5 are in ``clock_margin.rst`` and
``signoff_dtc_part.txt``. The short outline's truncation revision added 23
logic cells and 59 fill cells to the partition, moved none, and kept the
base's timing (+39.4 ps setup, +5.5 ps hold; flat +39.4 ps and +7.8 ps). Its
equivalence with the patched RTL was proved and its ``-fails`` twin against
the base RTL failed. The grant traces of the short partition and of its
truncation revision matched the model in every cycle on the synthesized and
routed netlists.

.. image:: ../doc/images/dtc_part_short_routed.png
   :alt: routed short partition: two table columns at the west, one row of
         eight FIFOs in facing pairs, transport pins above each pin channel
   :width: 640px

.. image:: ../doc/images/dtc_top_short_routed.png
   :alt: routed short top: the top region at the north over the full width,
         four partitions below with 8.64 um channels, the port buffer column
         on the west
   :width: 320px

Noted and not done
------------------

* The finer tree cost the partition 49 ps of setup. The worst path (lane 3's
  table read into its converter) was not traced to the leaf pad that moved
  it.
* The top's drop keeps 0.13% of margin and the partition's standard-cell
  power 11 uW under the hold-cell check's limit.
* U3's trials used the flow's extraction, not sign-off's.
* The bump array is the strip's rule applied to the short die (three columns
  50 um apart about the centre line), an assumption that chip integration
  must confirm with the package.
