==========================
Schongau-AVU design review
==========================

The architecture plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases through it, and each
finding below comes with its failing case. The plan was then corrected. A second reading of
the plan and the requirements gave the cases R2-1 to R2-3, and the change they caused is R2-A.
Both readings worked on paper, and nothing was simulated or built for them. The changed
specification was then read again by a reviewer who had no part in the design and was given
only the requirements, the specification and the interface document. That reading gave the
cases R3-1 to R3-8, with small arithmetic models as its only runs.

Each row names the testbench run (``+test=NAME``), the RTL assertion (by module) or the layout
check (by make target) that covers the finding. A finding counts as closed when that check
passes, and the results are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 7 8 32 31 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - Rows k and 15-k share 32-tile masks in two consecutive groups, so the pairs are (0,15)
       to (7,8). The row-order drain holds rows 8 to 15 behind row 7, and the next group's
       first pair (0,15) waits about 300 cycles for row 15. A 4,096-cycle group takes about
       4,400.
     - Only a pair's fresh flush waits for its rows to be drained. The walker takes first the
       lowest-numbered pair whose rows are drained. The stall at a group change is bounded at
       64 cycles.
     - ``+test=mirror``
   * - DR-2
     - serious
     - Groups of 64 pair-tiles. A group's bank was released only after its drain, so ingress,
       bitmap and pairing of group g+2 ran in series with the drain tail, and groups
       alternated between 1,024 and about 1,180 cycles.
     - The bank and mask buffer are released when the walker issues the group's last tile,
       and the draining group's scales and zero flags move to a drain-side table. At 64
       pair-tiles the bound of 16.5 cycles per pair-tile also needs the first operand beat
       within 64 cycles of the group's last probability beat, so the pairing overlaps are
       counted during ingress.
     - ``+test=backtoback``
   * - DR-3
     - serious
     - ``res_ready`` falls while drain reads are in flight. Words granted in the last three or
       four cycles reach a held BF16 stage and overwrite each other, and the group comes out
       short.
     - Drain reads are issued only against free slots of an eight-entry return buffer, and the
       BF16 lanes stall from that buffer.
     - ``+test=backpressure``, overflow assertion in ``avu``
   * - DR-4
     - serious
     - ``START`` is written and acknowledged, and ``rst_n`` clears the acknowledge before
       ``pclk`` samples it. After the reset the ``clk`` side sees the request still high and
       starts a job nobody asked for, or never acknowledges again.
     - After its reset the ``clk`` side copies the request into its acknowledge without
       acting until it has seen the request low. ``START`` and counter reads are refused
       while ``STATUS.CLK_RESET`` is 1.
     - ``+test=clk_reset``
   * - DR-5
     - serious
     - ``rst_n`` falls while ``prob_valid`` and ``prob_ready`` are high. ``prob_ready`` comes
       from a flop with a synchronous reset, so the sender retires a beat that the reset
       discards. ``val_ready`` and ``apb_pready`` behave alike.
     - Each ready is gated with its own domain's synchronized reset, which asserts
       asynchronously.
     - ready-in-reset assertion of the testbench in ``+test=clk_reset`` and
       ``+test=pclk_reset``
   * - DR-6
     - serious
     - A group with no probability at or above the threshold issues no operand beat, so no
       group-end marker appears, and the second late change would merge its skipped
       pair-tiles into the next group's count.
     - ``op_group_end`` is sent for every group, with ``op_valid`` low for an empty group.
     - ``+test=empty``
   * - DR-7
     - serious
     - A ``THRESH`` write right after ``START`` lands while the synchronized busy still reads
       0 and completes without error. The job keeps the old threshold, and readback shows the
       new one.
     - The ``pclk`` side counts as busy from the ``START`` write on (request, synchronized
       acknowledge or synchronized busy). The status synchronizers have no reset.
     - ``+test=apb``
   * - DR-8
     - serious
     - Bumps alternating VDD and VSS on one 50 um grid give each rail about 27 feed points,
       3.8 mW each from the macros alone and about 10 mW above the probability buffer. The
       top's share of the IR limit is spent before any logic current.
     - Each rail has its own 50 um bump grid, offset by 25 um, modelled as 16 um pads on the
       M9 straps. The 3% limit is split into 0.5% per partition and 2.5% in the top.
     - sign-off IR check at each level, ``make check-ir``
   * - DR-9
     - serious
     - Outlines sized from the synthesized netlist at exactly 46% and 48% read 46.8% and 48.8%
       once scan flops are swapped in, before clock-tree and repair growth.
     - Outlines are sized from the scan-swapped netlist plus the growth of the first full
       pass. The routed utilization must land within one point of the target.
     - ``make check-floorplan``, routed figure of the full pass
   * - DR-10
     - minor
     - With an overlap pipeline of depth p, pairing takes 64 + 8p cycles, not 64 plus the
       pipeline.
     - The plan states 64 + 8p.
     - ``+test=workload``
   * - DR-11
     - minor
     - Chains stitched by location in the west strip mix ``pclk`` and ``clk`` flops, which
       misses hold in shift mode or forms an unsynchronized crossing.
     - A chain never mixes clock domains.
     - ``make check-floorplan``, scan shift simulation, hold in ``shift``
   * - DR-12
     - minor
     - The planned widths add to 449 um, so a 450 um die leaves one channel over 12 um.
     - The die is 449 um wide before grid snapping, and channels are held to 12 um.
     - ``make check-floorplan``
   * - DR-13
     - minor
     - The synchronized reset and the configuration run about 350 um from the west strip to
       the east slices, beyond the 250 um bound of a boundary path.
     - Both are registered again at the channel cross.
     - flat timing at SS and FF
   * - R2-1
     - serious
     - Group 0 is dense and group 1 has no surviving tile. The walker issues group 0's last
       tile at T and copies its scales and zero flags to the drain-side table. With no fresh
       flush to hold back, it finishes group 1 about 10 cycles later and copies group 1's
       table over group 0's while rows 14 and 15 still need 64 result beats. Those rows leave
       as zeros.
     - The walker finishes a group only after every drain command of the previous group has
       been issued.
     - ``+test=empty``
   * - R2-2
     - serious
     - In every group rows 0 and 8 keep all 64 tiles and rows i and i+8 (i = 1 to 7) keep only
       tile i. The walk takes 1,024 + 7 x 16 = 1,136 cycles. Every pair of the next group
       needs row 8 or later, and pair (0,8) reaches its first flush at 1,168 and waits about
       170 cycles at every group change.
     - While a pair's rows are undrained the walker extends its first window instead of
       stalling, with 26-bit local sums. If no pair has its rows drained, the pair with the
       most tiles goes first.
     - ``+test=case2``
   * - R2-3
     - serious
     - ``presetn`` meets a ``START`` write. The synchronizer output reaches the
       synchronous-reset flops at different times around the edge, so a job can start with a
       partly reset configuration.
     - Two more ``pclk`` flops follow the synchronizer before it drives the synchronous
       resets, and ``apb_pready`` is gated with both the direct and the delayed reset.
     - ``+test=pclk_reset``
   * - R2-A
     - change
     - The architecture change caused by R2-1 to R2-3.
     - Local accumulators of 26 bits with the extended first window. Pair order falls back to
       the pair with the most tiles. The drain-side table of a group is loaded only after the
       previous group's drain commands. Per-row undrained flags are set at a pair's last
       flush and released by ``dc_done``. Two extra ``pclk`` reset flops.
     - ``+test=mirror``, ``+test=case2``, ``+test=empty``, ``+test=pclk_reset``,
       ``+test=random``, assertions in ``avu_slice`` (shadow chain empty by the next flush, no
       drain read of a word awaiting write-back) and ``avu_sched`` (mask to first operand beat)
   * - R3-1
     - serious
     - Rows k and 15-k share 8-tile masks, each pair on its own tiles, so every group has 64
       pair-tiles and pairs (0,15) to (7,8). The row-order drain leaves rows 7 to 15 undrained at
       the group change, every next pair holds one of them, and the first pair walks 128 cycles
       and then holds its fresh flush for about 200 cycles: about 19 cycles per pair-tile against
       the bound of 16.5.
     - Drain commands start during the walk, the fallback pair is the one whose later row
       drains first, and the overlap counts are kept during ingress so pairing ends 37 cycles
       after the last beat. The measured rate fell from 23.1 to 17.1 cycles per pair-tile
       (16-tile masks: 18.6 to 16.0). The pair choice then counts a row as busy only until its
       drain command has left, so the walk keeps close to pair order and the group's own drain
       runs during its walk: 16.36 cycles per pair-tile (9-tile masks 16.10).
     - ``+test=mirror`` measures 8-tile and 9-tile mirrored masks against the bound of 16.5;
       it fails on the RTL before the last change (16.86).
   * - R3-2
     - serious
     - A dense group is followed by a group of one pair-tile. The plan released that group's
       bank at its last tile, before its delayed table copy, so the ingress of the group two
       ahead could overwrite its row scales first.
     - The bank and mask buffer are released at the copy. Commands issued before the copy read
       the walk-side table, which the release protects.
     - ``+test=empty``, ``+test=random``; the scheduler harness reached the hazard in one run of
       eight with the release moved back, so this check is weak.
   * - R3-3
     - serious
     - ``presetn`` falls during a ``START`` access and the master holds the access. It would
       then complete after the reset on reset register values and start a job.
     - The master drops ``apb_psel`` while ``presetn`` is low, as APB requires, and an access
       open when the reset falls is abandoned.
     - ``+test=pclk_reset``
   * - R3-4
     - minor
     - The documents disagreed on whether ``res_valid`` is gated by the ``clk`` reset.
     - ``res_valid`` is gated, like ``prob_ready`` and ``val_ready``, and a beat offered when
       ``rst_n`` falls is withdrawn.
     - ``+test=clk_reset``
   * - R3-5
     - minor
     - A ``rst_n`` pulse shorter than a cycle resets the top but not yet the partitions, whose
       reset copies trail by two and three edges, so a stale credit can reach the top.
     - ``rst_n`` must stay low for at least four ``clk`` cycles, ``presetn`` for four ``pclk``
       cycles.
     - stated rule; the bench's resets are at least that long
   * - R3-6
     - minor
     - A request synchronizer with a reset would see a request that is high across a ``clk``
       reset as a new rising edge.
     - The request synchronizer has no reset.
     - ``+test=clk_reset`` (a ``START`` cut at every offset of its handshake)
   * - R3-7
     - minor
     - With ``scan_en`` held by case analysis in both modes, its buffer tree is timed in
       neither.
     - The partitions time ``scan_en`` as an input in ``shift``. The top's own part of the tree
       is still untimed.
     - sign-off timing in ``shift`` of each partition; the top's part is open
   * - R3-8
     - minor
     - The counters were said to sit at the operand register, which is inside ``u_sched``.
     - They sit at the distribution register at the channel cross.
     - ``+test=apb`` (counter reads)

