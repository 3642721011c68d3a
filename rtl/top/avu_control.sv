module avu_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        request_read,
  input  logic        request_groups,
  output logic        acknowledge,
  output logic        busy,
  output logic        in_reset,
  output logic [31:0] counter_value,

  input  logic [7:0]  apb_thresh,
  input  logic        apb_causal,
  input  logic [11:0] apb_qbase,
  input  logic [7:0]  apb_last_group,

  output logic        cfg_start,
  output logic [7:0]  cfg_thresh,
  output logic        cfg_causal,
  output logic [11:0] cfg_qbase,
  output logic [7:0]  cfg_last_group,

  input  logic [31:0] tiles,
  input  logic [15:0] groups_done,
  input  logic        job_done
);

  // request from pclk
  logic request_sync;

  avu_sync2 u_sync_request (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  // after a reset the acknowledge follows the request until the request has been seen low once
  logic armed;
  logic new_request;
  logic start_event;
  logic read_event;

  assign new_request = armed & request_sync & ~acknowledge;
  assign start_event = new_request & ~request_read & ~busy;
  assign read_event = new_request & request_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!armed) begin
      armed <= ~request_sync;
      acknowledge <= request_sync;
    end else if (new_request) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // reset status, held for 32 cycles after release so that pclk samples it
  logic [4:0] reset_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
      reset_hold <= '0;
    end else if (in_reset) begin
      reset_hold <= reset_hold + 5'd1;
      if (&reset_hold) begin
        in_reset <= 1'b0;
      end
    end
  end

  // job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      cfg_start <= 1'b0;
    end else begin
      cfg_start <= start_event;
      if (start_event) begin
        busy <= 1'b1;
      end else if (job_done) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_thresh <= '0;
      cfg_causal <= 1'b0;
      cfg_qbase <= '0;
      cfg_last_group <= '0;
    end else if (start_event) begin
      cfg_thresh <= apb_thresh;
      cfg_causal <= apb_causal;
      cfg_qbase <= apb_qbase;
      cfg_last_group <= apb_last_group;
    end
  end

  // the counts arrive from the channel cross through one register, so a read returns them as they were
  // two cycles before its clk edge, still within the access
  logic [31:0] tiles_q;
  logic [15:0] groups_done_q;

  always_ff @(posedge clk) begin
    tiles_q <= tiles;
    groups_done_q <= groups_done;
  end

  // the holding register has no reset: pclk may take it while the request or the acknowledge is high, also
  // when a clk reset meets the read, so it keeps the capture from before the reset
  always_ff @(posedge clk) begin
    if (read_event) begin
      counter_value <= request_groups ? {16'd0, groups_done_q} : tiles_q;
    end
  end

  start_while_busy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 1) === 1'b1 && $past(rst_n, 2) === 1'b1 && (new_request & ~request_read) |-> ~busy);

endmodule
