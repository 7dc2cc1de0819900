VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO l2f_bank
  FOREIGN l2f_bank 0 0 ;
  CLASS BLOCK ;
  SIZE 107.136 BY 97.2 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.568 97.008 53.592 97.2 ;
    END
  END clk
  PIN req_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.312 97.008 9.336 97.2 ;
    END
  END req_addr[0]
  PIN req_addr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.92 97.008 13.944 97.2 ;
    END
  END req_addr[10]
  PIN req_addr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.304 97.008 14.328 97.2 ;
    END
  END req_addr[11]
  PIN req_addr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.688 97.008 14.712 97.2 ;
    END
  END req_addr[12]
  PIN req_addr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.024 97.008 15.048 97.2 ;
    END
  END req_addr[13]
  PIN req_addr[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.408 97.008 15.432 97.2 ;
    END
  END req_addr[14]
  PIN req_addr[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.792 97.008 15.816 97.2 ;
    END
  END req_addr[15]
  PIN req_addr[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.128 97.008 16.152 97.2 ;
    END
  END req_addr[16]
  PIN req_addr[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.992 97.008 17.016 97.2 ;
    END
  END req_addr[17]
  PIN req_addr[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.376 97.008 17.4 97.2 ;
    END
  END req_addr[18]
  PIN req_addr[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.712 97.008 17.736 97.2 ;
    END
  END req_addr[19]
  PIN req_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.696 97.008 9.72 97.2 ;
    END
  END req_addr[1]
  PIN req_addr[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.096 97.008 18.12 97.2 ;
    END
  END req_addr[20]
  PIN req_addr[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.48 97.008 18.504 97.2 ;
    END
  END req_addr[21]
  PIN req_addr[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.816 97.008 18.84 97.2 ;
    END
  END req_addr[22]
  PIN req_addr[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.2 97.008 19.224 97.2 ;
    END
  END req_addr[23]
  PIN req_addr[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.064 97.008 20.088 97.2 ;
    END
  END req_addr[24]
  PIN req_addr[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.4 97.008 20.424 97.2 ;
    END
  END req_addr[25]
  PIN req_addr[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.784 97.008 20.808 97.2 ;
    END
  END req_addr[26]
  PIN req_addr[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.12 97.008 21.144 97.2 ;
    END
  END req_addr[27]
  PIN req_addr[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.504 97.008 21.528 97.2 ;
    END
  END req_addr[28]
  PIN req_addr[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.888 97.008 21.912 97.2 ;
    END
  END req_addr[29]
  PIN req_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.032 97.008 10.056 97.2 ;
    END
  END req_addr[2]
  PIN req_addr[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.224 97.008 22.248 97.2 ;
    END
  END req_addr[30]
  PIN req_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.896 97.008 10.92 97.2 ;
    END
  END req_addr[3]
  PIN req_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.28 97.008 11.304 97.2 ;
    END
  END req_addr[4]
  PIN req_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.616 97.008 11.64 97.2 ;
    END
  END req_addr[5]
  PIN req_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12 97.008 12.024 97.2 ;
    END
  END req_addr[6]
  PIN req_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.384 97.008 12.408 97.2 ;
    END
  END req_addr[7]
  PIN req_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.72 97.008 12.744 97.2 ;
    END
  END req_addr[8]
  PIN req_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.104 97.008 13.128 97.2 ;
    END
  END req_addr[9]
  PIN req_chan
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.088 97.008 23.112 97.2 ;
    END
  END req_chan
  PIN req_hold
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.472 97.008 23.496 97.2 ;
    END
  END req_hold
  PIN req_id[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.808 97.008 23.832 97.2 ;
    END
  END req_id[0]
  PIN req_id[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.192 97.008 24.216 97.2 ;
    END
  END req_id[1]
  PIN req_id[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.576 97.008 24.6 97.2 ;
    END
  END req_id[2]
  PIN req_id[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.912 97.008 24.936 97.2 ;
    END
  END req_id[3]
  PIN req_id[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.776 97.008 25.8 97.2 ;
    END
  END req_id[4]
  PIN req_id[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.16 97.008 26.184 97.2 ;
    END
  END req_id[5]
  PIN req_id[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.496 97.008 26.52 97.2 ;
    END
  END req_id[6]
  PIN req_id[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.88 97.008 26.904 97.2 ;
    END
  END req_id[7]
  PIN req_op[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.264 97.008 27.288 97.2 ;
    END
  END req_op[0]
  PIN req_op[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.6 97.008 27.624 97.2 ;
    END
  END req_op[1]
  PIN req_op[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.984 97.008 28.008 97.2 ;
    END
  END req_op[2]
  PIN req_op[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.8 97.008 28.824 97.2 ;
    END
  END req_op[3]
  PIN req_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.184 97.008 29.208 97.2 ;
    END
  END req_ready
  PIN req_state[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.568 97.008 29.592 97.2 ;
    END
  END req_state[0]
  PIN req_state[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.904 97.008 29.928 97.2 ;
    END
  END req_state[1]
  PIN req_state[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.288 97.008 30.312 97.2 ;
    END
  END req_state[2]
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.672 97.008 30.696 97.2 ;
    END
  END req_valid
  PIN rsp_chan
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.008 97.008 31.032 97.2 ;
    END
  END rsp_chan
  PIN rsp_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.872 97.008 31.896 97.2 ;
    END
  END rsp_data[0]
  PIN rsp_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36 97.008 36.024 97.2 ;
    END
  END rsp_data[10]
  PIN rsp_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.384 97.008 36.408 97.2 ;
    END
  END rsp_data[11]
  PIN rsp_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.768 97.008 36.792 97.2 ;
    END
  END rsp_data[12]
  PIN rsp_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.104 97.008 37.128 97.2 ;
    END
  END rsp_data[13]
  PIN rsp_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.968 97.008 37.992 97.2 ;
    END
  END rsp_data[14]
  PIN rsp_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.352 97.008 38.376 97.2 ;
    END
  END rsp_data[15]
  PIN rsp_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.688 97.008 38.712 97.2 ;
    END
  END rsp_data[16]
  PIN rsp_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.072 97.008 39.096 97.2 ;
    END
  END rsp_data[17]
  PIN rsp_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.456 97.008 39.48 97.2 ;
    END
  END rsp_data[18]
  PIN rsp_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.792 97.008 39.816 97.2 ;
    END
  END rsp_data[19]
  PIN rsp_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.256 97.008 32.28 97.2 ;
    END
  END rsp_data[1]
  PIN rsp_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.656 97.008 40.68 97.2 ;
    END
  END rsp_data[20]
  PIN rsp_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.04 97.008 41.064 97.2 ;
    END
  END rsp_data[21]
  PIN rsp_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.376 97.008 41.4 97.2 ;
    END
  END rsp_data[22]
  PIN rsp_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.76 97.008 41.784 97.2 ;
    END
  END rsp_data[23]
  PIN rsp_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.144 97.008 42.168 97.2 ;
    END
  END rsp_data[24]
  PIN rsp_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.48 97.008 42.504 97.2 ;
    END
  END rsp_data[25]
  PIN rsp_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.864 97.008 42.888 97.2 ;
    END
  END rsp_data[26]
  PIN rsp_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.68 97.008 43.704 97.2 ;
    END
  END rsp_data[27]
  PIN rsp_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.064 97.008 44.088 97.2 ;
    END
  END rsp_data[28]
  PIN rsp_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.448 97.008 44.472 97.2 ;
    END
  END rsp_data[29]
  PIN rsp_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.592 97.008 32.616 97.2 ;
    END
  END rsp_data[2]
  PIN rsp_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.784 97.008 44.808 97.2 ;
    END
  END rsp_data[30]
  PIN rsp_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.168 97.008 45.192 97.2 ;
    END
  END rsp_data[31]
  PIN rsp_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.552 97.008 45.576 97.2 ;
    END
  END rsp_data[32]
  PIN rsp_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.888 97.008 45.912 97.2 ;
    END
  END rsp_data[33]
  PIN rsp_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.752 97.008 46.776 97.2 ;
    END
  END rsp_data[34]
  PIN rsp_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.136 97.008 47.16 97.2 ;
    END
  END rsp_data[35]
  PIN rsp_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.472 97.008 47.496 97.2 ;
    END
  END rsp_data[36]
  PIN rsp_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.856 97.008 47.88 97.2 ;
    END
  END rsp_data[37]
  PIN rsp_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.24 97.008 48.264 97.2 ;
    END
  END rsp_data[38]
  PIN rsp_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.576 97.008 48.6 97.2 ;
    END
  END rsp_data[39]
  PIN rsp_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.976 97.008 33 97.2 ;
    END
  END rsp_data[3]
  PIN rsp_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.96 97.008 48.984 97.2 ;
    END
  END rsp_data[40]
  PIN rsp_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.824 97.008 49.848 97.2 ;
    END
  END rsp_data[41]
  PIN rsp_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.16 97.008 50.184 97.2 ;
    END
  END rsp_data[42]
  PIN rsp_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.544 97.008 50.568 97.2 ;
    END
  END rsp_data[43]
  PIN rsp_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.88 97.008 50.904 97.2 ;
    END
  END rsp_data[44]
  PIN rsp_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.264 97.008 51.288 97.2 ;
    END
  END rsp_data[45]
  PIN rsp_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.648 97.008 51.672 97.2 ;
    END
  END rsp_data[46]
  PIN rsp_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.984 97.008 52.008 97.2 ;
    END
  END rsp_data[47]
  PIN rsp_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.36 97.008 33.384 97.2 ;
    END
  END rsp_data[4]
  PIN rsp_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.696 97.008 33.72 97.2 ;
    END
  END rsp_data[5]
  PIN rsp_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.08 97.008 34.104 97.2 ;
    END
  END rsp_data[6]
  PIN rsp_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.944 97.008 34.968 97.2 ;
    END
  END rsp_data[7]
  PIN rsp_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.28 97.008 35.304 97.2 ;
    END
  END rsp_data[8]
  PIN rsp_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.664 97.008 35.688 97.2 ;
    END
  END rsp_data[9]
  PIN rsp_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.848 97.008 52.872 97.2 ;
    END
  END rsp_ready
  PIN rsp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.232 97.008 53.256 97.2 ;
    END
  END rsp_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.496 97.008 2.52 97.2 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.248 97.008 1.272 97.2 ;
    END
  END scan_en
  PIN scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.112 97.008 2.136 97.2 ;
    END
  END scan_in
  PIN scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.36 97.008 105.384 97.2 ;
    END
  END scan_out
  PIN snp_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.952 97.008 53.976 97.2 ;
    END
  END snp_addr[0]
  PIN snp_addr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.896 97.008 58.92 97.2 ;
    END
  END snp_addr[10]
  PIN snp_addr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.328 97.008 59.352 97.2 ;
    END
  END snp_addr[11]
  PIN snp_addr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.712 97.008 59.736 97.2 ;
    END
  END snp_addr[12]
  PIN snp_addr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.096 97.008 60.12 97.2 ;
    END
  END snp_addr[13]
  PIN snp_addr[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.528 97.008 60.552 97.2 ;
    END
  END snp_addr[14]
  PIN snp_addr[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.912 97.008 60.936 97.2 ;
    END
  END snp_addr[15]
  PIN snp_addr[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.776 97.008 61.8 97.2 ;
    END
  END snp_addr[16]
  PIN snp_addr[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.208 97.008 62.232 97.2 ;
    END
  END snp_addr[17]
  PIN snp_addr[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.592 97.008 62.616 97.2 ;
    END
  END snp_addr[18]
  PIN snp_addr[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.976 97.008 63 97.2 ;
    END
  END snp_addr[19]
  PIN snp_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.336 97.008 54.36 97.2 ;
    END
  END snp_addr[1]
  PIN snp_addr[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.408 97.008 63.432 97.2 ;
    END
  END snp_addr[20]
  PIN snp_addr[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.792 97.008 63.816 97.2 ;
    END
  END snp_addr[21]
  PIN snp_addr[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.656 97.008 64.68 97.2 ;
    END
  END snp_addr[22]
  PIN snp_addr[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.088 97.008 65.112 97.2 ;
    END
  END snp_addr[23]
  PIN snp_addr[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.472 97.008 65.496 97.2 ;
    END
  END snp_addr[24]
  PIN snp_addr[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.856 97.008 65.88 97.2 ;
    END
  END snp_addr[25]
  PIN snp_addr[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.288 97.008 66.312 97.2 ;
    END
  END snp_addr[26]
  PIN snp_addr[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.672 97.008 66.696 97.2 ;
    END
  END snp_addr[27]
  PIN snp_addr[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.536 97.008 67.56 97.2 ;
    END
  END snp_addr[28]
  PIN snp_addr[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.968 97.008 67.992 97.2 ;
    END
  END snp_addr[29]
  PIN snp_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.72 97.008 54.744 97.2 ;
    END
  END snp_addr[2]
  PIN snp_addr[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.352 97.008 68.376 97.2 ;
    END
  END snp_addr[30]
  PIN snp_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.632 97.008 55.656 97.2 ;
    END
  END snp_addr[3]
  PIN snp_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.016 97.008 56.04 97.2 ;
    END
  END snp_addr[4]
  PIN snp_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.4 97.008 56.424 97.2 ;
    END
  END snp_addr[5]
  PIN snp_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.832 97.008 56.856 97.2 ;
    END
  END snp_addr[6]
  PIN snp_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.216 97.008 57.24 97.2 ;
    END
  END snp_addr[7]
  PIN snp_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.6 97.008 57.624 97.2 ;
    END
  END snp_addr[8]
  PIN snp_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.512 97.008 58.536 97.2 ;
    END
  END snp_addr[9]
  PIN snp_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.736 97.008 68.76 97.2 ;
    END
  END snp_ready
  PIN snp_slot[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.168 97.008 69.192 97.2 ;
    END
  END snp_slot[0]
  PIN snp_slot[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.552 97.008 69.576 97.2 ;
    END
  END snp_slot[1]
  PIN snp_slot[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.464 97.008 70.488 97.2 ;
    END
  END snp_slot[2]
  PIN snp_slot[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.848 97.008 70.872 97.2 ;
    END
  END snp_slot[3]
  PIN snp_type[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.232 97.008 71.256 97.2 ;
    END
  END snp_type[0]
  PIN snp_type[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.664 97.008 71.688 97.2 ;
    END
  END snp_type[1]
  PIN snp_type[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.048 97.008 72.072 97.2 ;
    END
  END snp_type[2]
  PIN snp_type[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.432 97.008 72.456 97.2 ;
    END
  END snp_type[3]
  PIN snp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.344 97.008 73.368 97.2 ;
    END
  END snp_valid
  PIN snprsp_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.728 97.008 73.752 97.2 ;
    END
  END snprsp_data[0]
  PIN snprsp_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.112 97.008 74.136 97.2 ;
    END
  END snprsp_data[1]
  PIN snprsp_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.544 97.008 74.568 97.2 ;
    END
  END snprsp_data[2]
  PIN snprsp_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.928 97.008 74.952 97.2 ;
    END
  END snprsp_data[3]
  PIN snprsp_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.312 97.008 75.336 97.2 ;
    END
  END snprsp_data[4]
  PIN snprsp_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.744 97.008 75.768 97.2 ;
    END
  END snprsp_data[5]
  PIN snprsp_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.608 97.008 76.632 97.2 ;
    END
  END snprsp_data[6]
  PIN snprsp_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.992 97.008 77.016 97.2 ;
    END
  END snprsp_data[7]
  PIN snprsp_entry[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.424 97.008 77.448 97.2 ;
    END
  END snprsp_entry[0]
  PIN snprsp_entry[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.808 97.008 77.832 97.2 ;
    END
  END snprsp_entry[1]
  PIN snprsp_entry[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.192 97.008 78.216 97.2 ;
    END
  END snprsp_entry[2]
  PIN snprsp_entry[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.624 97.008 78.648 97.2 ;
    END
  END snprsp_entry[3]
  PIN snprsp_kill
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.488 97.008 79.512 97.2 ;
    END
  END snprsp_kill
  PIN snprsp_slot[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.92 97.008 79.944 97.2 ;
    END
  END snprsp_slot[0]
  PIN snprsp_slot[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.304 97.008 80.328 97.2 ;
    END
  END snprsp_slot[1]
  PIN snprsp_slot[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.688 97.008 80.712 97.2 ;
    END
  END snprsp_slot[2]
  PIN snprsp_slot[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.12 97.008 81.144 97.2 ;
    END
  END snprsp_slot[3]
  PIN snprsp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.504 97.008 81.528 97.2 ;
    END
  END snprsp_valid
  PIN vic_addr[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.368 97.008 82.392 97.2 ;
    END
  END vic_addr[0]
  PIN vic_addr[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.88 97.008 86.904 97.2 ;
    END
  END vic_addr[10]
  PIN vic_addr[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.264 97.008 87.288 97.2 ;
    END
  END vic_addr[11]
  PIN vic_addr[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.648 97.008 87.672 97.2 ;
    END
  END vic_addr[12]
  PIN vic_addr[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.56 97.008 88.584 97.2 ;
    END
  END vic_addr[13]
  PIN vic_addr[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.944 97.008 88.968 97.2 ;
    END
  END vic_addr[14]
  PIN vic_addr[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.328 97.008 89.352 97.2 ;
    END
  END vic_addr[15]
  PIN vic_addr[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.76 97.008 89.784 97.2 ;
    END
  END vic_addr[16]
  PIN vic_addr[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.144 97.008 90.168 97.2 ;
    END
  END vic_addr[17]
  PIN vic_addr[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.576 97.008 90.6 97.2 ;
    END
  END vic_addr[18]
  PIN vic_addr[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.44 97.008 91.464 97.2 ;
    END
  END vic_addr[19]
  PIN vic_addr[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.8 97.008 82.824 97.2 ;
    END
  END vic_addr[1]
  PIN vic_addr[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.824 97.008 91.848 97.2 ;
    END
  END vic_addr[20]
  PIN vic_addr[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.256 97.008 92.28 97.2 ;
    END
  END vic_addr[21]
  PIN vic_addr[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.64 97.008 92.664 97.2 ;
    END
  END vic_addr[22]
  PIN vic_addr[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.024 97.008 93.048 97.2 ;
    END
  END vic_addr[23]
  PIN vic_addr[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.456 97.008 93.48 97.2 ;
    END
  END vic_addr[24]
  PIN vic_addr[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.32 97.008 94.344 97.2 ;
    END
  END vic_addr[25]
  PIN vic_addr[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.704 97.008 94.728 97.2 ;
    END
  END vic_addr[26]
  PIN vic_addr[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.136 97.008 95.16 97.2 ;
    END
  END vic_addr[27]
  PIN vic_addr[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.52 97.008 95.544 97.2 ;
    END
  END vic_addr[28]
  PIN vic_addr[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.904 97.008 95.928 97.2 ;
    END
  END vic_addr[29]
  PIN vic_addr[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.184 97.008 83.208 97.2 ;
    END
  END vic_addr[2]
  PIN vic_addr[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.336 97.008 96.36 97.2 ;
    END
  END vic_addr[30]
  PIN vic_addr[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.568 97.008 83.592 97.2 ;
    END
  END vic_addr[3]
  PIN vic_addr[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84 97.008 84.024 97.2 ;
    END
  END vic_addr[4]
  PIN vic_addr[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.384 97.008 84.408 97.2 ;
    END
  END vic_addr[5]
  PIN vic_addr[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.248 97.008 85.272 97.2 ;
    END
  END vic_addr[6]
  PIN vic_addr[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.68 97.008 85.704 97.2 ;
    END
  END vic_addr[7]
  PIN vic_addr[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.064 97.008 86.088 97.2 ;
    END
  END vic_addr[8]
  PIN vic_addr[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.448 97.008 86.472 97.2 ;
    END
  END vic_addr[9]
  PIN vic_entry[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.2 97.008 97.224 97.2 ;
    END
  END vic_entry[0]
  PIN vic_entry[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.584 97.008 97.608 97.2 ;
    END
  END vic_entry[1]
  PIN vic_entry[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.016 97.008 98.04 97.2 ;
    END
  END vic_entry[2]
  PIN vic_entry[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.4 97.008 98.424 97.2 ;
    END
  END vic_entry[3]
  PIN vic_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.784 97.008 98.808 97.2 ;
    END
  END vic_ready
  PIN vic_rel_cancel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.216 97.008 99.24 97.2 ;
    END
  END vic_rel_cancel
  PIN vic_rel_entry[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.6 97.008 99.624 97.2 ;
    END
  END vic_rel_entry[0]
  PIN vic_rel_entry[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.464 97.008 100.488 97.2 ;
    END
  END vic_rel_entry[1]
  PIN vic_rel_entry[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.896 97.008 100.92 97.2 ;
    END
  END vic_rel_entry[2]
  PIN vic_rel_entry[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.28 97.008 101.304 97.2 ;
    END
  END vic_rel_entry[3]
  PIN vic_rel_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.712 97.008 101.736 97.2 ;
    END
  END vic_rel_valid
  PIN vic_state[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.096 97.008 102.12 97.2 ;
    END
  END vic_state[0]
  PIN vic_state[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.48 97.008 102.504 97.2 ;
    END
  END vic_state[1]
  PIN vic_state[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.392 97.008 103.416 97.2 ;
    END
  END vic_state[2]
  PIN vic_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.776 97.008 103.8 97.2 ;
    END
  END vic_valid
  PIN vic_way[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.16 97.008 104.184 97.2 ;
    END
  END vic_way[0]
  PIN vic_way[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.592 97.008 104.616 97.2 ;
    END
  END vic_way[1]
  PIN vic_way[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.976 97.008 105 97.2 ;
    END
  END vic_way[2]
  PIN walk_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.832 97.008 2.856 97.2 ;
    END
  END walk_done
  PIN walk_err_set[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.216 97.008 3.24 97.2 ;
    END
  END walk_err_set[0]
  PIN walk_err_set[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.6 97.008 3.624 97.2 ;
    END
  END walk_err_set[1]
  PIN walk_err_set[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.936 97.008 3.96 97.2 ;
    END
  END walk_err_set[2]
  PIN walk_err_set[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.32 97.008 4.344 97.2 ;
    END
  END walk_err_set[3]
  PIN walk_err_set[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.184 97.008 5.208 97.2 ;
    END
  END walk_err_set[4]
  PIN walk_err_set[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.52 97.008 5.544 97.2 ;
    END
  END walk_err_set[5]
  PIN walk_err_set[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.904 97.008 5.928 97.2 ;
    END
  END walk_err_set[6]
  PIN walk_err_set[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.24 97.008 6.264 97.2 ;
    END
  END walk_err_set[7]
  PIN walk_err_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.624 97.008 6.648 97.2 ;
    END
  END walk_err_valid
  PIN walk_err_way[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.008 97.008 7.032 97.2 ;
    END
  END walk_err_way[0]
  PIN walk_err_way[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.344 97.008 7.368 97.2 ;
    END
  END walk_err_way[1]
  PIN walk_err_way[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.208 97.008 8.232 97.2 ;
    END
  END walk_err_way[2]
  PIN walk_init_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.592 97.008 8.616 97.2 ;
    END
  END walk_init_done
  PIN walk_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.928 97.008 8.952 97.2 ;
    END
  END walk_start
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  105.612 1.071 105.732 96.143 ;
        RECT  102.636 1.071 102.756 96.143 ;
        RECT  99.66 1.071 99.78 96.143 ;
        RECT  96.684 1.071 96.804 96.143 ;
        RECT  93.708 1.071 93.828 96.143 ;
        RECT  90.732 1.071 90.852 96.143 ;
        RECT  87.756 1.071 87.876 96.143 ;
        RECT  84.78 1.071 84.9 96.143 ;
        RECT  81.804 1.071 81.924 96.143 ;
        RECT  78.828 1.071 78.948 96.143 ;
        RECT  75.852 1.071 75.972 96.143 ;
        RECT  72.876 1.071 72.996 96.143 ;
        RECT  69.9 1.071 70.02 96.143 ;
        RECT  66.924 1.071 67.044 96.143 ;
        RECT  63.948 1.071 64.068 96.143 ;
        RECT  60.972 1.071 61.092 96.143 ;
        RECT  57.996 1.057 58.116 96.143 ;
        RECT  55.02 1.057 55.14 96.143 ;
        RECT  52.044 1.057 52.164 96.143 ;
        RECT  49.068 1.057 49.188 96.143 ;
        RECT  46.092 1.071 46.212 96.143 ;
        RECT  43.116 1.071 43.236 96.143 ;
        RECT  40.14 1.071 40.26 96.143 ;
        RECT  37.164 1.071 37.284 96.143 ;
        RECT  34.188 1.071 34.308 96.143 ;
        RECT  31.212 1.071 31.332 96.143 ;
        RECT  28.236 1.071 28.356 96.143 ;
        RECT  25.26 1.071 25.38 96.143 ;
        RECT  22.284 1.071 22.404 96.143 ;
        RECT  19.308 1.071 19.428 96.143 ;
        RECT  16.332 1.071 16.452 96.143 ;
        RECT  13.356 1.071 13.476 96.143 ;
        RECT  10.38 1.071 10.5 96.143 ;
        RECT  7.404 1.071 7.524 96.143 ;
        RECT  4.428 1.071 4.548 96.143 ;
        RECT  1.452 1.071 1.572 96.143 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  105.804 1.071 105.924 96.129 ;
        RECT  102.828 1.071 102.948 96.129 ;
        RECT  99.852 1.071 99.972 96.129 ;
        RECT  96.876 1.071 96.996 96.129 ;
        RECT  93.9 1.071 94.02 96.129 ;
        RECT  90.924 1.071 91.044 96.129 ;
        RECT  87.948 1.071 88.068 96.129 ;
        RECT  84.972 1.071 85.092 96.129 ;
        RECT  81.996 1.071 82.116 96.129 ;
        RECT  79.02 1.071 79.14 96.129 ;
        RECT  76.044 1.071 76.164 96.129 ;
        RECT  73.068 1.071 73.188 96.129 ;
        RECT  70.092 1.071 70.212 96.129 ;
        RECT  67.116 1.071 67.236 96.129 ;
        RECT  64.14 1.071 64.26 96.129 ;
        RECT  61.164 1.071 61.284 96.129 ;
        RECT  58.188 1.071 58.308 96.129 ;
        RECT  55.212 1.071 55.332 96.129 ;
        RECT  52.236 1.071 52.356 96.129 ;
        RECT  49.26 1.071 49.38 96.129 ;
        RECT  46.284 1.071 46.404 96.129 ;
        RECT  43.308 1.071 43.428 96.129 ;
        RECT  40.332 1.071 40.452 96.129 ;
        RECT  37.356 1.071 37.476 96.129 ;
        RECT  34.38 1.071 34.5 96.129 ;
        RECT  31.404 1.071 31.524 96.129 ;
        RECT  28.428 1.071 28.548 96.129 ;
        RECT  25.452 1.071 25.572 96.129 ;
        RECT  22.476 1.071 22.596 96.129 ;
        RECT  19.5 1.071 19.62 96.129 ;
        RECT  16.524 1.071 16.644 96.129 ;
        RECT  13.548 1.071 13.668 96.129 ;
        RECT  10.572 1.071 10.692 96.129 ;
        RECT  7.596 1.071 7.716 96.129 ;
        RECT  4.62 1.071 4.74 96.129 ;
        RECT  1.644 1.071 1.764 96.129 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0.98 0.103 106.136 97.2 ;
    LAYER LVTP ;
     RECT  0.98 0.103 106.136 97.2 ;
    LAYER RVTN ;
     RECT  0.98 0.103 106.136 97.2 ;
    LAYER RVTP ;
     RECT  0.98 0.103 106.136 97.2 ;
    LAYER SLVTN ;
     RECT  0.98 0.103 106.136 97.2 ;
    LAYER SLVTP ;
     RECT  0.98 0.103 106.136 97.2 ;
    LAYER M1 ;
     RECT  0.98 0.103 106.136 97.2 ;
    LAYER M2 ;
     RECT  0.98 0.103 106.136 97.2 ;
    LAYER M3 ;
     RECT  0.98 0.103 106.136 97.2 ;
    LAYER M4 ;
     RECT  0.98 0.103 106.136 97.2 ;
    LAYER M5 ;
     RECT  0.98 0.103 106.136 97.2 ;
  END
END l2f_bank
END LIBRARY
