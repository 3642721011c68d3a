======================
Schongau-AVU interface
======================

The unit has four valid/ready links and a through-bus on ``clk``, an APB slave on ``pclk``,
and the reset and scan ports. Probabilities, the APB bus, the through-bus input, clocks,
resets and scan enter at the west edge, values at the north, results leave at the south and
the through-bus output at the east. The function and the timing budgets of the ports are given
in the Specification, sections Function and Timing constraints.

The unit exists in three revisions, base, ECO and metal (Specification, section Late changes).
A statement that names no revision holds for all three. The metal revision carries both
changes of the ECO revision, so a statement about the ECO revision holds for the metal revision
too, except for ``ID``, offset ``0x028`` and the behaviour with ``ISSUE.WHOLE_BLOCK`` at 1, which
are given where they apply.

Top ports
=========

=================  ===  =====  =====  ============================================================
Port               Dir  Width  Clock  Meaning
=================  ===  =====  =====  ============================================================
``clk``            in   1             1.0 GHz in ``func``, 100 MHz in ``shift``
``rst_n``          in   1             asynchronous reset of the ``clk`` domain, active low
``pclk``           in   1             100 MHz, asynchronous to ``clk``
``presetn``        in   1             asynchronous reset of the ``pclk`` domain, active low
``scan_en``        in   1             1 in ``shift``, also the test enable of the clock gates
``scan_in``        in   26     both   chain inputs, bit 24 ``clk`` and bit 25 ``pclk`` of the top
``scan_out``       out  26     both   chain outputs, numbered as ``scan_in``
``prob_valid``     in   1      clk    probability beat offered
``prob_ready``     out  1      clk    probability beat accepted
``prob_data``      in   128    clk    16 UINT8 probabilities, key 16t+i in bits 8i+7:8i
``prob_scale``     in   32     clk    FP32 row scale, read on the row's tile-0 beat only
``val_valid``      in   1      clk    value row offered
``val_ready``      out  1      clk    value row accepted
``val_data``       in   512    clk    64 INT8 values of one key, column c in bits 8c+7:8c
``res_valid``      out  1      clk    result beat offered
``res_ready``      in   1      clk    result beat taken
``res_data``       out  32     clk    BF16 column 2j in [15:0], column 2j+1 in [31:16]
``kvf_i_data``     in   512    clk    through-bus data in
``kvf_i_side``     in   24     clk    through-bus sideband in
``kvf_o_data``     out  512    clk    through-bus data out
``kvf_o_side``     out  24     clk    through-bus sideband out
``apb_psel``       in   1      pclk   APB select
``apb_penable``    in   1      pclk   APB enable (access phase)
``apb_pwrite``     in   1      pclk   1 for a write
``apb_paddr``      in   12     pclk   byte address
``apb_pwdata``     in   32     pclk   write data
``apb_prdata``     out  32     pclk   read data
``apb_pready``     out  1      pclk   access completes
``apb_pslverr``    out  1      pclk   error response, valid with ``apb_pready``
=================  ===  =====  =====  ============================================================

Links
=====

Transfer rule
-------------

A beat transfers at a rising ``clk`` edge at which valid and ready are both high. The sender
holds valid and the data stable until the beat has transferred. ``res_valid`` obeys this rule
and never depends on ``res_ready`` in the same cycle. The ready outputs come from flops,
gated only by the reset, and may fall without a transfer having taken place.

Probabilities
-------------

A job takes exactly (``LAST_GROUP`` + 1) x 1,024 probability beats, 1,024 per group in group
order. Within a group, beat ``b`` belongs to row ``b / 64`` and tile ``b mod 64``, so the beats
of a row are consecutive and the row's scale comes with its first beat. ``prob_ready`` is high
only while a job is active, beats are still expected, and the ingress buffer has space. It is low
before ``START``, after the job's last beat, and while the clk domain is in reset.

Ingress may run up to two groups ahead of the walk. Eight beats of the third group are taken
into the skid buffer and the input FIFO, and the rest wait until the first group's last tile has
been issued. In the base revision no tile is issued before all
value rows are loaded, and in the ECO revision no tile is issued before its own 16 value rows
are loaded (Specification, section Late changes). The metal revision issues tiles as the ECO
revision with ``ISSUE.WHOLE_BLOCK`` at 0 and as the base revision with it at 1. In every
revision a sender must therefore deliver the value rows without waiting for probability beats
to be taken or for results.

