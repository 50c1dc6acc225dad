VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mma_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- g_col_0_.g_row_0_.u_pe.acc_q_reg_0_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- g_col_0_.g_row_0_.u_pe.act_valid_q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
- u_buffer BUFx2_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
END COMPONENTS
PINS 7 ;
- act_in_data[0] + NET act_in_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 40000 20000 ) W ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 20000 0 ) N ;
- scan_enable + NET scan_enable + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -24 0 ) ( 24 100 ) + PLACED ( 21000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 22000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 23000 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 24000 0 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER M7 ( -500 -500 ) ( 500 500 ) + FIXED ( 20000 39500 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
NETS 6 ;
- act_in_data[0] ( PIN act_in_data[0] ) ( g_col_0_.g_row_0_.u_pe.act_valid_q_reg D ) + USE SIGNAL ;
- core_clk ( PIN core_clk ) ( g_col_0_.g_row_0_.u_pe.acc_q_reg_0_ CLK ) ( g_col_0_.g_row_0_.u_pe.act_valid_q_reg CLK ) + USE SIGNAL ;
- scan_enable ( PIN scan_enable ) ( u_buffer A ) + USE SIGNAL ;
- se_buffered ( u_buffer Y ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( g_col_0_.g_row_0_.u_pe.acc_q_reg_0_ SI ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( g_col_0_.g_row_0_.u_pe.acc_q_reg_0_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
