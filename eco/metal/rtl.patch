diff -ruN a/rtl/top/avu.sv b/rtl/top/avu.sv
--- a/rtl/top/avu.sv
+++ b/rtl/top/avu.sv
@@ -82,6 +82,7 @@
   logic        apb_causal;
   logic [11:0] apb_qbase;
   logic [7:0]  apb_last_group;
+  logic        apb_whole_block;
 
   avu_apb u_apb (
     .pclk(pclk),
@@ -106,7 +107,8 @@
     .thresh(apb_thresh),
     .causal(apb_causal),
     .qbase(apb_qbase),
-    .last_group(apb_last_group)
+    .last_group(apb_last_group),
+    .issue_whole_block(apb_whole_block)
   );
 
   // job control
@@ -115,6 +117,7 @@
   logic        cfg_causal;
   logic [11:0] cfg_qbase;
   logic [7:0]  cfg_last_group;
+  logic        cfg_whole_block;
   logic [31:0] tiles;
   logic [15:0] groups_done;
   logic [9:0]  skipped;
@@ -137,11 +140,13 @@
     .apb_causal(apb_causal),
     .apb_qbase(apb_qbase),
     .apb_last_group(apb_last_group),
+    .apb_whole_block(apb_whole_block),
     .cfg_start(cfg_start),
     .cfg_thresh(cfg_thresh),
     .cfg_causal(cfg_causal),
     .cfg_qbase(cfg_qbase),
     .cfg_last_group(cfg_last_group),
+    .cfg_whole_block(cfg_whole_block),
     .tiles(tiles),
     .groups_done(groups_done),
     .skipped(skipped),
@@ -198,6 +203,16 @@
 
   assign val_ready = val_ready_q & clk_rst_sync_n;
 
+  // with WHOLE_BLOCK set u_sched sees no row until the block is complete, while the job end keeps the full count
+  logic [10:0] sched_vw_rows;
+
+  assign sched_vw_rows = {vw_rows[10], vw_rows[9:0] & ~{10{cfg_whole_block}}};
+
+  // no walk before the block is loaded, so no operand beat can meet a row write
+  whole_block_no_hold: assert property (@(posedge clk) disable iff (clk_rst_sync_n !== 1'b1) cfg_whole_block |-> ~u_value_ingress.held);
+  whole_block_no_beat: assert property (@(posedge clk) disable iff (clk_rst_sync_n !== 1'b1) cfg_whole_block && ~vw_rows[10] |-> ~op_valid);
+  whole_block_masked: assert property (@(posedge clk) disable iff (clk_rst_sync_n !== 1'b1) sched_vw_rows == (cfg_whole_block && ~vw_rows[10] ? 11'd0 : vw_rows));
+
   // scheduler
   logic [7:0] op_prob_a;
   logic [7:0] op_prob_b;
@@ -230,7 +245,7 @@
     .pi_data(pi_data),
     .pi_scale(pi_scale),
     .pi_credit(pi_credit),
-    .vw_rows(vw_rows),
+    .vw_rows(sched_vw_rows),
     .op_valid(op_valid),
     .op_key(op_key),
     .op_prob_a(op_prob_a),
diff -ruN a/rtl/top/avu_apb.sv b/rtl/top/avu_apb.sv
--- a/rtl/top/avu_apb.sv
+++ b/rtl/top/avu_apb.sv
@@ -24,7 +24,8 @@
   output logic [7:0]  thresh,
   output logic        causal,
   output logic [11:0] qbase,
-  output logic [7:0]  last_group
+  output logic [7:0]  last_group,
+  output logic        issue_whole_block
 );
 
   localparam logic [9:0] CTRL = 10'd0;
@@ -37,9 +38,10 @@
   localparam logic [9:0] GROUPS_DONE = 10'd7;
   localparam logic [9:0] ID = 10'd8;
   localparam logic [9:0] SKIPPED = 10'd9;
+  localparam logic [9:0] ISSUE = 10'd10;
 
   localparam logic [23:0] ID_PRODUCT = 24'h415655;
-  localparam logic [7:0]  ID_REVISION = 8'h02;
+  localparam logic [7:0]  ID_REVISION = 8'h03;
 
   // revision byte of ID
   logic [7:0] revision;
@@ -257,6 +259,36 @@
     end
   end
 
+  // the ISSUE decode sits beside the case above, which still answers 0x028 with an error and read data 0, and
+  // masks that error and ORs in the read bit. this leaves the existing registers as they are, so the change
+  // maps onto spare cells
+  logic issue_word;
+  logic issue_accepted;
+  logic issue_read;
+
+  assign issue_word = paddr == {ISSUE, 2'b00};
+
+  always_ff @(posedge pclk) begin
+    if (!preset_q_n) begin
+      issue_whole_block <= 1'b0;
+      issue_accepted <= 1'b0;
+      issue_read <= 1'b0;
+    end else begin
+      if (setup) begin
+        issue_accepted <= issue_word & ~(pwrite & busy);
+        issue_read <= issue_word & ~pwrite & issue_whole_block;
+      end
+
+      // a counter read loads both with 0 at its setup, so they need no clear where read_data_q is replaced
+
+      // the write is the completion of an access whose decode set issue_accepted, the address being held
+      // through the access
+      if (complete & pending & pwrite & issue_accepted) begin
+        issue_whole_block <= pwdata[0];
+      end
+    end
+  end
+
   // the holding register stays as it is from the acknowledge's rise until this side has taken it: at an edge with
   // the request high where the synchronizer still carries the acknowledge, it must hold until the next edge
   counter_held: assert property (@(posedge pclk) disable iff (preset_q_n !== 1'b1)
@@ -265,7 +297,7 @@
   logic pwdata_unused;
 
   assign pwdata_unused = |pwdata[31:12];
-  assign prdata = read_data_q;
-  assign pslverr = error_q;
+  assign prdata = {read_data_q[31:1], read_data_q[0] | issue_read};
+  assign pslverr = error_q & ~issue_accepted;
 
 endmodule
diff -ruN a/rtl/top/avu_control.sv b/rtl/top/avu_control.sv
--- a/rtl/top/avu_control.sv
+++ b/rtl/top/avu_control.sv
@@ -15,12 +15,14 @@
   input  logic        apb_causal,
   input  logic [11:0] apb_qbase,
   input  logic [7:0]  apb_last_group,
+  input  logic        apb_whole_block,
 
   output logic        cfg_start,
   output logic [7:0]  cfg_thresh,
   output logic        cfg_causal,
   output logic [11:0] cfg_qbase,
   output logic [7:0]  cfg_last_group,
+  output logic        cfg_whole_block,
 
   input  logic [31:0] tiles,
   input  logic [15:0] groups_done,
@@ -119,6 +121,15 @@
     end
   end
 
+  // taken from the registered start, one cycle after the other settings, while the request still holds ISSUE
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      cfg_whole_block <= 1'b0;
+    end else if (cfg_start) begin
+      cfg_whole_block <= apb_whole_block;
+    end
+  end
+
   // the counts arrive from the channel cross through one register, so a read returns them as they were
   // two cycles before its clk edge, still within the access
   logic [31:0] tiles_q;
