// ============================================================================
// flt_way.sv   One way tile: two key banks and comparator
// ============================================================================
module flt_way
  import flt_pkg::*;
#(
  parameter int SUBTABLE = 0,
  parameter int WAY      = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  flt_cmd_t     cmd,
  output logic         match,
  output logic [15:0]  action,
  output logic [127:0] rb_data
);

  localparam int TILE = 4 * SUBTABLE + WAY;

  // ==========================================================================
  // Banks
  // ==========================================================================
  // The high bank holds key[111:48] and the low bank {key[47:0], action} of
  // bucket 2n in bits 63:0 and of bucket 2n+1 in bits 127:64 of word n.
  logic         selected;
  logic         bank_we;
  logic [7:0]   bank_addr;
  logic         bank_half;
  logic [127:0] high_word;
  logic [127:0] low_word;

  assign selected  = cmd.en[TILE];
  assign bank_we   = selected & cmd.write;
  assign bank_addr = (SUBTABLE == 0) ? cmd.addr0 : cmd.addr1;
  assign bank_half = (SUBTABLE == 0) ? cmd.half0 : cmd.half1;

  flt_sram_256x128 u_bank_high (
    .clk   (clk),
    .ce    (selected),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (cmd.wdata_high),
    .rdata (high_word)
  );

  flt_sram_256x128 u_bank_low (
    .clk   (clk),
    .ce    (selected),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (cmd.wdata_low),
    .rdata (low_word)
  );

  // ==========================================================================
  // Edge 6: local copy of the command
  // ==========================================================================
  logic         read;
  logic         readback;
  logic         half;
  logic         other;
  logic [111:0] key;
  logic         command_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read     <= 1'b0;
      readback <= 1'b0;
    end else begin
      read     <= selected & ~cmd.write;
      readback <= selected & ~cmd.write & cmd.rb_valid & (cmd.rb_tile == TILE[2:0]);
    end
  end

  flt_clock_gate u_gate_command (
    .clk         (clk),
    .enable      (selected),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    half  <= bank_half;
    other <= cmd.rb_other;
    key   <= cmd.key;
  end

  // ==========================================================================
  // Edge 7: half select and compare
  // ==========================================================================
  logic [63:0] high_half;
  logic [63:0] low_half;
  logic [63:0] high_other;
  logic [63:0] low_other;
  logic        equal;

  assign high_half  = half ? high_word[127:64] : high_word[63:0];
  assign low_half   = half ? low_word[127:64] : low_word[63:0];
  assign high_other = half ? high_word[63:0] : high_word[127:64];
  assign low_other  = half ? low_word[63:0] : low_word[127:64];
  assign equal      = ({high_half, low_half[63:16]} == key);

  always_ff @(posedge clk) begin
    if (rst) begin
      match <= 1'b0;
    end else begin
      match <= read & equal;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      action <= low_half[15:0];
    end
  end

  // ==========================================================================
  // Edge 7: read-back register
  // ==========================================================================
  // Only the addressed tile drives the read-back bus, which the spine ORs.
  logic         readback_valid;
  logic [127:0] readback_word;
  logic         readback_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      readback_valid <= 1'b0;
    end else begin
      readback_valid <= readback;
    end
  end

  flt_clock_gate u_gate_readback (
    .clk         (clk),
    .enable      (readback),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    readback_word <= other ? {high_other, low_other} : {high_half, low_half};
  end

  assign rb_data = readback_valid ? readback_word : 128'h0;

endmodule
