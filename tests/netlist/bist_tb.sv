`timescale 1ns / 1ps

module bist_tb;

  localparam realtime PERIOD = 8.316;
  localparam realtime RING_PERIOD = 100.0;
  localparam realtime INPUT_DELAY = 3.3;
  localparam int SWEEP_LIMIT = 400;        // cycles from reset release to hit_ready
  localparam int BIST_LIMIT = 12000;       // cycles from mbist_en to mbist_done
  localparam int HOLD_CYCLES = 20;

  // PORTS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic mbist_en = 1'b0;
  wire  hit_ready;
  wire  trk_ready;
  wire  [63:0] res_data;
  wire  res_valid;
  wire  [127:0] pt_out_data;
  wire  pt_out_valid;
  wire  [7:0] ring_out_data;
  wire  ring_out_valid;
  wire  mbist_done;
  wire  mbist_fail;
  wire  [7:0] scan_out;

  bpe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hit_data       (48'h0),
    .hit_valid      (1'b0),
    .hit_ready      (hit_ready),
    .trk_data       (64'h0),
    .trk_valid      (1'b0),
    .trk_ready      (trk_ready),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_ready      (1'b1),
    .pt_in_data     (128'h0),
    .pt_in_valid    (1'b0),
    .pt_out_data    (pt_out_data),
    .pt_out_valid   (pt_out_valid),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'h0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .mbist_en       (mbist_en),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h0),
    .scan_out       (scan_out)
  );

`ifdef STUCK_BIT
  // The edited memory model holds one cell stuck in the macro that this include names.
  `include "stuck_cell.svh"
  localparam bit EXPECT_FAIL = 1'b1;
`else
  localparam bit EXPECT_FAIL = 1'b0;
`endif

  // CLOCKS
  always #(PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // FIRST MISCOMPARE
  int cycle = 0;
  int fail_cycle = -1;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (mbist_fail === 1'b1 && fail_cycle < 0) fail_cycle <= cycle;
  end

  // WATCHDOG
  string phase = "reset";
  initial begin
    #(PERIOD * (2 * SWEEP_LIMIT + BIST_LIMIT + HOLD_CYCLES + 100));
    $fatal(1, "BIST %s FAIL: watchdog in phase '%s'", EXPECT_FAIL ? "STUCK BIT" : "CLEAN", phase);
  end

  // SEQUENCE
  initial begin
    int start;
    int sweep_cycles;
    int bist_cycles;
    int exit_cycles;

    repeat (10) @(posedge clk);
    #(INPUT_DELAY);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    start = cycle;
    phase = "clear sweep after reset";
    @(posedge clk iff hit_ready === 1'b1);
    sweep_cycles = cycle - start;
    check(mbist_done === 1'b0 && mbist_fail === 1'b0, "mbist_done or mbist_fail is not 0 before BIST");

    #(INPUT_DELAY);
`ifdef STUCK_BIT
    $display("stuck cell: %s", STUCK_CELL);
`endif
    mbist_en = 1'b1;
    start = cycle;
    phase = "BIST";
    @(posedge clk iff mbist_done === 1'b1);
    bist_cycles = cycle - start;
    $display("mbist_done after %0d cycles, mbist_fail %b, first miscompare %s", bist_cycles, mbist_fail,
             fail_cycle < 0 ? "none" : $sformatf("%0d cycles after mbist_en", fail_cycle - start));
    check(bist_cycles <= BIST_LIMIT, $sformatf("BIST took %0d cycles", bist_cycles));

    // Both results hold while mbist_en stays high.
    phase = "BIST result";
    repeat (HOLD_CYCLES) begin
      @(posedge clk);
      check(mbist_done === 1'b1, "mbist_done fell while mbist_en was high");
      check(mbist_fail === EXPECT_FAIL, $sformatf("mbist_fail is %b, expected %b", mbist_fail, EXPECT_FAIL));
    end
    check(hit_ready === 1'b0 && trk_ready === 1'b0, "a ready is high during BIST");

    #(INPUT_DELAY);
    mbist_en = 1'b0;
    start = cycle;
    phase = "clear sweep after BIST";
    repeat (2) @(posedge clk);
    #(INPUT_DELAY);
    check(mbist_done === 1'b0 && mbist_fail === 1'b0, "mbist_done or mbist_fail stays high after mbist_en fell");
    @(posedge clk iff hit_ready === 1'b1);
    exit_cycles = cycle - start;
    check(trk_ready === 1'b1, "trk_ready did not rise with hit_ready after BIST");

    $display("reset to hit_ready %0d cycles, BIST %0d cycles, mbist_en low to hit_ready %0d cycles",
             sweep_cycles, bist_cycles, exit_cycles);
    if (errors == 0) $display("BIST %s PASS", EXPECT_FAIL ? "STUCK BIT" : "CLEAN");
    else $display("BIST %s FAIL: %0d errors", EXPECT_FAIL ? "STUCK BIT" : "CLEAN", errors);
    $finish;
  end

endmodule
