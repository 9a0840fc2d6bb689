// Two-port histogram macro of one lane: port A writes, port B reads.
module bpe_hist_ram (
  input  logic        clk,
  input  logic        rst_n,       // assertions only
  input  logic        wr_men,
  input  logic        wr_wen,
  input  logic [7:0]  wr_addr,
  input  logic [15:0] wr_data,
  input  logic        rd_men,
  input  logic        rd_ren,
  input  logic [7:0]  rd_addr,
  output logic [15:0] rd_data,
  input  logic        bist_en,
  input  logic        bist_wr_men,
  input  logic        bist_wr_wen,
  input  logic [7:0]  bist_wr_addr,
  input  logic [15:0] bist_wr_data,
  input  logic        bist_rd_men,
  input  logic        bist_rd_ren,
  input  logic [7:0]  bist_rd_addr
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] write_port_dout;  // port A never reads
  /* verilator lint_on UNUSEDSIGNAL */

  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (wr_men),
    .A_WEN       (wr_wen),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (write_port_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_wr_men),
    .A_BIST_WEN  (bist_wr_wen),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_wr_addr),
    .A_BIST_DIN  (bist_wr_data),
    .A_BIST_BM   ({16{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (rd_men),
    .B_WEN       (1'b0),
    .B_REN       (rd_ren),
    .B_ADDR      (rd_addr),
    .B_DIN       (16'h0000),
    .B_DLY       (1'b1),
    .B_DOUT      (rd_data),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_rd_men),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_rd_ren),
    .B_BIST_ADDR (bist_rd_addr),
    .B_BIST_DIN  (16'h0000),
    .B_BIST_BM   ({16{1'b1}})
  );

  // BIST MUX SWITCH
  // Both ports must be idle in the cycle before and the cycle after BIST_EN changes.
  logic any_access;
  logic any_bist_access;

  assign any_access = wr_men || rd_men;
  assign any_bist_access = bist_wr_men || bist_rd_men;

  property idle_around_bist_switch;
    @(posedge clk) disable iff (!rst_n) !$isunknown($past(bist_en)) && $changed(bist_en) |-> !$past(any_access) && !$past(any_bist_access) && !any_access && !any_bist_access;
  endproperty

  assert property (idle_around_bist_switch)
    else $error("histogram macro accessed next to a BIST_EN change");

endmodule
