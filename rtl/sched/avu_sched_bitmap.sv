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

  input  logic               pair_port_active,
  input  logic               pair_port_bank,
  input  logic [3:0]         pair_port_row,
  output logic [TILES-1:0]   pair_port_mask,
  input  logic               walk_port_bank,
  input  logic [3:0]         walk_port_row,
  output logic [TILES-1:0]   walk_port_mask,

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
  // each row shifts in one bit per beat from the top, so after its 64 beats bit t holds tile t
  // and no clear is needed between groups
  logic [TILES-1:0] mask [2][ROWS];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic             row_enable;
      logic             row_clk;
      logic [TILES-1:0] row_mask;

      assign row_enable = s2_valid && s2_bank == 1'(b) && s2_row == 4'(r);

      avu_clock_gate u_gate (
        .clk(clk),
        .enable(row_enable),
        .test_enable(scan_en),
        .gated_clk(row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_mask <= {s2_survive, row_mask[TILES-1:1]};
      end

      assign mask[b][r] = row_mask;
    end
  end

  // mask read ports, one per buffer
  logic [3:0]       port_row [2];
  logic [TILES-1:0] port_mask [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      port_row[b] = (pair_port_active && pair_port_bank == 1'(b)) ? pair_port_row : walk_port_row;
      port_mask[b] = mask[b][port_row[b]];
    end
  end

  assign pair_port_mask = port_mask[pair_port_bank];
  assign walk_port_mask = port_mask[walk_port_bank];

endmodule
