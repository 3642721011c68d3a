Flat timing across the levels, run 1
====================================

The top ``avu`` was timed flat with the routed netlists and extracted parasitics of all three
levels, the four ``avu_slice`` copies and ``u_sched`` linked in through their own netlists. It
meets setup at SS and hold at SS and FF in modes ``func`` and ``shift``, with no violating
endpoint. The top's clock check passes at both corners: every partition's mean register
insertion lies within 10.2 ps of the top's own registers, and the worst skew between registers
that share a timed path is 25.7 ps.

Inputs
------

The layouts are those of a rebuild of every level, made in the working tree while the
changes of commit 94a27e5 (eight scheduler chains, 26 top scan ports) were not yet committed,
and the top rebuilt once more after that commit with a changed ``flow/lib/scan.tcl`` that was
still uncommitted. The scripts ran at commit 2b4eacd, one session for each mode and corner at 4
threads, two at a time (``make -j2 flat-timing check-clock``). A session took 5 to 11 s and
2.3 GB.

==========================================  ==========================
Files                                       Written (UTC, 2026-12-22)
==========================================  ==========================
``build/avu/6_final.v``, ``.spef``          15:01
``build/avu_slice/6_final.v``, ``.spef``    14:41
``build/avu_sched/6_final.v``, ``.spef``    14:42
==========================================  ==========================

The session reads each corner's cell Liberty, the memories' typical views with the 10% derate
of the partitions' constraints, and the top's constraints of the mode with propagated clocks.
The link names the second to fourth slice ``avu_slice_u_slice1`` and so on, and the script
accepts such names. Of 493,757 leaf cells, 364,038 are fillers, decaps and taps without a
timing view. Every loaded net has parasitics, nets that cross a partition edge included
(0 partially annotated drivers). The 288 drivers without parasitics drive nothing (unused full
adder outputs, spare cells and four ties).

An earlier top from the same rebuild (written at 14:52) gave the same verdicts, with the top's
own setup at +81.7 ps and the worst crossing hold at +48.8 ps at FF.

Results
-------

Setup at FF is not a target and is shown in parentheses. TNS is 0 and no endpoint violates in
any session.

======  ======  ===========  ==========  ===================  ==================
Mode    Corner  Setup (ps)   Hold (ps)   Crossing setup (ps)  Crossing hold (ps)
======  ======  ===========  ==========  ===================  ==================
func    SS      +38.9        +7.9        +169.9               +101.4
func    FF      (+254.9)     +5.3        (+539.7)             +46.8
shift   SS      +346.4       +7.9        +4,804.3             +101.4
shift   FF      (+630.3)     +5.3        (+5,391.9)           +46.8
======  ======  ===========  ==========  ===================  ==================

The table below sets each level's own final report (the top against the partitions' views)
beside the flat figures at the endpoints of that level, in ``func``. They agree within 0.1 ps,
so the views held for the paths that bind. At FF the partitions gain setup slack flat, because
real top paths replace their 550 ps input budgets.

=============  ===============  ===============  ===============  ===============
Level          Own setup SS     Flat setup SS    Own hold FF      Flat hold FF
=============  ===============  ===============  ===============  ===============
``avu``        +102.3           +102.4           +5.3             +5.3
``avu_sched``  +93.4            +93.4            +9.4             +9.4
``avu_slice``  +38.9            +38.9 (each)     +6.2             +6.2 (each)
=============  ===============  ===============  ===============  ===============

The worst setup path lies inside the slices (``u_mac.local_sum``), and the worst hold path at SS
is the scan input of ``u_mac.product[0][15][14]`` inside the slices. At FF it is a top path at
+5.3 ps.

Paths across a partition edge
-----------------------------

Setup across the edges binds on the slices' drain outputs into the top's ``u_drain``. Hold binds
on the scan paths that enter the partitions behind top flops: from ``u_operand.groups_done[10]``
into ``u_slice0`` at FF, and from the through-bus flop ``u_kvf.stage1_data[68]`` into a scheduler
chain.

=============  ==================  ==================
Instance       Setup, SS (ps)      Hold, FF (ps)
=============  ==================  ==================
``u_slice0``   +169.9              +46.8
``u_slice1``   +197.2              +58.9
``u_slice2``   +192.5              +91.1
``u_slice3``   +208.3              +61.9
``u_sched``    +195.7              +48.2
=============  ==================  ==================

