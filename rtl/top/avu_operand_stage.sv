module avu_operand_stage (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       in_valid,
  input  logic [9:0] in_key,
  input  logic [7:0] in_prob_a,
  input  logic [7:0] in_prob_b,
  input  logic [3:0] in_row_a,
  input  logic [3:0] in_row_b,
  input  logic       in_flush,
  input  logic       in_fresh,
  input  logic       in_group_end,

  output logic       out_valid,
  output logic [9:0] out_key,
  output logic [7:0] out_prob_a,
  output logic [7:0] out_prob_b,
  output logic [3:0] out_row_a,
  output logic [3:0] out_row_b,
  output logic       out_flush,
  output logic       out_fresh,
  output logic       out_group_end
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_flush <= 1'b0;
      out_fresh <= 1'b0;
      out_group_end <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_flush <= in_flush;
      out_fresh <= in_fresh;
      out_group_end <= in_group_end;
    end
  end

  always_ff @(posedge clk) begin
    out_key <= in_key;
    out_prob_a <= in_prob_a;
    out_prob_b <= in_prob_b;
    out_row_a <= in_row_a;
    out_row_b <= in_row_b;
  end

endmodule
