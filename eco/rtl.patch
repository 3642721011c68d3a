diff -ruN a/rtl/sched/avu_sched.sv b/rtl/sched/avu_sched.sv
--- a/rtl/sched/avu_sched.sv
+++ b/rtl/sched/avu_sched.sv
@@ -50,11 +50,13 @@
   logic         pi_valid_q;
   logic [127:0] pi_data_q;
   logic [31:0]  pi_scale_q;
-  logic [10:0]  vw_rows_q;
   logic         dc_credit_q;
   logic         dc_done_q;
   logic [3:0]   dc_done_row_q;
 
+  // the walker compares only bits 10:4, and the low bits stay so that the routed scan chains lose no flop
+  (* keep *) logic [10:0] vw_rows_q;
+
   always_ff @(posedge clk) begin
     rst_q_n <= rst_n;
   end
@@ -187,7 +189,6 @@
   );
 
   // walker
-  logic            value_ready;
   logic [ROWS-1:0] undrained;
   logic [ROWS-1:0] uncommanded;
   logic            flush_valid;
@@ -208,20 +209,19 @@
   logic            tile_group_last;
   logic            marker_valid;
   logic            mask_loaded;
+  logic            search_written;
   logic            drain_free;
   logic            drain_walk_valid;
   logic            drain_bank;
   logic            drain_last;
   logic            drain_load;
 
-  assign value_ready = vw_rows_q == 11'(KEYS);
-
   avu_sched_walker u_walker (
     .clk(clk),
     .rst_n(rst_q_n),
     .job_start(start_q),
     .last_group(last_group_q),
-    .value_ready(value_ready),
+    .written_tiles(vw_rows_q[10:4]),
     .paired_valid(paired_valid),
     .paired_bank(paired_bank),
     .pair_row_a(pair_row_a),
@@ -249,6 +249,7 @@
     .tile_group_last(tile_group_last),
     .marker_valid(marker_valid),
     .mask_loaded(mask_loaded),
+    .search_written(search_written),
     .drain_free(drain_free),
     .release_valid(release_valid),
     .release_bank(release_bank),
@@ -350,11 +351,20 @@
     .dc_last(dc_last)
   );
 
+  // no tile before its value rows
+  assert property (@(posedge clk) disable iff (!rst_q_n)
+    tile_valid |-> vw_rows_q >= 11'(TILE_KEYS * tile_index + TILE_KEYS))
+    else $error("tile advanced before its value rows were written");
+
   // mask to first beat
-  // a pair's mask enters the walker at most 6 cycles before its first operand beat leaves the partition
+  // the count starts at the mask load, or later in the cycle after the search compare first finds the rows of the
+  // pair's first tile written, the first cycle in which the walker can advance to it. it is taken from the compare,
+  // not from tile_present, so that a late tile_present fails it
   assert property (@(posedge clk) disable iff (!rst_q_n)
-    $past(mask_loaded, 6) |-> (pair_started || $past(pair_started, 1) || $past(pair_started, 2)
-                               || $past(pair_started, 3) || $past(pair_started, 4) || $past(pair_started, 5)))
+    $past(tile_pair_first, 6) && $past(search_written, 7)
+    && ($past(mask_loaded, 6) || !($past(tile_pair_first, 7) && $past(search_written, 8)))
+    |-> (pair_started || $past(pair_started, 1) || $past(pair_started, 2)
+         || $past(pair_started, 3) || $past(pair_started, 4) || $past(pair_started, 5)))
     else $error("pair mask took more than 6 cycles to its first operand beat");
 
 endmodule
diff -ruN a/rtl/sched/avu_sched_walker.sv b/rtl/sched/avu_sched_walker.sv
--- a/rtl/sched/avu_sched_walker.sv
+++ b/rtl/sched/avu_sched_walker.sv
@@ -6,7 +6,7 @@
 
   input  logic             job_start,
   input  logic [7:0]       last_group,
-  input  logic             value_ready,
+  input  logic [6:0]       written_tiles,
 
   input  logic             paired_valid,
   input  logic             paired_bank,
@@ -39,6 +39,7 @@
   output logic             tile_group_last,
   output logic             marker_valid,
   output logic             mask_loaded,
+  output logic             search_written,
 
   input  logic             drain_free,
   output logic             release_valid,
@@ -80,7 +81,7 @@
   logic start;
   logic finish;
 
-  assign start = group_state == GROUP_IDLE && walk_active && bank_paired[bank] && value_ready;
+  assign start = group_state == GROUP_IDLE && walk_active && bank_paired[bank];
 
   // pair table of the walked group, copied when the group starts
   logic [3:0]       rows_a [PAIRS];
@@ -183,6 +184,7 @@
   logic [TILES-1:0] remaining;
   logic [6:0]       tiles_left;
   logic             pair_open;
