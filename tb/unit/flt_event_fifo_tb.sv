// ============================================================================
// flt_event_fifo_tb.sv   Unit testbench of the event FIFO port rules
// ============================================================================

`timescale 1ns/1ps

module flt_event_fifo_tb;

  logic         clk;
  logic         rst;
  logic         evt_push;
  logic [127:0] evt_push_data;
  logic [3:0]   evt_free;
  logic         evt_valid;
  logic         evt_ready;
  logic [127:0] evt_data;

  flt_event_fifo dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .evt_push      (evt_push),
    .evt_push_data (evt_push_data),
    .evt_free      (evt_free),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_data      (evt_data)
  );

  initial clk = 1'b0;
  always #0.42 clk = ~clk;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  logic [127:0] expected [$];
  logic [127:0] held_data;
  logic         held_valid;
  int           errors;
  int           transfers;
  int           pushes;
  int           full_cycles;
  int           corrupt;

  function automatic void fail(string text);
    errors++;
    if (errors <= 5) $display("UNIT FAIL at %0t: %s", $time, text);
  endfunction

  // Inputs change after the edge, checks are made just before the next one.
  task automatic step(int push_percent, int ready_percent);
    @(negedge clk);
    evt_push      = (evt_free != 4'd0) && ($urandom_range(99, 0) < push_percent);
    evt_push_data = {$urandom, $urandom, $urandom, $urandom};
    evt_ready     = ($urandom_range(99, 0) < ready_percent);
    @(posedge clk);
    #0.01;
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      // Once offered, an event stays offered and unchanged until taken
      if (held_valid && !evt_valid) fail("evt_valid fell before the transfer");
      if (held_valid && evt_data !== held_data) fail("evt_data changed before the transfer");
      if (evt_free != 4'd8 - 4'(expected.size())) begin
        fail($sformatf("evt_free %0d with %0d events held", evt_free, expected.size()));
      end
      if (evt_valid !== (expected.size() != 0)) fail("evt_valid does not match the fill");
      if (evt_valid && evt_ready) begin
        if (evt_data !== expected[0] ^ 128'(corrupt)) fail("events out of order or corrupted");
        void'(expected.pop_front());
        transfers++;
      end
      if (evt_push) begin
        expected.push_back(evt_push_data);
        pushes++;
      end
      if (expected.size() > 8) fail("more than 8 events held");
      if (expected.size() == 8) full_cycles++;
      held_valid <= evt_valid & ~evt_ready;
      held_data  <= evt_data;
    end else begin
      expected.delete();
      held_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = 0;
    errors        = 0;
    transfers     = 0;
    pushes        = 0;
    full_cycles   = 0;
    rst           = 1'b1;
    evt_push      = 1'b0;
    evt_ready     = 1'b0;
    evt_push_data = '0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // Host stalled: the FIFO fills to 8 and holds
    repeat (40) step(80, 0);
    // Host fast, engine slow; then both random; then a slow host
    repeat (400) step(30, 100);
    repeat (4000) step(60, 60);
    repeat (2000) step(90, 20);

    // Reset with events held, then traffic in the first cycle after it
    @(negedge clk);
    rst      = 1'b1;
    evt_push = 1'b0;
    @(negedge clk);
    rst = 1'b0;
    @(posedge clk);
    #0.01;
    if (evt_valid || evt_free != 4'd8) fail("reset left events behind");
    repeat (2000) step(70, 50);

    $display("unit event FIFO: %0d pushes, %0d transfers, %0d cycles full", pushes, transfers, full_cycles);
    if (full_cycles == 0) fail("the FIFO never filled");
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL %0d errors", errors);
    $finish;
  end

endmodule
