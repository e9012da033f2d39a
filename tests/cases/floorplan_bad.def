# Hand-written layout that breaks each floorplan and scan rule once; the floorplan check must reject it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsmc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - g_port\[0\].u_port.u_sram.u_macro fakeregfile_128x64 + FIXED ( 2000 1620 ) N ;
    - g_port\[0\].u_port.req_valid_q SDFHx1_ASAP7_75t_L + PLACED ( 11000 1350 ) FS ;
    - g_port\[0\].u_port.req_vc_q DFFHQNx1_ASAP7_75t_L + PLACED ( 60000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - west_req_flit[200] + NET west_req_flit[200] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5000 ) N ;
    - east_req_valid[0] + NET east_req_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 99958 5000 ) N ;
    - cfg_awvalid + NET cfg_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 99958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -20 -42 ) ( 20 42 )
        + PLACED ( 1000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3000 42 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( g_port\[0\].u_port.req_valid_q SI ) + USE SIGNAL ;
    - scan_out[0] ( g_port\[0\].u_port.req_valid_q QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( g_port\[0\].u_port.req_valid_q CLK ) ( g_port\[0\].u_port.req_vc_q CLK ) + USE CLOCK ;
END NETS
END DESIGN
