--- a/design.json
+++ b/design.json
@@ -62,15 +62,15 @@
     "plusargs": [
       "+test=workload",
       "+test=random +seed=1",
-      "+test=random +seed=2",
       "+test=slots",
       "+test=geometry",
       "+test=results",
       "+test=core_reset",
-      "+test=ring_reset",
       "+test=ring",
       "+test=mbist",
+      "+test=mbist_reset",
       "+test=mbist_fault +sram_fault=g_lane[5].u_lane.u_table +sram_fault_word=300 +sram_fault_bit=9",
+      "+test=mbist_fault +sram_fault=g_lane[6].u_lane.u_hist +sram_fault_word=201 +sram_fault_bit=12",
       "+test=model"
     ]
   },
--- a/tb/bpe_tb.sv
+++ b/tb/bpe_tb.sv
@@ -121,6 +121,12 @@
     return (rand32() % 100) < percent;
   endfunction
 
+  function automatic void reseed(int value);
+    prng = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(value) * 64'h0000_0100_0000_01b3);
+    void'(rand32());
+    $display("bpe_tb: random stream of seed %0d", value);
+  endfunction
+
   // CORE MODEL
   localparam int FREE = 0;
   localparam int OPEN = 1;
@@ -134,6 +140,7 @@
   logic [63:0] pend_rec;
   longint      pend_edge;
   logic [63:0] expected_results [$];
+  bit          expected_probe [$];    // a histogram probe, whose result is read rather than checked
   int          discards;
   bit          refused_flag;
   logic [31:0] table_word [LANES][512];
@@ -151,6 +158,10 @@
   int          results_taken;
   longint      result_edges [$];
   logic [63:0] result_log [$];
+  bit          probe_tracks;          // closing words now close histogram probes
+  logic [63:0] probe_expected [$];
+  logic [63:0] probe_seen [$];
+  longint      last_hit_transfer;
 
   function automatic void model_clear_window(int tag);
     for (int l = 0; l < LANES; l++)
@@ -185,6 +196,7 @@
     end
     pend_valid = 0;
     expected_results.delete();
+    expected_probe.delete();
     discards = 0;
     refused_flag = 0;
     hit_block_until = 0;
@@ -192,6 +204,11 @@
     drain_waits = 0;
   endfunction
 
+  function automatic void model_tables_lost();
+    foreach (table_known[l, a])
+      table_known[l][a] = 0;
+  endfunction
+
   // Drains already started keep their results. Tables are undefined after BIST.
   function automatic void model_bist_entry();
     for (int t = 0; t < TAGS; t++) begin
@@ -201,8 +218,7 @@
     pend_valid = 0;
     drain_waits = 0;
     hit_block_until = 0;
-    foreach (table_known[l, a])
-      table_known[l][a] = 0;
+    model_tables_lost();
   endfunction
 
   function automatic logic [63:0] model_result(int tag);
