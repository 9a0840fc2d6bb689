// Restoring divider for the peak centroid, one quotient bit per cycle.
module bpe_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [18:0] dividend,                  // |S[b+1] - S[b-1]|, scaled by 256 inside
  input  logic [20:0] divisor,                   // held from start to done, not below the dividend
  output logic        done,
  output logic [8:0]  quotient
);

  localparam int STEP = 1;
  localparam int ROUNDS = 9 / STEP;

  logic [20:0] remainder;
  logic        low_bit;                          // dividend[0], the only dividend bit still to come
  logic [3:0]  round;
  logic        active;

  // The quotient never exceeds 256, so the division starts with the dividend's upper
  // bits already in the remainder and produces only the last nine quotient bits. Of
  // the nine dividend bits still to come only the first can be set.
  logic [20:0]     step_remainder [STEP+1];
  logic [STEP-1:0] step_bits;
  logic [21:0]     trial;

  always_comb begin
    step_remainder[0] = remainder;
    for (int i = 0; i < STEP; i++) begin
      trial = {step_remainder[i], (i == 0) && low_bit} - {1'b0, divisor};
      step_bits[STEP-1-i] = !trial[21];
      step_remainder[i+1] = trial[21] ? {step_remainder[i][19:0], (i == 0) && low_bit} : trial[20:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
      round <= 4'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        active <= 1'b1;
        round <= 4'd0;
      end else if (active) begin
        round <= round + 4'd1;
        if (round == 4'(ROUNDS - 1)) begin
          active <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {3'd0, dividend[18:1]};
      low_bit <= dividend[0];
      quotient <= 9'd0;
    end else if (active) begin
      remainder <= step_remainder[STEP];
      low_bit <= 1'b0;
      quotient <= {quotient[8-STEP:0], step_bits};
    end
  end

endmodule