Values
------

A job takes exactly 1,024 value rows, keys 0 to 1023 in order, at up to one row per cycle.
``val_ready`` is high while a job is active and fewer than 1,024 rows have been taken, and low
while the clk domain is in reset.

In the ECO revision ``val_ready`` is also low while a taken row waits in the top. A row waits
while operand beats that read its value macro (keys with the same bits 9:8) leave for the
slices, and it is written in the first cycle without such a beat. With ``MAC_ROWS`` = 1 the
beats leave at most every second cycle, so a row waits at most one cycle. With ``MAC_ROWS`` = 2
the beats of consecutive tiles, pairs and groups can leave without a gap, so ``val_ready`` can
stay low until the walk stops reading the macro being loaded, at the latest until the end of
the job's walk. ``val_ready`` still comes from a flop and never depends on ``val_valid`` in the
same cycle. No row is lost or reordered.

In the metal revision with ``ISSUE.WHOLE_BLOCK`` at 1 no tile is read while rows are being
written, so no row waits in the top and ``val_ready`` follows the base revision's rule above.
The setting does not change the order that the rows must arrive in. Every row is written at
the address given by its arrival count, so a row out of key order is stored at the wrong
address at either setting, and no other order works.

The first late change is pending confirmation of key-order delivery of the value rows
(Requirements, section ECOs after netlist freeze). The bound on ``val_ready`` above is part of
what that confirmation must accept.

Results
-------

Each group returns 512 beats in row-major order. Beat ``32r + j`` of a group holds row ``r``,
columns ``2j`` and ``2j+1``. A job returns (``LAST_GROUP`` + 1) x 512 beats, and its last beat
ends the job. ``res_ready`` may be held low for any time at any beat, and no result is lost or
reordered.

Through-bus
-----------

In mode ``func``, ``kvf_o_data`` and ``kvf_o_side`` equal ``kvf_i_data`` and ``kvf_i_side``
of exactly two ``clk`` cycles earlier. The two register stages have no reset and no enable, so
neither reset affects them. Their output is unknown for the first two cycles after power-up.
In ``shift`` their flops are part of the scan chains.

Job sequence
------------

Software writes the configuration registers while the unit is idle and then writes 1 to
``CTRL.START``. From then on the unit takes the value rows and the probability beats and
returns the results. ``STATUS.BUSY`` reads 0 again once the job's last result beat has been
taken and the status has crossed to ``pclk``. In the ECO revision the job's 1,024th value row
must also have been written to the slices (``vw_rows`` = 1024), because the last result beat
can then come first. A row held in the top counts only once it is written.

APB
===

The slave follows the AMBA APB protocol with ``PREADY`` and ``PSLVERR`` and has no ``PPROT``
or ``PSTRB``. An access has a setup phase and one or more access cycles. It completes in the
access cycle in which ``apb_pready`` is high, and ``apb_pslverr`` and ``apb_prdata`` are valid
only then. The slave decodes an access at its setup phase, where it decides an error such as a
write refused while busy, and acts on the access only in the cycle in which it completes. An
access never completes before the edge after its decode. Accesses complete in their first access
cycle, with these exceptions:

* A counter read (``TILES``, ``GROUPS_DONE``, and ``SKIPPED`` in the ECO revision) holds
  ``apb_pready`` low until the counter has come back through the handshake and the handshake
  has closed (request and acknowledge both low again), which takes seven wait states, or up to
  eleven right after a ``START``. A counter read that a ``clk`` reset meets takes at most
  seven (see Resets).
* ``apb_pready`` is low while ``pclk`` logic is in reset (see Resets).

The address and direction must be held from the setup phase to completion, as the protocol
requires. An access that changes them has no defined result, and it can write a configuration
register, ``ISSUE`` included, while the unit is busy.

Register map
------------

The address is decoded on all 12 bits of ``apb_paddr``, so an address with bits 1:0 not zero is
unmapped. A register occupies the word at its offset, unused bits read 0, and write data outside
a field is ignored.

