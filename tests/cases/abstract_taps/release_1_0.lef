# release 1.0's abstract (views/gnss_rre.lef of 97911ff), cut down by tests/cases/abstract_taps/cut.py to one pin of every pin plan group, the supply pins, the TopMetal2 obstructions and the first obstruction of every other layer
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO gnss_rre
  FOREIGN gnss_rre 0 0 ;
  CLASS BLOCK ;
  SIZE 3056.16 BY 2037.42 ;
  PIN apb_paddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2138.3 2036.7 2138.5 2037.42 ;
    END
  END apb_paddr[0]
  PIN cap_band[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 112.04 0.72 112.24 ;
    END
  END cap_band[0]
  PIN clk_sample
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2424.38 2036.7 2424.58 2037.42 ;
    END
  END clk_sample
  PIN dac_band[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 789.92 0.72 790.12 ;
    END
  END dac_band[0]
  PIN jtag_tck
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1216.7 2036.7 1216.9 2037.42 ;
    END
  END jtag_tck
  PIN rec_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3055.44 763.04 3056.16 763.24 ;
    END
  END rec_axis_tdata[0]
  PIN replay_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 755.48 0.72 755.68 ;
    END
  END replay_start
  PIN rpl_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3055.44 909.2 3056.16 909.4 ;
    END
  END rpl_axis_tdata[0]
  PIN rst_sample_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2325.5 2036.7 2325.7 2037.42 ;
    END
  END rst_sample_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1007.42 2036.7 1007.62 2037.42 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  105.5 2036.7 105.7 2037.42 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  271.1 2036.7 271.3 2037.42 ;
    END
  END scan_out[0]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1008.38 2036.7 1008.58 2037.42 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  506.96 28.94 511.76 33.74 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1525.68 28.94 1530.48 33.74 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2544.4 28.94 2549.2 33.74 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  608.83 2008.94 613.63 2013.74 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1831.295 2008.94 1836.095 2013.74 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  506.96 38.94 511.76 43.74 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1525.68 38.94 1530.48 43.74 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2544.4 38.94 2549.2 43.74 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  608.83 2018.94 613.63 2023.74 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1831.295 2018.94 1836.095 2023.74 ;
    END
  END VDD
  OBS
    LAYER OVERLAP ;
     RECT  0 0 3056.16 1527.12 ;
     RECT  0 1527.12 2444.64 2037.42 ;
    LAYER Metal1 ;
     RECT  10.08 11.12 497.76 2026.3 ;
    LAYER Metal2 ;
     RECT  486.135 4.055 486.345 4.345 ;
    LAYER Metal3 ;
     RECT  0.335 995.3 0.48 995.5 ;
    LAYER Metal4 ;
     RECT  489.5 3.63 489.7 4.055 ;
    LAYER Metal5 ;
     RECT  18.575 1135.16 19.535 1135.36 ;
    LAYER TopMetal1 ;
     RECT  1467.08 0 1483.08 33.62 ;
    LAYER TopMetal2 ;
     RECT  0 33.74 2444.64 38.94 ;
     RECT  0 28.94 506.96 33.74 ;
     RECT  511.76 28.94 1525.68 33.74 ;
     RECT  1530.48 28.94 2444.64 33.74 ;
     RECT  0 43.74 2444.64 2008.94 ;
     RECT  0 2013.74 2444.64 2018.94 ;
     RECT  0 2008.94 608.83 2013.74 ;
     RECT  613.63 2008.94 1831.295 2013.74 ;
     RECT  1836.095 2008.94 2444.64 2013.74 ;
     RECT  0 2018.94 608.83 2023.74 ;
     RECT  613.63 2018.94 1831.295 2023.74 ;
     RECT  1836.095 2018.94 2444.64 2023.74 ;
     RECT  0 38.94 506.96 43.74 ;
     RECT  511.76 38.94 1525.68 43.74 ;
     RECT  1530.48 38.94 2444.64 43.74 ;
     RECT  2444.64 33.74 3056.16 38.94 ;
     RECT  2444.64 28.94 2544.4 33.74 ;
     RECT  2549.2 28.94 3056.16 33.74 ;
     RECT  2444.64 43.74 3056.16 1527.12 ;
     RECT  2444.64 38.94 2544.4 43.74 ;
     RECT  2549.2 38.94 3056.16 43.74 ;
  END
END gnss_rre
END LIBRARY
