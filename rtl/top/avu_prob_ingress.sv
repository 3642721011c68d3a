module avu_prob_ingress
  import avu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         job_start,
  input  logic [7:0]   last_group,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [31:0]  in_scale,

  output logic         pi_valid,
  output logic [127:0] pi_data,
  output logic [31:0]  pi_scale,
  input  logic         pi_credit
);

  // beats still expected in this job
  logic [18:0] beats_left;
  logic        accept;
  logic        more_expected;

  assign accept = in_valid & in_ready;

  always_comb begin
    if (job_start) begin
      more_expected = 1'b1;
    end else if (accept) begin
      more_expected = |beats_left[18:1];
    end else begin
      more_expected = |beats_left;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= '0;
    end else if (job_start) begin
      beats_left <= {{1'b0, last_group} + 9'd1, 10'd0};
    end else if (accept) begin
      beats_left <= beats_left - 19'd1;
    end
  end

  // west edge skid buffer
  logic         held_valid;
  logic [159:0] held_data;
  logic         send;
  logic [2:0]   credits;
  logic [2:0]   credits_next;
  logic         credit_available;

  assign send = held_valid & credit_available;
  assign credits_next = credits - 3'(send) + 3'(pi_credit);

  avu_skid_buffer #(
    .WIDTH(160)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .open(more_expected),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data({in_scale, in_data}),
    .out_valid(held_valid),
    .out_ready(credit_available),
    .out_data(held_data)
  );

  // beats to u_sched against its input FIFO credits; the flag is kept as a register because it also loads the
  // 160-bit skid buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(PI_CREDITS);
      credit_available <= 1'b1;
      pi_valid <= 1'b0;
    end else begin
      credits <= credits_next;
      credit_available <= credits_next != 3'd0;
      pi_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      pi_data <= held_data[127:0];
      pi_scale <= held_data[159:128];
    end
  end

  credit_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 1) === 1'b1 && $past(rst_n, 2) === 1'b1 |-> (credits <= 3'(PI_CREDITS)));

endmodule