======  ===============  ======  ==============  ==================================================
Offset  Name             Access  Reset           Fields
======  ===============  ======  ==============  ==================================================
0x000   ``CTRL``         W       0x00000000      bit 0 ``START``, write 1 to start a job. Reads 0.
0x004   ``STATUS``       R       0x00000000      bit 0 ``BUSY``, bit 1 ``CLK_RESET``
0x008   ``THRESH``       RW      0x00000000      [7:0] probability threshold
0x00C   ``CAUSAL``       RW      0x00000000      [0] 1 enables the causal mask
0x010   ``QBASE``        RW      0x00000000      [11:0] query position of row 0 of group 0
0x014   ``LAST_GROUP``   RW      0x00000000      [7:0] index of the job's last group (groups = value + 1)
0x018   ``TILES``        R       0x00000000      [31:0] surviving pair-tiles issued since the last ``START``
0x01C   ``GROUPS_DONE``  R       0x00000000      [15:0] groups whose walk has ended since the last ``START``
0x020   ``ID``           R       0x41565501      [31:0] constant, 0x41565502 in the ECO revision, 0x41565503 in the metal revision
0x024   ``SKIPPED``      R       0x00000000      [15:0] pair-tiles skipped in the last group whose walk has ended (ECO revision)
0x028   ``ISSUE``        RW      0x00000000      [0] ``WHOLE_BLOCK``, 1 issues no tile before the block is loaded (metal revision)
======  ===============  ======  ==============  ==================================================

``SKIPPED`` exists in the ECO and metal revisions, and ``ISSUE`` in the metal revision only.
Offset 0x024 is unmapped in the base revision, offset 0x028 in the base and ECO revisions, and
an unmapped offset gets the response of an unmapped address. Bits 31:8 of ``ID`` hold ``AVU`` in ASCII and
bits 7:0 the revision, 0x01 in the base revision, 0x02 in the ECO revision and 0x03 in the metal
revision. Firmware tells the revisions apart by ``ID``. A probe of 0x024 does not serve, because
while ``CLK_RESET`` is 1 the ECO and metal revisions also answer it with ``PSLVERR`` and read
data 0. A probe of 0x028 does not serve either. A read of it is answered without error in the
metal revision only, so it cannot tell the base revision from the ECO revision, and a write
gets ``PSLVERR`` in the metal revision too while the unit is busy.

``STATUS.BUSY`` is the ``pclk`` side's busy state. It is 1 while the handshake request is high,
while the synchronized acknowledge is high, or while the synchronized ``clk`` busy is high.
The ``clk`` busy rises when the ``clk`` side starts a job and falls when the job's last result
beat has been taken, in the ECO revision only once the top's count of value rows written has
also reached 1,024. ``BUSY`` therefore reads 1 from the cycle after a ``START`` write
completes. A counter read completes only once its handshake has closed, so it leaves no busy
state behind. A ``clk`` reset clears the ``clk`` busy, so ``BUSY`` reads 0 within three ``pclk``
cycles after ``rst_n`` falls unless a handshake is open. ``STATUS.CLK_RESET`` is 1 while the
``clk`` domain is in reset. It rises within three ``pclk`` cycles after ``rst_n`` falls and falls
within six ``pclk`` cycles after ``rst_n`` rises. After power-up,
``STATUS`` reads 0 once both domains are out of reset.

``TILES`` counts the operand beats leaving the distribution register, divided by 16, so at the
end of a job it is the sum over the job's groups of the tile counts of all pairs.
``GROUPS_DONE`` counts the group-end markers and is ``LAST_GROUP`` + 1 at the end of a job. Both
clear when a job starts and when the clk domain is reset, and hold their value after the job.
A group's end is counted in ``GROUPS_DONE`` (and, in the ECO revision, ``SKIPPED``) before the
first result beat of the next group leaves the unit.
A read returns the counter as it stood two ``clk`` cycles before a ``clk`` edge between the
request and the acknowledge, because the counts are kept at the distribution register and reach the
control logic through one register. The request itself takes more than two ``clk`` cycles to
cross, so a read during a job still returns a value that lies between the counts at the start
and at the end of the access.

