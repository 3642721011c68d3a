==========================
Schongau-AVU specification
==========================

Schongau-AVU computes the attention-value product of one attention core. It takes a query
group of 16 probability rows over a key block of 1,024 keys, skips every 16-key tile in which a
row has no probability at or above the threshold, and multiplies the surviving probabilities
with the block's INT8 value rows. Rows are processed in pairs, so that one value-row read serves
two rows. Each result is scaled by its row's FP32 scale and leaves as BF16. The unit is built in
ASAP7 and runs at 1.0 GHz at the slow corner (Requirements, section Targets). Release 1.1 adds a
1.1 GHz speed grade of the same layout (section Speed grades).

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
     - Cells (synthesized / placed)
   * - ``avu``
     - top
     - ``rtl/top/``
     - APB registers, clock-domain crossing, ingress, operand distribution, drain, BF16
       scaling, through-bus
     - 14,578 / 26,274
   * - ``avu_sched``
     - ``u_sched``
     - ``rtl/sched/``
     - bitmap builder, pairing, tile walker, probability buffer, row-scale tables, drain
       sequencing
     - 24,946 / 29,307
   * - ``avu_slice``
     - ``u_slice0`` to ``u_slice3``
     - ``rtl/slice/``
     - value store, MAC array, local accumulators, read-modify-write engine, drain port
     - 15,602 / 18,482 each

Slice ``s`` owns head-dimension columns 16s to 16s+15. The planned sizes are the counts
measured in run release_6, synthesized and placed for 909 ps (fill, decap and tap cells aside). The
requirements' estimates (Requirements, section Size) were 24,000 cells a slice, 18,000 for the
scheduler and 11,000 for the top, 125,000 placed in all. With ``MAC_ROWS`` at 2, the top of its
accepted range, the slice stays below its estimate and the scheduler above it, so the function
is kept and the sizes follow the measurement: 55,126 unique cells synthesized and 129,509
placed. The top's placed count includes its clock tree, scan and repair buffers. The
shared wrappers (``avu_sync2``, ``avu_reset_sync``, ``avu_clock_gate``, ``avu_tie``, ``avu_sram_256x128``,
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

``MAC_ROWS`` is 2. The first synthesis of the slice counted its cells, and ``MAC_ROWS`` was
then fixed at the value that comes nearest the slice estimate of 24,000 cells (Requirements,
section Function, which accepts 1 or 2). Every rate in this document scales with it.

Function
========

Jobs
----

A job starts with an APB write of 1 to ``CTRL.START``. The configuration (``THRESH``,
``CAUSAL``, ``QBASE``, ``LAST_GROUP``) is captured in the ``clk`` domain at that moment and
stays fixed for the job. The unit then accepts exactly 1,024 value rows, for keys 0 to 1023 in
order, and (``LAST_GROUP`` + 1) x 1,024 probability beats, and returns (``LAST_GROUP`` + 1) x 512
result beats. The job ends when its last result beat has been taken, and ``STATUS.BUSY`` then
clears. In the ECO revision the job also waits until its 1,024th value row has been written to the
slices (see Late changes).

The value rows and the probability beats arrive on independent links. Probability beats are
accepted from the start of the job, but in the base revision no tile is issued before all 1,024
value rows are loaded. In the ECO revision a tile is issued as soon as its own 16 value rows are
loaded (see Late changes).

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
   * - value write issue
     - ``avu_slice``
     - 1
     - after the slice pin register, like the read issue, macro ``vw_key[9:8]``, address
       ``vw_key[7:0]``. A write and an operand beat that leave the top in one cycle reach the
       macros in one cycle.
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
pin register and the value read issue add 3. In the ECO revision the count starts at the later
of the mask load and the cycle after the walker's search first finds the pair's first tile
with its value rows written (see Late changes, Mask to first value read).

The slice must finish the write-back of all 16 words of a window within ``DRAIN_DELAY``
cycles of the window's flush beat leaving ``u_sched``, counting the top's distribution
register. The slice asserts that a drain read never meets a pending write-back of the same
word.

The walker's advance path keeps at least 80 ps of setup slack at the slow corner, because the
first late change adds a stall term to it as one more input of the advance enable.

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
cycles per surviving pair-tile (32 with ``MAC_ROWS`` = 1). The figures are periods of groups
that another group follows; the last group of a job can end sooner. Steady state is the sum of
the group periods from the third group on over the sum of their pair-tiles.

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

The rates above hold for every revision. They assume that every value row is loaded before the
walk needs it. This is true in every group when the value rows arrive at one per cycle
from the start of the job, because the first group's first operand beat can leave ``u_sched`` no
earlier than 1,024 + ``L`` = 1,061 cycles after the start. In the ECO revision a walk that
catches up with the value load waits tile by tile. From then on, with ``MAC_ROWS`` = 2, the 16
beats of a tile and the 16 rows of the next tile take turns on the macro being loaded, so the
walk takes 32 cycles per tile and the value link runs at half rate until the block is loaded,
even when rows are offered in every cycle. With ``MAC_ROWS`` = 1 the walk takes 32 cycles per
tile in any case, and the rows are written between its beats at the same half rate (see Late
changes).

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

The value store is written and read in one cycle only on different macros, and the slice
asserts it. In the base revision this holds because tiles issue only after the whole block is
loaded. In the ECO revision the top holds back a value write that would meet a read of its macro
(see Late changes, Early tile issue).

Clocks, resets and modes
========================

Clocks and modes
----------------

``clk`` runs at 1.0 GHz, or 1.1 GHz in the faster speed grade, and ``pclk`` at 100 MHz,
asynchronous to ``clk``. In mode ``func``
both run at speed. In mode ``shift`` ``scan_en`` is 1 and both clocks run at 100 MHz. Every
partition has its own clock tree, built with the partition. The top builds its tree to the
partitions' clock pins and its own flops, balanced against the insertion delay in the
partitions' timing views.

Speed grades
------------

The design is laid out once and signed off at two speed grades of ``clk`` in mode ``func``: 1.0 GHz
(1,000 ps) and 1.1 GHz (909 ps). Everything else is the same at both grades: uncertainty (30 ps
setup, 8 ps hold), derates, the link and partition port budgets as absolute delays, the shift
period, the outlines, the utilization, the SLVT share, the skew and insertion bounds, the IR-drop
share of each level and the throughput in cycles. Only the memories' power at full rate, which
the IR-drop targets count, follows the clock (4.4 mW for a 256x128 memory and 1.65 mW for a
128x64 register file at 1.1 GHz). One constraints file for each mode serves both grades and reads
the period from the variable ``CLK_PERIOD`` (in ps). Every level is laid out against the 1.1 GHz
period, and each level and revision has one sign-off configuration for each grade (``NAME`` and
``NAME_1100mhz``) that judges the same layout.

No RTL changed for the 1.1 GHz grade. Run release_5's layouts timed at 909 ps (run
grade_1100mhz_1) missed in the slice's accumulators and the ECO top's value inputs; synthesis
against 909 ps builds the accumulate with a wider carry network, and the top's routing stage
repairs once more on the extracted design (runs grade_1100mhz_1 and top_inputs_1100mhz_1).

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
results not yet taken are lost. In the ECO revision this includes the skipped-tile count and a
value row held in the top. The APB registers keep their values. While the ``clk`` domain
is in reset, ``STATUS.CLK_RESET`` reads 1 and ``START`` and counter reads are refused. After
its reset the ``clk`` side copies the handshake request into its acknowledge without acting,
until it has once seen the request low, so a ``START`` cut by the reset never starts a job.
The holding register of counter reads has no reset. A counter read whose request is out when
the ``pclk`` side sees the reset drops the request and ends with ``PSLVERR`` and read data 0 once
the acknowledge is low, and one that has already taken the capture may complete without error
on it, since the reset leaves the register as it is. Either way the read leaves no busy state
behind. An acknowledge that the ``clk`` side copies from a dropped request after its reset falls
within four ``clk`` cycles, before the next access is decoded.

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
  flops fill six chains to 1,313 flops each. With eight its chains hold 984 or 985 flops
  (5 x 985 + 3 x 984).