Late changes
============

The two late changes (Specification, section Late changes) were reviewed in the same way before
their RTL was written, by a reviewer who had no part in them and was given only the
requirements, the specification and the interface document. That reading gave the cases R4-1 to
R4-15. With no RTL to run, every case was worked from the text on two timing assumptions. The
top's row count follows ``vw_valid`` by one cycle and is registered again at the ``u_sched``
pin, so ``tile_present`` rises in cycle C+3 for a write in cycle C, and the first operand beat
leaves ``u_sched`` four cycles after an advance. The cases that held are not listed. They
covered the stall term, a write and a read on one macro, slow and stopped values, result
back-pressure during a stall, a ``clk`` reset during the load, later groups and a second job,
and the count with its handshake.

The rows name the runs of the ECO revision's testbench and the ECO layout run eco_1 with its
sign-off. None of them has run yet, and a finding counts as closed when its check passes.

.. list-table::
   :header-rows: 1
   :widths: 7 8 32 31 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R4-1
     - high
     - A new flop without a spare flop was to take the clock leaf of the nearest flop at its
       site. In
       ``u_sched`` that is a mask-buffer flop, gated and clocked only while ingress writes. The
       values stop after 200 rows, group 0 stalls before tile 12, group 1 is loaded and group 2
       waits for group 0's last tile, so both gates are off and ``tile_present`` is frozen. At 0
       the walk never goes on, and at 1 (from tile 11) tile 12 is advanced before rows 200 to
       207 are written.
     - A new flop takes the leaf of the nearest flop with the same clock origin (the clock port,
       or the gate that gates it in the RTL), never a leaf behind another gate. The spare cells
       are combinational only, so every new flop is a new cell.
     - ``+test=value_stall`` on the ECO netlists in the sign-off of run eco_1
   * - R4-2
     - medium
     - The interface implied 16 cycles of ``val_ready`` low per tile. With ``MAC_ROWS`` = 2 and
       16 groups whose rows survive only in tiles 0 to 9, each group walks 1,280 cycles of macro
       0 without a gap. A load that stands at row 160 or 200 when the walk starts (rows from
       cycle 1,050, or a stop of 1,000 cycles after row 200) keeps ``val_ready`` low for about
       20,300 cycles, about 327,000 with ``LAST_GROUP`` = 255. Nothing is lost and nothing
       deadlocks.
     - Interface, section Values, states the bound: ``val_ready`` can stay low until the walk
       stops reading the macro being loaded, at the latest until the end of the job's walk. The
       bound is part of the pending confirmation of key-order delivery.
     - ``+test=value_stall``
   * - R4-3
     - medium
     - The 9-cycle bound had three start points. Counted from the write of the tile's last row
       it never holds. Counted from the first cycle with the mask loaded and ``tile_present`` at
       1, it accepts a read at M+10 for a mask loaded in cycle M, because ``tile_present`` then
       still describes the previous pair. On the raw signal a stale 1 (index 0 of an empty mask,
       ``vw_rows`` at 720) fires the assertion when the new pair's first tile is 50 and the
       walker correctly stalls.
     - One start point, the later of the mask load and the cycle after the one in which the
       search compare for the tile first succeeds (C+3 for a write in C), with 6 cycles to the
       ``u_sched`` output and 9 to the read. Counted from the compare's own cycle, as first
       written, the RTL needs 7 and 10, because the advance uses the registered result.
       ``tile_present`` is 0 when the search finds no tile.
     - mask-to-read assertion in ``avu_sched``, ``+test=early_issue``, ``+test=value_stall``
   * - R4-4
     - medium
     - The move limits of 240, 180 and 110 cells were 1% of the requirements' estimates. 1% of
       the placed counts is 181, 300 and 288, so a slice was allowed more than its 1%.
     - The limits are 1% of the placed cells of the routed base in section Levels and names:
       181 in a slice, 300 in ``u_sched`` and 256 in the top (run release_4). Neither change
       touches the slice.
     - run eco_1, cells moved at each changed level
   * - R4-5
     - medium
     - The ``u_sched`` chains (at most 985 flops) had room in the partition, but at the top a
       joined chain held up to 215 + 985 = 1,200 flops, and ``tile_present`` would have made it
       1,201. A ``u_sched`` flop has no other chain to go to.
     - The top fills a joined chain to at most 1,196 flops, which leaves four for a late change
       in the partition. ``tile_present`` joins ``u_sched`` chain 0, the 32 new top ``clk``
       flops join chain 24 and the new ``pclk`` flop joins chain 25. Section Scan now also
       places the top flops behind the partition's scan output, as stitched.
     - ``make check-floorplan`` and ``make scan-shift`` on run eco_1, its sign-off
   * - R4-6
     - medium
     - The new path from the ``u_sched`` pins ``op_valid`` and ``op_key[9:8]`` (about (132.2,
       152.8) um) to the north strip (y = 293.76 um) runs about 153 um to the strip's west end
       and about 305 um to the middle of the value register, through a 2-bit compare and the
       next-state logic of the hold flag, ``vw_valid`` and ``val_ready``. A top path at a
       partition pin is allowed about 250 um of buffered wire and no logic, and a second
       register is impossible because the hold is decided one cycle ahead.
     - None beyond naming the path in the specification. The ECO placement puts the hold logic
       next to the value-ingress flops, and the path stays a physical risk.
     - sign-off timing and flat timing of run eco_1, with the path's slack recorded
   * - R4-7
     - medium
     - The start-up workload left open what the value sender does once ``val_ready`` falls. A
       fixed schedule (row i from cycle 4i, backlog allowed) gives a gain of 1,008 cycles, and
       a sender that offers the next row 4 cycles after each transfer gives 417.
     - Row i is offered from cycle max(4i, T + 1), T being the transfer of row i-1, and
       ``val_valid`` is held until the row transfers.
     - ``+test=early_issue``
   * - R4-8
     - low
     - The rate of a walk that has caught up with the load was said to be set by the value
       link. With rows at full rate, reads and writes of the macro being loaded take turns at
       32 cycles per tile, so both links run at half rate until the block is loaded. After a
       stop at row 200 the rows are complete at cycle 2,849 instead of 2,024, though pair 0
       still ends earlier than in the base revision (2,852 against 3,035).
     - The specification states the half rate (sections Rates and Late changes).
     - ``+test=value_stall``
   * - R4-9
     - low
     - The end of a job was given once as the 1,024th row taken (interface, section Job
       sequence, and the checks) and once as the count of rows written. They differ by a held
       row.
     - Rows written everywhere, that is ``vw_rows`` = 1024.
     - ``+test=value_stall`` (a job whose results end before its rows)
   * - R4-10
     - low
     - The specification said that a group's last beat and its group-end marker leave the
       distribution register together, while ``op_group_end`` may come with or after the last
       beat. The count was right all the same.
     - Reworded. The marker comes with the last beat or later, and before the next group's
       first tile end.
     - ``+test=skipped``, ``+test=empty``
   * - R4-11
     - low
     - The handshake's 2-bit opcode left out the bit that tells ``START`` from a counter read.
     - The whole opcode is described, with the read bit, the ``GROUPS_DONE`` select and the new
       ``SKIPPED`` select.
     - ``+test=apb``, ``+test=skipped``
   * - R4-12
     - low
     - The free space for the first change was sized for twice its first estimate (10 cells in
       the top). The change now needs about 565 cells in the top, 560 of them in the north
       strip (about 295 x 11.6 um).
     - The specification gives the new counts. The free area of the north strip next to the
       value register is measured on the routed base before the change is placed, and any cell
       moved counts against the top's 256.
     - run eco_1 (free area and cells moved), its sign-off
   * - R4-13
     - low
     - Firmware was to tell the revisions apart by probing ``0x024``, but while ``CLK_RESET``
       is 1 the ECO revision also answers ``PSLVERR`` with read data 0.
     - ``ID`` reads ``0x41565502`` in the ECO revision (revision field 2) and ``0x41565501`` in
       the base revision.
     - ``+test=apb``
   * - R4-14
     - low
     - The checks of the ECO revision left ``SKIPPED`` out of the reset tests.
     - ``SKIPPED`` is read across a ``clk`` reset and a ``pclk`` reset, and in the first cycle
       after each reset ends.
     - ``+test=eco_reset``
   * - R4-15
     - low
     - The hold of a value write relies on a write and an operand beat that leave the top in one
       cycle reaching the macros in one cycle, which the pipeline table did not show.
     - The slice's value write issue is in the pipeline table, in step with the value read
       issue.
     - write-read assertion of the slice in ``+test=early_issue``, ``+test=value_stall`` and
       ``+test=random``

