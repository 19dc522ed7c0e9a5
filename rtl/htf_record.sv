// Record word packing

module htf_record (
  input  logic        x_found,
  input  logic        x_overflow,
  input  logic [3:0]  x_hyp,
  input  logic [7:0]  x_bin,
  input  logic [2:0]  x_layers,
  input  logic [3:0]  x_votes,
  input  logic        uv_found,
  input  logic        uv_overflow,
  input  logic        uv_trunc,
  input  logic [7:0]  uv_bin,
  input  logic [2:0]  uv_layers,
  input  logic [3:0]  uv_votes,
  input  logic        bank_full,
  input  logic [7:0]  seed_id,
  input  logic [7:0]  event_number,
  output logic [63:0] record);

  logic uv_peak;

  // A stereo peak counts only behind an x candidate
  assign uv_peak = x_found && uv_found;

  // Pack fields, zero where not found
  always_comb begin
    record        = '0;
    record[0]     = uv_peak;
    record[1]     = x_found;
    record[2]     = uv_peak;
    record[3]     = x_overflow;
    record[4]     = x_found && uv_overflow;
    record[5]     = x_found && uv_trunc;
    record[6]     = bank_full;
    record[15:8]  = seed_id;
    record[23:16] = event_number;
    if (x_found) begin
      record[27:24] = x_hyp;
      record[35:28] = x_bin;
      record[38:36] = x_layers;
      record[42:39] = x_votes;
    end
    if (uv_peak) begin
      record[50:43] = uv_bin;
      record[53:51] = uv_layers;
      record[57:54] = uv_votes;
    end
  end

endmodule
