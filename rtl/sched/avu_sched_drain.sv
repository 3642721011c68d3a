module avu_sched_drain
  import avu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            walk_valid,
  input  logic            walk_last,
  input  logic [31:0]     walk_scale [ROWS],
  input  logic [ROWS-1:0] walk_zero,
  input  logic            load,
  output logic            table_free,

  input  logic            flush_valid,
  input  logic [3:0]      flush_row_a,
  input  logic [3:0]      flush_row_b,
  output logic [ROWS-1:0] undrained,
  output logic [ROWS-1:0] uncommanded,

  input  logic            credit,
  input  logic            done,
  input  logic [3:0]      done_row,

  output logic            dc_valid,
  output logic [3:0]      dc_row,
  output logic [31:0]     dc_scale,
  output logic            dc_zero,
  output logic            dc_last
);

  localparam int DELAY_BITS = $clog2(DRAIN_DELAY + 1);
  localparam int CREDIT_BITS = $clog2(DC_CREDITS + 1);

  // rows whose last window has been flushed, with the time since
  // the flush event is seen in the cycle the flush beat is on the outputs. the count starts one edge
  // later at DRAIN_DELAY - 2, and a command leaves one cycle after it reaches zero, so no command is
  // less than DRAIN_DELAY cycles behind the flush beat
  logic [ROWS-1:0]       flushed;
  logic [DELAY_BITS-1:0] delay [ROWS];
  logic [ROWS-1:0]       row_ready;
  logic [ROWS-1:0]       flush_hit;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      flush_hit[r] = flush_valid && (flush_row_a == 4'(r) || flush_row_b == 4'(r));
      row_ready[r] = flushed[r] && delay[r] == '0;
    end
  end

  assign uncommanded = flushed;

  // command source
  // rows of the walked group are commanded straight from the walk-side table once every row of the
  // copied group has gone. at the copy the rows still due move to the drain-side table and the row
  // count carries on
  logic                   table_valid;
  logic                   table_last;
  logic [31:0]            table_scale [ROWS];
  logic [ROWS-1:0]        table_zero;
  logic                   walk_done;
  logic [3:0]             row;
  logic                   source_valid;
  logic                   source_last;
  logic [31:0]            source_scale;
  logic                   source_zero;
  logic [CREDIT_BITS-1:0] credits;
  logic                   issue;
  logic                   row_last;

  assign table_free = !table_valid;
  assign source_valid = table_valid || (walk_valid && !walk_done);
  assign source_last = table_valid ? table_last : walk_last;
  assign source_scale = table_valid ? table_scale[row] : walk_scale[row];
  assign source_zero = table_valid ? table_zero[row] : walk_zero[row];
  assign row_last = row == 4'd15;
  assign issue = source_valid && credits != '0 && (source_zero || row_ready[row]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushed <= '0;
      undrained <= '0;
      table_valid <= 1'b0;
      table_last <= 1'b0;
      walk_done <= 1'b0;
      row <= '0;
      credits <= CREDIT_BITS'(DC_CREDITS);
      dc_valid <= 1'b0;
      dc_row <= '0;
      dc_zero <= 1'b0;
      dc_last <= 1'b0;
      for (int r = 0; r < ROWS; r++) begin
        delay[r] <= '0;
      end
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        if (flush_hit[r]) begin
          flushed[r] <= 1'b1;
          delay[r] <= DELAY_BITS'(DRAIN_DELAY - 2);
        end else begin
          if (issue && !source_zero && row == 4'(r)) begin
            flushed[r] <= 1'b0;
          end
          if (delay[r] != '0) begin
            delay[r] <= delay[r] - 1'b1;
          end
        end

        if (flush_hit[r]) begin
          undrained[r] <= 1'b1;
        end else if (done && done_row == 4'(r)) begin
          undrained[r] <= 1'b0;
        end
      end

      credits <= credits + CREDIT_BITS'(credit) - CREDIT_BITS'(issue);

      if (issue) begin
        row <= row + 1'b1;
      end

      if (issue && row_last && table_valid) begin
        table_valid <= 1'b0;
      end

      if (load) begin
        table_valid <= !(walk_done || (issue && row_last));
        table_last <= walk_last;
        walk_done <= 1'b0;
      end else if (issue && row_last && !table_valid) begin
        walk_done <= 1'b1;
      end

      dc_valid <= issue;
      if (issue) begin
        dc_row <= row;
        dc_zero <= source_zero;
        dc_last <= source_last && row_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      table_zero <= walk_zero;
      for (int r = 0; r < ROWS; r++) begin
        table_scale[r] <= walk_scale[r];
      end
    end
    if (issue) begin
      dc_scale <= source_scale;
    end
  end

  always_ff @(posedge clk) begin
    // the reset reaches this module through several registers, and a random start is no reachable state
    if (rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 4) && $past(rst_n, 8)) begin
      assert (!(load && table_valid))
        else $error("drain table loaded while still in use");
      assert (!(load && !walk_valid))
        else $error("drain table loaded with no group walked");
      assert (!(done && !undrained[done_row]))
        else $error("drain done for a row that holds no undrained data");
      assert (!(credit && !issue && credits == CREDIT_BITS'(DC_CREDITS)))
        else $error("drain command credit returned beyond the limit");
      for (int r = 0; r < ROWS; r++) begin
        assert (!(flush_hit[r] && done && done_row == 4'(r)))
          else $error("row flushed and drained in the same cycle");
      end
    end
  end

endmodule
