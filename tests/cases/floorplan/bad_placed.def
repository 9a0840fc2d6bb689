VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1500000 1000000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 3000 BY 250 STEP 480 3780 ;
COMPONENTS 4 ;
    - g_lane\[0\].u_lane.u_table.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 10080 600000 ) N ;
    - g_lane\[0\].u_lane.u_hist.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 10080 11343 ) N ;
    - u_ingress.hit_valid_q RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 600000 11340 ) N ;
    - u_ingress.hit_ready sg13g2_dfrbpq_1 + PLACED ( 700000 300000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1499640 500000 ) N ;
    - pt_in_data[0] + NET pt_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 20000 999500 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 750000 995000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 500000 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( u_ingress.hit_ready CLK ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_ingress.hit_ready Q ) + USE SIGNAL ;
END NETS
END DESIGN
