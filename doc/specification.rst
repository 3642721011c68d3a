==========================
Schongau-AVU specification
==========================

Schongau-AVU computes the attention-value product of one attention core. It takes a query
group of 16 probability rows over a key block of 1,024 keys, skips every 16-key tile in which a
row has no probability at or above the threshold, and multiplies the surviving probabilities
with the block's INT8 value rows. Rows are processed in pairs, so that one value-row read serves
two rows. Each result is scaled by its row's FP32 scale and leaves as BF16. The unit is built in
ASAP7 and runs at 1.0 GHz at the slow corner (Requirements, section Targets).

The ports and registers seen from outside are specified in the Interface document. This
document covers the function, the pipeline, the memories, the clocks and the floorplan.

Levels and names
================

The design has three levels. The partitions are hardened once and instantiated in the top as
their RTL, with no parameter override.

.. list-table::
   :header-rows: 1
   :widths: 12 14 26 36 12

   * - Level
     - Instances
     - Folder
     - Contents
     - Cells (estimate)
   * - ``avu``
     - top
     - ``rtl/top/``
     - APB registers, clock-domain crossing, ingress, operand distribution, drain, BF16
       scaling, through-bus
     - 11,000
   * - ``avu_sched``
     - ``u_sched``
     - ``rtl/sched/``
     - bitmap builder, pairing, tile walker, probability buffer, row-scale tables, drain
       sequencing
     - 18,000
   * - ``avu_slice``
     - ``u_slice0`` to ``u_slice3``
     - ``rtl/slice/``
     - value store, MAC array, local accumulators, read-modify-write engine, drain port
     - 24,000 each

Slice ``s`` owns head-dimension columns 16s to 16s+15. The cell estimates come from
Requirements, section Size, and add up to 125,000 placed cells, 53,000 of them unique. The
shared wrappers (``avu_sync2``, ``avu_reset_sync``, ``avu_clock_gate``, ``avu_sram_256x128``,
``avu_rf_128x64``) are in ``rtl/common/``, and the package ``avu_pkg`` holds the sizes below.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Constant
     - Value
     - Meaning
   * - ``MAC_ROWS``
     - 2
     - multiplier rows per slice, 1 or 2, set at build time with ``AVU_MAC_ROWS``
   * - ``KEYS``, ``TILES``, ``TILE_KEYS``
     - 1024, 64, 16
     - keys per block, tiles per block, keys per tile
   * - ``ROWS``, ``PAIRS``
     - 16, 8
     - rows per query group, row pairs per group
   * - ``COLUMNS``, ``SLICES``, ``SLICE_COLUMNS``
     - 64, 4, 16
     - head-dimension columns, slices, columns per slice
   * - ``LOCAL_ACC_BITS``
     - 26
     - width of a local window sum
   * - ``ACC_BITS``
     - 32
     - width of a register-file accumulator
   * - ``PI_CREDITS``
     - 6
     - probability beats the top may send to ``u_sched`` ahead of credit
   * - ``DC_CREDITS``
     - 4
     - drain commands ``u_sched`` may send to the top ahead of credit
   * - ``RETURN_SLOTS``
     - 8
     - entries of the drain return buffer (tag width 3)
   * - ``DRAIN_DELAY``
     - 40
     - cycles from a pair's last flush beat leaving ``u_sched`` until its rows may be drained
   * - ``SCAN_SLICE``, ``SCAN_SCHED``, ``SCAN_TOP``
     - 4, 8, 26
     - scan chains declared at each level

``MAC_ROWS`` is planned at 2. The first synthesis of the slice counts its cells, and
``MAC_ROWS`` is then fixed at the value that comes nearest the slice estimate of 24,000 cells
(Requirements, section Function, which accepts 1 or 2). Every rate in this document scales with
it.

Function
========

Jobs
----

A job starts with an APB write of 1 to ``CTRL.START``. The configuration (``THRESH``,
``CAUSAL``, ``QBASE``, ``LAST_GROUP``) is captured in the ``clk`` domain at that moment and
stays fixed for the job. The unit then accepts exactly 1,024 value rows, for keys 0 to 1023 in
order, and (``LAST_GROUP`` + 1) x 1,024 probability beats, and returns (``LAST_GROUP`` + 1) x 512
result beats. The job ends when its last result beat has been taken, and ``STATUS.BUSY`` then
clears.

The value rows and the probability beats arrive on independent links. Probability beats are
accepted from the start of the job, but in the base revision no tile is issued before all 1,024
value rows are loaded.

Probabilities and values
------------------------

Group ``g`` is the ``g``-th group of 1,024 probability beats of the job. Beat ``b`` of a group
(0 to 1023) belongs to row ``r = b / 64`` and tile ``t = b mod 64``. Byte ``i`` of the beat
(``prob_data[8i+7:8i]``, i = 0 to 15) is the UINT8 probability ``p(r, k)`` of key
``k = 16t + i``. The row's FP32 scale is taken from ``prob_scale`` of the row's tile-0 beat and
ignored on the others.

