module avu_operand_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        job_start,

  input  logic        in_valid,
  input  logic [9:0]  in_key,
  input  logic [7:0]  in_prob_a,
  input  logic [7:0]  in_prob_b,
  input  logic [3:0]  in_row_a,
  input  logic [3:0]  in_row_b,
  input  logic        in_flush,
  input  logic        in_fresh,
  input  logic        in_group_end,

  output logic        out_valid,
  output logic [9:0]  out_key,
  output logic [7:0]  out_prob_a,
  output logic [7:0]  out_prob_b,
  output logic [3:0]  out_row_a,
  output logic [3:0]  out_row_b,
  output logic        out_flush,
  output logic        out_fresh,

  output logic [31:0] tiles,
  output logic [15:0] groups_done
);

  logic out_group_end;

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

  // counters beside the register they count. They clear one cycle after the start pulse, and no beat or
  // group end reaches this register that early in a job.
  logic        start_q;
  logic [3:0]  tile_beats;
  logic        tile_done;
  logic [31:0] tiles_plus;

  assign tile_done = out_valid & (&tile_beats);

  // the incremented tile count is registered ahead of use to keep its carry chain off the enable. A tile ends
  // at most every 16 cycles, so the sum is current whenever it is taken.
  always_ff @(posedge clk) begin
    tiles_plus <= tiles + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      tile_beats <= '0;
      tiles <= '0;
      groups_done <= '0;
    end else begin
      start_q <= job_start;
      if (start_q) begin
        tile_beats <= '0;
        tiles <= '0;
        groups_done <= '0;
      end else begin
        if (out_valid) begin
          tile_beats <= tile_beats + 4'd1;
        end
        if (tile_done) begin
          tiles <= tiles_plus;
        end
        if (out_group_end) begin
          groups_done <= groups_done + 16'd1;
        end
      end
    end
  end

  quiet_after_start: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 1) === 1'b1 && $past(rst_n, 2) === 1'b1 && (start_q) |-> ~out_valid & ~out_group_end);
  tiles_sum_current: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 1) === 1'b1 && $past(rst_n, 2) === 1'b1 && (tile_done) |-> tiles_plus == tiles + 32'd1);

endmodule
