Slice routing, run 2
====================

The slice routes without a violation, and the extracted layout meets setup and hold at SS and FF.

Cause
-----

Detailed routing on the floorplan of run 1 ended with four M4 spacing violations, all at two
pins of the register file (``rdata_out[2]`` and ``rclk``). Each of these pins lies 0.024 um below
one of the macro's M4 supply bars. The router reached them from M5 with a single via, which left
too little M4 for the minimum area, and its area patch ran into the macro beside the bar. The
register file's own M4 obstruction begins 0.1 um inside its pin edge, so nothing stopped the via
there. Keeping vias inside the pins changed nothing. An M4 blockage over that strip closed the
pins themselves and gave over 7,000 violations, and was dropped.

Fix
---

M5 is blocked over the register file's pin column (0.02 um outside to 0.09 um inside its west
edge, over its height) before global routing, so every pin is reached on M4 from outside the
macro. The same blockage cleared both nets in a trial reroute from the routed database, and the
whole stage was then run again from the clock tree.

A whole sign-off run on this layout then found three inputs (``dr_req``, ``op_valid``,
``vw_valid``) that drive gates straight from the pin. Ahead of the clock tree, such inputs now get
a ``BUFx2`` of their own, and the clock tree, routing and extraction were run again (run 3 in the
table). A partial sign-off run (electrical, slack, clocks) on run 3 still finds ``vw_valid``
without one, because setup repair removed that buffer again. The buffers must be kept from repair
(dont_touch), which was not yet run.

Results
-------

=========================================  ===========  ===========  ===========
Figure                                     Run 1        Run 2        Run 3
=========================================  ===========  ===========  ===========
router violations                          4            0            0
worst setup slack, SS, extracted (ps)      not taken    32.6         37.1
worst hold slack, SS, extracted (ps)       not taken    11.7         7.8
worst hold slack, FF, extracted (ps)       not taken    7.8          7.1
utilization of the routed database (%)     45.53        45.53        45.54
inputs without a buffer                    3            3            1
=========================================  ===========  ===========  ===========

.. code-block:: text

   utilization 45.54 %
   slow setup worst slack 37.1 tns 0.000
   slow hold worst slack 7.8 tns 0.000
   fast setup worst slack 288.2 tns 0.000
   fast hold worst slack 7.1 tns 0.000

The utilization target is 46%, so the routed figure lies within one point of it. The slack above
comes from the layout session, with parasitics extracted from the routed database. Fill is placed
before detailed routing. The kit has no antenna rules, and the antenna check found nothing.
