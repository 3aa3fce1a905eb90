VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN far_sinks ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 7 ;
    - u_root BUFx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_near DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_far DFFHQNx1_ASAP7_75t_L + PLACED ( 54000 30240 ) N ;
    - u_divider_gate ICGx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - u_axi DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - u_tie TIELOx1_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
    - u_macro fakeregfile_128x64 + FIXED ( 40000 3000 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 1200 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 2400 ) N ;
END PINS
NETS 8 ;
    - core_clk ( PIN core_clk ) ( u_root A ) + USE CLOCK ;
    - clk_root ( u_root Y ) ( u_near CLK ) ( u_far CLK ) ( u_divider_gate CLK )
      ( u_macro rclk ) ( u_macro wclk ) + USE CLOCK ;
    - axi_clk ( u_divider_gate GCLK ) ( u_axi CLK ) + USE CLOCK ;
    - enable ( PIN enable ) ( u_divider_gate ENA ) ;
    - tie_low ( u_tie L ) ( u_divider_gate SE ) ;
    - near_q ( u_near QN ) ( u_near D ) ;
    - far_q ( u_far QN ) ( u_far D ) ;
    - axi_q ( u_axi QN ) ( u_axi D ) ;
END NETS
END DESIGN
