Release 1.1: both revisions at both speed grades from one clean make signoff, run release_6
===========================================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` on a clean clone of commit c5d8ce1, in a build folder that
started empty. It laid every level of the base revision out once, for 909 ps, to GDS and views,
ran the sign-off command on each level at 1.0 GHz and at 1.1 GHz with ``--record`` (each partition
before its top, whose levels check and power read the partition's run of the same grade), ran the
project's own checks and their bad cases, then laid the ECO revision onto the base's routed
databases, ran the sign-off command on its two changed levels at both grades, proved its netlists,
ran its testbench and its own checks, and wrote the hand-off views. It took 2 hours 40 minutes (layout of the
three base levels about 4 minutes). ``make release SIGNOFF_JOBS=12`` then ran on the same build
(see Release bars below, 2 hours 5 minutes).

The base layouts of this run are the same, to the DEF, as those of the working tree that runs
top_inputs_1100mhz_1 and eco_1100mhz_1 timed (compared by checksum of the routed DEFs without their
header lines).

Verdicts
--------

.. code-block:: text

   avu_slice:             SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   avu_slice_1100mhz:     SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   avu_sched:             SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   avu_sched_1100mhz:     SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   avu:                   SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   avu_1100mhz:           SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   avu_sched_eco:         SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   avu_sched_eco_1100mhz: SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   avu_eco:               SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, faults, record
   avu_eco_1100mhz:       SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, faults, record

``build/signoff/steps.txt``: 39 steps, all pass.

.. code-block:: text

   pass signoff-layout              pass check-ir-bad
   pass signoff-avu_slice           pass eco-layout
   pass signoff-avu_slice_1100mhz   pass signoff-avu_sched_eco
   pass signoff-avu_sched           pass signoff-avu_sched_eco_1100mhz
   pass signoff-avu_sched_1100mhz   pass signoff-avu_eco
   pass signoff-avu                 pass signoff-avu_eco_1100mhz
   pass signoff-avu_1100mhz         pass equiv-eco
   pass check-routed                pass equiv-eco-bad
   pass check-bumps                 pass bench-eco
   pass check-bumps-bad             pass check-routed-eco
   pass scan-shift                  pass scan-shift-eco
   pass xcheck                      pass xcheck-eco
   pass flat-timing-1000mhz         pass flat-timing-eco-1000mhz
   pass check-clock-1000mhz         pass check-clock-eco-1000mhz
   pass check-ir-1000mhz            pass check-ir-eco-1000mhz
   pass flat-timing-1100mhz         pass flat-timing-eco-1100mhz
   pass check-clock-1100mhz         pass check-clock-eco-1100mhz
   pass check-ir-1100mhz            pass check-ir-eco-1100mhz
   pass flat-timing-bad             pass handoff
   pass check-clock-bad             

Release bars
------------

``make release SIGNOFF_JOBS=12`` in the same clean clone and build, after ``make signoff``: one
``signoff run --release`` at a time, on each of the ten configurations, each into its own folder
under ``build/signoff/release/``. Every one gave SIGNOFF PASS, and its record check (the figures of
this run against those that ``make signoff`` wrote to ``runs/signoff.csv``) passed in full:

.. code-block:: text

   avu_slice:             SIGNOFF PASS, 29 passed (record 24 of 24); not applicable: frozen, antenna, rebuilt, levels, faults
   avu_slice_1100mhz:     SIGNOFF PASS, 29 passed (record 24 of 24); not applicable: frozen, antenna, rebuilt, levels, faults
   avu_sched:             SIGNOFF PASS, 29 passed (record 24 of 24); not applicable: frozen, antenna, rebuilt, levels, faults
   avu_sched_1100mhz:     SIGNOFF PASS, 29 passed (record 24 of 24); not applicable: frozen, antenna, rebuilt, levels, faults
   avu:                   SIGNOFF PASS, 30 passed (record 26 of 26); not applicable: frozen, antenna, rebuilt, faults
   avu_1100mhz:           SIGNOFF PASS, 30 passed (record 26 of 26); not applicable: frozen, antenna, rebuilt, faults
   avu_sched_eco:         SIGNOFF PASS, 30 passed (record 29 of 29); not applicable: antenna, rebuilt, levels, faults
   avu_sched_eco_1100mhz: SIGNOFF PASS, 30 passed (record 29 of 29); not applicable: antenna, rebuilt, levels, faults
   avu_eco:               SIGNOFF PASS, 31 passed (record 31 of 31); not applicable: antenna, rebuilt, faults
   avu_eco_1100mhz:       SIGNOFF PASS, 31 passed (record 31 of 31); not applicable: antenna, rebuilt, faults

``build/signoff/release.txt`` lists ``pass`` for all ten. The sign-off command's design-rule deck
runs on a drawn sample of each die's 10 um windows, a fifth of them: 42 of 210 in the slice, 76 of
377 in the scheduler, 286 of 1,426 at the top. The release runs drew the same windows as the
sign-off runs, so the other four fifths of each layout were not checked by this run.

Figures
-------

From the sign-off runs' records (``runs/signoff.csv``, written by this run). Setup is the worst at
SS in mode ``func``; hold the worst over SS and FF and both modes; power at TT under the workload
at the grade's period.

.. code-block:: text

   figure                          slice  slice 1.1      sched  sched 1.1        avu    avu 1.1  sched ECO  s.ECO 1.1    avu ECO    ECO 1.1
   ----------------------------------------------------------------------------------------------------------------------------------------
   setup slack, SS (ps)           +120.9      +29.9     +158.2      +67.2     +108.4      +17.4     +150.6      +59.6      +96.3       +5.3
   hold slack, worst (ps)          +10.2      +10.2       +9.6       +9.6       +7.7       +7.7       +5.7       +5.7       +8.5       +8.5
   shift setup, SS (ps)          +3607.7    +3607.7    +3548.6    +3548.6     +411.3     +411.3    +3547.7    +3547.7     +391.7     +391.7
   clock latency (ps)              179.3      179.3      207.3      207.3      412.8      412.8      207.3      207.3      413.3      413.3
   clock skew (ps)                  24.0       24.0       14.6       14.6       23.6       23.6       14.2       14.2       22.4       22.4
   power at TT (mW)                 45.7       50.2       63.8       70.0      270.0      296.4       63.8       70.1      270.5      297.0
   IR drop (%)                     0.207      0.227      0.161      0.177      1.711      1.879      0.161      0.177      1.712      1.880
   synthesized cells               15602      15602      24946      24946      14578      14578      25076      25076      15181      15181
   placed cells                    18482      18482      29307      29307      26274      26274      29411      29411      27313      27313
   utilization (%)                 45.77      45.77      48.08      48.08      83.49      83.49      48.14      48.14      83.58      83.58
   wire length (mm)                164.8      164.8      371.2      371.2      621.8      621.8      373.3      373.3      633.2      633.2
   cells moved                         -          -          -          -          -          -         68         68         90         90
   mutants caught (%)               96.7       96.7       93.3       93.3      100.0      100.0       90.0       90.0      100.0      100.0
   lines covered (%)               100.0      100.0       99.5       99.5       99.7       99.7       99.5       99.5       99.7       99.7
   branches covered (%)             98.5       98.5       98.7       98.7       98.9       98.9       98.7       98.7       98.9       98.9

Hold, the shift-mode figures, cells, utilization, scan and the bench's cycle counts do not depend
on the grade: they are the same in both columns of a level.

Own checks
----------

=============================  ======================================  ======================================
Check                          Base revision                           ECO revision
=============================  ======================================  ======================================
routed layout                  utilization 45.77% / 48.08%, keep-outs, scheduler 48.14%, 8 chains of 984 to
(``check-routed``), once for   pin sides, layers and chains pass at    985; top 26 chains, longest 1,197,
both grades                    every level; top channels within 12 um, channels within 12 um
                               26 chains over 4,051 flops, longest
                               1,196
cells and SLVT                 18,482 / 29,307 / 26,274 cells, SLVT    29,411 and 27,313 cells, SLVT 3.4% and
                               8.0% / 3.4% / 9.2%, 4 async flops       8.9%, 4 async flops
scan shift, once               SCAN PASS on 4, 8 and 26 chains         SCAN PASS on 8 and 26 chains
four-state reset, once         pass on RTL and routed netlist, both    pass on RTL and routed netlist, both
                               reset orders, ID 41565501               orders, ID 41565502
flat timing 1.0 GHz, func SS   setup +105.7 ps, hold +24.8 ps          setup +96.7 ps, hold +26.0 ps
flat timing 1.1 GHz, func SS   setup +14.7 ps, hold +24.8 ps           setup +5.7 ps, hold +26.0 ps
flat timing, func FF           hold +7.7 ps (both grades)              hold +8.5 ps (both grades)
flat timing, shift SS          setup +405.1 ps                         setup +391.6 ps
crossing paths, func SS        setup +160.4 ps (1.0), +69.4 ps (1.1);  setup +160.4 ps (1.0), +69.4 ps (1.1);
                               hold +77.0 ps                           hold +97.8 ps
skew (limit 40 ps)             27.5 ps SS, 33.7 ps FF (both grades)    27.6 ps SS, 34.7 ps FF
partition insertion            11.0 to 18.8 ps early (SS), 10.3 to     11.2 to 19.0 ps early (SS), 10.4 to
(limit 30 ps)                  20.8 ps early (FF)                      20.8 ps early (FF)
IR sum 1.0 GHz (limit 3%)      VDD 1.888%, VSS 1.852%                  VDD 1.889%, VSS 1.852%
IR sum 1.1 GHz (limit 3%)      VDD 2.073%, VSS 2.033%                  VDD 2.074%, VSS 2.034%
equivalence                    (sign-off command's equiv and rtl)      both routed netlists: no difference
                                                                       found against the patched RTL; the
                                                                       base scheduler differs at the moved
                                                                       bank enable, as it must
testbench                      (sign-off command's bench)              twelve entries pass
=============================  ======================================  ======================================

Every bad case failed as it must (``check-floorplan``, ``check-floorplan-top-bad``,
``check-cells-bad``, ``check-bumps-bad``, ``scan-shift-bad``, ``xcheck-bad``, ``flat-timing-bad``,
``check-clock-bad``, ``check-ir-bad``, ``equiv-eco-bad``). The routed layout, scan shift and reset
checks read no clock period, so one run serves both grades of a revision; flat timing, the clock
check and the IR sum ran once for each grade, the IR sum from the sign-off runs of that grade.

Mutants and coverage
--------------------

No RTL changed since release 1.0, and each whole run repeated the mutants and coverage with the
locked bench: the same survivors as in run release_5 (slice 6, 106, 107; scheduler 27, 30, 99,
105; top 96; ECO scheduler 3, 27, 30, 99, 105; ECO top 97), lines 99.5 to 100% and branches 98.5
to 98.9% at every level.
