`timescale 1ns / 1ps

module xprop_tb;

  localparam realtime PERIOD = 8.316;
  localparam realtime RING_PERIOD = 100.0;
  localparam realtime INPUT_DELAY = 3.3;
  localparam realtime RING_INPUT_DELAY = 40.0;
  localparam int RESET_CYCLES = 40;        // core cycles with rst_n low, over three ring cycles
  localparam int RUN_CYCLES = 600;         // core cycles after the release, past the clear sweep
  localparam int REPORT_LIMIT = 4;         // unknown samples printed per output

  // PORTS
  // Every input but the clocks and the static test pins starts unknown.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;
  logic [47:0] hit_data;
  logic hit_valid;
  wire  hit_ready;
  logic [63:0] trk_data;
  logic trk_valid;
  wire  trk_ready;
  wire  [63:0] res_data;
  wire  res_valid;
  logic res_ready;
  logic [127:0] pt_in_data;
  logic pt_in_valid;
  wire  [127:0] pt_out_data;
  wire  pt_out_valid;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  wire  [7:0] ring_out_data;
  wire  ring_out_valid;
  logic mbist_en;
  wire  mbist_done;
  wire  mbist_fail;

  bpe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hit_data       (hit_data),
    .hit_valid      (hit_valid),
    .hit_ready      (hit_ready),
    .trk_data       (trk_data),
    .trk_valid      (trk_valid),
    .trk_ready      (trk_ready),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .pt_in_data     (pt_in_data),
    .pt_in_valid    (pt_in_valid),
    .pt_out_data    (pt_out_data),
    .pt_out_valid   (pt_out_valid),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .mbist_en       (mbist_en),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  always #(PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // CONTROL OUTPUTS
  localparam int CORE_OUTPUTS = 6;
  localparam string CORE_NAMES [CORE_OUTPUTS] = '{"hit_ready", "trk_ready", "res_valid", "pt_out_valid",
                                                  "mbist_done", "mbist_fail"};
  wire [CORE_OUTPUTS-1:0] core_outputs = {mbist_fail, mbist_done, pt_out_valid, res_valid, trk_ready, hit_ready};

  bit checking = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;
  int unknown [CORE_OUTPUTS + 1];
  int errors = 0;

  // Outputs change on the rising edge, so they are sampled at the falling edge.
  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      for (int output_index = 0; output_index < CORE_OUTPUTS; output_index++) begin
        if ($isunknown(core_outputs[output_index]) && ++unknown[output_index] <= REPORT_LIMIT) begin
          $error("%s is %b at %0t", CORE_NAMES[output_index], core_outputs[output_index], $realtime);
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_samples++;
      if ($isunknown(ring_out_valid) && ++unknown[CORE_OUTPUTS] <= REPORT_LIMIT) begin
        $error("ring_out_valid is %b at %0t", ring_out_valid, $realtime);
      end
    end
  end

  // SEQUENCE
  // The links go idle inside the reset, since a valid that is unknown after it would rightly spread.
  // The data buses stay unknown to the end.
  initial begin
    int ready_cycle;

    $timeformat(-9, 3, " ns", 0);
    ready_cycle = -1;
    repeat (3) @(posedge clk);
    #(INPUT_DELAY);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    @(posedge clk);
    #(INPUT_DELAY);
    checking = 1'b1;
    hit_valid = 1'b0;
    trk_valid = 1'b0;
    res_ready = 1'b1;
    pt_in_valid = 1'b0;
    mbist_en = 1'b0;
    @(posedge ring_clk);
    #(RING_INPUT_DELAY);
    ring_in_valid = 1'b0;

    repeat (RESET_CYCLES) @(posedge clk);
    #(INPUT_DELAY);
    rst_n = 1'b1;
    fork
      begin
        @(posedge ring_clk);
        #(RING_INPUT_DELAY);
        ring_rst_n = 1'b1;
      end
    join_none
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(posedge clk);
      if (ready_cycle < 0 && hit_ready === 1'b1) ready_cycle = cycle;
    end

    // RESULTS
    for (int output_index = 0; output_index <= CORE_OUTPUTS; output_index++) begin
      $display("%s: unknown in %0d of %0d samples",
               output_index < CORE_OUTPUTS ? CORE_NAMES[output_index] : "ring_out_valid",
               unknown[output_index], output_index < CORE_OUTPUTS ? core_samples : ring_samples);
      errors += unknown[output_index];
    end
    if (ready_cycle < 0 || trk_ready !== 1'b1) begin
      $error("hit_ready and trk_ready did not both rise after the clear sweep");
      errors++;
    end else begin
      $display("hit_ready rose at edge %0d after the release of rst_n", ready_cycle);
    end
    if (errors == 0) $display("XPROP PASS");
    else $display("XPROP FAIL: %0d errors", errors);
    $finish;
  end

endmodule