+  logic             tile_present;
   logic             select_ready;
   logic [3:0]       current_row_a;
   logic [3:0]       current_row_b;
@@ -196,7 +198,7 @@
   // the advance and load enables one gate deep
   assign need_pair = group_state == GROUP_WALK && !pair_open && available != '0;
   assign load = select_ready && advance_ok && !may_hold;
-  assign advance = pair_open && advance_ok;
+  assign advance = pair_open && advance_ok && tile_present;
   assign finish = group_state == GROUP_FINISH && drain_free;
 
   assign port_bank = bank;
@@ -231,6 +233,28 @@
     search_union <= (select_state == SELECT_READ_B) || (select_ready && !load);
   end
 
+  // value rows of the next tile
+  // loaded from the same search as next_index, so it always describes the tile held there. The found
+  // tile's one-hot position meets a mask of the written tiles, which keeps the test off the encoder's
+  // index, and an empty search gives 0
+  logic [TILES-1:0] written_mask;
+
+  always_comb begin
+    for (int t = 0; t < TILES; t++) begin
+      written_mask[t] = 7'(t) < written_tiles;
+    end
+  end
+
+  assign search_written = |((search_union ? union_first : remaining_first) & written_mask);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      tile_present <= 1'b0;
+    end else begin
+      tile_present <= search_written;
+    end
+  end
+
   assign tile_index = next_index;
   assign tile_valid = advance;
   assign tile_row_a = current_row_a;
diff -ruN a/rtl/top/avu.sv b/rtl/top/avu.sv
--- a/rtl/top/avu.sv
+++ b/rtl/top/avu.sv
@@ -73,6 +73,7 @@
   logic        request;
   logic        request_read;
   logic        request_groups;
+  logic        request_skipped;
   logic        acknowledge;
   logic        clk_busy;
   logic        clk_in_reset;
@@ -97,6 +98,7 @@
     .request(request),
     .request_read(request_read),
     .request_groups(request_groups),
+    .request_skipped(request_skipped),
     .acknowledge(acknowledge),
     .clk_busy(clk_busy),
     .clk_in_reset(clk_in_reset),
@@ -115,14 +117,18 @@
   logic [7:0]  cfg_last_group;
   logic [31:0] tiles;
   logic [15:0] groups_done;
+  logic [9:0]  skipped;
   logic        job_done;
+  logic [10:0] vw_rows;
 
+  // vw_rows never exceeds 1024, so its bit 10 alone marks the block written
   avu_control u_control (
     .clk(clk),
     .rst_n(clk_rst_sync_n),
     .request(request),
     .request_read(request_read),
     .request_groups(request_groups),
+    .request_skipped(request_skipped),
     .acknowledge(acknowledge),
     .busy(clk_busy),
     .in_reset(clk_in_reset),
@@ -138,7 +144,9 @@
     .cfg_last_group(cfg_last_group),
     .tiles(tiles),
     .groups_done(groups_done),
-    .job_done(job_done)
+    .skipped(skipped),
+    .job_done(job_done),
+    .rows_complete(vw_rows[10])
   );
 
   // probability ingress
@@ -165,12 +173,13 @@
 
   assign prob_ready = prob_ready_q & clk_rst_sync_n;
 
-  // value ingress
+  // value ingress, which also reads the operand bus at the u_sched outputs
   logic         val_ready_q;
   logic         vw_valid;
   logic [9:0]   vw_key;
   logic [511:0] vw_data;
-  logic [10:0]  vw_rows;
+  logic         op_valid;
+  logic [9:0]   op_key;
 
   avu_value_ingress u_value_ingress (
     .clk(clk),
@@ -179,6 +188,8 @@
     .in_valid(val_valid),
     .in_ready(val_ready_q),
     .in_data(val_data),
+    .op_valid(op_valid),
+    .op_macro(op_key[9:8]),
     .vw_valid(vw_valid),
     .vw_key(vw_key),
     .vw_data(vw_data),
@@ -188,8 +199,6 @@
   assign val_ready = val_ready_q & clk_rst_sync_n;
 
   // scheduler
-  logic       op_valid;
-  logic [9:0] op_key;
   logic [7:0] op_prob_a;
   logic [7:0] op_prob_b;
   logic [3:0] op_row_a;
@@ -241,7 +250,7 @@
     .dc_done_row(dc_done_row)
   );
 
-  // operand register and the TILES and GROUPS_DONE counters at the channel cross
+  // operand register and the TILES, GROUPS_DONE and SKIPPED counters at the channel cross
   logic       op_valid_q;
   logic [9:0] op_key_q;
   logic [7:0] op_prob_a_q;
@@ -273,7 +282,8 @@
     .out_flush(op_flush_q),
     .out_fresh(op_fresh_q),
     .tiles(tiles),