``SKIPPED`` holds, for the last group whose group-end marker has passed the distribution
register, 512 less the group's pair-tiles walked, that is the pair-tiles in which neither row
of the pair survives. It is 512 for a group with no surviving tile and 0 for a fully dense
group, so bits 15:10 are always 0 and the count never saturates. It reads 0 from the start of a
job until the job's first group end, holds its value after the job, and clears when the clk
domain is reset. A read returns the count as it stood two ``clk`` cycles before a ``clk`` edge
between the request and the acknowledge, like the other counters. A group end in that time
gives either the count of the group before or that of the new group. Each group end replaces
the count, so a group's count can be read only until the next group ends. The definition and
its reasons are in the Specification, section Late changes.

``ISSUE.WHOLE_BLOCK`` sets when the tiles of a job may issue. At 0 the metal revision behaves
exactly as the ECO revision. At 1 no tile of the block is issued before all 1,024 value rows have
been written to the slices, as in the base revision, and the walk never holds ``val_ready`` low
(section Values). A group or pair without a surviving tile is not held back at either setting,
so ``GROUPS_DONE`` and ``SKIPPED`` can change, and the results of rows whose pair has no
surviving tile can leave, before the block is loaded. The job ends as in the ECO revision. Bits 31:1 read 0 and
are ignored on write. In the metal revision ``ISSUE`` is one of the configuration registers and
is captured at ``START`` with the others.

The configuration registers read back what was last written. Because writes are refused while
busy, they hold the configuration of the running job, except after a ``pclk`` reset during a
job, which returns them to their reset values while the job goes on with the captured ones.

Error responses
---------------

===============================================================  ==============================================
Access                                                           Result
===============================================================  ==============================================
read or write of an unmapped address                             ``PSLVERR``, read data 0, write ignored
write of ``STATUS``, ``ID`` or a counter                          ``PSLVERR``, no effect
write of a configuration register                                ``PSLVERR`` while busy, register unchanged
write of ``CTRL`` with bit 0 = 1                                 ``PSLVERR`` while busy, no job started
write of ``CTRL`` with bit 0 = 1 while ``CLK_RESET`` is 1        ``PSLVERR`` at once, no job started
write of ``CTRL`` with bit 0 = 0                                 accepted, no effect, also while busy
read of a counter while ``CLK_RESET`` is 1                       ``PSLVERR`` at once, read data 0
read of ``CTRL``                                                 read data 0, no error
===============================================================  ==============================================

The configuration registers are ``THRESH``, ``CAUSAL``, ``QBASE``, ``LAST_GROUP`` and, in the
metal revision, ``ISSUE``. The counters are ``TILES``, ``GROUPS_DONE`` and, in the ECO revision,
``SKIPPED``. In an error response the read data is 0. A read without error returns the register.
``STATUS`` and the configuration registers are read at once at any time.

Clock-domain crossing
---------------------

