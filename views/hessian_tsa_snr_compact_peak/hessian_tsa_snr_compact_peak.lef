VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hessian_tsa
  FOREIGN hessian_tsa 0 0 ;
  CLASS BLOCK ;
  SIZE 299.808 BY 187.38 ;
  PIN cap_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.672 0.084 84.696 ;
    END
  END cap_data[0]
  PIN cap_data[100]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.072 0.084 99.096 ;
    END
  END cap_data[100]
  PIN cap_data[101]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.216 0.084 99.24 ;
    END
  END cap_data[101]
  PIN cap_data[102]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.36 0.084 99.384 ;
    END
  END cap_data[102]
  PIN cap_data[103]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.504 0.084 99.528 ;
    END
  END cap_data[103]
  PIN cap_data[104]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.648 0.084 99.672 ;
    END
  END cap_data[104]
  PIN cap_data[105]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.792 0.084 99.816 ;
    END
  END cap_data[105]
  PIN cap_data[106]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.936 0.084 99.96 ;
    END
  END cap_data[106]
  PIN cap_data[107]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.08 0.084 100.104 ;
    END
  END cap_data[107]
  PIN cap_data[108]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.224 0.084 100.248 ;
    END
  END cap_data[108]
  PIN cap_data[109]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.368 0.084 100.392 ;
    END
  END cap_data[109]
  PIN cap_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.112 0.084 86.136 ;
    END
  END cap_data[10]
  PIN cap_data[110]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.512 0.084 100.536 ;
    END
  END cap_data[110]
  PIN cap_data[111]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.656 0.084 100.68 ;
    END
  END cap_data[111]
  PIN cap_data[112]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.8 0.084 100.824 ;
    END
  END cap_data[112]
  PIN cap_data[113]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.944 0.084 100.968 ;
    END
  END cap_data[113]
  PIN cap_data[114]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.088 0.084 101.112 ;
    END
  END cap_data[114]
  PIN cap_data[115]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.232 0.084 101.256 ;
    END
  END cap_data[115]
  PIN cap_data[116]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.376 0.084 101.4 ;
    END
  END cap_data[116]
  PIN cap_data[117]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.52 0.084 101.544 ;
    END
  END cap_data[117]
  PIN cap_data[118]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.664 0.084 101.688 ;
    END
  END cap_data[118]
  PIN cap_data[119]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.808 0.084 101.832 ;
    END
  END cap_data[119]
  PIN cap_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.256 0.084 86.28 ;
    END
  END cap_data[11]
  PIN cap_data[120]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.952 0.084 101.976 ;
    END
  END cap_data[120]
  PIN cap_data[121]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 102.096 0.084 102.12 ;
    END
  END cap_data[121]
  PIN cap_data[122]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 102.24 0.084 102.264 ;
    END
  END cap_data[122]
  PIN cap_data[123]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 102.384 0.084 102.408 ;
    END
  END cap_data[123]
  PIN cap_data[124]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 102.528 0.084 102.552 ;
    END
  END cap_data[124]
  PIN cap_data[125]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 102.672 0.084 102.696 ;
    END
  END cap_data[125]
  PIN cap_data[126]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 102.816 0.084 102.84 ;
    END
  END cap_data[126]
  PIN cap_data[127]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 102.96 0.084 102.984 ;
    END
  END cap_data[127]
  PIN cap_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.4 0.084 86.424 ;
    END
  END cap_data[12]
  PIN cap_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.544 0.084 86.568 ;
    END
  END cap_data[13]
  PIN cap_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.688 0.084 86.712 ;
    END
  END cap_data[14]
  PIN cap_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.832 0.084 86.856 ;
    END
  END cap_data[15]
  PIN cap_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.976 0.084 87 ;
    END
  END cap_data[16]
  PIN cap_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.12 0.084 87.144 ;
    END
  END cap_data[17]
  PIN cap_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.264 0.084 87.288 ;
    END
  END cap_data[18]
  PIN cap_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.408 0.084 87.432 ;
    END
  END cap_data[19]
  PIN cap_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.816 0.084 84.84 ;
    END
  END cap_data[1]
  PIN cap_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.552 0.084 87.576 ;
    END
  END cap_data[20]
  PIN cap_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.696 0.084 87.72 ;
    END
  END cap_data[21]
  PIN cap_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.84 0.084 87.864 ;
    END
  END cap_data[22]
  PIN cap_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.984 0.084 88.008 ;
    END
  END cap_data[23]
  PIN cap_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.128 0.084 88.152 ;
    END
  END cap_data[24]
  PIN cap_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.272 0.084 88.296 ;
    END
  END cap_data[25]
  PIN cap_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.416 0.084 88.44 ;
    END
  END cap_data[26]
  PIN cap_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.56 0.084 88.584 ;
    END
  END cap_data[27]
  PIN cap_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.704 0.084 88.728 ;
    END
  END cap_data[28]
  PIN cap_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.848 0.084 88.872 ;
    END
  END cap_data[29]
  PIN cap_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.96 0.084 84.984 ;
    END
  END cap_data[2]
  PIN cap_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.992 0.084 89.016 ;
    END
  END cap_data[30]
  PIN cap_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.136 0.084 89.16 ;
    END
  END cap_data[31]
  PIN cap_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.28 0.084 89.304 ;
    END
  END cap_data[32]
  PIN cap_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.424 0.084 89.448 ;
    END
  END cap_data[33]
  PIN cap_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.568 0.084 89.592 ;
    END
  END cap_data[34]
  PIN cap_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.712 0.084 89.736 ;
    END
  END cap_data[35]
  PIN cap_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.856 0.084 89.88 ;
    END
  END cap_data[36]
  PIN cap_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90 0.084 90.024 ;
    END
  END cap_data[37]
  PIN cap_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.144 0.084 90.168 ;
    END
  END cap_data[38]
  PIN cap_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.288 0.084 90.312 ;
    END
  END cap_data[39]
  PIN cap_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.104 0.084 85.128 ;
    END
  END cap_data[3]
  PIN cap_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.432 0.084 90.456 ;
    END
  END cap_data[40]
  PIN cap_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.576 0.084 90.6 ;
    END
  END cap_data[41]
  PIN cap_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.72 0.084 90.744 ;
    END
  END cap_data[42]
  PIN cap_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.864 0.084 90.888 ;
    END
  END cap_data[43]
  PIN cap_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.008 0.084 91.032 ;
    END
  END cap_data[44]
  PIN cap_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.152 0.084 91.176 ;
    END
  END cap_data[45]
  PIN cap_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.296 0.084 91.32 ;
    END
  END cap_data[46]
  PIN cap_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.44 0.084 91.464 ;
    END
  END cap_data[47]
  PIN cap_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.584 0.084 91.608 ;
    END
  END cap_data[48]
  PIN cap_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.728 0.084 91.752 ;
    END
  END cap_data[49]
  PIN cap_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.248 0.084 85.272 ;
    END
  END cap_data[4]
  PIN cap_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.872 0.084 91.896 ;
    END
  END cap_data[50]
  PIN cap_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.016 0.084 92.04 ;
    END
  END cap_data[51]
  PIN cap_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.16 0.084 92.184 ;
    END
  END cap_data[52]
  PIN cap_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.304 0.084 92.328 ;
    END
  END cap_data[53]
  PIN cap_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.448 0.084 92.472 ;
    END
  END cap_data[54]
  PIN cap_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.592 0.084 92.616 ;
    END
  END cap_data[55]
  PIN cap_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.736 0.084 92.76 ;
    END
  END cap_data[56]
  PIN cap_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.88 0.084 92.904 ;
    END
  END cap_data[57]
  PIN cap_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.024 0.084 93.048 ;
    END
  END cap_data[58]
  PIN cap_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.168 0.084 93.192 ;
    END
  END cap_data[59]
  PIN cap_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.392 0.084 85.416 ;
    END
  END cap_data[5]
  PIN cap_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.312 0.084 93.336 ;
    END
  END cap_data[60]
  PIN cap_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.456 0.084 93.48 ;
    END
  END cap_data[61]
  PIN cap_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.6 0.084 93.624 ;
    END
  END cap_data[62]
  PIN cap_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.744 0.084 93.768 ;
    END
  END cap_data[63]
  PIN cap_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.888 0.084 93.912 ;
    END
  END cap_data[64]
  PIN cap_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.032 0.084 94.056 ;
    END
  END cap_data[65]
  PIN cap_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.176 0.084 94.2 ;
    END
  END cap_data[66]
  PIN cap_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.32 0.084 94.344 ;
    END
  END cap_data[67]
  PIN cap_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.464 0.084 94.488 ;
    END
  END cap_data[68]
  PIN cap_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.608 0.084 94.632 ;
    END
  END cap_data[69]
  PIN cap_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.536 0.084 85.56 ;
    END
  END cap_data[6]
  PIN cap_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.752 0.084 94.776 ;
    END
  END cap_data[70]
  PIN cap_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.896 0.084 94.92 ;
    END
  END cap_data[71]
  PIN cap_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.04 0.084 95.064 ;
    END
  END cap_data[72]
  PIN cap_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.184 0.084 95.208 ;
    END
  END cap_data[73]
  PIN cap_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.328 0.084 95.352 ;
    END
  END cap_data[74]
  PIN cap_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.472 0.084 95.496 ;
    END
  END cap_data[75]
  PIN cap_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.616 0.084 95.64 ;
    END
  END cap_data[76]
  PIN cap_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.76 0.084 95.784 ;
    END
  END cap_data[77]
  PIN cap_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.904 0.084 95.928 ;
    END
  END cap_data[78]
  PIN cap_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.048 0.084 96.072 ;
    END
  END cap_data[79]
  PIN cap_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.68 0.084 85.704 ;
    END
  END cap_data[7]
  PIN cap_data[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.192 0.084 96.216 ;
    END
  END cap_data[80]
  PIN cap_data[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.336 0.084 96.36 ;
    END
  END cap_data[81]
  PIN cap_data[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.48 0.084 96.504 ;
    END
  END cap_data[82]
  PIN cap_data[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.624 0.084 96.648 ;
    END
  END cap_data[83]
  PIN cap_data[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.768 0.084 96.792 ;
    END
  END cap_data[84]
  PIN cap_data[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.912 0.084 96.936 ;
    END
  END cap_data[85]
  PIN cap_data[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.056 0.084 97.08 ;
    END
  END cap_data[86]
  PIN cap_data[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.2 0.084 97.224 ;
    END
  END cap_data[87]
  PIN cap_data[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.344 0.084 97.368 ;
    END
  END cap_data[88]
  PIN cap_data[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.488 0.084 97.512 ;
    END
  END cap_data[89]
  PIN cap_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.824 0.084 85.848 ;
    END
  END cap_data[8]
  PIN cap_data[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.632 0.084 97.656 ;
    END
  END cap_data[90]
  PIN cap_data[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.776 0.084 97.8 ;
    END
  END cap_data[91]
  PIN cap_data[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.92 0.084 97.944 ;
    END
  END cap_data[92]
  PIN cap_data[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.064 0.084 98.088 ;
    END
  END cap_data[93]
  PIN cap_data[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.208 0.084 98.232 ;
    END
  END cap_data[94]
  PIN cap_data[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.352 0.084 98.376 ;
    END
  END cap_data[95]
  PIN cap_data[96]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.496 0.084 98.52 ;
    END
  END cap_data[96]
  PIN cap_data[97]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.64 0.084 98.664 ;
    END
  END cap_data[97]
  PIN cap_data[98]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.784 0.084 98.808 ;
    END
  END cap_data[98]
  PIN cap_data[99]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.928 0.084 98.952 ;
    END
  END cap_data[99]
  PIN cap_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.968 0.084 85.992 ;
    END
  END cap_data[9]
  PIN cap_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.528 0.084 84.552 ;
    END
  END cap_ready
  PIN cap_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.384 0.084 84.408 ;
    END
  END cap_valid
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.92 0 151.944 0.084 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.496 0 152.52 0.084 ;
    END
  END core_rst_n
  PIN fabric_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  246.48 0 246.504 0.084 ;
    END
  END fabric_clk
  PIN fabric_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  247.056 0 247.08 0.084 ;
    END
  END fabric_rst_n
  PIN haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  227.472 0 227.496 0.084 ;
    END
  END haddr[0]
  PIN haddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  233.232 0 233.256 0.084 ;
    END
  END haddr[10]
  PIN haddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  233.808 0 233.832 0.084 ;
    END
  END haddr[11]
  PIN haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  228.048 0 228.072 0.084 ;
    END
  END haddr[1]
  PIN haddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  228.624 0 228.648 0.084 ;
    END
  END haddr[2]
  PIN haddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  229.2 0 229.224 0.084 ;
    END
  END haddr[3]
  PIN haddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  229.776 0 229.8 0.084 ;
    END
  END haddr[4]
  PIN haddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  230.352 0 230.376 0.084 ;
    END
  END haddr[5]
  PIN haddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  230.928 0 230.952 0.084 ;
    END
  END haddr[6]
  PIN haddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  231.504 0 231.528 0.084 ;
    END
  END haddr[7]
  PIN haddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  232.08 0 232.104 0.084 ;
    END
  END haddr[8]
  PIN haddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  232.656 0 232.68 0.084 ;
    END
  END haddr[9]
  PIN hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  256.848 0 256.872 0.084 ;
    END
  END hrdata[0]
  PIN hrdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  262.608 0 262.632 0.084 ;
    END
  END hrdata[10]
  PIN hrdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  263.184 0 263.208 0.084 ;
    END
  END hrdata[11]
  PIN hrdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  263.76 0 263.784 0.084 ;
    END
  END hrdata[12]
  PIN hrdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  264.336 0 264.36 0.084 ;
    END
  END hrdata[13]
  PIN hrdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  264.912 0 264.936 0.084 ;
    END
  END hrdata[14]
  PIN hrdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  265.488 0 265.512 0.084 ;
    END
  END hrdata[15]
  PIN hrdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  266.064 0 266.088 0.084 ;
    END
  END hrdata[16]
  PIN hrdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  266.64 0 266.664 0.084 ;
    END
  END hrdata[17]
  PIN hrdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  267.216 0 267.24 0.084 ;
    END
  END hrdata[18]
  PIN hrdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  267.792 0 267.816 0.084 ;
    END
  END hrdata[19]
  PIN hrdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  257.424 0 257.448 0.084 ;
    END
  END hrdata[1]
  PIN hrdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  268.368 0 268.392 0.084 ;
    END
  END hrdata[20]
  PIN hrdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  268.944 0 268.968 0.084 ;
    END
  END hrdata[21]
  PIN hrdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  269.52 0 269.544 0.084 ;
    END
  END hrdata[22]
  PIN hrdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  270.096 0 270.12 0.084 ;
    END
  END hrdata[23]
  PIN hrdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  270.672 0 270.696 0.084 ;
    END
  END hrdata[24]
  PIN hrdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  271.248 0 271.272 0.084 ;
    END
  END hrdata[25]
  PIN hrdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  271.824 0 271.848 0.084 ;
    END
  END hrdata[26]
  PIN hrdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  272.4 0 272.424 0.084 ;
    END
  END hrdata[27]
  PIN hrdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  272.976 0 273 0.084 ;
    END
  END hrdata[28]
  PIN hrdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  273.552 0 273.576 0.084 ;
    END
  END hrdata[29]
  PIN hrdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  258 0 258.024 0.084 ;
    END
  END hrdata[2]
  PIN hrdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  274.128 0 274.152 0.084 ;
    END
  END hrdata[30]
  PIN hrdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  274.704 0 274.728 0.084 ;
    END
  END hrdata[31]
  PIN hrdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  258.576 0 258.6 0.084 ;
    END
  END hrdata[3]
  PIN hrdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  259.152 0 259.176 0.084 ;
    END
  END hrdata[4]
  PIN hrdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  259.728 0 259.752 0.084 ;
    END
  END hrdata[5]
  PIN hrdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  260.304 0 260.328 0.084 ;
    END
  END hrdata[6]
  PIN hrdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  260.88 0 260.904 0.084 ;
    END
  END hrdata[7]
  PIN hrdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  261.456 0 261.48 0.084 ;
    END
  END hrdata[8]
  PIN hrdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  262.032 0 262.056 0.084 ;
    END
  END hrdata[9]
  PIN hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  226.896 0 226.92 0.084 ;
    END
  END hready
  PIN hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  275.28 0 275.304 0.084 ;
    END
  END hreadyout
  PIN hresp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  275.856 0 275.88 0.084 ;
    END
  END hresp
  PIN hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  225.744 0 225.768 0.084 ;
    END
  END hsel
  PIN hsize[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  235.536 0 235.56 0.084 ;
    END
  END hsize[0]
  PIN hsize[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  236.112 0 236.136 0.084 ;
    END
  END hsize[1]
  PIN hsize[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  236.688 0 236.712 0.084 ;
    END
  END hsize[2]
  PIN htrans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  234.384 0 234.408 0.084 ;
    END
  END htrans[0]
  PIN htrans[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  234.96 0 234.984 0.084 ;
    END
  END htrans[1]
  PIN hwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  237.264 0 237.288 0.084 ;
    END
  END hwdata[0]
  PIN hwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  243.024 0 243.048 0.084 ;
    END
  END hwdata[10]
  PIN hwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  243.6 0 243.624 0.084 ;
    END
  END hwdata[11]
  PIN hwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  244.176 0 244.2 0.084 ;
    END
  END hwdata[12]
  PIN hwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  244.752 0 244.776 0.084 ;
    END
  END hwdata[13]
  PIN hwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  245.328 0 245.352 0.084 ;
    END
  END hwdata[14]
  PIN hwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  245.904 0 245.928 0.084 ;
    END
  END hwdata[15]
  PIN hwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  247.632 0 247.656 0.084 ;
    END
  END hwdata[16]
  PIN hwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  248.208 0 248.232 0.084 ;
    END
  END hwdata[17]
  PIN hwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  248.784 0 248.808 0.084 ;
    END
  END hwdata[18]
  PIN hwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  249.36 0 249.384 0.084 ;
    END
  END hwdata[19]
  PIN hwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  237.84 0 237.864 0.084 ;
    END
  END hwdata[1]
  PIN hwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  249.936 0 249.96 0.084 ;
    END
  END hwdata[20]
  PIN hwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  250.512 0 250.536 0.084 ;
    END
  END hwdata[21]
  PIN hwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  251.088 0 251.112 0.084 ;
    END
  END hwdata[22]
  PIN hwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  251.664 0 251.688 0.084 ;
    END
  END hwdata[23]
  PIN hwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  252.24 0 252.264 0.084 ;
    END
  END hwdata[24]
  PIN hwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  252.816 0 252.84 0.084 ;
    END
  END hwdata[25]
  PIN hwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  253.392 0 253.416 0.084 ;
    END
  END hwdata[26]
  PIN hwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  253.968 0 253.992 0.084 ;
    END
  END hwdata[27]
  PIN hwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  254.544 0 254.568 0.084 ;
    END
  END hwdata[28]
  PIN hwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  255.12 0 255.144 0.084 ;
    END
  END hwdata[29]
  PIN hwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  238.416 0 238.44 0.084 ;
    END
  END hwdata[2]
  PIN hwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  255.696 0 255.72 0.084 ;
    END
  END hwdata[30]
  PIN hwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  256.272 0 256.296 0.084 ;
    END
  END hwdata[31]
  PIN hwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  238.992 0 239.016 0.084 ;
    END
  END hwdata[3]
  PIN hwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  239.568 0 239.592 0.084 ;
    END
  END hwdata[4]
  PIN hwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  240.144 0 240.168 0.084 ;
    END
  END hwdata[5]
  PIN hwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  240.72 0 240.744 0.084 ;
    END
  END hwdata[6]
  PIN hwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  241.296 0 241.32 0.084 ;
    END
  END hwdata[7]
  PIN hwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  241.872 0 241.896 0.084 ;
    END
  END hwdata[8]
  PIN hwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  242.448 0 242.472 0.084 ;
    END
  END hwdata[9]
  PIN hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  226.32 0 226.344 0.084 ;
    END
  END hwrite
  PIN irq_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  276.432 0 276.456 0.084 ;
    END
  END irq_done
  PIN lbl_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  247.344 187.296 247.368 187.38 ;
    END
  END lbl_data[0]
  PIN lbl_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  253.104 187.296 253.128 187.38 ;
    END
  END lbl_data[10]
  PIN lbl_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  253.68 187.296 253.704 187.38 ;
    END
  END lbl_data[11]
  PIN lbl_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  254.256 187.296 254.28 187.38 ;
    END
  END lbl_data[12]
  PIN lbl_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  254.832 187.296 254.856 187.38 ;
    END
  END lbl_data[13]
  PIN lbl_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  255.408 187.296 255.432 187.38 ;
    END
  END lbl_data[14]
  PIN lbl_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  255.984 187.296 256.008 187.38 ;
    END
  END lbl_data[15]
  PIN lbl_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  247.92 187.296 247.944 187.38 ;
    END
  END lbl_data[1]
  PIN lbl_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  248.496 187.296 248.52 187.38 ;
    END
  END lbl_data[2]
  PIN lbl_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  249.072 187.296 249.096 187.38 ;
    END
  END lbl_data[3]
  PIN lbl_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  249.648 187.296 249.672 187.38 ;
    END
  END lbl_data[4]
  PIN lbl_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  250.224 187.296 250.248 187.38 ;
    END
  END lbl_data[5]
  PIN lbl_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  250.8 187.296 250.824 187.38 ;
    END
  END lbl_data[6]
  PIN lbl_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  251.376 187.296 251.4 187.38 ;
    END
  END lbl_data[7]
  PIN lbl_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  251.952 187.296 251.976 187.38 ;
    END
  END lbl_data[8]
  PIN lbl_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  252.528 187.296 252.552 187.38 ;
    END
  END lbl_data[9]
  PIN lbl_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  246.768 187.296 246.792 187.38 ;
    END
  END lbl_ready
  PIN lbl_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  246.192 187.296 246.216 187.38 ;
    END
  END lbl_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.724 89.328 299.808 89.352 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.724 89.904 299.808 89.928 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.724 90.48 299.808 90.504 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.724 91.056 299.808 91.08 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.724 91.632 299.808 91.656 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.724 92.208 299.808 92.232 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.724 92.784 299.808 92.808 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.724 93.36 299.808 93.384 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.724 93.936 299.808 93.96 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.724 94.512 299.808 94.536 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.724 95.088 299.808 95.112 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.724 95.664 299.808 95.688 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.724 96.24 299.808 96.264 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.724 96.816 299.808 96.84 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.724 97.392 299.808 97.416 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.724 97.968 299.808 97.992 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.724 98.544 299.808 98.568 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.724 88.752 299.808 88.776 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  290.328 1.071 291.928 186.309 ;
        RECT  268.728 1.071 270.328 186.309 ;
        RECT  247.128 1.071 248.728 186.309 ;
        RECT  225.528 1.071 227.128 186.309 ;
        RECT  203.928 1.071 205.528 186.309 ;
        RECT  182.328 1.071 183.928 186.309 ;
        RECT  160.728 1.071 162.328 186.309 ;
        RECT  139.128 1.071 140.728 186.309 ;
        RECT  117.528 1.071 119.128 186.309 ;
        RECT  95.928 1.071 97.528 186.309 ;
        RECT  74.328 1.071 75.928 186.309 ;
        RECT  52.728 1.071 54.328 186.309 ;
        RECT  31.128 1.071 32.728 186.309 ;
        RECT  9.528 1.071 11.128 186.309 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  287.128 1.071 288.728 186.309 ;
        RECT  265.528 1.071 267.128 186.309 ;
        RECT  243.928 1.071 245.528 186.309 ;
        RECT  222.328 1.071 223.928 186.309 ;
        RECT  200.728 1.071 202.328 186.309 ;
        RECT  179.128 1.071 180.728 186.309 ;
        RECT  157.528 1.071 159.128 186.309 ;
        RECT  135.928 1.071 137.528 186.309 ;
        RECT  114.328 1.071 115.928 186.309 ;
        RECT  92.728 1.071 94.328 186.309 ;
        RECT  71.128 1.071 72.728 186.309 ;
        RECT  49.528 1.071 51.128 186.309 ;
        RECT  27.928 1.071 29.528 186.309 ;
        RECT  6.328 1.071 7.928 186.309 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 299.808 187.38 ;
    LAYER LVTP ;
     RECT  0 0 299.808 187.38 ;
    LAYER RVTN ;
     RECT  0 0 299.808 187.38 ;
    LAYER RVTP ;
     RECT  0 0 299.808 187.38 ;
    LAYER SLVTN ;
     RECT  0 0 299.808 187.38 ;
    LAYER SLVTP ;
     RECT  0 0 299.808 187.38 ;
    LAYER M1 ;
     RECT  0 0 299.808 187.38 ;
    LAYER M2 ;
     RECT  0 0 299.808 187.38 ;
    LAYER M3 ;
     RECT  0 0 299.808 187.38 ;
    LAYER M4 ;
     RECT  0 0 299.808 84.312 ;
     RECT  0.156 84.312 299.808 88.68 ;
     RECT  0.156 88.68 299.652 88.848 ;
     RECT  0.156 88.848 299.808 89.256 ;
     RECT  0.156 89.256 299.652 89.424 ;
     RECT  0.156 89.424 299.808 89.832 ;
     RECT  0.156 89.832 299.652 90 ;
     RECT  0.156 90 299.808 90.408 ;
     RECT  0.156 90.408 299.652 90.576 ;
     RECT  0.156 90.576 299.808 90.984 ;
     RECT  0.156 90.984 299.652 91.152 ;
     RECT  0.156 91.152 299.808 91.56 ;
     RECT  0.156 91.56 299.652 91.728 ;
     RECT  0.156 91.728 299.808 92.136 ;
     RECT  0.156 92.136 299.652 92.304 ;
     RECT  0.156 92.304 299.808 92.712 ;
     RECT  0.156 92.712 299.652 92.88 ;
     RECT  0.156 92.88 299.808 93.288 ;
     RECT  0.156 93.288 299.652 93.456 ;
     RECT  0.156 93.456 299.808 93.864 ;
     RECT  0.156 93.864 299.652 94.032 ;
     RECT  0.156 94.032 299.808 94.44 ;
     RECT  0.156 94.44 299.652 94.608 ;
     RECT  0.156 94.608 299.808 95.016 ;
     RECT  0.156 95.016 299.652 95.184 ;
     RECT  0.156 95.184 299.808 95.592 ;
     RECT  0.156 95.592 299.652 95.76 ;
     RECT  0.156 95.76 299.808 96.168 ;
     RECT  0.156 96.168 299.652 96.336 ;
     RECT  0.156 96.336 299.808 96.744 ;
     RECT  0.156 96.744 299.652 96.912 ;
     RECT  0.156 96.912 299.808 97.32 ;
     RECT  0.156 97.32 299.652 97.488 ;
     RECT  0.156 97.488 299.808 97.896 ;
     RECT  0.156 97.896 299.652 98.064 ;
     RECT  0.156 98.064 299.808 98.472 ;
     RECT  0.156 98.472 299.652 98.64 ;
     RECT  0.156 98.64 299.808 103.056 ;
     RECT  0 103.056 299.808 187.38 ;
    LAYER M5 ;
     RECT  0 0 151.848 0.156 ;
     RECT  152.016 0 152.424 0.156 ;
     RECT  152.592 0 225.672 0.156 ;
     RECT  225.84 0 226.248 0.156 ;
     RECT  226.416 0 226.824 0.156 ;
     RECT  226.992 0 227.4 0.156 ;
     RECT  227.568 0 227.976 0.156 ;
     RECT  228.144 0 228.552 0.156 ;
     RECT  228.72 0 229.128 0.156 ;
     RECT  229.296 0 229.704 0.156 ;
     RECT  229.872 0 230.28 0.156 ;
     RECT  230.448 0 230.856 0.156 ;
     RECT  231.024 0 231.432 0.156 ;
     RECT  231.6 0 232.008 0.156 ;
     RECT  232.176 0 232.584 0.156 ;
     RECT  232.752 0 233.16 0.156 ;
     RECT  233.328 0 233.736 0.156 ;
     RECT  233.904 0 234.312 0.156 ;
     RECT  234.48 0 234.888 0.156 ;
     RECT  235.056 0 235.464 0.156 ;
     RECT  235.632 0 236.04 0.156 ;
     RECT  236.208 0 236.616 0.156 ;
     RECT  236.784 0 237.192 0.156 ;
     RECT  237.36 0 237.768 0.156 ;
     RECT  237.936 0 238.344 0.156 ;
     RECT  238.512 0 238.92 0.156 ;
     RECT  239.088 0 239.496 0.156 ;
     RECT  239.664 0 240.072 0.156 ;
     RECT  240.24 0 240.648 0.156 ;
     RECT  240.816 0 241.224 0.156 ;
     RECT  241.392 0 241.8 0.156 ;
     RECT  241.968 0 242.376 0.156 ;
     RECT  242.544 0 242.952 0.156 ;
     RECT  243.12 0 243.528 0.156 ;
     RECT  243.696 0 244.104 0.156 ;
     RECT  244.272 0 244.68 0.156 ;
     RECT  244.848 0 245.256 0.156 ;
     RECT  245.424 0 245.832 0.156 ;
     RECT  246 0 246.408 0.156 ;
     RECT  246.576 0 246.984 0.156 ;
     RECT  247.152 0 247.56 0.156 ;
     RECT  247.728 0 248.136 0.156 ;
     RECT  248.304 0 248.712 0.156 ;
     RECT  248.88 0 249.288 0.156 ;
     RECT  249.456 0 249.864 0.156 ;
     RECT  250.032 0 250.44 0.156 ;
     RECT  250.608 0 251.016 0.156 ;
     RECT  251.184 0 251.592 0.156 ;
     RECT  251.76 0 252.168 0.156 ;
     RECT  252.336 0 252.744 0.156 ;
     RECT  252.912 0 253.32 0.156 ;
     RECT  253.488 0 253.896 0.156 ;
     RECT  254.064 0 254.472 0.156 ;
     RECT  254.64 0 255.048 0.156 ;
     RECT  255.216 0 255.624 0.156 ;
     RECT  255.792 0 256.2 0.156 ;
     RECT  256.368 0 256.776 0.156 ;
     RECT  256.944 0 257.352 0.156 ;
     RECT  257.52 0 257.928 0.156 ;
     RECT  258.096 0 258.504 0.156 ;
     RECT  258.672 0 259.08 0.156 ;
     RECT  259.248 0 259.656 0.156 ;
     RECT  259.824 0 260.232 0.156 ;
     RECT  260.4 0 260.808 0.156 ;
     RECT  260.976 0 261.384 0.156 ;
     RECT  261.552 0 261.96 0.156 ;
     RECT  262.128 0 262.536 0.156 ;
     RECT  262.704 0 263.112 0.156 ;
     RECT  263.28 0 263.688 0.156 ;
     RECT  263.856 0 264.264 0.156 ;
     RECT  264.432 0 264.84 0.156 ;
     RECT  265.008 0 265.416 0.156 ;
     RECT  265.584 0 265.992 0.156 ;
     RECT  266.16 0 266.568 0.156 ;
     RECT  266.736 0 267.144 0.156 ;
     RECT  267.312 0 267.72 0.156 ;
     RECT  267.888 0 268.296 0.156 ;
     RECT  268.464 0 268.872 0.156 ;
     RECT  269.04 0 269.448 0.156 ;
     RECT  269.616 0 270.024 0.156 ;
     RECT  270.192 0 270.6 0.156 ;
     RECT  270.768 0 271.176 0.156 ;
     RECT  271.344 0 271.752 0.156 ;
     RECT  271.92 0 272.328 0.156 ;
     RECT  272.496 0 272.904 0.156 ;
     RECT  273.072 0 273.48 0.156 ;
     RECT  273.648 0 274.056 0.156 ;
     RECT  274.224 0 274.632 0.156 ;
     RECT  274.8 0 275.208 0.156 ;
     RECT  275.376 0 275.784 0.156 ;
     RECT  275.952 0 276.36 0.156 ;
     RECT  276.528 0 299.808 0.156 ;
     RECT  0 0.156 299.808 187.224 ;
     RECT  0 187.224 246.12 187.38 ;
     RECT  246.288 187.224 246.696 187.38 ;
     RECT  246.864 187.224 247.272 187.38 ;
     RECT  247.44 187.224 247.848 187.38 ;
     RECT  248.016 187.224 248.424 187.38 ;
     RECT  248.592 187.224 249 187.38 ;
     RECT  249.168 187.224 249.576 187.38 ;
     RECT  249.744 187.224 250.152 187.38 ;
     RECT  250.32 187.224 250.728 187.38 ;
     RECT  250.896 187.224 251.304 187.38 ;
     RECT  251.472 187.224 251.88 187.38 ;
     RECT  252.048 187.224 252.456 187.38 ;
     RECT  252.624 187.224 253.032 187.38 ;
     RECT  253.2 187.224 253.608 187.38 ;
     RECT  253.776 187.224 254.184 187.38 ;
     RECT  254.352 187.224 254.76 187.38 ;
     RECT  254.928 187.224 255.336 187.38 ;
     RECT  255.504 187.224 255.912 187.38 ;
     RECT  256.08 187.224 299.808 187.38 ;
    LAYER M6 ;
     RECT  0 0 299.808 187.38 ;
    LAYER M7 ;
     RECT  0 0 299.808 187.38 ;
    LAYER M8 ;
     RECT  0 0 299.808 187.38 ;
    LAYER M9 ;
     RECT  0 0 5.328 187.38 ;
     RECT  12.128 0 26.928 187.38 ;
     RECT  33.728 0 48.528 187.38 ;
     RECT  55.328 0 70.128 187.38 ;
     RECT  76.928 0 91.728 187.38 ;
     RECT  98.528 0 113.328 187.38 ;
     RECT  120.128 0 134.928 187.38 ;
     RECT  141.728 0 156.528 187.38 ;
     RECT  163.328 0 178.128 187.38 ;
     RECT  184.928 0 199.728 187.38 ;
     RECT  206.528 0 221.328 187.38 ;
     RECT  228.128 0 242.928 187.38 ;
     RECT  249.728 0 264.528 187.38 ;
     RECT  271.328 0 286.128 187.38 ;
     RECT  292.928 0 299.808 187.38 ;
  END
END hessian_tsa
END LIBRARY