Value row ``k`` carries the INT8 value ``v(k, c)`` of column ``c`` in ``val_data[8c+7:8c]``
(c = 0 to 63).

Visibility and segment survival
-------------------------------

The query position of row ``r`` of group ``g`` is ``qpos = QBASE + 16g + r``, an integer
without wrap (at most 8,190, so 13 bits hold it). Key ``k`` is visible unless ``CAUSAL`` is 1
and ``k > qpos``. An invisible key is stored with probability 0.

A segment is the 16 probabilities of one row in one tile. Segment ``(r, t)`` survives when at
least one visible key ``k`` of tile ``t`` has ``p(r, k) >= THRESH``. With ``THRESH`` = 0 every
segment with a visible key survives, and a segment whose keys are all invisible never does.
Each row has a 64-bit tile mask with bit ``t`` set when segment ``(r, t)`` survives.

Result sum
----------

For row ``r`` and column ``c``, the accumulator is the exact sum

   acc(r, c) = sum over surviving segments (r, t) of sum over k in t of p(r, k) x v(k, c)

Only the row's own surviving segments count, so the sum does not depend on pairing. Its
magnitude is below 1,024 x 255 x 128 = 33,423,360 < 2^25, so it fits 26 signed bits and the
32-bit accumulators never overflow.

Pairing
-------

Pairing is greedy by row. The lowest unpaired row ``a`` is paired with the unpaired row ``b``
whose mask shares the most set bits with its own (the population count of the AND of the two
masks), and ties go to the lower row. This is repeated until eight pairs are formed. Pairs are
numbered in formation order, so pair 0 holds row 0, and row ``a`` is always the lower row of its
pair. A fully dense group pairs (0,1), (2,3) up to (14,15).

The union mask of a pair is the OR of its two rows' masks, and its tile count is the population
count of the union. A pair with an empty union issues nothing, and both its rows are drained as
zero.

Walk order
----------

The walker takes one pair at a time and walks its union mask in ascending tile order. For each
tile it issues 16 operand beats, keys ``16t`` to ``16t+15`` in ascending order. A beat carries
``p(a, k)`` and ``p(b, k)``, except that a row whose own segment did not survive in that tile
gets probability 0 for all 16 keys.

When the walker chooses its next pair, which it does before the current pair's last tile
ends, it takes the lowest-numbered remaining pair whose two rows have both had the drain
command of the previous group issued (see Drain). A commanded row is read back within the few
commands that the top queues, and the pair's fresh flush still waits until the row is drained,
so the rule sets only the order. It keeps the walk close to pair order, which flushes the lower
rows of a group early, so the group's own drain can run during its walk. If no
remaining pair qualifies, it takes the remaining pair whose later row (the higher row number,
since rows drain in row order) is lowest, and the lower pair number on a tie. That pair's rows
are drained soonest, so its fresh flush is the least likely to wait.

Accumulation windows
--------------------

The products of a pair are summed in the slices' local accumulators over windows of whole
tiles. A window is two tiles (32 beats), or one tile when only one tile of the pair remains.
The last beat of a window carries ``op_flush``, and the sums then move to the register file
through the read-modify-write engine.

The first window of a pair in a group carries ``op_fresh`` on its flush beat and is written
without reading, which clears the previous group's value. It may not be flushed while either
of its rows is still undrained. While a row is undrained, the walker extends the first window
tile by tile instead of stalling, up to the whole pair, and flushes it at the first tile end at
which both rows are drained. Only when the pair's walk ends with a row still undrained does the
walker hold the fresh flush beat until the row is drained. A window that spans a whole pair
covers at most 1,024 keys, so it fits the 26-bit local sums.

Flush beats are at least 16 cycles apart (32 with ``MAC_ROWS`` = 1), and the slice's shadow
chain must be empty by the next flush.

Drain
-----

A row is complete when its pair's last window has been flushed. ``u_sched`` keeps one
undrained flag per row. The flag is set when the row's pair flushes its last window in a group,
which includes a row whose own mask was empty but whose partner's was not. It is cleared when
the top reports that every register-file word of the row has been read back (``dc_done``).

Drain commands are issued for rows 0 to 15 of each group in row order. A row's command waits
until its pair's last flush beat left ``u_sched`` at least ``DRAIN_DELAY`` cycles earlier. The
rows of a pair with an empty union carry the zero flag and wait only for the row order. They
read nothing, and their results are computed from acc = 0. The last command of the job (row 15
of group ``LAST_GROUP``) is marked.

A group's commands start during its walk, as soon as every command of the previous group has
been issued. Until the walk ends they take the scale and the zero flag from the walk-side table
of the group's bank, which stays unchanged while the group is walked. When the walker has
issued the group's last tile, the rows not yet commanded are copied into a single drain-side
table, and only then are the probability bank and mask buffer released for group ``g+2``,
because that group's ingress rewrites the bank's scales. The copy also waits until every
command of the previous group has been issued, and until then the walker does not finish the
group (no table copy, no ``op_group_end``, no next group). This keeps a group with no surviving
tile from overwriting the table of a group that is still draining (review case R2-1).

