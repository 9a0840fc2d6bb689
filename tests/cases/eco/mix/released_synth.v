module bpe (clk, rst_n, a, b, c, state, held);
 input clk;
 input rst_n;
 input a;
 input b;
 input c;
 output state;
 output held;
 wire _1_;
 wire _2_;
 sg13g2_nand2_1 _10_ (.A(a), .B(b), .Y(_1_));
 sg13g2_dfrbpq_1 \u_port.state$_DFF_P_  (.CLK(clk), .D(_1_), .Q(state), .RESET_B(rst_n));
 sg13g2_nor2_1 _11_ (.A(b), .B(c), .Y(_2_));
 sg13g2_dfrbpq_1 \u_port.held$_DFF_P_  (.CLK(clk), .D(_2_), .Q(held), .RESET_B(rst_n));
endmodule