.. code-block:: text

   Startpoint: u_slice0/u_writeback.dr_rvalid$_DFF_P_
   Endpoint: u_drain.slot_data[0][45]$_DFFE_PP_
      0.3  402.4 ^ u_slice0/u_writeback.dr_rvalid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     96.4  498.8 v u_slice0/u_writeback.dr_rvalid$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      0.1 1147.2 ^ u_drain.slot_data[0][45]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)
          1317.1   data required time
           169.9   slack (MET)

   Startpoint: u_operand.groups_done[10]$_DFFE_PP_
   Endpoint: u_slice0/write_data[79]$_DFF_P_
     24.8  253.8 v u_operand.groups_done[10]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
     14.1  267.9 v rebuffer129/Y (BUFx6f_ASAP7_75t_SL)
     30.0  297.8 v u_slice0/hold3127/Y (BUFx4_ASAP7_75t_R)
     16.7  314.5 v u_slice0/hold3128/Y (BUFx4_ASAP7_75t_R)
          267.7   data required time
            46.8   slack (MET)

Clock tree
----------

Latency is taken at each register clock pin, midway between early and late, so that the 5%
derate does not count as skew. Skew is the latency difference between the launch and capture
register of the four worst setup and hold paths into every endpoint, about 200,000 paths a
corner. ``report_clock_skew`` was not used for the verdict, because it also pairs flops with
the clock gates' enable checks. Every register's latency is listed in
``build/timing/clock_CORNER.latency``.

=============  ===================  ===================  =============  =============
Registers      SS range (ps)        FF range (ps)        SS mean (ps)   FF mean (ps)
=============  ===================  ===================  =============  =============
top (3,974)    355.1 to 389.7       234.4 to 260.7       373.7          246.1
``u_sched``    369.3 to 383.4       244.9 to 257.1       374.3          250.3
``u_slice0``   366.3 to 382.9       246.3 to 257.2       376.9          249.9
``u_slice1``   373.3 to 390.0       251.1 to 262.0       383.9          254.7
``u_slice2``   366.1 to 382.7       246.0 to 257.0       376.7          249.6
``u_slice3``   373.2 to 389.8       250.9 to 261.8       383.7          254.5
top ``pclk``   57.0 to 58.1         34.5 to 35.6         57.6           35.1
=============  ===================  ===================  =============  =============

The largest insertion gap is ``u_slice1`` at +10.2 ps (SS) against a limit of 30 ps. The
worst ``clk`` skew is +25.7 ps at SS (``u_value_ingress.vw_data[470]`` to
``u_slice3/write_data[86]``) and +25.0 ps at FF, against 40 ps. ``pclk`` has only top
registers and a skew under 1 ps. The memories' clock pins lie within 4 ps of the range of
their partition's registers, and the worst skew on a path to or from a memory is 13.6 ps, which
is not judged.

Bad cases
---------

Each check was seen to fail on a small constraint overlay in ``tests/cases/flat_timing``, in
``func`` at SS.

=========================  ==============================  =====================================
Overlay                    Fault                           Result
=========================  ==============================  =====================================
``late_sched_tree.sdc``    ``u_sched``'s tree cells 1.8x   crossing hold -41.9 ps into
                                                           ``u_sched``
``late_slice_tree.sdc``    ``u_slice2``'s tree cells 1.3x  insertion +50.7 ps, skew +68.7 ps
=========================  ==============================  =====================================

With the top of 15:01 the late scheduler tree also fails setup (-33.1 ps, ``val_data`` inputs)
and hold (-104.3 ps, ``kvf_o_data`` outputs) at the ports. The top's constraints count the port
budgets from the register nearest the mean clock arrival, and in the flat design that register is
``u_sched/u_bitmap.g_count[0].stored[0][0]``, so the ports follow the scheduler's tree. With
the top of 14:52 the same overlay failed only hold into ``u_sched``. A session that missed three
slice copies failed on the link and on the parasitics, and a session pointed at absent sign-off
outputs failed on its inputs.

Not checked
-----------

* The sign-off runs' own netlists and extraction (``FLAT_FROM=signoff``). Only the scheduler's
  existed, and a session with it in place of the flow's (top of 14:52) gave the same figures
  within 3 ps. Its ``SS.spef`` and ``FF.spef`` are identical files.
* Slew, capacitance and fanout limits across the edges are reported in ``build/timing`` but
  not judged.
* Port budgets in the flat run count from a register of any level, whose latency is near the
  mean of every register (3.5 ps after the top's own mean at SS). The top's own run counts from
  its own registers.
* The top's part of the scan-enable tree stays untimed in both modes, as in the top's own run.