Result arithmetic
-----------------

Each result is ``acc(r, c)`` times the row's FP32 scale, computed exactly and rounded once to
BF16 with round-to-nearest-even. The product of the 25-bit magnitude and the 24-bit significand
has at most 49 bits. A subnormal scale is taken as a zero of its sign, so no result is
subnormal (a nonzero result has magnitude at least 2^-126).

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Scale
     - acc
     - Result
   * - NaN (any sign or payload)
     - any
     - ``0x7FC0``
   * - +inf or -inf
     - 0
     - ``0x7FC0``
   * - +inf or -inf
     - nonzero
     - infinity with sign(acc) xor sign(scale) (``0x7F80`` or ``0xFF80``)
   * - +0, -0 or subnormal
     - any
     - zero with sign(acc) xor sign(scale), acc = 0 counting as positive
   * - normal
     - 0
     - zero with the sign of the scale (0 x -2.0 gives ``0x8000``)
   * - normal
     - nonzero
     - the product rounded to 8 significant bits, ties to even, with sign(acc) xor
       sign(scale). A rounded magnitude of 2^128 or more gives infinity of that sign.

Result order
------------

The results of a group leave in row-major order, 32 beats per row and 512 per group. Beat
``32r + j`` carries column ``2j`` in ``res_data[15:0]`` and column ``2j+1`` in
``res_data[31:16]``. Groups leave in job order.

Pipeline
========

One surviving pair-tile takes 16 cycles. In each cycle every slice reads one value row of 16
INT8 values and multiplies it with one probability of each row of the pair, so the four slices
perform 128 MACs per cycle. With ``MAC_ROWS`` = 1 each value word is held for two cycles and the
16 multipliers serve row ``a`` and then row ``b``.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 40

   * - Stage
     - Level
     - Cycles
     - Notes
   * - probability skid buffer
     - ``avu``
     - 1
     - west strip, sends to ``u_sched`` against ``PI_CREDITS``
   * - pin register and input FIFO
     - ``avu_sched``
     - 1 and queue
     - FIFO of ``PI_CREDITS`` beats
   * - bitmap test
     - ``avu_sched``
     - 2
     - 16 comparators and the causal window, then mask bit and bank write
   * - pairing selection
     - ``avu_sched``
     - 16
     - eight steps of two cycles from the overlap counts kept during ingress (see Rates)
   * - walker find-next and advance
     - ``avu_sched``
     - 1
     - 64-bit priority encoder and clear in one cycle
   * - probability bank read
     - ``avu_sched``
     - 2 or 3
     - 3 when rows ``a`` and ``b`` sit in one macro
   * - operand register
     - ``avu_sched``
     - 1
     - ``op_`` outputs
   * - distribution register
     - ``avu``
     - 1
     - channel cross, fans out to the four slices
   * - slice pin register
     - ``avu_slice``
     - 1
     -
   * - value read issue
     - ``avu_slice``
     - 1
     - macro ``op_key[9:8]``, address ``op_key[7:0]``
   * - read data and 4-to-1 select
     - ``avu_slice``
     - 1
     - registered, then fanned out to the multipliers
   * - product register
     - ``avu_slice``
     - 1
     - ``MAC_ROWS`` x 16 UINT8 by INT8 products
   * - local accumulate
     - ``avu_slice``
     - 1
     - 32 sums of 26 bits
   * - shadow chain and read-modify-write
     - ``avu_slice``
     - 16 and more
     - one 64-bit word (two columns of one row) per cycle, address ``8 x row + j``
   * - drain command FIFO and read engine
     - ``avu``
     - queue
     - ``DC_CREDITS`` commands, reads against ``RETURN_SLOTS`` free slots
   * - drain read round trip
     - ``avu``, ``avu_slice``
     - about 5
     - covered by the eight return slots
   * - BF16 lanes
     - ``avu``
     - 4
     - lane 0 column 2j, lane 1 column 2j+1
   * - result skid buffer
     - ``avu``
     - 1
     - south strip

A pair's mask reaches its first value read in at most 9 cycles (Requirements, section Known
risks). The count starts in the cycle the mask is loaded into the walker. The walker, the bank
read and the operand register take at most 6 cycles to the first operand beat at the
``u_sched`` output, and ``u_sched`` asserts this bound. The distribution register, the slice
pin register and the value read issue add 3.

The slice must finish the write-back of all 16 words of a window within ``DRAIN_DELAY``
cycles of the window's flush beat leaving ``u_sched``, counting the top's distribution
register. The slice asserts that a drain read never meets a pending write-back of the same
word.

The walker's advance path keeps at least 80 ps of setup slack at the slow corner, because the
first late change adds a stall term to it.

Rates
=====

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Case (results link always ready)
     - ``MAC_ROWS`` = 2
     - ``MAC_ROWS`` = 1
   * - fully dense group, back to back (512 pair-tiles)
     - 8,192 cycles
     - 16,384 cycles
   * - steady state, cycles per surviving pair-tile, groups of 64 or more pair-tiles
     - at most 16.5
     - at most 33
   * - stall at a group change, mirrored pattern of review finding DR-1
     - at most 64 cycles
     - at most 64 cycles

