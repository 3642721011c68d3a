Scheduler routing, run 1
========================

The scheduler reaches global routing with setup and hold met, but global routing still
overflows, so detailed routing was not started.

Cause
-----

The eight probability macros stand in two rows of four, and each pair faces its pins into one of
two channels. Every probability bit is written to all eight macros and every read word leaves its
channel, so many nets join the two channels. With only M2 and M4 running horizontally, those nets
cross the middle pair through the 2.4 um gaps above each row, or leave through the bottoms of the
channels. On the floorplan as placed, global routing ended 13,740 tracks over the adjusted
capacity, and a probability write wire detoured so far that setup failed by 465 ps at SS.

Fix
---

The channels were widened to 17.28 um and the gap above the north row to 6.72 um. The gap between
the rows, which also carries the north row's wires, was first widened to 6.72 um and then to
15.36 um, which moves the south row down to y = 92.88. The pins, the outline and the macro
orientations are unchanged.

Results
-------

=========================================  ===========  ===========  ===========
Figure at global route                     Placed       Gaps 6.72    Row gap 15.36
=========================================  ===========  ===========  ===========
tracks over the adjusted capacity          13,740       6,614        1,259
gcell edges short of real tracks           7,292        1,459        38
worst setup slack, SS (ps)                 -465.1       -65.4        +79.6
worst hold slack, FF (ps)                  4.8          6.3          6.0
utilization (%)                            47.69        47.52        47.50
=========================================  ===========  ===========  ===========

What remains lies in the gap between the rows beside the middle pair, at up to 116% of what
detailed routing can fill. Detailed routing was not started, because global routing still
overflows. A macro arrangement that keeps each probability bit to one channel would remove the
cause. The first clock tree had an insertion delay of 246 to 262 ps, and after repair setup was
met by 50.7 ps at SS and hold by 5.1 ps at FF.
