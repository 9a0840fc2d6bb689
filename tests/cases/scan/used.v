module bpe (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a_q;
  wire fix_q;
  wire spare_c00_tie0_l_lo;
  wire spare_c00_tiehi_l_hi;

  sg13g2_sdfrbpq_1 \u_core.a_q  (.CLK(clk), .D(a_q), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(a_q));
  sg13g2_sdfrbpq_1 \u_core.b_q  (.CLK(clk), .D(a_q), .RESET_B(rst_n), .SCD(a_q), .SCE(scan_en), .Q(scan_out[0]));
  sg13g2_sdfrbpq_1 \u_core.c_q  (.CLK(clk), .D(fix_q), .RESET_B(rst_n), .SCD(fix_q), .SCE(scan_en), .Q(scan_out[1]));
  sg13g2_tielo spare_c00_tie0 (.L_LO(spare_c00_tie0_l_lo));
  sg13g2_tiehi spare_c00_tiehi (.L_HI(spare_c00_tiehi_l_hi));
  sg13g2_sdfrbpq_1 spare_c00_000 (.CLK(clk), .D(a_q), .RESET_B(spare_c00_tiehi_l_hi),
    .SCD(scan_in[1]), .SCE(scan_en), .Q(fix_q));
  sg13g2_sdfrbpq_1 spare_c00_001 (.CLK(spare_c00_tie0_l_lo), .D(spare_c00_tie0_l_lo), .RESET_B(spare_c00_tie0_l_lo),
    .SCD(spare_c00_tie0_l_lo), .SCE(spare_c00_tie0_l_lo), .Q());
endmodule