Pairs change without a bubble, and consecutive dense groups follow without a bubble. The
testbench measures each rate at the ports. The group period is the time between the last
result beats of consecutive groups, and the stall at a group change is the period less 16
cycles per surviving pair-tile (32 with ``MAC_ROWS`` = 1). Steady state counts from the third
group of a run.

The mirrored pattern gives rows ``k`` and ``15-k`` the same 32-tile mask in two consecutive
groups, so the pairs are (0,15) to (7,8) and each group walks 4,096 cycles. At the group
change rows 7 to 15 still wait for their drain commands, so no pair of the next group qualifies
and the walker takes pair 7 (7,8), whose later row drains first, and extends its first window.
Its rows are drained well inside the pair's 512-cycle walk, and so are the later rows of the
pairs that follow, so the walk goes on without a stall. The bound of 64 cycles is margin for
the implementation.

Shorter mirrored masks are harder, because each pair's walk is shorter than the drain of the
rows it waits for. With 8-tile masks (64 pair-tiles a group) the walk settles into the pair
order 7, 4, 0, 1, 2, 3, 5, 6. The drain of a group therefore runs through rows 0 to 5 during
its walk and waits at row 6 until pair 6 (6,9), the last one walked, has flushed. The next
group's first pair (7,8) then holds its fresh flush for about 17 cycles until row 8 is
drained, and the operand pipeline refills in 6 more. A group takes 1,047 cycles, or 16.36
cycles per pair-tile, and 16-tile masks run at 16.0. With ``MAC_ROWS`` = 1 both run at 32.0.

A steady stream is also limited by ingress. Group ``g+2`` can enter only when the walker has
issued the last tile of group ``g``, because it reuses that bank. With ``n`` pair-tiles per
group, a walk of ``W = 16n`` cycles, ingress of ``I = 1,024`` cycles at one beat per cycle, and
``L`` cycles from a group's last probability beat at the port to its first operand beat at the
``u_sched`` output, the steady group period is

   P = max(W, I, (W + I + L) / 2)

