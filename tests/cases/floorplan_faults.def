VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l1d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 248400 166320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4560 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 4560 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- g_lane\[0\].u_data_lane.g_half\[0\].u_data.u_macro fakeram_256x64 + FIRM ( 52650 14160 ) N ;
- g_lane\[0\].u_data_lane.g_half\[1\].u_data.u_macro fakeram_256x64 + FIRM ( 81930 14160 ) N ;
- u_tag_array.g_way\[0\].u_tag.u_macro fakeram7_64x28 + FIRM ( 20020 71184 ) N ;
- u_wcb.u_wcb_data.u_macro fakeram7_64x256 + FIRM ( 190650 59760 ) FN ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 248304 83172 ) N ;
- lsu_req_valid + NET lsu_req_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 248304 40020 ) N ;
- tex_in[0] + NET tex_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 20892 166224 ) N ;
- tex_out[0] + NET tex_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 21276 96 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M8 ( -96 -12 ) ( 96 12 ) + PLACED ( 248304 150012 ) N ;
END PINS
END DESIGN
