VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rectangle_pins ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 196992 122040 ) ;
ROW ROW_0 asap7sc7p5t 2160 1080 FS DO 3568 BY 1 STEP 54 0 ;
ROW ROW_443 asap7sc7p5t 2160 120690 N DO 3568 BY 1 STEP 54 0 ;
TRACKS X 12 DO 4104 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 2543 STEP 48 LAYER M5 ;
TRACKS X 45 DO 5471 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 2543 STEP 48 LAYER M4 ;
COMPONENTS 10 ;
    - g_lane\[0\].u_lane.u_bank.u_ram fakeram_256x64 + FIXED ( 2160 78960 ) FN ;
    - g_lane\[1\].u_lane.u_bank.u_ram fakeram_256x64 + FIXED ( 39008 78960 ) N ;
    - g_lane\[2\].u_lane.u_bank.u_ram fakeram_256x64 + FIXED ( 141136 78960 ) FN ;
    - g_lane\[3\].u_lane.u_bank.u_ram fakeram_256x64 + FIXED ( 177984 78960 ) N ;
    - g_lane\[4\].u_lane.u_bank.u_ram fakeram_256x64 + FIXED ( 2160 1080 ) S ;
    - g_lane\[5\].u_lane.u_bank.u_ram fakeram_256x64 + FIXED ( 39008 1080 ) FS ;
    - g_lane\[6\].u_lane.u_bank.u_ram fakeram_256x64 + FIXED ( 141136 1080 ) S ;
    - g_lane\[7\].u_lane.u_bank.u_ram fakeram_256x64 + FIXED ( 177984 1080 ) FS ;
    - u_aperture.u_window_ram.u_ram fakeram7_64x28 + FIXED ( 108088 1104 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 90018 60210 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 98508 42 ) N ;
    - psum_in_valid + NET psum_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 66348 ) N ;
    - psum_out_valid + NET psum_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 100044 121998 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 77100 121998 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 30012 1080 ) ( 30012 120960 ) ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( u_buffer A ) + USE SIGNAL ;
    - psum_in_valid ( PIN psum_in_valid ) + USE SIGNAL ;
    - psum_out_valid ( PIN psum_out_valid ) ( u_buffer Y ) + USE SIGNAL ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) + USE SIGNAL ;
END NETS
END DESIGN
