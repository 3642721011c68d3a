Scheduler sign-off, runs 1 to 3
===============================

The scheduler had its first whole sign-off runs on the layout of commit 94a27e5, whose scan
chains were raised from six to eight (984 and 985 flops a chain, against 1,313 before). The
layout routes with no router violation, setup +93.4 ps at SS and hold +9.4 ps at FF
(``make final-avu_sched``, 4 threads).

Run 1
-----

The bench around the scheduler holds the slices as RTL, and the configuration did not list the
register file, so the bench did not build:

.. code-block:: text

   ERROR bench        0 of 1 items passed
         error run: the bench does not build: %Error-MODMISSING: rtl/common/avu_rf_128x64.sv:11:3:
         Cannot find file containing module: 'fakeregfile_128x64'

Every check that needs the bench (bench, coverage, mutants, gatesim, power, ir) failed with it.
The register file now has its ``[[macro]]`` entry, with the model the slice uses. Every other
item passed; the remaining failures were pending rows that nothing failed under any more, which
were then removed.

Run 2
-----

With the bench building, 25 checks passed and two failed:

.. code-block:: text

   FAIL  gatesim      0 of 2 items passed
         fail final/test=workload: fails from seed1, ones: %Error: avu_slice_writeback.sv:215:
         Assertion failed in avu_tb.dut.u_slice1.u_writeback: shadow chain loaded before the
         previous window was written back
   FAIL  mutants      1 of 2 items passed
         fail all: 63.333 % (at least 85), 19 of 30 caught

The assertion fired at 3 ns. From an all-ones start the slices' reset reaches their logic through
the top's synchronizer and two registered copies, so the slices' own reset stays high for the
first cycles and the checks, which waited for three high samples, saw the start state. The
checks of the slices and the scheduler now wait for samples 1, 2, 4 and 8 cycles back, which
covers the reset's path and, with the 4-cycle minimum reset, any reset inside that window. The
same gate-level run repeated by hand from its command file passed from all ones and from seed 1.

The scheduler's sign-off had run only ``+test=workload``. Both partitions now run all twelve
tests of the bench, as the top does.

Run 3
-----

Run 3 is the scheduler's step of the first whole ``make signoff`` (commit b0cd1d6, run
release_1). Every check passed but record, because that run did not yet write its figures:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           drop/VDD 0.2887 % (at most 0.5), drop/VSS 0.2646 % (at most 0.5)
   FAIL  record       runs/signoff.csv has no row for avu_sched
   SIGNOFF FAIL avu_sched (not signed off): 27 passed; failed: record

=============================  ===========  ===========
Figure                         Run 2        Run 3
=============================  ===========  ===========
setup slack, SS (ps)           +101.7       +101.7
hold slack (ps)                +7.4         +7.4
mutants, all / control (%)     63.3 / pass  86.7 / 85.0
gate-level runs                fail         pass
IR drop VDD / VSS (%)          0.29 / 0.26  0.29 / 0.26
power at TT (mW)               64.1         64.1
=============================  ===========  ===========

``make signoff`` now runs each level with ``--record``, and the figures are committed in
``runs/signoff.csv``.
