// Late change 3 as the metal-only stage builds it: the ISSUE register, the clk copy of its bit and the mask
// of the row count, written over the signals that the ECO revision's routed top already carries. Registers
// come in by their inverted outputs, as the flops drive them, and the values that the change takes over
// (the error and read-data bit at their ports, the row count at the scheduler's pins, the revision's select
// at its tie cell) by their old nets. Terms that the existing access logic already computes (its decode
// strobes, busy, the access's completion, two parts of the address decode of ISSUE and the address decode of
// ID) come in as those nets, found
// by their function (scripts/metal_share.py, flow/avu/metal_shared.txt), so that the change needs few gates
// beside the APB logic, whose spare clusters hold two of each two-input gate.
module avu_metal_patch (
  input  logic        clk,
  input  logic        pclk,

  input  logic        preset_q_n_n,
  input  logic        pending_n,

  // existing terms: load = setup AND the APB reset's release, hold = NOT setup AND the same, busy,
  // complete = psel AND penable AND pready, addr_a = paddr[3] AND paddr[9:6] == 0, id_word = paddr[11:2] == 8,
  // addr_b_n = paddr[2] OR NOT paddr[3] OR paddr[11:10] != 0, and the start pulse and the clk reset where
  // their existing repeaters carry them near the clk copy
  input  logic        load,
  input  logic        hold,
  input  logic        busy,
  input  logic        complete,
  input  logic        addr_a,
  input  logic        addr_b_n,
  input  logic        id_word,
  input  logic        start,
  input  logic        reset_n_n,

  input  logic        pwrite,
  input  logic        paddr0,
  input  logic        paddr1,
  input  logic        paddr4,
  input  logic        paddr5,
  input  logic        pwdata0,

  input  logic        error_old,
  input  logic        read_data0_old,
  input  logic [9:0]  rows,
  input  logic        revision_low_old,

  output logic        pslverr,
  output logic        prdata0,
  output logic [9:0]  sched_rows,
  output logic        revision_select
);

  logic issue_word;

  // paddr == 0x028 on all 12 bits
  assign issue_word = addr_a & ~addr_b_n & ~paddr4 & paddr5 & ~paddr1 & ~paddr0;

  // ISSUE and its answer, beside the existing access logic. The decode's two flops load where the existing
  // error and read-data flops do and hold otherwise; all three clear while the APB reset is held.
  logic issue_whole_block;
  logic issue_accepted;
  logic issue_read;
  logic write_issue;

  // The error and read-data bit take an AO22 each, as an AND with its second pair tied low and as an OR of
  // two pairs of equal inputs, since the clusters beside the APB logic hold more AO22 than NAND2 and INV;
  // the ports keep a buffer of their own, as every port has one.
  logic pslverr_next;
  logic prdata0_next;

  AO22x1_ASAP7_75t_R u_pslverr_mask (
    .A1(error_old),
    .A2(~issue_accepted),
    .B1(1'b0),
    .B2(1'b0),
    .Y(pslverr_next)
  );

  AO22x1_ASAP7_75t_R u_prdata_or (
    .A1(read_data0_old),
    .A2(read_data0_old),
    .B1(issue_read),
    .B2(issue_read),
    .Y(prdata0_next)
  );

  BUFx2_ASAP7_75t_R u_pslverr_buffer (
    .A(pslverr_next),
    .Y(pslverr)
  );

  BUFx2_ASAP7_75t_R u_prdata_buffer (
    .A(prdata0_next),
    .Y(prdata0)
  );

  assign write_issue = complete & ~pending_n & pwrite & issue_accepted;

  always_ff @(posedge pclk) begin
    issue_accepted <= (load & issue_word & ~(pwrite & busy)) | (hold & issue_accepted);
    issue_read <= (load & issue_word & ~pwrite & issue_whole_block) | (hold & issue_read);
    issue_whole_block <= (write_issue & pwdata0) | (~preset_q_n_n & ~write_issue & issue_whole_block);
  end

  // The clk copy, taken with the configuration, is cleared by the clk reset. Its select and reset stand as
  // cells, so that they can sit beside the copy: the select of the complements gives the complement.
  // The copy stands at the scheduler's pins. The start pulse and the reset come from their existing
  // repeaters there. ISSUE comes from the west strip through a repeater beside its flop and two relays, one
  // in the strip north of the scheduler and one at the top of the east channel, since a buffer of a cluster
  // cannot drive a wire straight over the scheduler within the slew limit.
  logic cfg_whole_block;
  logic start_n;
  logic issue_far_n;
  logic issue_north_n;
  logic issue_east_n;
  logic whole_block_next_n;
  logic whole_block_next;

  BUFx2_ASAP7_75t_R u_issue_repeater (
    .A(~issue_whole_block),
    .Y(issue_north_n)
  );

  BUFx2_ASAP7_75t_R u_issue_relay_north (
    .A(issue_north_n),
    .Y(issue_east_n)
  );

  BUFx2_ASAP7_75t_R u_issue_relay_east (
    .A(issue_east_n),
    .Y(issue_far_n)
  );

  INVx1_ASAP7_75t_R u_whole_block_start (
    .A(start),
    .Y(start_n)
  );

  AO22x1_ASAP7_75t_R u_whole_block_select (
    .A1(start),
    .A2(issue_far_n),
    .B1(start_n),
    .B2(~cfg_whole_block),
    .Y(whole_block_next_n)
  );

  NOR2x1_ASAP7_75t_R u_whole_block_reset (
    .A(whole_block_next_n),
    .B(reset_n_n),
    .Y(whole_block_next)
  );

  always_ff @(posedge clk) begin
    cfg_whole_block <= whole_block_next;
  end

  // The mask sits at the scheduler's pins, one AO22 a bit with its second pair tied low, as many as the
  // clusters there hold, behind a buffer of the copy.
  logic whole_block_n;

  BUFx2_ASAP7_75t_R u_whole_block_buffer (
    .A(~cfg_whole_block),
    .Y(whole_block_n)
  );

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_mask
    AO22x1_ASAP7_75t_R u_mask (
      .A1(rows[bit_index]),
      .A2(whole_block_n),
      .B1(1'b0),
      .B2(1'b0),
      .Y(sched_rows[bit_index])
    );
  end

  assign sched_rows[9:8] = rows[9:8] & {2{whole_block_n}};

  // revision 0x03: the AND that reads bit 0's tie-high cell takes the ID decode at its other input in place of
  // the tie-low cell that the ECO stage put there, through an AO22 as an OR of two pairs of equal inputs, so
  // that the tie-low cell keeps a load
  AO22x1_ASAP7_75t_R u_revision_select (
    .A1(id_word),
    .A2(id_word),
    .B1(revision_low_old),
    .B2(revision_low_old),
    .Y(revision_select)
  );

endmodule
