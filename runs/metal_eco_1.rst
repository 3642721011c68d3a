Metal revision: late change 3 from the top's grid spares, run metal_eco_1
=========================================================================

The metal stage (``make metal-layout``) on the ECO top of the working build that run release_7
reproduces, at commit 9329361 (its layout is that of commit bc9a1cc). The stage synthesizes the
patch netlist (``flow/avu/metal_patch.sv``) into the spare clusters' cell kinds, takes each gate
from the nearest free grid spare of its kind and each flop from the nearest spare flop of its
clock, rewires the nets, routes the changed nets alone with every other net held as fixed special
wiring, splices their wiring back and compares every other net with the ECO top. The stage was then
run again in run release_7's clean clone, brought to commit 9f1fed6, on that run's ECO top, with
the same result, followed by ``make signoff-avu_metal_eco``, ``make signoff-avu_metal_eco_1100mhz``
and the metal revision's own checks. The figures below come from that build.

Spare cells used
----------------

68 spares of the top's 864, no cell added, removed, moved or resized (``reports/metal_cells.rpt``):

.. code-block:: text

   spare cells used 68
     AO22x1 10    NAND2x1 14    NOR2x1 14    INVx1 13    BUFx2 7
     OAI21x1 3    AOI22x1 2     TIEHIx1 1    SDFHx1 4 (3 on pclk, 1 on clk)

Each spare's distance from the place that its connections give it: median 33.6 um, 40 of 68 within
40 um, largest 151.1 um. The far ones are NAND2 and NOR2 gates of the ``0x028`` decode, which the
clusters next to the APB logic (two of each kind a cluster) cannot all hold. ``ISSUE`` and its two
helpers sit on the pclk spare flops of clusters 23 and 28, the clk copy on a flop of cluster 16 at
the scheduler's row-count pins, and ID bit 0 reads a tie-high spare.

Nets and layers
---------------

117 nets changed their pins (one, the old tie-low net of ID bit 0, is removed) and were routed
again; the comparison found 0 other nets whose wiring differs, clock nets included. The router
reported no violation. Wire pieces and vias of the changed nets, before (ECO top) and after:

.. code-block:: text

   layer      before    after        layer      before    after
   M2            571      670        VIA12         480      546
   M3            234      460        VIA23         311      506
   M4             89      345        VIA34          95      316
   M5             55      324        VIA45          58      259
   M6             10      113        VIA56          18      125
   M7              1       42        VIA67           2       84

So shapes changed on M2 to M7 and the vias between them; M1, M8 and M9 and the base layers stand.

Timing
------

Before routing, on extracted parasitics for every other net and half-perimeter wire capacitance
for the changed ones (``reports/metal_timing.rpt``, 909 ps, SS): least setup slack on a changed
path +191.1 ps (ISSUE into its clk copy, against the crossing's bound), +329.6 ps at the row-count
pins; least hold slack +57.6 ps. After routing, by the sign-off command:

=====================  ==============  ==============  ==============
Figure                 ECO top         metal, 1.0 GHz  metal, 1.1 GHz
=====================  ==============  ==============  ==============
setup, SS              +122.7 / +31.7  +121.7          +30.7
hold (worst corner)    +9.6            +9.6            +9.6
slew limit, SS         met             18 pins over    18 pins over
IR drop, top           1.724 / 1.893%  1.724%          1.893%
=====================  ==============  ==============  ==============

The ECO column gives run release_7's figures at 1.0 and 1.1 GHz. The verdicts:

.. code-block:: text

   avu_metal_eco:          SIGNOFF FAIL, 28 passed; failed: electrical, goals
   avu_metal_eco_1100mhz:  SIGNOFF FAIL, 28 passed; failed: electrical, goals
     fail slew/func/SS: 18 pins over; worst grid_spare_29_8_BUFx2/A 0.4101 ns (at most 0.32)
     fail cells_added: 1 (at most 0)
     fail cells_removed: 1 (at most 0)
   PASS  frozen      4 of 4 items passed
   PASS  mutants     survivor 97 (control), the ECO top's

The goals count one cell added and one removed although the frozen check (base layers, clock tree,
pins, outline) passes and the instance lists of the start and final netlists agree; a guess is that
the figures count the old tie-low cell of ID bit 0, now without loads, and the tie-high spare that
took its place, but this was not confirmed. Own checks: ``equiv-metal``, ``equiv-metal-bad``,
``bench-metal``, ``check-routed-metal``, ``scan-shift-metal``, ``xcheck-metal``,
``metal-compare-bad`` and, at 1.0 GHz, flat timing (setup +121.7 ps, hold +7.3 ps at FF), the clock
(skew 19.3 ps at SS, 21.8 ps at FF) and the IR sum (2.048% VDD, 1.880% VSS) all pass; at 1.1 GHz
flat timing (setup +30.7 ps), the clock (the same skew) and the IR sum (2.248% VDD, 2.064%
VSS) pass too.

What failed on the way
----------------------

- Spares were first placed by the middle of each pin's cell, which for the scheduler's pins is
  the middle of ``u_sched``; the mask gates landed 100 to 150 um from the pins and the row-count
  paths missed 909 ps by up to 770 ps on estimates. Pins now count by their own shapes.
- With the clk copy at the pins and its select left to find its own place, the select landed in
  the west and the copy's load path missed by 130 ps, then by 53 ps, on estimates.
- With the copy in the west (run release_7) its output drove 130 um to the mask: setup at 1.0 GHz
  missed by 11.4 ps on the routed top, and 27 pins broke the slew and load limits. The copy now
  stands at the pins, with BUFx2 spares repeating the start pulse, the reset and ``ISSUE`` from
  their sources.
- Run release_7 also failed the crossings check (the ``ISSUE`` crossing on its spare flop was
  unlisted), the port buffer at ``apb_prdata[0]`` (the patch gate drove the port; both output
  ports now keep a spare buffer), the testbench's run count (16 runs against 12) and the
  mutant and coverage builds (the bench watched the scheduler's pins, which a netlist does not
  keep).
- The ECO stage's netlist update turned the revision byte's tie cells of bits 0 and 1, whose
  values the changed netlist swaps, into numbered cells, which the metal stage could not find; the
  ECO stage now gives them their netlist names back.
- The extraction refuses a design with open nets, so the stage extracts before it rewires.
- A pass that gave every patch net over 50 um a spare buffer at its driver was tried and taken
  out: the free buffers near the APB logic were too far, and the nets grew to 260 um.

Still open: 18 pins of the ``0x028`` decode exceed the slow-corner slew limit of 0.320 ns (worst
0.410 ns at ``grid_spare_29_8_BUFx2/A``), because the decode's NAND2 and NOR2 gates spread over
clusters up to 150 um apart, and the two goals above; the whole sign-off of the metal revision has
not passed. Two attempts have been made.
