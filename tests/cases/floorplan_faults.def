# ==============================================================================
# floorplan_faults.def
# Partition layout with floorplan and scan faults
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN szd_band ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 920000 1474200 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 1896 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 196560 FS DO 1896 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 1466640 N DO 1896 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - u_history.u_hist0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 5000 682500 ) W ;
    - u_history.u_hist1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 339200 682500 ) W ;
    - u_history.u_hist2.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 462000 682500 ) W ;
    - u_history.u_hist3.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 796200 682500 ) E ;
    - u_pair_weights.u_pairw.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 131000 5000 ) FS ;
    - first sg13g2_sdfrbpq_1 + PLACED ( 50400 211680 ) N ;
    - second sg13g2_sdfrbpq_1 + PLACED ( 80640 211680 ) N ;
    - third sg13g2_sdfrbpq_1 + PLACED ( 110880 211680 ) N ;
    - plain sg13g2_dfrbpq_1 + PLACED ( 200160 211680 ) N ;
    - g_lane\[0\].u_lane._1_ sg13g2_inv_1 + PLACED ( 600000 900900 ) N ;
    - g_lane\[1\].u_lane._1_ sg13g2_inv_1 + PLACED ( 601920 900900 ) N ;
    - crowded sg13g2_inv_1 + PLACED ( 400320 196560 ) FS ;
END COMPONENTS
PINS 7 ;
    - chain_in_valid + NET chain_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 919640 439110 ) N ;
    - chain_out_valid + NET chain_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 919640 439110 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 442890 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 35040 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 45120 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 84960 360 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal1 ( -1100 -729760 ) ( 1100 729760 ) + FIXED ( 35000 737100 ) N ;
END PINS
BLOCKAGES 4 ;
    - PLACEMENT + COMPONENT u_history.u_hist0.u_macro RECT ( 123780 682500 ) ( 125780 1466980 ) ;
    - PLACEMENT + COMPONENT u_history.u_hist1.u_macro RECT ( 337200 682500 ) ( 339200 1466980 ) ;
    - PLACEMENT + COMPONENT u_history.u_hist2.u_macro RECT ( 580780 682500 ) ( 582780 1466980 ) ;
    - PLACEMENT + COMPONENT u_history.u_hist3.u_macro RECT ( 794200 682500 ) ( 796200 1466980 ) ;
END BLOCKAGES
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SCD ) + USE SIGNAL ;
    - chain_link ( first Q ) ( second SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second Q ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first SCE ) ( second SCE ) + USE SIGNAL ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) ( third CLK ) ( plain CLK ) + USE SIGNAL ;
END NETS
END DESIGN
