module bpe (clk,
    ring_clk,
    d,
    gate_en,
    q);
 input clk;
 input ring_clk;
 input d;
 input gate_en;
 output [1:0] q;

 wire clknet_0_clk;
 wire gated_clk;
 wire clknet_0_ring_clk;
 wire d_buffered;
 wire gated_clk_n;

 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_slgcp_1 \u_lane.u_gate.u_cell  (.GATE(gate_en),
    .SCE(1'b0),
    .CLK(clknet_0_clk),
    .GCLK(gated_clk));
 sg13g2_inv_2 clkinv_gated (.A(gated_clk),
    .Y(gated_clk_n));
 sg13g2_dfrbp_1 \u_lane.count[0]$_DFF_PN0_  (.D(d_buffered),
    .RESET_B(1'b1),
    .CLK(clknet_0_clk),
    .Q(q[0]),
    .Q_N());
 sg13g2_dfrbp_1 \u_lane.count[1]$_DFF_PN0_  (.D(d_buffered),
    .RESET_B(1'b1),
    .CLK(gated_clk_n),
    .Q(q[1]),
    .Q_N());
 sg13g2_buf_4 clkbuf_0_ring_clk (.A(ring_clk),
    .X(clknet_0_ring_clk));
 sg13g2_dfrbp_1 \u_ring.frame[0]$_DFF_PN0_  (.D(d),
    .RESET_B(1'b1),
    .CLK(clknet_0_ring_clk),
    .Q(),
    .Q_N());
 sg13g2_buf_1 input1 (.A(d),
    .X(d_buffered));
endmodule
