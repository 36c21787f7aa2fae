// ============================================================================
// flt_command.sv   Key bank command register shared by lookups and engine
// ============================================================================
module flt_command
  import flt_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Stage 4 packet
  input  logic             valid4,
  input  logic             drop4,
  input  flt_packet_t      packet4,
  input  logic [7:0]       way_enable4,
  input  logic [7:0][2:0]  age4,

  // Engine command
  input  logic             eng_cmd_valid,
  input  flt_cmd_t         eng_cmd,
  output logic             eng_cmd_grant,

  // Command register
  output flt_cmd_t         cmd,

  // Stage 5 packet
  output logic             valid5,
  output logic             drop5,
  output logic             issued5,
  output flt_packet_t      packet5,
  output logic [7:0][2:0]  age5
);

  // ==========================================================================
  // Arbitration
  // ==========================================================================
  // A lookup with a fingerprint hit always takes the register. Lookups are at
  // least two cycles apart, so the engine waits one cycle at most.
  logic lookup_command;
  logic engine_load;
  logic load;
  logic write_load;

  assign lookup_command = valid4 & ~packet4.is_config & (|way_enable4);
  assign eng_cmd_grant  = ~lookup_command;
  assign engine_load    = eng_cmd_valid & ~lookup_command;
  assign load           = lookup_command | engine_load;
  assign write_load     = engine_load & eng_cmd.write;

  // ==========================================================================
  // Edge 5: command register
  // ==========================================================================
  logic [7:0]   cmd_en;
  logic         cmd_write;
  logic         cmd_rb_valid;
  logic         cmd_engine;
  logic [7:0]   cmd_addr0;
  logic         cmd_half0;
  logic [7:0]   cmd_addr1;
  logic         cmd_half1;
  logic [111:0] cmd_key;
  logic [2:0]   cmd_rb_tile;
  logic         cmd_rb_other;
  logic [127:0] cmd_wdata_high;
  logic [127:0] cmd_wdata_low;
  logic         address_clk;
  logic         write_clk;

  flt_clock_gate u_gate_address (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  flt_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Enables and kinds
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_en       <= '0;
      cmd_write    <= 1'b0;
      cmd_rb_valid <= 1'b0;
      cmd_engine   <= 1'b0;
    end else if (lookup_command) begin
      cmd_en       <= way_enable4;
      cmd_write    <= 1'b0;
      cmd_rb_valid <= 1'b0;
      cmd_engine   <= 1'b0;
    end else begin
      cmd_en       <= engine_load ? eng_cmd.en : 8'h00;
      cmd_write    <= engine_load & eng_cmd.write;
      cmd_rb_valid <= engine_load & eng_cmd.rb_valid;
      cmd_engine   <= engine_load;
    end
  end

  // Address, key and read-back select
  always_ff @(posedge address_clk) begin
    if (lookup_command) begin
      cmd_addr0    <= packet4.b0[8:1];
      cmd_half0    <= packet4.b0[0];
      cmd_addr1    <= packet4.b1[8:1];
      cmd_half1    <= packet4.b1[0];
      cmd_key      <= packet4.key;
      cmd_rb_tile  <= 3'd0;
      cmd_rb_other <= 1'b0;
    end else begin
      cmd_addr0    <= eng_cmd.addr0;
      cmd_half0    <= eng_cmd.half0;
      cmd_addr1    <= eng_cmd.addr1;
      cmd_half1    <= eng_cmd.half1;
      cmd_key      <= eng_cmd.key;
      cmd_rb_tile  <= eng_cmd.rb_tile;
      cmd_rb_other <= eng_cmd.rb_other;
    end
  end

  // Write data
  always_ff @(posedge write_clk) begin
    cmd_wdata_high <= eng_cmd.wdata_high;
    cmd_wdata_low  <= eng_cmd.wdata_low;
  end

  assign cmd.en         = cmd_en;
  assign cmd.write      = cmd_write;
  assign cmd.addr0      = cmd_addr0;
  assign cmd.half0      = cmd_half0;
  assign cmd.addr1      = cmd_addr1;
  assign cmd.half1      = cmd_half1;
  assign cmd.key        = cmd_key;
  assign cmd.wdata_high = cmd_wdata_high;
  assign cmd.wdata_low  = cmd_wdata_low;
  assign cmd.rb_tile    = cmd_rb_tile;
  assign cmd.rb_other   = cmd_rb_other;
  assign cmd.rb_valid   = cmd_rb_valid;
  assign cmd.engine     = cmd_engine;

  // ==========================================================================
  // Edge 5: packet
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      valid5  <= 1'b0;
      drop5   <= 1'b0;
      issued5 <= 1'b0;
    end else begin
      valid5  <= valid4;
      drop5   <= drop4;
      issued5 <= lookup_command;
    end
  end

  logic stage5_clk;

  flt_clock_gate u_gate_stage5 (
    .clk         (clk),
    .enable      (valid4),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    packet5 <= packet4;
    age5    <= age4;
  end

endmodule
