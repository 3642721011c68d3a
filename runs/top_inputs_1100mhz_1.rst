The top's value inputs at 909 ps, run top_inputs_1100mhz_1
==========================================================

With every level synthesized and laid out against 909 ps (run grade_1100mhz_1), the slice and the
scheduler met 909 ps, and the top missed on one class of paths only: from the value inputs
``val_data`` to their input flops ``u_value_ingress.vw_data``. These get 359 ps inside the top
(550 ps of the period outside), the least of any link. The figures below are the layout flow's own
(its 5_route and 6_final reports, SS and FF loaded together, extracted parasitics), on the layouts
of this run's working tree; the sign-off figures of the layout that stands are in run
release_6.

The path before the change
--------------------------

.. code-block:: text

   val_data[468] to u_value_ingress.vw_data[468], flow's 6_final, setup at SS
   550.0   input external delay, from the mean arrival 400.7 (late)
    31.8   hold12195  HB1xp67     added at global route
    33.0   hold13343  HB1xp67     added at global route
    81.0   hold6692   HB3xp67     added at the tree
   108.6   hold6693   HB4xp67     added at the tree
   341.1   capture clock (early), 30 ps uncertainty, 23.6 ps setup
   -13.8   slack
   +51.3   hold slack of the same endpoint at FF, extracted

The path carried 255 ps of delay cells at SS for a hold check that, extracted, left 51 ps to spare
at FF. The same endpoint read on each stage's own parasitics (a probe session, not committed):

.. code-block:: text

                               mean arrival SS / FF    capture flop, hold at FF    hold slack FF
   tree (placement estimate)   400.8 / 272.1           293.1 (late)               +19.6 (2 cells)
   global route                434.7 / 302.0           353.3 (late)               +12.8 (4 cells)
   routed and extracted        372.4 / 250.4           267.2 (late)               +51.3 (4 cells)

Global routes read the top's tree about 60 ps later than extraction does, and the input flop's
clock at FF some 35 ps later against the mean arrival that the budgets count from. Hold repair
there added delay cells that extraction shows are not needed. The delay cells are also costly at
SS: an HB4xp67 takes about 36 ps at FF and 108 ps at SS, three times as long, where a BUFx2 takes
12 and 29.

Attempts
--------

Each attempt laid the top out again from the routing stage; setup is the flow's worst at SS.

==  ======================================================================  ==========  ===========
#   change                                                                   setup SS    hold FF
==  ======================================================================  ==========  ===========
1   the flow as at release 1.0, against 909 ps                              -13.8       +6.5
2   repair on the routed, extracted design after detailed routing            -0.5        +8.7
3   no hold repair at global route; hold repaired on the extracted design    +0.8        +4.4
4   as 3, with the delay cells free for the routed repair's sizing          +0.8        +4.4
5   hold cells taken out where extraction leaves room, before the repair    +0.6        +4.8
6   as 5, but after the repair, whose own hold pass adds buffers            +2.3        +4.8
7   as 6, and hold cells first swapped for smaller ones, each timed again    +9.2        +4.8
==  ======================================================================  ==========  ===========

Attempt 2 repaired setup by sizing and left the hold cells; its third round was taken back for too
little gain. Attempt 3 removed the global-route hold pass, but the routed repair's own hold pass put
two BUFx2 in front of 27 input flops, by a reading of hold about 12 ps harder than the extracted
timing's (those flops kept +35 to +41 ps of hold at FF once it had done so). Freeing the delay cells
(4) did not let the repair size them down. Taking cells out by the hold paths' delays with a 15 ps
margin found none to take before the repair (5), and after it took out the repair's 83 buffers (6),
but could not take out an HB4xp67 whose 36 ps the hold check needs in part.

Attempt 7 stands (``flow/lib/trim_hold.tcl``, called from the top's routing stage). For each
endpoint within 30 ps of a setup miss, the hold cells on its worst path are swapped, the largest
first, for the first of BUFx2, HB1, HB2 and HB3 that is no wider and with which the endpoint's hold
slack, timed again at SS and FF on the extracted nets, stays at least 10 ps; then cells are taken
out while the hold paths' delays leave at least 15 ps. The swapped cells' and the joined nets'
wires are destroyed and laid again by the incremental global route and the detailed router. In
attempt 7, 254 cells were swapped and 5 taken out.
