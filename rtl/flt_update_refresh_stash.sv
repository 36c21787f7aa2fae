// ============================================================================
// flt_update_refresh_stash.sv   Refresh queue and age writes of the stash
// ============================================================================
module flt_update_refresh_stash
  import flt_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               init_done,

  // Refresh requests for stash entries, edge 9
  input  logic                               request,
  input  logic [12:0]                        request_loc,

  output logic                               active,
  output logic                               empty,

  // Queued refreshes at the scanner position
  input  logic [STASH_INDEX_BITS-1:0]        query_entry,
  output logic                               query_stash,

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
  localparam int WINDOW       = 6;
  localparam int ENTRY_BITS   = $clog2(STASH_DEPTH);
  localparam int POINTER_BITS = $clog2(STASH_REFRESH_DEPTH);

  typedef enum logic {
    IDLE,
    START
  } state_t;

  state_t state;

  // ==========================================================================
  // Queue
  // ==========================================================================
  logic                                           staged;
  logic [ENTRY_BITS-1:0]                          entry;
  logic [STASH_REFRESH_DEPTH-1:0]                 valid;
  logic [STASH_REFRESH_DEPTH-1:0][ENTRY_BITS-1:0] queued;
  logic [POINTER_BITS-1:0]                        head;
  logic [POINTER_BITS-1:0]                        tail;
  logic [ENTRY_BITS-1:0]                          current;
  logic [WINDOW-1:0][ENTRY_BITS-1:0]              finished;
  logic [WINDOW-1:0][3:0]                         finished_time;
  logic                                           merge;
  logic                                           push;
  logic                                           take;
  logic                                           done;

  // Request register
  always_ff @(posedge clk) begin
    if (rst) begin
      staged <= 1'b0;
    end else begin
      staged <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      entry <= request_loc[ENTRY_BITS-1:0];
    end
  end

  always_comb begin
    merge = (state != IDLE) & (current == entry);
    for (int e = 0; e < STASH_REFRESH_DEPTH; e++) begin
      merge = merge | (valid[e] & (queued[e] == entry));
    end
    for (int i = 0; i < WINDOW; i++) begin
      merge = merge | ((finished_time[i] != 4'd0) & (finished[i] == entry));
    end
  end

  assign push = staged & ~merge & ~valid[tail];
  assign take = (state == IDLE) & valid[head] & init_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      head  <= '0;
      tail  <= '0;
    end else begin
      if (push) begin
        valid[tail] <= 1'b1;
        tail        <= (tail == POINTER_BITS'(STASH_REFRESH_DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (take) begin
        valid[head] <= 1'b0;
        head        <= (head == POINTER_BITS'(STASH_REFRESH_DEPTH - 1)) ? '0 : head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < STASH_REFRESH_DEPTH; e++) begin
      if (staged && tail == POINTER_BITS'(e) && !valid[e]) begin
        queued[e] <= entry;
      end
    end
    if (take) begin
      current <= queued[head];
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
  always_comb begin
    query_stash = 1'b0;
    for (int e = 0; e < STASH_REFRESH_DEPTH; e++) begin
      if (valid[e] && STASH_INDEX_BITS'(queued[e]) == query_entry) begin
        query_stash = 1'b1;
      end
    end
    if (state != IDLE && STASH_INDEX_BITS'(current) == query_entry) begin
      query_stash = 1'b1;
    end
    for (int i = 0; i < WINDOW; i++) begin
      if (finished_time[i] != 4'd0 && STASH_INDEX_BITS'(finished[i]) == query_entry) begin
        query_stash = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Age write
  // ==========================================================================
  // A stash refresh is one age write, and needs no bank.
  logic fresh;

  assign fresh        = ~st_valid[current] | (st_age[current] == 3'd0);
  assign st_age_write = (state == START) & st_age_grant & ~fresh;
  assign st_age_index = STASH_INDEX_BITS'(current);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else if (take) begin
      state <= START;
    end else if (state == START && st_age_grant) begin
      state <= IDLE;
    end
  end

  assign done          = (state == START) & st_age_grant;
  assign count_refresh = st_age_write;
  assign active        = (state != IDLE);

endmodule
