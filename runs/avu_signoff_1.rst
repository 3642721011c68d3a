Top sign-off, run 1, and the fixes after it
===========================================

The top's first whole sign-off ran in run release_1 (commit b0cd1d6), against the partitions'
routed views. Besides stale pending rows it failed on six items. Each fix was judged with
``signoff run signoff/avu.toml --only ...`` on the rebuilt top (own ``--out``), and the whole
run follows in release_2.

Through-bus slew
----------------

.. code-block:: text

   u_kvf.stage2_data[279]$_DFF_P_/D        0.320000    0.393083   -0.073083 (VIOLATED)
   u_kvf.stage2_data[229]$_DFF_P_/D        0.320000    0.374414   -0.054414 (VIOLATED)
   u_kvf.stage2_data[233]$_DFF_P_/D        0.320000    0.371110   -0.051110 (VIOLATED)

Eight stage-2 inputs, bits 229 to 283, missed the slew limit at SS. Their last hop, from the
repeater in the centre column to the east strip, lay in the channel between the slice rows, where
the M6 track was broken into short jogs on M2 to M5: 190 um of wire against 170 um for a bit over
the slices. The pins of the through-bus now keep out of that channel, so every bit crosses over a
slice row. All hops then pass; setup at SS rose from +102.3 to +107.4 ps.

Port buffers
------------

``rst_n`` and ``presetn`` met the reset synchronizers' reset pins with no buffer. The clock-tree
stage put a buffer behind every input that reaches gates, but took every flop pin for a data
pin. A flop's reset pin now counts as logic, so both resets get their buffer.

Scan-enable tree
----------------

The top held ``scan_en`` at 1 in ``shift``, so its own part of the scan-enable tree was timed in
neither mode. It is now an input at the shift budget on ``clk`` and on ``pclk``, with a false path
for a launch on one clock captured on the other through ``scan_en``. The hold pass in ``shift``
then deepened the tree to about 40 buffers, beyond the 32 levels that the scan-enable trace
followed (``fail scan_enable: 226 scan flops not enabled from scan_en``); the trace now follows
64. Slack, electrical and clocks passed with both modes timed.

IR drop at the bumps
--------------------

Run release_1 fed the top over every M9 strap, which shows little. The IR check now takes the
bumps of the specification as sources (``signoff/avu.power.toml``, written by
``scripts/bump_sources.py``). With the scheduler's own power and the slices at their Liberty
power only:

==================================  ============  ============
Grid                                VDD           VSS
==================================  ============  ============
M8/M9 1.6 um on a 25 um pitch       2.27%         2.92% (fail)
M8/M9 2.0 um on a 12.5 um pitch     1.68%         1.63%
==================================  ============  ============

The worst point of both is in ``u_sched``, at (71.2, 152.3). 2.0 um is the widest strap that
M8 and M9 allow. The whole run with the slices' own power (45.8 mW each) is release_2.

Configuration
-------------

* ``equiv`` and ``rtl``: 18 partition scan inputs are driven by the top's chain flops in the
  layout and by the ports in the RTL. They are listed with the scan ports under ``[[inserted]]``.
* ``crossings``: six chains reach a partition straight from a port. Scan data is taken only
  while ``scan_en`` is high, so these stand as a static crossing in ``func`` with that reason.
* ``structure``: ``apb_pwdata[31:12]`` is unread, since write data outside a register field is
  ignored and the widest field has 12 bits. The bits are listed under ``[[allow]]``.