At 64 pair-tiles the bound of 16.5 cycles per pair-tile (``P`` at most 1,056) therefore needs
``L`` of at most 64 cycles. Pairing that started only after the last beat, one overlap a cycle,
would miss this. The bitmap builder therefore counts each arriving row's overlap with every
earlier row of the group (120 counts of 7 bits, and each row's own tile count), and only the
eight selection steps of two cycles remain after the last beat. ``L`` is 37 cycles.

The drain needs 512 cycles per group at one result beat per cycle, so it is never the limit for
groups of 32 or more pair-tiles.

Memories
========

The 28 macros are ASAP7 platform macros, each behind a wrapper. Both have a typical Liberty
view only, so their timing carries a larger derate (see Timing constraints) and every figure
that rests on them is an estimate. The register-file model shipped with the platform has the
wrong ports, so the project keeps its own model in ``models/``.

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 30 26

   * - Memory
     - Macro
     - Count
     - Word
     - Address
   * - probability bank ``g mod 2`` (``u_sched``)
     - ``fakeram_256x128``
     - 2 x 4
     - the 16 probabilities of segment (r, t), invisible keys 0
     - macro ``r[1:0]``, address ``{r[3:2], t}``
   * - value store (each slice)
     - ``fakeram_256x128``
     - 4 x 4
     - the 16 INT8 values of key ``k`` for columns 16s+i in bits 8i+7:8i
     - macro ``k[9:8]``, address ``k[7:0]``
   * - accumulators (each slice)
     - ``fakeregfile_128x64`` (1R1W)
     - 4 x 1
     - column 16s+2j in [31:0], 16s+2j+1 in [63:32], two's complement
     - ``8r + j``, j = 0 to 7

The flop stores are the two mask buffers (16 rows x 64 bits each, clock gated), one row-scale
table per bank and the drain-side table in ``u_sched`` (16 scales each, the drain-side table
with a zero flag per row), the 16 undrained flags, the return buffer in the top (8 x 64 bits,
up to four writes a cycle) and the slices' shadow chains (16 stages of two 26-bit sums).

In the base revision the value store is written and read in one cycle only on different
macros, because tiles issue only after the whole block is loaded. The slice asserts it.

Clocks, resets and modes
========================

Clocks and modes
----------------

``clk`` runs at 1.0 GHz and ``pclk`` at 100 MHz, asynchronous to ``clk``. In mode ``func``
both run at speed. In mode ``shift`` ``scan_en`` is 1 and both clocks run at 100 MHz. Every
partition has its own clock tree, built with the partition. The top builds its tree to the
partitions' clock pins and its own flops, balanced against the insertion delay in the
partitions' timing views.

Reset distribution
------------------

``rst_n`` and ``presetn`` are active low and asserted asynchronously. Each passes a two-flop
``avu_reset_sync`` in its own domain (asynchronous assertion, synchronous release). These four
flops are the only ones with an asynchronous reset. Every other flop has a synchronous reset or
none, so every one of them can become a scan flop.

In ``clk``, the synchronizer output ``clk_rst_sync_n`` is registered once in the west strip for
``u_sched`` and once more at the channel cross for the slices. Each partition registers its
``rst_n`` once more at the pin and uses it as a synchronous reset. In ``pclk``, the synchronizer
output ``preset_sync_n`` passes two more plain flops to give ``preset_q_n``, the synchronous
reset of every ``pclk`` flop. All ``pclk`` flops therefore reset on the same edge, at least two
``pclk`` cycles (20 ns) after the reset began. A ``START`` that completed before the reset meets
a stable configuration for that long, which is ample for the ``clk`` side to capture it, and a
``START`` whose access meets the reset does not complete. A job thus starts with the whole
written configuration or not at all (review case R2-3).

To hold the rule that no port accepts a transfer while the logic behind it is in reset,
``prob_ready``, ``val_ready`` and ``res_valid`` are ANDed with ``clk_rst_sync_n``, and
``apb_pready`` with both ``preset_sync_n`` and ``preset_q_n``. These act from the first instant
of a reset because the synchronizer outputs assert asynchronously.

The slices see the ``clk`` reset three edges after the top and ``u_sched`` two edges after,
so ``rst_n`` must stay low for at least four ``clk`` cycles with the clock running. A shorter
pulse could let a partition that is not yet in reset hand the top a credit (``pi_credit``,
``dc_credit``) that the top's reset has already cleared. The clk-side synchronizer of the
handshake request has no reset, like the status synchronizers, so a request that is still high
across a ``clk`` reset is never seen as a new rising edge.

Reset of one domain
-------------------

A reset of ``clk`` alone ends the job. The clk logic returns to idle, the counters clear, and
results not yet taken are lost. The APB registers keep their values. While the ``clk`` domain
is in reset, ``STATUS.CLK_RESET`` reads 1 and ``START`` and counter reads are refused. After
its reset the ``clk`` side copies the handshake request into its acknowledge without acting,
until it has once seen the request low, so a ``START`` cut by the reset never starts a job.

A reset of ``pclk`` alone returns the APB registers to their reset values and drops any open
request. A running job goes on with the configuration it captured and finishes normally. The
status synchronizers have no reset, so ``STATUS.BUSY`` still shows the job and configuration
writes stay refused until it ends.

A reset of both domains returns the unit to its state after power-up. The through-bus has no
reset and is unaffected by either. The outcome at each port is given in the Interface
document, section Resets.

Clock gating
------------

The mask buffers in ``u_sched``, and the shadow registers and MAC pipeline in the slices, are
clocked through ``avu_clock_gate`` (ICG cell ``ICGx1_ASAP7_75t_R``) with ``scan_en`` as test
enable.

Scan
----

Flops are swapped for scan flops after the floorplan and stitched by location after the first
global placement. The rules are:

* A chain holds at most 1,200 flops.
* A chain never mixes ``clk`` and ``pclk`` flops.
* A chain never ends on a synchronizer's first stage. The reset synchronizers are not scanned.
* Each slice has ``SCAN_SLICE`` = 4 chains and ``u_sched`` has ``SCAN_SCHED`` = 8, since its 7,877
  flops fill six chains to 1,313 flops each.
* At the top (``SCAN_TOP`` = 26), ``scan_in[4s+k]`` and ``scan_out[4s+k]`` carry chain ``k`` of
  ``u_slice<s>``, bits 16 to 23 carry the chains of ``u_sched``, bit 24 is the top's own ``clk``
  chain and bit 25 its ``pclk`` chain.

The top has more ``clk`` flops than one chain may hold (the through-bus alone has 1,072). Its
``clk`` flops are stitched by location in front of the partition chains on bits 0 to 23, as far
as each joined chain stays within 1,200 flops, and chain 24 takes the rest. ``scan_en`` and the
clock gates' test enables are driven through a buffer tree. In the RTL the partitions tie ``scan_out``
to 0 and leave ``scan_in`` unread, and the top wires the partition chains to its own ports and
ties bits 24 and 25 of its ``scan_out`` to 0.

Timing constraints
==================

Corners and derates
-------------------

Setup is closed at SS (0.63 V, 100 C) and hold at FF and at SS, in both modes (Requirements,
section Targets). Cells and nets carry 5% OCV (early 0.95, late 1.05). The two macros have typical
timing views only, so their arcs are derated by 10% instead (early 0.90, late 1.10). Uncertainty is
30 ps for setup and 8 ps for hold on both clocks. Ports are driven by ``BUFx2_ASAP7_75t_R``
and loaded with 10 fF. Port budgets are taken from the mean clock arrival at the port
registers, so that clock-tree skew does not eat into them.

Link budgets
------------

Each budget applies to every port of its link, inputs and outputs alike.

.. list-table::
   :header-rows: 1
   :widths: 26 20 18 36

   * - Link
     - External delay
     - Left inside
     - Notes
   * - probabilities
     - 400 ps
     - 600 ps
     - the softmax block is adjacent
   * - values
     - 550 ps
     - 450 ps
     -
   * - results
     - 500 ps
     - 500 ps
     -
   * - through-bus
     - 450 ps
     - 550 ps
     - in at the west, out at the east
   * - APB
     - 4 ns
     - 6 ns
     - on ``pclk``

Every link port except those of APB meets a flop in the strip next to it, so the inside share is
one short wire and a flop setup or clock-to-output. The through-bus middle hop runs about 425 um on M6 between the
west and east strips, in one period, with repeaters in the two vertical channels only. No
unbuffered stretch is longer than a slice width (150 um).

Partition port budgets
----------------------

A partition port gets 55% of the period outside the partition and 45% inside. At 1,000 ps
this is an input delay of 550 ps on every partition input and an output delay of 550 ps on
every partition output. Inside, each input reaches its pin register and each output leaves its
flop within 450 ps, of which 30 ps is uncertainty, leaving 420 ps. Outside, a top path from a
flop to a partition pin (or the reverse) spends its 550 ps on clock-to-output and at most about
250 um of buffered wire. Paths longer than that (the synchronized reset and the configuration,
which run about 350 um from the west strip to the east slices) are registered again at the
channel cross. The minimum input and output delay is 0 ps, and hold across the boundary is
closed in the flat timing run.

Exceptions
----------

There is no multicycle path. In ``func`` ``scan_en`` is held at 0 by case analysis, because
functional operation keeps it low and ``shift`` times the scan paths at 10 ns. At the top three
setup-only false paths stand in ``func``, each with its reason in the constraints, and hold stays
timed on all of them:

* from ``scan_in[0]`` to ``scan_in[24]``, and to ``scan_out[0]`` to ``scan_out[24]``, because
  the scan ports carry data only in ``shift``;
* from the output of the ``clk`` reset synchronizer to ``prob_ready``, ``val_ready`` and
  ``res_valid``. The gating only ever pulls these outputs low. Its release edge never reaches a
  port, because the ready and valid flops behind the gate are still in reset when the
  synchronizer releases, which the RTL assertion ``release_quiet`` in ``avu`` checks in every
  testbench run.

Between ``clk`` and ``pclk`` every path
is bounded with a maximum delay of one ``clk`` period (1,000 ps, clock latency ignored) and
exempt from hold. The reason is that every crossing passes a two-flop synchronizer or is data
held stable by the four-phase handshake for at least two cycles of the receiving clock. The
``rst_n`` and ``presetn`` inputs are asynchronous and reach only their reset synchronizers, so
their paths are bounded at 1,000 ps in the same way instead of being timed to a clock. Release
is synchronous, and the testbench asserts in its reset runs that no ready output is high while
its domain is in reset. In ``shift`` every level times ``scan_en`` as an input at the shift
period, so the scan-enable trees are checked there. At the top the tree also reaches the
``pclk`` flops. ``scan_en`` is an input on ``clk``, and its paths into the ``pclk`` domain are
bounded by one shift period (10,000 ps, clock latency ignored) in place of the crossing bound,
because the tester holds it through the whole shift.

Floorplan
=========

Placement
---------

The data flows from west to east and from north to south. ``u_sched`` takes the west column,
next to the probability port. The four slices form a 2 by 2 block to its east, with
``u_slice0`` north-west, ``u_slice1`` north-east, ``u_slice2`` south-west and ``u_slice3``
south-east. The south slices are mirrored about the x axis, so all four face their ports onto
the horizontal channel between the two rows.

The operand register and the drain and BF16 logic sit at the centre of the channel cross. The
results path runs down the channel between ``u_slice2`` and ``u_slice3`` to the south edge.
The value lanes run from the north strip over the north slices on M7 to the channel. Top logic
lives only in the channels and in the edge strips:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Strip
     - Contents
   * - west
     - APB slave, reset synchronizers, probability ingress, through-bus stage 1
   * - north
     - value ingress register
   * - east
     - through-bus stage 2
   * - south
     - result skid buffer
   * - channel cross
     - operand distribution register, drain engine, return buffer, BF16 lanes, second reset
       and configuration register

The through-bus flops are placed by script in bit order matching their pins. Top ports are on
the west (``prob_``, ``apb_``, ``kvf_i_``, clocks, resets, scan), north (``val_``), south
(``res_``) and east (``kvf_o_``) edges.

Inside a slice the four value macros sit along the north edge, away from the ports, in two
pairs that face their M4 pins into a shared channel where the read select sits. The MAC array
fills the middle, and the register file sits near the port edge, with its pins facing the
shadow chain and the drain port. Every slice signal port is on the south edge.

Inside ``u_sched`` the eight macros form two rows of four, bank 0 along the north edge and
bank 1 along the south edge, each pair facing its pins into a shared channel that opens onto the
logic between the rows. Ingress writes one bank and the issue stage reads one bank, so no bus
crosses a macro row. The plan put both rows at the north, and that floorplan overflowed global
routing where the buses crossed between the rows (run avu_sched_5_route_2). The mask buffers,
pairing and walker lie between the two banks. ``clk``,
``rst_n``, scan, ``cfg_`` and ``pi_`` are on the west edge, and ``op_``, ``dc_`` and
``vw_rows`` on the east edge at the height of the channel between the slice rows.

Sizes
-----

The sizes below are the plan's first estimates, which the fixed outlines in the next section
replace. They use the macro outlines from the platform's LEF views (``fakeram_256x128`` 16.72 x 84.0 um,
``fakeregfile_128x64`` 8.36 x 33.6 um) and a mean placed-cell area of 0.14 um2, taps included.
For scale, an ASAP7 inverter is 0.044 um2, a NAND2 0.058 um2, a flop (``DFFHQNx1``) 0.292 um2
and its scan twin 0.365 um2. Utilization is placed cells (fill and decap aside), taps and
macros over the partition core.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``avu_slice``
     - ``avu_sched``
   * - macros
     - 4 x 1,404.5 + 280.9 = 5,898.8 um2
     - 8 x 1,404.5 = 11,235.8 um2
   * - cells
     - 24,000 x 0.14 = 3,360 um2
     - 18,000 x 0.14 = 2,520 um2
   * - core needed at target
     - 9,259 / 0.46 = 20,128 um2
     - 13,756 / 0.48 = 28,658 um2
   * - fixed side
     - height 135 um
     - height 282 um
   * - other side
     - 20,128 / 135 = 149.1, so 150 um
     - 28,658 / 282 = 101.6, so about 101 um
   * - utilization at that outline
     - 45.7%
     - 48.3%

