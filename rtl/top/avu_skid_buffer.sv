module avu_skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             open,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             load_main;
  logic             spare_valid_next;

  assign accept = in_valid & in_ready;
  assign load_main = ~out_valid | out_ready;

  always_comb begin
    if (load_main) begin
      spare_valid_next = 1'b0;
    end else begin
      spare_valid_next = spare_valid | accept;
    end
  end

  // ready is registered, so a held output takes one more beat into the spare entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (load_main) begin
        out_valid <= spare_valid | accept;
      end
      spare_valid <= spare_valid_next;
      in_ready <= ~spare_valid_next & open;
    end
  end

  // data registers load without looking at in_valid, which keeps the input port off their enables
  always_ff @(posedge clk) begin
    if (load_main) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (~spare_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
