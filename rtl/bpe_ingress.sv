// Hit and track-record links, the four track slots and the hit register.
module bpe_ingress (
  input  logic        clk,
  input  logic        rst_n,

  // LINKS
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] hit_data,       // bits 47:34 are ignored
  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [63:0] trk_data,       // bits 63:58 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        trk_valid,
  output logic        trk_ready,

  // CONTROLLER
  input  logic        accept_open,    // hits and records may be taken after this edge
  input  logic        flush,          // drop open tracks and the waiting record
  input  logic        hit_block,      // no dispatch room for a hit at the edge after next
  input  logic        drain_go,       // first drain operation of the closing slot loads now
  output logic        hit_reserve,
  output logic        drain_pending,
  output logic [1:0]  drain_tag,
  output logic        discard,
  output logic [3:0]  open_slots,

  // HIT REGISTER AND ITS TRACK FIELDS
  output logic        i_valid,
  output logic [15:0] i_time,
  output logic [7:0]  i_row,
  output logic [4:0]  i_column,
  output logic [1:0]  i_tag,
  output logic [15:0] i_window,
  output logic [3:0]  i_bin_shift,
  output logic [15:0] i_entry_y,
  output logic [15:0] i_depth_scale,
  output logic [2:0]  i_dir_bin,

  // DRAIN START
  output logic        start_valid,
  output logic [15:0] start_window,
  output logic [3:0]  start_bin_shift,
  output logic [15:0] start_hit_count,
  output logic [1:0]  start_tag,
  output logic        start_gen
);

  // HIT WORD
  logic [1:0] hit_tag;
  logic       hit_gen;
  logic       hit_last;
  logic       hit_empty;

  assign hit_tag   = hit_data[30:29];
  assign hit_gen   = hit_data[31];
  assign hit_last  = hit_data[32];
  assign hit_empty = hit_data[33];

  // RECORD REGISTER
  logic        record_full;
  logic [15:0] record_window;
  logic [3:0]  record_bin_shift;
  logic [15:0] record_entry_y;
  logic [15:0] record_depth_scale;
  logic [2:0]  record_dir_bin;
  logic [1:0]  record_tag;
  logic        record_gen;

  // TRACK SLOTS
  logic [3:0]  slot_open;
  logic [3:0]  slot_closing;
  logic [3:0]  slot_gen;
  logic [15:0] slot_window [4];
  logic [3:0]  slot_bin_shift [4];
  logic [15:0] slot_entry_y [4];
  logic [15:0] slot_depth_scale [4];
  logic [2:0]  slot_dir_bin [4];
  logic [15:0] slot_count [4];

  // record entry
  logic [3:0] enter;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      enter[t] = record_full && record_tag == 2'(t)
                 && ((!slot_open[t] && !slot_closing[t]) || (drain_go && drain_tag == 2'(t)));
    end
  end

  // hit lookup
  // A record that enters its slot at this edge already counts as open, so
  // that a hit sent right after the record's transfer is kept.
  logic hit_accept;
  logic hit_match;
  logic keep;
  logic keep_count;
  logic keep_close;

  assign hit_accept = hit_valid && hit_ready;
  assign hit_match  = (slot_open[hit_tag] && slot_gen[hit_tag] == hit_gen)
                      || (enter[hit_tag] && record_gen == hit_gen);
  assign keep       = hit_accept && hit_match;
  assign keep_count = keep && !hit_empty;
  assign keep_close = keep && hit_last;

  assign hit_reserve = keep_count;

  // LINK HANDSHAKE
  logic trk_accept;
  logic record_full_next;
  logic drain_pending_next;

  assign trk_accept         = trk_valid && trk_ready;
  assign record_full_next   = !flush && (trk_accept || (record_full && enter == 4'b0));
  assign drain_pending_next = !flush && (keep_close || (drain_pending && !drain_go));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_ready     <= 1'b0;
      trk_ready     <= 1'b0;
      record_full   <= 1'b0;
      drain_pending <= 1'b0;
      drain_tag     <= 2'd0;
      discard       <= 1'b0;
      i_valid       <= 1'b0;
      start_valid   <= 1'b0;
    end else begin
      hit_ready     <= accept_open && !drain_pending_next && !hit_block;
      trk_ready     <= accept_open && !record_full_next;
      record_full   <= record_full_next;
      drain_pending <= drain_pending_next;
      if (keep_close) begin
        drain_tag <= hit_tag;
      end
      discard     <= hit_accept && !hit_match;
      i_valid     <= keep_count;
      start_valid <= drain_go;
    end
  end

  // The empty register follows the link, so the port fans out to no enable.
  always_ff @(posedge clk) begin
    if (!record_full) begin
      record_window      <= trk_data[15:0];
      record_bin_shift   <= trk_data[19:16];
      record_entry_y     <= trk_data[35:20];
      record_depth_scale <= trk_data[51:36];
      record_dir_bin     <= trk_data[54:52];
      record_tag         <= trk_data[56:55];
      record_gen         <= trk_data[57];
    end
  end

  // SLOT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_open    <= 4'b0;
      slot_closing <= 4'b0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (flush) begin
          slot_open[t]    <= 1'b0;
          slot_closing[t] <= 1'b0;
        end else if (keep_close && hit_tag == 2'(t)) begin
          slot_open[t]    <= 1'b0;
          slot_closing[t] <= 1'b1;
        end else if (enter[t]) begin
          slot_open[t]    <= 1'b1;
          slot_closing[t] <= 1'b0;
        end else if (drain_go && drain_tag == 2'(t)) begin
          slot_closing[t] <= 1'b0;
        end
      end
    end
  end

  // SLOT FIELDS AND HIT COUNTS
  // A kept hit is counted one edge after its transfer, which keeps the hit
  // port off the counters. The drain that reads the count starts later still.
  logic       count_pending;
  logic [1:0] count_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_pending <= 1'b0;
      count_tag     <= 2'd0;
    end else begin
      count_pending <= keep_count;
      count_tag     <= hit_tag;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (enter[t]) begin
        slot_gen[t]         <= record_gen;
        slot_window[t]      <= record_window;
        slot_bin_shift[t]   <= record_bin_shift;
        slot_entry_y[t]     <= record_entry_y;
        slot_depth_scale[t] <= record_depth_scale;
        slot_dir_bin[t]     <= record_dir_bin;
        slot_count[t]       <= 16'd0;
      end else if (count_pending && count_tag == 2'(t) && slot_count[t] != 16'hffff) begin
        slot_count[t] <= slot_count[t] + 16'd1;
      end
    end
  end

  assign open_slots = slot_open;

  // HIT REGISTER
  always_ff @(posedge clk) begin
    if (hit_valid) begin
      i_time   <= hit_data[15:0];
      i_row    <= hit_data[23:16];
      i_column <= hit_data[28:24];
      i_tag    <= hit_tag;
    end
  end

  // Fields stay put while the hit passes G1, because its slot is open or
  // closing until the drain, which follows the hit's last dispatch slot.
  assign i_window      = slot_window[i_tag];
  assign i_bin_shift   = slot_bin_shift[i_tag];
  assign i_entry_y     = slot_entry_y[i_tag];
  assign i_depth_scale = slot_depth_scale[i_tag];
  assign i_dir_bin     = slot_dir_bin[i_tag];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(drain_go && count_pending && count_tag == drain_tag))
        else $error("ingress: drain starts before the last hit of its track is counted");
      assert (!(keep_count && slot_closing[hit_tag]))
        else $error("ingress: hit kept for a closing slot");
    end
  end

  // FIELDS FOR THE PEAK FINDER
  always_ff @(posedge clk) begin
    if (drain_go) begin
      start_window    <= slot_window[drain_tag];
      start_bin_shift <= slot_bin_shift[drain_tag];
      start_hit_count <= slot_count[drain_tag];
      start_tag       <= drain_tag;
      start_gen       <= slot_gen[drain_tag];
    end
  end

endmodule
