Late changes on the routed base, run eco_1
==========================================

The ECO revision carries both late changes (Specification, section Late changes): early tile issue
in ``u_sched`` and the top, and the skipped pair-tile count ``SKIPPED`` at APB ``0x024`` in the top.
Each changed level is a scripted stage on the base revision's routed database, built by
``make eco-layout`` on the databases of run release_4 (commit d24cb46) from the scripts of commit
ac8e84a; ``avu_slice`` is handed over as the base revision's.

How the stage works
-------------------

The patched RTL (``eco/``, applied to a copy) is synthesized as the base was. The base's routed scan
structure is written out, and the changed netlist takes it: flops swapped, every chain link as
routed, the new flops in front of the chosen scan output (``u_sched`` chain 0; the top's chains 24
and 25). Registers keep the routed names where synthesis changed only the flop kind in the name
(514 in the top, ``vw_data[0]$_DFF_P_`` becoming ``$_DFFE_PP_``), and numbered gates are renamed so
that none pairs with an unrelated old one. The routed database then takes that netlist, its
unchanged cells held in place:

.. code-block:: text

   avu_sched  Of 32854 inputs of registers, blocks and output ports 5 get another signal.
              Registers, blocks and cells that pair by name: 1 come, 0 go, 0 change their kind
   avu        Of 17985 inputs of registers, blocks and output ports 654 get another signal.
              Registers, blocks and cells that pair by name: 34 come, 0 go, 0 change their kind

New registers take the clock leaf of the nearest old register behind the same clock origin
(``u_walker.tile_present`` joins ``clknet_leaf_121_clk`` 0.6 um from its neighbour); new gates on
a port net move behind a port buffer; new cells are legalized around the locked old ones; repair
sizes up and buffers only; then fill, incremental global and detailed routing, extraction and GDS.

Attempts
--------

==========================================  =====================  =====================
Run (flow's own timing at SS after route)   ``avu_sched``          ``avu``
==========================================  =====================  =====================
1: repair of failing paths alone            -89.6 ps               -62.8 ps
2: repair free to size down and swap        +39.0 ps               -28.8 ps
3: after the two RTL changes, as run 1      -35.2 ps               -65.1 ps
4: size up and buffer only                  +63.0 ps               +23.2 ps
==========================================  =====================  =====================

Run 1 missed on the walker's search path, where the ECO's compare of the found tile's index with the
row count came after the 64-bit encoder (``selected_union`` to ``tile_present``), and on the top's
hold flag, whose ready and valid logic hung behind the 512-way enable tree (``held`` to
``in_ready``, ten buffers). The RTL patch now tests the one-hot position against a mask of the
written tiles and drives the enables from a copy of the hold flag. Run 2 let repair resize the whole
design on placement estimates, which took slack from base paths that met once routed (``u_slice1``
to ``u_drain.slot_data[5][47]``). Run 3 showed that repair of failing paths alone sizes nothing on
those long paths, so run 4 sizes up and buffers wherever needed but never sizes down, swaps to a
slower flavour, moves or unbuffers. Runs 1 to 4 ran on the working tree's older scheduler database;
the figures below are from the databases of run release_4.

``make handoff`` then wrote the views of both revisions at every level.

Result on the release_4 databases
---------------------------------

``make eco-layout`` and the sign-off runs on the databases of run release_4 (scripts of commit
ac8e84a), each with ``--record``:

.. code-block:: text

   avu_sched_eco: SIGNOFF PASS avu_sched_eco: 29 passed; not applicable: antenna, rebuilt,
                  levels, faults, record
   avu_eco:       SIGNOFF PASS avu_eco: 30 passed; not applicable: antenna, rebuilt, faults,
                  record

==============================  ===================  ===================
Figure                          ``avu_sched``        ``avu``
==============================  ===================  ===================
cells added / removed           116 / 6              1,644 / 1,116
cells resized                   184                  590
cells moved (limit)             28 (300)             125 (256)
nets rerouted                   582                  4,655
new registers                   1                    34 (33 clk, 1 pclk)
setup slack SS, base / ECO      +117.3 / +111.9 ps   +103.3 / +61.9 ps
hold slack worst, base / ECO    +8.3 / +8.3 ps       +5.8 / +5.8 ps
placed cells, base / ECO        29,997 / 30,107      25,628 / 26,156
IR drop, worst rail             0.15%                1.71% (bumps)
start-up, ``+test=early_issue``  4,169 cycles (5,182 on the base revision, two MAC rows)
==============================  ===================  ===================

The top's removed cells are mostly the hold delays in front of the value register, whose inputs
now pass a select; hold repair put 501 delay cells back where the new paths need them, and 346 new
port buffers keep the selects off the ``val_data`` ports. The frozen check passes at both levels
(clock tree, pins and outline, the new registers excepted), and the moved cells are within 1% of
each level's placed cells.

Two sign-off runs of the top failed before this one, each mended in the stage: the changed
netlist hung new gates on 329 port nets with no buffer between, and the new opcode flop's crossing
was unlisted; then the 34 new flops took their scan enable from the port itself (slew 0.332 ns at
SS against 0.32, shift-mode hold -42 ps at ten of them). New gates on a port now move behind a port
buffer, and new registers take the enable net of the register whose clock leaf they join.

Both routed ECO netlists are proved equal to the synthesized patched RTL (``make equiv-eco``,
EQUIVALENT), and the base scheduler's routed netlist fails against the patched RTL at
``u_prob_bank.g_bank[0].g_macro[0].u_sram.u_macro.ce_in``, the bank enable that the early group start
moves (``make equiv-eco-bad``). The ECO testbench passes its twelve entries, four of them new.

Not run on the ECO revision: the project's own routed-layout, scan-shift, four-state, flat-timing,
clock and IR-sum checks, and ``signoff run --release`` on any configuration.
