--- a/tb/README.rst
+++ b/tb/README.rst
@@ -9,7 +9,10 @@
 Its testbench is ``eco/tb.patch`` applied after the RTL patch to the copy that ``make eco-src`` builds in ``build/eco/src``, and the patch also changes the run list in that copy of design.json.
 Release 1.2 keeps release 1.1's RTL.
 Its testbench adds ``eco/spare/tb.patch`` after release 1.1's patches in the copy that ``make spare-src`` builds in ``build/spare/src``, and that patch changes the run list again.
-The runs below are those of release 1.2, and all of them take about 5 s together.
+Release 1.3 is a metal-only fix of release 1.2, and its RTL is release 1.1's with ``eco/metal/rtl.patch``.
+Its testbench is release 1.2's with ``eco/metal/tb.patch`` applied after release 1.2's patches in the copy that ``make metal-src`` builds in ``build/metal/src``.
+The run list is that of release 1.2, and the new sequences are folded into ``core_reset``, ``ring`` and ``mbist``.
+The runs below are those of release 1.3, and all of them take about 6 s together.
 
 Runs
 ----
@@ -29,11 +32,11 @@
    * - ``results``
      - centroids of piled bins with heights above 2\ :sup:`17`, then result traffic after idle gaps, with ``res_ready`` toggling and with a full FIFO
    * - ``core_reset``
-     - a core reset in mid-traffic, mid-handshake and mid-frame
+     - a core reset in mid-traffic, mid-handshake and mid-frame, then 60 short core resets around the acknowledge of a status read
    * - ``ring``
-     - table loads with the result FIFO full and during the sweep, command FIFO overflow, frames for other chips and cut frames, CLEAR, then two ring resets in mid-handshake and mid-frame
+     - table loads with the result FIFO full and during the sweep, command FIFO overflow, frames for other chips and cut frames, CLEAR, two ring resets in mid-handshake and mid-frame, ring resets released inside a frame at each byte from 1 to 7, then table commands behind a full stream of hits
    * - ``mbist``
-     - BIST from reset, from idle, from the clear sweep, behind drains and behind hits, with the run time checked to the cycle, short requests, and refused ring commands
+     - BIST from reset, from idle, from the clear sweep, behind drains and behind hits, with the run time checked to the cycle, short requests, refused ring commands, then BIST 0 to 5 edges behind a closing word, with and without room in the result FIFO
    * - ``mbist_reset``
      - core resets during BIST at 14 points of its schedule, each followed by an access in the first cycle after the reset
    * - ``mbist_fault`` (three runs)
@@ -121,6 +124,73 @@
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
+``core_reset`` sends a status read, and asserts a short core reset 0 to 295 ns after the ring edge that raises the request, in steps of 5 ns.
+The steps cover resets before the core answers, while the ring side synchronizes the acknowledge, and after it has latched the read-back.
+The read-back must be the status from before the reset or the status of the sweep.
+The bench cannot see ``rsp_data``, so ``make answer-capture`` runs ``core_reset`` again with a checker bound into the ring end (``tests/rtl/answer_capture.sv``).
+Where the reset comes after the ring edge at which the first synchronizer stage samples the acknowledge, the command runs again and can rewrite ``rsp_data`` after the edge that sees the synchronized acknowledge and before the next edge, which latches the read-back.
+The probe finds that in 21 of the 64 latched answers, so it fails on release 1.3 as on every release (R42).
+``make answer-capture-candidate`` runs it on a copy with the candidate fix of R42 (``tests/rtl/r42_candidate.patch``), where no answer changes inside the window.
+
 Memory models
 -------------
 
--- a/tb/bpe_tb.sv
+++ b/tb/bpe_tb.sv
@@ -20,7 +20,11 @@
   localparam int BIST_LATEST = 8000;
   localparam int RESULT_DEPTH = 4;
   localparam int DRAIN_OPS = 64;
+  localparam int POP_TO_DRAIN = 2;        // a drain waiting for an entry starts two edges after the pop
   localparam int READY_SLACK = 8;         // a table command may hold back a hit for three cycles
+  localparam int RING_TO_REQUEST = 2;     // ring edges from a command's last byte to its request
+  localparam int REQUEST_TO_DISPATCH = 4; // rising edges of clk from the request to the command at the dispatch
+  localparam int TABLE_WAIT_MOST = 4;     // dispatch cycles that a table command can wait behind hits
   localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
 
   // PORTS
@@ -152,6 +156,8 @@
   longint      last_hit_edge;         // edge that accepted the last hit with hypotheses
   bit          drain_waits;
   longint      drain_earliest;
