module avu_kvf (
  input  logic         clk,
  input  logic [511:0] in_data,
  input  logic [23:0]  in_side,
  output logic [511:0] out_data,
  output logic [23:0]  out_side
);

  // west strip
  logic [511:0] stage1_data;
  logic [23:0]  stage1_side;

  // east strip
  logic [511:0] stage2_data;
  logic [23:0]  stage2_side;

  always_ff @(posedge clk) begin
    stage1_data <= in_data;
    stage1_side <= in_side;
    stage2_data <= stage1_data;
    stage2_side <= stage1_side;
  end

  assign out_data = stage2_data;
  assign out_side = stage2_side;

endmodule
