VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 13 ;
    - tie_low TIELOx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 1000 2160 ) N ;
    - chain0_stage\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - chain0_stage\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - scan_buffer0 BUFx2_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - chain0_stage\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 8000 1080 ) N ;
    - chain0_stage\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
    - scan_out_buffer_scan_out_0_ BUFx2_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
    - u_gate.stage\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 3240 ) N ;
    - scan_inverter1 INVx1_ASAP7_75t_SL + PLACED ( 4000 3240 ) N ;
    - u_gate.stage\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 3240 ) N ;
    - u_gate.stage\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 8000 3240 ) N ;
    - u_gate.stage\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 3240 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 17 ;
    - clk ( PIN clk ) ( u_gate.u_icg CLK ) ( chain0_stage\[0\]$_DFF_P_ CLK ) ( chain0_stage\[1\]$_DFF_P_ CLK )
      ( chain0_stage\[2\]$_DFF_P_ CLK ) ( chain0_stage\[3\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_gate.u_icg SE ) ( chain0_stage\[0\]$_DFF_P_ SE ) ( chain0_stage\[1\]$_DFF_P_ SE )
      ( chain0_stage\[2\]$_DFF_P_ SE ) ( chain0_stage\[3\]$_DFF_P_ SE ) ( u_gate.stage\[0\]$_DFFE_PP_ SE )
      ( u_gate.stage\[1\]$_DFFE_PP_ SE ) ( u_gate.stage\[2\]$_DFFE_PP_ SE ) ( u_gate.stage\[3\]$_DFFE_PP_ SE ) + USE SIGNAL ;
    - low ( tie_low L ) ( u_gate.u_icg ENA ) ( chain0_stage\[0\]$_DFF_P_ D ) ( chain0_stage\[1\]$_DFF_P_ D )
      ( chain0_stage\[2\]$_DFF_P_ D ) ( chain0_stage\[3\]$_DFF_P_ D ) ( u_gate.stage\[0\]$_DFFE_PP_ D )
      ( u_gate.stage\[1\]$_DFFE_PP_ D ) ( u_gate.stage\[2\]$_DFFE_PP_ D ) ( u_gate.stage\[3\]$_DFFE_PP_ D ) + USE SIGNAL ;
    - gated_clk ( u_gate.u_icg GCLK ) ( u_gate.stage\[0\]$_DFFE_PP_ CLK ) ( u_gate.stage\[1\]$_DFFE_PP_ CLK )
      ( u_gate.stage\[2\]$_DFFE_PP_ CLK ) ( u_gate.stage\[3\]$_DFFE_PP_ CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_stage\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain0_q0 ( chain0_stage\[0\]$_DFF_P_ QN ) ( chain0_stage\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain0_q1 ( chain0_stage\[1\]$_DFF_P_ QN ) ( scan_buffer0 A ) + USE SIGNAL ;
    - chain0_b1 ( scan_buffer0 Y ) ( chain0_stage\[2\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain0_q2 ( chain0_stage\[2\]$_DFF_P_ QN ) ( chain0_stage\[3\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain0_q3 ( chain0_stage\[3\]$_DFF_P_ QN ) ( scan_out_buffer_scan_out_0_ A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_scan_out_0_ Y ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_gate.stage\[0\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - chain1_q0 ( u_gate.stage\[0\]$_DFFE_PP_ QN ) ( scan_inverter1 A ) + USE SIGNAL ;
    - chain1_i0 ( scan_inverter1 Y ) ( u_gate.stage\[1\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - chain1_q1 ( u_gate.stage\[1\]$_DFFE_PP_ QN ) ( u_gate.stage\[2\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - chain1_q2 ( u_gate.stage\[2\]$_DFFE_PP_ QN ) ( u_gate.stage\[3\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_gate.stage\[3\]$_DFFE_PP_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
