# ============================================================================
# thermal_sensor.lef
# Thermal sensor black-box abstract
# ============================================================================
VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO thermal_sensor
  CLASS BLOCK ;
  FOREIGN thermal_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 12.000 BY 16.000 ;
  SYMMETRY X Y ;

  PIN TRIM[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.616 13.120 12.000 13.152 ;
    END
  END TRIM[7]

  PIN TRIM[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.616 12.608 12.000 12.640 ;
    END
  END TRIM[6]

  PIN TRIM[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.616 12.096 12.000 12.128 ;
    END
  END TRIM[5]

  PIN TRIM[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.616 11.584 12.000 11.616 ;
    END
  END TRIM[4]

  PIN TRIM[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.616 11.072 12.000 11.104 ;
    END
  END TRIM[3]

  PIN TRIM[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.616 10.560 12.000 10.592 ;
    END
  END TRIM[2]

  PIN TRIM[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.616 10.048 12.000 10.080 ;
    END
  END TRIM[1]

  PIN TRIM[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.616 9.536 12.000 9.568 ;
    END
  END TRIM[0]

  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M6 ;
        RECT 11.616 9.024 12.000 9.056 ;
    END
  END CLK

  PIN CODE_VALID
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.616 8.512 12.000 8.544 ;
    END
  END CODE_VALID

  PIN CODE[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.616 8.000 12.000 8.032 ;
    END
  END CODE[9]

  PIN CODE[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.616 7.488 12.000 7.520 ;
    END
  END CODE[8]

  PIN CODE[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.616 6.976 12.000 7.008 ;
    END
  END CODE[7]

  PIN CODE[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.616 6.464 12.000 6.496 ;
    END
  END CODE[6]

  PIN CODE[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.616 5.952 12.000 5.984 ;
    END
  END CODE[5]

  PIN CODE[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.616 5.440 12.000 5.472 ;
    END
  END CODE[4]

  PIN CODE[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.616 4.928 12.000 4.960 ;
    END
  END CODE[3]

  PIN CODE[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.616 4.416 12.000 4.448 ;
    END
  END CODE[2]

  PIN CODE[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.616 3.904 12.000 3.936 ;
    END
  END CODE[1]

  PIN CODE[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.616 3.392 12.000 3.424 ;
    END
  END CODE[0]

  PIN ALARM
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.616 2.880 12.000 2.912 ;
    END
  END ALARM

  PIN VDD_SENSE
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 3.000 0.000 4.024 16.000 ;
    END
  END VDD_SENSE

  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 7.000 0.000 8.024 16.000 ;
    END
  END VSS

  OBS
    LAYER M1 ;
      RECT 0.000 0.000 12.000 16.000 ;
    LAYER V1 ;
      RECT 0.000 0.000 12.000 16.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 12.000 16.000 ;
    LAYER V2 ;
      RECT 0.000 0.000 12.000 16.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 12.000 16.000 ;
    LAYER V3 ;
      RECT 0.000 0.000 12.000 16.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 12.000 16.000 ;
    LAYER V4 ;
      RECT 0.000 0.000 12.000 16.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 12.000 16.000 ;
  END
END thermal_sensor

END LIBRARY
