module avu_sched_drain
  import avu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            load,
  input  logic            load_last,
  input  logic [31:0]     load_scale [ROWS],
  input  logic [ROWS-1:0] load_zero,
  output logic            table_free,

  input  logic            flush_valid,
  input  logic [3:0]      flush_row_a,
  input  logic [3:0]      flush_row_b,
  output logic [ROWS-1:0] undrained,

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

  // drain-side table, shifted down one row per command
  logic                   table_valid;
  logic                   table_last;
  logic [3:0]             row;
  logic [31:0]            table_scale [ROWS];
  logic [ROWS-1:0]        table_zero;
  logic [CREDIT_BITS-1:0] credits;
  logic                   issue;

  assign table_free = !table_valid;
  assign issue = table_valid && credits != '0 && (table_zero[0] || row_ready[row]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushed <= '0;
      undrained <= '0;
      table_valid <= 1'b0;
      table_last <= 1'b0;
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
          if (issue && !table_zero[0] && row == 4'(r)) begin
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

      if (load) begin
        table_valid <= 1'b1;
        table_last <= load_last;
        row <= '0;
      end else if (issue) begin
        row <= row + 1'b1;
        if (row == 4'd15) begin
          table_valid <= 1'b0;
        end
      end

      dc_valid <= issue;
      if (issue) begin
        dc_row <= row;
        dc_zero <= table_zero[0];
        dc_last <= table_last && row == 4'd15;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      table_zero <= load_zero;
      for (int r = 0; r < ROWS; r++) begin
        table_scale[r] <= load_scale[r];
      end
    end else if (issue) begin
      table_zero <= table_zero >> 1;
      for (int r = 0; r < ROWS - 1; r++) begin
        table_scale[r] <= table_scale[r + 1];
      end
    end
    if (issue) begin
      dc_scale <= table_scale[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(load && table_valid))
        else $error("drain table loaded while still in use");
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
