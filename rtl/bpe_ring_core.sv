// Core end of the ring command handshake.
module bpe_ring_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_req,
  input  logic [2:0]  cmd_opcode,
  input  logic [7:0]  cmd_mask,
  input  logic [8:0]  cmd_addr,
  input  logic [31:0] cmd_data,
  output logic        cmd_ack,
  output logic [31:0] rsp_data,
  output logic        exec_valid,
  output logic [2:0]  exec_opcode,
  output logic [7:0]  exec_mask,
  output logic [8:0]  exec_addr,
  output logic [31:0] exec_data,
  input  logic        exec_done,
  input  logic [31:0] exec_rdata
);

  typedef enum logic [1:0] {
    WAIT_REQUEST,
    EXECUTE,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   req_sync;
  logic   abandoned;                             // the request fell during execution

  bpe_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cmd_req),
    .q     (req_sync)
  );

  // HANDSHAKE
  // A core reset clears the acknowledge while the request may still be high, so the
  // held command is executed once more after the reset. A request that falls during
  // execution comes from a ring reset. That command completes without an acknowledge,
  // so the ring side cannot take it for the next request's answer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_REQUEST;
      cmd_ack <= 1'b0;
      exec_valid <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      exec_valid <= 1'b0;
      case (state)
        WAIT_REQUEST: begin
          abandoned <= 1'b0;
          if (req_sync) begin
            state <= EXECUTE;
            exec_valid <= 1'b1;
          end
        end

        EXECUTE: begin
          if (!req_sync) begin
            abandoned <= 1'b1;
          end
          if (exec_done) begin
            if (abandoned || !req_sync) begin
              state <= WAIT_REQUEST;
            end else begin
              state <= ACKNOWLEDGE;
              cmd_ack <= 1'b1;
            end
          end
        end

        ACKNOWLEDGE: begin
          if (!req_sync) begin
            state <= WAIT_REQUEST;
            cmd_ack <= 1'b0;
          end
        end

        default: begin
          state <= WAIT_REQUEST;
          cmd_ack <= 1'b0;
        end
      endcase
    end
  end

  // COMMAND FIELDS
  // The ring side holds these steady from before the request until the acknowledge.
  always_ff @(posedge clk) begin
    if (state == WAIT_REQUEST && req_sync) begin
      exec_opcode <= cmd_opcode;
      exec_mask <= cmd_mask;
      exec_addr <= cmd_addr;
      exec_data <= cmd_data;
    end
  end

  // HELD ANSWER
  // No reset, so the ring side can still sample it across a core reset.
  always_ff @(posedge clk) begin
    if (state == EXECUTE && exec_done) begin
      rsp_data <= exec_rdata;
    end
  end

endmodule
