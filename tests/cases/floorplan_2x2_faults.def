# ==============================================================================
# floorplan_2x2_faults.def
# 2x2 top layout with floorplan and scan faults
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN szd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2361120 3400000 ) ;
ROW ROW_0 CoreSite 3840 3780 N DO 4903 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 3840 211680 FS DO 770 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 3840 1228500 FS DO 770 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 197760 2970720 FS DO 4499 BY 1 STEP 480 0 ;
COMPONENTS 59 ;
    - u_band0 szd_band + FIXED ( 403680 1511640 ) N ;
    - u_band1 szd_band + FIXED ( 1380480 1511640 ) N ;
    - u_band2 szd_band + FIXED ( 1380480 7560 ) N ;
    - u_band3 szd_band + FIXED ( 403680 7560 ) S ;
    - u_spectral.u_state0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 3840 2190020 ) W ;
    - u_spectral.u_state1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 3840 1400540 ) E ;
    - u_band_power.u_bpw.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 3840 1276760 ) N ;
    - spare_g00_0 sg13g2_inv_2 + FIXED ( 55680 211680 ) FS ;
    - spare_g00_1 sg13g2_inv_2 + FIXED ( 57600 211680 ) FS ;
    - spare_g00_2 sg13g2_nand2_2 + FIXED ( 59520 211680 ) FS ;
    - spare_g00_3 sg13g2_nand2_2 + FIXED ( 62400 211680 ) FS ;
    - spare_g00_4 sg13g2_nor2_2 + FIXED ( 67200 211680 ) FS ;
    - spare_g00_5 sg13g2_nor2_2 + FIXED ( 70080 211680 ) FS ;
    - spare_g00_6 sg13g2_a21oi_2 + FIXED ( 72960 211680 ) FS ;
    - spare_g00_7 sg13g2_o21ai_1 + FIXED ( 78720 211680 ) FS ;
    - spare_g00_8 sg13g2_mux2_2 + FIXED ( 81120 211680 ) FS ;
    - spare_g00_9 sg13g2_xor2_1 + FIXED ( 86400 211680 ) FS ;
    - spare_g00_10 sg13g2_buf_4 + FIXED ( 92160 211680 ) FS ;
    - spare_g00_11 sg13g2_buf_4 + FIXED ( 96000 211680 ) FS ;
    - spare_g00_12 sg13g2_sdfrbp_1 + FIXED ( 101760 211680 ) FS ;
    - spare_g00_13 sg13g2_sdfrbp_1 + FIXED ( 120000 211680 ) FS ;
    - spare_g00_tiehi0 sg13g2_tiehi + FIXED ( 99840 211680 ) FS ;
    - spare_g00_tielo0 sg13g2_tielo + FIXED ( 53760 211680 ) FS ;
    - spare_g00_tielo1 sg13g2_tielo + FIXED ( 65280 211680 ) FS ;
    - spare_g00_tielo2 sg13g2_tielo + FIXED ( 76800 211680 ) FS ;
    - spare_g00_tielo3 sg13g2_tielo + FIXED ( 90240 211680 ) FS ;
    - spare_g01_0 sg13g2_inv_2 + FIXED ( 55680 1228500 ) FS ;
    - spare_g01_1 sg13g2_inv_2 + FIXED ( 57600 1228500 ) FS ;
    - spare_g01_2 sg13g2_nand2_2 + FIXED ( 59520 1228500 ) FS ;
    - spare_g01_3 sg13g2_nand2_2 + FIXED ( 62400 1228500 ) FS ;
    - spare_g01_4 sg13g2_nor2_2 + FIXED ( 67200 1228500 ) FS ;
    - spare_g01_5 sg13g2_nor2_2 + FIXED ( 70080 1228500 ) FS ;
    - spare_g01_6 sg13g2_a21oi_2 + FIXED ( 72960 1228500 ) FS ;
    - spare_g01_7 sg13g2_o21ai_1 + FIXED ( 78720 1228500 ) FS ;
    - spare_g01_8 sg13g2_mux2_2 + FIXED ( 81120 1228500 ) FS ;
    - spare_g01_10 sg13g2_buf_4 + FIXED ( 92160 1228500 ) FS ;
    - spare_g01_11 sg13g2_buf_4 + FIXED ( 96000 1228500 ) FS ;
    - spare_g01_12 sg13g2_sdfrbp_1 + FIXED ( 101760 1228500 ) FS ;
    - spare_g01_13 sg13g2_sdfrbp_1 + FIXED ( 120000 1228500 ) FS ;
    - spare_g01_tiehi0 sg13g2_tiehi + FIXED ( 99840 1228500 ) FS ;
    - spare_g01_tielo0 sg13g2_tielo + FIXED ( 53760 1228500 ) FS ;
    - spare_g01_tielo1 sg13g2_tielo + FIXED ( 65280 1228500 ) FS ;
    - spare_g01_tielo2 sg13g2_tielo + FIXED ( 76800 1228500 ) FS ;
    - spare_g01_tielo3 sg13g2_tielo + FIXED ( 90240 1228500 ) FS ;
    - u_chain_tx.head0 sg13g2_sdfrbpq_1 + PLACED ( 140160 219240 ) N ;
    - u_chain_tx.head1 sg13g2_sdfrbpq_1 + PLACED ( 160320 219240 ) N ;
    - u_chain_tx.head2 sg13g2_sdfrbpq_1 + PLACED ( 180480 219240 ) N ;
    - u_chain_tx.head3 sg13g2_sdfrbpq_1 + PLACED ( 200160 219240 ) N ;
    - u_receiver.tail0 sg13g2_sdfrbpq_1 + PLACED ( 220320 219240 ) N ;
    - u_receiver.tail1 sg13g2_sdfrbpq_1 + PLACED ( 240480 219240 ) N ;
    - u_receiver.tail2 sg13g2_sdfrbpq_1 + PLACED ( 260160 219240 ) N ;
    - u_receiver.tail3 sg13g2_sdfrbpq_1 + PLACED ( 280320 219240 ) N ;
    - scan_chain0_head_select sg13g2_mux2_1 + PLACED ( 140160 223020 ) FS ;
    - scan_chain1_head_select sg13g2_mux2_1 + PLACED ( 150240 223020 ) FS ;
    - scan_chain2_head_select sg13g2_mux2_1 + PLACED ( 160320 223020 ) FS ;
    - scan_chain3_head_select sg13g2_mux2_1 + PLACED ( 170400 223020 ) FS ;
    - u_receiver.plain sg13g2_dfrbpq_1 + PLACED ( 190080 223020 ) FS ;
    - u_config.crowd sg13g2_inv_1 + PLACED ( 100800 1272000 ) N ;
    - u_combiner.far sg13g2_buf_1 + PLACED ( 2300160 2900000 ) N ;
