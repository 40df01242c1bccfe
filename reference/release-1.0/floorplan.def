# Generated from build/flow/6_final.def by: python3 scripts/floorplan_reference.py --def build/flow/6_final.def --out reference/release-1.0/floorplan.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN azores_mv ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7898880 1840860 ) ;

COMPONENTS 15 ;
    - g_bank\[0\].u_bank_slice.u_tile_sram.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 2146500 1206600 ) N ;
    - g_bank\[10\].u_bank_slice.u_tile_sram.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 5444580 7560 ) FS ;
    - g_bank\[11\].u_bank_slice.u_tile_sram.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 6268740 7560 ) FS ;
    - g_bank\[1\].u_bank_slice.u_tile_sram.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 2971140 1206600 ) N ;
    - g_bank\[2\].u_bank_slice.u_tile_sram.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 3795300 1206600 ) N ;
    - g_bank\[3\].u_bank_slice.u_tile_sram.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 4619940 1206600 ) N ;
    - g_bank\[4\].u_bank_slice.u_tile_sram.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 5444580 1206600 ) N ;
    - g_bank\[5\].u_bank_slice.u_tile_sram.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 6268740 1206600 ) N ;
    - g_bank\[6\].u_bank_slice.u_tile_sram.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 2146500 7560 ) FS ;
    - g_bank\[7\].u_bank_slice.u_tile_sram.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 2971140 7560 ) FS ;
    - g_bank\[8\].u_bank_slice.u_tile_sram.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 3795300 7560 ) FS ;
    - g_bank\[9\].u_bank_slice.u_tile_sram.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 4619940 7560 ) FS ;
    - u_vaccum.g_acc\[0\].u_acc_sram.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 9680 7560 ) FS ;
    - u_vaccum.g_acc\[1\].u_acc_sram.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 715280 7560 ) FS ;
    - u_vaccum.g_acc\[2\].u_acc_sram.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 1420880 7560 ) FS ;