+  longint      drain_start;           // dispatch edge of the last closed track's first drain operation
+  int          bist_dropped;          // closed tracks dropped at BIST entry
   int          closes_seen;
   int          heavy_results;
   int          hits_accepted;
@@ -166,6 +172,7 @@
   int          probe_words [$];       // histogram cells that the last probe found
   int          probe_bits [$];
   longint      last_hit_transfer;
+  longint      hit_edges [$];         // the last hits taken
 
   function automatic void model_clear_window(int tag);
     for (int l = 0; l < LANES; l++)
@@ -206,6 +213,7 @@
     hit_block_until = 0;
     last_slot_edge = 0;
     drain_waits = 0;
+    drain_start = 0;
   endfunction
 
   function automatic void model_tables_lost();
@@ -213,8 +221,15 @@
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
@@ -280,6 +295,7 @@
       // slots follow the drain.
       drain_earliest = (last_slot_edge + 1 > n + 1) ? last_slot_edge + 1 : n + 1;
       drain_waits = expected_results.size() > RESULT_DEPTH;
+      drain_start = drain_waits ? NEVER : drain_earliest;
       hit_block_until = drain_waits ? NEVER : drain_earliest + DRAIN_OPS - SLOTS - 3;
     end
   endfunction
@@ -321,6 +337,7 @@
                      result_text(expected)));
     if (drain_waits) begin
       drain_waits = 0;
+      drain_start = (drain_earliest > n + POP_TO_DRAIN) ? drain_earliest : n + POP_TO_DRAIN;
       if (n > drain_earliest)
         drain_earliest = n;
       hit_block_until = drain_earliest + DRAIN_OPS - SLOTS - 3;
@@ -526,6 +543,9 @@
     res_transfer = checks_on && rst_at_edge && res_valid_q && res_ready;
     if (hit_transfer) begin
       last_hit_transfer = core_edge;
+      hit_edges.push_back(core_edge);
+      if (hit_edges.size() > 32)
+        void'(hit_edges.pop_front());
       model_hit(hit_data, core_edge);
       hit_busy = 0;
       hits_sent++;
@@ -556,7 +576,7 @@
       phase = PH_BIST;
       bist_start = core_edge;
       bist_from_reset = 0;
-      model_bist_entry();
+      model_bist_entry(core_edge);
     end else if (phase == PH_BIST && !mbist_en) begin
       phase = PH_SWEEP;
       sweep_start = core_edge;
@@ -790,6 +810,9 @@
   int          overflow_state;       // 0, 1, or 2 for not known
   bit          full_expected;
   bit          in_frame;
+  bit          in_previous;          // ring_in_valid at the last edge, reset or not
+  logic [7:0]  e3_data;
+  bit          e3_valid;
   int          in_index;
   bit          in_addressed;
   logic [7:0]  in_bytes [8];
@@ -807,6 +830,14 @@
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
     readback.delete();
     readback_wild.delete();
@@ -930,6 +961,76 @@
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
   // RING MONITOR AND DRIVER
   always @(negedge ring_clk) begin : ring_side
     bit rst_at_edge;
