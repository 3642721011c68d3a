Schongau-AVU integration notes
==============================

Schongau-AVU is handed over as the top level ``avu`` with two hardened partitions,
``avu_sched`` and ``avu_slice``, the slice placed four times. Each level comes as GDS, a LEF
abstract, Liberty at SS, TT and FF, the routed Verilog netlist, SPEF and the constraints of the
modes ``func`` and ``shift`` (``make handoff``, one folder for each revision and level). One layout
serves two speed grades of ``clk``, 1.0 GHz and 1.1 GHz; the functional constraints come once for
each (``LEVEL_func_1000mhz.sdc``, ``LEVEL_func_1100mhz.sdc``), the shift constraints once
(``LEVEL_shift.sdc``). The
figures below come from run release_10 of release 1.3 unless a revision, grade or run is named;
run release_11, which passed the release bars at every configuration and is the build that is
handed over, gave the same recorded sign-off figures and the same flat timing, clock, IR-sum
and ECO and metal stage figures. Every
figure that rests on the memories' typical-only views (with a 10% derate) or on a partition's
abstract is an estimate; the flat timing run of the same build confirms the timing ones.

Placement and pins
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 26 18 38

   * - Instance
     - Origin (um)
     - Orientation
     - Outline (um)
   * - ``u_sched``
     - (11.664, 10.800)
     - R0
     - 120.528 x 282.960
   * - ``u_slice0``
     - (143.856, 158.760)
     - R0
     - 141.696 x 135.000
   * - ``u_slice1``
     - (297.216, 158.760)
     - R0
     - 141.696 x 135.000
   * - ``u_slice2``
     - (143.856, 11.880)
     - MX
     - 141.696 x 135.000
   * - ``u_slice3``
     - (297.216, 11.880)
     - MX
     - 141.696 x 135.000

The die is 450.576 x 305.640 um. Channels are 11.664 um between columns and 11.880 um between
rows. The partitions route signals on M1 to M5, with their pins on M4 and M5, and their supply
pins on M5. Every slice signal pin is on the south edge of its outline, so the mirrored south
slices face theirs onto the channel between the rows. ``u_sched`` has ``clk``, ``rst_n``, scan,
``cfg_`` and ``pi_`` on its west edge and ``op_``, ``dc_`` and ``vw_rows`` on its east edge at
the height of that channel. The top routes signals on M2 to M7 (the through-bus on M6 over the
partitions, the value lanes on M7 over the north slices) and keeps M8 and M9 for power. Its
ports are on M4 and M5: ``prob_``, ``apb_``, ``kvf_i_``, the clocks, resets and scan on the west
edge, ``val_`` on the north, ``res_`` on the south and ``kvf_o_`` on the east.

Clocks
------

``clk`` runs at 1.0 GHz or, in the faster grade, 1.1 GHz, and ``pclk`` at 100 MHz, asynchronous to
it. The grades share the layout, the uncertainty (30 ps setup, 8 ps hold) and every port budget as
an absolute delay. Each partition has its own
tree from its ``clk`` pin, built with SLVT buffers, and its views give that insertion delay. The
top builds its tree to the partitions' clock pins and its own flops and balances it against the
views, so the partitions' registers lie within 30 ps of the top's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (SS)
     - Value
     - Where
   * - insertion delay of ``avu_slice``, ``avu_sched``
     - 186.6 ps, 230.5 ps
     - their sign-off runs
   * - mean ``clk`` latency at the top's registers
     - 391.1 ps
     - top sign-off run
   * - partitions' registers against the top's
     - 6.3 to 10.0 ps late (SS), 5.8 to 10.9 ps late (FF)
     - flat run (``make check-clock-1100mhz``; the same at 1.0 GHz)
   * - skew between registers on one path
     - 21.4 ps (SS), 15.7 ps (FF), limit 40 ps
     - flat run

Port budgets
------------

