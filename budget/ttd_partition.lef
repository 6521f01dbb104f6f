# Generated from the routed ttd_partition by flow/partition/views.tcl and make handoff, do not edit
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ttd_partition
  FOREIGN ttd_partition 0 0 ;
  CLASS BLOCK ;
  SIZE 101.952 BY 108 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.448 0 50.472 0.084 ;
    END
  END clk
  PIN rdo_addr[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.456 107.916 39.48 108 ;
    END
  END rdo_addr[0]
  PIN rdo_addr[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.36 107.916 39.384 108 ;
    END
  END rdo_addr[1]
  PIN rdo_addr[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.648 107.916 39.672 108 ;
    END
  END rdo_addr[2]
  PIN rdo_addr[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.84 107.916 39.864 108 ;
    END
  END rdo_addr[3]
  PIN rdo_addr[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.032 107.916 40.056 108 ;
    END
  END rdo_addr[4]
  PIN rdo_addr[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.128 107.916 40.152 108 ;
    END
  END rdo_addr[5]
  PIN rdo_addr[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.936 107.916 39.96 108 ;
    END
  END rdo_addr[6]
  PIN rdo_addr[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.744 107.916 39.768 108 ;
    END
  END rdo_addr[7]
  PIN rdo_addr[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.728 107.916 37.752 108 ;
    END
  END rdo_addr[8]
  PIN rdo_bank
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.376 107.916 41.4 108 ;
    END
  END rdo_bank
  PIN rdo_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.024 107.916 33.048 108 ;
    END
  END rdo_data[0]
  PIN rdo_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.12 107.916 33.144 108 ;
    END
  END rdo_data[10]
  PIN rdo_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.984 107.916 34.008 108 ;
    END
  END rdo_data[11]
  PIN rdo_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.056 107.916 37.08 108 ;
    END
  END rdo_data[12]
  PIN rdo_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.776 107.916 31.8 108 ;
    END
  END rdo_data[13]
  PIN rdo_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.696 107.916 33.72 108 ;
    END
  END rdo_data[14]
  PIN rdo_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.848 107.916 34.872 108 ;
    END
  END rdo_data[15]
  PIN rdo_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.488 107.916 31.512 108 ;
    END
  END rdo_data[16]
  PIN rdo_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.536 107.916 37.56 108 ;
    END
  END rdo_data[17]
  PIN rdo_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.92 107.916 37.944 108 ;
    END
  END rdo_data[18]
  PIN rdo_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.576 107.916 36.6 108 ;
    END
  END rdo_data[19]
  PIN rdo_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.912 107.916 30.936 108 ;
    END
  END rdo_data[1]
  PIN rdo_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.16 107.916 32.184 108 ;
    END
  END rdo_data[20]
  PIN rdo_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.392 107.916 31.416 108 ;
    END
  END rdo_data[21]
  PIN rdo_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.104 107.916 31.128 108 ;
    END
  END rdo_data[22]
  PIN rdo_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.352 107.916 32.376 108 ;
    END
  END rdo_data[23]
  PIN rdo_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.4 107.916 38.424 108 ;
    END
  END rdo_data[24]
  PIN rdo_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.232 107.916 35.256 108 ;
    END
  END rdo_data[25]
  PIN rdo_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.368 107.916 34.392 108 ;
    END
  END rdo_data[26]
  PIN rdo_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.064 107.916 32.088 108 ;
    END
  END rdo_data[27]
  PIN rdo_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.344 107.916 37.368 108 ;
    END
  END rdo_data[28]
  PIN rdo_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.688 107.916 38.712 108 ;
    END
  END rdo_data[29]
  PIN rdo_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.736 107.916 32.76 108 ;
    END
  END rdo_data[2]
  PIN rdo_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.52 107.916 35.544 108 ;
    END
  END rdo_data[30]
  PIN rdo_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.792 107.916 33.816 108 ;
    END
  END rdo_data[31]
  PIN rdo_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.448 107.916 32.472 108 ;
    END
  END rdo_data[32]
  PIN rdo_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36 107.916 36.024 108 ;
    END
  END rdo_data[33]
  PIN rdo_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.768 107.916 36.792 108 ;
    END
  END rdo_data[34]
  PIN rdo_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.096 107.916 36.12 108 ;
    END
  END rdo_data[35]
  PIN rdo_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.824 107.916 37.848 108 ;
    END
  END rdo_data[36]
  PIN rdo_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.296 107.916 31.32 108 ;
    END
  END rdo_data[37]
  PIN rdo_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.016 107.916 38.04 108 ;
    END
  END rdo_data[38]
  PIN rdo_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.312 107.916 33.336 108 ;
    END
  END rdo_data[39]
  PIN rdo_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.496 107.916 38.52 108 ;
    END
  END rdo_data[3]
  PIN rdo_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.968 107.916 31.992 108 ;
    END
  END rdo_data[40]
  PIN rdo_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.408 107.916 33.432 108 ;
    END
  END rdo_data[41]
  PIN rdo_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.56 107.916 34.584 108 ;
    END
  END rdo_data[42]
  PIN rdo_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.68 107.916 31.704 108 ;
    END
  END rdo_data[43]
  PIN rdo_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.96 107.916 36.984 108 ;
    END
  END rdo_data[44]
  PIN rdo_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.872 107.916 31.896 108 ;
    END
  END rdo_data[45]
  PIN rdo_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.208 107.916 38.232 108 ;
    END
  END rdo_data[46]
  PIN rdo_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.6 107.916 33.624 108 ;
    END
  END rdo_data[47]
  PIN rdo_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.616 107.916 35.64 108 ;
    END
  END rdo_data[48]
  PIN rdo_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.928 107.916 32.952 108 ;
    END
  END rdo_data[49]
  PIN rdo_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.304 107.916 38.328 108 ;
    END
  END rdo_data[4]
  PIN rdo_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.584 107.916 31.608 108 ;
    END
  END rdo_data[50]
  PIN rdo_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.752 107.916 34.776 108 ;
    END
  END rdo_data[51]
  PIN rdo_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.424 107.916 35.448 108 ;
    END
  END rdo_data[52]
  PIN rdo_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.2 107.916 31.224 108 ;
    END
  END rdo_data[53]
  PIN rdo_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.592 107.916 38.616 108 ;
    END
  END rdo_data[54]
  PIN rdo_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.64 107.916 32.664 108 ;
    END
  END rdo_data[55]
  PIN rdo_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.864 107.916 36.888 108 ;
    END
  END rdo_data[56]
  PIN rdo_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.256 107.916 32.28 108 ;
    END
  END rdo_data[57]
  PIN rdo_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.272 107.916 34.296 108 ;
    END
  END rdo_data[58]
  PIN rdo_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.672 107.916 36.696 108 ;
    END
  END rdo_data[59]
  PIN rdo_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.112 107.916 38.136 108 ;
    END
  END rdo_data[5]
  PIN rdo_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.216 107.916 33.24 108 ;
    END
  END rdo_data[60]
  PIN rdo_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.632 107.916 37.656 108 ;
    END
  END rdo_data[61]
  PIN rdo_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.288 107.916 36.312 108 ;
    END
  END rdo_data[62]
  PIN rdo_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.176 107.916 34.2 108 ;
    END
  END rdo_data[63]
  PIN rdo_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.008 107.916 31.032 108 ;
    END
  END rdo_data[6]
  PIN rdo_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.944 107.916 34.968 108 ;
    END
  END rdo_data[7]
  PIN rdo_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.384 107.916 36.408 108 ;
    END
  END rdo_data[8]
  PIN rdo_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.712 107.916 35.736 108 ;
    END
  END rdo_data[9]
  PIN rdo_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.264 107.916 39.288 108 ;
    END
  END rdo_ready
  PIN rdo_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.328 107.916 35.352 108 ;
    END
  END rdo_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.456 0 51.48 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.352 0 56.376 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.848 0 22.872 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.816 0 30.84 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.784 0 38.808 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.752 0 46.776 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.672 0 54.696 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.64 0 62.664 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.608 0 70.632 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.576 0 78.6 0.084 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.376 0 23.4 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.344 0 31.368 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.264 0 39.288 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.232 0 47.256 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.2 0 55.224 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.168 0 63.192 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.088 0 71.112 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.056 0 79.08 0.084 ;
    END
  END scan_out[7]
  PIN spi_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.264 0 27.288 0.084 ;
    END
  END spi_addr[0]
  PIN spi_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.016 0 26.04 0.084 ;
    END
  END spi_addr[1]
  PIN spi_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.824 0 25.848 0.084 ;
    END
  END spi_addr[2]
  PIN spi_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.376 0 29.4 0.084 ;
    END
  END spi_addr[3]
  PIN spi_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.72 0 42.744 0.084 ;
    END
  END spi_addr[4]
  PIN spi_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.2 0 43.224 0.084 ;
    END
  END spi_addr[5]
  PIN spi_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.392 0 43.416 0.084 ;
    END
  END spi_addr[6]
  PIN spi_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.52 0 35.544 0.084 ;
    END
  END spi_addr[7]
  PIN spi_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.096 0 36.12 0.084 ;
    END
  END spi_addr[8]
  PIN spi_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.968 0 31.992 0.084 ;
    END
  END spi_data[0]
  PIN spi_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.392 0 31.416 0.084 ;
    END
  END spi_data[10]
  PIN spi_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.408 0 33.432 0.084 ;
    END
  END spi_data[11]
  PIN spi_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.16 0 32.184 0.084 ;
    END
  END spi_data[12]
  PIN spi_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.72 0 30.744 0.084 ;
    END
  END spi_data[13]
  PIN spi_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.984 0 34.008 0.084 ;
    END
  END spi_data[14]
  PIN spi_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.096 0 60.12 0.084 ;
    END
  END spi_data[15]
  PIN spi_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.736 0 32.76 0.084 ;
    END
  END spi_data[16]
  PIN spi_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.064 0 32.088 0.084 ;
    END
  END spi_data[17]
  PIN spi_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.68 0 31.704 0.084 ;
    END
  END spi_data[18]
  PIN spi_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.952 0 29.976 0.084 ;
    END
  END spi_data[19]
  PIN spi_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.912 0 30.936 0.084 ;
    END
  END spi_data[1]
  PIN spi_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.928 0 32.952 0.084 ;
    END
  END spi_data[20]
  PIN spi_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.432 0 30.456 0.084 ;
    END
  END spi_data[21]
  PIN spi_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.104 0 31.128 0.084 ;
    END
  END spi_data[22]
  PIN spi_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.256 0 32.28 0.084 ;
    END
  END spi_data[23]
  PIN spi_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.144 0 54.168 0.084 ;
    END
  END spi_data[24]
  PIN spi_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.6 0 33.624 0.084 ;
    END
  END spi_data[25]
  PIN spi_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.568 0 53.592 0.084 ;
    END
  END spi_data[26]
  PIN spi_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.128 0 52.152 0.084 ;
    END
  END spi_data[27]
  PIN spi_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.296 0 31.32 0.084 ;
    END
  END spi_data[28]
  PIN spi_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.24 0 30.264 0.084 ;
    END
  END spi_data[29]
  PIN spi_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.8 0 52.824 0.084 ;
    END
  END spi_data[2]
  PIN spi_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.448 0 56.472 0.084 ;
    END
  END spi_data[30]
  PIN spi_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.104 0 55.128 0.084 ;
    END
  END spi_data[31]
  PIN spi_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.664 0 29.688 0.084 ;
    END
  END spi_data[3]
  PIN spi_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.312 0 33.336 0.084 ;
    END
  END spi_data[4]
  PIN spi_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.832 0 32.856 0.084 ;
    END
  END spi_data[5]
  PIN spi_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.608 0 28.632 0.084 ;
    END
  END spi_data[6]
  PIN spi_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.424 0 59.448 0.084 ;
    END
  END spi_data[7]
  PIN spi_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.024 0 33.048 0.084 ;
    END
  END spi_data[8]
  PIN spi_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.584 0 31.608 0.084 ;
    END
  END spi_data[9]
  PIN spi_op[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.712 0 35.736 0.084 ;
    END
  END spi_op[0]
  PIN spi_op[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.04 0 35.064 0.084 ;
    END
  END spi_op[1]
  PIN spi_op[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36 0 36.024 0.084 ;
    END
  END spi_op[2]
  PIN spi_sel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.944 0 34.968 0.084 ;
    END
  END spi_sel
  PIN spi_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.648 0 39.672 0.084 ;
    END
  END spi_strobe
  PIN spi_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.56 0 34.584 0.084 ;
    END
  END spi_valid
  PIN spo_busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.744 0 39.768 0.084 ;
    END
  END spo_busy
  PIN spo_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.088 0 77.112 0.084 ;
    END
  END spo_data[0]
  PIN spo_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.968 0 79.992 0.084 ;
    END
  END spo_data[10]
  PIN spo_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.68 0 79.704 0.084 ;
    END
  END spo_data[11]
  PIN spo_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.264 0 75.288 0.084 ;
    END
  END spo_data[12]
  PIN spo_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.496 0 74.52 0.084 ;
    END
  END spo_data[13]
  PIN spo_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.128 0 76.152 0.084 ;
    END
  END spo_data[14]
  PIN spo_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.8 0 64.824 0.084 ;
    END
  END spo_data[15]
  PIN spo_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.568 0 77.592 0.084 ;
    END
  END spo_data[16]
  PIN spo_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.336 0 78.36 0.084 ;
    END
  END spo_data[17]
  PIN spo_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.456 0 75.48 0.084 ;
    END
  END spo_data[18]
  PIN spo_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.664 0 77.688 0.084 ;
    END
  END spo_data[19]
  PIN spo_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.72 0 78.744 0.084 ;
    END
  END spo_data[1]
  PIN spo_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.512 0 76.536 0.084 ;
    END
  END spo_data[20]
  PIN spo_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.912 0 78.936 0.084 ;
    END
  END spo_data[21]
  PIN spo_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.872 0 79.896 0.084 ;
    END
  END spo_data[22]
  PIN spo_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.16 0 80.184 0.084 ;
    END
  END spo_data[23]
  PIN spo_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.12 0 81.144 0.084 ;
    END
  END spo_data[24]
  PIN spo_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.216 0 81.24 0.084 ;
    END
  END spo_data[25]
  PIN spo_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.832 0 80.856 0.084 ;
    END
  END spo_data[26]
  PIN spo_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.928 0 80.952 0.084 ;
    END
  END spo_data[27]
  PIN spo_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.024 0 81.048 0.084 ;
    END
  END spo_data[28]
  PIN spo_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.528 0 78.552 0.084 ;
    END
  END spo_data[29]
  PIN spo_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.168 0 75.192 0.084 ;
    END
  END spo_data[2]
  PIN spo_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.408 0 81.432 0.084 ;
    END
  END spo_data[30]
  PIN spo_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.184 0 65.208 0.084 ;
    END
  END spo_data[31]
  PIN spo_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.544 0 80.568 0.084 ;
    END
  END spo_data[3]
  PIN spo_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.032 0 76.056 0.084 ;
    END
  END spo_data[4]
  PIN spo_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.776 0 79.8 0.084 ;
    END
  END spo_data[5]
  PIN spo_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.184 0 77.208 0.084 ;
    END
  END spo_data[6]
  PIN spo_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.104 0 79.128 0.084 ;
    END
  END spo_data[7]
  PIN spo_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.64 0 80.664 0.084 ;
    END
  END spo_data[8]
  PIN spo_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.24 0 78.264 0.084 ;
    END
  END spo_data[9]
  PIN spo_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.4 0 62.424 0.084 ;
    END
  END spo_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.432 105.513 101.52 105.801 ;
        RECT  0.432 100.113 101.52 100.401 ;
        RECT  0.432 94.713 101.52 95.001 ;
        RECT  0.432 89.313 101.52 89.601 ;
        RECT  0.432 83.913 101.52 84.201 ;
        RECT  0.432 78.513 101.52 78.801 ;
        RECT  0.432 73.113 101.52 73.401 ;
        RECT  0.432 67.713 101.52 68.001 ;
        RECT  0.432 62.313 101.52 62.601 ;
        RECT  0.432 56.913 101.52 57.201 ;
        RECT  0.432 51.513 101.52 51.801 ;
        RECT  0.432 46.113 101.52 46.401 ;
        RECT  0.432 40.713 101.52 41.001 ;
        RECT  0.432 35.313 101.52 35.601 ;
        RECT  0.432 29.913 101.52 30.201 ;
        RECT  0.432 24.513 101.52 24.801 ;
        RECT  0.432 19.113 101.52 19.401 ;
        RECT  0.432 13.713 101.52 14.001 ;
        RECT  0.432 8.313 101.52 8.601 ;
        RECT  0.432 2.913 101.52 3.201 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0.432 105.129 101.52 105.417 ;
        RECT  0.432 99.729 101.52 100.017 ;
        RECT  0.432 94.329 101.52 94.617 ;
        RECT  0.432 88.929 101.52 89.217 ;
        RECT  0.432 83.529 101.52 83.817 ;
        RECT  0.432 78.129 101.52 78.417 ;
        RECT  0.432 72.729 101.52 73.017 ;
        RECT  0.432 67.329 101.52 67.617 ;
        RECT  0.432 61.929 101.52 62.217 ;
        RECT  0.432 56.529 101.52 56.817 ;
        RECT  0.432 51.129 101.52 51.417 ;
        RECT  0.432 45.729 101.52 46.017 ;
        RECT  0.432 40.329 101.52 40.617 ;
        RECT  0.432 34.929 101.52 35.217 ;
        RECT  0.432 29.529 101.52 29.817 ;
        RECT  0.432 24.129 101.52 24.417 ;
        RECT  0.432 18.729 101.52 19.017 ;
        RECT  0.432 13.329 101.52 13.617 ;
        RECT  0.432 7.929 101.52 8.217 ;
        RECT  0.432 2.529 101.52 2.817 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 101.952 108 ;
    LAYER LVTP ;
     RECT  0 0 101.952 108 ;
    LAYER RVTN ;
     RECT  0 0 101.952 108 ;
    LAYER RVTP ;
     RECT  0 0 101.952 108 ;
    LAYER SLVTN ;
     RECT  0 0 101.952 108 ;
    LAYER SLVTP ;
     RECT  0 0 101.952 108 ;
    LAYER M1 ;
     RECT  0 0 101.952 108 ;
    LAYER M2 ;
     RECT  0 0 101.952 108 ;
    LAYER M3 ;
     RECT  0 0 101.952 108 ;
    LAYER M4 ;
     RECT  0 0 101.952 108 ;
    LAYER M5 ;
     RECT  0 0 101.952 108 ;
    LAYER M6 ;
     RECT  0 0 101.952 108 ;
  END
END ttd_partition
END LIBRARY
