VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dmap
  FOREIGN dmap 0 0 ;
  CLASS BLOCK ;
  SIZE 1994.88 BY 1425.06 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  997.24 1424.06 997.64 1425.06 ;
    END
  END clk
  PIN llr_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1217.18 781.46 1217.38 782.46 ;
    END
  END llr_tdata[0]
  PIN llr_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1337.18 781.46 1337.38 782.46 ;
    END
  END llr_tdata[10]
  PIN llr_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1349.18 781.46 1349.38 782.46 ;
    END
  END llr_tdata[11]
  PIN llr_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1196.12 802.52 1197.12 802.72 ;
    END
  END llr_tdata[12]
  PIN llr_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1196.12 814.7 1197.12 814.9 ;
    END
  END llr_tdata[13]
  PIN llr_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1196.12 826.88 1197.12 827.08 ;
    END
  END llr_tdata[14]
  PIN llr_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1196.12 839.06 1197.12 839.26 ;
    END
  END llr_tdata[15]
  PIN llr_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1196.12 851.24 1197.12 851.44 ;
    END
  END llr_tdata[16]
  PIN llr_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1196.12 863.42 1197.12 863.62 ;
    END
  END llr_tdata[17]
  PIN llr_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1196.12 875.6 1197.12 875.8 ;
    END
  END llr_tdata[18]
  PIN llr_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1196.12 887.78 1197.12 887.98 ;
    END
  END llr_tdata[19]
  PIN llr_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1229.18 781.46 1229.38 782.46 ;
    END
  END llr_tdata[1]
  PIN llr_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1196.12 899.96 1197.12 900.16 ;
    END
  END llr_tdata[20]
  PIN llr_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1196.12 912.14 1197.12 912.34 ;
    END
  END llr_tdata[21]
  PIN llr_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1196.12 924.32 1197.12 924.52 ;
    END
  END llr_tdata[22]
  PIN llr_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1196.12 936.5 1197.12 936.7 ;
    END
  END llr_tdata[23]
  PIN llr_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1241.18 781.46 1241.38 782.46 ;
    END
  END llr_tdata[2]
  PIN llr_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1253.18 781.46 1253.38 782.46 ;
    END
  END llr_tdata[3]
  PIN llr_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1265.18 781.46 1265.38 782.46 ;
    END
  END llr_tdata[4]
  PIN llr_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1277.18 781.46 1277.38 782.46 ;
    END
  END llr_tdata[5]
  PIN llr_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1289.18 781.46 1289.38 782.46 ;
    END
  END llr_tdata[6]
  PIN llr_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1301.18 781.46 1301.38 782.46 ;
    END
  END llr_tdata[7]
  PIN llr_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1313.18 781.46 1313.38 782.46 ;
    END
  END llr_tdata[8]
  PIN llr_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1325.18 781.46 1325.38 782.46 ;
    END
  END llr_tdata[9]
  PIN llr_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1196.12 948.68 1197.12 948.88 ;
    END
  END llr_tvalid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  958.94 0 959.14 1 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  920.54 0 920.74 1 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  925.34 0 925.54 1 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  930.14 0 930.34 1 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  934.94 0 935.14 1 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  939.74 0 939.94 1 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  944.54 0 944.74 1 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  949.34 0 949.54 1 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  954.14 0 954.34 1 ;
    END
  END ring_in_data[7]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  915.74 0 915.94 1 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  963.74 0 963.94 1 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  968.54 0 968.74 1 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  973.34 0 973.54 1 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  978.14 0 978.34 1 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  982.94 0 983.14 1 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  987.74 0 987.94 1 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  992.54 0 992.74 1 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  997.34 0 997.54 1 ;
    END
  END ring_out_data[7]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1002.14 0 1002.34 1 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  910.94 0 911.14 1 ;
    END
  END ring_rst_n
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  906.14 0 906.34 1 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1006.94 0 1007.14 1 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1016.54 0 1016.74 1 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1021.34 0 1021.54 1 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1026.14 0 1026.34 1 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1030.94 0 1031.14 1 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1035.74 0 1035.94 1 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1040.54 0 1040.74 1 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1045.34 0 1045.54 1 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1050.14 0 1050.34 1 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1011.74 0 1011.94 1 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1054.94 0 1055.14 1 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1059.74 0 1059.94 1 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1064.54 0 1064.74 1 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1069.34 0 1069.54 1 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1074.14 0 1074.34 1 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1078.94 0 1079.14 1 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1083.74 0 1083.94 1 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1088.54 0 1088.74 1 ;
    END
  END scan_out[7]
  PIN sym_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1412.78 1 1412.98 ;
    END
  END sym_tdata[0]
  PIN sym_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1416.98 1 1417.18 ;
    END
  END sym_tdata[10]
  PIN sym_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1417.4 1 1417.6 ;
    END
  END sym_tdata[11]
  PIN sym_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1417.82 1 1418.02 ;
    END
  END sym_tdata[12]
  PIN sym_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1418.24 1 1418.44 ;
    END
  END sym_tdata[13]
  PIN sym_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1418.66 1 1418.86 ;
    END
  END sym_tdata[14]
  PIN sym_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1419.08 1 1419.28 ;
    END
  END sym_tdata[15]
  PIN sym_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1413.2 1 1413.4 ;
    END
  END sym_tdata[1]
  PIN sym_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1413.62 1 1413.82 ;
    END
  END sym_tdata[2]
  PIN sym_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1414.04 1 1414.24 ;
    END
  END sym_tdata[3]
  PIN sym_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1414.46 1 1414.66 ;
    END
  END sym_tdata[4]
  PIN sym_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1414.88 1 1415.08 ;
    END
  END sym_tdata[5]
  PIN sym_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1415.3 1 1415.5 ;
    END
  END sym_tdata[6]
  PIN sym_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1415.72 1 1415.92 ;
    END
  END sym_tdata[7]
  PIN sym_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1416.14 1 1416.34 ;
    END
  END sym_tdata[8]
  PIN sym_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1416.56 1 1416.76 ;
    END
  END sym_tdata[9]
  PIN sym_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1419.5 1 1419.7 ;
    END
  END sym_tvalid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1982.9 3.56 1985.1 780.82 ;
        RECT  1907.3 3.56 1909.5 780.82 ;
        RECT  1831.7 3.56 1833.9 780.82 ;
        RECT  1756.1 3.56 1758.3 780.82 ;
        RECT  1680.5 3.56 1682.7 780.82 ;
        RECT  1604.9 3.56 1607.1 780.82 ;
        RECT  1529.3 3.56 1531.5 780.82 ;
        RECT  1453.7 3.56 1455.9 780.82 ;
        RECT  1378.1 3.56 1380.3 780.82 ;
        RECT  1302.5 3.56 1304.7 780.82 ;
        RECT  1226.9 3.56 1229.1 780.82 ;
        RECT  1151.3 3.15 1153.5 1421.5 ;
        RECT  1075.7 3.15 1077.9 1421.5 ;
        RECT  1000.1 3.15 1002.3 1421.5 ;
        RECT  924.5 3.15 926.7 1421.5 ;
        RECT  848.9 3.15 851.1 1421.5 ;
        RECT  773.3 3.56 775.5 1421.5 ;
        RECT  697.7 3.56 699.9 1421.5 ;
        RECT  622.1 3.56 624.3 1421.5 ;
        RECT  546.5 3.56 548.7 1421.5 ;
        RECT  470.9 3.56 473.1 1421.5 ;
        RECT  395.3 3.56 397.5 1421.5 ;
        RECT  319.7 3.56 321.9 1421.5 ;
        RECT  244.1 3.56 246.3 1421.5 ;
        RECT  168.5 3.56 170.7 1421.5 ;
        RECT  92.9 3.56 95.1 1421.5 ;
        RECT  17.3 3.56 19.5 1421.5 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1945.1 3.56 1947.3 780.82 ;
        RECT  1869.5 3.56 1871.7 780.82 ;
        RECT  1793.9 3.56 1796.1 780.82 ;
        RECT  1718.3 3.56 1720.5 780.82 ;
        RECT  1642.7 3.56 1644.9 780.82 ;
        RECT  1567.1 3.56 1569.3 780.82 ;
        RECT  1491.5 3.56 1493.7 780.82 ;
        RECT  1415.9 3.56 1418.1 780.82 ;
        RECT  1340.3 3.56 1342.5 780.82 ;
        RECT  1264.7 3.56 1266.9 780.82 ;
        RECT  1189.1 3.56 1191.3 1421.91 ;
        RECT  1113.5 3.56 1115.7 1421.91 ;
        RECT  1037.9 3.56 1040.1 1421.91 ;
        RECT  962.3 3.56 964.5 1421.91 ;
        RECT  886.7 3.56 888.9 1421.91 ;
        RECT  811.1 3.56 813.3 1421.91 ;
        RECT  735.5 3.56 737.7 1421.91 ;
        RECT  659.9 3.56 662.1 1421.91 ;
        RECT  584.3 3.56 586.5 1421.91 ;
        RECT  508.7 3.56 510.9 1421.91 ;
        RECT  433.1 3.56 435.3 1421.91 ;
        RECT  357.5 3.56 359.7 1421.91 ;
        RECT  281.9 3.56 284.1 1421.91 ;
        RECT  206.3 3.56 208.5 1421.91 ;
        RECT  130.7 3.56 132.9 1421.91 ;
        RECT  55.1 3.56 57.3 1421.91 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
      POLYGON 0.0 0.0 0.0 1425.06 1197.12 1425.06 1197.12 782.46 1994.88 782.46 1994.88 0.0 ;
    LAYER Metal2 ;
      POLYGON 0.0 0.0 0.0 1425.06 1197.12 1425.06 1197.12 782.46 1994.88 782.46 1994.88 0.0 ;
    LAYER Metal3 ;
      POLYGON 0.0 0.0 0.0 1425.06 1197.12 1425.06 1197.12 782.46 1994.88 782.46 1994.88 0.0 ;
    LAYER Metal4 ;
      POLYGON 0.0 0.0 0.0 1425.06 1197.12 1425.06 1197.12 782.46 1994.88 782.46 1994.88 0.0 ;
    LAYER Metal5 ;
      POLYGON 0.0 0.0 0.0 1425.06 1197.12 1425.06 1197.12 782.46 1994.88 782.46 1994.88 0.0 ;
    LAYER TopMetal1 ;
      POLYGON 0.0 0.0 0.0 1425.06 1197.12 1425.06 1197.12 782.46 1994.88 782.46 1994.88 0.0 ;
  END
END dmap
END LIBRARY
