// a constant from a tie cell that synthesis keeps, so that a metal-only change can alter it
module avu_tie #(
  parameter logic VALUE = 1'b0
) (
  output logic y
);

  if (VALUE) begin : g_high
    TIEHIx1_ASAP7_75t_R u_tie (
      .H(y)
    );
  end else begin : g_low
    TIELOx1_ASAP7_75t_R u_tie (
      .L(y)
    );
  end

endmodule
