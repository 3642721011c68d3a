module avu_sched_pairing
  import avu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            job_start,

  input  logic            built_valid,
  input  logic            built_bank,
  input  logic [6:0]      overlap [ROWS][ROWS],
  input  logic [6:0]      row_tiles [ROWS],
  input  logic            counts_written,

  output logic            paired_valid,
  output logic            paired_bank,
  output logic [3:0]      pair_row_a [2][PAIRS],
  output logic [3:0]      pair_row_b [2][PAIRS],
  output logic [6:0]      pair_tiles [2][PAIRS],
  output logic [ROWS-1:0] row_zero [2]
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    CHOOSE,
    FINISH
  } state_t;

  function automatic logic [3:0] lowest_row(input logic [ROWS-1:0] rows);
    lowest_row = '0;
    for (int i = ROWS - 1; i >= 0; i--) begin
      if (rows[i]) begin
        lowest_row = 4'(i);
      end
    end
  endfunction

  state_t          state;
  logic            bank;
  logic [1:0]      built;
  logic [ROWS-1:0] paired;
  logic [3:0]      anchor;
  logic [ROWS-1:0] anchor_select;
  logic [2:0]      step;

  // anchor's counts
  // the anchor is also kept one-hot, because it selects among 120 counts
  logic [6:0]      read_count [ROWS];
  logic [ROWS-1:0] unpaired_after;
  logic [3:0]      first_free;
  logic [3:0]      second_free;

  assign unpaired_after = ~paired & ~anchor_select;
  assign first_free = lowest_row(unpaired_after);
  assign second_free = lowest_row(unpaired_after & ~(ROWS'(1) << first_free));

  always_comb begin
    for (int j = 0; j < ROWS; j++) begin
      read_count[j] = '0;
      for (int i = 0; i < j; i++) begin
        read_count[j] = read_count[j] | ({7{anchor_select[i]}} & overlap[i][j]);
      end
    end
  end

  // best partner
  // a tree of strict comparisons in which the left input always holds the lower rows, so a tie goes to
  // the lower row. the read cycle narrows the 16 rows to 4, the choice takes the last two levels
  function automatic logic right_wins(input logic left_valid, input logic [6:0] left_count,
                                      input logic right_valid, input logic [6:0] right_count);
    right_wins = right_valid && (!left_valid || right_count > left_count);
  endfunction

  logic            narrow_valid [3][ROWS];
  logic [6:0]      narrow_count [3][ROWS];
  logic [3:0]      narrow_row [3][ROWS];
  logic            held_valid [4];
  logic [6:0]      held_count [4];
  logic [3:0]      held_row [4];
  logic [3:0]      held_first;
  logic [3:0]      held_second;
  logic            final_valid [3][4];
  logic [6:0]      final_count [3][4];
  logic [3:0]      final_row [3][4];
  logic [3:0]      winner;
  logic [6:0]      winner_count;

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      for (int n = 0; n < ROWS; n++) begin
        narrow_valid[l][n] = 1'b0;
        narrow_count[l][n] = '0;
        narrow_row[l][n] = '0;
      end
    end

    for (int j = 0; j < ROWS; j++) begin
      narrow_valid[0][j] = unpaired_after[j];
      narrow_count[0][j] = read_count[j];
      narrow_row[0][j] = 4'(j);
    end

    for (int l = 1; l < 3; l++) begin
      for (int n = 0; n < (ROWS >> l); n++) begin
        if (right_wins(narrow_valid[l-1][2*n], narrow_count[l-1][2*n], narrow_valid[l-1][2*n+1], narrow_count[l-1][2*n+1])) begin
          narrow_valid[l][n] = 1'b1;
          narrow_count[l][n] = narrow_count[l-1][2*n+1];
          narrow_row[l][n] = narrow_row[l-1][2*n+1];
        end else begin
          narrow_valid[l][n] = narrow_valid[l-1][2*n];
          narrow_count[l][n] = narrow_count[l-1][2*n];
          narrow_row[l][n] = narrow_row[l-1][2*n];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == READ) begin
      for (int n = 0; n < 4; n++) begin
        held_valid[n] <= narrow_valid[2][n];
        held_count[n] <= narrow_count[2][n];
        held_row[n] <= narrow_row[2][n];
      end
      held_first <= first_free;
      held_second <= second_free;
    end
  end

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      for (int n = 0; n < 4; n++) begin
        final_valid[l][n] = 1'b0;
        final_count[l][n] = '0;
        final_row[l][n] = '0;
      end
    end

    for (int n = 0; n < 4; n++) begin
      final_valid[0][n] = held_valid[n];
      final_count[0][n] = held_count[n];
      final_row[0][n] = held_row[n];
    end

    for (int l = 1; l < 3; l++) begin
      for (int n = 0; n < (4 >> l); n++) begin
        if (right_wins(final_valid[l-1][2*n], final_count[l-1][2*n], final_valid[l-1][2*n+1], final_count[l-1][2*n+1])) begin
          final_valid[l][n] = 1'b1;
          final_count[l][n] = final_count[l-1][2*n+1];
          final_row[l][n] = final_row[l-1][2*n+1];
        end else begin
          final_valid[l][n] = final_valid[l-1][2*n];
          final_count[l][n] = final_count[l-1][2*n];
          final_row[l][n] = final_row[l-1][2*n];
        end
      end
    end
  end

  assign winner = final_row[2][0];
  assign winner_count = final_count[2][0];

  // union tile count of the formed pair, one cycle after its choice
  logic       formed_valid;
  logic [2:0] formed_step;
  logic [3:0] formed_row_a;
  logic [3:0] formed_row_b;
  logic [6:0] formed_overlap;
  logic [6:0] formed_tiles;

  assign formed_tiles = row_tiles[formed_row_a] + row_tiles[formed_row_b] - formed_overlap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      bank <= 1'b0;
      built <= '0;
      paired_valid <= 1'b0;
      paired_bank <= 1'b0;
      formed_valid <= 1'b0;
    end else if (job_start) begin
      state <= IDLE;
      bank <= 1'b0;
      built <= '0;
      paired_valid <= 1'b0;
      formed_valid <= 1'b0;
    end else begin
      paired_valid <= 1'b0;
      formed_valid <= state == CHOOSE;

      if (built_valid) begin
        built[built_bank] <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (built[bank]) begin
            built[bank] <= 1'b0;
            state <= READ;
          end
        end

        READ: state <= CHOOSE;

        CHOOSE: state <= (step == 3'(PAIRS - 1)) ? FINISH : READ;

        FINISH: begin
          paired_valid <= 1'b1;
          paired_bank <= bank;
          bank <= !bank;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      paired <= '0;
      anchor <= '0;
      anchor_select <= ROWS'(1);
      step <= '0;
    end

    if (state == CHOOSE) begin
      pair_row_a[bank][step] <= anchor;
      pair_row_b[bank][step] <= winner;
      paired <= paired | (ROWS'(1) << anchor) | (ROWS'(1) << winner);
      anchor <= (winner == held_first) ? held_second : held_first;
      anchor_select <= ROWS'(1) << ((winner == held_first) ? held_second : held_first);
      step <= step + 1'b1;
      formed_step <= step;
      formed_row_a <= anchor;
      formed_row_b <= winner;
      formed_overlap <= winner_count;
    end

    if (formed_valid) begin
      pair_tiles[bank][formed_step] <= formed_tiles;
      row_zero[bank][formed_row_a] <= formed_tiles == '0;
      row_zero[bank][formed_row_b] <= formed_tiles == '0;
    end
  end

  always_ff @(posedge clk) begin
    // the reset reaches this module through several registers, and a random start is no reachable state
    if (rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 4) && $past(rst_n, 8)) begin
      assert (!(state == CHOOSE && !final_valid[2][0]))
        else $error("pairing step without a candidate");
      assert (!(counts_written && state != IDLE))
        else $error("overlap counts rewritten while a group is being paired");
    end
  end

endmodule
