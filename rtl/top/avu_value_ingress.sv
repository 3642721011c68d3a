module avu_value_ingress
  import avu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         job_active,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,

  output logic         vw_valid,
  output logic [9:0]   vw_key,
  output logic [511:0] vw_data,
  output logic [10:0]  vw_rows
);

  logic [10:0] rows;
  logic [10:0] taken;
  logic        accept;

  assign accept = in_valid & in_ready;
  assign taken = rows + {10'd0, vw_valid};

  // rows counts the rows already passed on, so the input port reaches only the ready and the north register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows <= '0;
      in_ready <= 1'b0;
      vw_valid <= 1'b0;
    end else begin
      if (!job_active) begin
        rows <= '0;
      end else begin
        rows <= taken;
      end
      in_ready <= job_active & (taken != 11'(KEYS)) & ~(accept & (taken == 11'(KEYS - 1)));
      vw_valid <= accept;
    end
  end

  // north edge register, loaded every cycle because vw_valid qualifies it
  always_ff @(posedge clk) begin
    vw_data <= in_data;
  end

  // held at zero between jobs, so u_sched sees zero together with cfg_start
  assign vw_key = rows[9:0];
  assign vw_rows = rows;

  row_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 1) === 1'b1 && $past(rst_n, 2) === 1'b1 |-> (rows <= 11'(KEYS)));

endmodule
