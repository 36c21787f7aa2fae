// ============================================================================
// flt_update_refresh.sv   Refresh lanes per bank and the stash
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

  // Buckets held by the lanes, one per fingerprint bank
  output logic [3:0]                         held,
  output logic [3:0][8:0]                    held_bucket,
  output logic                               active,
  output logic                               empty,

  // Queued refreshes at the scanner position
  input  logic [STASH_INDEX_BITS-1:0]        query_entry,
  output logic [3:0]                         query_ways,
  output logic                               query_stash,

  // Fingerprint banks
  output logic [3:0]                         fp_request,
  output logic [3:0]                         fp_write,
  output logic [3:0][7:0]                    fp_address,
  output logic [3:0][63:0]                   fp_wdata,
  input  logic [3:0]                         fp_grant,
  input  logic [3:0][63:0]                   fp_rdata,

  // Stash ages
  input  logic [STASH_DEPTH-1:0]             st_valid,
  input  logic [STASH_DEPTH-1:0][2:0]        st_age,
  input  logic                               st_age_grant,
  output logic                               st_age_write,
  output logic [STASH_INDEX_BITS-1:0]        st_age_index,

  output logic                               count_refresh
);

  // ==========================================================================
  // Lanes
  // ==========================================================================
  // Lane k takes the slots of fingerprint bank k ({subtable, bucket[0]}),
  // and the stash lane the stash entries.
  logic [3:0]        request;
  logic [3:0]        lane_active;
  logic [3:0]        lane_empty;
  logic [3:0][3:0]   lane_ways;
  logic [3:0]        lane_count;
  logic              stash_request;
  logic              stash_active;
  logic              stash_empty;
  logic              stash_count;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign request[k] = lk_valid & lk_refresh & ~lk_loc[12] & ({lk_loc[11], lk_loc[2]} == 2'(k));

    flt_update_refresh_lane #(
      .BANK (2'(k))
    ) u_lane (
      .clk           (clk),
      .rst           (rst),
      .init_done     (init_done),
      .request       (request[k]),
      .request_loc   (lk_loc),
      .request_fp    (lk_fp),
      .main_active   (main_active),
      .main_b0       (main_b0),
      .main_b1       (main_b1),
      .head_valid    (head_valid),
      .head_b0       (head_b0),
      .head_b1       (head_b1),
      .scan_held     (scan_held),
      .scan_start    (scan_start),
      .scan_subtable (scan_subtable),
      .scan_bucket   (scan_bucket),
      .held          (held[k]),
      .held_bucket   (held_bucket[k]),
      .active        (lane_active[k]),
      .empty         (lane_empty[k]),
      .query_ways    (lane_ways[k]),
      .fp_request    (fp_request[k]),
      .fp_write      (fp_write[k]),
      .fp_address    (fp_address[k]),
      .fp_wdata      (fp_wdata[k]),
      .fp_grant      (fp_grant[k]),
      .fp_rdata      (fp_rdata[k]),
      .count_refresh (lane_count[k])
    );
  end

  assign stash_request = lk_valid & lk_refresh & lk_loc[12];

  flt_update_refresh_stash u_stash (
    .clk           (clk),
    .rst           (rst),
    .init_done     (init_done),
    .request       (stash_request),
    .request_loc   (lk_loc),
    .active        (stash_active),
    .empty         (stash_empty),
    .query_entry   (query_entry),
    .query_stash   (query_stash),
    .st_valid      (st_valid),
    .st_age        (st_age),
    .st_age_grant  (st_age_grant),
    .st_age_write  (st_age_write),
    .st_age_index  (st_age_index),
    .count_refresh (stash_count)
  );

  assign query_ways = lane_ways[0] | lane_ways[1] | lane_ways[2] | lane_ways[3];
  assign active     = (|lane_active) | stash_active;

  // ==========================================================================
  // Refresh count
  // ==========================================================================
  // Up to five lanes write in one cycle, and the counter takes one pulse a
  // cycle, so the writes not yet counted wait in a backlog. The backlog
  // never exceeds the requests that the lanes hold, because lookups add at
  // most one request every second cycle while it drains one a cycle.
  localparam int HELD_REQUESTS = 4 * (REFRESH_DEPTH + 1) + STASH_REFRESH_DEPTH + 1;
  localparam int BACKLOG_BITS  = $clog2(HELD_REQUESTS + 1);

  logic [2:0]              written;
  logic [BACKLOG_BITS-1:0] backlog;

  always_comb begin
    written = 3'(stash_count);
    for (int k = 0; k < 4; k++) begin
      written = written + 3'(lane_count[k]);
    end
  end

  assign count_refresh = (backlog != '0) | (written != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      backlog <= '0;
    end else begin
      backlog <= backlog + BACKLOG_BITS'(written) - BACKLOG_BITS'(count_refresh);
    end
  end

  assign empty = (&lane_empty) & stash_empty & (backlog == '0);

endmodule
