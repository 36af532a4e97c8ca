# stubs.lef of tests/cases/abstract_taps with the eastern VSS stub on the north edge left out, written by tests/cases/abstract/faults.py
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
        RECT  567.68 2008.94 572.48 2037.42 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2547.68 0 2552.48 33.74 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1557.68 0 1562.48 33.74 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  477.68 0 482.48 33.74 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  1837.68 2018.94 1842.48 2037.42 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  577.68 2018.94 582.48 2037.42 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2557.68 0 2562.48 43.74 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1567.68 0 1572.48 43.74 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  487.68 0 492.48 43.74 ;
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
     RECT  0 35.74 477.68 2023.74 ;
     RECT  0 28.94 475.68 35.74 ;
     RECT  477.68 45.74 492.48 2023.74 ;
     RECT  477.68 35.74 485.68 45.74 ;
     RECT  484.48 28.94 485.68 35.74 ;
     RECT  492.48 45.74 567.68 2006.94 ;
     RECT  492.48 2006.94 565.68 2023.74 ;
     RECT  494.48 28.94 567.68 45.74 ;
     RECT  567.68 28.94 582.48 2006.94 ;
     RECT  574.48 2006.94 582.48 2016.94 ;
     RECT  574.48 2016.94 575.68 2023.74 ;
     RECT  582.48 35.74 1557.68 2016.94 ;
     RECT  582.48 28.94 1555.68 35.74 ;
     RECT  584.48 2016.94 1557.68 2023.74 ;
     RECT  1557.68 45.74 1572.48 2023.74 ;
     RECT  1557.68 35.74 1565.68 45.74 ;
     RECT  1564.48 28.94 1565.68 35.74 ;
     RECT  1572.48 45.74 1827.68 2006.94 ;
     RECT  1572.48 2006.94 1825.68 2023.74 ;
     RECT  1574.48 28.94 1827.68 45.74 ;
     RECT  1827.68 28.94 1842.48 2006.94 ;
     RECT  1834.48 2006.94 1842.48 2016.94 ;
     RECT  1834.48 2016.94 1835.68 2023.74 ;
     RECT  1842.48 28.94 2444.64 2016.94 ;
     RECT  1844.48 2016.94 2444.64 2023.74 ;
     RECT  2444.64 35.74 2547.68 1527.12 ;
     RECT  2444.64 28.94 2545.68 35.74 ;
     RECT  2547.68 45.74 2562.48 1527.12 ;
     RECT  2547.68 35.74 2555.68 45.74 ;
     RECT  2554.48 28.94 2555.68 35.74 ;
     RECT  2562.48 45.74 3056.16 1527.12 ;
     RECT  2564.48 28.94 3056.16 45.74 ;
     RECT  1835.68 2018.94 1837.68 2023.74 ;
     RECT  1842.48 2018.94 1844.48 2023.74 ;
     RECT  575.68 2018.94 577.68 2023.74 ;
     RECT  582.48 2018.94 584.48 2023.74 ;
     RECT  2555.68 38.94 2557.68 43.74 ;
     RECT  2562.48 38.94 2564.48 43.74 ;
     RECT  1565.68 38.94 1567.68 43.74 ;
     RECT  1572.48 38.94 1574.48 43.74 ;
     RECT  485.68 38.94 487.68 43.74 ;
     RECT  492.48 38.94 494.48 43.74 ;
     RECT  1825.68 2008.94 1827.68 2013.74 ;
     RECT  1832.48 2008.94 1834.48 2013.74 ;
     RECT  565.68 2008.94 567.68 2013.74 ;
     RECT  572.48 2008.94 574.48 2013.74 ;
     RECT  2545.68 28.94 2547.68 33.74 ;
     RECT  2552.48 28.94 2554.48 33.74 ;
     RECT  1555.68 28.94 1557.68 33.74 ;
     RECT  1562.48 28.94 1564.48 33.74 ;
     RECT  475.68 28.94 477.68 33.74 ;
     RECT  482.48 28.94 484.48 33.74 ;
  END
END gnss_rre
END LIBRARY
