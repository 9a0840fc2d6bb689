// Penang-BPE backprojection engine, top level.
module bpe #(
  parameter int LANES = 8
) (
  input  logic          clk,
  input  logic          rst_n,

  // HITS AND TRACKS
  input  logic [47:0]   hit_data,
  input  logic          hit_valid,
  output logic          hit_ready,
  input  logic [63:0]   trk_data,
  input  logic          trk_valid,
  output logic          trk_ready,

  // RESULTS
  output logic [63:0]   res_data,
  output logic          res_valid,
  input  logic          res_ready,

  // READOUT BUS
  input  logic [127:0]  pt_in_data,
  input  logic          pt_in_valid,
  output logic [127:0]  pt_out_data,
  output logic          pt_out_valid,

  // RING
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic [7:0]    ring_in_data,
  input  logic          ring_in_valid,
  output logic [7:0]    ring_out_data,
  output logic          ring_out_valid,

  // TEST
  input  logic          mbist_en,
  output logic          mbist_done,
  output logic          mbist_fail,
  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,      // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out
);

  if (LANES < 6 || LANES > 8) begin : g_lanes_check
    $error("bpe: LANES must be 6, 7 or 8");
  end

  // RESETS
  logic rst_core_n;
  logic rst_ring_n;

  bpe_reset_sync u_reset_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_n)
  );

  bpe_reset_sync u_reset_ring (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_ring_n)
  );

  assign scan_out = 8'd0;

  // INGRESS
  logic        accept_open;
  logic        flush;
  logic        hit_block;
  logic        drain_go;
  logic        hit_reserve;
  logic        drain_pending;
  logic [1:0]  drain_tag;
  logic        discard;
  logic [3:0]  open_slots;

  logic        i_valid;
  logic [15:0] i_time;
  logic [7:0]  i_row;
  logic [4:0]  i_column;
  logic [1:0]  i_tag;
  logic [15:0] i_window;
  logic [3:0]  i_bin_shift;
  logic [15:0] i_entry_y;
  logic [15:0] i_depth_scale;
  logic [2:0]  i_dir_bin;

  logic        start_valid;
  logic [15:0] start_window;
  logic [3:0]  start_bin_shift;
  logic [15:0] start_hit_count;
  logic [1:0]  start_tag;
  logic        start_gen;

  bpe_ingress u_ingress (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .hit_data        (hit_data),
    .hit_valid       (hit_valid),
    .hit_ready       (hit_ready),
    .trk_data        (trk_data),
    .trk_valid       (trk_valid),
    .trk_ready       (trk_ready),
    .accept_open     (accept_open),
    .flush           (flush),
    .hit_block       (hit_block),
    .drain_go        (drain_go),
    .hit_reserve     (hit_reserve),
    .drain_pending   (drain_pending),
    .drain_tag       (drain_tag),
    .discard         (discard),
    .open_slots      (open_slots),
    .i_valid         (i_valid),
    .i_time          (i_time),
    .i_row           (i_row),
    .i_column        (i_column),
    .i_tag           (i_tag),
    .i_window        (i_window),
    .i_bin_shift     (i_bin_shift),
    .i_entry_y       (i_entry_y),
    .i_depth_scale   (i_depth_scale),
    .i_dir_bin       (i_dir_bin),
    .start_valid     (start_valid),
    .start_window    (start_window),
    .start_bin_shift (start_bin_shift),
    .start_hit_count (start_hit_count),
    .start_tag       (start_tag),
    .start_gen       (start_gen)
  );

  // GEOMETRY
  logic               g2_valid;
  logic [15:0]        g2_depth;
  logic signed [16:0] g2_rel;
  logic [3:0]         g2_bin_shift;
  logic [1:0]         g2_tag;
  logic [2:0]         g2_dir_bin;
  logic [4:0]         g2_column;

  bpe_geometry u_geometry (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .i_valid       (i_valid),
    .i_time        (i_time),
    .i_row         (i_row),
    .i_column      (i_column),
    .i_tag         (i_tag),
    .i_window      (i_window),
    .i_bin_shift   (i_bin_shift),
    .i_entry_y     (i_entry_y),
    .i_depth_scale (i_depth_scale),
    .i_dir_bin     (i_dir_bin),
    .g2_valid      (g2_valid),
    .g2_depth      (g2_depth),
    .g2_rel        (g2_rel),
    .g2_bin_shift  (g2_bin_shift),
    .g2_tag        (g2_tag),
    .g2_dir_bin    (g2_dir_bin),
    .g2_column     (g2_column)
  );

  // DISPATCH
  logic [1:0]                    ctl_hist;
  logic [7:0]                    ctl_hist_addr;
  logic [LANES-1:0]              ctl_table_write;
  logic [LANES-1:0]              ctl_table_read;
  logic [8:0]                    ctl_table_addr;
  logic [31:0]                   ctl_table_wdata;
  logic                          hyp_next;

  logic [LANES-1:0]              op_valid;
  logic [LANES-1:0][1:0]         op_hist;
  logic [LANES-1:0]              op_table_read;
  logic [LANES-1:0]              op_table_write;
  logic [LANES-1:0][8:0]         op_table_addr;
  logic [LANES-1:0][31:0]        op_table_wdata;
  logic [LANES-1:0][7:0]         op_hist_addr;
  logic [LANES-1:0][15:0]        op_depth;
  logic [LANES-1:0][16:0]        op_rel;
  logic [LANES-1:0][3:0]         op_bin_shift;

  bpe_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .g2_valid        (g2_valid),
    .g2_depth        (g2_depth),
    .g2_rel          (g2_rel),
    .g2_bin_shift    (g2_bin_shift),
    .g2_tag          (g2_tag),
    .g2_dir_bin      (g2_dir_bin),
    .g2_column       (g2_column),
    .ctl_hist        (ctl_hist),
    .ctl_hist_addr   (ctl_hist_addr),
    .ctl_table_write (ctl_table_write),
    .ctl_table_read  (ctl_table_read),
    .ctl_table_addr  (ctl_table_addr),
    .ctl_table_wdata (ctl_table_wdata),
    .hyp_next        (hyp_next),
    .op_valid        (op_valid),
    .op_hist         (op_hist),
    .op_table_read   (op_table_read),
    .op_table_write  (op_table_write),
    .op_table_addr   (op_table_addr),
    .op_table_wdata  (op_table_wdata),
    .op_hist_addr    (op_hist_addr),
    .op_depth        (op_depth),
    .op_rel          (op_rel),
    .op_bin_shift    (op_bin_shift)
  );

  // BIST BROADCAST
  logic       bist_en;
  logic       bist_clear;
  logic       bist_write;
  logic       bist_read;
  logic [8:0] bist_addr;
  logic       bist_data;
  logic       bist_run;
  logic       bist_done;
  logic       bist_quiet;
  logic       bist_fail;

  // LANES
  logic [LANES-1:0]       drain_valid;
  logic [LANES*16-1:0]    drain_count;
  logic [LANES*32-1:0]    table_rdata;
  logic [LANES-1:0]       table_rvalid;
  logic [LANES-1:0]       lane_bist_fail;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    bpe_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk            (clk),
      .rst_n          (rst_core_n),
      .scan_en        (scan_en),
      .op_valid       (op_valid[l]),
      .op_hist        (op_hist[l]),
      .op_table_read  (op_table_read[l]),
      .op_table_write (op_table_write[l]),
      .op_table_addr  (op_table_addr[l]),
      .op_table_wdata (op_table_wdata[l]),
      .op_hist_addr   (op_hist_addr[l]),
      .op_depth       (op_depth[l]),
      .op_rel         (op_rel[l]),
      .op_bin_shift   (op_bin_shift[l]),
      .drain_valid    (drain_valid[l]),
      .drain_count    (drain_count[l * 16 +: 16]),
      .table_rdata    (table_rdata[l * 32 +: 32]),
      .table_rvalid   (table_rvalid[l]),
      .bist_en        (bist_en),
      .bist_clear     (bist_clear),
      .bist_write     (bist_write),
      .bist_read      (bist_read),
      .bist_addr      (bist_addr),
      .bist_data      (bist_data),
      .bist_fail      (lane_bist_fail[l])
    );
  end

  // PEAK FINDER AND RESULTS
  logic can_start;
  logic peak_busy;

  bpe_peak #(
    .LANES (LANES)
  ) u_peak (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .drain_start     (start_valid),
    .start_window    (start_window),
    .start_bin_shift (start_bin_shift),
    .start_hit_count (start_hit_count),
    .start_tag       (start_tag),
    .start_gen       (start_gen),
    .drain_valid     (drain_valid),
    .drain_count     (drain_count),
    .can_start       (can_start),
    .busy            (peak_busy),
    .res_data        (res_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready)
  );

  // RING
  logic        cmd_req;
  logic [2:0]  cmd_opcode;
  logic [7:0]  cmd_mask;
  logic [8:0]  cmd_addr;
  logic [31:0] cmd_data;
  logic        cmd_ack;
  logic [31:0] rsp_data;

  bpe_ring u_ring (
    .ring_clk       (ring_clk),
    .rst_n          (rst_ring_n),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .cmd_req        (cmd_req),
    .cmd_opcode     (cmd_opcode),
    .cmd_mask       (cmd_mask),
    .cmd_addr       (cmd_addr),
    .cmd_data       (cmd_data),
    .cmd_ack        (cmd_ack),
    .rsp_data       (rsp_data)
  );

  logic        exec_valid;
  logic [2:0]  exec_opcode;
  logic [7:0]  exec_mask;
  logic [8:0]  exec_addr;
  logic [31:0] exec_data;
  logic        exec_done;
  logic [31:0] exec_rdata;

  bpe_ring_core u_ring_core (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .cmd_req     (cmd_req),
    .cmd_opcode  (cmd_opcode),
    .cmd_mask    (cmd_mask),
    .cmd_addr    (cmd_addr),
    .cmd_data    (cmd_data),
    .cmd_ack     (cmd_ack),
    .rsp_data    (rsp_data),
    .exec_valid  (exec_valid),
    .exec_opcode (exec_opcode),
    .exec_mask   (exec_mask),
    .exec_addr   (exec_addr),
    .exec_data   (exec_data),
    .exec_done   (exec_done),
    .exec_rdata  (exec_rdata)
  );

  // CONTROLLER
  bpe_control #(
    .LANES (LANES)
  ) u_control (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .mbist_en        (mbist_en),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .accept_open     (accept_open),
    .flush           (flush),
    .hit_block       (hit_block),
    .drain_go        (drain_go),
    .hit_reserve     (hit_reserve),
    .drain_pending   (drain_pending),
    .drain_tag       (drain_tag),
    .discard         (discard),
    .open_slots      (open_slots),
    .hyp_next        (hyp_next),
    .ctl_hist        (ctl_hist),
    .ctl_hist_addr   (ctl_hist_addr),
    .ctl_table_write (ctl_table_write),
    .ctl_table_read  (ctl_table_read),
    .ctl_table_addr  (ctl_table_addr),
    .ctl_table_wdata (ctl_table_wdata),
    .table_rdata     (table_rdata),
    .table_rvalid    (table_rvalid),
    .can_start       (can_start),
    .peak_busy       (peak_busy),
    .exec_valid      (exec_valid),
    .exec_opcode     (exec_opcode),
    .exec_mask       (exec_mask),
    .exec_addr       (exec_addr),
    .exec_data       (exec_data),
    .exec_done       (exec_done),
    .exec_rdata      (exec_rdata),
    .bist_run        (bist_run),
    .bist_done       (bist_done),
    .bist_quiet      (bist_quiet),
    .bist_fail       (bist_fail)
  );

  // MEMORY BIST
  bpe_mbist u_mbist (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .run        (bist_run),
    .done       (bist_done),
    .quiet      (bist_quiet),
    .fail_in    (|lane_bist_fail),
    .fail       (bist_fail),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data)
  );

  // READOUT PASS-THROUGH
  bpe_passthrough u_passthrough (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .pt_in_data   (pt_in_data),
    .pt_in_valid  (pt_in_valid),
    .pt_out_data  (pt_out_data),
    .pt_out_valid (pt_out_valid)
  );

endmodule
