--- a/tb/README.rst
+++ b/tb/README.rst
@@ -12,7 +12,9 @@
 Release 1.3 is a metal-only fix of release 1.2, and its RTL is release 1.1's with ``eco/metal/rtl.patch``.
 Its testbench is release 1.2's with ``eco/metal/tb.patch`` applied after release 1.2's patches in the copy that ``make metal-src`` builds in ``build/metal/src``.
 The run list is that of release 1.2, and the new sequences are folded into ``core_reset``, ``ring`` and ``mbist``.
-The runs below are those of release 1.3, and all of them take about 6 s together.
+Release 1.4 fixes R42 in the RTL, and its testbench adds ``eco/readback/tb.patch`` after release 1.3's patches in ``build/readback/src``.
+The run list stays the same, and the new sequences are folded into ``core_reset``.
+The runs below are those of release 1.4, and all of them take about 6 s together.
 
 Runs
 ----
@@ -32,7 +34,7 @@
    * - ``results``
      - centroids of piled bins with heights above 2\ :sup:`17`, then result traffic after idle gaps, with ``res_ready`` toggling and with a full FIFO
    * - ``core_reset``
-     - a core reset in mid-traffic, mid-handshake and mid-frame, then 60 short core resets around the acknowledge of a status read
+     - a status read raised during the first core reset, a core reset in mid-traffic, mid-handshake and mid-frame, 60 short core resets around the acknowledge of a status read, ten more 1 ns before and after each edge from two before to two after the one that writes its answer, then a long core reset and both resets together behind a read answer
    * - ``ring``
      - table loads with the result FIFO full and during the sweep, command FIFO overflow, frames for other chips and cut frames, CLEAR, two ring resets in mid-handshake and mid-frame, ring resets released inside a frame at each byte from 1 to 7, then table commands behind a full stream of hits
    * - ``mbist``
@@ -183,13 +185,45 @@
 -------------------------------
 
 A core reset clears the acknowledge, and a request that is still high runs its command again during the sweep.
-``core_reset`` sends a status read, and asserts a short core reset 0 to 295 ns after the ring edge that raises the request, in steps of 5 ns.
-The steps cover resets before the core answers, while the ring side synchronizes the acknowledge, and after it has latched the read-back.
-The read-back must be the status from before the reset or the status of the sweep.
+The outcome depends on the edge ``W`` that writes the read's answer, which for a status read is the fifth rising edge of ``clk`` after its request rises, and on the next edge ``W + 1``, which raises the acknowledge:
+
+- A reset before ``W + 1`` cuts the command before the ring side can see an acknowledge, and the rerun gives the answer, which is then the status of the sweep.
+- A reset after ``W + 1`` leaves the written answer held, and the ring side latches it whether it saw the first acknowledge or waits for the rerun's.
+- A request that falls during the reset, because the ring side has latched its answer, does not keep the next command from writing its own answer.
+
+The bench follows ``W + 1`` from the request edge and predicts every answer exactly.
+Each status read is preceded by discarded hits, so its status before the reset differs from the status of the sweep in the discard count and the sweep bit.
+A read of a table word would answer the same twice and could not show the fault.
+Read-back bytes are compared with ``!==``, so an unknown bit never matches.
+
+``core_reset`` applies these resets around a status read:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 35 65
+
+   * - Reset
+     - Expected answer
+   * - during the first core reset, with the ring side released first and the request raised before the core leaves reset
+     - the status of the sweep, with no unknown bit
+   * - short, 0 to 295 ns after the request rises, in steps of 5 ns
+     - the status of the sweep before ``W + 1``, the earlier status after it
+   * - short, 1 ns before and 1 ns after each edge from ``W - 2`` to ``W + 2``
+     - the same rule
+   * - ``rst_n`` asserted 130 ns after ``W`` and held for 2 us, with a table read behind the status read whose request rises during the reset
+     - the earlier status, seen in the frame of the table read, then the table word, whose bit 31 is set so that it differs from any status
+   * - both resets asserted 20 ns after ``W``, ``ring_rst_n`` released first, and a new status read raised before ``rst_n`` is released
+     - the status of the sweep for the new read
+
+Release 1.3's RTL fails the run at the first short resets after ``W + 1``, where the rerun rewrites the held answer before the ring side latches it (R42).
+The bench stops after 20 errors, so the later sequences are not reached there.
+The long reset and the case of both resets pass on release 1.3 too, because it always writes the answer.
+They fail on a fix whose flag misses a request that falls during the reset, such as the candidate fix of ``tests/rtl/r42_candidate.patch``.
+That candidate also leaves the answer at power-up unknown.
+``tests/faults/r42_unfixed.patch`` takes the fix out of release 1.4's RTL, and ``core_reset`` fails on it.
+
 The bench cannot see ``rsp_data``, so ``make answer-capture`` runs ``core_reset`` again with a checker bound into the ring end (``tests/rtl/answer_capture.sv``).
