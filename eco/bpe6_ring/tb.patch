diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -9,7 +9,12 @@
 Its testbench is ``eco/tb.patch`` applied after the RTL patch to the copy that ``make eco-src`` builds in ``build/eco/src``, and the patch also changes the run list in that copy of design.json.
 Release 1.2 keeps release 1.1's RTL.
 Its testbench adds ``eco/spare/tb.patch`` after release 1.1's patches in the copy that ``make spare-src`` builds in ``build/spare/src``, and that patch changes the run list again.
-The runs below are those of release 1.2, and all of them take about 5 s together.
+Release 1.3 is a metal-only fix of release 1.2, and its RTL is release 1.1's with ``eco/metal/rtl.patch``.
+Its testbench is release 1.2's with ``eco/metal/tb.patch`` applied after release 1.2's patches in the copy that ``make metal-src`` builds in ``build/metal/src``.
+The run list is that of release 1.2, and the new sequences are folded into ``core_reset``, ``ring`` and ``mbist``.
+Release 1.4 fixes R42 in the RTL, and its testbench adds ``eco/readback/tb.patch`` after release 1.3's patches in ``build/readback/src``.
+The run list stays the same, and the new sequences are folded into ``core_reset``.
+The runs below are those of release 1.4, and all of them take about 6 s together.
 
 Runs
 ----
@@ -29,11 +34,11 @@
    * - ``results``
      - centroids of piled bins with heights above 2\ :sup:`17`, then result traffic after idle gaps, with ``res_ready`` toggling and with a full FIFO
    * - ``core_reset``
-     - a core reset in mid-traffic, mid-handshake and mid-frame
+     - a status read raised during the first core reset, a core reset in mid-traffic, mid-handshake and mid-frame, 60 short core resets around the acknowledge of a status read, ten more 1 ns before and after each edge from two before to two after the one that writes its answer, then a long core reset and both resets together behind a read answer
    * - ``ring``
-     - table loads with the result FIFO full and during the sweep, command FIFO overflow, frames for other chips and cut frames, CLEAR, then two ring resets in mid-handshake and mid-frame
+     - table loads with the result FIFO full and during the sweep, command FIFO overflow, frames for other chips and cut frames, CLEAR, two ring resets in mid-handshake and mid-frame, ring resets released inside a frame at each byte from 1 to 7, then table commands behind a full stream of hits
    * - ``mbist``
-     - BIST from reset, from idle, from the clear sweep, behind drains and behind hits, with the run time checked to the cycle, short requests, and refused ring commands
+     - BIST from reset, from idle, from the clear sweep, behind drains and behind hits, with the run time checked to the cycle, short requests, refused ring commands, then BIST 0 to 5 edges behind a closing word, with and without room in the result FIFO
    * - ``mbist_reset``
      - core resets during BIST at 14 points of its schedule, each followed by an access in the first cycle after the reset
    * - ``mbist_fault`` (three runs)
@@ -121,6 +126,105 @@
 The bench cannot see the SRAM pins, so the pins at ``R1`` and after it were compared once with the SRAM pin table of the interface specification (Core reset during BIST) in a simulation that probed them.
 The edges in the table follow from the run time that the specification gives, so a change of the March schedule moves them.
 
