`timescale 1ns/1ps

`include "bpe_tb_model.sv"

module bpe_stress_tb;

  import bpe_tb_model::*;

  // TIMING RULES
  localparam int PT_OFFSET = 1;           // pt_in sampled at edge n is on pt_out after edge n + 1
  localparam int SWEEP_EARLIEST = 250;    // ready after E2 + 250 at the earliest
  localparam int SWEEP_LATEST = 300;
  localparam int BIST_EXIT_LATEST = 460;  // a short request also waits for drains in progress
  localparam int MARCH_CYCLES = 5120;     // ten accesses on each of 512 table words
  localparam int MARCH_LATEST = 8000;
  localparam int RESULT_DEPTH = 4;
  localparam int DRAIN_OPS = 64;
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
  longint      hit_block_until;       // hit_ready must stay low after every edge up to this one
  longint      last_slot_edge;        // dispatch edge of the last hypothesis slot reserved
  bit          drain_waits;
  longint      drain_earliest;
  longint      close_edge;
  int          closes_seen;
  int          hits_accepted;
  int          hits_counted;
  int          hits_discarded;
  int          results_taken;
  int          heavy_results;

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

  // A hit accepted after a closing word means that its drain has started and the slot is free.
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
      close_edge = n;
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
  int          res_mode;             // 0 ready, 1 random, 2 held low, 3 alternating, 4 bursts
  int          res_percent;
  int          res_burst;
  bit          res_level;
  int          pt_percent;

  function automatic int push_record(logic [63:0] rec, int idle = 0);
    track_item_t item;
    item.data = rec;
    item.id = record_edge.size();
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

  int           phase;
  bit           checks_on;
  bit           sweep_after_reset;
  longint       sweep_start;
  longint       ready_edge;
  longint       bist_start;
  longint       done_edge;
  longint       release_count;
  longint       last_reset_edge;
  int           mbist_low_count;
  bit           done_seen;
  bit           sweep_late_reported;
  bit           hit_ready_q;
  bit           trk_ready_q;
  bit           res_valid_q;
  logic [63:0]  res_data_q;
  bit           pt_valid_hist [8];
  logic [127:0] pt_data_hist [8];
  bit           pt_carried_hist [8];
  bit           pt_have_last;
  logic [127:0] pt_last;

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
    end else if ((phase == PH_RUN || phase == PH_SWEEP) && mbist_en) begin
      phase = PH_BIST;
      bist_start = core_edge;
      model_bist_entry();
    end else if (phase == PH_BIST && !mbist_en) begin
      phase = PH_SWEEP;
      sweep_start = core_edge;
      sweep_after_reset = 0;
      sweep_late_reported = 0;
    end
    mbist_low_count = mbist_en ? 0 : mbist_low_count + 1;
    if (phase != PH_BIST)
      done_seen = 0;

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
          fail($sformatf("hit_ready high %0d cycles before a hit may be accepted (hit spacing, drain or full result FIFO)",
                         hit_block_until - core_edge + 1));
        if (trk_ready && pend_valid && slot_state[rec_tag(pend_rec)] == OPEN)
          fail("trk_ready high while the one-entry record register waits for an open slot");
      end
      if (res_valid) begin
        if (expected_results.size() == 0)
          fail($sformatf("res_valid high with no result due (%s)", result_text(res_data)));
        else if (res_data !== expected_results[0])
          fail($sformatf("res_data %h (%s), head result %h (%s)", res_data, result_text(res_data),
                         expected_results[0], result_text(expected_results[0])));
      end
      if (scan_out !== 8'h00)
        fail($sformatf("scan_out %h in functional use", scan_out));

      // memory BIST outputs
      if (mbist_low_count >= 2 && (mbist_done !== 1'b0 || mbist_fail !== 1'b0))
        fail("mbist_done or mbist_fail high while mbist_en is low");
      if (phase == PH_BIST && mbist_en) begin
        if (mbist_fail !== 1'b0)
          fail("mbist_fail set with the kit's memory models");
        if (mbist_done === 1'b1 && core_edge < bist_start + MARCH_CYCLES)
          fail($sformatf("mbist_done after %0d cycles, March C- needs %0d", core_edge - bist_start,
                         MARCH_CYCLES));
        if (done_seen && mbist_done !== 1'b1)
          fail("mbist_done fell while mbist_en is high");
        if (mbist_done === 1'b1 && !done_seen) begin
          done_seen = 1;
          done_edge = core_edge;
        end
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
          fail("pt_out_data differs from pt_in_data two cycles before");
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
                     || (record_edge[hit_item.record] >= 0 && record_edge[hit_item.record] < core_edge)) begin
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
        end else if (!(hit_busy && hit_tag(hit_data) == rec_tag(track_item.data)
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

  assert property (held_until_ready(res_valid, res_ready, res_data))
    else fail("result link: res_valid dropped or res_data changed before the transfer");

  // RING MODEL
  typedef struct packed {
    logic [63:0] bytes;
    logic [3:0]  count;      // bytes sent, 8 for a whole frame
    logic [7:0]  gap;        // idle cycles after it
    logic        refused;    // reaches the core during BIST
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
              table_known[l][address] = 1;
            end
      end
      2: begin
        lane = int'(in_bytes[2][2:0]);
        if (frame_item.refused)
          push_answer(0, 0);
        else
          push_answer(table_word[lane][address], !table_known[lane][address]);
      end
      3: begin
        if (frame_item.refused)
          push_answer(0, 0);
        else
          push_answer(model_status(0), 0);
      end
      default: begin
        if (!frame_item.refused) begin
          discards = 0;
          refused_flag = 0;
        end
      end
    endcase
  endfunction

  function automatic void check_status_byte(logic [7:0] status);
    if (status[7:3] != 0)
      fail($sformatf("ring status %b has bits 7:3 set", status));
    if (status[0])
      fail("ring status shows an overflow, and no command was dropped");
    if (reads_outstanding == 0 && status[1])
      fail("ring status shows a read pending with none outstanding");
    if (commands_outstanding <= 3 && status[2])
      fail("ring status shows the command FIFO full with at most three commands outstanding");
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

    // output after this edge, from the byte sampled at it
    expect_valid = line_valid[line] && ring_reset_edge < ring_edge;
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

  task automatic read_table(int lane, int address, output logic [31:0] value);
    ring_queue.push_back(frame(0, 2, address, lane, rand32()));
    ring_poll(value);
  endtask

  task automatic table_sync(int lane, int address);
    logic [31:0] value;
    read_table(lane, address, value);
    if (value !== table_word[lane][address])
      fail($sformatf("table word %0d of lane %0d reads %h, loaded %h", address, lane, value,
                     table_word[lane][address]));
  endtask

  task automatic check_status(string where);
    logic [31:0] value;
    ring_queue.push_back(frame(0, 3, urange(0, 511), urange(0, 255), rand32()));
    ring_poll(value);
    if (value !== model_status(0))
      fail($sformatf("%s: status %h, expected %h", where, value, model_status(0)));
  endtask

  // CORE SEQUENCING
  task automatic core_cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(ring_tick);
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

  task automatic start_up();
    rst_n = 0;
    ring_rst_n = 0;
    mbist_en = 0;
    phase = PH_RESET;
    model_core_reset();
    ring_model_reset();
    core_cycles(2);
    checks_on = 1;
    ring_cycles(2);
    ring_checks = 1;
    ring_cycles(2);
    ring_rst_n = 1;
    @(core_tick);
    rst_n = 1;
    wait_ready();
  endtask

  // TABLES
  int loaded_dirs [$];
  int loaded_columns [$];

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

  // HITS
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

  // A hit timed so that a chosen hypothesis lands in the window, and its neighbours with it.
  function automatic logic [47:0] aimed_hit(logic [63:0] rec, int row, bit last);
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
  function automatic logic [47:0] bin_hit(logic [63:0] rec, int row, int column, int bin, bit last);
    logic [47:0] hit;
    longint time_count;
    hit = make_hit(0, row, column, rec_tag(rec), rec_gen(rec), last, 0);
    time_count = longint'(rec_window(rec)) + hypothesis_prop(rec, hit, 0)
                 + (longint'(bin) << rec_shift(rec)) + urange(0, (1 << rec_shift(rec)) - 1);
    hit[15:0] = 16'(time_count);
    return hit;
  endfunction

  function automatic logic [47:0] junk_hit(bit last);
    logic [47:0] hit;
    hit = make_hit(urange(0, 65535), urange(0, 255), random_column(), 0, 0, last, 0);
    if (last && chance(30))
      hit[33] = 1;
    return hit;
  endfunction

  function automatic logic [47:0] close_only(logic [63:0] rec);
    return make_hit(urange(0, 65535), urange(0, 255), urange(0, 31), rec_tag(rec), rec_gen(rec), 1, 1);
  endfunction

  // GEOMETRY
  function automatic logic [63:0] geometry_record(int tag);
    int shift;
    int window_start;
    shift = chance(80) ? urange(0, 2) : urange(3, 9);
    window_start = chance(85) ? urange(0, 12000) : urange(0, 65535);
    return next_record(tag, window_start, shift, urange(0, 65535), urange(0, 65535), random_dir());
  endfunction

  task automatic run_geometry();
    logic [63:0] rec;
    int id;
    int hits;
    int row;
    logic [47:0] hit;
    pt_percent = 50;
    res_mode = 1;
    res_percent = 75;
    hit_gap_percent = 10;
    start_up();
    load_spread_tables(2, 4);

    for (int track = 0; track < 360; track++) begin
      rec = geometry_record(urange(0, TAGS - 1));
      id = push_record(rec);
      hits = chance(70) ? 1 : urange(2, 4);
      for (int i = 0; i < hits; i++) begin
        row = chance(75) ? edge_row(rec) : urange(0, 255);
        hit = aimed_hit(rec, row, i == hits - 1);
        push_hit(hit, id);
      end
      if (chance(5))
        push_junk(junk_hit(chance(30)));
      if (track % 90 == 89)
        res_mode = (res_mode == 1) ? 4 : 1;
      wait_backlog(16);
    end
    wait_quiet();
    check_status("after geometry traffic");
  endtask

  // CENTROID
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
      hits.push_back(bin_hit(rec, row, column, (i < below) ? peak - 1 : (i < below + above) ? peak + 1 : peak, 0));
    for (int i = 0; i < strays; i++) begin
      pick = urange(0, BINS - 1);
      if (pick < peak - 2 || pick > peak + 2)
        hits.push_back(bin_hit(rec, row, column, pick, 0));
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

  task automatic run_centroid();
    int factor;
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
    check_status("after the piles");
  endtask

  // BIST WITH DRAINS IN FLIGHT
  task automatic finish_bist();
    for (int i = 0; i < MARCH_LATEST && !(mbist_done === 1'b1); i++)
      @(core_tick);
    if (mbist_done !== 1'b1)
      fail("mbist_done never rose");
    if (mbist_fail !== 1'b0)
      fail("mbist_fail set with the kit's memory models");
    core_cycles(urange(1, 30));
    mbist_en = 0;
    core_cycles(3);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail("mbist_done and mbist_fail must clear after mbist_en falls");
  endtask

  task automatic wait_close(int count);
    while (closes_seen < count)
      @(core_tick);
  endtask

  task automatic run_bist();
    int factor;
    int closes;
    int delay;
    int delays [$];
    pt_percent = 60;
    res_mode = 1;
    res_percent = 50;
    start_up();
    factor = urange(100, 600);
    load_flat_tables(1, 1, factor);

    // BIST requested while one drain runs, ends or has its result still in the making
    delays = '{6, 30, 58, 64, 70, 76, 84, 96};
    foreach (delays[k]) begin
      res_mode = (k % 3 == 2) ? 2 : 1;
      push_pile(k % TAGS, factor, urange(30, 400), urange(0, 50), urange(0, 50), urange(0, 4));
      closes = closes_seen + 1;
      wait_close(closes);
      core_cycles(delays[k]);
      mbist_en = 1;
      if (k % 2 == 1) begin
        // a short request, which ends before the March does
        core_cycles(urange(1, 12));
        mbist_en = 0;
        core_cycles(3);
      end else begin
        finish_bist();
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
      mbist_en = 1;
      finish_bist();
      wait_ready();
      load_flat_tables(1, 1, factor);
      wait_quiet();
    end
    check_status("after BIST with drains in flight");
  endtask

  // TRAFFIC PATTERNS
  task automatic run_traffic();
    int factor;
    int closes;
    int id;
    logic [63:0] rec;
    int row;
    pt_percent = 40;
    res_mode = 0;
    start_up();
    factor = urange(200, 900);
    load_flat_tables(1, 2, factor);

    // results after long idle gaps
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
    check_status("after traffic patterns");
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
    done_edge = 0;
    sweep_after_reset = 1;
    sweep_start = 0;
    ready_edge = 0;
    bist_start = 0;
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
    res_mode = 0;
    res_percent = 100;
    res_burst = 0;
    res_level = 0;
    pt_percent = 50;
    hits_accepted = 0;
    hits_counted = 0;
    hits_discarded = 0;
    results_taken = 0;
    heavy_results = 0;
    closes_seen = 0;
    close_edge = 0;
    drain_earliest = 0;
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
      test_name = "geometry";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.316;
    prng = 64'h2545_f491_4f6c_dd1d ^ (longint'(seed) * 64'h0000_0100_0000_01b3);
    void'(rand32());
    watchdog_cycles = 250000;
    $display("bpe_stress_tb: test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #23.0;
        forever #50.0 ring_clk = ~ring_clk;
      end
    join_none

    case (test_name)
      "geometry": run_geometry();
      "centroid": run_centroid();
      "bist": run_bist();
      "traffic": run_traffic();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_results();
    if (hit_queue.size() > 0 || track_queue.size() > 0 || hit_busy || track_busy)
      fail("stimulus left unsent at the end of the run");
    $display("bpe_stress_tb: %0d cycles, %0d hits accepted, %0d counted, %0d discarded, %0d results",
             core_edge, hits_accepted, hits_counted, hits_discarded, results_taken);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
