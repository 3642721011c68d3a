Whole sign-off from a clean checkout, run 2
===========================================

``make signoff`` on a clean clone of commit 7b2d33c, with the top's fixes of avu_signoff_1
(through-bus out of the row channel, reset port buffers, ``scan_en`` timed in ``shift``, the
bump-fed grid with 2 um M8 and M9 straps) and every level run with ``--record``.

.. code-block:: text

   avu_slice: SIGNOFF PASS avu_slice: 27 passed; not applicable: frozen, antenna, rebuilt,
              levels, goals, faults, record
   avu_sched: SIGNOFF PASS avu_sched: 27 passed; not applicable: frozen, antenna, rebuilt,
              levels, goals, faults, record
   avu:       ERROR rtl, ERROR equiv, FAIL constrained; every other check passed, drc,
              lvs, ir and levels among them

The top failed on two points of its configuration and constraints:

.. code-block:: text

   ERROR equiv        error run: [[inserted]] ports: u_slice*/scan_in* matches no port of
                      the final netlist
   FAIL  constrained  fail crossings/shift: clk to pclk: no bound on the paths to
                      preset_q_n$_DFF_P_/SE, preset_stage_n$_DFF_P_/SE and 77 more; pclk to
                      clk: no bound on the paths to cross_rst_n$_DFF_P_/SE ... and 3971 more

``[[inserted]]`` takes top-level ports only, so the partitions' scan inputs cannot be named
there. Their comparison stays open as a fault of the command (``avu:equiv`` and ``avu:rtl``),
and ``make equiv-avu-final`` proves the top's final netlist in its place. In ``shift`` the false
paths through ``scan_en`` between the clocks overrode the crossing bound. ``scan_en`` is now an
input on ``clk`` only, with a maximum delay of one shift period into the ``pclk`` flops.

With the bumps as sources and the slices' own power (45.8 mW each, 271.9 mW in all), the top
dropped 1.72% on VDD and 1.65% on VSS, both worst in ``u_sched`` at (71.4, 152.3). Every own
check passed, the IR sum at 2.04% (VDD, top and slice) and 1.95% (VSS).

The step verdicts of this run read ``fail`` for the two partitions that passed, because the
make rule compared the whole verdict line with ``SIGNOFF PASS``; it now checks how the line
begins.