END COMPONENTS
PINS 16 ;
    - acq_valid + NET acq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 2360760 1100000 ) N ;
    - acq_ready + NET acq_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 1110000 ) N ;
    - det_valid + NET det_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER TopMetal2 ( -900 -900 ) ( 900 900 ) + PLACED ( 900 900000 ) N ;
    - det_ready + NET det_ready + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 1060000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 1052520 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 1066000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 790000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 785800 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 781600 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 777400 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 773200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 769000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 764800 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 760600 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 756400 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal2 ( -1100 -1100 ) ( 1100 1100 ) + FIXED ( 1180560 3000000 ) N ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT + COMPONENT u_band_power.u_bpw.u_macro RECT ( 3840 1274260 ) ( 240640 1276760 ) ;
    - PLACEMENT + COMPONENT u_spectral.u_state0.u_macro RECT ( 195180 2190020 ) ( 197680 2974500 ) ;
END BLOCKAGES
NETS 39 ;
    - clk ( PIN clk ) ( u_chain_tx.head0 CLK ) ( u_chain_tx.head1 CLK ) ( u_chain_tx.head2 CLK ) ( u_chain_tx.head3 CLK )
      ( u_receiver.tail0 CLK ) ( u_receiver.tail1 CLK ) ( u_receiver.tail2 CLK ) ( u_receiver.tail3 CLK )
      ( u_receiver.plain CLK ) ( spare_g00_12 CLK ) ( spare_g00_13 CLK ) ( spare_g01_12 CLK ) ( spare_g01_13 CLK )
      ( u_band0 clk ) ( u_band1 clk ) ( u_band2 clk ) ( u_band3 clk ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_chain_tx.head0 SCE ) ( u_chain_tx.head1 SCE ) ( u_chain_tx.head2 SCE )
      ( u_chain_tx.head3 SCE ) ( u_receiver.tail0 SCE ) ( u_receiver.tail1 SCE ) ( u_receiver.tail2 SCE )
      ( u_receiver.tail3 SCE ) ( spare_g00_12 SCE ) ( spare_g00_13 SCE ) ( spare_g01_12 SCE ) ( spare_g01_13 SCE )
      ( scan_chain0_head_select S ) ( scan_chain1_head_select S ) ( scan_chain2_head_select S )
      ( scan_chain3_head_select S ) ( u_band0 scan_en ) ( u_band1 scan_en ) ( u_band2 scan_en )
      ( u_band3 scan_en ) + USE SIGNAL ;
    - spare_g00_tiehi0_net ( spare_g00_tiehi0 L_HI ) ( spare_g00_12 RESET_B ) ( spare_g00_13 RESET_B ) + USE SIGNAL ;
    - spare_g01_tiehi0_net ( spare_g01_tiehi0 L_HI ) ( spare_g01_12 RESET_B ) ( spare_g01_13 RESET_B ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain_tx.head0 SCD ) ( scan_chain0_head_select A0 ) + USE SIGNAL ;
    - chain0_head ( u_chain_tx.head0 Q ) ( scan_chain0_head_select A1 ) + USE SIGNAL ;
    - chain0_entry ( scan_chain0_head_select X ) ( u_band0 scan_in[0] ) + USE SIGNAL ;
    - chain0_1 ( u_band0 scan_out[0] ) ( u_band1 scan_in[0] ) + USE SIGNAL ;
    - chain0_2 ( u_band1 scan_out[0] ) ( u_band2 scan_in[0] ) + USE SIGNAL ;
    - chain0_3 ( u_band2 scan_out[0] ) ( u_band3 scan_in[0] ) + USE SIGNAL ;
    - chain0_4 ( u_band3 scan_out[0] ) ( spare_g00_13 SCD ) + USE SIGNAL ;
    - chain0_5 ( spare_g00_13 Q ) ( u_receiver.tail0 SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_receiver.tail0 Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain_tx.head1 SCD ) ( scan_chain1_head_select A0 ) + USE SIGNAL ;
    - chain1_head ( u_chain_tx.head1 Q ) ( scan_chain1_head_select A1 ) + USE SIGNAL ;
    - chain1_entry ( scan_chain1_head_select X ) ( u_band1 scan_in[1] ) + USE SIGNAL ;
    - chain1_1 ( u_band1 scan_out[1] ) ( u_band0 scan_in[1] ) + USE SIGNAL ;
    - chain1_2 ( u_band0 scan_out[1] ) ( u_band2 scan_in[1] ) + USE SIGNAL ;
    - chain1_3 ( u_band2 scan_out[1] ) ( u_band3 scan_in[1] ) + USE SIGNAL ;
    - chain1_4 ( u_band3 scan_out[1] ) ( u_receiver.tail1 SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_receiver.tail1 Q ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain_tx.head2 SCD ) ( scan_chain2_head_select A0 ) + USE SIGNAL ;
    - chain2_head ( u_chain_tx.head2 Q ) ( scan_chain2_head_select A1 ) + USE SIGNAL ;
    - chain2_entry ( scan_chain2_head_select X ) ( u_band0 scan_in[2] ) + USE SIGNAL ;
    - chain2_1 ( u_band0 scan_out[2] ) ( u_band1 scan_in[2] ) + USE SIGNAL ;
    - chain2_2 ( u_band1 scan_out[2] ) ( u_band2 scan_in[2] ) + USE SIGNAL ;
    - chain2_3 ( u_band2 scan_out[2] ) ( u_band3 scan_in[2] ) + USE SIGNAL ;
    - chain2_4 ( u_band3 scan_out[2] ) ( spare_g01_12 SCD ) + USE SIGNAL ;
    - chain2_5 ( spare_g01_12 Q ) ( u_receiver.tail2 SCD ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_receiver.tail2 Q ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain_tx.head3 SCD ) ( scan_chain3_head_select A0 ) + USE SIGNAL ;
    - chain3_head ( u_chain_tx.head3 Q ) ( scan_chain3_head_select A1 ) + USE SIGNAL ;
    - chain3_entry ( scan_chain3_head_select X ) ( u_band0 scan_in[3] ) + USE SIGNAL ;
    - chain3_1 ( u_band0 scan_out[3] ) ( u_band1 scan_in[3] ) + USE SIGNAL ;
    - chain3_2 ( u_band1 scan_out[3] ) ( u_band2 scan_in[3] ) + USE SIGNAL ;
    - chain3_3 ( u_band2 scan_out[3] ) ( u_band3 scan_in[3] ) + USE SIGNAL ;
    - chain3_4 ( u_band3 scan_out[3] ) ( spare_g01_13 SCD ) + USE SIGNAL ;
    - chain3_5 ( spare_g01_13 Q ) ( u_receiver.tail3 SCD ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_receiver.tail3 Q ) + USE SIGNAL ;
END NETS
END DESIGN
