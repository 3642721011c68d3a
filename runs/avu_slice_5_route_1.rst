Slice routing, run 1
====================

Global routing of the slice is brought from 525 tracks over capacity to 11 by moving the register
file and lowering the value macros.

Cause
-----

Every write-data bit goes to all four value macros, whose pins face the two channels of the pairs,
and the read-select results come back out of those channels. Only M2 and M4 run horizontally, and
neither crosses a macro. Wires into the east channel therefore had to pass either through the
1.32 um gap above the macros or below macro 2. Below it, the register file (x 82.08 to 90.44,
y 6.48 to 40.08) left a corridor of 9.6 um between its top and the bottom of macro 2. Global
routing overflowed in both places, and most of all at the corner of macro 2 next to the register
file. Lowering the layer adjustment from 0.25 to 0.05 did not clear it, and a detailed route that
was started anyway still had 946 violations after five iterations and was stopped.

Fix
---

* The register file moves to x = 71.28, just east of the middle. Its right edge, with the halo,
  ends 13.7 um short of macro 2, so the wires into the east channel pass under that macro over
  its full height.
* The value macros move down by 2.16 um, which widens the gap above them to 3.48 um.
* The layer adjustment for global routing is 0.15.

The pins, the outline and the macro orientations are unchanged.

Results
-------

=========================================  ===========  ===========
Figure at global route                     Before       After
=========================================  ===========  ===========
tracks over the adjusted capacity          525          11
gcell edges over it                        423          11
gcell edges short of real tracks           0            0
wire length (um)                           215,380      201,537
worst setup slack, SS (ps)                 22.1         25.5
worst hold slack, FF (ps)                  8.3          7.3
=========================================  ===========  ===========

The 11 edges that remain each use one track of the 15% that the adjustment keeps back for the
detailed router, around the south-west corner of macro 2. Detailed routing was started on them and
finished with 4 violations, all at the register file's pins (see run 2 of this stage).