@@ -941,32 +1042,41 @@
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
+      end
+      if (in_index == 7 && in_bytes[0] == 8'd1)
+        next_expected.push_back({in_bytes[7], in_bytes[6], in_bytes[5], in_bytes[4], in_bytes[3],
+                                 in_bytes[2], in_bytes[1], 8'd0});
     end else begin
       in_frame = 0;
     end
@@ -976,7 +1086,8 @@
     expect_valid = line_valid[line] && ring_reset_edge < ring_edge - RING_OFFSET;
     if (ring_checks) begin
       if (ring_out_valid !== expect_valid)
-        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, expect_valid));
+        fail($sformatf("ring_out_valid %b with byte %h, expected %b", ring_out_valid, ring_out_data,
+                       expect_valid));
       else if (expect_valid) begin
         value = ring_out_data;
         if (line_index[line] == 0) begin
@@ -995,6 +1106,7 @@
           fail($sformatf("ring byte %0d out %h, in %h", line_index[line], value, line_byte[line]));
         end
       end
+      next_chip();
     end
 
     // driver
@@ -1805,6 +1917,50 @@
     table_sync(urange(0, 7), address);
   endtask
 
+  // CORE RESET BEHIND A READ ANSWER
+  // Edge r samples the last byte of a status read, its request rises at r + 2 and the ring side
+  // latches the answer at r + 5. Short core resets from r + 2 on come before, during and after the
+  // acknowledge, and a request still high runs the read again in the sweep. Either answer may
+  // come back.
+  task automatic reset_behind_answer(int delay, inout int older, inout int newer);
+    frame_t item;
+    logic [31:0] earlier;
+    logic [31:0] value;
+    repeat (2)
+      push_junk(junk_hit(0));
+    wait_hits_sent();
+    core_cycles(4);
+    ring_wait_idle();
+    item = status_frame(0, 1);
+    ring_queue.push_back(item);
+    while (!(ring_current == item && ring_position == 8))
+      @(ring_tick);
+    earlier = model_status(0);
+    #(250.0 + real'(delay));
+    assert_core_reset();
+    release_core_reset();
+    wait_ready();
+    ring_poll(value);
+    if (value === earlier)
+      older++;
+    else if (value === model_status(1))
+      newer++;
+    else
+      fail($sformatf("status read answered %h across a core reset %0d ns behind edge r + 2, either %h or %h expected",
+                     value, delay, earlier, model_status(1)));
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
   // RING RESET IN MID-HANDSHAKE AND MID-FRAME
   task automatic run_ring_reset();
     logic [31:0] value;
@@ -1873,6 +2029,167 @@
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
+    table_sync(urange(0, 7), guard);
+    table_sync(urange(0, 7), target);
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
+    table_sync(urange(0, 7), guard);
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
+      table_sync(urange(0, 7), (spare << 6) | k);
+  endtask
+
   // RING COMMANDS
   task automatic run_ring();
     logic [31:0] value;
@@ -2188,6 +2505,10 @@
   endtask
 
   // MEMORY BIST
+  localparam int ROOM = 0;                // room in the result FIFO for the closed track
+  localparam int HELD = 1;                // four results waiting, res_ready held low
+  localparam int FREED = 2;               // the same, with res_ready raised behind the closing word
+
   task automatic finish_bist(int linger = 20);
     for (int i = 0; i < BIST_LATEST && !(mbist_done === 1'b1); i++)
       @(core_tick);
@@ -2359,6 +2680,63 @@
       wait_quiet();
     end
     check_status(model_status(0), "after BIST with work in flight");
+
+    for (int offset = 0; offset <= 5; offset++) begin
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
+  // offset, where edge p takes the first waiting result. The drain starts at a + 5 or p + 2.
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
+    if (fifo == FREED) begin
+      core_cycles(urange(1, 20));
+      res_mode = 0;
+      res_ready = 1;
+    end
+    repeat (offset)
+      @(core_tick);
+    bist_exact = fifo == ROOM;
+    mbist_en = 1;
+    core_cycles(1);
+
+    delivered = (fifo == ROOM && offset >= 5) || (fifo == FREED && offset >= 2);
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
@@ -2893,6 +3271,8 @@
     last_hit_edge = 0;
     last_slot_edge = 0;
     drain_earliest = 0;
+    drain_start = 0;
+    bist_dropped = 0;
     closes_seen = 0;
     heavy_results = 0;
     fail_seen = 0;
@@ -2940,6 +3320,7 @@
     ring_gap = 0;
     ring_release = 0;
     in_frame = 0;
+    in_previous = 0;
     in_index = 0;
     in_addressed = 0;
     foreach (line_valid[i]) begin
@@ -2957,6 +3338,14 @@
     observed_frames = 0;
     observed_status = '0;
     observed_readback = '0;
+    request_ring_edge = -1;
+    request_time = -1;
+    request_rises = 0;
+    command_arrival = -1;
+    next_previous = 0;
+    next_framing = 0;
+    next_position = 0;
+    next_executed = 0;
     ring_model_reset();
 
     if (!$value$plusargs("test=%s", test_name))
@@ -2970,7 +3359,8 @@
       "random": watchdog_cycles = 180000;
       "results": watchdog_cycles = 200000;
       "geometry": watchdog_cycles = 120000;
-      "mbist": watchdog_cycles = 150000;
+      "ring": watchdog_cycles = 100000;
+      "mbist": watchdog_cycles = 250000;
       "mbist_reset": watchdog_cycles = 150000;
       default: watchdog_cycles = 60000;
     endcase
@@ -3000,10 +3390,15 @@
       end
       "geometry": run_geometry();
       "results": run_results();
-      "core_reset": run_core_reset();
+      "core_reset": begin
+        run_core_reset();
+        run_reset_behind_answer();
+      end
       "ring": begin
         run_ring();
         run_ring_reset();
+        run_ring_release_in_frame();
+        run_table_behind_hits();
       end
       "mbist": run_mbist();
       "mbist_reset": run_mbist_reset();
