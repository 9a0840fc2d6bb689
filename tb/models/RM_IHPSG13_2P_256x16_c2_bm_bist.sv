// Simulation model of the SG13G2 256 x 16 two-port SRAM with BIST ports, written from the kit's datasheet.
module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [15:0] A_DIN,
  input  wire        A_DLY,
  output wire [15:0] A_DOUT,
  input  wire [15:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN,
  input  wire [15:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [15:0] B_DIN,
  input  wire        B_DLY,
  output wire [15:0] B_DOUT,
  input  wire [15:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [15:0] B_BIST_DIN,
  input  wire [15:0] B_BIST_BM
);

  reg [15:0] memory [0:255];
  reg [15:0] read_word_a;
  reg [15:0] read_word_b;

  // BIST MULTIPLEXERS
  wire        clock_a   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable_a  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write_a   = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read_a    = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  address_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [15:0] data_a    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [15:0] mask_a    = A_BIST_EN ? A_BIST_BM : A_BM;

  wire        clock_b   = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire        enable_b  = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire        write_b   = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire        read_b    = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [7:0]  address_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [15:0] data_b    = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [15:0] mask_b    = B_BIST_EN ? B_BIST_BM : B_BM;

  // FAULT
  // +sram_fault names an instance (part of its path), +sram_fault_word and +sram_fault_bit a
  // cell of it that reads as 1 whatever was written.
  bit        faulty;
  int        fault_word;
  int        fault_bit;
  string     fault_instance;
  string     path;

  initial begin
    faulty = 0;
    fault_word = 0;
    fault_bit = 0;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", fault_instance)) begin
      for (int i = 0; i + fault_instance.len() <= path.len(); i++)
        if (path.substr(i, i + fault_instance.len() - 1) == fault_instance)
          faulty = 1;
      if (faulty) begin
        if (!$value$plusargs("sram_fault_word=%d", fault_word) || !$value$plusargs("sram_fault_bit=%d", fault_bit)
            || fault_word < 0 || fault_word > 255 || fault_bit < 0 || fault_bit > 15)
          $error("%m: +sram_fault needs +sram_fault_word (0 to 255) and +sram_fault_bit (0 to 15)");
        $display("%m: word %0d bit %0d stuck at 1", fault_word, fault_bit);
      end
    end
  end

  function automatic [15:0] stored(input [7:0] where);
    stored = memory[where];
    if (faulty && where == fault_word[7:0])
      stored[fault_bit] = 1'b1;
  endfunction

  // OPERATIONS
  // The ports have no conflict handling, as in the datasheet, so a read of a word that the
  // other port writes at the same edge returns the old word here.
  always @(posedge clock_a) begin
    if (enable_a && write_a) begin
      memory[address_a] <= (memory[address_a] & ~mask_a) | (data_a & mask_a);
      if (read_a)
        read_word_a <= (memory[address_a] & ~mask_a) | (data_a & mask_a);
    end else if (enable_a && read_a) begin
      read_word_a <= stored(address_a);
    end
  end

  always @(posedge clock_b) begin
    if (enable_b && write_b) begin
      memory[address_b] <= (memory[address_b] & ~mask_b) | (data_b & mask_b);
      if (read_b)
        read_word_b <= (memory[address_b] & ~mask_b) | (data_b & mask_b);
    end else if (enable_b && read_b) begin
      read_word_b <= stored(address_b);
    end
  end

  assign A_DOUT = read_word_a;
  assign B_DOUT = read_word_b;

  // PIN RULES
  // The datasheet requires *_DLY tied to 1, and allows no access in the cycle before and the
  // cycle after a change of *_BIST_EN. The switch check of a port starts once its BIST_EN has
  // been low at two edges in a row, because the pin registers hold random values until the
  // first edge of reset.
  reg armed_a;
  reg armed_b;
  reg last_bist_en_a;
  reg last_bist_en_b;
  reg last_men_a;
  reg last_men_b;
  reg last_bist_men_a;
  reg last_bist_men_b;

  initial begin
    armed_a = 1'b0;
    armed_b = 1'b0;
    last_bist_en_a = 1'b1;
    last_bist_en_b = 1'b1;
  end

  always @(posedge A_CLK) begin
    if (A_DLY !== 1'b1)
      $error("%m: A_DLY must be tied to 1");
    if (armed_a && A_BIST_EN != last_bist_en_a && (last_men_a || last_bist_men_a || A_MEN || A_BIST_MEN))
      $error("%m: port A access next to a change of A_BIST_EN");
    if (!A_BIST_EN && !last_bist_en_a)
      armed_a <= 1'b1;
    last_bist_en_a <= A_BIST_EN;
    last_men_a <= A_MEN;
    last_bist_men_a <= A_BIST_MEN;
  end

  always @(posedge B_CLK) begin
    if (B_DLY !== 1'b1)
      $error("%m: B_DLY must be tied to 1");
    if (armed_b && B_BIST_EN != last_bist_en_b && (last_men_b || last_bist_men_b || B_MEN || B_BIST_MEN))
      $error("%m: port B access next to a change of B_BIST_EN");
    if (!B_BIST_EN && !last_bist_en_b)
      armed_b <= 1'b1;
    last_bist_en_b <= B_BIST_EN;
    last_men_b <= B_MEN;
    last_bist_men_b <= B_BIST_MEN;
  end

endmodule
