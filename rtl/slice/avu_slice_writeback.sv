module avu_slice_writeback
  import avu_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             scan_en,

  input  logic                             window_closing,
  input  logic                             window_done,
  input  logic [3:0]                       window_row_a,
  input  logic [3:0]                       window_row_b,
  input  logic                             window_fresh,
  input  logic signed [LOCAL_ACC_BITS-1:0] window_sum [2][SLICE_COLUMNS],
  input  logic [ROWS-1:0]                  flush_rows,

  input  logic                             drain_request,
  input  logic [6:0]                       drain_address,
  input  logic [TAG_BITS-1:0]              drain_tag,
  output logic                             dr_rvalid,
  output logic [TAG_BITS-1:0]              dr_rtag,
  output logic [63:0]                      dr_rdata
);

  localparam int STAGES = 2 * PAIRS;
  localparam int SUM_BITS = 2 * LOCAL_ACC_BITS;

  // chain control
  logic       chain_busy;
  logic       chain_busy_next;
  logic [3:0] chain_index;
  logic [3:0] chain_row_a;
  logic [3:0] chain_row_b;
  logic       chain_fresh;

  assign chain_busy_next = window_done || (chain_busy && chain_index != 4'(STAGES - 1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chain_busy <= 1'b0;
      chain_index <= '0;
    end else begin
      chain_busy <= chain_busy_next;
      if (window_done) begin
        chain_index <= '0;
      end else if (chain_busy) begin
        chain_index <= chain_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_done) begin
      chain_row_a <= window_row_a;
      chain_row_b <= window_row_b;
      chain_fresh <= window_fresh;
    end
  end

  // gated clock of the shadow chain
  logic shadow_active;
  logic shadow_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shadow_active <= 1'b0;
    end else begin
      shadow_active <= window_closing || chain_busy_next;
    end
  end

  avu_clock_gate u_shadow_clock_gate (
    .clk(clk),
    .enable(shadow_active),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  // shadow chain
  // stage s holds column pair s % 8 of row a (s < 8) or of row b, and stage 0 sits at the register file
  logic [SUM_BITS-1:0] shadow [STAGES];

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int ROW = s / PAIRS;
    localparam int PAIR = s % PAIRS;

    logic [SUM_BITS-1:0] shift_in;

    if (s < STAGES - 1) begin : g_shift
      assign shift_in = shadow[s+1];
    end else begin : g_last
      assign shift_in = shadow[s];
    end

    always_ff @(posedge shadow_clk) begin
      if (window_done) begin
        shadow[s] <= {window_sum[ROW][2*PAIR+1], window_sum[ROW][2*PAIR]};
      end else if (chain_busy) begin
        shadow[s] <= shift_in;
      end
    end
  end

  // register file read port, updates first
  logic                update_read;
  logic [6:0]          update_address;
  logic                queue_valid;
  logic [6:0]          queue_address;
  logic [TAG_BITS-1:0] queue_tag;
  logic                drain_read;
  logic [63:0]         file_read_data;
  logic                file_write;
  logic [6:0]          file_write_address;
  logic [63:0]         file_write_data;

  assign update_read = chain_busy && !chain_fresh;
  assign update_address = {chain_index[3] ? chain_row_b : chain_row_a, chain_index[2:0]};
  assign drain_read = queue_valid && !update_read;

  avu_slice_drain_queue u_drain_queue (
    .clk(clk),
    .reset_n(reset_n),
    .push(drain_request),
    .push_address(drain_address),
    .push_tag(drain_tag),
    .pop(drain_read),
    .head_valid(queue_valid),
    .head_address(queue_address),
    .head_tag(queue_tag)
  );

  avu_rf_128x64 u_accumulators (
    .clk(clk),
    .read_enable(update_read || drain_read),
    .read_address(update_read ? update_address : queue_address),
    .read_data(file_read_data),
    .write_enable(file_write),
    .write_address(file_write_address),
    .write_data(file_write_data)
  );

  // update pipeline
  logic                read_stage_valid;
  logic                read_stage_fresh;
  logic [6:0]          read_stage_address;
  logic [SUM_BITS-1:0] read_stage_sum;
  logic                add_stage_valid;
  logic [6:0]          add_stage_address;
  logic [SUM_BITS-1:0] add_stage_sum;
  logic [63:0]         add_stage_base;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_stage_valid <= 1'b0;
      add_stage_valid <= 1'b0;
      file_write <= 1'b0;
    end else begin
      read_stage_valid <= chain_busy;
      add_stage_valid <= read_stage_valid;
      file_write <= add_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_stage_fresh <= chain_fresh;
    read_stage_address <= update_address;
    read_stage_sum <= shadow[0];
    add_stage_address <= read_stage_address;
    add_stage_sum <= read_stage_sum;
    add_stage_base <= read_stage_fresh ? '0 : file_read_data;
    file_write_address <= add_stage_address;
    file_write_data[31:0] <= add_stage_base[31:0] + ACC_BITS'($signed(add_stage_sum[LOCAL_ACC_BITS-1:0]));
    file_write_data[63:32] <= add_stage_base[63:32] + ACC_BITS'($signed(add_stage_sum[SUM_BITS-1:LOCAL_ACC_BITS]));
  end

  // drain return
  logic                return_valid;
  logic [TAG_BITS-1:0] return_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_valid <= 1'b0;
      dr_rvalid <= 1'b0;
    end else begin
      return_valid <= drain_read;
      dr_rvalid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_tag <= queue_tag;
    if (return_valid) begin
      dr_rtag <= return_tag;
      dr_rdata <= file_read_data;
    end
  end

  // checks
  function automatic logic update_pending(input logic [6:0] address);
    logic [3:0] row;
    logic [3:0] position;
    logic       pending;
    row = address[6:3];
    position = {row == chain_row_b, address[2:0]};
    pending = flush_rows[row];
    pending |= chain_busy && (row == chain_row_a || row == chain_row_b) && position >= chain_index;
    pending |= read_stage_valid && read_stage_address == address;
    pending |= add_stage_valid && add_stage_address == address;
    pending |= file_write && file_write_address == address;
    return pending;
  endfunction

  always_ff @(posedge clk) begin
    // the reset reaches this module through several registers, and a random start is no reachable state
    if (reset_n && $past(reset_n, 1) && $past(reset_n, 2) && $past(reset_n, 4) && $past(reset_n, 8)) begin
      assert (!(window_done && chain_busy && chain_index != 4'(STAGES - 1)))
        else $error("shadow chain loaded before the previous window was written back");
      assert (!(drain_read && update_pending(queue_address)))
        else $error("drain read of word %0d with an update pending", queue_address);
    end
  end

endmodule