The top's port budgets count from the mean clock arrival at its own registers (the sign-off
helper ``at_mean_arrival``), with a ``BUFx2_ASAP7_75t_R`` driving each input and 10 fF on each
output. The minimum delay is 0 ps on every port.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
   * - probabilities (``prob_``)
     - 400
     - 400 (``prob_ready``)
   * - values (``val_``)
     - 550
     - 550 (``val_ready``)
   * - results (``res_``)
     - 500 (``res_ready``)
     - 500
   * - through-bus (``kvf_i_``, ``kvf_o_``)
     - 450
     - 450
   * - APB, on ``pclk``
     - 4,000
     - 4,000
   * - scan, in ``func``
     - 400 (hold only)
     - 400 (hold only)

In ``shift`` every port has 4,000 ps on a 10 ns period. The partitions give 550 ps to the outside
at both grades, which leaves 450 ps inside at 1.0 GHz and 359 ps at 1.1 GHz, with the same driver
and load. The written SDC of each
mode in the hand-off folders has the reference register of each budget resolved on the routed
tree. The through-bus is two register stages on ``clk`` with no logic and no reset.

Supplies and IR drop
--------------------

The top is fed from M9 at points that model the bumps: each rail has its own bumps on a 50 um
grid (54 per rail), modelled as 16 um pads over 2 um M9 straps on a 12.5 um pitch, with M8
repeating them. M6 and M7 straps reach the partitions' M5 supply pins. The static drop limit of
3% a rail is shared out: 0.5% in each partition and 2.5% in the top.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Worst drop, 1.0 / 1.1 GHz (run release_10)
     - Power at TT, 1.0 / 1.1 GHz
   * - ``avu_slice``
     - 0.204% / 0.224%
     - 46.1 / 50.6 mW
   * - ``avu_sched``
     - 0.323% / 0.355%
     - 64.3 / 70.6 mW
   * - ``avu`` (bumps to partition pins and its cells)
     - 1.724% / 1.892%
     - 272.1 / 298.7 mW in all
   * - top and worst partition, summed
     - VDD 2.047% / 2.247%, VSS 1.879% / 2.063%
     - 

The memories' power (4 mW per 256x128 and 1.5 mW per 128x64 at full rate at 1.0 GHz, 4.4 mW and
1.65 mW at 1.1 GHz) comes from the requirements, not from a characterized view, so the drop figures
are estimates. At 1.1 GHz the top counts each partition at the power of its own 1.1 GHz sign-off
run.

Scan
----

The top has 26 chains on ``scan_in[25:0]`` and ``scan_out[25:0]`` with one ``scan_en``. Bits 0
to 15 carry the four chains of each slice (``4s+k`` for chain ``k`` of ``u_slice<s>``), bits 16
to 23 the eight chains of ``u_sched``. Each of these starts at the top's ``scan_in`` port, which
drives the partition's scan input as in the RTL, passes the partition's chain and continues
through top flops to ``scan_out``; bit 24 holds the remaining top ``clk`` flops and bit 25 the
``pclk`` flops. The longest chain holds 1,196 flops (limit 1,200). Chains are made of
``SDFH`` flops, which have only ``QN``, so data is inverted at each flop. ``scan_en`` reaches the
flops through a placed buffer tree of four levels and also drives the clock gates' test enables.
In ``func`` it must be held at 0.

Resets
------

``rst_n`` (``clk``) and ``presetn`` (``pclk``) are active low and asserted asynchronously. Each
passes a two-flop synchronizer in its own domain; all other flops reset synchronously. ``rst_n``
must stay low for at least four ``clk`` cycles with the clock running. While a domain is in
reset, no port behind it accepts a transfer: ``prob_ready``, ``val_ready`` and ``res_valid`` are
low, and ``apb_pready`` is low during a ``pclk`` reset. A ``clk`` reset alone ends the job; a
``pclk`` reset alone returns the APB registers to their reset values and lets a running job
finish. The through-bus is unaffected by either. The Interface document, section Resets, gives
the outcome at each port.

Revisions
---------

