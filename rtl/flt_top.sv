// ============================================================================
// flt_top.sv   Cunene-FLT exact-match flow lookup table
// ============================================================================
module flt_top
  import flt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         key_valid,
  input  logic [127:0] key_data,
  output logic         res_valid,
  output logic [39:0]  res_data,
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [127:0] evt_data,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Reset tree
  // ==========================================================================
  logic [RESET_REGIONS-1:0] rst;

  flt_reset_tree #(
    .REGIONS (RESET_REGIONS)
  ) u_reset_tree (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // Scan chains are stitched in the layout flow.
  assign scan_out = 16'h0000;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  logic [31:0] seed0;
  logic [31:0] seed1;
  logic        epoch;
  logic        learn_enable;
  logic [15:0] learn_action;
  logic [15:0] age_step;
  logic [2:0]  age_limit;

  // ==========================================================================
  // Ingress and hash, edges 0 to 2
  // ==========================================================================
  logic         valid0;
  logic         valid1;
  logic [111:0] key0;
  logic         valid2;
  logic         drop2;
  logic         is_config2;
  logic [6:0]   opcode2;
  logic         epoch2;
  logic [111:0] key2;
  logic [8:0]   hash_b0;
  logic [8:0]   hash_b1;
  logic [11:0]  hash_fp;
  flt_packet_t  packet2;

  flt_ingress u_ingress (
    .clk        (clk),
    .rst        (rst[REGION_WEST]),
    .scan_en    (scan_en),
    .key_valid  (key_valid),
    .key_data   (key_data),
    .epoch      (epoch),
    .valid0     (valid0),
    .valid1     (valid1),
    .key0       (key0),
    .valid2     (valid2),
    .drop2      (drop2),
    .is_config2 (is_config2),
    .opcode2    (opcode2),
    .epoch2     (epoch2),
    .key2       (key2)
  );

  flt_hash u_hash (
    .clk     (clk),
    .scan_en (scan_en),
    .valid0  (valid0),
    .valid1  (valid1),
    .key     (key0),
    .seed0   (seed0),
    .seed1   (seed1),
    .b0      (hash_b0),
    .b1      (hash_b1),
    .fp      (hash_fp)
  );

  assign packet2.is_config = is_config2;
  assign packet2.opcode    = opcode2;
  assign packet2.epoch     = epoch2;
  assign packet2.b0        = hash_b0;
  assign packet2.b1        = hash_b1;
  assign packet2.fp        = hash_fp;
  assign packet2.key       = key2;

  // ==========================================================================
  // Fingerprint banks, edges 3 and 4
  // ==========================================================================
  logic             valid4;
  logic             drop4;
  flt_packet_t      packet4;
  logic [7:0]       way_enable4;
  logic [7:0][2:0]  age4;
  logic             fp_read_valid;
  logic [8:0]       fp_read_b0;
  logic [8:0]       fp_read_b1;
  logic             fph_valid;
  logic [8:0]       fph_b0;
  logic [8:0]       fph_b1;
  logic [3:0]       fph_hit0;
  logic [3:0]       fph_hit1;
  logic             init_done;
  logic             fp_lookup_busy;
  logic [3:0]       eng_fp_ce;
  logic [3:0]       eng_fp_we;
  logic [3:0][7:0]  eng_fp_addr;
  logic [3:0][63:0] eng_fp_wdata;
  logic [3:0][63:0] fp_rdata;

  flt_fingerprint u_fingerprint (
    .clk            (clk),
    .rst            (rst[REGION_WEST]),
    .scan_en        (scan_en),
    .valid2         (valid2),
    .drop2          (drop2),
    .packet2        (packet2),
    .valid4         (valid4),
    .drop4          (drop4),
    .packet4        (packet4),
    .way_enable4    (way_enable4),
    .age4           (age4),
    .fp_read_valid  (fp_read_valid),
    .fp_read_b0     (fp_read_b0),
    .fp_read_b1     (fp_read_b1),
    .fph_valid      (fph_valid),
    .fph_b0         (fph_b0),
    .fph_b1         (fph_b1),
    .fph_hit0       (fph_hit0),
    .fph_hit1       (fph_hit1),
    .init_done      (init_done),
    .fp_lookup_busy (fp_lookup_busy),
    .eng_fp_ce      (eng_fp_ce),
    .eng_fp_we      (eng_fp_we),
    .eng_fp_addr    (eng_fp_addr),
    .eng_fp_wdata   (eng_fp_wdata),
    .fp_rdata       (fp_rdata)
  );

  // ==========================================================================
  // Command register, edge 5
  // ==========================================================================
  logic            eng_cmd_valid;
  flt_cmd_t        eng_cmd;
  logic            eng_cmd_grant;
  flt_cmd_t        cmd;
  logic            valid5;
  logic            drop5;
  logic            issued5;
  flt_packet_t     packet5;
  logic [7:0][2:0] age5;

  flt_command u_command (
    .clk           (clk),
    .rst           (rst[REGION_WEST]),
    .scan_en       (scan_en),
    .valid4        (valid4),
    .drop4         (drop4),
    .packet4       (packet4),
    .way_enable4   (way_enable4),
    .age4          (age4),
    .eng_cmd_valid (eng_cmd_valid),
    .eng_cmd       (eng_cmd),
    .eng_cmd_grant (eng_cmd_grant),
    .cmd           (cmd),
    .valid5        (valid5),
    .drop5         (drop5),
    .issued5       (issued5),
    .packet5       (packet5),
    .age5          (age5)
  );

  // ==========================================================================
  // Way tiles, edges 6 and 7
  // ==========================================================================
  logic [7:0]        tile_match;
  logic [7:0][15:0]  tile_action;
  logic [7:0][127:0] tile_rb_data;
  logic [127:0]      rb_data;

  flt_way #(.SUBTABLE(0), .WAY(0)) u_way_s0_w0 (
    .clk     (clk),
    .rst     (rst[REGION_NORTH]),
    .scan_en (scan_en),
    .cmd     (cmd),
    .match   (tile_match[0]),
    .action  (tile_action[0]),
    .rb_data (tile_rb_data[0])
  );

  flt_way #(.SUBTABLE(0), .WAY(1)) u_way_s0_w1 (
    .clk     (clk),
    .rst     (rst[REGION_NORTH]),
    .scan_en (scan_en),
    .cmd     (cmd),
    .match   (tile_match[1]),
    .action  (tile_action[1]),
    .rb_data (tile_rb_data[1])
  );

  flt_way #(.SUBTABLE(0), .WAY(2)) u_way_s0_w2 (
    .clk     (clk),
    .rst     (rst[REGION_NORTH]),
    .scan_en (scan_en),
    .cmd     (cmd),
    .match   (tile_match[2]),
    .action  (tile_action[2]),
    .rb_data (tile_rb_data[2])
  );

  flt_way #(.SUBTABLE(0), .WAY(3)) u_way_s0_w3 (
    .clk     (clk),
    .rst     (rst[REGION_NORTH]),
    .scan_en (scan_en),
    .cmd     (cmd),
    .match   (tile_match[3]),
    .action  (tile_action[3]),
    .rb_data (tile_rb_data[3])
  );

  flt_way #(.SUBTABLE(1), .WAY(0)) u_way_s1_w0 (
    .clk     (clk),
    .rst     (rst[REGION_SOUTH]),
    .scan_en (scan_en),
    .cmd     (cmd),
    .match   (tile_match[4]),
    .action  (tile_action[4]),
    .rb_data (tile_rb_data[4])
  );

  flt_way #(.SUBTABLE(1), .WAY(1)) u_way_s1_w1 (
    .clk     (clk),
    .rst     (rst[REGION_SOUTH]),
    .scan_en (scan_en),
    .cmd     (cmd),
    .match   (tile_match[5]),
    .action  (tile_action[5]),
    .rb_data (tile_rb_data[5])
  );

  flt_way #(.SUBTABLE(1), .WAY(2)) u_way_s1_w2 (
    .clk     (clk),
    .rst     (rst[REGION_SOUTH]),
    .scan_en (scan_en),
    .cmd     (cmd),
    .match   (tile_match[6]),
    .action  (tile_action[6]),
    .rb_data (tile_rb_data[6])
  );

  flt_way #(.SUBTABLE(1), .WAY(3)) u_way_s1_w3 (
    .clk     (clk),
    .rst     (rst[REGION_SOUTH]),
    .scan_en (scan_en),
    .cmd     (cmd),
    .match   (tile_match[7]),
    .action  (tile_action[7]),
    .rb_data (tile_rb_data[7])
  );

  // Read-back bus
  always_comb begin
    rb_data = '0;
    for (int t = 0; t < TILES; t++) begin
      rb_data = rb_data | tile_rb_data[t];
    end
  end

  // ==========================================================================
  // Stash, edges 7 and 8
  // ==========================================================================
  logic                                lookup_valid6;
  logic [111:0]                        lookup_key6;
  logic                                st_any8;
  logic                                st_multiple8;
  logic [STASH_INDEX_BITS-1:0]         st_index8;
  logic [15:0]                         st_action8;
  logic [2:0]                          st_age8;
  logic                                st_match_valid;
  logic [STASH_DEPTH-1:0]              st_match;
  logic                                sth_valid;
  logic [STASH_DEPTH-1:0]              sth_hit;
  logic [111:0]                        eng_st_key;
  logic [STASH_DEPTH-1:0]              eng_st_match;
  logic                                eng_st_we;
  logic [STASH_INDEX_BITS-1:0]         eng_st_index;
  logic                                eng_st_valid;
  logic [2:0]                          eng_st_age;
  logic [15:0]                         eng_st_action;
  logic                                eng_st_age_we;
  logic [STASH_INDEX_BITS-1:0]         eng_st_age_index;
  logic [2:0]                          eng_st_age_value;
  logic [STASH_DEPTH-1:0]              st_entry_valid;
  logic [STASH_DEPTH-1:0][2:0]         st_entry_age;
  logic [STASH_INDEX_BITS-1:0]         eng_st_rd_index;
  logic [111:0]                        st_rd_key;
  logic [15:0]                         st_rd_action;

  flt_stash u_stash (
    .clk              (clk),
    .rst              (rst[REGION_EAST]),
    .scan_en          (scan_en),
    .lookup_valid6    (lookup_valid6),
    .lookup_key6      (lookup_key6),
    .st_any8          (st_any8),
    .st_multiple8     (st_multiple8),
    .st_index8        (st_index8),
    .st_action8       (st_action8),
    .st_age8          (st_age8),
    .st_match_valid   (st_match_valid),
    .st_match         (st_match),
    .sth_valid        (sth_valid),
    .sth_hit          (sth_hit),
    .eng_st_key       (eng_st_key),
    .eng_st_match     (eng_st_match),
    .eng_st_we        (eng_st_we),
    .eng_st_index     (eng_st_index),
    .eng_st_valid     (eng_st_valid),
    .eng_st_age       (eng_st_age),
    .eng_st_action    (eng_st_action),
    .eng_st_age_we    (eng_st_age_we),
    .eng_st_age_index (eng_st_age_index),
    .eng_st_age_value (eng_st_age_value),
    .st_entry_valid   (st_entry_valid),
    .st_entry_age     (st_entry_age),
    .eng_st_rd_index  (eng_st_rd_index),
    .st_rd_key        (st_rd_key),
    .st_rd_action     (st_rd_action)
  );

  // ==========================================================================
  // Resolution and result, edges 8 to 12
  // ==========================================================================
  logic         config_valid8;
  flt_packet_t  packet8;
  logic         lk_valid;
  logic         lk_hit;
  logic [111:0] lk_key;
  logic [8:0]   lk_b0;
  logic [8:0]   lk_b1;
  logic [11:0]  lk_fp;
  logic         lk_epoch;
  logic [12:0]  lk_loc;
  logic         lk_refresh;
  logic         lk_learn;
  logic [1:0]   lk_learn_status;
  logic         count_protocol_lookup;
  logic         count_learn_drop;
  logic         cfg_valid10;
  logic [2:0]   cfg_status10;
  logic [31:0]  cfg_data10;

  flt_resolve u_resolve (
    .clk              (clk),
    .rst              (rst[REGION_EAST]),
    .scan_en          (scan_en),
    .valid5           (valid5),
    .drop5            (drop5),
    .issued5          (issued5),
    .packet5          (packet5),
    .age5             (age5),
    .lookup_valid6    (lookup_valid6),
    .lookup_key6      (lookup_key6),
    .st_any8          (st_any8),
    .st_multiple8     (st_multiple8),
    .st_index8        (st_index8),
    .st_action8       (st_action8),
    .st_age8          (st_age8),
    .tile_match       (tile_match),
    .tile_action      (tile_action),
    .config_valid8    (config_valid8),
    .packet8          (packet8),
    .learn_enable     (learn_enable),
    .lk_valid         (lk_valid),
    .lk_hit           (lk_hit),
    .lk_key           (lk_key),
    .lk_b0            (lk_b0),
    .lk_b1            (lk_b1),
    .lk_fp            (lk_fp),
    .lk_epoch         (lk_epoch),
    .lk_loc           (lk_loc),
    .lk_refresh       (lk_refresh),
    .lk_learn         (lk_learn),
    .lk_learn_status  (lk_learn_status),
    .count_protocol   (count_protocol_lookup),
    .count_learn_drop (count_learn_drop),
    .cfg_valid10      (cfg_valid10),
    .cfg_status10     (cfg_status10),
    .cfg_data10       (cfg_data10),
    .res_valid        (res_valid),
    .res_data         (res_data)
  );

  // ==========================================================================
  // Configuration and counters
  // ==========================================================================
  logic                      op_valid;
  logic                      op_kind;
  logic [111:0]              op_key;
  logic [15:0]               op_action;
  logic                      op_epoch;
  logic [8:0]                op_b0;
  logic [8:0]                op_b1;
  logic [11:0]               op_fp;
  logic                      op_status;
  logic                      eng_idle;
  logic [3:0]                queue_fill;
  logic [4:0]                stash_used;
  logic [COUNTERS-1:0][31:0] counter_value;
  logic [COUNTERS-1:0]       counter_clear;
  logic                      count_unknown;
  logic                      cnt_learn;
  logic                      cnt_learn_drop_epoch;
  logic                      cnt_learn_fail;
  logic                      cnt_age_out;
  logic                      cnt_refresh;
  logic                      cnt_busy;
  logic                      occupancy_up;
  logic                      occupancy_down;

  flt_config u_config (
    .clk           (clk),
    .rst           (rst[REGION_ENGINE]),
    .scan_en       (scan_en),
    .config_valid8 (config_valid8),
    .packet8       (packet8),
    .op_valid      (op_valid),
    .op_kind       (op_kind),
    .op_key        (op_key),
    .op_action     (op_action),
    .op_epoch      (op_epoch),
    .op_b0         (op_b0),
    .op_b1         (op_b1),
    .op_fp         (op_fp),
    .op_status     (op_status),
    .init_done     (init_done),
    .eng_idle      (eng_idle),
    .queue_fill    (queue_fill),
    .stash_used    (stash_used),
    .counter_value (counter_value),
    .counter_clear (counter_clear),
    .count_unknown (count_unknown),
    .seed0         (seed0),
    .seed1         (seed1),
    .epoch         (epoch),
    .learn_enable  (learn_enable),
    .learn_action  (learn_action),
    .age_step      (age_step),
    .age_limit     (age_limit),
    .cfg_valid10   (cfg_valid10),
    .cfg_status10  (cfg_status10),
    .cfg_data10    (cfg_data10)
  );

  flt_counters u_counters (
    .clk                  (clk),
    .rst                  (rst[REGION_ENGINE]),
    .count_lookup         (lk_valid),
    .count_hit            (lk_valid & lk_hit),
    .count_miss           (lk_valid & ~lk_hit),
    .count_protocol       (count_protocol_lookup | count_unknown),
    .count_learn_drop     (count_learn_drop),
    .cnt_learn            (cnt_learn),
    .cnt_learn_drop_epoch (cnt_learn_drop_epoch),
    .cnt_learn_fail       (cnt_learn_fail),
    .cnt_age_out          (cnt_age_out),
    .cnt_refresh          (cnt_refresh),
    .cnt_busy             (cnt_busy),
    .occupancy_up         (occupancy_up),
    .occupancy_down       (occupancy_down),
    .queue_fill           (queue_fill),
    .clear                (counter_clear),
    .value                (counter_value)
  );

  // ==========================================================================
  // Update engine
  // ==========================================================================
  logic         evt_push;
  logic [127:0] evt_push_data;
  logic [3:0]   evt_free;

  flt_update u_update (
    .clk                  (clk),
    .rst                  (rst[REGION_ENGINE]),
    .scan_en              (scan_en),
    .init_done            (init_done),
    .fp_lookup_busy       (fp_lookup_busy),
    .eng_fp_ce            (eng_fp_ce),
    .eng_fp_we            (eng_fp_we),
    .eng_fp_addr          (eng_fp_addr),
    .eng_fp_wdata         (eng_fp_wdata),
    .fp_rdata             (fp_rdata),
    .fp_read_valid        (fp_read_valid),
    .fp_read_b0           (fp_read_b0),
    .fp_read_b1           (fp_read_b1),
    .fph_valid            (fph_valid),
    .fph_b0               (fph_b0),
    .fph_b1               (fph_b1),
    .fph_hit0             (fph_hit0),
    .fph_hit1             (fph_hit1),
    .eng_cmd_valid        (eng_cmd_valid),
    .eng_cmd              (eng_cmd),
    .eng_cmd_grant        (eng_cmd_grant),
    .tile_match           (tile_match),
    .tile_action          (tile_action),
    .rb_data              (rb_data),
    .eng_st_key           (eng_st_key),
    .eng_st_match         (eng_st_match),
    .eng_st_we            (eng_st_we),
    .eng_st_index         (eng_st_index),
    .eng_st_valid         (eng_st_valid),
    .eng_st_age           (eng_st_age),
    .eng_st_action        (eng_st_action),
    .eng_st_age_we        (eng_st_age_we),
    .eng_st_age_index     (eng_st_age_index),
    .eng_st_age_value     (eng_st_age_value),
    .st_entry_valid       (st_entry_valid),
    .st_entry_age         (st_entry_age),
    .eng_st_rd_index      (eng_st_rd_index),
    .st_rd_key            (st_rd_key),
    .st_rd_action         (st_rd_action),
    .st_compare_valid     (lookup_valid6),
    .st_match_valid       (st_match_valid),
    .st_match             (st_match),
    .sth_valid            (sth_valid),
    .sth_hit              (sth_hit),
    .lk_valid             (lk_valid),
    .lk_hit               (lk_hit),
    .lk_key               (lk_key),
    .lk_b0                (lk_b0),
    .lk_b1                (lk_b1),
    .lk_fp                (lk_fp),
    .lk_epoch             (lk_epoch),
    .lk_loc               (lk_loc),
    .lk_refresh           (lk_refresh),
    .lk_learn             (lk_learn),
    .lk_learn_status      (lk_learn_status),
    .op_valid             (op_valid),
    .op_kind              (op_kind),
    .op_key               (op_key),
    .op_action            (op_action),
    .op_epoch             (op_epoch),
    .op_b0                (op_b0),
    .op_b1                (op_b1),
    .op_fp                (op_fp),
    .op_status            (op_status),
    .eng_idle             (eng_idle),
    .queue_fill           (queue_fill),
    .epoch                (epoch),
    .learn_action         (learn_action),
    .age_step             (age_step),
    .age_limit            (age_limit),
    .cnt_learn            (cnt_learn),
    .cnt_learn_drop_epoch (cnt_learn_drop_epoch),
    .cnt_learn_fail       (cnt_learn_fail),
    .cnt_age_out          (cnt_age_out),
    .cnt_refresh          (cnt_refresh),
    .cnt_busy             (cnt_busy),
    .occupancy_up         (occupancy_up),
    .occupancy_down       (occupancy_down),
    .stash_used           (stash_used),
    .evt_push             (evt_push),
    .evt_push_data        (evt_push_data),
    .evt_free             (evt_free)
  );

  // ==========================================================================
  // Event FIFO
  // ==========================================================================
  flt_event_fifo u_event_fifo (
    .clk           (clk),
    .rst           (rst[REGION_ENGINE]),
    .scan_en       (scan_en),
    .evt_push      (evt_push),
    .evt_push_data (evt_push_data),
    .evt_free      (evt_free),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_data      (evt_data)
  );

endmodule
