// Partition report merge

module htf_merge (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [3:0]     pk_valid,
  input  logic [3:0]     pk_found,
  input  logic [3:0]     pk_overflow,
  input  logic [4*4-1:0] pk_hyp,
  input  logic [4*8-1:0] pk_bin,
  input  logic [4*3-1:0] pk_layers,
  input  logic [4*4-1:0] pk_votes,
  output logic           cand_valid,
  output logic           cand_found,
  output logic           cand_overflow,
  output logic [3:0]     cand_hyp,
  output logic [7:0]     cand_bin,
  output logic [2:0]     cand_layers,
  output logic [3:0]     cand_votes);

  // A larger key ranks higher. The inverted index makes the lower
  // hypothesis win a tie, and a report without a peak ranks below any peak.
  logic [11:0] key [4];
  logic        pair_low_first;
  logic        pair_high_first;
  logic [1:0]  best_low;
  logic [1:0]  best_high;
  logic [1:0]  best;
  logic        report_valid;

  assign report_valid = |pk_valid;

  // Form ranking keys
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      key[p] = {pk_found[p], pk_layers[3*p +: 3], pk_votes[4*p +: 4], ~pk_hyp[4*p +: 4]};
    end
  end

  // Pick the best of four
  assign pair_low_first  = key[0] >= key[1];
  assign pair_high_first = key[2] >= key[3];
  assign best_low        = pair_low_first ? 2'd0 : 2'd1;
  assign best_high       = pair_high_first ? 2'd2 : 2'd3;
  assign best            = (key[best_low] >= key[best_high]) ? best_low : best_high;

  // Register the candidate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid    <= 1'b0;
      cand_found    <= 1'b0;
      cand_overflow <= 1'b0;
      cand_hyp      <= '0;
      cand_bin      <= '0;
      cand_layers   <= '0;
      cand_votes    <= '0;
    end else begin
      cand_valid    <= report_valid;
      cand_found    <= report_valid && (|pk_found);
      cand_overflow <= report_valid && (|pk_overflow);
      if (report_valid && (|pk_found)) begin
        cand_hyp    <= pk_hyp[4*best +: 4];
        cand_bin    <= pk_bin[8*best +: 8];
        cand_layers <= pk_layers[3*best +: 3];
        cand_votes  <= pk_votes[4*best +: 4];
      end else begin
        cand_hyp    <= '0;
        cand_bin    <= '0;
        cand_layers <= '0;
        cand_votes  <= '0;
      end
    end
  end

endmodule
