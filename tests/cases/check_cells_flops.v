module unswappable(clk, rst_n, d, q, r);
  input clk;
  input rst_n;
  input d;
  output q;
  output r;
  DFFHQx4_ASAP7_75t_R u_wide (.CLK(clk), .D(d), .Q(q));
  DFFASRHQNx1_ASAP7_75t_R u_async (.CLK(clk), .D(d), .RESETN(rst_n), .SETN(1'b1), .QN(r));
  INVx1_ASAP7_75t_R u_inv (.A(d), .Y());
endmodule
