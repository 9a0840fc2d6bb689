// Reset synchronizer with asynchronous assertion and two-flop release.
module bpe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic release_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      release_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      release_n <= meta;
    end
  end

  // Scan needs the reset straight from the port. A library multiplexer, kept through synthesis,
  // is the root of the reset tree, so that no glitch can come from logic that synthesis builds.
  sg13g2_mux2_1 u_select (
    .X  (rst_sync_n),
    .A0 (release_n),
    .A1 (rst_n),
    .S  (test_mode)
  );

endmodule
