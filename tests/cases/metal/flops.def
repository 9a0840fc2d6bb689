VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 400000 ) ;
COMPONENTS 31 ;
    - request_gate sg13g2_nand2_1 + PLACED ( 560000 230000 ) N ;
    - grant_gate sg13g2_nand2_1 + PLACED ( 580000 240000 ) N ;
    - clkbuf_leaf_1_clk sg13g2_buf_8 + PLACED ( 420000 300000 ) N ;
    - clkbuf_leaf_2_clk sg13g2_buf_8 + PLACED ( 640000 150000 ) N ;
    - clkbuf_leaf_3_ring_clk sg13g2_buf_8 + PLACED ( 600000 180000 ) N ;
    - clkbuf_leaf_4_ref_clk sg13g2_buf_8 + PLACED ( 500000 120000 ) N ;
    - scan_en_buf_1 sg13g2_buf_8 + PLACED ( 640000 100000 ) N ;
    - scan_en_buf_2 sg13g2_buf_8 + PLACED ( 450000 280000 ) N ;
    - scan_en_buf_3 sg13g2_buf_8 + PLACED ( 605000 205000 ) N ;
    - u_core.s0 sg13g2_sdfrbpq_1 + PLACED ( 650000 150000 ) N ;
    - u_core.s1 sg13g2_sdfrbpq_1 + PLACED ( 680000 150000 ) N ;
    - u_core.s2 sg13g2_sdfrbpq_1 + PLACED ( 710000 150000 ) N ;
    - u_core.s3 sg13g2_sdfrbpq_1 + PLACED ( 740000 150000 ) N ;
    - u_core.s4 sg13g2_sdfrbpq_1 + PLACED ( 770000 150000 ) N ;
    - u_core.s5 sg13g2_sdfrbpq_1 + PLACED ( 800000 150000 ) N ;
    - u_core.s6 sg13g2_sdfrbpq_1 + PLACED ( 830000 150000 ) N ;
    - u_core.s7 sg13g2_sdfrbpq_1 + PLACED ( 450000 300000 ) N ;
    - u_ring.r_q sg13g2_sdfrbpq_1 + PLACED ( 600000 190000 ) N ;
    - u_ref.count_q sg13g2_dfrbp_1 + PLACED ( 520000 120000 ) N ;
    - spare_c00_000 sg13g2_buf_2 + PLACED ( 600000 200000 ) N ;
    - spare_c00_001 sg13g2_nand2_1 + PLACED ( 605000 200000 ) N ;
    - spare_c00_002 sg13g2_sdfrbpq_1 + PLACED ( 610000 200000 ) N ;
    - spare_c00_003 sg13g2_sdfrbpq_1 + PLACED ( 640000 200000 ) N ;
    - spare_c00_004 sg13g2_inv_1 + PLACED ( 660000 200000 ) N ;
    - spare_c00_tie0 sg13g2_tielo + PLACED ( 670000 200000 ) N ;
    - spare_c00_tie1 sg13g2_tiehi + PLACED ( 675000 200000 ) N ;
    - spare_c01_000 sg13g2_buf_2 + PLACED ( 400000 200000 ) N ;
    - spare_c01_001 sg13g2_nand2_1 + PLACED ( 405000 200000 ) N ;
    - spare_c01_002 sg13g2_sdfrbpq_1 + PLACED ( 410000 200000 ) N ;
    - spare_c01_003 sg13g2_inv_1 + PLACED ( 435000 200000 ) N ;
    - spare_c01_tie0 sg13g2_tielo + PLACED ( 440000 200000 ) N ;
END COMPONENTS
NETS 15 ;
    - request ( request_gate Y ) ( u_core.s2 D ) + USE SIGNAL ;
    - grant ( grant_gate Y ) ( u_core.s3 D ) + USE SIGNAL ;
    - old_s1_d ( PIN in ) ( u_core.s1 D ) + USE SIGNAL ;
    - clknet_leaf_1_clk ( clkbuf_leaf_1_clk X ) ( u_core.s7 CLK ) + USE CLOCK ;
    - clknet_leaf_2_clk ( clkbuf_leaf_2_clk X ) ( u_core.s0 CLK ) ( u_core.s1 CLK ) ( u_core.s2 CLK ) ( u_core.s3 CLK )
      ( u_core.s4 CLK ) ( u_core.s5 CLK ) ( u_core.s6 CLK ) + USE CLOCK ;
    - clknet_leaf_3_ring_clk ( clkbuf_leaf_3_ring_clk X ) ( u_ring.r_q CLK ) + USE CLOCK ;
    - clknet_leaf_4_ref_clk ( clkbuf_leaf_4_ref_clk X ) ( u_ref.count_q CLK ) + USE CLOCK ;
    - scan_en_1 ( scan_en_buf_1 X ) ( u_core.s0 SCE ) ( u_core.s1 SCE ) ( u_core.s2 SCE ) ( u_core.s3 SCE )
      ( u_core.s4 SCE ) ( u_core.s5 SCE ) ( u_core.s6 SCE ) + USE SIGNAL ;
    - scan_en_2 ( scan_en_buf_2 X ) ( u_core.s7 SCE ) + USE SIGNAL ;
    - scan_en_3 ( scan_en_buf_3 X ) ( u_ring.r_q SCE ) + USE SIGNAL ;
    - chain_6 ( u_core.s6 Q ) ( u_core.s7 SCD ) + USE SIGNAL ;
    - chain_7 ( u_core.s7 Q ) ( u_core.s0 SCD ) + USE SIGNAL ;
    - ring_scan_in ( PIN ring_scan_in ) ( u_ring.r_q SCD ) + USE SIGNAL ;
    - spare_c00_tie0_l_lo ( spare_c00_tie0 L_LO ) ( spare_c00_000 A ) ( spare_c00_001 A ) ( spare_c00_001 B )
      ( spare_c00_004 A ) + USE SIGNAL ;
    - spare_c01_tie0_l_lo ( spare_c01_tie0 L_LO ) ( spare_c01_000 A ) ( spare_c01_001 A ) ( spare_c01_001 B )
      ( spare_c01_003 A ) + USE SIGNAL ;
END NETS
END DESIGN
