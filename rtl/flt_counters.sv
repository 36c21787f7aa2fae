// ============================================================================
// flt_counters.sv   Statistics counters, occupancy and queue peak
// ============================================================================
module flt_counters
  import flt_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // Pipeline pulses
  input  logic                        count_lookup,
  input  logic                        count_hit,
  input  logic                        count_miss,
  input  logic                        count_protocol,
  input  logic                        count_learn_drop,

  // Engine pulses
  input  logic                        cnt_learn,
  input  logic                        cnt_learn_drop_epoch,
  input  logic                        cnt_learn_fail,
  input  logic                        cnt_age_out,
  input  logic                        cnt_refresh,
  input  logic                        cnt_busy,
  input  logic                        occupancy_up,
  input  logic                        occupancy_down,
  input  logic [3:0]                  queue_fill,

  // Clear and values
  input  logic [COUNTERS-1:0]         clear,
  output logic [COUNTERS-1:0][31:0]   value
);

  // ==========================================================================
  // Event counters
  // ==========================================================================
  // An increment in the cycle of a clear is kept, so no event is lost.
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    if (c != int'(REG_OCCUPANCY) && c != int'(REG_QUEUE_PEAK)) begin : g_event
      logic [1:0]  increment;
      logic [31:0] count;

      always_comb begin
        case (c)
          int'(REG_LOOKUPS):         increment = {1'b0, count_lookup};
          int'(REG_HITS):            increment = {1'b0, count_hit};
          int'(REG_MISSES):          increment = {1'b0, count_miss};
          int'(REG_LEARNS):          increment = {1'b0, cnt_learn};
          int'(REG_LEARN_DROPS):     increment = {1'b0, count_learn_drop} + {1'b0, cnt_learn_drop_epoch};
          int'(REG_LEARN_FAILURES):  increment = {1'b0, cnt_learn_fail};
          int'(REG_AGE_OUTS):        increment = {1'b0, cnt_age_out};
          int'(REG_PROTOCOL_ERRORS): increment = {1'b0, count_protocol};
          int'(REG_ENGINE_BUSY):     increment = {1'b0, cnt_busy};
          int'(REG_REFRESHES):       increment = {1'b0, cnt_refresh};
          default:                   increment = 2'd0;
        endcase
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          count <= '0;
        end else if (clear[c]) begin
          count <= {30'h0, increment};
        end else begin
          count <= count + {30'h0, increment};
        end
      end

      assign value[c] = count;
    end
  end

  // ==========================================================================
  // Occupancy
  // ==========================================================================
  logic [31:0] occupancy;

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
    end else if (occupancy_up && !occupancy_down) begin
      occupancy <= occupancy + 32'd1;
    end else if (occupancy_down && !occupancy_up) begin
      occupancy <= occupancy - 32'd1;
    end
  end

  assign value[int'(REG_OCCUPANCY)] = occupancy;

  // ==========================================================================
  // Queue peak
  // ==========================================================================
  logic [3:0] peak;

  always_ff @(posedge clk) begin
    if (rst) begin
      peak <= '0;
    end else if (clear[int'(REG_QUEUE_PEAK)] || queue_fill > peak) begin
      peak <= queue_fill;
    end
  end

  assign value[int'(REG_QUEUE_PEAK)] = {28'h0, peak};

endmodule