-    .groups_done(groups_done)
+    .groups_done(groups_done),
+    .skipped(skipped)
   );
 
   // drain and scaling
diff -ruN a/rtl/top/avu_apb.sv b/rtl/top/avu_apb.sv
--- a/rtl/top/avu_apb.sv
+++ b/rtl/top/avu_apb.sv
@@ -15,6 +15,7 @@
   output logic        request,
   output logic        request_read,
   output logic        request_groups,
+  output logic        request_skipped,
   input  logic        acknowledge,
   input  logic        clk_busy,
   input  logic        clk_in_reset,
@@ -35,9 +36,10 @@
   localparam logic [9:0] TILES = 10'd6;
   localparam logic [9:0] GROUPS_DONE = 10'd7;
   localparam logic [9:0] ID = 10'd8;
+  localparam logic [9:0] SKIPPED = 10'd9;
 
   localparam logic [23:0] ID_PRODUCT = 24'h415655;
-  localparam logic [7:0]  ID_REVISION = 8'h01;
+  localparam logic [7:0]  ID_REVISION = 8'h02;
 
   // revision byte of ID
   logic [7:0] revision;
@@ -124,7 +126,7 @@
           error = pwrite & busy;
           read_value = {24'd0, last_group};
         end
-        TILES, GROUPS_DONE: begin
+        TILES, GROUPS_DONE, SKIPPED: begin
           error = pwrite | reset_sync;
           counter_read = ~pwrite & ~reset_sync;
         end
@@ -168,6 +170,7 @@
       request <= 1'b0;
       request_read <= 1'b0;
       request_groups <= 1'b0;
+      request_skipped <= 1'b0;
       thresh <= '0;
       causal <= 1'b0;
       qbase <= '0;
@@ -217,6 +220,7 @@
         request <= 1'b1;
         request_read <= 1'b1;
         request_groups <= counter_groups;
+        request_skipped <= word == SKIPPED;
         counter_issued <= 1'b1;
       end
 
diff -ruN a/rtl/top/avu_control.sv b/rtl/top/avu_control.sv
--- a/rtl/top/avu_control.sv
+++ b/rtl/top/avu_control.sv
@@ -5,6 +5,7 @@
   input  logic        request,
   input  logic        request_read,
   input  logic        request_groups,
+  input  logic        request_skipped,
   output logic        acknowledge,
   output logic        busy,
   output logic        in_reset,
@@ -23,7 +24,9 @@
 
   input  logic [31:0] tiles,
   input  logic [15:0] groups_done,
-  input  logic        job_done
+  input  logic [9:0]  skipped,
+  input  logic        job_done,
+  input  logic        rows_complete
 );
 
   // request from pclk
@@ -75,17 +78,30 @@
   end
 
   // job
+  // the last result beat can come before the last value row is written, and is kept until the block is complete,
+  // so that no row of the job is left for the next one
+  logic results_done;
+  logic job_end;
+
+  assign job_end = (job_done | results_done) & rows_complete;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       busy <= 1'b0;
       cfg_start <= 1'b0;
+      results_done <= 1'b0;
     end else begin
       cfg_start <= start_event;
       if (start_event) begin
         busy <= 1'b1;
-      end else if (job_done) begin
+      end else if (job_end) begin
         busy <= 1'b0;
       end
+      if (job_end) begin
+        results_done <= 1'b0;
+      end else if (job_done) begin
+        results_done <= 1'b1;
+      end
     end
   end
 
@@ -107,17 +123,19 @@
   // two cycles before its clk edge, still within the access
   logic [31:0] tiles_q;
   logic [15:0] groups_done_q;
+  logic [9:0]  skipped_q;
 
   always_ff @(posedge clk) begin
     tiles_q <= tiles;
     groups_done_q <= groups_done;
+    skipped_q <= skipped;
   end
 
   // the holding register has no reset: pclk may take it while the request or the acknowledge is high, also
   // when a clk reset meets the read, so it keeps the capture from before the reset
   always_ff @(posedge clk) begin
     if (read_event) begin
-      counter_value <= request_groups ? {16'd0, groups_done_q} : tiles_q;
+      counter_value <= request_skipped ? {22'd0, skipped_q} : request_groups ? {16'd0, groups_done_q} : tiles_q;
     end
   end
 
diff -ruN a/rtl/top/avu_operand_stage.sv b/rtl/top/avu_operand_stage.sv
--- a/rtl/top/avu_operand_stage.sv
+++ b/rtl/top/avu_operand_stage.sv
@@ -24,7 +24,8 @@
   output logic        out_fresh,
 
   output logic [31:0] tiles,
-  output logic [15:0] groups_done
+  output logic [15:0] groups_done,
+  output logic [9:0]  skipped
 );
 
   logic out_group_end;
