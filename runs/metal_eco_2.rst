Metal revision: late change 3 from the top's grid spares, run metal_eco_2
=========================================================================

The third attempt at the metal stage. ``make metal-layout`` ran at commit e802824 in the clean clone
of run release_7 (commit 310d682, brought forward; no input of the base or ECO layouts changed), on
that run's routed ECO top, followed there by ``make signoff-avu_metal_eco``,
``make signoff-avu_metal_eco_1100mhz`` (with ``--record``), ``make equiv-metal``, ``equiv-metal-bad``,
``bench-metal``, the metal revision's own checks and ``make handoff``. The same stage on the
working build gave a byte-identical DEF. The figures below come from that run.

What changed from run metal_eco_1
---------------------------------

- Eight terms that the ECO top's logic already computes are taken as its nets instead of spare
  gates: the decode strobe of the existing error and read-data flops with the APB reset released,
  its hold, busy, the completion of an access, two parts of the address decode that hold at
  ``0x028``, and the start pulse and the ``clk`` reset from their existing repeaters near the
  scheduler's row-count pins. ``scripts/metal_share.py`` finds each: a net whose fan-in cone
  reaches only the flops and ports that the term names (``flow/avu/metal_shared.txt``), with the
  term's function on every value of them. ``make metal-share-bad`` adds a term that no net computes
  and sees the search fail on it.
- The patch beside the APB logic falls from about 45 gates to 20, which the three clusters there
  hold; ``PSLVERR`` and ``PRDATA[0]`` take an AO22 each in place of a NAND2 and an INV.
- ``ISSUE`` reaches the ``clk`` copy through a buffer beside its flop and two relays, at
  (85, 295) um in the strip north of the scheduler and at (138, 252) um at the top of the east
  channel. A buffer driving straight over the scheduler reached the pins at 0.40 ns.
- Revision bit 0 is a spare inverter between the tie-low cell of that bit and its reader. In run
  metal_eco_1 the tie-low cell was left without a connection and a spare tie-high cell took over.
  The frozen check counts only cells with a connection, so its figures showed one cell added and
  one removed. Every cell of the ECO top now keeps its connections.
- The write of ``ISSUE`` reads ``issue_accepted`` instead of decoding the address a second time in
  the access phase (Design review record, after M3-8).

Spare cells used
----------------

46 spares of the top's 864 (``reports/metal_cells.rpt``):

.. code-block:: text

   spare cells used 46
     AO22x1 14    NAND2x1 7    NOR2x1 7    INVx1 8    BUFx2 6    SDFHx1 4 (3 on pclk, 1 on clk)

Each spare's distance from the place that its connections give it: median 21.9 um, 37 of 46 within
40 um, largest 81.8 um (a mask AO22 of ``vw_rows[2]``; on the APB side the largest is 61.8 um). The
start pulse comes from the existing net with a pin 2.6 um from ``u_sched/vw_rows[5]``; the ``clk``
reset from the nearest of its 13 existing nets, with a pin 96.5 um away.

Nets and layers
---------------

84 nets changed their pins and were routed again (the eight existing terms' nets among them). The
comparison found 0 other nets whose wiring differs, clock nets included, and the router reported
no violation. Wire pieces and vias of the changed nets, before (ECO top) and after:

.. code-block:: text

   layer      before    after        layer      before    after
   M2            434      475        VIA12         373      417
   M3            171      287        VIA23         217      306
   M4             90      237        VIA34          89      213
   M5             68      189        VIA45          63      179
   M6             29       58        VIA56          23       64
   M7             18       24        VIA67          35       46

Shapes changed on M2 to M7 and the vias between them; M1, M8, M9 and the base layers stand.
``runs/avu_metal.png`` (``make picture-metal``) draws the changed nets by layer group and the spares
that the change wires: the APB side in the west strip, the relays of ``ISSUE`` over the strip north
of ``u_sched``, and the clk copy with the mask at the row-count pins in the east channel.

Timing and sign-off
-------------------

Before routing (``reports/metal_timing.rpt``, 909 ps, SS, half-perimeter capacitance on the changed
nets): least setup slack on a changed path +143.6 ps (into the ``clk`` copy), +329.6 ps at the
row-count pins; least hold slack +32.4 ps. After routing, by the sign-off command:

=====================  ==============  ==============  ==============
Figure                 ECO top         metal, 1.0 GHz  metal, 1.1 GHz
=====================  ==============  ==============  ==============
setup, SS              +122.7 / +31.7  +121.8          +30.8
hold (worst corner)    +9.6            +9.6            +9.6
slew limit, SS         met             met             met
IR drop, top           1.724 / 1.893%  1.724%          1.893%
=====================  ==============  ==============  ==============

.. code-block:: text

   avu_metal_eco:          SIGNOFF PASS avu_metal_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   avu_metal_eco_1100mhz:  SIGNOFF PASS avu_metal_eco_1100mhz: 30 passed; not applicable: antenna, rebuilt, faults, record
     goals: cells_moved 0, cells_added 0, cells_removed 0 (at most 0 each); cells_resized 0; nets_rerouted 84
     frozen: base_layers, clock_tree, pins, outline: 0 changes each
     mutants: survivor 97 (control), the ECO top's; no new survivor

Own checks, all passing: ``equiv-metal`` (EQUIVALENT), ``equiv-metal-bad`` (differs at
``apb_pslverr``), ``bench-metal`` (12 runs), ``check-routed-metal``, ``scan-shift-metal`` (26
chains), ``xcheck-metal``, ``metal-compare-bad``, ``metal-share-bad``, and at each grade flat timing
(setup +121.7 / +30.7 ps at SS, hold +7.3 ps at FF), the clock (skew 20.5 ps at SS, 21.9 ps at FF)
and the IR sum (2.048% / 2.248% VDD, 1.880% / 2.064% VSS).

What failed on the way
----------------------

- The first search for the start pulse asked for its inverted value, which no existing net
  carries; the existing repeaters carry it uninverted, and the patch now inverts it.
- The search took any cell without a Liberty function as a source, as it takes a macro; it now
  stops on a cell of the kit that has connected pins and no function it can read.
- With the repeater of ``ISSUE`` set beside its flop, a buffer there driving straight over the
  scheduler to the copy reached its loads at 0.40 ns; the two relays replaced it.
- With the error and read-data bit as NAND2 and INV, the seventh NAND2 of the APB side lay 90 um
  away and its net reached 0.36 ns at one pin; the two AO22 removed it.