* At the top (``SCAN_TOP`` = 26), ``scan_in[4s+k]`` and ``scan_out[4s+k]`` carry chain ``k`` of
  ``u_slice<s>``, ``scan_in[16+k]`` and ``scan_out[16+k]`` carry chain ``k`` of ``u_sched``, bit 24
  is the top's own ``clk`` chain and bit 25 its ``pclk`` chain.

The top has more ``clk`` flops than one chain may hold (the through-bus alone has 1,072). On bits
0 to 23 a joined chain starts at the top's ``scan_in`` port, which drives the partition's scan
input as in the RTL, passes through the partition's chain and continues from the partition's
scan output through top ``clk`` flops, stitched by location, to ``scan_out``. The top adds flops
to a joined chain only while it holds at most 1,196 flops, which leaves room for four flops that
a late change adds to the partition's chain, and chain 24 takes the rest. In the ECO revision
``tile_present`` joins ``u_sched`` chain 0 (bit 16), and the new top flops join chains 24 and 25
(see Late changes, Sites, cells and flops).

``scan_en`` and the clock gates' test enables are driven through a buffer tree. In the RTL the
partitions tie ``scan_out`` to 0 and leave ``scan_in`` unread, and the top wires the partition
chains to its own ports and ties bits 24 and 25 of its ``scan_out`` to 0.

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
     - 600 ps (509 ps at 1.1 GHz)
     - the softmax block is adjacent
   * - values
     - 550 ps
     - 450 ps (359 ps)
     -
   * - results
     - 500 ps
     - 500 ps (409 ps)
     -
   * - through-bus
     - 450 ps
     - 550 ps (459 ps)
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

A partition port gets 550 ps outside the partition at both speed grades (55% of the 1.0 GHz
period): an input delay of 550 ps on every partition input and an output delay of 550 ps on
every partition output. Inside, each input reaches its pin register and each output leaves its
flop within 450 ps at 1.0 GHz and 359 ps at 1.1 GHz, of which 30 ps is uncertainty, leaving 420 ps
and 329 ps. Outside, a top path from a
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
is bounded with a maximum delay of one ``clk`` period (1,000 ps, or 909 ps at 1.1 GHz, clock
latency ignored) and
exempt from hold. The reason is that every crossing passes a two-flop synchronizer or is data
held stable by the four-phase handshake for at least two cycles of the receiving clock. The
``rst_n`` and ``presetn`` inputs are asynchronous and reach only their reset synchronizers, so
their paths are bounded at one ``clk`` period in the same way instead of being timed to a clock. Release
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
     - 45.77% (target 46%)
     - 18,482
   * - ``avu_sched``
     - 120.528 x 282.960
     - 120.528 x 282.420
     - 48.08% (target 48%)
     - 29,307
   * - ``avu``
     - 450.576 x 305.640
     - 450.576 x 305.100
     - not a target
     - 26,274 of its own

The spare grid of section Spare cells adds 16 cells a cluster to these counts: 352 in a slice,
608 in ``u_sched`` and 864 in the top, none of them counted in the table.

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

Spare cells
-----------

Every level carries spare cells for a late fix that changes metal layers only. A metal-only fix
can neither move a cell nor buffer a long wire, so a spare must lie close to the logic that it
patches. The limit is 40 um of Manhattan distance from any placed logic cell to the centre of a
spare cluster, so the detour of a patched path through a spare and back stays under about 80 um of
wire.

A cluster holds the cells below, side by side in one row. Flops are the scan flop of the levels'
own flop type. The gates are the kinds that late fixes need, and the library has no 2:1 mux, so a
select costs an AO22 and an INV. Every gate input and every flop's data input is tied to the
cluster's own tie-low cell, and the outputs stay open. Each cluster also holds a tie-high cell for
a constant 1. A cluster takes 2.03 um2.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Count
     - Use
   * - ``SDFHx1``
     - 2
     - register, on a scan chain and an ungated clock leaf
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - 2 each
     - logic, inversion
   * - ``AO22x1``
     - 2
     - select (with an INV), AND or OR with its second pair tied
   * - ``BUFx2``, ``AOI22x1``, ``OAI21x1``, ``XOR2x1``
     - 1 each
     - buffering, compound gates, compare
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - constants

Clusters stand on a square grid. In a partition the pitch follows from the 40 um limit, since a
cell in the middle of a grid square lies one pitch from the nearest grid point. Each grid point
moves along its row or its column to the nearest free place that holds a cluster, clear of macros,
blocks and their keep-outs, and a place within half a pitch of an earlier cluster is dropped. At
the top the logic lies in strips and channels 12 um wide, so a channel gets a cluster wherever a
grid line crosses it, and the pitch along a channel may reach about 68 um (34 um along it and 6 um
across). Where the grid leaves a free place farther than 34 um from every cluster, at channel
crossings and beside macros, a cluster is added there, which keeps 6 um in hand for legalization.
The grid is placed after global placement by ``flow/lib/spare_grid.tcl``, which finds the rows,
macros, blocks and blockages by query.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 18 20 20

   * - Level
     - Pitch
     - Clusters
     - Spare flops
     - Spare area
     - Share of the cell area (routed)
   * - ``avu_slice``
     - 36 um
     - 22
     - 44 on ``clk``
     - 44.6 um2
     - 1.61%
   * - ``avu_sched``
     - 32 um
     - 38
     - 76 on ``clk``
     - 77.0 um2
     - 1.50%
   * - ``avu``
     - 56 um
     - 54
     - 108, 6 of them on ``pclk``
     - 109.4 um2
     - 2.76%

