// Readout bus carried across the block in two register stages.
module bpe_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [127:0] pt_out_data,
  output logic         pt_out_valid
);

  logic         first_valid;
  logic [127:0] first_data;
  logic         first_clk;
  logic         second_clk;

  // VALID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      pt_out_valid <= 1'b0;
    end else begin
      first_valid <= pt_in_valid;
      pt_out_valid <= first_valid;
    end
  end

  // DATA
  bpe_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (pt_in_valid),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= pt_in_data;
  end

  bpe_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (first_valid),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    pt_out_data <= first_data;
  end

endmodule
