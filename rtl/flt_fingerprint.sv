// ============================================================================
// flt_fingerprint.sv   Fingerprint banks, slot compare and way enables
// ============================================================================
module flt_fingerprint
  import flt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Stage 2 packet
  input  logic                   valid2,
  input  logic                   drop2,
  input  flt_packet_t            packet2,

  // Stage 4 packet and slot compare
  output logic                   valid4,
  output logic                   drop4,
  output flt_packet_t            packet4,
  output logic [7:0]             way_enable4,
  output logic [7:0][2:0]        age4,

  // Fingerprint reads and hits for the engine
  output logic                   fp_read_valid,
  output logic [8:0]             fp_read_b0,
  output logic [8:0]             fp_read_b1,
  output logic                   fph_valid,
  output logic [8:0]             fph_b0,
  output logic [8:0]             fph_b1,
  output logic [3:0]             fph_hit0,
  output logic [3:0]             fph_hit1,

  // Engine access
  input  logic                   init_done,
  output logic                   fp_lookup_busy,
  input  logic [3:0]             eng_fp_ce,
  input  logic [3:0]             eng_fp_we,
  input  logic [3:0][7:0]        eng_fp_addr,
  input  logic [3:0][63:0]       eng_fp_wdata,
  output logic [3:0][63:0]       fp_rdata
);

  // ==========================================================================
  // Bank access
  // ==========================================================================
  // Lookups read bank b[0] of each subtable at word b[8:1]. The engine keeps
  // off the banks while fp_lookup_busy is high, and owns them all until the
  // initialization walk has ended.
  logic       lookup_access;
  logic [3:0] lookup_bank;
  logic [3:0] bank_ce;
  logic [3:0] bank_we;
  logic [3:0][7:0] bank_addr;

  assign lookup_access  = valid2 & ~packet2.is_config & init_done;
  assign fp_lookup_busy = lookup_access;

  assign lookup_bank[0] = lookup_access & ~packet2.b0[0];
  assign lookup_bank[1] = lookup_access & packet2.b0[0];
  assign lookup_bank[2] = lookup_access & ~packet2.b1[0];
  assign lookup_bank[3] = lookup_access & packet2.b1[0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      bank_ce[i]   = lookup_bank[i] | eng_fp_ce[i];
      bank_we[i]   = ~lookup_bank[i] & eng_fp_we[i];
      bank_addr[i] = eng_fp_addr[i];
      if (lookup_bank[i]) begin
        bank_addr[i] = (i < 2) ? packet2.b0[8:1] : packet2.b1[8:1];
      end
    end
  end

  flt_sram_256x64 u_fp_s0_b0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (eng_fp_wdata[0]),
    .rdata (fp_rdata[0])
  );

  flt_sram_256x64 u_fp_s0_b1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (eng_fp_wdata[1]),
    .rdata (fp_rdata[1])
  );

  flt_sram_256x64 u_fp_s1_b0 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (eng_fp_wdata[2]),
    .rdata (fp_rdata[2])
  );

  flt_sram_256x64 u_fp_s1_b1 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (eng_fp_wdata[3]),
    .rdata (fp_rdata[3])
  );

  // Lookups win a bank, so an engine access in a busy cycle would be lost.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(lookup_access && |eng_fp_ce));
    end
  end

  // ==========================================================================
  // Edge 3: packet beside the bank access
  // ==========================================================================
  logic        valid3;
  logic        drop3;
  logic        read3;
  flt_packet_t packet3;
  logic        stage3_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid3 <= 1'b0;
      drop3  <= 1'b0;
      read3  <= 1'b0;
    end else begin
      valid3 <= valid2;
      drop3  <= drop2;
      read3  <= lookup_access;
    end
  end

  flt_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    packet3 <= packet2;
  end

  // ==========================================================================
  // Edge 4: slot compare
  // ==========================================================================
  logic [1:0][63:0] word;
  logic [7:0]       slot_hit;
  logic [7:0][2:0]  slot_age;

  // Slot w of a word is {valid, age[2:0], fp[11:0]} at bits 16w+15:16w.
  always_comb begin
    word[0] = packet3.b0[0] ? fp_rdata[1] : fp_rdata[0];
    word[1] = packet3.b1[0] ? fp_rdata[3] : fp_rdata[2];
    for (int t = 0; t < 2; t++) begin
      for (int w = 0; w < 4; w++) begin
        slot_hit[4*t+w] = read3 & word[t][16*w+15] & (word[t][16*w +: 12] == packet3.fp);
        slot_age[4*t+w] = word[t][16*w+12 +: 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid4      <= 1'b0;
      drop4       <= 1'b0;
      way_enable4 <= '0;
      fph_valid   <= 1'b0;
    end else begin
      valid4      <= valid3;
      drop4       <= drop3;
      way_enable4 <= slot_hit;
      fph_valid   <= read3;
    end
  end

  logic stage4_clk;

  flt_clock_gate u_gate_stage4 (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    packet4 <= packet3;
    age4    <= slot_age;
  end

  // ==========================================================================
  // Fingerprint read and hit records
  // ==========================================================================
  // The read record goes out one edge before the hit record, so the scanner
  // can hold a write to a bucket whose word a lookup has just read.
  assign fp_read_valid = read3;
  assign fp_read_b0    = packet3.b0;
  assign fp_read_b1    = packet3.b1;

  assign fph_b0   = packet4.b0;
  assign fph_b1   = packet4.b1;
  assign fph_hit0 = way_enable4[3:0];
  assign fph_hit1 = way_enable4[7:4];

endmodule
