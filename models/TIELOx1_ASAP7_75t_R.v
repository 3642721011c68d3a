// behavioural model of the platform's tie-low cell, for the project's own simulations
module TIELOx1_ASAP7_75t_R (
  output wire L
);

  assign L = 1'b0;

endmodule
