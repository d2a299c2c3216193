VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 400000 ) ;
ROW ROW_0 CoreSite 10080 10080 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 13860 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 17640 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 21420 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 25200 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 28980 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 32760 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 36540 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 40320 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 44100 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 47880 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 51660 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 55440 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 59220 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 63000 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 66780 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 70560 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 74340 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 78120 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 81900 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 10080 85680 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 10080 89460 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 10080 93240 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 10080 97020 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 10080 100800 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 10080 104580 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 10080 108360 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 10080 112140 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 10080 115920 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 10080 119700 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 10080 123480 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 10080 127260 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 10080 131040 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 10080 134820 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 10080 138600 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 10080 142380 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 10080 146160 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 10080 149940 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 10080 153720 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 10080 157500 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 10080 161280 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 10080 165060 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 10080 168840 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 10080 172620 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 10080 176400 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 10080 180180 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 10080 183960 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 10080 187740 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 10080 191520 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 10080 195300 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 10080 199080 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 10080 202860 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 10080 206640 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 10080 210420 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 10080 214200 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 10080 217980 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 10080 221760 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 10080 225540 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 10080 229320 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 10080 233100 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 10080 236880 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 10080 240660 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 10080 244440 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 10080 248220 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 10080 252000 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 10080 255780 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 10080 259560 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 10080 263340 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 10080 267120 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 10080 270900 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 10080 274680 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 10080 278460 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 10080 282240 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 10080 286020 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 10080 289800 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 10080 293580 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 10080 297360 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 10080 301140 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 10080 304920 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 10080 308700 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 10080 312480 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 10080 316260 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 10080 320040 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 10080 323820 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 10080 327600 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 10080 331380 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 10080 335160 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 10080 338940 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 10080 342720 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 10080 346500 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 10080 350280 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 10080 354060 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 10080 357840 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 10080 361620 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 10080 365400 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 10080 369180 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 10080 372960 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 10080 376740 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 10080 380520 FS DO 2458 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 10080 384300 N DO 2458 BY 1 STEP 480 0 ;
COMPONENTS 56 ;
    - antenna_0 sg13g2_antennanp + PLACED ( 252000 85680 ) FS ;
    - clkbuf_0 sg13g2_buf_4 + PLACED ( 300000 123480 ) FS ;
    - decap_0 sg13g2_decap_4 + PLACED ( 600000 312480 ) FS ;
    - fill_0 sg13g2_fill_1 + PLACED ( 1180320 380520 ) FS ;
    - spare_g000_aoi21 sg13g2_a21oi_1 + PLACED ( 201600 149940 ) N ;
    - spare_g000_buf4 sg13g2_buf_4 + PLACED ( 192960 153720 ) FS ;
    - spare_g000_dff sg13g2_dfrbp_1 + PLACED ( 196800 153720 ) FS ;
    - spare_g000_inv_a sg13g2_inv_1 + PLACED ( 190080 153720 ) FS ;
    - spare_g000_inv_b sg13g2_inv_1 + PLACED ( 191520 153720 ) FS ;
    - spare_g000_mux2 sg13g2_mux2_1 + PLACED ( 204000 149940 ) N ;
    - spare_g000_nand2_a sg13g2_nand2_1 + PLACED ( 190080 149940 ) N ;
    - spare_g000_nand2_b sg13g2_nand2_1 + PLACED ( 192000 149940 ) N ;
    - spare_g000_nor2_a sg13g2_nor2_1 + PLACED ( 193920 149940 ) N ;
    - spare_g000_nor2_b sg13g2_nor2_1 + PLACED ( 195840 149940 ) N ;
    - spare_g000_tie_a sg13g2_tielo + PLACED ( 208800 149940 ) N ;
    - spare_g000_tie_b sg13g2_tielo + PLACED ( 210720 149940 ) N ;
    - spare_g000_tie_c sg13g2_tielo + PLACED ( 210720 153720 ) FS ;
    - spare_g000_xor2 sg13g2_xor2_1 + PLACED ( 197760 149940 ) N ;
    - spare_g001_aoi21 sg13g2_a21oi_1 + PLACED ( 601920 149940 ) N ;
    - spare_g001_buf4 sg13g2_buf_4 + PLACED ( 593280 153720 ) FS ;
    - spare_g001_dff sg13g2_dfrbp_1 + PLACED ( 597120 153720 ) FS ;
    - spare_g001_inv_a sg13g2_inv_1 + PLACED ( 590400 153720 ) FS ;
    - spare_g001_inv_b sg13g2_inv_1 + PLACED ( 591840 153720 ) FS ;
    - spare_g001_mux2 sg13g2_mux2_1 + PLACED ( 604320 149940 ) N ;
    - spare_g001_nand2_a sg13g2_nand2_1 + PLACED ( 590400 149940 ) N ;
    - spare_g001_nand2_b sg13g2_nand2_1 + PLACED ( 592320 149940 ) N ;
    - spare_g001_nor2_a sg13g2_nor2_1 + PLACED ( 594240 149940 ) N ;
    - spare_g001_nor2_b sg13g2_nor2_1 + PLACED ( 596160 149940 ) N ;
    - spare_g001_tie_a sg13g2_tielo + PLACED ( 609120 149940 ) N ;
    - spare_g001_tie_b sg13g2_tielo + PLACED ( 611040 149940 ) N ;
    - spare_g001_tie_c sg13g2_tielo + PLACED ( 611040 153720 ) FS ;
    - spare_g001_xor2 sg13g2_xor2_1 + PLACED ( 598080 149940 ) N ;
    - spare_g002_aoi21 sg13g2_a21oi_1 + PLACED ( 1001760 149940 ) N ;
    - spare_g002_buf4 sg13g2_buf_4 + PLACED ( 993120 153720 ) FS ;
    - spare_g002_dff sg13g2_dfrbp_1 + PLACED ( 996960 153720 ) FS ;
    - spare_g002_inv_a sg13g2_inv_1 + PLACED ( 990240 153720 ) FS ;
    - spare_g002_inv_b sg13g2_inv_1 + PLACED ( 991680 153720 ) FS ;
    - spare_g002_mux2 sg13g2_mux2_1 + PLACED ( 1004160 149940 ) N ;
    - spare_g002_nand2_a sg13g2_nand2_1 + PLACED ( 990240 149940 ) N ;
    - spare_g002_nand2_b sg13g2_nand2_1 + PLACED ( 992160 149940 ) N ;
    - spare_g002_nor2_a sg13g2_nor2_1 + PLACED ( 994080 149940 ) N ;
    - spare_g002_nor2_b sg13g2_nor2_1 + PLACED ( 996000 149940 ) N ;
    - spare_g002_tie_a sg13g2_tielo + PLACED ( 1008960 149940 ) N ;
    - spare_g002_tie_b sg13g2_tielo + PLACED ( 1010880 149940 ) N ;
    - spare_g002_tie_c sg13g2_tielo + PLACED ( 1010880 153720 ) FS ;
    - spare_g002_xor2 sg13g2_xor2_1 + PLACED ( 997920 149940 ) N ;
    - u_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 150240 123480 ) FS ;
    - u_flop_1 sg13g2_sdfrbpq_1 + PLACED ( 640320 180180 ) N ;
    - u_inv_east sg13g2_inv_1 + PLACED ( 1120320 199080 ) FS ;
    - u_inv_far sg13g2_inv_1 + PLACED ( 1180320 376740 ) N ;
    - u_inv_middle sg13g2_inv_1 + PLACED ( 680160 217980 ) N ;
    - u_inv_west sg13g2_inv_1 + PLACED ( 80160 199080 ) FS ;
    - u_nand sg13g2_nand2_1 + PLACED ( 250080 85680 ) FS ;
    - u_ram RAM_TEST + FIXED ( 400320 300000 ) N ;
    - u_scan_buffer sg13g2_buf_1 + PLACED ( 1040160 161280 ) FS ;
    - u_tie sg13g2_tiehi + PLACED ( 260160 85680 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in\[0\] + NET scan_in\[0\] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out\[0\] + NET scan_out\[0\] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT RECT ( 390320 290000 ) ( 510320 370000 ) ;
    - PLACEMENT + SOFT RECT ( 510320 300000 ) ( 550320 360000 ) ;
END BLOCKAGES
NETS 24 ;
    - chain_0 ( u_flop_0 Q ) ( u_flop_1 SCD ) ( u_nand A ) ( u_inv_west A ) + USE SIGNAL
      + ROUTED Metal2 ( 250320 85000 ) ( * 95000 )
      NEW Metal3 ( 250320 95000 ) ( 260000 * ) ;
    - chain_1 ( u_flop_1 Q ) ( u_scan_buffer A ) ( u_inv_east A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clk_root ( u_ram CLK ) ( clkbuf_0 X ) ( u_flop_0 CLK ) ( u_flop_1 CLK ) + USE CLOCK ;
    - n_data ( u_ram D ) ( u_flop_0 D ) ( u_nand Y ) ( antenna_0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 250320 85000 ) ( * 95000 )
      NEW Metal3 ( 250320 95000 ) ( 260000 * ) ;
    - n_east ( u_inv_east Y ) ( u_inv_far A ) + USE SIGNAL ;
    - n_far ( u_inv_far Y ) + USE SIGNAL ;
    - n_middle ( u_inv_middle Y ) + USE SIGNAL ;
    - n_ram ( u_ram Q ) ( u_flop_1 D ) + USE SIGNAL ;
    - n_west ( u_inv_west Y ) ( u_inv_middle A ) + USE SIGNAL ;
    - one ( u_nand B ) ( u_tie L_HI ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_flop_0 RESET_B ) ( u_flop_1 RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_flop_0 SCE ) ( u_flop_1 SCE ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( u_flop_0 SCD ) + USE SIGNAL ;
    - scan_out\[0\] ( PIN scan_out[0] ) ( u_scan_buffer X ) + USE SIGNAL ;
    - spare_g000_tie_a ( spare_g000_nand2_a A ) ( spare_g000_nand2_a B ) ( spare_g000_nand2_b A ) ( spare_g000_nand2_b B ) ( spare_g000_nor2_a A ) ( spare_g000_nor2_a B ) ( spare_g000_nor2_b A ) ( spare_g000_nor2_b B ) ( spare_g000_tie_a L_LO ) + USE SIGNAL ;
    - spare_g000_tie_b ( spare_g000_xor2 A ) ( spare_g000_xor2 B ) ( spare_g000_aoi21 A1 ) ( spare_g000_aoi21 A2 ) ( spare_g000_aoi21 B1 ) ( spare_g000_mux2 A0 ) ( spare_g000_mux2 A1 ) ( spare_g000_mux2 S ) ( spare_g000_tie_b L_LO ) + USE SIGNAL ;
    - spare_g000_tie_c ( spare_g000_inv_a A ) ( spare_g000_inv_b A ) ( spare_g000_buf4 A ) ( spare_g000_dff D ) ( spare_g000_dff CLK ) ( spare_g000_dff RESET_B ) ( spare_g000_tie_c L_LO ) + USE SIGNAL ;
    - spare_g001_tie_a ( spare_g001_nand2_a A ) ( spare_g001_nand2_a B ) ( spare_g001_nand2_b A ) ( spare_g001_nand2_b B ) ( spare_g001_nor2_a A ) ( spare_g001_nor2_a B ) ( spare_g001_nor2_b A ) ( spare_g001_nor2_b B ) ( spare_g001_tie_a L_LO ) + USE SIGNAL ;
    - spare_g001_tie_b ( spare_g001_xor2 A ) ( spare_g001_xor2 B ) ( spare_g001_aoi21 A1 ) ( spare_g001_aoi21 A2 ) ( spare_g001_aoi21 B1 ) ( spare_g001_mux2 A0 ) ( spare_g001_mux2 A1 ) ( spare_g001_mux2 S ) ( spare_g001_tie_b L_LO ) + USE SIGNAL ;
    - spare_g001_tie_c ( spare_g001_inv_a A ) ( spare_g001_inv_b A ) ( spare_g001_buf4 A ) ( spare_g001_dff D ) ( spare_g001_dff CLK ) ( spare_g001_dff RESET_B ) ( spare_g001_tie_c L_LO ) + USE SIGNAL ;
    - spare_g002_tie_a ( spare_g002_nand2_a A ) ( spare_g002_nand2_a B ) ( spare_g002_nand2_b A ) ( spare_g002_nand2_b B ) ( spare_g002_nor2_a A ) ( spare_g002_nor2_a B ) ( spare_g002_nor2_b A ) ( spare_g002_nor2_b B ) ( spare_g002_tie_a L_LO ) + USE SIGNAL ;
    - spare_g002_tie_b ( spare_g002_xor2 A ) ( spare_g002_xor2 B ) ( spare_g002_aoi21 A1 ) ( spare_g002_aoi21 A2 ) ( spare_g002_aoi21 B1 ) ( spare_g002_mux2 A0 ) ( spare_g002_mux2 A1 ) ( spare_g002_mux2 S ) ( spare_g002_tie_b L_LO ) + USE SIGNAL ;
    - spare_g002_tie_c ( spare_g002_inv_a A ) ( spare_g002_inv_b A ) ( spare_g002_buf4 A ) ( spare_g002_dff D ) ( spare_g002_dff CLK ) ( spare_g002_dff RESET_B ) ( spare_g002_tie_c L_LO ) + USE SIGNAL ;
END NETS
END DESIGN
