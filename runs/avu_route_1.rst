Top clock tree and routing, run 1
=================================

The top ``avu`` has a clock tree, routes globally without overflow and in detail without a
violation, and meets setup and hold at SS and FF on its extracted wires with the partitions'
timing views. Its GDS was not written, because the scheduler has no routed layout yet.

Inputs
------

All stages ran at 6 threads from commit af2eda5, with the top synthesized, floorplanned and
placed again in the same tree (``make place-avu``, worst setup slack +79.9 ps at SS, as in
the placement records). The partition views were written one corner a session:

=============  ===================================  ===============================
Partition      Views from                           Insertion delay, SS / FF (ps)
=============  ===================================  ===============================
``avu_slice``  routed and extracted ``6_final``     187.5 / 123.3
``avu_sched``  ``4_cts``, netlist before the RTL    243.7 / 166.2
               change, placement parasitics
=============  ===================================  ===============================

The scheduler's view is provisional. Its latency is estimated from placement, and its netlist
predates the current scheduler RTL, so the top must be placed and routed again once the
scheduler is routed. The outline of both views matches the one the placement records used
(``avu_sched`` 116.64 x 282.96 um, ``avu_slice`` 141.696 x 135 um).

Clock tree
----------

The tree stage now refuses a partition view without insertion delay. A view written from a
stage ahead of the partition's own tree (``3_place``) gives 0 ps, and the top's tree would then
clock that partition's registers late by its whole tree. The check was seen to fail on the
scheduler's ``3_place`` view.

The ``clk`` tree has 260 SLVT buffers over 3,979 sinks, and ``pclk`` has 6 over 81. Latency on
the extracted layout, the partitions counted from their clock pin plus the view's insertion
delay, is as follows.

=====================  ================  ================
Sinks                  SS late (ps)      FF late (ps)
=====================  ================  ================
top registers          399 to 436        272 to 294
``u_slice0`` to ``3``  433 to 441        289 to 299
``u_sched``            441 to 452        305 to 314
=====================  ================  ================

The slices lie within 15 ps of the top's registers. The scheduler lies up to 30 ps after their
mean at FF, on a view whose latency is expected to fall once the block is routed.
``report_clock_skew`` names the lane clock gate's enable check (168 ps at SS), which is no pair
of registers, because the gate is clocked ahead of its registers.

Cause and fix
-------------

With the partitions' routing adjustment of 0.15, global routing ended 315 tracks over the
adjusted capacity on 313 gcell edges, all in the middle channel above ``u_slice1`` and
``u_slice3``. Repair on the global routes added 3,507 buffers, most of them on nets into the
partitions, which raised the overflow from 51 tracks before repair. Every overflowing edge still
had free tracks.

.. code-block:: text

   [INFO GRT-9010] 313 gcell edges exceed the adjusted capacity by 315 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (347.7, 152.8) (350.0, 155.0) um: 112% of what detailed routing can fill

A smaller adjustment left one edge at (349.4, 147.1) um, on M4 just above ``u_slice3``. The
through-bus bits whose pins lie at the channel's height run along the channel there on M2 and
M4 and meet the slice's pin access. The top's route stage therefore sets its own adjustments,
0.08 on M2 to M7 and none on M4.

=====================================  ================  ================
Adjustment                             Before repair     After repair
=====================================  ================  ================
0.15                                   51                315
0.12                                   18                11
0.10                                   3                 1
0.08                                   1                 1
0.05                                   7                 3
0.10, M4 0.05                          5                 3
0.08, M4 0 (kept)                      0                 0
=====================================  ================  ================

Overflow is given in tracks over the adjusted capacity. Detailed routing then ended with no
violation in its fifth iteration.

Results
-------

====================================  ==========  ==========  ==========  ==========
Figure                                Tree        Shift       Global      Extracted
====================================  ==========  ==========  ==========  ==========
worst setup slack, SS (ps)            66.5        306.9       70.7        81.2
worst hold slack, SS (ps)             19.9        19.9        19.0        19.6
worst setup slack, FF (ps)            264.5       607.5       250.4       260.8
worst hold slack, FF (ps)             6.7         6.7         6.8         5.5
global route overflow (tracks)                                0
router violations                                                         0
utilization of the die (%)            83.30       83.30       83.51       83.51
====================================  ==========  ==========  ==========  ==========

The shift column is the shift constraints after their own hold pass. On the extracted layout,
shift mode gave +436.0 ps setup and +19.6 ps hold at SS, and +696.5 ps and +5.5 ps at FF.
Utilization counts the partitions as macros over the die.

.. code-block:: text

   utilization 83.51 %
   slow setup worst slack 81.2 tns 0.000
   slow hold worst slack 19.6 tns 0.000
   fast setup worst slack 260.8 tns 0.000
   fast hold worst slack 5.5 tns 0.000

========================================  ==========
Stage                                     Wall time
========================================  ==========
floorplan and placement                   50 s
clock tree and shift hold pass            28 s
global route with repair                  about 35 s
detailed route                            70 s
extraction and final timing               6 s
========================================  ==========

Layers
------

By the global routes, the through-bus runs over the partitions on M6 (135,741 um) with vertical
steps on M7 (17,485 um), and uses M2 to M5 only in the channels and strips. The value lanes
cross the north slices on M7 (16,777 um) and M6 (2,067 um). The operand bus has no wire over the
partitions, but in the channel 1,002 um of its 3,773 um lie on M6 and M7, because the command
set offers no layer range for single nets. The through-bus repeaters kept their masters and
places. Hold repair added 4,753 buffers in all, nearly every one in front of the input flops
(through-bus stage 1, value and probability ingress), whose port budgets start from the mean
clock arrival.

Not done
--------

* The GDS merge of the top. The scheduler has no routed GDS, so the flow stops after detailed
  routing. A trial merge with the slice's GDS alone failed as it must (``merge_gds: no layout
  for avu_sched``). With the scheduler allowed to stay empty, the same merge took 38 s and wrote
  87 MB, so the slice's GDS does merge in.
* Sign-off of the top, and flat timing with the partitions' netlists and parasitics.
* The antenna check ran in the final stage and printed nothing.
