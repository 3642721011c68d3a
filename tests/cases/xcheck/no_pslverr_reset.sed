/if (!preset_q_n) begin/,/end else begin/{
  /error_q <= 1'b0;/d
}
