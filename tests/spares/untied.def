# ---------------------------------------------------------------------------
# untied.def
# Spare groups with one input off its tie net
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_test ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20250 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11070 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11340 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11610 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 11880 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12150 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12420 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 12690 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 12960 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 13230 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 13500 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 13770 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 14040 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 14310 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 14580 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 14850 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15120 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 15390 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 15660 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 15930 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16200 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 16470 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 16740 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 17010 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 17280 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 17550 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 17820 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 18090 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 18360 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 18630 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 18900 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 19170 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 19440 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 19710 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 0 19980 N DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 40 ;
- clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 1998 9990 ) FS ;
- clkbuf_1_0 BUFx4_ASAP7_75t_R + PLACED ( 11988 11880 ) N ;
- clkbuf_1_1 BUFx4_ASAP7_75t_R + PLACED ( 40014 11880 ) N ;
- icg_0 ICGx1_ASAP7_75t_R + PLACED ( 46008 11880 ) N ;
- apb_clkbuf BUFx4_ASAP7_75t_R + PLACED ( 55998 5130 ) FS ;
- u_core.r_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 5022 2970 ) FS ;
- u_core.r_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 13986 8100 ) N ;
- u_core.r_reg\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 21978 15120 ) N ;
- u_core.r_reg\[3\] SDFHx1_ASAP7_75t_R + PLACED ( 30024 4050 ) FS ;
- u_core.r_reg\[4\] SDFHx1_ASAP7_75t_R + PLACED ( 44010 9990 ) FS ;
- u_core.r_reg\[5\] SDFHx1_ASAP7_75t_R + PLACED ( 52002 15930 ) FS ;
- u_apb.a_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 52974 4050 ) FS ;
- spare_g01_inv0 INVx1_ASAP7_75t_R + PLACED ( 9990 9720 ) N ;
- spare_g01_inv1 INVx1_ASAP7_75t_R + PLACED ( 10152 9720 ) N ;
- spare_g01_buf0 BUFx2_ASAP7_75t_R + PLACED ( 10314 9720 ) N ;
- spare_g01_buf1 BUFx2_ASAP7_75t_R + PLACED ( 10584 9720 ) N ;
- spare_g01_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 10854 9720 ) N ;
- spare_g01_nand1 NAND2x1_ASAP7_75t_R + PLACED ( 11178 9720 ) N ;
- spare_g01_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 11502 9720 ) N ;
- spare_g01_nor1 NOR2x1_ASAP7_75t_R + PLACED ( 9990 9990 ) FS ;
- spare_g01_aoi0 AOI21x1_ASAP7_75t_R + PLACED ( 10314 9990 ) FS ;
- spare_g01_oai0 OAI21x1_ASAP7_75t_R + PLACED ( 10746 9990 ) FS ;
- spare_g01_ao0 AO22x1_ASAP7_75t_R + PLACED ( 11178 9990 ) FS ;
- spare_g01_dff0 DFFHQNx1_ASAP7_75t_R + PLACED ( 11664 9990 ) FS ;
- spare_g01_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 12744 9990 ) FS ;
- spare_g01_tielo TIELOx1_ASAP7_75t_R + PLACED ( 12906 9990 ) FS ;
- spare_g02_inv0 INVx1_ASAP7_75t_R + PLACED ( 36018 9720 ) N ;
- spare_g02_inv1 INVx1_ASAP7_75t_R + PLACED ( 36180 9720 ) N ;
- spare_g02_buf0 BUFx2_ASAP7_75t_R + PLACED ( 36342 9720 ) N ;
- spare_g02_buf1 BUFx2_ASAP7_75t_R + PLACED ( 36612 9720 ) N ;
- spare_g02_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 36882 9720 ) N ;
- spare_g02_nand1 NAND2x1_ASAP7_75t_R + PLACED ( 37206 9720 ) N ;
- spare_g02_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 37530 9720 ) N ;
- spare_g02_nor1 NOR2x1_ASAP7_75t_R + PLACED ( 36018 9990 ) FS ;
- spare_g02_aoi0 AOI21x1_ASAP7_75t_R + PLACED ( 36342 9990 ) FS ;
- spare_g02_oai0 OAI21x1_ASAP7_75t_R + PLACED ( 36774 9990 ) FS ;
- spare_g02_ao0 AO22x1_ASAP7_75t_R + PLACED ( 37206 9990 ) FS ;
- spare_g02_dff0 DFFHQNx1_ASAP7_75t_R + PLACED ( 37692 9990 ) FS ;
- spare_g02_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 38772 9990 ) FS ;
- spare_g02_tielo TIELOx1_ASAP7_75t_R + PLACED ( 38934 9990 ) FS ;
END COMPONENTS
PINS 7 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 1000 ) N ;
- apb_pclk + NET apb_pclk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 3000 ) N ;
- din + NET din + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 5000 ) N ;
- scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 7000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 9000 ) N ;
- dout + NET dout + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 11000 ) N ;
- scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 13000 ) N ;
END PINS
NETS 26 ;
- clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
- clknet_0 ( clkbuf_0 Y ) ( clkbuf_1_0 A ) ( clkbuf_1_1 A ) + USE CLOCK ;
- clknet_1_0 ( clkbuf_1_0 Y ) ( u_core.r_reg\[0\] CLK ) ( u_core.r_reg\[1\] CLK ) ( u_core.r_reg\[2\] CLK ) ( spare_g01_dff0 CLK ) + USE CLOCK ;
- clknet_1_1 ( clkbuf_1_1 Y ) ( icg_0 CLK ) ( u_core.r_reg\[3\] CLK ) ( u_core.r_reg\[5\] CLK ) ( spare_g02_dff0 CLK ) + USE CLOCK ;
- din ( icg_0 ENA ) ( PIN din ) ( u_core.r_reg\[0\] D ) ( u_core.r_reg\[1\] D ) ( u_core.r_reg\[2\] D ) ( u_core.r_reg\[3\] D ) ( u_core.r_reg\[4\] D ) ( u_core.r_reg\[5\] D ) ( u_apb.a_reg D ) ( spare_g02_nand1 B ) ;
- scan_en ( icg_0 SE ) ( PIN scan_en ) ( u_core.r_reg\[0\] SE ) ( u_core.r_reg\[1\] SE ) ( u_core.r_reg\[2\] SE ) ( u_core.r_reg\[3\] SE ) ( u_core.r_reg\[4\] SE ) ( u_core.r_reg\[5\] SE ) ;
- clk_gated ( icg_0 GCLK ) ( u_core.r_reg\[4\] CLK ) + USE CLOCK ;
- apb_pclk ( PIN apb_pclk ) ( apb_clkbuf A ) + USE CLOCK ;
- apb_clknet ( apb_clkbuf Y ) ( u_apb.a_reg CLK ) + USE CLOCK ;
- scan_in ( PIN scan_in ) ( u_core.r_reg\[0\] SI ) ;
- r0_qn ( u_core.r_reg\[0\] QN ) ( u_core.r_reg\[1\] SI ) ;
- r1_qn ( u_core.r_reg\[1\] QN ) ( u_core.r_reg\[2\] SI ) ;
- r2_qn ( u_core.r_reg\[2\] QN ) ( u_core.r_reg\[3\] SI ) ;
- r3_qn ( u_core.r_reg\[3\] QN ) ( u_core.r_reg\[4\] SI ) ;
- r4_qn ( u_core.r_reg\[4\] QN ) ( u_core.r_reg\[5\] SI ) ;
- r5_qn ( u_core.r_reg\[5\] QN ) ( PIN scan_out ) ( PIN dout ) ;
- spare_g01_lo ( spare_g01_inv0 A ) ( spare_g01_inv1 A ) ( spare_g01_buf0 A ) ( spare_g01_buf1 A ) ( spare_g01_nand0 A ) ( spare_g01_nand0 B ) ( spare_g01_nand1 A ) ( spare_g01_nand1 B ) ( spare_g01_nor0 A ) ( spare_g01_nor0 B ) ( spare_g01_nor1 A ) ( spare_g01_nor1 B ) ( spare_g01_aoi0 A1 ) ( spare_g01_aoi0 A2 ) ( spare_g01_aoi0 B ) ( spare_g01_oai0 A1 ) ( spare_g01_oai0 A2 ) ( spare_g01_oai0 B ) ( spare_g01_ao0 A1 ) ( spare_g01_ao0 A2 ) ( spare_g01_ao0 B1 ) ( spare_g01_ao0 B2 ) ( spare_g01_dff0 D ) ( spare_g01_tielo L ) ;
- spare_g01_inv0_y ( spare_g01_inv0 Y ) ;
- spare_g01_nand0_y ( spare_g01_nand0 Y ) ;
- spare_g01_dff0_qn ( spare_g01_dff0 QN ) ;
- spare_g01_hi ( spare_g01_tiehi H ) ;
- spare_g02_lo ( spare_g02_inv0 A ) ( spare_g02_inv1 A ) ( spare_g02_buf0 A ) ( spare_g02_buf1 A ) ( spare_g02_nand0 A ) ( spare_g02_nand0 B ) ( spare_g02_nand1 A ) ( spare_g02_nor0 A ) ( spare_g02_nor0 B ) ( spare_g02_nor1 A ) ( spare_g02_nor1 B ) ( spare_g02_aoi0 A1 ) ( spare_g02_aoi0 A2 ) ( spare_g02_aoi0 B ) ( spare_g02_oai0 A1 ) ( spare_g02_oai0 A2 ) ( spare_g02_oai0 B ) ( spare_g02_ao0 A1 ) ( spare_g02_ao0 A2 ) ( spare_g02_ao0 B1 ) ( spare_g02_ao0 B2 ) ( spare_g02_dff0 D ) ( spare_g02_tielo L ) ;
- spare_g02_inv0_y ( spare_g02_inv0 Y ) ;
- spare_g02_nand0_y ( spare_g02_nand0 Y ) ;
- spare_g02_dff0_qn ( spare_g02_dff0 QN ) ;
- spare_g02_hi ( spare_g02_tiehi H ) ;
END NETS
END DESIGN
