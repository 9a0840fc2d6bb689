// BIST interface beside one macro: drives its BIST pins and compares what it reads.
module bpe_bist_port #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bist_en,
  input  logic                 bist_clear,
  input  logic                 bist_write,
  input  logic                 bist_read,
  input  logic [8:0]           bist_addr,
  input  logic                 bist_data,
  output logic                 pin_en,
  output logic                 pin_write,
  output logic                 pin_read,
  output logic [ADDR_BITS-1:0] pin_addr,
  output logic [DATA_BITS-1:0] pin_data,
  input  logic [DATA_BITS-1:0] read_data,  // the lane's register behind the macro output
  output logic                 busy,
  output logic                 fail
);

  logic in_range;
  logic data_polarity;

  // The histogram is half the size of the table and ignores the upper addresses.
  assign in_range = (bist_addr >> ADDR_BITS) == 9'd0;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_en <= 1'b0;
      pin_write <= 1'b0;
      pin_read <= 1'b0;
      pin_addr <= '0;
      data_polarity <= 1'b0;
    end else begin
      pin_en <= bist_en;
      pin_write <= bist_write && in_range;
      pin_read <= bist_read && in_range;
      pin_addr <= bist_addr[ADDR_BITS-1:0];
      data_polarity <= bist_data;
    end
  end

  assign pin_data = {DATA_BITS{data_polarity}};

  // COMPARE
  // The macro samples the read one edge after the pin registers, and the lane registers
  // its output one edge later, so the expected polarity travels two stages behind the pins.
  logic check_sampled;
  logic check_registered;
  logic expect_sampled;
  logic expect_registered;
  logic mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_sampled <= 1'b0;
      check_registered <= 1'b0;
    end else begin
      check_sampled <= pin_read;
      check_registered <= check_sampled;
    end
  end

  always_ff @(posedge clk) begin
    expect_sampled <= data_polarity;
    expect_registered <= expect_sampled;
  end

  assign mismatch = read_data != {DATA_BITS{expect_registered}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (check_registered && mismatch) begin
      fail <= 1'b1;
    end
  end

  assign busy = pin_en || pin_write || pin_read || check_sampled || check_registered;

  // A write-through would return the written word and hide a fault.
  property no_write_through;
    @(posedge clk) disable iff (!rst_n) !(bist_write && bist_read);
  endproperty

  assert property (no_write_through)
    else $error("BIST write and read in one cycle");

endmodule
