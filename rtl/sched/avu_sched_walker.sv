module avu_sched_walker
  import avu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             job_start,
  input  logic [7:0]       last_group,
  input  logic             value_ready,

  input  logic             paired_valid,
  input  logic             paired_bank,
  input  logic [3:0]       pair_row_a [2][PAIRS],
  input  logic [3:0]       pair_row_b [2][PAIRS],
  input  logic [6:0]       pair_tiles [2][PAIRS],

  output logic             port_bank,
  output logic [3:0]       port_row,
  input  logic [TILES-1:0] port_mask,

  input  logic [ROWS-1:0]  uncommanded,
  input  logic             flush_valid,
  input  logic [3:0]       flush_row_a,
  input  logic [3:0]       flush_row_b,

  input  logic             advance_ok,
  input  logic             select_ok,
  input  logic             may_hold,
  input  logic             issue_idle,
  input  logic             group_read_done,

  output logic             tile_valid,
  output logic [5:0]       tile_index,
  output logic [3:0]       tile_row_a,
  output logic [3:0]       tile_row_b,
  output logic             tile_bank,
  output logic             tile_pair_first,
  output logic             tile_pair_last,
  output logic             tile_group_last,
  output logic             marker_valid,
  output logic             mask_loaded,

  input  logic             drain_free,
  output logic             release_valid,
  output logic             release_bank,
  output logic             drain_walk_valid,
  output logic             drain_bank,
  output logic             drain_last,
  output logic             drain_load
);

  typedef enum logic [1:0] {
    GROUP_IDLE,
    GROUP_WALK,
    GROUP_EMPTY,
    GROUP_FINISH
  } group_state_t;

  typedef enum logic [2:0] {
    SELECT_IDLE,
    SELECT_CHOOSE,
    SELECT_READ_A,
    SELECT_READ_B,
    SELECT_READY
  } select_state_t;

  group_state_t  group_state;
  select_state_t select_state;
  logic          walk_active;
  logic [7:0]    group;
  logic          bank;
  logic [1:0]    bank_paired;
  logic [PAIRS-1:0] taken;

  assign bank = group[0];

  logic need_pair;
  logic load;
  logic advance;
  logic start;
  logic finish;

  assign start = group_state == GROUP_IDLE && walk_active && bank_paired[bank] && value_ready;

  // pair table of the walked group, copied when the group starts
  logic [3:0]       rows_a [PAIRS];
  logic [3:0]       rows_b [PAIRS];
  logic [6:0]       tiles [PAIRS];
  logic [PAIRS-1:0] nonempty;
  logic [PAIRS-1:0] available;
  logic [PAIRS-1:0] bank_nonempty;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      bank_nonempty[p] = pair_tiles[bank][p] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      nonempty <= bank_nonempty;
      for (int p = 0; p < PAIRS; p++) begin
        rows_a[p] <= pair_row_a[bank][p];
        rows_b[p] <= pair_row_b[bank][p];
        tiles[p] <= pair_tiles[bank][p];
      end
    end
  end

  assign available = nonempty & ~taken;

  // pair choice
  // a row counts as busy until its previous group's drain command has left, or while a pair that holds
  // it is still being walked. a commanded row is read back within the few commands the top queues, and
  // the fresh flush still waits for its done, so the walk can keep to pair order and feed its own drain
  logic [ROWS-1:0]  pending;
  logic [ROWS-1:0]  busy;
  logic [PAIRS-1:0] rows_clear;
  logic [PAIRS-1:0] ready_pairs;
  logic [2:0]       first_ready;
  logic [2:0]       earliest;
  logic [2:0]       choice;

  assign busy = uncommanded | pending;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      rows_clear[p] = !busy[rows_a[p]] && !busy[rows_b[p]];
    end
  end

  assign ready_pairs = available & rows_clear;

  always_comb begin
    first_ready = '0;
    for (int p = PAIRS - 1; p >= 0; p--) begin
      if (ready_pairs[p]) begin
        first_ready = 3'(p);
      end
    end
  end

  // pair drained earliest
  // with no pair clear, the pair whose higher row comes first in the drain order is taken, because
  // its fresh flush is released first. the ranking is settled when the group starts, so the choice
  // only has to look at which pairs are still available
  logic [3:0]       bank_last_row [PAIRS];
  logic [PAIRS-1:0] outranks [PAIRS];
  logic [PAIRS-1:0] earliest_onehot;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      bank_last_row[p] = (pair_row_a[bank][p] > pair_row_b[bank][p]) ? pair_row_a[bank][p] : pair_row_b[bank][p];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int p = 0; p < PAIRS; p++) begin
        for (int q = 0; q < PAIRS; q++) begin
          outranks[p][q] <= (p < q) ? bank_last_row[p] <= bank_last_row[q] : bank_last_row[p] < bank_last_row[q];
        end
      end
    end
  end

  always_comb begin
    earliest = '0;
    for (int p = 0; p < PAIRS; p++) begin
      earliest_onehot[p] = available[p] && (available & ~outranks[p] & ~(PAIRS'(1) << p)) == '0;
      earliest = earliest | ({3{earliest_onehot[p]}} & 3'(p));
    end
  end

  // the pair choice is registered in two steps to keep the pair tables off the mask read
  logic [PAIRS-1:0] ready_held;
  logic [2:0]       first_ready_held;
  logic [2:0]       earliest_held;

  assign choice = (ready_held != '0) ? first_ready_held : earliest_held;

  // current pair
  logic [TILES-1:0] remaining;
  logic [6:0]       tiles_left;
  logic             pair_open;
  logic             select_ready;
  logic [3:0]       current_row_a;
  logic [3:0]       current_row_b;
  logic             current_first;

  logic [2:0]       selected;
  logic [3:0]       select_row;
  logic [TILES-1:0] selected_union;

  // pair_open and select_ready are flop copies of (tiles_left != 0) and of the ready state, which keeps
  // the advance and load enables one gate deep
  assign need_pair = group_state == GROUP_WALK && !pair_open && available != '0;
  assign load = select_ready && advance_ok && !may_hold;
  assign advance = pair_open && advance_ok;
  assign finish = group_state == GROUP_FINISH && drain_free;

  assign port_bank = bank;
  assign port_row = select_row;

  // next tile
  // the lowest remaining tile is found one cycle ahead and held in flops, so an advance is only an
  // enable and a clear. advances are at least a tile apart, so the search always has that cycle
  logic [TILES-1:0] remaining_first;
  logic [5:0]       remaining_index;
  logic [TILES-1:0] union_first;
  logic [5:0]       union_index;
  logic [TILES-1:0] next_onehot;
  logic [5:0]       next_index;
  logic             search_union;

  avu_sched_first_tile u_remaining_first (
    .tiles(remaining),
    .onehot(remaining_first),
    .index(remaining_index)
  );

  avu_sched_first_tile u_union_first (
    .tiles(selected_union),
    .onehot(union_first),
    .index(union_index)
  );

  always_ff @(posedge clk) begin
    next_onehot <= search_union ? union_first : remaining_first;
    next_index <= search_union ? union_index : remaining_index;
    search_union <= (select_state == SELECT_READ_B) || (select_ready && !load);
  end

  assign tile_index = next_index;
  assign tile_valid = advance;
  assign tile_row_a = current_row_a;
  assign tile_row_b = current_row_b;
  assign tile_bank = bank;
  assign tile_pair_first = current_first;
  assign tile_pair_last = tiles_left == 7'd1;
  assign tile_group_last = tiles_left == 7'd1 && available == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_state <= GROUP_IDLE;
      select_state <= SELECT_IDLE;
      walk_active <= 1'b0;
      group <= '0;
      bank_paired <= '0;
      taken <= '0;
      tiles_left <= '0;
      pair_open <= 1'b0;
      select_ready <= 1'b0;
      current_first <= 1'b0;
      pending <= '0;
      mask_loaded <= 1'b0;
    end else if (job_start) begin
      group_state <= GROUP_IDLE;
      select_state <= SELECT_IDLE;
      walk_active <= 1'b1;
      group <= '0;
      bank_paired <= '0;
      taken <= '0;
      tiles_left <= '0;
      pair_open <= 1'b0;
      select_ready <= 1'b0;
      current_first <= 1'b0;
      mask_loaded <= 1'b0;
    end else begin
      mask_loaded <= load;

      if (paired_valid) begin
        bank_paired[paired_bank] <= 1'b1;
      end

      case (group_state)
        GROUP_IDLE: begin
          if (start) begin
            taken <= '0;
            group_state <= (bank_nonempty != '0) ? GROUP_WALK : GROUP_EMPTY;
          end
        end

        GROUP_WALK: begin
          if (group_read_done) begin
            group_state <= GROUP_FINISH;
          end
        end

        GROUP_EMPTY: begin
          if (issue_idle) begin
            group_state <= GROUP_FINISH;
          end
        end

        GROUP_FINISH: begin
          if (drain_free) begin
            bank_paired[bank] <= 1'b0;
            group <= group + 1'b1;
            if (group == last_group) begin
              walk_active <= 1'b0;
            end
            group_state <= GROUP_IDLE;
          end
        end

        default: group_state <= GROUP_IDLE;
      endcase

      case (select_state)
        SELECT_IDLE: begin
          if (need_pair && select_ok) begin
            select_state <= SELECT_CHOOSE;
          end
        end

        SELECT_CHOOSE: select_state <= SELECT_READ_A;

        SELECT_READ_A: select_state <= SELECT_READ_B;

        SELECT_READ_B: begin
          select_state <= SELECT_READY;
          select_ready <= 1'b1;
        end

        SELECT_READY: begin
          if (load) begin
            select_state <= SELECT_IDLE;
            select_ready <= 1'b0;
          end
        end

        default: select_state <= SELECT_IDLE;
      endcase

      if (load) begin
        taken[selected] <= 1'b1;
        tiles_left <= tiles[selected];
        pair_open <= 1'b1;
        current_first <= 1'b1;
      end else if (advance) begin
        tiles_left <= tiles_left - 1'b1;
        pair_open <= tiles_left != 7'd1;
        current_first <= 1'b0;
      end

      for (int r = 0; r < ROWS; r++) begin
        if (load && (rows_a[selected] == 4'(r) || rows_b[selected] == 4'(r))) begin
          pending[r] <= 1'b1;
        end else if (flush_valid && (flush_row_a == 4'(r) || flush_row_b == 4'(r))) begin
          pending[r] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_state == SELECT_IDLE) begin
      ready_held <= ready_pairs;
      first_ready_held <= first_ready;
      earliest_held <= earliest;
    end

    if (select_state == SELECT_CHOOSE) begin
      selected <= choice;
      select_row <= rows_a[choice];
    end else if (select_state == SELECT_READ_A) begin
      select_row <= rows_b[selected];
    end

    if (select_state == SELECT_READ_A) begin
      selected_union <= port_mask;
    end else if (select_state == SELECT_READ_B) begin
      selected_union <= selected_union | port_mask;
    end

    if (load) begin
      remaining <= selected_union;
      current_row_a <= rows_a[selected];
      current_row_b <= rows_b[selected];
    end else if (advance) begin
      remaining <= remaining & ~next_onehot;
    end
  end

  assign marker_valid = group_state == GROUP_EMPTY && issue_idle;

  // the bank stays allocated until its rows have moved to the drain-side table, because the drain
  // takes the scales and zero flags of the walked group from it
  assign release_valid = finish;
  assign release_bank = bank;
  assign drain_walk_valid = group_state != GROUP_IDLE;
  assign drain_bank = bank;
  assign drain_last = group == last_group;
  assign drain_load = finish;

  always_ff @(posedge clk) begin
    // the reset reaches this module through several registers, and a random start is no reachable state
    if (rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 4) && $past(rst_n, 8)) begin
      assert (!(load && advance))
        else $error("walker loads and advances in one cycle");
      assert (!(advance && (next_onehot & remaining) == '0))
        else $error("walker advances on a stale or empty tile");
      assert (pair_open == (tiles_left != '0))
        else $error("pair_open differs from the tile count");
      assert (select_ready == (select_state == SELECT_READY))
        else $error("select_ready differs from the choice state");
    end
  end

endmodule