-Where the reset comes after the ring edge at which the first synchronizer stage samples the acknowledge, the command runs again and can rewrite ``rsp_data`` after the edge that sees the synchronized acknowledge and before the next edge, which latches the read-back.
-The probe finds that in 21 of the 64 latched answers, so it fails on release 1.3 as on every release (R42).
-``make answer-capture-candidate`` runs it on a copy with the candidate fix of R42 (``tests/rtl/r42_candidate.patch``), where no answer changes inside the window.
+It reports every answer whose ``rsp_data`` changed between the ring edge that sees the synchronized acknowledge and the edge that latches the read-back.
 
 Memory models
 -------------
--- a/tb/bpe_tb.sv
+++ b/tb/bpe_tb.sv
@@ -24,6 +24,8 @@
   localparam int READY_SLACK = 8;         // a table command may hold back a hit for three cycles
   localparam int RING_TO_REQUEST = 2;     // ring edges from a command's last byte to its request
   localparam int REQUEST_TO_DISPATCH = 4; // rising edges of clk from the request to the command at the dispatch
+  localparam int REQUEST_TO_ANSWER = 5;   // rising edges of clk from a status read's request to the one that writes its answer
+  localparam int REQUEST_TO_HELD = 6;     // to the one that raises the acknowledge, after which a core reset keeps the answer
   localparam int TABLE_WAIT_MOST = 4;     // dispatch cycles that a table command can wait behind hits
   localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
 
@@ -839,6 +841,7 @@
   int          next_executed;
 
   function automatic void ring_model_reset();
+    answer_rises = -1;
     readback.delete();
     readback_wild.delete();
     readback.push_back(0);
@@ -934,7 +937,7 @@
   function automatic void check_readback_byte(int k, logic [7:0] value);
     int j;
     j = (out_pointer > out_minimum) ? out_pointer : out_minimum;