Release 1.2
===========

The plan for release 1.2, spare cells at every level and a metal-only third revision with an
early-issue off switch, was read by one reviewer who had the requirements, the plan and the
landed design of release 1.1. Each finding was checked against the design and the cell library,
and the plan was corrected before the work began.

.. list-table::
   :header-rows: 1
   :widths: 7 8 32 31 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-14
     - serious
     - A spare flop on the nearest leaf beside the walker takes a leaf of the mask buffers, which
       are clocked only while ingress writes. A late fix that uses it as a walker register
       freezes whenever that gate is off, and a metal-only change cannot move its clock pin.
       Spare flops stitched before the tree also have no clock net to chain by.
     - Spare flops are connected to their domain's ungated clock port before the tree is
       built, and are never behind a clock gate (Specification, section Spare cells).
     - ``make check-floorplan`` (``spare_clock``, with its bad case) and ``make check-routed``
       on every level, ``make scan-shift``
   * - DR-15
     - serious
     - The ECO stage reads the scan source of every scan flop in the routed base, spare flops
       included, and fails on flops missing from the synthesized ECO netlist. Its reuse of
       nearby spares by master would take spare flops, cut their chain and change the
       clock-tree sinks that its frozen check compares.
     - Grid spares are named ``grid_spare_*``, which the reuse of late-change spares does not
       match. The ECO stage adds them to the changed netlist with their ties, clocks and chain
       links, and fails on a grid spare removed, changed in kind or reconnected.
     - the ECO revision's build in ``make signoff`` (its report gives the grid spares left
       unchanged), ``make check-eco-spares-bad``, the ECO sign-off's frozen check
   * - DR-16
     - serious
     - The switch was argued as a cover for value rows out of key order. Rows are written at
       their arrival count in every revision, so a row out of order is stored at the wrong
       address at either setting. What the switch restores is the base revision's issue order
       and a value link that the walk never holds.
     - The specification states that purpose, and that both settings need rows in key order
       (section Early-issue switch, Interface section Values, and the integration notes).
     - ``make bench-metal``: results against the model at both settings, no row held in the
       top with the bit set (assertion ``whole_block_no_hold`` in ``avu``)
   * - DR-17
     - serious
     - Routing the changed nets also moves neighbouring wires and clock trunks, which the frozen
       checks do not see. The ECO top had +5.3 ps at 1.1 GHz on its value inputs and 34.7 ps
       of flat skew at FF against 40, and a metal-only stage can neither buffer nor resize.
     - Only the changed nets are routed, with every other net held as fixed special wiring.
       The stage compares every other net's wiring with the ECO top's and fails on any
       difference. The gates come from the nearest spares, and the changed paths are timed
       before routing.
     - the metal stage's net comparison (``make metal-compare-bad`` fails it with a changed net
       left off the list), sign-off timing and ``make check-clock-metal-*`` at both grades
   * - DR-18
     - minor
     - The library has no 2:1 mux cell, so a cluster that lists MUX2 fails to build, and spare
       tie cells with open outputs are taken out by the flow's cleanup of dangling ties.
     - Clusters hold AO22, AOI22 and INV for selects, and the cleanup of dangling ties and dead
       buffers passes over grid spares.
     - the spare count per level after routing (``make check-routed``, ``spare_cells``)

