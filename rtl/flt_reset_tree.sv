// ============================================================================
// flt_reset_tree.sv   Registered reset fan-out, one register per region
// ============================================================================
module flt_reset_tree #(
  parameter int REGIONS = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic [REGIONS-1:0] rst
);

  logic rst_port;

  // Port register
  always_ff @(posedge clk) begin
    rst_port <= ~rst_n;
  end

  // Fan-out registers
  // Every region gets its own register, so all regions leave reset at the
  // same edge (depth 2). They must not be merged by synthesis.
  always_ff @(posedge clk) begin
    rst <= {REGIONS{rst_port}};
  end

endmodule
