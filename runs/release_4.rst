Whole sign-off from a clean checkout, run 4
===========================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` on a clean clone of commit d24cb46: the top's chains
in RTL order (run top_scan_order_1), the placed scan-enable tree and hold repair with delay cells
(run top_hold_1), and flat timing counted from the top's registers (run flat_timing_2). Layout of
all three levels took 6 minutes, and the sign-off runs about 12 (slice), 17 (scheduler) and 25
(top) minutes; the own checks 8.

.. code-block:: text

   avu_slice: SIGNOFF PASS avu_slice: 28 passed; not applicable: frozen, antenna, rebuilt,
              levels, faults, record
   avu_sched: SIGNOFF PASS avu_sched: 28 passed; not applicable: frozen, antenna, rebuilt,
              levels, faults, record
   avu:       SIGNOFF PASS avu: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
              record

Every own check passed, and every bad case failed as it must (build/signoff/steps.txt: 15 of 15
steps pass). The goals on the fixed outlines pass at every level.

Figures
-------

==============================  ============  ============  ============
Figure                          avu_slice     avu_sched     avu
==============================  ============  ============  ============
setup slack, SS (ps)            +46.1         +117.3        +103.3
hold slack, SS / FF (ps)        +8.9 / +5.9   +22.2 / +8.3  +27.3 / +5.8
shift setup, SS (ps)            +3,529.6      +3,651.1      +400.8
clock latency / skew (ps)       194.1 / 14.9  211.8 / 15.5  407.1 / 24.6
synthesized cells               15,070        25,521        14,317
placed cells                    18,102        29,997        25,628
utilization                     45.56%        48.14%        not a target
SLVT share                      6.7%          2.8%          6.6%
power at TT (mW)                45.8          63.9          270.4
IR drop, worst rail             0.32%         0.15%         1.71% (bumps)
==============================  ============  ============  ============

Own checks on this build: routed utilization, channels, layers and chains pass at every level
(26 chains at the top, the longest 1,196 flops); the bump points lie on their straps; scan shift
passes on 4, 8 and 26 chains; the four-state reset check passes on RTL and netlist; flat timing
passes in func and shift at SS and FF (setup +45.5 ps, hold +5.9 ps at FF, crossing paths setup
+142.2 ps and hold +54.8 ps); its bad case fails hold at the scheduler's pins (-96.5 ps) on the
sign-off run's netlists; skew -18.5 ps at SS and -20.1 ps at FF (limit 40), partitions within
7.3 ps of the top's registers; the IR sum is 2.04% on VDD and 1.95% on VSS.

Mutant survivors, each within the bars: slice 6, 106, 107; scheduler 27, 30
(run bench_mutants_2), 99, 105; top 96. Timing at the top rests on the partitions' views and the memories'
typical-only views, and is an estimate that the flat run confirms.
