module avu_sched
  import avu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [SCAN_SCHED-1:0] scan_in,
  output logic [SCAN_SCHED-1:0] scan_out,

  input  logic                  cfg_start,
  input  logic [7:0]            cfg_thresh,
  input  logic                  cfg_causal,
  input  logic [11:0]           cfg_qbase,
  input  logic [7:0]            cfg_last_group,

  input  logic                  pi_valid,
  input  logic [127:0]          pi_data,
  input  logic [31:0]           pi_scale,
  output logic                  pi_credit,

  input  logic [10:0]           vw_rows,

  output logic                  op_valid,
  output logic [9:0]            op_key,
  output logic [7:0]            op_prob_a,
  output logic [7:0]            op_prob_b,
  output logic [3:0]            op_row_a,
  output logic [3:0]            op_row_b,
  output logic                  op_flush,
  output logic                  op_fresh,
  output logic                  op_group_end,

  output logic                  dc_valid,
  output logic [3:0]            dc_row,
  output logic [31:0]           dc_scale,
  output logic                  dc_zero,
  output logic                  dc_last,
  input  logic                  dc_credit,
  input  logic                  dc_done,
  input  logic [3:0]            dc_done_row
);

  // pin registers
  logic         rst_q_n;
  logic         start_q;
  logic [7:0]   thresh_q;
  logic         causal_q;
  logic [11:0]  qbase_q;
  logic [7:0]   last_group_q;
  logic         pi_valid_q;
  logic [127:0] pi_data_q;
  logic [31:0]  pi_scale_q;
  logic [10:0]  vw_rows_q;
  logic         dc_credit_q;
  logic         dc_done_q;
  logic [3:0]   dc_done_row_q;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      start_q <= 1'b0;
      pi_valid_q <= 1'b0;
      vw_rows_q <= '0;
      dc_credit_q <= 1'b0;
      dc_done_q <= 1'b0;
    end else begin
      start_q <= cfg_start;
      pi_valid_q <= pi_valid;
      vw_rows_q <= vw_rows;
      dc_credit_q <= dc_credit;
      dc_done_q <= dc_done;
    end
  end

  always_ff @(posedge clk) begin
    thresh_q <= cfg_thresh;
    causal_q <= cfg_causal;
    qbase_q <= cfg_qbase;
    last_group_q <= cfg_last_group;
    pi_data_q <= pi_data;
    pi_scale_q <= pi_scale;
    dc_done_row_q <= dc_done_row;
  end

  // chains are stitched in the layout
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic scan_in_unused;
  assign scan_in_unused = ^scan_in;
  // verilator lint_on UNUSEDSIGNAL

  // input buffer
  logic         head_valid;
  logic [127:0] head_data;
  logic [31:0]  head_scale;
  logic         pop;

  avu_sched_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_q_n),
    .push(pi_valid_q),
    .push_data(pi_data_q),
    .push_scale(pi_scale_q),
    .pop(pop),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_scale(head_scale),
    .credit(pi_credit)
  );

  // bitmap builder
  logic             release_valid;
  logic             release_bank;
  logic             write_valid;
  logic             write_bank;
  logic [3:0]       write_row;
  logic [5:0]       write_tile;
  logic [127:0]     write_data;
  logic             built_valid;
  logic             built_bank;
  logic [6:0]       overlap [ROWS][ROWS];
  logic [6:0]       row_tiles [ROWS];
  logic             counts_written;
  logic             walk_port_bank;
  logic [3:0]       walk_port_row;
  logic [TILES-1:0] walk_port_mask;
  logic [31:0]      row_scale [2][ROWS];

  avu_sched_bitmap u_bitmap (
    .clk(clk),
    .rst_n(rst_q_n),
    .scan_en(scan_en),
    .job_start(start_q),
    .thresh(thresh_q),
    .causal(causal_q),
    .qbase(qbase_q),
    .last_group(last_group_q),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_scale(head_scale),
    .pop(pop),
    .release_valid(release_valid),
    .release_bank(release_bank),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_row(write_row),
    .write_tile(write_tile),
    .write_data(write_data),
    .built_valid(built_valid),
    .built_bank(built_bank),
    .overlap(overlap),
    .row_tiles(row_tiles),
    .counts_written(counts_written),
    .walk_port_bank(walk_port_bank),
    .walk_port_row(walk_port_row),
    .walk_port_mask(walk_port_mask),
    .scale(row_scale)
  );

  // pairing
  logic            paired_valid;
  logic            paired_bank;
  logic [3:0]      pair_row_a [2][PAIRS];
  logic [3:0]      pair_row_b [2][PAIRS];
  logic [6:0]      pair_tiles [2][PAIRS];
  logic [ROWS-1:0] row_zero [2];

  avu_sched_pairing u_pairing (
    .clk(clk),
    .rst_n(rst_q_n),
    .job_start(start_q),
    .built_valid(built_valid),
    .built_bank(built_bank),
    .overlap(overlap),
    .row_tiles(row_tiles),
    .counts_written(counts_written),
    .paired_valid(paired_valid),
    .paired_bank(paired_bank),
    .pair_row_a(pair_row_a),
    .pair_row_b(pair_row_b),
    .pair_tiles(pair_tiles),
    .row_zero(row_zero)
  );

  // walker
  logic            value_ready;
  logic [ROWS-1:0] undrained;
  logic [ROWS-1:0] uncommanded;
  logic            flush_valid;
  logic [3:0]      flush_row_a;
  logic [3:0]      flush_row_b;
  logic            advance_ok;
  logic            select_ok;
  logic            may_hold;
  logic            issue_idle;
  logic            group_read_done;
  logic            tile_valid;
  logic [5:0]      tile_index;
  logic [3:0]      tile_row_a;
  logic [3:0]      tile_row_b;
  logic            tile_bank;
  logic            tile_pair_first;
  logic            tile_pair_last;
  logic            tile_group_last;
  logic            marker_valid;
  logic            mask_loaded;
  logic            drain_free;
  logic            drain_walk_valid;
  logic            drain_bank;
  logic            drain_last;
  logic            drain_load;

  assign value_ready = vw_rows_q == 11'(KEYS);

  avu_sched_walker u_walker (
    .clk(clk),
    .rst_n(rst_q_n),
    .job_start(start_q),
    .last_group(last_group_q),
    .value_ready(value_ready),
    .paired_valid(paired_valid),
    .paired_bank(paired_bank),
    .pair_row_a(pair_row_a),
    .pair_row_b(pair_row_b),
    .pair_tiles(pair_tiles),
    .port_bank(walk_port_bank),
    .port_row(walk_port_row),
    .port_mask(walk_port_mask),
    .uncommanded(uncommanded),
    .flush_valid(flush_valid),
    .flush_row_a(flush_row_a),
    .flush_row_b(flush_row_b),
    .advance_ok(advance_ok),
    .select_ok(select_ok),
    .may_hold(may_hold),
    .issue_idle(issue_idle),
    .group_read_done(group_read_done),
    .tile_valid(tile_valid),
    .tile_index(tile_index),
    .tile_row_a(tile_row_a),
    .tile_row_b(tile_row_b),
    .tile_bank(tile_bank),
    .tile_pair_first(tile_pair_first),
    .tile_pair_last(tile_pair_last),
    .tile_group_last(tile_group_last),
    .marker_valid(marker_valid),
    .mask_loaded(mask_loaded),
    .drain_free(drain_free),
    .release_valid(release_valid),
    .release_bank(release_bank),
    .drain_walk_valid(drain_walk_valid),
    .drain_bank(drain_bank),
    .drain_last(drain_last),
    .drain_load(drain_load)
  );

  // probability bank
  logic         read_valid;
  logic         read_bank;
  logic [3:0]   read_row;
  logic [5:0]   read_tile;
  logic [127:0] read_data;

  avu_sched_prob_bank u_prob_bank (
    .clk(clk),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_row(write_row),
    .write_tile(write_tile),
    .write_data(write_data),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_row(read_row),
    .read_tile(read_tile),
    .read_data(read_data)
  );

  // ingress and the walker always own different banks
  bank_owners: assert property (@(posedge clk) disable iff (rst_q_n !== 1'b1)
    $past(rst_q_n, 1) === 1'b1 && $past(rst_q_n, 2) === 1'b1 && $past(rst_q_n, 4) === 1'b1 && $past(rst_q_n, 8) === 1'b1
    && write_valid && read_valid |-> write_bank != read_bank);

  // operand issue
  logic pair_started;

  avu_sched_issue u_issue (
    .clk(clk),
    .rst_n(rst_q_n),
    .tile_valid(tile_valid),
    .tile_index(tile_index),
    .tile_row_a(tile_row_a),
    .tile_row_b(tile_row_b),
    .tile_bank(tile_bank),
    .tile_pair_first(tile_pair_first),
    .tile_pair_last(tile_pair_last),
    .tile_group_last(tile_group_last),
    .marker_valid(marker_valid),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_row(read_row),
    .read_tile(read_tile),
    .read_data(read_data),
    .undrained(undrained),
    .advance_ok(advance_ok),
    .select_ok(select_ok),
    .may_hold(may_hold),
    .issue_idle(issue_idle),
    .group_read_done(group_read_done),
    .flush_valid(flush_valid),
    .flush_row_a(flush_row_a),
    .flush_row_b(flush_row_b),
    .pair_started(pair_started),
    .op_valid(op_valid),
    .op_key(op_key),
    .op_prob_a(op_prob_a),
    .op_prob_b(op_prob_b),
    .op_row_a(op_row_a),
    .op_row_b(op_row_b),
    .op_flush(op_flush),
    .op_fresh(op_fresh),
    .op_group_end(op_group_end)
  );

  // drain sequencing
  avu_sched_drain u_drain (
    .clk(clk),
    .rst_n(rst_q_n),
    .walk_valid(drain_walk_valid),
    .walk_last(drain_last),
    .walk_scale(row_scale[drain_bank]),
    .walk_zero(row_zero[drain_bank]),
    .load(drain_load),
    .table_free(drain_free),
    .flush_valid(flush_valid),
    .flush_row_a(flush_row_a),
    .flush_row_b(flush_row_b),
    .undrained(undrained),
    .uncommanded(uncommanded),
    .credit(dc_credit_q),
    .done(dc_done_q),
    .done_row(dc_done_row_q),
    .dc_valid(dc_valid),
    .dc_row(dc_row),
    .dc_scale(dc_scale),
    .dc_zero(dc_zero),
    .dc_last(dc_last)
  );

  // mask to first beat
  // a pair's mask enters the walker at most 6 cycles before its first operand beat leaves the partition
  assert property (@(posedge clk) disable iff (!rst_q_n)
    $past(mask_loaded, 6) |-> (pair_started || $past(pair_started, 1) || $past(pair_started, 2)
                               || $past(pair_started, 3) || $past(pair_started, 4) || $past(pair_started, 5)))
    else $error("pair mask took more than 6 cycles to its first operand beat");

endmodule
