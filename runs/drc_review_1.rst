Design-rule deck on further window draws of the release layouts, run drc_review_1
===================================================================================

The sign-off command checks each die's design rules on a drawn sample of its 10 um windows, a
fifth of them, and ``--seed`` draws another sample. Run release_6 (sign-off and release bars)
used the default draw at every level. This run used the same build (the clean clone of commit
c5d8ce1 that run release_6 laid out) and ran

.. code-block:: text

   signoff run signoff/CONFIG.toml --only drc --seed N -j 6 or -j 8
       --out build/signoff/review/CONFIG_drc_N

for seeds 1, 2 and 3 on each of the five layouts: ``avu_slice``, ``avu_sched``, ``avu``,
``avu_sched_eco`` and ``avu_eco`` (the 1.1 GHz configurations judge the same layouts). Each is a
partial run of the command (``SIGNOFF PARTIAL``, not a sign-off) and wrote no record.

Results
-------

.. code-block:: text

   layout         windows drawn   seed 1          seed 2          seed 3
   avu_slice       42 of   210    pass (203 s)    pass (207 s)    pass (236 s)
   avu_sched       76 of   377    pass (439 s)    pass (508 s)    pass (466 s)
   avu            286 of 1,426    pass (1087 s)   pass (1231 s)   pass (1224 s)
   avu_sched_eco   76 of   377    pass (463 s)    pass (472 s)    pass (447 s)
   avu_eco       286 of 1,426    pass (1304 s)   pass (1182 s)   pass (1555 s)

Each pass is the deck's three items: ``gds/wires`` and ``gds/cells`` (GDS against the database)
and ``deck`` with no marker in a judged rule. The markers in the rules that stock blocks break
too, which the command does not judge, differed from draw to draw (at the top 218,471, 219,362
and 216,109, against 218,326 in the default draw), as the windows did.

What this does not show
-----------------------

The draws may overlap one another and the default draw; their overlap was not counted, so the
four draws of each layout (the default and seeds 1 to 3) checked at most four fifths of its
windows, and the rest of each die was not checked by any run.