END COMPONENTS
PINS 188 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -913295 ) ( 1100 913295 )
        + LAYER TopMetal1 ( -76700 -913295 ) ( -74500 913295 )
        + LAYER TopMetal1 ( -152300 -913295 ) ( -150100 913295 )
        + LAYER TopMetal1 ( -227900 -913295 ) ( -225700 913295 )
        + LAYER TopMetal1 ( -303500 -913295 ) ( -301300 913295 )
        + LAYER TopMetal1 ( -379100 -913295 ) ( -376900 913295 )
        + LAYER TopMetal1 ( -454700 -913295 ) ( -452500 913295 )
        + LAYER TopMetal1 ( -530300 -913295 ) ( -528100 913295 )
        + LAYER TopMetal1 ( -605900 -913295 ) ( -603700 913295 )
        + LAYER TopMetal1 ( -681500 -913295 ) ( -679300 913295 )
        + LAYER TopMetal1 ( -757100 -913295 ) ( -754900 913295 )
        + LAYER TopMetal1 ( -832700 -913295 ) ( -830500 912885 )
        + LAYER TopMetal1 ( -908300 -913295 ) ( -906100 912885 )
        + LAYER TopMetal1 ( -983900 -913295 ) ( -981700 912885 )
        + LAYER TopMetal1 ( -1059500 -913295 ) ( -1057300 912885 )
        + LAYER TopMetal1 ( -1135100 -913295 ) ( -1132900 912885 )
        + LAYER TopMetal1 ( -1210700 -913295 ) ( -1208500 912885 )
        + LAYER TopMetal1 ( -1286300 -913295 ) ( -1284100 912885 )
        + LAYER TopMetal1 ( -1361900 -913295 ) ( -1359700 912885 )
        + LAYER TopMetal1 ( -1437500 -913295 ) ( -1435300 912885 )
        + LAYER TopMetal1 ( -1513100 -913295 ) ( -1510900 912885 )
        + LAYER TopMetal1 ( -1588700 -913295 ) ( -1586500 912885 )
        + LAYER TopMetal1 ( -1664300 -913295 ) ( -1662100 912885 )
        + LAYER TopMetal1 ( -1739900 -913295 ) ( -1737700 912885 )
        + LAYER TopMetal1 ( -1815500 -913295 ) ( -1813300 912885 )
        + LAYER TopMetal1 ( -1891100 -913295 ) ( -1888900 912885 )
        + LAYER TopMetal1 ( -1966700 -913295 ) ( -1964500 912885 )
        + LAYER TopMetal1 ( -2042300 -913295 ) ( -2040100 912885 )
        + LAYER TopMetal1 ( -2117900 -913295 ) ( -2115700 912885 )
        + LAYER TopMetal1 ( -2193500 -913295 ) ( -2191300 912885 )
        + LAYER TopMetal1 ( -2269100 -913295 ) ( -2266900 912885 )
        + LAYER TopMetal1 ( -2344700 -913295 ) ( -2342500 912885 )
        + LAYER TopMetal1 ( -2420300 -913295 ) ( -2418100 912885 )
        + LAYER TopMetal1 ( -2495900 -913295 ) ( -2493700 912885 )
        + LAYER TopMetal1 ( -2571500 -913295 ) ( -2569300 912885 )
        + LAYER TopMetal1 ( -2647100 -913295 ) ( -2644900 912885 )
        + LAYER TopMetal1 ( -2722700 -913295 ) ( -2720500 912885 )
        + LAYER TopMetal1 ( -2798300 -913295 ) ( -2796100 912885 )
        + LAYER TopMetal1 ( -2873900 -913295 ) ( -2871700 912885 )
        + LAYER TopMetal1 ( -2949500 -913295 ) ( -2947300 912885 )
        + LAYER TopMetal1 ( -3025100 -913295 ) ( -3022900 912885 )
        + LAYER TopMetal1 ( -3100700 -913295 ) ( -3098500 912885 )
        + LAYER TopMetal1 ( -3176300 -913295 ) ( -3174100 912885 )
        + LAYER TopMetal1 ( -3251900 -913295 ) ( -3249700 912885 )
        + LAYER TopMetal1 ( -3327500 -913295 ) ( -3325300 912885 )
        + LAYER TopMetal1 ( -3403100 -913295 ) ( -3400900 912885 )
        + LAYER TopMetal1 ( -3478700 -913295 ) ( -3476500 912885 )
        + LAYER TopMetal1 ( -3554300 -913295 ) ( -3552100 912885 )
        + LAYER TopMetal1 ( -3629900 -913295 ) ( -3627700 912885 )
        + LAYER TopMetal1 ( -3705500 -913295 ) ( -3703300 912885 )
        + LAYER TopMetal1 ( -3781100 -913295 ) ( -3778900 912885 )
        + LAYER TopMetal1 ( -3856700 -913295 ) ( -3854500 912885 )
        + LAYER TopMetal1 ( -3932300 -913295 ) ( -3930100 912885 )
        + LAYER TopMetal1 ( -4007900 -913295 ) ( -4005700 912885 )
        + LAYER TopMetal1 ( -4083500 -913295 ) ( -4081300 912885 )
        + LAYER TopMetal1 ( -4159100 -913295 ) ( -4156900 912885 )
        + LAYER TopMetal1 ( -4234700 -913295 ) ( -4232500 912885 )
        + LAYER TopMetal1 ( -4310300 -913295 ) ( -4308100 912885 )
        + LAYER TopMetal1 ( -4385900 -913295 ) ( -4383700 912885 )
        + LAYER TopMetal1 ( -4461500 -913295 ) ( -4459300 912885 )
        + LAYER TopMetal1 ( -4537100 -913295 ) ( -4534900 912885 )
        + LAYER TopMetal1 ( -4612700 -913295 ) ( -4610500 912885 )
        + LAYER TopMetal1 ( -4688300 -913295 ) ( -4686100 912885 )
        + LAYER TopMetal1 ( -4763900 -913295 ) ( -4761700 912885 )
        + LAYER TopMetal1 ( -4839500 -913295 ) ( -4837300 912885 )
        + LAYER TopMetal1 ( -4915100 -913295 ) ( -4912900 912885 )
        + LAYER TopMetal1 ( -4990700 -913295 ) ( -4988500 912885 )
        + LAYER TopMetal1 ( -5066300 -913295 ) ( -5064100 912885 )
        + LAYER TopMetal1 ( -5141900 -913295 ) ( -5139700 912885 )
        + LAYER TopMetal1 ( -5217500 -913295 ) ( -5215300 912885 )
        + LAYER TopMetal1 ( -5293100 -913295 ) ( -5290900 912885 )
        + LAYER TopMetal1 ( -5368700 -913295 ) ( -5366500 912885 )
        + LAYER TopMetal1 ( -5444300 -913295 ) ( -5442100 912885 )
        + LAYER TopMetal1 ( -5519900 -913295 ) ( -5517700 912885 )
        + LAYER TopMetal1 ( -5595500 -913295 ) ( -5593300 912885 )
        + LAYER TopMetal1 ( -5671100 -913295 ) ( -5668900 912885 )
        + LAYER TopMetal1 ( -5746700 -913295 ) ( -5744500 913295 )
        + LAYER TopMetal1 ( -5822300 -913295 ) ( -5820100 913295 )
        + LAYER TopMetal1 ( -5897900 -913295 ) ( -5895700 913295 )
        + LAYER TopMetal1 ( -5973500 -913295 ) ( -5971300 913295 )
        + LAYER TopMetal1 ( -6049100 -913295 ) ( -6046900 913295 )
        + LAYER TopMetal1 ( -6124700 -913295 ) ( -6122500 913295 )
        + LAYER TopMetal1 ( -6200300 -913295 ) ( -6198100 913295 )
        + LAYER TopMetal1 ( -6275900 -913295 ) ( -6273700 913295 )
        + LAYER TopMetal1 ( -6351500 -913295 ) ( -6349300 913295 )
        + LAYER TopMetal1 ( -6427100 -913295 ) ( -6424900 913295 )
        + LAYER TopMetal1 ( -6502700 -913295 ) ( -6500500 913295 )
        + LAYER TopMetal1 ( -6578300 -913295 ) ( -6576100 913295 )
        + LAYER TopMetal1 ( -6653900 -913295 ) ( -6651700 913295 )
        + LAYER TopMetal1 ( -6729500 -913295 ) ( -6727300 913295 )
        + LAYER TopMetal1 ( -6805100 -913295 ) ( -6802900 913295 )
        + LAYER TopMetal1 ( -6880700 -913295 ) ( -6878500 913295 )
        + LAYER TopMetal1 ( -6956300 -913295 ) ( -6954100 913295 )
        + LAYER TopMetal1 ( -7031900 -913295 ) ( -7029700 913295 )
        + LAYER TopMetal1 ( -7107500 -913295 ) ( -7105300 913295 )
        + LAYER TopMetal1 ( -7183100 -913295 ) ( -7180900 913295 )
        + LAYER TopMetal1 ( -7258700 -913295 ) ( -7256500 913295 )
        + LAYER TopMetal1 ( -7334300 -913295 ) ( -7332100 913295 )
        + LAYER TopMetal1 ( -7409900 -913295 ) ( -7407700 913295 )
        + LAYER TopMetal1 ( -7485500 -913295 ) ( -7483300 913295 )
        + LAYER TopMetal1 ( -7561100 -913295 ) ( -7558900 913295 )
        + LAYER TopMetal1 ( -7636700 -913295 ) ( -7634500 913295 )
        + LAYER TopMetal1 ( -7712300 -913295 ) ( -7710100 913295 )
        + LAYER TopMetal1 ( -7787900 -913295 ) ( -7785700 913295 )
        + FIXED ( 7872000 920635 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -913295 ) ( 1100 913295 )
        + LAYER TopMetal1 ( -76700 -913295 ) ( -74500 913295 )
        + LAYER TopMetal1 ( -152300 -913295 ) ( -150100 913295 )
        + LAYER TopMetal1 ( -227900 -913295 ) ( -225700 913295 )
        + LAYER TopMetal1 ( -303500 -913295 ) ( -301300 913295 )
        + LAYER TopMetal1 ( -379100 -913295 ) ( -376900 913295 )
        + LAYER TopMetal1 ( -454700 -913295 ) ( -452500 913295 )
        + LAYER TopMetal1 ( -530300 -913295 ) ( -528100 913295 )
        + LAYER TopMetal1 ( -605900 -913295 ) ( -603700 913295 )
        + LAYER TopMetal1 ( -681500 -913295 ) ( -679300 913295 )
        + LAYER TopMetal1 ( -757100 -913295 ) ( -754900 913295 )
        + LAYER TopMetal1 ( -832700 -912885 ) ( -830500 913295 )
        + LAYER TopMetal1 ( -908300 -912885 ) ( -906100 913295 )
        + LAYER TopMetal1 ( -983900 -912885 ) ( -981700 913295 )
        + LAYER TopMetal1 ( -1059500 -912885 ) ( -1057300 913295 )
        + LAYER TopMetal1 ( -1135100 -912885 ) ( -1132900 913295 )
        + LAYER TopMetal1 ( -1210700 -912885 ) ( -1208500 913295 )
        + LAYER TopMetal1 ( -1286300 -912885 ) ( -1284100 913295 )
        + LAYER TopMetal1 ( -1361900 -912885 ) ( -1359700 913295 )
        + LAYER TopMetal1 ( -1437500 -912885 ) ( -1435300 913295 )
        + LAYER TopMetal1 ( -1513100 -912885 ) ( -1510900 913295 )
        + LAYER TopMetal1 ( -1588700 -912885 ) ( -1586500 913295 )
        + LAYER TopMetal1 ( -1664300 -912885 ) ( -1662100 913295 )
        + LAYER TopMetal1 ( -1739900 -912885 ) ( -1737700 913295 )
        + LAYER TopMetal1 ( -1815500 -912885 ) ( -1813300 913295 )
        + LAYER TopMetal1 ( -1891100 -912885 ) ( -1888900 913295 )
        + LAYER TopMetal1 ( -1966700 -912885 ) ( -1964500 913295 )
        + LAYER TopMetal1 ( -2042300 -912885 ) ( -2040100 913295 )
        + LAYER TopMetal1 ( -2117900 -912885 ) ( -2115700 913295 )
        + LAYER TopMetal1 ( -2193500 -912885 ) ( -2191300 913295 )
        + LAYER TopMetal1 ( -2269100 -912885 ) ( -2266900 913295 )
        + LAYER TopMetal1 ( -2344700 -912885 ) ( -2342500 913295 )
        + LAYER TopMetal1 ( -2420300 -912885 ) ( -2418100 913295 )
        + LAYER TopMetal1 ( -2495900 -912885 ) ( -2493700 913295 )
        + LAYER TopMetal1 ( -2571500 -912885 ) ( -2569300 913295 )
        + LAYER TopMetal1 ( -2647100 -912885 ) ( -2644900 913295 )
        + LAYER TopMetal1 ( -2722700 -912885 ) ( -2720500 913295 )
        + LAYER TopMetal1 ( -2798300 -912885 ) ( -2796100 913295 )
        + LAYER TopMetal1 ( -2873900 -912885 ) ( -2871700 913295 )
        + LAYER TopMetal1 ( -2949500 -912885 ) ( -2947300 913295 )
        + LAYER TopMetal1 ( -3025100 -912885 ) ( -3022900 913295 )
        + LAYER TopMetal1 ( -3100700 -912885 ) ( -3098500 913295 )
        + LAYER TopMetal1 ( -3176300 -912885 ) ( -3174100 913295 )
        + LAYER TopMetal1 ( -3251900 -912885 ) ( -3249700 913295 )
        + LAYER TopMetal1 ( -3327500 -912885 ) ( -3325300 913295 )
        + LAYER TopMetal1 ( -3403100 -912885 ) ( -3400900 913295 )
        + LAYER TopMetal1 ( -3478700 -912885 ) ( -3476500 913295 )
        + LAYER TopMetal1 ( -3554300 -912885 ) ( -3552100 913295 )
        + LAYER TopMetal1 ( -3629900 -912885 ) ( -3627700 913295 )
        + LAYER TopMetal1 ( -3705500 -912885 ) ( -3703300 913295 )
        + LAYER TopMetal1 ( -3781100 -912885 ) ( -3778900 913295 )
        + LAYER TopMetal1 ( -3856700 -912885 ) ( -3854500 913295 )
        + LAYER TopMetal1 ( -3932300 -912885 ) ( -3930100 913295 )
        + LAYER TopMetal1 ( -4007900 -912885 ) ( -4005700 913295 )
        + LAYER TopMetal1 ( -4083500 -912885 ) ( -4081300 913295 )
        + LAYER TopMetal1 ( -4159100 -912885 ) ( -4156900 913295 )
        + LAYER TopMetal1 ( -4234700 -912885 ) ( -4232500 913295 )
        + LAYER TopMetal1 ( -4310300 -912885 ) ( -4308100 913295 )
        + LAYER TopMetal1 ( -4385900 -912885 ) ( -4383700 913295 )
        + LAYER TopMetal1 ( -4461500 -912885 ) ( -4459300 913295 )
        + LAYER TopMetal1 ( -4537100 -912885 ) ( -4534900 913295 )
        + LAYER TopMetal1 ( -4612700 -912885 ) ( -4610500 913295 )
        + LAYER TopMetal1 ( -4688300 -912885 ) ( -4686100 913295 )
        + LAYER TopMetal1 ( -4763900 -912885 ) ( -4761700 913295 )
        + LAYER TopMetal1 ( -4839500 -912885 ) ( -4837300 913295 )
        + LAYER TopMetal1 ( -4915100 -912885 ) ( -4912900 913295 )
        + LAYER TopMetal1 ( -4990700 -912885 ) ( -4988500 913295 )
        + LAYER TopMetal1 ( -5066300 -912885 ) ( -5064100 913295 )
        + LAYER TopMetal1 ( -5141900 -912885 ) ( -5139700 913295 )
        + LAYER TopMetal1 ( -5217500 -912885 ) ( -5215300 913295 )
        + LAYER TopMetal1 ( -5293100 -912885 ) ( -5290900 913295 )
        + LAYER TopMetal1 ( -5368700 -912885 ) ( -5366500 913295 )
        + LAYER TopMetal1 ( -5444300 -912885 ) ( -5442100 913295 )
        + LAYER TopMetal1 ( -5519900 -912885 ) ( -5517700 913295 )
        + LAYER TopMetal1 ( -5595500 -912885 ) ( -5593300 913295 )
        + LAYER TopMetal1 ( -5671100 -912885 ) ( -5668900 913295 )
        + LAYER TopMetal1 ( -5746700 -912885 ) ( -5744500 913295 )
        + LAYER TopMetal1 ( -5822300 -912885 ) ( -5820100 913295 )
        + LAYER TopMetal1 ( -5897900 -912885 ) ( -5895700 913295 )
        + LAYER TopMetal1 ( -5973500 -912885 ) ( -5971300 913295 )
        + LAYER TopMetal1 ( -6049100 -912885 ) ( -6046900 913295 )
        + LAYER TopMetal1 ( -6124700 -912885 ) ( -6122500 913295 )
        + LAYER TopMetal1 ( -6200300 -912885 ) ( -6198100 913295 )
        + LAYER TopMetal1 ( -6275900 -912885 ) ( -6273700 913295 )
        + LAYER TopMetal1 ( -6351500 -912885 ) ( -6349300 913295 )
        + LAYER TopMetal1 ( -6427100 -912885 ) ( -6424900 913295 )
        + LAYER TopMetal1 ( -6502700 -912885 ) ( -6500500 913295 )
        + LAYER TopMetal1 ( -6578300 -912885 ) ( -6576100 913295 )
        + LAYER TopMetal1 ( -6653900 -912885 ) ( -6651700 913295 )
        + LAYER TopMetal1 ( -6729500 -912885 ) ( -6727300 913295 )
        + LAYER TopMetal1 ( -6805100 -912885 ) ( -6802900 913295 )
        + LAYER TopMetal1 ( -6880700 -912885 ) ( -6878500 913295 )
        + LAYER TopMetal1 ( -6956300 -912885 ) ( -6954100 913295 )
        + LAYER TopMetal1 ( -7031900 -912885 ) ( -7029700 913295 )
        + LAYER TopMetal1 ( -7107500 -912885 ) ( -7105300 913295 )
        + LAYER TopMetal1 ( -7183100 -912885 ) ( -7180900 913295 )
        + LAYER TopMetal1 ( -7258700 -912885 ) ( -7256500 913295 )
        + LAYER TopMetal1 ( -7334300 -912885 ) ( -7332100 913295 )
        + LAYER TopMetal1 ( -7409900 -912885 ) ( -7407700 913295 )
        + LAYER TopMetal1 ( -7485500 -912885 ) ( -7483300 913295 )
        + LAYER TopMetal1 ( -7561100 -912885 ) ( -7558900 913295 )
        + LAYER TopMetal1 ( -7636700 -912885 ) ( -7634500 913295 )
        + LAYER TopMetal1 ( -7712300 -912885 ) ( -7710100 913295 )
        + LAYER TopMetal1 ( -7787900 -912885 ) ( -7785700 913295 )
        + FIXED ( 7834200 920225 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 4596000 1840500 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7560480 360 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1481760 1840500 ) N ;
    - in_data[10] + NET in_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1491360 1840500 ) N ;
    - in_data[11] + NET in_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1492320 1840500 ) N ;
    - in_data[12] + NET in_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1493280 1840500 ) N ;
    - in_data[13] + NET in_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1494240 1840500 ) N ;
    - in_data[14] + NET in_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1495200 1840500 ) N ;
    - in_data[15] + NET in_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1496160 1840500 ) N ;
    - in_data[16] + NET in_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1497120 1840500 ) N ;
    - in_data[17] + NET in_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1498080 1840500 ) N ;
    - in_data[18] + NET in_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1499040 1840500 ) N ;
    - in_data[19] + NET in_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1500000 1840500 ) N ;
    - in_data[1] + NET in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1482720 1840500 ) N ;
    - in_data[20] + NET in_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1500960 1840500 ) N ;
    - in_data[21] + NET in_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1501920 1840500 ) N ;
    - in_data[22] + NET in_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1502880 1840500 ) N ;
    - in_data[23] + NET in_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1503840 1840500 ) N ;
    - in_data[24] + NET in_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1504800 1840500 ) N ;
    - in_data[25] + NET in_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1505760 1840500 ) N ;
    - in_data[26] + NET in_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1506720 1840500 ) N ;
    - in_data[27] + NET in_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1507680 1840500 ) N ;
    - in_data[28] + NET in_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1508640 1840500 ) N ;
    - in_data[29] + NET in_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1509600 1840500 ) N ;
    - in_data[2] + NET in_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1483680 1840500 ) N ;
    - in_data[30] + NET in_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1510560 1840500 ) N ;
    - in_data[31] + NET in_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1511520 1840500 ) N ;
    - in_data[32] + NET in_data[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1512480 1840500 ) N ;
    - in_data[33] + NET in_data[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1513440 1840500 ) N ;
    - in_data[34] + NET in_data[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1514400 1840500 ) N ;
    - in_data[35] + NET in_data[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1515360 1840500 ) N ;
    - in_data[36] + NET in_data[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1516320 1840500 ) N ;
    - in_data[37] + NET in_data[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1517280 1840500 ) N ;
    - in_data[38] + NET in_data[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1518240 1840500 ) N ;
    - in_data[39] + NET in_data[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1519200 1840500 ) N ;
    - in_data[3] + NET in_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1484640 1840500 ) N ;
    - in_data[4] + NET in_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1485600 1840500 ) N ;
    - in_data[5] + NET in_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1486560 1840500 ) N ;
    - in_data[6] + NET in_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1487520 1840500 ) N ;
    - in_data[7] + NET in_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1488480 1840500 ) N ;
    - in_data[8] + NET in_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1489440 1840500 ) N ;
    - in_data[9] + NET in_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1490400 1840500 ) N ;
    - in_eol + NET in_eol + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1520160 1840500 ) N ;
    - in_field + NET in_field + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1521120 1840500 ) N ;
    - in_flow[0] + NET in_flow[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1522080 1840500 ) N ;
    - in_flow[1] + NET in_flow[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1523040 1840500 ) N ;
    - in_flow[2] + NET in_flow[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1524000 1840500 ) N ;
    - in_flow[3] + NET in_flow[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1524960 1840500 ) N ;
    - in_ready + NET in_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1525920 1840500 ) N ;
    - in_sof + NET in_sof + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1526880 1840500 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1527840 1840500 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7452000 360 ) N ;
    - out_data[10] + NET out_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7461600 360 ) N ;
    - out_data[11] + NET out_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7462560 360 ) N ;
    - out_data[12] + NET out_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7463520 360 ) N ;
    - out_data[13] + NET out_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7464480 360 ) N ;
    - out_data[14] + NET out_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7465440 360 ) N ;
    - out_data[15] + NET out_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7466400 360 ) N ;
    - out_data[16] + NET out_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7467360 360 ) N ;
    - out_data[17] + NET out_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7468320 360 ) N ;
    - out_data[18] + NET out_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7469280 360 ) N ;
    - out_data[19] + NET out_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7470240 360 ) N ;
    - out_data[1] + NET out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7452960 360 ) N ;
    - out_data[20] + NET out_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7471200 360 ) N ;
    - out_data[21] + NET out_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7472160 360 ) N ;
    - out_data[22] + NET out_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7473120 360 ) N ;
    - out_data[23] + NET out_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7474080 360 ) N ;
    - out_data[24] + NET out_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7475040 360 ) N ;
    - out_data[25] + NET out_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7476000 360 ) N ;
    - out_data[26] + NET out_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7476960 360 ) N ;
    - out_data[27] + NET out_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7477920 360 ) N ;
    - out_data[28] + NET out_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7478880 360 ) N ;
    - out_data[29] + NET out_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7479840 360 ) N ;
    - out_data[2] + NET out_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7453920 360 ) N ;
    - out_data[30] + NET out_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7480800 360 ) N ;
    - out_data[31] + NET out_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7481760 360 ) N ;
    - out_data[3] + NET out_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7454880 360 ) N ;
    - out_data[4] + NET out_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7455840 360 ) N ;
    - out_data[5] + NET out_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7456800 360 ) N ;
    - out_data[6] + NET out_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7457760 360 ) N ;
    - out_data[7] + NET out_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7458720 360 ) N ;
    - out_data[8] + NET out_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7459680 360 ) N ;
    - out_data[9] + NET out_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7460640 360 ) N ;
    - out_eol + NET out_eol + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7482720 360 ) N ;
    - out_ready + NET out_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7483680 360 ) N ;
    - out_sof + NET out_sof + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7484640 360 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7485600 360 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7486560 360 ) N ;
    - reg_addr[0] + NET reg_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7487520 360 ) N ;
    - reg_addr[1] + NET reg_addr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7488480 360 ) N ;
    - reg_addr[2] + NET reg_addr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7489440 360 ) N ;
    - reg_addr[3] + NET reg_addr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7490400 360 ) N ;
    - reg_addr[4] + NET reg_addr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7491360 360 ) N ;
    - reg_addr[5] + NET reg_addr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7492320 360 ) N ;
    - reg_addr[6] + NET reg_addr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7493280 360 ) N ;
    - reg_addr[7] + NET reg_addr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7494240 360 ) N ;
    - reg_addr[8] + NET reg_addr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7495200 360 ) N ;
    - reg_addr[9] + NET reg_addr[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7496160 360 ) N ;
    - reg_rdata[0] + NET reg_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7497120 360 ) N ;
    - reg_rdata[10] + NET reg_rdata[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7506720 360 ) N ;
    - reg_rdata[11] + NET reg_rdata[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7507680 360 ) N ;
    - reg_rdata[12] + NET reg_rdata[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7508640 360 ) N ;
    - reg_rdata[13] + NET reg_rdata[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7509600 360 ) N ;
    - reg_rdata[14] + NET reg_rdata[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7510560 360 ) N ;
    - reg_rdata[15] + NET reg_rdata[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7511520 360 ) N ;
    - reg_rdata[16] + NET reg_rdata[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7512480 360 ) N ;
    - reg_rdata[17] + NET reg_rdata[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7513440 360 ) N ;
    - reg_rdata[18] + NET reg_rdata[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7514400 360 ) N ;
    - reg_rdata[19] + NET reg_rdata[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7515360 360 ) N ;
    - reg_rdata[1] + NET reg_rdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7498080 360 ) N ;
    - reg_rdata[20] + NET reg_rdata[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7516320 360 ) N ;
    - reg_rdata[21] + NET reg_rdata[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7517280 360 ) N ;
    - reg_rdata[22] + NET reg_rdata[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7518240 360 ) N ;
    - reg_rdata[23] + NET reg_rdata[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7519200 360 ) N ;
    - reg_rdata[24] + NET reg_rdata[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7520160 360 ) N ;
    - reg_rdata[25] + NET reg_rdata[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7521120 360 ) N ;
    - reg_rdata[26] + NET reg_rdata[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7522080 360 ) N ;
    - reg_rdata[27] + NET reg_rdata[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7523040 360 ) N ;
    - reg_rdata[28] + NET reg_rdata[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7524000 360 ) N ;
    - reg_rdata[29] + NET reg_rdata[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7524960 360 ) N ;
    - reg_rdata[2] + NET reg_rdata[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7499040 360 ) N ;
    - reg_rdata[30] + NET reg_rdata[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7525920 360 ) N ;
    - reg_rdata[31] + NET reg_rdata[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7526880 360 ) N ;
    - reg_rdata[3] + NET reg_rdata[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7500000 360 ) N ;
    - reg_rdata[4] + NET reg_rdata[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7500960 360 ) N ;
    - reg_rdata[5] + NET reg_rdata[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7501920 360 ) N ;
    - reg_rdata[6] + NET reg_rdata[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7502880 360 ) N ;
    - reg_rdata[7] + NET reg_rdata[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7503840 360 ) N ;
    - reg_rdata[8] + NET reg_rdata[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7504800 360 ) N ;
    - reg_rdata[9] + NET reg_rdata[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7505760 360 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7527840 360 ) N ;
    - reg_wdata[0] + NET reg_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7528800 360 ) N ;
    - reg_wdata[10] + NET reg_wdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7538400 360 ) N ;
    - reg_wdata[11] + NET reg_wdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7539360 360 ) N ;
    - reg_wdata[12] + NET reg_wdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7540320 360 ) N ;
    - reg_wdata[13] + NET reg_wdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7541280 360 ) N ;
    - reg_wdata[14] + NET reg_wdata[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7542240 360 ) N ;
    - reg_wdata[15] + NET reg_wdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7543200 360 ) N ;
    - reg_wdata[16] + NET reg_wdata[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7544160 360 ) N ;
    - reg_wdata[17] + NET reg_wdata[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7545120 360 ) N ;
    - reg_wdata[18] + NET reg_wdata[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7546080 360 ) N ;
    - reg_wdata[19] + NET reg_wdata[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7547040 360 ) N ;
    - reg_wdata[1] + NET reg_wdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7529760 360 ) N ;
    - reg_wdata[20] + NET reg_wdata[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7548000 360 ) N ;
    - reg_wdata[21] + NET reg_wdata[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7548960 360 ) N ;
    - reg_wdata[22] + NET reg_wdata[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7549920 360 ) N ;
    - reg_wdata[23] + NET reg_wdata[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7550880 360 ) N ;
    - reg_wdata[24] + NET reg_wdata[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7551840 360 ) N ;
    - reg_wdata[25] + NET reg_wdata[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7552800 360 ) N ;
    - reg_wdata[26] + NET reg_wdata[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7553760 360 ) N ;
    - reg_wdata[27] + NET reg_wdata[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7554720 360 ) N ;
    - reg_wdata[28] + NET reg_wdata[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7555680 360 ) N ;
    - reg_wdata[29] + NET reg_wdata[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7556640 360 ) N ;
    - reg_wdata[2] + NET reg_wdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7530720 360 ) N ;
    - reg_wdata[30] + NET reg_wdata[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7557600 360 ) N ;
    - reg_wdata[31] + NET reg_wdata[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7558560 360 ) N ;
    - reg_wdata[3] + NET reg_wdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7531680 360 ) N ;
    - reg_wdata[4] + NET reg_wdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7532640 360 ) N ;
    - reg_wdata[5] + NET reg_wdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7533600 360 ) N ;
    - reg_wdata[6] + NET reg_wdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7534560 360 ) N ;
    - reg_wdata[7] + NET reg_wdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7535520 360 ) N ;
    - reg_wdata[8] + NET reg_wdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7536480 360 ) N ;
    - reg_wdata[9] + NET reg_wdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7537440 360 ) N ;
    - reg_we + NET reg_we + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7559520 360 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 4596960 1840500 ) N ;
    - rst_reg_n + NET rst_reg_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7561440 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7073760 1840500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7075680 1840500 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7076640 1840500 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7077600 1840500 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7078560 1840500 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7079520 1840500 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7080480 1840500 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7081440 1840500 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7082400 1840500 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7083360 1840500 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7074720 1840500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7084320 1840500 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7085280 1840500 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7086240 1840500 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7087200 1840500 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7088160 1840500 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7089120 1840500 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7090080 1840500 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7091040 1840500 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7092000 1840500 ) N ;
END PINS
END DESIGN
