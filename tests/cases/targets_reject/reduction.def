# Reduction partition ring pins
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN reduction ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 53028 72090 ) ;
PINS 2 ;
    - ring_in_frame + NET ring_in_frame + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 68268 ) N ;
    - ring_out_frame + NET ring_out_frame + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 52908 68268 ) N ;
END PINS
END DESIGN
