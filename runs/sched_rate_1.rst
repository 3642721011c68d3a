Scheduler rate at group changes, run 1
======================================

A reading of the changed specification showed that mirrored pairs on short masks stall at
every group change. This run measured that on the scheduler alone and changed the drain start
and the fallback pair order.

Cause
-----

A group's drain commands began only when its walk ended, because the drain-side table of
scales and zero flags was loaded then. With rows k and 15-k on 8-tile masks, the pairs are
(0,15) to (7,8), every pair of the next group holds a row of the previous group that drains
late, and the walker's fallback (the pair with the most tiles, all equal here) took pair 0,
whose row 15 drains last. The first pair walked 128 cycles and then held its fresh flush.

Fix
---

Drain commands issue during the walk from the walk-side table of the group's bank, the
remaining rows move to the drain-side table at the copy, and the bank is released only at the
copy. When no pair has both rows drained, the walker takes the pair whose later row is lowest.

Results
-------

Steady cycles per pair-tile, groups 2 to 7 of the scheduler harness (a model of the slices'
write-back and of the top's drain around ``u_sched``), before and after:

===================  ==============  ==============  ==============  ==============
Pattern              2 rows, before  2 rows, after   1 row, before   1 row, after
===================  ==============  ==============  ==============  ==============
mirror, 8 tiles      23.12           17.20           36.88           32.00
mirror, 16 tiles     18.56           16.00           32.44           32.00
mirror, 32 tiles     16.28           16.00           32.00           32.00
second review case 2 16.02           16.02           32.00           32.00
===================  ==============  ==============  ==============  ==============

With the new drain but the old fallback, the 8-tile and 16-tile patterns gave 20.26 and 16.98.
The remaining excess at 8 tiles (1,093 cycles a group against 1,024) is about 45 cycles of
waiting for pairing, which ends about 124 cycles after the group's last beat, and about 24
cycles of fresh-flush hold. The walker's advance path kept 100.7 ps of setup slack in a quick
synthesis at SS (93.7 ps before).

All twelve bench runs pass with two MAC rows, in Verilator and four-state. With one MAC row the
``backtoback`` run's short-group check fails (1,082.8 cycles a group against 1,056) before and
after this change, from the same pairing latency. The 8-tile pattern is not yet a bench run.

Run 2: pairing latency
----------------------

Pairing evaluated one overlap a cycle after the group's last beat, so the time from that beat
at the port to the group's first operand beat (``L``) was 136 cycles. The bitmap builder now
keeps the overlap counts as the rows arrive, and pairing picks each partner from them in two
cycles, so ``L`` is 37 cycles. A quick synthesis at SS grew from 23,691 to 25,545 cells (939
more registers); every new stage closed at 0.8 ns there.

=====================================================  ===========  ===========
Figure                                                 Before       After
=====================================================  ===========  ===========
``L`` (cycles)                                         136          37
short back-to-back groups, one MAC row (cycles)        1,082.8      1,024.0
``+test=backtoback``, two MAC rows (cycles/pair-tile)  16.226       16.044
mirror, 8 tiles, two MAC rows (cycles/pair-tile)       17.20        17.08
=====================================================  ===========  ===========

Run 3: pair order
-----------------

With the bench's timing (a copy of the top's bench with mirrored masks of a chosen size, ten
groups at full rate, groups 2 to 8 counted as the bench counts them), 8-tile masks ran at 16.86
cycles per pair-tile, 1,079 cycles a group. A cycle trace showed each group losing 55 cycles: the
first pair (7,8) held its fresh flush for 49 cycles until row 8 was drained, and the operand
pipeline refilled in 6. Row 8 drained late because a pair counted as ready only when both its
rows were drained, so the walker took the pairs in roughly descending order (7, 6, 4, 2, 0, 1, 3,
5), the low rows flushed late, and the row-order drain backed up behind them.

The pair choice now counts a row as busy only until its drain command has left. The fresh flush
still waits for the row's done, so results are unchanged and only the order moves. The walk
settles at 7, 4, 0, 1, 2, 3, 5, 6, and the first pair of the next group holds for about 17
cycles.

=========================  ===========  ===========  ===========  ===========
Pattern                    2 rows,      2 rows,      1 row,       1 row,
                           before       after        before       after
=========================  ===========  ===========  ===========  ===========
mirror, 8 tiles            16.859       16.359       32.000       32.000
mirror, 9 tiles            16.542       16.097
mirror, 16 tiles           16.000       16.000       32.000       32.000
mirror, 32 tiles           16.000       16.000       32.000       32.000
dense                      16.000       16.000       32.000       32.000
=========================  ===========  ===========  ===========  ===========

The bench's ``+test=mirror`` now measures the 8-tile and 9-tile patterns against 16.5 cycles per
pair-tile (33 with one MAC row) and failed on the RTL before this change (``mirror8: 16.859
cycles per pair-tile, bound 16.50``). On random masks and on pairs that share one mask the change
was neutral or slightly better in most runs; two runs got slower, 16.030 to 16.102 at 10%
density and 16.261 to 16.281 on shared 12-tile masks, both within the bound. A quick synthesis
of the scheduler gave 25,529 cells against 25,049, and the routed scheduler setup +106.8 ps at
SS against +93.4 ps (``make final-avu_sched``).
