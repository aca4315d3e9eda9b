# abstract of the final layout, written by make handoff
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO nlc
  FOREIGN nlc 0 0 ;
  CLASS BLOCK ;
  SIZE 98.82 BY 197.64 ;
  PIN cfg_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 116.928 0.084 116.952 ;
    END
  END cfg_in_data[0]
  PIN cfg_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.784 0.084 110.808 ;
    END
  END cfg_in_data[10]
  PIN cfg_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.16 0.084 110.184 ;
    END
  END cfg_in_data[11]
  PIN cfg_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 109.536 0.084 109.56 ;
    END
  END cfg_in_data[12]
  PIN cfg_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.912 0.084 108.936 ;
    END
  END cfg_in_data[13]
  PIN cfg_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.336 0.084 108.36 ;
    END
  END cfg_in_data[14]
  PIN cfg_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 107.712 0.084 107.736 ;
    END
  END cfg_in_data[15]
  PIN cfg_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 116.304 0.084 116.328 ;
    END
  END cfg_in_data[1]
  PIN cfg_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 115.68 0.084 115.704 ;
    END
  END cfg_in_data[2]
  PIN cfg_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 115.056 0.084 115.08 ;
    END
  END cfg_in_data[3]
  PIN cfg_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 114.48 0.084 114.504 ;
    END
  END cfg_in_data[4]
  PIN cfg_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 113.856 0.084 113.88 ;
    END
  END cfg_in_data[5]
  PIN cfg_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 113.232 0.084 113.256 ;
    END
  END cfg_in_data[6]
  PIN cfg_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.608 0.084 112.632 ;
    END
  END cfg_in_data[7]
  PIN cfg_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.984 0.084 112.008 ;
    END
  END cfg_in_data[8]
  PIN cfg_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.408 0.084 111.432 ;
    END
  END cfg_in_data[9]
  PIN cfg_in_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.464 0.084 106.488 ;
    END
  END cfg_in_first
  PIN cfg_in_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.888 0.084 105.912 ;
    END
  END cfg_in_last
  PIN cfg_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 107.088 0.084 107.112 ;
    END
  END cfg_in_valid
  PIN cfg_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.408 0.084 93.432 ;
    END
  END cfg_out_data[0]
  PIN cfg_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.072 0.084 87.096 ;
    END
  END cfg_out_data[10]
  PIN cfg_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.448 0.084 86.472 ;
    END
  END cfg_out_data[11]
  PIN cfg_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.824 0.084 85.848 ;
    END
  END cfg_out_data[12]
  PIN cfg_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.2 0.084 85.224 ;
    END
  END cfg_out_data[13]
  PIN cfg_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.576 0.084 84.6 ;
    END
  END cfg_out_data[14]
  PIN cfg_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.904 0.084 83.928 ;
    END
  END cfg_out_data[15]
  PIN cfg_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.784 0.084 92.808 ;
    END
  END cfg_out_data[1]
  PIN cfg_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.16 0.084 92.184 ;
    END
  END cfg_out_data[2]
  PIN cfg_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.536 0.084 91.56 ;
    END
  END cfg_out_data[3]
  PIN cfg_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.912 0.084 90.936 ;
    END
  END cfg_out_data[4]
  PIN cfg_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.24 0.084 90.264 ;
    END
  END cfg_out_data[5]
  PIN cfg_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.616 0.084 89.64 ;
    END
  END cfg_out_data[6]
  PIN cfg_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.992 0.084 89.016 ;
    END
  END cfg_out_data[7]
  PIN cfg_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.368 0.084 88.392 ;
    END
  END cfg_out_data[8]
  PIN cfg_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.744 0.084 87.768 ;
    END
  END cfg_out_data[9]
  PIN cfg_out_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.656 0.084 82.68 ;
    END
  END cfg_out_first
  PIN cfg_out_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.032 0.084 82.056 ;
    END
  END cfg_out_last
  PIN cfg_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.28 0.084 83.304 ;
    END
  END cfg_out_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.64 0.084 104.664 ;
    END
  END clk
  PIN in_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.128 0.084 118.152 ;
    END
  END in_frame
  PIN in_hold
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 117.552 0.084 117.576 ;
    END
  END in_hold
  PIN in_sym[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 197.328 0.084 197.352 ;
    END
  END in_sym[0]
  PIN in_sym[100]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 135.936 0.084 135.96 ;
    END
  END in_sym[100]
  PIN in_sym[101]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 135.312 0.084 135.336 ;
    END
  END in_sym[101]
  PIN in_sym[102]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 134.736 0.084 134.76 ;
    END
  END in_sym[102]
  PIN in_sym[103]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 134.112 0.084 134.136 ;
    END
  END in_sym[103]
  PIN in_sym[104]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 133.488 0.084 133.512 ;
    END
  END in_sym[104]
  PIN in_sym[105]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132.864 0.084 132.888 ;
    END
  END in_sym[105]
  PIN in_sym[106]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132.24 0.084 132.264 ;
    END
  END in_sym[106]
  PIN in_sym[107]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 131.664 0.084 131.688 ;
    END
  END in_sym[107]
  PIN in_sym[108]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 131.04 0.084 131.064 ;
    END
  END in_sym[108]
  PIN in_sym[109]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 130.416 0.084 130.44 ;
    END
  END in_sym[109]
  PIN in_sym[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 191.184 0.084 191.208 ;
    END
  END in_sym[10]
  PIN in_sym[110]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 129.792 0.084 129.816 ;
    END
  END in_sym[110]
  PIN in_sym[111]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 129.168 0.084 129.192 ;
    END
  END in_sym[111]
  PIN in_sym[112]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.592 0.084 128.616 ;
    END
  END in_sym[112]
  PIN in_sym[113]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 127.968 0.084 127.992 ;
    END
  END in_sym[113]
  PIN in_sym[114]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 127.344 0.084 127.368 ;
    END
  END in_sym[114]
  PIN in_sym[115]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.72 0.084 126.744 ;
    END
  END in_sym[115]
  PIN in_sym[116]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.144 0.084 126.168 ;
    END
  END in_sym[116]
  PIN in_sym[117]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 125.52 0.084 125.544 ;
    END
  END in_sym[117]
  PIN in_sym[118]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 124.896 0.084 124.92 ;
    END
  END in_sym[118]
  PIN in_sym[119]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 124.272 0.084 124.296 ;
    END
  END in_sym[119]
  PIN in_sym[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 190.56 0.084 190.584 ;
    END
  END in_sym[11]
  PIN in_sym[120]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.648 0.084 123.672 ;
    END
  END in_sym[120]
  PIN in_sym[121]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.072 0.084 123.096 ;
    END
  END in_sym[121]
  PIN in_sym[122]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.448 0.084 122.472 ;
    END
  END in_sym[122]
  PIN in_sym[123]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.824 0.084 121.848 ;
    END
  END in_sym[123]
  PIN in_sym[124]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.2 0.084 121.224 ;
    END
  END in_sym[124]
  PIN in_sym[125]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.576 0.084 120.6 ;
    END
  END in_sym[125]
  PIN in_sym[126]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120 0.084 120.024 ;
    END
  END in_sym[126]
  PIN in_sym[127]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.376 0.084 119.4 ;
    END
  END in_sym[127]
  PIN in_sym[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 189.936 0.084 189.96 ;
    END
  END in_sym[12]
  PIN in_sym[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 189.36 0.084 189.384 ;
    END
  END in_sym[13]
  PIN in_sym[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 188.736 0.084 188.76 ;
    END
  END in_sym[14]
  PIN in_sym[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 188.112 0.084 188.136 ;
    END
  END in_sym[15]
  PIN in_sym[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 187.488 0.084 187.512 ;
    END
  END in_sym[16]
  PIN in_sym[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 186.864 0.084 186.888 ;
    END
  END in_sym[17]
  PIN in_sym[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 186.288 0.084 186.312 ;
    END
  END in_sym[18]
  PIN in_sym[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 185.664 0.084 185.688 ;
    END
  END in_sym[19]
  PIN in_sym[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 196.704 0.084 196.728 ;
    END
  END in_sym[1]
  PIN in_sym[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 185.04 0.084 185.064 ;
    END
  END in_sym[20]
  PIN in_sym[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 184.416 0.084 184.44 ;
    END
  END in_sym[21]
  PIN in_sym[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 183.84 0.084 183.864 ;
    END
  END in_sym[22]
  PIN in_sym[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 183.216 0.084 183.24 ;
    END
  END in_sym[23]
  PIN in_sym[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 182.592 0.084 182.616 ;
    END
  END in_sym[24]
  PIN in_sym[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 181.968 0.084 181.992 ;
    END
  END in_sym[25]
  PIN in_sym[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 181.344 0.084 181.368 ;
    END
  END in_sym[26]
  PIN in_sym[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 180.768 0.084 180.792 ;
    END
  END in_sym[27]
  PIN in_sym[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 180.144 0.084 180.168 ;
    END
  END in_sym[28]
  PIN in_sym[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 179.52 0.084 179.544 ;
    END
  END in_sym[29]
  PIN in_sym[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 196.08 0.084 196.104 ;
    END
  END in_sym[2]
  PIN in_sym[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 178.896 0.084 178.92 ;
    END
  END in_sym[30]
  PIN in_sym[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 178.272 0.084 178.296 ;
    END
  END in_sym[31]
  PIN in_sym[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 177.696 0.084 177.72 ;
    END
  END in_sym[32]
  PIN in_sym[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 177.072 0.084 177.096 ;
    END
  END in_sym[33]
  PIN in_sym[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 176.448 0.084 176.472 ;
    END
  END in_sym[34]
  PIN in_sym[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 175.824 0.084 175.848 ;
    END
  END in_sym[35]
  PIN in_sym[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 175.248 0.084 175.272 ;
    END
  END in_sym[36]
  PIN in_sym[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 174.624 0.084 174.648 ;
    END
  END in_sym[37]
  PIN in_sym[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 174 0.084 174.024 ;
    END
  END in_sym[38]
  PIN in_sym[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 173.376 0.084 173.4 ;
    END
  END in_sym[39]
  PIN in_sym[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 195.456 0.084 195.48 ;
    END
  END in_sym[3]
  PIN in_sym[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 172.752 0.084 172.776 ;
    END
  END in_sym[40]
  PIN in_sym[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 172.176 0.084 172.2 ;
    END
  END in_sym[41]
  PIN in_sym[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 171.552 0.084 171.576 ;
    END
  END in_sym[42]
  PIN in_sym[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 170.928 0.084 170.952 ;
    END
  END in_sym[43]
  PIN in_sym[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 170.304 0.084 170.328 ;
    END
  END in_sym[44]
  PIN in_sym[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 169.68 0.084 169.704 ;
    END
  END in_sym[45]
  PIN in_sym[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 169.104 0.084 169.128 ;
    END
  END in_sym[46]
  PIN in_sym[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 168.48 0.084 168.504 ;
    END
  END in_sym[47]
  PIN in_sym[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 167.856 0.084 167.88 ;
    END
  END in_sym[48]
  PIN in_sym[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 167.232 0.084 167.256 ;
    END
  END in_sym[49]
  PIN in_sym[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 194.88 0.084 194.904 ;
    END
  END in_sym[4]
  PIN in_sym[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 166.608 0.084 166.632 ;
    END
  END in_sym[50]
  PIN in_sym[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 166.032 0.084 166.056 ;
    END
  END in_sym[51]
  PIN in_sym[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 165.408 0.084 165.432 ;
    END
  END in_sym[52]
  PIN in_sym[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 164.784 0.084 164.808 ;
    END
  END in_sym[53]
  PIN in_sym[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 164.16 0.084 164.184 ;
    END
  END in_sym[54]
  PIN in_sym[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 163.584 0.084 163.608 ;
    END
  END in_sym[55]
  PIN in_sym[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 162.96 0.084 162.984 ;
    END
  END in_sym[56]
  PIN in_sym[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 162.336 0.084 162.36 ;
    END
  END in_sym[57]
  PIN in_sym[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 161.712 0.084 161.736 ;
    END
  END in_sym[58]
  PIN in_sym[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 161.088 0.084 161.112 ;
    END
  END in_sym[59]
  PIN in_sym[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 194.256 0.084 194.28 ;
    END
  END in_sym[5]
  PIN in_sym[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 160.512 0.084 160.536 ;
    END
  END in_sym[60]
  PIN in_sym[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 159.888 0.084 159.912 ;
    END
  END in_sym[61]
  PIN in_sym[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 159.264 0.084 159.288 ;
    END
  END in_sym[62]
  PIN in_sym[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 158.64 0.084 158.664 ;
    END
  END in_sym[63]
  PIN in_sym[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 158.016 0.084 158.04 ;
    END
  END in_sym[64]
  PIN in_sym[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 157.44 0.084 157.464 ;
    END
  END in_sym[65]
  PIN in_sym[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 156.816 0.084 156.84 ;
    END
  END in_sym[66]
  PIN in_sym[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 156.192 0.084 156.216 ;
    END
  END in_sym[67]
  PIN in_sym[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 155.568 0.084 155.592 ;
    END
  END in_sym[68]
  PIN in_sym[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 154.992 0.084 155.016 ;
    END
  END in_sym[69]
  PIN in_sym[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 193.632 0.084 193.656 ;
    END
  END in_sym[6]
  PIN in_sym[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 154.368 0.084 154.392 ;
    END
  END in_sym[70]
  PIN in_sym[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 153.744 0.084 153.768 ;
    END
  END in_sym[71]
  PIN in_sym[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 153.12 0.084 153.144 ;
    END
  END in_sym[72]
  PIN in_sym[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 152.496 0.084 152.52 ;
    END
  END in_sym[73]
  PIN in_sym[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 151.92 0.084 151.944 ;
    END
  END in_sym[74]
  PIN in_sym[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 151.296 0.084 151.32 ;
    END
  END in_sym[75]
  PIN in_sym[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 150.672 0.084 150.696 ;
    END
  END in_sym[76]
  PIN in_sym[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 150.048 0.084 150.072 ;
    END
  END in_sym[77]
  PIN in_sym[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 149.424 0.084 149.448 ;
    END
  END in_sym[78]
  PIN in_sym[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 148.848 0.084 148.872 ;
    END
  END in_sym[79]
  PIN in_sym[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 193.008 0.084 193.032 ;
    END
  END in_sym[7]
  PIN in_sym[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 148.224 0.084 148.248 ;
    END
  END in_sym[80]
  PIN in_sym[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 147.6 0.084 147.624 ;
    END
  END in_sym[81]
  PIN in_sym[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 146.976 0.084 147 ;
    END
  END in_sym[82]
  PIN in_sym[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 146.4 0.084 146.424 ;
    END
  END in_sym[83]
  PIN in_sym[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 145.776 0.084 145.8 ;
    END
  END in_sym[84]
  PIN in_sym[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 145.152 0.084 145.176 ;
    END
  END in_sym[85]
  PIN in_sym[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 144.528 0.084 144.552 ;
    END
  END in_sym[86]
  PIN in_sym[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 143.904 0.084 143.928 ;
    END
  END in_sym[87]
  PIN in_sym[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 143.328 0.084 143.352 ;
    END
  END in_sym[88]
  PIN in_sym[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 142.704 0.084 142.728 ;
    END
  END in_sym[89]
  PIN in_sym[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 192.432 0.084 192.456 ;
    END
  END in_sym[8]
  PIN in_sym[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 142.08 0.084 142.104 ;
    END
  END in_sym[90]
  PIN in_sym[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 141.456 0.084 141.48 ;
    END
  END in_sym[91]
  PIN in_sym[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 140.832 0.084 140.856 ;
    END
  END in_sym[92]
  PIN in_sym[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 140.256 0.084 140.28 ;
    END
  END in_sym[93]
  PIN in_sym[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 139.632 0.084 139.656 ;
    END
  END in_sym[94]
  PIN in_sym[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 139.008 0.084 139.032 ;
    END
  END in_sym[95]
  PIN in_sym[96]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 138.384 0.084 138.408 ;
    END
  END in_sym[96]
  PIN in_sym[97]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 137.76 0.084 137.784 ;
    END
  END in_sym[97]
  PIN in_sym[98]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 137.184 0.084 137.208 ;
    END
  END in_sym[98]
  PIN in_sym[99]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 136.56 0.084 136.584 ;
    END
  END in_sym[99]
  PIN in_sym[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 191.808 0.084 191.832 ;
    END
  END in_sym[9]
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.752 0.084 118.776 ;
    END
  END in_valid
  PIN out_sym[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.736 0.084 80.76 ;
    END
  END out_sym[0]
  PIN out_sym[100]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.424 0.084 17.448 ;
    END
  END out_sym[100]
  PIN out_sym[101]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.752 0.084 16.776 ;
    END
  END out_sym[101]
  PIN out_sym[102]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.128 0.084 16.152 ;
    END
  END out_sym[102]
  PIN out_sym[103]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.504 0.084 15.528 ;
    END
  END out_sym[103]
  PIN out_sym[104]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.88 0.084 14.904 ;
    END
  END out_sym[104]
  PIN out_sym[105]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.256 0.084 14.28 ;
    END
  END out_sym[105]
  PIN out_sym[106]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.584 0.084 13.608 ;
    END
  END out_sym[106]
  PIN out_sym[107]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.96 0.084 12.984 ;
    END
  END out_sym[107]
  PIN out_sym[108]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.336 0.084 12.36 ;
    END
  END out_sym[108]
  PIN out_sym[109]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.712 0.084 11.736 ;
    END
  END out_sym[109]
  PIN out_sym[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.4 0.084 74.424 ;
    END
  END out_sym[10]
  PIN out_sym[110]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.088 0.084 11.112 ;
    END
  END out_sym[110]
  PIN out_sym[111]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.464 0.084 10.488 ;
    END
  END out_sym[111]
  PIN out_sym[112]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.792 0.084 9.816 ;
    END
  END out_sym[112]
  PIN out_sym[113]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.168 0.084 9.192 ;
    END
  END out_sym[113]
  PIN out_sym[114]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.544 0.084 8.568 ;
    END
  END out_sym[114]
  PIN out_sym[115]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.92 0.084 7.944 ;
    END
  END out_sym[115]
  PIN out_sym[116]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.296 0.084 7.32 ;
    END
  END out_sym[116]
  PIN out_sym[117]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.624 0.084 6.648 ;
    END
  END out_sym[117]
  PIN out_sym[118]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6 0.084 6.024 ;
    END
  END out_sym[118]
  PIN out_sym[119]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.376 0.084 5.4 ;
    END
  END out_sym[119]
  PIN out_sym[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.776 0.084 73.8 ;
    END
  END out_sym[11]
  PIN out_sym[120]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.752 0.084 4.776 ;
    END
  END out_sym[120]
  PIN out_sym[121]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.128 0.084 4.152 ;
    END
  END out_sym[121]
  PIN out_sym[122]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.456 0.084 3.48 ;
    END
  END out_sym[122]
  PIN out_sym[123]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.832 0.084 2.856 ;
    END
  END out_sym[123]
  PIN out_sym[124]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.208 0.084 2.232 ;
    END
  END out_sym[124]
  PIN out_sym[125]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.584 0.084 1.608 ;
    END
  END out_sym[125]
  PIN out_sym[126]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.96 0.084 0.984 ;
    END
  END out_sym[126]
  PIN out_sym[127]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.288 0.084 0.312 ;
    END
  END out_sym[127]
  PIN out_sym[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.152 0.084 73.176 ;
    END
  END out_sym[12]
  PIN out_sym[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.528 0.084 72.552 ;
    END
  END out_sym[13]
  PIN out_sym[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.904 0.084 71.928 ;
    END
  END out_sym[14]
  PIN out_sym[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.232 0.084 71.256 ;
    END
  END out_sym[15]
  PIN out_sym[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.608 0.084 70.632 ;
    END
  END out_sym[16]
  PIN out_sym[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.984 0.084 70.008 ;
    END
  END out_sym[17]
  PIN out_sym[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.36 0.084 69.384 ;
    END
  END out_sym[18]
  PIN out_sym[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.736 0.084 68.76 ;
    END
  END out_sym[19]
  PIN out_sym[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.112 0.084 80.136 ;
    END
  END out_sym[1]
  PIN out_sym[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.064 0.084 68.088 ;
    END
  END out_sym[20]
  PIN out_sym[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.44 0.084 67.464 ;
    END
  END out_sym[21]
  PIN out_sym[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.816 0.084 66.84 ;
    END
  END out_sym[22]
  PIN out_sym[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.192 0.084 66.216 ;
    END
  END out_sym[23]
  PIN out_sym[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.568 0.084 65.592 ;
    END
  END out_sym[24]
  PIN out_sym[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.896 0.084 64.92 ;
    END
  END out_sym[25]
  PIN out_sym[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.272 0.084 64.296 ;
    END
  END out_sym[26]
  PIN out_sym[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.648 0.084 63.672 ;
    END
  END out_sym[27]
  PIN out_sym[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.024 0.084 63.048 ;
    END
  END out_sym[28]
  PIN out_sym[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.4 0.084 62.424 ;
    END
  END out_sym[29]
  PIN out_sym[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.488 0.084 79.512 ;
    END
  END out_sym[2]
  PIN out_sym[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.728 0.084 61.752 ;
    END
  END out_sym[30]
  PIN out_sym[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.104 0.084 61.128 ;
    END
  END out_sym[31]
  PIN out_sym[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.48 0.084 60.504 ;
    END
  END out_sym[32]
  PIN out_sym[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.856 0.084 59.88 ;
    END
  END out_sym[33]
  PIN out_sym[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.232 0.084 59.256 ;
    END
  END out_sym[34]
  PIN out_sym[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.56 0.084 58.584 ;
    END
  END out_sym[35]
  PIN out_sym[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.936 0.084 57.96 ;
    END
  END out_sym[36]
  PIN out_sym[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.312 0.084 57.336 ;
    END
  END out_sym[37]
  PIN out_sym[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.688 0.084 56.712 ;
    END
  END out_sym[38]
  PIN out_sym[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.064 0.084 56.088 ;
    END
  END out_sym[39]
  PIN out_sym[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.864 0.084 78.888 ;
    END
  END out_sym[3]
  PIN out_sym[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.392 0.084 55.416 ;
    END
  END out_sym[40]
  PIN out_sym[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.768 0.084 54.792 ;
    END
  END out_sym[41]
  PIN out_sym[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.144 0.084 54.168 ;
    END
  END out_sym[42]
  PIN out_sym[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.52 0.084 53.544 ;
    END
  END out_sym[43]
  PIN out_sym[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.896 0.084 52.92 ;
    END
  END out_sym[44]
  PIN out_sym[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.272 0.084 52.296 ;
    END
  END out_sym[45]
  PIN out_sym[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.6 0.084 51.624 ;
    END
  END out_sym[46]
  PIN out_sym[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.976 0.084 51 ;
    END
  END out_sym[47]
  PIN out_sym[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.352 0.084 50.376 ;
    END
  END out_sym[48]
  PIN out_sym[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.728 0.084 49.752 ;
    END
  END out_sym[49]
  PIN out_sym[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.24 0.084 78.264 ;
    END
  END out_sym[4]
  PIN out_sym[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.104 0.084 49.128 ;
    END
  END out_sym[50]
  PIN out_sym[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.432 0.084 48.456 ;
    END
  END out_sym[51]
  PIN out_sym[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.808 0.084 47.832 ;
    END
  END out_sym[52]
  PIN out_sym[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.184 0.084 47.208 ;
    END
  END out_sym[53]
  PIN out_sym[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.56 0.084 46.584 ;
    END
  END out_sym[54]
  PIN out_sym[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.936 0.084 45.96 ;
    END
  END out_sym[55]
  PIN out_sym[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.264 0.084 45.288 ;
    END
  END out_sym[56]
  PIN out_sym[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.64 0.084 44.664 ;
    END
  END out_sym[57]
  PIN out_sym[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.016 0.084 44.04 ;
    END
  END out_sym[58]
  PIN out_sym[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.392 0.084 43.416 ;
    END
  END out_sym[59]
  PIN out_sym[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.568 0.084 77.592 ;
    END
  END out_sym[5]
  PIN out_sym[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.768 0.084 42.792 ;
    END
  END out_sym[60]
  PIN out_sym[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.096 0.084 42.12 ;
    END
  END out_sym[61]
  PIN out_sym[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.472 0.084 41.496 ;
    END
  END out_sym[62]
  PIN out_sym[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.848 0.084 40.872 ;
    END
  END out_sym[63]
  PIN out_sym[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.224 0.084 40.248 ;
    END
  END out_sym[64]
  PIN out_sym[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.6 0.084 39.624 ;
    END
  END out_sym[65]
  PIN out_sym[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.928 0.084 38.952 ;
    END
  END out_sym[66]
  PIN out_sym[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.304 0.084 38.328 ;
    END
  END out_sym[67]
  PIN out_sym[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.68 0.084 37.704 ;
    END
  END out_sym[68]
  PIN out_sym[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.056 0.084 37.08 ;
    END
  END out_sym[69]
  PIN out_sym[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.944 0.084 76.968 ;
    END
  END out_sym[6]
  PIN out_sym[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.432 0.084 36.456 ;
    END
  END out_sym[70]
  PIN out_sym[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.76 0.084 35.784 ;
    END
  END out_sym[71]
  PIN out_sym[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.136 0.084 35.16 ;
    END
  END out_sym[72]
  PIN out_sym[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.512 0.084 34.536 ;
    END
  END out_sym[73]
  PIN out_sym[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.888 0.084 33.912 ;
    END
  END out_sym[74]
  PIN out_sym[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.264 0.084 33.288 ;
    END
  END out_sym[75]
  PIN out_sym[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.592 0.084 32.616 ;
    END
  END out_sym[76]
  PIN out_sym[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.968 0.084 31.992 ;
    END
  END out_sym[77]
  PIN out_sym[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.344 0.084 31.368 ;
    END
  END out_sym[78]
  PIN out_sym[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.72 0.084 30.744 ;
    END
  END out_sym[79]
  PIN out_sym[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.32 0.084 76.344 ;
    END
  END out_sym[7]
  PIN out_sym[80]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.096 0.084 30.12 ;
    END
  END out_sym[80]
  PIN out_sym[81]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.424 0.084 29.448 ;
    END
  END out_sym[81]
  PIN out_sym[82]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.8 0.084 28.824 ;
    END
  END out_sym[82]
  PIN out_sym[83]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.176 0.084 28.2 ;
    END
  END out_sym[83]
  PIN out_sym[84]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.552 0.084 27.576 ;
    END
  END out_sym[84]
  PIN out_sym[85]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.928 0.084 26.952 ;
    END
  END out_sym[85]
  PIN out_sym[86]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.256 0.084 26.28 ;
    END
  END out_sym[86]
  PIN out_sym[87]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.632 0.084 25.656 ;
    END
  END out_sym[87]
  PIN out_sym[88]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.008 0.084 25.032 ;
    END
  END out_sym[88]
  PIN out_sym[89]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.384 0.084 24.408 ;
    END
  END out_sym[89]
  PIN out_sym[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.696 0.084 75.72 ;
    END
  END out_sym[8]
  PIN out_sym[90]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.76 0.084 23.784 ;
    END
  END out_sym[90]
  PIN out_sym[91]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.088 0.084 23.112 ;
    END
  END out_sym[91]
  PIN out_sym[92]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.464 0.084 22.488 ;
    END
  END out_sym[92]
  PIN out_sym[93]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.84 0.084 21.864 ;
    END
  END out_sym[93]
  PIN out_sym[94]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.216 0.084 21.24 ;
    END
  END out_sym[94]
  PIN out_sym[95]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.592 0.084 20.616 ;
    END
  END out_sym[95]
  PIN out_sym[96]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.92 0.084 19.944 ;
    END
  END out_sym[96]
  PIN out_sym[97]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.296 0.084 19.32 ;
    END
  END out_sym[97]
  PIN out_sym[98]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.672 0.084 18.696 ;
    END
  END out_sym[98]
  PIN out_sym[99]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.048 0.084 18.072 ;
    END
  END out_sym[99]
  PIN out_sym[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.072 0.084 75.096 ;
    END
  END out_sym[9]
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.408 0.084 81.432 ;
    END
  END out_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.264 0.084 105.288 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.016 0.084 104.04 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 103.392 0.084 103.416 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 102.816 0.084 102.84 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 102.192 0.084 102.216 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.568 0.084 101.592 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.944 0.084 100.968 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.32 0.084 100.344 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.744 0.084 99.768 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.12 0.084 99.144 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.496 0.084 98.52 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.872 0.084 97.896 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.248 0.084 97.272 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.576 0.084 96.6 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.952 0.084 95.976 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.328 0.084 95.352 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.704 0.084 94.728 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.08 0.084 94.104 ;
    END
  END scan_out[7]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  16.71 1.071 17.254 196.569 ;
        RECT  11.31 1.071 11.854 196.569 ;
        RECT  89.61 1.071 90.154 196.569 ;
        RECT  78.81 1.071 79.354 196.569 ;
        RECT  68.01 1.071 68.554 196.569 ;
        RECT  57.21 1.071 57.754 196.569 ;
        RECT  46.41 1.071 46.954 196.569 ;
        RECT  35.61 1.071 36.154 196.569 ;
        RECT  24.81 1.071 25.354 196.569 ;
        RECT  14.01 1.071 14.554 196.569 ;
        RECT  3.21 1.071 3.754 196.569 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  15.942 1.071 16.486 196.569 ;
        RECT  10.542 1.071 11.086 196.569 ;
        RECT  88.842 1.071 89.386 196.569 ;
        RECT  78.042 1.071 78.586 196.569 ;
        RECT  67.242 1.071 67.786 196.569 ;
        RECT  56.442 1.071 56.986 196.569 ;
        RECT  45.642 1.071 46.186 196.569 ;
        RECT  34.842 1.071 35.386 196.569 ;
        RECT  24.042 1.071 24.586 196.569 ;
        RECT  13.242 1.071 13.786 196.569 ;
        RECT  2.442 1.071 2.986 196.569 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 98.82 197.64 ;
    LAYER LVTP ;
     RECT  0 0 98.82 197.64 ;
    LAYER SLVTN ;
     RECT  0 0 98.82 197.64 ;
    LAYER SLVTP ;
     RECT  0 0 98.82 197.64 ;
    LAYER M1 ;
     RECT  0 0 98.82 197.64 ;
    LAYER M2 ;
     RECT  0 0 98.82 197.64 ;
    LAYER M3 ;
     RECT  0 0 98.82 197.64 ;
    LAYER M4 ;
     RECT  0 0 98.82 197.64 ;
    LAYER M5 ;
     RECT  0 0 98.82 197.64 ;
    LAYER M6 ;
     RECT  0 0 98.82 197.64 ;
    LAYER M7 ;
     RECT  0 0 98.82 197.64 ;
  END
END nlc
END LIBRARY
