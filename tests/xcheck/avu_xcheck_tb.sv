`timescale 1ns/1ps

module avu_xcheck_tb;

  import avu_pkg::*;

  localparam real CLK_PERIOD = 1.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam int  SYNC_STAGES = 2;
  localparam int  REPORT_LIMIT = 5;

  logic                clk = 1'b0;
  logic                pclk = 1'b0;
  logic                rst_n = 1'b0;
  logic                presetn = 1'b0;
  logic                scan_en = 1'b0;
  logic [SCAN_TOP-1:0] scan_in = '0;
  logic [SCAN_TOP-1:0] scan_out;

  logic                prob_valid = 1'b0;
  logic                prob_ready;
  logic [127:0]        prob_data = '0;
  logic [31:0]         prob_scale = '0;
  logic                val_valid = 1'b0;
  logic                val_ready;
  logic [511:0]        val_data = '0;
  logic                res_valid;
  logic                res_ready = 1'b1;
  logic [31:0]         res_data;
  logic [511:0]        kvf_i_data = '0;
  logic [23:0]         kvf_i_side = '0;
  logic [511:0]        kvf_o_data;
  logic [23:0]         kvf_o_side;

  logic                apb_psel = 1'b0;
  logic                apb_penable = 1'b0;
  logic                apb_pwrite = 1'b0;
  logic [11:0]         apb_paddr = '0;
  logic [31:0]         apb_pwdata = '0;
  logic [31:0]         apb_prdata;
  logic                apb_pready;
  logic                apb_pslverr;

  avu dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;

  // pclk is offset from clk so that no edges of the two coincide
  initial begin
    #(PCLK_PERIOD / 4 + 0.13);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // each domain is checked from the cycle that follows its synchronizer's release
  int clk_edges_since_release = -1;
  int pclk_edges_since_release = -1;
  int clk_errors = 0;
  int pclk_errors = 0;
  int clk_checks = 0;
  int pclk_checks = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      clk_edges_since_release <= -1;
    end else if (clk_edges_since_release < 0) begin
      clk_edges_since_release <= 1;
    end else begin
      clk_edges_since_release <= clk_edges_since_release + 1;
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      pclk_edges_since_release <= -1;
    end else if (pclk_edges_since_release < 0) begin
      pclk_edges_since_release <= 1;
    end else begin
      pclk_edges_since_release <= pclk_edges_since_release + 1;
    end
  end

  always @(negedge clk) begin
    if (rst_n && clk_edges_since_release >= SYNC_STAGES) begin
      clk_checks++;
      if ($isunknown({prob_ready, val_ready, res_valid})) begin
        if (clk_errors < REPORT_LIMIT) begin
          $display("%0.3f ns: clk output unknown %0d cycles after release: prob_ready %b val_ready %b res_valid %b",
                   $realtime, clk_edges_since_release - SYNC_STAGES, prob_ready, val_ready, res_valid);
        end
        clk_errors++;
      end
    end
  end

  always @(negedge pclk) begin
    if (presetn && pclk_edges_since_release >= SYNC_STAGES) begin
      pclk_checks++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        if (pclk_errors < REPORT_LIMIT) begin
          $display("%0.3f ns: pclk output unknown %0d cycles after release: apb_pready %b apb_pslverr %b",
                   $realtime, pclk_edges_since_release - SYNC_STAGES, apb_pready, apb_pslverr);
        end
        pclk_errors++;
      end
    end
  end

  // the outputs must also move, or the check proves nothing
  int val_ready_cycles = 0;

  always @(negedge clk) begin
    if (val_ready === 1'b1) begin
      val_ready_cycles++;
    end
  end

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(posedge pclk);
    #0.1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    string order;
    logic [31:0] id_value;
    logic [31:0] expected_id;
    logic [31:0] unused;

    // the revision's ID register: the base revision's unless +id=HEX names another
    if (!$value$plusargs("id=%h", expected_id)) begin
      expected_id = 32'h41565501;
    end
    if (!$value$plusargs("release=%s", order)) begin
      order = "clk_first";
    end
    if (order != "clk_first" && order != "pclk_first") begin
      $fatal(1, "unknown release order %s", order);
    end

    // both resets from time 0, released apart and away from either clock's edges
    #50.3;
    if (order == "clk_first") begin
      rst_n = 1'b1;
    end else begin
      presetn = 1'b1;
    end
    #70.0;
    if (order == "clk_first") begin
      presetn = 1'b1;
    end else begin
      rst_n = 1'b1;
    end

    // a few accesses after release, a job start among them, keep both domains moving
    #(4 * PCLK_PERIOD);
    apb_access(1'b0, 12'h020, '0, id_value);
    apb_access(1'b0, 12'h004, '0, unused);
    apb_access(1'b1, 12'h008, 32'h10, unused);
    apb_access(1'b1, 12'h0fc, 32'h1, unused);
    apb_access(1'b1, 12'h000, 32'h1, unused);
    #(20 * PCLK_PERIOD);
    apb_access(1'b0, 12'h004, '0, unused);
    #(4 * PCLK_PERIOD);

    $display("release %s: %0d clk checks, %0d unknown; %0d pclk checks, %0d unknown; ID %h; val_ready high %0d cycles",
             order, clk_checks, clk_errors, pclk_checks, pclk_errors, id_value, val_ready_cycles);
    if (clk_checks == 0 || pclk_checks == 0 || clk_errors != 0 || pclk_errors != 0 || id_value !== expected_id
        || val_ready_cycles == 0) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
