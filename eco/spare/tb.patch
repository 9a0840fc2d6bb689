--- a/design.json
+++ b/design.json
@@ -63,7 +63,6 @@
       "+test=workload",
       "+test=random +seed=1",
       "+test=slots",
-      "+test=geometry",
       "+test=results",
       "+test=core_reset",
       "+test=ring",
@@ -71,6 +70,7 @@
       "+test=mbist_reset",
       "+test=mbist_fault +sram_fault=g_lane[5].u_lane.u_table +sram_fault_word=300 +sram_fault_bit=9",
       "+test=mbist_fault +sram_fault=g_lane[6].u_lane.u_hist +sram_fault_word=201 +sram_fault_bit=12",
+      "+test=mbist_fault +sram_fault=g_lane[5].u_lane.u_hist +sram_fault_word=140 +sram_fault_bit=6 +sram_fault_from_word=37 +sram_fault_from_bit=2",
       "+test=model"
     ]
   },
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -7,7 +7,9 @@
 
 Release 1.1 keeps release 1.0's files in ``tb/`` as they are.
 Its testbench is ``eco/tb.patch`` applied after the RTL patch to the copy that ``make eco-src`` builds in ``build/eco/src``, and the patch also changes the run list in that copy of design.json.
-The runs below are those of release 1.1, and all of them take about 3 s together.
+Release 1.2 keeps release 1.1's RTL.
+Its testbench adds ``eco/spare/tb.patch`` after release 1.1's patches in the copy that ``make spare-src`` builds in ``build/spare/src``, and that patch changes the run list again.
+The runs below are those of release 1.2, and all of them take about 5 s together.
 
 Runs
 ----
@@ -21,11 +23,9 @@
    * - ``workload``
      - seven tracks of 512 hits at full rate, the 1,088-cycle track period, and the power window
    * - ``random``
-     - random tracks, junk words and back-pressure, with a table reload in the middle, from the random streams of seeds 1 and 2 one after the other
+     - random tracks, junk words and back-pressure, with a table reload in the middle, from the random streams of seeds 1 and 2 one after the other, then short tracks over the whole range of ``depth_scale`` and ``entry_y``, with rows where the depth truncation turns, from the stream of seed 1 again
    * - ``slots``
      - slot reuse right behind drains, records waiting for their slot, then empty and close-only words
-   * - ``geometry``
-     - short tracks over the whole range of ``depth_scale`` and ``entry_y``, with rows where the depth truncation turns
    * - ``results``
      - centroids of piled bins with heights above 2\ :sup:`17`, then result traffic after idle gaps, with ``res_ready`` toggling and with a full FIFO
    * - ``core_reset``
@@ -36,13 +36,14 @@
      - BIST from reset, from idle, from the clear sweep, behind drains and behind hits, with the run time checked to the cycle, short requests, and refused ring commands
    * - ``mbist_reset``
      - core resets during BIST at 14 points of its schedule, each followed by an access in the first cycle after the reset
-   * - ``mbist_fault`` (two runs)
-     - a stuck cell in lane 5's table in one run and in lane 6's histogram in the other, found through the ports before BIST, whose ``mbist_fail`` must agree
+   * - ``mbist_fault`` (three runs)
+     - a stuck cell in lane 5's table, a stuck cell in lane 6's histogram, and a coupled cell in lane 5's histogram, each found through the ports before BIST, whose ``mbist_fail`` must rise at the March read that first meets the cell
    * - ``model``
      - the reference model's cases in ``tests/cases``
 
 Release 1.0 had twelve runs, with ``random`` once for each seed and ``ring_reset`` apart from ``ring``.
 Release 1.1 folds these into one run each, with the same sequences and checks, to make room for ``mbist_reset`` and the second fault run within the twelve runs that sign-off allows.
+Release 1.2 folds ``geometry`` into ``random`` in the same way to make room for the third fault run, and ``+test=geometry`` still runs it alone.
 Every reset is still applied alone.
 
 The BIST run time is checked to the cycle wherever the bench knows every hit and result that the start waits for, and as a lower bound elsewhere.
