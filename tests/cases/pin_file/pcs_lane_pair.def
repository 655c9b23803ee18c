# A lane-pair partition of four pins. phy_data[1] is half an M5 pitch off the top's tracks.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcs_lane_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2592 4320 ) ;
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 2172 ) N ;
    - rd_data + NET rd_data + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 2220 ) N ;
    - phy_data[0] + NET phy_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 300 96 ) N ;
    - phy_data[1] + NET phy_data[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 324 96 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - rd_data ( PIN rd_data ) + USE SIGNAL ;
    - phy_data[0] ( PIN phy_data[0] ) + USE SIGNAL ;
    - phy_data[1] ( PIN phy_data[1] ) + USE SIGNAL ;
END NETS
END DESIGN
