VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN taa_bank_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 122000 114000 ) ;
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 113988 ) N ;
    - rd_req_valid[0] + NET rd_req_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30000 12 ) N ;
    - wr_valid + NET wr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 90000 12 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) + USE CLOCK ;
    - rd_req_valid[0] ( PIN rd_req_valid[0] ) + USE SIGNAL ;
    - wr_valid ( PIN wr_valid ) + USE SIGNAL ;
END NETS
END DESIGN
