# ==============================================================
# east_pins_bad.def   Reduced east pins, chw_data[64] on M6
# ==============================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN opah_grp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 236412 164160 ) ;
PINS 142 ;
    - chw_addr[0] + NET chw_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 113148 ) N ;
    - chw_addr[10] + NET chw_addr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 118524 ) N ;
    - chw_addr[11] + NET chw_addr[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 119056 ) N ;
    - chw_addr[1] + NET chw_addr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 113680 ) N ;
    - chw_addr[2] + NET chw_addr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 114204 ) N ;
    - chw_addr[3] + NET chw_addr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 114768 ) N ;
    - chw_addr[4] + NET chw_addr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 115308 ) N ;
    - chw_addr[5] + NET chw_addr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 115856 ) N ;
    - chw_addr[6] + NET chw_addr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 116364 ) N ;
    - chw_addr[7] + NET chw_addr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 116944 ) N ;
    - chw_addr[8] + NET chw_addr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 117468 ) N ;
    - chw_addr[9] + NET chw_addr[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 117968 ) N ;
    - chw_data[0] + NET chw_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 43980 ) N ;
    - chw_data[100] + NET chw_data[100] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 98028 ) N ;
    - chw_data[101] + NET chw_data[101] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 98576 ) N ;
    - chw_data[102] + NET chw_data[102] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 99084 ) N ;
    - chw_data[103] + NET chw_data[103] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 99664 ) N ;
    - chw_data[104] + NET chw_data[104] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 100188 ) N ;
    - chw_data[105] + NET chw_data[105] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 100688 ) N ;
    - chw_data[106] + NET chw_data[106] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 101244 ) N ;
    - chw_data[107] + NET chw_data[107] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 101776 ) N ;
    - chw_data[108] + NET chw_data[108] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 102348 ) N ;
    - chw_data[109] + NET chw_data[109] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 102864 ) N ;
    - chw_data[10] + NET chw_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 49404 ) N ;
    - chw_data[110] + NET chw_data[110] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 103404 ) N ;
    - chw_data[111] + NET chw_data[111] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 104016 ) N ;
    - chw_data[112] + NET chw_data[112] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 104508 ) N ;
    - chw_data[113] + NET chw_data[113] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 105040 ) N ;
    - chw_data[114] + NET chw_data[114] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 105564 ) N ;
    - chw_data[115] + NET chw_data[115] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 106128 ) N ;
    - chw_data[116] + NET chw_data[116] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 106668 ) N ;
    - chw_data[117] + NET chw_data[117] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 107216 ) N ;
    - chw_data[118] + NET chw_data[118] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 107724 ) N ;
    - chw_data[119] + NET chw_data[119] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 108240 ) N ;
    - chw_data[11] + NET chw_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 50000 ) N ;
    - chw_data[120] + NET chw_data[120] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 108828 ) N ;
    - chw_data[121] + NET chw_data[121] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 109392 ) N ;
    - chw_data[122] + NET chw_data[122] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 109884 ) N ;
    - chw_data[123] + NET chw_data[123] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 110416 ) N ;
    - chw_data[124] + NET chw_data[124] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 110988 ) N ;
    - chw_data[125] + NET chw_data[125] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 111504 ) N ;
    - chw_data[126] + NET chw_data[126] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 112044 ) N ;
    - chw_data[127] + NET chw_data[127] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 112592 ) N ;
    - chw_data[12] + NET chw_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 50460 ) N ;
    - chw_data[13] + NET chw_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 51024 ) N ;
    - chw_data[14] + NET chw_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 51564 ) N ;
    - chw_data[15] + NET chw_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 52112 ) N ;
    - chw_data[16] + NET chw_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 52620 ) N ;
    - chw_data[17] + NET chw_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 53200 ) N ;
    - chw_data[18] + NET chw_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 53724 ) N ;
    - chw_data[19] + NET chw_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 54224 ) N ;
    - chw_data[1] + NET chw_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 44560 ) N ;
    - chw_data[20] + NET chw_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 54780 ) N ;
    - chw_data[21] + NET chw_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 55376 ) N ;
    - chw_data[22] + NET chw_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 55884 ) N ;
    - chw_data[23] + NET chw_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 56400 ) N ;
    - chw_data[24] + NET chw_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 56940 ) N ;
    - chw_data[25] + NET chw_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 57488 ) N ;
    - chw_data[26] + NET chw_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 58044 ) N ;
    - chw_data[27] + NET chw_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 58576 ) N ;
    - chw_data[28] + NET chw_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 59148 ) N ;
    - chw_data[29] + NET chw_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 59664 ) N ;
    - chw_data[2] + NET chw_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 45084 ) N ;
    - chw_data[30] + NET chw_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 60204 ) N ;
    - chw_data[31] + NET chw_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 60816 ) N ;
    - chw_data[32] + NET chw_data[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 61308 ) N ;
    - chw_data[33] + NET chw_data[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 61840 ) N ;
    - chw_data[34] + NET chw_data[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 62364 ) N ;
    - chw_data[35] + NET chw_data[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 62928 ) N ;
    - chw_data[36] + NET chw_data[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 63468 ) N ;
    - chw_data[37] + NET chw_data[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 64016 ) N ;
    - chw_data[38] + NET chw_data[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 64524 ) N ;
    - chw_data[39] + NET chw_data[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 65040 ) N ;
    - chw_data[3] + NET chw_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 45648 ) N ;
    - chw_data[40] + NET chw_data[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 65628 ) N ;
    - chw_data[41] + NET chw_data[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 66192 ) N ;
    - chw_data[42] + NET chw_data[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 66684 ) N ;
    - chw_data[43] + NET chw_data[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 67216 ) N ;
    - chw_data[44] + NET chw_data[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 67788 ) N ;
    - chw_data[45] + NET chw_data[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 68304 ) N ;
    - chw_data[46] + NET chw_data[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 68844 ) N ;
    - chw_data[47] + NET chw_data[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 69392 ) N ;
    - chw_data[48] + NET chw_data[48] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 69948 ) N ;
    - chw_data[49] + NET chw_data[49] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 70480 ) N ;
    - chw_data[4] + NET chw_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 46140 ) N ;
    - chw_data[50] + NET chw_data[50] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 71004 ) N ;
    - chw_data[51] + NET chw_data[51] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 71568 ) N ;
    - chw_data[52] + NET chw_data[52] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 72108 ) N ;
    - chw_data[53] + NET chw_data[53] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 72656 ) N ;
    - chw_data[54] + NET chw_data[54] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 73164 ) N ;
    - chw_data[55] + NET chw_data[55] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 73680 ) N ;
    - chw_data[56] + NET chw_data[56] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 74268 ) N ;
    - chw_data[57] + NET chw_data[57] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 74768 ) N ;
    - chw_data[58] + NET chw_data[58] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 75324 ) N ;
    - chw_data[59] + NET chw_data[59] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 75856 ) N ;
    - chw_data[5] + NET chw_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 46672 ) N ;
    - chw_data[60] + NET chw_data[60] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 76428 ) N ;
    - chw_data[61] + NET chw_data[61] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 77008 ) N ;
    - chw_data[62] + NET chw_data[62] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 77484 ) N ;
    - chw_data[63] + NET chw_data[63] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 78032 ) N ;
    - chw_data[64] + NET chw_data[64] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 78588 ) N ;
    - chw_data[65] + NET chw_data[65] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 79120 ) N ;
    - chw_data[66] + NET chw_data[66] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 79644 ) N ;
    - chw_data[67] + NET chw_data[67] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 80208 ) N ;
    - chw_data[68] + NET chw_data[68] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 80748 ) N ;
    - chw_data[69] + NET chw_data[69] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 81232 ) N ;
    - chw_data[6] + NET chw_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 47244 ) N ;
    - chw_data[70] + NET chw_data[70] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 81804 ) N ;
    - chw_data[71] + NET chw_data[71] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 82384 ) N ;
    - chw_data[72] + NET chw_data[72] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 82908 ) N ;
    - chw_data[73] + NET chw_data[73] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 83408 ) N ;
    - chw_data[74] + NET chw_data[74] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 83964 ) N ;
    - chw_data[75] + NET chw_data[75] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 84496 ) N ;
    - chw_data[76] + NET chw_data[76] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 85068 ) N ;
    - chw_data[77] + NET chw_data[77] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 85584 ) N ;
    - chw_data[78] + NET chw_data[78] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 86124 ) N ;
    - chw_data[79] + NET chw_data[79] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 86672 ) N ;
    - chw_data[7] + NET chw_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 47760 ) N ;
    - chw_data[80] + NET chw_data[80] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 87228 ) N ;
    - chw_data[81] + NET chw_data[81] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 87824 ) N ;
    - chw_data[82] + NET chw_data[82] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 88284 ) N ;
    - chw_data[83] + NET chw_data[83] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 88848 ) N ;
    - chw_data[84] + NET chw_data[84] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 89388 ) N ;
    - chw_data[85] + NET chw_data[85] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 89936 ) N ;
    - chw_data[86] + NET chw_data[86] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 90444 ) N ;
    - chw_data[87] + NET chw_data[87] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 91024 ) N ;
    - chw_data[88] + NET chw_data[88] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 91548 ) N ;
    - chw_data[89] + NET chw_data[89] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 92048 ) N ;
    - chw_data[8] + NET chw_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 48300 ) N ;
    - chw_data[90] + NET chw_data[90] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 92604 ) N ;
    - chw_data[91] + NET chw_data[91] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 93200 ) N ;
    - chw_data[92] + NET chw_data[92] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 93708 ) N ;
    - chw_data[93] + NET chw_data[93] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 94224 ) N ;
    - chw_data[94] + NET chw_data[94] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 94764 ) N ;
    - chw_data[95] + NET chw_data[95] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 95312 ) N ;
    - chw_data[96] + NET chw_data[96] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 95868 ) N ;
    - chw_data[97] + NET chw_data[97] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 96400 ) N ;
    - chw_data[98] + NET chw_data[98] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 96924 ) N ;
    - chw_data[99] + NET chw_data[99] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 97424 ) N ;
    - chw_data[9] + NET chw_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 48848 ) N ;
    - chw_ready + NET chw_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 236370 119628 ) N ;
    - chw_valid + NET chw_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 236377 120208 ) N ;
END PINS
END DESIGN
