# ==============================================================================
# floorplan_top_faults.def
# Top layout with floorplan and scan faults
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN szd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4800000 1508220 ) ;
ROW ROW_0 CoreSite 243360 3780 N DO 9485 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 3840 128520 FS DO 1202 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 195360 801360 N DO 340 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 3840 1500660 FS DO 9984 BY 1 STEP 480 0 ;
COMPONENTS 22 ;
    - u_band0 szd_band + FIXED ( 583680 26880 ) N ;
    - u_band1 szd_band + FIXED ( 1533600 26880 ) N ;
    - u_band2 szd_band + FIXED ( 2498560 26880 ) FN ;
    - u_band3 szd_band + FIXED ( 3448480 26880 ) N ;
    - u_spectral.u_state0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 3840 719960 ) W ;
    - u_spectral.u_state1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 361920 719960 ) FE ;
    - u_band_power.u_bpw.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 3840 3780 ) FS ;
    - u_config._1_ sg13g2_inv_1 + PLACED ( 100800 121800 ) N ;
    - u_combiner._1_ sg13g2_inv_1 + PLACED ( 300000 400000 ) N ;
    - u_receiver.plain sg13g2_dfrbpq_1 + PLACED ( 300480 128520 ) FS ;
    - u_receiver.flop0 sg13g2_sdfrbpq_1 + PLACED ( 320640 128520 ) FS ;
    - u_receiver.flop1 sg13g2_sdfrbpq_1 + PLACED ( 340800 128520 ) FS ;
    - u_receiver.flop2 sg13g2_sdfrbpq_1 + PLACED ( 360960 128520 ) FS ;
    - u_receiver.flop3 sg13g2_sdfrbpq_1 + PLACED ( 381120 128520 ) FS ;
    - u_receiver.orphan sg13g2_sdfrbpq_1 + PLACED ( 401280 128520 ) FS ;
    - u_receiver.spare sg13g2_buf_1 + PLACED ( 421440 128520 ) FS ;
    - u_chain_tx.head0 sg13g2_sdfrbpq_1 + PLACED ( 441600 128520 ) FS ;
    - u_chain_tx.head1 sg13g2_sdfrbpq_1 + PLACED ( 461760 128520 ) FS ;
    - u_chain_tx.head3 sg13g2_sdfrbpq_1 + PLACED ( 481920 128520 ) FS ;
    - scan_chain0_head_select sg13g2_mux2_1 + PLACED ( 502080 128520 ) FS ;
    - scan_chain1_head_select sg13g2_mux2_1 + PLACED ( 512160 128520 ) FS ;
    - scan_chain3_head_select sg13g2_mux2_1 + PLACED ( 522240 128520 ) FS ;
END COMPONENTS
PINS 16 ;
    - acq_valid + NET acq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 4799640 400000 ) N ;
    - acq_ready + NET acq_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 400000 ) N ;
    - det_valid + NET det_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 4799640 410000 ) N ;
    - det_ready + NET det_ready + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER TopMetal2 ( -900 -900 ) ( 900 900 ) + PLACED ( 4799100 420000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 1000080 360 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 2390400 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 2410080 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 600000 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 610080 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 620160 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 630240 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 300000 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 310080 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 320160 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 330240 360 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal2 ( -1100 -1100 ) ( 1100 1100 ) + FIXED ( 2400000 1452380 ) N ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT + COMPONENT u_band_power.u_bpw.u_macro RECT ( 3840 122560 ) ( 240640 125060 ) ;
    - PLACEMENT + COMPONENT u_spectral.u_state1.u_macro RECT ( 359420 719960 ) ( 361920 1504440 ) ;
END BLOCKAGES
NETS 31 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain_tx.head0 SCD ) ( scan_chain0_head_select A0 ) + USE SIGNAL ;
    - chain0_head ( u_chain_tx.head0 Q ) ( scan_chain0_head_select A1 ) + USE SIGNAL ;
    - chain0_entry ( scan_chain0_head_select X ) ( u_band0 scan_in[0] ) + USE SIGNAL ;
    - chain0_1 ( u_band0 scan_out[0] ) ( u_band1 scan_in[0] ) + USE SIGNAL ;
    - chain0_2 ( u_band1 scan_out[0] ) ( u_band2 scan_in[0] ) + USE SIGNAL ;
    - chain0_3 ( u_band2 scan_out[0] ) ( u_band3 scan_in[0] ) + USE SIGNAL ;
    - chain0_4 ( u_band3 scan_out[0] ) ( u_receiver.spare A ) + USE SIGNAL ;
    - chain0_5 ( u_receiver.spare X ) ( u_receiver.flop0 SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_receiver.flop0 Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain_tx.head1 SCD ) ( scan_chain1_head_select A0 ) + USE SIGNAL ;
    - chain1_head ( u_chain_tx.head1 Q ) ( scan_chain1_head_select A1 ) + USE SIGNAL ;
    - chain1_entry ( scan_chain1_head_select X ) ( u_band0 scan_in[1] ) + USE SIGNAL ;
    - chain1_1 ( u_band0 scan_out[1] ) ( u_band1 scan_in[1] ) + USE SIGNAL ;
    - chain1_2 ( u_band1 scan_out[1] ) ( u_band3 scan_in[1] ) + USE SIGNAL ;
    - chain1_3 ( u_band3 scan_out[1] ) ( u_receiver.flop1 SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_receiver.flop1 Q ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_receiver.flop2 SCD ) + USE SIGNAL ;
    - chain2_1 ( u_receiver.flop2 Q ) ( u_band0 scan_in[2] ) + USE SIGNAL ;
    - chain2_2 ( u_band0 scan_out[2] ) ( u_band1 scan_in[2] ) + USE SIGNAL ;
    - chain2_3 ( u_band1 scan_out[2] ) ( u_band2 scan_in[2] ) + USE SIGNAL ;
    - chain2_4 ( u_band2 scan_out[2] ) ( u_band3 scan_in[2] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_band3 scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain_tx.head3 SCD ) ( scan_chain3_head_select A0 ) + USE SIGNAL ;
    - chain3_head ( u_chain_tx.head3 Q ) ( scan_chain3_head_select A1 ) + USE SIGNAL ;
    - chain3_entry ( scan_chain3_head_select X ) ( u_band0 scan_in[3] ) + USE SIGNAL ;
    - chain3_1 ( u_band0 scan_out[3] ) ( u_band1 scan_in[3] ) + USE SIGNAL ;
    - chain3_2 ( u_band1 scan_out[3] ) ( u_band2 scan_in[3] ) + USE SIGNAL ;
    - chain3_3 ( u_band2 scan_out[3] ) ( u_band3 scan_in[3] ) + USE SIGNAL ;
    - chain3_4 ( u_band3 scan_out[3] ) ( u_receiver.flop3 SCD ) + USE SIGNAL ;
    - chain3_5 ( u_receiver.flop3 Q ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_receiver.flop0 SCE ) ( u_receiver.flop1 SCE ) ( u_receiver.flop2 SCE )
      ( u_receiver.flop3 SCE ) ( u_chain_tx.head0 SCE ) ( u_chain_tx.head1 SCE ) ( u_chain_tx.head3 SCE )
      ( scan_chain0_head_select S ) ( scan_chain1_head_select S ) ( scan_chain3_head_select S )
      ( u_band0 scan_en ) ( u_band1 scan_en ) ( u_band2 scan_en ) ( u_band3 scan_en ) + USE SIGNAL ;
END NETS
END DESIGN
