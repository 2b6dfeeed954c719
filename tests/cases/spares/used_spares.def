# the two-group case with a metal-only fix on three spares, from make_case.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mac_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1441 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1441 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1441 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1441 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 1441 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 1441 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 1441 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 1441 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 1441 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 1441 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 1441 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 1441 BY 1 STEP 54 0 ;
COMPONENTS 44 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
    - TAP_4 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2430 ) FS ;
    - TAP_6 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
    - TAP_7 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2970 ) FS ;
    - TAP_8 TAPCELL_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - TAP_9 TAPCELL_ASAP7_75t_R + PLACED ( 1080 3510 ) FS ;
    - TAP_10 TAPCELL_ASAP7_75t_R + PLACED ( 1080 3780 ) N ;
    - TAP_11 TAPCELL_ASAP7_75t_R + PLACED ( 1080 4050 ) FS ;
    - FILLER_5_0 FILLER_ASAP7_75t_R + PLACED ( 20000 2430 ) FS ;
    - spare_00_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 4320 1350 ) FS ;
    - spare_00_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 4698 1350 ) FS ;
    - spare_00_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 5076 1350 ) FS ;
    - spare_00_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 5454 1350 ) FS ;
    - spare_00_inv_0 INVx1_ASAP7_75t_L + FIXED ( 5832 1350 ) FS ;
    - spare_00_inv_1 INVx1_ASAP7_75t_L + FIXED ( 6048 1350 ) FS ;
    - spare_00_aoi21_0 AOI21x1_ASAP7_75t_L + FIXED ( 6264 1350 ) FS ;
    - spare_00_oai21_0 OAI21x1_ASAP7_75t_L + FIXED ( 6750 1350 ) FS ;
    - spare_00_select_0 AO22x1_ASAP7_75t_L + FIXED ( 7236 1350 ) FS ;
    - spare_00_buffer_0 BUFx2_ASAP7_75t_L + FIXED ( 7776 1350 ) FS ;
    - spare_00_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 4320 1620 ) N ;
    - spare_00_tie_low_0 TIELOx1_ASAP7_75t_L + FIXED ( 5724 1620 ) N ;
    - spare_00_tie_high_0 TIEHIx1_ASAP7_75t_L + FIXED ( 5940 1620 ) N ;
    - spare_00_gate_0 ICGx1_ASAP7_75t_L + FIXED ( 6156 1620 ) N ;
    - spare\_01_nand2\_0 NAND2x1_ASAP7_75t_SL + FIXED ( 30240 1350 ) FS ;
    - spare_01_nand2_1 NAND2x1_ASAP7_75t_SL + FIXED ( 30618 1350 ) FS ;
    - spare_01_nor2_0 NOR2x1_ASAP7_75t_SL + FIXED ( 30996 1350 ) FS ;
    - spare_01_nor2_1 NOR2x1_ASAP7_75t_SL + FIXED ( 31374 1350 ) FS ;
    - spare_01_inv_0 INVx1_ASAP7_75t_SL + FIXED ( 31752 1350 ) FS ;
    - spare_01_inv_1 INVx1_ASAP7_75t_SL + FIXED ( 31968 1350 ) FS ;
    - spare_01_aoi21_0 AOI21x1_ASAP7_75t_SL + FIXED ( 32184 1350 ) FS ;
    - spare_01_oai21_0 OAI21x1_ASAP7_75t_SL + FIXED ( 32670 1350 ) FS ;
    - spare_01_select_0 AO22x1_ASAP7_75t_SL + FIXED ( 33156 1350 ) FS ;
    - spare_01_buffer_0 BUFx2_ASAP7_75t_SL + FIXED ( 33696 1350 ) FS ;
    - spare_01_flop_0 SDFHx1_ASAP7_75t_SL + FIXED ( 30240 1620 ) N ;
    - spare_01_tie_low_0 TIELOx1_ASAP7_75t_SL + FIXED ( 31644 1620 ) N ;
    - spare_01_tie_high_0 TIEHIx1_ASAP7_75t_SL + FIXED ( 31860 1620 ) N ;
    - reg_a SDFHx1_ASAP7_75t_R + PLACED ( 10800 2700 ) N ;
    - reg_b SDFHx1_ASAP7_75t_R + PLACED ( 38880 2970 ) FS ;
    - clock_gate ICGx2_ASAP7_75t_R + PLACED ( 21600 3510 ) FS ;
    - logic_0 NAND2x1_ASAP7_75t_R + PLACED ( 9720 2700 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
    - scan_enable + NET scan_enable + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 28 ;
    - spare_00_tie ( spare_00_nand2_1 A ) ( spare_00_nand2_1 B ) ( spare_00_nor2_0 A ) ( spare_00_nor2_0 B ) ( spare_00_nor2_1 A ) ( spare_00_nor2_1 B ) ( spare_00_inv_0 A ) ( spare_00_inv_1 A ) ( spare_00_aoi21_0 A1 ) ( spare_00_aoi21_0 A2 ) ( spare_00_aoi21_0 B )
      ( spare_00_oai21_0 A1 ) ( spare_00_oai21_0 A2 ) ( spare_00_oai21_0 B ) ( spare_00_select_0 A1 ) ( spare_00_select_0 A2 ) ( spare_00_select_0 B1 ) ( spare_00_select_0 B2 ) ( spare_00_buffer_0 A ) ( spare_00_flop_0 D ) ( spare_00_flop_0 SE ) ( spare_00_flop_0 SI ) ( spare_00_flop_0 CLK ) ( spare_00_tie_low_0 L ) ( spare_00_gate_0 ENA ) ( spare_00_gate_0 SE ) ( spare_00_gate_0 CLK ) + USE SIGNAL ;
    - spare_00_nor2_0_y ( spare_00_nor2_0 Y ) + USE SIGNAL ;
    - spare_00_inv_0_y ( spare_00_inv_0 Y ) + USE SIGNAL ;
    - spare_00_aoi21_0_y ( spare_00_aoi21_0 Y ) + USE SIGNAL ;
    - spare_00_oai21_0_y ( spare_00_oai21_0 Y ) + USE SIGNAL ;
    - spare_00_select_0_y ( spare_00_select_0 Y ) + USE SIGNAL ;
    - spare_00_buffer_0_y ( spare_00_buffer_0 Y ) + USE SIGNAL ;
    - spare_00_flop_0_qn ( spare_00_flop_0 QN ) + USE SIGNAL ;
    - spare_00_tie_high_0_h ( spare_00_tie_high_0 H ) + USE SIGNAL ;
    - spare_00_gate_0_gclk ( spare_00_gate_0 GCLK ) + USE SIGNAL ;
    - spare_01_tie ( spare_01_nand2_1 A ) ( spare_01_nand2_1 B ) ( spare_01_nor2_0 A ) ( spare_01_nor2_0 B ) ( spare_01_nor2_1 A ) ( spare_01_nor2_1 B ) ( spare_01_inv_0 A ) ( spare_01_inv_1 A ) ( spare_01_aoi21_0 A1 ) ( spare_01_aoi21_0 A2 ) ( spare_01_aoi21_0 B )
      ( spare_01_oai21_0 A1 ) ( spare_01_oai21_0 A2 ) ( spare_01_oai21_0 B ) ( spare_01_select_0 B1 ) ( spare_01_select_0 B2 ) ( spare_01_buffer_0 A ) ( spare_01_flop_0 D ) ( spare_01_flop_0 SE ) ( spare_01_flop_0 SI ) ( spare_01_flop_0 CLK ) ( spare_01_tie_low_0 L ) + USE SIGNAL ;
    - spare_01_nor2_0_y ( spare_01_nor2_0 Y ) + USE SIGNAL ;
    - spare_01_inv_0_y ( spare_01_inv_0 Y ) + USE SIGNAL ;
    - spare_01_aoi21_0_y ( spare_01_aoi21_0 Y ) + USE SIGNAL ;
    - spare_01_oai21_0_y ( spare_01_oai21_0 Y ) + USE SIGNAL ;
    - spare_01_buffer_0_y ( spare_01_buffer_0 Y ) + USE SIGNAL ;
    - spare_01_flop_0_qn ( spare_01_flop_0 QN ) + USE SIGNAL ;
    - spare_01_tie_high_0_h ( spare_01_tie_high_0 H ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clock_gate CLK ) + USE SIGNAL
      + ROUTED M2 ( 1000 1500 ) ( 2000 * )
      NEW M1 ( 1000 1500 ) VIA12 ;
    - enable ( PIN enable ) ( clock_gate ENA )
      ( logic_0 A ) ( spare_00_nand2_0 B ) ( spare_01_select_0 A2 ) + USE SIGNAL ;
    - gated_clk ( clock_gate GCLK ) ( reg_a CLK ) ( reg_b CLK ) + USE SIGNAL ;
    - scan_enable ( PIN scan_enable ) ( clock_gate SE ) ( reg_a SE ) ( reg_b SE ) + USE SIGNAL ;
    - next_a ( logic_0 Y ) ( reg_a D ) + USE SIGNAL ;
    - state_a ( reg_a QN ) ( reg_b SI ) ( logic_0 B ) ( spare_00_nand2_0 A ) + USE SIGNAL ;
    - state_b ( reg_b QN ) ( spare\_01_nand2\_0 A ) ( spare\_01_nand2\_0 B ) + USE SIGNAL ;
    - fix_next_b ( spare_00_nand2_0 Y ) ( reg_b D ) + USE SIGNAL ;
    - fix_state_b_n ( spare\_01_nand2\_0 Y ) ( spare_01_select_0 A1 ) + USE SIGNAL ;
    - fix_scan_a ( spare_01_select_0 Y ) ( reg_a SI ) + USE SIGNAL ;
END NETS
END DESIGN