The spare flops are connected to their domain's ungated clock port before the clock tree is built,
so the tree gives each of them a leaf, and a fix that uses one needs no new clock branch. A spare
flop is never placed behind a clock gate (review finding DR-14). A gated leaf, such as the mask
buffers or the MAC pipeline, stops whenever its enable is low, and a register of a late fix there
would freeze. At the top both flops of a cluster are on ``pclk`` where ``pclk`` registers lie
within 40 um of it, and on ``clk`` everywhere else. The ``pclk`` registers stand close together
in the west strip, so only a few clusters qualify, and each of those gives two flops. The scan
stitch puts the spare flops on the chains of their clock like any other flop, so the chains
still hold at most 1,200 flops.

Repair must leave the spares as they are. The gates, the tie cells and the tie-low nets are marked
dont_touch when the grid is placed, and the flops once they are on their chains. The clock stage
releases the flops while the tree builder runs, since it stops at a dont_touch flop, and marks
them again afterwards. The scan stitch's removal of dangling tie cells and dead buffers passes
over the grid spares (review finding DR-18).

Grid spares are named ``grid_spare_<cluster>_<position>_<cell>``. The late-change spares of the
ECO revision (section Sites, cells and flops) keep their own names, which the ECO stage's reuse
of spares matches, and that reuse never takes a grid spare. The ECO stage carries every grid spare
into the changed netlist with its tie, its clock and its scan link, and fails when a grid spare of
the routed base is missing, of another kind or reconnected after the ECO (review finding DR-15).
Legalization may move a grid spare by a few sites, as it may any cell of the base, and the stage
reports how many moved.
The floorplan check (``make check-floorplan``, and ``make check-routed`` on the routed layouts)
holds every cluster to its contents, every logic cell to the 40 um limit, every spare input to its
tie-low cell and every spare flop's clock to a port reached through buffers and inverters alone.
The sizes in this document and the targets table give the spare cells apart from the function's
cells. The shares in the table are of each level's placed cell area in the routed base revision,
spares included (run release_10). The top's share lies above 2%, because its logic fills channels
about 12 um wide, where the 40 um limit needs a cluster every 56 um or closer, while its own cells
take little area. Wider pitches need more clusters, not fewer, and even the fewest clusters that
reach every free place of the top within 34 um, placed by an exact cover that is no grid, are 40
and take 2.05% (run spare_share_1, ``make spare-cover``, on the top of release 1.2).

Late changes
============

Three changes are applied after netlist freeze. Changes 1 and 2 are scripts on the routed
databases (Requirements, section ECOs after netlist freeze), and change 3 is a metal-only
change on the top. Clock trees and existing placement are frozen, and new flops join existing
clock leaves and scan chains. At most 1% of a level's cells may move, counted from the placed
cells of the routed base in the table of section Levels and names: 184 of 18,482 in a slice,
293 of 29,307 in ``u_sched`` and 262 of 26,274 in the top. No change touches the slice.

The design therefore exists in three revisions. The base revision is the frozen RTL and the
layouts built from it. The ECO revision carries changes 1 and 2. Its RTL is the base RTL with a
patch applied to a copy, so that the base still rebuilds unchanged, and the netlist change of
each changed level is a script on that level's routed database, proved equivalent to the
patched RTL. The base and ECO revisions each have their own sign-off configuration with the
same limits, and both are signed off and handed over. The metal revision is the ECO revision
with change 3, made on the ECO revision's routed top by a metal-only change that uses spare
cells. Its partitions are those of the ECO revision.

A statement in this document or in the Interface document that names no revision holds for
all three. The metal revision carries both ECO changes, so a statement about the ECO revision
holds for the metal revision as well. The exceptions are ``ID``, offset ``0x028`` and the
behaviour with ``ISSUE.WHOLE_BLOCK`` at 1, which section Early-issue switch gives.

Only ``u_sched`` and the top change, and change 3 changes the top alone. ``avu_slice`` is the
same in every revision. No partition port and no top port changes. The first change uses the
existing ``vw_rows`` input of ``u_sched`` and taps the operand bus in the top, the second
counts from the operand bus inside the top, and the third masks the row count that the top
sends to ``vw_rows`` and adds one APB register.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Change
     - Without the change
     - With the change
   * - 1
     - No group is walked before ``vw_rows`` is 1024.
     - Tile ``t`` is advanced once ``vw_rows`` is at least 16t + 16. The top holds back a value
       write that would meet a read of its macro. A job ends only when its value rows are
       complete.
   * - 2
     - APB offset ``0x024`` is unmapped. ``ID`` reads ``0x41565501``.
     - ``SKIPPED`` at ``0x024`` holds the count of skipped pair-tiles of the last group. ``ID``
       reads ``0x41565502``.
   * - 3
     - APB offset ``0x028`` is unmapped. ``ID`` reads ``0x41565502``.
     - ``ISSUE`` at ``0x028``. With ``WHOLE_BLOCK`` at 1 no tile is issued before the block is
       loaded. ``ID`` reads ``0x41565503``.

Early tile issue
----------------

In the ECO revision the walker advances to tile ``t`` of a pair only when the value rows of keys
16t to 16t+15 have been written to the slices. Rows are written in key order, so the condition
is ``vw_rows`` >= 16t + 16, that is ``vw_rows[10:4]`` > t. The row counter of the value ingress
in the top drives ``vw_rows``, and ``u_sched`` compares its pin-registered copy. ``vw_rows``
counts the rows that the top has written to the slices (``vw_valid``), not the rows taken at the
port, so a row held in the top (see below) is not yet counted. The rule applies to every tile of
every pair in every group, the first tile of a pair included. A group no longer waits for
``vw_rows`` = 1024 before its walk starts, so it is walked as soon as it is paired, and the
compare that formed that condition is removed.

The stall term is one new flop in the walker, ``tile_present``. In every cycle it is loaded
from the same search result that loads ``next_index`` (the union or the remaining mask),
compared with the pin-registered row count, so it always describes the tile that
``next_index`` holds. When the search finds no tile, ``tile_present`` is loaded with 0, whatever
index the encoder returns. The advance enable becomes the AND of ``pair_open``, ``advance_ok``
and ``tile_present``. The compare sits on the search path, which has a whole cycle, and the advance
path gains only a third input of its AND gate, within the 80 ps kept for it (section Pipeline).
Find-next and advance therefore stay at one cycle each. The row count only grows during a job,
so a count that is one cycle old can delay an advance by a cycle but never lets a tile pass
early. ``tile_present`` has a synchronous reset to 0. A pair load is not stalled. The pair is
loaded as in the base revision, and only its advances wait.

