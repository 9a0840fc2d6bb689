// March C- sequencer broadcast to the memory BIST interfaces of every lane.
module bpe_mbist (
  input  logic       clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic       rst_n,                      // also clears the BIST outputs synchronously
  /* verilator lint_on SYNCASYNCNET */
  input  logic       scan_en,
  input  logic       run,
  output logic       done,
  output logic       quiet,
  input  logic       fail_in,
  output logic       fail,
  output logic       bist_en,
  output logic       bist_clear,
  output logic       bist_write,
  output logic       bist_read,
  output logic [8:0] bist_addr,
  output logic       bist_data
);

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    ENTER,
    MARCH,
    SETTLE,
    LEAVE,
    FINISHED
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;   // last read through compare and OR

  state_t     state;
  logic [2:0] element;
  logic [8:0] address;
  logic       second_op;                         // the write of a read-write pair
  logic [3:0] settle_count;
  logic       gclk;

  // ELEMENT DECODE
  // 0: w0 up, 1: r0 w1 up, 2: r1 w0 up, 3: r0 w1 down, 4: r1 w0 down, 5: r0 up
  logic element_down;
  logic element_pair;
  logic element_ones;
  logic next_down;
  logic element_end;

  always_comb begin
    element_down = (element == 3'd3) || (element == 3'd4);
    element_pair = (element != 3'd0) && (element != LAST_ELEMENT);
    element_ones = (element == 3'd2) || (element == 3'd4);
    next_down = (element == 3'd2) || (element == 3'd3);
    element_end = (!element_pair || second_op) && (address == (element_down ? 9'd0 : 9'd511));
  end

  // CLOCK GATE
  // Reset is in the enable so that the synchronously cleared outputs see a clock.
  bpe_clock_gate u_gate (
    .clk     (clk),
    .enable  (run || (state != IDLE) || !rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // SEQUENCE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      address <= 9'd0;
      second_op <= 1'b0;
      settle_count <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (run) begin
            state <= PREPARE;
          end
        end

        PREPARE: begin
          state <= run ? ENTER : IDLE;
          element <= 3'd0;
          address <= 9'd0;
          second_op <= 1'b0;
        end

        ENTER: begin
          state <= run ? MARCH : SETTLE;
          settle_count <= 4'd0;
        end

        MARCH: begin
          if (!run || (element_end && element == LAST_ELEMENT)) begin
            state <= SETTLE;
            settle_count <= 4'd0;
          end else if (element_end) begin
            element <= element + 3'd1;
            address <= next_down ? 9'd511 : 9'd0;
            second_op <= 1'b0;
          end else if (element_pair && !second_op) begin
            second_op <= 1'b1;
          end else begin
            address <= element_down ? address - 9'd1 : address + 9'd1;
            second_op <= 1'b0;
          end
        end

        SETTLE: begin
          settle_count <= settle_count + 4'd1;
          if (settle_count == SETTLE_CYCLES - 4'd1) begin
            state <= LEAVE;
          end
        end

        LEAVE: begin
          state <= run ? FINISHED : IDLE;
        end

        FINISHED: begin
          if (!run) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // BIST OUTPUTS
  // Decoded from the state one cycle behind it. PREPARE, LEAVE and FINISHED decode to
  // no operation, so BIST_EN has an idle cycle on each side of every change. These
  // registers reach SRAM pins through the lanes and clear synchronously.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_clear <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_addr <= 9'd0;
      bist_data <= 1'b0;
    end else begin
      bist_en <= (state == ENTER) || (state == MARCH) || (state == SETTLE);
      bist_clear <= (state == IDLE) && run;
      bist_write <= (state == MARCH) && ((element == 3'd0) || second_op);
      bist_read <= (state == MARCH) && (element != 3'd0) && !second_op;
      bist_addr <= address;
      bist_data <= (state == MARCH) && (second_op ? !element_ones : element_ones);
    end
  end

  // STATUS
  // A miscompare still held from an earlier run is ignored until the first read element.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      quiet <= 1'b1;
      fail <= 1'b0;
    end else begin
      done <= run && (state == FINISHED);
      quiet <= (state == IDLE) || (state == FINISHED);
      if (!run) begin
        fail <= 1'b0;
      end else if ((state == MARCH && element != 3'd0) || state == SETTLE || state == LEAVE || state == FINISHED) begin
        fail <= fail || fail_in;
      end
    end
  end

endmodule
