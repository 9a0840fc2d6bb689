// Checker of the held answer around the ring side's read-back latch.
module answer_capture (
  input logic        ring_clk,
  input logic        answer_read,
  input logic [31:0] rsp_data
);

  logic [31:0] at_previous_edge;
  realtime     changed;
  int          captures;
  int          late_changes;

  initial begin
    changed = -1;
    captures = 0;
    late_changes = 0;
  end

  always @(rsp_data) changed = $realtime;

  // The latch takes rsp_data at the ring edge after the one that sees the synchronized
  // acknowledge, so rsp_data must not change between the two edges.
  always @(posedge ring_clk) begin
    if (answer_read) begin
      captures++;
      if (rsp_data !== at_previous_edge) begin
        late_changes++;
        $display("CAPTURE-WINDOW rsp_data %h at the latching ring edge %0.3f ns, %h at the edge before, last change at %0.3f ns",
                 rsp_data, $realtime, at_previous_edge, changed);
      end
    end
    at_previous_edge = rsp_data;
  end

  final $display("CAPTURE-SUMMARY %0d read answers latched, %0d with rsp_data changed inside the window",
                 captures, late_changes);

endmodule

bind bpe_ring answer_capture u_answer_capture (.ring_clk (ring_clk), .answer_read (answer_read), .rsp_data (rsp_data));