When the write of the tile's last row leaves the top in cycle C (``vw_valid``), the top's row
count includes it in cycle C+1 and the ``u_sched`` pin register in cycle C+2. The search
compare for the tile therefore first succeeds in cycle C+2, ``tile_present`` is 1 in cycle C+3,
and the advance can come in that cycle. The first read of the tile then reaches the value store
at least ten cycles after the write, so a read never finds a row that has not been written.

During a stall the walker holds its pair, its remaining mask, its tile count and
``next_index``. The rest of the unit behaves as follows:

* Pair change. While a pair is open no next pair is chosen, as in the base revision. When a
  pair's last tile has been advanced, the next pair is chosen and loaded as in the base
  revision, and only its first advance waits for rows. When the rows are ahead of the walk,
  ``tile_present`` is already 1 and every advance comes in the same cycle as in the base
  revision, so pairs change without a bubble.
* Operand pipeline. It is not held. A tile that has been advanced is read and issued in full,
  and the pipeline then runs empty. A stall falls only between two tiles, never within one.
* Accumulation windows. A stall does not close a window. A window may span the stall, and the
  slices' local sums wait. Flush beats only move further apart, so the flush spacing and the
  shadow-chain rule still hold, and the rule for fresh flushes is unchanged.
* Drain. It is not held. Drain commands, drain reads and result beats go on as far as flushed
  rows and ``res_ready`` allow.
* Probability ingress. It runs up to two groups ahead of the walk, as in the base revision.

Value write and operand read on one macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the ECO revision a tile can be read while later rows are still being written, so a read and
a write can target one value macro in one cycle. The macros are single-port and the slice does
not change, so the two must never meet there. The read goes first, and the write waits in the
top. A write (``vw_valid``) and an operand beat (the distribution register) that leave the top
in one cycle reach the macros in one cycle (section Pipeline, value write issue), so the top
can decide this exactly.

The value-ready logic in the north strip decides one cycle ahead. In cycle C the row to be
written in cycle C+1 is the row taken at the port in cycle C or the row already held, and its
key is the row count plus ``vw_valid`` (``taken`` in ``avu_value_ingress``). If ``op_valid`` is
1 at the ``u_sched`` outputs in cycle C and ``op_key[9:8]`` equals bits 9:8 of that key, the
row is held. In cycle C+1 ``vw_valid`` is then 0, the north register keeps the row, and
``val_ready`` is 0. The test is repeated in every cycle, and the row is written in the first
cycle for which it fails. The test uses the operand that enters the distribution register
rather than the one in it, one cycle ahead of the cycle in which both leave the top, so that
the hold flag, ``vw_valid`` and ``val_ready`` all come from flops.

In the ECO revision ``val_ready`` is 1 in cycle C+1 exactly when the job is active, fewer than
1,024 rows have been taken at the port by the end of cycle C, and no row is held in cycle C+1.
A held row counts as taken.

The value link slows only while the walk reads the macro that is being loaded. With
``MAC_ROWS`` = 1 a held write takes the cycle between two beats. With ``MAC_ROWS`` = 2 the 16
beats of a tile leave in 16 consecutive cycles, and the tiles of a pair, the pairs and the
groups follow each other without a gap, so a write to the macro being read waits as long as the
walk keeps reading that macro. That can last until the job's walk ends, for example when every
group keeps only tiles of that macro whose rows are already loaded, and the value link then
carries no row for that time (Interface, section Values). When a walk has caught up with the
load, reads of a tile and writes of the next tile's rows take turns on that macro, and both the
walk and the value link run at half rate until the block is loaded (section Rates). A write
waits only while beats of its macro flow, and an advanced tile never waits for a write, so the
two never wait for each other.

Slow values, stops and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the value rows arrive more slowly than the walk uses them, the walker stalls before each
tile whose rows are missing, and the walk of the first group follows the value link.
Probability ingress still runs up to two groups ahead, then, eight beats later, ``prob_ready``
falls until the walker has issued the first group's last tile, so the probability link slows as
well.

When the value rows stop in mid-block, the walker stops before the first tile whose rows are
missing and waits without a limit. Nothing is lost, and the job goes on when the rows come.
Rows whose pairs have flushed are drained, and because drain commands keep row order, results
leave only up to the first row whose pair is not complete. As in the base revision, a value
sender must not wait for probability beats to be taken, nor for results.

Result back-pressure acts on the drain only, as in the base revision. A walker that stalls on
rows and a drain that waits for ``res_ready`` wait independently. A pair whose fresh flush is
held for an undrained row waits for the drain, which waits for ``res_ready``. Neither the
value link nor the stall term depends on results, so no result is lost or reordered and the
unit cannot deadlock.

A ``clk`` reset during the load ends the job, as in the base revision. The row count, the hold
flag and ``tile_present`` clear, and a row taken at the port but not yet written is lost with
the rest of the job. ``val_ready`` falls at the instant ``rst_n`` falls and stays low until the
next ``START``. The next job loads its rows from key 0 again.

The stall rule is the same in every group and acts only while rows are missing. Normally that
is in the first group only, because the rows arrive during its ingress and walk, and later
groups find all rows loaded. A later group stalls only when its walk reaches a tile whose rows
are still missing. This can happen when the value link is slow and the first group keeps none
of the last tiles.

End of a job
~~~~~~~~~~~~

The requirements do not say what happens when the results are complete before the block is.
In the ECO revision a job can return its last result beat before its last value rows arrive,
when no group keeps a tile among the missing keys. Those rows would otherwise be taken by the
next job. The job therefore ends, and ``STATUS.BUSY`` clears, only when its last result beat
has been taken and the top's count of rows written to the slices (``vw_rows``) has reached
1,024. A row held in the top counts only once it is written. The top keeps one flop that
records the last result beat until the count is complete. When the rows are complete first,
the job ends with its last result beat, as in the base revision.

Mask to first value read
~~~~~~~~~~~~~~~~~~~~~~~~

