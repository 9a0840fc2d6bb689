`timescale 1ns / 1ps

module scan_shift_tb;

  localparam realtime PERIOD = 40.0;         // both clocks in shift
  localparam realtime RING_OFFSET = 10.0;    // ring_clk rises this long after clk
  localparam realtime INPUT_DELAY = 16.0;
  localparam realtime SAMPLE_AHEAD = 2.0;
  localparam realtime CLOCK_PROBE = 5.0;     // into the high phase
  localparam int EXTRA_BITS = 64;            // per pattern beyond the longest chain
  localparam int CAPTURE_ROUNDS = 4;
  localparam int REPORT_LIMIT = 8;           // mismatches printed per chain and phase

  // PORTS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  logic [47:0] hit_data = '0;
  logic hit_valid = 1'b0;
  wire  hit_ready;
  logic [63:0] trk_data = '0;
  logic trk_valid = 1'b0;
  wire  trk_ready;
  wire  [63:0] res_data;
  wire  res_valid;
  logic res_ready = 1'b0;
  logic [127:0] pt_in_data = '0;
  logic pt_in_valid = 1'b0;
  wire  [127:0] pt_out_data;
  wire  pt_out_valid;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  wire  [7:0] ring_out_data;
  wire  ring_out_valid;
  logic mbist_en = 1'b0;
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

  // Chain lengths and the D, Q and CLK pins of every position, traced from the netlist
  `include "chains.svh"

  localparam int RING_CHAIN = CHAIN_COUNT - 1;

  // CLOCKS
  initial begin
    #(PERIOD / 2);
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(PERIOD / 2 + RING_OFFSET);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // BOOKKEEPING
  bit sent [CHAIN_COUNT][$];
  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int errors = 0;

  function automatic bit pattern_bit(input int pattern, input int cycle);
    return pattern == 0 ? bit'((cycle / 2) % 2) : bit'($urandom_range(1));
  endfunction

  function automatic string pattern_name(input int pattern);
    return pattern == 0 ? "0011" : "random";
  endfunction

  function automatic bit in_domain(input int chain, input bit ring);
    return (chain == RING_CHAIN) == ring;
  endfunction

  task automatic wait_edge(input bit ring);
    if (ring) @(posedge ring_clk);
    else @(posedge clk);
  endtask

  // FLUSH
  // A bit driven after shift edge k must be seen at scan_out after edge k + L, for a chain of L flops.
  task automatic flush(input bit ring, input int pattern);
    int reported [CHAIN_COUNT] = '{default: 0};
    for (int cycle = 0; cycle < CHAIN_LONGEST + EXTRA_BITS; cycle++) begin
      wait_edge(ring);
      #(INPUT_DELAY);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (in_domain(chain, ring)) begin
          scan_in[chain] = pattern_bit(pattern, cycle);
          sent[chain].push_back(scan_in[chain]);
        end
      end

      #(PERIOD - INPUT_DELAY - SAMPLE_AHEAD);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int index = sent[chain].size() - 1 - CHAIN_LENGTH[chain];
        if (in_domain(chain, ring) && index >= 0) begin
          logic expected = sent[chain][index] ^ CHAIN_FLUSH_INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (++reported[chain] <= REPORT_LIMIT) begin
              $error("chain %0d: bit %0d (%s) came out as %b, expected %b", chain, index,
                     pattern_name(index / (CHAIN_LONGEST + EXTRA_BITS)), scan_out[chain], expected);
            end
          end
        end
      end
    end
  endtask

  // CAPTURE
  logic [CHAIN_LONGEST-1:0] expected [CHAIN_COUNT];
  logic [CHAIN_LONGEST-1:0] shifted [CHAIN_COUNT];
  logic [CHAIN_LONGEST-1:0] q_before [CHAIN_COUNT];
  logic [CHAIN_LONGEST-1:0] d_before [CHAIN_COUNT];
  logic [CHAIN_LONGEST-1:0] scan_d_before [CHAIN_COUNT];
  logic [CHAIN_LONGEST-1:0] clocked [CHAIN_COUNT];

  realtime capture_edge;

  // Samples D and Q ahead of the capture edge and the clock pins in the high phase after it.
  // A flop whose clock gate stays closed keeps its Q.
  task automatic capture(input bit ring);
    #(capture_edge + (ring ? RING_OFFSET : 0.0) - SAMPLE_AHEAD - $realtime);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (in_domain(chain, ring)) begin
        d_before[chain] = chain_d[chain];
        scan_d_before[chain] = chain_scan_d[chain];
        q_before[chain] = chain_q[chain];
      end
    end

    #(SAMPLE_AHEAD + CLOCK_PROBE);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (in_domain(chain, ring)) begin
        clocked[chain] = chain_clock[chain];
        for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
          expected[chain][position] = clocked[chain][position] === 1'b1 ? d_before[chain][position] :
                                      clocked[chain][position] === 1'b0 ? q_before[chain][position] : 1'bx;
          shifted[chain][position] = clocked[chain][position] === 1'b1 ? scan_d_before[chain][position] : 1'bx;
        end
      end
    end
  endtask

  // UNLOAD
  // The first sample is taken before the first shift edge and shows the last position. Random bits
  // shifted in at the same time are the state of the next capture.
  int unloaded [CHAIN_COUNT];
  int unknown [CHAIN_COUNT];
  int capture_mismatches [CHAIN_COUNT];
  logic [CHAIN_LONGEST-1:0] told_from_shift [CHAIN_COUNT] = '{default: '0};

  task automatic unload(input bit ring);
    int length = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (in_domain(chain, ring) && CHAIN_LENGTH[chain] > length) begin
        length = CHAIN_LENGTH[chain];
      end
    end

    #(capture_edge + PERIOD + (ring ? RING_OFFSET : 0.0) - SAMPLE_AHEAD - $realtime);
    for (int cycle = 0; cycle < length; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int position = CHAIN_LENGTH[chain] - 1 - cycle;
        if (in_domain(chain, ring) && position >= 0) begin
          logic seen = scan_out[chain] ^ chain_unload_inverted[chain][position];
          logic want = expected[chain][position];
          if ($isunknown(want)) begin
            unknown[chain]++;
          end else begin
            unloaded[chain]++;
            if (!$isunknown(shifted[chain][position]) && want !== shifted[chain][position]) begin
              told_from_shift[chain][position] = 1'b1;
            end
            if (seen !== want) begin
              capture_mismatches[chain]++;
              if (capture_mismatches[chain] <= REPORT_LIMIT) begin
                $error("chain %0d, capture: position %0d came out as %b, expected %b (D %b, Q %b, CLK %b)",
                       chain, position, seen, want, d_before[chain][position], q_before[chain][position],
                       clocked[chain][position]);
              end
            end
          end
        end
      end
      #(SAMPLE_AHEAD + INPUT_DELAY);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (in_domain(chain, ring)) scan_in[chain] = $urandom_range(1);
      end
      #(PERIOD - INPUT_DELAY - SAMPLE_AHEAD);
    end
  endtask

  // SEQUENCE
  initial begin
    $display("scan shift: %0d chains, longest %0d", CHAIN_COUNT, CHAIN_LONGEST);
    repeat (4) @(posedge clk);
    #(INPUT_DELAY);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    fork
      begin
        flush(1'b0, 0);
        flush(1'b0, 1);
      end
      begin
        flush(1'b1, 0);
        flush(1'b1, 1);
      end
    join

    // Each round has one capture edge on each clock with scan_en low and the functional inputs random.
    for (int round = 0; round < CAPTURE_ROUNDS; round++) begin
      @(posedge clk);
      #(INPUT_DELAY);
      capture_edge = $realtime - INPUT_DELAY + PERIOD;
      scan_en = 1'b0;
      hit_data = {$urandom, $urandom};
      hit_valid = $urandom_range(1);
      trk_data = {$urandom, $urandom};
      trk_valid = $urandom_range(1);
      res_ready = $urandom_range(1);
      pt_in_data = {$urandom, $urandom, $urandom, $urandom};
      pt_in_valid = $urandom_range(1);
      ring_in_data = $urandom;
      ring_in_valid = $urandom_range(1);
      fork
        capture(1'b0);
        capture(1'b1);
      join

      #(capture_edge + INPUT_DELAY - $realtime);
      scan_en = 1'b1;
      fork
        unload(1'b0);
        unload(1'b1);
      join
    end

    // RESULTS
    $display("chain  clock     length  flush bits  mismatches  capture bits  unknown  mismatches  flops told from a shift");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("%5d  %s  %6d  %10d  %10d  %12d  %7d  %10d  %23d", chain,
               chain == RING_CHAIN ? "ring_clk" : "clk     ", CHAIN_LENGTH[chain], compared[chain],
               mismatches[chain], unloaded[chain], unknown[chain], capture_mismatches[chain],
               $countones(told_from_shift[chain]));
      errors += mismatches[chain] + capture_mismatches[chain];
      if (compared[chain] != 2 * (CHAIN_LONGEST + EXTRA_BITS) - CHAIN_LENGTH[chain]) begin
        $error("chain %0d: %0d flush bits compared", chain, compared[chain]);
        errors++;
      end
      if (unloaded[chain] == 0 || told_from_shift[chain] == '0) begin
        $error("chain %0d: the capture cannot be told from a shift", chain);
        errors++;
      end
    end
    if (errors == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * ((CAPTURE_ROUNDS + 3) * (CHAIN_LONGEST + EXTRA_BITS)));
    $fatal(1, "SCAN SHIFT FAIL: watchdog");
  end

endmodule
