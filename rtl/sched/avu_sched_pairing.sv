module avu_sched_pairing
  import avu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             job_start,

  input  logic             built_valid,
  input  logic             built_bank,

  output logic             port_active,
  output logic             port_bank,
  output logic [3:0]       port_row,
  input  logic [TILES-1:0] port_mask,

  output logic             paired_valid,
  output logic             paired_bank,
  output logic [3:0]       pair_row_a [2][PAIRS],
  output logic [3:0]       pair_row_b [2][PAIRS],
  output logic [6:0]       pair_tiles [2][PAIRS],
  output logic [ROWS-1:0]  row_zero [2]
);

  typedef enum logic [2:0] {
    IDLE,
    ANCHOR,
    ISSUE,
    SETTLE,
    RESOLVE,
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

  function automatic logic [ROWS-1:0] rows_above(input logic [3:0] row);
    for (int i = 0; i < ROWS; i++) begin
      rows_above[i] = 4'(i) > row;
    end
  endfunction

  function automatic logic [3:0] popcount8(input logic [7:0] bits);
    popcount8 = '0;
    for (int i = 0; i < 8; i++) begin
      popcount8 = popcount8 + 4'(bits[i]);
    end
  endfunction

  state_t           state;
  logic             bank;
  logic [1:0]       built;
  logic [ROWS-1:0]  paired;
  logic [ROWS-1:0]  candidates;
  logic [3:0]       anchor;
  logic [2:0]       step;
  logic [TILES-1:0] anchor_mask;

  // overlap pipeline: masked AND (or OR for a formed pair), popcount by byte, then the sum
  logic             p2_valid;
  logic             p2_union;
  logic [3:0]       p2_row;
  logic [3:0]       p2_anchor;
  logic [2:0]       p2_step;
  logic [TILES-1:0] p2_bits;
  logic             p3_valid;
  logic             p3_union;
  logic [3:0]       p3_row;
  logic [3:0]       p3_anchor;
  logic [2:0]       p3_step;
  logic [3:0]       p3_partial [8];
  logic             p4_valid;
  logic             p4_union;
  logic [3:0]       p4_row;
  logic [3:0]       p4_anchor;
  logic [2:0]       p4_step;
  logic [6:0]       p4_count;

  logic             best_valid;
  logic [3:0]       best_row;
  logic [6:0]       best_count;

  // the row to read next is kept in port_row (anchor, then each candidate, then the winner),
  // so the mask read is selected straight from flops
  logic [3:0]       best_row_next;
  logic [ROWS-1:0]  anchor_candidates;
  logic [3:0]       following;
  logic             pipe_empty;
  logic [ROWS-1:0]  paired_next;

  assign anchor_candidates = ~paired & rows_above(anchor);
  assign following = lowest_row(candidates);
  assign pipe_empty = !p2_valid && !p3_valid && !p4_valid;
  assign best_row_next = (p4_valid && !p4_union && (!best_valid || p4_count > best_count)) ? p4_row : best_row;
  assign paired_next = paired | (ROWS'(1) << anchor) | (ROWS'(1) << best_row);

  assign port_active = state != IDLE;
  assign port_bank = bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      bank <= 1'b0;
      built <= '0;
      paired_valid <= 1'b0;
      paired_bank <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
      best_valid <= 1'b0;
    end else if (job_start) begin
      state <= IDLE;
      bank <= 1'b0;
      built <= '0;
      paired_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
      best_valid <= 1'b0;
    end else begin
      paired_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;

      if (built_valid) begin
        built[built_bank] <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (built[bank]) begin
            built[bank] <= 1'b0;
            state <= ANCHOR;
          end
        end

        ANCHOR: begin
          best_valid <= 1'b0;
          state <= ISSUE;
        end

        ISSUE: begin
          p2_valid <= 1'b1;
          if (candidates == '0) begin
            state <= SETTLE;
          end
        end

        SETTLE: begin
          if (pipe_empty) begin
            state <= RESOLVE;
          end
        end

        RESOLVE: begin
          p2_valid <= 1'b1;
          state <= (step == 3'(PAIRS - 1)) ? FINISH : ANCHOR;
        end

        FINISH: begin
          if (pipe_empty) begin
            paired_valid <= 1'b1;
            paired_bank <= bank;
            bank <= !bank;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase

      // best partner so far; candidates arrive in row order, so a tie keeps the lower row
      if (p4_valid && !p4_union && (!best_valid || p4_count > best_count)) begin
        best_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        paired <= '0;
        anchor <= '0;
        step <= '0;
        port_row <= '0;
      end

      ANCHOR: begin
        anchor_mask <= port_mask;
        port_row <= lowest_row(anchor_candidates);
        candidates <= anchor_candidates & (anchor_candidates - 1'b1);
      end

      ISSUE: begin
        port_row <= (candidates == '0) ? best_row_next : following;
        candidates <= candidates & (candidates - 1'b1);
        p2_union <= 1'b0;
        p2_row <= port_row;
        p2_anchor <= anchor;
        p2_step <= step;
        p2_bits <= anchor_mask & port_mask;
      end

      SETTLE: begin
        port_row <= best_row_next;
      end

      RESOLVE: begin
        pair_row_a[bank][step] <= anchor;
        pair_row_b[bank][step] <= best_row;
        paired <= paired_next;
        anchor <= lowest_row(~paired_next);
        port_row <= lowest_row(~paired_next);
        step <= step + 1'b1;
        p2_union <= 1'b1;
        p2_row <= best_row;
        p2_anchor <= anchor;
        p2_step <= step;
        p2_bits <= anchor_mask | port_mask;
      end

      default: begin
      end
    endcase

    p3_union <= p2_union;
    p3_row <= p2_row;
    p3_anchor <= p2_anchor;
    p3_step <= p2_step;
    for (int i = 0; i < 8; i++) begin
      p3_partial[i] <= popcount8(p2_bits[8*i +: 8]);
    end

    p4_union <= p3_union;
    p4_row <= p3_row;
    p4_anchor <= p3_anchor;
    p4_step <= p3_step;
    p4_count <= 7'(p3_partial[0]) + 7'(p3_partial[1]) + 7'(p3_partial[2]) + 7'(p3_partial[3])
                + 7'(p3_partial[4]) + 7'(p3_partial[5]) + 7'(p3_partial[6]) + 7'(p3_partial[7]);

    if (p4_valid && !p4_union && (!best_valid || p4_count > best_count)) begin
      best_row <= p4_row;
      best_count <= p4_count;
    end

    if (p4_valid && p4_union) begin
      pair_tiles[bank][p4_step] <= p4_count;
      row_zero[bank][p4_anchor] <= p4_count == '0;
      row_zero[bank][p4_row] <= p4_count == '0;
    end
  end

endmodule
