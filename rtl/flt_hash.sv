// ============================================================================
// flt_hash.sv   Seeded lane mix and CRC hashes of the key
// ============================================================================
module flt_hash
  import flt_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         valid0,
  input  logic         valid1,
  input  logic [111:0] key,
  input  logic [31:0]  seed0,
  input  logic [31:0]  seed1,
  output logic [8:0]   b0,
  output logic [8:0]   b1,
  output logic [11:0]  fp
);

  // ==========================================================================
  // CRC matrix
  // ==========================================================================
  // Row o holds the mixed key bits that feed hash bit o. The CRC starts from
  // 0, so it is linear in the message and each row is found from unit
  // messages.
  function automatic logic [31:0][111:0] crc_rows(input logic [31:0] poly);
    logic [31:0] state;
    logic        feedback;
    crc_rows = '0;
    for (int j = 0; j < 112; j++) begin
      state = '0;
      for (int k = 111; k >= 0; k--) begin
        feedback = state[31] ^ (k == j);
        state = {state[30:0], 1'b0} ^ (feedback ? poly : 32'h0);
      end
      for (int o = 0; o < 32; o++) begin
        crc_rows[o][j] = state[o];
      end
    end
  endfunction

  localparam logic [31:0][111:0] ROWS0 = crc_rows(POLY0);
  localparam logic [31:0][111:0] ROWS1 = crc_rows(POLY1);

  // ==========================================================================
  // Edge 1: lane mix
  // ==========================================================================
  logic [31:0]  rotated0 [4];
  logic [31:0]  rotated1 [4];
  logic [111:0] mix0_next;
  logic [111:0] mix1_next;
  logic [111:0] mix0;
  logic [111:0] mix1;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rotated0[i] = (seed0 << (7 * i)) | (seed0 >> ((32 - 7 * i) % 32));
      rotated1[i] = (seed1 << (7 * i)) | (seed1 >> ((32 - 7 * i) % 32));
      mix0_next[28*i +: 28] = key[28*i +: 28] + rotated0[i][27:0];
      mix1_next[28*i +: 28] = key[28*i +: 28] + rotated1[i][27:0];
    end
  end

  logic mix_clk;

  flt_clock_gate u_gate_mix (
    .clk         (clk),
    .enable      (valid0),
    .test_enable (scan_en),
    .gated_clk   (mix_clk)
  );

  always_ff @(posedge mix_clk) begin
    mix0 <= mix0_next;
    mix1 <= mix1_next;
  end

  // ==========================================================================
  // Edge 2: CRC as XOR trees
  // ==========================================================================
  logic [20:0] hash0;
  logic [8:0]  hash1;

  always_comb begin
    for (int o = 0; o < 21; o++) begin
      hash0[o] = ^(mix0 & ROWS0[o]);
    end
    for (int o = 0; o < 9; o++) begin
      hash1[o] = ^(mix1 & ROWS1[o]);
    end
  end

  logic hash_clk;

  flt_clock_gate u_gate_hash (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (scan_en),
    .gated_clk   (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    b0 <= hash0[8:0];
    fp <= hash0[20:9];
    b1 <= hash1;
  end

endmodule
