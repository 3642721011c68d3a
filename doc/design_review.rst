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
