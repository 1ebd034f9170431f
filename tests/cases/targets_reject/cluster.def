# Cluster pins, link_n2_tx_valid 0.2 um east of tile 2's own pin
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 564000 94000 ) ;
COMPONENTS 5 ;
    - u_tile0 pe_tile + FIXED ( 44976 10944 ) N ;
    - u_tile1 pe_tile + FIXED ( 156976 10944 ) N ;
    - u_tile2 pe_tile + FIXED ( 268976 10944 ) N ;
    - u_tile3 pe_tile + FIXED ( 380976 10944 ) N ;
    - u_reduction reduction + FIXED ( 493008 10944 ) N ;
END COMPONENTS
PINS 10 ;
    - ring_in_frame + NET ring_in_frame + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 79212 ) N ;
    - ring_out_frame + NET ring_out_frame + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 563880 79212 ) N ;
    - link_n0_tx_valid + NET link_n0_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 53976 93880 ) N ;
    - link_s0_rx_valid + NET link_s0_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 53976 120 ) N ;
    - link_n1_tx_valid + NET link_n1_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 165976 93880 ) N ;
    - link_s1_rx_valid + NET link_s1_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 165976 120 ) N ;
    - link_n2_tx_valid + NET link_n2_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 278176 93880 ) N ;
    - link_s2_rx_valid + NET link_s2_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 277976 120 ) N ;
    - link_n3_tx_valid + NET link_n3_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 389976 93880 ) N ;
    - link_s3_rx_valid + NET link_s3_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 389976 120 ) N ;
END PINS
END DESIGN
