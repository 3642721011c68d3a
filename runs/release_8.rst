Release 1.2: all three revisions under the release bars from one clean make release, run release_8
===================================================================================================

``make release THREADS=8 SIGNOFF_JOBS=12`` on a clean clone of commit bba48c3, in a build folder that
started empty, with the locked limits beside the checkout. ``make release`` is the whole flow of
``make signoff``, with each configuration run by ``signoff run --release`` instead of ``--record``:
the release bars, nothing open, and the main figures compared with those in ``runs/signoff.csv``
(run release_7's for the base and ECO revisions, run metal_eco_2's for the metal revision). It laid
every level of the base revision out for 909 ps, signed off each level at 1.0 and 1.1 GHz, ran the
project's own checks and their bad cases, laid the ECO revision onto the base's routed databases
and signed it off, built the metal revision on the ECO top, signed it off, ran its checks and wrote
the hand-off views of all three revisions. It started at 06:13 and its last step ended at 08:52,
2 hours 39 minutes.

The routed DEFs of ``avu_slice``, ``avu_sched`` and ``avu`` are byte for byte those of run
release_7, and the metal top's DEF that of run metal_eco_2.

Verdicts
--------

.. code-block:: text

   avu_slice:              SIGNOFF PASS avu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   avu_slice_1100mhz:      SIGNOFF PASS avu_slice_1100mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   avu_sched:              SIGNOFF PASS avu_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   avu_sched_1100mhz:      SIGNOFF PASS avu_sched_1100mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   avu:                    SIGNOFF PASS avu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   avu_1100mhz:            SIGNOFF PASS avu_1100mhz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   avu_sched_eco:          SIGNOFF PASS avu_sched_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   avu_sched_eco_1100mhz:  SIGNOFF PASS avu_sched_eco_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   avu_eco:                SIGNOFF PASS avu_eco: 31 passed; not applicable: antenna, rebuilt, faults
   avu_eco_1100mhz:        SIGNOFF PASS avu_eco_1100mhz: 31 passed; not applicable: antenna, rebuilt, faults
   avu_metal_eco:          SIGNOFF PASS avu_metal_eco: 31 passed; not applicable: antenna, rebuilt, faults
   avu_metal_eco_1100mhz:  SIGNOFF PASS avu_metal_eco_1100mhz: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed in every configuration (for example 33 of 33 figures at ``avu_metal_eco``).
No configuration lists a fault, so ``faults`` had nothing to judge. ``build/signoff/steps.txt``:
58 steps, 58 pass, among them every own check and its bad case on all three revisions at both
grades (``metal-share-bad`` included), ``equiv-eco``, ``equiv-metal`` and their bad cases, both
revisions' testbenches and ``handoff``.

Figures
-------

Setup at SS and hold at the worst corner, by the sign-off command, in ps:

.. code-block:: text

   level            1.0 GHz   1.1 GHz   hold
   avu_slice         +130.3    +39.3    +7.3
   avu_sched         +177.2    +86.2    +8.9
   avu               +123.2    +32.2    +6.3
   avu_sched_eco     +151.1    +60.1    +7.4
   avu_eco           +122.7    +31.7    +9.6
   avu_metal_eco     +121.8    +30.8    +9.6

Own checks on the whole design: flat setup +123.5 / +32.5 ps (base), +122.7 / +31.7 (ECO),
+121.7 / +30.7 (metal); skew 18.5 ps at SS and 13.8 ps at FF (base), 18.1 and 19.6 (ECO), 20.5
and 21.9 (metal); IR summed 2.047% / 2.248% VDD (base), 2.048% / 2.248% (ECO and metal). Mutant
survivors are those of run release_7 and run metal_eco_2 (README, Status).
