# expect: liberty_ports/ff
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tsu
  CLASS BLOCK ;
  SIZE 60 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 5.0 0.084 5.024 ;
    END
  END clk
  PIN u0_cpl_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.0 9.931 10.032 10.0 ;
    END
  END u0_cpl_valid
  PIN u0_task_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 12.0 9.931 12.032 10.0 ;
    END
  END u0_task_valid
  PIN u8_task_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.0 0 30.032 0.069 ;
    END
  END u8_task_data[0]
  PIN u8_task_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 32.0 0 32.032 0.069 ;
    END
  END u8_task_data[1]
  OBS
    LAYER M1 ;
      RECT 0 0 60 10 ;
  END
END tsu
END LIBRARY