The slice height holds a value macro (84.0 um) above the register file (33.6 um) with their
keep-outs and a band of port registers along the south edge. The ``u_sched`` height is the die
height less the north and south strips. Its width holds four macros (66.9 um) and two shared
pin channels, and the two macro rows take 168 um, leaving 114 um below for the logic.

The die follows from the partitions and five strips or channels of 12 um in each direction:

* width 12 + 101 + 12 + 150 + 12 + 150 + 12 = 449 um (west strip, ``u_sched``, channel,
  slice, channel, slice, east strip)
* height 12 + 135 + 12 + 135 + 12 = 306 um (north strip, slice row, channel, slice row, south
  strip)

A 450 um die would leave one channel at 13 um (review finding DR-12). The die is about 449 x
306 um (0.137 mm2) before the outlines are snapped to the site grid (0.054 um) and the row
grid (0.27 um). Channels are rounded down in the snap, so that none exceeds 12 um. The
channels and strips hold 27,900 um2, of which the top's cells (11,000 x 0.14 = 1,540 um2) fill
about 6%, so their width is set by routing, not by area.

Scan flops (0.07 um2 more each), the clock tree and repair add area after synthesis. The
outlines are sized from the scan-swapped netlist plus the growth seen in the first full pass,
and the routed utilization must land within one point of 46% and 48% (review finding DR-9).
The outlines are fixed at RTL freeze.

