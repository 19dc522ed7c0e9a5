// Candidate output queue

module htf_out_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic [2:0]  count,
  output logic [63:0] cand_data,
  output logic        cand_valid,
  input  logic        cand_ready,
  output logic        delivered);

  localparam int DEPTH = 4;

  // Entry 0 is the head and drives cand_data straight from its flops. The
  // entries shift towards it, so cand_ready only reaches flop inputs.
  logic [63:0]      entry [DEPTH];
  logic [DEPTH-1:0] entry_valid;
  logic             pop;
  logic             take;
  logic [2:0]       fill;

  assign pop  = cand_valid && cand_ready;
  assign take = push && (count != 3'(DEPTH) || pop);
  assign fill = pop ? count - 3'd1 : count;

  assign cand_data  = entry[0];
  assign cand_valid = entry_valid[0];

  // shift out and append
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
      entry_valid <= '0;
      count       <= '0;
      delivered   <= 1'b0;
    end else begin
      delivered <= pop;

      for (int i = 0; i < DEPTH; i++) begin
        if (take && fill == 3'(i)) begin
          entry[i]       <= push_data;
          entry_valid[i] <= 1'b1;
        end else if (pop) begin
          entry[i]       <= (i < DEPTH - 1) ? entry[(i + 1) % DEPTH] : '0;
          entry_valid[i] <= (i < DEPTH - 1) ? entry_valid[(i + 1) % DEPTH] : 1'b0;
        end
      end

      count <= fill + (take ? 3'd1 : 3'd0);
    end
  end

endmodule