``START`` and counter reads cross to ``clk`` through one four-phase request and acknowledge
handshake, one request at a time. The ``pclk`` side raises the request with its opcode held
stable. On the rising edge of the synchronized request the ``clk`` side either captures the
configuration and starts the job, or captures the selected counter into a holding register,
and then raises the acknowledge. The ``pclk`` side drops the request when it sees the
acknowledge, and for a read it takes the holding register into ``apb_prdata`` and completes.
The ``clk`` side drops the acknowledge when it sees the request low. ``START`` completes on the
bus at once, while the handshake goes on behind it. In the ECO revision the opcode selects one
of three counters, and ``SKIPPED`` crosses in the same way, with no synchronizer added. In the
metal revision ``ISSUE`` is captured one ``clk`` cycle after the rest of the configuration, while
the request is still high, and it too crosses without a synchronizer.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - value write and value read in one cycle
     - They never meet on one macro, and the slice asserts this. In the base revision tiles
       issue only after all 1,024 rows are loaded, so no write follows a read in the job. In the
       ECO revision the read goes first. The top never sends a ``vw_`` write in the cycle in
       which it sends an operand beat with the same ``op_key[9:8]``, and the write waits in the
       top with ``val_ready`` low until no beat of its macro is sent. In the metal revision with
       ``ISSUE.WHOLE_BLOCK`` at 1 no tile is read before the last row is written, as in the base
       revision.
   * - write of a tile's last value row and the walker's advance of that tile (ECO revision)
     - The write comes first. The advance comes at least three cycles after the write leaves
       the top, and the tile's first read reaches the value store at least ten cycles after
       the write.
   * - read-modify-write and drain on the register-file read port
     - The read-modify-write goes first. The drain read waits in the slice's queue, and reads
       return in request order.
   * - drain read and pending write-back of the same word
     - They never meet, because of ``DRAIN_DELAY`` and the hold on fresh flushes. The slice
       asserts it.
   * - bank write by ingress and bank read by the walker
     - They never meet, because ingress writes only a released bank.
   * - returns of several slices in one cycle
     - All are written to the return buffer in that cycle, in distinct slots. Their arrival
       order is free, and the tags restore column order.
   * - two ``START`` writes in a row
     - The first starts the job and the second gets ``PSLVERR``, because the unit counts as
       busy from the first on.
   * - configuration write right after ``START``
     - ``PSLVERR``, register unchanged (review finding DR-7).
   * - configuration write or ``START`` right after a counter read
     - Accepted when the unit is idle, because the read completes only once its handshake has
       closed.
   * - ``START`` or counter read within three ``pclk`` cycles after the job's last result
     - ``START`` may still get ``PSLVERR`` until ``BUSY`` reads 0. A counter read is accepted
       and returns the final count.
   * - configuration write within three ``pclk`` cycles after the job's last result, or after
       the fall of ``rst_n`` in a ``clk`` reset that cuts a job
     - The write may still get ``PSLVERR`` until ``BUSY`` reads 0, and the register is then
       unchanged. Which one is free, and the error and the value read back always agree.
   * - counter read and counter increment at one edge
     - The order is free. The value lies between the counts at the start and the end of the
       access.
   * - ``SKIPPED`` read and a group end at one edge (ECO revision)
     - The order is free. The read returns the count of the group before or that of the group
       just ended.
   * - last result beat and last value rows (ECO revision)
     - Either may come first. The job ends when the last result beat has been taken and the
       last value row has been written to the slices.
   * - counter read while the ``START`` handshake closes
     - The read waits for the handshake and then runs its own.

Resets
======

No port accepts a transfer while the logic behind it is in reset. ``prob_ready``,
``val_ready`` and ``res_valid`` fall at the instant ``rst_n`` falls, and ``apb_pready`` at the
instant ``presetn`` falls. ``rst_n`` must stay low for at least four ``clk`` cycles with the
clock running, and ``presetn`` for at least four ``pclk`` cycles, so that the reset reaches
every register copy in the partitions before it ends. The APB master drops ``apb_psel`` while
``presetn`` is low, as APB requires, so an access open when ``presetn`` falls is abandoned.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Port
     - ``clk`` reset alone
     - ``pclk`` reset alone
     - both
   * - probabilities, values
     - Nothing is accepted during the reset. After it, ready stays low until the next job
       starts. In the ECO revision a value row taken but still held in the top is lost with
       the job, and the next job loads its rows from key 0.
     - Unaffected, the running job goes on.
     - As ``clk`` alone.
   * - results
     - A beat offered when ``rst_n`` falls is withdrawn at that instant without transfer,
       and ``res_valid`` stays low until the next job has results. The rest of the job is
       lost.
     - Unaffected, the job finishes with its captured configuration.
     - As ``clk`` alone.
   * - APB
     - Accesses go on. ``CLK_RESET`` reads 1, and ``START`` and counter reads (``SKIPPED``
       included) get ``PSLVERR``.
     - No access completes. An access open when ``presetn`` falls never completes.
       Registers return to their reset values.
     - No access completes, then as ``clk`` alone.
   * - through-bus
     - Unaffected.
     - Unaffected.
     - Unaffected.

After a reset ends:

* ``clk`` reset. The ``clk`` side ignores a request that is still high from before the reset
  until it has seen the request low, so a ``START`` cut by the reset, at any point of its
  handshake, never starts a job and its handshake closes normally. ``BUSY`` reads 1 until that
  handshake has closed, at most six ``pclk`` cycles after ``rst_n`` rises. ``CLK_RESET`` rises
  within three ``pclk`` cycles after ``rst_n`` falls and falls within six ``pclk`` cycles after
  ``rst_n`` rises. In the lag after ``rst_n`` falls a
  ``START`` may complete without error but starts no job. In the lag after ``rst_n`` rises
  ``START`` may still get ``PSLVERR``. Once ``CLK_RESET`` reads 0, ``START`` works.