Fixed outlines
--------------

RTL is frozen with the outlines below, which are rectangles measured on the routed layouts of
the first full pass (cell counts from run release_3). The partition outlines come from the scan-swapped netlists and the growth
seen from them to the routed database, the die from the partitions and the channels. Every
core leaves half a row (0.27 um) at the south and north edges. A later RTL change needs a reason
from a report, a review finding or a failing test, and continuous integration measures coverage
from this point on.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - Level
     - Die (um)
     - Core (um)
     - Routed utilization
     - Placed cells, routed
   * - ``avu_slice``
     - 141.696 x 135.000
     - 141.696 x 134.460
     - 45.56% (target 46%)
     - 18,102
   * - ``avu_sched``
     - 120.528 x 282.960
     - 120.528 x 282.420
     - 48.14% (target 48%)
     - 29,997
   * - ``avu``
     - 450.576 x 305.640
     - 450.576 x 305.100
     - not a target
     - 28,776 of its own

The partitions sit at (11.664, 10.800) for ``u_sched``, (143.856, 158.760) and (297.216,
158.760) for ``u_slice0`` and ``u_slice1``, and (143.856, 11.880) and (297.216, 11.880),
mirrored about the x axis, for ``u_slice2`` and ``u_slice3``. Channels are 11.664 um wide
between columns and 11.880 um high between rows. Placed cells exclude fill, decap and tap cells.

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Layers
   * - partitions
     - signals M1 to M5, supply pins on M5
   * - top signals
     - M1 to M7. The through-bus takes M6 over the partitions, the value lanes M7 over the
       north slices, the operand bus M2 to M5 in the channel.
   * - top power
     - M6 and M7 straps to the partitions' M5 pins, M8 and M9 mesh, M8 and M9 carry power only

The operand bus and the through-bus never compete for M6 and M7 tracks over the slices.

Power grid
----------

