module avu_sched_prob_bank (
  input  logic         clk,

  input  logic         write_valid,
  input  logic         write_bank,
  input  logic [3:0]   write_row,
  input  logic [5:0]   write_tile,
  input  logic [127:0] write_data,

  input  logic         read_valid,
  input  logic         read_bank,
  input  logic [3:0]   read_row,
  input  logic [5:0]   read_tile,
  output logic [127:0] read_data
);

  logic [127:0] macro_data [2][4];
  logic         data_bank;
  logic [1:0]   data_macro;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar m = 0; m < 4; m++) begin : g_macro
      logic       write_hit;
      logic       read_hit;
      logic [7:0] address;

      assign write_hit = write_valid && write_bank == 1'(b) && write_row[1:0] == 2'(m);
      assign read_hit = read_valid && read_bank == 1'(b) && read_row[1:0] == 2'(m);
      assign address = write_hit ? {write_row[3:2], write_tile} : {read_row[3:2], read_tile};

      avu_sram_256x128 u_sram (
        .clk(clk),
        .enable(write_hit || read_hit),
        .write(write_hit),
        .address(address),
        .write_data(write_data),
        .read_data(macro_data[b][m])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_bank <= read_bank;
      data_macro <= read_row[1:0];
    end
  end

  assign read_data = macro_data[data_bank][data_macro];

endmodule
