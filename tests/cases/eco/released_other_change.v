module bpe (clk, rst_n, enable, go, hold_in, state);
 input clk;
 input rst_n;
 input enable;
 input go;
 input hold_in;
 output state;
 wire _1_;
 wire _2_;
 wire net1;
 wire net2;
 wire held;
 sg13g2_and2_1 _10_ (.A(rst_n), .B(enable), .X(_1_));
 sg13g2_buf_1 rebuffer1 (.A(_1_), .X(net1));
 sg13g2_dfrbpq_1 \u_port.state$_SDFF_PP0_  (.CLK(clk), .D(net1), .Q(state), .RESET_B(rst_n));
 sg13g2_and2_1 _11_ (.A(go), .B(hold_in), .X(_2_));
 sg13g2_inv_1 rebuffer2 (.A(_2_), .Y(net2));
 sg13g2_dfrbpq_1 \u_port.held$_DFF_P_  (.CLK(clk), .D(_2_), .Q(held), .RESET_B(rst_n));
endmodule
