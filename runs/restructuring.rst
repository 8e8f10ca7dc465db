Restructuring for timing
========================

The statement of work fixes the allocator to one cycle and lets it be
restructured and placed as long as every grant stays the same, cycle for
cycle. This record lists every change of the RTL's structure that was made for
timing, and the grant-trace comparison that covers it. Run R1 is at commit
``c1de193``.

Allocator
---------

The allocator (``rtl/dtc_allocator.v``) was never restructured. It stands as
first written, at commit ``9552871``: a one-hot rotating pointer, the
head-of-line masks and the eight full flags, resolved in one cycle. Synthesis
maps it, and the layout sizes, buffers and pads its gates, which change no
function. The grant trace compares ``trace_grant`` with the reference model in
every cycle on the RTL, the synthesized netlist and the routed netlist of both
revisions (*Grant-trace comparisons*), with no mismatch.

The truncation ECO puts one gate on each lane's request into the allocator.
That is a functional change, specified in *Interface of tocantins-dtc*,
Truncation revision, and not a restructuring. Its two gates on the request
path were placed as LVT cells for timing (*Truncation ECO on the routed
partition*).

Window test
-----------

Commit ``68ca1d9`` split the window test's curvature product over both of its
stages: the first stage registers k times each 5-bit half of abs(r - r_ref),
and the second adds them ahead of the phi compares. The full 8 x 10 product had
been the partition's worst path after synthesis. The window test feeds the
match masks, and so the grants.

Run R1 put the window test of the parent commit (one product in the second
stage) into a copy of today's partition RTL and ran the partition bench on it,
which compares ``trace_grant`` with the model in every cycle:

==============  ======  ===========  ==========  ===========
run             cycles  stub grants  mismatches  split RTL
==============  ======  ===========  ==========  ===========
``random``      5,622   3,299        0           same counts
``full``        6,079   2,924        0           same counts
``markers``     1,252   463          0           same counts
``contention``  4,912   1,906        0           same counts
``unmatched``   1,300   79           0           same counts
``resets``      1,870   854          0           same counts
``enables``     915     434          0           same counts
``long``        1,360   960          0           same counts
==============  ======  ===========  ==========  ===========

Both forms give the model's grant in every one of the 23,310 cycles, so the
split changed no grant. The copy was made by hand under ``build/restructure``
and is not a make target.

No other unit was restructured for timing. ``PHI_BITS`` was set to 16 after
the trial synthesis, which is a choice of precision that the statement of
work allows, not a restructuring (run record *Trial synthesis of the phi
precision*).
