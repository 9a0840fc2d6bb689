`timescale 1ns/1ps

`include "bpe_tb_model.sv"

module bpe_tb;

  import bpe_tb_model::*;

  // TIMING RULES
  localparam int PT_OFFSET = 1;           // pt_in sampled at edge n is on pt_out after edge n + 1
  localparam int RING_OFFSET = 0;         // a ring byte sampled at edge m is on ring_out after edge m
  localparam int SWEEP_EARLIEST = 250;    // ready after edge E2 + 250 at the earliest
  localparam int SWEEP_LATEST = 288;      // and by E2 + 288
  localparam int BIST_EXIT_LATEST = 460;  // a short request also waits for drains in progress
  localparam int BIST_CYCLES = 5136;      // mbist_en sampled high to mbist_done, from idle
  localparam int BIST_RESET_CYCLES = 5137;  // E2 to mbist_done, mbist_en high through reset
  localparam int PIPELINE_SETTLE = 14;    // BIST starts as from idle 14 edges after the last dispatch
  localparam int BIST_LATEST = 8000;
  localparam int RESULT_DEPTH = 4;
  localparam int DRAIN_OPS = 64;
  localparam int READY_SLACK = 8;         // a table command may hold back a hit for three cycles
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // PORTS
  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic [47:0]  hit_data;
  logic         hit_valid;
  logic         hit_ready;
  logic [63:0]  trk_data;
  logic         trk_valid;
  logic         trk_ready;
  logic [63:0]  res_data;
  logic         res_valid;
  logic         res_ready;
  logic [127:0] pt_in_data;
  logic         pt_in_valid;
  logic [127:0] pt_out_data;
  logic         pt_out_valid;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         mbist_en;
  logic         mbist_done;
  logic         mbist_fail;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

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

  // RUN CONTROL
  string  test_name;
  int     seed;
  real    period_ns;
  real    half_period;
  int     errors;
  longint watchdog_cycles;
  longint core_edge;
  longint ring_edge;
  event   core_tick;
  event   ring_tick;

  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR at %0.1f ns, cycle %0d: %s", $realtime, core_edge, text);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  longint unsigned prng;

  function automatic int unsigned rand32();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 7);
    prng = prng ^ (prng << 17);
    return prng[63:32];
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (rand32() % 100) < percent;
  endfunction

  // CORE MODEL
  localparam int FREE = 0;
  localparam int OPEN = 1;
  localparam int CLOSING = 2;

  int          slot_state [TAGS];
  logic [63:0] slot_rec [TAGS];
  int          slot_hits [TAGS];
  int          slot_hist [TAGS][LANES][BINS];
  bit          pend_valid;
  logic [63:0] pend_rec;
  longint      pend_edge;
  logic [63:0] expected_results [$];
  int          discards;
  bit          refused_flag;
  logic [31:0] table_word [LANES][512];
  bit          table_known [LANES][512];
  longint      hit_block_until;
  longint      last_slot_edge;        // dispatch edge of the last hypothesis slot reserved
  longint      last_hit_edge;         // edge that accepted the last hit with hypotheses
  bit          drain_waits;
  longint      drain_earliest;
  int          closes_seen;
  int          heavy_results;
  int          hits_accepted;
  int          hits_counted;
  int          hits_discarded;
  int          results_taken;
  longint      result_edges [$];
  logic [63:0] result_log [$];

  function automatic void model_clear_window(int tag);
    for (int l = 0; l < LANES; l++)
      for (int b = 0; b < BINS; b++)
        slot_hist[tag][l][b] = 0;
  endfunction

  function automatic void model_open(logic [63:0] rec);
    int tag;
    tag = rec_tag(rec);
    slot_state[tag] = OPEN;
    slot_rec[tag] = rec;
    slot_hits[tag] = 0;
    model_clear_window(tag);
  endfunction

  // Closing slots have started their drains by the time any later hit is accepted.
  function automatic void model_settle(longint edge_now);
    for (int t = 0; t < TAGS; t++)
      if (slot_state[t] == CLOSING)
        slot_state[t] = FREE;
    if (pend_valid && slot_state[rec_tag(pend_rec)] == FREE && pend_edge < edge_now) begin
      model_open(pend_rec);
      pend_valid = 0;
    end
  endfunction

  function automatic void model_core_reset();
    for (int t = 0; t < TAGS; t++) begin
      slot_state[t] = FREE;
      model_clear_window(t);
    end
    pend_valid = 0;
    expected_results.delete();
    discards = 0;
    refused_flag = 0;
    hit_block_until = 0;
    last_slot_edge = 0;
    drain_waits = 0;
  endfunction

  // Drains already started keep their results. Tables are undefined after BIST.
  function automatic void model_bist_entry();
    for (int t = 0; t < TAGS; t++) begin
      slot_state[t] = FREE;
      model_clear_window(t);
    end
    pend_valid = 0;
    drain_waits = 0;
    hit_block_until = 0;
    foreach (table_known[l, a])
      table_known[l][a] = 0;
  endfunction

  function automatic logic [63:0] model_result(int tag);
    longint sums [BINS];
    for (int b = 0; b < BINS; b++) begin
      sums[b] = 0;
      for (int l = 0; l < LANES; l++)
        sums[b] += slot_hist[tag][l][b];
    end
    return result_word(slot_rec[tag], slot_hits[tag], sums);
  endfunction

  function automatic void model_hit(logic [47:0] hit, longint n);
    int tag;
    int lane;
    int index;
    int bin;
    logic [63:0] result;
    tag = hit_tag(hit);
    model_settle(n);
    hits_accepted++;
    if (slot_state[tag] != OPEN || rec_gen(slot_rec[tag]) != hit_gen(hit)) begin
      if (discards < 65535)
        discards++;
      hits_discarded++;
      return;
    end
    if (!hit_empty(hit)) begin
      hits_counted++;
      slot_hits[tag]++;
      if (hit_block_until < n)
        hit_block_until = n;
      last_slot_edge = n + SLOTS + 2;
      last_hit_edge = n;
      for (int h = 0; h < 16; h++) begin
        lane = h % LANES;
        index = table_index(slot_rec[tag], hit, h / LANES);
        if (!table_known[lane][index])
          fail($sformatf("bench: hit uses table word %0d of lane %0d, which was never loaded", index, lane));
        if (hypothesis(slot_rec[tag], hit, table_word[lane][index], bin))
          if (slot_hist[tag][lane][bin] < 65535)
            slot_hist[tag][lane][bin]++;
      end
    end
    if (hit_last(hit)) begin
      result = model_result(tag);
      if (result[36:16] > 21'd131071)
        heavy_results++;
      expected_results.push_back(result);
      slot_state[tag] = CLOSING;
      closes_seen++;

      // The drain's 64 operations follow the closing word's own slots, and the next hit's
      // slots follow the drain.
      drain_earliest = (last_slot_edge + 1 > n + 1) ? last_slot_edge + 1 : n + 1;
      drain_waits = expected_results.size() > RESULT_DEPTH;
      hit_block_until = drain_waits ? NEVER : drain_earliest + DRAIN_OPS - SLOTS - 3;
    end
  endfunction

  function automatic void model_record(logic [63:0] rec, longint n);
    int tag;
    if (pend_valid) begin
      tag = rec_tag(pend_rec);
      if (slot_state[tag] == CLOSING)
        slot_state[tag] = FREE;
      if (slot_state[tag] == OPEN)
        fail("track record accepted while the one-entry register waits for an open slot");
      else if (pend_edge >= n - 1)
        fail("track record accepted in the cycle after the previous one");
      model_open(pend_rec);
    end
    pend_valid = 1;
    pend_rec = rec;
    pend_edge = n;
  endfunction

  // A waiting drain may take the entry that this pop frees, starting at the pop edge at the earliest.
  function automatic void model_taken(logic [63:0] res, longint n);
    logic [63:0] expected;
    results_taken++;
    if (result_log.size() < 4096)
      result_log.push_back(res);
    result_edges.push_back(n);
    if (expected_results.size() == 0) begin
      fail($sformatf("result %s taken, none expected", result_text(res)));
      return;
    end
    expected = expected_results.pop_front();
    if (res !== expected)
      fail($sformatf("result %h (%s), expected %h (%s)", res, result_text(res), expected,
                     result_text(expected)));
    if (drain_waits) begin
      drain_waits = 0;
      if (n > drain_earliest)
        drain_earliest = n;
      hit_block_until = drain_earliest + DRAIN_OPS - SLOTS - 3;
    end
  endfunction

  function automatic logic [31:0] model_status(bit sweep);
    logic [31:0] status;
    status = '0;
    status[15:0] = discards[15:0];
    for (int t = 0; t < TAGS; t++)
      status[16 + t] = slot_state[t] == OPEN;
    status[20] = refused_flag;
    status[21] = sweep;
    return status;
  endfunction

  // STIMULUS QUEUES
  typedef struct packed {
    logic        junk;
    logic [47:0] data;
    logic [31:0] record;    // id of the record that must be accepted first, or all ones
    logic [15:0] idle;
  } hit_item_t;

  typedef struct packed {
    logic [63:0] data;
    logic [31:0] id;
    logic [31:0] after_hits;
    logic [15:0] idle;
  } track_item_t;

  hit_item_t   hit_queue [$];
  track_item_t track_queue [$];
  longint      record_edge [$];
  int          sender_gen [TAGS];
  bit          hit_busy;
  bit          track_busy;
  int          track_current;
  int          hits_sent;
  int          hit_gap_percent;
  int          dependency_margin;
  int          res_mode;             // 0 ready, 1 random, 2 held low, 3 alternating, 4 bursts
  int          res_percent;
  int          res_burst;
  bit          res_level;
  int          pt_percent;

  function automatic int push_record(logic [63:0] rec, int idle = 0, int after_hits = 0);
    track_item_t item;
    item.data = rec;
    item.id = record_edge.size();
    item.after_hits = after_hits;
    item.idle = idle;
    record_edge.push_back(-1);
    track_queue.push_back(item);
    return item.id;
  endfunction

  function automatic void push_hit(logic [47:0] hit, int record, int idle = 0);
    hit_item_t item;
    item.junk = 0;
    item.data = hit;
    item.record = record;
    item.idle = idle;
    hit_queue.push_back(item);
  endfunction

  function automatic void push_junk(logic [47:0] hit, int idle = 0);
    hit_item_t item;
    item.junk = 1;
    item.data = hit;
    item.record = '1;
    item.idle = idle;
    hit_queue.push_back(item);
  endfunction

  // A junk word gets a tag and gen at the moment it is offered, chosen so that it is discarded.
  function automatic bit junk_target(inout logic [47:0] hit);
    int tag;
    int gen;
    bit clash;
    for (int tries = 0; tries < 8; tries++) begin
      tag = urange(0, TAGS - 1);
      gen = (slot_state[tag] == OPEN) ? 1 - rec_gen(slot_rec[tag]) : urange(0, 1);
      clash = pend_valid && rec_tag(pend_rec) == tag && rec_gen(pend_rec) == gen;
      clash |= trk_valid && rec_tag(trk_data) == tag && rec_gen(trk_data) == gen;
      if (!clash) begin
        hit[30:29] = tag[1:0];
        hit[31] = gen[0];
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic logic [63:0] next_record(int tag, int window_start, int bin_shift, int entry_y,
                                              int depth_scale, int dir_bin);
    sender_gen[tag] = 1 - sender_gen[tag];
    return make_record(window_start, bin_shift, entry_y, depth_scale, dir_bin, tag, sender_gen[tag]);
  endfunction

  // CORE MONITOR AND DRIVERS
  localparam int PH_RESET = 0;
  localparam int PH_SWEEP = 1;
  localparam int PH_RUN = 2;
  localparam int PH_BIST = 3;

  int          phase;
  bit          checks_on;
  bit          sweep_after_reset;
  longint      sweep_start;
  longint      ready_edge;
  longint      bist_start;
  bit          bist_from_reset;
  bit          bist_from_sweep;
  bit          bist_exact;            // the test knows every result and hit that the start waits for
  bit          memory_faulty;         // a table word read back differently from what was written
  longint      last_result_edge;      // edge after which a result entered the empty result FIFO
  longint      release_count;
  longint      last_reset_edge;
  int          mbist_low_count;
  bit          done_seen;
  bit          fail_seen;
  bit          sweep_late_reported;
  bit          hit_ready_q;
  bit          trk_ready_q;
  bit          res_valid_q;
  logic [63:0] res_data_q;
  bit          pt_valid_hist [8];
  logic [127:0] pt_data_hist [8];
  bit          pt_carried_hist [8];
  bit          pt_have_last;
  logic [127:0] pt_last;

  // Work in progress moves the start of the March: a drain's result must be in the FIFO, and the
  // last operation in the dispatch register (edge 4 after a hit, the sampling edge in the clear
  // sweep) must be 14 edges back.
  function automatic void check_bist_time();
    longint start;
    longint expected;
    string origin;
    origin = bist_from_reset ? "E2" : "mbist_en";
    if (bist_from_reset) begin
      expected = bist_start + BIST_RESET_CYCLES;
    end else begin
      start = bist_start;
      if (last_result_edge > start)
        start = last_result_edge;
      if (last_hit_edge + SLOTS + 2 + PIPELINE_SETTLE > start)
        start = last_hit_edge + SLOTS + 2 + PIPELINE_SETTLE;
      if (bist_from_sweep && bist_start + PIPELINE_SETTLE > start)
        start = bist_start + PIPELINE_SETTLE;
      expected = start + BIST_CYCLES;
    end
    $display("bpe_tb: mbist_done %0d cycles after %s, %0d after the last result, %0d after the last hit",
             core_edge - bist_start, origin, core_edge - last_result_edge, core_edge - last_hit_edge);
    if (bist_exact || bist_from_reset) begin
      if (core_edge != expected)
        fail($sformatf("mbist_done %0d cycles after %s, expected %0d", core_edge - bist_start, origin,
                       expected - bist_start));
    end else if (core_edge < expected) begin
      fail($sformatf("mbist_done %0d cycles after %s, expected %0d at the earliest", core_edge - bist_start,
                     origin, expected - bist_start));
    end
  endfunction

  always @(negedge clk) begin : core_side
    bit rst_at_edge;
    bit hit_transfer;
    bit track_transfer;
    bit res_transfer;
    int slot;
    bit expect_valid;
    hit_item_t hit_item;
    track_item_t track_item;

    core_edge++;
    rst_at_edge = rst_n;
    if (!rst_at_edge) begin
      release_count = 0;
      last_reset_edge = core_edge;
    end else begin
      release_count++;
    end
    if (core_edge > watchdog_cycles) begin
      fail("watchdog: the run did not finish in time");
      $display("BENCH FAIL");
      $finish;
    end

    // TRANSFERS AT THIS EDGE
    hit_transfer = checks_on && rst_at_edge && hit_valid && hit_ready_q;
    track_transfer = checks_on && rst_at_edge && trk_valid && trk_ready_q;
    res_transfer = checks_on && rst_at_edge && res_valid_q && res_ready;
    if (hit_transfer) begin
      model_hit(hit_data, core_edge);
      hit_busy = 0;
      hits_sent++;
    end
    if (track_transfer) begin
      model_record(trk_data, core_edge);
      record_edge[track_current] = core_edge;
      track_busy = 0;
    end
    if (res_transfer)
      model_taken(res_data_q, core_edge);

    // PHASES
    if (!rst_at_edge) begin
      phase = PH_RESET;
    end else if (phase == PH_RESET && release_count == 2) begin
      sweep_start = core_edge;
      sweep_after_reset = 1;
      sweep_late_reported = 0;
      phase = mbist_en ? PH_BIST : PH_SWEEP;
      bist_start = core_edge;
      bist_from_reset = 1;
      bist_from_sweep = 0;
    end else if ((phase == PH_RUN || phase == PH_SWEEP) && mbist_en) begin
      bist_from_sweep = phase == PH_SWEEP;
      phase = PH_BIST;
      bist_start = core_edge;
      bist_from_reset = 0;
      model_bist_entry();
    end else if (phase == PH_BIST && !mbist_en) begin
      phase = PH_SWEEP;
      sweep_start = core_edge;
      sweep_after_reset = 0;
      sweep_late_reported = 0;
    end
    mbist_low_count = mbist_en ? 0 : mbist_low_count + 1;
    if (phase != PH_BIST) begin
      done_seen = 0;
      fail_seen = 0;
    end

    // OUTPUT CHECKS
    if (checks_on) begin
      if (phase == PH_RESET || (phase == PH_SWEEP && sweep_after_reset)) begin
        if (res_valid)
          fail("res_valid high during core reset or the clear sweep after it");
      end
      if (phase == PH_RESET || (phase == PH_BIST && core_edge > bist_start)) begin
        if (hit_ready || trk_ready)
          fail("hit_ready or trk_ready high during reset or BIST");
      end
      if (phase == PH_SWEEP) begin
        if (hit_ready || trk_ready) begin
          if (!(hit_ready && trk_ready))
            fail("hit_ready and trk_ready did not rise together after the sweep");
          if (core_edge <= sweep_start + SWEEP_EARLIEST)
            fail($sformatf("ready %0d cycles after the sweep began, before 256 clears could pass",
                           core_edge - sweep_start));
          phase = PH_RUN;
          ready_edge = core_edge;
        end else if (core_edge > sweep_start + (sweep_after_reset ? SWEEP_LATEST : BIST_EXIT_LATEST)
                     && !sweep_late_reported) begin
          fail("hit_ready and trk_ready still low long after the clear sweep");
          sweep_late_reported = 1;
        end
      end
      if (phase == PH_RUN) begin
        if (hit_ready && core_edge <= hit_block_until)
          fail("hit_ready high where no hit may be accepted (hit spacing, drain or full result FIFO)");
        if (trk_ready && pend_valid && (pend_edge == core_edge || slot_state[rec_tag(pend_rec)] == OPEN))
          fail("trk_ready high while the one-entry record register is full");

        // nothing in the rules holds the links back here
        if (hit_valid && !hit_ready && !drain_waits && core_edge > ready_edge + READY_SLACK
            && core_edge > hit_block_until + READY_SLACK)
          fail("hit_ready low although a hit may be accepted");
        if (trk_valid && !trk_ready && core_edge > ready_edge + READY_SLACK
            && (!pend_valid || (slot_state[rec_tag(pend_rec)] == FREE
                                && pend_edge < core_edge - READY_SLACK)))
          fail("trk_ready low although the one-entry record register is empty");
      end
      if (res_valid && !res_valid_q)
        last_result_edge = core_edge;
      if (res_valid) begin
        if (expected_results.size() == 0)
          fail($sformatf("res_valid high with no result due (%s)", result_text(res_data)));
        else if (res_data !== expected_results[0])
          fail($sformatf("res_data %h (%s), head result %h (%s)", res_data, result_text(res_data),
                         expected_results[0], result_text(expected_results[0])));
      end

      // memory BIST outputs
      if (mbist_low_count >= 2 && (mbist_done !== 1'b0 || mbist_fail !== 1'b0))
        fail("mbist_done or mbist_fail high while mbist_en is low");
      if (phase == PH_BIST && mbist_en) begin
        if (mbist_fail === 1'b1 && !memory_faulty)
          fail("mbist_fail set, and every memory reads back what was written");
        if (done_seen && mbist_done !== 1'b1)
          fail("mbist_done fell while mbist_en is high");
        if (fail_seen && mbist_fail !== 1'b1)
          fail("mbist_fail fell while mbist_en is high");
        if (mbist_done === 1'b1 && !done_seen) begin
          done_seen = 1;
          check_bist_time();
          if (memory_faulty && mbist_fail !== 1'b1)
            fail("mbist_fail low at mbist_done, and a table word reads back with a stuck bit");
        end
        if (mbist_fail === 1'b1)
          fail_seen = 1;
      end

      // pass-through, sampled at this edge and due PT_OFFSET edges later
      slot = int'(core_edge % 8);
      pt_valid_hist[slot] = pt_in_valid;
      pt_data_hist[slot] = pt_in_data;
      pt_carried_hist[slot] = rst_at_edge && release_count >= 3;
      slot = int'((core_edge - PT_OFFSET) % 8);
      expect_valid = pt_carried_hist[slot] && pt_valid_hist[slot]
                     && last_reset_edge < core_edge - PT_OFFSET;
      if (pt_out_valid !== expect_valid)
        fail($sformatf("pt_out_valid %b, expected %b", pt_out_valid, expect_valid));
      if (expect_valid) begin
        if (pt_out_data !== pt_data_hist[slot])
          fail("pt_out_data differs from the pt_in_data that it carries");
        pt_last = pt_data_hist[slot];
        pt_have_last = 1;
      end else if (pt_have_last && pt_out_data !== pt_last) begin
        fail("pt_out_data did not keep the last carried word while pt_out_valid is low");
      end
    end

    // HIT DRIVER
    if (!hit_busy) begin
      hit_valid = 0;
      if (hit_queue.size() > 0 && !(hit_gap_percent > 0 && chance(hit_gap_percent))) begin
        hit_item = hit_queue[0];
        if (hit_item.idle > 0) begin
          hit_item.idle--;
          hit_queue[0] = hit_item;
        end else if (hit_item.junk) begin
          if (junk_target(hit_item.data)) begin
            void'(hit_queue.pop_front());
            hit_data = hit_item.data;
            hit_valid = 1;
            hit_busy = 1;
          end
        end else if (hit_item.record == '1
                     || (record_edge[hit_item.record] >= 0
                         && record_edge[hit_item.record] <= core_edge - dependency_margin)) begin
          void'(hit_queue.pop_front());
          hit_data = hit_item.data;
          hit_valid = 1;
          hit_busy = 1;
        end
      end
    end

    // TRACK DRIVER
    if (!track_busy) begin
      trk_valid = 0;
      if (track_queue.size() > 0) begin
        track_item = track_queue[0];
        if (track_item.idle > 0) begin
          track_item.idle--;
          track_queue[0] = track_item;
        end else if (hits_sent >= track_item.after_hits
                     && !(hit_busy && hit_tag(hit_data) == rec_tag(track_item.data)
                          && hit_gen(hit_data) == rec_gen(track_item.data))) begin
          void'(track_queue.pop_front());
          trk_data = track_item.data;
          trk_valid = 1;
          track_busy = 1;
          track_current = track_item.id;
        end
      end
    end

    // RESULT AND PASS-THROUGH DRIVERS
    case (res_mode)
      0: res_ready = 1;
      1: res_ready = chance(res_percent);
      2: res_ready = 0;
      3: res_ready = !res_ready;
      default: begin
        if (res_burst == 0) begin
          res_level = !res_level;
          res_burst = res_level ? urange(1, 6) : urange(1, 120);
        end
        res_burst--;
        res_ready = res_level;
      end
    endcase
    pt_in_valid = chance(pt_percent);
    pt_in_data = {rand32(), rand32(), rand32(), rand32()};

    hit_ready_q = hit_ready;
    trk_ready_q = trk_ready;
    res_valid_q = res_valid;
    res_data_q = res_data;
    -> core_tick;
  end

  // LINK RULES
  property held_until_ready(logic valid, logic ready, logic [63:0] word);
    @(posedge clk) disable iff (!rst_n || !checks_on)
      valid && !ready |=> valid && $stable(word);
  endproperty

  assert property (held_until_ready(hit_valid, hit_ready, {16'h0, hit_data}))
    else fail("hit link: valid dropped or word changed before the transfer");
  assert property (held_until_ready(trk_valid, trk_ready, trk_data))
    else fail("track link: valid dropped or word changed before the transfer");
  assert property (held_until_ready(res_valid, res_ready, res_data))
    else fail("result link: res_valid dropped or res_data changed before the transfer");

  // Two register stages: a word sampled with valid at least three edges after the reset is
  // on the output after the next edge, unless a reset came between.
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                   $past(pt_in_valid, PT_OFFSET + 1) && $past(rst_n, PT_OFFSET + 1)
                   && $past(rst_n, PT_OFFSET + 2) && $past(rst_n, PT_OFFSET + 3)
                   && $past(rst_n, 1) && $past(rst_n, PT_OFFSET)
                   |-> pt_out_valid && pt_out_data == $past(pt_in_data, PT_OFFSET + 1))
    else fail("pass-through latency assertion");

  // RING MODEL
  typedef struct packed {
    logic [63:0] bytes;
    logic [3:0]  count;      // bytes sent, 8 for a whole frame
    logic [7:0]  gap;        // idle cycles after it
    logic [1:0]  drop;       // 0 enters the FIFO, 1 dropped, 2 either
    logic        refused;    // reaches the core during BIST
    logic        wild;       // read answer not predicted
    logic        sweep;      // status read during the clear sweep
    logic        fills;      // the command FIFO is full once this command is in
  } frame_t;

  frame_t      ring_queue [$];
  frame_t      ring_current;
  frame_t      frame_item;
  int          ring_position;
  int          ring_gap;
  bit          ring_checks;
  longint      ring_release;
  logic [31:0] readback [$];
  bit          readback_wild [$];
  int          reads_outstanding;
  int          commands_outstanding;
  int          commands_after_read;
  int          overflow_state;       // 0, 1, or 2 for not known
  bit          full_expected;
  bit          in_frame;
  int          in_index;
  bit          in_addressed;
  logic [7:0]  in_bytes [8];
  bit          line_valid [4];
  int          line_index [4];
  bit          line_addressed [4];
  logic [7:0]  line_byte [4];
  longint      ring_reset_edge;
  int          out_pointer;
  int          out_first_pointer;
  int          out_minimum;
  logic [31:0] out_readback;
  logic [7:0]  out_status;
  int          observed_frames;
  logic [7:0]  observed_status;
  logic [31:0] observed_readback;

  function automatic void ring_model_reset();
    readback.delete();
    readback_wild.delete();
    readback.push_back(0);
    readback_wild.push_back(0);
    reads_outstanding = 0;
    commands_outstanding = 0;
    commands_after_read = 0;
    overflow_state = 0;
    full_expected = 0;
  endfunction

  function automatic void push_answer(logic [31:0] value, bit wild);
    readback.push_back(value);
    readback_wild.push_back(wild);
    reads_outstanding++;
    commands_after_read = 0;
  endfunction

  // A command enters the FIFO when the last byte of its frame arrives.
  function automatic void ring_command();
    int opcode;
    int address;
    int lane;
    logic [31:0] data;
    opcode = int'(in_bytes[1][7:4]);
    address = {in_bytes[1][0], in_bytes[3]};
    data = {in_bytes[4], in_bytes[5], in_bytes[6], in_bytes[7]};
    if (opcode < 1 || opcode > 4)
      return;
    if (frame_item.drop == 1) begin
      overflow_state = 1;
      return;
    end
    if (frame_item.drop == 2 && overflow_state == 0)
      overflow_state = 2;
    if (frame_item.fills)
      full_expected = 1;
    commands_outstanding++;
    commands_after_read++;
    if (frame_item.refused)
      refused_flag = 1;
    case (opcode)
      1: begin
        if (!frame_item.refused)
          for (int l = 0; l < LANES; l++)
            if (in_bytes[2][l]) begin
              table_word[l][address] = data;
              table_known[l][address] = frame_item.drop == 0;
            end
      end
      2: begin
        lane = int'(in_bytes[2][2:0]);
        if (frame_item.refused)
          push_answer(0, 0);
        else
          push_answer(table_word[lane][address], !table_known[lane][address] || frame_item.drop != 0
                      || frame_item.wild);
      end
      3: begin
        if (frame_item.refused)
          push_answer(0, 0);
        else
          push_answer(model_status(frame_item.sweep), frame_item.wild);
      end
      default: begin
        if (!frame_item.refused) begin
          discards = 0;
          refused_flag = 0;
        end
        overflow_state = 2;
      end
    endcase
  endfunction

  function automatic void check_status_byte(logic [7:0] status);
    if (status[7:3] != 0)
      fail($sformatf("ring status %b has bits 7:3 set", status));
    if (overflow_state != 2 && status[0] != overflow_state[0])
      fail($sformatf("ring status overflow bit %b, expected %0d", status[0], overflow_state));
    if (reads_outstanding == 0 && status[1])
      fail("ring status shows a read pending with none outstanding");
    if (commands_outstanding <= 3 && status[2])
      fail("ring status shows the command FIFO full with at most three commands outstanding");
    if (full_expected && !status[2])
      fail("ring status does not show the command FIFO full");
    if (!status[1] && reads_outstanding > 0) begin
      reads_outstanding = 0;
      commands_outstanding = commands_after_read;
      out_minimum = readback.size() - 1;
    end
  endfunction

  function automatic void check_readback_byte(int k, logic [7:0] value);
    int j;
    j = (out_pointer > out_minimum) ? out_pointer : out_minimum;
    while (j < readback.size() && !readback_wild[j] && readback[j][31 - 8*k -: 8] != value)
      j++;
    if (j >= readback.size()) begin
      fail($sformatf("ring read-back byte %0d is %h, expected %h", k, value,
                     readback[readback.size() - 1][31 - 8*k -: 8]));
      j = readback.size() - 1;
    end
    if (k == 0)
      out_first_pointer = j;
    out_pointer = j;
    out_readback[31 - 8*k -: 8] = value;
  endfunction

  function automatic void finish_frame();
    for (int i = 0; i < out_pointer; i++) begin
      void'(readback.pop_front());
      void'(readback_wild.pop_front());
    end
    if (readback_wild[0] && out_first_pointer == out_pointer) begin
      readback[0] = out_readback;
      readback_wild[0] = 0;
    end
    observed_status = out_status;
    observed_readback = out_readback;
    observed_frames++;
  endfunction

  // RING MONITOR AND DRIVER
  always @(negedge ring_clk) begin : ring_side
    bit rst_at_edge;
    bit accepted;
    bit expect_valid;
    int line;
    logic [7:0] value;

    ring_edge++;
    rst_at_edge = ring_rst_n;
    ring_release = rst_at_edge ? ring_release + 1 : 0;
    if (!rst_at_edge)
      ring_reset_edge = ring_edge;

    // input sampled at this edge
    accepted = ring_in_valid && rst_at_edge && ring_release >= 3;
    line = int'(ring_edge % 4);
    line_valid[line] = accepted;
    if (accepted) begin
      if (in_frame) begin
        in_index++;
      end else begin
        in_frame = 1;
        in_index = 0;
        frame_item = ring_current;
      end
      if (in_index > 7)
        fail("bench: ring frame longer than eight bytes");
      else
        in_bytes[in_index] = ring_in_data;
      if (in_index == 0)
        in_addressed = ring_in_data == 0;
      line_index[line] = in_index;
      line_byte[line] = ring_in_data;
      line_addressed[line] = in_addressed;
      if (in_index == 7 && in_addressed)
        ring_command();
    end else begin
      in_frame = 0;
    end

    // output after this edge, from the byte sampled RING_OFFSET edges before
    line = int'((ring_edge - RING_OFFSET) % 4);
    expect_valid = line_valid[line] && ring_reset_edge < ring_edge - RING_OFFSET;
    if (ring_checks) begin
      if (ring_out_valid !== expect_valid)
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, expect_valid));
      else if (expect_valid) begin
        value = ring_out_data;
        if (line_index[line] == 0) begin
          if (value != line_byte[line] - 8'd1)
            fail($sformatf("ring hop count out %0d, in %0d", value, line_byte[line]));
          out_pointer = 0;
          out_minimum = 0;
        end else if (line_addressed[line] && line_index[line] == 2) begin
          out_status = value;
          check_status_byte(value);
        end else if (line_addressed[line] && line_index[line] >= 4 && line_index[line] <= 7) begin
          check_readback_byte(line_index[line] - 4, value);
          if (line_index[line] == 7)
            finish_frame();
        end else if (value != line_byte[line]) begin
          fail($sformatf("ring byte %0d out %h, in %h", line_index[line], value, line_byte[line]));
        end
      end
    end

    // driver
    ring_in_valid = 0;
    if (ring_position < int'(ring_current.count)) begin
      ring_in_valid = 1;
      ring_in_data = ring_current.bytes[8*ring_position +: 8];
      ring_position++;
      if (ring_position == int'(ring_current.count))
        ring_gap = int'(ring_current.gap);
    end else if (ring_gap > 0) begin
      ring_gap--;
    end else if (ring_queue.size() > 0) begin
      ring_current = ring_queue.pop_front();
      ring_in_valid = 1;
      ring_in_data = ring_current.bytes[7:0];
      ring_position = 1;
      if (ring_current.count == 1)
        ring_gap = int'(ring_current.gap);
    end
    if (!ring_in_valid)
      ring_in_data = 8'(rand32());
    -> ring_tick;
  end

  // RING FRAMES
  function automatic frame_t frame(int hop, int opcode, int address, int byte2, logic [31:0] data);
    frame_t item;
    item = '0;
    item.bytes = make_frame(hop, opcode, address, byte2, data);
    item.count = 8;
    item.gap = 1;
    return item;
  endfunction

  function automatic frame_t write_frame(int mask, int address, logic [31:0] data);
    return frame(0, 1, address, mask, data);
  endfunction

  function automatic frame_t table_read_frame(int lane, int address);
    return frame(0, 2, address, lane, rand32());
  endfunction

  function automatic frame_t status_frame(bit sweep = 0, bit wild = 0);
    frame_t item;
    item = frame(0, 3, urange(0, 511), urange(0, 255), rand32());
    item.sweep = sweep;
    item.wild = wild;
    return item;
  endfunction

  function automatic frame_t nop_frame();
    return frame(0, 0, urange(0, 511), urange(0, 255), rand32());
  endfunction

  task automatic ring_wait_idle();
    while (ring_queue.size() > 0 || ring_position < int'(ring_current.count) || ring_gap > 0)
      @(ring_tick);
    @(ring_tick);
  endtask

  task automatic ring_poll(output logic [31:0] value);
    int seen;
    for (int tries = 0; tries < 12; tries++) begin
      ring_wait_idle();
      seen = observed_frames;
      ring_queue.push_back(nop_frame());
      while (observed_frames == seen)
        @(ring_tick);
      if (!observed_status[1]) begin
        value = observed_readback;
        return;
      end
    end
    fail("ring read answer never arrived");
    value = 'x;
  endtask

  task automatic ring_read(frame_t item, output logic [31:0] value);
    ring_queue.push_back(item);
    ring_poll(value);
  endtask

  task automatic read_table(int lane, int address, output logic [31:0] value);
    ring_read(table_read_frame(lane, address), value);
  endtask

  task automatic read_status(output logic [31:0] value, input bit sweep = 0);
    ring_read(status_frame(sweep), value);
  endtask

  // CORE SEQUENCING
  task automatic core_cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(ring_tick);
  endtask

  task automatic assert_core_reset();
    rst_n = 0;
    phase = PH_RESET;
    model_core_reset();
    #0.5;
    if (hit_ready !== 1'b0 || trk_ready !== 1'b0 || res_valid !== 1'b0 || pt_out_valid !== 1'b0)
      fail("hit_ready, trk_ready, res_valid and pt_out_valid must fall as rst_n is asserted");
  endtask

  task automatic release_core_reset();
    @(core_tick);
    rst_n = 1;
  endtask

  task automatic assert_ring_reset();
    ring_rst_n = 0;
    ring_model_reset();
    #0.5;
    if (ring_out_valid !== 1'b0)
      fail("ring_out_valid must fall as ring_rst_n is asserted");
  endtask

  task automatic wait_ready(int limit = 20000);
    for (int i = 0; i < limit && phase != PH_RUN; i++)
      @(core_tick);
    if (phase != PH_RUN)
      fail("core never became ready");
  endtask

  task automatic wait_hits_sent();
    while (hit_queue.size() > 0 || hit_busy)
      @(core_tick);
  endtask

  task automatic wait_records_sent();
    while (track_queue.size() > 0 || track_busy)
      @(core_tick);
  endtask

  task automatic wait_results(int limit = 4000);
    int mode;
    mode = res_mode;
    res_mode = 0;
    for (int i = 0; i < limit && expected_results.size() > 0; i++)
      @(core_tick);
    if (expected_results.size() > 0)
      fail($sformatf("%0d results never arrived", expected_results.size()));
    res_mode = mode;
  endtask

  task automatic wait_quiet();
    wait_records_sent();
    wait_hits_sent();
    wait_results();
    core_cycles(100);
    model_settle(core_edge);
  endtask

  task automatic wait_backlog(int limit);
    while (hit_queue.size() > limit)
      @(core_tick);
  endtask

  task automatic wait_close(int count);
    while (closes_seen < count)
      @(core_tick);
  endtask

  // A restart asserts the resets just after a falling edge, where the monitor has seen the last
  // word that the pass-through carried.
  task automatic start_up(bit bist = 0);
    if (checks_on)
      @(core_tick);
    rst_n = 0;
    ring_rst_n = 0;
    mbist_en = bist;
    phase = PH_RESET;
    model_core_reset();
    ring_model_reset();
    core_cycles(2);
    checks_on = 1;
    ring_cycles(2);
    ring_checks = 1;
    ring_cycles(2);
    ring_rst_n = 1;
    release_core_reset();
    if (!bist)
      wait_ready();
  endtask

  // TABLES
  int loaded_dirs [$];
  int loaded_columns [$];

  function automatic logic [31:0] random_word();
    int factor;
    int low;
    int high;
    case (urange(0, 9))
      0, 1: factor = urange(400, 3000);
      2: factor = urange(3000, 65535);
      default: factor = urange(8, 400);
    endcase
    if (chance(75)) begin
      low = 0;
      high = 255;
    end else begin
      low = urange(0, 6);
      high = low + urange(0, 8);
    end
    return make_word(factor, low, high);
  endfunction

  task automatic table_sync(int lane, int address);
    logic [31:0] value;
    read_table(lane, address, value);
    if (value !== table_word[lane][address])
      fail($sformatf("table word %0d of lane %0d reads %h, loaded %h", address, lane, value,
                     table_word[lane][address]));
  endtask

  task automatic load_random_tables(int dir_count, int column_count, int override_percent,
                                    int fixed_dir = -1);
    int address;
    int value;
    loaded_dirs.delete();
    loaded_columns.delete();
    if (fixed_dir >= 0)
      loaded_dirs.push_back(fixed_dir);
    while (loaded_dirs.size() < dir_count) begin
      value = urange(0, 7);
      if (!(value inside {loaded_dirs}))
        loaded_dirs.push_back(value);
    end
    while (loaded_columns.size() < column_count) begin
      value = urange(0, 31);
      if (!(value inside {loaded_columns}))
        loaded_columns.push_back(value);
    end
    foreach (loaded_dirs[d])
      foreach (loaded_columns[c])
        for (int s = 0; s < SLOTS; s++) begin
          address = (loaded_dirs[d] << 6) | (loaded_columns[c] << 1) | s;
          ring_queue.push_back(write_frame(8'hff, address, random_word()));
          if (chance(override_percent))
            ring_queue.push_back(write_frame(urange(1, 254), address, random_word()));
        end
    table_sync(urange(0, 7), address);
  endtask

  function automatic void pick_addresses(int dir_count, int column_count);
    int value;
    loaded_dirs.delete();
    loaded_columns.delete();
    while (loaded_dirs.size() < dir_count) begin
      value = urange(0, 7);
      if (!(value inside {loaded_dirs}))
        loaded_dirs.push_back(value);
    end
    while (loaded_columns.size() < column_count) begin
      value = urange(0, 31);
      if (!(value inside {loaded_columns}))
        loaded_columns.push_back(value);
    end
  endfunction

  // Each word gets a base factor in all lanes, and some lanes get factors a few counts off it,
  // so that the sixteen hypotheses of a hit fall into a few neighbouring bins.
  task automatic load_spread_tables(int dir_count, int column_count);
    int address;
    int factor;
    int low;
    int high;
    int other;
    pick_addresses(dir_count, column_count);
    foreach (loaded_dirs[d])
      foreach (loaded_columns[c])
        for (int s = 0; s < SLOTS; s++) begin
          address = (loaded_dirs[d] << 6) | (loaded_columns[c] << 1) | s;
          case (urange(0, 5))
            0: factor = urange(1, 63);
            1, 2, 3: factor = urange(64, 256);
            4: factor = urange(257, 1024);
            default: factor = urange(1025, 8191);
          endcase
          low = 0;
          high = 255;
          if (chance(20)) begin
            low = urange(0, 200);
            high = urange(low, 255);
          end
          ring_queue.push_back(write_frame(8'hff, address, make_word(factor, low, high)));
          repeat (urange(1, 2)) begin
            other = factor + urange(-4, 4);
            if (other < 1)
              other = 1;
            ring_queue.push_back(write_frame(urange(1, 254), address, make_word(other, low, high)));
          end
        end
    table_sync(urange(0, 7), address);
  endtask

  // Every lane and slot gets the same word, so all sixteen hypotheses of a hit share one bin.
  task automatic load_flat_tables(int dir_count, int column_count, int factor);
    int address;
    pick_addresses(dir_count, column_count);
    foreach (loaded_dirs[d])
      foreach (loaded_columns[c])
        for (int s = 0; s < SLOTS; s++) begin
          address = (loaded_dirs[d] << 6) | (loaded_columns[c] << 1) | s;
          ring_queue.push_back(write_frame(8'hff, address, make_word(factor, 0, 255)));
        end
    table_sync(urange(0, 7), address);
  endtask

  function automatic int random_column();
    return loaded_columns[urange(0, loaded_columns.size() - 1)];
  endfunction

  function automatic int random_dir();
    return loaded_dirs[urange(0, loaded_dirs.size() - 1)];
  endfunction

  // TRACKS AND HITS
  function automatic logic [63:0] random_record(int tag);
    int shift;
    shift = (urange(0, 3) == 0) ? urange(0, 15) : urange(0, 7);
    return next_record(tag, urange(0, 65535), shift, urange(0, 65535), urange(50, 3000),
                       loaded_dirs[urange(0, loaded_dirs.size() - 1)]);
  endfunction

  // A hit aimed so that at least one hypothesis of the track lands in its window.
  function automatic logic [47:0] aimed_hit(logic [63:0] rec, bit last);
    logic [47:0] hit;
    int h;
    int width;
    longint prop;
    hit = make_hit(0, urange(0, 255), loaded_columns[urange(0, loaded_columns.size() - 1)],
                   rec_tag(rec), rec_gen(rec), last, 0);
    h = urange(0, 15);
    prop = word_prop(hit_depth(rec, hit), table_word[h % LANES][table_index(rec, hit, h / LANES)]);
    width = (rec_shift(rec) > 10) ? 65535 : (BINS << rec_shift(rec));
    hit[15:0] = 16'(rec_window(rec) + prop + urange(0, width - 1));
    if (chance(5))
      hit[15:0] = 16'(rand32());
    return hit;
  endfunction

  function automatic logic [47:0] bin_hit(logic [63:0] rec, int bin, bit last);
    logic [47:0] hit;
    longint prop;
    hit = aimed_hit(rec, last);
    prop = word_prop(hit_depth(rec, hit), table_word[0][table_index(rec, hit, 0)]);
    hit[15:0] = 16'(rec_window(rec) + prop + (bin << rec_shift(rec)) + urange(0, (1 << rec_shift(rec)) - 1));
    return hit;
  endfunction

  function automatic logic [47:0] junk_hit(bit last);
    logic [47:0] hit;
    hit = make_hit(urange(0, 65535), urange(0, 255),
                   loaded_columns[urange(0, loaded_columns.size() - 1)], 0, 0, last, 0);
    if (last && chance(30))
      hit[33] = 1;
    return hit;
  endfunction

  function automatic logic [47:0] close_only(logic [63:0] rec);
    return make_hit(urange(0, 65535), urange(0, 255), urange(0, 31), rec_tag(rec), rec_gen(rec), 1, 1);
  endfunction

  function automatic longint hypothesis_prop(logic [63:0] rec, logic [47:0] hit, int h);
    return word_prop(hit_depth(rec, hit), table_word[h % LANES][table_index(rec, hit, h / LANES)]);
  endfunction

  // Rows whose product |dy| * depth_scale lies within 1024 of a multiple of 65536, where the
  // truncation to depth turns on the lowest product bits.
  function automatic int edge_row(logic [63:0] rec);
    int rows [$];
    longint dy;
    longint low;
    for (int row = 0; row < 256; row++) begin
      dy = longint'(row) * 256 + 128 - longint'(rec_entry(rec));
      if (dy < 0)
        dy = -dy;
      low = (dy * longint'(rec_scale(rec))) % 65536;
      if (low < 1024 || low >= 65536 - 1024)
        rows.push_back(row);
    end
    if (rows.size() == 0)
      return urange(0, 255);
    return rows[urange(0, rows.size() - 1)];
  endfunction

  // A hit on a chosen row, timed so that one hypothesis lands in the window, and its neighbours with it.
  function automatic logic [47:0] row_hit(logic [63:0] rec, int row, bit last);
    logic [47:0] hit;
    longint prop;
    longint width;
    longint time_count;
    int h;
    hit = make_hit(0, row, random_column(), rec_tag(rec), rec_gen(rec), last, 0);
    h = urange(0, 15);
    prop = hypothesis_prop(rec, hit, h);
    width = longint'(BINS) << rec_shift(rec);
    time_count = longint'(rec_window(rec)) + prop + longint'(urange(0, int'(width > 65535 ? 65535 : width) - 1));
    if (time_count > 65535 || chance(3))
      time_count = urange(0, 65535);
    hit[15:0] = 16'(time_count);
    return hit;
  endfunction

  // A hit whose hypotheses all land in one bin, with flat tables.
  function automatic logic [47:0] pile_hit(logic [63:0] rec, int row, int column, int bin, bit last);
    logic [47:0] hit;
    longint time_count;
    hit = make_hit(0, row, column, rec_tag(rec), rec_gen(rec), last, 0);
    time_count = longint'(rec_window(rec)) + hypothesis_prop(rec, hit, 0)
                 + (longint'(bin) << rec_shift(rec)) + urange(0, (1 << rec_shift(rec)) - 1);
    hit[15:0] = 16'(time_count);
    return hit;
  endfunction

  // Pushes a track of the given hits, closed by a last word (a close-only word if empty_close).
  task automatic push_track(logic [63:0] rec, int hits, bit empty_close = 0, int junk_percent = 0);
    int id;
    logic [47:0] hit;
    logic [47:0] previous;
    id = push_record(rec);
    previous = aimed_hit(rec, 0);
    for (int i = 0; i < hits; i++) begin
      if (i > 0 && chance(20))
        hit = previous;
      else
        hit = aimed_hit(rec, 0);
      hit[32] = (i == hits - 1) && !empty_close;
      push_hit(hit, id);
      previous = hit;
      previous[32] = 0;
      if (chance(junk_percent))
        push_junk(junk_hit(chance(30)));
    end
    if (hits == 0 || empty_close)
      push_hit(make_hit(urange(0, 65535), urange(0, 255), 0, rec_tag(rec), rec_gen(rec), 1, 1), id);
  endtask

  // WORKLOAD
  int lane_history [LANES][3];

  function automatic logic [47:0] workload_hit(logic [63:0] rec, bit last);
    logic [47:0] hit;
    longint props [16];
    longint low;
    longint high;
    longint rel;
    int hyp_bin [16];
    int width;
    bit clash;
    width = BINS << rec_shift(rec);
    for (int tries = 0; tries < 400; tries++) begin
      hit = make_hit(0, urange(0, 255), loaded_columns[urange(0, loaded_columns.size() - 1)],
                     rec_tag(rec), rec_gen(rec), last, 0);
      low = 1 << 30;
      high = 0;
      for (int h = 0; h < 16; h++) begin
        props[h] = word_prop(hit_depth(rec, hit),
                             table_word[h % LANES][table_index(rec, hit, h / LANES)]);
        if (props[h] < low)
          low = props[h];
        if (props[h] > high)
          high = props[h];
      end
      if (high - low >= width)
        continue;
      rel = high + urange(0, int'(low + width - 1 - high));
      hit[15:0] = 16'(rec_window(rec) + rel);
      clash = 0;
      for (int h = 0; h < 16; h++)
        hyp_bin[h] = int'((rel - props[h]) >> rec_shift(rec));
      // the drain that follows a closing hit starts at bin 0
      for (int h = 0; h < 16; h++)
        clash |= last && hyp_bin[h] < 3;
      for (int l = 0; l < LANES; l++) begin
        clash |= hyp_bin[l] == hyp_bin[l + LANES];
        for (int k = 0; k < 3; k++)
          clash |= hyp_bin[l] == lane_history[l][k] || (k < 2 && hyp_bin[l + LANES] == lane_history[l][k]);
      end
      if (clash)
        continue;
      for (int l = 0; l < LANES; l++) begin
        lane_history[l][2] = lane_history[l][0];
        lane_history[l][1] = hyp_bin[l];
        lane_history[l][0] = hyp_bin[l + LANES];
      end
      return hit;
    end
    fail("bench: no workload hit meets the distinct-bin rule");
    return hit;
  endfunction

  task automatic run_workload();
    int tracks;
    int id;
    logic [63:0] rec;
    longint span;
    int address;
    int factor;
    realtime virus_start;
    tracks = 7;
    pt_percent = 100;
    res_mode = 0;
    start_up();

    // full-mask words, with the upper four lanes given their own slot-1 factor
    loaded_dirs = '{2, 5};
    loaded_columns = '{3, 11, 20, 29};
    foreach (loaded_dirs[d])
      foreach (loaded_columns[c])
        for (int s = 0; s < SLOTS; s++) begin
          address = (loaded_dirs[d] << 6) | (loaded_columns[c] << 1) | s;
          factor = (s == 0) ? urange(60, 96) : urange(100, 160);
          ring_queue.push_back(write_frame(8'hff, address, make_word(factor, 0, 255)));
          if (s == 1)
            ring_queue.push_back(write_frame(8'hf0, address, make_word(factor + urange(5, 20), 0, 255)));
        end
    table_sync(7, address);

    // power window: from the first hit to the last result, without the table loading before it
    virus_start = $realtime;
    for (int t = 0; t < tracks; t++) begin
      rec = next_record(t % TAGS, urange(100, 60000), 4, urange(0, 65535), urange(600, 1000),
                        loaded_dirs[t % 2]);
      id = push_record(rec);
      for (int l = 0; l < LANES; l++)
        for (int k = 0; k < 3; k++)
          lane_history[l][k] = -1;
      for (int i = 0; i < 512; i++)
        push_hit(workload_hit(rec, i == 511), id);
    end
    wait_hits_sent();
    wait_results();
    $display("FIGURE virus_start_ns %0d", longint'(virus_start / 1ns));
    $display("FIGURE virus_end_ns %0d", longint'($realtime / 1ns));
    if (results_taken != tracks)
      fail($sformatf("%0d results for %0d tracks", results_taken, tracks));
    if (hits_counted != tracks * 512 || discards != 0)
      fail("bench: workload hits were not all counted");
    span = result_edges[tracks - 1] - result_edges[1];
    if (span % (tracks - 2) == 0)
      $display("FIGURE track_cycles %0d", span / (tracks - 2));
    else
      $display("FIGURE track_cycles %0.2f", real'(span) / (tracks - 2));
    if (span != 1088 * (tracks - 2))
      fail($sformatf("steady-state track period %0.2f cycles, specified 1088",
                     real'(span) / (tracks - 2)));
  endtask

  // STATUS CHECK
  task automatic check_status(logic [31:0] expected, string where);
    logic [31:0] value;
    read_status(value);
    if (value !== expected)
      fail($sformatf("%s: status %h, expected %h", where, value, expected));
  endtask

  // RANDOM TRAFFIC
  task automatic run_random();
    int tags [$];
    int tag;
    logic [63:0] rec;
    pt_percent = 60;
    res_mode = 1;
    res_percent = 50;
    hit_gap_percent = 15;
    start_up();
    load_random_tables(2, 3, 40);

    for (int episode = 0; episode < 28; episode++) begin
      tags.delete();
      repeat (urange(1, 3)) begin
        tag = urange(0, TAGS - 1);
        if (!(tag inside {tags}))
          tags.push_back(tag);
      end
      foreach (tags[i]) begin
        rec = random_record(tags[i]);
        case (urange(0, 9))
          0: push_track(rec, 0);
          1: push_track(rec, urange(1, 12), 1, 15);
          2: push_track(rec, urange(40, 90), 0, 5);
          default: push_track(rec, urange(1, 24), 0, 15);
        endcase
      end
      if (episode % 7 == 6) begin
        res_percent = urange(5, 95);
        res_mode = urange(1, 2);
      end
      for (int wait_cycles = 0; hit_queue.size() > 60; wait_cycles++) begin
        if (wait_cycles == 400)
          res_mode = 1;
        @(core_tick);
      end

      // rewrite some table words while no hit is in flight
      if (episode == 13) begin
        res_mode = 1;
        wait_hits_sent();
        core_cycles(20);
        load_random_tables(2, 3, 40);
      end
    end
    res_mode = 1;
    wait_quiet();
    check_status(model_status(0), "after random traffic");
    ring_queue.push_back(frame(0, 4, 0, 0, 0));
    read_status(observed_readback);
    overflow_state = 0;
    check_status(model_status(0), "after CLEAR");
  endtask

  // SLOT REUSE
  task automatic run_slot_reuse();
    logic [63:0] rec;
    logic [63:0] next;
    logic [47:0] hit;
    int id;
    int next_id;
    pt_percent = 50;
    res_mode = 1;
    res_percent = 70;
    start_up();
    load_random_tables(1, 2, 30);

    // a long track, then short tracks in the same slot right behind its drain
    rec = next_record(0, urange(0, 60000), 2, urange(0, 65535), urange(100, 900), loaded_dirs[0]);
    id = push_record(rec);
    hit = aimed_hit(rec, 0);
    for (int i = 0; i < 300; i++) begin
      if (i % 3 == 0)
        hit = (i > 200) ? bin_hit(rec, urange(61, 63), 0) : aimed_hit(rec, 0);
      hit[32] = i == 299;
      push_hit(hit, id);
    end
    wait_hits_sent();
    next = next_record(0, rec_window(rec), 2, rec_entry(rec), rec_scale(rec), rec_dir(rec));
    next_id = push_record(next);
    for (int i = 0; i < 3; i++) begin
      hit = bin_hit(next, 63 - i, i == 2);
      push_hit(hit, next_id);
    end
    for (int k = 0; k < 5; k++)
      push_track(random_record(0), urange(1, 3));
    wait_hits_sent();

    // the next record offered while the slot drains
    rec = random_record(1);
    push_track(rec, 40);
    wait_hits_sent();
    core_cycles(20);
    push_track(random_record(1), 5);

    // two drains back to back
    rec = random_record(2);
    next = random_record(3);
    id = push_record(rec);
    next_id = push_record(next);
    for (int i = 0; i < 20; i++) begin
      push_hit(aimed_hit(rec, i == 19), id);
      if (i < 19)
        push_hit(aimed_hit(next, 0), next_id);
    end
    push_hit(aimed_hit(next, 1), next_id);

    // the next record of a slot arrives before its own closing hit
    rec = random_record(1);
    id = push_record(rec);
    for (int i = 0; i < 10; i++)
      push_hit(aimed_hit(rec, 0), id);
    wait_hits_sent();
    next = random_record(1);
    next_id = push_record(next);
    core_cycles(30);
    for (int i = 0; i < 10; i++)
      push_hit(aimed_hit(rec, i == 9), id);
    for (int i = 0; i < 6; i++)
      push_hit(aimed_hit(next, i == 5), next_id);

    // rapid reuse of every slot with short tracks and no back-pressure
    res_mode = 0;
    for (int k = 0; k < 12; k++)
      push_track(random_record(k % TAGS), urange(0, 2));
    wait_quiet();
    check_status(model_status(0), "after slot reuse");
  endtask

  // EMPTY AND CLOSE-ONLY WORDS
  task automatic run_empty();
    logic [63:0] rec;
    logic [47:0] hit;
    int id;
    pt_percent = 30;
    res_mode = 0;
    start_up();
    load_random_tables(1, 2, 0);

    // tracks closed by a close-only word alone, across bin widths and window wrap
    for (int shift = 0; shift < 16; shift += 3) begin
      rec = next_record(shift % TAGS, (shift == 15) ? 65500 : urange(0, 65535), shift,
                        urange(0, 65535), urange(0, 65535), loaded_dirs[0]);
      push_track(rec, 0);
    end
    wait_quiet();

    // empty words without last leave an open track alone
    rec = random_record(1);
    id = push_record(rec);
    for (int i = 0; i < 12; i++) begin
      hit = aimed_hit(rec, 0);
      if (i % 3 == 1)
        hit[33] = 1;
      push_hit(hit, id);
    end
    push_hit(make_hit(urange(0, 65535), 0, 0, 1, rec_gen(rec), 1, 1), id);

    // a close-only word of the wrong gen is discarded and does not close the track
    rec = random_record(2);
    id = push_record(rec);
    for (int i = 0; i < 6; i++)
      push_hit(aimed_hit(rec, 0), id);
    push_hit(make_hit(0, 0, 0, 2, 1 - rec_gen(rec), 1, 1), id);
    hit = aimed_hit(rec, 0);
    hit[31] = 1 - rec_gen(rec);
    push_hit(hit, id);
    for (int i = 0; i < 6; i++)
      push_hit(aimed_hit(rec, i == 5), id);

    // close-only and last words for a slot that is not open
    wait_quiet();
    push_hit(make_hit(0, 0, 0, 3, 0, 1, 1), -1);
    push_hit(make_hit(0, 0, 0, 3, 1, 1, 1), -1);
    hit = aimed_hit(rec, 1);
    push_hit(hit, -1);
    wait_quiet();
    check_status(model_status(0), "after empty words");
  endtask

  // CORE RESET IN MID-TRAFFIC
  task automatic run_core_reset();
    logic [63:0] rec;
    logic [31:0] word;
    logic [31:0] value;
    frame_t item;
    int address;
    int id;
    pt_percent = 70;
    res_mode = 1;
    res_percent = 60;
    start_up();
    load_random_tables(2, 2, 20);
    for (int t = 0; t < 4; t++)
      push_track(random_record(t), urange(5, 20));
    wait_quiet();

    // open tracks, a record waiting, a result in the making, hits held on the link
    for (int t = 0; t < 3; t++) begin
      rec = random_record(t);
      id = push_record(rec);
      for (int i = 0; i < 30; i++)
        push_hit(aimed_hit(rec, t == 2 && i == 29), id);
    end
    rec = random_record(0);
    id = push_record(rec);
    for (int i = 0; i < 10; i++)
      push_hit(aimed_hit(rec, i == 9), id);
    while (hits_sent < 60)
      @(core_tick);

    // a table write in flight as the reset comes, one ring cycle after its last byte
    address = (loaded_dirs[0] << 6) | (loaded_columns[0] << 1);
    word = random_word();
    item = write_frame(8'hff, address, word);
    ring_queue.push_back(item);
    while (!(ring_current == item && ring_position == 8))
      @(ring_tick);
    ring_cycles(1);
    @(core_tick);
    assert_core_reset();
    ring_queue.push_back(status_frame(1));
    core_cycles(30);

    // a record held over the reset is taken in the first cycle after the sweep
    push_track(random_record(3), 8);
    id = record_edge.size() - 1;
    release_core_reset();
    wait_ready();
    if (!(trk_valid && hit_valid))
      fail("bench: the record and hit meant for the first cycle after the sweep are not offered");
    core_cycles(1);
    if (record_edge[id] != ready_edge + 1)
      fail("the record offered in the first cycle after the sweep was not accepted");
    ring_poll(value);

    for (int t = 0; t < 3; t++)
      push_track(random_record(t), urange(5, 25), 0, 10);
    wait_quiet();
    check_status(model_status(0), "after the core reset");
    table_sync(urange(0, 7), address);
  endtask

  // RING RESET IN MID-HANDSHAKE AND MID-FRAME
  task automatic run_ring_reset();
    logic [31:0] value;
    logic [31:0] old_word;
    logic [31:0] new_word;
    frame_t cut;
    int first;
    int second;
    int third;
    int address;
    int spare;
    pt_percent = 80;
    res_mode = 1;
    res_percent = 80;
    start_up();
    load_random_tables(2, 2, 20);
    first = (loaded_dirs[0] << 6) | (loaded_columns[0] << 1);
    second = first | 1;
    third = (loaded_dirs[1] << 6) | (loaded_columns[1] << 1);

    // traffic that runs through both ring resets
    for (int t = 0; t < 8; t++)
      push_track(random_record(t % TAGS), urange(20, 40), 0, 5);

    spare = 0;
    while (spare inside {loaded_dirs})
      spare++;
    for (int round = 0; round < 2; round++) begin
      // a write whose handshake is under way, then a frame cut by the reset
      address = (spare << 6) | round;
      old_word = random_word();
      ring_queue.push_back(write_frame(8'hff, address, old_word));
      table_sync(3, address);
      new_word = random_word();
      ring_queue.push_back(write_frame(8'hff, address, new_word));
      cut = write_frame(8'hff, second, random_word());
      ring_queue.push_back(cut);
      while (!(ring_current == cut && ring_position == 4 - 2 * round))
        @(ring_tick);
      assert_ring_reset();
      for (int l = 0; l < LANES; l++)
        table_known[l][address] = 0;
      ring_cycles(7);
      ring_rst_n = 1;

      // the first frame after the reset starts at E3
      ring_cycles(1);
      ring_queue.push_back(write_frame(8'hff, address | 2, new_word ^ 32'h5a5a_0f0f));
      ring_cycles(1);
      if (!ring_in_valid || ring_release != 2)
        fail("bench: the first frame after the ring reset does not start at E3");
      read_table(urange(0, 7), address, value);
      if (value !== old_word && value !== new_word)
        fail($sformatf("table word %0d is %h after the ring reset, neither %h nor %h", address, value,
                       old_word, new_word));
      for (int l = 0; l < LANES; l++) begin
        table_word[l][address] = value;
        table_known[l][address] = 1;
      end
      table_sync(urange(0, 7), address | 2);
      table_sync(urange(0, 7), second);
      table_sync(urange(0, 7), first);
      table_sync(urange(0, 7), third);
    end
    wait_quiet();
    check_status(model_status(0), "after the ring resets");
  endtask

  // RING COMMANDS
  task automatic run_ring();
    logic [31:0] value;
    logic [31:0] words [6];
    logic [31:0] previous_words [6];
    frame_t item;
    int address;
    int lane;
    int words_address [6];
    int words_lane [6];
    pt_percent = 40;
    res_mode = 0;
    start_up();
    load_random_tables(1, 2, 30);

    // table loads while res_ready is held low and the result FIFO is full
    res_mode = 2;
    for (int t = 0; t < 5; t++)
      push_track(random_record(t % TAGS), urange(1, 6));
    wait_hits_sent();
    core_cycles(200);
    address = (loaded_dirs[0] << 6) | (loaded_columns[1] << 1);
    ring_queue.push_back(write_frame(8'hff, address, random_word()));
    ring_queue.push_back(write_frame(8'h0f, address | 1, random_word()));
    table_sync(2, address | 1);
    if (!res_valid || expected_results.size() != 5)
      fail("bench: result FIFO was expected to hold four results with a fifth drain waiting");
    res_mode = 0;
    push_track(random_record(1), 10);
    wait_quiet();

    // loads during the clear sweep after a core reset
    @(core_tick);
    assert_core_reset();
    address = (loaded_dirs[0] << 6) | (loaded_columns[0] << 1);
    ring_queue.push_back(write_frame(8'hff, address, random_word()));
    ring_queue.push_back(status_frame(1));
    core_cycles(120);
    release_core_reset();
    ring_poll(value);
    wait_ready();
    table_sync(5, address);

    // overrun of the command FIFO while the core is held in reset
    for (int i = 0; i < 6; i++) begin
      words_address[i] = 400 + i;
      words_lane[i] = urange(0, 7);
      read_table(words_lane[i], words_address[i], previous_words[i]);
      for (int l = 0; l < LANES; l++) begin
        table_word[l][words_address[i]] = previous_words[i];
        table_known[l][words_address[i]] = 0;
      end
    end
    @(core_tick);
    assert_core_reset();
    for (int i = 0; i < 6; i++) begin
      words[i] = random_word();
      item = write_frame(8'hff, words_address[i], words[i]);
      item.drop = (i == 4) ? 2 : (i == 5) ? 1 : 0;
      item.fills = i == 4;
      ring_queue.push_back(item);
    end
    ring_queue.push_back(nop_frame());
    ring_wait_idle();
    if (overflow_state != 1)
      fail("bench: overflow not modelled");
    release_core_reset();
    full_expected = 0;
    wait_ready();
    for (int i = 0; i < 6; i++) begin
      read_table(words_lane[i], words_address[i], value);
      if (i < 4 && value !== words[i])
        fail($sformatf("queued write %0d lost: word %h, written %h", i, value, words[i]));
      if (i == 4 && value !== words[i] && value !== previous_words[i])
        fail($sformatf("fifth queued write left %h, neither %h nor %h", value, words[i], previous_words[i]));
      if (i == 5 && value !== previous_words[i])
        fail($sformatf("the dropped sixth write changed the word to %h", value));
      for (int l = 0; l < LANES; l++) begin
        table_word[l][words_address[i]] = value;
        table_known[l][words_address[i]] = 1;
      end
    end
    ring_queue.push_back(frame(0, 4, 0, 0, 0));
    read_status(value);
    overflow_state = 0;
    if (value !== model_status(0))
      fail($sformatf("status after CLEAR %h, expected %h", value, model_status(0)));

    // frames for other chips, ignored opcodes and frames cut by a gap
    address = (loaded_dirs[0] << 6) | (loaded_columns[1] << 1);
    for (int i = 0; i < 6; i++) begin
      item = write_frame(8'hff, address, rand32());
      item.bytes[7:0] = 8'(urange(1, 255));
      ring_queue.push_back(item);
    end
    for (int op = 5; op < 16; op += 3)
      ring_queue.push_back(frame(0, op, address, 8'hff, rand32()));
    item = write_frame(8'hff, address, rand32());
    item.count = 7;
    item.gap = 2;
    ring_queue.push_back(item);
    item = write_frame(8'hff, address | 1, rand32());
    item.count = 3;
    ring_queue.push_back(item);
    item = frame(0, 3, 0, 0, 0);
    item.count = 5;
    ring_queue.push_back(item);
    table_sync(urange(0, 7), address);
    table_sync(urange(0, 7), address | 1);

    // discard counter and CLEAR with traffic
    for (int i = 0; i < 9; i++)
      push_junk(junk_hit(chance(40)));
    push_track(random_record(2), 12, 0, 30);
    wait_quiet();
    check_status(model_status(0), "after junk hits");
    ring_queue.push_back(frame(0, 4, 0, 0, 0));
    read_status(value);
    overflow_state = 0;
    check_status(model_status(0), "after CLEAR");
  endtask

  // GEOMETRY
  function automatic logic [63:0] geometry_record(int tag);
    int shift;
    int window_start;
    shift = chance(80) ? urange(0, 2) : urange(3, 9);
    window_start = chance(85) ? urange(0, 12000) : urange(0, 65535);
    return next_record(tag, window_start, shift, urange(0, 65535), urange(0, 65535), random_dir());
  endfunction

  // Short tracks over the whole range of depth_scale and entry_y, with rows near the points where
  // the depth truncation turns, in two rounds with their own tables.
  task automatic run_geometry();
    logic [63:0] rec;
    logic [47:0] hit;
    int id;
    int hits;
    int row;
    pt_percent = 50;
    hit_gap_percent = 10;
    start_up();
    for (int round = 0; round < 2; round++) begin
      res_mode = 1;
      res_percent = 75;
      load_spread_tables(2, 4);
      for (int track = 0; track < 360; track++) begin
        rec = geometry_record(urange(0, TAGS - 1));
        id = push_record(rec);
        hits = chance(70) ? 1 : urange(2, 4);
        for (int i = 0; i < hits; i++) begin
          row = chance(75) ? edge_row(rec) : urange(0, 255);
          hit = row_hit(rec, row, i == hits - 1);
          push_hit(hit, id);
        end
        if (chance(5))
          push_junk(junk_hit(chance(30)));
        if (track % 90 == 89)
          res_mode = (res_mode == 1) ? 4 : 1;
        wait_backlog(16);
      end
      wait_quiet();
    end
    check_status(model_status(0), "after geometry traffic");
  endtask

  // CENTROID AND RESULT TRAFFIC
  // Depth is halved until every hypothesis passes the product check and the window fits below 65536.
  function automatic logic [63:0] centroid_record(int tag, int factor, int shift, output int row);
    int scale;
    int entry;
    longint depth;
    longint prop;
    longint window_start;
    logic [63:0] rec;
    logic [47:0] probe;
    entry = urange(0, 65535);
    row = urange(0, 255);
    scale = urange(0, 65535);
    do begin
      rec = make_record(0, shift, entry, scale, random_dir(), tag, 0);
      probe = make_hit(0, row, 0, tag, 0, 0, 0);
      depth = hit_depth(rec, probe);
      scale = scale / 2;
    end while (((depth * factor) >> 8) + (longint'(BINS) << shift) > 60000);
    scale = rec_scale(rec);
    prop = (depth * factor) >> 8;
    window_start = urange(0, int'(65535 - prop - (longint'(BINS) << shift)));
    return next_record(tag, int'(window_start), shift, entry, scale, rec_dir(rec));
  endfunction

  // Pushes a track whose hits pile into bins peak - 1, peak and peak + 1, with a few strays,
  // in random order so that increments of one bin follow each other closely.
  task automatic push_pile(int tag, int factor, int total, int below_share, int above_share,
                           int strays, int shift = -1);
    logic [63:0] rec;
    logic [47:0] hits [$];
    logic [47:0] hit;
    int row;
    int column;
    int peak;
    int id;
    int below;
    int above;
    int pick;
    rec = centroid_record(tag, factor, (shift < 0) ? urange(0, 9) : shift, row);
    column = random_column();
    peak = urange(3, 60);
    below = total * below_share / 100;
    above = total * above_share / 100;
    for (int i = 0; i < total; i++)
      hits.push_back(pile_hit(rec, row, column, (i < below) ? peak - 1 : (i < below + above) ? peak + 1 : peak, 0));
    for (int i = 0; i < strays; i++) begin
      pick = urange(0, BINS - 1);
      if (pick < peak - 2 || pick > peak + 2)
        hits.push_back(pile_hit(rec, row, column, pick, 0));
    end
    for (int i = hits.size() - 1; i > 0; i--) begin
      pick = urange(0, i);
      hit = hits[i];
      hits[i] = hits[pick];
      hits[pick] = hit;
    end
    id = push_record(rec);
    foreach (hits[i]) begin
      hit = hits[i];
      hit[32] = i == hits.size() - 1;
      push_hit(hit, id);
    end
    if (hits.size() == 0)
      push_hit(close_only(rec), id);
  endtask

  task automatic run_results();
    logic [63:0] rec;
    int factor;
    int closes;
    int id;
    int row;
    pt_percent = 70;
    res_mode = 1;
    res_percent = 60;
    start_up();
    factor = urange(300, 1200);
    load_flat_tables(1, 2, factor);

    // small piles with all fractions, back to back over the four slots
    for (int k = 0; k < 16; k++) begin
      push_pile(k % TAGS, factor, urange(20, 600), urange(0, 60), urange(0, 60), urange(0, 6));
      wait_backlog(400);
    end
    wait_quiet();

    // Heights above 2**17, the widest divisors, with slopes of both signs. Bins of 256 counts
    // or more put every step of the fraction into track_time.
    res_mode = 4;
    push_pile(0, factor, 12400, 8, 47, 3, 8);
    push_pile(1, factor, 13600, 41, 6, 2, 9);
    push_pile(2, factor, 11800, 22, 33, 0, 8);
    push_pile(3, factor, 9500, 50, 0, 4, 9);
    wait_quiet();
    if (heavy_results < 4)
      fail($sformatf("bench: only %0d results had heights above 131071", heavy_results));
    check_status(model_status(0), "after the piles");

    // results after long idle gaps
    pt_percent = 40;
    res_mode = 0;
    factor = urange(200, 900);
    load_flat_tables(1, 2, factor);
    for (int k = 0; k < 6; k++) begin
      push_pile(urange(0, TAGS - 1), factor, urange(1, 60), urange(0, 50), urange(0, 50), urange(0, 3));
      wait_quiet();
      core_cycles(urange(200, 900));
    end

    // back-to-back drains of different slots with other counts, res_ready toggling
    for (int round = 0; round < 4; round++) begin
      res_mode = 3 + (round % 2);
      for (int t = 0; t < TAGS; t++)
        push_pile(t, factor, (t == round) ? urange(300, 700) : urange(1, 12), urange(0, 50),
                  urange(0, 50), urange(0, 3));
      for (int t = 0; t < TAGS; t++) begin
        rec = centroid_record(t, factor, urange(0, 9), row);
        id = push_record(rec);
        push_hit(close_only(rec), id);
      end
      wait_quiet();
    end

    // a full FIFO, then results taken one at a time with gaps
    res_mode = 2;
    closes = closes_seen + 5;
    for (int t = 0; t < 6; t++)
      push_pile(t % TAGS, factor, urange(1, 40), urange(0, 50), urange(0, 50), 0);
    wait_close(closes);
    core_cycles(300);
    for (int k = 0; k < 6; k++) begin
      res_mode = 0;
      @(core_tick);
      res_mode = 2;
      core_cycles(urange(1, 150));
    end
    res_mode = 1;
    res_percent = 30;
    for (int t = 0; t < 10; t++) begin
      push_pile(t % TAGS, factor, urange(0, 3) == 0 ? 0 : urange(1, 30), urange(0, 50), urange(0, 50), 0);
      if (chance(40))
        push_junk(junk_hit(chance(50)));
    end
    wait_quiet();
    check_status(model_status(0), "after result traffic");
  endtask

  // MEMORY BIST
  task automatic finish_bist(int linger = 20);
    for (int i = 0; i < BIST_LATEST && !(mbist_done === 1'b1); i++)
      @(core_tick);
    if (mbist_done !== 1'b1)
      fail("mbist_done never rose");
    core_cycles(linger);
    mbist_en = 0;
    core_cycles(3);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail("mbist_done and mbist_fail must clear after mbist_en falls");
  endtask

  // Entries whose start the bench can predict exactly set bist_exact: the ring is idle, and every
  // result that BIST waits for enters an empty result FIFO. The request follows a falling edge, so
  // that the monitor counts from the rising edge that samples it.
  task automatic request_bist(bit exact);
    @(core_tick);
    bist_exact = exact;
    mbist_en = 1;
  endtask

  task automatic run_mbist();
    logic [31:0] value;
    logic [63:0] rec;
    frame_t item;
    int id;
    int factor;
    int closes;
    int row;
    int delays [$];
    pt_percent = 60;
    res_mode = 0;
    start_up(1);

    // BIST straight out of reset, with a record and a hit waiting for the first cycle after it
    loaded_columns = '{7};
    loaded_dirs = '{1};
    push_junk(junk_hit(1));
    rec = random_record(1);
    id = push_record(rec);
    core_cycles(1500);
    item = table_read_frame(3, 9);
    item.refused = 1;
    ring_read(item, value);
    if (value !== 0)
      fail("a table read during BIST must answer 0");
    finish_bist();
    wait_ready();
    core_cycles(1);
    if (record_edge[id] != ready_edge + 1)
      fail("the record offered in the first cycle after BIST was not accepted");
    load_random_tables(1, 2, 30, rec_dir(rec));
    overflow_state = 0;
    for (int i = 0; i < 10; i++)
      push_hit(aimed_hit(rec, i == 9), id);
    wait_quiet();
    value = model_status(0);
    value[20] = 1;
    check_status(value, "refused flag after BIST");
    refused_flag = 1;
    ring_queue.push_back(frame(0, 4, 0, 0, 0));
    read_status(value);
    overflow_state = 0;

    // results held, tracks dropped, then BIST from functional use
    for (int i = 0; i < 4; i++)
      push_junk(junk_hit(0));
    push_track(random_record(0), 8);
    wait_quiet();
    res_mode = 2;
    push_track(random_record(1), 6);
    rec = random_record(2);
    id = push_record(rec);
    for (int i = 0; i < 7; i++)
      push_hit(aimed_hit(rec, 0), id);
    push_track(random_record(3), 5);
    wait_hits_sent();
    core_cycles(20);
    void'(push_record(random_record(2)));
    wait_records_sent();
    core_cycles(5);
    if (!res_valid)
      fail("bench: a result was meant to wait in the FIFO through BIST");
    request_bist(0);
    core_cycles(1000);
    item = frame(0, 4, 0, 0, 0);
    item.refused = 1;
    ring_queue.push_back(item);
    ring_wait_idle();
    finish_bist();

    // the dropped track's hits are discarded, the held results come out
    for (int i = 0; i < 5; i++)
      push_hit(aimed_hit(rec, i == 4), id);
    push_track(random_record(0), 0);
    wait_ready();
    load_random_tables(1, 2, 30);
    overflow_state = 0;
    res_mode = 1;
    res_percent = 50;
    for (int t = 0; t < 4; t++)
      push_track(random_record(t), urange(3, 12));
    wait_quiet();
    value = model_status(0);
    check_status(value, "after the second BIST");

    // BIST from idle, then again from the clear sweep that follows it
    request_bist(1);
    finish_bist(urange(1, 30));
    core_cycles(100);
    request_bist(1);
    finish_bist(urange(1, 30));
    wait_ready();

    // BIST requested while one drain runs, ends or has its result still in the making
    factor = urange(100, 600);
    load_flat_tables(1, 1, factor);
    delays = '{6, 30, 58, 64, 70, 76, 84, 96};
    foreach (delays[k]) begin
      res_mode = (k % 3 == 2) ? 2 : 1;
      push_pile(k % TAGS, factor, urange(30, 400), urange(0, 50), urange(0, 50), urange(0, 4));
      closes = closes_seen + 1;
      wait_close(closes);
      core_cycles(delays[k]);
      request_bist(1);
      if (k % 2 == 1) begin
        // a short request, which ends before the March does
        core_cycles(urange(1, 12));
        mbist_en = 0;
        core_cycles(3);
      end else begin
        finish_bist(urange(1, 30));
      end
      wait_ready();
      res_mode = 1;
      load_flat_tables(1, 1, factor);
      wait_quiet();
    end

    // two drains behind each other, BIST requested once the second has started
    res_mode = 0;
    for (int k = 0; k < 3; k++) begin
      push_pile(0, factor, urange(30, 200), urange(0, 50), urange(0, 50), 0);
      push_pile(1, factor, urange(2, 40), urange(0, 50), urange(0, 50), 0);
      closes = closes_seen + 2;
      wait_close(closes);
      while (!hit_ready)
        @(core_tick);
      core_cycles(k * 7);
      request_bist(1);
      finish_bist(urange(1, 30));
      wait_ready();
      load_flat_tables(1, 1, factor);
      wait_quiet();
    end

    // BIST requested right behind the hits of an open track, which it drops
    for (int k = 0; k < 3; k++) begin
      rec = centroid_record(k, factor, urange(0, 9), row);
      id = push_record(rec);
      for (int i = 0; i < 6; i++)
        push_hit(pile_hit(rec, row, random_column(), urange(0, BINS - 1), 0), id);
      wait_hits_sent();
      core_cycles(k * 6);
      request_bist(1);
      finish_bist(urange(1, 30));
      wait_ready();
      load_flat_tables(1, 1, factor);
      wait_quiet();
    end
    check_status(model_status(0), "after BIST with work in flight");
  endtask

  // A stuck cell in the table word named by +sram_fault_word shows as a word that reads back
  // differently from what was written, and BIST must then report it.
  task automatic run_mbist_fault();
    logic [31:0] value;
    logic [31:0] pattern;
    frame_t item;
    int word;
    pt_percent = 50;
    res_mode = 1;
    res_percent = 60;
    start_up();
    if (!$value$plusargs("sram_fault_word=%d", word) || word < 0 || word > 511) begin
      fail("bench: +sram_fault_word names the table word to probe, 0 to 511");
      return;
    end

    memory_faulty = 0;
    for (int k = 0; k < 2; k++) begin
      pattern = (k == 0) ? 32'h0000_0000 : 32'hffff_ffff;
      ring_queue.push_back(write_frame(8'hff, word, pattern));
      for (int l = 0; l < LANES; l++) begin
        item = table_read_frame(l, word);
        item.wild = 1;
        ring_read(item, value);
        if (value !== pattern) begin
          memory_faulty = 1;
          $display("bpe_tb: table word %0d of lane %0d reads %h, written %h", word, l, value, pattern);
        end
      end
    end
    for (int l = 0; l < LANES; l++)
      table_known[l][word] = 0;
    if (!memory_faulty)
      $display("bpe_tb: table word %0d reads back as written in every lane, so BIST must pass", word);

    wait_quiet();
    request_bist(1);
    finish_bist(urange(1, 30));
    wait_ready();
    check_status(model_status(0), "after BIST");
  endtask

  // REFERENCE MODEL CASES
  logic [63:0] model_table [4096];
  logic [71:0] model_input [65536];
  logic [63:0] model_results [4096];
  logic [31:0] model_discards [4];

  function automatic int file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  task automatic run_model();
    logic [31:0] value;
    int id;
    int items;
    int expected_count;
    int mask;
    int lane;
    pt_percent = 50;
    res_mode = 1;
    res_percent = 70;
    dependency_margin = 0;
    foreach (model_table[i])
      model_table[i] = '1;
    foreach (model_input[i])
      model_input[i] = '1;
    foreach (model_results[i])
      model_results[i] = '1;
    model_discards[0] = '1;
    if (!(file_exists("tests/cases/model_table.hex") && file_exists("tests/cases/model_in.hex")
          && file_exists("tests/cases/model_res.hex") && file_exists("tests/cases/model_status.hex")))
      return;
    $readmemh("tests/cases/model_table.hex", model_table);
    $readmemh("tests/cases/model_in.hex", model_input);
    $readmemh("tests/cases/model_res.hex", model_results);
    $readmemh("tests/cases/model_status.hex", model_discards);
    start_up();

    items = 0;
    while (items < 4096 && model_table[items] !== '1) begin
      mask = int'(model_table[items][55:48]);
      ring_queue.push_back(write_frame(mask, int'(model_table[items][40:32]), model_table[items][31:0]));
      items++;
    end
    if (items == 0 || items == 4096)
      fail("model_table.hex is empty or has no terminator");
    else begin
      lane = 0;
      while (!mask[lane])
        lane++;
      table_sync(lane, int'(model_table[items - 1][40:32]));
    end

    items = 0;
    id = -1;
    while (items < 65536 && model_input[items] !== '1) begin
      case (model_input[items][71:64])
        1: id = push_record(model_input[items][63:0], 0, hits_sent + hit_queue.size() + int'(hit_busy));
        2: push_hit(model_input[items][47:0], id);
        default: fail($sformatf("model_in.hex line %0d has kind %0d", items + 1, model_input[items][71:64]));
      endcase
      items++;
      while (hit_queue.size() > 40 || track_queue.size() > 0)
        @(core_tick);
    end
    if (items == 0 || items == 65536)
      fail("model_in.hex is empty or has no terminator");
    expected_count = 0;
    while (expected_count < 4096 && model_results[expected_count] !== '1)
      expected_count++;
    if (expected_count == 0 || expected_count == 4096)
      fail("model_res.hex is empty or has no terminator");
    if (model_discards[0] === '1 || $isunknown(model_discards[0]))
      fail("model_status.hex is empty");

    // the reference model's results, in order, against the bench's own
    wait_quiet();
    if (results_taken != expected_count)
      fail($sformatf("%0d results, the reference model has %0d", results_taken, expected_count));
    for (int i = 0; i < expected_count && i < result_log.size(); i++)
      if (result_log[i] !== model_results[i])
        fail($sformatf("result %0d is %h (%s), reference model %h (%s)", i, result_log[i],
                       result_text(result_log[i]), model_results[i], result_text(model_results[i])));
    read_status(value);
    if (value[15:0] !== model_discards[0][15:0])
      fail($sformatf("discard count %0d, reference model %0d", value[15:0], model_discards[0][15:0]));
    if (value !== model_status(0))
      fail($sformatf("status %h, bench model %h", value, model_status(0)));
  endtask

  // MAIN
  initial begin
    clk = 0;
    ring_clk = 0;
    rst_n = 0;
    ring_rst_n = 0;
    hit_data = '0;
    hit_valid = 0;
    trk_data = '0;
    trk_valid = 0;
    res_ready = 0;
    pt_in_data = '0;
    pt_in_valid = 0;
    ring_in_data = '0;
    ring_in_valid = 0;
    mbist_en = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    errors = 0;
    core_edge = 0;
    ring_edge = 0;
    checks_on = 0;
    ring_checks = 0;
    phase = PH_RESET;
    release_count = 0;
    last_reset_edge = 0;
    mbist_low_count = 0;
    done_seen = 0;
    sweep_after_reset = 1;
    sweep_start = 0;
    ready_edge = 0;
    bist_start = 0;
    bist_from_reset = 0;
    bist_from_sweep = 0;
    bist_exact = 0;
    memory_faulty = 0;
    last_result_edge = 0;
    last_hit_edge = 0;
    last_slot_edge = 0;
    drain_earliest = 0;
    closes_seen = 0;
    heavy_results = 0;
    fail_seen = 0;
    res_burst = 0;
    res_level = 0;
    sweep_late_reported = 0;
    hit_ready_q = 0;
    trk_ready_q = 0;
    res_valid_q = 0;
    res_data_q = '0;
    pt_have_last = 0;
    pt_last = '0;
    foreach (pt_valid_hist[i]) begin
      pt_valid_hist[i] = 0;
      pt_carried_hist[i] = 0;
      pt_data_hist[i] = '0;
    end
    hit_busy = 0;
    track_busy = 0;
    track_current = 0;
    hits_sent = 0;
    hit_gap_percent = 0;
    dependency_margin = 1;
    res_mode = 0;
    res_percent = 100;
    pt_percent = 50;
    hits_accepted = 0;
    hits_counted = 0;
    hits_discarded = 0;
    results_taken = 0;
    for (int t = 0; t < TAGS; t++) begin
      sender_gen[t] = 1;
      slot_state[t] = FREE;
      slot_hits[t] = 0;
      slot_rec[t] = '0;
    end
    foreach (table_known[l, a]) begin
      table_known[l][a] = 0;
      table_word[l][a] = '0;
    end
    model_core_reset();
    ring_current = '0;
    frame_item = '0;
    ring_position = 0;
    ring_gap = 0;
    ring_release = 0;
    in_frame = 0;
    in_index = 0;
    in_addressed = 0;
    foreach (line_valid[i]) begin
      line_valid[i] = 0;
      line_index[i] = 0;
      line_addressed[i] = 0;
      line_byte[i] = '0;
    end
    ring_reset_edge = 0;
    out_pointer = 0;
    out_first_pointer = 0;
    out_minimum = 0;
    out_readback = '0;
    out_status = '0;
    observed_frames = 0;
    observed_status = '0;
    observed_readback = '0;
    ring_model_reset();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.316;
    prng = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h0000_0100_0000_01b3);
    void'(rand32());
    case (test_name)
      "results": watchdog_cycles = 200000;
      "geometry": watchdog_cycles = 120000;
      "mbist": watchdog_cycles = 150000;
      default: watchdog_cycles = 60000;
    endcase
    $display("bpe_tb: test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    half_period = period_ns / 2.0;
    fork
      forever #(half_period) clk = ~clk;
      begin
        #37.0;
        forever #50.0 ring_clk = ~ring_clk;
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "slots": begin
        run_slot_reuse();
        run_empty();
      end
      "geometry": run_geometry();
      "results": run_results();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "ring": run_ring();
      "mbist": run_mbist();
      "mbist_fault": run_mbist_fault();
      "model": run_model();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_results();
    if (hit_queue.size() > 0 || track_queue.size() > 0 || hit_busy || track_busy)
      fail("stimulus left unsent at the end of the run");
    $display("bpe_tb: %0d cycles, %0d hits accepted, %0d counted, %0d discarded, %0d results",
             core_edge, hits_accepted, hits_counted, hits_discarded, results_taken);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
