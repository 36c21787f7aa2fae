// ============================================================================
// flt_event_fifo.sv   Eight-entry event FIFO to the host port
// ============================================================================
module flt_event_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Engine side
  input  logic         evt_push,
  input  logic [127:0] evt_push_data,
  output logic [3:0]   evt_free,

  // Event port
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [127:0] evt_data
);

  // The output register is the oldest entry and the ring behind it holds
  // the other seven, so evt_data comes straight from a register.
  localparam int RING = 7;

  // ==========================================================================
  // Control
  // ==========================================================================
  logic [2:0] head;
  logic [2:0] tail;
  logic [2:0] count;
  logic       pop;
  logic       out_free;
  logic       out_from_ring;
  logic       out_from_push;
  logic       out_load;
  logic       ring_write;
  logic [2:0] head_next;
  logic [2:0] tail_next;

  assign pop           = evt_valid & evt_ready;
  assign out_free      = ~evt_valid | pop;
  assign out_from_ring = out_free & (count != 3'd0);
  assign out_from_push = out_free & (count == 3'd0) & evt_push;
  assign out_load      = out_from_ring | out_from_push;
  assign ring_write    = evt_push & ~out_from_push;
  assign head_next     = (head == 3'(RING - 1)) ? 3'd0 : head + 3'd1;
  assign tail_next     = (tail == 3'(RING - 1)) ? 3'd0 : tail + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      head      <= '0;
      tail      <= '0;
      count     <= '0;
      evt_valid <= 1'b0;
      evt_free  <= 4'd8;
    end else begin
      if (out_from_ring) begin
        head <= head_next;
      end
      if (ring_write) begin
        tail <= tail_next;
      end
      count     <= count + {2'b00, ring_write} - {2'b00, out_from_ring};
      evt_valid <= out_load | (evt_valid & ~pop);
      evt_free  <= 4'd8 - ({1'b0, count} + {3'b000, ring_write} - {3'b000, out_from_ring})
                        - {3'b000, out_load | (evt_valid & ~pop)};
    end
  end

  // The engine pushes only while evt_free is not zero.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(evt_push && evt_free == 4'd0));
    end
  end

  // ==========================================================================
  // Ring entries
  // ==========================================================================
  logic [RING-1:0][127:0] entry;

  for (genvar e = 0; e < RING; e++) begin : g_entry
    logic entry_clk;

    flt_clock_gate u_gate (
      .clk         (clk),
      .enable      (ring_write && tail == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [127:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= evt_push_data;
    end

    assign entry[e] = stored;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  logic out_clk;

  flt_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    evt_data <= out_from_ring ? entry[head] : evt_push_data;
  end

endmodule
