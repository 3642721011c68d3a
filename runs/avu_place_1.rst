Top placement, run 1
====================

The top as first placed missed the 1.0 ns period by 805 ps at SS (ideal clocks, scan flops, 5% OCV,
30 ps uncertainty), and all 3,843 of its own ``clk`` flops were on scan chain 22.

Cause
-----

The ``TILES`` and ``GROUPS_DONE`` counters lived in ``u_control``, which no guide held. The placer
left them between the operand register at the channel cross, which gives their count enables, and
the APB side in the west strip, which gives their clear and reset. The worst path ran from the
``clk`` reset synchronizer through 20 cells to ``u_control.tiles[5]``:

.. code-block:: text

   u_control.tiles[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  913.6 1719.0 -805.4 (VIOLATED)
   u_control.groups_done[3]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)  903.2 1576.5 -673.2 (VIOLATED)
   u_drain.g_lane[1].u_lane.s2_rows[2][6]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  903.3 1576.4 -673.1 (VIOLATED)

In functional mode ``scan_en`` was timed to every scan-enable pin, and the partitions' scan
outputs were timed to the west-edge ports (-470 ps), although neither carries data in that mode.
The through-bus middle hop had no repeater over its 420 um, and the gated outputs ``val_ready``
and ``res_valid`` were timed from the release of the reset synchronizer in the west strip.

Fix
---

* The counters moved into the operand stage at the channel cross. They clear one cycle after
  ``cfg_start`` and reach ``u_control`` through one register, which joined the west guide. A
  counter read returns the count of two cycles before its ``clk`` edge, which still lies between
  the counts at the start and the end of the access.
* ``scan_en`` is held at 0 by case analysis in ``func``. Setup from ``scan_in`` and to ``scan_out``
  is cut in ``func``, and setup from the ``clk`` reset synchronizer to the three gated outputs is
  cut, with the assertion ``release_quiet`` as proof. Hold stays on all of them.
* One repeater per bit in each vertical channel, at the bit's height.
* The top's ``clk`` flops are stitched by location in front of the partition chains, each whole
  chain at 1,200 flops or fewer, and chain 22 takes the rest.
* All of ``u_drain`` but the result buffer joined the cross guide, whose reach grew from 60 to
  100 um, and repair ran a second time after legalization.

Results
-------

=====================================  ==========  ==========
Figure                                 Before      Run 1
=====================================  ==========  ==========
worst setup slack, SS (ps)             -805.4      -139.7
total negative slack (ns)              -813.1      -3.2
longest whole scan chain (flops)       3,843       1,200
``check_floorplan.tcl`` failures       1           0
=====================================  ==========  ==========

.. code-block:: text

   u_operand.tiles[18]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_SL)  933.1 1072.8 -139.7 (VIOLATED)
   u_kvf.stage2_data[110]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)  934.2 1060.9 -126.7 (VIOLATED)
   u_drain.g_lane[0].u_lane.s2_leading[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  941.4 1064.2 -122.8 (VIOLATED)

Legalization still moved cells by up to 229 um, and the counter, through-bus and lane paths above
remained. Hold, routing and the shift mode were not checked.