@@ -134,16 +135,52 @@
 The switch check starts once ``*_BIST_EN`` has been low at two edges, because the pin registers start random.
 
 ``+sram_fault`` names an instance by part of its path (``g_lane[5].u_lane.u_table``), and ``+sram_fault_word`` and ``+sram_fault_bit`` a cell of it that reads as 1.
-The two ``mbist_fault`` runs set them.
-The bench takes only the word number from them, and finds the fault itself.
-It writes zeros and ones to that table word through the ring and reads it back in every lane.
-It then closes an empty track in each of the four slots right after the clear sweep, which drains every histogram word of every lane.
-Each result must be the empty one, or the one that a single bin of 2\ :sup:`bit` gives, from which the bench names the histogram word and bit.
-BIST must then fail exactly when either probe has found a stuck bit.
+With ``+sram_fault_from_word`` and ``+sram_fault_from_bit`` as well, the cell is coupled instead of stuck.
+A write that takes the second cell from 1 to 0 sets the first to 1, and it holds that until it is written again.
+When the second cell has the lower address, March C- reads the first cell wrong only in its final r0 element, because r1 w0 down writes 0 to the first cell before it clears the second.
+A cell stuck at 0 would not serve here, since every read before that element is followed by a write of the same word and the final element reads 0 everywhere.
+
+The three ``mbist_fault`` runs set these plusargs.
+The bench takes only the word number from them, and finds the fault itself:
+
+1. It writes zeros and ones to that table word through the ring and reads it back in every lane.
+2. It closes an empty track in each of the four slots right after the clear sweep, which drains every histogram word of every lane.
+   Each result must be the empty one, or the one that a single bin of 2\ :sup:`bit` gives, from which the bench names the histogram word and bit.
+3. It fills window 0.
+   With factor 0 at depth 0 a hypothesis counts in the bin of its hit's time, and slot 1 is kept out by its angle window, so 960 hits take every bin of window 0 in every lane to 15.
+   The increments and the drain take each of bits 0 to 3 of those words from 1 to 0 at least once.
+   The result is compared with the one that the stuck cells found in step 2 give.
+4. It closes four empty tracks again, which find the cells that the fill has set.
+
+Each finding gives the first March read that must see the fault:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 55 45
+
+   * - Finding
+     - First failing read
+   * - a table word reads 1 where 0 was written
+     - r0 of r0 w1 up
+   * - a table word reads 0 where 1 was written
+     - r1 of r1 w0 up
+   * - a histogram cell set in step 2
+     - r0 of r0 w1 up
+   * - a histogram cell above window 0 set only in step 4
+     - the final r0 up
+   * - a cell in window 0 set only in step 4, or a fill result that the stuck cells do not explain
+     - not given, and BIST must fail by ``mbist_done``
+
+The March takes one step per cycle, and its first step reaches the macros 5,128 edges before ``mbist_done`` rises (edge 8 in the table above).
+``mbist_fail`` must rise exactly four edges after the macro samples the first failing read, and stay low before it.
+Where there is no finding, ``mbist_fail`` must stay low.
+A coupled cell whose second cell lies outside window 0 or above bit 3, or in a table, is not found by the probes, so BIST then fails a run that expects it to pass.
 
 Every run of release 1.0's bench was also seen to pass once with the kit's own models, through a temporary configuration that is not committed.
 The ``mbist_fault`` run then found no stuck bit and checked that BIST passes, and the two pin checks were not made.
-The runs of release 1.1 were not tried with the kit's models.
+The twelve runs of release 1.2 were run once in the same way, and all of them passed.
+The kit's models take no fault, so the three fault runs found no faulty cell and checked that BIST passes, and neither the fault timing nor the two pin checks were tried there.
+The runs of release 1.1 were not tried on their own, but those of release 1.2 hold all of their sequences.
 
 Mutants that survive
 --------------------
@@ -152,6 +189,8 @@
 Its survivors were 9, 11 and 17, and 90, 93, 101 and 108.
 Mutant 105 was proved equivalent in that run and survived a repeated run, in which its proof did not finish.
 On the patched RTL the draw is the same, and the release 1.1 bench catches 27 of 30 and 17 of 20, with 108 caught and 105 proved equivalent.
