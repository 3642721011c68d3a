module avu_slice_drain_queue
  import avu_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,

  input  logic                push,
  input  logic [6:0]          push_address,
  input  logic [TAG_BITS-1:0] push_tag,

  input  logic                pop,
  output logic                head_valid,
  output logic [6:0]          head_address,
  output logic [TAG_BITS-1:0] head_tag
);

  localparam int POINTER_BITS = $clog2(RETURN_SLOTS);

  logic [6:0]              entry_address [RETURN_SLOTS];
  logic [TAG_BITS-1:0]     entry_tag [RETURN_SLOTS];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_address[write_pointer] <= push_address;
      entry_tag[write_pointer] <= push_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign head_valid = count != '0;
  assign head_address = entry_address[read_pointer];
  assign head_tag = entry_tag[read_pointer];

  // checks
  always_ff @(posedge clk) begin
    // the reset reaches this module through several registers, and a random start is no reachable state
    if (reset_n && $past(reset_n, 1) && $past(reset_n, 2) && $past(reset_n, 4) && $past(reset_n, 8)) begin
      assert (!(push && !pop && count == (POINTER_BITS + 1)'(RETURN_SLOTS)))
        else $error("drain queue overflow");
      assert (!(pop && !head_valid))
        else $error("drain queue read while empty");
    end
  end

endmodule