+Ring reset inside a frame
+-------------------------
+
+A frame already running at ``E3`` is ignored up to its next gap, and none of its bytes leave the chip.
+The ring monitor reads a byte only inside a burst whose first byte came at ``E3`` or later, and expects ``ring_out_valid`` low for every other byte.
+A ninth byte without a gap starts the next frame.
+The monitor also reads ``ring_out`` as the chip behind would, and every whole frame that leaves with hop count 0 and a command must be one that arrived here with hop count 1.
+
+``ring`` first sends ``04 10 01 23 00 1F FF 45`` and ``02 30 00 00 00 00 00 00`` back to back and releases ``ring_rst_n`` so that ``E3`` samples byte 4 of the first frame.
+Release 1.2's RTL forwards the twelve bytes from ``00 1F FF 45`` on, and the chip behind takes ``00 1F FF 45 02 30 00 00`` as a table write to all eight lanes, so the run fails there.
+The run then moves ``E3`` to each byte from 1 to 7 of a cut frame, once with a table write for this chip and a frame for the next chip right behind it, which must be dropped as well, and once with a gap after the cut frame.
+The frames after the gap are sent back to back, and every one must be read, leave with its hop count decremented and, if it is for the next chip, be executed there once.
+
+BIST behind a closing word
+--------------------------
+
+A closed track whose drain has not started at the edge that samples ``mbist_en`` is dropped without a result, as an open track is.
+The drain of a closing word taken at edge ``a`` starts at ``a + 5`` when the result FIFO has room.
+With four results waiting, it starts two edges after the edge ``p`` that takes the first of them.
+``mbist`` raises ``mbist_en`` so that one of these edges samples it, and counts the results that come out after BIST:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 20 40
+
+   * - Result FIFO
+     - ``mbist_en`` sampled at
+     - Closed track
+   * - room
+     - ``a`` to ``a + 4``
+     - dropped, ``mbist_done`` after ``a + 5154``
+   * - room
+     - ``a + 5``
+     - result delivered, ``mbist_done`` 5136 edges after it enters the FIFO
+   * - four results, ``res_ready`` low
+     - ``a`` to ``a + 5``
+     - dropped, and the four results come out after BIST
+   * - four results, ``res_ready`` raised
+     - ``p + 1``
+     - dropped
+   * - four results, ``res_ready`` raised
+     - ``p + 2``
+     - result delivered
+
+Table commands behind hits
+--------------------------
+
+With the handshake idle, the ring side raises a table command's request two ring edges after the edge that samples the last byte of its frame.
+The command waits at the dispatch from the fourth rising edge of ``clk`` after the request.
+Behind hits taken at every second edge every dispatch edge holds a hypothesis slot.
+The ingress then holds one hit back, so the next hit is taken three edges after the one before, and the command takes the edge of the first slot of the hit held back.
+``ring`` sends ten table writes into such a stream and takes each wait as the number of dispatch edges between the arrival and that edge, all of which must hold hypothesis slots.
+The wait depends on the phase of the arrival against the stream and comes out as 3 or 4 cycles.
+The run checks it against a bound of 4 cycles.
+
+Core reset behind a read answer
+-------------------------------
+
+A core reset clears the acknowledge, and a request that is still high runs its command again during the sweep.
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
+The bench cannot see ``rsp_data``, so ``make answer-capture`` runs ``core_reset`` again with a checker bound into the ring end (``tests/rtl/answer_capture.sv``).
+It reports every answer whose ``rsp_data`` changed between the ring edge that sees the synchronized acknowledge and the edge that latches the read-back.
+
 Memory models
 -------------
 
diff -ruN a/tb/bpe_tb.sv b/tb/bpe_tb.sv
--- a/tb/bpe_tb.sv
+++ b/tb/bpe_tb.sv
@@ -20,7 +20,13 @@
   localparam int BIST_LATEST = 8000;
   localparam int RESULT_DEPTH = 4;
   localparam int DRAIN_OPS = 64;
+  localparam int POP_TO_DRAIN = 2;        // a drain waiting for an entry starts two edges after the pop
   localparam int READY_SLACK = 8;         // a table command may hold back a hit for three cycles
+  localparam int RING_TO_REQUEST = 2;     // ring edges from a command's last byte to its request
+  localparam int REQUEST_TO_DISPATCH = 4; // rising edges of clk from the request to the command at the dispatch
+  localparam int REQUEST_TO_ANSWER = 5;   // rising edges of clk from a status read's request to the one that writes its answer
+  localparam int REQUEST_TO_HELD = 6;     // to the one that raises the acknowledge, after which a core reset keeps the answer
+  localparam int TABLE_WAIT_MOST = SLOTS + 2;  // dispatch cycles that a table command can wait behind hits
   localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
 
   // PORTS
@@ -152,6 +158,8 @@
   longint      last_hit_edge;         // edge that accepted the last hit with hypotheses
   bit          drain_waits;
   longint      drain_earliest;