+Release 1.2 has the same RTL and draw, and its bench catches 28 of 30 and 17 of 20, with 17 caught, 105 proved equivalent and 110 set aside.
+The survivors are 9, 11, 90, 93 and 101.
 
 - 9, ``u_peak.in_valid`` stuck at 1.
   The peak finder's clock gate then never closes, and its input stage registers a sum in every cycle.
@@ -164,8 +203,9 @@
   The BIST read port then samples half a cycle early.
   In the read-write elements the next cycle is a write without a read, so the compared word is the same.
   In the final r0 element an address is compared with the word of the next address, but every word then holds 0 unless a cell is stuck at 1, and such a cell has already set ``mbist_fail`` at the same edge in the first r0 element.
-  The models plant only cells stuck at 1, so no run can show this mutant, also with the stuck cell in lane 5's histogram.
-  A fault that appears only after r1 w0 down would show it.
+  Release 1.1's bench, whose models planted only cells stuck at 1, could not show it.
+  Release 1.2's third fault run couples word 140 bit 6 of lane 5's histogram to word 37 bit 2, so that only the final r0 element reads word 140 wrong.
+  The mutant compares word 140 at the read of word 139, and ``mbist_fail`` rises one edge before the edge that the bench expects.
 - 90, ``check_sampled`` of lane 6's histogram BIST port without its reset.
   Only ``check_registered`` and ``fail`` reach an output, and both keep their reset.
   The first edge of a reset clears ``pin_read``, and the second edge, which every reset holds, loads that 0 into ``check_sampled``.
--- a/tb/bpe_tb.sv
+++ b/tb/bpe_tb.sv
@@ -15,6 +15,8 @@
   localparam int BIST_CYCLES = 5136;      // mbist_en sampled high to mbist_done, from idle
   localparam int BIST_RESET_CYCLES = 5137;  // E2 to mbist_done, mbist_en high through reset
   localparam int PIPELINE_SETTLE = 14;    // BIST starts as from idle 14 edges after the last dispatch
+  localparam int MARCH_TO_DONE = 5128;    // first March step at the macros to mbist_done
+  localparam int FAIL_LATENCY = 4;        // a wrong read sampled at a macro to mbist_fail
   localparam int BIST_LATEST = 8000;
   localparam int RESULT_DEPTH = 4;
   localparam int DRAIN_OPS = 64;
@@ -161,6 +163,8 @@
   bit          probe_tracks;          // closing words now close histogram probes
   logic [63:0] probe_expected [$];
   logic [63:0] probe_seen [$];
+  int          probe_words [$];       // histogram cells that the last probe found
+  int          probe_bits [$];
   longint      last_hit_transfer;
 
   function automatic void model_clear_window(int tag);
@@ -434,7 +438,9 @@
   bit          bist_from_reset;
   bit          bist_from_sweep;
   bit          bist_exact;            // the test knows every result and hit that the start waits for
-  bit          memory_faulty;         // a table word read back differently from what was written
+  bit          memory_faulty;         // a probe found a cell that holds another value than written
+  int          fault_step;            // first March step that reads such a cell, -1 if none
+  bit          fault_timed;           // and every such cell has a known step
   longint      last_result_edge;      // edge after which a result entered the empty result FIFO
   longint      release_count;
   longint      last_reset_edge;
@@ -469,6 +475,10 @@
     return start + BIST_CYCLES;
   endfunction
 
+  function automatic longint bist_fail_edge();
+    return bist_done_edge() - MARCH_TO_DONE + fault_step + FAIL_LATENCY;
+  endfunction
+
   function automatic void check_bist_time();
     longint expected;
     string origin;
