Release 1.0: both revisions from a clean checkout, run release_5
================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8``, then ``make release SIGNOFF_JOBS=8``, on a clean clone of
commit 825758b, in a build folder that started empty. ``make signoff`` rebuilt every level of the base
revision to GDS and views, ran the sign-off command on each with ``--record``, ran the project's own
checks and their bad cases, then laid the ECO revision onto the base's routed databases, ran the
sign-off command on its two changed levels, proved its netlists, ran its testbench and the project's
own checks on it, and wrote the hand-off views. ``make release`` then ran ``signoff run --release``
on each of the five configurations, one at a time, in 1 hour 20 minutes; in a release run the
record check compares each configuration's figures with those that ``make signoff`` wrote to
``runs/signoff.csv``, and passes at every level. ``make signoff`` took 1 hour 33 minutes: layout of
the three base levels 4 minutes, the sign-off runs 7 (slice), 12 (scheduler) and 22 (top) minutes,
the own checks 2, the ECO layout 2, the ECO sign-off runs 13 (scheduler) and 26 (top), and the
ECO equivalence, testbench, own checks and hand-off views 5.

Verdicts
--------

.. code-block:: text

   avu_slice:     SIGNOFF PASS avu_slice: 28 passed; not applicable: frozen, antenna, rebuilt,
                  levels, faults, record
   avu_sched:     SIGNOFF PASS avu_sched: 28 passed; not applicable: frozen, antenna, rebuilt,
                  levels, faults, record
   avu:           SIGNOFF PASS avu: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
                  record
   avu_sched_eco: SIGNOFF PASS avu_sched_eco: 29 passed; not applicable: antenna, rebuilt,
                  levels, faults, record
   avu_eco:       SIGNOFF PASS avu_eco: 30 passed; not applicable: antenna, rebuilt, faults,
                  record

``build/signoff/steps.txt`` of ``make signoff``, 28 of 28 steps pass:

.. code-block:: text

   pass signoff-layout            pass check-ir-bad
   pass signoff-avu_slice         pass eco-layout
   pass signoff-avu_sched         pass signoff-avu_sched_eco
   pass signoff-avu               pass signoff-avu_eco
   pass check-routed              pass equiv-eco
   pass check-bumps               pass equiv-eco-bad
   pass check-bumps-bad           pass bench-eco
   pass scan-shift                pass check-routed-eco
   pass xcheck                    pass scan-shift-eco
   pass flat-timing               pass xcheck-eco
   pass flat-timing-bad           pass flat-timing-eco
   pass check-clock               pass check-clock-eco
   pass check-clock-bad           pass check-ir-eco
   pass check-ir                  pass handoff

``signoff run --release`` on each configuration (``build/signoff/release.txt``):

.. code-block:: text

   pass release-avu_slice      SIGNOFF PASS avu_slice: 29 passed; not applicable: frozen,
                               antenna, rebuilt, levels, faults
   pass release-avu_sched      SIGNOFF PASS avu_sched: 29 passed; not applicable: frozen,
                               antenna, rebuilt, levels, faults
   pass release-avu            SIGNOFF PASS avu: 30 passed; not applicable: frozen, antenna,
                               rebuilt, faults
   pass release-avu_sched_eco  SIGNOFF PASS avu_sched_eco: 30 passed; not applicable: antenna,
                               rebuilt, levels, faults
   pass release-avu_eco        SIGNOFF PASS avu_eco: 31 passed; not applicable: antenna, rebuilt,
                               faults

The ``avu_slice`` of the ECO revision is the base revision's, and so is its sign-off.

Figures
-------

From the sign-off runs' records (``runs/signoff.csv``, written by this run) and the own checks' logs.
The base revision's figures are those of run release_4 to the last digit; the ECO stage gave the
same cells added, removed and moved as run eco_1, and the ECO scheduler's setup slack differs from
eco_1's by 0.1 ps.

==============================  ============  ============  ============  ==============  ============
Figure                          avu_slice     avu_sched     avu           avu_sched, ECO  avu, ECO
==============================  ============  ============  ============  ==============  ============
setup slack, SS (ps)            +46.1         +117.3        +103.3        +111.8          +61.9
hold slack, worst (ps)          +5.9          +8.3          +5.8          +8.3            +5.8
synthesized cells               15,070        25,521        14,317        25,643          14,940
placed cells                    18,102        29,997        25,628        30,107          26,156
utilization (routed)            45.56%        48.14%        not a target  48.19%          not a target
SLVT share                      6.7%          2.8%          6.6%          2.8%            6.6%
longest scan chain (flops)      752           985           1,196         985             1,197
power at TT (mW)                45.8          63.9          270.4         63.9            270.9
wire length (mm)                162.0         357.2         601.5         358.5           611.5
==============================  ============  ============  ============  ==============  ============

ECO stage (``make eco-layout``), counted by the stage itself and by ``make eco-diff`` on the routed
DEFs of both revisions (fill, decap and tap cells aside):

