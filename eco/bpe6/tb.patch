diff -ruN a/tb/bpe_tb.sv b/tb/bpe_tb.sv
--- a/tb/bpe_tb.sv	2026-12-23 17:39:25.187839003 +0000
+++ b/tb/bpe_tb.sv	2026-12-23 19:02:56.920598316 +0000
@@ -253,8 +253,8 @@
     if (!hit_empty(hit)) begin
       hits_counted++;
       slot_hits[tag]++;
-      if (hit_block_until < n)
-        hit_block_until = n;
+      if (hit_block_until < n + SLOTS - 2)
+        hit_block_until = n + SLOTS - 2;
       last_slot_edge = n + SLOTS + 2;
       last_hit_edge = n;
       for (int h = 0; h < 16; h++) begin
@@ -280,7 +280,7 @@
       // slots follow the drain.
       drain_earliest = (last_slot_edge + 1 > n + 1) ? last_slot_edge + 1 : n + 1;
       drain_waits = expected_results.size() > RESULT_DEPTH;
-      hit_block_until = drain_waits ? NEVER : drain_earliest + DRAIN_OPS - SLOTS - 3;
+      hit_block_until = drain_waits ? NEVER : drain_earliest + DRAIN_OPS - 5;
     end
   endfunction
 
@@ -323,7 +323,7 @@
       drain_waits = 0;
       if (n > drain_earliest)
         drain_earliest = n;
-      hit_block_until = drain_earliest + DRAIN_OPS - SLOTS - 3;
+      hit_block_until = drain_earliest + DRAIN_OPS - 5;
     end
   endfunction
 
@@ -398,7 +398,8 @@
     hit_queue.push_back(item);
   endfunction
 
-  // A junk word gets a tag and gen at the moment it is offered, chosen so that it is discarded.
+  // A junk word gets a tag and gen at the moment it is offered, chosen so that it is discarded and
+  // does not hold back the record that the track driver offers next.
   function automatic bit junk_target(inout logic [47:0] hit);
     int tag;
     int gen;
@@ -408,6 +409,8 @@
       gen = (slot_state[tag] == OPEN) ? 1 - rec_gen(slot_rec[tag]) : urange(0, 1);
       clash = pend_valid && rec_tag(pend_rec) == tag && rec_gen(pend_rec) == gen;
       clash |= trk_valid && rec_tag(trk_data) == tag && rec_gen(trk_data) == gen;
+      clash |= !track_busy && track_queue.size() > 0 && rec_tag(track_queue[0].data) == tag
+               && rec_gen(track_queue[0].data) == gen;
       if (!clash) begin
         hit[30:29] = tag[1:0];
         hit[31] = gen[0];
@@ -862,6 +865,8 @@
         lane = int'(in_bytes[2][2:0]);
         if (frame_item.refused)
           push_answer(0, 0);
+        else if (lane >= LANES)
+          push_answer(0, frame_item.wild);
         else
           push_answer(table_word[lane][address], !table_known[lane][address] || frame_item.drop != 0
                       || frame_item.wild);
@@ -1191,6 +1196,13 @@
   int loaded_dirs [$];
   int loaded_columns [$];
 
+  function automatic bit dir_loaded(int dir_bin);
+    foreach (loaded_dirs[d])
+      if (loaded_dirs[d] % DIRS == dir_bin % DIRS)
+        return 1;
+    return 0;
+  endfunction
+
   function automatic logic [31:0] random_word();
     int factor;
     int low;
@@ -1228,7 +1240,7 @@
       loaded_dirs.push_back(fixed_dir);
     while (loaded_dirs.size() < dir_count) begin
       value = urange(0, 7);
-      if (!(value inside {loaded_dirs}))
+      if (!dir_loaded(value))
         loaded_dirs.push_back(value);
     end
     while (loaded_columns.size() < column_count) begin
@@ -1239,12 +1251,12 @@
     foreach (loaded_dirs[d])
       foreach (loaded_columns[c])
         for (int s = 0; s < SLOTS; s++) begin