In the ECO revision the 9-cycle bound of section Pipeline counts from the later of two cycles,
the cycle in which the pair's mask is loaded into the walker and the cycle after the one in
which the search compare for the pair's first tile first succeeds (C+3 for a write of the
tile's last row in cycle C, the first cycle in which the advance can use the compare). The first
operand beat leaves ``u_sched`` within 6 cycles of that cycle, and the value read follows 3
cycles later. The compare's own cycle cannot start the count, because the advance needs the
registered result one cycle later and the walker, bank read and operand register then take the
base revision's 6 cycles. When the rows are ahead, the count starts one cycle after the mask
load at the latest, so the bound is at most one cycle looser than the base revision's. A later
tile of a pair whose advance was held back by ``tile_present`` alone meets the same bound,
counted from the cycle after the one in which the search compare for that tile first succeeds.

The count never starts from ``tile_present`` itself. In the load cycle the flop still holds the
result of the previous cycle's search, which described the previous pair, so a bound counted
from it would either accept a read one cycle late or fire on a stale 1 while the walker
correctly stalls. ``u_sched`` asserts the bound in this form in the ECO revision.

Start-up gain
~~~~~~~~~~~~~

The gain is the number of ``clk`` cycles from the first cycle in which ``prob_ready`` is high
to the cycle in which the first result beat is taken, on the same workload in both revisions.
The workload is one group (``LAST_GROUP`` = 0, ``THRESH`` = 0, ``CAUSAL`` = 0) with every
probability nonzero, so all 512 pair-tiles are walked. Cycle 0 is the first cycle in which
``prob_ready`` is high. Probability beats are offered in every cycle, and ``res_ready`` is
always 1. Value row ``i`` is offered from cycle max(4i, T + 1), where T is the cycle in which
row ``i-1`` transferred, and ``val_valid`` stays high until the row transfers. Rows that
``val_ready`` holds back are therefore sent in consecutive cycles once it rises. The testbench
run ``+test=early_issue`` prints the figure as ``FIGURE startup_cycles`` with ``FIGURE mac_rows``.
On the base revision the ECO testbench runs with ``+revision=1``, which expects the base ``ID``
and an unmapped ``0x024``. The gain measured there is as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - ``MAC_ROWS``
     - Base (cycles)
     - ECO (cycles)
     - Gain (cycles)
   * - 2
     - 5,182
     - 4,169
     - 1,013
   * - 1
     - 6,205
     - 4,184
     - 2,021

The same run with value rows offered in every cycle gives the same figure in both revisions
(2,137 cycles with two MAC rows, 3,160 with one), because all rows are then loaded before the
walk begins, and the testbench checks that.

Skipped pair-tile count
-----------------------

A pair-tile is one tile of one pair, so a group has 8 x 64 = 512 of them. A pair-tile is
skipped when neither row of the pair survives in that tile, that is when the tile is not in the
pair's union mask and is never read. The count of a group is 512 less the pair-tiles walked in
it. A walked tile in which one row gets probability 0 counts as walked, because its value rows
are read. The requirements do not define the count further. This definition is the one that
the top can form from the operand bus, and it gives the value reads saved, which is what
firmware would want. A group with no surviving tile gives 512, and a fully dense group gives 0.
At the end of a job of one group, ``TILES`` + ``SKIPPED`` = 512.

The count is kept at the distribution register in the top, beside ``TILES`` and
``GROUPS_DONE``. A 10-bit down-counter is set to 512 when a job starts and after every
group-end marker, and is decremented at every tile end that ``TILES`` counts (every 16th
operand beat). At a group-end marker its value, less one when a tile ends in the same cycle, is
copied into a 10-bit register for the group. A group's marker leaves the distribution register
with the group's last beat or after it (``op_group_end``), and the next group's first tile end
comes after the marker, so every tile end is counted in its own group. The copy reaches the
control logic through one more register, like the other counts.

``SKIPPED`` (APB offset ``0x024``) returns the copy in bits 15:0. A group's count is at most 512,
so bits 15:10 are always 0 and the count can never reach 0xFFFF. No saturation or wrap logic is
built. The register reads 0 after a ``clk`` reset and from the start of a job until the job's
first group end. After the job it holds the last group's count until the next ``START`` or
``clk`` reset.

A read returns the count of the last group whose group-end marker left the distribution
register at least two cycles before the ``clk`` edge at which the read is captured. While the
walk of group ``g`` overlaps the drain of group ``g-1`` and the ingress of group ``g+1``, that
is the last group whose walk has ended, group ``GROUPS_DONE`` - 1. A group's count is replaced
at the next group end, so firmware that wants every group must read it once per group.
``GROUPS_DONE`` and ``SKIPPED`` are read by separate accesses, and a group may end between them.

``SKIPPED`` is read-only, and a write gets ``PSLVERR`` and has no effect, like the other
read-only registers. A read is a counter read like ``TILES`` and ``GROUPS_DONE``, with the same
wait states and the same outcome in the resets (Interface, sections APB and Resets). While
``STATUS.CLK_RESET`` is 1 a read gets ``PSLVERR`` at once with read data 0. A read open when a
``clk`` reset begins ends with ``PSLVERR`` and read data 0, or without error with the count
captured before the reset or 0. During a ``pclk`` reset no access completes. The count is in
the ``clk`` domain, so a ``pclk`` reset does not change it, and the first read after that reset
returns it.

The count crosses to ``pclk`` through the existing four-phase handshake. The ``pclk`` side holds
the opcode stable with the request. In the base revision it has two bits, one that tells a
counter read from ``START`` and one that selects ``GROUPS_DONE`` rather than ``TILES``. The ECO
revision adds a third bit, from one new flop, that selects ``SKIPPED``. A read sets at most one
of the two select bits, and ``TILES`` is read with both at 0. On the rising edge of the
synchronized request the ``clk`` side captures the selected count into the 32-bit holding
register, which stays stable until the ``pclk`` side has taken it after the acknowledge, also
across a ``clk`` reset. No
synchronizer is added. The new opcode flop is a crossing held stable by the handshake and is
covered by the bound on every path between ``clk`` and ``pclk`` (section Timing constraints,
Exceptions).

Sites, cells and flops
----------------------

Each changed level keeps spare cells and free placement space next to the sites of the late
changes from its first floorplan, and placement pads the cells of every site by two sites on
either side. These late-change spares are combinational only, four each of NAND2, NOR2, INV, BUF, AO22
and OAI21 and two of XOR2 at every site, with their inputs tied low. Changes 1 and 2 use no spare
flop, so every new flop of theirs is a new cell. The grid spares of section Spare cells are apart
from these and stay unused in the ECO revision.

