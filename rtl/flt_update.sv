// ============================================================================
// flt_update.sv   Update engine: queues, sequencer, scanner and arbiters
// ============================================================================
module flt_update
  import flt_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // Fingerprint banks
  output logic                                init_done,
  input  logic                                fp_lookup_busy,
  output logic [3:0]                          eng_fp_ce,
  output logic [3:0]                          eng_fp_we,
  output logic [3:0][7:0]                     eng_fp_addr,
  output logic [3:0][63:0]                    eng_fp_wdata,
  input  logic [3:0][63:0]                    fp_rdata,
  input  logic                                fp_read_valid,
  input  logic [8:0]                          fp_read_b0,
  input  logic [8:0]                          fp_read_b1,
  input  logic                                fph_valid,
  input  logic [8:0]                          fph_b0,
  input  logic [8:0]                          fph_b1,
  input  logic [3:0]                          fph_hit0,
  input  logic [3:0]                          fph_hit1,

  // Key bank commands
  output logic                                eng_cmd_valid,
  output flt_cmd_t                            eng_cmd,
  input  logic                                eng_cmd_grant,
  input  logic [7:0]                          tile_match,
  input  logic [7:0][15:0]                    tile_action,
  input  logic [127:0]                        rb_data,

  // Stash
  output logic [111:0]                        eng_st_key,
  input  logic [STASH_DEPTH-1:0]              eng_st_match,
  output logic                                eng_st_we,
  output logic [STASH_INDEX_BITS-1:0]         eng_st_index,
  output logic                                eng_st_valid,
  output logic [2:0]                          eng_st_age,
  output logic [15:0]                         eng_st_action,
  output logic                                eng_st_age_we,
  output logic [STASH_INDEX_BITS-1:0]         eng_st_age_index,
  output logic [2:0]                          eng_st_age_value,
  input  logic [STASH_DEPTH-1:0]              st_entry_valid,
  input  logic [STASH_DEPTH-1:0][2:0]         st_entry_age,
  output logic [STASH_INDEX_BITS-1:0]         eng_st_rd_index,
  input  logic [111:0]                        st_rd_key,
  input  logic [15:0]                         st_rd_action,
  input  logic                                st_compare_valid,
  input  logic                                st_match_valid,
  input  logic [STASH_DEPTH-1:0]              st_match,
  input  logic                                sth_valid,
  input  logic [STASH_DEPTH-1:0]              sth_hit,

  // Lookup requests
  input  logic                                lk_valid,
  input  logic                                lk_hit,
  input  logic [111:0]                        lk_key,
  input  logic [8:0]                          lk_b0,
  input  logic [8:0]                          lk_b1,
  input  logic [11:0]                         lk_fp,
  input  logic                                lk_epoch,
  input  logic [12:0]                         lk_loc,
  input  logic                                lk_refresh,
  input  logic                                lk_learn,
  output logic [1:0]                          lk_learn_status,

  // Explicit operations
  input  logic                                op_valid,
  input  logic                                op_kind,
  input  logic [111:0]                        op_key,
  input  logic [15:0]                         op_action,
  input  logic                                op_epoch,
  input  logic [8:0]                          op_b0,
  input  logic [8:0]                          op_b1,
  input  logic [11:0]                         op_fp,
  output logic                                op_status,

  // Status and configuration
  output logic                                eng_idle,
  output logic [3:0]                          queue_fill,
  input  logic                                epoch,
  input  logic [15:0]                         learn_action,
  input  logic [15:0]                         age_step,
  input  logic [2:0]                          age_limit,

  // Counter pulses
  output logic                                cnt_learn,
  output logic                                cnt_learn_drop_epoch,
  output logic                                cnt_learn_fail,
  output logic                                cnt_age_out,
  output logic                                cnt_refresh,
  output logic                                cnt_busy,
  output logic                                occupancy_up,
  output logic                                occupancy_down,
  output logic [4:0]                          stash_used,

  // Event FIFO
  output logic                                evt_push,
  output logic [127:0]                        evt_push_data,
  input  logic [3:0]                          evt_free
);

  // ==========================================================================
  // Initialization walk
  // ==========================================================================
  // After reset every fingerprint word is written to zero, all four banks
  // at once, before any other engine access.
  logic [7:0] init_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_address <= '0;
      init_done    <= 1'b0;
    end else if (!init_done) begin
      init_address <= init_address + 8'd1;
      init_done    <= (init_address == 8'hFF);
    end
  end

  // ==========================================================================
  // Insertion queue
  // ==========================================================================
  logic         main_pop;
  logic         head_valid;
  flt_request_t head;
  logic [8:0]   head_b0;
  logic [8:0]   head_b1;
  logic         queue_pending;
  logic         main_active;
  logic [1:0]   main_kind;
  logic         main_epoch;
  logic [111:0] main_key;
  logic         key_removed;
  logic [8:0]   main_b0;
  logic [8:0]   main_b1;
  logic         finish_learn;

  flt_update_queue u_queue (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .lk_valid        (lk_valid),
    .lk_learn        (lk_learn),
    .lk_key          (lk_key),
    .lk_b0           (lk_b0),
    .lk_b1           (lk_b1),
    .lk_fp           (lk_fp),
    .lk_epoch        (lk_epoch),
    .learn_action    (learn_action),
    .lk_learn_status (lk_learn_status),
    .op_valid        (op_valid),
    .op_kind         (op_kind),
    .op_key          (op_key),
    .op_action       (op_action),
    .op_epoch        (op_epoch),
    .op_b0           (op_b0),
    .op_b1           (op_b1),
    .op_fp           (op_fp),
    .op_status       (op_status),
    .epoch           (epoch),
    .engine_valid    (main_active),
    .engine_kind     (main_kind),
    .engine_epoch    (main_epoch),
    .engine_key      (main_key),
    .finish_learn    (finish_learn),
    .removed         (key_removed),
    .removed_key     (evt_push_data[111:0]),
    .pop             (main_pop),
    .head_valid      (head_valid),
    .head            (head),
    .head_b0         (head_b0),
    .head_b1         (head_b1),
    .fill            (queue_fill),
    .pending         (queue_pending)
  );

  // ==========================================================================
  // Sequencer, scanner and refresh lanes
  // ==========================================================================
  logic                        fp_free;
  logic                        event_room;

  logic [3:0]                  main_fp_claim;
  logic [3:0]                  main_fp_request;
  logic                        main_fp_write;
  logic [3:0][7:0]             main_fp_address;
  logic [63:0]                 main_fp_wdata;
  logic                        main_st_write;
  logic [STASH_INDEX_BITS-1:0] main_st_index;
  logic                        main_st_valid;
  logic [15:0]                 main_st_action;
  logic                        main_cmd_valid;
  flt_cmd_t                    main_cmd;
  logic                        main_push_request;
  logic                        main_push;
  logic [127:0]                main_push_data;
  logic                        main_occupancy_up;
  logic                        main_occupancy_down;
  logic                        main_count_learn;
  logic                        main_count_epoch_drop;
  logic                        main_count_fail;
  logic                        scan_count_age_out;
  logic                        refresh_count;

  logic                        scan_held;
  logic                        scan_subtable;
  logic [8:0]                  scan_bucket;
  logic                        scan_start;
  logic                        scan_stash_wait;
  logic                        scan_active;
  logic [STASH_INDEX_BITS-1:0] scan_entry;
  logic [3:0]                  refresh_ways;
  logic                        refresh_entry;
  logic                        scan_fp_request;
  logic                        scan_fp_write;
  logic [1:0]                  scan_fp_bank;
  logic [7:0]                  scan_fp_address;
  logic [63:0]                 scan_fp_wdata;
  logic                        scan_fp_grant;
  logic                        scan_age_write;
  logic [2:0]                  scan_age_value;
  logic                        scan_delete;
  logic                        scan_cmd_valid;
  flt_cmd_t                    scan_cmd;
  logic                        scan_push_request;
  logic                        scan_push_grant;
  logic [127:0]                scan_push_data;

  logic [3:0]                  refresh_held;
  logic [3:0][8:0]             refresh_bucket;
  logic                        refresh_active;
  logic                        refresh_empty;
  logic [3:0]                  refresh_fp_request;
  logic [3:0]                  refresh_fp_write;
  logic [3:0][7:0]             refresh_fp_address;
  logic [3:0][63:0]            refresh_fp_wdata;
  logic [3:0]                  refresh_fp_grant;
  logic                        refresh_age_write;
  logic [STASH_INDEX_BITS-1:0] refresh_age_index;

  assign fp_free    = ~fp_lookup_busy & init_done;
  assign event_room = (evt_free != 4'd0);

  flt_update_main u_main (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .init_done        (init_done),
    .epoch            (epoch),
    .head_valid       (head_valid),
    .head             (head),
    .head_b0          (head_b0),
    .head_b1          (head_b1),
    .pop              (main_pop),
    .active           (main_active),
    .kind             (main_kind),
    .key_epoch        (main_epoch),
    .key              (main_key),
    .stash_key        (eng_st_key),
    .held_b0          (main_b0),
    .held_b1          (main_b1),
    .finish_learn     (finish_learn),
    .scan_held        (scan_held),
    .scan_subtable    (scan_subtable),
    .scan_bucket      (scan_bucket),
    .scan_stash_wait  (scan_stash_wait),
    .refresh_held     (refresh_held),
    .refresh_bucket   (refresh_bucket),
    .fp_claim         (main_fp_claim),
    .fp_request       (main_fp_request),
    .fp_write         (main_fp_write),
    .fp_address       (main_fp_address),
    .fp_wdata         (main_fp_wdata),
    .fp_grant         (fp_free),
    .fp_rdata         (fp_rdata),
    .st_match         (eng_st_match),
    .st_valid         (st_entry_valid),
    .st_write         (main_st_write),
    .st_index         (main_st_index),
    .st_write_valid   (main_st_valid),
    .st_action        (main_st_action),
    .cmd_valid        (main_cmd_valid),
    .cmd              (main_cmd),
    .cmd_grant        (eng_cmd_grant),
    .tile_match       (tile_match),
    .rb_data          (rb_data),
    .push_request     (main_push_request),
    .push             (main_push),
    .push_data        (main_push_data),
    .event_room       (event_room),
    .count_learn      (main_count_learn),
    .count_epoch_drop (main_count_epoch_drop),
    .count_fail       (main_count_fail),
    .occupancy_up     (main_occupancy_up),
    .occupancy_down   (main_occupancy_down)
  );

  flt_scanner u_scanner (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .init_done        (init_done),
    .age_step         (age_step),
    .age_limit        (age_limit),
    .fp_read_valid    (fp_read_valid),
    .fp_read_b0       (fp_read_b0),
    .fp_read_b1       (fp_read_b1),
    .fph_valid        (fph_valid),
    .fph_b0           (fph_b0),
    .fph_b1           (fph_b1),
    .fph_hit0         (fph_hit0),
    .fph_hit1         (fph_hit1),
    .st_compare_valid (st_compare_valid),
    .st_match_valid   (st_match_valid),
    .st_match         (st_match),
    .sth_valid        (sth_valid),
    .sth_hit          (sth_hit),
    .main_active      (main_active),
    .main_b0          (main_b0),
    .main_b1          (main_b1),
    .head_valid       (head_valid),
    .head_b0          (head_b0),
    .head_b1          (head_b1),
    .refresh_held     (refresh_held),
    .refresh_bucket   (refresh_bucket),
    .held             (scan_held),
    .held_subtable    (scan_subtable),
    .held_bucket      (scan_bucket),
    .start            (scan_start),
    .stash_wait       (scan_stash_wait),
    .active           (scan_active),
    .query_entry      (scan_entry),
    .refresh_ways     (refresh_ways),
    .refresh_entry    (refresh_entry),
    .fp_request       (scan_fp_request),
    .fp_write         (scan_fp_write),
    .fp_bank          (scan_fp_bank),
    .fp_address       (scan_fp_address),
    .fp_wdata         (scan_fp_wdata),
    .fp_grant         (scan_fp_grant),
    .fp_rdata         (fp_rdata),
    .st_valid         (st_entry_valid),
    .st_age           (st_entry_age),
    .st_rd_key        (st_rd_key),
    .st_age_write     (scan_age_write),
    .st_age_value     (scan_age_value),
    .st_delete        (scan_delete),
    .cmd_valid        (scan_cmd_valid),
    .cmd              (scan_cmd),
    .cmd_grant        (eng_cmd_grant & ~main_cmd_valid),
    .rb_key           ({rb_data[127:64], rb_data[63:16]}),
    .push_request     (scan_push_request),
    .push_grant       (scan_push_grant),
    .push_data        (scan_push_data),
    .count_age_out    (scan_count_age_out)
  );

  flt_update_refresh u_refresh (
    .clk           (clk),
    .rst           (rst),
    .init_done     (init_done),
    .lk_valid      (lk_valid),
    .lk_refresh    (lk_refresh),
    .lk_loc        (lk_loc),
    .lk_fp         (lk_fp),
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
    .held          (refresh_held),
    .held_bucket   (refresh_bucket),
    .active        (refresh_active),
    .empty         (refresh_empty),
    .query_entry   (scan_entry),
    .query_ways    (refresh_ways),
    .query_stash   (refresh_entry),
    .fp_request    (refresh_fp_request),
    .fp_write      (refresh_fp_write),
    .fp_address    (refresh_fp_address),
    .fp_wdata      (refresh_fp_wdata),
    .fp_grant      (refresh_fp_grant),
    .fp_rdata      (fp_rdata),
    .st_valid      (st_entry_valid),
    .st_age        (st_entry_age),
    .st_age_grant  (~scan_age_write),
    .st_age_write  (refresh_age_write),
    .st_age_index  (refresh_age_index),
    .count_refresh (refresh_count)
  );

  // ==========================================================================
  // Fingerprint bank arbiter
  // ==========================================================================
  // Per bank, the sequencer comes first, then the scanner, then the bank's
  // refresh lane. Units on different banks are served in the same cycle.
  logic [3:0] scan_banks;

  always_comb begin
    scan_banks = 4'h0;
    scan_banks[scan_fp_bank] = scan_fp_request;
  end

  assign scan_fp_grant    = fp_free & ~(|(main_fp_claim & scan_banks));
  assign refresh_fp_grant = {4{fp_free}} & ~main_fp_claim & ~scan_banks;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (!init_done) begin
        eng_fp_ce[k]    = 1'b1;
        eng_fp_we[k]    = 1'b1;
        eng_fp_addr[k]  = init_address;
        eng_fp_wdata[k] = 64'h0;
      end else if (main_fp_request[k]) begin
        eng_fp_ce[k]    = fp_free;
        eng_fp_we[k]    = fp_free & main_fp_write;
        eng_fp_addr[k]  = main_fp_address[k];
        eng_fp_wdata[k] = main_fp_wdata;
      end else if (scan_banks[k]) begin
        eng_fp_ce[k]    = scan_fp_grant;
        eng_fp_we[k]    = scan_fp_grant & scan_fp_write;
        eng_fp_addr[k]  = scan_fp_address;
        eng_fp_wdata[k] = scan_fp_wdata;
      end else begin
        eng_fp_ce[k]    = refresh_fp_request[k] & refresh_fp_grant[k];
        eng_fp_we[k]    = refresh_fp_request[k] & refresh_fp_grant[k] & refresh_fp_write[k];
        eng_fp_addr[k]  = refresh_fp_address[k];
        eng_fp_wdata[k] = refresh_fp_wdata[k];
      end
    end
  end

  // ==========================================================================
  // Command arbiter
  // ==========================================================================
  assign eng_cmd_valid = main_cmd_valid | scan_cmd_valid;
  assign eng_cmd       = main_cmd_valid ? main_cmd : scan_cmd;

  // ==========================================================================
  // Stash ports
  // ==========================================================================
  // A scanner delete happens only while the sequencer is idle.
  assign eng_st_we        = main_st_write | scan_delete;
  assign eng_st_index     = main_st_write ? main_st_index : scan_entry;
  assign eng_st_valid     = main_st_write & main_st_valid;
  assign eng_st_age       = 3'd0;
  assign eng_st_action    = main_st_action;
  assign eng_st_age_we    = scan_age_write | refresh_age_write;
  assign eng_st_age_index = scan_age_write ? scan_entry : refresh_age_index;
  assign eng_st_age_value = scan_age_write ? scan_age_value : 3'd0;
  assign eng_st_rd_index  = scan_entry;

  logic [4:0] stash_count;

  always_comb begin
    stash_count = '0;
    for (int e = 0; e < STASH_DEPTH; e++) begin
      stash_count = stash_count + 5'(st_entry_valid[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stash_used <= '0;
    end else begin
      stash_used <= stash_count;
    end
  end

  // ==========================================================================
  // Event arbiter
  // ==========================================================================
  assign scan_push_grant = event_room & ~main_push_request;
  assign evt_push        = main_push | (scan_push_request & scan_push_grant);
  assign evt_push_data   = main_push ? main_push_data : scan_push_data;
  assign key_removed     = evt_push & ((evt_push_data[127:125] == EVENT_DELETE_DONE) | (evt_push_data[127:125] == EVENT_AGE_OUT));

  // ==========================================================================
  // Status and counters
  // ==========================================================================
  // Counter pulses are registered, so the counters see them one edge after
  // the operation has finished.
  always_ff @(posedge clk) begin
    if (rst) begin
      eng_idle             <= 1'b0;
      cnt_busy             <= 1'b0;
      cnt_learn            <= 1'b0;
      cnt_learn_drop_epoch <= 1'b0;
      cnt_learn_fail       <= 1'b0;
      cnt_age_out          <= 1'b0;
      cnt_refresh          <= 1'b0;
      occupancy_up         <= 1'b0;
      occupancy_down       <= 1'b0;
    end else begin
      cnt_learn            <= main_count_learn;
      cnt_learn_drop_epoch <= main_count_epoch_drop;
      cnt_learn_fail       <= main_count_fail;
      cnt_age_out          <= scan_count_age_out;
      cnt_refresh          <= refresh_count;
      occupancy_up         <= main_occupancy_up;
      occupancy_down       <= main_occupancy_down | scan_count_age_out;
      eng_idle <= ~main_active & ~head_valid & (queue_fill == 4'd0) & ~queue_pending
                & refresh_empty & ~refresh_active & ~scan_active;
      cnt_busy <= main_active | refresh_active | scan_active;
    end
  end

endmodule