@@ -617,6 +627,15 @@
       if (phase == PH_BIST && mbist_en) begin
         if (mbist_fail === 1'b1 && !memory_faulty)
           fail("mbist_fail set, and every memory reads back what was written");
+        if (fault_timed && fault_step >= 0 && (bist_exact || bist_from_reset)) begin
+          if (mbist_fail === 1'b1 && !fail_seen && core_edge != bist_fail_edge())
+            fail($sformatf("mbist_fail rose %0d cycles after %s, expected %0d for March step %0d",
+                           core_edge - bist_start, bist_from_reset ? "E2" : "mbist_en",
+                           bist_fail_edge() - bist_start, fault_step));
+          else if (mbist_fail !== 1'b1 && core_edge == bist_fail_edge())
+            fail($sformatf("mbist_fail low at March step %0d, which reads a cell that a probe found",
+                           fault_step));
+        end
         if (done_seen && mbist_done !== 1'b1)
           fail("mbist_done fell while mbist_en is high");
         if (fail_seen && mbist_fail !== 1'b1)
@@ -2528,8 +2547,8 @@
     check_status(model_status(0), "after the last BIST");
   endtask
 
-  // After the clear sweep every bin is zero, so a track closed without hits must give the empty
-  // result. A cell stuck at 1 in one lane's histogram adds 2**bit to one bin of the lane sum.
+  // Once every window has been drained, a track closed without hits must give the empty result.
+  // A cell set to 1 in one lane's histogram adds 2**bit to one bin of the lane sum.
   task automatic probe_histograms();
     logic [63:0] records [TAGS];
     longint sums [BINS];
@@ -2540,6 +2559,8 @@
     int stuck_bit;
     probe_expected.delete();
     probe_seen.delete();
+    probe_words.delete();
+    probe_bits.delete();
     probe_tracks = 1;
     for (int t = 0; t < TAGS; t++) begin
       records[t] = next_record(t, urange(0, 60000), urange(0, 4), urange(0, 65535), urange(50, 3000), 0);
@@ -2578,21 +2599,97 @@
         fail($sformatf("window %0d drains as %s without hits, which no single stuck cell explains", t,
                        result_text(probe_seen[t])));
       end else begin
-        memory_faulty = 1;
+        probe_words.push_back(t * BINS + stuck_bin);
+        probe_bits.push_back(stuck_bit);
         $display("bpe_tb: histogram word %0d (window %0d, bin %0d) drains with bit %0d set in one lane",
                  t * BINS + stuck_bin, t, stuck_bin, stuck_bit);
       end
     end
   endtask
 
-  // A stuck cell shows as a table word named by +sram_fault_word that reads back differently from
-  // what was written, or as a histogram bin that an empty track drains as nonzero. BIST must then
-  // report it.
+  // Every bin of window 0 in every lane counts up to FILL_COUNT and is then drained, so that each
+  // of bits 0 to 3 of every word there falls from 1 to 0 at least once. The hits use factor 0 at
+  // depth 0, so that each hypothesis of slot 0 counts in the bin of the hit's time, and slot 1 gets
+  // an angle window that depth 0 misses. The table words are kept away from the probed word.
+  localparam int FILL_COUNT = 15;
+
+  task automatic fill_window_zero(int avoid, int stuck_words [$], int stuck_bits [$]);
+    logic [63:0] rec;
+    logic [63:0] expected;
+    longint sums [BINS];
+    longint count;
+    longint mask;
+    int address;
+    int id;
+    address = ((((avoid >> 6) + 1) % 8) << 6) | (urange(0, 31) << 1);
+    ring_queue.push_back(write_frame(8'hff, address, make_word(0, 0, 0)));
+    ring_queue.push_back(write_frame(8'hff, address | 1, make_word(0, 1, 1)));
+    table_sync(urange(0, LANES - 1), address | 1);
+    probe_expected.delete();
+    probe_seen.delete();
+    probe_tracks = 1;
+    rec = next_record(0, urange(0, 60000), 0, urange(0, 65535), 0, address >> 6);
+    id = push_record(rec);
+    for (int i = 0; i < FILL_COUNT * BINS; i++)
+      push_hit(make_hit(rec_window(rec) + i % BINS, urange(0, 255), (address >> 1) & 31, 0,
+                        rec_gen(rec), i == FILL_COUNT * BINS - 1, 0), id);
+    wait_quiet();
+    probe_tracks = 0;
+
+    // A bin's hits are 128 cycles apart, so each increment reads a stuck cell from the macro.
+    foreach (sums[b])
+      sums[b] = LANES * FILL_COUNT;
+    foreach (stuck_words[i])
+      if (stuck_words[i] < BINS) begin
+        mask = longint'(1) << stuck_bits[i];
+        count = 0;
+        repeat (FILL_COUNT)
+          count = ((count | mask) < 65535) ? (count | mask) + 1 : 65535;
+        sums[stuck_words[i]] += (count | mask) - FILL_COUNT;
+      end
+    expected = result_word(rec, FILL_COUNT * BINS, sums);
+    if (probe_seen.size() != 1) begin
+      fail("bench: the fill of window 0 has no result");
+    end else if (probe_seen[0] !== expected) begin
+      note_fault(-1);
+      $display("bpe_tb: the fill of window 0 drains as %s, expected %s, from a cell that no probe places",
+               result_text(probe_seen[0]), result_text(expected));
+    end
+  endtask
+
+  // March C- takes one step per cycle: w0 up, then r0 w1 up, r1 w0 up, r0 w1 down and r1 w0 down
+  // with the read of each address first, then r0 up, over 512 addresses.
+  function automatic int march_read_step(int element, int address);
+    case (element)
+      1: return 512 + 2 * address;
+      2: return 1536 + 2 * address;
+      3: return 2560 + 2 * (511 - address);
+      4: return 3584 + 2 * (511 - address);
+      default: return 4608 + address;
+    endcase
+  endfunction
+
+  // A step below 0 stands for a cell that BIST must find at a step the bench cannot give.
+  function automatic void note_fault(int step);
+    memory_faulty = 1;
+    if (step < 0)
+      fault_timed = 0;
+    else if (fault_step < 0 || step < fault_step)
+      fault_step = step;
+  endfunction
+
+  // A faulty cell shows as a table word named by +sram_fault_word that reads back differently from
+  // what was written, or as a histogram bin that an empty track drains as nonzero, right after the
+  // sweep (stuck at 1) or only after the fill of window 0 (set by a falling cell below it). BIST
+  // must then fail at the first March read that meets the cell.
   task automatic run_mbist_fault();
     logic [31:0] value;
     logic [31:0] pattern;
     frame_t item;
     int word;
+    int stuck_words [$];
+    int stuck_bits [$];
+    bit known;
     pt_percent = 50;
     res_mode = 1;
     res_percent = 60;
@@ -2603,6 +2700,8 @@
     end
 
     memory_faulty = 0;
+    fault_step = -1;
+    fault_timed = 1;
     for (int k = 0; k < 2; k++) begin
       pattern = (k == 0) ? 32'h0000_0000 : 32'hffff_ffff;
       ring_queue.push_back(write_frame(8'hff, word, pattern));
@@ -2611,7 +2710,7 @@
         item.wild = 1;
         ring_read(item, value);
         if (value !== pattern) begin
-          memory_faulty = 1;
+          note_fault(march_read_step(k + 1, word));
           $display("bpe_tb: table word %0d of lane %0d reads %h, written %h", word, l, value, pattern);
         end
       end
@@ -2620,9 +2719,30 @@
       table_known[l][word] = 0;
     if (!memory_faulty)
       $display("bpe_tb: table word %0d reads back as written in every lane", word);
+
     probe_histograms();
-    if (!memory_faulty)
-      $display("bpe_tb: no probe finds a stuck bit, so BIST must pass");
+    stuck_words = probe_words;
+    stuck_bits = probe_bits;
+    foreach (stuck_words[i])
+      note_fault(march_read_step(1, stuck_words[i]));
+    fill_window_zero(word, stuck_words, stuck_bits);
+    probe_histograms();
+    foreach (probe_words[i]) begin
+      known = 0;
+      foreach (stuck_words[j])
+        known |= stuck_words[j] == probe_words[i] && stuck_bits[j] == probe_bits[i];
+      if (known)
+        continue;
+      note_fault(probe_words[i] < BINS ? -1 : march_read_step(5, probe_words[i]));
+      $display("bpe_tb: histogram word %0d bit %0d was set while the fill wrote window 0",
+               probe_words[i], probe_bits[i]);
+    end
+    if (memory_faulty && fault_timed)
+      $display("bpe_tb: BIST must fail from March step %0d on", fault_step);
+    else if (memory_faulty)
+      $display("bpe_tb: BIST must fail");
+    else
+      $display("bpe_tb: no probe finds a faulty cell, so BIST must pass");
 
     wait_quiet();
     request_bist(1);
@@ -2764,6 +2884,8 @@
     bist_from_sweep = 0;
     bist_exact = 0;
     memory_faulty = 0;
+    fault_step = -1;
+    fault_timed = 0;
     probe_tracks = 0;
     last_hit_transfer = -1;
     pending_record = -1;
@@ -2845,6 +2967,7 @@
       period_ns = 8.316;
     reseed(seed);
     case (test_name)
+      "random": watchdog_cycles = 180000;
       "results": watchdog_cycles = 200000;
       "geometry": watchdog_cycles = 120000;
       "mbist": watchdog_cycles = 150000;
@@ -2868,6 +2991,8 @@
         run_random();
         reseed(seed + 1);
         run_random();
+        reseed(seed);
+        run_geometry();
       end
       "slots": begin
         run_slot_reuse();
--- a/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv
+++ b/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv
@@ -33,17 +33,25 @@
 
   // FAULT
   // +sram_fault names an instance (part of its path), +sram_fault_word and +sram_fault_bit a
-  // cell of it that reads as 1 whatever was written.
+  // cell of it that reads as 1 whatever was written. With +sram_fault_from_word and
+  // +sram_fault_from_bit the cell is coupled to a second cell instead: a write that takes the
+  // second cell from 1 to 0 sets the first to 1, which holds until the first is written again.
   bit        faulty;
+  bit        coupled;
   int        fault_word;
   int        fault_bit;
+  int        from_word;
+  int        from_bit;
   string     fault_instance;
   string     path;
 
   initial begin
     faulty = 0;
+    coupled = 0;
     fault_word = 0;
     fault_bit = 0;
+    from_word = 0;
+    from_bit = 0;
     path = $sformatf("%m");
     if ($value$plusargs("sram_fault=%s", fault_instance)) begin
       for (int i = 0; i + fault_instance.len() <= path.len(); i++)
@@ -53,14 +61,23 @@
         if (!$value$plusargs("sram_fault_word=%d", fault_word) || !$value$plusargs("sram_fault_bit=%d", fault_bit)
             || fault_word < 0 || fault_word > 511 || fault_bit < 0 || fault_bit > 31)
           $error("%m: +sram_fault needs +sram_fault_word (0 to 511) and +sram_fault_bit (0 to 31)");
-        $display("%m: word %0d bit %0d stuck at 1", fault_word, fault_bit);
+        if ($value$plusargs("sram_fault_from_word=%d", from_word)) begin
+          coupled = 1;
+          if (!$value$plusargs("sram_fault_from_bit=%d", from_bit)
+              || from_word < 0 || from_word > 511 || from_bit < 0 || from_bit > 31)
+            $error("%m: +sram_fault_from_word (0 to 511) needs +sram_fault_from_bit (0 to 31)");
+          $display("%m: word %0d bit %0d set when word %0d bit %0d falls", fault_word, fault_bit,
+                   from_word, from_bit);
+        end else begin
+          $display("%m: word %0d bit %0d stuck at 1", fault_word, fault_bit);
+        end
       end
     end
   end
 
   function automatic [31:0] stored(input [8:0] where);
     stored = memory[where];
-    if (faulty && where == fault_word[8:0])
+    if (faulty && !coupled && where == fault_word[8:0])
       stored[fault_bit] = 1'b1;
   endfunction
 
@@ -69,6 +86,9 @@
   always @(posedge clock) begin
     if (enable && write) begin
       memory[address] <= (memory[address] & ~mask) | (data & mask);
+      if (coupled && address == from_word[8:0] && memory[address][from_bit] && mask[from_bit]
+          && !data[from_bit])
+        memory[fault_word[8:0]][fault_bit] <= 1'b1;
       if (read)
         read_word <= (memory[address] & ~mask) | (data & mask);
     end else if (enable && read) begin
--- a/tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv
+++ b/tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv
@@ -59,17 +59,25 @@
 
   // FAULT
   // +sram_fault names an instance (part of its path), +sram_fault_word and +sram_fault_bit a
-  // cell of it that reads as 1 whatever was written.
+  // cell of it that reads as 1 whatever was written. With +sram_fault_from_word and
+  // +sram_fault_from_bit the cell is coupled to a second cell instead: a write that takes the
+  // second cell from 1 to 0 sets the first to 1, which holds until the first is written again.
   bit        faulty;
+  bit        coupled;
   int        fault_word;
   int        fault_bit;
+  int        from_word;
+  int        from_bit;
   string     fault_instance;
   string     path;
 
   initial begin
     faulty = 0;
+    coupled = 0;
     fault_word = 0;
     fault_bit = 0;
+    from_word = 0;
+    from_bit = 0;
     path = $sformatf("%m");
     if ($value$plusargs("sram_fault=%s", fault_instance)) begin
       for (int i = 0; i + fault_instance.len() <= path.len(); i++)
@@ -79,14 +87,23 @@
         if (!$value$plusargs("sram_fault_word=%d", fault_word) || !$value$plusargs("sram_fault_bit=%d", fault_bit)
             || fault_word < 0 || fault_word > 255 || fault_bit < 0 || fault_bit > 15)
           $error("%m: +sram_fault needs +sram_fault_word (0 to 255) and +sram_fault_bit (0 to 15)");
-        $display("%m: word %0d bit %0d stuck at 1", fault_word, fault_bit);
+        if ($value$plusargs("sram_fault_from_word=%d", from_word)) begin
+          coupled = 1;
+          if (!$value$plusargs("sram_fault_from_bit=%d", from_bit)
+              || from_word < 0 || from_word > 255 || from_bit < 0 || from_bit > 15)
+            $error("%m: +sram_fault_from_word (0 to 255) needs +sram_fault_from_bit (0 to 15)");
+          $display("%m: word %0d bit %0d set when word %0d bit %0d falls", fault_word, fault_bit,
+                   from_word, from_bit);
+        end else begin
+          $display("%m: word %0d bit %0d stuck at 1", fault_word, fault_bit);
+        end
       end
     end
   end
 
   function automatic [15:0] stored(input [7:0] where);
     stored = memory[where];
-    if (faulty && where == fault_word[7:0])
+    if (faulty && !coupled && where == fault_word[7:0])
       stored[fault_bit] = 1'b1;
   endfunction
 
@@ -96,6 +113,9 @@
   always @(posedge clock_a) begin
     if (enable_a && write_a) begin
       memory[address_a] <= (memory[address_a] & ~mask_a) | (data_a & mask_a);
+      if (coupled && address_a == from_word[7:0] && memory[address_a][from_bit] && mask_a[from_bit]
+          && !data_a[from_bit])
+        memory[fault_word[7:0]][fault_bit] <= 1'b1;
       if (read_a)
         read_word_a <= (memory[address_a] & ~mask_a) | (data_a & mask_a);
     end else if (enable_a && read_a) begin
@@ -106,6 +126,9 @@
   always @(posedge clock_b) begin
     if (enable_b && write_b) begin
       memory[address_b] <= (memory[address_b] & ~mask_b) | (data_b & mask_b);
+      if (coupled && address_b == from_word[7:0] && memory[address_b][from_bit] && mask_b[from_bit]
+          && !data_b[from_bit])
+        memory[fault_word[7:0]][fault_bit] <= 1'b1;
       if (read_b)
         read_word_b <= (memory[address_b] & ~mask_b) | (data_b & mask_b);
     end else if (enable_b && read_b) begin
