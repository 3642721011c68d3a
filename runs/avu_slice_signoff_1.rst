Slice sign-off, run 1
=====================

The whole sign-off of ``avu_slice`` ran on the routed slice built by the flow of commit af2eda5
(placement, clock tree, routing and GDS rebuilt with ``make final-avu_slice``, 2 minutes 17
seconds at 6 threads), with no pending row for the slice. It ended SIGNOFF FAIL with 26 checks
passed and one failed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc, lvs, ir, power, crossings, equiv, rtl, coverage, mutants ...
   FAIL  gatesim      0 of 2 items passed
         fail synth/test=workload: fails from seed3, ones: avu_sched_prob_bank.sv:55:
         Assertion failed in avu_tb.dut.u_sched.u_prob_bank

Cause and fix
-------------

The slice's netlist simulations run the top's bench with the scheduler and the top as RTL, from
random and all-ones start states. The registered reset copies inside the scheduler and the top
start at those values too, so for the first one or two cycles an assertion could see its reset
copy high before the reset had reached the logic it checks. The checks now wait for three high
samples of their reset copy (commits 135750b, f99f1c3 and the one before it). The run before this one had
also found ``vw_valid`` driving gates straight from the pin, because setup repair removed the
buffer that the clock-tree stage put there; those buffers are now kept from repair.

Figures
-------

=====================================  ===========
Figure                                 Value
=====================================  ===========
setup slack, SS / TT / FF (ps)         +46.1 / +243.4 / +296.6
hold slack, FF / SS (ps)               +5.9 / +8.9
shift mode setup / hold, SS (ps)       +3,529.6 / +8.9
clock latency / skew (ps)              194.1 / 14.9
port skew (ps)                         8.9
clock slew, TT (ps)                    26.7
utilization, routed                    45.56%
static IR drop (limit 0.5%)            0.32% (2.26 mV)
power at the workload                  45.7 mW (macros 34.4 mW)
router violations                      0
cells (synthesis)                      15,070
=====================================  ===========

The IR figure feeds the slice over its own 144 M5 pin shapes, so it is the partition's share
only; the sum with the top's drop at the slice pins is not measured yet. Paths through the
memories rest on their typical-only views with the 10% derate and are estimates.

Run 2
-----

After the start-up assertions were guarded, ``signoff run signoff/avu_slice.toml`` on the same
layout ended SIGNOFF PASS: 28 checks passed, and frozen, antenna (no rules in the kit),
rebuilt, levels, goals and faults had nothing to judge. The run took 19 minutes 29 seconds at
6 threads, and its figures lie within the record of run 1.
