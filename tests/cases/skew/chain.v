module bpe (clk,
    d,
    q);
 input clk;
 input d;
 output [1:0] q;

 wire late_1;
 wire late_2;
 wire late_3;
 wire late_4;
 wire late_5;
 wire late_6;
 wire late_7;
 wire late_8;

 sg13g2_buf_1 clkbuf_late_1 (.A(clk),
    .X(late_1));
 sg13g2_buf_1 clkbuf_late_2 (.A(late_1),
    .X(late_2));
 sg13g2_buf_1 clkbuf_late_3 (.A(late_2),
    .X(late_3));
 sg13g2_buf_1 clkbuf_late_4 (.A(late_3),
    .X(late_4));
 sg13g2_buf_1 clkbuf_late_5 (.A(late_4),
    .X(late_5));
 sg13g2_buf_1 clkbuf_late_6 (.A(late_5),
    .X(late_6));
 sg13g2_buf_1 clkbuf_late_7 (.A(late_6),
    .X(late_7));
 sg13g2_buf_1 clkbuf_late_8 (.A(late_7),
    .X(late_8));
 sg13g2_dfrbp_1 early_reg (.D(d),
    .RESET_B(1'b1),
    .CLK(clk),
    .Q(q[0]),
    .Q_N());
 sg13g2_dfrbp_1 late_reg (.D(d),
    .RESET_B(1'b1),
    .CLK(late_8),
    .Q(q[1]),
    .Q_N());
endmodule
