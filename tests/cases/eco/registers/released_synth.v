module bpe (clk, rst_n, go, hold_in, state);
 input clk;
 input rst_n;
 input go;
 input hold_in;
 output state;
 wire _1_;
 sg13g2_nand2_1 _10_ (.A(go), .B(hold_in), .Y(_1_));
 sg13g2_dfrbpq_1 \u_port.state$_DFF_P_  (.CLK(clk), .D(_1_), .Q(state), .RESET_B(rst_n));
endmodule
