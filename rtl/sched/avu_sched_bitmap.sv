module avu_sched_bitmap
  import avu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               job_start,
  input  logic [7:0]         thresh,
  input  logic               causal,
  input  logic [11:0]        qbase,
  input  logic [7:0]         last_group,

  input  logic               head_valid,
  input  logic [127:0]       head_data,
  input  logic [31:0]        head_scale,
  output logic               pop,

  input  logic               release_valid,
  input  logic               release_bank,

  output logic               write_valid,
  output logic               write_bank,
  output logic [3:0]         write_row,
  output logic [5:0]         write_tile,
  output logic [127:0]       write_data,

  output logic               built_valid,
  output logic               built_bank,

  output logic [6:0]         overlap [ROWS][ROWS],
  output logic [6:0]         row_tiles [ROWS],

  input  logic               walk_port_bank,
  input  logic [3:0]         walk_port_row,
  output logic [TILES-1:0]   walk_port_mask,

  output logic               counts_written,

  output logic [31:0]        scale [2][ROWS]
);

  // ingress position
  logic        active;
  logic [7:0]  group;
  logic [9:0]  beat;
  logic [12:0] qpos;
  logic [1:0]  writable;
  logic        group_last_beat;

  assign pop = head_valid && active && writable[group[0]];
  assign group_last_beat = beat == 10'd1023;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      group <= '0;
      beat <= '0;
      qpos <= '0;
      writable <= 2'b11;
    end else if (job_start) begin
      active <= 1'b1;
      group <= '0;
      beat <= '0;
      qpos <= {1'b0, qbase};
      writable <= 2'b11;
    end else begin
      if (pop) begin
        beat <= beat + 1'b1;
        if (beat[5:0] == 6'd63) begin
          qpos <= qpos + 1'b1;
        end
        if (group_last_beat) begin
          group <= group + 1'b1;
          if (group == last_group) begin
            active <= 1'b0;
          end
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (pop && group_last_beat && group[0] == 1'(b)) begin
          writable[b] <= 1'b0;
        end else if (release_valid && release_bank == 1'(b)) begin
          writable[b] <= 1'b1;
        end
      end
    end
  end

  // stage 1: beat as taken from the buffer
  logic         s1_valid;
  logic [127:0] s1_data;
  logic [31:0]  s1_scale;
  logic [3:0]   s1_row;
  logic [5:0]   s1_tile;
  logic         s1_bank;
  logic         s1_last;
  logic [12:0]  s1_qpos;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      s1_data <= head_data;
      s1_scale <= head_scale;
      s1_row <= beat[9:6];
      s1_tile <= beat[5:0];
      s1_bank <= group[0];
      s1_last <= group_last_beat;
      s1_qpos <= qpos;
    end
  end

  // threshold and causal window
  logic [TILE_KEYS-1:0] visible;
  logic [TILE_KEYS-1:0] above_thresh;
  logic                 survive;
  logic [127:0]         kept;
  logic                 query_past_tile;
  logic                 query_in_tile;

  assign query_past_tile = s1_qpos[12:4] > {3'b000, s1_tile};
  assign query_in_tile = s1_qpos[12:4] == {3'b000, s1_tile};

  always_comb begin
    for (int i = 0; i < TILE_KEYS; i++) begin
      visible[i] = !causal || query_past_tile || (query_in_tile && 4'(i) <= s1_qpos[3:0]);
      above_thresh[i] = s1_data[8*i +: 8] >= thresh;
    end
  end

  assign survive = |(visible & above_thresh);

  // a segment that did not survive is stored as zeros, so the walker never has to mask it
  always_comb begin
    for (int i = 0; i < TILE_KEYS; i++) begin
      kept[8*i +: 8] = (survive && visible[i]) ? s1_data[8*i +: 8] : 8'd0;
    end
  end

  // stage 2: tested segment
  logic         s2_valid;
  logic [127:0] s2_data;
  logic         s2_survive;
  logic [3:0]   s2_row;
  logic [5:0]   s2_tile;
  logic         s2_bank;
  logic         s2_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      built_valid <= 1'b0;
      built_bank <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      built_valid <= s2_valid && s2_last;
      built_bank <= s2_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_data <= kept;
      s2_survive <= survive;
      s2_row <= s1_row;
      s2_tile <= s1_tile;
      s2_bank <= s1_bank;
      s2_last <= s1_last;
    end
  end

  assign write_valid = s2_valid;
  assign write_bank = s2_bank;
  assign write_row = s2_row;
  assign write_tile = s2_tile;
  assign write_data = s2_data;

  // row scales
  always_ff @(posedge clk) begin
    if (s1_valid && s1_tile == 6'd0) begin
      scale[s1_bank][s1_row] <= s1_scale;
    end
  end

  // tile masks
  // the row being written shifts its bits in from the top. every earlier row of the bank rotates by
  // one on the same beat, so its bit 0 holds the tile now arriving, and after the row's 64 beats it
  // is back in tile order
  logic [TILES-1:0] mask [2][ROWS];
  logic [ROWS-1:0]  column [2];
  logic [ROWS-1:0]  rows_reached;

  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      rows_reached[i] = 4'(i) <= s2_row;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic             row_enable;
      logic             row_clk;
      logic [TILES-1:0] row_mask;

      assign row_enable = s2_valid && s2_bank == 1'(b) && rows_reached[r];

      avu_clock_gate u_gate (
        .clk(clk),
        .enable(row_enable),
        .test_enable(scan_en),
        .gated_clk(row_clk)
      );

      always_ff @(posedge row_clk) begin
        if (s2_row == 4'(r)) begin
          row_mask <= {s2_survive, row_mask[TILES-1:1]};
        end else begin
          row_mask <= {row_mask[0], row_mask[TILES-1:1]};
        end
      end

      assign mask[b][r] = row_mask;
      assign column[b][r] = row_mask[0];
    end
  end

  // overlap counts
  // running[i] counts the tiles that the arriving row shares with earlier row i, and running[row]
  // counts the arriving row's own tiles. a row's counts are stored at its last beat
  logic            s3_valid;
  logic [ROWS-1:0] s3_shared;
  logic [3:0]      s3_row;
  logic            s3_first;
  logic            s3_last;
  logic [6:0]      running [ROWS];
  logic [6:0]      running_next [ROWS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      for (int i = 0; i < ROWS; i++) begin
        s3_shared[i] <= s2_survive && (column[s2_bank][i] || s2_row == 4'(i));
      end
      s3_row <= s2_row;
      s3_first <= s2_tile == 6'd0;
      s3_last <= s2_tile == 6'd63;
    end
  end

  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      running_next[i] = (s3_first ? 7'd0 : running[i]) + 7'(s3_shared[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      running <= running_next;
    end
  end

  // the counts are kept once, not per bank. the next group's row 0 ends at least 64 beats after this
  // group's last one, and pairing has read them by then (asserted in the pairing)
  logic [ROWS-1:0] count_write;

  for (genvar r = 0; r < ROWS; r++) begin : g_count
    logic       count_clk;
    logic [6:0] stored [r+1];

    assign count_write[r] = s3_valid && s3_row == 4'(r) && s3_last;

    avu_clock_gate u_gate (
      .clk(clk),
      .enable(count_write[r]),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      for (int i = 0; i <= r; i++) begin
        stored[i] <= running_next[i];
      end
    end

    for (genvar i = 0; i < ROWS; i++) begin : g_pair
      if (i < r) begin : g_kept
        assign overlap[i][r] = stored[i];
      end else begin : g_none
        assign overlap[i][r] = '0;
      end
    end

    assign row_tiles[r] = stored[r];
  end

  assign counts_written = count_write != '0;

  // walker read port
  assign walk_port_mask = mask[walk_port_bank][walk_port_row];

endmodule
