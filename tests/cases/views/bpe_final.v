module bpe (clk, d, q, unused);
 input clk;
 input d;
 output q;
 input unused;
 wire n1;
 sg13g2_dfrbpq_1 u_ff (.CLK(clk), .D(d), .Q(n1));
 sg13g2_buf_1 u_buf (.A(n1), .X(q));
endmodule