The specification of late change 3 (section Early-issue switch) was then read by a reviewer who had
no part in it and was given only the requirements, the specification and the interface document.
The reading worked concrete cases on paper and gave the findings M3-1 to M3-8. Each was checked
against the patched RTL before the change was built.

.. list-table::
   :header-rows: 1
   :widths: 7 8 32 31 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M3-1
     - serious (not a fault)
     - An ISSUE access whose setup phase is registered while the APB reset still holds the
       flops would find ``issue_accepted`` at 0 and answer with the error of an unmapped
       address, where THRESH in the same slot answers without one.
     - No change of function. ``issue_accepted`` loads with the same decode term as the
       existing error flop, and an access in its access phase when the reset ends is decoded
       again one cycle later, because ``pending`` is then 0. The specification now says so.
       Busy is sampled at that decode for both.
     - ``+test=issue_reset`` (first-cycle read and write after ``presetn`` and after
       ``rst_n``), ``+test=issue_register``
   * - M3-2
     - serious
     - The plan listed four spare flops and a tie-high cell, but the late-change spares were
       combinational only and the cited section did not exist.
     - Section Spare cells gives the grid spares of every level, flops and tie cells included,
       and section Sites, cells and flops separates them from the late-change spares.
     - ``make check-routed`` (``spare_cells``), the metal stage's report of the spares used
   * - M3-3
     - serious
     - The wrapper ``avu_tie`` changes the base netlist after RTL freeze, so the base and ECO
       layouts of release 1.1 no longer match their RTL.
     - The specification names the change and its reason, and release 1.2 lays out, proves and
       signs off both revisions again.
     - ``make signoff`` (equivalence and sign-off of every revision)
   * - M3-4
     - serious
     - No testbench selected the metal revision, and no equivalence proof, sign-off
       configuration or hand-off of it was defined.
     - Section Checks of the metal revision defines them, and the testbench expects the metal
       ``ID`` and a mapped ``0x028`` by default.
     - ``make bench-metal``, ``make equiv-metal`` and ``equiv-metal-bad``, ``avu_metal_eco`` and
       ``avu_metal_eco_1100mhz``, ``make handoff``
   * - M3-5
     - minor
     - The reason given for the old setting in the cycle of ``cfg_start`` was that the count is
       0 between jobs, but after a normal end it is 1,024 until START.
     - Reworded. Both 0 and 1,024 have bits 9:0 at 0, so the old setting masks nothing.
     - the testbench's row-count monitor in every run, jobs at alternating settings in
       ``+test=issue_traffic`` and ``+test=issue_reset``
   * - M3-6
     - minor
     - The start-up figure at 1 had no pass criterion.
     - At 1 the figure must lie within one tile of the base revision's, and with rows in
       every cycle it must equal 2,137 (3,160 with one MAC row).
     - ``+test=whole_block``
   * - M3-7
     - minor
     - The clears of ``issue_accepted`` and ``issue_read`` on a counter read's value and on a
       ``clk`` reset error never change an outcome, since both flops load 0 at the decode of any
       other access.
     - Removed from the RTL and the patch netlist, which saves spare gates.
     - ``make equiv-metal``, ``+test=issue_register``
   * - M3-8
     - minor
     - Statements for "both revisions" are ambiguous with three.
     - Reworded to name the revisions or "every revision".
     - none needed

