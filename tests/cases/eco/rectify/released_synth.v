module bpe (clk, rst_n, go, ready, data, result, busy);
 input clk;
 input rst_n;
 input go;
 input ready;
 input [2:0] data;
 output [2:0] result;
 output busy;
 wire _1_;
 wire _2_;
 wire _3_;
 wire _4_;
 wire load_n;
 wire load;
 sg13g2_nand2_1 _10_ (.A(go), .B(ready), .Y(load_n));
 sg13g2_mux2_1 _20_ (.A0(data[0]), .A1(result[0]), .S(load_n), .X(_1_));
 sg13g2_dfrbpq_1 \u_port.result[0]$_DFF_PN0_  (.CLK(clk), .D(_1_), .Q(result[0]), .RESET_B(rst_n));
 sg13g2_mux2_1 _21_ (.A0(data[1]), .A1(result[1]), .S(load_n), .X(_2_));
 sg13g2_dfrbpq_1 \u_port.result[1]$_DFF_PN0_  (.CLK(clk), .D(_2_), .Q(result[1]), .RESET_B(rst_n));
 sg13g2_inv_1 _13_ (.A(load_n), .Y(load));
 sg13g2_a22oi_1 _22_ (.A1(load), .A2(data[2]), .B1(load_n), .B2(result[2]), .Y(_3_));
 sg13g2_inv_1 _23_ (.A(_3_), .Y(_4_));
 sg13g2_dfrbpq_1 \u_port.result[2]$_DFF_PN0_  (.CLK(clk), .D(_4_), .Q(result[2]), .RESET_B(rst_n));
 sg13g2_dfrbpq_1 \u_port.busy$_DFF_PN0_  (.CLK(clk), .D(load_n), .Q(busy), .RESET_B(rst_n));
endmodule
