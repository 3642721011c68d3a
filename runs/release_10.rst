Release 1.3: counter reads cut by a clk reset, one make signoff over all twelve configurations, run release_10
=============================================================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=12`` on the build of this checkout, which started empty in
this session, with the inputs of commit c4ee1eb and the locked limits beside the checkout. Each
configuration ran with ``--record``. The run laid out the top of the base revision again for
909 ps (the partitions' inputs are those of release 1.2), signed every level off at 1.0 and
1.1 GHz, ran the project's own checks and their bad cases, laid the ECO revision onto the base's
routed databases, built the metal revision on the new ECO top, signed both off and wrote the
hand-off views of all three revisions. It started at 03:12 and its last step ended at 06:26, 3 hours 14 minutes.

What changed
------------

- A counter read that a ``clk`` reset met completed with ``PSLVERR`` at once, while its request or
  the synchronized acknowledge was still high. ``BUSY`` then read 1 for about five ``pclk`` cycles,
  and a configuration write right after the read was refused on an idle unit. The read now drops
  its request when the reset reaches ``pclk`` and completes once the acknowledge is low (at once if
  its request was not out), within seven wait states.
- The holding register of counter reads (``u_control.counter_value``) has no reset, so a read that
  the reset meets after the capture returns that capture, or ``PSLVERR`` and 0, never a mix of the
  count and 0. The ECO patch makes the same change to the register that also carries ``SKIPPED``,
  and the metal revision carries it.
- The testbench's new test ``read_reset`` runs as ``+test=apb +then=read_reset`` in all three
  revisions (the base bench gained ``+then=``, since sign-off allows twelve runs). After a ``clk``
  reset that clears the counters, it cuts 880 ``TILES`` and ``GROUPS_DONE`` reads on an idle unit
  with resets of 4 to 9 and 12, 18, 24, 30 and 36 cycles, at every ``clk`` offset from one ``pclk``
  cycle before the decode to seven after. Each read is followed in the next cycle by a ``THRESH``
  write that must be accepted and read back. It then cuts 40 ``GROUPS_DONE`` reads at 1 after a
  one-group job, across the acknowledge. The assertion ``counter_held`` in ``avu_apb`` requires the
  holding register to stay stable while the ``pclk`` side can still take it.

Checks of the test, on copies of the RTL outside the build (Verilator, the bench's flags):

.. code-block:: text

   RTL of release 1.2, base, ECO and metal:  BENCH FAIL, "018 read cut by a 4-cycle clk reset
                                             -10 clk cycles from its decode: the THRESH write
                                             right after it got pslverr 1"
   new pclk side, holding register reset:    assertion counter_held failed (175,526 ns)
   release 1.3:                              BENCH PASS, 920 counter reads cut by a clk reset

The existing ``clk_reset`` run also cuts counter reads with a ``clk`` reset, but each of its cuts
clears the counters first, so the holding register goes from 0 to 0 and the value check of
``counter_held`` cannot see it; that run passed on the copy with the holding register's reset.

A copy of the bench that prints each cut read's outcome gave, over the 920 cuts of release 1.3, 3
to 7 wait states at both 1.0 and 1.1 GHz; 700 reads at 1.0 GHz and 766 at 1.1 GHz ended with
``PSLVERR`` and read data 0, the rest without error on the count of 0 or 1.

The metal stage on the new ECO top
----------------------------------

The ECO stage on the new base top gave an ECO top that the metal stage of release 1.2 could not
patch. Four attempts on this build, each judged by ``make metal-layout``, ``make equiv-metal`` and
a ``signoff run signoff/avu_metal_eco_1100mhz.toml --only timing`` with an output folder of its own:

1. The terms of release 1.2: the search found no net computing ``paddr[2] | paddr[4] |
   paddr[11:10]`` and stopped. The new top computes ``paddr[2] | ~paddr[3] | paddr[11:10]``
   (``eco_06169_``), which the change now takes, with ``paddr[4]`` from its port.
2. Revision bit 0 by inverting its tie cell's net: the tie cell of bit 0 is the base revision's
   tie-high cell, at one input of an AO21 whose other input is a tie-low cell that the ECO stage put
   where the ``ID`` decode was (``1 & 0``). Inverting the tie's net changes nothing there, and the
   proof found ``apb_prdata[0]`` different.
3. Bit 0 through ``issue_read`` at the decode of an ``ID`` read: proved equal, but two pins broke
   the slow-corner slew limit at 1.1 GHz (0.470 and 0.462 ns against 0.32 ns), on a NOR2 of
   ``paddr[1:0]`` that the extra gates had pushed 60 um from its place.
4. The AO21's other input from the existing ``ID`` decode (``_05368_``, found by function) through one
   spare AO22 that ORs it with the tie-low cell, which keeps its load: 47 spares, 87 changed nets,
   no other net changed, proved equal, and the timing groups passed at 1.1 GHz. This is the stage
   of the run.

Verdicts
--------

.. code-block:: text

   avu_slice: SIGNOFF PASS avu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   avu_slice_1100mhz: SIGNOFF PASS avu_slice_1100mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   avu_sched: SIGNOFF PASS avu_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   avu_sched_1100mhz: SIGNOFF PASS avu_sched_1100mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   avu: SIGNOFF PASS avu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   avu_1100mhz: SIGNOFF PASS avu_1100mhz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   avu_sched_eco: SIGNOFF PASS avu_sched_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   avu_sched_eco_1100mhz: SIGNOFF PASS avu_sched_eco_1100mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   avu_eco: SIGNOFF PASS avu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   avu_eco_1100mhz: SIGNOFF PASS avu_eco_1100mhz: 30 passed; not applicable: antenna, rebuilt, faults, record
   avu_metal_eco: SIGNOFF PASS avu_metal_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   avu_metal_eco_1100mhz: SIGNOFF PASS avu_metal_eco_1100mhz: 30 passed; not applicable: antenna, rebuilt, faults, record

``build/signoff/steps.txt`` lists 58 steps and all 58 pass. Among them are every own check and its
bad case on all three revisions at both grades, ``equiv-eco``, ``equiv-metal`` and their bad
cases, the three revisions' testbenches and ``handoff``. ``runs/signoff.csv`` was rewritten by the
recording: the rows of ``avu_slice`` and ``avu_sched`` (and of the ECO scheduler) kept their values,
and those of the three tops took the new ones.

Figures
-------

.. code-block:: text

   level / grade        setup ps  hold ps (FF)  IR drop %  placed cells  SLVT
   avu_slice 1.0/1.1    +130.3 / +39.3   +7.3   0.204 / 0.224   18,793   7.5%
   avu_sched 1.0/1.1    +177.2 / +86.2   +8.9   0.323 / 0.355   30,822   3.8%
   avu 1.0/1.1          +136.4 / +45.4   +3.5   1.724 / 1.892   26,412   4.5%
   avu_sched_eco        +151.1 / +60.1   +7.4   0.323 / 0.355   30,922   3.8%
   avu_eco              +110.8 / +19.8   +9.5   1.724 / 1.893   27,152   4.4%
   avu_metal_eco        +107.9 / +16.9   +9.1   1.724 / 1.893   27,152   4.4%

   flat, base           setup +130.2 / +39.2, hold +3.5 (FF); skew 21.4 (SS), 15.7 (FF);
                        partitions 6.3 to 10.0 ps (SS), 5.8 to 10.9 ps (FF) after the top's registers
   flat, ECO            setup +108.1 / +17.1, hold +7.3 (FF); skew 22.0 (SS), 16.0 (FF)
   flat, metal          setup +107.9 / +16.9, hold +7.3 (FF); skew 22.0 (SS), 16.0 (FF)
   IR summed (VDD/VSS)  base 2.047 / 1.879 % (1.0 GHz), 2.247 / 2.063 % (1.1 GHz);
                        ECO 2.048 / 1.880 %, 2.248 / 2.064 %; metal 2.048 / 1.880 %, 2.248 / 2.064 %
   ECO stage            moved 82 of 293 allowed (scheduler), 144 of 262 (top); 1 and 34 new registers
   mutants              survivors as in release 1.2: slice 6, 106, 107; scheduler 27, 30, 99, 105;
                        top 96; ECO scheduler 3, 27, 30, 99, 105; ECO top 97; metal top 97

The top's spare share is 2.76% (54 clusters, farthest logic cell 37.3 um) against 2.74% in
release 1.2, with 26,412 placed cells against 26,545.

Not run
-------

``make release`` (the release bars) did not run on this build: the recording run ended too late in
the session for another whole run of twelve configurations. ``make release-avu SIGNOFF_JOBS=8``
ran afterwards on the same build, with the figures just recorded:

.. code-block:: text

   SIGNOFF PASS avu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The other eleven configurations did not run under the release bars.
