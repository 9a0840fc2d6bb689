// Unsigned 16 by 16 multiply shifted right by 8, in two stages: carry-save tree, then one add.
module bpe_mul16 (
  input  logic        clk,
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic [23:0] scaled
);

  function automatic logic [31:0] csa_sum(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [31:0] csa_carry(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // PARTIAL PRODUCTS
  logic [31:0] partial [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      partial[i] = {16'd0, multiplicand & {16{multiplier[i]}}} << i;
    end
  end

  // REDUCTION TREE
  // Six levels of 3:2 counters take the sixteen rows down to two, so the first stage
  // holds no carry chain. Sums wrap at 32 bits, which is exact because the product fits.
  logic [31:0] level1 [11];
  logic [31:0] level2 [8];
  logic [31:0] level3 [6];
  logic [31:0] level4 [4];
  logic [31:0] level5 [3];
  logic [31:0] level6 [2];

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      level1[2 * i] = csa_sum(partial[3 * i], partial[3 * i + 1], partial[3 * i + 2]);
      level1[2 * i + 1] = csa_carry(partial[3 * i], partial[3 * i + 1], partial[3 * i + 2]);
    end
    level1[10] = partial[15];

    for (int i = 0; i < 3; i++) begin
      level2[2 * i] = csa_sum(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
      level2[2 * i + 1] = csa_carry(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];

    for (int i = 0; i < 2; i++) begin
      level3[2 * i] = csa_sum(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
      level3[2 * i + 1] = csa_carry(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int i = 0; i < 2; i++) begin
      level4[2 * i] = csa_sum(level3[3 * i], level3[3 * i + 1], level3[3 * i + 2]);
      level4[2 * i + 1] = csa_carry(level3[3 * i], level3[3 * i + 1], level3[3 * i + 2]);
    end

    level5[0] = csa_sum(level4[0], level4[1], level4[2]);
    level5[1] = csa_carry(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    level6[0] = csa_sum(level5[0], level5[1], level5[2]);
    level6[1] = csa_carry(level5[0], level5[1], level5[2]);
  end

  // STAGE REGISTERS
  // Carry bits 6 to 0 and sum bit 31 are always zero, and the low product byte is dropped,
  // so the sum bits below 7 are not kept. Bit 7 of both rows gives the carry into bit 8.
  logic [30:7] save_sum;
  logic [31:7] save_carry;

  always_ff @(posedge clk) begin
    save_sum <= level6[0][30:7];
    save_carry <= level6[1][31:7];
  end

  // CARRY-SELECT ADD
  // The add is split at bit 20 and the upper half is built for both carries, because
  // synthesis otherwise fills the cycle with one ripple chain and leaves no room for wires.
  logic [31:8]  row_sum;
  logic [31:8]  row_carry;
  logic         carry_in;
  logic [12:0]  lower;
  logic [11:0]  upper_without;
  logic [11:0]  upper_with;

  assign row_sum = {1'b0, save_sum[30:8]};
  assign row_carry = save_carry[31:8];
  assign carry_in = save_sum[7] && save_carry[7];
  assign lower = {1'b0, row_sum[19:8]} + {1'b0, row_carry[19:8]} + {12'd0, carry_in};
  assign upper_without = row_sum[31:20] + row_carry[31:20];
  assign upper_with = row_sum[31:20] + row_carry[31:20] + 12'd1;

  always_ff @(posedge clk) begin
    scaled <= {lower[12] ? upper_with : upper_without, lower[11:0]};
  end

endmodule
