VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 300000 ) ;
COMPONENTS 76 ;
    - g_lane\[0\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 40000 100000 ) N ;
    - g_lane\[0\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 40000 103780 ) FS ;
    - g_lane\[1\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 55000 100000 ) N ;
    - g_lane\[1\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 55000 103780 ) FS ;
    - g_lane\[2\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 70000 100000 ) N ;
    - g_lane\[2\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 70000 103780 ) FS ;
    - g_lane\[3\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 85000 100000 ) N ;
    - g_lane\[3\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 85000 103780 ) FS ;
    - g_lane\[4\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 440000 100000 ) N ;
    - g_lane\[4\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 440000 103780 ) FS ;
    - g_lane\[5\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 455000 100000 ) N ;
    - g_lane\[5\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 455000 103780 ) FS ;
    - g_lane\[6\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 470000 100000 ) N ;
    - g_lane\[6\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 470000 103780 ) FS ;
    - g_lane\[7\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 485000 100000 ) N ;
    - g_lane\[7\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 485000 103780 ) FS ;
    - spare_c00_000 sg13g2_nand2_1 + PLACED ( 40000 120000 ) N ;
    - spare_c00_001 sg13g2_nand2_1 + PLACED ( 46000 120000 ) N ;
    - spare_c00_002 sg13g2_buf_2 + PLACED ( 52000 120000 ) N ;
    - spare_c00_003 sg13g2_buf_2 + PLACED ( 58000 120000 ) N ;
    - spare_c00_004 sg13g2_buf_2 + PLACED ( 64000 120000 ) N ;
    - spare_c00_005 sg13g2_sdfrbpq_1 + PLACED ( 40000 127560 ) N ;
    - spare_c00_006 sg13g2_nand2_1 + PLACED ( 70000 120000 ) N ;
    - spare_c00_007 sg13g2_nand2_1 + PLACED ( 76000 120000 ) N ;
    - spare_c00_008 sg13g2_buf_2 + PLACED ( 82000 120000 ) N ;
    - spare_c00_009 sg13g2_buf_2 + PLACED ( 88000 120000 ) N ;
    - spare_c00_010 sg13g2_buf_2 + PLACED ( 94000 120000 ) N ;
    - spare_c00_011 sg13g2_sdfrbpq_1 + PLACED ( 57000 127560 ) N ;
    - spare_c00_012 sg13g2_nand2_1 + PLACED ( 40000 123780 ) N ;
    - spare_c00_013 sg13g2_nand2_1 + PLACED ( 46000 123780 ) N ;
    - spare_c00_014 sg13g2_buf_2 + PLACED ( 52000 123780 ) N ;
    - spare_c00_015 sg13g2_buf_2 + PLACED ( 58000 123780 ) N ;
    - spare_c00_016 sg13g2_buf_2 + PLACED ( 64000 123780 ) N ;
    - spare_c00_017 sg13g2_sdfrbpq_1 + PLACED ( 74000 127560 ) N ;
    - spare_c00_018 sg13g2_nand2_1 + PLACED ( 70000 123780 ) N ;
    - spare_c00_019 sg13g2_nand2_1 + PLACED ( 76000 123780 ) N ;
    - spare_c00_020 sg13g2_buf_2 + PLACED ( 82000 123780 ) N ;
    - spare_c00_021 sg13g2_buf_2 + PLACED ( 88000 123780 ) N ;
    - spare_c00_022 sg13g2_buf_2 + PLACED ( 94000 123780 ) N ;
    - spare_c00_023 sg13g2_sdfrbpq_1 + PLACED ( 91000 127560 ) N ;
    - spare_c00_tie0 sg13g2_tielo + PLACED ( 110000 120000 ) N ;
    - spare_c00_tie1 sg13g2_tielo + PLACED ( 110000 123780 ) N ;
    - spare_c00_tie2 sg13g2_tielo + PLACED ( 110000 127560 ) N ;
    - spare_c00_tie3 sg13g2_tielo + PLACED ( 110000 131340 ) N ;
    - spare_c00_tie4 sg13g2_tielo + PLACED ( 110000 135120 ) N ;
    - spare_c00_tie5 sg13g2_tielo + PLACED ( 110000 138900 ) N ;
    - spare_c01_000 sg13g2_nand2_1 + PLACED ( 440000 120000 ) N ;
    - spare_c01_001 sg13g2_nand2_1 + PLACED ( 446000 120000 ) N ;
    - spare_c01_002 sg13g2_buf_2 + PLACED ( 452000 120000 ) N ;
    - spare_c01_003 sg13g2_buf_2 + PLACED ( 458000 120000 ) N ;
    - spare_c01_004 sg13g2_buf_2 + PLACED ( 464000 120000 ) N ;
    - spare_c01_005 sg13g2_sdfrbpq_1 + PLACED ( 440000 127560 ) N ;
    - spare_c01_006 sg13g2_nand2_1 + PLACED ( 470000 120000 ) N ;
    - spare_c01_007 sg13g2_nand2_1 + PLACED ( 476000 120000 ) N ;
    - spare_c01_008 sg13g2_buf_2 + PLACED ( 482000 120000 ) N ;
    - spare_c01_009 sg13g2_buf_2 + PLACED ( 488000 120000 ) N ;
    - spare_c01_010 sg13g2_buf_2 + PLACED ( 494000 120000 ) N ;
    - spare_c01_011 sg13g2_sdfrbpq_1 + PLACED ( 457000 127560 ) N ;
    - spare_c01_012 sg13g2_nand2_1 + PLACED ( 440000 123780 ) N ;
    - spare_c01_013 sg13g2_nand2_1 + PLACED ( 446000 123780 ) N ;
    - spare_c01_014 sg13g2_buf_2 + PLACED ( 452000 123780 ) N ;
    - spare_c01_015 sg13g2_buf_2 + PLACED ( 458000 123780 ) N ;
    - spare_c01_016 sg13g2_buf_2 + PLACED ( 464000 123780 ) N ;
    - spare_c01_017 sg13g2_sdfrbpq_1 + PLACED ( 474000 127560 ) N ;
    - spare_c01_018 sg13g2_nand2_1 + PLACED ( 470000 123780 ) N ;
    - spare_c01_019 sg13g2_nand2_1 + PLACED ( 476000 123780 ) N ;
    - spare_c01_020 sg13g2_buf_2 + PLACED ( 482000 123780 ) N ;
    - spare_c01_021 sg13g2_buf_2 + PLACED ( 488000 123780 ) N ;
    - spare_c01_022 sg13g2_buf_2 + PLACED ( 494000 123780 ) N ;
    - spare_c01_023 sg13g2_sdfrbpq_1 + PLACED ( 491000 127560 ) N ;
    - spare_c01_tie0 sg13g2_tielo + PLACED ( 510000 120000 ) N ;
    - spare_c01_tie1 sg13g2_tielo + PLACED ( 510000 123780 ) N ;
    - spare_c01_tie2 sg13g2_tielo + PLACED ( 510000 127560 ) N ;
    - spare_c01_tie3 sg13g2_tielo + PLACED ( 510000 131340 ) N ;
    - spare_c01_tie4 sg13g2_tielo + PLACED ( 510000 135120 ) N ;
    - spare_c01_tie5 sg13g2_tielo + PLACED ( 510000 138900 ) N ;
