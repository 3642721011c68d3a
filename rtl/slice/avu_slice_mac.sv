module avu_slice_mac
  import avu_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             scan_en,

  input  logic                             read_valid,
  input  logic [127:0]                     read_word,
  input  logic [7:0]                       read_prob_a,
  input  logic [7:0]                       read_prob_b,
  input  logic [3:0]                       read_row_a,
  input  logic [3:0]                       read_row_b,
  input  logic                             read_flush,
  input  logic                             read_fresh,

  output logic                             window_closing,
  output logic                             window_done,
  output logic [3:0]                       window_row_a,
  output logic [3:0]                       window_row_b,
  output logic                             window_fresh,
  output logic signed [LOCAL_ACC_BITS-1:0] window_sum [2][SLICE_COLUMNS],
  output logic [ROWS-1:0]                  flush_rows
);

  // operand stage
  logic         operand_valid;
  logic         operand_valid_next;
  logic [127:0] value_word;
  logic [7:0]   operand_prob [MAC_ROWS];
  logic [1:0]   operand_row_valid;
  logic         operand_flush;
  logic         operand_fresh;
  logic [3:0]   operand_row_a;
  logic [3:0]   operand_row_b;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      value_word <= read_word;
      operand_flush <= read_flush;
      operand_fresh <= read_fresh;
      operand_row_a <= read_row_a;
      operand_row_b <= read_row_b;
    end
  end

  if (MAC_ROWS == 2) begin : g_two_rows
    assign operand_valid_next = read_valid;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        operand_valid <= 1'b0;
      end else begin
        operand_valid <= operand_valid_next;
      end
    end

    always_ff @(posedge clk) begin
      if (read_valid) begin
        operand_prob[0] <= read_prob_a;
        operand_prob[1] <= read_prob_b;
      end
    end

    assign operand_row_valid = {2{operand_valid}};
  end else begin : g_one_row
    // row a on the beat, row b in the next cycle from the held value word
    logic       operand_second;
    logic [7:0] held_prob_b;

    assign operand_valid_next = read_valid || (operand_valid && !operand_second);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        operand_valid <= 1'b0;
        operand_second <= 1'b0;
      end else begin
        operand_valid <= operand_valid_next;
        operand_second <= !read_valid && operand_valid && !operand_second;
      end
    end

    always_ff @(posedge clk) begin
      if (read_valid) begin
        operand_prob[0] <= read_prob_a;
        held_prob_b <= read_prob_b;
      end else if (operand_valid && !operand_second) begin
        operand_prob[0] <= held_prob_b;
      end
    end

    assign operand_row_valid = {operand_valid && operand_second, operand_valid && !operand_second};
  end

  // gated clock of products and accumulators
  logic mac_active;
  logic mac_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mac_active <= 1'b0;
    end else begin
      mac_active <= operand_valid_next || operand_valid;
    end
  end

  avu_clock_gate u_mac_clock_gate (
    .clk(clk),
    .enable(mac_active),
    .test_enable(scan_en),
    .gated_clk(mac_clk)
  );

  // multipliers
  logic signed [15:0] product [MAC_ROWS][SLICE_COLUMNS];

  for (genvar r = 0; r < MAC_ROWS; r++) begin : g_mac_row
    for (genvar c = 0; c < SLICE_COLUMNS; c++) begin : g_column
      always_ff @(posedge mac_clk) begin
        product[r][c] <= $signed({1'b0, operand_prob[r]}) * $signed(value_word[8*c +: 8]);
      end
    end
  end

  // product stage
  logic [1:0] product_valid;
  logic       product_flush;
  logic       product_fresh;
  logic [3:0] product_row_a;
  logic [3:0] product_row_b;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 2'b00;
    end else begin
      product_valid <= operand_row_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_flush <= operand_flush;
    product_fresh <= operand_fresh;
    product_row_a <= operand_row_a;
    product_row_b <= operand_row_b;
  end

  // local accumulators
  // a row restarts with its first product after a flush, which keeps the finished sums readable for the shadow load
  logic                             restart [2];
  logic signed [LOCAL_ACC_BITS-1:0] local_sum [2][SLICE_COLUMNS];

  for (genvar r = 0; r < 2; r++) begin : g_acc_row
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        restart[r] <= 1'b1;
      end else if (product_valid[r]) begin
        restart[r] <= product_flush;
      end
    end

    for (genvar c = 0; c < SLICE_COLUMNS; c++) begin : g_column
      always_ff @(posedge mac_clk) begin
        if (product_valid[r]) begin
          local_sum[r][c] <= (restart[r] ? '0 : local_sum[r][c]) + LOCAL_ACC_BITS'(product[MAC_ROWS == 2 ? r : 0][c]);
        end
      end
    end
  end

  assign window_sum = local_sum;

  // window completion, after row b has taken the flush beat
  assign window_closing = product_valid[1] && product_flush;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_done <= 1'b0;
    end else begin
      window_done <= window_closing;
    end
  end

  always_ff @(posedge clk) begin
    if (window_closing) begin
      window_row_a <= product_row_a;
      window_row_b <= product_row_b;
      window_fresh <= product_fresh;
    end
  end

  // rows of flush beats in this pipeline, for the drain check
  always_comb begin
    flush_rows = '0;
    if (operand_valid && operand_flush) begin
      flush_rows[operand_row_a] = 1'b1;
      flush_rows[operand_row_b] = 1'b1;
    end
    if (product_valid != 2'b00 && product_flush) begin
      flush_rows[product_row_a] = 1'b1;
      flush_rows[product_row_b] = 1'b1;
    end
    if (window_done) begin
      flush_rows[window_row_a] = 1'b1;
      flush_rows[window_row_b] = 1'b1;
    end
  end

endmodule
