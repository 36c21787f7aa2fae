// ============================================================================
// flt_stash.sv   Flip-flop stash with lookup and engine compare
// ============================================================================
module flt_stash
  import flt_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // Lookup compare
  input  logic                                lookup_valid6,
  input  logic [111:0]                        lookup_key6,
  output logic                                st_any8,
  output logic                                st_multiple8,
  output logic [STASH_INDEX_BITS-1:0]         st_index8,
  output logic [15:0]                         st_action8,
  output logic [2:0]                          st_age8,
  output logic                                st_match_valid,
  output logic [STASH_DEPTH-1:0]              st_match,
  output logic                                sth_valid,
  output logic [STASH_DEPTH-1:0]              sth_hit,

  // Engine compare
  input  logic [111:0]                        eng_st_key,
  output logic [STASH_DEPTH-1:0]              eng_st_match,

  // Engine entry write
  input  logic                                eng_st_we,
  input  logic [STASH_INDEX_BITS-1:0]         eng_st_index,
  input  logic                                eng_st_valid,
  input  logic [2:0]                          eng_st_age,
  input  logic [15:0]                         eng_st_action,

  // Engine age write
  input  logic                                eng_st_age_we,
  input  logic [STASH_INDEX_BITS-1:0]         eng_st_age_index,
  input  logic [2:0]                          eng_st_age_value,

  // Engine read
  output logic [STASH_DEPTH-1:0]              st_entry_valid,
  output logic [STASH_DEPTH-1:0][2:0]         st_entry_age,
  input  logic [STASH_INDEX_BITS-1:0]         eng_st_rd_index,
  output logic [111:0]                        st_rd_key,
  output logic [15:0]                         st_rd_action
);

  // ==========================================================================
  // Entries
  // ==========================================================================
  logic [STASH_DEPTH-1:0]         entry_write;
  logic [STASH_DEPTH-1:0]         entry_clk;
  logic [STASH_DEPTH-1:0][111:0]  entry_key;
  logic [STASH_DEPTH-1:0][15:0]   entry_action;

  for (genvar e = 0; e < STASH_DEPTH; e++) begin : g_entry
    logic         valid;
    logic [2:0]   age;
    logic [111:0] key;
    logic [15:0]  action;

    assign entry_write[e] = eng_st_we & (eng_st_index == e[STASH_INDEX_BITS-1:0]);

    // Valid and age
    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else if (entry_write[e]) begin
        valid <= eng_st_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (entry_write[e]) begin
        age <= eng_st_age;
      end else if (eng_st_age_we && eng_st_age_index == e[STASH_INDEX_BITS-1:0]) begin
        age <= eng_st_age_value;
      end
    end

    // Key and action
    flt_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      key    <= eng_st_key;
      action <= eng_st_action;
    end

    assign st_entry_valid[e] = valid;
    assign st_entry_age[e]   = age;
    assign entry_key[e]      = key;
    assign entry_action[e]   = action;
  end

  // ==========================================================================
  // Edge 7: lookup compare
  // ==========================================================================
  logic                   lookup_valid7;
  logic [STASH_DEPTH-1:0] lookup_match7;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid7 <= 1'b0;
      lookup_match7 <= '0;
    end else begin
      lookup_valid7 <= lookup_valid6;
      for (int e = 0; e < STASH_DEPTH; e++) begin
        lookup_match7[e] <= lookup_valid6 & st_entry_valid[e] & (entry_key[e] == lookup_key6);
      end
    end
  end

  // The scanner counts these matches as stash hits one edge before sth_hit,
  // because the lookup reads the entry's age in the same cycle.
  assign st_match_valid = lookup_valid7;
  assign st_match       = lookup_match7;

  // ==========================================================================
  // Edge 8: first hit
  // ==========================================================================
  logic [STASH_DEPTH-1:0]      first;
  logic [STASH_DEPTH-1:0]      earlier;
  logic [15:0]                 first_action;
  logic [2:0]                  first_age;
  logic [STASH_INDEX_BITS-1:0] first_index;

  always_comb begin
    earlier      = '0;
    first_action = '0;
    first_age    = '0;
    first_index  = '0;
    for (int e = 0; e < STASH_DEPTH; e++) begin
      first[e] = lookup_match7[e] & ~(|earlier);
      earlier[e] = lookup_match7[e];
      first_action = first_action | (entry_action[e] & {16{first[e]}});
      first_age    = first_age | (st_entry_age[e] & {3{first[e]}});
      first_index  = first_index | (e[STASH_INDEX_BITS-1:0] & {STASH_INDEX_BITS{first[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      st_any8      <= 1'b0;
      st_multiple8 <= 1'b0;
      sth_valid    <= 1'b0;
      sth_hit      <= '0;
    end else begin
      st_any8      <= |lookup_match7;
      st_multiple8 <= |(lookup_match7 & ~first);
      sth_valid    <= lookup_valid7;
      sth_hit      <= lookup_match7;
    end
  end

  always_ff @(posedge clk) begin
    st_index8  <= first_index;
    st_action8 <= first_action;
    st_age8    <= first_age;
  end

  // ==========================================================================
  // Engine compare and read
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      eng_st_match <= '0;
    end else begin
      for (int e = 0; e < STASH_DEPTH; e++) begin
        eng_st_match[e] <= st_entry_valid[e] & (entry_key[e] == eng_st_key);
      end
    end
  end

  always_comb begin
    st_rd_key    = '0;
    st_rd_action = '0;
    for (int e = 0; e < STASH_DEPTH; e++) begin
      if (eng_st_rd_index == e[STASH_INDEX_BITS-1:0]) begin
        st_rd_key    = entry_key[e];
        st_rd_action = entry_action[e];
      end
    end
  end

endmodule