.. list-table::
   :header-rows: 1
   :widths: 10 22 44 12 12

   * - Change
     - Site
     - Logic
     - Cells
     - Flops
   * - 1
     - ``u_sched`` walker and start logic
     - 7-bit compare on the search result, ``tile_present``, third input of the advance enable,
       start without ``vw_rows`` = 1024
     - 25
     - 1
   * - 1
     - top value-ready logic, north strip
     - compare of two macro bits, hold flag and its copy, ``vw_valid`` and ``val_ready`` terms,
       a select on each of the 512 north-register flops and the buffers of its enable
     - 560
     - 2
   * - 1
     - top control logic, west strip
     - job end after the last result beat and the 1,024th row written
     - 5
     - 1
   * - 2
     - top counter logic, channel cross
     - 10-bit down-counter and its 10-bit copy per group
     - 45
     - 20
   * - 2
     - top APB and control logic, west strip
     - register copy of the count, third input of the counter select, decode of ``0x024``,
       opcode flop, revision field of ``ID``
     - 45
     - 11

The cell counts are estimates of the added cells, buffers included. They replace the first
estimates (about 60 cells in ``u_sched`` and 10 in the top for the first change, and 130 in the
top for the second). The first change needs far more cells in the top than first estimated,
because a held row must stay in the north register, which is loaded in every cycle in the base
revision. Each of its 512 flops therefore gains a select that feeds its output back, driven
from a copy of the hold flag through a buffer tree of about 35 cells. The hold flag itself
drives only the ready and valid logic, because behind the enables' tree it missed setup by 63
ps in run eco_1. In all the changes add about 680 cells, 655 of them in the top, and 35 flops.

The free space at the sites was planned for twice the first estimates, which is 20 cells in the
top for the first change, so it cannot hold the 560 cells of the north strip. They are placed in
the free area of the north strip (about 295 x 11.6 um above the north slices) next to the value
register. That area is measured on the routed base before the change is placed and recorded
with run eco_1. Any existing cell that must move to make room counts against the top's limit of
262 cells (256 on release 1.0's layout).

All new flops are scan flops on ``clk``, except the opcode flop, which is on ``pclk``, and the
RTL gates none of them. A new flop is connected to the clock leaf of the nearest existing flop
with the same clock origin, that is the clock port, or the same clock gate for a register that
the RTL gates. It never takes a leaf behind another gate. No clock buffer is added, and the
trees stay as built. In ``u_sched`` the walker lies beside the mask buffers, whose 2,048 flops
are clocked through ``avu_clock_gate`` only while ingress writes them. On one of their leaves
``tile_present`` would stop updating while no group is in ingress, and the walk would either
never go on or advance a tile before its rows are written (review case R4-1).

Each new flop joins a chain of its own clock just ahead of that chain's scan output, in the
order of its name. ``tile_present`` joins ``u_sched`` chain 0, which then holds at most 986
flops in the partition and at most 1,197 in the joined chain on bit 16 (section Scan). The 33
new ``clk`` flops of the top join the top's own ``clk`` chain (``scan_out[24]``), and the opcode
flop joins its ``pclk`` chain (``scan_out[25]``). No joined chain gains a top flop, and no chain gains a flop of the
other clock.

The new top path from the ``u_sched`` outputs ``op_valid`` and ``op_key[9:8]`` to the hold flag
and the ``vw_valid`` and ``val_ready`` flops in the north strip starts at a partition output,
so it must meet the 550 ps of section Partition port budgets. The ``u_sched`` pins sit at about
(132.2, 152.8) um and the north strip starts at y = 293.76 um, so the path runs about 150 um to
the west end of the strip and about 300 um to the middle of the value register, with the 2-bit
compare and the next-state logic of the hold flag, ``vw_valid`` and ``val_ready`` on it. That is
beyond the 250 um of buffered wire without logic that the budget allows, and the path cannot be
registered again, because the hold is decided one cycle ahead. The ECO placement puts the hold
logic next to the value-ingress flops. The path stays a physical risk until run eco_1 has
measured its slack. The select in front of each north-register flop adds one cell to the values
input path, which must still fit its 450 ps share. No timing exception is added.

Checks of the ECO revision
--------------------------

The ECO revision is checked with the same testbench and model, built from the patched RTL, in
every run with both values of ``MAC_ROWS``. The model gives each group's count as 512 less the
group's pair-tiles. The checks added for the ECO revision are:

* An assertion in ``u_sched`` that no tile ``t`` is advanced while the registered ``vw_rows``
  is below 16t + 16, and the mask-to-read bound in the form above.
* The slice's assertion that a write and a read never meet on one macro, which stands in both
  revisions, and an assertion in the top that a held row is never overwritten and that
  ``val_ready`` is low while a row is held.
* ``+test=early_issue``, the start-up figure on the workload above, and value rows offered in
  every cycle, every second and every fourth cycle and in bursts, with every result checked.
* ``+test=value_stall``, in which the value rows stop for at least 1,000 cycles at a tile
  boundary and in mid-tile, in the first group and in a later group, with ``res_ready`` low
  during the stall. One stop comes after row 200 while group 1 is loaded and group 2 waits, so
  that both mask-buffer clock gates are off during the stall. In one job only tiles 0 to 9
  survive in each of 16 groups, so that ``val_ready`` stays low for most of the walk. In one job
  the last tiles never survive, so that its results end before its value rows, and
  ``STATUS.BUSY`` stays 1 until the 1,024th row has been written. This run is also part of the
  netlist runs of the ECO revision's sign-off, because a new flop on a wrong clock leaf shows
  only in the netlist.
* ``+test=eco_reset``, a ``clk`` reset during the load after some hundreds of rows and one while
  a row is held, each followed by a full job. ``SKIPPED`` is read while ``CLK_RESET`` is 1,
  across a ``clk`` reset and a ``pclk`` reset, and in the first cycle after each reset ends.
* ``+test=skipped``, ``SKIPPED`` read after every group end against the model on dense, empty,
  mirrored and random groups. ``SKIPPED`` is also read after a group end in ``+test=apb``, as
  512 for an empty group in ``+test=empty``, as 0 for a dense group in ``+test=workload``, and
  after the last group of every job.
* ``ID`` read as ``0x41565502`` in ``+test=apb``.

The ECO layout run eco_1 reports the cells moved at each changed level against the limits
above; run eco_1100mhz_1 does so on the layouts for 909 ps. Its sign-off, with ``make check-floorplan`` and ``make scan-shift`` on its layouts,
checks the chains and the timing of the new top path.

``+test=random`` offers value rows with idle cycles, so in the ECO revision its value writes
can meet reads of their macro.

Early-issue switch
------------------

Change 3 makes early issue switchable. Early issue changes what the fabric sees on the value
link, because in the ECO revision ``val_ready`` can stay low while the walk reads the macro that
is being loaded (Interface, section Values). The switch lets firmware return a part that
carries the early-issue logic to the base revision's issue order and value-link behaviour.

The switch is bit 0 (``WHOLE_BLOCK``) of the register ``ISSUE`` at APB offset ``0x028``, which
exists in the metal revision only. In the base and ECO revisions ``0x028`` stays unmapped. At 0,
the reset value, the unit behaves exactly as the ECO revision. At 1 no tile of a block is issued
before all 1,024 of its value rows have been written to the slices, as in the base revision.
The setting is captured at ``START`` and holds for the whole job. Its access rules are those of
the other configuration registers (Interface, sections Register map and Error responses).

The switch does not relax the order of the value rows. In every revision a row is written at
the address given by its arrival count, so a row that arrives out of key order is stored at the
wrong address at either setting. Value rows must arrive in key order with ``WHOLE_BLOCK`` at 0
and at 1, and the switch does not make any other order work.

Row count seen by the scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change is made in the top only. The top sends ``u_sched`` its row count with bits 9:0
masked by the job's setting, ``vw_rows`` = {``rows[10]``, ``rows[9:0]`` AND NOT
``cfg_whole_block``}. With the bit set, the count that ``u_sched`` sees stays 0 until the
1,024th row has been written and then steps to 1,024. The value ingress keeps its own row
counter, its key, the held-row logic and the job-end rule as they are. The job end uses the
top's own count, whose bit 10 is not masked.

