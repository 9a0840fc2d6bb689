// Peak finder: lane sums, three-bin peak, centroid and the result FIFO.
module bpe_peak #(
  parameter int LANES = 8
) (
  input  logic                clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                rst_n,                     // also disables the checks
  /* verilator lint_on SYNCASYNCNET */
  input  logic                scan_en,
  input  logic                drain_start,
  input  logic [15:0]         start_window,
  input  logic [3:0]          start_bin_shift,
  input  logic [15:0]         start_hit_count,
  input  logic [1:0]          start_tag,
  input  logic                start_gen,
  input  logic [LANES-1:0]    drain_valid,
  input  logic [LANES*16-1:0] drain_count,
  output logic                can_start,
  output logic                busy,
  output logic [63:0]         res_data,
  output logic                res_valid,
  input  logic                res_ready
);

  localparam int SUM_BITS = 19;                  // eight lanes of 65535
  localparam int HEIGHT_BITS = 21;
  localparam int RESULTS = 4;

  logic gclk;

  logic       in_valid;
  logic       sum_valid;
  logic       candidate_valid;
  logic       tail_pending;
  logic       peak_valid;
  logic [1:0] queue_count;
  logic       result_active;
  logic [2:0] fifo_count;

  // CLOCK GATE
  bpe_clock_gate u_gate (
    .clk     (clk),
    .enable  (drain_start || drain_valid[0] || in_valid || sum_valid || candidate_valid ||
              tail_pending || peak_valid || busy || res_valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // INPUT REGISTERS
  // Counts cross half the die from the lanes, so they are registered before the sum.
  logic [15:0] in_count [LANES];
  logic [5:0]  in_bin;
  logic [5:0]  next_bin;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      next_bin <= 6'd0;
    end else begin
      in_valid <= drain_valid[0];
      if (drain_valid[0]) begin
        next_bin <= next_bin + 6'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    in_bin <= next_bin;
    for (int l = 0; l < LANES; l++) begin
      in_count[l] <= drain_count[l*16 +: 16];
    end
  end

  // LANE SUM
  logic [SUM_BITS-1:0] lane_sum;
  logic [SUM_BITS-1:0] sum;
  logic [5:0]          sum_bin;

  always_comb begin
    lane_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_sum = lane_sum + SUM_BITS'(in_count[l]);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= in_valid;
    end
  end

  always_ff @(posedge gclk) begin
    sum <= lane_sum;
    sum_bin <= in_bin;
  end

  // THREE-BIN SUM
  // T[b] needs S[b+1], so it is formed when bin b+1 arrives. T[63] takes S[64] = 0 in
  // the cycle after bin 63, which is free because bin 0 of the next drain forms nothing.
  logic [SUM_BITS-1:0]       middle_sum;          // S[b]
  logic [SUM_BITS-1:0]       lower_sum;           // S[b-1]
  logic [SUM_BITS-1:0]       next_sum;
  logic [HEIGHT_BITS-1:0]    candidate;
  logic signed [SUM_BITS:0]  candidate_slope;    // S[b+1] - S[b-1]
  logic [5:0]                candidate_bin;

  assign next_sum = tail_pending ? '0 : sum;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      tail_pending <= 1'b0;
    end else begin
      candidate_valid <= tail_pending || (sum_valid && sum_bin != 6'd0);
      tail_pending <= sum_valid && (sum_bin == 6'd63);
    end
  end

  always_ff @(posedge gclk) begin
    candidate <= HEIGHT_BITS'(lower_sum) + HEIGHT_BITS'(middle_sum) + HEIGHT_BITS'(next_sum);
    candidate_slope <= $signed({1'b0, next_sum}) - $signed({1'b0, lower_sum});
    candidate_bin <= tail_pending ? 6'd63 : sum_bin - 6'd1;
    if (sum_valid) begin
      lower_sum <= (sum_bin == 6'd0) ? '0 : middle_sum;
      middle_sum <= sum;
    end
  end

  // RUNNING MAXIMUM
  // Strictly greater replaces, so ties keep the lowest bin.
  logic [HEIGHT_BITS-1:0]   peak_height;
  logic signed [SUM_BITS:0] peak_slope;
  logic [5:0]               peak_bin;
  logic                     peak_replace;

  assign peak_replace = (candidate_bin == 6'd0) || (candidate > peak_height);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= candidate_valid && (candidate_bin == 6'd63);
    end
  end

  always_ff @(posedge gclk) begin
    if (candidate_valid && peak_replace) begin
      peak_height <= candidate;
      peak_slope <= candidate_slope;
      peak_bin <= candidate_bin;
    end
  end

  // TRACK FIELDS
  // A drain's fields wait here from its start to its last bin, and the next drain can
  // start before that.
  localparam int FIELD_BITS = 39;

  logic [FIELD_BITS-1:0] queue [2];
  logic                  queue_pop;

  assign queue_pop = peak_valid;

  always_ff @(posedge gclk) begin
    if (queue_pop) begin
      queue[0] <= queue[1];
    end
    if (drain_start) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
        queue[0] <= {start_gen, start_tag, start_hit_count, start_bin_shift, start_window};
      end else begin
        queue[1] <= {start_gen, start_tag, start_hit_count, start_bin_shift, start_window};
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(drain_start) - 2'(queue_pop);
    end
  end

  // RESULT
  logic                   result_gen;
  logic [1:0]             result_tag;
  logic [15:0]            result_hit_count;
  logic [3:0]             result_bin_shift;
  logic [15:0]            result_window;
  logic [HEIGHT_BITS-1:0] result_height;
  logic [5:0]             result_bin;
  logic                   result_negative;
  logic [18:0]            slope_magnitude;
  logic                   divide_done;
  logic [8:0]             quotient;
  logic                   centre_valid;
  logic                   time_valid;
  logic [15:0]            centre_offset;
  logic [15:0]            track_time;

  assign slope_magnitude = peak_slope[SUM_BITS] ? 19'(-peak_slope) : peak_slope[18:0];

  always_ff @(posedge gclk) begin
    if (peak_valid) begin
      {result_gen, result_tag, result_hit_count, result_bin_shift, result_window} <= queue[0];
      result_height <= peak_height;
      result_bin <= peak_bin;
      result_negative <= peak_slope[SUM_BITS];
    end
  end

  bpe_divider u_divider (
    .clk      (gclk),
    .rst_n    (rst_n),
    .start    (peak_valid),
    .dividend (slope_magnitude),
    .divisor  (result_height),
    .done     (divide_done),
    .quotient (quotient)
  );

  // Centre in 1/256 bin, then scaled by the bin width. It is at least 128, since the
  // slope at bin 0 cannot be negative.
  logic signed [9:0]  fraction;
  logic signed [16:0] centre;
  logic [15:0]        centre_scaled;

  always_comb begin
    fraction = 10'sd0;
    if (result_height != '0) begin
      fraction = result_negative ? -$signed({1'b0, quotient}) : $signed({1'b0, quotient});
    end
    centre = $signed({3'd0, result_bin, 8'h80}) + 17'(fraction);
    centre_scaled = 16'((24'(centre) <<< result_bin_shift) >>> 8);
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      result_active <= 1'b0;
      centre_valid <= 1'b0;
      time_valid <= 1'b0;
    end else begin
      centre_valid <= divide_done;
      time_valid <= centre_valid;
      if (peak_valid) begin
        result_active <= 1'b1;
      end else if (time_valid) begin
        result_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (divide_done) begin
      centre_offset <= centre_scaled;
    end
    if (centre_valid) begin
      track_time <= result_window + centre_offset;
    end
  end

  // RESULT FIFO
  bpe_result_fifo u_fifo (
    .clk       (gclk),
    .rst_n     (rst_n),
    .push      (time_valid),
    .push_data ({result_gen, result_tag, result_bin, result_hit_count, result_height, track_time}),
    .count     (fifo_count),
    .res_data  (res_data[61:0]),
    .res_valid (res_valid),
    .res_ready (res_ready)
  );

  assign res_data[63:62] = 2'b00;

  // ADMISSION
  assign busy = (queue_count != 2'd0) || result_active;
  assign can_start = (3'(fifo_count) + 3'(queue_count) + 3'(result_active)) < 3'(RESULTS);

  // CHECKS
  lanes_together: assert property (@(posedge clk) disable iff (!rst_n) (drain_valid == '0) || (drain_valid == '1));
  queue_room: assert property (@(posedge clk) disable iff (!rst_n) !(drain_start && !queue_pop && queue_count == 2'd2));
  queue_filled: assert property (@(posedge clk) disable iff (!rst_n) !(queue_pop && queue_count == 2'd0));
  one_result: assert property (@(posedge clk) disable iff (!rst_n) !(peak_valid && result_active));

endmodule
