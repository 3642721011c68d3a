VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN avu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 149904 135000 ) ;

COMPONENTS 15 ;
    - g_mem\[0\].u_mem.u_macro fakeram_256x128 + FIXED ( 1728 49680 ) N ;
    - g_mem\[1\].u_mem.u_macro fakeram_256x128 + FIXED ( 31536 49680 ) N ;
    - g_mem\[2\].u_mem.u_macro fakeram_256x128 + FIXED ( 101520 49680 ) FN ;
    - g_mem\[3\].u_mem.u_macro fakeram_256x128 + FIXED ( 131328 49680 ) N ;
    - u_acc.u_macro fakeregfile_128x64 + FIXED ( 86400 6480 ) N ;
    - first_flop SDFHx1_ASAP7_75t_R + PLACED ( 49032 60210 ) N ;
    - second_flop SDFHx1_ASAP7_75t_R + PLACED ( 60048 20250 ) N ;
    - u_in_sync.stage1_reg SDFHx1_ASAP7_75t_R + PLACED ( 61020 20250 ) N ;
    - scan_out_buffer BUFx2_ASAP7_75t_R + PLACED ( 62046 20250 ) N ;
    - tap TAPCELL_ASAP7_75t_R + FIXED ( 60048 20520 ) FS ;
    - u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 4320 120690 ) N ;
    - grid_spare_0_0_SDFHx1 SDFHx1_ASAP7_75t_R + PLACED ( 6480 120690 ) N ;
    - grid_spare_0_1_NAND2x1 NAND2x1_ASAP7_75t_R + PLACED ( 7830 120690 ) N ;
    - grid_spare_0_2_TIEHIx1 TIEHIx1_ASAP7_75t_R + PLACED ( 8154 120690 ) N ;
    - grid_spare_0_3_TIELOx1 TIELOx1_ASAP7_75t_R + PLACED ( 8316 120690 ) N ;
END COMPONENTS

PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 75012 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 75108 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 75204 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 75300 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 75396 0 ) N ;
    - vw_data[0] + NET vw_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 30012 ) E ;
    - op_valid + NET op_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -16 0 ) ( 16 64 ) + PLACED ( 70016 0 ) N ;
END PINS

NETS 11 ;
    - clk ( PIN clk ) ( first_flop CLK ) ( u_in_sync.stage1_reg CLK ) ( u_gate.u_icg CLK ) ;
    - gated_clk ( u_gate.u_icg GCLK ) ( grid_spare_0_0_SDFHx1 CLK ) ;
    - grid_spare_0_low ( grid_spare_0_3_TIELOx1 L ) ( grid_spare_0_0_SDFHx1 D ) ( grid_spare_0_1_NAND2x1 A ) ;
    - loose_input ( grid_spare_0_1_NAND2x1 B ) ( u_gate.u_icg ENA ) ;
    - rst_n ( PIN rst_n ) ( second_flop CLK ) ;
    - scan_en ( PIN scan_en ) ( first_flop SE ) ( second_flop SE ) ( u_in_sync.stage1_reg SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_flop SI ) ;
    - first_q ( first_flop QN ) ( second_flop SI )
      + ROUTED M2 ( 49500 60300 ) ( 49500 61000 ) VIA23
      NEW M6 ( 49500 61000 ) ( 60500 61000 ) ;
    - second_q ( second_flop QN ) ( u_in_sync.stage1_reg SI ) ;
    - sync_q ( u_in_sync.stage1_reg QN ) ( scan_out_buffer A ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer Y ) ;
END NETS

END DESIGN
