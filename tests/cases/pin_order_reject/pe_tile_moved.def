# The same pins with clk moved one M5 track east
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pe_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 105462 68040 ) ;
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + LAYER M6 ( -105446 -144 ) ( -105414 144 )
        + FIXED ( 105446 5400 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 51756 67920 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 50028 67920 ) N ;
    - link_n_tx_valid + NET link_n_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 8508 67920 ) N ;
    - link_s_rx_valid + NET link_s_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 8508 120 ) N ;
    - load_in_valid + NET load_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -120 -16 ) ( 120 16 )
        + FIXED ( 120 1040 ) N ;
    - load_out_valid + NET load_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -120 -16 ) ( 120 16 )
        + FIXED ( 105342 1040 ) N ;
    - ring_in_frame + NET ring_in_frame + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 64668 ) N ;
END PINS
END DESIGN
