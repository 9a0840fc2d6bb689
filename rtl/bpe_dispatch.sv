// Dispatch register: one operation per lane per cycle, copied for the north and south lane groups.
module bpe_dispatch #(
  parameter int LANES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // HYPOTHESES FROM GEOMETRY
  input  logic                     g2_valid,
  input  logic [15:0]              g2_depth,
  input  logic signed [16:0]       g2_rel,
  input  logic [3:0]               g2_bin_shift,
  input  logic [1:0]               g2_tag,
  input  logic [2:0]               g2_dir_bin,
  input  logic [4:0]               g2_column,

  // OTHER OPERATIONS FROM THE CONTROLLER
  input  logic [1:0]               ctl_hist,        // 0 none, 2 drain, 3 clear
  input  logic [7:0]               ctl_hist_addr,
  input  logic [LANES-1:0]         ctl_table_write,
  input  logic [LANES-1:0]         ctl_table_read,
  input  logic [8:0]               ctl_table_addr,
  input  logic [31:0]              ctl_table_wdata,
  output logic                     hyp_next,        // the next edge loads a hypothesis slot

  // LANE OPERATIONS
  output logic [LANES-1:0]         op_valid,
  output logic [LANES-1:0][1:0]    op_hist,
  output logic [LANES-1:0]         op_table_read,
  output logic [LANES-1:0]         op_table_write,
  output logic [LANES-1:0][8:0]    op_table_addr,
  output logic [LANES-1:0][31:0]   op_table_wdata,
  output logic [LANES-1:0][7:0]    op_hist_addr,
  output logic [LANES-1:0][15:0]   op_depth,
  output logic [LANES-1:0][16:0]   op_rel,
  output logic [LANES-1:0][3:0]    op_bin_shift
);

  localparam int SLOTS     = (16 + LANES - 1) / LANES;
  localparam int SLOT_BITS = (LANES == 8) ? 1 : 2;
  localparam int GROUPS    = 2;

  // SLOT SEQUENCE
  logic                 hyp_active;
  logic [SLOT_BITS-1:0] slot;
  logic                 hyp_more;
  logic [SLOT_BITS-1:0] slot_next;

  assign hyp_more  = hyp_active && slot != SLOT_BITS'(SLOTS - 1);
  assign hyp_next  = g2_valid || hyp_more;
  assign slot_next = g2_valid ? '0 : slot + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hyp_active <= 1'b0;
      slot       <= '0;
    end else begin
      hyp_active <= hyp_next;
      slot       <= slot_next;
    end
  end

  // lane l takes hypothesis l + slot * LANES and idles above 15
  logic [LANES-1:0] lane_live;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_live[l] = 32'(slot_next) <= (15 - l) / LANES;
    end
  end

  // table index of slot 0
  logic [8:0] hyp_index;

  if (LANES == 8) begin : g_index_8
    assign hyp_index = {g2_dir_bin, g2_column, 1'b0};
  end else begin : g_index_narrow
    assign hyp_index = {g2_dir_bin[1:0], g2_column, 2'b00};
  end

  // SHARED FIELDS, ONE COPY PER GROUP
  logic [GROUPS-1:0][8:0]  group_table_addr;
  logic [GROUPS-1:0][31:0] group_table_wdata;
  logic [GROUPS-1:0][7:0]  group_hist_addr;
  logic [GROUPS-1:0][15:0] group_depth;
  logic [GROUPS-1:0][16:0] group_rel;
  logic [GROUPS-1:0][3:0]  group_bin_shift;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge clk) begin
      if (g2_valid) begin
        group_table_addr[g] <= hyp_index;
        group_hist_addr[g]  <= {g2_tag, 6'd0};
        group_depth[g]      <= g2_depth;
        group_rel[g]        <= g2_rel;
        group_bin_shift[g]  <= g2_bin_shift;
      end else if (hyp_more) begin
        group_table_addr[g][SLOT_BITS-1:0] <= slot_next;
      end else begin
        group_table_addr[g]  <= ctl_table_addr;
        group_table_wdata[g] <= ctl_table_wdata;
        group_hist_addr[g]   <= ctl_hist_addr;
      end
    end
  end

  // LANE CONTROL
  // Cleared synchronously like the lane registers behind them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid       <= '0;
      op_hist        <= '0;
      op_table_read  <= '0;
      op_table_write <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (hyp_next) begin
          op_valid[l]       <= lane_live[l];
          op_hist[l]        <= lane_live[l] ? 2'd1 : 2'd0;
          op_table_read[l]  <= lane_live[l];
          op_table_write[l] <= 1'b0;
        end else begin
          op_valid[l]       <= ctl_hist != 2'd0 || ctl_table_read[l] || ctl_table_write[l];
          op_hist[l]        <= ctl_hist;
          op_table_read[l]  <= ctl_table_read[l];
          op_table_write[l] <= ctl_table_write[l];
        end
      end
    end
  end

  // lanes 0 to 3 north, the rest south
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      op_table_addr[l]  = group_table_addr[l / 4];
      op_table_wdata[l] = group_table_wdata[l / 4];
      op_hist_addr[l]   = group_hist_addr[l / 4];
      op_depth[l]       = group_depth[l / 4];
      op_rel[l]         = group_rel[l / 4];
      op_bin_shift[l]   = group_bin_shift[l / 4];
    end
  end

  // CHECKS
  // Drains, clears and table accesses only go into cycles without a hypothesis.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(hyp_next && (ctl_hist != 2'd0 || ctl_table_read != '0 || ctl_table_write != '0)))
        else $error("dispatch: controller operation collides with a hypothesis slot");
    end
  end

endmodule
