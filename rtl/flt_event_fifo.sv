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
  // evt_ready and evt_push arrive late in the cycle, so they only enable
  // registers and select among precomputed counts. Data selects come from
  // registers alone.
  logic [2:0] head;
  logic [2:0] tail;
  logic [2:0] count;
  logic       pop;
  logic       out_free;
  logic       ring_empty;
  logic       out_load;
  logic       ring_write;
  logic [2:0] head_next;
  logic [2:0] tail_next;
  logic [3:0] free_base;
  logic [2:0] count_taken;
  logic [2:0] count_kept;

  assign pop        = evt_valid & evt_ready;
  assign out_free   = ~evt_valid | evt_ready;
  assign ring_empty = (count == 3'd0);
  assign out_load   = out_free & (~ring_empty | evt_push);
  assign ring_write = evt_push & ~(out_free & ring_empty);
  assign head_next  = (head == 3'(RING - 1)) ? 3'd0 : head + 3'd1;
  assign tail_next  = (tail == 3'(RING - 1)) ? 3'd0 : tail + 3'd1;
  assign free_base  = 4'd8 - {1'b0, count} - {3'b000, evt_valid};

  // Ring fill when the output register is, or is not, free in this cycle
  always_comb begin
    count_taken = count;
    count_kept  = count;
    if (!ring_empty) begin
      count_taken = count - 3'd1 + {2'b00, evt_push};
    end
    if (evt_valid) begin
      count_kept = count + {2'b00, evt_push};
    end else if (!ring_empty) begin
      count_kept = count - 3'd1 + {2'b00, evt_push};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head      <= '0;
      tail      <= '0;
      count     <= '0;
      evt_valid <= 1'b0;
      evt_free  <= 4'd8;
    end else begin
      if (out_free && !ring_empty) begin
        head <= head_next;
      end
      if (ring_write) begin
        tail <= tail_next;
      end
      count     <= evt_ready ? count_taken : count_kept;
      evt_valid <= out_load | (evt_valid & ~evt_ready);
      case ({evt_push, pop})
        2'b10:   evt_free <= free_base - 4'd1;
        2'b01:   evt_free <= free_base + 4'd1;
        default: evt_free <= free_base;
      endcase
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

    // The entry at the tail also loads when the push goes straight to the
    // output register, which is harmless because the tail does not move.
    // This keeps evt_ready off the gate's enable.
    flt_clock_gate u_gate (
      .clk         (clk),
      .enable      (evt_push && tail == 3'(e)),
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

  // The gate opens whenever there is something to load, and evt_ready only
  // selects between loading and holding. evt_ready arrives 462 ps into the
  // cycle, too late for a clock gate's enable.
  logic out_candidate;

  assign out_candidate = ~ring_empty | evt_push;

  flt_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_candidate),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_free) begin
      evt_data <= ring_empty ? evt_push_data : entry[head];
    end
  end

endmodule
