// Four-entry result FIFO whose head entry is the result port register.
module bpe_result_fifo (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,                      // also disables the checks
  /* verilator lint_on SYNCASYNCNET */
  input  logic        push,
  input  logic [61:0] push_data,
  output logic [2:0]  count,
  output logic [61:0] res_data,
  output logic        res_valid,
  input  logic        res_ready
);

  localparam int DEPTH = 4;

  logic [61:0] entry [DEPTH];
  logic        pop;
  logic [2:0]  write_index;
  logic [2:0]  next_count;

  assign pop = res_valid && res_ready;
  assign write_index = count - 3'(pop);
  assign next_count = count + 3'(push) - 3'(pop);
  assign res_data = entry[0];

  // Entries shift towards the head on every pop
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_index == 3'(i)) begin
        entry[i] <= push_data;
      end else if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[i+1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
      res_valid <= 1'b0;
    end else begin
      count <= next_count;
      res_valid <= (next_count != 3'd0);
    end
  end

  // CHECKS
  no_overrun: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == 3'(DEPTH)));

endmodule