After the reading, the third attempt at the metal stage (run metal_eco_2) changed one condition of
the register. ``issue_whole_block`` now loads when a write completes whose decode set
``issue_accepted``, instead of when a write to ``0x028`` completes without ``PSLVERR``. The two agree
under the APB protocol, since the address and direction hold from setup to completion and the
decode of ``0x028`` always sets the existing error flop. The change saves the second use of the
address decode in the access phase. It is covered by ``+test=issue_register`` (writes while idle
and while busy, reads back) and ``make equiv-metal``, which proves the routed netlist against the
RTL with this condition.

A second reading, by a reader who had no part in the change and was given only the requirements,
the specification and the interface, worked the write condition through cases on paper: writes
while idle and busy, the first cycles after each reset, back-to-back accesses, accesses that break
the protocol, busy changing within an access, and neighbouring addresses. It gave the findings
M3-9 to M3-12. Each was then checked against the patched RTL, and none is a fault of the function.

.. list-table::
   :header-rows: 1
   :widths: 7 8 32 31 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M3-9
     - serious (not a fault)
     - The documents allowed an access whose setup phase falls in the first cycles after
       ``presetn`` rises to complete on the edge of its own decode, with ``issue_accepted``
       still at its reset value. The write would then be lost or refused while idle.
     - No change of function. ``apb_pready`` comes from the ready flop that the decode loads,
       so an access completes one edge after its decode at the earliest. The specification
       and the interface now say so, and give the error flop's reset value.
     - ``+test=issue_reset``: writes of ``ISSUE`` and ``THRESH`` with their setup phase in each
       of the first six cycles after ``presetn`` rises, each read back
   * - M3-10
     - minor
     - An access that changes its address or direction between setup and completion can load
       ``ISSUE``, also while busy, and the documents did not say what such an access does.
     - No change of function, because the existing configuration registers behave alike. The
       interface now states that such an access has no defined result.
     - none, since the testbench's master follows the protocol
   * - M3-11
     - minor
     - The interface said that the slave acts only at completion, while busy is sampled at the
       decode. A write in the first cycles after a ``clk`` reset that cut a job may be refused
       or taken, and this was stated for ``START`` only.
     - The interface now says that the decode decides errors, and lists the configuration
       write in the busy lag among the requests that meet, with a free outcome on which the
       error and the read-back agree.
     - ``+test=issue_reset``: a write of ``ISSUE`` in each of the first four ``pclk`` cycles
       after such a reset (refused in the first two, taken in the last two), read back and
       taken by the next job
   * - M3-12
     - editorial
     - "Decoded on all 12 bits" and "occupies the word at its offset" left ``0x029`` to
       ``0x02B`` unclear.
     - The interface now says that an address with bits 1:0 not zero is unmapped.
     - ``+test=issue_register``: ``0x029`` to ``0x02C`` and every address one bit away from
       ``0x028``, each answering as itself with ``ISSUE`` unchanged

Three changed copies of the RTL showed that the new runs fail where they must: a decode of
``ISSUE`` that ignores address bit 8 fails at ``0x128``, flops of ``ISSUE`` released three cycles
after the others fail the writes after ``presetn``, and a write condition without the busy check of
the decode fails the writes while busy. The copies were made for this check alone and are not
part of the build.
