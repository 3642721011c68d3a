module avu_slice
  import avu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [SCAN_SLICE-1:0] scan_in,
  output logic [SCAN_SLICE-1:0] scan_out,

  input  logic                  vw_valid,
  input  logic [9:0]            vw_key,
  input  logic [127:0]          vw_data,

  input  logic                  op_valid,
  input  logic [9:0]            op_key,
  input  logic [7:0]            op_prob_a,
  input  logic [7:0]            op_prob_b,
  input  logic [3:0]            op_row_a,
  input  logic [3:0]            op_row_b,
  input  logic                  op_flush,
  input  logic                  op_fresh,

  input  logic                  dr_req,
  input  logic [6:0]            dr_addr,
  input  logic [TAG_BITS-1:0]   dr_tag,
  output logic                  dr_rvalid,
  output logic [TAG_BITS-1:0]   dr_rtag,
  output logic [63:0]           dr_rdata
);

  // chains are stitched in the layout
  assign scan_out = '0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;

  // reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // pin registers
  logic                write_valid;
  logic [9:0]          write_key;
  logic [127:0]        write_data;
  logic                beat_valid;
  logic [9:0]          beat_key;
  logic [7:0]          beat_prob_a;
  logic [7:0]          beat_prob_b;
  logic [3:0]          beat_row_a;
  logic [3:0]          beat_row_b;
  logic                beat_flush;
  logic                beat_fresh;
  logic                drain_request;
  logic [6:0]          drain_address;
  logic [TAG_BITS-1:0] drain_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      beat_valid <= 1'b0;
      drain_request <= 1'b0;
    end else begin
      write_valid <= vw_valid;
      beat_valid <= op_valid;
      drain_request <= dr_req;
    end
  end

  always_ff @(posedge clk) begin
    write_key <= vw_key;
    write_data <= vw_data;
    beat_key <= op_key;
    beat_prob_a <= op_prob_a;
    beat_prob_b <= op_prob_b;
    beat_row_a <= op_row_a;
    beat_row_b <= op_row_b;
    beat_flush <= op_flush;
    beat_fresh <= op_fresh;
    drain_address <= dr_addr;
    drain_tag <= dr_tag;
  end

  // value store
  logic [3:0]   macro_write;
  logic [3:0]   macro_read;
  logic [127:0] macro_read_data [4];

  for (genvar m = 0; m < 4; m++) begin : g_value
    assign macro_write[m] = write_valid && write_key[9:8] == 2'(m);
    assign macro_read[m] = beat_valid && beat_key[9:8] == 2'(m);

    avu_sram_256x128 u_sram (
      .clk(clk),
      .enable(macro_write[m] || macro_read[m]),
      .write(macro_write[m]),
      .address(macro_write[m] ? write_key[7:0] : beat_key[7:0]),
      .write_data(write_data),
      .read_data(macro_read_data[m])
    );
  end

  // read stage, aligned with the macro output
  logic       read_valid;
  logic [1:0] read_macro;
  logic [7:0] read_prob_a;
  logic [7:0] read_prob_b;
  logic [3:0] read_row_a;
  logic [3:0] read_row_b;
  logic       read_flush;
  logic       read_fresh;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= beat_key[9:8];
    read_prob_a <= beat_prob_a;
    read_prob_b <= beat_prob_b;
    read_row_a <= beat_row_a;
    read_row_b <= beat_row_b;
    read_flush <= beat_flush;
    read_fresh <= beat_fresh;
  end

  // mac array and local accumulators
  logic                             window_closing;
  logic                             window_done;
  logic [3:0]                       window_row_a;
  logic [3:0]                       window_row_b;
  logic                             window_fresh;
  logic signed [LOCAL_ACC_BITS-1:0] window_sum [2][SLICE_COLUMNS];
  logic [ROWS-1:0]                  mac_flush_rows;

  avu_slice_mac u_mac (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_word(macro_read_data[read_macro]),
    .read_prob_a(read_prob_a),
    .read_prob_b(read_prob_b),
    .read_row_a(read_row_a),
    .read_row_b(read_row_b),
    .read_flush(read_flush),
    .read_fresh(read_fresh),
    .window_closing(window_closing),
    .window_done(window_done),
    .window_row_a(window_row_a),
    .window_row_b(window_row_b),
    .window_fresh(window_fresh),
    .window_sum(window_sum),
    .flush_rows(mac_flush_rows)
  );

  // shadow chain, read-modify-write and drain port
  logic [ROWS-1:0] flush_rows;

  always_comb begin
    flush_rows = mac_flush_rows;
    if (beat_valid && beat_flush) begin
      flush_rows[beat_row_a] = 1'b1;
      flush_rows[beat_row_b] = 1'b1;
    end
    if (read_valid && read_flush) begin
      flush_rows[read_row_a] = 1'b1;
      flush_rows[read_row_b] = 1'b1;
    end
  end

  avu_slice_writeback u_writeback (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .window_closing(window_closing),
    .window_done(window_done),
    .window_row_a(window_row_a),
    .window_row_b(window_row_b),
    .window_fresh(window_fresh),
    .window_sum(window_sum),
    .flush_rows(flush_rows),
    .drain_request(drain_request),
    .drain_address(drain_address),
    .drain_tag(drain_tag),
    .dr_rvalid(dr_rvalid),
    .dr_rtag(dr_rtag),
    .dr_rdata(dr_rdata)
  );

  // checks
  always_ff @(posedge clk) begin
    // the reset reaches this module through several registers, and a random start is no reachable state
    if (reset_n && $past(reset_n, 1) && $past(reset_n, 2) && $past(reset_n, 4) && $past(reset_n, 8)) begin
      assert (!(write_valid && beat_valid && write_key[9:8] == beat_key[9:8]))
        else $error("value write and operand read in one cycle to macro %0d", write_key[9:8]);
      if (MAC_ROWS == 1) begin
        assert (!(beat_valid && read_valid))
          else $error("operand beats in consecutive cycles with one mac row");
      end
    end
  end

endmodule
