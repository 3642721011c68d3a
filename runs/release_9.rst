Release 1.2: one make signoff over all twelve configurations, run release_9
==========================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=12`` on a clean clone of commit 0023818, in a build folder
that started empty, with the locked limits beside the checkout. Each configuration ran with
``--record``. The run laid out every level of the base revision for 909 ps and signed it off at
1.0 and 1.1 GHz. It ran the project's own checks and their bad cases, laid the ECO revision onto
the base's routed databases and signed it off, then built the metal revision on the ECO top and
signed it off. It ran that revision's checks and wrote the hand-off views of all three revisions.
It started at 09:37 and its last step ended at 12:25, 2 hours 48 minutes.

The routed DEFs of ``avu_slice``, ``avu_sched`` and ``avu``, of the ECO revision's two levels and of
the metal top are byte for byte those of run release_8. The recording rewrote ``runs/signoff.csv``
with exactly the content that runs release_7 and metal_eco_2 had left there.

Verdicts
--------

.. code-block:: text

   avu_slice: SIGNOFF PASS avu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   avu_slice_1100mhz: SIGNOFF PASS avu_slice_1100mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   avu_sched: SIGNOFF PASS avu_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   avu_sched_1100mhz: SIGNOFF PASS avu_sched_1100mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   avu: SIGNOFF PASS avu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   avu_1100mhz: SIGNOFF PASS avu_1100mhz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   avu_sched_eco: SIGNOFF PASS avu_sched_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   avu_sched_eco_1100mhz: SIGNOFF PASS avu_sched_eco_1100mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   avu_eco: SIGNOFF PASS avu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   avu_eco_1100mhz: SIGNOFF PASS avu_eco_1100mhz: 30 passed; not applicable: antenna, rebuilt, faults, record
   avu_metal_eco: SIGNOFF PASS avu_metal_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   avu_metal_eco_1100mhz: SIGNOFF PASS avu_metal_eco_1100mhz: 30 passed; not applicable: antenna, rebuilt, faults, record

With ``--record`` the record check writes the figures instead of comparing them, so it stands
as not applicable (for example "31 figures were written to runs/signoff.csv, not compared" at
``avu_metal_eco``). ``build/signoff/steps.txt`` lists 58 steps and 58 pass. Among them are every
own check and its bad case on all three revisions at both grades, ``equiv-eco``, ``equiv-metal``
and their bad cases, both revisions' testbenches and ``handoff``.

The figures are those of the README's targets table, which came from runs release_7 and
metal_eco_2 and are unchanged.

After the run
-------------

Commit 40aa9d0 added runs to the metal testbench and changed documents only. ``make bench-metal``
then ran on this build at commit b7e1da5, and the twelve runs passed. Commit b7e1da5 added
``make spare-cover`` (run spare_share_1), which reads the routed top and changes no result. The
configurations, constraints, flow and RTL are those of commit 0023818.
