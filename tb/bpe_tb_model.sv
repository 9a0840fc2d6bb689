package bpe_tb_model;

  localparam int LANES = 8;
  localparam int SLOTS = (16 + LANES - 1) / LANES;
  localparam int BINS = 64;
  localparam int TAGS = 4;

  // WORD FIELDS
  function automatic int hit_time(logic [47:0] hit);
    return int'(hit[15:0]);
  endfunction

  function automatic int hit_row(logic [47:0] hit);
    return int'(hit[23:16]);
  endfunction

  function automatic int hit_column(logic [47:0] hit);
    return int'(hit[28:24]);
  endfunction

  function automatic int hit_tag(logic [47:0] hit);
    return int'(hit[30:29]);
  endfunction

  function automatic int hit_gen(logic [47:0] hit);
    return int'(hit[31]);
  endfunction

  function automatic bit hit_last(logic [47:0] hit);
    return hit[32];
  endfunction

  function automatic bit hit_empty(logic [47:0] hit);
    return hit[33];
  endfunction

  function automatic int rec_window(logic [63:0] rec);
    return int'(rec[15:0]);
  endfunction

  function automatic int rec_shift(logic [63:0] rec);
    return int'(rec[19:16]);
  endfunction

  function automatic int rec_entry(logic [63:0] rec);
    return int'(rec[35:20]);
  endfunction

  function automatic int rec_scale(logic [63:0] rec);
    return int'(rec[51:36]);
  endfunction

  function automatic int rec_dir(logic [63:0] rec);
    return int'(rec[54:52]);
  endfunction

  function automatic int rec_tag(logic [63:0] rec);
    return int'(rec[56:55]);
  endfunction

  function automatic int rec_gen(logic [63:0] rec);
    return int'(rec[57]);
  endfunction

  // WORD BUILDERS
  function automatic logic [47:0] make_hit(int time_count, int row, int column, int tag, int gen,
                                           bit last, bit empty);
    logic [47:0] hit;
    hit = '0;
    hit[15:0] = time_count[15:0];
    hit[23:16] = row[7:0];
    hit[28:24] = column[4:0];
    hit[30:29] = tag[1:0];
    hit[31] = gen[0];
    hit[32] = last;
    hit[33] = empty;
    return hit;
  endfunction

  function automatic logic [63:0] make_record(int window_start, int bin_shift, int entry_y,
                                              int depth_scale, int dir_bin, int tag, int gen);
    logic [63:0] rec;
    rec = '0;
    rec[15:0] = window_start[15:0];
    rec[19:16] = bin_shift[3:0];
    rec[35:20] = entry_y[15:0];
    rec[51:36] = depth_scale[15:0];
    rec[54:52] = dir_bin[2:0];
    rec[56:55] = tag[1:0];
    rec[57] = gen[0];
    return rec;
  endfunction

  function automatic logic [31:0] make_word(int factor, int angle_lo, int angle_hi);
    return {angle_hi[7:0], angle_lo[7:0], factor[15:0]};
  endfunction

  // GEOMETRY
  function automatic int table_index(logic [63:0] rec, logic [47:0] hit, int slot);
    return (rec_dir(rec) << 6) | (hit_column(hit) << 1) | (slot & 1);
  endfunction

  function automatic longint hit_depth(logic [63:0] rec, logic [47:0] hit);
    longint dy;
    dy = longint'(hit_row(hit)) * 256 + 128 - longint'(rec_entry(rec));
    if (dy < 0)
      dy = -dy;
    if (dy > 65535)
      dy = 65535;
    return (dy * longint'(rec_scale(rec))) >> 16;
  endfunction

  function automatic longint hit_rel(logic [63:0] rec, logic [47:0] hit);
    return longint'(hit_time(hit)) - longint'(rec_window(rec));
  endfunction

  function automatic longint word_prop(longint depth, logic [31:0] word);
    return (depth * longint'(word[15:0])) >> 8;
  endfunction

  // One hypothesis: returns 1 when it counts, with its bin.
  function automatic bit hypothesis(logic [63:0] rec, logic [47:0] hit, logic [31:0] word,
                                    output int bin);
    longint depth;
    longint product;
    longint cand;
    longint angle;
    depth = hit_depth(rec, hit);
    product = depth * longint'(word[15:0]);
    cand = hit_rel(rec, hit) - (product >> 8);
    angle = depth >> 8;
    bin = int'(cand >>> rec_shift(rec));
    return product < (longint'(1) << 24) && cand >= 0 && bin < BINS
           && angle >= longint'(word[23:16]) && angle <= longint'(word[31:24]);
  endfunction

  // RESULT
  function automatic logic [63:0] result_word(logic [63:0] rec, int hit_count,
                                              longint sums [BINS]);
    longint total [BINS];
    longint below;
    longint above;
    longint height;
    longint frac;
    longint track_time;
    int peak;
    logic [63:0] res;
    for (int b = 0; b < BINS; b++) begin
      below = (b > 0) ? sums[b-1] : 0;
      above = (b < BINS - 1) ? sums[b+1] : 0;
      total[b] = below + sums[b] + above;
    end
    peak = 0;
    for (int b = 1; b < BINS; b++)
      if (total[b] > total[peak])
        peak = b;
    height = total[peak];
    below = (peak > 0) ? sums[peak-1] : 0;
    above = (peak < BINS - 1) ? sums[peak+1] : 0;
    frac = (height == 0) ? 0 : ((above - below) * 256) / height;
    track_time = longint'(rec_window(rec))
                 + ((((longint'(peak) * 256) + frac + 128) << rec_shift(rec)) >>> 8);
    res = '0;
    res[15:0] = track_time[15:0];
    res[36:16] = height[20:0];
    res[52:37] = (hit_count > 65535) ? 16'hffff : hit_count[15:0];
    res[58:53] = peak[5:0];
    res[60:59] = rec[56:55];
    res[61] = rec[57];
    return res;
  endfunction

  function automatic string result_text(logic [63:0] res);
    return $sformatf("time %0d height %0d hits %0d bin %0d tag %0d gen %0d",
                     res[15:0], res[36:16], res[52:37], res[58:53], res[60:59], res[61]);
  endfunction

  // RING FRAMES
  function automatic logic [63:0] make_frame(int hop, int opcode, int addr, int byte2,
                                             logic [31:0] data);
    logic [7:0] bytes [8];
    logic [63:0] frame;
    bytes[0] = hop[7:0];
    bytes[1] = {opcode[3:0], 3'b000, addr[8]};
    bytes[2] = byte2[7:0];
    bytes[3] = addr[7:0];
    bytes[4] = data[31:24];
    bytes[5] = data[23:16];
    bytes[6] = data[15:8];
    bytes[7] = data[7:0];
    for (int i = 0; i < 8; i++)
      frame[8*i +: 8] = bytes[i];
    return frame;
  endfunction

endpackage
