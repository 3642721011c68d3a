`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 10.0;

  logic shift_clock = 1'b0;
  logic scan_en = 1'b1;

  // chains as traced in the stitched layout
  `include "scan_map.svh"

  // scan_in is unknown until the first falling edge, so the first rising edge loads nothing known
  logic [CHAINS-1:0]  scan_in = 'x;
  wire  [CHAINS-1:0]  scan_out;
  wire  [LONGEST-1:0] observed [CHAINS];

  // netlist under test, with a tap on every chain flop
  `include "scan_dut.svh"

  // bits shifted in, newest at index 0
  logic [LONGEST-1:0] history [CHAINS];
  int                 first_data [CHAINS];
  int                 flop_errors [CHAINS];
  int                 output_errors [CHAINS];

  always #(SHIFT_PERIOD / 2) shift_clock = ~shift_clock;

  always @(posedge shift_clock) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      history[chain] <= {history[chain][LONGEST-2:0], scan_in[chain]};
    end
  end

  initial begin
    int cycles;
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      history[chain] = 'x;
      first_data[chain] = 0;
      flop_errors[chain] = 0;
      output_errors[chain] = 0;
    end
    cycles = LONGEST + 16;

    // flops start unknown, so each output stays unknown until the first bit has passed every stage
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected_out;
        logic [LONGEST-1:0] expected_flops;

        expected_out = history[chain][LENGTH[chain]-1] ^ OUTPUT_INVERTED[chain];
        if (first_data[chain] == 0 && !$isunknown(scan_out[chain])) begin
          first_data[chain] = cycle;
        end
        if (scan_out[chain] !== expected_out) begin
          if (output_errors[chain] == 0) begin
            $display("chain %0d: scan_out is %b after %0d shifts, expected %b", chain, scan_out[chain], cycle,
                     expected_out);
          end
          output_errors[chain]++;
        end

        expected_flops = (history[chain] ^ FLOP_INVERTED[chain]) & IN_CHAIN[chain];
        if ((observed[chain] & IN_CHAIN[chain]) !== expected_flops) begin
          if (flop_errors[chain] == 0) begin
            for (int position = 0; position < LENGTH[chain]; position++) begin
              if (observed[chain][position] !== expected_flops[position]) begin
                $display("chain %0d: stage %0d holds %b after %0d shifts, expected %b", chain, position,
                         observed[chain][position], cycle, expected_flops[position]);
                break;
              end
            end
          end
          flop_errors[chain]++;
        end
        scan_in[chain] = $urandom_range(1);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      verdict = "pass";
      if (first_data[chain] != LENGTH[chain] || flop_errors[chain] != 0 || output_errors[chain] != 0) begin
        verdict = "FAIL";
        failed++;
      end
      $display("chain %0d: %0d flops, scan_out %s, first data after %0d shifts, %0d stage and %0d output mismatches, %s",
               chain, LENGTH[chain], OUTPUT_INVERTED[chain] ? "inverted" : "true", first_data[chain],
               flop_errors[chain], output_errors[chain], verdict);
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
