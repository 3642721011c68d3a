module avu_sched_ingress
  import avu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         push,
  input  logic [127:0] push_data,
  input  logic [31:0]  push_scale,

  input  logic         pop,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [31:0]  head_scale,

  output logic         credit
);

  localparam int POINTER_BITS = $clog2(PI_CREDITS);

  logic [127:0]          data_store [PI_CREDITS];
  logic [31:0]           scale_store [PI_CREDITS];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  assign head_valid = count != '0;

  always_comb begin
    head_data = data_store[0];
    head_scale = scale_store[0];
    for (int i = 1; i < PI_CREDITS; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        head_data = data_store[i];
        head_scale = scale_store[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      data_store[write_pointer] <= push_data;
      scale_store[write_pointer] <= push_scale;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(PI_CREDITS - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(PI_CREDITS - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
      credit <= pop;
    end
  end

  // the top sends only against credit, so a full buffer never sees a push without a pop
  always_ff @(posedge clk) begin
    // the reset reaches this module through several registers, and a random start is no reachable state
    if (rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 4) && $past(rst_n, 8)) begin
      assert (!(push && !pop && count == (POINTER_BITS + 1)'(PI_CREDITS)))
        else $error("probability input buffer overflow");
      assert (!(pop && !head_valid))
        else $error("probability input buffer underflow");
    end
  end

endmodule
