module avu_sched_issue
  import avu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            tile_valid,
  input  logic [5:0]      tile_index,
  input  logic [3:0]      tile_row_a,
  input  logic [3:0]      tile_row_b,
  input  logic            tile_bank,
  input  logic            tile_pair_first,
  input  logic            tile_pair_last,
  input  logic            tile_group_last,
  input  logic            marker_valid,

  output logic            read_valid,
  output logic            read_bank,
  output logic [3:0]      read_row,
  output logic [5:0]      read_tile,
  input  logic [127:0]    read_data,

  input  logic [ROWS-1:0] undrained,

  output logic            advance_ok,
  output logic            select_ok,
  output logic            may_hold,
  output logic            issue_idle,
  output logic            group_read_done,

  output logic            flush_valid,
  output logic [3:0]      flush_row_a,
  output logic [3:0]      flush_row_b,
  output logic            pair_started,

  output logic            op_valid,
  output logic [9:0]      op_key,
  output logic [7:0]      op_prob_a,
  output logic [7:0]      op_prob_b,
  output logic [3:0]      op_row_a,
  output logic [3:0]      op_row_b,
  output logic            op_flush,
  output logic            op_fresh,
  output logic            op_group_end
);

  localparam int BEAT_CYCLES = (MAC_ROWS == 2) ? 1 : 2;

  // a new pair's mask is loaded 6 cycles before its first beat can leave, one cycle each for the advance,
  // the two bank reads, the buffer, the shift register and the operand register. the choice starts
  // 4 cycles earlier, to register it and to read the pair's two masks
  localparam int LOAD_LEAD = 6;
  localparam int SELECT_LEAD = LOAD_LEAD + 4;

  // tile being read
  logic [1:0] read_phase;
  logic [5:0] entry_tile;
  logic [3:0] entry_row_a;
  logic [3:0] entry_row_b;
  logic       entry_bank;
  logic       entry_first;
  logic       entry_last;
  logic       entry_group_last;

  // tile waiting for the shift registers
  logic         next_valid;
  logic [127:0] next_a;
  logic [127:0] next_b;
  logic [5:0]   next_tile;
  logic [3:0]   next_row_a;
  logic [3:0]   next_row_b;
  logic         next_first;
  logic         next_last;
  logic         next_group_last;

  // tile being issued
  logic         active;
  logic [3:0]   beat;
  logic         gap;
  logic [127:0] shift_a;
  logic [127:0] shift_b;
  logic [5:0]   issue_tile;
  logic [3:0]   issue_row_a;
  logic [3:0]   issue_row_b;
  logic         issue_first;
  logic         issue_last;
  logic         issue_group_last;

  // accumulation window of the current pair
  logic [1:0]   window_tiles;
  logic         fresh_open;

  assign read_valid = read_phase == 2'd1 || read_phase == 2'd2;
  assign read_bank = entry_bank;
  assign read_row = (read_phase == 2'd1) ? entry_row_a : entry_row_b;
  assign read_tile = entry_tile;
  assign group_read_done = read_phase == 2'd2 && entry_group_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_phase <= 2'd0;
    end else if (tile_valid) begin
      read_phase <= 2'd1;
    end else if (read_phase != 2'd0) begin
      read_phase <= read_phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_valid) begin
      entry_tile <= tile_index;
      entry_row_a <= tile_row_a;
      entry_row_b <= tile_row_b;
      entry_bank <= tile_bank;
      entry_first <= tile_pair_first;
      entry_last <= tile_pair_last;
      entry_group_last <= tile_group_last;
    end
    if (read_phase == 2'd2) begin
      next_a <= read_data;
    end
    if (read_phase == 2'd3) begin
      next_b <= read_data;
      next_tile <= entry_tile;
      next_row_a <= entry_row_a;
      next_row_b <= entry_row_b;
      next_first <= entry_first;
      next_last <= entry_last;
      next_group_last <= entry_group_last;
    end
  end

  // beat timing
  logic       pipe_empty;
  logic       slot_ok;
  logic [4:0] beats_left;
  logic [5:0] distance;

  assign pipe_empty = read_phase == 2'd0 && !next_valid;
  assign slot_ok = !gap;
  assign beats_left = 5'd16 - {1'b0, beat};
  assign distance = active ? 6'(32'(beats_left) * BEAT_CYCLES) + 6'(!slot_ok) : 6'd0;
  assign issue_idle = !active && pipe_empty;

  // the distance falls by exactly one a cycle while the pipe is empty (or stays at one beat while the
  // fresh flush is held), so these windows are registered one cycle early with a lead one larger.
  // a tile handed over in that cycle fills the pipe and closes them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_ok <= 1'b1;
      select_ok <= 1'b1;
    end else begin
      advance_ok <= pipe_empty && !tile_valid && distance <= 6'(LOAD_LEAD + 1);
      select_ok <= pipe_empty && !tile_valid && distance <= 6'(SELECT_LEAD + 1);
    end
  end

  // window rule
  // the first window of a pair may only be flushed (fresh) once both rows have been drained.
  // until then it is extended tile by tile, and only its last tile's flush beat is held
  logic last_beat;
  logic first_window;
  logic window_full;
  logic rows_clear;
  logic flush;
  logic hold;
  logic fire;
  logic finish;
  logic load;

  assign last_beat = beat == 4'd15;
  assign first_window = issue_first || fresh_open;
  assign window_full = !issue_first && window_tiles != 2'd0;
  assign rows_clear = !undrained[issue_row_a] && !undrained[issue_row_b];
  assign flush = issue_last || (window_full && (rows_clear || !first_window));
  assign hold = last_beat && issue_last && first_window && !rows_clear;
  assign fire = active && slot_ok && !hold;
  assign finish = fire && last_beat;
  assign load = next_valid && (!active || finish);

  // the walker loads a pair only when a tile has at most LOAD_LEAD cycles left, at least ten cycles
  // after the tile came in, so a registered copy of the hold condition is never stale there
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      may_hold <= 1'b0;
      flush_valid <= 1'b0;
    end else begin
      may_hold <= active && issue_last && first_window && !rows_clear;
      flush_valid <= finish && issue_last;
    end
  end

  assign flush_row_a = op_row_a;
  assign flush_row_b = op_row_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      active <= 1'b0;
      beat <= '0;
      gap <= 1'b0;
      window_tiles <= '0;
      fresh_open <= 1'b0;
    end else begin
      if (read_phase == 2'd3) begin
        next_valid <= 1'b1;
      end else if (load) begin
        next_valid <= 1'b0;
      end

      if (load) begin
        active <= 1'b1;
        beat <= '0;
      end else if (fire) begin
        beat <= beat + 1'b1;
        if (last_beat) begin
          active <= 1'b0;
        end
      end

      gap <= (BEAT_CYCLES > 1) && fire;

      if (finish) begin
        window_tiles <= flush ? 2'd0 : (window_full ? 2'd2 : 2'd1);
        fresh_open <= first_window && !flush;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      shift_a <= next_a;
      shift_b <= next_b;
      issue_tile <= next_tile;
      issue_row_a <= next_row_a;
      issue_row_b <= next_row_b;
      issue_first <= next_first;
      issue_last <= next_last;
      issue_group_last <= next_group_last;
    end else if (fire) begin
      shift_a <= shift_a >> 8;
      shift_b <= shift_b >> 8;
    end
  end

  // operand register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_flush <= 1'b0;
      op_fresh <= 1'b0;
      op_group_end <= 1'b0;
      pair_started <= 1'b0;
      op_key <= '0;
      op_row_a <= '0;
      op_row_b <= '0;
    end else begin
      op_valid <= fire;
      op_flush <= finish && flush;
      op_fresh <= finish && flush && first_window;
      op_group_end <= (finish && issue_group_last) || marker_valid;
      pair_started <= fire && beat == 4'd0 && issue_first;
      if (fire) begin
        op_key <= {issue_tile, beat};
        op_row_a <= issue_row_a;
        op_row_b <= issue_row_b;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      op_prob_a <= shift_a[7:0];
      op_prob_b <= shift_b[7:0];
    end
  end

  always_ff @(posedge clk) begin
    // the reset reaches this module through several registers, and a random start is no reachable state
    if (rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 4) && $past(rst_n, 8)) begin
      assert (!(tile_valid && !pipe_empty))
        else $error("tile handed over while the read pipeline is busy");
      assert (!(read_phase == 2'd3 && next_valid))
        else $error("tile buffer overwritten");
      assert (!(marker_valid && active))
        else $error("group marker while a tile is issued");
      assert (advance_ok == (pipe_empty && distance <= 6'(LOAD_LEAD)))
        else $error("registered advance window differs from the distance");
      assert (select_ok == (pipe_empty && distance <= 6'(SELECT_LEAD)))
        else $error("registered choice window differs from the distance");
    end
  end

endmodule
