// Ring end of the register ring: frame forwarding, command FIFO and request side of the handshake.
module bpe_ring (
  input  logic        ring_clk,
  input  logic        rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,                   // no clock gate in this domain
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        cmd_req,
  output logic [2:0]  cmd_opcode,
  output logic [7:0]  cmd_mask,
  output logic [8:0]  cmd_addr,
  output logic [31:0] cmd_data,
  input  logic        cmd_ack,
  input  logic [31:0] rsp_data
);

  localparam int FIFO_DEPTH = 4;
  localparam int COMMAND_BITS = 52;

  // FRAME POSITION
  // A byte that follows a valid byte without a gap continues the frame, and a ninth
  // byte starts the next one. The previous valid has no reset, so that a frame already
  // running when the reset is released is skipped, while one starting at the first
  // edge after it is read.
  logic       previous_valid;
  logic [2:0] position;
  logic       framing;                           // position counts a frame seen from its first byte
  logic       byte_first;

  always_ff @(posedge ring_clk) begin
    previous_valid <= ring_in_valid;
  end

  assign byte_first = ring_in_valid && (!previous_valid || (framing && position == 3'd0));

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 3'd0;
      framing <= 1'b0;
    end else if (!ring_in_valid) begin
      position <= 3'd0;
      framing <= 1'b0;
    end else if (byte_first) begin
      position <= 3'd1;
      framing <= 1'b1;
    end else begin
      position <= position + 3'd1;
    end
  end

  // FRAME FIELDS
  logic        addressed;                        // hop count arrived as 0
  logic [3:0]  frame_opcode;
  logic        frame_addr_high;
  logic [7:0]  frame_mask;
  logic [7:0]  frame_addr_low;
  logic [23:0] frame_data_high;
  logic        frame_end;
  logic [2:0]  byte_index;

  assign byte_index = byte_first ? 3'd0 : position;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      addressed <= 1'b0;
    end else if (byte_first) begin
      addressed <= (ring_in_data == 8'd0);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && framing) begin
      case (byte_index)
        3'd1: begin
          frame_opcode <= ring_in_data[7:4];
          frame_addr_high <= ring_in_data[0];
        end
        3'd2: frame_mask <= ring_in_data;
        3'd3: frame_addr_low <= ring_in_data;
        3'd4: frame_data_high[23:16] <= ring_in_data;
        3'd5: frame_data_high[15:8] <= ring_in_data;
        3'd6: frame_data_high[7:0] <= ring_in_data;
        default: ;
      endcase
    end
  end

  assign frame_end = ring_in_valid && framing && !byte_first && (position == 3'd7) && addressed;

  // COMMAND FIFO
  logic [COMMAND_BITS-1:0] fifo_entry [FIFO_DEPTH];
  logic [1:0]              fifo_write;
  logic [1:0]              fifo_read;
  logic [2:0]              fifo_count;
  logic                    fifo_full;
  logic                    command_known;
  logic                    command_read;
  logic                    push;
  logic                    pop;

  assign fifo_full = (fifo_count == 3'(FIFO_DEPTH));
  assign command_known = (frame_opcode >= 4'd1) && (frame_opcode <= 4'd4);
  assign command_read = (frame_opcode == 4'd2) || (frame_opcode == 4'd3);
  assign push = frame_end && command_known && !fifo_full;

  always_ff @(posedge ring_clk) begin
    if (push) begin
      fifo_entry[fifo_write] <= {frame_opcode[2:0], frame_mask, frame_addr_high, frame_addr_low, frame_data_high, ring_in_data};
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 2'd0;
      fifo_read <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
    end
  end

  // HANDSHAKE
  // Idle means request low and acknowledge low. The held command changes only there,
  // and its registers have no reset, so a command that the core has already seen
  // completes with its own fields across a ring reset. The synchronized acknowledge
  // reads 0 for two cycles after a ring reset, which is harmless because the FIFO
  // stays empty until a whole frame has arrived.
  typedef enum logic [1:0] {
    HOLD_IDLE,
    HOLD_LOADED,
    HOLD_REQUEST
  } hold_state_t;

  hold_state_t hold_state;
  logic        ack_sync;
  logic        answer;

  bpe_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (cmd_ack),
    .q     (ack_sync)
  );

  assign pop = (hold_state == HOLD_IDLE) && !ack_sync && (fifo_count != 3'd0);
  assign answer = (hold_state == HOLD_REQUEST) && ack_sync;

  always_ff @(posedge ring_clk) begin
    if (pop) begin
      {cmd_opcode, cmd_mask, cmd_addr, cmd_data} <= fifo_entry[fifo_read];
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_state <= HOLD_IDLE;
      cmd_req <= 1'b0;
    end else begin
      case (hold_state)
        HOLD_IDLE: begin
          if (pop) begin
            hold_state <= HOLD_LOADED;
          end
        end

        HOLD_LOADED: begin
          hold_state <= HOLD_REQUEST;
          cmd_req <= 1'b1;
        end

        HOLD_REQUEST: begin
          if (ack_sync) begin
            hold_state <= HOLD_IDLE;
            cmd_req <= 1'b0;
          end
        end

        default: begin
          hold_state <= HOLD_IDLE;
          cmd_req <= 1'b0;
        end
      endcase
    end
  end

  // FLAGS AND READ-BACK
  // Read pending stays set while any read waits in the FIFO or in the handshake.
  logic        overflow;
  logic [2:0]  reads_waiting;
  logic [31:0] read_back;
  logic        answer_read;

  assign answer_read = answer && ((cmd_opcode == 3'd2) || (cmd_opcode == 3'd3));

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      reads_waiting <= 3'd0;
      read_back <= 32'd0;
    end else begin
      if (frame_end && command_known && fifo_full) begin
        overflow <= 1'b1;
      end else if (push && frame_opcode == 4'd4) begin
        overflow <= 1'b0;
      end
      reads_waiting <= reads_waiting + 3'(push && command_read) - 3'(answer_read);
      if (answer_read) begin
        read_back <= rsp_data;
      end
    end
  end

  // OUTGOING BYTE
  // Status and read-back are taken together at byte 1, so that one frame carries a
  // consistent pair.
  logic [2:0]  status_copy;
  logic [31:0] read_back_copy;
  logic [7:0]  out_byte;

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && framing && byte_index == 3'd1) begin
      status_copy <= {fifo_full, (reads_waiting != 3'd0), overflow};
      read_back_copy <= read_back;
    end
  end

  always_comb begin
    out_byte = ring_in_data;
    if (byte_first) begin
      out_byte = ring_in_data - 8'd1;
    end else if (framing && addressed) begin
      case (position)
        3'd2: out_byte = {5'd0, status_copy};
        3'd4: out_byte = read_back_copy[31:24];
        3'd5: out_byte = read_back_copy[23:16];
        3'd6: out_byte = read_back_copy[15:8];
        3'd7: out_byte = read_back_copy[7:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        ring_out_data <= out_byte;
      end
    end
  end

endmodule
