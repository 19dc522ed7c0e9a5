// Coarse index of one hit bank

module htf_coarse_index (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           clear,
  input  logic           update,
  input  logic [2:0]     update_layer,
  input  logic [3:0]     update_region,
  input  logic [9:0]     update_address,
  input  logic           finish,
  input  logic [9:0]     finish_address,
  output logic [96*10-1:0] first,
  output logic [6*10-1:0]  last
);

  logic [9:0] first_q [96];
  logic [9:0] last_q  [6];
  logic       seen;
  logic [6:0] seen_key;
  logic [6:0] update_key;

  assign update_key = {update_layer, update_region};

  // Record region starts and layer ends
  // Hits arrive sorted by (layer, region), so every entry between the last
  // hit's key and this hit's key starts at this hit's address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen     <= 1'b0;
      seen_key <= '0;
      for (int e = 0; e < 96; e++) begin
        first_q[e] <= '0;
      end
      for (int l = 0; l < 6; l++) begin
        last_q[l] <= '0;
      end
    end else if (clear) begin
      seen     <= 1'b0;
      seen_key <= '0;
      for (int e = 0; e < 96; e++) begin
        first_q[e] <= '0;
      end
      for (int l = 0; l < 6; l++) begin
        last_q[l] <= '0;
      end
    end else if (update) begin
      seen     <= 1'b1;
      seen_key <= update_key;
      for (int e = 0; e < 96; e++) begin
        if ((!seen || 7'(e) > seen_key) && 7'(e) <= update_key) begin
          first_q[e] <= update_address;
        end
      end
      for (int l = 0; l < 6; l++) begin
        if ((!seen || 3'(l) >= seen_key[6:4]) && 3'(l) < update_layer) begin
          last_q[l] <= update_address;
        end
      end
    end else if (finish) begin
      seen     <= 1'b1;
      seen_key <= 7'd127;
      for (int e = 0; e < 96; e++) begin
        if (!seen || 7'(e) > seen_key) begin
          first_q[e] <= finish_address;
        end
      end
      for (int l = 0; l < 6; l++) begin
        if (!seen || 3'(l) >= seen_key[6:4]) begin
          last_q[l] <= finish_address;
        end
      end
    end
  end

  // Flatten the index
  always_comb begin
    for (int e = 0; e < 96; e++) begin
      first[10*e +: 10] = first_q[e];
    end
    for (int l = 0; l < 6; l++) begin
      last[10*l +: 10] = last_q[l];
    end
  end

endmodule
