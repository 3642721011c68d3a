module avu_apb (
  input  logic        pclk,
  input  logic        preset_sync_n,
  input  logic        preset_q_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        request,
  output logic        request_read,
  output logic        request_groups,
  input  logic        acknowledge,
  input  logic        clk_busy,
  input  logic        clk_in_reset,
  input  logic [31:0] counter_value,

  output logic [7:0]  thresh,
  output logic        causal,
  output logic [11:0] qbase,
  output logic [7:0]  last_group
);

  localparam logic [9:0] CTRL = 10'd0;
  localparam logic [9:0] STATUS = 10'd1;
  localparam logic [9:0] THRESH = 10'd2;
  localparam logic [9:0] CAUSAL = 10'd3;
  localparam logic [9:0] QBASE = 10'd4;
  localparam logic [9:0] LAST_GROUP = 10'd5;
  localparam logic [9:0] TILES = 10'd6;
  localparam logic [9:0] GROUPS_DONE = 10'd7;
  localparam logic [9:0] ID = 10'd8;

  localparam logic [23:0] ID_PRODUCT = 24'h415655;
  localparam logic [7:0]  ID_REVISION = 8'h01;

  // revision byte of ID
  logic [7:0] revision;

  for (genvar index = 0; index < 8; index++) begin : g_revision
    avu_tie #(
      .VALUE(ID_REVISION[index])
    ) u_tie (
      .y(revision[index])
    );
  end

  // status from the clk domain
  logic acknowledge_sync;
  logic busy_sync;
  logic reset_sync;

  avu_sync2 u_sync_acknowledge (
    .clk(pclk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  avu_sync2 u_sync_busy (
    .clk(pclk),
    .d(clk_busy),
    .q(busy_sync)
  );

  avu_sync2 u_sync_reset (
    .clk(pclk),
    .d(clk_in_reset),
    .q(reset_sync)
  );

  // busy from the START write on, before the clk side reports it
  logic busy;

  assign busy = request | acknowledge_sync | busy_sync;

  // access decode in the setup phase
  logic [9:0]  word;
  logic        pending;
  logic        setup;
  logic        complete;
  logic        ready_q;
  logic        error;
  logic        counter_read;
  logic [31:0] read_value;

  assign word = paddr[11:2];
  assign setup = psel & (~penable | ~pending);
  assign pready = ready_q & preset_sync_n & preset_q_n;
  assign complete = psel & penable & pready;

  always_comb begin
    error = 1'b0;
    counter_read = 1'b0;
    read_value = '0;
    if (paddr[1:0] != 2'b00) begin
      error = 1'b1;
    end else begin
      case (word)
        CTRL: begin
          error = pwrite & pwdata[0] & (busy | reset_sync);
        end
        STATUS: begin
          error = pwrite;
          read_value = {30'd0, reset_sync, busy};
        end
        THRESH: begin
          error = pwrite & busy;
          read_value = {24'd0, thresh};
        end
        CAUSAL: begin
          error = pwrite & busy;
          read_value = {31'd0, causal};
        end
        QBASE: begin
          error = pwrite & busy;
          read_value = {20'd0, qbase};
        end
        LAST_GROUP: begin
          error = pwrite & busy;
          read_value = {24'd0, last_group};
        end
        TILES, GROUPS_DONE: begin
          error = pwrite | reset_sync;
          counter_read = ~pwrite & ~reset_sync;
        end
        ID: begin
          error = pwrite;
          read_value = {ID_PRODUCT, revision};
        end
        default: begin
          error = 1'b1;
        end
      endcase
    end
    if (error | pwrite) begin
      read_value = '0;
    end
  end

  // access state
  logic        error_q;
  logic [31:0] read_data_q;
  logic        counter_wait;
  logic        counter_issued;
  logic        counter_fetched;
  logic        counter_groups;
  logic        commit;

  assign commit = complete & pending & pwrite & ~error_q;

  // every pclk flop resets on the same edge, so a START that meets presetn carries either all or none of the configuration
  // an access already in its access phase when the reset ends is decoded then, one cycle late
  always_ff @(posedge pclk) begin
    if (!preset_q_n) begin
      pending <= 1'b0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      read_data_q <= '0;
      counter_wait <= 1'b0;
      counter_issued <= 1'b0;
      counter_fetched <= 1'b0;
      counter_groups <= 1'b0;
      request <= 1'b0;
      request_read <= 1'b0;
      request_groups <= 1'b0;
      thresh <= '0;
      causal <= 1'b0;
      qbase <= '0;
      last_group <= '0;
    end else begin
      if (setup) begin
        pending <= 1'b1;
        ready_q <= ~counter_read;
        error_q <= error;
        read_data_q <= read_value;
        counter_wait <= counter_read;
        counter_issued <= 1'b0;
        counter_fetched <= 1'b0;
        counter_groups <= word == GROUPS_DONE;
      end else if (complete) begin
        pending <= 1'b0;
      end

      // register writes and START
      if (commit) begin
        case (word)
          CTRL: begin
            if (pwdata[0]) begin
              request <= 1'b1;
              request_read <= 1'b0;
            end
          end
          THRESH: begin
            thresh <= pwdata[7:0];
          end
          CAUSAL: begin
            causal <= pwdata[0];
          end
          QBASE: begin
            qbase <= pwdata[11:0];
          end
          LAST_GROUP: begin
            last_group <= pwdata[7:0];
          end
          default: begin
          end
        endcase
      end

      // counter read handshake, started only after the previous one has fully ended
      if (counter_wait & ~counter_issued & ~request & ~acknowledge_sync & ~reset_sync) begin
        request <= 1'b1;
        request_read <= 1'b1;
        request_groups <= counter_groups;
        counter_issued <= 1'b1;
      end

      // the read completes only once the acknowledge is low again, so the next access does not find the unit busy
      if (request & acknowledge_sync) begin
        request <= 1'b0;
        if (counter_wait & counter_issued) begin
          read_data_q <= counter_value;
          counter_fetched <= 1'b1;
        end
      end

      if (counter_wait & counter_fetched & ~acknowledge_sync) begin
        ready_q <= 1'b1;
        counter_wait <= 1'b0;
      end

      // a clk reset during a counter read ends the access with an error and read data 0, at once if its request
      // is not out. a request that is out is dropped, and the access completes through the branch above once the
      // acknowledge is low, so the abandoned handshake leaves no busy state behind. an acknowledge that the clk
      // side copies from the request after its reset falls within four clk cycles of the drop, less than a pclk
      // cycle, so it has passed the synchronizer before the next access is decoded
      if (counter_wait & reset_sync) begin
        read_data_q <= '0;
        error_q <= 1'b1;
        if (counter_issued) begin
          request <= 1'b0;
          counter_fetched <= 1'b1;
        end else begin
          ready_q <= 1'b1;
          counter_wait <= 1'b0;
        end
      end
    end
  end

  // the holding register stays as it is from the acknowledge's rise until this side has taken it: at an edge with
  // the request high where the synchronizer still carries the acknowledge, it must hold until the next edge
  counter_held: assert property (@(posedge pclk) disable iff (preset_q_n !== 1'b1)
    request & ~acknowledge_sync & (acknowledge | $past(acknowledge)) |=> $stable(counter_value));

  logic pwdata_unused;

  assign pwdata_unused = |pwdata[31:12];
  assign prdata = read_data_q;
  assign pslverr = error_q;

endmodule