Power is fed from M9 at points that model the chip's bumps. Each rail has its own bumps on a
50 um grid, which gives 54 per rail over the die. The M9 straps are 2 um wide on a 12.5 um pitch,
VSS at 5 + 12.5k um and VDD 6.25 um east of each, and M8 repeats them north to south. VDD bumps
sit on every fourth VDD strap from x = 11.25 um and y = 25 um; VSS bumps sit 18.75 um east and
25 um north of them, on a VSS strap. Each bump is modelled as a 16 um pad, that is, as feed
points every 4 um along the M9 strap beneath it.

The macros alone draw 102 mW at full rate (24 x 4 mW and 4 x 1.5 mW, Requirements, section
Size), about 0.74 W/mm2 over the die. The eight probability-buffer macros draw 32 mW on
11,236 um2, about 2.8 W/mm2. With both rails on one alternating grid each rail had only about 27
feed points, which is why every rail now has its own grid (review finding DR-8).

The static IR limit of 3% per rail is shared out because the drops of the levels add. Each
partition may drop 0.5% on its own grid, from its M5 pins to its cells, and the top 2.5%, from
the bumps to the partitions' pins and its own cells. Both limits hold on each rail.

Late changes
============

Two changes are applied after netlist freeze, as scripts on the routed databases
(Requirements, section ECOs after netlist freeze). Clock trees and existing placement are
frozen, at most 1% of a partition's cells may move (about 240 in a slice, 180 in ``u_sched``
and 110 in the top), and new flops join existing clock leaves and scan chains. The base and
the changed revision are both signed off and handed over.

1. A tile is issued as soon as its own 16 value rows are loaded, rather than after the whole
   block. This adds a stall term to the walker's advance and changes the start condition in
   ``u_sched``. In the top, the value-ready logic compares the macro of a pending value write
   with that of the operand in the distribution register, because a write and a read may then
   meet on one macro.
2. A 16-bit count of skipped pair-tiles per group becomes readable over APB. It is counted in
   the top from the tile and group-end markers of the operand bus (``op_group_end`` comes for
   every group, review finding DR-6), and touches only the top. APB offset ``0x024`` is kept
   free for it.

Each level therefore keeps free placement space and spare cells next to these sites from its
first floorplan. The sites are the walker and start logic in ``u_sched``, and the value-ready
logic and the APB and counter logic in the top. The spare cells include flops, so that new flops can take a
clock leaf and a chain position near the site. As first estimates, the first change needs about
60 cells in ``u_sched`` (a compare of ``vw_rows`` with the tile's last key and a stall gate) and
10 in the top, and the second about 130 cells in the top, 32 of them flops (the counter and its
copy per group). Each site keeps free space and spare cells for twice its estimate.

Checks and budgets
==================

These are the project's own checks, beside those of the sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Item
     - Budget
     - Where it is checked
   * - slow-corner setup
     - every stage below 950 ps with scan flops, clock gates, 5% OCV and 30 ps uncertainty
     - sign-off timing, placed timing in CI
   * - hold
     - closed at FF with 8 ps uncertainty, and at SS
     - sign-off timing
   * - flat timing
     - every level's netlist and parasitics timed together at SS and FF in both modes
     - ``make flat-timing``
   * - skew
     - at most 40 ps between registers that share a path, partition insertion delay matched
       to the top within 30 ps
     - sign-off timing, ``make check-clock`` on the flat design
   * - cells
     - counted at the first synthesis, ``MAC_ROWS`` then set
     - synthesis report
   * - SLVT share
     - at most 25% of cells at every level
     - synthesis report, ``make check-routed`` on the routed netlists
   * - utilization
     - slice 46%, ``u_sched`` 48%, routed figure within one point
     - ``make check-routed``
   * - channels
     - at most 12 um
     - ``make check-floorplan``, ``make check-routed``
   * - scan
     - chain counts and lengths, domains, chain ends, as in Scan
     - ``make check-floorplan``, ``make scan-shift``
   * - reset state
     - no control output unknown after reset
     - ``make xcheck``, a four-state simulation
   * - through-bus
     - exactly two cycles, unaffected by resets
     - every testbench run
   * - mask to first value read
     - at most 9 cycles (6 to the ``u_sched`` output)
     - assertion in ``avu_sched``
   * - dense rate
     - 8,192 cycles per group (16,384 with ``MAC_ROWS`` = 1), printed as
       ``FIGURE dense_group_cycles`` with ``FIGURE mac_rows``
     - testbench ``+test=workload``
   * - steady rate and group-change stall
     - as in Rates
     - testbench ``+test=backtoback``, ``+test=case2``, ``+test=mirror``
   * - IR drop
     - 0.5% in each partition and 2.5% in the top, on each rail, sum at most 3%
     - sign-off IR check, ``make check-ir``
   * - supply feed points
     - every bump point on an M9 strap of its own net
     - ``make check-bumps``

A check that cannot run counts as failed, and each of the project's scripts has a bad case that it must
fail. ``make signoff`` runs them all after the sign-off command at every level. Every figure that
rests on the macros' typical-only views or on a partition abstract is an estimate until the flat
timing run confirms it.
