# Clock tree with the shift_clk3 branch cut

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acton_mce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

COMPONENTS 11 ;
    - u_mode_invert INVx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_clk_mux0 AO22x2_ASAP7_75t_R + PLACED ( 2000 5400 ) N ;
    - u_flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 10800 ) N ;
    - u_clk_mux1 AO22x2_ASAP7_75t_R + PLACED ( 5000 5400 ) N ;
    - u_flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 10800 ) N ;
    - u_clk_mux2 AO22x2_ASAP7_75t_R + PLACED ( 8000 5400 ) N ;
    - u_flop2 DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 10800 ) N ;
    - u_clk_mux3 AO22x2_ASAP7_75t_R + PLACED ( 11000 5400 ) N ;
    - u_flop3 DFFHQNx1_ASAP7_75t_R + PLACED ( 11000 10800 ) N ;
    - u_hclk_mux0 AO22x2_ASAP7_75t_R + PLACED ( 2000 15120 ) N ;
    - u_flop4 DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 15120 ) N ;
END COMPONENTS

PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 1000 19958 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3000 19958 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5000 19958 ) N ;
    - shift_clk0 + NET shift_clk0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 7000 19958 ) N ;
    - shift_clk1 + NET shift_clk1 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 9000 19958 ) N ;
    - shift_clk2 + NET shift_clk2 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 11000 19958 ) N ;
    - shift_clk3 + NET shift_clk3 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 13000 19958 ) N ;
END PINS

NETS 13 ;
    - clk ( PIN clk ) ( u_clk_mux0 A1 ) ( u_clk_mux1 A1 ) ( u_clk_mux2 A1 ) ( u_clk_mux3 A1 ) ;
    - hclk ( PIN hclk ) ( u_hclk_mux0 A1 ) ;
    - scan_mode ( PIN scan_mode ) ( u_mode_invert A ) ( u_clk_mux0 B2 ) ( u_clk_mux1 B2 ) ( u_clk_mux2 B2 ) ( u_clk_mux3 B2 ) ( u_hclk_mux0 B2 ) ;
    - scan_mode_n ( u_mode_invert Y ) ( u_clk_mux0 A2 ) ( u_clk_mux1 A2 ) ( u_clk_mux2 A2 ) ( u_clk_mux3 A2 ) ( u_hclk_mux0 A2 ) ;
    - shift_clk0 ( PIN shift_clk0 ) ( u_clk_mux0 B1 ) ( u_hclk_mux0 B1 ) ;
    - shift_clk1 ( PIN shift_clk1 ) ( u_clk_mux1 B1 ) ;
    - shift_clk2 ( PIN shift_clk2 ) ( u_clk_mux2 B1 ) ;
    - shift_clk3 ( PIN shift_clk3 ) ;
    - group_clock0 ( u_clk_mux0 Y ) ( u_flop0 CLK ) ;
    - group_clock1 ( u_clk_mux1 Y ) ( u_flop1 CLK ) ;
    - group_clock2 ( u_clk_mux2 Y ) ( u_flop2 CLK ) ;
    - group_clock3 ( u_clk_mux3 Y ) ( u_flop3 CLK ) ;
    - group_hclock0 ( u_hclk_mux0 Y ) ( u_flop4 CLK ) ;
END NETS

END DESIGN
