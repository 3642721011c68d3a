Release 1.3 under the release bars: one make release over all twelve configurations, run release_11
====================================================================================================

``make release THREADS=8 SIGNOFF_JOBS=12`` on a clean clone of commit cae9703, whose build started
empty, with the locked limits beside the checkout. Its inputs of the build are those of commit
c4ee1eb (run release_10); the commits between them change only records, documents and
``signoff/pending``. ``make release`` is the flow of ``make signoff`` with every configuration run
as ``signoff run --release`` in place of ``--record``: nothing may stand open, the main figures are
compared with ``runs/signoff.csv``, and mutants are judged by the design's own testbench alone. It
laid out every level, laid the ECO and metal revisions onto it, ran the project's own checks and
their bad cases and wrote the hand-off views of all three revisions. It started at 07:49 and its
last step ended at 11:32, 3 hours 43 minutes.

The row ``spares:top_share`` stood in ``signoff/pending`` during the run, and ``signoff lock``
passed with it.

Verdicts
--------

.. code-block:: text

   avu_slice: SIGNOFF PASS avu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   avu_slice_1100mhz: SIGNOFF PASS avu_slice_1100mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   avu_sched: SIGNOFF PASS avu_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   avu_sched_1100mhz: SIGNOFF PASS avu_sched_1100mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   avu: SIGNOFF PASS avu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   avu_1100mhz: SIGNOFF PASS avu_1100mhz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   avu_sched_eco: SIGNOFF PASS avu_sched_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   avu_sched_eco_1100mhz: SIGNOFF PASS avu_sched_eco_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   avu_eco: SIGNOFF PASS avu_eco: 31 passed; not applicable: antenna, rebuilt, faults
   avu_eco_1100mhz: SIGNOFF PASS avu_eco_1100mhz: 31 passed; not applicable: antenna, rebuilt, faults
   avu_metal_eco: SIGNOFF PASS avu_metal_eco: 31 passed; not applicable: antenna, rebuilt, faults
   avu_metal_eco_1100mhz: SIGNOFF PASS avu_metal_eco_1100mhz: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed at each configuration: 24 of 24 figures for each partition of the base
revision, 26 for the top, 29 for the ECO scheduler, 31 for the ECO top and 33 for the metal top.
The configurations list no faults of their own, so the check ``faults`` had nothing to plant.

``build/signoff/steps.txt`` lists 58 steps and all 58 pass: the twelve configurations above, every
own check and its bad case on all three revisions at both grades, the ECO and metal stages,
``equiv-eco``, ``equiv-metal`` and their bad cases, the ECO and metal testbenches and ``handoff``.

Figures
-------

Every figure of the twelve ``report.json`` files that ``runs/signoff.csv`` holds equals the recorded
value to the digits recorded there (a comparison of the two files, not committed). The project's own
checks gave the figures of run release_10:

.. code-block:: text

   flat, base           setup +130.2 / +39.2 ps, hold +3.5 ps (FF); skew 21.4 (SS), 15.7 (FF)
                        partitions 6.3 to 10.0 ps (SS), 5.8 to 10.9 ps (FF) after the top's registers
   flat, ECO            setup +108.1 / +17.1 ps, hold +7.3 ps (FF); skew 22.0 (SS), 16.0 (FF)
   IR summed (VDD/VSS)  base 2.047 / 1.879 % (1.0 GHz), 2.247 / 2.063 % (1.1 GHz);
                        ECO 2.048 / 1.880 %, 2.248 / 2.064 %
   ECO stage            scheduler: added 111, removed 11, moved 82; top: added 1,887,
                        removed 1,147, moved 144; 608 and 864 grid spares unchanged
   metal stage          47 spare cells wired, 87 nets touched, 28,622 nets held
   mutants              survivors as in run release_10: slice 6, 106, 107; scheduler 27, 30, 99,
                        105; top 96; ECO scheduler 3, 27, 30, 99, 105; ECO top 97; metal top 97,
                        the same at both grades

The layout picture and the report excerpts of run release_10 stand for this build; no picture was
drawn again.
