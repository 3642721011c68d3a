module avu_bf16_lane (
  input  logic        clk,
  input  logic [31:0] accumulator,
  input  logic        force_zero,
  input  logic [31:0] scale,
  output logic [15:0] result
);

  localparam int PRODUCT_BITS = 49;
  localparam int DIGITS = 13;

  // stage 1: radix-4 digits of the magnitude, zero counts, special cases
  logic [7:0]        scale_exponent;
  logic              scale_fraction_zero;
  logic              scale_nan;
  logic              scale_inf;
  logic              accumulator_zero;
  logic              negative;
  logic [25:0]       value;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-2:0] digit_negative;
  logic [4:0]        fraction_trailing;

  assign scale_exponent = scale[30:23];
  assign scale_fraction_zero = scale[22:0] == 23'd0;
  assign scale_nan = (&scale_exponent) & ~scale_fraction_zero;
  assign scale_inf = (&scale_exponent) & scale_fraction_zero;
  assign accumulator_zero = force_zero | (accumulator == 32'd0);
  assign negative = accumulator[31];
  assign value = accumulator[25:0];

  // the accumulator is below 2^25 in magnitude, so 26 bits hold it, and the top digit of the magnitude is never
  // negative; a negative value has its digits negated rather than the value, which keeps a carry chain out of this stage
  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      logic low;
      low = (k == 0) ? 1'b0 : value[2 * k - 1];
      digit_one[k] = value[2 * k] ^ low;
      digit_two[k] = (value[2 * k + 1] & ~value[2 * k] & ~low) | (~value[2 * k + 1] & value[2 * k] & low);
    end
    for (int k = 0; k < DIGITS - 1; k++) begin
      digit_negative[k] = value[2 * k + 1] ^ negative;
    end
  end

  // leading zeros of a 32-bit word as a tree of halves; every word given here has a one in it
  function automatic logic [4:0] leading_zeros(input logic [31:0] word);
    logic [5:0] count [6][32];
    logic       empty [6][32];
    for (int i = 0; i < 32; i++) begin
      empty[0][i] = ~word[i];
      count[0][i] = '0;
    end
    for (int level = 1; level < 6; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        empty[level][i] = empty[level - 1][2 * i + 1] & empty[level - 1][2 * i];
        count[level][i] = empty[level - 1][2 * i + 1]
                        ? count[level - 1][2 * i] + 6'(1 << (level - 1))
                        : count[level - 1][2 * i + 1];
      end
    end
    return count[5][0][4:0];
  endfunction

  function automatic logic [31:0] reversed(input logic [31:0] word);
    for (int i = 0; i < 32; i++) begin
      reversed[i] = word[31 - i];
    end
  endfunction

  assign fraction_trailing = leading_zeros(reversed({9'd1, scale[22:0]}));

  logic              s1_sign;
  logic              s1_nan;
  logic              s1_inf;
  logic              s1_zero;
  logic [24:0]       s1_value;
  logic [24:0]       s1_ones;
  logic [DIGITS-1:0] s1_one;
  logic [DIGITS-1:0] s1_two;
  logic [DIGITS-2:0] s1_digit_negative;
  logic [4:0]        s1_fraction_trailing;
  logic [7:0]        s1_exponent;
  logic [22:0]       s1_fraction;

  always_ff @(posedge clk) begin
    s1_sign <= (negative & ~force_zero) ^ scale[31];
    s1_nan <= scale_nan | (scale_inf & accumulator_zero);
    s1_inf <= scale_inf & ~accumulator_zero;
    s1_zero <= ~(&scale_exponent) & ((scale_exponent == 8'd0) | accumulator_zero);
    s1_value <= accumulator[24:0];
    s1_ones <= accumulator[24:0] ^ {25{negative}};
    s1_one <= digit_one;
    s1_two <= digit_two;
    s1_digit_negative <= digit_negative;
    s1_fraction_trailing <= fraction_trailing;
    s1_exponent <= scale_exponent;
    s1_fraction <= scale[22:0];
  end

  // stage 2: partial products, four levels of carry-save adders, zero counts of the magnitude
  localparam int LEVELS = 4;
  localparam int ROWS_AT [LEVELS + 1] = '{13, 9, 6, 4, 3};
  localparam int STAGE2_ROWS = 3;

  // counted on the ones' complement, so one too high for a negative power of two; the product's leading one then
  // lands one place higher after the window shift, and exponent and sticky follow the same count
  logic [4:0] leading_estimate;
  logic [4:0] trailing_zeros;

  assign leading_estimate = leading_zeros({s1_ones, 7'h7F});
  assign trailing_zeros = leading_zeros(reversed({7'd1, s1_value}));

  logic [23:0]             multiplicand;
  logic [24:0]             multiple [DIGITS];
  logic [PRODUCT_BITS-1:0] rows [LEVELS + 1][DIGITS];

  assign multiplicand = {1'b1, s1_fraction};

  // rows carry the usual sign-extension constants, and each row's +1 sits in the free low bits of the next row
  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      if (s1_one[k]) begin
        multiple[k] = {1'b0, multiplicand};
      end else if (s1_two[k]) begin
        multiple[k] = {multiplicand, 1'b0};
      end else begin
        multiple[k] = '0;
      end
    end
    for (int level = 0; level <= LEVELS; level++) begin
      for (int row = 0; row < DIGITS; row++) begin
        rows[level][row] = '0;
      end
    end
    rows[0][0] = PRODUCT_BITS'({~s1_digit_negative[0], s1_digit_negative[0], s1_digit_negative[0],
                                multiple[0] ^ {25{s1_digit_negative[0]}}});
    for (int k = 1; k < DIGITS - 1; k++) begin
      rows[0][k] = (PRODUCT_BITS'({1'b1, ~s1_digit_negative[k], multiple[k] ^ {25{s1_digit_negative[k]}}}) << (2 * k))
                 | (PRODUCT_BITS'(s1_digit_negative[k - 1]) << (2 * k - 2));
    end
    rows[0][DIGITS - 1] = (PRODUCT_BITS'(multiple[DIGITS - 1]) << (2 * DIGITS - 2))
                        | (PRODUCT_BITS'(s1_digit_negative[DIGITS - 2]) << (2 * DIGITS - 4));
    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < ROWS_AT[level] / 3; group++) begin
        rows[level + 1][2 * group] = rows[level][3 * group] ^ rows[level][3 * group + 1] ^ rows[level][3 * group + 2];
        rows[level + 1][2 * group + 1] = ((rows[level][3 * group] & rows[level][3 * group + 1])
                                        | (rows[level][3 * group] & rows[level][3 * group + 2])
                                        | (rows[level][3 * group + 1] & rows[level][3 * group + 2])) << 1;
      end
      for (int row = 3 * (ROWS_AT[level] / 3); row < ROWS_AT[level]; row++) begin
        rows[level + 1][row - ROWS_AT[level] / 3] = rows[level][row];
      end
    end
  end

  logic                    s2_sign;
  logic                    s2_nan;
  logic                    s2_inf;
  logic                    s2_zero;
  logic [PRODUCT_BITS-1:0] s2_rows [STAGE2_ROWS];
  logic [4:0]              s2_leading;
  logic [6:0]              s2_trailing;
  logic [7:0]              s2_exponent;

  always_ff @(posedge clk) begin
    s2_sign <= s1_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_zero <= s1_zero;
    for (int row = 0; row < STAGE2_ROWS; row++) begin
      s2_rows[row] <= rows[LEVELS][row];
    end
    s2_leading <= leading_estimate;
    s2_trailing <= {2'd0, trailing_zeros} + {2'd0, s1_fraction_trailing};
    s2_exponent <= s1_exponent;
  end

  // stage 3: last carry-save level and the carry-propagate sum
  logic [PRODUCT_BITS-1:0] sum_bits;
  logic [PRODUCT_BITS-1:0] carry_bits;
  logic [8:0]              exponent_base;
  logic [6:0]              product_trailing;

  assign sum_bits = s2_rows[0] ^ s2_rows[1] ^ s2_rows[2];
  assign carry_bits = ((s2_rows[0] & s2_rows[1]) | (s2_rows[0] & s2_rows[2]) | (s2_rows[1] & s2_rows[2])) << 1;

  assign exponent_base = {1'b0, s2_exponent} + 9'd24 - {4'd0, s2_leading};
  assign product_trailing = s2_trailing + {2'd0, s2_leading};

  logic                    s3_sign;
  logic                    s3_nan;
  logic                    s3_inf;
  logic                    s3_zero;
  logic [PRODUCT_BITS-1:0] s3_product;
  logic [4:0]              s3_leading;
  logic [7:0]              s3_exponent [3];
  logic [2:0]              s3_overflow;
  logic                    s3_sticky_low;
  logic                    s3_sticky_high;

  always_ff @(posedge clk) begin
    s3_sign <= s2_sign;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_zero <= s2_zero;
    s3_product <= sum_bits + carry_bits;
    s3_leading <= s2_leading;
    for (int step = 0; step < 3; step++) begin
      s3_exponent[step] <= 8'(exponent_base + 9'(step));
      s3_overflow[step] <= exponent_base + 9'(step) >= 9'd255;
    end
    s3_sticky_low <= product_trailing < 7'd39;
    s3_sticky_high <= product_trailing < 7'd40;
  end

  // stage 4: window at the leading one, round to nearest even for both places of it, pack
  logic [9:0]  window;
  logic        top;
  logic [7:0]  rounded_high;
  logic [7:0]  rounded_low;
  logic [6:0]  rounded;
  logic [1:0]  step;
  logic [7:0]  exponent;
  logic        overflow;
  logic [15:0] packed_result;

  assign window = 10'((s3_product << s3_leading) >> 39);
  assign top = window[9];
  assign rounded_high = {1'b0, window[8:2]} + {7'd0, window[1] & (s3_sticky_high | window[2])};
  assign rounded_low = {1'b0, window[7:1]} + {7'd0, window[0] & (s3_sticky_low | window[1])};
  assign rounded = top ? rounded_high[6:0] : rounded_low[6:0];
  assign step = top ? {rounded_high[7], ~rounded_high[7]} : {1'b0, rounded_low[7]};

  always_comb begin
    case (step)
      2'd0: begin
        exponent = s3_exponent[0];
        overflow = s3_overflow[0];
      end
      2'd1: begin
        exponent = s3_exponent[1];
        overflow = s3_overflow[1];
      end
      default: begin
        exponent = s3_exponent[2];
        overflow = s3_overflow[2];
      end
    endcase
  end

  always_comb begin
    if (s3_nan) begin
      packed_result = 16'h7FC0;
    end else if (s3_inf) begin
      packed_result = {s3_sign, 15'h7F80};
    end else if (s3_zero) begin
      packed_result = {s3_sign, 15'd0};
    end else if (overflow) begin
      packed_result = {s3_sign, 15'h7F80};
    end else begin
      packed_result = {s3_sign, exponent, rounded};
    end
  end

  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