* Counter read when the ``clk`` reset begins. It completes either with ``PSLVERR`` and read
  data 0, or without error with the counter captured before the reset or 0. Which one depends
  on the point of the handshake and is free. A read whose handshake request is out drops it when
  the reset reaches ``pclk`` and completes once the acknowledge is low, within seven wait states,
  so it leaves no busy state behind: on an idle unit a configuration write right after it is
  accepted. The holding register has no reset, so a read without error returns one capture,
  never a mix of the count and 0.
* ``pclk`` reset. ``apb_pready`` stays low through the fourth ``pclk`` edge after ``presetn``
  rises, while the synchronizer and the two reset flops behind it clear. An access whose setup
  phase begins in that time is held with wait states, decoded at the fifth edge and completes
  at the sixth (a counter read seven edges later), on the reset register values. A job still running keeps ``BUSY`` at 1, so configuration writes and
  ``START`` are refused until it ends.
* ``START`` and ``pclk`` reset. A ``START`` that completed before ``presetn`` fell starts its
  job with the complete configuration written before it. A ``START`` whose access was open when
  ``presetn`` fell does not complete and starts nothing (review case R2-3).
* Both. A probability beat, value row or APB access offered in the first cycle after both
  resets end waits until the domain is out of reset and, for the links, until a job has
  started.

Partition ports
===============

The partition ports are the same in every revision. Every partition input is registered at its
pin inside the partition, and every output comes straight from a flop. The ports of each group
below share a prefix: ``op_`` operand bus, ``vw_`` value write, ``dr_`` drain read, ``dc_`` drain command, ``pi_`` probability ingress,
``cfg_`` configuration. Each partition also has ``clk``, ``rst_n`` (synchronous, already
synchronized by the top), ``scan_en``, ``scan_in`` and ``scan_out``.

``avu_slice``
-------------

==============  ===  =====  ======================================================================
Port            Dir  Width  Meaning
==============  ===  =====  ======================================================================
``scan_in``     in   4      chain inputs (``SCAN_SLICE``)
``scan_out``    out  4      chain outputs
``vw_valid``    in   1      write one value row
``vw_key``      in   10     key, macro ``vw_key[9:8]``, address ``vw_key[7:0]``
``vw_data``     in   128    16 INT8 values, column 16s+i in bits 8i+7:8i
``op_valid``    in   1      operand beat
``op_key``      in   10     key of the beat
``op_prob_a``   in   8      probability of row a for the key, 0 if its segment did not survive
``op_prob_b``   in   8      probability of row b for the key, 0 if its segment did not survive
``op_row_a``    in   4      row a of the pair
``op_row_b``    in   4      row b of the pair
``op_flush``    in   1      last beat of an accumulation window
``op_fresh``    in   1      with ``op_flush``, first window of the pair in this group, written without adding
``dr_req``      in   1      one drain read of one word
``dr_addr``     in   7      word 8r + j (row r, column pair j of the slice)
``dr_tag``      in   3      return-buffer slot, echoed back
``dr_rvalid``   out  1      read data returned
``dr_rtag``     out  3      tag of the request
``dr_rdata``    out  64     column 2j in [31:0], column 2j+1 in [63:32], two's complement
==============  ===  =====  ======================================================================

The top sends ``vw_`` writes with one shared key to all four slices, slice ``s`` taking
``val_data[128s+127:128s]``. A write never reaches a slice in the cycle of an operand beat with
the same ``op_key[9:8]`` (see Where requests meet). Operand beats come at most every cycle with
``MAC_ROWS`` = 2 and at most every second cycle with ``MAC_ROWS`` = 1. At most ``RETURN_SLOTS`` drain reads are
outstanding towards a slice. The slice queues them in arrival order and serves one per cycle
in which the read-modify-write engine does not need the read port. A returned word is valid for
one cycle with ``dr_rvalid``.

