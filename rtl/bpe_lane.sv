// One backprojection lane: table lookup, multiply, binning and histogram update.
module bpe_lane #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,  // verilator lint_off SYNCASYNCNET
  input  logic               scan_en,
  input  logic               op_valid,
  input  logic [1:0]         op_hist,
  input  logic               op_table_read,
  input  logic               op_table_write,
  input  logic [8:0]         op_table_addr,
  input  logic [31:0]        op_table_wdata,
  input  logic [7:0]         op_hist_addr,
  input  logic [15:0]        op_depth,
  input  logic signed [16:0] op_rel,
  input  logic [3:0]         op_bin_shift,
  output logic               drain_valid,
  output logic [15:0]        drain_count,
  output logic [31:0]        table_rdata,
  output logic               table_rvalid,
  input  logic               bist_en,
  input  logic               bist_clear,
  input  logic               bist_write,
  input  logic               bist_read,
  input  logic [8:0]         bist_addr,
  input  logic               bist_data,
  output logic               bist_fail
);

  localparam logic [1:0] HIST_NONE = 2'd0;
  localparam logic [1:0] HIST_HYPOTHESIS = 2'd1;
  localparam logic [1:0] HIST_DRAIN = 2'd2;
  localparam logic [1:0] HIST_CLEAR = 2'd3;

  if (LANES < 6 || LANES > 8) begin : g_lanes_check
    $error("LANES must be 6, 7 or 8");
  end

  // CLOCK GATE
  logic gclk;
  logic pipeline_busy;
  logic bist_busy;

  bpe_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (op_valid || pipeline_busy || bist_busy || bist_en || bist_clear || !rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // L0: OPERATION REGISTER AND TABLE PINS
  logic [1:0]         l0_hist;
  logic               l0_ring_read;
  logic [7:0]         l0_hist_addr;
  logic [15:0]        l0_depth;
  logic signed [16:0] l0_rel;
  logic [3:0]         l0_bin_shift;
  logic               table_men;
  logic               table_wen;
  logic               table_ren;
  logic [8:0]         table_addr;
  logic [31:0]        table_din;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      l0_hist <= HIST_NONE;
      l0_ring_read <= 1'b0;
    end else begin
      l0_hist <= op_valid ? op_hist : HIST_NONE;
      l0_ring_read <= op_valid && op_table_read && (op_hist != HIST_HYPOTHESIS);
    end
  end

  always_ff @(posedge gclk) begin
    l0_hist_addr <= op_hist_addr;
    l0_depth <= op_depth;
    l0_rel <= op_rel;
    l0_bin_shift <= op_bin_shift;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      table_men <= 1'b0;
      table_wen <= 1'b0;
      table_ren <= 1'b0;
      table_addr <= 9'd0;
      table_din <= 32'd0;
    end else begin
      table_men <= op_valid && (op_table_read || op_table_write);
      table_wen <= op_valid && op_table_write;
      table_ren <= op_valid && op_table_read;
      table_addr <= op_table_addr;
      table_din <= op_table_wdata;
    end
  end

  // TABLE MACRO
  logic [31:0] table_dout;
  logic        table_bist_en;
  logic        table_bist_write;
  logic        table_bist_read;
  logic [8:0]  table_bist_addr;
  logic [31:0] table_bist_data;
  logic        table_bist_busy;
  logic        table_fail;
  logic [31:0] table_word;

  bpe_table_ram u_table (
    .clk       (gclk),
    .rst_n     (rst_n),
    .men       (table_men),
    .wen       (table_wen),
    .ren       (table_ren),
    .addr      (table_addr),
    .din       (table_din),
    .dout      (table_dout),
    .bist_en   (table_bist_en),
    .bist_men  (table_bist_write || table_bist_read),
    .bist_wen  (table_bist_write),
    .bist_ren  (table_bist_read),
    .bist_addr (table_bist_addr),
    .bist_din  (table_bist_data)
  );

  bpe_bist_port #(
    .ADDR_BITS (9),
    .DATA_BITS (32)
  ) u_table_bist (
    .clk        (gclk),
    .rst_n      (rst_n),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .pin_en     (table_bist_en),
    .pin_write  (table_bist_write),
    .pin_read   (table_bist_read),
    .pin_addr   (table_bist_addr),
    .pin_data   (table_bist_data),
    .read_data  (table_word),
    .busy       (table_bist_busy),
    .fail       (table_fail)
  );

  // T: TABLE SAMPLES THE ADDRESS
  logic [1:0]         t_hist;
  logic               t_ring_read;
  logic [7:0]         t_hist_addr;
  logic [15:0]        t_depth;
  logic signed [16:0] t_rel;
  logic [3:0]         t_bin_shift;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      t_hist <= HIST_NONE;
      t_ring_read <= 1'b0;
    end else begin
      t_hist <= l0_hist;
      t_ring_read <= l0_ring_read;
    end
  end

  always_ff @(posedge gclk) begin
    t_hist_addr <= l0_hist_addr;
    t_depth <= l0_depth;
    t_rel <= l0_rel;
    t_bin_shift <= l0_bin_shift;
  end

  // L1: TABLE WORD
  // The word is registered straight from the macro, which leaves about 1 ns of the cycle.
  logic [1:0]         l1_hist;
  logic [7:0]         l1_hist_addr;
  logic [15:0]        l1_depth;
  logic signed [16:0] l1_rel;
  logic [3:0]         l1_bin_shift;

  always_ff @(posedge gclk) begin
    table_word <= table_dout;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      l1_hist <= HIST_NONE;
      table_rvalid <= 1'b0;
    end else begin
      l1_hist <= t_hist;
      table_rvalid <= t_ring_read;
    end
  end

  always_ff @(posedge gclk) begin
    l1_hist_addr <= t_hist_addr;
    l1_depth <= t_depth;
    l1_rel <= t_rel;
    l1_bin_shift <= t_bin_shift;
  end

  assign table_rdata = table_word;

  // M1: CARRY-SAVE PRODUCT AND ANGLE WINDOW
  logic [15:0] factor;
  logic [7:0]  angle_low;
  logic [7:0]  angle_high;
  logic [7:0]  depth_coarse;
  logic [10:0] range_mask;

  assign factor = table_word[15:0];
  assign angle_low = table_word[23:16];
  assign angle_high = table_word[31:24];
  assign depth_coarse = l1_depth[15:8];

  // Bit i set where candidate bit 6 + i must be zero for the bin to stay below 64.
  always_comb begin
    for (int i = 0; i < 11; i++) begin
      range_mask[i] = i >= int'(l1_bin_shift);
    end
  end

  logic [1:0]         m1_hist;
  logic [7:0]         m1_hist_addr;
  logic signed [16:0] m1_rel;
  logic [3:0]         m1_bin_shift;
  logic [10:0]        m1_range_mask;
  logic               m1_in_angle;
  logic [23:0]        m2_prop;

  bpe_mul16 u_multiply (
    .clk          (gclk),
    .multiplicand (l1_depth),
    .multiplier   (factor),
    .scaled       (m2_prop)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      m1_hist <= HIST_NONE;
    end else begin
      m1_hist <= l1_hist;
    end
  end

  always_ff @(posedge gclk) begin
    m1_hist_addr <= l1_hist_addr;
    m1_rel <= l1_rel;
    m1_bin_shift <= l1_bin_shift;
    m1_range_mask <= range_mask;
    m1_in_angle <= (depth_coarse >= angle_low) && (depth_coarse <= angle_high);
  end

  // M2: PROPAGATION TIME
  logic [1:0]         m2_hist;
  logic [7:0]         m2_hist_addr;
  logic signed [16:0] m2_rel;
  logic [3:0]         m2_bin_shift;
  logic [10:0]        m2_range_mask;
  logic               m2_in_angle;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      m2_hist <= HIST_NONE;
    end else begin
      m2_hist <= m1_hist;
    end
  end

  always_ff @(posedge gclk) begin
    m2_hist_addr <= m1_hist_addr;
    m2_rel <= m1_rel;
    m2_bin_shift <= m1_bin_shift;
    m2_range_mask <= m1_range_mask;
    m2_in_angle <= m1_in_angle;
  end

  // B: CANDIDATE, BIN AND CHECKS
  logic signed [17:0] candidate;
  logic [5:0]         bin;
  logic               in_window;
  logic               counts;
  logic               is_drain;
  logic               is_clear;
  logic [7:0]         read_address;

  assign candidate = 18'(m2_rel) - 18'(signed'({1'b0, m2_prop[15:0]}));
  assign bin = 6'(candidate[16:0] >> m2_bin_shift);
  assign in_window = (m2_prop[23:16] == 8'd0) && !candidate[17] && ((candidate[16:6] & m2_range_mask) == 11'd0) && m2_in_angle;
  assign counts = (m2_hist == HIST_HYPOTHESIS) && in_window;
  assign is_drain = m2_hist == HIST_DRAIN;
  assign is_clear = m2_hist == HIST_CLEAR;
  assign read_address = (m2_hist == HIST_HYPOTHESIS) ? {m2_hist_addr[7:6], bin} : m2_hist_addr;

  logic       hist_rd_men;
  logic [7:0] hist_rd_addr;
  logic       b_writes;
  logic       b_drain;
  logic       b_zero;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      hist_rd_men <= 1'b0;
      hist_rd_addr <= 8'd0;
    end else begin
      hist_rd_men <= counts || is_drain;
      hist_rd_addr <= read_address;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      b_writes <= 1'b0;
      b_drain <= 1'b0;
      b_zero <= 1'b0;
    end else begin
      b_writes <= counts || is_drain || is_clear;
      b_drain <= is_drain;
      b_zero <= is_drain || is_clear;
    end
  end

  // HISTOGRAM MACRO
  logic [15:0] hist_rd_data;
  logic        hist_wr_men;
  logic [7:0]  hist_wr_addr;
  logic [15:0] hist_wr_data;
  logic        hist_bist_en;
  logic        hist_bist_write;
  logic        hist_bist_read;
  logic [7:0]  hist_bist_addr;
  logic [15:0] hist_bist_data;
  logic        hist_bist_busy;
  logic        hist_fail;
  logic [15:0] count_word;

  bpe_hist_ram u_hist (
    .clk          (gclk),
    .rst_n        (rst_n),
    .wr_men       (hist_wr_men),
    .wr_wen       (hist_wr_men),
    .wr_addr      (hist_wr_addr),
    .wr_data      (hist_wr_data),
    .rd_men       (hist_rd_men),
    .rd_ren       (hist_rd_men),
    .rd_addr      (hist_rd_addr),
    .rd_data      (hist_rd_data),
    .bist_en      (hist_bist_en),
    .bist_wr_men  (hist_bist_write),
    .bist_wr_wen  (hist_bist_write),
    .bist_wr_addr (hist_bist_addr),
    .bist_wr_data (hist_bist_data),
    .bist_rd_men  (hist_bist_read),
    .bist_rd_ren  (hist_bist_read),
    .bist_rd_addr (hist_bist_addr)
  );

  bpe_bist_port #(
    .ADDR_BITS (8),
    .DATA_BITS (16)
  ) u_hist_bist (
    .clk        (gclk),
    .rst_n      (rst_n),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .pin_en     (hist_bist_en),
    .pin_write  (hist_bist_write),
    .pin_read   (hist_bist_read),
    .pin_addr   (hist_bist_addr),
    .pin_data   (hist_bist_data),
    .read_data  (count_word),
    .busy       (hist_bist_busy),
    .fail       (hist_fail)
  );

  assign bist_busy = table_bist_busy || hist_bist_busy;
  assign bist_fail = table_fail || hist_fail;

  // H: READ PORT SAMPLES
  logic       h_writes;
  logic       h_drain;
  logic       h_zero;
  logic [7:0] h_addr;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      h_writes <= 1'b0;
      h_drain <= 1'b0;
      h_zero <= 1'b0;
    end else begin
      h_writes <= b_writes;
      h_drain <= b_drain;
      h_zero <= b_zero;
    end
  end

  always_ff @(posedge gclk) begin
    h_addr <= hist_rd_addr;
  end

  // C: COUNT REGISTER AND FORWARDING SELECT
  // The write of an operation lands three edges after its own read, so each of the three
  // operations behind a write to the same bin takes the count from the write pipeline.
  logic       c_writes;
  logic       c_drain;
  logic       c_zero;
  logic [7:0] c_addr;
  logic       c_from_write;   // operation 1 ahead, in W
  logic       c_from_second;  // operation 2 ahead, in W2
  logic       c_from_third;   // operation 3 ahead, in W3
  logic       w2_writes;
  logic [7:0] w2_addr;
  logic       match_first;
  logic       match_second;
  logic       match_third;

  assign match_first = c_writes && (c_addr == h_addr);
  assign match_second = hist_wr_men && (hist_wr_addr == h_addr);
  assign match_third = w2_writes && (w2_addr == h_addr);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      c_writes <= 1'b0;
      c_drain <= 1'b0;
      c_zero <= 1'b0;
    end else begin
      c_writes <= h_writes;
      c_drain <= h_drain;
      c_zero <= h_zero;
    end
  end

  always_ff @(posedge gclk) begin
    count_word <= hist_rd_data;
    c_addr <= h_addr;
    c_from_write <= match_first;
    c_from_second <= !match_first && match_second;
    c_from_third <= !match_first && !match_second && match_third;
  end

  // W: INCREMENT OR CLEAR, WRITE REGISTER
  logic [15:0] w2_data;
  logic [15:0] w3_data;
  logic [15:0] count_current;
  logic [15:0] count_next;

  always_comb begin
    if (c_from_write) begin
      count_current = hist_wr_data;
    end else if (c_from_second) begin
      count_current = w2_data;
    end else if (c_from_third) begin
      count_current = w3_data;
    end else begin
      count_current = count_word;
    end
  end

  assign count_next = c_zero ? 16'd0 : count_current + {15'd0, ~&count_current};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      hist_wr_men <= 1'b0;
      hist_wr_addr <= 8'd0;
      hist_wr_data <= 16'd0;
    end else begin
      hist_wr_men <= c_writes;
      hist_wr_addr <= c_addr;
      hist_wr_data <= count_next;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      w2_writes <= 1'b0;
    end else begin
      drain_valid <= c_drain;
      w2_writes <= hist_wr_men;
    end
  end

  always_ff @(posedge gclk) begin
    drain_count <= count_current;
    w2_addr <= hist_wr_addr;
    w2_data <= hist_wr_data;
    w3_data <= w2_data;
  end

  // PIPELINE ACTIVITY
  // Every stage flag is in the clock enable, so the macro enables and the forwarding
  // flags are cleared before the clock stops.
  assign pipeline_busy = (l0_hist != HIST_NONE) || table_men
                      || (t_hist != HIST_NONE) || t_ring_read
                      || (l1_hist != HIST_NONE) || table_rvalid
                      || (m1_hist != HIST_NONE) || (m2_hist != HIST_NONE)
                      || b_writes || h_writes || c_writes || hist_wr_men
                      || drain_valid || w2_writes;

  // ASSERTIONS
  // Every histogram operation writes exactly nine edges after it enters L0.
  property write_nine_edges_after_l0;
    @(posedge clk) disable iff (!rst_n)
      $past((l0_hist == HIST_DRAIN) || (l0_hist == HIST_CLEAR), 8) |-> hist_wr_men && (hist_wr_addr == $past(l0_hist_addr, 8));
  endproperty

  property write_has_operation;
    @(posedge clk) disable iff (!rst_n)
      hist_wr_men |-> $past(l0_hist != HIST_NONE, 8);
  endproperty

  // A read that meets a write of the same bin in one edge must take the forwarded count. A reset at
  // the edge of the read or the one after it drops the count, so the check needs the reset high at both.
  property collision_forwarded;
    @(posedge clk) disable iff (!rst_n)
      $past(hist_rd_men && hist_wr_men && (hist_rd_addr == hist_wr_addr), 2) && $past(rst_n, 2) && $past(rst_n, 1)
        |-> c_from_write || c_from_second || c_from_third;
  endproperty

  property table_port_single;
    @(posedge clk) disable iff (!rst_n)
      !(op_valid && op_table_write && (op_table_read || (op_hist == HIST_HYPOTHESIS)));
  endproperty

  assert property (write_nine_edges_after_l0)
    else $error("histogram write missing nine edges after L0");

  assert property (write_has_operation)
    else $error("histogram write without an operation nine edges earlier");

  assert property (collision_forwarded)
    else $error("read and write of one bin in one edge without forwarding");

  assert property (table_port_single)
    else $error("table write together with a table read");

endmodule
