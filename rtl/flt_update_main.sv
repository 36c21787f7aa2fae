// ============================================================================
// flt_update_main.sv   Learn, insert and delete sequencer
// ============================================================================
module flt_update_main
  import flt_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         init_done,
  input  logic                         epoch,

  // Insertion queue head
  input  logic                         head_valid,
  input  flt_request_t                 head,
  input  logic [8:0]                   head_b0,
  input  logic [8:0]                   head_b1,
  output logic                         pop,

  // Operation in flight
  output logic                         active,
  output logic [1:0]                   kind,
  output logic                         key_epoch,
  output logic [111:0]                 key,
  output logic [111:0]                 stash_key,
  output logic [8:0]                   held_b0,
  output logic [8:0]                   held_b1,
  output logic                         finish_learn,

  // Buckets held by the scanner and the refresh lanes
  input  logic                         scan_held,
  input  logic                         scan_subtable,
  input  logic [8:0]                   scan_bucket,
  input  logic                         scan_stash_wait,
  input  logic [3:0]                   refresh_held,
  input  logic [3:0][8:0]              refresh_bucket,

  // Fingerprint banks
  output logic [3:0]                   fp_claim,
  output logic [3:0]                   fp_request,
  output logic                         fp_write,
  output logic [3:0][7:0]              fp_address,
  output logic [63:0]                  fp_wdata,
  input  logic                         fp_grant,
  input  logic [3:0][63:0]             fp_rdata,

  // Stash
  input  logic [STASH_DEPTH-1:0]       st_match,
  input  logic [STASH_DEPTH-1:0]       st_valid,
  output logic                         st_write,
  output logic [STASH_INDEX_BITS-1:0]  st_index,
  output logic                         st_write_valid,
  output logic [15:0]                  st_action,

  // Key bank commands
  output logic                         cmd_valid,
  output flt_cmd_t                     cmd,
  input  logic                         cmd_grant,
  input  logic [7:0]                   tile_match,
  input  logic [127:0]                 rb_data,

  // Events
  output logic                         push_request,
  output logic                         push,
  output logic [127:0]                 push_data,
  input  logic                         event_room,

  // Counter pulses
  output logic                         count_learn,
  output logic                         count_epoch_drop,
  output logic                         count_fail,
  output logic                         occupancy_up,
  output logic                         occupancy_down
);

  typedef enum logic [3:0] {
    IDLE,
    READ_FP,
    TAKE_FP,
    READ_KEYS,
    WAIT_1,
    WAIT_2,
    TAKE_KEYS,
    RESOLVE,
    WRITE_KEYS,
    KEYS_WRITTEN,
    FINISH
  } state_t;

  state_t state;

  // ==========================================================================
  // Operation register
  // ==========================================================================
  flt_request_t op;
  logic         op_clk;

  flt_clock_gate u_gate_op (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  // The stash compares its sixteen entries with a copy of the key of its
  // own, which halves the fan-out of the operation register.
  always_ff @(posedge op_clk) begin
    op        <= head;
    stash_key <= head.key;
  end

  assign kind      = op.kind;
  assign key_epoch = op.epoch;
  assign key       = op.key;
  assign held_b0   = op.b0;
  assign held_b1   = op.b1;

  // ==========================================================================
  // Start
  // ==========================================================================
  // The head waits while the scanner or a refresh holds one of its buckets,
  // and while the scanner waits for a stash step. Refresh lanes 0 and 1
  // hold buckets of subtable 0, lanes 2 and 3 those of subtable 1.
  logic head_conflict;

  assign head_conflict = (scan_held & ~scan_subtable & (scan_bucket == head_b0))
                       | (scan_held & scan_subtable & (scan_bucket == head_b1))
                       | (refresh_held[0] & (refresh_bucket[0] == head_b0))
                       | (refresh_held[1] & (refresh_bucket[1] == head_b0))
                       | (refresh_held[2] & (refresh_bucket[2] == head_b1))
                       | (refresh_held[3] & (refresh_bucket[3] == head_b1));

  // The next operation starts in the cycle in which the last one finishes.
  logic ending;
  logic silent;

  assign pop = ending & init_done & head_valid & ~head_conflict & ~scan_stash_wait;

  // ==========================================================================
  // Fingerprint words and placement, taken beside the bank output
  // ==========================================================================
  logic [63:0] word0;
  logic [63:0] word1;
  logic [3:0]  hit0;
  logic [3:0]  hit1;
  logic        table_room;
  logic        target_subtable;
  logic [1:0]  target_way;
  logic        stash_room;
  logic [4:0]  stash_free;
  logic        stash_present;
  logic [4:0]  stash_match_index;

  logic [63:0] read0;
  logic [63:0] read1;
  logic [3:0]  read_valid0;
  logic [3:0]  read_valid1;
  logic [3:0]  read_hit0;
  logic [3:0]  read_hit1;
  logic [2:0]  count0;
  logic [2:0]  count1;
  logic        use1;
  logic [3:0]  free_ways;
  logic [1:0]  free_way;
  logic [4:0]  free_entry;
  logic [4:0]  match_entry;

  assign read0 = fp_rdata[{1'b0, op.b0[0]}];
  assign read1 = fp_rdata[{1'b1, op.b1[0]}];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      read_valid0[w] = read0[16*w+15];
      read_valid1[w] = read1[16*w+15];
      read_hit0[w]   = read_valid0[w] & (read0[16*w +: 12] == op.fp);
      read_hit1[w]   = read_valid1[w] & (read1[16*w +: 12] == op.fp);
    end
    count0 = 3'(read_valid0[0]) + 3'(read_valid0[1]) + 3'(read_valid0[2]) + 3'(read_valid0[3]);
    count1 = 3'(read_valid1[0]) + 3'(read_valid1[1]) + 3'(read_valid1[2]) + 3'(read_valid1[3]);
    use1      = (count1 < count0);
    free_ways = use1 ? ~read_valid1 : ~read_valid0;
    free_way  = 2'd3;
    for (int w = 3; w >= 0; w--) begin
      if (free_ways[w]) begin
        free_way = 2'(w);
      end
    end
    free_entry  = '0;
    match_entry = '0;
    for (int e = STASH_DEPTH - 1; e >= 0; e--) begin
      if (!st_valid[e]) begin
        free_entry = 5'(e);
      end
      if (st_match[e]) begin
        match_entry = 5'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == TAKE_FP) begin
      word0             <= read0;
      word1             <= read1;
      hit0              <= read_hit0;
      hit1              <= read_hit1;
      table_room        <= ~((&read_valid0) & (&read_valid1));
      target_subtable   <= use1;
      target_way        <= free_way;
      stash_room        <= ~(&st_valid);
      stash_free        <= free_entry;
      stash_present     <= |st_match;
      stash_match_index <= match_entry;
    end
  end

  // ==========================================================================
  // Key bank reads
  // ==========================================================================
  // The first read compares every fingerprint hit and returns the other
  // halves of the words where the entry will be written. A second read is
  // needed only when the entry turns out to go to another way.
  logic [2:0] target_tile;
  logic [7:0] hits;
  logic [2:0] first_hit_tile;
  logic       second_read;
  logic [2:0] read_tile;
  logic       read_back;
  logic [2:0] planned_tile;
  logic       planned_back;
  logic [7:0] planned_enable;
  logic [7:0] read_enable;

  assign target_tile = {target_subtable, target_way};
  assign hits        = {hit1, hit0};

  always_comb begin
    first_hit_tile = 3'd0;
    for (int t = 7; t >= 0; t--) begin
      if (hits[t]) begin
        first_hit_tile = 3'(t);
      end
    end
  end

  // First read
  always_comb begin
    planned_tile   = target_tile;
    planned_back   = 1'b0;
    planned_enable = hits;
    if (op.kind == KIND_INSERT && (|hits)) begin
      planned_tile = first_hit_tile;
      planned_back = 1'b1;
    end else if (op.kind != KIND_DELETE && table_room) begin
      planned_back = 1'b1;
    end
    if (planned_back) begin
      planned_enable[planned_tile] = 1'b1;
    end
  end

  always_comb begin
    read_enable = planned_enable;
    if (second_read) begin
      read_enable = 8'h00;
      read_enable[read_tile] = 1'b1;
    end
  end

  // ==========================================================================
  // Key bank results, edge c+3
  // ==========================================================================
  logic [7:0]   match_held;
  logic [127:0] other_halves;
  logic         result_clk;

  always_ff @(posedge clk) begin
    if (state == TAKE_KEYS && !second_read) begin
      match_held <= tile_match & hits;
    end else if (state == TAKE_FP) begin
      match_held <= 8'h00;
    end
  end

  flt_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (state == TAKE_KEYS),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    other_halves <= rb_data;
  end

  // ==========================================================================
  // Resolution
  // ==========================================================================
  logic        table_present;
  logic [2:0]  match_tile;
  logic        need_tile;
  logic [2:0]  needed_tile;
  logic        tile_ready;
  logic        stale;

  assign table_present = |match_held;
  assign stale         = (op.kind != KIND_DELETE) & (op.epoch != epoch);

  always_comb begin
    match_tile = 3'd0;
    for (int t = 7; t >= 0; t--) begin
      if (match_held[t]) begin
        match_tile = 3'(t);
      end
    end
  end

  // A table write needs the other halves of the way it writes.
  always_comb begin
    need_tile   = 1'b0;
    needed_tile = target_tile;
    if (op.kind == KIND_INSERT && table_present) begin
      need_tile   = 1'b1;
      needed_tile = match_tile;
    end else if (op.kind != KIND_DELETE && !table_present && !stash_present && table_room) begin
      need_tile = 1'b1;
    end
  end

  assign tile_ready = read_back & (read_tile == needed_tile);

  // ==========================================================================
  // Finish record
  // ==========================================================================
  logic        finish_event;
  logic        finish_wait;
  logic [2:0]  finish_type;
  logic [12:0] finish_location;
  logic        finish_fp;
  logic [1:0]  finish_bank;
  logic [7:0]  finish_address;
  logic [63:0] finish_word;
  logic        finish_stash;
  logic [4:0]  finish_stash_index;
  logic        finish_stash_valid;
  logic        finish_learned;
  logic        finish_failed;
  logic        finish_epoch;
  logic        finish_up;
  logic        finish_down;
  logic [2:0]  write_tile;

  // Location and fingerprint word of a table slot
  function automatic logic [12:0] table_location(logic [2:0] tile, logic [8:0] b0, logic [8:0] b1);
    return {1'b0, tile[2], tile[2] ? b1 : b0, tile[1:0]};
  endfunction

  // The slot is written through a constant part-select per way, because a
  // variable part-select as a target becomes a negative-offset select in
  // the synthesized netlist, which Verilator reads as zero.
  function automatic logic [63:0] set_slot(logic [63:0] word, logic [1:0] way, logic [15:0] slot);
    logic [63:0] result;
    result = word;
    for (int w = 0; w < 4; w++) begin
      if (way == 2'(w)) begin
        result[16*w +: 16] = slot;
      end
    end
    return result;
  endfunction

  logic [2:0]  resolve_tile;
  logic [63:0] resolve_word;
  logic [11:0] resolve_fp;

  always_comb begin
    resolve_tile = table_present ? match_tile : target_tile;
    resolve_word = resolve_tile[2] ? word1 : word0;
    resolve_fp   = resolve_word[16*resolve_tile[1:0] +: 12];
  end

  always_ff @(posedge clk) begin
    if (state == READ_FP || state == RESOLVE) begin
      finish_event       <= 1'b0;
      finish_wait        <= 1'b1;
      finish_type        <= EVENT_LEARN;
      finish_location    <= '0;
      finish_fp          <= 1'b0;
      finish_bank        <= {resolve_tile[2], resolve_tile[2] ? op.b1[0] : op.b0[0]};
      finish_address     <= resolve_tile[2] ? op.b1[8:1] : op.b0[8:1];
      finish_word        <= resolve_word;
      finish_stash       <= 1'b0;
      finish_stash_index <= stash_present ? stash_match_index : stash_free;
      finish_stash_valid <= 1'b1;
      finish_learned     <= 1'b0;
      finish_failed      <= 1'b0;
      finish_epoch       <= 1'b0;
      finish_up          <= 1'b0;
      finish_down        <= 1'b0;
      write_tile         <= resolve_tile;
      if (state == READ_FP) begin
        // Old seed epoch
        finish_event <= (op.kind == KIND_INSERT);
        finish_type  <= EVENT_INSERT_FAILED;
        finish_epoch <= (op.kind == KIND_LEARN);
      end else begin
        case (op.kind)
          KIND_DELETE: begin
            finish_event <= 1'b1;
            if (table_present) begin
              finish_type     <= EVENT_DELETE_DONE;
              finish_location <= table_location(match_tile, op.b0, op.b1);
              finish_fp       <= 1'b1;
              finish_word     <= set_slot(resolve_word, match_tile[1:0], 16'h0000);
              finish_down     <= 1'b1;
            end else if (stash_present) begin
              finish_type        <= EVENT_DELETE_DONE;
              finish_location    <= {1'b1, 7'd0, stash_match_index};
              finish_stash       <= 1'b1;
              finish_stash_valid <= 1'b0;
              finish_down        <= 1'b1;
            end else begin
              finish_type <= EVENT_DELETE_MISSING;
            end
          end
          KIND_INSERT: begin
            finish_event <= 1'b1;
            finish_type  <= EVENT_INSERT_DONE;
            if (table_present) begin
              finish_location <= table_location(match_tile, op.b0, op.b1);
              finish_fp       <= 1'b1;
              finish_word     <= set_slot(resolve_word, match_tile[1:0], {4'b1000, resolve_fp});
            end else if (stash_present) begin
              finish_location <= {1'b1, 7'd0, stash_match_index};
              finish_stash    <= 1'b1;
            end else if (table_room) begin
              finish_location <= table_location(target_tile, op.b0, op.b1);
              finish_fp       <= 1'b1;
              finish_word     <= set_slot(resolve_word, target_way, {4'b1000, op.fp});
              finish_up       <= 1'b1;
            end else if (stash_room) begin
              finish_location <= {1'b1, 7'd0, stash_free};
              finish_stash    <= 1'b1;
              finish_up       <= 1'b1;
            end else begin
              finish_type <= EVENT_INSERT_FAILED;
            end
          end
          default: begin
            // A learn of a present key ends without an event.
            if (!table_present && !stash_present) begin
              finish_event <= 1'b1;
              if (table_room) begin
                finish_location <= table_location(target_tile, op.b0, op.b1);
                finish_fp       <= 1'b1;
                finish_word     <= set_slot(resolve_word, target_way, {4'b1000, op.fp});
                finish_learned  <= 1'b1;
                finish_up       <= 1'b1;
              end else if (stash_room) begin
                finish_location <= {1'b1, 7'd0, stash_free};
                finish_stash    <= 1'b1;
                finish_learned  <= 1'b1;
                finish_up       <= 1'b1;
              end else begin
                finish_type   <= EVENT_LEARN_FAILED;
                finish_wait   <= 1'b0;
                finish_failed <= 1'b1;
              end
            end
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // The key banks take a write one edge after its command is loaded, and the
  // fingerprint word that makes the entry valid follows at least one edge
  // later (KEYS_WRITTEN).
  logic finish_go;

  assign finish_go  = (state == FINISH)
                    & (~finish_fp | fp_grant)
                    & (~(finish_event & finish_wait) | event_room);

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      second_read <= 1'b0;
      read_tile   <= '0;
      read_back   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (pop) begin
            state <= READ_FP;
          end
        end
        READ_FP: begin
          if (stale) begin
            state <= FINISH;
          end else if (fp_grant) begin
            state <= TAKE_FP;
          end
        end
        TAKE_FP: begin
          second_read <= 1'b0;
          read_back   <= 1'b0;
          state       <= READ_KEYS;
        end
        READ_KEYS: begin
          if (read_enable == 8'h00) begin
            state <= RESOLVE;
          end else if (cmd_grant) begin
            read_tile <= second_read ? read_tile : planned_tile;
            read_back <= second_read | planned_back;
            state     <= WAIT_1;
          end
        end
        WAIT_1: begin
          state <= WAIT_2;
        end
        WAIT_2: begin
          state <= TAKE_KEYS;
        end
        TAKE_KEYS: begin
          state <= RESOLVE;
        end
        RESOLVE: begin
          if (need_tile && !tile_ready) begin
            second_read <= 1'b1;
            read_tile   <= needed_tile;
            state       <= READ_KEYS;
          end else if (need_tile) begin
            state <= cmd_grant ? KEYS_WRITTEN : WRITE_KEYS;
          end else if (silent) begin
            state <= pop ? READ_FP : IDLE;
          end else begin
            state <= FINISH;
          end
        end
        WRITE_KEYS: begin
          if (cmd_grant) begin
            state <= KEYS_WRITTEN;
          end
        end
        KEYS_WRITTEN: begin
          state <= FINISH;
        end
        default: begin
          if (finish_go) begin
            state <= pop ? READ_FP : IDLE;
          end
        end
      endcase
    end
  end

  assign active = (state != IDLE);

  // A learn of a present key ends at its resolution without an event.
  assign silent       = (op.kind == KIND_LEARN) & (table_present | stash_present);
  assign ending       = (state == IDLE) | ((state == FINISH) & finish_go) | ((state == RESOLVE) & silent);
  assign finish_learn = (op.kind == KIND_LEARN) & (((state == FINISH) & finish_go & finish_learned) | ((state == RESOLVE) & silent));

  // ==========================================================================
  // Fingerprint bank requests
  // ==========================================================================
  // Reads take bank b0[0] of subtable 0 and bank b1[0] of subtable 1. The
  // write waits for event room, so that the entry and its event appear at
  // the same edge.
  // The claim is a function of registers only, so the scanner and the
  // refresh unit see the banks left to them early in the cycle.
  always_comb begin
    fp_claim = 4'h0;
    if (state == READ_FP) begin
      fp_claim[{1'b0, op.b0[0]}] = 1'b1;
      fp_claim[{1'b1, op.b1[0]}] = 1'b1;
    end else if (state == FINISH && finish_fp) begin
      fp_claim[finish_bank] = 1'b1;
    end
  end

  always_comb begin
    fp_request = 4'h0;
    fp_write   = 1'b0;
    fp_address = '0;
    fp_wdata   = finish_word;
    if (state == READ_FP && !stale) begin
      fp_request[{1'b0, op.b0[0]}] = 1'b1;
      fp_request[{1'b1, op.b1[0]}] = 1'b1;
      fp_address[{1'b0, op.b0[0]}] = op.b0[8:1];
      fp_address[{1'b1, op.b1[0]}] = op.b1[8:1];
    end else if (state == FINISH && finish_fp && (!(finish_event && finish_wait) || event_room)) begin
      fp_request[finish_bank] = 1'b1;
      fp_write                = 1'b1;
      fp_address[finish_bank] = finish_address;
    end
  end

  // ==========================================================================
  // Key bank commands
  // ==========================================================================
  logic        write_half;
  logic [63:0] new_high;
  logic [63:0] new_low;

  logic [2:0] write_now;
  logic       write_issue;

  assign write_issue = ((state == RESOLVE) & need_tile & tile_ready) | (state == WRITE_KEYS);
  assign write_now   = (state == RESOLVE) ? resolve_tile : write_tile;
  assign write_half  = write_now[2] ? op.b1[0] : op.b0[0];
  assign new_high   = op.key[111:48];
  assign new_low    = {op.key[47:0], op.action};

  always_comb begin
    cmd_valid      = (state == READ_KEYS && read_enable != 8'h00) || write_issue;
    cmd.en         = read_enable;
    cmd.write      = 1'b0;
    cmd.addr0      = op.b0[8:1];
    cmd.half0      = op.b0[0];
    cmd.addr1      = op.b1[8:1];
    cmd.half1      = op.b1[0];
    cmd.key        = op.key;
    cmd.wdata_high = write_half ? {new_high, other_halves[127:64]} : {other_halves[127:64], new_high};
    cmd.wdata_low  = write_half ? {new_low, other_halves[63:0]} : {other_halves[63:0], new_low};
    cmd.rb_tile    = second_read ? read_tile : planned_tile;
    cmd.rb_other   = 1'b1;
    cmd.rb_valid   = second_read | planned_back;
    cmd.engine     = 1'b1;
    if (write_issue) begin
      cmd.en             = 8'h00;
      cmd.en[write_now]  = 1'b1;
      cmd.write          = 1'b1;
      cmd.rb_valid       = 1'b0;
    end
  end

  // ==========================================================================
  // Stash writes and events
  // ==========================================================================
  assign st_write       = (state == FINISH) & finish_go & finish_stash;
  assign st_index       = finish_stash_index;
  assign st_write_valid = finish_stash_valid;
  assign st_action      = op.action;

  assign push_request = (state == FINISH) & finish_event;
  assign push         = (state == FINISH) & finish_go & finish_event & event_room;
  assign push_data    = {finish_type, finish_location, op.key};

  // ==========================================================================
  // Counter pulses
  // ==========================================================================
  logic finished;

  assign finished         = (state == FINISH) & finish_go;
  assign count_learn      = finished & finish_learned;
  assign count_epoch_drop = finished & finish_epoch;
  assign count_fail       = finished & finish_failed;
  assign occupancy_up     = finished & finish_up;
  assign occupancy_down   = finished & finish_down;

endmodule
