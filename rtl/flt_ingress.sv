// ============================================================================
// flt_ingress.sv   Key input register and key pipeline to the hash
// ============================================================================
module flt_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         key_valid,
  input  logic [127:0] key_data,
  input  logic         epoch,
  output logic         valid0,
  output logic         valid1,
  output logic [111:0] key0,
  output logic         valid2,
  output logic         drop2,
  output logic         is_config2,
  output logic [6:0]   opcode2,
  output logic         epoch2,
  output logic [111:0] key2
);

  // ==========================================================================
  // Edge 0: key input register
  // ==========================================================================
  logic       previous_valid;
  logic       drop0;
  logic       is_config0;
  logic [6:0] opcode0;

  // A packet right behind another is dropped and travels on as a drop
  // token, so that the protocol error counter sees it in packet order.
  always_ff @(posedge clk) begin
    if (rst) begin
      previous_valid <= 1'b0;
      valid0         <= 1'b0;
      drop0          <= 1'b0;
    end else begin
      previous_valid <= key_valid;
      valid0         <= key_valid & ~previous_valid;
      drop0          <= key_valid & previous_valid;
    end
  end

  always_ff @(posedge clk) begin
    is_config0 <= key_data[127];
    opcode0    <= key_data[126:120];
    key0       <= key_data[111:0];
  end

  // ==========================================================================
  // Edge 1
  // ==========================================================================
  logic         drop1;
  logic         is_config1;
  logic [6:0]   opcode1;
  logic         epoch1;
  logic [111:0] key1;
  logic         stage1_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      drop1  <= 1'b0;
    end else begin
      valid1 <= valid0;
      drop1  <= drop0;
    end
  end

  flt_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (valid0),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  // The epoch is taken at the edge at which the hash mixes in the seeds.
  always_ff @(posedge stage1_clk) begin
    is_config1 <= is_config0;
    opcode1    <= opcode0;
    epoch1     <= epoch;
    key1       <= key0;
  end

  // ==========================================================================
  // Edge 2
  // ==========================================================================
  logic stage2_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
      drop2  <= 1'b0;
    end else begin
      valid2 <= valid1;
      drop2  <= drop1;
    end
  end

  flt_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    is_config2 <= is_config1;
    opcode2    <= opcode1;
    epoch2     <= epoch1;
    key2       <= key1;
  end

endmodule
