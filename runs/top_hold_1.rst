Hold repair and scan enable at the top, run 1
=============================================

Run avu_route_1 and the later whole sign-offs left about one top cell in six a hold buffer: run
release_3 inserted 4,607 hold buffers at the tree stage, 26 in the shift pass and 616 at global
route (5,249), nearly all in front of the input-stage flops, and ``scan_en`` became a string of
about 40 buffers that repair built from the port. This record gives the hold need by cause and
the fixes, on the top's placement of commit dd927b1, with the partitions' routed views.

Hold need at the input flops
----------------------------

The need was read on the tree stage's database with hold repair switched off (a probe session,
not committed), at each corner alone and with both corners loaded as the flow loads them.

.. code-block:: text

   slow hold worst -73.2 ps   fast hold worst -47.0 ps   (both corners in one session)
   fast hold worst -47.0 ps                              (fast corner alone)
   port -> D   1,164 endpoints, mean slack -33.2 ps at FF
   port -> SI      3 endpoints, mean -19.7 ps;   flop -> SI  8 endpoints, mean -3.7 ps

A worst path at SS, from ``val_data[13]`` to ``u_value_ingress.vw_data[13]``:

.. code-block:: text

   370.2   reference register u_drain.g_lane[0]...s1_exponent[1]/CLK, early (0.95)
   372.0   data arrival (port, 1.8 ps of wire)
   429.5   capture clock, late (1.05)
     8.0   clock uncertainty
     0.0   clock reconvergence pessimism
     9.6   library hold time
   -75.1   slack

==================================================  ===================================
Cause                                               Share of the need at SS
==================================================  ===================================
capture flop against the mean arrival               +5 to +8 ps (the input flops lie 0 to
                                                    8 ps after the mean at both corners)
clock derate: budget from the reference register's  about 55 ps (5% early and 5% late on
early arrival, capture at the flop's late arrival   a 400 ps tree; no reconvergence
                                                    credit for a port)
uncertainty                                         8 ps
hold time of the scan flop                          2 to 10 ps
corners timed together against one at a time        none: the fast corner alone gives the
                                                    same -47.0 ps
==================================================  ===================================

The input flops already meet the budget's clock arrival, and no generated clock mixes the
corners, so neither a new clock placement nor per-corner repair removes the need. It comes from
the specification's minimum input delay of 0 ps counted from the mean arrival of a 400 ps tree
with 5% OCV, and a delay is truly needed. The top now repairs hold with the kit's delay cells
(``HB1xp67`` to ``HB4xp67``, kept from every other step), which give 20 to 60 ps each where a
buffer gives about 10.

=========================================  ==============  ==============
Probe on the same tree database            Buffers only    Delay cells
=========================================  ==============  ==============
cells added by hold repair                 4,608           2,098
hold after repair, SS / FF (ps)            +23.4 / +6.2    +23.4 / +6.2
setup after repair, SS (ps)                +42.4           +31.5
=========================================  ==============  ==============

Scan enable
-----------

``scan_en`` is now built as a placed fanout tree right after stitching: 256 leaf buffers
(``BUFx4f``) at the centre of at most 16 pins each, then 32, 4 and 1 ``BUFx12f`` above, by
halving the pins along the wider side. Any shift-mode hold delay would go as delay cells in
front of the root; the shift pass found +405 ps at the enable with none. A first try held the
tree's nets from every later repair, and the upper nets then broke the slew limit (0.406 ns at
SS on ``scan_enable_1_27/A``, limit 0.32); the nets are now left to repair, which only buffers
them for slew.

A first routed run after the chain change also left 12 buffers with an undriven input: timing-
driven placement had put repeaters between partition scan outputs and the ports, which the new
stitch bypassed. Buffers left without loads are now removed after stitching (44 in the top).

The route stage's hold margin is 10 ps, because the input flops read about 7 ps worse once
routed and extracted: with 5 ps the sign-off run failed hold at FF by 1.4 ps on
``val_data[358]``.

Before and after
----------------

==============================  ==================  ==================
Figure (top, sign-off run)      release_3           release_4
==============================  ==================  ==================
hold cells (tree, shift, route) 4,607 + 26 + 616    2,283 + 0 + 574
                                = 5,249             = 2,857
scan-enable tree                string of ~40       293 placed buffers,
                                buffers             4 levels
hold slack SS / FF (ps)         +8.5 worst          +27.3 / +5.8
setup slack SS (ps)             +57.7               +103.3
placed cells                    28,776              25,628
==============================  ==================  ==================

The rest of the top's cells are mostly the 3,400 buffers that repair puts on nets into and over
the partitions, whose input pins carry the partitions' slew limits.
