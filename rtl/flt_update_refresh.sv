// ============================================================================
// flt_update_refresh.sv   Refresh queue with merging and age writes
// ============================================================================
module flt_update_refresh
  import flt_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               init_done,

  // Refresh requests, edge 9
  input  logic                               lk_valid,
  input  logic                               lk_refresh,
  input  logic [12:0]                        lk_loc,
  input  logic [11:0]                        lk_fp,

  // Buckets held by the other units
  input  logic                               main_active,
  input  logic [8:0]                         main_b0,
  input  logic [8:0]                         main_b1,
  input  logic                               head_valid,
  input  logic [8:0]                         head_b0,
  input  logic [8:0]                         head_b1,
  input  logic                               scan_held,
  input  logic                               scan_start,
  input  logic                               scan_subtable,
  input  logic [8:0]                         scan_bucket,

  // Bucket held by the refresh unit
  output logic                               held,
  output logic                               held_subtable,
  output logic [8:0]                         held_bucket,
  output logic                               active,
  output logic                               empty,

  // Queued refreshes at the scanner position
  input  logic [STASH_INDEX_BITS-1:0]        query_entry,
  output logic [3:0]                         query_ways,
  output logic                               query_stash,

  // Fingerprint banks
  output logic                               fp_request,
  output logic                               fp_write,
  output logic [1:0]                         fp_bank,
  output logic [7:0]                         fp_address,
  output logic [63:0]                        fp_wdata,
  input  logic                               fp_grant,
  input  logic [3:0][63:0]                   fp_rdata,

  // Stash ages
  input  logic [STASH_DEPTH-1:0]             st_valid,
  input  logic [STASH_DEPTH-1:0][2:0]        st_age,
  input  logic                               st_age_grant,
  output logic                               st_age_write,
  output logic [STASH_INDEX_BITS-1:0]        st_age_index,

  output logic                               count_refresh
);

  // A refresh takes two cycles at least and requests come two cycles apart
  // at most, so six finished refreshes cover the last 12 cycles.
  localparam int WINDOW     = 6;
  localparam int ENTRY_BITS = $clog2(STASH_DEPTH);

  typedef enum logic [2:0] {
    IDLE,
    START,
    READ,
    TAKE,
    WRITE
  } state_t;

  state_t state;

  // ==========================================================================
  // Queue
  // ==========================================================================
  logic [REFRESH_DEPTH-1:0]        valid;
  logic [REFRESH_DEPTH-1:0][12:0]  location;
  logic [REFRESH_DEPTH-1:0][11:0]  fingerprint;
  logic [1:0]                      head;
  logic [1:0]                      tail;
  logic [12:0]                     current;
  logic [11:0]                     current_fp;
  logic [WINDOW-1:0][12:0]         finished;
  logic [WINDOW-1:0][3:0]          finished_time;
  logic                            merge;
  logic                            push;
  logic                            take;
  logic                            done;

  always_comb begin
    merge = (state != IDLE) & (current == lk_loc);
    for (int e = 0; e < REFRESH_DEPTH; e++) begin
      merge = merge | (valid[e] & (location[e] == lk_loc));
    end
    for (int i = 0; i < WINDOW; i++) begin
      merge = merge | ((finished_time[i] != 4'd0) & (finished[i] == lk_loc));
    end
  end

  // A request that finds the queue full is dropped, so the slot may age
  // one step more.
  assign push = lk_valid & lk_refresh & ~merge & ~valid[tail];
  assign take = (state == IDLE) & valid[head] & init_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      head  <= '0;
      tail  <= '0;
    end else begin
      if (push) begin
        valid[tail] <= 1'b1;
        tail        <= tail + 2'd1;
      end
      if (take) begin
        valid[head] <= 1'b0;
        head        <= head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      location[tail]    <= lk_loc;
      fingerprint[tail] <= lk_fp;
    end
    if (take) begin
      current    <= location[head];
      current_fp <= fingerprint[head];
    end
  end

  // Finished refreshes, merged for a few more cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      finished_time <= '0;
    end else begin
      for (int i = 0; i < WINDOW; i++) begin
        if (finished_time[i] != 4'd0) begin
          finished_time[i] <= finished_time[i] - 4'd1;
        end
      end
      if (done) begin
        finished_time[0] <= 4'(FINISHED_WINDOW);
        for (int i = 1; i < WINDOW; i++) begin
          finished_time[i] <= (finished_time[i-1] != 4'd0) ? finished_time[i-1] - 4'd1 : 4'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      finished[0] <= current;
      for (int i = 1; i < WINDOW; i++) begin
        finished[i] <= finished[i-1];
      end
    end
  end

  assign empty = ~(|valid);

  // ==========================================================================
  // Scanner query
  // ==========================================================================
  // Queued, current and recently finished refreshes count as refreshed.
  always_comb begin
    query_ways  = 4'h0;
    query_stash = 1'b0;
    for (int e = 0; e < REFRESH_DEPTH; e++) begin
      if (valid[e] && !location[e][12] && location[e][11] == scan_subtable && location[e][10:2] == scan_bucket) begin
        query_ways[location[e][1:0]] = 1'b1;
      end
      if (valid[e] && location[e][12] && location[e][4:0] == query_entry) begin
        query_stash = 1'b1;
      end
    end
    if (state != IDLE && !current[12] && current[11] == scan_subtable && current[10:2] == scan_bucket) begin
      query_ways[current[1:0]] = 1'b1;
    end
    if (state != IDLE && current[12] && current[4:0] == query_entry) begin
      query_stash = 1'b1;
    end
    for (int i = 0; i < WINDOW; i++) begin
      if (finished_time[i] != 4'd0 && !finished[i][12] && finished[i][11] == scan_subtable && finished[i][10:2] == scan_bucket) begin
        query_ways[finished[i][1:0]] = 1'b1;
      end
      if (finished_time[i] != 4'd0 && finished[i][12] && finished[i][4:0] == query_entry) begin
        query_stash = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Refresh
  // ==========================================================================
  logic        current_stash;
  logic        subtable;
  logic [8:0]  bucket;
  logic [1:0]  way;
  logic [4:0]  entry;
  logic        conflict;
  logic [63:0] read_word;
  logic [15:0] read_slot;
  logic [63:0] new_word;
  logic        stash_fresh;

  assign current_stash = current[12];
  assign subtable      = current[11];
  assign bucket        = current[10:2];
  assign way           = current[1:0];
  assign entry         = current[4:0];

  // The bucket waits while the sequencer or the scanner holds it, while the
  // scanner starts on it, and while the queue head waits for it.
  assign conflict = (main_active & ~subtable & (main_b0 == bucket))
                  | (main_active & subtable & (main_b1 == bucket))
                  | (head_valid & ~subtable & (head_b0 == bucket))
                  | (head_valid & subtable & (head_b1 == bucket))
                  | ((scan_held | scan_start) & (scan_subtable == subtable) & (scan_bucket == bucket));

  assign read_word = fp_rdata[{subtable, bucket[0]}];
  assign read_slot = read_word[16*way +: 16];

  logic [63:0] fresh_word;

  // The age is cleared through a constant part-select per way, because a
  // variable part-select as a target becomes a negative-offset select in
  // the synthesized netlist, which Verilator reads as zero.
  always_comb begin
    fresh_word = read_word;
    for (int w = 0; w < 4; w++) begin
      if (way == 2'(w)) begin
        fresh_word[16*w+12 +: 3] = 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == TAKE) begin
      new_word <= fresh_word;
    end
  end

  // A stash refresh is one age write, and needs no bank.
  assign stash_fresh  = ~st_valid[entry[ENTRY_BITS-1:0]] | (st_age[entry[ENTRY_BITS-1:0]] == 3'd0);
  assign st_age_write = (state == START) & current_stash & st_age_grant & ~stash_fresh;
  assign st_age_index = entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= START;
          end
        end
        START: begin
          if (current_stash) begin
            if (st_age_grant) begin
              state <= IDLE;
            end
          end else if (!conflict) begin
            state <= READ;
          end
        end
        READ: begin
          if (fp_grant) begin
            state <= TAKE;
          end
        end
        TAKE: begin
          // Write only a slot that still holds the entry with a nonzero age.
          if (read_slot[15] && read_slot[11:0] == current_fp && read_slot[14:12] != 3'd0) begin
            state <= WRITE;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          if (fp_grant) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign done = ((state == START) & current_stash & st_age_grant)
              | (state == TAKE & ~(read_slot[15] & (read_slot[11:0] == current_fp) & (read_slot[14:12] != 3'd0)))
              | ((state == WRITE) & fp_grant);

  assign count_refresh = ((state == START) & st_age_write) | ((state == WRITE) & fp_grant);

  assign held          = (state == READ) | (state == TAKE) | (state == WRITE);
  assign held_subtable = subtable;
  assign held_bucket   = bucket;
  assign active        = (state != IDLE);

  // ==========================================================================
  // Bank requests
  // ==========================================================================
  assign fp_request = (state == READ) | (state == WRITE);
  assign fp_write   = (state == WRITE);
  assign fp_bank    = {subtable, bucket[0]};
  assign fp_address = bucket[8:1];
  assign fp_wdata   = new_word;

endmodule
