module scan_case (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire low;
 wire gated_clk;
 wire chain0_q0;
 wire chain0_q1;
 wire chain0_b1;
 wire chain0_q2;
 wire chain0_q3;
 wire chain1_q0;
 wire chain1_i0;
 wire chain1_q1;
 wire chain1_q2;

 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.ENA(low),
    .GCLK(gated_clk),
    .SE(scan_en),
    .CLK(clk));
 SDFHx1_ASAP7_75t_R \chain0_stage[0]$_DFF_P_  (.CLK(clk),
    .QN(chain0_q0),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \chain0_stage[1]$_DFF_P_  (.CLK(clk),
    .QN(chain0_q1),
    .D(low),
    .SE(scan_en),
    .SI(chain0_q0));
 BUFx2_ASAP7_75t_R scan_buffer0 (.A(chain0_q1),
    .Y(chain0_b1));
 SDFHx1_ASAP7_75t_L \chain0_stage[2]$_DFF_P_  (.CLK(clk),
    .QN(chain0_q2),
    .D(low),
    .SE(scan_en),
    .SI(chain0_b1));
 SDFHx1_ASAP7_75t_R \chain0_stage[3]$_DFF_P_  (.CLK(clk),
    .QN(chain0_q3),
    .D(low),
    .SE(scan_en),
    .SI(chain0_q2));
 BUFx2_ASAP7_75t_R scan_out_buffer_scan_out_0_ (.A(chain0_q3),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_gate.stage[0]$_DFFE_PP_  (.CLK(gated_clk),
    .QN(chain1_q0),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_SL scan_inverter1 (.A(chain1_q0),
    .Y(chain1_i0));
 SDFHx1_ASAP7_75t_R \u_gate.stage[1]$_DFFE_PP_  (.CLK(gated_clk),
    .QN(chain1_q1),
    .D(low),
    .SE(scan_en),
    .SI(chain1_i0));
 SDFHx1_ASAP7_75t_R \u_gate.stage[2]$_DFFE_PP_  (.CLK(gated_clk),
    .QN(chain1_q2),
    .D(low),
    .SE(scan_en),
    .SI(chain1_q1));
 SDFHx1_ASAP7_75t_R \u_gate.stage[3]$_DFFE_PP_  (.CLK(gated_clk),
    .QN(scan_out[1]),
    .D(low),
    .SE(scan_en),
    .SI(chain1_q2));
endmodule
