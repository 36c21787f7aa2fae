// ============================================================================
// scan_shift_tb.sv   Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS    = 16;
  localparam int  MARGIN    = 256;
  localparam real PERIOD_NS = 4.0;

  logic         clk = 1'b0;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         res_valid;
  logic [39:0]  res_data;
  logic         evt_valid;
  logic [127:0] evt_data;

  flt_top dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .key_valid (1'b0),
    .key_data  (128'd0),
    .res_valid (res_valid),
    .res_data  (res_data),
    .evt_valid (evt_valid),
    .evt_ready (1'b0),
    .evt_data  (evt_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Chain table
  // ==========================================================================

  int length     [CHAINS];
  int inversions [CHAINS];
  int longest;

  task automatic read_chains();
    string  path;
    string  header;
    int     file;
    int     chain;
    int     chain_length;
    int     chain_inversions;
    bit     seen [CHAINS];

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    void'($fgets(header, file));
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_inversions) == 3) begin
      if (chain < 0 || chain >= CHAINS || seen[chain]) $fatal(1, "chain table: bad chain %0d", chain);
      seen[chain]       = 1;
      length[chain]     = chain_length;
      inversions[chain] = chain_inversions;
    end
    $fclose(file);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!seen[c]) $fatal(1, "chain table: chain %0d missing", c);
      if (length[c] < 1) $fatal(1, "chain table: chain %0d is empty", c);
      if (length[c] > longest) longest = length[c];
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Bit t of a chain's pattern enters before rising edge t and, after
  // length - 1 more edges, shows on scan_out until the next edge. Each chain
  // gets its own random pattern, so a wrong length or a crossed chain shows.
  bit pattern [CHAINS][$];
  int checked [CHAINS];
  int wrong   [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    int cycles;
    int passed;
    int bit_index;
    logic expected;

    read_chains();
    cycles = longest + MARGIN;
    for (int c = 0; c < CHAINS; c++) begin
      for (int t = 0; t <= cycles + 1; t++) pattern[c].push_back(1'($urandom_range(1, 0)));
      first_wrong[c] = -1;
    end

    scan_en = 1'b1;
    for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][1];

    for (int n = 1; n <= cycles; n++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        bit_index = n - length[c] + 1;
        if (bit_index >= 1) begin
          expected = pattern[c][bit_index] ^ 1'(inversions[c] % 2);
          checked[c]++;
          if (scan_out[c] !== expected) begin
            wrong[c]++;
            if (first_wrong[c] < 0) first_wrong[c] = n;
          end
        end
        scan_in[c] = pattern[c][n + 1];
      end
    end

    // ========================================================================
    // Report
    // ========================================================================
    passed = 0;
    $display("chain  length  inversions  checked  wrong  first wrong edge");
    for (int c = 0; c < CHAINS; c++) begin
      $display("%5d %7d %11d %8d %6d %17s", c, length[c], inversions[c], checked[c], wrong[c],
               first_wrong[c] < 0 ? "-" : $sformatf("%0d", first_wrong[c]));
      if (wrong[c] == 0 && checked[c] >= MARGIN) passed++;
    end
    $display("FIGURE scan_chains_ok %0d", passed);
    if (passed != CHAINS) $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains shift", passed, CHAINS);
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
