VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eis_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 5400 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_bank0 fakeram_256x64 + FIXED ( 540 5000 ) N ;
    - u_bank1 fakeram_256x64 + FIXED ( 30000 5000 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 540 540 ) FS ;
    - u_main_flop SDFHx1_ASAP7_75t_R + PLACED ( 20000 540 ) FS ;
    - u_ring_flop SDFHx1_ASAP7_75t_R + PLACED ( 22000 540 ) FS ;
    - u_sync.stage1 SDFHx1_ASAP7_75t_R + PLACED ( 24000 540 ) FS ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 26000 540 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 10000 0 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 12000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 14000 50000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M7 ( -12 0 ) ( 12 48 ) + PLACED ( 16000 0 ) N ;
    - coord_valid + NET coord_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 18000 0 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( u_gate CLK ) ( u_main_flop CLK ) + USE SIGNAL ;
    - gated ( u_gate GCLK ) ( u_sync.stage1 CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( u_ring_flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_main_flop SI ) + USE SIGNAL ;
    - q0 ( u_main_flop QN ) ( u_ring_flop SI ) + USE SIGNAL ;
    - q1 ( u_ring_flop QN ) ( u_sync.stage1 SI ) + USE SIGNAL ;
    - q2 ( u_sync.stage1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
