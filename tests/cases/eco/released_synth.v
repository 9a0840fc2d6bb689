module bpe (clk, rst_n, enable, go, hold_in, state);
 input clk;
 input rst_n;
 input enable;
 input go;
 input hold_in;
 output state;
 wire _1_;
 wire _2_;
 wire held;
 sg13g2_and2_1 _10_ (.A(rst_n), .B(enable), .X(_1_));
 sg13g2_dfrbpq_1 \u_port.state$_SDFF_PP0_  (.CLK(clk), .D(_1_), .Q(state), .RESET_B(rst_n));
 sg13g2_nand2_1 _11_ (.A(go), .B(hold_in), .Y(_2_));
 sg13g2_dfrbpq_1 \u_port.held$_DFF_P_  (.CLK(clk), .D(_2_), .Q(held), .RESET_B(rst_n));
endmodule