``avu_sched``
-------------

==================  ===  =====  ====================================================================
Port                Dir  Width  Meaning
==================  ===  =====  ====================================================================
``scan_in``         in   8      chain inputs (``SCAN_SCHED``)
``scan_out``        out  8      chain outputs
``cfg_start``       in   1      one-cycle pulse, a job starts
``cfg_thresh``      in   8      ``THRESH`` of the job
``cfg_causal``      in   1      ``CAUSAL`` of the job
``cfg_qbase``       in   12     ``QBASE`` of the job
``cfg_last_group``  in   8      ``LAST_GROUP`` of the job
``pi_valid``        in   1      probability beat, sent only against credit
``pi_data``         in   128    probabilities of the beat
``pi_scale``        in   32     scale of the beat
``pi_credit``       out  1      one-cycle pulse, one beat has left the input FIFO
``vw_rows``         in   11     value rows written to the slices in this job, 0 to 1024
``op_valid``        out  1      operand beat
``op_key``          out  10     as at the slice
``op_prob_a``       out  8      as at the slice
``op_prob_b``       out  8      as at the slice
``op_row_a``        out  4      as at the slice
``op_row_b``        out  4      as at the slice
``op_flush``        out  1      as at the slice
``op_fresh``        out  1      as at the slice
``op_group_end``    out  1      one pulse per group, with or after its last beat, also for a group without beats
``dc_valid``        out  1      drain command, sent only against credit
``dc_row``          out  4      row to drain, rows of a group in order 0 to 15
``dc_scale``        out  32     FP32 scale of the row
``dc_zero``         out  1      the row's pair had no surviving tile, nothing is read and acc is 0
``dc_last``         out  1      last command of the job (row 15 of group ``LAST_GROUP``)
``dc_credit``       in   1      one-cycle pulse, the top has freed one command slot
``dc_done``         in   1      one-cycle pulse, every word of row ``dc_done_row`` is back
``dc_done_row``     in   4      row of that command
==================  ===  =====  ====================================================================

Configuration. ``cfg_thresh``, ``cfg_causal``, ``cfg_qbase`` and ``cfg_last_group`` are valid in
the cycle of ``cfg_start`` and stay stable until the next one. ``vw_rows`` counts the ``vw_`` writes the
top has sent in the job, and the top clears it at ``START``. In the base
revision ``u_sched`` issues no tile before ``vw_rows`` is 1024. In the ECO revision it advances
to tile ``t`` only once ``vw_rows`` is at least 16t + 16, and a row held in the top is counted
only when it is written. In the metal revision with ``ISSUE.WHOLE_BLOCK`` at 1 the top sends
``vw_rows`` as 0 until the 1,024th row has been written and as 1024 from then on, so ``u_sched``
advances no tile before the block is complete.

Probability ingress. After each reset the top holds ``PI_CREDITS`` credits, spends one per
``pi_valid`` beat and regains one per ``pi_credit`` pulse. The FIFO in ``u_sched`` holds
``PI_CREDITS`` beats, so it never overflows.

Operand bus. The beat fields are valid with ``op_valid``. ``op_flush`` and ``op_fresh`` appear
only on beats, and ``op_fresh`` only together with ``op_flush``. ``op_group_end`` stays in the
top, where it and ``op_valid`` feed ``GROUPS_DONE`` and ``TILES``, and in the ECO revision also
``SKIPPED``. The rest of the bus passes the distribution register and reaches all four slices
one cycle later. In the ECO revision the top's value-ready logic also reads ``op_valid`` and
``op_key[9:8]`` at the ``u_sched`` outputs.

Drain commands. After each reset ``u_sched`` holds ``DC_CREDITS`` credits, spends one per
``dc_valid`` and regains one per ``dc_credit``, which the top pulses when it takes a command
from its FIFO. For each command, the top reads slice 0 words 8r to 8r+7, then slices 1, 2 and 3
(``dr_``, one request per cycle), only against free return-buffer slots, the tag being the
slot. For a command without ``dc_zero`` the top pulses ``dc_done`` with ``dc_done_row`` once all
32 words are back, in command order. A command with ``dc_zero`` reads nothing and gives no
``dc_done``, and its 64 results are computed from acc = 0.
