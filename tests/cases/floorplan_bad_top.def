VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN khaki_mma ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 580000 470000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 10000 BY 1 STEP 54 0 ;
ROW ROW_1729 asap7sc7p5t 1080 467910 FS DO 10000 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
- u_tile_0_0 mma_tile + PLACED ( 60000 283000 ) N ;
- u_tile_0_1 mma_tile + PLACED ( 182000 283000 ) N ;
- u_tile_0_2 mma_tile + PLACED ( 304000 283000 ) N ;
- u_tile_0_3 mma_tile + PLACED ( 426000 283000 ) N ;
- u_tile_1_0 mma_tile + PLACED ( 60000 202000 ) N ;
- u_tile_1_1 mma_tile + PLACED ( 182000 202000 ) N ;
- u_tile_1_2 mma_tile + PLACED ( 304000 202000 ) N ;
- u_tile_1_3 mma_tile + PLACED ( 426000 202000 ) N ;
- u_tile_2_0 mma_tile + PLACED ( 60000 121000 ) N ;
- u_tile_2_1 mma_tile + PLACED ( 182000 121000 ) N ;
- u_tile_2_2 mma_tile + PLACED ( 304000 121000 ) N ;
- u_tile_2_3 mma_tile + PLACED ( 426000 121000 ) N ;
- u_tile_3_0 mma_tile + PLACED ( 60000 40000 ) N ;
- u_tile_3_1 mma_tile + PLACED ( 182000 40000 ) N ;
- u_tile_3_2 mma_tile + PLACED ( 304000 40000 ) N ;
- u_tile_3_3 mma_tile + PLACED ( 426000 40000 ) N ;
- u_act_buf_0.u_ram fakeram_256x128 + PLACED ( 2000 380000 ) FN ;
- u_act_buf_1.u_ram fakeram_256x128 + PLACED ( 22000 380000 ) N ;
- u_wgt_buf_0.u_ram fakeram7_256x256 + PLACED ( 60000 390000 ) FN ;
- u_wgt_buf_1.u_ram fakeram7_256x256 + PLACED ( 100000 390000 ) W ;
- u_res_buf_0.u_ram fakeram_256x128 + PLACED ( 555000 283000 ) N ;
- u_res_buf_1.u_ram fakeram_256x128 + PLACED ( 555000 202000 ) N ;
- u_res_buf_2.u_ram fakeram_256x128 + PLACED ( 555000 121000 ) N ;
- u_res_buf_3.u_ram fakeram_256x128 + PLACED ( 555000 40000 ) N ;
- u_sequencer.state_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 171000 100000 ) N ;
END COMPONENTS
PINS 23 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 290000 0 ) N ;
- scan_enable + NET scan_enable + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 300000 0 ) N ;
- cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 290000 0 ) N ;
- load_valid + NET load_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 320000 0 ) N ;
- unload_valid + NET unload_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 100000 0 ) N ;
- ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 300000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 200000 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 202000 0 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 204000 0 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 206000 0 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 208000 0 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 210000 0 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 212000 0 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 214000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 230000 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 232000 0 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 234000 0 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 236000 0 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 238000 0 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 240000 0 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 242000 0 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 244000 0 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER M9 ( -500 -500 ) ( 500 500 ) + FIXED ( 290000 469500 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
NETS 46 ;
- core_clk ( PIN core_clk ) ( u_tile_0_0 core_clk ) ( u_tile_0_1 core_clk ) ( u_tile_0_2 core_clk ) ( u_tile_0_3 core_clk ) ( u_tile_1_0 core_clk ) ( u_tile_1_1 core_clk ) ( u_tile_1_2 core_clk ) ( u_tile_1_3 core_clk ) ( u_tile_2_0 core_clk ) ( u_tile_2_1 core_clk ) ( u_tile_2_2 core_clk ) ( u_tile_2_3 core_clk ) ( u_tile_3_0 core_clk ) ( u_tile_3_1 core_clk ) ( u_tile_3_2 core_clk ) ( u_tile_3_3 core_clk ) ( u_sequencer.state_reg CLK ) + USE SIGNAL ;
- scan_enable ( PIN scan_enable ) ( u_tile_0_0 scan_enable ) ( u_tile_0_1 scan_enable ) ( u_tile_0_2 scan_enable ) ( u_tile_0_3 scan_enable ) ( u_tile_1_0 scan_enable ) ( u_tile_1_1 scan_enable ) ( u_tile_1_2 scan_enable ) ( u_tile_1_3 scan_enable ) ( u_tile_2_0 scan_enable ) ( u_tile_2_1 scan_enable ) ( u_tile_2_2 scan_enable ) ( u_tile_2_3 scan_enable ) ( u_tile_3_0 scan_enable ) ( u_tile_3_1 scan_enable ) ( u_tile_3_2 scan_enable ) ( u_tile_3_3 scan_enable ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( u_tile_0_0 scan_in[0] ) + USE SIGNAL ;
- tile_scan_0_0_0 ( u_tile_0_0 scan_out[0] ) ( u_tile_0_1 scan_in[0] ) + USE SIGNAL ;
- tile_scan_0_1_0 ( u_tile_0_1 scan_out[0] ) ( u_tile_0_2 scan_in[0] ) + USE SIGNAL ;
- tile_scan_0_2_0 ( u_tile_0_2 scan_out[0] ) ( u_tile_0_3 scan_in[0] ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( u_tile_0_3 scan_out[0] ) + USE SIGNAL ;
- scan_in[1] ( PIN scan_in[1] ) ( u_tile_0_0 scan_in[1] ) + USE SIGNAL ;
- tile_scan_0_0_1 ( u_tile_0_0 scan_out[1] ) ( u_tile_0_1 scan_in[1] ) + USE SIGNAL ;
- tile_scan_0_1_1 ( u_tile_0_1 scan_out[1] ) ( u_tile_0_2 scan_in[1] ) + USE SIGNAL ;
- tile_scan_0_2_1 ( u_tile_0_2 scan_out[1] ) ( u_tile_0_3 scan_in[1] ) + USE SIGNAL ;
- scan_out[1] ( PIN scan_out[1] ) ( u_tile_0_3 scan_out[1] ) + USE SIGNAL ;
- scan_in[2] ( PIN scan_in[2] ) ( u_tile_1_0 scan_in[0] ) + USE SIGNAL ;
- tile_scan_1_0_0 ( u_tile_1_0 scan_out[0] ) ( u_tile_1_1 scan_in[0] ) + USE SIGNAL ;
- tile_scan_1_1_0 ( u_tile_1_1 scan_out[0] ) ( u_tile_1_2 scan_in[0] ) + USE SIGNAL ;
- tile_scan_1_2_0 ( u_tile_1_2 scan_out[0] ) ( u_tile_1_3 scan_in[0] ) + USE SIGNAL ;
- scan_out[2] ( PIN scan_out[2] ) ( u_tile_1_3 scan_out[0] ) + USE SIGNAL ;
- scan_in[3] ( PIN scan_in[3] ) ( u_tile_1_0 scan_in[1] ) + USE SIGNAL ;
- tile_scan_1_0_1 ( u_tile_1_0 scan_out[1] ) ( u_tile_1_1 scan_in[1] ) + USE SIGNAL ;
- tile_scan_1_1_1 ( u_tile_1_1 scan_out[1] ) ( u_tile_1_2 scan_in[1] ) + USE SIGNAL ;
- tile_scan_1_2_1 ( u_tile_1_2 scan_out[1] ) ( u_tile_1_3 scan_in[1] ) + USE SIGNAL ;
- scan_out[3] ( PIN scan_out[3] ) ( u_tile_1_3 scan_out[1] ) + USE SIGNAL ;
- scan_in[4] ( PIN scan_in[4] ) ( u_tile_2_0 scan_in[0] ) + USE SIGNAL ;
- tile_scan_2_0_0 ( u_tile_2_0 scan_out[0] ) ( u_tile_2_1 scan_in[0] ) + USE SIGNAL ;
- tile_scan_2_1_0 ( u_tile_2_1 scan_out[0] ) ( u_tile_2_2 scan_in[0] ) + USE SIGNAL ;
- tile_scan_2_2_0 ( u_tile_2_2 scan_out[0] ) ( u_tile_2_3 scan_in[0] ) + USE SIGNAL ;
- scan_out[4] ( PIN scan_out[4] ) ( u_tile_2_3 scan_out[0] ) + USE SIGNAL ;
- scan_in[5] ( PIN scan_in[5] ) ( u_tile_2_0 scan_in[1] ) + USE SIGNAL ;
- tile_scan_2_0_1 ( u_tile_2_0 scan_out[1] ) ( u_tile_2_1 scan_in[1] ) + USE SIGNAL ;
- tile_scan_2_1_1 ( u_tile_2_1 scan_out[1] ) ( u_tile_2_2 scan_in[1] ) + USE SIGNAL ;
- tile_scan_2_2_1 ( u_tile_2_2 scan_out[1] ) ( u_tile_2_3 scan_in[1] ) + USE SIGNAL ;
- scan_out[5] ( PIN scan_out[5] ) ( u_tile_2_3 scan_out[1] ) + USE SIGNAL ;
- scan_in[6] ( PIN scan_in[6] ) ( u_tile_3_0 scan_in[0] ) + USE SIGNAL ;
- tile_scan_3_0_0 ( u_tile_3_0 scan_out[0] ) ( u_tile_3_1 scan_in[0] ) + USE SIGNAL ;
- tile_scan_3_1_0 ( u_tile_3_1 scan_out[0] ) ( u_tile_3_2 scan_in[0] ) + USE SIGNAL ;
- tile_scan_3_2_0 ( u_tile_3_2 scan_out[0] ) ( u_tile_3_3 scan_in[0] ) + USE SIGNAL ;
- scan_out[6] ( PIN scan_out[6] ) ( u_tile_3_3 scan_out[0] ) + USE SIGNAL ;
- scan_in[7] ( PIN scan_in[7] ) ( u_tile_3_0 scan_in[1] ) + USE SIGNAL ;
- tile_scan_3_0_1 ( u_tile_3_0 scan_out[1] ) ( u_tile_3_1 scan_in[1] ) + USE SIGNAL ;
- tile_scan_3_1_1 ( u_tile_3_1 scan_out[1] ) ( u_tile_3_2 scan_in[1] ) + USE SIGNAL ;
- tile_scan_3_2_1 ( u_tile_3_2 scan_out[1] ) ( u_tile_3_3 scan_in[1] ) + USE SIGNAL ;
- scan_out[7] ( PIN scan_out[7] ) ( u_tile_3_3 scan_out[1] ) + USE SIGNAL ;
- cmd_valid ( PIN cmd_valid ) + USE SIGNAL ;
- load_valid ( PIN load_valid ) + USE SIGNAL ;
- unload_valid ( PIN unload_valid ) + USE SIGNAL ;
- ring_in_valid ( PIN ring_in_valid ) + USE SIGNAL ;
END NETS
END DESIGN
