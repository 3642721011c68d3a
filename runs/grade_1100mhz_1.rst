Release 1.0's layouts at 909 ps, run grade_1100mhz_1
====================================================

The routed layouts of run release_5 (commit 825758b, both revisions) timed at the 1.1 GHz period
by the sign-off command's timing group alone (``signoff run signoff/NAME_1100mhz.toml --only
timing``, each with its own ``--out``), before any change for the faster grade. The constraints
took the period from the mode's variable ``CLK_PERIOD`` = 909; nothing else differs from the
1.0 GHz runs.

Setup at SS, by class
---------------------

The worst setup slack of each configuration, and for those that fail, the failing endpoints
grouped by register (from the timing group's ``func/SS`` tables):

.. code-block:: text

   avu_slice_1100mhz      -44.9 ps   84 of 6,648 endpoints miss, 1.696 ns in all
       u_mac.local_sum            47 endpoints, worst -44.9 (u_mac.local_sum[1][1][0] to [25])
       u_mac.product              33 endpoints, worst -37.9 (u_mac.value_word[33] to product[1][4][14])
       u_writeback.file_write_data 4 endpoints, worst -41.1 (u_writeback.add_stage_base[32] to [63])
   avu_sched_1100mhz      +26.3 ps   u_pairing.anchor_select[7] to u_pairing.held_count[2][5]
   avu_1100mhz            +12.3 ps   val_data[76] to u_value_ingress.vw_data[76]
                          min_period -52.1 ps at u_slice0/clk to u_slice3/clk: the slice's view
                          carries its own worst register path
   avu_sched_eco_1100mhz  +20.8 ps   u_walker.selected_union[8] to u_walker.tile_present
   avu_eco_1100mhz        -29.1 ps   7 of 9,073 endpoints miss, 0.086 ns in all
       u_value_ingress.vw_valid   1 endpoint, -29.1 (from val_valid)
       u_value_ingress.in_ready   1 endpoint, -26.7
       u_value_ingress.vw_data    5 endpoints, worst -17.0
                          and the same min_period miss of the slice's view

Causes
------

Slice
  The slice was synthesized against 1,000 ps. Synthesis sizes its carry networks to the clock,
  and against 1,000 ps it left the 26-bit accumulate of ``u_mac.local_sum`` a ripple of full
  adders (about 770 ps of logic). The products and the writeback's add stage sit within 7 ps of
  it. All three are arithmetic that synthesis builds to the period it is given.

Top, value inputs
  The value inputs have 359 ps inside the top at 909 ps (550 ps of the period outside), the
  least of any link. Their paths are the port, hold cells and the input flop. In the ECO
  revision the early-issue change put two gates on ``val_valid`` and ``in_ready`` ahead of hold
  cells that the base had sized for a bare path; the base's own value paths kept +12 ps.

Fixes carried into the next layout
----------------------------------

* Synthesis, placement and routing of every level against 909 ps: one constraints file for each
  mode, with the period from ``CLK_PERIOD``; the layout is built at 909 ps and judged at both
  grades. No RTL change.
* The value inputs' hold cells: run top_inputs_1100mhz_1.
