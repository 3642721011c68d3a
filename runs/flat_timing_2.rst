Flat timing from the top's registers, run 2
===========================================

The flat run reads every level's netlist and parasitics together, and the top's SDC counts its
port budgets from the mean clock arrival that the sign-off helper finds. Read flat, the helper
counted the partitions' registers too, so the reference register could lie in ``u_sched``, and
the bad case (the scheduler's tree 80% slow) moved the budgets with it. It failed only on the
sign-off run's netlists and passed on the flow's own.

Fix
---

After the helper is sourced, the flat script cuts its sink list back to the top's own
registers, as the top's sign-off run counts them with the partitions as macros, and it prints the
mean it counts from. On the flow's netlists of commit dd927b1 at SS the budgets count from
391.0 ps (``clk``) and 58.9 ps (``pclk``).

With the budgets fixed to the top, the 80% slow tree no longer failed: every path from the top
into the scheduler kept at least +36.4 ps of hold. The bad case now makes the scheduler's tree
2.6 times slow (about 400 ps late at SS):

.. code-block:: text

   bad_func_SS fail cross_hold: worst -113.7 ps, scan_in[16] to
               u_sched/u_bitmap.g_count[13].stored[0][6]$_DFF_P_/SI
   flat-timing fails the bad case on hold, as it must

That is on the flow's own netlists (``make flat-timing-bad``); run release_4 repeats it on the
sign-off run's netlists.
