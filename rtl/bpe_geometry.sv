// Hit geometry: depth below the track entry point and time relative to the window.
module bpe_geometry (
  input  logic        clk,
  input  logic        rst_n,

  // HIT REGISTER
  input  logic        i_valid,
  input  logic [15:0] i_time,
  input  logic [7:0]  i_row,
  input  logic [4:0]  i_column,
  input  logic [1:0]  i_tag,
  input  logic [15:0] i_window,
  input  logic [3:0]  i_bin_shift,
  input  logic [15:0] i_entry_y,
  input  logic [15:0] i_depth_scale,
  input  logic [2:0]  i_dir_bin,

  // TO DISPATCH
  output logic        g2_valid,
  output logic [15:0] g2_depth,       // second multiply stage, registered in dispatch
  output logic signed [16:0] g2_rel,
  output logic [3:0]  g2_bin_shift,
  output logic [1:0]  g2_tag,
  output logic [2:0]  g2_dir_bin,
  output logic [4:0]  g2_column
);

  // G1 DISTANCE AND RELATIVE TIME
  logic [15:0] row_position;
  logic [16:0] below;
  logic [15:0] above;
  logic [15:0] distance;

  assign row_position = {i_row, 8'h80};
  assign below        = {1'b0, row_position} - {1'b0, i_entry_y};
  assign above        = i_entry_y - row_position;

  // The largest distance is 65408, so the 65535 limit never acts.
  assign distance = below[16] ? above : below[15:0];

  logic              g1_valid;
  logic [15:0]       g1_distance;
  logic [15:0]       g1_scale;
  logic signed [16:0] g1_rel;
  logic [3:0]        g1_bin_shift;
  logic [1:0]        g1_tag;
  logic [2:0]        g1_dir_bin;
  logic [4:0]        g1_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g1_valid <= 1'b0;
      g2_valid <= 1'b0;
    end else begin
      g1_valid <= i_valid;
      g2_valid <= g1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (i_valid) begin
      g1_distance  <= distance;
      g1_scale     <= i_depth_scale;
      g1_rel       <= $signed({1'b0, i_time}) - $signed({1'b0, i_window});
      g1_bin_shift <= i_bin_shift;
      g1_tag       <= i_tag;
      g1_dir_bin   <= i_dir_bin;
      g1_column    <= i_column;
    end
  end

  // G2 CARRY-SAVE PRODUCT
  // The sixteen rows of distance * scale are reduced to a sum and a carry
  // word by six levels of 3:2 counters, so this cycle holds no carry chain
  // and the one carry-propagate add lands before the dispatch register.
  // Words wrap at 32 bits, which is exact because the product fits.
  logic [31:0] row [16];
  logic [31:0] level1 [11];
  logic [31:0] level2 [8];
  logic [31:0] level3 [6];
  logic [31:0] level4 [4];
  logic [31:0] level5 [3];
  logic [31:0] level6 [2];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      row[i] = {16'd0, g1_distance & {16{g1_scale[i]}}} << i;
    end

    for (int i = 0; i < 5; i++) begin
      level1[2 * i]     = row[3 * i] ^ row[3 * i + 1] ^ row[3 * i + 2];
      level1[2 * i + 1] = ((row[3 * i] & row[3 * i + 1]) | (row[3 * i] & row[3 * i + 2])
                          | (row[3 * i + 1] & row[3 * i + 2])) << 1;
    end
    level1[10] = row[15];

    for (int i = 0; i < 3; i++) begin
      level2[2 * i]     = level1[3 * i] ^ level1[3 * i + 1] ^ level1[3 * i + 2];
      level2[2 * i + 1] = ((level1[3 * i] & level1[3 * i + 1]) | (level1[3 * i] & level1[3 * i + 2])
                          | (level1[3 * i + 1] & level1[3 * i + 2])) << 1;
    end
    level2[6] = level1[9];
    level2[7] = level1[10];

    for (int i = 0; i < 2; i++) begin
      level3[2 * i]     = level2[3 * i] ^ level2[3 * i + 1] ^ level2[3 * i + 2];
      level3[2 * i + 1] = ((level2[3 * i] & level2[3 * i + 1]) | (level2[3 * i] & level2[3 * i + 2])
                          | (level2[3 * i + 1] & level2[3 * i + 2])) << 1;
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int i = 0; i < 2; i++) begin
      level4[2 * i]     = level3[3 * i] ^ level3[3 * i + 1] ^ level3[3 * i + 2];
      level4[2 * i + 1] = ((level3[3 * i] & level3[3 * i + 1]) | (level3[3 * i] & level3[3 * i + 2])
                          | (level3[3 * i + 1] & level3[3 * i + 2])) << 1;
    end

    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
    level5[2] = level4[3];

    level6[0] = level5[0] ^ level5[1] ^ level5[2];
    level6[1] = ((level5[0] & level5[1]) | (level5[0] & level5[2]) | (level5[1] & level5[2])) << 1;
  end

  logic [31:0] g2_sum;
  logic [31:0] g2_carry;

  always_ff @(posedge clk) begin
    if (g1_valid) begin
      g2_sum       <= level6[0];
      g2_carry     <= level6[1];
      g2_rel       <= g1_rel;
      g2_bin_shift <= g1_bin_shift;
      g2_tag       <= g1_tag;
      g2_dir_bin   <= g1_dir_bin;
      g2_column    <= g1_column;
    end
  end

  // product >> 16
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product  = g2_sum + g2_carry;
  assign g2_depth = product[31:16];

endmodule
