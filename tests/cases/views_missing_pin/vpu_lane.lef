VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO vpu_lane
  CLASS BLOCK ;
  FOREIGN vpu_lane 0 0 ;
  ORIGIN 0 0 ;
  SIZE 2379.36 BY 551.88 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 288.86 0.72 289.06 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 171.26 0.72 171.46 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 285.5 0.72 285.7 ;
    END
  END scan_en
  PIN st_pop
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 2378.64 304.82 2379.36 305.02 ;
    END
  END st_pop
  PIN bist_busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 423.26 0.72 423.46 ;
    END
  END bist_busy
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 2323.1 7.34 2325.3 544.54 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 2360.9 6.93 2363.1 544.95 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 2379.36 551.88 ;
  END
END vpu_lane

END LIBRARY
