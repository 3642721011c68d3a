Mask-to-read bound at the bench, run 2
======================================

Scheduler mutant 30 (``rtl/sched/avu_sched_issue.sv``, ``issue_last`` stuck at 0 in the
condition of ``may_hold``) lets the walker load a pair while a fresh flush is held. Values, order
and handshakes stay right; only the 9-cycle rule from mask load to first value read breaks, and
that rule is checked by an assertion in ``avu_sched``, which the mutant runs leave out. The aim
was a check of the bound in the testbench itself.

What was run
------------

``signoff run signoff/avu_sched.toml --only mutants`` on the current RTL: 28 of 30 caught in the
draw and 18 of 20 in control; survivors 27, 30, 99 and 105 (247 s). The mutant was then applied
by hand to a copy of the RTL and the twelve bench runs were built with the bench's Verilator
flags:

=====================================  ===============  ===============
Build                                  Runs passing     Mirrored 8 / 9-tile rate
=====================================  ===============  ===============
base RTL                               12 of 12         16.359 / 16.097
mutant 30, assertions off              12 of 12         16.266 / 16.014
mutant 30, assertions on               11 of 12         ``+test=mirror`` stops at the
                                                        assertion in ``avu_sched``
=====================================  ===============  ===============

Why the bench cannot hold the bound
-----------------------------------

The count starts in the cycle in which the mask is loaded into the walker, and that event
reaches no port of ``avu_sched`` or of the top. The value read that ends it does not reach the
top's ports either. The sign-off command's design check fails a bench that refers inside the
design (``dut.`` names or ``bind``), so the bench cannot probe the walker or the operand bus.
At the ports the mutant only makes some walks faster, and a lower bound on group time would
reject any legitimate speed-up without saying anything about the 9-cycle rule.

An extra bench with ``avu_sched`` as its top would see the operand bus and the drain handshake,
but not the mask load, so it could check only a consequence (the first operand beat after a held
fresh flush), and the command does not count an extra bench at a release.

Result
------

Mutant 30 stays a survivor within the bars (26 of 30 and 14 of 20 needed). The bound stays
covered by the assertion in ``avu_sched``, which every bench run with assertions executes. The
RTL and the draw are unchanged.
