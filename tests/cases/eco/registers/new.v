module bpe (clk, rst_n, go, hold_in, state);
 input clk;
 input rst_n;
 input go;
 input hold_in;
 output state;
 wire _1_;
 wire first;
 wire second;
 sg13g2_dfrbpq_1 \u_sync.first$_DFF_P_  (.CLK(clk), .D(go), .Q(first), .RESET_B(1'b1));
 sg13g2_dfrbpq_1 \u_sync.second$_DFF_PN0_  (.CLK(clk), .D(first), .Q(second), .RESET_B(rst_n));
 sg13g2_nand2_1 _20_ (.A(second), .B(hold_in), .Y(_1_));
 sg13g2_dfrbpq_1 \u_port.state$_DFF_P_  (.CLK(clk), .D(_1_), .Q(state), .RESET_B(rst_n));
endmodule