@@ -252,6 +268,7 @@
       if (result[36:16] > 21'd131071)
         heavy_results++;
       expected_results.push_back(result);
+      expected_probe.push_back(probe_tracks);
       slot_state[tag] = CLOSING;
       closes_seen++;
 
@@ -292,7 +309,10 @@
       return;
     end
     expected = expected_results.pop_front();
-    if (res !== expected)
+    if (expected_probe.pop_front()) begin
+      probe_expected.push_back(expected);
+      probe_seen.push_back(res);
+    end else if (res !== expected)
       fail($sformatf("result %h (%s), expected %h (%s)", res, result_text(res), expected,
                      result_text(expected)));
     if (drain_waits) begin
@@ -435,23 +455,25 @@
   // Work in progress moves the start of the March: a drain's result must be in the FIFO, and the
   // last operation in the dispatch register (edge 4 after a hit, the sampling edge in the clear
   // sweep) must be 14 edges back.
-  function automatic void check_bist_time();
+  function automatic longint bist_done_edge();
     longint start;
+    if (bist_from_reset)
+      return bist_start + BIST_RESET_CYCLES;
+    start = bist_start;
+    if (last_result_edge > start)
+      start = last_result_edge;
+    if (last_hit_edge + SLOTS + 2 + PIPELINE_SETTLE > start)
+      start = last_hit_edge + SLOTS + 2 + PIPELINE_SETTLE;
+    if (bist_from_sweep && bist_start + PIPELINE_SETTLE > start)
+      start = bist_start + PIPELINE_SETTLE;
+    return start + BIST_CYCLES;
+  endfunction
+
+  function automatic void check_bist_time();
     longint expected;
     string origin;
     origin = bist_from_reset ? "E2" : "mbist_en";
-    if (bist_from_reset) begin
-      expected = bist_start + BIST_RESET_CYCLES;
-    end else begin
-      start = bist_start;
-      if (last_result_edge > start)
-        start = last_result_edge;
-      if (last_hit_edge + SLOTS + 2 + PIPELINE_SETTLE > start)
-        start = last_hit_edge + SLOTS + 2 + PIPELINE_SETTLE;
-      if (bist_from_sweep && bist_start + PIPELINE_SETTLE > start)
-        start = bist_start + PIPELINE_SETTLE;
-      expected = start + BIST_CYCLES;
-    end
+    expected = bist_done_edge();
     $display("bpe_tb: mbist_done %0d cycles after %s, %0d after the last result, %0d after the last hit",
              core_edge - bist_start, origin, core_edge - last_result_edge, core_edge - last_hit_edge);
     if (bist_exact || bist_from_reset) begin
@@ -493,6 +515,7 @@
     track_transfer = checks_on && rst_at_edge && trk_valid && trk_ready_q;
     res_transfer = checks_on && rst_at_edge && res_valid_q && res_ready;
     if (hit_transfer) begin
+      last_hit_transfer = core_edge;
       model_hit(hit_data, core_edge);
       hit_busy = 0;
       hits_sent++;
@@ -516,6 +539,8 @@
       bist_start = core_edge;
       bist_from_reset = 1;
       bist_from_sweep = 0;
+      if (mbist_en)
+        model_tables_lost();
     end else if ((phase == PH_RUN || phase == PH_SWEEP) && mbist_en) begin
       bist_from_sweep = phase == PH_SWEEP;
       phase = PH_BIST;
@@ -579,7 +604,7 @@
       if (res_valid) begin
         if (expected_results.size() == 0)
           fail($sformatf("res_valid high with no result due (%s)", result_text(res_data)));
-        else if (res_data !== expected_results[0])
+        else if (res_data !== expected_results[0] && !expected_probe[0])
           fail($sformatf("res_data %h (%s), head result %h (%s)", res_data, result_text(res_data),
                          expected_results[0], result_text(expected_results[0])));
       end
@@ -587,6 +612,8 @@
       // memory BIST outputs
       if (mbist_low_count >= 2 && (mbist_done !== 1'b0 || mbist_fail !== 1'b0))
         fail("mbist_done or mbist_fail high while mbist_en is low");
+      if (phase == PH_RESET && (mbist_done !== 1'b0 || mbist_fail !== 1'b0))
+        fail("mbist_done or mbist_fail high during core reset");
       if (phase == PH_BIST && mbist_en) begin
         if (mbist_fail === 1'b1 && !memory_faulty)
           fail("mbist_fail set, and every memory reads back what was written");
@@ -598,7 +625,7 @@
           done_seen = 1;
           check_bist_time();
           if (memory_faulty && mbist_fail !== 1'b1)
-            fail("mbist_fail low at mbist_done, and a table word reads back with a stuck bit");
+            fail("mbist_fail low at mbist_done, and a memory probe found a stuck bit");
         end
         if (mbist_fail === 1'b1)
           fail_seen = 1;
@@ -1056,6 +1083,8 @@
     #0.5;
     if (hit_ready !== 1'b0 || trk_ready !== 1'b0 || res_valid !== 1'b0 || pt_out_valid !== 1'b0)
       fail("hit_ready, trk_ready, res_valid and pt_out_valid must fall as rst_n is asserted");
+    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
+      fail("mbist_done and mbist_fail must fall as rst_n is asserted");
   endtask
 
   task automatic release_core_reset();
@@ -2313,8 +2342,252 @@
     check_status(model_status(0), "after BIST with work in flight");
   endtask
 
-  // A stuck cell in the table word named by +sram_fault_word shows as a word that reads back
-  // differently from what was written, and BIST must then report it.
+  // CORE RESET DURING BIST
+  localparam int HOLD_HIGH = 0;           // mbist_en high through the reset
+  localparam int DROP_SWEEP = 1;          // mbist_en low from the reset, raised again in the sweep
+  localparam int DROP_IDLE = 2;           // mbist_en low from the reset, raised again after the sweep
+
+  int          pending_record;            // record offered since a reset and not taken yet
+  logic [63:0] pending_rec;
+  int          held_word;                 // table word of the write sent right after E2
+
+  function automatic frame_t foreign_frame();
+    frame_t item;
+    item = frame(urange(1, 255), urange(0, 15), urange(0, 511), urange(0, 255), rand32());
+    item.gap = urange(1, 3);
+    return item;
+  endfunction
+
+  // The hit names another slot than the record, so it is discarded whichever edge takes it.
+  function automatic void offer_after_reset();
+    if (pending_record >= 0)
+      return;
+    pending_rec = random_record(urange(0, TAGS - 1));
+    pending_record = push_record(pending_rec);
+    push_hit(make_hit(urange(0, 65535), urange(0, 255), random_column(), (rec_tag(pending_rec) + 1) % TAGS,
+                      urange(0, 1), 1, 0), -1);
+  endfunction
+
+  task automatic check_first_accept();
+    wait_ready();
+    while (core_edge <= ready_edge)
+      @(core_tick);
+    if (record_edge[pending_record] != ready_edge + 1)
+      fail("the record offered from the first cycle after the reset was not taken in the first ready cycle");
+    if (last_hit_transfer != ready_edge + 1)
+      fail("the hit offered from the first cycle after the reset was not taken in the first ready cycle");
+  endtask
+
+  // R1, the first edge to see rst_n low, is edge k of the March schedule counted as from idle
+  // (mbist_done after edge 5136). A frame for another chip passes at R1, and a status read sent
+  // during the reset holds its request across it. The first cycle after E2 brings a table write on
+  // the ring and a record and a hit on the links.
+  task automatic reset_in_bist(int k, int mode);
+    longint target;
+    logic [31:0] value;
+    logic [31:0] status;
+    frame_t item;
+    for (int i = 0; i < 2 && phase != PH_BIST; i++)
+      @(core_tick);
+    target = bist_done_edge() - BIST_CYCLES + k;
+    if (phase != PH_BIST || !(bist_exact || bist_from_reset) || core_edge >= target - 1) begin
+      fail($sformatf("bench: edge %0d of the BIST schedule cannot be reached", k));
+      return;
+    end
+    if (core_edge < target - 40) begin
+      while (core_edge < target - 40)
+        @(core_tick);
+      ring_queue.push_back(foreign_frame());
+    end
+    while (core_edge < target - 1)
+      @(core_tick);
+    if (mode == HOLD_HIGH)
+      $display("bpe_tb: core reset at edge %0d of the BIST schedule, mbist_en held high", k);
+    else
+      $display("bpe_tb: core reset at edge %0d of the BIST schedule, mbist_en dropped", k);
+    assert_core_reset();
+    model_tables_lost();
+    status = model_status(1);
+    item = status_frame(1);
+    item.refused = mode == HOLD_HIGH;
+    ring_queue.push_back(item);
+    ring_queue.push_back(foreign_frame());
+    core_cycles(3);
+    if (mode != HOLD_HIGH)
+      mbist_en = 0;
+    ring_wait_idle();
+    ring_cycles(3);
+    release_core_reset();
+
+    while (release_count != 1)
+      @(core_tick);
+    offer_after_reset();
+    @(core_tick);
+    held_word = urange(0, 511);
+    item = write_frame(8'hff, held_word, random_word());
+    item.refused = mode != DROP_IDLE;
+    ring_queue.push_back(item);
+    if (mode == DROP_SWEEP) begin
+      core_cycles(19);
+      request_bist(1);
+    end
+
+    // the held status read reached the core after E2
+    ring_poll(value);
+    if (mode == HOLD_HIGH && value !== 0)
+      fail($sformatf("status read held across the reset answered %h, refused reads answer 0", value));
+    if (mode != HOLD_HIGH && value !== status)
+      fail($sformatf("status read held across the reset answered %h, expected %h from the sweep", value, status));
+    ring_cycles(6);
+  endtask
+
+  task automatic request_bist_passing();
+    ring_queue.push_back(foreign_frame());
+    request_bist(1);
+  endtask
+
+  // The write sent after E2 was executed, and the record and hit were taken at once.
+  task automatic after_reset_in_sweep();
+    check_first_accept();
+    table_sync(urange(0, 7), held_word);
+    wait_quiet();
+    check_status(model_status(0), "after a core reset in BIST");
+    pending_record = -1;
+  endtask
+
+  // The record offered after the reset was held through BIST and takes its hits now.
+  task automatic after_bist_exit();
+    check_first_accept();
+    load_random_tables(1, 2, 0, rec_dir(pending_rec));
+    for (int i = 0; i < 6; i++)
+      push_hit(aimed_hit(pending_rec, i == 5), pending_record);
+    wait_quiet();
+    check_status(model_status(0), "after BIST");
+    pending_record = -1;
+  endtask
+
+  // Each point is an edge of the BIST schedule, what mbist_en does across the reset, and whether
+  // BIST then runs to mbist_done. Points without a request continue the BIST that the last reset
+  // restarted.
+  typedef struct packed {
+    logic [15:0] edge_number;
+    logic [1:0]  mode;
+    logic        finish;
+  } reset_point_t;
+
+  task automatic run_mbist_reset();
+    reset_point_t points [$];
+    reset_point_t point;
+    pt_percent = 60;
+    res_mode = 1;
+    res_percent = 70;
+    start_up();
+    load_random_tables(1, 2, 0);
+    push_track(random_record(0), 6, 0, 30);
+    wait_quiet();
+    check_status(model_status(0), "before BIST");
+
+    // entry: sequencer starting, BIST_EN on its way, BIST_EN sampled high with no access yet
+    points.push_back('{4, DROP_IDLE, 0});
+    points.push_back('{6, DROP_IDLE, 0});
+    points.push_back('{7, HOLD_HIGH, 0});
+
+    // r0 and w1 of r0 w1 up, r0 w1 down, the last read, settling, BIST_EN falling, the edge of
+    // mbist_done and after it
+    points.push_back('{720, HOLD_HIGH, 0});
+    points.push_back('{721, HOLD_HIGH, 0});
+    points.push_back('{3200, HOLD_HIGH, 0});
+    points.push_back('{5127, HOLD_HIGH, 0});
+    points.push_back('{5131, HOLD_HIGH, 0});
+    points.push_back('{5134, HOLD_HIGH, 0});
+    points.push_back('{5136, HOLD_HIGH, 0});
+    points.push_back('{5147, HOLD_HIGH, 1});
+
+    // the first write of w0, w0 with the histograms in range, r1 w0 up
+    points.push_back('{8, DROP_IDLE, 0});
+    points.push_back('{208, DROP_SWEEP, 1});
+    points.push_back('{1700, DROP_IDLE, 1});
+
+    for (int i = 0; i < points.size(); i++) begin
+      point = points[i];
+      if (phase != PH_BIST)
+        request_bist_passing();
+      reset_in_bist(int'(point.edge_number), int'(point.mode));
+      if (point.mode == DROP_IDLE) begin
+        after_reset_in_sweep();
+        if (point.finish) begin
+          request_bist_passing();
+          finish_bist();
+          wait_ready();
+        end
+      end else if (point.finish) begin
+        finish_bist();
+        after_bist_exit();
+      end
+    end
+    check_status(model_status(0), "after the last BIST");
+  endtask
+
+  // After the clear sweep every bin is zero, so a track closed without hits must give the empty
+  // result. A cell stuck at 1 in one lane's histogram adds 2**bit to one bin of the lane sum.
+  task automatic probe_histograms();
+    logic [63:0] records [TAGS];
+    longint sums [BINS];
+    longint height;
+    int peak;
+    int cells;
+    int stuck_bin;
+    int stuck_bit;
+    probe_expected.delete();
+    probe_seen.delete();
+    probe_tracks = 1;
+    for (int t = 0; t < TAGS; t++) begin
+      records[t] = next_record(t, urange(0, 60000), urange(0, 4), urange(0, 65535), urange(50, 3000), 0);
+      push_track(records[t], 0);
+    end
+    wait_quiet();
+    probe_tracks = 0;
+    if (probe_seen.size() != TAGS) begin
+      fail("bench: a histogram probe has no result");
+      return;
+    end
+
+    // The height gives the bit. A single nonzero bin puts the peak one bin below it, or at bin 0
+    // for bins 0 and 1.
+    for (int t = 0; t < TAGS; t++) begin
+      if (probe_seen[t] === probe_expected[t])
+        continue;
+      height = longint'(probe_seen[t][36:16]);
+      peak = int'(probe_seen[t][58:53]);
+      cells = 0;
+      stuck_bin = 0;
+      stuck_bit = 0;
+      while (stuck_bit < 15 && (longint'(1) << stuck_bit) != height)
+        stuck_bit++;
+      foreach (sums[i])
+        sums[i] = 0;
+      for (int b = peak; b <= peak + 1 && b < BINS; b++) begin
+        sums[b] = height;
+        if (result_word(records[t], 0, sums) === probe_seen[t]) begin
+          cells++;
+          stuck_bin = b;
+        end
+        sums[b] = 0;
+      end
+      if (cells != 1) begin
+        fail($sformatf("window %0d drains as %s without hits, which no single stuck cell explains", t,
+                       result_text(probe_seen[t])));
+      end else begin
+        memory_faulty = 1;
+        $display("bpe_tb: histogram word %0d (window %0d, bin %0d) drains with bit %0d set in one lane",
+                 t * BINS + stuck_bin, t, stuck_bin, stuck_bit);
+      end
+    end
+  endtask
+
+  // A stuck cell shows as a table word named by +sram_fault_word that reads back differently from
+  // what was written, or as a histogram bin that an empty track drains as nonzero. BIST must then
+  // report it.
   task automatic run_mbist_fault();
     logic [31:0] value;
     logic [31:0] pattern;
@@ -2346,7 +2619,10 @@
     for (int l = 0; l < LANES; l++)
       table_known[l][word] = 0;
     if (!memory_faulty)
-      $display("bpe_tb: table word %0d reads back as written in every lane, so BIST must pass", word);
+      $display("bpe_tb: table word %0d reads back as written in every lane", word);
+    probe_histograms();
+    if (!memory_faulty)
+      $display("bpe_tb: no probe finds a stuck bit, so BIST must pass");
 
     wait_quiet();
     request_bist(1);
@@ -2488,6 +2764,9 @@
     bist_from_sweep = 0;
     bist_exact = 0;
     memory_faulty = 0;
+    probe_tracks = 0;
+    last_hit_transfer = -1;
+    pending_record = -1;
     last_result_edge = 0;
     last_hit_edge = 0;
     last_slot_edge = 0;
@@ -2564,12 +2843,12 @@
       seed = 1;
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 8.316;
-    prng = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h0000_0100_0000_01b3);
-    void'(rand32());
+    reseed(seed);
     case (test_name)
       "results": watchdog_cycles = 200000;
       "geometry": watchdog_cycles = 120000;
       "mbist": watchdog_cycles = 150000;
+      "mbist_reset": watchdog_cycles = 150000;
       default: watchdog_cycles = 60000;
     endcase
     $display("bpe_tb: test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
@@ -2585,7 +2864,11 @@
 
     case (test_name)
       "workload": run_workload();
-      "random": run_random();
+      "random": begin
+        run_random();
+        reseed(seed + 1);
+        run_random();
+      end
       "slots": begin
         run_slot_reuse();
         run_empty();
@@ -2593,9 +2876,12 @@
       "geometry": run_geometry();
       "results": run_results();
       "core_reset": run_core_reset();
-      "ring_reset": run_ring_reset();
-      "ring": run_ring();
+      "ring": begin
+        run_ring();
+        run_ring_reset();
+      end
       "mbist": run_mbist();
+      "mbist_reset": run_mbist_reset();
       "mbist_fault": run_mbist_fault();
       "model": run_model();
       default: fail($sformatf("unknown test %s", test_name));
