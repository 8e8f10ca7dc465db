Reshape to 3.5:1 with a lane port buffer column
===============================================

Runs T4a, T4b, P5 and T4, at commit ``f69099e`` (layouts) and ``7a023f1``
(sign-off configuration of the top).

The first outline came out 119.4 x 477.4 um (4.0:1) against the plan's 3.5:1,
and its 1,072 lane ports met the partitions' pins with no buffer of the top
between them. We re-derived the partition from its table bands: four tables
with 2.4 um between them set the core height to 77.0 um, and the area at 52%
sets the width to 118.8 um. The top adds an 8.06 um column of port buffers on
the west and sizes its top region for its own cells at 52%.

T4a: the column attracted the transport
---------------------------------------

The first top with the column failed global route::

    [WARNING GRT-1285] 1840 nets must cross the edge of the area from (0.0, 273.0) to (8.6, 351.1) um,
    but at these settings the router counts 655 tracks across it, so the route can't finish. Macros there: u_part0.
    Total          3374905       1204205           35.68%            19 / 34 / 112962

Repeaters of the nets between the partitions and the top region had been
legalized into the free sites of the column, the only placeable space beside
the partitions, and the router then ran those nets down the column on M2 to
M6. We put hard blockages over the column.

T4b: fixed cells under a blockage
---------------------------------

One blockage over the whole column stopped detailed placement, because the
port buffers and end caps are fixed cells under it (``DPL-9532``, 3,648
cells). The floorplan now blocks only the free spans of each row of the
column (2,391 blockages), and the finish stage lifts them before the fillers,
since the first sign-off of T4 found 978 n-wells in the column with no tap
(``lvs: wells``).

P5 and T4: the reshaped levels
------------------------------

Both levels routed with no router violation, and the top's electrical check
found a buffer at every port (13 of 13 items), so its ``tool:`` row was
removed. The partition's sign-off failed only its record check, because the
figures moved (wire length 126,168 um against 129,479 um). The top's failed
its levels check, which needs a passing partition run, and the record check.

=========================================  ==================  ==================
figure                                     first outline       reshaped
                                           (P4, T3)            (P5, T4)
=========================================  ==================  ==================
partition die                              115.4 x 82.6 um     120.9 x 79.1 um
                                           9,561 um2           9,565 um2
top die                                    119.4 x 477.4 um    131.0 x 459.0 um
                                           57,666 um2, 4.0:1   60,106 um2, 3.50:1
lane ports with a buffer of the top        0                   1,072
M7 nets over the middle of ``u_part0``     851 of 1,808        715 of 1,889
                                           tracks (47%)        tracks (38%)
top at global route: overflowing edges     297, 7.0%           44, 0.1%
and share of the die above 100%
partition at global route: overflowing     12                  6
edges
``u_part3`` push, pop, return slack        +327.7, +185.2,     +241.1, +185.7,
(routed, SS, ps)                           +162.2              +206.7
partition setup at SS / hold at FF (ps)    +58.6 / +10.0       +60.3 / +10.0
top setup at SS / hold at FF (ps)          +105.3 / +10.7      +114.0 / +11.1
top static drop, worst rail                1.74% (VSS)         1.97% (VSS)
partition static drop                      0.82%               0.84%
top clock insertion delay at SS            389 ps              379 ps
=========================================  ==================  ==================

The M7 count is ``scripts/count_m7_crossings.py`` on the routed top, the
transport slack ``make dtc_top-transport``, and the global-route figures the
router's congestion report. The push path lost 87 ps although the strip is
18 um shorter: in the reshaped partition the write stage of ``xfer_push``
reaches its pin through three hold buffers (130 ps), padded against the
partition's clock tree, whose FIFO clock pins arrive about 30 ps before its
flops. The return path gained 45 ps from the shorter strip.

The top's drop rose to 1.97%, inside its 2% share. The worst point is at
``u_part3``'s VSS pins beside the FIFO cluster, where the partition's current
enters through the M7 straps of the top. The bump columns moved with the die
(``scripts/bump_sources.py``).

Not run here: the project's own checks on the routed levels, which wait for
the new clock structure.