END COMPONENTS
PINS 19 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 150000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 160000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 170000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 180000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 190000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 200000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 210000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 220000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 230000 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 240000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 270000 100 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 278000 100 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 286000 100 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 294000 100 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 302000 100 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 310000 100 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 318000 100 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 326000 100 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 250000 ) N ;
END PINS
NETS 41 ;
    - scan_in[0] ( PIN scan_in[0] ) ( g_lane\[0\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ SCD ) + USE SIGNAL ;
    - lane0_hist_q ( g_lane\[0\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ Q ) ( spare_c00_005 D ) ( spare_c00_005 SCD ) + USE SIGNAL ;
    - fix_flop_q ( spare_c00_005 Q ) ( g_lane\[0\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ SCD ) + USE SIGNAL ;
    - fix_high ( spare_c00_006 Y ) ( spare_c00_005 RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( spare_c00_005 SCE ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( g_lane\[0\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( g_lane\[1\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ SCD ) + USE SIGNAL ;
    - lane1_hist_q ( g_lane\[1\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ Q ) ( g_lane\[1\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( g_lane\[1\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ Q ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( g_lane\[2\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ SCD ) + USE SIGNAL ;
    - lane2_hist_q ( g_lane\[2\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ Q ) ( g_lane\[2\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ SCD ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( g_lane\[2\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ Q ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( g_lane\[3\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ SCD ) + USE SIGNAL ;
    - lane3_hist_q ( g_lane\[3\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ Q ) ( g_lane\[3\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ SCD ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( g_lane\[3\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ Q ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( g_lane\[4\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ SCD ) + USE SIGNAL ;
    - lane4_hist_q ( g_lane\[4\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ Q ) ( g_lane\[4\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ SCD ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( g_lane\[4\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ Q ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( g_lane\[5\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ SCD ) + USE SIGNAL ;
    - lane5_hist_q ( g_lane\[5\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ Q ) ( g_lane\[5\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ SCD ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( g_lane\[5\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ Q ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( g_lane\[6\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ SCD ) + USE SIGNAL ;
    - lane6_hist_q ( g_lane\[6\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ Q ) ( g_lane\[6\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ SCD ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( g_lane\[6\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ Q ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( g_lane\[7\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ SCD ) + USE SIGNAL ;
    - lane7_hist_q ( g_lane\[7\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ Q ) ( g_lane\[7\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ SCD ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( g_lane\[7\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ Q ) + USE SIGNAL ;
    - clk ( PIN clk ) ( g_lane\[0\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ CLK ) ( g_lane\[0\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ CLK ) ( g_lane\[1\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ CLK )
      ( g_lane\[1\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ CLK ) ( g_lane\[2\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ CLK ) ( g_lane\[2\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ CLK ) ( g_lane\[3\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ CLK )
      ( g_lane\[3\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ CLK ) ( g_lane\[4\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ CLK ) ( g_lane\[4\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ CLK ) ( g_lane\[5\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ CLK )
      ( g_lane\[5\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ CLK ) ( g_lane\[6\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ CLK ) ( g_lane\[6\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ CLK )
      ( spare_c00_005 CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( g_lane\[7\].u_lane.u_hist_bist.pin_en$_SDFF_PP0_ CLK ) ( g_lane\[7\].u_lane.u_table_bist.pin_en$_SDFF_PP0_ CLK ) + USE SIGNAL ;
    - spare_c00_tie0_l_lo ( spare_c00_tie0 L_LO ) ( spare_c00_000 A ) ( spare_c00_000 B ) ( spare_c00_001 A )
      ( spare_c00_001 B ) ( spare_c00_002 A ) ( spare_c00_003 A ) ( spare_c00_004 A ) + USE SIGNAL ;
    - spare_c00_tie1_l_lo ( spare_c00_tie1 L_LO ) ( spare_c00_006 A ) ( spare_c00_006 B ) ( spare_c00_007 A )
      ( spare_c00_007 B ) + USE SIGNAL ;
    - spare_c00_tie2_l_lo ( spare_c00_tie2 L_LO ) ( spare_c00_008 A ) ( spare_c00_009 A ) ( spare_c00_010 A )
      ( spare_c00_011 CLK ) ( spare_c00_011 D ) ( spare_c00_011 RESET_B ) ( spare_c00_011 SCD )
      ( spare_c00_011 SCE ) + USE SIGNAL ;
    - spare_c00_tie3_l_lo ( spare_c00_tie3 L_LO ) ( spare_c00_012 A ) ( spare_c00_012 B ) ( spare_c00_013 A )
      ( spare_c00_013 B ) ( spare_c00_014 A ) ( spare_c00_015 A ) ( spare_c00_016 A )
      ( spare_c00_017 CLK ) + USE SIGNAL ;
    - spare_c00_tie4_l_lo ( spare_c00_tie4 L_LO ) ( spare_c00_017 D ) ( spare_c00_017 RESET_B ) ( spare_c00_017 SCD )
      ( spare_c00_017 SCE ) ( spare_c00_018 A ) ( spare_c00_018 B ) ( spare_c00_019 A )
      ( spare_c00_019 B ) + USE SIGNAL ;
    - spare_c00_tie5_l_lo ( spare_c00_tie5 L_LO ) ( spare_c00_020 A ) ( spare_c00_021 A ) ( spare_c00_022 A )
      ( spare_c00_023 CLK ) ( spare_c00_023 D ) ( spare_c00_023 RESET_B ) ( spare_c00_023 SCD )
      ( spare_c00_023 SCE ) + USE SIGNAL ;
    - spare_c01_tie0_l_lo ( spare_c01_tie0 L_LO ) ( spare_c01_000 A ) ( spare_c01_000 B ) ( spare_c01_001 A )
      ( spare_c01_001 B ) ( spare_c01_002 A ) ( spare_c01_003 A ) ( spare_c01_004 A )
      ( spare_c01_005 CLK ) + USE SIGNAL ;
    - spare_c01_tie1_l_lo ( spare_c01_tie1 L_LO ) ( spare_c01_005 D ) ( spare_c01_005 RESET_B ) ( spare_c01_005 SCD )
      ( spare_c01_005 SCE ) ( spare_c01_006 A ) ( spare_c01_006 B ) ( spare_c01_007 A )
      ( spare_c01_007 B ) + USE SIGNAL ;
    - spare_c01_tie2_l_lo ( spare_c01_tie2 L_LO ) ( spare_c01_008 A ) ( spare_c01_009 A ) ( spare_c01_010 A )
      ( spare_c01_011 CLK ) ( spare_c01_011 D ) ( spare_c01_011 RESET_B ) ( spare_c01_011 SCD )
      ( spare_c01_011 SCE ) + USE SIGNAL ;
    - spare_c01_tie3_l_lo ( spare_c01_tie3 L_LO ) ( spare_c01_012 A ) ( spare_c01_012 B ) ( spare_c01_013 A )
      ( spare_c01_013 B ) ( spare_c01_014 A ) ( spare_c01_015 A ) ( spare_c01_016 A )
      ( spare_c01_017 CLK ) + USE SIGNAL ;
    - spare_c01_tie4_l_lo ( spare_c01_tie4 L_LO ) ( spare_c01_017 D ) ( spare_c01_017 RESET_B ) ( spare_c01_017 SCD )
      ( spare_c01_017 SCE ) ( spare_c01_018 A ) ( spare_c01_018 B ) ( spare_c01_019 A )
      ( spare_c01_019 B ) + USE SIGNAL ;
    - spare_c01_tie5_l_lo ( spare_c01_tie5 L_LO ) ( spare_c01_020 A ) ( spare_c01_021 A ) ( spare_c01_022 A )
      ( spare_c01_023 CLK ) ( spare_c01_023 D ) ( spare_c01_023 RESET_B ) ( spare_c01_023 SCD )
      ( spare_c01_023 SCE ) + USE SIGNAL ;
END NETS
END DESIGN