==============================  ===================  ===================
Figure                          ``avu_sched``        ``avu``
==============================  ===================  ===================
cells added / removed           116 / 6              1,644 / 1,116
cells resized (all sized up)    184                  590
cells moved (limit 1%)          28 (300)             125 (256)
nets rerouted                   599 (112 new)        3,559 (1,627 new)
new registers                   1                    34 (33 ``clk``, 1 ``pclk``)
setup slack SS, base / ECO      +117.3 / +111.8 ps   +103.3 / +61.9 ps
hold slack worst, base / ECO    +8.3 / +8.3 ps       +5.8 / +5.8 ps
==============================  ===================  ===================

The cell counts are those of run eco_1; its nets-rerouted figures (582 and 4,655) were counted by
another means that no committed script repeats, and ``make eco-diff`` counts a net as rerouted when
its routed wires differ in any segment or it is new. The new registers join existing clock leaves
and the scan chains of their neighbours, and no spare cell was needed. The frozen check passes at
both levels (clock tree, pins and outline, the new registers excepted).

Own checks
----------

=============================  ======================================  ======================================
Check                          Base revision                           ECO revision
=============================  ======================================  ======================================
routed layout                  utilization, keep-outs, pin sides,      scheduler 48.19%, 8 chains of 984 to
(``check-routed``)             layers and chains pass at every level;  985; top 26 chains over 4,085 flops,
                               top channels within 12 um, 26 chains    longest 1,197, channels within 12 um
                               over 4,051 flops, longest 1,196
cells and SLVT                 18,102 / 29,997 / 25,628 cells, SLVT    30,107 and 26,156 cells, SLVT 2.8% and
                               6.7% / 2.8% / 6.6%, 4 async flops       6.6%, 4 async flops
                               (the top's reset synchronizers)
scan shift                     SCAN PASS on 4, 8 and 26 chains         SCAN PASS on 8 and 26 chains
four-state reset (xcheck)      pass on RTL and routed netlist, both    pass on RTL and routed netlist, both
                               reset orders, ID 41565501               orders, ID 41565502
flat timing, func SS           setup +45.5 ps, hold +8.9 ps            setup +45.5 ps, hold +8.9 ps
flat timing, func FF           hold +5.9 ps                            hold +5.9 ps
flat timing, shift SS / FF     setup +394.8 ps, hold +8.9 / +5.9 ps    setup +412.0 ps, hold +8.9 / +5.9 ps
crossing paths, func SS        setup +142.2 ps, hold +135.7 ps         setup +159.6 ps, hold +138.4 ps
skew (limit 40 ps)             18.5 ps SS, 20.1 ps FF                  24.3 ps SS, 20.1 ps FF
partition insertion            5.2 to 7.3 ps early (SS)                5.6 to 7.7 ps early (SS)
(limit 30 ps)
IR sum (limit 3% a rail)       VDD 2.038%, VSS 1.946%                  VDD 2.039%, VSS 1.946%
equivalence                    (sign-off command's equiv and rtl)      both routed netlists EQUIVALENT to the
                                                                       patched RTL; the base scheduler fails
                                                                       at the moved bank enable, as it must
testbench                      (sign-off command's bench)              twelve entries pass, four of them new
=============================  ======================================  ======================================

Every bad case failed as it must: check-floorplan (partition and top), check_cells, check-bumps,
scan-shift, xcheck (the RTL without the ``pclk`` reset), flat-timing (hold -96.5 ps at the
scheduler's pins), check-clock (``u_slice2`` 42.9 ps late, skew +60.8 ps), check-ir and the ECO
equivalence.

Start-up gain, ``+test=early_issue`` (cycles from START to the first result beat, same workload):
8 tiles loaded value-row by value-row behind the probabilities. ``make startup-gain`` on the same
commit gave 5,182 cycles on the base revision and 4,169 on the ECO revision with two MAC rows, and
6,205 and 4,184 with one.

Hand-off: ``make handoff`` wrote GDS, LEF, Liberty at SS, TT and FF, the routed netlist, SPEF at
SS, TT and FF and the SDC of ``func`` and ``shift`` for each of the six revision and level folders
(1.3 GB, not committed).

Mutant survivors, each within the bars: slice 6, 106, 107; scheduler 27, 30, 99, 105; top 96. In
the ECO revision the scheduler's 3, 27, 30, 99, 105 and the top's 97 (the base's 96 under another
number). The ECO scheduler's 3 (``avu_sched_pairing.sv`` line 174, the reset term of
``u_pairing.paired_valid`` stuck at 1) is not named in run eco_1's record: the flag is a one-cycle pulse
cleared in every cycle outside reset, so without its reset it can be high only in the first cycle
of a reset, when its one reader, the walker, is held in reset by the same synchronized reset. No
test was added for it.

The README's picture, drawn again from this run's routed top by ``make picture-final``, is the
committed file bit for bit.

Not changed by this run: the one extraction behind the sign-off command's SS and FF parasitics,
and the about 3,400 buffers of the top on nets into and over the partitions.
