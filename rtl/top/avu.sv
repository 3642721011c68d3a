module avu
  import avu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pclk,
  input  logic                presetn,
  input  logic                scan_en,
  input  logic [SCAN_TOP-1:0] scan_in,
  output logic [SCAN_TOP-1:0] scan_out,

  input  logic                prob_valid,
  output logic                prob_ready,
  input  logic [127:0]        prob_data,
  input  logic [31:0]         prob_scale,

  input  logic                val_valid,
  output logic                val_ready,
  input  logic [511:0]        val_data,

  output logic                res_valid,
  input  logic                res_ready,
  output logic [31:0]         res_data,

  input  logic [511:0]        kvf_i_data,
  input  logic [23:0]         kvf_i_side,
  output logic [511:0]        kvf_o_data,
  output logic [23:0]         kvf_o_side,

  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr
);

  // clk reset, registered again in the west strip for u_sched and at the channel cross for the slices
  logic clk_rst_sync_n;
  logic sched_rst_n;
  logic cross_rst_n;

  avu_reset_sync u_clk_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .rst_out_n(clk_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    sched_rst_n <= clk_rst_sync_n;
    cross_rst_n <= sched_rst_n;
  end

  // pclk reset, two more stages so that every pclk flop leaves reset on one edge
  logic preset_sync_n;
  logic preset_stage_n;
  logic preset_q_n;

  avu_reset_sync u_pclk_reset_sync (
    .clk(pclk),
    .rst_in_n(presetn),
    .rst_out_n(preset_sync_n)
  );

  always_ff @(posedge pclk) begin
    preset_stage_n <= preset_sync_n;
    preset_q_n <= preset_stage_n;
  end

  // APB and the crossing
  logic        request;
  logic        request_read;
  logic        request_groups;
  logic        acknowledge;
  logic        clk_busy;
  logic        clk_in_reset;
  logic [31:0] counter_value;
  logic [7:0]  apb_thresh;
  logic        apb_causal;
  logic [11:0] apb_qbase;
  logic [7:0]  apb_last_group;

  avu_apb u_apb (
    .pclk(pclk),
    .preset_sync_n(preset_sync_n),
    .preset_q_n(preset_q_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .request(request),
    .request_read(request_read),
    .request_groups(request_groups),
    .acknowledge(acknowledge),
    .clk_busy(clk_busy),
    .clk_in_reset(clk_in_reset),
    .counter_value(counter_value),
    .thresh(apb_thresh),
    .causal(apb_causal),
    .qbase(apb_qbase),
    .last_group(apb_last_group)
  );

  // job control
  logic        cfg_start;
  logic [7:0]  cfg_thresh;
  logic        cfg_causal;
  logic [11:0] cfg_qbase;
  logic [7:0]  cfg_last_group;
  logic [31:0] tiles;
  logic [15:0] groups_done;
  logic        job_done;

  avu_control u_control (
    .clk(clk),
    .rst_n(clk_rst_sync_n),
    .request(request),
    .request_read(request_read),
    .request_groups(request_groups),
    .acknowledge(acknowledge),
    .busy(clk_busy),
    .in_reset(clk_in_reset),
    .counter_value(counter_value),
    .apb_thresh(apb_thresh),
    .apb_causal(apb_causal),
    .apb_qbase(apb_qbase),
    .apb_last_group(apb_last_group),
    .cfg_start(cfg_start),
    .cfg_thresh(cfg_thresh),
    .cfg_causal(cfg_causal),
    .cfg_qbase(cfg_qbase),
    .cfg_last_group(cfg_last_group),
    .tiles(tiles),
    .groups_done(groups_done),
    .job_done(job_done)
  );

  // probability ingress
  logic         prob_ready_q;
  logic         pi_valid;
  logic [127:0] pi_data;
  logic [31:0]  pi_scale;
  logic         pi_credit;

  avu_prob_ingress u_prob_ingress (
    .clk(clk),
    .rst_n(clk_rst_sync_n),
    .job_start(cfg_start),
    .last_group(cfg_last_group),
    .in_valid(prob_valid),
    .in_ready(prob_ready_q),
    .in_data(prob_data),
    .in_scale(prob_scale),
    .pi_valid(pi_valid),
    .pi_data(pi_data),
    .pi_scale(pi_scale),
    .pi_credit(pi_credit)
  );

  assign prob_ready = prob_ready_q & clk_rst_sync_n;

  // value ingress
  logic         val_ready_q;
  logic         vw_valid;
  logic [9:0]   vw_key;
  logic [511:0] vw_data;
  logic [10:0]  vw_rows;

  avu_value_ingress u_value_ingress (
    .clk(clk),
    .rst_n(clk_rst_sync_n),
    .job_active(clk_busy),
    .in_valid(val_valid),
    .in_ready(val_ready_q),
    .in_data(val_data),
    .vw_valid(vw_valid),
    .vw_key(vw_key),
    .vw_data(vw_data),
    .vw_rows(vw_rows)
  );

  assign val_ready = val_ready_q & clk_rst_sync_n;

  // scheduler
  logic       op_valid;
  logic [9:0] op_key;
  logic [7:0] op_prob_a;
  logic [7:0] op_prob_b;
  logic [3:0] op_row_a;
  logic [3:0] op_row_b;
  logic       op_flush;
  logic       op_fresh;
  logic       op_group_end;
  logic        dc_valid;
  logic [3:0]  dc_row;
  logic [31:0] dc_scale;
  logic        dc_zero;
  logic        dc_last;
  logic        dc_credit;
  logic        dc_done;
  logic [3:0]  dc_done_row;

  avu_sched u_sched (
    .clk(clk),
    .rst_n(sched_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[16+:SCAN_SCHED]),
    .scan_out(scan_out[16+:SCAN_SCHED]),
    .cfg_start(cfg_start),
    .cfg_thresh(cfg_thresh),
    .cfg_causal(cfg_causal),
    .cfg_qbase(cfg_qbase),
    .cfg_last_group(cfg_last_group),
    .pi_valid(pi_valid),
    .pi_data(pi_data),
    .pi_scale(pi_scale),
    .pi_credit(pi_credit),
    .vw_rows(vw_rows),
    .op_valid(op_valid),
    .op_key(op_key),
    .op_prob_a(op_prob_a),
    .op_prob_b(op_prob_b),
    .op_row_a(op_row_a),
    .op_row_b(op_row_b),
    .op_flush(op_flush),
    .op_fresh(op_fresh),
    .op_group_end(op_group_end),
    .dc_valid(dc_valid),
    .dc_row(dc_row),
    .dc_scale(dc_scale),
    .dc_zero(dc_zero),
    .dc_last(dc_last),
    .dc_credit(dc_credit),
    .dc_done(dc_done),
    .dc_done_row(dc_done_row)
  );

  // operand register and the TILES and GROUPS_DONE counters at the channel cross
  logic       op_valid_q;
  logic [9:0] op_key_q;
  logic [7:0] op_prob_a_q;
  logic [7:0] op_prob_b_q;
  logic [3:0] op_row_a_q;
  logic [3:0] op_row_b_q;
  logic       op_flush_q;
  logic       op_fresh_q;

  avu_operand_stage u_operand (
    .clk(clk),
    .rst_n(cross_rst_n),
    .job_start(cfg_start),
    .in_valid(op_valid),
    .in_key(op_key),
    .in_prob_a(op_prob_a),
    .in_prob_b(op_prob_b),
    .in_row_a(op_row_a),
    .in_row_b(op_row_b),
    .in_flush(op_flush),
    .in_fresh(op_fresh),
    .in_group_end(op_group_end),
    .out_valid(op_valid_q),
    .out_key(op_key_q),
    .out_prob_a(op_prob_a_q),
    .out_prob_b(op_prob_b_q),
    .out_row_a(op_row_a_q),
    .out_row_b(op_row_b_q),
    .out_flush(op_flush_q),
    .out_fresh(op_fresh_q),
    .tiles(tiles),
    .groups_done(groups_done)
  );

  // drain and scaling
  logic [SLICES-1:0]                dr_req;
  logic [6:0]                       dr_addr;
  logic [TAG_BITS-1:0]              dr_tag;
  logic [SLICES-1:0]                dr_rvalid;
  logic [SLICES-1:0][TAG_BITS-1:0]  dr_rtag;
  logic [SLICES-1:0][63:0]          dr_rdata;
  logic                             drain_res_valid;

  avu_drain u_drain (
    .clk(clk),
    .rst_n(cross_rst_n),
    .scan_en(scan_en),
    .dc_valid(dc_valid),
    .dc_row(dc_row),
    .dc_scale(dc_scale),
    .dc_zero(dc_zero),
    .dc_last(dc_last),
    .dc_credit(dc_credit),
    .dc_done(dc_done),
    .dc_done_row(dc_done_row),
    .dr_req(dr_req),
    .dr_addr(dr_addr),
    .dr_tag(dr_tag),
    .dr_rvalid(dr_rvalid),
    .dr_rtag(dr_rtag),
    .dr_rdata(dr_rdata),
    .res_valid(drain_res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .job_done(job_done)
  );

  // results leave only while the clk side is out of reset, like the ingress readies
  assign res_valid = drain_res_valid & clk_rst_sync_n;

  // the gated outputs are still low when clk_rst_sync_n rises, so only its asynchronous assertion reaches a port
  release_quiet: assert property (@(posedge clk) $rose(clk_rst_sync_n) |-> ~prob_ready_q & ~val_ready_q & ~drain_res_valid);

  // slices
  avu_slice u_slice0 (
    .clk(clk),
    .rst_n(cross_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[0+:SCAN_SLICE]),
    .scan_out(scan_out[0+:SCAN_SLICE]),
    .vw_valid(vw_valid),
    .vw_key(vw_key),
    .vw_data(vw_data[0+:128]),
    .op_valid(op_valid_q),
    .op_key(op_key_q),
    .op_prob_a(op_prob_a_q),
    .op_prob_b(op_prob_b_q),
    .op_row_a(op_row_a_q),
    .op_row_b(op_row_b_q),
    .op_flush(op_flush_q),
    .op_fresh(op_fresh_q),
    .dr_req(dr_req[0]),
    .dr_addr(dr_addr),
    .dr_tag(dr_tag),
    .dr_rvalid(dr_rvalid[0]),
    .dr_rtag(dr_rtag[0]),
    .dr_rdata(dr_rdata[0])
  );

  avu_slice u_slice1 (
    .clk(clk),
    .rst_n(cross_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[4+:SCAN_SLICE]),
    .scan_out(scan_out[4+:SCAN_SLICE]),
    .vw_valid(vw_valid),
    .vw_key(vw_key),
    .vw_data(vw_data[128+:128]),
    .op_valid(op_valid_q),
    .op_key(op_key_q),
    .op_prob_a(op_prob_a_q),
    .op_prob_b(op_prob_b_q),
    .op_row_a(op_row_a_q),
    .op_row_b(op_row_b_q),
    .op_flush(op_flush_q),
    .op_fresh(op_fresh_q),
    .dr_req(dr_req[1]),
    .dr_addr(dr_addr),
    .dr_tag(dr_tag),
    .dr_rvalid(dr_rvalid[1]),
    .dr_rtag(dr_rtag[1]),
    .dr_rdata(dr_rdata[1])
  );

  avu_slice u_slice2 (
    .clk(clk),
    .rst_n(cross_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[8+:SCAN_SLICE]),
    .scan_out(scan_out[8+:SCAN_SLICE]),
    .vw_valid(vw_valid),
    .vw_key(vw_key),
    .vw_data(vw_data[256+:128]),
    .op_valid(op_valid_q),
    .op_key(op_key_q),
    .op_prob_a(op_prob_a_q),
    .op_prob_b(op_prob_b_q),
    .op_row_a(op_row_a_q),
    .op_row_b(op_row_b_q),
    .op_flush(op_flush_q),
    .op_fresh(op_fresh_q),
    .dr_req(dr_req[2]),
    .dr_addr(dr_addr),
    .dr_tag(dr_tag),
    .dr_rvalid(dr_rvalid[2]),
    .dr_rtag(dr_rtag[2]),
    .dr_rdata(dr_rdata[2])
  );

  avu_slice u_slice3 (
    .clk(clk),
    .rst_n(cross_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[12+:SCAN_SLICE]),
    .scan_out(scan_out[12+:SCAN_SLICE]),
    .vw_valid(vw_valid),
    .vw_key(vw_key),
    .vw_data(vw_data[384+:128]),
    .op_valid(op_valid_q),
    .op_key(op_key_q),
    .op_prob_a(op_prob_a_q),
    .op_prob_b(op_prob_b_q),
    .op_row_a(op_row_a_q),
    .op_row_b(op_row_b_q),
    .op_flush(op_flush_q),
    .op_fresh(op_fresh_q),
    .dr_req(dr_req[3]),
    .dr_addr(dr_addr),
    .dr_tag(dr_tag),
    .dr_rvalid(dr_rvalid[3]),
    .dr_rtag(dr_rtag[3]),
    .dr_rdata(dr_rdata[3])
  );

  // the top's own chains (24 on clk, 25 on pclk) are stitched in the layout
  logic scan_unused;

  assign scan_unused = &scan_in[25:24];
  assign scan_out[25:24] = 2'b00;

  // through-bus
  avu_kvf u_kvf (
    .clk(clk),
    .in_data(kvf_i_data),
    .in_side(kvf_i_side),
    .out_data(kvf_o_data),
    .out_side(kvf_o_side)
  );

endmodule
