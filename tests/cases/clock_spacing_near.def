VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_spacing_near ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
    ;
END NONDEFAULTRULES
COMPONENTS 3 ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - start_seen_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 3600 4320 ) N ;
    - spare_9_and_0 AND2x2_ASAP7_75t_R + PLACED ( 4400 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 1000 12 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M4 ( 1000 12 ) ( 3015 * )
      NEW M3 ( 3015 12 ) ( * 1200 )
      NEW M3 ( 3015 12 ) VIA34 ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( start_seen_0 CLK ) + USE CLOCK
      + ROUTED M3 ( 4005 1000 ) ( * 5000 )
      NEW M2 ( 3159 1000 ) ( 4005 * )
      NEW M2 ( 4005 1000 ) VIA23 ;
    - line_start_first ( spare_9_and_0 Y ) ( start_seen_0 D ) + USE SIGNAL
      + ROUTED M3 ( 4050 1500 ) ( * 4500 )
      NEW M2 ( 4050 4500 ) ( 5000 * )
      NEW M2 ( 4050 4500 ) VIA23 ;
END NETS
END DESIGN