There are three revisions of the design. The base revision is the frozen RTL. The ECO revision
carries the two late changes of the specification (section Late changes): a tile is issued as
soon as its own 16 value rows are written, and a 16-bit count of skipped pair-tiles is readable
at APB offset ``0x024``. Only ``avu_sched`` and the top change; ``avu_slice`` is the same in every
revision. No port of any level changes. In the ECO revision ``val_ready`` can stay low while
the walk reads the macro being loaded (Interface, section Values), ``ID`` reads 0x41565502 instead of 0x41565501, and the
partitions' clock trees, pins and outlines are those of the base revision. The ECO revision's
figures in run release_10: at 1.0 GHz
``avu_sched`` setup +151.1 ps and ``avu`` setup +110.8 ps; at 1.1 GHz +60.1 ps and +19.8 ps; hold
+7.4 ps and +9.5 ps at both grades; the top has 27,152 placed cells and 1.724% IR drop at 1.0 GHz,
1.893% at 1.1 GHz (2.248% summed with the worst partition on VDD). On the flat ECO design the setup
slack is +108.1 ps at 1.0 GHz and +17.1 ps at 1.1 GHz, hold +7.3 ps at FF, and the skew 22.0 ps at
SS and 16.0 ps at FF. Its scheduler views replace the base's in the ECO top, and the slice's views
are the base revision's.

The metal revision is the ECO revision with the third late change, an early-issue switch
(``ISSUE.WHOLE_BLOCK`` at APB offset ``0x028``). It is made by a metal-only change on the ECO
revision's routed top, from spare cells, and its partitions are those of the ECO revision. Its
ports are those of the other revisions. In run release_10 its setup slack is +107.9 ps at 1.0 GHz
and +16.9 ps at 1.1 GHz, hold +9.1 ps (flat +7.3 ps at FF), and the skew 22.0 ps at SS and 16.0 ps
at FF. Its outline, pins, clock tree and base layers are the ECO top's; 87 nets are wired anew,
the ports' among them (``apb_pslverr`` and ``apb_prdata[0]`` keep a port buffer each).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - Base
     - ECO
     - Metal
   * - ``ID``
     - ``0x41565501``
     - ``0x41565502``
     - ``0x41565503``
   * - tile issue
     - after all 1,024 value rows are written
     - as soon as the tile's own 16 rows are written
     - as ECO with ``WHOLE_BLOCK`` at 0, as base at 1
   * - ``val_ready`` held low by the walk
     - never
     - while the walk reads the macro being loaded
     - as ECO at 0, never at 1
   * - job end
     - last result beat taken
     - last result beat taken and 1,024th row written
     - as ECO
   * - APB ``0x024``
     - unmapped
     - ``SKIPPED``
     - ``SKIPPED``
   * - APB ``0x028``
     - unmapped
     - unmapped
     - ``ISSUE``
   * - layouts
     - all levels from the frozen RTL
     - ``avu_sched`` and ``avu`` changed by script on the base layouts
     - ``avu`` changed in metal on the ECO layout, ECO partitions

Firmware tells the revisions apart by the low byte of ``ID``, which is 0x01 in the base, 0x02 in
the ECO and 0x03 in the metal revision. A probe of ``0x024`` or ``0x028`` does not serve. While
``CLK_RESET`` is 1 the ECO and metal revisions also answer a read of ``0x024`` with an error, and
a read of ``0x028`` is answered without error in the metal revision only, so it cannot tell the
base revision from the ECO revision (Interface, section Register map).

With ``WHOLE_BLOCK`` at 1 the walk never holds the value link. ``val_ready`` then follows the
base revision's rule and is high while a job is active and fewer than 1,024 rows have been taken
(Interface, section Values). The value rows must still arrive in key order at both settings,
because every row is written at the address given by its arrival count. The switch does not
make any other order work. ``ISSUE`` is written before ``START``, like the other configuration
registers, and a ``pclk`` reset returns it to 0 for the next job.