With the bit set, the early-issue compare of the ECO scheduler finds no written tile until the
block is complete, and the walker stalls before its first advance. The pair load is not stalled,
as in the ECO revision. No tile is read while rows are being written, so an operand beat never
meets a write to its macro and no row is ever held in the top. The walk therefore never holds
``val_ready`` low, and the value link behaves as in the base revision. The results, their order
and the drain are unchanged.

A pair without a surviving tile has no advance to wait for. As in the ECO revision, it is
passed without waiting for the value rows, and a group without a surviving tile is walked to its
end. The group end of such a group (``GROUPS_DONE``, ``SKIPPED``) and the results of rows whose
pair has no surviving tile can therefore come before the block is complete, as far as row order
allows. In the base revision they wait for the block. The job still ends only when its 1,024th
row has been written (section End of a job).

The mask adds one gate to the path from the top's row counter to the ``vw_rows`` pins of
``u_sched``, which must still meet the 550 ps of section Partition port budgets.

Setting in the clk domain
~~~~~~~~~~~~~~~~~~~~~~~~~

``ISSUE`` is a ``pclk`` register. The ``clk`` side keeps its own copy, ``cfg_whole_block`` in
the job control, which the ``clk`` reset clears to 0. The copy is loaded from ``ISSUE`` in the
cycle in which ``cfg_start`` is high, that is in the cycle after ``START`` is taken. Because it
loads from the registered start pulse, it follows the other configuration registers by one
cycle. ``ISSUE`` is taken through the same ``START`` handshake as the rest of the configuration
and stays stable while the request is high, because writes are refused while busy. No
synchronizer is added, and the crossing is covered by the bound on every path between ``clk``
and ``pclk`` (section Timing constraints, Exceptions). A ``START`` that completed before a
``pclk`` reset meets a stable register for at least two ``pclk`` cycles (section Reset
distribution), which also covers the extra ``clk`` cycle.

The copy is in place before any row is counted. With cycle 0 the cycle in which ``START`` is
taken, the ``clk`` busy rises in cycle 1 and the value ingress registers ``in_ready`` high in
cycle 2 at the earliest. The first row then passes ``vw_valid`` in cycle 3 and the row counter
in cycle 4, while the copy holds the job's setting from cycle 2. In the cycle of ``cfg_start`` the copy
still holds the previous job's setting. Between jobs the count is 0 after a ``clk`` reset and 1,024
after a job that ended normally, until ``START`` clears it, so its bits 9:0 are 0 and the old
setting masks nothing.

APB register
~~~~~~~~~~~~

``ISSUE`` is built beside the existing access logic, so that the existing registers do not
change. Their decode still answers ``0x028`` as an unmapped address, with an error and read data
0, and three new ``pclk`` flops correct that answer. All three are cleared by the APB reset.
``issue_accepted`` and ``issue_read`` load in the cycle in which the existing error and read-data
flops take the decode of an access (``setup``), which samples the address, the direction and
busy. An access that is in its access phase when the APB reset ends is decoded again one cycle
later, because ``pending`` is then 0, so all of them load together (Interface, section Resets).
The same decode loads the existing ready flop that drives ``apb_pready``, so no access completes
before the decode that loaded the new flops, in the first cycles after the APB reset too. The APB
reset clears the existing error flop as well.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Flop
     - Loaded with
     - Also cleared
   * - ``issue_whole_block``
     - ``pwdata[0]``, when a write completes whose decode loaded ``issue_accepted`` with 1, that
       is a write to ``0x028`` without error, the address being held through the access
     -
   * - ``issue_accepted``
     - at the decode of every access, the address equal to ``0x028`` on all 12 bits and not a
       write while busy
     - 
   * - ``issue_read``
     - at the decode of every access, the address equal to ``0x028``, a read, and
       ``issue_whole_block``
     - 

``PSLVERR`` is the existing error flop AND NOT ``issue_accepted``, and bit 0 of ``PRDATA`` is bit
0 of the existing read-data register OR ``issue_read``. The write condition reads ``issue_accepted``
rather than decoding the address again in the access phase. Both give the same result, because the
APB protocol holds the address and direction from setup to completion, and the decode of ``0x028``
always sets the existing error flop, so ``PSLVERR`` is low there exactly when ``issue_accepted``
is 1. An access that breaks the protocol by changing the address or direction before it
completes can load the bit from a decode that did not refuse it, also while busy. The existing
configuration registers behave alike, because their writes also use the error flop of the decode,
and Interface, section APB, leaves the result of such an access undefined. Neither flop needs a
clear where a counter read or a ``clk`` reset rewrites the existing error and read-data flops,
because both load 0 at the decode of any access to another address. The change thus needs only a few gates around three
flops and leaves the existing access logic untouched, which is what lets it be built from spare
cells.

Resets
~~~~~~

A ``pclk`` reset alone clears ``ISSUE`` and the two other new ``pclk`` flops, but not
``cfg_whole_block``. A running job keeps the setting it captured at its ``START``, and the next
``START`` takes the new value, 0. A ``clk`` reset alone clears ``cfg_whole_block`` and ends any
running job, as in the other revisions. ``ISSUE`` keeps its value, and the next job takes it
again. An access to ``ISSUE`` in the first cycle after either reset ends behaves as one to the
other configuration registers (Interface, section Resets).

