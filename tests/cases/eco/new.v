module bpe (clk, rst_n, enable, go, hold_in, state);
 input clk;
 input rst_n;
 input enable;
 input go;
 input hold_in;
 output state;
 wire _1_;
 wire _2_;
 wire _3_;
 wire held;
 sg13g2_nand2_1 _20_ (.A(state), .B(go), .Y(_3_));
 sg13g2_o21ai_1 _21_ (.A1(rst_n), .A2(enable), .B1(_3_), .Y(_1_));
 sg13g2_dfrbpq_1 \u_port.state$_DFF_P_  (.CLK(clk), .D(_1_), .Q(state), .RESET_B(rst_n));
 sg13g2_nand2_1 _11_ (.A(go), .B(hold_in), .Y(_2_));
 sg13g2_dfrbpq_1 \u_port.held$_DFF_P_  (.CLK(clk), .D(_2_), .Q(held), .RESET_B(rst_n));
endmodule
