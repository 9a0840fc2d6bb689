SPARE_PREFIX = spare_
SPARE_MIX = sg13g2_nand2_1:1 sg13g2_buf_2:1 sg13g2_inv_1:1 sg13g2_sdfrbpq_1:1 sg13g2_tiehi:1
SPARE_TIE_CELL = sg13g2_tielo
SPARE_REACH_CAP_UM = 300
