The ECO revision at 909 ps, run eco_1100mhz_1
=============================================

The ECO revision laid again onto the base revision laid out for 909 ps (runs grade_1100mhz_1 and
top_inputs_1100mhz_1), with the patches of ``eco/`` unchanged: the base RTL did not change, so
they apply as they stand. Timing is the sign-off command's timing group alone on each
configuration (``--only timing``, own ``--out``); the whole runs are in run release_6.

Before: release 1.0's ECO layouts at 909 ps
-------------------------------------------

From run grade_1100mhz_1 (the layouts of run release_5, built for 1,000 ps):

.. code-block:: text

   avu_eco_1100mhz        setup -29.1 ps, 7 of 9,073 endpoints miss
       u_value_ingress.vw_valid   -29.1 (from val_valid)
       u_value_ingress.in_ready   -26.7 (from val_valid)
       u_value_ingress.vw_data    -17.0, 5 endpoints
   avu_sched_eco_1100mhz  setup +20.8 ps (u_walker.selected_union[8] to u_walker.tile_present)

The early-issue change puts two gates on ``val_valid``'s way to ``vw_valid`` and ``in_ready``, and
gives each ``vw_data`` flop a load enable (the held row), a multiplexer ahead of its D; in release
1.0 they sat ahead of delay cells that the base had sized for bare input paths.

The ECO stage on the new base
-----------------------------

The ECO stage is the same script on the new routed base, except that the top's now repairs once
more on the extracted design after its detailed routing, as the base's routing stage does. On the
top, the layout tool's routed repair reported, before and after its first round:

.. code-block:: text

   before   setup -14.631 ps, total -25.822 ns, hold -2.225 ps, 16 pins at or over limits
   round 1  setup +11.919 ps, total 0, hold +8.722 ps, 3 pins at or over limits (kept)

``make eco-diff`` on the routed DEFs of both revisions (fill, decap and taps aside):

==============================  ===================  ===================
Figure                          ``avu_sched``        ``avu``
==============================  ===================  ===================
cells added / removed           109 / 5              2,108 / 1,069
cells resized                   371                  491
cells moved (limit 1%)          68 (293)             90 (262)
nets rerouted                   985 (106 new)        4,376 (2,091 new)
new registers                   1                    34
==============================  ===================  ===================

After
-----

Sign-off timing group, worst setup at SS and worst hold over SS and FF:

.. code-block:: text

                           1.0 GHz            1.1 GHz
   avu_sched_eco           +150.6 / +5.7      +59.6 / +5.7
   avu_eco                 +96.3 / +8.5       +5.3 / +8.5
       at 1.1 GHz: u_value_ingress.vw_valid +59.8, in_ready +13.6, vw_data +5.3 (152 endpoints
       within 30 ps)

The ECO top's value inputs are its narrowest paths at 1.1 GHz, 12 ps below the base top's
(+17.4 ps), because the held row's load enable adds a multiplexer to each.
