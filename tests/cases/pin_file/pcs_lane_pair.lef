# abstract of the partition case, for its top
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pcs_lane_pair
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 2.592 BY 4.32 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.16 0.192 2.184 ;
    END
  END clk
  PIN rd_data
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.208 0.192 2.232 ;
    END
  END rd_data
  PIN phy_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.288 0 0.312 0.192 ;
    END
  END phy_data[0]
  PIN phy_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.312 0 0.336 0.192 ;
    END
  END phy_data[1]
END pcs_lane_pair

END LIBRARY
