// ============================================================================
// flt_update_refresh_lane.sv   Refresh queue and age writes of one bank
// ============================================================================
module flt_update_refresh_lane
  import flt_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0
)
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               init_done,

  // Refresh requests for slots of this bank, edge 9
  input  logic                               request,
  input  logic [12:0]                        request_loc,
  input  logic [11:0]                        request_fp,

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

  // Bucket held by the lane
  output logic                               held,
  output logic [8:0]                         held_bucket,
  output logic                               active,
  output logic                               empty,

  // Queued refreshes at the scanner position
  output logic [3:0]                         query_ways,

  // Fingerprint bank
  output logic                               fp_request,
  output logic                               fp_write,
  output logic [7:0]                         fp_address,
  output logic [63:0]                        fp_wdata,
  input  logic                               fp_grant,
  input  logic [63:0]                        fp_rdata,

  output logic                               count_refresh
);

  // A refresh takes three cycles at least from one finish to the next, so
  // four finished refreshes cover the last 12 cycles.
  localparam int WINDOW       = 4;
  localparam int POINTER_BITS = $clog2(REFRESH_DEPTH);

  localparam logic SUBTABLE = BANK[1];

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
  // The lane keeps a slot as word address and way, {bucket[8:1], way},
  // since its bank fixes the subtable and bucket bit 0.
  logic                                staged;
  logic [9:0]                          slot;
  logic [11:0]                         slot_fp;
  logic [REFRESH_DEPTH-1:0]            valid;
  logic [REFRESH_DEPTH-1:0][9:0]       queued;
  logic [REFRESH_DEPTH-1:0][11:0]      fingerprint;
  logic [POINTER_BITS-1:0]             head;
  logic [POINTER_BITS-1:0]             tail;
  logic [9:0]                          current;
  logic [11:0]                         current_fp;
  logic [WINDOW-1:0][9:0]              finished;
  logic [WINDOW-1:0][3:0]              finished_time;
  logic                                merge;
  logic                                push;
  logic                                take;
  logic                                done;

  // Requests come from the resolver at the east end, and each lane
  // registers its own before the merge compares. Requests are two cycles
  // apart, so a registered one has reached the queue before the next one.
  always_ff @(posedge clk) begin
    if (rst) begin
      staged <= 1'b0;
    end else begin
      staged <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      slot    <= {request_loc[10:3], request_loc[1:0]};
      slot_fp <= request_fp;
    end
  end

  always_comb begin
    merge = (state != IDLE) & (current == slot);
    for (int e = 0; e < REFRESH_DEPTH; e++) begin
      merge = merge | (valid[e] & (queued[e] == slot));
    end
    for (int i = 0; i < WINDOW; i++) begin
      merge = merge | ((finished_time[i] != 4'd0) & (finished[i] == slot));
    end
  end

  // A request that finds the queue full is dropped, so the slot may age
  // one step more.
  assign push = staged & ~merge & ~valid[tail];

  // The next request is taken in the cycle in which the last one finishes.
  // Its bucket check then falls into the busy cycle after the write, and
  // its read into the next free cycle.
  assign take = valid[head] & init_done & ((state == IDLE) | done);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      head  <= '0;
      tail  <= '0;
    end else begin
      if (push) begin
        valid[tail] <= 1'b1;
        tail        <= (tail == POINTER_BITS'(REFRESH_DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (take) begin
        valid[head] <= 1'b0;
        head        <= (head == POINTER_BITS'(REFRESH_DEPTH - 1)) ? '0 : head + 1'b1;
      end
    end
  end

  // A request is written into the free entry at the tail whether or not it
  // merges, which keeps the merge compare off the write enables. Only a push
  // makes the entry valid.
  always_ff @(posedge clk) begin
    for (int e = 0; e < REFRESH_DEPTH; e++) begin
      if (staged && tail == POINTER_BITS'(e) && !valid[e]) begin
        queued[e]      <= slot;
        fingerprint[e] <= slot_fp;
      end
    end
    if (take) begin
      current    <= queued[head];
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

  assign empty = ~staged & ~(|valid);

  // ==========================================================================
  // Scanner query
  // ==========================================================================
  // Queued, current and recently finished refreshes count as refreshed.
  logic at_bank;

  assign at_bank = (scan_subtable == SUBTABLE) & (scan_bucket[0] == BANK[0]);

  always_comb begin
    query_ways = 4'h0;
    for (int e = 0; e < REFRESH_DEPTH; e++) begin
      if (at_bank && valid[e] && queued[e][9:2] == scan_bucket[8:1]) begin
        query_ways[queued[e][1:0]] = 1'b1;
      end
    end
    if (at_bank && state != IDLE && current[9:2] == scan_bucket[8:1]) begin
      query_ways[current[1:0]] = 1'b1;
    end
    for (int i = 0; i < WINDOW; i++) begin
      if (at_bank && finished_time[i] != 4'd0 && finished[i][9:2] == scan_bucket[8:1]) begin
        query_ways[finished[i][1:0]] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Refresh
  // ==========================================================================
  logic [8:0]  bucket;
  logic [1:0]  way;
  logic        conflict;
  logic [15:0] read_slot;
  logic        stale;
  logic [63:0] fresh_word;
  logic [63:0] new_word;

  assign bucket = {current[9:2], BANK[0]};
  assign way    = current[1:0];

  // The bucket waits while the sequencer or the scanner holds it, while the
  // scanner starts on it, and while the queue head waits for it.
  assign conflict = (main_active & ((SUBTABLE ? main_b1 : main_b0) == bucket))
                  | (head_valid & ((SUBTABLE ? head_b1 : head_b0) == bucket))
                  | ((scan_held | scan_start) & (scan_subtable == SUBTABLE) & (scan_bucket == bucket));

  // Write only a slot that still holds the entry with a nonzero age.
  assign read_slot = fp_rdata[16*way +: 16];
  assign stale     = ~read_slot[15] | (read_slot[11:0] != current_fp) | (read_slot[14:12] == 3'd0);

  // The age is cleared through a constant part-select per way, because a
  // variable part-select as a target becomes a negative-offset select in
  // the synthesized netlist, which Verilator reads as zero.
  always_comb begin
    fresh_word = fp_rdata;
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
          if (!conflict) begin
            state <= READ;
          end
        end
        READ: begin
          if (fp_grant) begin
            state <= TAKE;
          end
        end
        TAKE: begin
          if (!stale) begin
            state <= WRITE;
          end else if (take) begin
            state <= START;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          if (fp_grant) begin
            state <= take ? START : IDLE;
          end
        end
      endcase
    end
  end

  assign done          = ((state == TAKE) & stale) | ((state == WRITE) & fp_grant);
  assign count_refresh = (state == WRITE) & fp_grant;

  assign held        = (state == READ) | (state == TAKE) | (state == WRITE);
  assign held_bucket = bucket;
  assign active      = (state != IDLE);

  // ==========================================================================
  // Bank requests
  // ==========================================================================
  assign fp_request = (state == READ) | (state == WRITE);
  assign fp_write   = (state == WRITE);
  assign fp_address = bucket[8:1];
  assign fp_wdata   = new_word;

endmodule
