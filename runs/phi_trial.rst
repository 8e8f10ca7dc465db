Trial synthesis of the phi precision
====================================

The specification plans ``PHI_BITS`` at 14 and accepts 12 to 16 after a trial
synthesis, choosing the value whose partition comes nearest the planned 26,000
cells. We synthesized ``dtc_part`` at each of the three values with the
project's synthesis script and the parameter set on the command line, SS
libraries with RVT and LVT cells, at commit ``eac8788`` (run S1).

========  ======  ==============  ===================================
PHI_BITS  cells   area (um2)      worst slack, ideal clocks (ps)
========  ======  ==============  ===================================
12        13,916  4,200           -54
14        14,454  4,270           -68
16        14,951  4,344           -61
========  ======  ==============  ===================================

The area includes the twelve macros (2,281 um2). Phi precision moves the size
by about 250 cells a bit, in the window comparators and the converter's sum.
No value comes near 26,000, so we chose 16, the nearest, and added no logic to
reach a size. The slack figures are the synthesis estimate before any layout
repair and differ by less than the noise of that estimate.

The partition's count stays about 42% under the plan's estimate. We did not
trace which units the estimate overrated.
