module avu_drain
  import avu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           dc_valid,
  input  logic [3:0]                     dc_row,
  input  logic [31:0]                    dc_scale,
  input  logic                           dc_zero,
  input  logic                           dc_last,
  output logic                           dc_credit,
  output logic                           dc_done,
  output logic [3:0]                     dc_done_row,

  output logic [SLICES-1:0]              dr_req,
  output logic [6:0]                     dr_addr,
  output logic [TAG_BITS-1:0]            dr_tag,
  input  logic [SLICES-1:0]              dr_rvalid,
  input  logic [SLICES-1:0][TAG_BITS-1:0] dr_rtag,
  input  logic [SLICES-1:0][63:0]        dr_rdata,

  output logic                           res_valid,
  input  logic                           res_ready,
  output logic [31:0]                    res_data,
  output logic                           job_done
);

  localparam int COMMAND_BITS = $clog2(DC_CREDITS);
  localparam int WORDS = SLICES * PAIRS;

  // command FIFO
  logic [3:0]  command_row [DC_CREDITS];
  logic [31:0] command_scale [DC_CREDITS];
  logic        command_zero [DC_CREDITS];
  logic        command_last [DC_CREDITS];

  logic [COMMAND_BITS:0] write_pointer;
  logic [COMMAND_BITS:0] issue_pointer;
  logic [COMMAND_BITS:0] head_pointer;

  always_ff @(posedge clk) begin
    if (dc_valid) begin
      command_row[write_pointer[COMMAND_BITS-1:0]] <= dc_row;
      command_scale[write_pointer[COMMAND_BITS-1:0]] <= dc_scale;
      command_zero[write_pointer[COMMAND_BITS-1:0]] <= dc_zero;
      command_last[write_pointer[COMMAND_BITS-1:0]] <= dc_last;
    end
  end

  // read engine
  logic [COMMAND_BITS-1:0] issue_index;
  logic                    issue_pending;
  logic                    issue_skip;
  logic                    issue_fire;
  logic [4:0]              issue_word;
  logic                    issue_parity;
  logic [TAG_BITS:0]       allocate_pointer;
  logic [TAG_BITS:0]       read_pointer;
  logic                    slot_free;

  assign issue_index = issue_pointer[COMMAND_BITS-1:0];
  assign issue_pending = issue_pointer != write_pointer;
  assign slot_free = (allocate_pointer ^ read_pointer) != {1'b1, {TAG_BITS{1'b0}}};
  assign issue_skip = issue_pending & command_zero[issue_index];
  assign issue_fire = issue_pending & ~command_zero[issue_index] & slot_free;

  // return buffer
  logic [RETURN_SLOTS-1:0] slot_valid;
  logic [63:0]             slot_data [RETURN_SLOTS];
  logic [RETURN_SLOTS-1:0] slot_parity;
  logic [3:0]              parity_row [2];

  // head of the command FIFO feeds the scaling lanes
  logic [COMMAND_BITS-1:0] head_index;
  logic                    head_pending;
  logic                    head_zero;
  logic [4:0]              head_word;
  logic                    advance;
  logic                    take;
  logic                    take_word;
  logic                    take_last;
  logic [TAG_BITS-1:0]     read_slot;

  assign head_index = head_pointer[COMMAND_BITS-1:0];
  assign head_pending = head_pointer != write_pointer;
  assign head_zero = command_zero[head_index];
  assign read_slot = read_pointer[TAG_BITS-1:0];
  assign take = advance & head_pending & (head_zero | slot_valid[read_slot]);
  assign take_word = take & ~head_zero;
  assign take_last = command_last[head_index] & (head_word == 5'(WORDS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      head_pointer <= '0;
      issue_word <= '0;
      issue_parity <= 1'b0;
      allocate_pointer <= '0;
      read_pointer <= '0;
      head_word <= '0;
      dr_req <= '0;
      dc_credit <= 1'b0;
    end else begin
      if (dc_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end

      dr_req <= '0;
      if (issue_skip) begin
        issue_pointer <= issue_pointer + 1'b1;
      end else if (issue_fire) begin
        dr_req[issue_word[4:3]] <= 1'b1;
        allocate_pointer <= allocate_pointer + 1'b1;
        issue_word <= issue_word + 5'd1;
        if (issue_word == 5'(WORDS - 1)) begin
          issue_pointer <= issue_pointer + 1'b1;
          issue_parity <= ~issue_parity;
        end
      end

      dc_credit <= 1'b0;
      if (take) begin
        head_word <= head_word + 5'd1;
        if (head_word == 5'(WORDS - 1)) begin
          head_pointer <= head_pointer + 1'b1;
          dc_credit <= 1'b1;
        end
      end
      if (take_word) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      dr_addr <= {command_row[issue_index], issue_word[2:0]};
      dr_tag <= allocate_pointer[TAG_BITS-1:0];
      slot_parity[allocate_pointer[TAG_BITS-1:0]] <= issue_parity;
      if (issue_word == 5'd0) begin
        parity_row[issue_parity] <= command_row[issue_index];
      end
    end
  end

  // returns of up to four slices in one cycle, sorted into their slots by tag
  logic [RETURN_SLOTS-1:0]              slot_write;
  logic [RETURN_SLOTS-1:0][SLICES-1:0]  slot_hit;
  logic [RETURN_SLOTS-1:0][63:0]        slot_write_data;

  always_comb begin
    for (int slot = 0; slot < RETURN_SLOTS; slot++) begin
      slot_write_data[slot] = '0;
      for (int s = 0; s < SLICES; s++) begin
        slot_hit[slot][s] = dr_rvalid[s] & (dr_rtag[s] == TAG_BITS'(slot));
        if (slot_hit[slot][s]) begin
          slot_write_data[slot] = slot_write_data[slot] | dr_rdata[s];
        end
      end
      slot_write[slot] = |slot_hit[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int slot = 0; slot < RETURN_SLOTS; slot++) begin
        if (slot_write[slot]) begin
          slot_valid[slot] <= 1'b1;
        end else if (take_word & (read_slot == TAG_BITS'(slot))) begin
          slot_valid[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < RETURN_SLOTS; slot++) begin
      if (slot_write[slot]) begin
        slot_data[slot] <= slot_write_data[slot];
      end
    end
  end

  // words back per row; at most two rows have reads outstanding, so one parity bit tells them apart
  logic [5:0] received [2];
  logic [5:0] received_next [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      received_next[p] = received[p];
      for (int s = 0; s < SLICES; s++) begin
        if (dr_rvalid[s] & (slot_parity[dr_rtag[s]] == 1'(p))) begin
          received_next[p] = received_next[p] + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received[0] <= '0;
      received[1] <= '0;
      dc_done <= 1'b0;
    end else begin
      dc_done <= 1'b0;
      for (int p = 0; p < 2; p++) begin
        if (received_next[p][5]) begin
          received[p] <= '0;
          dc_done <= 1'b1;
        end else begin
          received[p] <= received_next[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (received_next[0][5]) begin
      dc_done_row <= parity_row[0];
    end else if (received_next[1][5]) begin
      dc_done_row <= parity_row[1];
    end
  end

  // scaling lanes, fed through a one-hot copy of the read pointer to keep the slot select shallow
  logic [RETURN_SLOTS-1:0] read_select;
  logic [63:0]             word;
  logic [31:0]             scale;
  logic [3:0]              stage_valid;
  logic [3:0]              stage_last;
  logic [15:0]             lane_result [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= RETURN_SLOTS'(1);
    end else if (take_word) begin
      read_select <= {read_select[RETURN_SLOTS-2:0], read_select[RETURN_SLOTS-1]};
    end
  end

  always_comb begin
    word = '0;
    for (int slot = 0; slot < RETURN_SLOTS; slot++) begin
      if (read_select[slot]) begin
        word = word | slot_data[slot];
      end
    end
  end

  assign scale = command_scale[head_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[2:0], take};
      stage_last <= {stage_last[2:0], take & take_last};
    end
  end

  // the lanes hold their stages on a gated clock while the result buffer is full
  logic lane_clk;

  avu_clock_gate u_lane_clock_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    avu_bf16_lane u_lane (
      .clk(lane_clk),
      .accumulator(word[32*lane+:32]),
      .force_zero(head_zero),
      .scale(scale),
      .result(lane_result[lane])
    );
  end

  // south edge skid buffer; its registered ready stalls the whole drain
  logic        result_last;

  avu_skid_buffer #(
    .WIDTH(33)
  ) u_result (
    .clk(clk),
    .rst_n(rst_n),
    .open(1'b1),
    .in_valid(stage_valid[3]),
    .in_ready(advance),
    .in_data({stage_last[3], lane_result[1], lane_result[0]}),
    .out_valid(res_valid),
    .out_ready(res_ready),
    .out_data({result_last, res_data})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_done <= 1'b0;
    end else begin
      job_done <= res_valid & res_ready & result_last;
    end
  end

  // checks
  // each waits until its reset copy has been high for three samples, because that copy trails the
  // reset synchronizer and starts unknown
  command_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, 1) === 1'b1 && $past(rst_n, 2) === 1'b1 && (dc_valid) |-> (write_pointer - head_pointer) < (COMMAND_BITS + 1)'(DC_CREDITS));

  for (genvar s = 0; s < SLICES; s++) begin : g_return_check
    return_to_free_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(rst_n, 1) === 1'b1 && $past(rst_n, 2) === 1'b1 && (dr_rvalid[s]) |-> ~slot_valid[dr_rtag[s]] & ({1'b0, TAG_BITS'(dr_rtag[s] - read_slot)} < (allocate_pointer - read_pointer)));
  end

  for (genvar slot = 0; slot < RETURN_SLOTS; slot++) begin : g_slot_check
    one_return_per_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 1) === 1'b1 && $past(rst_n, 2) === 1'b1 |-> ($onehot0(slot_hit[slot])));
  end

  select_matches_pointer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 1) === 1'b1 && $past(rst_n, 2) === 1'b1 |-> (read_select == RETURN_SLOTS'(1) << read_slot));

  one_row_done: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 1) === 1'b1 && $past(rst_n, 2) === 1'b1 |-> (~(received_next[0][5] & received_next[1][5])));

  accumulator_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, 1) === 1'b1 && $past(rst_n, 2) === 1'b1 && (take_word) |-> ($signed(word[31:0]) > -33554432) & ($signed(word[31:0]) < 33554432)
                & ($signed(word[63:32]) > -33554432) & ($signed(word[63:32]) < 33554432));

endmodule
