# Tile pins, link_e_tx_data[0] one M4 track above link_w_rx_data[0]
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pe_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104004 72090 ) ;
PINS 6 ;
    - link_w_rx_data[0] + NET link_w_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 44364 ) N ;
    - link_e_tx_data[0] + NET link_e_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 103884 44412 ) N ;
    - ring_in_frame + NET ring_in_frame + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 68268 ) N ;
    - ring_out_frame + NET ring_out_frame + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 103884 68268 ) N ;
    - link_n_tx_valid + NET link_n_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 -120 ) ( 36 120 )
        + FIXED ( 9000 71970 ) N ;
    - link_s_rx_valid + NET link_s_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 -120 ) ( 36 120 )
        + FIXED ( 9000 120 ) N ;
END PINS
END DESIGN
