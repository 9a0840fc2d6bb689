// Simulation model of the SG13G2 512 x 32 single-port SRAM with BIST port, written from the kit's datasheet.
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,       // recommended tie to 1, no effect in the model
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  reg [31:0] memory [0:511];
  reg [31:0] read_word;

  // BIST MULTIPLEXER
  wire        clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] mask    = A_BIST_EN ? A_BIST_BM : A_BM;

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
            || fault_word < 0 || fault_word > 511 || fault_bit < 0 || fault_bit > 31)
          $error("%m: +sram_fault needs +sram_fault_word (0 to 511) and +sram_fault_bit (0 to 31)");
        $display("%m: word %0d bit %0d stuck at 1", fault_word, fault_bit);
      end
    end
  end

  function automatic [31:0] stored(input [8:0] where);
    stored = memory[where];
    if (faulty && where == fault_word[8:0])
      stored[fault_bit] = 1'b1;
  endfunction

  // OPERATIONS
  // A write-through returns the word being written, as the datasheet's timing diagram shows.
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= (memory[address] & ~mask) | (data & mask);
      if (read)
        read_word <= (memory[address] & ~mask) | (data & mask);
    end else if (enable && read) begin
      read_word <= stored(address);
    end
  end

  assign A_DOUT = read_word;

  // BIST_EN SWITCH
  // The datasheet allows no access in the cycle before and the cycle after a change of
  // A_BIST_EN. The check starts once A_BIST_EN has been low at two edges in a row, because
  // the pin registers hold random values until the first edge of reset.
  reg armed;
  reg last_bist_en;
  reg last_men;
  reg last_bist_men;

  initial begin
    armed = 1'b0;
    last_bist_en = 1'b1;
  end

  always @(posedge A_CLK) begin
    if (armed && A_BIST_EN != last_bist_en && (last_men || last_bist_men || A_MEN || A_BIST_MEN))
      $error("%m: access next to a change of A_BIST_EN");
    if (!A_BIST_EN && !last_bist_en)
      armed <= 1'b1;
    last_bist_en <= A_BIST_EN;
    last_men <= A_MEN;
    last_bist_men <= A_BIST_MEN;
  end

endmodule
