// Late change 3 as the metal-only stage builds it: the ISSUE register, the clk copy of its bit and the mask
// of the row count, written over the signals that the ECO revision's routed top already carries. Registers
// come in by their inverted outputs, as the flops drive them, and the values that the change takes over
// (the error and read-data bit at their ports, the row count at the scheduler's pins) by their old nets.
module avu_metal_patch (
  input  logic        clk,
  input  logic        pclk,

  input  logic        preset_q_n_n,
  input  logic        clk_rst_sync_n_n,
  input  logic        pending_n,
  input  logic        request_n,
  input  logic        acknowledge_sync_n,
  input  logic        busy_sync_n,
  input  logic        cfg_start_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic        pwdata0,
  input  logic        pready,

  input  logic        error_old,
  input  logic        read_data0_old,
  input  logic [9:0]  rows,

  output logic        pslverr,
  output logic        prdata0,
  output logic [9:0]  sched_rows,
  output logic        revision0
);

  logic preset_q_n;
  logic busy;
  logic setup;
  logic complete;
  logic issue_word;

  assign preset_q_n = ~preset_q_n_n;
  assign busy = ~request_n | ~acknowledge_sync_n | ~busy_sync_n;
  assign setup = psel & (~penable | pending_n);
  assign complete = psel & penable & pready;
  assign issue_word = paddr == 12'h028;

  // ISSUE and its answer, beside the existing access logic
  logic issue_whole_block;
  logic issue_accepted;
  logic issue_read;

  // the ports keep a buffer of their own, as every port has one
  BUFx2_ASAP7_75t_R u_pslverr_buffer (
    .A(error_old & ~issue_accepted),
    .Y(pslverr)
  );

  BUFx2_ASAP7_75t_R u_prdata_buffer (
    .A(read_data0_old | issue_read),
    .Y(prdata0)
  );

  always_ff @(posedge pclk) begin
    if (!preset_q_n) begin
      issue_whole_block <= 1'b0;
      issue_accepted <= 1'b0;
      issue_read <= 1'b0;
    end else begin
      if (setup) begin
        issue_accepted <= issue_word & ~(pwrite & busy);
        issue_read <= issue_word & ~pwrite & issue_whole_block;
      end
      if (complete & ~pending_n & pwrite & ~pslverr & issue_word) begin
        issue_whole_block <= pwdata0;
      end
    end
  end

  // The clk copy, taken with the configuration, is cleared by the clk reset. Its select and reset stand as
  // cells, so that they can sit beside the copy: the select of the complements gives the complement.
  // The copy stands at the scheduler's pins, and the start pulse, the reset and ISSUE reach it over some
  // 130 um through repeaters at their sources, which the gates of a cluster could not drive within the
  // slew limit.
  logic cfg_whole_block;
  logic cfg_start;
  logic cfg_start_far_n;
  logic reset_far_n;
  logic issue_far_n;
  logic whole_block_next_n;
  logic whole_block_next;

  BUFx2_ASAP7_75t_R u_start_repeater (
    .A(cfg_start_n),
    .Y(cfg_start_far_n)
  );

  BUFx2_ASAP7_75t_R u_reset_repeater (
    .A(clk_rst_sync_n_n),
    .Y(reset_far_n)
  );

  BUFx2_ASAP7_75t_R u_issue_repeater (
    .A(~issue_whole_block),
    .Y(issue_far_n)
  );

  INVx1_ASAP7_75t_R u_whole_block_start (
    .A(cfg_start_far_n),
    .Y(cfg_start)
  );

  AO22x1_ASAP7_75t_R u_whole_block_select (
    .A1(cfg_start),
    .A2(issue_far_n),
    .B1(cfg_start_far_n),
    .B2(~cfg_whole_block),
    .Y(whole_block_next_n)
  );

  NOR2x1_ASAP7_75t_R u_whole_block_reset (
    .A(whole_block_next_n),
    .B(reset_far_n),
    .Y(whole_block_next)
  );

  always_ff @(posedge clk) begin
    cfg_whole_block <= whole_block_next;
  end

  // The mask sits at the scheduler's pins, one AO22 a bit with its second pair tied low, as many as the
  // clusters there hold, behind a buffer of the copy.
  logic whole_block_n;

  BUFx2_ASAP7_75t_R u_whole_block_buffer (
    .A(~cfg_whole_block),
    .Y(whole_block_n)
  );

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_mask
    AO22x1_ASAP7_75t_R u_mask (
      .A1(rows[bit_index]),
      .A2(whole_block_n),
      .B1(1'b0),
      .B2(1'b0),
      .Y(sched_rows[bit_index])
    );
  end

  assign sched_rows[9:8] = rows[9:8] & {2{whole_block_n}};
  assign revision0 = 1'b1;

endmodule
