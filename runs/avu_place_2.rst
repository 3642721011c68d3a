Top placement, run 2
====================

This run closes setup at placement with 57.9 ps to spare and a clean floorplan check.

Cause
-----

The legalizer keeps every cell out of a guide that it does not belong to. Buffers that repair put
on a path inside the cross guide were therefore pushed out of the channel, by up to 229 um, and
the paths they sat on grew by several hundred picoseconds. The counters spread over the wide
cross guide for the same reason.

On the through-bus, the inverter that synthesis left behind each stage-1 flop was free to move,
and repair strung buffers along the bus wherever it found room. In the BF16 lanes,
``s1_negative`` fanned out to 25 exclusive-OR gates ahead of a ten-cell leading-zero chain. The
result path ran from ``res_ready`` to ``job_done`` at the channel cross, and the result guide
spanned the whole south strip.

Fix
---

* The guides are dropped once global placement has put their members in place, before repair.
* The counters got their own guide on the outer part of the west arm of the cross. The tile count
  keeps its incremented value in a register, which is current whenever a tile ends because tiles
  end at most every 16 cycles (asserted as ``tiles_sum_current``).
* The ones' complement of the accumulator is registered in lane stage 1, so the leading-zero
  count starts at a flop.
* Each bit's inverter sits beside its stage-1 flop as ``INVx8``, both repeaters are ``BUFx12f``,
  and these cells and the nets between them are fixed and kept from repair.
* The result guide covers the result pins and 3% of the die width on either side, and holds
  ``job_done``.

Results
-------

=====================================  ==========  ==========
Figure                                 Run 1       Run 2
=====================================  ==========  ==========
worst setup slack, SS (ps)             -139.7      +57.9
total negative slack (ns)              -3.2        0.0
largest legalization move (um)         229         55
worst hold slack, ideal clocks (ps)    not taken   -5.8
``check_floorplan.tcl`` failures       0           0
=====================================  ==========  ==========

.. code-block:: text

   u_drain.g_lane[0].u_lane.s3_product[47]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  927.8  869.8   57.9 (MET)
   u_drain.g_lane[1].u_lane.s3_product[47]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  927.8  854.9   72.9 (MET)
   u_drain.g_lane[0].u_lane.s3_product[48]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  929.6  850.6   79.0 (MET)

The whole scan chains hold 752 to 1,200 flops, chain 22 holds 909 and chain 23 holds 79. The same
netlist placed again with 4 threads instead of 8 gave the same slack.

Four pins still exceed the 320 ps slew limit, all on the ``u_sched`` scan outputs 4 and 5, whose
drivers sit inside the partition. Hold fails by 5.8 ps at ``vw_data`` inputs with ideal clocks and
is left to the repair after the clock tree. The shift mode, the clock tree, routing and the
testbench were not run on this layout.
