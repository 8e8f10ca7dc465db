Flat timing of the top with its partitions
==========================================

Run F1 times the top with the partition's netlist in all four instances, at
commit ``760f598``, on copies of the layouts, netlists and SPEFs of sign-off
runs P4 and T3 (``make CHECK_STAGE=final check-flat-timing``).

Cause
-----

Up to ``b0da67c`` the check printed the timer's annotation summary without
judging it, taking the drivers that it lists as unannotated for boundary nets
with one level's parasitics::

    Found 247 unannotated drivers.
    Found 0 partially unannotated drivers.

None of the 247 is on a boundary net. Each has no load, so it has no wire and
extraction writes no net for it: 63 unused adder outputs, 176 SRAM read data
bits that no logic reads and 8 AXI4-Lite inputs that no logic reads. A census
of the 2,652 partition pins against both SPEF files found the top's part and
the partition's part on every pin whose net reaches cells on both levels
(2,072), the top's part on the 484 that reach the top only, and the
partition's on the 96 that reach the partition only. The timer joins the
parts at the pin, since both SPEFs name it. No SPEF names a net differently
from its netlist, and the partition's netlist has no net from port to port.

The summary could not have shown a one-level net anyway. With the partition's
SPEF stripped of its 542 port nets it still read 0 partially annotated
drivers, while the slack moved by 0.1 ps.

Fix
---

The check now weighs the wire capacitance that each level's SPEF adds at every
partition pin, passes an unannotated driver only when its net has no load,
fails on any partially annotated driver or message of the SPEF reader, and
judges setup and hold slack against 0 ps.

=====================  =========================  ==========================
                       up to ``b0da67c``          after (F1, ``760f598``)
=====================  =========================  ==========================
boundary nets          not checked                2,652 pins, none missing a
                                                  level's part
annotation             printed, not judged        247 load-free drivers
                                                  passed, 0 others
setup func/shift SS    +58.6 / +441.8 ps, judged  +58.6 / +441.8 ps
hold func/shift FF     +9.9 / +9.9 ps, judged     +9.9 / +9.9 ps
placed levels          failed on -13.0 ps hold    dry run, not judged
                       with ideal clocks
=====================  =========================  ==========================

Lines from F1::

    FLAT func SS boundary: 2072 partition pins reach cells on both levels, 484 on the top only, 96 inside only, 0 none
    FIGURE flat func_SS_boundary_pins_missing_a_level 0 (limit 0)
    FLAT func SS annotation: 247 drivers without a load carry no parasitics
    FIGURE flat func_SS_setup_slack 58.6 ps (limit at least 0 ps)
    FIGURE flat func_FF_hold_slack 9.9 ps (limit at least 0 ps)

The ``-fails`` twin failed all four bad inputs for their own reasons.

Not checked
-----------

The census against the SPEF files was a session of its own and is not part
of the check. The layouts are being rebuilt, so F1 stands for those of P4 and
T3 only. What the check leaves out is listed in ``doc/checks.rst``.