-    while (j < readback.size() && !readback_wild[j] && readback[j][31 - 8*k -: 8] != value)
+    while (j < readback.size() && !readback_wild[j] && readback[j][31 - 8*k -: 8] !== value)
       j++;
     if (j >= readback.size()) begin
       fail($sformatf("ring read-back byte %0d is %h, expected %h", k, value,
@@ -1031,6 +1034,31 @@
     end
   end
 
+  // ANSWER OF A STATUS READ
+  // Valid only while the handshake is idle when the frame ends. answer_rises counts the rising
+  // edges of clk from the request to the edge that raises the acknowledge, where it stops. It is -1
+  // when no answer is followed, and a request that rises during a core reset is not followed.
+  longint answer_ring_edge;
+  bit     answer_requested;
+  int     answer_rises;
+  int     answers_written;
+
+  always @(posedge ring_clk) begin
+    if (ring_edge + 1 == answer_ring_edge && answer_rises == 0) begin
+      answer_requested = 1;
+      if (!rst_n)
+        answer_rises = -1;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (answer_requested && answer_rises >= 0 && answer_rises < REQUEST_TO_HELD) begin
+      answer_rises++;
+      if (answer_rises == REQUEST_TO_ANSWER)
+        answers_written++;
+    end
+  end
+
   // RING MONITOR AND DRIVER
   always @(negedge ring_clk) begin : ring_side
     bit rst_at_edge;
@@ -1073,6 +1101,11 @@
         ring_command();
         if (in_bytes[1][7:4] inside {4'd1, 4'd2})
           request_ring_edge = ring_edge + RING_TO_REQUEST;
+        else if (in_bytes[1][7:4] == 4'd3 && !frame_item.refused && !frame_item.wild) begin
+          answer_ring_edge = ring_edge + RING_TO_REQUEST;
+          answer_requested = 0;
+          answer_rises = 0;
+        end
       end
       if (in_index == 7 && in_bytes[0] == 8'd1)
         next_expected.push_back({in_bytes[7], in_bytes[6], in_bytes[5], in_bytes[4], in_bytes[3],
@@ -1208,9 +1241,15 @@
   endtask
 
   task automatic assert_core_reset();
+    int last;
     rst_n = 0;
     phase = PH_RESET;
     model_core_reset();
+    if (answer_rises >= 0) begin
+      last = readback.size() - 1;
+      readback[last] = answer_across_reset(readback[last], model_status(1), answer_rises == REQUEST_TO_HELD);
+      answer_rises = -1;
+    end
     #0.5;
     if (hit_ready !== 1'b0 || trk_ready !== 1'b0 || res_valid !== 1'b0 || pt_out_valid !== 1'b0)
       fail("hit_ready, trk_ready, res_valid and pt_out_valid must fall as rst_n is asserted");
@@ -1920,34 +1959,37 @@
   // CORE RESET BEHIND A READ ANSWER
   // Edge r samples the last byte of a status read, its request rises at r + 2 and the ring side
   // latches the answer at r + 5. Short core resets from r + 2 on come before, during and after the
-  // acknowledge, and a request still high runs the read again in the sweep. Either answer may
-  // come back.
+  // acknowledge, and a request still high runs the read again in the sweep. A reset before the
+  // edge that raises the acknowledge gets the status of the sweep, and a later one the status from
+  // before the reset.
   task automatic reset_behind_answer(int delay, inout int older, inout int newer);
     frame_t item;
     logic [31:0] earlier;
+    logic [31:0] expected;
     logic [31:0] value;
     repeat (2)
       push_junk(junk_hit(0));
     wait_hits_sent();
     core_cycles(4);
     ring_wait_idle();
-    item = status_frame(0, 1);
+    item = status_frame();
     ring_queue.push_back(item);
     while (!(ring_current == item && ring_position == 8))
       @(ring_tick);
     earlier = model_status(0);
     #(250.0 + real'(delay));
     assert_core_reset();
+    expected = readback[readback.size() - 1];
     release_core_reset();
     wait_ready();
     ring_poll(value);
-    if (value === earlier)
+    if (expected === earlier)
       older++;
-    else if (value === model_status(1))
-      newer++;
     else
-      fail($sformatf("status read answered %h across a core reset %0d ns behind edge r + 2, either %h or %h expected",
-                     value, delay, earlier, model_status(1)));
+      newer++;
+    if (value !== expected)
+      fail($sformatf("status read answered %h across a core reset %0d ns behind edge r + 2, expected %h",
+                     value, delay, expected));
   endtask
 
   task automatic run_reset_behind_answer();
@@ -1961,6 +2003,150 @@
     $display("bpe_tb: core resets behind a status read: %0d old answers, %0d new ones", older, newer);
   endtask
 
+  // CORE RESET AT THE ANSWER EDGE
+  // W is the edge that writes a status read's answer. A short core reset 1 ns before an edge cuts
+  // the read there, and one 1 ns after it follows the edge.
+  task automatic reset_at_answer(int offset, bit after);
+    frame_t item;
+    logic [31:0] expected;
+    logic [31:0] value;
+    repeat (2)
+      push_junk(junk_hit(0));
+    wait_hits_sent();
+    core_cycles(4);
+    ring_wait_idle();
+    item = status_frame();
+    ring_queue.push_back(item);
+    while (!(ring_current == item && ring_position == 8))
+      @(ring_tick);
+    ring_cycles(1);
+    wait (answer_requested);
+    repeat (REQUEST_TO_ANSWER + offset - (after ? 0 : 1))
+      @(posedge clk);
+    #(after ? 1.0 : period_ns - 1.0);
+    assert_core_reset();
+    expected = readback[readback.size() - 1];
+    release_core_reset();
+    wait_ready();
+    ring_poll(value);
+    if (value !== expected)
+      fail($sformatf("status read answered %h across a core reset 1 ns %s edge W %s %0d, expected %h",
+                     value, after ? "after" : "before", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
+                     expected));
+  endtask
+
+  // LONG CORE RESET BEHIND A READ ANSWER
+  // The reset comes 130 ns after the edge that writes a status read's answer and is held for 2 us.
+  // The ring side latches that answer and drops the request during the reset, and the table read
+  // behind it raises its own request before the core leaves reset.
+  task automatic long_reset_behind_answer(int lane, int address);
+    frame_t first;
+    logic [31:0] held;
+    logic [31:0] value;
+    int written;
+    int seen;
+    repeat (3)
+      push_junk(junk_hit(0));
+    wait_hits_sent();
+    core_cycles(4);
+    ring_wait_idle();
+    written = answers_written;
+    seen = observed_frames;
+    first = status_frame();
+    first.gap = 5;
+    ring_queue.push_back(first);
+    ring_queue.push_back(table_read_frame(lane, address));
+    wait (answers_written == written + 1);
+    #130.0;
+    assert_core_reset();
+    held = readback[readback.size() - 1];
+    #2000.0;
+    if (observed_frames < seen + 2)
+      fail("bench: the table read has not passed by the end of the long core reset");
+    else if (observed_readback !== held)
+      fail($sformatf("status read answered %h across a long core reset 130 ns after its answer, expected %h",
+                     observed_readback, held));
+    release_core_reset();
+    wait_ready();
+    ring_poll(value);
+    if (value !== table_word[lane][address])
+      fail($sformatf("table read raised during a long core reset answered %h, expected %h", value,
+                     table_word[lane][address]));
+  endtask
+
+  // BOTH RESETS BEHIND A READ ANSWER
+  // Both resets come 20 ns after the edge that writes a status read's answer. The ring side leaves
+  // reset first, and the next status read raises its request while the core is still in reset.
+  task automatic both_resets_behind_answer();
+    logic [31:0] value;
+    int written;
+    repeat (2)
+      push_junk(junk_hit(0));
+    wait_hits_sent();
+    core_cycles(4);
+    ring_wait_idle();
+    written = answers_written;
+    ring_queue.push_back(status_frame());
+    wait (answers_written == written + 1);
+    #20.0;
+    fork
+      assert_core_reset();
+      assert_ring_reset();
+    join
+    ring_cycles(7);
+    ring_rst_n = 1;
+    ring_cycles(1);
+    ring_queue.push_back(status_frame(1));
+    ring_wait_idle();
+    ring_cycles(RING_TO_REQUEST + 1);
+    release_core_reset();
+    wait_ready();
+    ring_poll(value);
+    if (value !== model_status(1))
+      fail($sformatf("status read raised after both resets answered %h, expected %h", value, model_status(1)));
+  endtask
+
+  task automatic run_resets_at_answer();
+    int lane;
+    int address;
+    pt_percent = 0;
+    for (int offset = -2; offset <= 2; offset++) begin
+      reset_at_answer(offset, 0);
+      reset_at_answer(offset, 1);
+    end
+
+    lane = urange(0, 7);
+    address = (loaded_dirs[1] << 6) | (loaded_columns[1] << 1) | 1;
+    // Bit 31 is never set in a status word.
+    ring_queue.push_back(write_frame(8'hff, address, random_word() | 32'h8000_0000));
+    table_sync(lane, address);
+    long_reset_behind_answer(lane, address);
+    both_resets_behind_answer();
+  endtask
+
+  // READ AT POWER-UP
+  // The ring side leaves its first reset before the core, and a status read raises its request
+  // while the core is still in reset. The core end of the handshake then starts from unknown
+  // values, and the answer must still be the status of the sweep.
+  task automatic power_up_read();
+    logic [31:0] value;
+    core_cycles(2);
+    checks_on = 1;
+    ring_cycles(2);
+    ring_checks = 1;
+    ring_cycles(2);
+    ring_rst_n = 1;
+    ring_cycles(1);
+    ring_queue.push_back(status_frame(1));
+    ring_wait_idle();
+    ring_cycles(RING_TO_REQUEST + 1);
+    release_core_reset();
+    wait_ready();
+    ring_poll(value);
+    if (value !== model_status(1))
+      fail($sformatf("status read at power-up answered %h, expected %h", value, model_status(1)));
+  endtask
+
   // RING RESET IN MID-HANDSHAKE AND MID-FRAME
   task automatic run_ring_reset();
     logic [31:0] value;
@@ -3342,6 +3528,10 @@
     request_time = -1;
     request_rises = 0;
     command_arrival = -1;
+    answer_ring_edge = -1;
+    answer_requested = 0;
+    answer_rises = -1;
+    answers_written = 0;
     next_previous = 0;
     next_framing = 0;
     next_position = 0;
@@ -3391,8 +3581,10 @@
       "geometry": run_geometry();
       "results": run_results();
       "core_reset": begin
+        power_up_read();
         run_core_reset();
         run_reset_behind_answer();
+        run_resets_at_answer();
       end
       "ring": begin
         run_ring();
--- a/tb/bpe_tb_model.sv
+++ b/tb/bpe_tb_model.sv
@@ -175,6 +175,13 @@
                      res[15:0], res[36:16], res[52:37], res[58:53], res[60:59], res[61]);
   endfunction
 
+  // READ ANSWER ACROSS A CORE RESET
+  // A command whose request is still high runs again after a core reset. It answers then if the
+  // reset came before the edge that raises its acknowledge, and otherwise leaves its answer held.
+  function automatic logic [31:0] answer_across_reset(logic [31:0] held, logic [31:0] rerun, bit written);
+    return written ? held : rerun;
+  endfunction
+
   // RING FRAMES
   function automatic logic [63:0] make_frame(int hop, int opcode, int addr, int byte2,
                                              logic [31:0] data);