+  longint      drain_start;           // dispatch edge of the last closed track's first drain operation
+  int          bist_dropped;          // closed tracks dropped at BIST entry
   int          closes_seen;
   int          heavy_results;
   int          hits_accepted;
@@ -166,6 +174,7 @@
   int          probe_words [$];       // histogram cells that the last probe found
   int          probe_bits [$];
   longint      last_hit_transfer;
+  longint      hit_edges [$];         // the last hits taken
 
   function automatic void model_clear_window(int tag);
     for (int l = 0; l < LANES; l++)
@@ -206,6 +215,7 @@
     hit_block_until = 0;
     last_slot_edge = 0;
     drain_waits = 0;
+    drain_start = 0;
   endfunction
 
   function automatic void model_tables_lost();
@@ -213,8 +223,15 @@
       table_known[l][a] = 0;
   endfunction
 
-  // Drains already started keep their results. Tables are undefined after BIST.
-  function automatic void model_bist_entry();
+  // Drains already started keep their results. A closed track whose drain has not started by the
+  // edge that samples mbist_en is dropped like an open one. Tables are undefined after BIST.
+  function automatic void model_bist_entry(longint n);
+    if (drain_start > n) begin
+      void'(expected_results.pop_back());
+      void'(expected_probe.pop_back());
+      bist_dropped++;
+    end
+    drain_start = 0;
     for (int t = 0; t < TAGS; t++) begin
       slot_state[t] = FREE;
       model_clear_window(t);
@@ -280,6 +297,7 @@
       // slots follow the drain.
       drain_earliest = (last_slot_edge + 1 > n + 1) ? last_slot_edge + 1 : n + 1;
       drain_waits = expected_results.size() > RESULT_DEPTH;
+      drain_start = drain_waits ? NEVER : drain_earliest;
       hit_block_until = drain_waits ? NEVER : drain_earliest + DRAIN_OPS - 5;
     end
   endfunction
@@ -321,6 +339,7 @@
                      result_text(expected)));
     if (drain_waits) begin
       drain_waits = 0;
+      drain_start = (drain_earliest > n + POP_TO_DRAIN) ? drain_earliest : n + POP_TO_DRAIN;
       if (n > drain_earliest)
         drain_earliest = n;
       hit_block_until = drain_earliest + DRAIN_OPS - 5;
@@ -529,6 +548,9 @@
     res_transfer = checks_on && rst_at_edge && res_valid_q && res_ready;
     if (hit_transfer) begin
       last_hit_transfer = core_edge;
+      hit_edges.push_back(core_edge);
+      if (hit_edges.size() > 32)
+        void'(hit_edges.pop_front());
       model_hit(hit_data, core_edge);
       hit_busy = 0;
       hits_sent++;
@@ -559,7 +581,7 @@
       phase = PH_BIST;
       bist_start = core_edge;
       bist_from_reset = 0;
-      model_bist_entry();
+      model_bist_entry(core_edge);
     end else if (phase == PH_BIST && !mbist_en) begin
       phase = PH_SWEEP;
       sweep_start = core_edge;
@@ -793,6 +815,9 @@
   int          overflow_state;       // 0, 1, or 2 for not known
   bit          full_expected;
   bit          in_frame;
+  bit          in_previous;          // ring_in_valid at the last edge, reset or not
+  logic [7:0]  e3_data;
+  bit          e3_valid;
   int          in_index;
   bit          in_addressed;
   logic [7:0]  in_bytes [8];
@@ -810,7 +835,16 @@
   logic [7:0]  observed_status;
   logic [31:0] observed_readback;
 
+  // chip behind
+  logic [63:0] next_expected [$];
+  bit          next_previous;
+  bit          next_framing;
+  int          next_position;
+  logic [7:0]  next_bytes [8];
+  int          next_executed;
+
   function automatic void ring_model_reset();
+    answer_rises = -1;
     readback.delete();
     readback_wild.delete();
     readback.push_back(0);
@@ -908,7 +942,7 @@
   function automatic void check_readback_byte(int k, logic [7:0] value);
     int j;
     j = (out_pointer > out_minimum) ? out_pointer : out_minimum;