Mask to first value read at each setting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 0 the 9-cycle bound of section Pipeline is counted as in the ECO revision. At 1 the rule is
the same. The count starts from the later of the mask load and the cycle after the one in which
the search compare for the pair's first tile first succeeds. With the bit set, that compare can
first succeed only in cycle C+2, where C is the cycle in which the write of the 1,024th row leaves
the top. For a pair loaded before the block is complete the count therefore starts in cycle
C+3. The assertion in ``u_sched`` is unchanged. It sees the count as sent, so at 1 it also checks
that no tile is advanced before the block is complete.

Start-up at each setting
~~~~~~~~~~~~~~~~~~~~~~~~

On the workload of section Start-up gain the metal revision must give the ECO revision's figures
with ``WHOLE_BLOCK`` at 0. At 1 the walk again begins only when the block is loaded, so the figure
lies within one tile (16 cycles) of the base revision's. It is 5 cycles lower, because the first
pair is loaded before the block is complete and only its advance waits. With value rows offered in
every cycle the block is loaded before the first operand beat could leave, so both settings give
the base revision's 2,137 cycles (3,160 with one MAC row). The testbench run ``+test=whole_block``
checks all three and prints the figure at 1.

.. list-table::
   :header-rows: 1
   :widths: 16 20 32 32

   * - ``MAC_ROWS``
     - Base (cycles)
     - ECO, and metal at 0 (cycles)
     - Metal at 1 (cycles)
   * - 2
     - 5,182
     - 4,169
     - 5,177
   * - 1
     - 6,205
     - 4,184
     - 6,200

Cells and identification
~~~~~~~~~~~~~~~~~~~~~~~~

Change 3 is built from the spare cells that every level carries (section Spare cells of the
Floorplan chapter). It adds no cell and moves none, and changes only the wiring of the ECO
revision's routed top. Where the existing logic of the ECO top already computes a term that the
change needs, the change takes that net instead of a spare gate. The terms are: the decode strobe
of the existing error and read-data flops with the APB reset released (``load``) and its hold
(``hold``), ``busy``, the completion of an access (``psel``, ``penable`` and ``pready``), two parts of
the address decode that hold at ``0x028`` (``paddr[3]`` with ``paddr[9:6]`` zero, and the OR of
``paddr[2]``, the complement of ``paddr[3]`` and ``paddr[11:10]``), the address decode of ``ID``
(``paddr[11:2]`` equal to 8), and the start pulse and the ``clk`` reset where their existing
repeaters pass the ``u_sched`` row-count pins. The clusters beside the APB logic
hold two of each two-input gate, so a patch of some 45 gates spread up to 150 um from it and broke
the slow-corner slew limit. Taking these terms leaves about 20 gates there.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Use
     - Spare cells (from the metal stage's report, run release_10)
   * - ``issue_whole_block``, ``issue_accepted``, ``issue_read``
     - three scan flops on ``pclk``
   * - ``cfg_whole_block``
     - one scan flop on ``clk``
   * - APB decode, the three flops' next state, ``PSLVERR`` and ``PRDATA[0]``
     - 5 AO22, 6 NAND2, 6 NOR2, 4 INV and a buffer at each of the two ports
   * - load of ``cfg_whole_block``
     - one AO22, one NOR2 and one INV at the copy, and three buffers that carry ``ISSUE`` from the
       west strip by way of the strip north of ``u_sched`` and the east channel
   * - mask of ``vw_rows[9:0]``
     - eight AO22 with their second pair tied low, two NAND2 and two INV, behind one buffer
   * - revision byte of ``ID``
     - one AO22

The low byte of ``ID``, the revision, comes from eight tie cells, one for each bit, each behind
the wrapper ``avu_tie`` in ``rtl/common/``. Synthesis keeps them, so a metal-only change can
alter the revision. In the ECO top bit 0 is read by an AND of the base revision's tie-high cell
and a tie-low cell that the ECO stage put in place of the address decode of ``ID``. The metal
revision gives that input the existing decode of ``ID`` again, through a spare AO22 that ORs it
with the tie-low cell, so that the tie-low cell keeps its load, and ``ID`` reads ``0x41565503``.
The base and ECO revisions read ``0x41565501`` and ``0x41565502`` as before. The wrapper is a change of the base RTL after RTL freeze (section
Fixed outlines). Its reason is that a metal-only revision must be able to identify itself
without new base layers. It changes no function, but it changes the base netlist, so release 1.2
lays out the base and ECO revisions again, proves them equal to their RTL and signs them off
again at both grades. The spare grid of section Spare cells comes with the same new layouts.

Checks of the metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL, model and testbench changes of change 3 stand as patches on top of the ECO revision's,
applied to a copy of the ECO copy. The patch netlist of the metal stage (``flow/avu/metal_patch.sv``)
writes the same logic over the signals that the routed ECO top carries. The terms that the ECO top
already computes are found by their function (``scripts/metal_share.py``): for each, a net whose
fan-in cone reaches only the flops and ports that the term names, and whose function equals the
term's on every value of them, which the search checks exhaustively. It fails on a term that no net
computes (``make metal-share-bad``). Synthesis maps the patch onto the cell kinds of the spare
clusters, and the stage takes each gate from the nearest free grid spare of its kind, and each
flop from the nearest spare flop of its clock. It changes the wiring
alone. No cell is added, removed, moved or resized, fill and the clock tree stay, and the clock
nets keep their wiring. Only the nets whose pins change are routed, in a session where every
other net stands as fixed special wiring, and their new wiring is then spliced into the design.
The stage compares every other net's wiring with the ECO top's, clock nets first, and fails on
any difference. The changed paths are timed on placement estimates before routing.

The routed netlist is proved equal to the patched RTL (``make equiv-metal``), and the ECO top must
fail against it (``make equiv-metal-bad``). The testbench of the metal revision runs the ECO runs
with the metal ``ID`` and adds directed runs at both settings (``make bench-metal``). The
sign-off configurations ``avu_metal_eco`` and ``avu_metal_eco_1100mhz`` hold the top's limits and a
frozen table started from the ECO top's routed layout, which keeps the base layers, the clock
tree, the pins and the outline. The project's own checks run on the metal top as on the ECO
top: the routed-layout check, scan shift, the four-state reset check, flat timing, the clock
check and the IR sum, the last three at both grades.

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
     - at most 9 cycles (6 to the ``u_sched`` output), in the ECO revision counted from the
       later of the mask load and the cycle after the first successful search compare for the
       tile (see Late changes)
     - assertion in ``avu_sched``
   * - ECO revision, start-up gain
     - cycles from the first ``prob_ready`` to the first result beat, both revisions, printed
       as ``FIGURE startup_cycles``
     - testbench ``+test=early_issue``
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
