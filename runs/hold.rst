Hold of the top's scan input
============================

Run T5 left the top's worst hold at FF at +2.3 ps, on one endpoint: the port
``scan_in[3]`` into the first scan flop of its chain,
``g_pair[0].g_output[0].u_merge.g_partition[0].u_ends.g_entry[2].value[3]``.
Every other endpoint kept 10 ps or more. The flow repairs hold to 10 ps at
global route, so this endpoint lost 8 ps between the flow's last repair and
sign-off.

Cause
-----

The path is two buffers long. Its capture flop sits late in the top's tree,
192.1 ps at FF against 163.0 ps at the register that the port delay counts
from, the one whose clock arrives nearest the mean (sign-off's
``effective.sdc``). We timed the same routed top (run D1) in three ways,
in the functional mode, with the flow's own extraction:

============================================  ==============  ==========
session                                       port delay      hold slack
                                              counts from     (ps)
============================================  ==============  ==========
slow and fast corners together (the flow's)   167.5 ps        +7.9
fast corner alone                             164.6 ps        +5.1
sign-off (fast corner alone, own extraction)  163.0 ps        +2.3
============================================  ==============  ==========

Three effects add up:

* The flow times both corners in one session, where the register nearest the
  mean clock arrival is picked once. At FF it sits 2.9 ps later than the one
  that a session of the fast corner alone picks, so the port's data reads
  2.9 ps later and hold 2.9 ps better.
* The last hold repair runs at global route, to 10 ps. After detailed
  routing the flow read 7.9 ps.
* Sign-off, with its own extraction, reads the path 2.8 ps shorter than the
  flow's session of the fast corner alone.

Fix
---

A new stage after detailed routing, ``flow/route_hold.tcl``, times hold at
the fast corner alone, as sign-off does, on the extracted routed layout, and
repairs every endpoint under its margin with buffers that are legalized with
every other cell locked and routed incrementally. The margin sits above the
flow's 10 ps by the extraction's spread: 13 ps at the top and 12 ps in the
partition, whose worst internal path read 1.2 ps lower in sign-off than in
the flow after the spare cells went in. The slow corner is not loaded there,
so the margins stay small and the repair takes only the endpoints that miss
them. The router's default hold repair also pads every endpoint that meets
the margin narrowly, which took 2,034 cells and 4,067 rerouted nets at the
top for one endpoint 2 ps short. Its own option to skip that is kept with the
tool layer (``tools/hold_settings.tcl``).

============================  ===========  ===========
figure                        T5 (before)  T6 (after)
============================  ===========  ===========
cells added by the stage      --           122
nets routed again             --           244
worst hold at FF, sign-off    +2.3 ps      +12.2 ps
worst setup at SS, sign-off   +66.3 ps     +55.3 ps
flat timing, hold at FF       +10.9 ps     +11.7 ps
============================  ===========  ===========

In T6 the stage found the top's worst hold at 10.4 ps before its repair and
left 13.1 ps in the flow's timing. Sign-off reads +12.2 ps, on a path inside
a merge (``u_ends`` entry 0 to entry 1 of ``g_pair[1].g_output[0]``), and
``scan_in[3]`` is no longer among the worst. The partition's stage added 5
cells and lifted its worst hold from 10.8 to 12.1 ps in the flow, +11.4 ps in
sign-off (P7). The top's setup loss has other causes (``spares.rst``). The
stage runs again in every rebuild of either level, and skips the repair when
nothing misses its margin.