-    while (j < readback.size() && !readback_wild[j] && readback[j][31 - 8*k -: 8] != value)
+    while (j < readback.size() && !readback_wild[j] && readback[j][31 - 8*k -: 8] !== value)
       j++;
     if (j >= readback.size()) begin
       fail($sformatf("ring read-back byte %0d is %h, expected %h", k, value,
@@ -935,6 +969,101 @@
     observed_frames++;
   endfunction
 
+  function automatic string frame_text(logic [63:0] bytes);
+    string text;
+    text = $sformatf("%h", bytes[7:0]);
+    for (int i = 1; i < 8; i++)
+      text = {text, $sformatf(" %h", bytes[8*i +: 8])};
+    return text;
+  endfunction
+
+  // The chip behind reads ring_out as this chip reads ring_in. A whole frame that leaves with hop
+  // count 0 and a command must be one that arrived here with hop count 1.
+  function automatic void next_chip();
+    logic [63:0] bytes;
+    int opcode;
+    if (ring_out_valid === 1'b1) begin
+      if (!next_previous || (next_framing && next_position == 0)) begin
+        next_framing = 1;
+        next_position = 0;
+      end
+      if (next_framing) begin
+        next_bytes[next_position] = ring_out_data;
+        if (next_position == 7) begin
+          for (int i = 0; i < 8; i++)
+            bytes[8*i +: 8] = next_bytes[i];
+          opcode = int'(next_bytes[1][7:4]);
+          if (next_bytes[0] == 8'd0 && opcode >= 1 && opcode <= 4) begin
+            next_executed++;
+            if (next_expected.size() == 0)
+              fail($sformatf("the chip behind executes opcode %0d from frame %s, which no frame for it carried",
+                             opcode, frame_text(bytes)));
+            else if (next_expected[0] !== bytes)
+              fail($sformatf("the chip behind executes frame %s, expected %s", frame_text(bytes),
+                             frame_text(next_expected[0])));
+            if (next_expected.size() > 0)
+              void'(next_expected.pop_front());
+          end
+        end
+        next_position = (next_position + 1) % 8;
+      end
+    end else begin
+      next_framing = 0;
+      next_position = 0;
+    end
+    next_previous = ring_out_valid === 1'b1;
+  endfunction
+
+  // ARRIVAL OF A TABLE COMMAND
+  // Valid only while the handshake is idle when the frame ends. At a rising edge the edge counts
+  // still hold the number of the edge before.
+  longint  request_ring_edge;
+  realtime request_time;
+  int      request_rises;
+  longint  command_arrival;
+
+  always @(posedge ring_clk) begin
+    if (ring_edge + 1 == request_ring_edge) begin
+      request_time = $realtime;
+      request_rises = 0;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (request_time >= 0 && $realtime > request_time) begin
+      request_rises++;
+      if (request_rises == REQUEST_TO_DISPATCH) begin
+        command_arrival = core_edge + 1;
+        request_time = -1;
+      end
+    end
+  end
+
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
@@ -946,32 +1075,46 @@
     ring_edge++;
     rst_at_edge = ring_rst_n;
     ring_release = rst_at_edge ? ring_release + 1 : 0;
+    if (ring_release == 3) begin
+      e3_data = ring_in_data;
+      e3_valid = ring_in_valid;
+    end
     if (!rst_at_edge)
       ring_reset_edge = ring_edge;
 
     // input sampled at this edge
-    accepted = ring_in_valid && rst_at_edge && ring_release >= 3;
+    // Bytes that run on from before E3 are neither read nor forwarded up to the next gap.
+    accepted = ring_in_valid && rst_at_edge && ring_release >= 3 && (in_frame || !in_previous);
+    in_previous = ring_in_valid;
     line = int'(ring_edge % 4);
     line_valid[line] = accepted;
     if (accepted) begin
-      if (in_frame) begin
+      if (in_frame && in_index < 7) begin
         in_index++;
       end else begin
         in_frame = 1;
         in_index = 0;
         frame_item = ring_current;
       end
-      if (in_index > 7)
-        fail("bench: ring frame longer than eight bytes");
-      else
-        in_bytes[in_index] = ring_in_data;
+      in_bytes[in_index] = ring_in_data;
       if (in_index == 0)
         in_addressed = ring_in_data == 0;
       line_index[line] = in_index;
       line_byte[line] = ring_in_data;
       line_addressed[line] = in_addressed;
-      if (in_index == 7 && in_addressed)
+      if (in_index == 7 && in_addressed) begin
         ring_command();
+        if (in_bytes[1][7:4] inside {4'd1, 4'd2})
+          request_ring_edge = ring_edge + RING_TO_REQUEST;
+        else if (in_bytes[1][7:4] == 4'd3 && !frame_item.refused && !frame_item.wild) begin
+          answer_ring_edge = ring_edge + RING_TO_REQUEST;
+          answer_requested = 0;
+          answer_rises = 0;
+        end
+      end
+      if (in_index == 7 && in_bytes[0] == 8'd1)
+        next_expected.push_back({in_bytes[7], in_bytes[6], in_bytes[5], in_bytes[4], in_bytes[3],
+                                 in_bytes[2], in_bytes[1], 8'd0});
     end else begin
       in_frame = 0;
     end
@@ -981,7 +1124,8 @@
     expect_valid = line_valid[line] && ring_reset_edge < ring_edge - RING_OFFSET;
     if (ring_checks) begin
       if (ring_out_valid !== expect_valid)
-        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, expect_valid));
+        fail($sformatf("ring_out_valid %b with byte %h, expected %b", ring_out_valid, ring_out_data,
+                       expect_valid));
       else if (expect_valid) begin
         value = ring_out_data;
         if (line_index[line] == 0) begin
@@ -1000,6 +1144,7 @@
           fail($sformatf("ring byte %0d out %h, in %h", line_index[line], value, line_byte[line]));
         end
       end
+      next_chip();
     end
 
     // driver
@@ -1101,9 +1246,15 @@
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
@@ -1824,6 +1975,197 @@
     table_sync(urange(0, LANES - 1), address);
   endtask
 
+  // CORE RESET BEHIND A READ ANSWER
+  // Edge r samples the last byte of a status read, its request rises at r + 2 and the ring side
+  // latches the answer at r + 5. Short core resets from r + 2 on come before, during and after the
+  // acknowledge, and a request still high runs the read again in the sweep. A reset before the
+  // edge that raises the acknowledge gets the status of the sweep, and a later one the status from
+  // before the reset.
+  task automatic reset_behind_answer(int delay, inout int older, inout int newer);
+    frame_t item;
+    logic [31:0] earlier;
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
+    earlier = model_status(0);
+    #(250.0 + real'(delay));
+    assert_core_reset();
+    expected = readback[readback.size() - 1];
+    release_core_reset();
+    wait_ready();
+    ring_poll(value);
+    if (expected === earlier)
+      older++;
+    else
+      newer++;
+    if (value !== expected)
+      fail($sformatf("status read answered %h across a core reset %0d ns behind edge r + 2, expected %h",
+                     value, delay, expected));
+  endtask
+
+  task automatic run_reset_behind_answer();
+    int older;
+    int newer;
+    older = 0;
+    newer = 0;
+    pt_percent = 0;
+    for (int delay = 0; delay < 300; delay += 5)
+      reset_behind_answer(delay, older, newer);
+    $display("bpe_tb: core resets behind a status read: %0d old answers, %0d new ones", older, newer);
+  endtask
+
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
+    lane = urange(0, LANES - 1);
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
@@ -1892,6 +2234,167 @@
     check_status(model_status(0), "after the ring resets");
   endtask
 
+  // RING RESET RELEASED INSIDE A FRAME
+  // E3 samples byte `position` of the cut frame when ring_rst_n rises after the falling edge that
+  // drives the byte two before it, for position 1 the last byte of the lead frame.
+  task automatic release_inside(frame_t lead, frame_t cut, int position);
+    if (position >= 2)
+      while (!(ring_current == cut && ring_position == position - 1))
+        @(ring_tick);
+    else
+      while (!(ring_current == lead && ring_position == 8))
+        @(ring_tick);
+    ring_rst_n = 1;
+    ring_cycles(3);
+    if (ring_release != 3 || e3_data !== cut.bytes[8*position +: 8] || !e3_valid)
+      fail($sformatf("bench: E3 does not fall on byte %0d of the cut frame", position));
+  endtask
+
+  task automatic cut_by_release(int position, bit run_on, int guard, int target);
+    frame_t lead;
+    frame_t cut;
+    frame_t item;
+    int executed;
+    ring_wait_idle();
+    assert_ring_reset();
+    executed = next_executed;
+
+    // the lead frame and the first bytes of the cut one arrive during the reset
+    lead = frame(urange(2, 255), urange(0, 15), urange(0, 511), urange(0, 255), rand32());
+    lead.gap = 0;
+    ring_queue.push_back(lead);
+    cut = frame(urange(0, 1), 1, guard, 8'hff, rand32());
+    cut.gap = run_on ? 0 : urange(1, 2);
+    ring_queue.push_back(cut);
+
+    // frames right behind it, a write for this chip and one for the next chip, are dropped too
+    if (run_on) begin
+      item = write_frame(8'hff, guard, rand32());
+      item.gap = 0;
+      ring_queue.push_back(item);
+      item = frame(1, 1, guard, 8'hff, rand32());
+      ring_queue.push_back(item);
+    end
+
+    // after the gap every frame is read and forwarded, back to back as well
+    item = write_frame(8'hff, target, random_word());
+    item.gap = 0;
+    ring_queue.push_back(item);
+    item = frame(1, 1, target, 8'hff, rand32());
+    item.gap = 0;
+    ring_queue.push_back(item);
+    ring_queue.push_back(frame(urange(2, 255), urange(0, 15), urange(0, 511), urange(0, 255), rand32()));
+
+    release_inside(lead, cut, position);
+    table_sync(urange(0, LANES - 1), guard);
+    table_sync(urange(0, LANES - 1), target);
+    if (next_executed != executed + 1 || next_expected.size() != 0)
+      fail($sformatf("the chip behind executed %0d commands after a release at byte %0d, expected 1",
+                     next_executed - executed, position));
+  endtask
+
+  task automatic run_ring_release_in_frame();
+    frame_t first;
+    frame_t second;
+    int executed;
+    int spare;
+    int guard;
+    int target;
+    spare = 0;
+    while (spare inside {loaded_dirs})
+      spare++;
+    guard = (spare << 6) | 20;
+    target = guard | 1;
+    ring_queue.push_back(write_frame(8'hff, guard, random_word()));
+    table_sync(urange(0, LANES - 1), guard);
+
+    // a table write four hops on and a status read two hops on, back to back, E3 at byte 4
+    ring_wait_idle();
+    assert_ring_reset();
+    executed = next_executed;
+    first = frame(4, 1, 9'h023, 8'h01, 32'h001f_ff45);
+    first.gap = 0;
+    second = frame(2, 3, 0, 0, 0);
+    second.gap = 2;
+    ring_queue.push_back(first);
+    ring_queue.push_back(second);
+    ring_queue.push_back(nop_frame());
+    release_inside(first, first, 4);
+    ring_wait_idle();
+    ring_cycles(2);
+    if (next_executed != executed)
+      fail("the chip behind executed a command carried by a frame cut by the ring reset");
+
+    for (int position = 1; position < 8; position++) begin
+      cut_by_release(position, 1, guard, target);
+      cut_by_release(position, 0, guard, target);
+    end
+    check_status(model_status(0), "after ring resets released inside frames");
+  endtask
+
+  // TABLE COMMANDS BEHIND A FULL STREAM OF HITS
+  // Hits at every second edge fill every dispatch edge. The ingress holds one hit back, so the
+  // next is taken three edges after the one before, and the command takes the first slot of the
+  // hit held back.
+  function automatic bit slot_taken(longint dispatch);
+    foreach (hit_edges[i])
+      if (dispatch >= hit_edges[i] + 3 && dispatch <= hit_edges[i] + SLOTS + 2)
+        return 1;
+    return 0;
+  endfunction
+
+  task automatic run_table_behind_hits();
+    logic [63:0] rec;
+    longint hole;
+    int id;
+    int spare;
+    int waited;
+    int most;
+    load_random_tables(1, 2, 0);
+    spare = 0;
+    while (spare inside {loaded_dirs})
+      spare++;
+    rec = random_record(0);
+    id = push_record(rec);
+    for (int i = 0; i < 1600; i++)
+      push_hit(aimed_hit(rec, i == 1599), id);
+    while (hits_sent < 50)
+      @(core_tick);
+
+    most = 0;
+    for (int k = 0; k < 10; k++) begin
+      command_arrival = -1;
+      ring_queue.push_back(write_frame(8'hff, (spare << 6) | k, random_word()));
+      while (command_arrival < 0)
+        @(core_tick);
+      core_cycles(TABLE_WAIT_MOST + 8);
+
+      hole = -1;
+      for (int i = 1; i < hit_edges.size(); i++)
+        if (hit_edges[i] - hit_edges[i - 1] == SLOTS + 1 && hit_edges[i] + 2 > command_arrival)
+          hole = hit_edges[i - 1] + SLOTS + 3;
+      if (hole < 0) begin
+        fail($sformatf("no hit held back for the table command at edge %0d", command_arrival));
+        continue;
+      end
+      for (longint dispatch = command_arrival + 1; dispatch < hole; dispatch++)
+        if (!slot_taken(dispatch))
+          fail($sformatf("bench: dispatch edge %0d before the table command is free", dispatch));
+      waited = int'(hole - command_arrival - 1);
+      if (waited > most)
+        most = waited;
+      if (waited > TABLE_WAIT_MOST)
+        fail($sformatf("table command waited %0d dispatch cycles behind a full stream of hits, at most %0d allowed",
+                       waited, TABLE_WAIT_MOST));
+      ring_wait_idle();
+      ring_cycles(urange(3, 6));
+    end
+    $display("bpe_tb: table commands behind a full stream of hits waited at most %0d dispatch cycles", most);
+    wait_quiet();
+    for (int k = 0; k < 10; k++)
+      table_sync(urange(0, LANES - 1), (spare << 6) | k);
+  endtask
+
   // RING COMMANDS
   task automatic run_ring();
     logic [31:0] value;
@@ -2218,6 +2721,10 @@
   endtask
 
   // MEMORY BIST
+  localparam int ROOM = 0;                // room in the result FIFO for the closed track
+  localparam int HELD = 1;                // four results waiting, res_ready held low
+  localparam int FREED = 2;               // the same, with res_ready raised behind the closing word
+
   task automatic finish_bist(int linger = 20);
     for (int i = 0; i < BIST_LATEST && !(mbist_done === 1'b1); i++)
       @(core_tick);
@@ -2389,6 +2896,64 @@
       wait_quiet();
     end
     check_status(model_status(0), "after BIST with work in flight");
+
+    for (int offset = 0; offset <= SLOTS + 3; offset++) begin
+      bist_behind_close(offset, ROOM, factor);
+      bist_behind_close(offset, HELD, factor);
+    end
+    bist_behind_close(1, FREED, factor);
+    bist_behind_close(2, FREED, factor);
+    check_status(model_status(0), "after BIST right behind closing words");
+  endtask
+
+  // BIST BEHIND A CLOSING WORD
+  // Edge a + offset samples mbist_en, where edge a takes the closing word, or for FREED edge p +
+  // offset, where edge p takes the first waiting result. The drain starts at a + SLOTS + 3 or p + 2.
+  task automatic bist_behind_close(int offset, int fifo, int factor);
+    int queued;
+    int taken;
+    int dropped;
+    bit delivered;
+    if (fifo != ROOM) begin
+      res_mode = 2;
+      for (int t = 0; t < RESULT_DEPTH; t++)
+        push_pile(t, factor, urange(2, 12), urange(0, 50), urange(0, 50), 0);
+      wait_hits_sent();
+      core_cycles(200);
+      if (!res_valid || expected_results.size() != RESULT_DEPTH)
+        fail("bench: four results were meant to wait in the result FIFO");
+    end
+    queued = expected_results.size();
+    taken = results_taken;
+    dropped = bist_dropped;
+    push_pile(urange(0, TAGS - 1), factor, urange(2, 12), urange(0, 50), urange(0, 50), 0);
+    while (!(hit_valid && hit_ready && hit_last(hit_data)))
+      @(core_tick);
+    // The pop must come after the word's last slot, or that slot and not the pop sets the drain's start.
+    if (fifo == FREED) begin
+      core_cycles(urange(SLOTS, 20));
+      res_mode = 0;
+      res_ready = 1;
+    end
+    repeat (offset)
+      @(core_tick);
+    bist_exact = fifo == ROOM;
+    mbist_en = 1;
+    core_cycles(1);
+
+    delivered = (fifo == ROOM && offset >= SLOTS + 3) || (fifo == FREED && offset >= 2);
+    if (expected_results.size() != queued - (results_taken - taken) + int'(delivered)
+        || bist_dropped != dropped + int'(!delivered))
+      fail($sformatf("bench: the closed track must be %s at offset %0d",
+                     delivered ? "kept" : "dropped", offset));
+    finish_bist(urange(1, 30));
+    wait_ready();
+    res_mode = 0;
+    load_flat_tables(1, 1, factor);
+    wait_quiet();
+    if (results_taken != taken + queued + int'(delivered))
+      fail($sformatf("%0d results after BIST at offset %0d behind a closing word, expected %0d",
+                     results_taken - taken, offset, queued + int'(delivered)));
   endtask
 
   // CORE RESET DURING BIST
@@ -2930,6 +3495,8 @@
     last_hit_edge = 0;
     last_slot_edge = 0;
     drain_earliest = 0;
+    drain_start = 0;
+    bist_dropped = 0;
     closes_seen = 0;
     heavy_results = 0;
     fail_seen = 0;
@@ -2977,6 +3544,7 @@
     ring_gap = 0;
     ring_release = 0;
     in_frame = 0;
+    in_previous = 0;
     in_index = 0;
     in_addressed = 0;
     foreach (line_valid[i]) begin
@@ -2994,6 +3562,18 @@
     observed_frames = 0;
     observed_status = '0;
     observed_readback = '0;
+    request_ring_edge = -1;
+    request_time = -1;
+    request_rises = 0;
+    command_arrival = -1;
+    answer_ring_edge = -1;
+    answer_requested = 0;
+    answer_rises = -1;
+    answers_written = 0;
+    next_previous = 0;
+    next_framing = 0;
+    next_position = 0;
+    next_executed = 0;
     ring_model_reset();
 
     if (!$value$plusargs("test=%s", test_name))
@@ -3007,7 +3587,8 @@
       "random": watchdog_cycles = 180000;
       "results": watchdog_cycles = 200000;
       "geometry": watchdog_cycles = 120000;
-      "mbist": watchdog_cycles = 150000;
+      "ring": watchdog_cycles = 100000;
+      "mbist": watchdog_cycles = 250000;
       "mbist_reset": watchdog_cycles = 150000;
       default: watchdog_cycles = 60000;
     endcase
@@ -3037,10 +3618,17 @@
       end
       "geometry": run_geometry();
       "results": run_results();
-      "core_reset": run_core_reset();
+      "core_reset": begin
+        power_up_read();
+        run_core_reset();
+        run_reset_behind_answer();
+        run_resets_at_answer();
+      end
       "ring": begin
         run_ring();
         run_ring_reset();
+        run_ring_release_in_frame();
+        run_table_behind_hits();
       end
       "mbist": run_mbist();
       "mbist_reset": run_mbist_reset();
diff -ruN a/tb/bpe_tb_model.sv b/tb/bpe_tb_model.sv
--- a/tb/bpe_tb_model.sv
+++ b/tb/bpe_tb_model.sv
@@ -183,6 +183,13 @@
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
