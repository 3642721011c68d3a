Release 1.2: spare cells at every level and three revisions from one clean make signoff, run release_7
======================================================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=12`` on a clean clone of commit 310d682, in a build folder that
started empty. It laid every level of the base revision out again, with the spare grid and the
revision byte's tie cells, for 909 ps, signed off each level at 1.0 and 1.1 GHz with ``--record``,
ran the project's own checks and their bad cases, laid the ECO revision onto the base's routed
databases and signed it off, then built the metal revision on the ECO top, signed it off, ran its
checks and wrote the hand-off views of all three revisions. It took 2 hours 49 minutes.

The base and ECO revisions pass everything. The metal revision does not; its second attempt is
run metal_eco_1 (``runs/metal_eco_1.rst``).

Verdicts
--------

.. code-block:: text

   avu_slice:              SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   avu_slice_1100mhz:      SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   avu_sched:              SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   avu_sched_1100mhz:      SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   avu:                    SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   avu_1100mhz:            SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   avu_sched_eco:          SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   avu_sched_eco_1100mhz:  SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   avu_eco:                SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, faults, record
   avu_eco_1100mhz:        SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, faults, record
   avu_metal_eco:          SIGNOFF FAIL, 21 passed; failed: design, mutants, gatesim, crossings, power, ir,
                           slack, electrical, goals

``build/signoff/steps.txt``: 57 steps, 50 pass. The seven that failed are the metal revision's:
``signoff-avu_metal_eco`` and ``signoff-avu_metal_eco_1100mhz``, ``equiv-metal-bad`` (its proof
ended at ``apb_prdata[0]``, where the target expected ``apb_pslverr``; it takes either since
commit 9f1fed6), ``flat-timing-metal-1000mhz`` and ``-1100mhz`` and ``check-ir-metal-1000mhz`` and
``-1100mhz`` (the latter two read the failed runs' power, which never ran). ``equiv-metal``,
``bench-metal``, ``check-routed-metal``, ``scan-shift-metal``, ``xcheck-metal``,
``metal-compare-bad`` and both clock checks of the metal top passed.

Figures
-------

=====================  ===============  ===============  ===============
Figure                 slice            scheduler        top
=====================  ===============  ===============  ===============
setup SS, 1.0 / 1.1    +130.3 / +39.3   +177.2 / +86.2   +123.2 / +32.2
hold, worst corner     +7.3             +8.9             +6.3
utilization            45.98%           48.55%           (83.57%)
placed cells           18,793           30,822           26,545
grid spares            22 clusters      38               54
spare share            1.61%            1.50%            2.74%
farthest logic cell    34.5 um          32.4 um          38.1 um
SLVT share             7.5%             3.8%             7.2%
IR drop, 1.0 / 1.1     0.20% / 0.22%    0.32% / 0.36%    1.724% / 1.892%
=====================  ===============  ===============  ===============

The flat base design: setup +123.5 ps at 1.0 GHz and +32.5 ps at 1.1 GHz, hold +6.3 ps at FF, skew
18.5 ps at SS and 13.8 ps at FF, the partitions within 5.7 ps of the top's registers; IR summed
2.047% / 2.248% on VDD and 1.879% / 2.063% on VSS. The ECO revision: scheduler +151.1 / +60.1 ps,
top +122.7 / +31.7 ps, hold +7.4 and +9.6 ps, flat skew 18.1 ps at SS and 19.6 ps at FF, IR summed
2.048% / 2.248% on VDD. Its stage moved 82 of the scheduler's cells (293 allowed) and 162 of the
top's (262), and left all 608 and 864 grid spares unchanged in kind and wiring (one top spare
moved by legalization). The longest chains are 763 (slice), 995 (scheduler) and 1,196 (top).

Against release 1.1 (run release_6) the top's 1.1 GHz setup slack rose from +17.4 to +32.2 ps and
the ECO top's from +5.3 to +31.7 ps, and the flat skew fell from 33.7 to 13.8 ps at FF; the layouts
changed throughout with the spare grid, so no single cause is claimed.

The metal revision's first attempt
----------------------------------

.. code-block:: text

   FAIL  slack        fail setup/func/SS: -0.011376 ns, grid_spare_15_0_SDFHx1/QN to u_sched/vw_rows[2]
   FAIL  electrical   fail slew/func/SS: 27 pins over; worst grid_spare_30_4_NOR2x1/B 0.8146 ns (at most 0.32)
                      fail capacitance/func/SS: 1 pins over; worst grid_spare_29_7_INVx1/Y 50.7 fF (at most 46.08)
   FAIL  crossings    fail unlisted/func: grid_spare_23_1_SDFHx1 (pclk) to grid_spare_15_0_SDFHx1 (clk)
   FAIL  design       fail bench/runs: 16 runs (at most 12)
   FAIL  goals        fail cells_added: 1 (at most 0), fail cells_removed: 1 (at most 0)

The bench's watch of the scheduler's pins also broke the mutant, coverage, gate-simulation and
power builds. The goals ``cells_added`` and ``cells_removed`` each counted one cell while the frozen
check (base layers, clock tree, pins, outline) passed; the cause was not found in this run and is
open. Causes and fixes of the rest are in ``runs/metal_eco_1.rst``.

Not run
-------

``make release`` did not run, and no further draw of the design-rule deck's windows was made.
