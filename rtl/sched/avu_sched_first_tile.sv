module avu_sched_first_tile
  import avu_pkg::*;
(
  input  logic [TILES-1:0] tiles,
  output logic [TILES-1:0] onehot,
  output logic [5:0]       index
);

  // eight groups of eight tiles
  logic [7:0]       group_any;
  logic [7:0]       group_first;
  logic [TILES-1:0] bit_first;
  logic [2:0]       bit_index [8];
  logic [2:0]       group_index;
  logic [2:0]       low_index;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      group_any[j] = tiles[8*j +: 8] != 8'd0;
      bit_index[j] = '0;
      for (int i = 0; i < 8; i++) begin
        bit_first[8*j + i] = tiles[8*j + i] && (tiles[8*j +: 8] & ((8'd1 << i) - 8'd1)) == 8'd0;
        bit_index[j] = bit_index[j] | ({3{bit_first[8*j + i]}} & 3'(i));
      end
    end

    group_index = '0;
    low_index = '0;
    for (int j = 0; j < 8; j++) begin
      group_first[j] = group_any[j] && (group_any & ((8'd1 << j) - 8'd1)) == 8'd0;
      group_index = group_index | ({3{group_first[j]}} & 3'(j));
      low_index = low_index | ({3{group_first[j]}} & bit_index[j]);
      for (int i = 0; i < 8; i++) begin
        onehot[8*j + i] = group_first[j] && bit_first[8*j + i];
      end
    end
  end

  assign index = {group_index, low_index};

endmodule
