// ============================================================================
// flt_scanner.sv   Ageing scanner over buckets and stash entries
// ============================================================================
module flt_scanner
  import flt_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  input  logic                               init_done,
  input  logic [15:0]                        age_step,
  input  logic [2:0]                         age_limit,

  // Lookups in flight
  input  logic                               fp_read_valid,
  input  logic [8:0]                         fp_read_b0,
  input  logic [8:0]                         fp_read_b1,
  input  logic                               fph_valid,
  input  logic [8:0]                         fph_b0,
  input  logic [8:0]                         fph_b1,
  input  logic [3:0]                         fph_hit0,
  input  logic [3:0]                         fph_hit1,
  input  logic                               st_compare_valid,
  input  logic                               st_match_valid,
  input  logic [STASH_DEPTH-1:0]             st_match,
  input  logic                               sth_valid,
  input  logic [STASH_DEPTH-1:0]             sth_hit,

  // Buckets held by the other units
  input  logic                               main_active,
  input  logic [8:0]                         main_b0,
  input  logic [8:0]                         main_b1,
  input  logic                               head_valid,
  input  logic [8:0]                         head_b0,
  input  logic [8:0]                         head_b1,
  input  logic [3:0]                         refresh_held,
  input  logic [3:0][8:0]                    refresh_bucket,

  // Bucket held by the scanner
  output logic                               held,
  output logic                               held_subtable,
  output logic [8:0]                         held_bucket,
  output logic                               start,
  output logic                               stash_wait,
  output logic                               active,

  // Queued refreshes at the scanner position
  output logic [STASH_INDEX_BITS-1:0]        query_entry,
  input  logic [3:0]                         refresh_ways,
  input  logic                               refresh_entry,

  // Fingerprint banks
  output logic                               fp_request,
  output logic                               fp_write,
  output logic [1:0]                         fp_bank,
  output logic [7:0]                         fp_address,
  output logic [63:0]                        fp_wdata,
  input  logic                               fp_grant,
  input  logic [3:0][63:0]                   fp_rdata,

  // Stash
  input  logic [STASH_DEPTH-1:0]             st_valid,
  input  logic [STASH_DEPTH-1:0][2:0]        st_age,
  input  logic [111:0]                       st_rd_key,
  output logic                               st_age_write,
  output logic [2:0]                         st_age_value,
  output logic                               st_delete,

  // Key bank reads for age-out events
  output logic                               cmd_valid,
  output flt_cmd_t                           cmd,
  input  logic                               cmd_grant,
  input  logic [111:0]                       rb_key,

  // Events
  output logic                               push_request,
  input  logic                               push_grant,
  output logic [127:0]                       push_data,
  output logic                               count_age_out
);

  localparam int POSITIONS = 1024 + STASH_DEPTH;
  localparam int FPH_DEPTH = 8;
  localparam int STH_DEPTH = 3;
  localparam int ENTRY_BITS = $clog2(STASH_DEPTH);

  typedef enum logic [3:0] {
    IDLE,
    READ,
    TAKE,
    WRITE,
    KEY_READ,
    KEY_WAIT_1,
    KEY_WAIT_2,
    KEY_TAKE,
    PUSH,
    STASH,
    STASH_OUT
  } state_t;

  state_t state;

  // ==========================================================================
  // Step timer
  // ==========================================================================
  // The timer counts down, so a step is due every age_step cycles.
  logic [15:0] timer;
  logic        due;
  logic        expire;

  assign expire = (age_step != 16'd0) & (timer == 16'd0);

  always_ff @(posedge clk) begin
    if (rst || age_step == 16'd0) begin
      timer <= '0;
    end else if (expire) begin
      timer <= age_step - 16'd1;
    end else begin
      timer <= timer - 16'd1;
    end
  end

  // ==========================================================================
  // Position
  // ==========================================================================
  logic [10:0] position;
  logic        at_stash;
  logic        subtable;
  logic [8:0]  bucket;
  logic [4:0]  entry;
  logic        step_done;

  assign at_stash    = position[10];
  assign subtable    = position[9];
  assign bucket      = position[8:0];
  assign entry       = position[4:0];
  assign query_entry = entry;

  // The position moves on one edge after the step ends, and no step starts
  // in between.
  logic advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      advance  <= 1'b0;
      position <= '0;
    end else begin
      advance <= step_done;
      if (advance) begin
        position <= (position == 11'(POSITIONS - 1)) ? 11'd0 : position + 11'd1;
      end
    end
  end

  // ==========================================================================
  // Start
  // ==========================================================================
  // A bucket step waits while the sequencer or a refresh holds the bucket,
  // and while the queue head waits for it. A stash step waits until the
  // sequencer is idle, and keeps it from starting meanwhile.
  logic ready;
  logic conflict;

  assign ready    = (state == IDLE) & due & init_done & ~advance;
  assign conflict = (main_active & ~subtable & (main_b0 == bucket))
                  | (main_active & subtable & (main_b1 == bucket))
                  | (head_valid & ~subtable & (head_b0 == bucket))
                  | (head_valid & subtable & (head_b1 == bucket))
                  | (refresh_held[{subtable, bucket[0]}] & (refresh_bucket[{subtable, bucket[0]}] == bucket));

  assign start      = ready & ~at_stash & ~conflict;
  assign stash_wait = (ready & at_stash) | (state == STASH) | (state == STASH_OUT);

  always_ff @(posedge clk) begin
    if (rst || age_step == 16'd0) begin
      due <= 1'b0;
    end else if (expire) begin
      due <= 1'b1;
    end else if (start || (ready && at_stash && !main_active)) begin
      due <= 1'b0;
    end
  end

  // ==========================================================================
  // Lookups in flight
  // ==========================================================================
  // A slot that a lookup still in the pipeline has hit counts as refreshed.
  // The lookup's refresh reaches a refresh queue seven edges after its
  // fingerprint hit record, and the history covers that gap. A stash entry
  // counts from its registered match, one edge before sth_hit.
  logic [FPH_DEPTH-1:0]                  fph_history_valid;
  logic [FPH_DEPTH-1:0][8:0]             fph_history_b0;
  logic [FPH_DEPTH-1:0][8:0]             fph_history_b1;
  logic [FPH_DEPTH-1:0][3:0]             fph_history_hit0;
  logic [FPH_DEPTH-1:0][3:0]             fph_history_hit1;
  logic [STH_DEPTH-1:0][STASH_DEPTH-1:0] sth_history;

  always_ff @(posedge clk) begin
    if (rst) begin
      fph_history_valid <= '0;
      sth_history       <= '0;
    end else begin
      fph_history_valid <= {fph_history_valid[FPH_DEPTH-2:0], fph_valid};
      sth_history       <= {sth_history[STH_DEPTH-2:0], sth_valid ? sth_hit : '0};
    end
  end

  always_ff @(posedge clk) begin
    fph_history_b0   <= {fph_history_b0[FPH_DEPTH-2:0], fph_b0};
    fph_history_b1   <= {fph_history_b1[FPH_DEPTH-2:0], fph_b1};
    fph_history_hit0 <= {fph_history_hit0[FPH_DEPTH-2:0], fph_hit0};
    fph_history_hit1 <= {fph_history_hit1[FPH_DEPTH-2:0], fph_hit1};
  end

  logic [3:0]             flight_ways;
  logic [STASH_DEPTH-1:0] flight_entries;

  always_comb begin
    flight_ways = 4'h0;
    if (fph_valid) begin
      flight_ways = flight_ways | (subtable ? ((fph_b1 == bucket) ? fph_hit1 : 4'h0)
                                            : ((fph_b0 == bucket) ? fph_hit0 : 4'h0));
    end
    for (int i = 0; i < FPH_DEPTH; i++) begin
      if (fph_history_valid[i]) begin
        flight_ways = flight_ways | (subtable ? ((fph_history_b1[i] == bucket) ? fph_history_hit1[i] : 4'h0)
                                              : ((fph_history_b0[i] == bucket) ? fph_history_hit0[i] : 4'h0));
      end
    end
    flight_entries = (st_match_valid ? st_match : '0) | (sth_valid ? sth_hit : '0);
    for (int i = 0; i < STH_DEPTH; i++) begin
      flight_entries = flight_entries | sth_history[i];
    end
  end

  // ==========================================================================
  // Lookup reads and compares in progress
  // ==========================================================================
  // A lookup that read the scanner's word at the last edge has its hits
  // recorded only at the next one. The write waits for a free cycle after
  // that, and a stash step waits while a lookup's stash compare is under
  // way. Lookups are two cycles apart, so a stash step waits one cycle at
  // most. A held write keeps its bank request and becomes a read, which
  // keeps the bucket compare off the grants of the refresh lanes.
  logic read_conflict;
  logic compare_busy;

  assign read_conflict = fp_read_valid & (subtable ? (fp_read_b1 == bucket) : (fp_read_b0 == bucket));
  assign compare_busy  = st_compare_valid;

  // ==========================================================================
  // Bucket step
  // ==========================================================================
  // Every valid slot ages by one, or is set to age 0 when refreshed. A slot
  // already at the age limit is deleted at once and reported after the
  // fingerprint word has been written. The refreshes and lookups in flight
  // are taken in the cycle of the write, not of the read.
  logic [63:0] read_word;
  logic [63:0] aged_word;
  logic [3:0]  aged_out;
  logic [3:0]  out_ways;
  logic [1:0]  out_way;
  logic        entry_valid;
  logic [2:0]  entry_age;
  logic        entry_refreshed;
  logic        entry_out;

  always_ff @(posedge clk) begin
    if (state == TAKE) begin
      read_word <= fp_rdata[{subtable, bucket[0]}];
    end
  end

  always_comb begin
    aged_word = read_word;
    aged_out  = 4'h0;
    for (int w = 0; w < 4; w++) begin
      if (read_word[16*w+15]) begin
        if (refresh_ways[w] || flight_ways[w]) begin
          aged_word[16*w+12 +: 3] = 3'd0;
        end else if (read_word[16*w+12 +: 3] >= age_limit) begin
          aged_word[16*w +: 16] = 16'h0000;
          aged_out[w]           = 1'b1;
        end else begin
          aged_word[16*w+12 +: 3] = read_word[16*w+12 +: 3] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_ways <= 4'h0;
    end else if (state == WRITE) begin
      out_ways <= aged_out;
    end else if (state == PUSH && push_grant) begin
      out_ways[out_way] <= 1'b0;
    end
  end

  // ==========================================================================
  // Age-out key reads
  // ==========================================================================
  logic [111:0] out_key;
  logic         key_clk;

  always_comb begin
    out_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (out_ways[w]) begin
        out_way = 2'(w);
      end
    end
  end

  flt_clock_gate u_gate_key (
    .clk         (clk),
    .enable      ((state == KEY_TAKE) || (state == STASH && entry_out)),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    out_key <= (state == STASH) ? st_rd_key : rb_key;
  end

  always_comb begin
    cmd_valid          = (state == KEY_READ);
    cmd.en             = 8'h00;
    cmd.en[{subtable, out_way}] = 1'b1;
    cmd.write          = 1'b0;
    cmd.addr0          = bucket[8:1];
    cmd.half0          = bucket[0];
    cmd.addr1          = bucket[8:1];
    cmd.half1          = bucket[0];
    cmd.key            = '0;
    cmd.wdata_high     = '0;
    cmd.wdata_low      = '0;
    cmd.rb_tile        = {subtable, out_way};
    cmd.rb_other       = 1'b0;
    cmd.rb_valid       = 1'b1;
    cmd.engine         = 1'b1;
  end

  // ==========================================================================
  // Stash step
  // ==========================================================================
  assign entry_valid     = st_valid[entry[ENTRY_BITS-1:0]];
  assign entry_age       = st_age[entry[ENTRY_BITS-1:0]];
  assign entry_refreshed = refresh_entry | flight_entries[entry[ENTRY_BITS-1:0]];
  assign entry_out       = entry_valid & ~entry_refreshed & (entry_age >= age_limit);

  assign st_age_write = (state == STASH) & ~compare_busy & entry_valid & ~entry_out;
  assign st_age_value = entry_refreshed ? 3'd0 : entry_age + 3'd1;
  assign st_delete    = (state == STASH_OUT) & push_grant;

  // ==========================================================================
  // Sequence
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
          end else if (ready && at_stash && !main_active) begin
            state <= STASH;
          end
        end
        READ: begin
          if (fp_grant) begin
            state <= TAKE;
          end
        end
        TAKE: begin
          state <= WRITE;
        end
        WRITE: begin
          if (fp_grant && !read_conflict) begin
            state <= (aged_out == 4'h0) ? IDLE : KEY_READ;
          end
        end
        KEY_READ: begin
          if (cmd_grant) begin
            state <= KEY_WAIT_1;
          end
        end
        KEY_WAIT_1: begin
          state <= KEY_WAIT_2;
        end
        KEY_WAIT_2: begin
          state <= KEY_TAKE;
        end
        KEY_TAKE: begin
          state <= PUSH;
        end
        PUSH: begin
          if (push_grant) begin
            state <= (out_ways == (4'h1 << out_way)) ? IDLE : KEY_READ;
          end
        end
        STASH: begin
          if (!compare_busy) begin
            state <= entry_out ? STASH_OUT : IDLE;
          end
        end
        default: begin
          if (push_grant) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign step_done = ((state == WRITE) & fp_grant & ~read_conflict & (aged_out == 4'h0))
                   | ((state == PUSH) & push_grant & (out_ways == (4'h1 << out_way)))
                   | ((state == STASH) & ~compare_busy & ~entry_out)
                   | ((state == STASH_OUT) & push_grant);

  assign held          = (state != IDLE) & (state != STASH) & (state != STASH_OUT);
  assign held_subtable = subtable;
  assign held_bucket   = bucket;
  assign active        = (state != IDLE);

  // ==========================================================================
  // Bank requests and events
  // ==========================================================================
  assign fp_request = (state == READ) | (state == WRITE);
  assign fp_write   = (state == WRITE) & ~read_conflict;
  assign fp_bank    = {subtable, bucket[0]};
  assign fp_address = bucket[8:1];
  assign fp_wdata   = aged_word;

  assign push_request  = (state == PUSH) | (state == STASH_OUT);
  assign push_data     = (state == STASH_OUT) ? {EVENT_AGE_OUT, 1'b1, 7'd0, entry, out_key}
                                              : {EVENT_AGE_OUT, 1'b0, subtable, bucket, out_way, out_key};
  assign count_age_out = push_request & push_grant;

endmodule