@@ -57,9 +58,14 @@
   logic [3:0]  tile_beats;
   logic        tile_done;
   logic [31:0] tiles_plus;
+  logic [9:0]  skip_count;
+  logic [9:0]  skip_left;
 
   assign tile_done = out_valid & (&tile_beats);
 
+  // pair-tiles not walked, counted down from 512 in each group
+  assign skip_left = skip_count - {9'd0, tile_done};
+
   // the incremented tile count is registered ahead of use to keep its carry chain off the enable. A tile ends
   // at most every 16 cycles, so the sum is current whenever it is taken.
   always_ff @(posedge clk) begin
@@ -72,12 +78,16 @@
       tile_beats <= '0;
       tiles <= '0;
       groups_done <= '0;
+      skip_count <= 10'd512;
+      skipped <= '0;
     end else begin
       start_q <= job_start;
       if (start_q) begin
         tile_beats <= '0;
         tiles <= '0;
         groups_done <= '0;
+        skip_count <= 10'd512;
+        skipped <= '0;
       end else begin
         if (out_valid) begin
           tile_beats <= tile_beats + 4'd1;
@@ -87,12 +97,17 @@
         end
         if (out_group_end) begin
           groups_done <= groups_done + 16'd1;
+          skip_count <= 10'd512;
+          skipped <= skip_left;
+        end else begin
+          skip_count <= skip_left;
         end
       end
     end
   end
 
   quiet_after_start: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 1) === 1'b1 && $past(rst_n, 2) === 1'b1 && (start_q) |-> ~out_valid & ~out_group_end);
+  skip_no_wrap: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 1) === 1'b1 && $past(rst_n, 2) === 1'b1 && (tile_done) |-> skip_count != '0);
   tiles_sum_current: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 1) === 1'b1 && $past(rst_n, 2) === 1'b1 && (tile_done) |-> tiles_plus == tiles + 32'd1);
 
 endmodule
diff -ruN a/rtl/top/avu_value_ingress.sv b/rtl/top/avu_value_ingress.sv
--- a/rtl/top/avu_value_ingress.sv
+++ b/rtl/top/avu_value_ingress.sv
@@ -10,6 +10,9 @@
   output logic         in_ready,
   input  logic [511:0] in_data,
 
+  input  logic         op_valid,
+  input  logic [1:0]   op_macro,
+
   output logic         vw_valid,
   output logic [9:0]   vw_key,
   output logic [511:0] vw_data,
@@ -19,36 +22,55 @@
   logic [10:0] rows;
   logic [10:0] taken;
   logic        accept;
+  logic        held;
+  logic        held_data;
+  logic        pending;
+  logic        conflict;
 
   assign accept = in_valid & in_ready;
   assign taken = rows + {10'd0, vw_valid};
 
+  // a row is held while the operand beat entering the distribution register reads its value macro, because
+  // both would reach the single-port macro in the same cycle
+  assign pending = accept | held;
+  assign conflict = op_valid & (op_macro == taken[9:8]);
+
   // rows counts the rows already passed on, so the input port reaches only the ready and the north register
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       rows <= '0;
       in_ready <= 1'b0;
       vw_valid <= 1'b0;
+      held <= 1'b0;
+      held_data <= 1'b0;
     end else begin
       if (!job_active) begin
         rows <= '0;
       end else begin
         rows <= taken;
       end
-      in_ready <= job_active & (taken != 11'(KEYS)) & ~(accept & (taken == 11'(KEYS - 1)));
-      vw_valid <= accept;
+      in_ready <= job_active & (taken != 11'(KEYS)) & ~(pending & (taken == 11'(KEYS - 1))) & ~(pending & conflict);
+      vw_valid <= pending & ~conflict;
+      held <= pending & conflict;
+      held_data <= pending & conflict;
     end
   end
 
-  // north edge register, loaded every cycle because vw_valid qualifies it
+  // north edge register, loaded in every cycle without a held row because vw_valid qualifies it. A copy of
+  // the hold flag drives its 512 enables, so that the ready and valid logic stays off that fanout tree
   always_ff @(posedge clk) begin
-    vw_data <= in_data;
+    if (!held_data) begin
+      vw_data <= in_data;
+    end
   end
 
   // held at zero between jobs, so u_sched sees zero together with cfg_start
   assign vw_key = rows[9:0];
   assign vw_rows = rows;
 
+  held_copy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) held_data == held);
+  held_not_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) held |-> ~in_ready);
+  held_kept: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 1) === 1'b1 && $past(held) |-> vw_data == $past(vw_data));
   row_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 1) === 1'b1 && $past(rst_n, 2) === 1'b1 |-> (rows <= 11'(KEYS)));
 
 endmodule
