diff -ruN a/tb/bpe_tb.sv b/tb/bpe_tb.sv
--- a/tb/bpe_tb.sv	2026-12-23 18:27:42.145512004 +0000
+++ b/tb/bpe_tb.sv	2026-12-23 18:27:42.150670570 +0000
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
@@ -1894,7 +1913,7 @@
       push_track(random_record(t % TAGS), urange(1, 6));
     wait_hits_sent();
     core_cycles(200);
-    address = (loaded_dirs[0] << 6) | (loaded_columns[1] << 1);
+    address = word_index(loaded_dirs[0], loaded_columns[1], 0);
     ring_queue.push_back(write_frame(8'hff, address, random_word()));
     ring_queue.push_back(write_frame(8'h0f, address | 1, random_word()));
     table_sync(2, address | 1);
@@ -1907,7 +1926,7 @@
     // loads during the clear sweep after a core reset
     @(core_tick);
     assert_core_reset();
-    address = (loaded_dirs[0] << 6) | (loaded_columns[0] << 1);
+    address = word_index(loaded_dirs[0], loaded_columns[0], 0);
     ring_queue.push_back(write_frame(8'hff, address, random_word()));
     ring_queue.push_back(status_frame(1));
     core_cycles(120);
@@ -1919,7 +1938,7 @@
     // overrun of the command FIFO while the core is held in reset
     for (int i = 0; i < 6; i++) begin
       words_address[i] = 400 + i;
-      words_lane[i] = urange(0, 7);
+      words_lane[i] = urange(0, LANES - 1);
       read_table(words_lane[i], words_address[i], previous_words[i]);
       for (int l = 0; l < LANES; l++) begin
         table_word[l][words_address[i]] = previous_words[i];
@@ -1962,7 +1981,7 @@
       fail($sformatf("status after CLEAR %h, expected %h", value, model_status(0)));
 
     // frames for other chips, ignored opcodes and frames cut by a gap
-    address = (loaded_dirs[0] << 6) | (loaded_columns[1] << 1);
+    address = word_index(loaded_dirs[0], loaded_columns[1], 0);
     for (int i = 0; i < 6; i++) begin
       item = write_frame(8'hff, address, rand32());
       item.bytes[7:0] = 8'(urange(1, 255));
@@ -1980,8 +1999,15 @@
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
@@ -2468,7 +2494,7 @@
   // The write sent after E2 was executed, and the record and hit were taken at once.
   task automatic after_reset_in_sweep();
     check_first_accept();
-    table_sync(urange(0, 7), held_word);
+    table_sync(urange(0, LANES - 1), held_word);
     wait_quiet();
     check_status(model_status(0), "after a core reset in BIST");
     pending_record = -1;
@@ -2609,8 +2635,8 @@
 
   // Every bin of window 0 in every lane counts up to FILL_COUNT and is then drained, so that each
   // of bits 0 to 3 of every word there falls from 1 to 0 at least once. The hits use factor 0 at
-  // depth 0, so that each hypothesis of slot 0 counts in the bin of the hit's time, and slot 1 gets
-  // an angle window that depth 0 misses. The table words are kept away from the probed word.
+  // depth 0, so that each hypothesis of slot 0 counts in the bin of the hit's time, and the other
+  // slots get an angle window that depth 0 misses. The table words are kept away from the probed word.
   localparam int FILL_COUNT = 15;
 
   task automatic fill_window_zero(int avoid, int stuck_words [$], int stuck_bits [$]);
@@ -2619,19 +2645,22 @@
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
@@ -2768,7 +2797,9 @@
     return 1;
   endfunction
 
+  // The cases hold the reference model's results for this number of lanes.
   task automatic run_model();
+    string cases;
     logic [31:0] value;
     int id;
     int items;
@@ -2786,13 +2817,15 @@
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
--- a/tb/bpe_tb_model.sv	2026-12-23 18:27:42.145628392 +0000
+++ b/tb/bpe_tb_model.sv	2026-12-23 18:27:42.150532040 +0000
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
diff -ruN a/tb/cases/model_in.hex b/tb/cases/model_in.hex
--- a/tb/cases/model_in.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/cases/model_in.hex	2026-12-23 18:27:42.151034992 +0000
@@ -0,0 +1,496 @@
+// model/gen_cases.py generates this file
+0102b09c4a4af3b3f2
+010100b9ba15c47bed
+02000000004c818397
+020000000043aa7fbb
+020000000043aa7fbb
+010020dd37d87433dd
+0103d0fc2b1f846f2c
+020000000043bc8151
+020000000043bc8151
+0200000000e1bb725e
+0200000000098c372b
+020000000043bc8151
+010300d8d8953399ac
+0200000000c10a04d2
+0200000000fec96eed
+020000000043a68066
+0200000000b4b1b5cc
+0200000000b4b1b5cc
+020000000043a68066
+0200000000a7aeb577
+02000000004c7a82c5
+0200000000096d3853
+02000000004c7a82c5
+0200000000fec96eed
+0200000000099135eb
+0200000000feb9726e
+0200000000099135eb
+0200000000feb9726e
+0200000000a78ab578
+020000000009833692
+02000000004cb7816b
+0200000000feb9726e
+02000000004cb7816b
+02000000004cb7816b
+02000000004c808230
+02000000004c808230
+02000000004c808230
+0200000000fe977417
+0200000000a78ab578
+0200000000fe9673dd
+0200000000e1b4718e
+0200000000e1b4718e
+0200000000a78ab578
+0200000000a786b6c2
+0200000000b4b6b64b
+02000000004c808230
+0200000000438883a4
+020000000009833692
+0200000000a7afb559
+0200000000438883a4
+0200000000438883a4
+0200000000e1b4718e
+0200000000e1d87692
+0200000000a7afb559
+02000000000972379a
+0200000000096f394a
+0200000000b488b73b
+0200000000096f394a
+0200000000099d3b8a
+0200000000099d3b8a
+0200000000a7acb438
+0200000000096938d4
+0200000000a7acb438
+0200000000438883a4
+02000000004cc583a4
+02000000004cc583a4
+02000000004cc583a4
+0200000000e1d87692
+0200000000a7acb438
+02000000004cc583a4
+0200000000e1aa729c
+0200000000a7acb438
+0200000000096938d4
+020000000009703905
+02000000004cba828c
+020000000009703905
+0200000000b4cab802
+0200000000a7abb503
+02000000013c0c593d
+0200000000feca72c9
+0200000000a7b2b53b
+02000000004cba828c
+0200000000feca72c9
+02000000004cba828c
+0200000000095a3c27
+0200000000a7b2b53b
+02000000004cba828c
+0200000000095a3c27
+0200000000feca72c9
+020000000043997ff3
+020000000043997ff3
+0200000000fea772a5
+0200000000b488b84e
+0200000000098d3893
+020000000009a43abf
+0200000000b488b84e
+020000000043997ff3
+0200000000a78bb6bf
+020000000043997ff3
+0200000000fea772a5
+0200000000fea772a5
+02000000004ca78000
+02000000004ca78000
+0200000000a79db591
+02000000004c927d37
+020000000009a43abf
+020000000009a43abf
+020000000009a43abf
+0200000000a7bfb5a4
+020000000009a43abf
+02000000004c927d37
+0200000000a7bab5fc
+0200000000a7bab5fc
+020000000009a43abf
+0200000000439d7fbd
+02000000004caa7fd4
+020000000009a53c7d
+02000000004caa7fd4
+0200000000fea772a5
+0200000001669c6661
+02000000000974374c
+0200000000b4afb5a3
+020000000009953a47
+0200000000fea772a5
+020000000009953a47
+0200000000b4aeb533
+0200000000096138ef
+0200000000fea772a5
+020000000009573b47
+02000000004caa7fd4
+020000000009573b47
+0200000000feb071ab
+0200000000b4aeb533
+0200000000e1d97730
+020000000009a23c2c
+020000000009a23c2c
+0200000000e1d97730
+0200000000b47fb9b8
+020000000009a23c2c
+0200000000099e39c3
+0200000000e1d97730
+02000000004caa7fd4
+0200000000fe9e74b6
+0200000000fe9e74b6
+0200000000099e39c3
+0200000000a786b507
+0200000000a786b507
+0200000000099a39db
+0200000000e19475b4
+0200000000099a39db
+02000000004caa7fd4
+02000000004c9d7f98
+02000000004c9d7f98
+0200000000b48fb649
+0200000000097532f5
+02000000004c7e836f
+0200000000096e386d
+02000000014c7e836f
+0200000000fea1731b
+0200000000096e386d
+0200000000096e386d
+0200000000b48fb649
+0200000000096e386d
+0200000000fed974d4
+0200000000096d38cd
+0200000000b4bdb6dc
+0200000000c3879a70
+0200000000099238fc
+0200000000095939f8
+0200000000c3879a70
+0200000000b4a3b4c0
+0200000000e1ad7240
+0200000000095939f8
+0200000000e1907564
+0200000000c3879a70
+0200000000b4a6b4d5
+0200000000fed17446
+0200000000b4a6b4d5
+0200000000b4b3b5e9
+0200000000cc9698d4
+0200000000e1be733b
+0200000000096c387c
+0200000000e19375af
+0200000000b4b3b5e9
+0200000000b4aeb596
+0200000000b4b1b5dd
+020000000009623956
+0200000000097e3690
+0200000000e1bd72fc
+0200000000097e3690
+0200000000b4b1b5dd
+0200000000097e3690
+0200000000e1bd72fc
+0200000000e1bd72fc
+0200000000febb722a
+0200000000b4b1b5dd
+0200000000b4b1b5dd
+0200000000b487b3c8
+0200000000b487b3c8
+0200000000fea97238
+0200000000fea97238
+020000000009603afe
+0200000000cc9698d4
+0200000000fe8c74dd
+0200000000cc9698d4
+0200000000cc9698d4
+0200000000cc9698d4
+0200000000cc9698d4
+0200000000098834fc
+0200000000cc9698d4
+0200000000b4bbb6ca
+0200000000b4bbb6ca
+0200000000a783b6cf
+0200000000fe8c74dd
+0200000000cc9698d4
+0200000003b7000000
+0200000000cc9e9cd0
+010080f85604a41eff
+0200000000fe8c74dd
+02000000002c54221c
+02000000002c54221c
+0200000000099038ba
+0200000000e18d7691
+0200000000cc729d8e
+02000000002c7824c7
+0200000000e18d7691
+02000000002c502381
+0200000000e18d7691
+0200000000cc729d8e
+02000000000979369e
+02000000002c502381
+02000000000979369e
+02000000000990385b
+02000000002c502381
+0200000000cc729d8e
+02000000002c502381
+0200000000cc729d8e
+0200000000e1c96e42
+0200000000236d2239
+0200000000cc729d8e
+0200000000c3719d6c
+0200000000236d2239
+0200000000234d2405
+0200000000e1d676c4
+0200000000e1d676c4
+0200000000e1d676c4
+0200000000c3719d6c
+020000000023442745
+020000000009713918
+0200000000e1d676c4
+0200000000fece747f
+0200000000c3719d6c
+0200000000c3679f11
+02000000010974373d
+0200000000cc6f9b10
+0200000000fece747f
+010270abcafc931ae4
+02000000008f921def
+0200000000fe896ea3
+0200000001aa134221
+02000000008f921def
+02000000008f921def
+02000000008fd41ef6
+0200000001b96c0022
+02000000008fd41ef6
+0200000000fe896ea3
+0200000000c3639ed3
+0200000001fe896ea3
+020000000023442745
+02000000008fae1a6f
+02000000008f941f58
+02000000008f941f58
+0200000000c3a19ce8
+0200000000234923cc
+02000000008f9d1ddf
+0200000000c3889a70
+0200000000234923cc
+02000000002c3b26ee
+02000000008fa48dbe
+0200000000c3aea130
+0101f1558bc514fffa
+020000000376000000
+02000000002c3b26ee
+0200000000c3aea130
+0200000000c3aea130
+0103f149493e9560d7
+0200000000235a2271
+02000000002338277a
+02000000002c41261f
+0200000000ef7d67be
+0200000000c3829a2d
+0200000000cc669968
+0200000000cc669968
+0200000000ef7d67be
+0200000000ccaf9e39
+0200000000ef756909
+02000000008fa48dbe
+0200000000c3709b0a
+02000000008fa48dbe
+02000000002c41261f
+0200000000ef806653
+0200000000ef806653
+02000000008fa48dbe
+02000000008fa48dbe
+0200000000cc7c9c21
+02000000008fa48dbe
+0200000000ef806653
+02000000008fa48dbe
+02000000002c41261f
+02000000008fc91f28
+02000000002c41261f
+02000000008fc21e76
+02000000008fc21e76
+02000000002c41261f
+0200000000ef8d63b2
+0200000003f7000000
+02000000002c41261f
+0200000000cc7c9c21
+02000000002c41261f
+02000000004a35b5e3
+02000000008fae1c9e
+0200000000ccaf9b5e
+02000000002c41261f
+0200000001ccaf9b5e
+02000000015e4d5b22
+02000000002c41261f
+02000000008fae1c9e
+02000000008fae1c9e
+02000000008fb97e06
+01010132d4f493652e
+02000000002c41261f
+02000000004c33645f
+02000000004c33645f
+02000000008fc81e33
+02000000002c41261f
+02000000002c41261f
+02000000004c33645f
+02000000008fc81e33
+0200000000434765fc
+020000000043556766
+02000000008fc81e33
+0200000000436b6ee6
+02000000018fa11bef
+02000000002c55228d
+0200000000436b6ee6
+02000000002c6a22fb
+0200000000436b6ee6
+02000000002c6a22fb
+02000000004c5164e3
+02000000002c6a22fb
+0200000000436e6a05
+0200000000433f685c
+010050949b77b4bb09
+02000000001ed4bebe
+02000000002c832693
+02000000002c731e67
+02000000002c731e67
+020000000001abbe17
+0200000000433f685c
+02000000002c382733
+0200000000433f685c
+02000000001ea2be5b
+0200000000235e2034
+02000000000197bfd1
+02000000002c5c21eb
+02000000002c6b22d9
+02000000002c3b2522
+0200000000234e247d
+02000000000197bfd1
+0200000000433b6907
+0200000000234e247d
+0200000000234926e1
+0200000000433b6907
+02000000000197bfd1
+0200000000433b6907
+02000000002c66211a
+02000000000197bfd1
+02000000000197bfd1
+020000000043526616
+02000000000197bfd1
+02000000002c66211a
+020000000043526616
+020000000043526616
+02000000000197bfd1
+02000000004c5a68ca
+02000000001ed4bfdf
+02000000004c5a68ca
+02000000012c66211a
+02000000001ebebd8b
+02000000001ebebd8b
+02000000001ed1bf36
+020000000341000000
+020000000001dbc0b7
+0200000001d8489911
+0102f0a6ebbac22beb
+020000000001dbc0b7
+0200000000afd82f6a
+0200000000afd82f6a
+02000000001ecbbf41
+0200000000afcf2e93
+0200000000afcf2e93
+0200000000afa32da2
+02000000001ecbbf41
+02000000001ecbbf41
+0200000000afe02f0a
+0200000000afe02f0a
+02000000001ecbbf41
+0200000000af9d2f8e
+02000000001e99be1a
+02000000001e99be1a
+0200000000af9d2f8e
+0200000000afb92cc8
+0200000000afd22ed3
+0200000000afd22ed3
+02000000001e99be1a
+02000000001e99be1a
+02000000001e99be1a
+02000000001e99be1a
+020000000001c8bf0d
+02000000001ea9bfd2
+020000000001cabf4a
+020000000001cabf4a
+020000000001adbe17
+0200000000afd22ed3
+0200000000afd22ed3
+0200000000afd22ed3
+020000000001adbe17
+0200000000afd22ed3
+0200000000afd22ed3
+0200000000afd22ed3
+02000000001e98be41
+02000000001ecfbeb4
+0200000000afc32d0c
+02000000001ed6beed
+0200000000afc32d0c
+02000000001ed6beed
+020000000001dcbfef
+020000000001dcbfef
+020000000001dcbfef
+02000000000191c08a
+02000000001e92be61
+02000000001ed0be98
+0200000000afab2d8b
+0200000000afd92f87
+0200000000afd92f87
+0200000000af9f2f71
+020000000001bebfa5
+020000000001bebfa5
+0200000000af973036
+02000000001edebe6d
+02000000001edebe6d
+0200000000af973036
+0200000000af973036
+0200000000afac2d9a
+020000000001bbbb5e
+0200000000afac2d9a
+0200000000afac2d9a
+02000000001ebfbdea
+020000000001afbbbb
+020000000001b4bdd7
+02000000001e9dbeee
+02000000001e9dbeee
+0200000000afac2d9a
+02000000001e9dbeee
+0200000000afb12d8f
+02000000001e8fc134
+0200000000afc58bf1
+02000000000191be34
+0200000000afc58bf1
+0200000000afdc2fad
+0200000000afb22ad8
+0200000000afb22ad8
+0200000000afb22ad8
+02000000001eb4bd1c
+0200000000afb22ad8
+02000000001edbbf67
+02000000001edbbf67
+0200000000afb22ad8
+0200000000afb22ad8
+0200000000afb22ad8
+02000000011e91be4e
+0200000000afc82db8
+0200000000afc82db8
+0200000000afd0f7ec
+0200000000afd0f7ec
+0200000000afd0f7ec
+0200000000afd0f7ec
+0200000000afbb2c6e
+0200000000afc72db4
+0200000001afb22c90
+0200000001902ed7bd
+0200000001392a124a
+0200000001c7e91172
+0200000001e239f16d
+ffffffffffffffffff
diff -ruN a/tb/cases/model_res.hex b/tb/cases/model_res.hex
--- a/tb/cases/model_res.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/cases/model_res.hex	2026-12-23 18:27:42.151105955 +0000
@@ -0,0 +1,14 @@
+// model/gen_cases.py generates this file
+16a005e000577f48
+2ac00640001eb4a7
+05a00780004236b9
+3c200760008a7148
+1800000000000002
+3aa000e0000c63a7
+32c004a000399a5c
+2580036000241c4e
+0f000600005b2285
+130002a0001865f1
+044007600066bd31
+2c80066000182c7e
+ffffffffffffffff
diff -ruN a/tb/cases/model_status.hex b/tb/cases/model_status.hex
--- a/tb/cases/model_status.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/cases/model_status.hex	2026-12-23 18:27:42.151154365 +0000
@@ -0,0 +1,3 @@
+// model/gen_cases.py generates this file
+0000000c
+ffffffff
diff -ruN a/tb/cases/model_table.hex b/tb/cases/model_table.hex
--- a/tb/cases/model_table.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/cases/model_table.hex	2026-12-23 18:27:42.151200532 +0000
@@ -0,0 +1,41 @@
+// model/gen_cases.py generates this file
+00ff000cff000281
+00ab000cff00007b
+00ff000d06000294
+00de000d06000165
+00ff000e040002b1
+009e000e04000213
+00ff0030ff0101eb
+00ff0031060202b1
+00d2003106020079
+00ff0032030002aa
+00ff0124060201e7
+00ff0125060002cb
+00ff0126ff020227
+003c0126ff020046
+00ff019cff0100f2
+00ff019dff0001a8
+00ff019e03020240
+00ff01d006010290
+00ff01d1040201cf
+00bc01d104020250
+00ff01d2030201a2
+002d01d203020383
+00ff0084ff00024e
+00ff008506020288
+00bb00850602026e
+00ff008606000235
+00ff00f803000266
+00ff00f903010192
+000900f9030100fa
+00ff00fa06020169
+001700fa0602017b
+00ff01bc06020286
+00ff01bd0602027c
+000101bd0602032c
+00ff01be030001be
+003c000cff0003d4
+00f001bcff00f000
+00f001bdff00f000
+00f001beff00f000
+ffffffffffffffff
--- a/design.json	2026-12-23 18:27:42.146024734 +0000
+++ b/design.json	2026-12-23 18:27:42.151248742 +0000
@@ -56,7 +56,8 @@
       "tb"
     ],
     "data": [
-      "tests/cases"
+      "tests/cases",
+      "tb/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -69,9 +70,9 @@
       "+test=mbist",
       "+test=mbist_reset",
       "+test=mbist_fault +sram_fault=g_lane[5].u_lane.u_table +sram_fault_word=300 +sram_fault_bit=9",
-      "+test=mbist_fault +sram_fault=g_lane[6].u_lane.u_hist +sram_fault_word=201 +sram_fault_bit=12",
+      "+test=mbist_fault +sram_fault=g_lane[4].u_lane.u_hist +sram_fault_word=201 +sram_fault_bit=12",
       "+test=mbist_fault +sram_fault=g_lane[5].u_lane.u_hist +sram_fault_word=140 +sram_fault_bit=6 +sram_fault_from_word=37 +sram_fault_from_bit=2",
-      "+test=model"
+      "+test=model +cases=build/bpe6/src/tb/cases"
     ]
   },
   "spec": "doc/interface.rst",
@@ -82,14 +83,14 @@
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
