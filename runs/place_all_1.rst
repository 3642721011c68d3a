Placement of every level from one commit
========================================

Every level was synthesized and placed from a clean clone of commit 1b1d0af, at 6 threads, in
one make call (``make place-avu_slice place-avu_sched``, the partitions' abstracts, then
``make place-avu picture``). Timing is at SS with ideal clocks, scan flops, clock gates, 5% OCV,
the 10% macro derate and 30 ps setup uncertainty. Every level is inside the target of the
trial netlist (worst slack no worse than -50 ps, about 5% of the period).

=============  ==========  ==========  ==============  ================  =========
Level          Cells       SLVT        Utilization     Worst setup (ps)  TNS (ns)
=============  ==========  ==========  ==============  ================  =========
``avu_slice``  15,070      11.8%       44.84%          +23.5             0
``avu_sched``  22,471      1.1%        47.53%          +116.3            0
``avu``        14,347      1.2%        see below       +70.7             0
=============  ==========  ==========  ==============  ================  =========

Cells are those of the synthesized netlist (buffers and ties counted). The top's utilization
(82.98%) counts the five partition abstracts as macros over the die, so it is no target. The
die is 446.688 x 305.640 um, ``u_sched`` sits at x 11.664 to 128.304 um, and the slices at
x 139.968 and 293.328 um with the south pair mirrored about x. Utilization of the partitions
is measured on the placed database. Clock tree and repair growth come on top, as the routed
slice shows (45.5% in run avu_slice_5_route_3).

The top's 24 chains hold 897 to 1,200 flops (bits 0 to 21 with their partition chains),
1,069 (bit 22) and 79 (bit 23, ``pclk``). check-floorplan passes at every level.

Not run here: the clock tree, routing and sign-off of the top, and hold beyond the one buffer
that placement repair added at the top.

Run 2
-----

The same sequence from a clean clone of commit c5fa64e (the scheduler with overlap counts and
its new floorplan): slice +19.3 ps at 44.83%, scheduler +92.7 ps at 47.64%, top +59.6 ps, TNS 0
everywhere. check-floorplan fails the scheduler: its six chains hold 1,312 and 1,313 flops,
over the limit of 1,200.
