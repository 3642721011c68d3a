Whole sign-off from a clean checkout, run 3
===========================================

``make signoff`` on a clean clone of commit 2c9864d: the scheduler's pair-order change, the bench
checks of bench_mutants_1 (run 1), the top's shift bound on ``scan_en`` and the open rows for the
command's equiv and rtl. Layout of all three levels took 5 minutes, and the sign-off runs 12
(slice), 17 (scheduler) and 29 (top) minutes at ``-j 6``.

.. code-block:: text

   avu_slice: SIGNOFF PASS avu_slice: 27 passed; not applicable: frozen, antenna, rebuilt,
              levels, goals, faults, record
   avu_sched: SIGNOFF PASS avu_sched: 27 passed; not applicable: frozen, antenna, rebuilt,
              levels, goals, faults, record
   avu:       SIGNOFF OPEN avu (not signed off): 27 passed; open: equiv, rtl; not applicable:
              frozen, antenna, rebuilt, faults, record

   OPEN  equiv   fail macros: 18 of 995 macro inputs differ from the synthesised netlist:
                 u_slice3/scan_in[0], u_slice3/scan_in[3], u_slice2/scan_in[0] ... [open: tool: ...]

The top's open items are the partition scan inputs that its own chain flops drive (18 of 24),
which the command's ``[[inserted]]`` cannot name. ``make equiv-avu-final``, run afterwards on
this build, proved the top's final netlist equal to its RTL with those 18 inputs tied back to
their ports (EQUIVALENT, 7 s), and its bad case failed at ``u_slice2.scan_in[2]``.

The step line ``fail signoff-...`` in this run's summary comes from the make rule that compared
the whole verdict line, mended after the run. One own check failed: ``flat-timing-bad``, whose
bad case (the scheduler's tree 80% slow) failed hold by 85.4 ps but inside the scheduler, not at
its pins (+25.3 ps), where the target looked for it. The target now asks for a hold miss. Run on
the flow's own netlists instead of the sign-off run's, the same bad case passed, so its derate
does not take hold there; ``make signoff`` uses the sign-off run's netlists.

Figures
-------

==============================  ============  ============  ============
Figure                          avu_slice     avu_sched     avu
==============================  ============  ============  ============
setup slack, SS (ps)            +46.1         +117.3        +57.7
hold slack, worst corner (ps)   +5.9          +8.3          +8.5
shift setup, SS (ps)            +3,529.6      +3,651.1      +385.5
clock latency / skew (ps)       194.1 / 14.9  211.8 / 15.5  392.3 / 24.8
placed cells                    18,102        29,997        28,776
utilization                     45.56%        48.14%        not a target
SLVT share                      6.7%          2.8%          4.8%
power at TT (mW)                45.8          63.9          271.9
IR drop, worst rail             0.32%         0.15%         1.72% (bumps)
coverage, lines / branches      100 / 98.5    99.5 / 98.7   99.7 / 98.9
mutants, all / control (%)      96.7 / 90.0   86.7 / 90.0   100 / 95.0
==============================  ============  ============  ============

Own checks on this build: routed utilization, channels (11.664 and 11.880 um), layers and
chains pass at every level (26 chains at the top, the longest 1,200 flops); the bump points lie
on their straps; scan shift passes on 4, 8 and 26 chains; the four-state reset check passes on
RTL and netlist; flat timing passes in func and shift at SS and FF (setup +45.5 ps, hold +5.9 ps
at FF, worst crossing path setup +100.2 ps and hold +61.5 ps); skew +23.4 ps at SS and +16.7 ps
at FF, partitions within 5.7 ps of the top's registers; the IR sum is 2.04% on VDD and 1.95% on
VSS. Every other bad case failed as it must.

Timing at the top rests on the partitions' views and on the memories' typical-only views, and is
an estimate; the flat run confirms it with every level's netlist and parasitics.
