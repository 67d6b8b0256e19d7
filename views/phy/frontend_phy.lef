# ============================================================================
# frontend_phy.lef
# Abstract of the front-end PHY hard macro
# ============================================================================

# Signal pins sit on the north face on M5, 2.4 um apart (50 tracks),
# west to east: rx_data[0] to rx_data[15], rx_first, rx_valid, clk, rst_n,
# rx_credit, link_up, rx_data[16] to rx_data[31].
# The PHY rail VDDPHY and the common VSS leave the macro on M8, in four
# rows each, as 2 x 1.6 um pads in nine columns 10.8 um apart (VSS from
# x = 2.1, VDDPHY from x = 7.5), one under each M9 strap of the top's grid
# over the PHY, so that the supply current leaves at many points, each
# right under its strap. M7 over the macro is left free for the top's
# routing.
# The pins lie on M5 tracks only when the macro's x origin is a multiple
# of 0.048 um, so the floorplan must place it on that grid.

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO frontend_phy
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN frontend_phy 0 0 ;
  SIZE 96.000 BY 48.000 ;
  SYMMETRY X Y ;

  PIN rx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.600 47.520 3.624 48.000 ;
    END
  END rx_data[0]

  PIN rx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.000 47.520 6.024 48.000 ;
    END
  END rx_data[1]

  PIN rx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.400 47.520 8.424 48.000 ;
    END
  END rx_data[2]

  PIN rx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.800 47.520 10.824 48.000 ;
    END
  END rx_data[3]

  PIN rx_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.200 47.520 13.224 48.000 ;
    END
  END rx_data[4]

  PIN rx_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.600 47.520 15.624 48.000 ;
    END
  END rx_data[5]

  PIN rx_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.000 47.520 18.024 48.000 ;
    END
  END rx_data[6]

  PIN rx_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.400 47.520 20.424 48.000 ;
    END
  END rx_data[7]

  PIN rx_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.800 47.520 22.824 48.000 ;
    END
  END rx_data[8]

  PIN rx_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.200 47.520 25.224 48.000 ;
    END
  END rx_data[9]

  PIN rx_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 27.600 47.520 27.624 48.000 ;
    END
  END rx_data[10]

  PIN rx_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.000 47.520 30.024 48.000 ;
    END
  END rx_data[11]

  PIN rx_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 32.400 47.520 32.424 48.000 ;
    END
  END rx_data[12]

  PIN rx_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.800 47.520 34.824 48.000 ;
    END
  END rx_data[13]

  PIN rx_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 37.200 47.520 37.224 48.000 ;
    END
  END rx_data[14]

  PIN rx_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 39.600 47.520 39.624 48.000 ;
    END
  END rx_data[15]

  PIN rx_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 42.000 47.520 42.024 48.000 ;
    END
  END rx_first

  PIN rx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 44.400 47.520 44.424 48.000 ;
    END
  END rx_valid

  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 46.800 47.520 46.824 48.000 ;
    END
  END clk

  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 49.200 47.520 49.224 48.000 ;
    END
  END rst_n

  PIN rx_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 51.600 47.520 51.624 48.000 ;
    END
  END rx_credit

  PIN link_up
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 54.000 47.520 54.024 48.000 ;
    END
  END link_up

  PIN rx_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 56.400 47.520 56.424 48.000 ;
    END
  END rx_data[16]

  PIN rx_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 58.800 47.520 58.824 48.000 ;
    END
  END rx_data[17]

  PIN rx_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 61.200 47.520 61.224 48.000 ;
    END
  END rx_data[18]

  PIN rx_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 63.600 47.520 63.624 48.000 ;
    END
  END rx_data[19]

  PIN rx_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 66.000 47.520 66.024 48.000 ;
    END
  END rx_data[20]

  PIN rx_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 68.400 47.520 68.424 48.000 ;
    END
  END rx_data[21]

  PIN rx_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 70.800 47.520 70.824 48.000 ;
    END
  END rx_data[22]

  PIN rx_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 73.200 47.520 73.224 48.000 ;
    END
  END rx_data[23]

  PIN rx_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 75.600 47.520 75.624 48.000 ;
    END
  END rx_data[24]

  PIN rx_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 78.000 47.520 78.024 48.000 ;
    END
  END rx_data[25]

  PIN rx_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 80.400 47.520 80.424 48.000 ;
    END
  END rx_data[26]

  PIN rx_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 82.800 47.520 82.824 48.000 ;
    END
  END rx_data[27]

  PIN rx_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 85.200 47.520 85.224 48.000 ;
    END
  END rx_data[28]

  PIN rx_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 87.600 47.520 87.624 48.000 ;
    END
  END rx_data[29]

  PIN rx_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 90.000 47.520 90.024 48.000 ;
    END
  END rx_data[30]

  PIN rx_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 92.400 47.520 92.424 48.000 ;
    END
  END rx_data[31]

  PIN VDDPHY
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 6.500 2.196 8.500 3.796 ;
        RECT 17.300 2.196 19.300 3.796 ;
        RECT 28.100 2.196 30.100 3.796 ;
        RECT 38.900 2.196 40.900 3.796 ;
        RECT 49.700 2.196 51.700 3.796 ;
        RECT 60.500 2.196 62.500 3.796 ;
        RECT 71.300 2.196 73.300 3.796 ;
        RECT 82.100 2.196 84.100 3.796 ;
        RECT 92.900 2.196 94.900 3.796 ;
        RECT 6.500 14.196 8.500 15.796 ;
        RECT 17.300 14.196 19.300 15.796 ;
        RECT 28.100 14.196 30.100 15.796 ;
        RECT 38.900 14.196 40.900 15.796 ;
        RECT 49.700 14.196 51.700 15.796 ;
        RECT 60.500 14.196 62.500 15.796 ;
        RECT 71.300 14.196 73.300 15.796 ;
        RECT 82.100 14.196 84.100 15.796 ;
        RECT 92.900 14.196 94.900 15.796 ;
        RECT 6.500 26.196 8.500 27.796 ;
        RECT 17.300 26.196 19.300 27.796 ;
        RECT 28.100 26.196 30.100 27.796 ;
        RECT 38.900 26.196 40.900 27.796 ;
        RECT 49.700 26.196 51.700 27.796 ;
        RECT 60.500 26.196 62.500 27.796 ;
        RECT 71.300 26.196 73.300 27.796 ;
        RECT 82.100 26.196 84.100 27.796 ;
        RECT 92.900 26.196 94.900 27.796 ;
        RECT 6.500 38.196 8.500 39.796 ;
        RECT 17.300 38.196 19.300 39.796 ;
        RECT 28.100 38.196 30.100 39.796 ;
        RECT 38.900 38.196 40.900 39.796 ;
        RECT 49.700 38.196 51.700 39.796 ;
        RECT 60.500 38.196 62.500 39.796 ;
        RECT 71.300 38.196 73.300 39.796 ;
        RECT 82.100 38.196 84.100 39.796 ;
        RECT 92.900 38.196 94.900 39.796 ;
    END
  END VDDPHY

  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 1.100 8.196 3.100 9.796 ;
        RECT 11.900 8.196 13.900 9.796 ;
        RECT 22.700 8.196 24.700 9.796 ;
        RECT 33.500 8.196 35.500 9.796 ;
        RECT 44.300 8.196 46.300 9.796 ;
        RECT 55.100 8.196 57.100 9.796 ;
        RECT 65.900 8.196 67.900 9.796 ;
        RECT 76.700 8.196 78.700 9.796 ;
        RECT 87.500 8.196 89.500 9.796 ;
        RECT 1.100 20.196 3.100 21.796 ;
        RECT 11.900 20.196 13.900 21.796 ;
        RECT 22.700 20.196 24.700 21.796 ;
        RECT 33.500 20.196 35.500 21.796 ;
        RECT 44.300 20.196 46.300 21.796 ;
        RECT 55.100 20.196 57.100 21.796 ;
        RECT 65.900 20.196 67.900 21.796 ;
        RECT 76.700 20.196 78.700 21.796 ;
        RECT 87.500 20.196 89.500 21.796 ;
        RECT 1.100 32.196 3.100 33.796 ;
        RECT 11.900 32.196 13.900 33.796 ;
        RECT 22.700 32.196 24.700 33.796 ;
        RECT 33.500 32.196 35.500 33.796 ;
        RECT 44.300 32.196 46.300 33.796 ;
        RECT 55.100 32.196 57.100 33.796 ;
        RECT 65.900 32.196 67.900 33.796 ;
        RECT 76.700 32.196 78.700 33.796 ;
        RECT 87.500 32.196 89.500 33.796 ;
        RECT 1.100 44.196 3.100 45.796 ;
        RECT 11.900 44.196 13.900 45.796 ;
        RECT 22.700 44.196 24.700 45.796 ;
        RECT 33.500 44.196 35.500 45.796 ;
        RECT 44.300 44.196 46.300 45.796 ;
        RECT 55.100 44.196 57.100 45.796 ;
        RECT 65.900 44.196 67.900 45.796 ;
        RECT 76.700 44.196 78.700 45.796 ;
        RECT 87.500 44.196 89.500 45.796 ;
    END
  END VSS

  OBS
    LAYER M1 ;
      RECT 0.000 0.000 96.000 48.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 96.000 48.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 96.000 48.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 96.000 48.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 96.000 48.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 96.000 48.000 ;
  END

END frontend_phy

END LIBRARY