-          address = (loaded_dirs[d] << 6) | (loaded_columns[c] << 1) | s;
+          address = word_index(loaded_dirs[d], loaded_columns[c], s);
           ring_queue.push_back(write_frame(8'hff, address, random_word()));
           if (chance(override_percent))
             ring_queue.push_back(write_frame(urange(1, 254), address, random_word()));
         end
-    table_sync(urange(0, 7), address);
+    table_sync(urange(0, LANES - 1), address);
   endtask
 
   function automatic void pick_addresses(int dir_count, int column_count);
@@ -1253,7 +1265,7 @@
     loaded_columns.delete();
     while (loaded_dirs.size() < dir_count) begin
       value = urange(0, 7);
-      if (!(value inside {loaded_dirs}))
+      if (!dir_loaded(value))
         loaded_dirs.push_back(value);
     end
     while (loaded_columns.size() < column_count) begin
@@ -1275,7 +1287,7 @@
     foreach (loaded_dirs[d])
       foreach (loaded_columns[c])
         for (int s = 0; s < SLOTS; s++) begin
-          address = (loaded_dirs[d] << 6) | (loaded_columns[c] << 1) | s;
+          address = word_index(loaded_dirs[d], loaded_columns[c], s);
           case (urange(0, 5))
             0: factor = urange(1, 63);
             1, 2, 3: factor = urange(64, 256);
@@ -1296,7 +1308,7 @@
             ring_queue.push_back(write_frame(urange(1, 254), address, make_word(other, low, high)));
           end
         end
-    table_sync(urange(0, 7), address);
+    table_sync(urange(0, LANES - 1), address);
   endtask
 
   // Every lane and slot gets the same word, so all sixteen hypotheses of a hit share one bin.
@@ -1306,10 +1318,10 @@
     foreach (loaded_dirs[d])
       foreach (loaded_columns[c])
         for (int s = 0; s < SLOTS; s++) begin
-          address = (loaded_dirs[d] << 6) | (loaded_columns[c] << 1) | s;
+          address = word_index(loaded_dirs[d], loaded_columns[c], s);
           ring_queue.push_back(write_frame(8'hff, address, make_word(factor, 0, 255)));
         end
-    table_sync(urange(0, 7), address);
+    table_sync(urange(0, LANES - 1), address);
   endtask
 
   function automatic int random_column();
@@ -1317,15 +1329,18 @@
   endfunction
 
   function automatic int random_dir();
-    return loaded_dirs[urange(0, loaded_dirs.size() - 1)];
+    int dir_bin;
+    dir_bin = loaded_dirs[urange(0, loaded_dirs.size() - 1)];
+    if (DIRS < 8 && chance(50))
+      dir_bin ^= DIRS;
+    return dir_bin;
   endfunction
 
   // TRACKS AND HITS
   function automatic logic [63:0] random_record(int tag);
     int shift;
     shift = (urange(0, 3) == 0) ? urange(0, 15) : urange(0, 7);
-    return next_record(tag, urange(0, 65535), shift, urange(0, 65535), urange(50, 3000),
-                       loaded_dirs[urange(0, loaded_dirs.size() - 1)]);
+    return next_record(tag, urange(0, 65535), shift, urange(0, 65535), urange(50, 3000), random_dir());
   endfunction
 
   // A hit aimed so that at least one hypothesis of the track lands in its window.
@@ -1452,6 +1467,7 @@
     longint high;
     longint rel;
     int hyp_bin [16];
+    int lane_ops [LANES][3 + SLOTS];
     int width;
     bit clash;
     width = BINS << rec_shift(rec);
@@ -1479,17 +1495,20 @@
       for (int h = 0; h < 16; h++)
         clash |= last && hyp_bin[h] < 3;
       for (int l = 0; l < LANES; l++) begin
-        clash |= hyp_bin[l] == hyp_bin[l + LANES];
-        for (int k = 0; k < 3; k++)
-          clash |= hyp_bin[l] == lane_history[l][k] || (k < 2 && hyp_bin[l + LANES] == lane_history[l][k]);
+        lane_ops[l][0] = lane_history[l][2];
+        lane_ops[l][1] = lane_history[l][1];
+        lane_ops[l][2] = lane_history[l][0];
+        for (int s = 0; s < SLOTS; s++)
+          lane_ops[l][3 + s] = (l + s * LANES < 16) ? hyp_bin[l + s * LANES] : -1;
+        for (int i = 3; i < 3 + SLOTS; i++)
+          for (int j = i - 3; j < i; j++)
+            clash |= lane_ops[l][i] >= 0 && lane_ops[l][i] == lane_ops[l][j];
       end
       if (clash)
         continue;
-      for (int l = 0; l < LANES; l++) begin
-        lane_history[l][2] = lane_history[l][0];
-        lane_history[l][1] = hyp_bin[l];
-        lane_history[l][0] = hyp_bin[l + LANES];
-      end
+      for (int l = 0; l < LANES; l++)
+        for (int k = 0; k < 3; k++)
+          lane_history[l][k] = lane_ops[l][2 + SLOTS - k];
       return hit;
     end
     fail("bench: no workload hit meets the distinct-bin rule");
@@ -1509,19 +1528,19 @@
     res_mode = 0;
     start_up();
 
-    // full-mask words, with the upper four lanes given their own slot-1 factor
+    // full-mask words, with lanes 4 and up given their own slot-1 factor
     loaded_dirs = '{2, 5};
     loaded_columns = '{3, 11, 20, 29};
     foreach (loaded_dirs[d])
       foreach (loaded_columns[c])
         for (int s = 0; s < SLOTS; s++) begin
-          address = (loaded_dirs[d] << 6) | (loaded_columns[c] << 1) | s;
+          address = word_index(loaded_dirs[d], loaded_columns[c], s);
           factor = (s == 0) ? urange(60, 96) : urange(100, 160);
           ring_queue.push_back(write_frame(8'hff, address, make_word(factor, 0, 255)));
           if (s == 1)
             ring_queue.push_back(write_frame(8'hf0, address, make_word(factor + urange(5, 20), 0, 255)));
         end
-    table_sync(7, address);
+    table_sync(LANES - 1, address);
 
     // power window: from the first hit to the last result, without the table loading before it
     virus_start = $realtime;
@@ -1548,9 +1567,9 @@
       $display("FIGURE track_cycles %0d", span / (tracks - 2));
     else
       $display("FIGURE track_cycles %0.2f", real'(span) / (tracks - 2));
-    if (span != 1088 * (tracks - 2))
-      fail($sformatf("steady-state track period %0.2f cycles, specified 1088",
-                     real'(span) / (tracks - 2)));
+    if (span != (SLOTS * 512 + DRAIN_OPS) * (tracks - 2))
+      fail($sformatf("steady-state track period %0.2f cycles, specified %0d",
+                     real'(span) / (tracks - 2), SLOTS * 512 + DRAIN_OPS));
   endtask
 
   // STATUS CHECK
@@ -1774,7 +1793,7 @@
       @(core_tick);
 
     // a table write in flight as the reset comes, one ring cycle after its last byte
-    address = (loaded_dirs[0] << 6) | (loaded_columns[0] << 1);
+    address = word_index(loaded_dirs[0], loaded_columns[0], 0);
     word = random_word();
     item = write_frame(8'hff, address, word);
     ring_queue.push_back(item);
@@ -1802,7 +1821,7 @@
       push_track(random_record(t), urange(5, 25), 0, 10);
     wait_quiet();
     check_status(model_status(0), "after the core reset");
-    table_sync(urange(0, 7), address);
+    table_sync(urange(0, LANES - 1), address);
   endtask
 
   // RING RESET IN MID-HANDSHAKE AND MID-FRAME
@@ -1821,20 +1840,20 @@
     res_percent = 80;
     start_up();
     load_random_tables(2, 2, 20);
-    first = (loaded_dirs[0] << 6) | (loaded_columns[0] << 1);
+    first = word_index(loaded_dirs[0], loaded_columns[0], 0);
     second = first | 1;
-    third = (loaded_dirs[1] << 6) | (loaded_columns[1] << 1);
+    third = word_index(loaded_dirs[1], loaded_columns[1], 0);
 
     // traffic that runs through both ring resets
     for (int t = 0; t < 8; t++)
       push_track(random_record(t % TAGS), urange(20, 40), 0, 5);
 
     spare = 0;
-    while (spare inside {loaded_dirs})
+    while (dir_loaded(spare))
       spare++;
     for (int round = 0; round < 2; round++) begin
       // a write whose handshake is under way, then a frame cut by the reset
-      address = (spare << 6) | round;
+      address = word_index(spare, 0, round);
       old_word = random_word();
       ring_queue.push_back(write_frame(8'hff, address, old_word));
       table_sync(3, address);
@@ -1856,7 +1875,7 @@
       ring_cycles(1);
       if (!ring_in_valid || ring_release != 2)
         fail("bench: the first frame after the ring reset does not start at E3");
-      read_table(urange(0, 7), address, value);
+      read_table(urange(0, LANES - 1), address, value);
       if (value !== old_word && value !== new_word)
         fail($sformatf("table word %0d is %h after the ring reset, neither %h nor %h", address, value,
                        old_word, new_word));
@@ -1864,10 +1883,10 @@
         table_word[l][address] = value;
         table_known[l][address] = 1;
       end
-      table_sync(urange(0, 7), address | 2);
-      table_sync(urange(0, 7), second);
-      table_sync(urange(0, 7), first);
-      table_sync(urange(0, 7), third);
+      table_sync(urange(0, LANES - 1), address | 2);
+      table_sync(urange(0, LANES - 1), second);
+      table_sync(urange(0, LANES - 1), first);
+      table_sync(urange(0, LANES - 1), third);
     end
     wait_quiet();
     check_status(model_status(0), "after the ring resets");
@@ -1883,6 +1902,7 @@
     int lane;
     int words_address [6];
     int words_lane [6];
+    int spare;
     pt_percent = 40;
     res_mode = 0;
     start_up();
@@ -1894,7 +1914,7 @@
       push_track(random_record(t % TAGS), urange(1, 6));
     wait_hits_sent();
     core_cycles(200);
-    address = (loaded_dirs[0] << 6) | (loaded_columns[1] << 1);
+    address = word_index(loaded_dirs[0], loaded_columns[1], 0);
     ring_queue.push_back(write_frame(8'hff, address, random_word()));
     ring_queue.push_back(write_frame(8'h0f, address | 1, random_word()));
     table_sync(2, address | 1);
@@ -1907,7 +1927,7 @@
     // loads during the clear sweep after a core reset
     @(core_tick);
     assert_core_reset();
-    address = (loaded_dirs[0] << 6) | (loaded_columns[0] << 1);
+    address = word_index(loaded_dirs[0], loaded_columns[0], 0);
     ring_queue.push_back(write_frame(8'hff, address, random_word()));
     ring_queue.push_back(status_frame(1));
     core_cycles(120);
@@ -1916,10 +1936,13 @@
     wait_ready();
     table_sync(5, address);
 
-    // overrun of the command FIFO while the core is held in reset
+    // overrun of the command FIFO while the core is held in reset, on words that no hit reads
+    spare = 6;
+    while (dir_loaded(spare))
+      spare = (spare + 1) % 8;
     for (int i = 0; i < 6; i++) begin
-      words_address[i] = 400 + i;
-      words_lane[i] = urange(0, 7);
+      words_address[i] = word_index(spare, 8 + i / 2, i % 2);
+      words_lane[i] = urange(0, LANES - 1);
       read_table(words_lane[i], words_address[i], previous_words[i]);
       for (int l = 0; l < LANES; l++) begin
         table_word[l][words_address[i]] = previous_words[i];
@@ -1962,7 +1985,7 @@
       fail($sformatf("status after CLEAR %h, expected %h", value, model_status(0)));
 
     // frames for other chips, ignored opcodes and frames cut by a gap
-    address = (loaded_dirs[0] << 6) | (loaded_columns[1] << 1);
+    address = word_index(loaded_dirs[0], loaded_columns[1], 0);
     for (int i = 0; i < 6; i++) begin
       item = write_frame(8'hff, address, rand32());
       item.bytes[7:0] = 8'(urange(1, 255));
@@ -1980,8 +2003,15 @@
     item = frame(0, 3, 0, 0, 0);
     item.count = 5;
     ring_queue.push_back(item);
-    table_sync(urange(0, 7), address);
-    table_sync(urange(0, 7), address | 1);
+    table_sync(urange(0, LANES - 1), address);
+    table_sync(urange(0, LANES - 1), address | 1);
+
+    // lane numbers of LANES and above read as 0
+    for (lane = LANES; lane < 8; lane++) begin
+      read_table(lane, address, value);
+      if (value !== 0)
+        fail($sformatf("table read of lane %0d, of %0d lanes, answered %h", lane, LANES, value));
+    end
 
     // discard counter and CLEAR with traffic
     for (int i = 0; i < 9; i++)
@@ -2468,7 +2498,7 @@
   // The write sent after E2 was executed, and the record and hit were taken at once.
   task automatic after_reset_in_sweep();
     check_first_accept();
-    table_sync(urange(0, 7), held_word);
+    table_sync(urange(0, LANES - 1), held_word);
     wait_quiet();
     check_status(model_status(0), "after a core reset in BIST");
     pending_record = -1;
@@ -2609,8 +2639,8 @@
 
   // Every bin of window 0 in every lane counts up to FILL_COUNT and is then drained, so that each
   // of bits 0 to 3 of every word there falls from 1 to 0 at least once. The hits use factor 0 at
-  // depth 0, so that each hypothesis of slot 0 counts in the bin of the hit's time, and slot 1 gets
-  // an angle window that depth 0 misses. The table words are kept away from the probed word.
+  // depth 0, so that each hypothesis of slot 0 counts in the bin of the hit's time, and the other
+  // slots get an angle window that depth 0 misses. The table words are kept away from the probed word.
   localparam int FILL_COUNT = 15;
 
   task automatic fill_window_zero(int avoid, int stuck_words [$], int stuck_bits [$]);
@@ -2619,19 +2649,22 @@
     longint sums [BINS];
     longint count;
     longint mask;
-    int address;
+    int dir_bin;
+    int column;
     int id;
-    address = ((((avoid >> 6) + 1) % 8) << 6) | (urange(0, 31) << 1);
-    ring_queue.push_back(write_frame(8'hff, address, make_word(0, 0, 0)));
-    ring_queue.push_back(write_frame(8'hff, address | 1, make_word(0, 1, 1)));
-    table_sync(urange(0, LANES - 1), address | 1);
+    dir_bin = ((avoid >> (5 + SLOT_BITS)) + 1) % DIRS;
+    column = urange(0, 31);
+    ring_queue.push_back(write_frame(8'hff, word_index(dir_bin, column, 0), make_word(0, 0, 0)));
+    for (int s = 1; s < SLOTS; s++)
+      ring_queue.push_back(write_frame(8'hff, word_index(dir_bin, column, s), make_word(0, 1, 1)));
+    table_sync(urange(0, LANES - 1), word_index(dir_bin, column, SLOTS - 1));
     probe_expected.delete();
     probe_seen.delete();
     probe_tracks = 1;
-    rec = next_record(0, urange(0, 60000), 0, urange(0, 65535), 0, address >> 6);
+    rec = next_record(0, urange(0, 60000), 0, urange(0, 65535), 0, dir_bin);
     id = push_record(rec);
     for (int i = 0; i < FILL_COUNT * BINS; i++)
-      push_hit(make_hit(rec_window(rec) + i % BINS, urange(0, 255), (address >> 1) & 31, 0,
+      push_hit(make_hit(rec_window(rec) + i % BINS, urange(0, 255), column, 0,
                         rec_gen(rec), i == FILL_COUNT * BINS - 1, 0), id);
     wait_quiet();
     probe_tracks = 0;
@@ -2768,7 +2801,9 @@
     return 1;
   endfunction
 
+  // The cases hold the reference model's results for this number of lanes.
   task automatic run_model();
+    string cases;
     logic [31:0] value;
     int id;
     int items;
@@ -2786,13 +2821,15 @@
     foreach (model_results[i])
       model_results[i] = '1;
     model_discards[0] = '1;
-    if (!(file_exists("tests/cases/model_table.hex") && file_exists("tests/cases/model_in.hex")
-          && file_exists("tests/cases/model_res.hex") && file_exists("tests/cases/model_status.hex")))
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases";
+    if (!(file_exists({cases, "/model_table.hex"}) && file_exists({cases, "/model_in.hex"})
+          && file_exists({cases, "/model_res.hex"}) && file_exists({cases, "/model_status.hex"})))
       return;
-    $readmemh("tests/cases/model_table.hex", model_table);
-    $readmemh("tests/cases/model_in.hex", model_input);
-    $readmemh("tests/cases/model_res.hex", model_results);
-    $readmemh("tests/cases/model_status.hex", model_discards);
+    $readmemh({cases, "/model_table.hex"}, model_table);
+    $readmemh({cases, "/model_in.hex"}, model_input);
+    $readmemh({cases, "/model_res.hex"}, model_results);
+    $readmemh({cases, "/model_status.hex"}, model_discards);
     start_up();
 
     items = 0;
diff -ruN a/tb/bpe_tb_model.sv b/tb/bpe_tb_model.sv
--- a/tb/bpe_tb_model.sv	2026-12-23 17:39:25.179352458 +0000
+++ b/tb/bpe_tb_model.sv	2026-12-23 19:02:56.921865979 +0000
@@ -1,6 +1,6 @@
 package bpe_tb_model;
 
-  localparam int LANES = 8;
+  localparam int LANES = 6;
   localparam int SLOTS = (16 + LANES - 1) / LANES;
   localparam int BINS = 64;
   localparam int TAGS = 4;
@@ -96,8 +96,16 @@
   endfunction
 
   // GEOMETRY
+  // Below 8 lanes the slot takes two bits of the table index, and only four direction bins fit.
+  localparam int SLOT_BITS = (LANES == 8) ? 1 : 2;
+  localparam int DIRS = (LANES == 8) ? 8 : 4;
+
+  function automatic int word_index(int dir_bin, int column, int slot);
+    return ((dir_bin % DIRS) << (5 + SLOT_BITS)) | ((column & 31) << SLOT_BITS) | (slot % (1 << SLOT_BITS));
+  endfunction
+
   function automatic int table_index(logic [63:0] rec, logic [47:0] hit, int slot);
-    return (rec_dir(rec) << 6) | (hit_column(hit) << 1) | (slot & 1);
+    return word_index(rec_dir(rec), hit_column(hit), slot);
   endfunction
 
   function automatic longint hit_depth(logic [63:0] rec, logic [47:0] hit);
--- a/design.json	2026-12-23 17:39:25.186719297 +0000
+++ b/design.json	2026-12-23 19:03:01.829422465 +0000
@@ -69,9 +69,9 @@
       "+test=mbist",
       "+test=mbist_reset",
       "+test=mbist_fault +sram_fault=g_lane[5].u_lane.u_table +sram_fault_word=300 +sram_fault_bit=9",
-      "+test=mbist_fault +sram_fault=g_lane[6].u_lane.u_hist +sram_fault_word=201 +sram_fault_bit=12",
+      "+test=mbist_fault +sram_fault=g_lane[4].u_lane.u_hist +sram_fault_word=201 +sram_fault_bit=12",
       "+test=mbist_fault +sram_fault=g_lane[5].u_lane.u_hist +sram_fault_word=140 +sram_fault_bit=6 +sram_fault_from_word=37 +sram_fault_from_bit=2",
-      "+test=model"
+      "+test=model +cases=tests/cases/bpe6"
     ]
   },
   "spec": "doc/interface.rst",
@@ -82,14 +82,14 @@
   ],
   "platform": "ihp-sg13g2",
   "flow": {
-    "config": "flow/config.mk",
+    "config": "flow/bpe6.mk",
     "sdc": [
       "constraints/func.sdc"
     ]
   },
   "goal": {
     "figure": "bench_track_cycles",
-    "claimed": 1088
+    "claimed": 1600
   },
   "lineage": {
     "kind": "own",
