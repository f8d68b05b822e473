VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acton_mce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 240000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 4400 BY 1 STEP 54 0 ;
ROW ROW_500 asap7sc7p5t 1080 136080 FS DO 4400 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_store_h2n.u_bank0.u_macro fakeram_256x128 + FIXED ( 12000 121920 ) W ;
    - u_store_n2h.u_bank0.u_macro fakeram_256x128 + FIXED ( 150000 150000 ) N ;
    - u_link.dat_q_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 200000 200000 ) N ;
END COMPONENTS
PINS 3 ;
    - lnk_rx_dat_data[0] + NET lnk_rx_dat_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 60000 ) N ;
    - nic_rx_data[0] + NET nic_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 200000 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -42 ) ( 12 42 )
        + PLACED ( 180000 239958 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M1 RECT ( 119988 119880 ) ( 240000 240000 ) ;
END BLOCKAGES
END DESIGN
