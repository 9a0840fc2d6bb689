// Core controller: modes, dispatch schedule, ring commands and the status register.
module bpe_control #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  // BIST PORTS
  input  logic                mbist_en,
  output logic                mbist_done,
  output logic                mbist_fail,

  // INGRESS
  output logic                accept_open,
  output logic                flush,
  output logic                hit_block,
  output logic                drain_go,
  input  logic                hit_reserve,
  input  logic                drain_pending,
  input  logic [1:0]          drain_tag,
  input  logic                discard,
  input  logic [3:0]          open_slots,

  // DISPATCH
  input  logic                hyp_next,
  output logic [1:0]          ctl_hist,
  output logic [7:0]          ctl_hist_addr,
  output logic [LANES-1:0]    ctl_table_write,
  output logic [LANES-1:0]    ctl_table_read,
  output logic [8:0]          ctl_table_addr,
  output logic [31:0]         ctl_table_wdata,

  // LANE TABLE WORDS
  input  logic [LANES*32-1:0] table_rdata,
  input  logic [LANES-1:0]    table_rvalid,

  // PEAK FINDER
  input  logic                can_start,
  input  logic                peak_busy,

  // RING COMMANDS
  input  logic                exec_valid,
  input  logic [2:0]          exec_opcode,
  input  logic [7:0]          exec_mask,
  input  logic [8:0]          exec_addr,
  input  logic [31:0]         exec_data,
  output logic                exec_done,
  output logic [31:0]         exec_rdata,

  // BIST SEQUENCER
  output logic                bist_run,
  input  logic                bist_done,
  input  logic                bist_quiet,
  input  logic                bist_fail
);

  localparam int SLOTS = (16 + LANES - 1) / LANES;
  localparam int AHEAD = SLOTS + 2;   // a hit holds dispatch edges 3 to SLOTS + 2 after it

  localparam logic [2:0] OP_TABLE_WRITE  = 3'd1;
  localparam logic [2:0] OP_TABLE_READ   = 3'd2;
  localparam logic [2:0] OP_STATUS_READ  = 3'd3;
  localparam logic [2:0] OP_CLEAR        = 3'd4;

  typedef enum logic [2:0] {
    MODE_INIT,
    MODE_SWEEP,
    MODE_NORMAL,
    MODE_BIST_DRAIN,
    MODE_BIST_RUN,
    MODE_BIST_EXIT
  } mode_t;

  mode_t mode;
  mode_t mode_next;

  logic       in_bist;
  logic       sweep_last;
  logic       pipeline_empty;
  logic [1:0] settle_count;

  assign in_bist = mode == MODE_BIST_DRAIN || mode == MODE_BIST_RUN || mode == MODE_BIST_EXIT;

  // MODE SEQUENCE
  // The mode follows mbist_en one cycle late, which keeps the port off the
  // long paths into the slots and the dispatch register. INIT waits one edge
  // so that the first decision sees the port as sampled after the reset.
  // The sequencer gets a few cycles of run before it may be stopped, and
  // again before its quiet flag is trusted, so that a short pulse of
  // mbist_en never leaves BIST_EN raised behind the clear sweep.
  logic mbist_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_request <= 1'b0;
    end else begin
      mbist_request <= mbist_en;
    end
  end

  always_comb begin
    mode_next = mode;
    case (mode)
      MODE_INIT: begin
        if (settle_count != 2'd0) begin
          mode_next = mbist_request ? MODE_BIST_DRAIN : MODE_SWEEP;
        end
      end
      MODE_SWEEP: begin
        if (mbist_request) begin
          mode_next = MODE_BIST_DRAIN;
        end else if (sweep_last) begin
          mode_next = MODE_NORMAL;
        end
      end
      MODE_NORMAL: begin
        if (mbist_request) begin
          mode_next = MODE_BIST_DRAIN;
        end
      end
      MODE_BIST_DRAIN: begin
        if (pipeline_empty) begin
          mode_next = mbist_request ? MODE_BIST_RUN : MODE_SWEEP;
        end
      end
      MODE_BIST_RUN: begin
        if (!mbist_request && settle_count == 2'd3) begin
          mode_next = MODE_BIST_EXIT;
        end
      end
      MODE_BIST_EXIT: begin
        if (bist_quiet && settle_count == 2'd3) begin
          mode_next = MODE_SWEEP;
        end
      end
      default: begin
        mode_next = MODE_INIT;
      end
    endcase
  end

  // the ready registers drop as soon as the port rises
  assign accept_open = mode_next == MODE_NORMAL && !mbist_en;
  assign flush       = mode_next == MODE_BIST_DRAIN || mode_next == MODE_BIST_RUN
                       || mode_next == MODE_BIST_EXIT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode         <= MODE_INIT;
      settle_count <= 2'd0;
      bist_run     <= 1'b0;
    end else begin
      mode <= mode_next;
      if (mode_next != mode) begin
        settle_count <= 2'd0;
      end else if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end
      bist_run <= mode_next == MODE_BIST_RUN;
    end
  end

  // PEAK FINDER FLAGS
  // Registered at this end because the peak finder sits at the far end of
  // the spine. One cycle of delay is safe since drains start at least 64
  // cycles apart.
  logic can_start_held;
  logic peak_busy_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      can_start_held <= 1'b0;
      peak_busy_held <= 1'b0;
    end else begin
      can_start_held <= can_start;
      peak_busy_held <= peak_busy;
    end
  end

  // HYPOTHESIS SCHEDULE
  // Bit k is set when the dispatch edge k cycles ahead holds a hypothesis slot.
  logic [AHEAD:1] ahead;
  logic [AHEAD:1] ahead_next;

  always_comb begin
    ahead_next = {1'b0, ahead[AHEAD:2]};
    for (int k = 3; k <= AHEAD; k++) begin
      ahead_next[k] = ahead_next[k] | hit_reserve;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead <= '0;
    end else begin
      ahead <= ahead_next;
    end
  end

  // DRAIN
  logic       draining;
  logic [5:0] drain_bin;
  logic [1:0] drain_tag_held;
  logic       drain_op;
  logic       drain_block;

  assign drain_go = drain_pending && can_start_held && mode == MODE_NORMAL && mode_next == MODE_NORMAL
                    && ahead == '0 && !draining;
  assign drain_op = drain_go || draining;

  // hits wait until at most three drain operations remain
  assign drain_block = drain_go || (draining && drain_bin < 6'd60);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining       <= 1'b0;
      drain_bin      <= 6'd0;
      drain_tag_held <= 2'd0;
    end else if (drain_go) begin
      draining       <= 1'b1;
      drain_bin      <= 6'd1;
      drain_tag_held <= drain_tag;
    end else if (draining) begin
      draining  <= drain_bin != 6'd63;
      drain_bin <= drain_bin + 6'd1;
    end
  end

  // CLEAR SWEEP
  logic [7:0] sweep_addr;
  logic       sweep_op;

  assign sweep_op   = mode == MODE_SWEEP && !mbist_request;
  assign sweep_last = sweep_addr == 8'hff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_addr <= 8'd0;
    end else if (mode != MODE_SWEEP) begin
      sweep_addr <= 8'd0;
    end else if (sweep_op) begin
      sweep_addr <= sweep_addr + 8'd1;
    end
  end

  // RING COMMANDS
  logic        table_pending;
  logic        table_write;
  logic [7:0]  table_mask;
  logic [8:0]  table_addr;
  logic [31:0] table_data;
  logic        table_go;
  logic        table_wait_next;
  logic [3:0]  read_stage;
  logic        exec_table;

  assign exec_table = exec_opcode == OP_TABLE_WRITE || exec_opcode == OP_TABLE_READ;
  assign table_go   = table_pending && !ahead[1];

  // A command that would find the next three dispatch edges full holds
  // back the hit after them.
  assign table_wait_next = (table_pending && !table_go) || (exec_valid && !in_bist && exec_table);

  always_ff @(posedge clk) begin
    if (exec_valid) begin
      table_write <= exec_opcode == OP_TABLE_WRITE;
      table_mask  <= exec_mask;
      table_addr  <= exec_addr;
      table_data  <= exec_data;
    end
  end

  // STATUS
  logic [15:0] discard_count;
  logic        refused;
  logic [31:0] status;

  assign status = {10'd0, mode == MODE_SWEEP || mode == MODE_INIT, refused, open_slots, discard_count};

  // read-back word of the addressed lane
  logic [31:0] read_word;

  always_comb begin
    read_word = 32'd0;
    for (int l = 0; l < LANES; l++) begin
      if (table_mask[2:0] == 3'(l)) begin
        read_word = table_rdata[l * 32 +: 32];
      end
    end
  end

  // The table word register of the lane is loaded at the third edge after
  // dispatch, so the fourth edge takes the answer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
      read_stage    <= 4'd0;
      exec_done     <= 1'b0;
      refused       <= 1'b0;
      discard_count <= 16'd0;
    end else begin
      exec_done  <= 1'b0;
      read_stage <= {read_stage[2:0], table_go && !table_write};

      if (discard && discard_count != 16'hffff) begin
        discard_count <= discard_count + 16'd1;
      end

      if (exec_valid) begin
        if (in_bist) begin
          exec_done <= 1'b1;
          refused   <= 1'b1;
        end else if (exec_table) begin
          table_pending <= 1'b1;
        end else begin
          exec_done <= 1'b1;
          if (exec_opcode == OP_CLEAR) begin
            discard_count <= 16'd0;
            refused       <= 1'b0;
          end
        end
      end

      if (table_go) begin
        table_pending <= 1'b0;
        if (table_write) begin
          exec_done <= 1'b1;
        end
      end

      if (read_stage[3]) begin
        exec_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (exec_valid && (in_bist || exec_opcode != OP_STATUS_READ)) begin
      exec_rdata <= 32'd0;
    end else if (exec_valid) begin
      exec_rdata <= status;
    end else if (read_stage[3]) begin
      exec_rdata <= read_word;
    end
  end

  // OPERATIONS FOR THE NEXT DISPATCH EDGE
  always_comb begin
    ctl_hist      = 2'd0;
    ctl_hist_addr = sweep_addr;
    if (drain_op) begin
      ctl_hist      = 2'd2;
      ctl_hist_addr = drain_go ? {drain_tag, 6'd0} : {drain_tag_held, drain_bin};
    end else if (sweep_op) begin
      ctl_hist = 2'd3;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      ctl_table_write[l] = table_go && table_write && table_mask[l];
      ctl_table_read[l]  = table_go && !table_write && table_mask[2:0] == 3'(l);
    end
  end

  assign ctl_table_addr  = table_addr;
  assign ctl_table_wdata = table_data;

  // HIT ADMISSION
  assign hit_block = (|ahead_next[AHEAD:4]) || (table_wait_next && (&ahead_next[3:1])) || drain_block;

  // PIPELINE EMPTY
  // Fifteen idle dispatch cycles cover the lane pipeline up to the histogram write.
  logic [3:0] idle_count;
  logic       dispatch_any;

  assign dispatch_any = ahead[1] || drain_op || sweep_op || table_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 4'hf;
    end else if (dispatch_any) begin
      idle_count <= 4'd0;
    end else if (idle_count != 4'hf) begin
      idle_count <= idle_count + 4'd1;
    end
  end

  assign pipeline_empty = ahead == '0 && !draining && !table_pending && read_stage == 4'd0
                          && idle_count == 4'hf && !peak_busy_held;

  // BIST RESULT PORTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= mbist_en && mode == MODE_BIST_RUN && bist_done;
      mbist_fail <= mbist_en && mode == MODE_BIST_RUN && bist_fail;
    end
  end

  // CHECKS
  logic [LANES-1:0] ctl_table_read_held;

  always_ff @(posedge clk) begin
    if (table_go) begin
      ctl_table_read_held <= ctl_table_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (ahead[1] == hyp_next)
        else $error("control: hypothesis schedule and dispatch disagree");
      assert (!read_stage[3] || ctl_table_read_held == '0 || (table_rvalid & ctl_table_read_held) != '0)
        else $error("control: table word of a ring read not in the lane register");
      assert (!(sweep_op && (ahead[1] || draining)))
        else $error("control: clear sweep meets a hypothesis or a drain");
    end
  end

endmodule
