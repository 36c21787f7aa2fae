// ============================================================================
// flt_model.sv   Reference model of the flow table and its ports
// ============================================================================

`timescale 1ns/1ps

package flt_model_pkg;

  localparam int STASH_DEPTH  = 8;
  localparam int LATENCY      = 12;
  localparam int QUEUE_DEPTH  = 8;
  localparam int FIFO_DEPTH   = 8;
  localparam int DUP_WINDOW   = 12;
  localparam int SLOTS        = 4096 + STASH_DEPTH;
  localparam int NONE         = -1;
  localparam int FAR_PAST     = -1000000000;

  // What the ports tell of a slot's age
  localparam int AGE_UNKNOWN = 0;
  localparam int AGE_ZERO    = 1;
  localparam int AGE_NONZERO = 2;

  // Event types
  localparam int EV_LEARN       = 1;
  localparam int EV_AGE_OUT     = 2;
  localparam int EV_INSERT_DONE = 3;
  localparam int EV_DELETE_DONE = 4;
  localparam int EV_LEARN_FAIL  = 5;
  localparam int EV_INSERT_FAIL = 6;
  localparam int EV_DELETE_MISS = 7;

  // How a queued operation ended
  localparam int END_OPEN    = 0;
  localparam int END_ADDED   = 1;
  localparam int END_PRESENT = 2;
  localparam int END_FAILED  = 3;
  localparam int END_OLD     = 4;
  localparam int END_DONE    = 5;

  // Opcodes
  localparam logic [6:0] OP_SET_SEED0   = 7'h01;
  localparam logic [6:0] OP_SET_SEED1   = 7'h02;
  localparam logic [6:0] OP_SET_AGEING  = 7'h03;
  localparam logic [6:0] OP_SET_LEARN   = 7'h04;
  localparam logic [6:0] OP_SET_IACTION = 7'h05;
  localparam logic [6:0] OP_INSERT      = 7'h06;
  localparam logic [6:0] OP_DELETE      = 7'h07;
  localparam logic [6:0] OP_READ        = 7'h08;
  localparam logic [6:0] OP_CLEAR       = 7'h09;

  // Answer status
  localparam int ST_DONE    = 0;
  localparam int ST_QUEUED  = 1;
  localparam int ST_REFUSED = 2;
  localparam int ST_UNKNOWN = 3;

  // Register indices
  localparam int R_LOOKUPS  = 'h00;
  localparam int R_HITS     = 'h01;
  localparam int R_MISSES   = 'h02;
  localparam int R_LEARNS   = 'h03;
  localparam int R_DROPS    = 'h04;
  localparam int R_FAILS    = 'h05;
  localparam int R_AGEOUTS  = 'h06;
  localparam int R_PROTOCOL = 'h07;
  localparam int R_OCCUPY   = 'h08;
  localparam int R_BUSY     = 'h09;
  localparam int R_REFRESH  = 'h0A;
  localparam int R_QPEAK    = 'h0B;
  localparam int R_SEED0    = 'h10;
  localparam int R_SEED1    = 'h11;
  localparam int R_AGEING   = 'h12;
  localparam int R_LEARN    = 'h13;
  localparam int R_IACTION  = 'h14;
  localparam int R_STATUS   = 'h15;

  localparam logic [31:0] SEED0_RESET = 32'h9E3779B9;
  localparam logic [31:0] SEED1_RESET = 32'h85EBCA6B;
  localparam logic [31:0] POLY0       = 32'h04C11DB7;
  localparam logic [31:0] POLY1       = 32'h1EDC6F41;

  // ==========================================================================
  // Hash
  // ==========================================================================

  function automatic logic [27:0] seed_lane(logic [31:0] seed, int lane);
    logic [31:0] rotated;
    rotated = (lane == 0) ? seed : ((seed << (7 * lane)) | (seed >> (32 - 7 * lane)));
    return rotated[27:0];
  endfunction

  function automatic logic [111:0] mix_key(logic [111:0] key, logic [31:0] seed);
    logic [111:0] mixed;
    for (int i = 0; i < 4; i++) begin
      mixed[28*i +: 28] = key[28*i +: 28] + seed_lane(seed, i);
    end
    return mixed;
  endfunction

  function automatic logic [31:0] crc112(logic [111:0] data, logic [31:0] poly);
    logic [31:0] c;
    logic        f;
    c = '0;
    for (int j = 111; j >= 0; j--) begin
      f = c[31] ^ data[j];
      c = {c[30:0], 1'b0} ^ (f ? poly : 32'h0);
    end
    return c;
  endfunction

  function automatic logic [31:0] hash0(logic [111:0] key, logic [31:0] seed);
    return crc112(mix_key(key, seed), POLY0);
  endfunction

  function automatic logic [31:0] hash1(logic [111:0] key, logic [31:0] seed);
    return crc112(mix_key(key, seed), POLY1);
  endfunction

  // Slot index: table slots are location[11:0], stash entries follow at 4096
  function automatic int slot_of_location(logic [12:0] location);
    if (location[12]) return 4096 + int'(location[4:0]);
    return int'(location[11:0]);
  endfunction

  function automatic logic [12:0] location_of_slot(int slot);
    if (slot >= 4096) return {1'b1, 7'd0, 5'(slot - 4096)};
    return {1'b0, 12'(slot)};
  endfunction

  function automatic string location_text(logic [12:0] location);
    if (location[12]) return $sformatf("stash %0d", location[4:0]);
    return $sformatf("st%0d bucket %0d way %0d", location[11], location[10:2], location[1:0]);
  endfunction

  // ==========================================================================
  // Linear solver for colliding keys
  // ==========================================================================

  // With both seeds 0 the hash is linear over GF(2), so the 30 bits
  // {b1, fp, b0} of a key are the XOR of those of its set bits.
  class HashSolver;
    logic [29:0]  pivot_value [30];
    logic [111:0] pivot_key   [30];
    bit           pivot_used  [30];
    logic [111:0] kernel      [$];

    static function logic [29:0] image(logic [111:0] key);
      logic [31:0] h0;
      logic [31:0] h1;
      h0 = crc112(key, POLY0);
      h1 = crc112(key, POLY1);
      return {h1[8:0], h0[20:0]};
    endfunction

    // Columns low to high of the key take part; the kernel holds keys
    // with image 0 built from those columns only.
    function new(int low, int high);
      logic [29:0]  value;
      logic [111:0] key;
      for (int b = 0; b < 30; b++) pivot_used[b] = 0;
      for (int j = low; j <= high; j++) begin
        key = '0;
        key[j] = 1'b1;
        value = image(key);
        for (int b = 29; b >= 0; b--) begin
          if (value[b] && pivot_used[b]) begin
            value = value ^ pivot_value[b];
            key   = key ^ pivot_key[b];
          end
        end
        if (value == '0) begin
          kernel.push_back(key);
        end else begin
          for (int b = 29; b >= 0; b--) begin
            if (value[b]) begin
              pivot_used[b]  = 1;
              pivot_value[b] = value;
              pivot_key[b]   = key;
              break;
            end
          end
        end
      end
    endfunction

    // A key with the given image, randomized over the kernel
    function logic [111:0] key_for(logic [29:0] target, output bit ok);
      logic [111:0] key;
      logic [29:0]  value;
      key   = '0;
      value = target;
      for (int b = 29; b >= 0; b--) begin
        if (value[b] && pivot_used[b]) begin
          value = value ^ pivot_value[b];
          key   = key ^ pivot_key[b];
        end
      end
      ok = (value == '0);
      foreach (kernel[i]) begin
        if ($urandom_range(1, 0) == 1) key = key ^ kernel[i];
      end
      return key;
    endfunction

    // A nonzero key of the kernel, so that base ^ it collides with base
    function logic [111:0] kernel_key();
      logic [111:0] key;
      key = '0;
      while (key == '0) begin
        foreach (kernel[i]) begin
          if ($urandom_range(1, 0) == 1) key = key ^ kernel[i];
        end
      end
      return key;
    endfunction
  endclass

  // ==========================================================================
  // Table model
  // ==========================================================================

  // Entry state as a lookup can see it
  typedef struct {
    bit           present;
    logic [12:0]  location;
    logic [15:0]  action_a;
    logic [15:0]  action_b;
  } view_t;

  // Change of one key, logged at the edge its event was presented
  typedef struct {
    int           edge_no;
    int           cause;
    logic [111:0] key;
    view_t        old_view;
    view_t        new_view;
  } change_t;

  // Queued learn, insert or delete, in queue order
  typedef struct {
    int           kind;          // OP_INSERT, OP_DELETE, or 0 for a learn
    int           request_edge;
    logic [111:0] key;
    logic [15:0]  action_a;
    logic [15:0]  action_b;
    bit           hit_seen;
    logic [12:0]  hit_location;
    logic [15:0]  hit_action;
    bit           silent;
    int           outcome;
  } op_t;

  // Packet sampled and not yet answered
  typedef struct {
    int           edge_no;
    logic [127:0] data;
    bit           registered;
  } flight_t;

  // A lookup missed an entry that only ageing can have removed
  typedef struct {
    int           edge_no;
    logic [111:0] key;
    logic [12:0]  location;
  } ageing_due_t;

  class FltModel;
    int            now;
    int            errors;
    string         first_error;

    // Table contents from presented events
    bit            slot_valid  [SLOTS];
    logic [111:0]  slot_key    [SLOTS];
    logic [15:0]   slot_action_a [SLOTS];
    logic [15:0]   slot_action_b [SLOTS];
    int            slot_last_hit [SLOTS];
    int            slot_write_edge [SLOTS];
    int            slot_age [SLOTS];
    int            slot_refresh_edge [SLOTS];
    int            occupancy;

    change_t       changes [$];
    op_t           ops [$];
    op_t           finished [$];
    int            finished_edge [$];
    flight_t       flight [$];
    ageing_due_t   ageing_due [$];

    // Configuration in packet order
    logic [31:0]   seed0;
    logic [31:0]   seed1;
    bit            epoch;
    logic [15:0]   step_interval;
    logic [2:0]    age_limit;
    bit            learn_enable;
    logic [15:0]   learn_action;
    logic [15:0]   insert_action;
    int            seed_accept_edge;
    int            ageing_off_edge;
    int            insert_edges [$];
    int            reset_b_edge;

    // Counters in packet order
    logic [31:0]   count_lookups;
    logic [31:0]   count_hits;
    logic [31:0]   count_misses;
    logic [31:0]   count_protocol;

    // Evidence for the engine counters since their last clear
    int            seen_learns;
    int            seen_drops;
    int            seen_failures;
    int            seen_failures_silent;
    int            seen_old_epoch;
    int            seen_ageouts;
    int            seen_hits_since_clear;
    int            seen_ops_since_clear;
    int            seen_silent_since_clear;
    bit            ageing_since_reset;
    int            clear_edge;
    bit            refreshes_known;
    int            expected_refreshes;
    int            refresh_clear_edge;
    bit            answered_full;

    // Latency table: 16 key banks, stash, misses, configuration
    int            latency_count [19];
    int            latency_min   [19];
    int            latency_max   [19];

    // Settings of the bench
    bit            quiet;
    bit            strict_ageing;
    bit            fail_silent_ok;
    int            event_margin;
    int            fifo_empty_edge;
    int            events_shown;
    int            events_taken;

    function new();
      errors         = 0;
      now            = 0;
      strict_ageing  = 0;
      fail_silent_ok = 1;
      event_margin   = 64;
      quiet          = 0;
      for (int i = 0; i < 19; i++) begin
        latency_count[i] = 0;
        latency_min[i]   = 1 << 30;
        latency_max[i]   = 0;
      end
      reset_state(0);
    endfunction

    function void fail(string text);
      errors++;
      if (errors == 1) first_error = text;
      $display("BENCH FAIL at edge %0d: %s", now, text);
    endfunction

    function void reset_state(int b_edge);
      for (int i = 0; i < SLOTS; i++) begin
        slot_valid[i]        = 0;
        slot_last_hit[i]     = FAR_PAST;
        slot_write_edge[i]   = FAR_PAST;
        slot_age[i]          = AGE_UNKNOWN;
        slot_refresh_edge[i] = FAR_PAST;
      end
      occupancy          = 0;
      clear_edge         = now;
      fifo_empty_edge    = now;
      events_shown       = 0;
      events_taken       = 0;
      changes.delete();
      ops.delete();
      finished.delete();
      finished_edge.delete();
      flight.delete();
      ageing_due.delete();
      insert_edges.delete();
      seed0              = SEED0_RESET;
      seed1              = SEED1_RESET;
      epoch              = 0;
      step_interval      = 0;
      age_limit          = 0;
      ageing_since_reset = 0;
      learn_enable       = 0;
      learn_action       = 0;
      insert_action      = 0;
      seed_accept_edge   = FAR_PAST;
      ageing_off_edge    = FAR_PAST;
      reset_b_edge       = b_edge;
      count_lookups      = 0;
      count_hits         = 0;
      count_misses       = 0;
      count_protocol     = 0;
      clear_engine_evidence(now);
    endfunction

    function void clear_engine_evidence(int edge_no);
      seen_learns             = 0;
      seen_drops              = 0;
      seen_failures           = 0;
      seen_failures_silent    = 0;
      seen_old_epoch          = 0;
      seen_ageouts            = 0;
      seen_hits_since_clear   = 0;
      seen_ops_since_clear    = 0;
      seen_silent_since_clear = 0;
      clear_edge              = edge_no;
      answered_full           = 0;
      clear_refreshes(edge_no);
    endfunction

    // The refresh counter is exact while every hit since its clear found a
    // slot of known age with ageing off, and no refreshed slot changed.
    function void clear_refreshes(int edge_no);
      refreshes_known    = (step_interval == 0);
      expected_refreshes = 0;
      refresh_clear_edge = edge_no;
    endfunction

    // ------------------------------------------------------------------------
    // Table queries
    // ------------------------------------------------------------------------

    function int find_slot(logic [111:0] key);
      logic [31:0] h0;
      logic [31:0] h1;
      int          base;
      h0 = hash0(key, seed0);
      h1 = hash1(key, seed1);
      base = int'(h0[8:0]) * 4;
      for (int w = 0; w < 4; w++) begin
        if (slot_valid[base + w] && slot_key[base + w] == key) return base + w;
      end
      base = 2048 + int'(h1[8:0]) * 4;
      for (int w = 0; w < 4; w++) begin
        if (slot_valid[base + w] && slot_key[base + w] == key) return base + w;
      end
      for (int e = 0; e < STASH_DEPTH; e++) begin
        if (slot_valid[4096 + e] && slot_key[4096 + e] == key) return 4096 + e;
      end
      return NONE;
    endfunction

    // Slot a new key goes to, or NONE when buckets and stash are full
    function int place_slot(logic [111:0] key);
      logic [31:0] h0;
      logic [31:0] h1;
      int          base0;
      int          base1;
      int          used0;
      int          used1;
      int          base;
      h0 = hash0(key, seed0);
      h1 = hash1(key, seed1);
      base0 = int'(h0[8:0]) * 4;
      base1 = 2048 + int'(h1[8:0]) * 4;
      used0 = 0;
      used1 = 0;
      for (int w = 0; w < 4; w++) begin
        used0 += slot_valid[base0 + w];
        used1 += slot_valid[base1 + w];
      end
      if (used0 < 4 || used1 < 4) begin
        base = (used0 <= used1) ? base0 : base1;
        for (int w = 0; w < 4; w++) begin
          if (!slot_valid[base + w]) return base + w;
        end
      end
      for (int e = 0; e < STASH_DEPTH; e++) begin
        if (!slot_valid[4096 + e]) return 4096 + e;
      end
      return NONE;
    endfunction

    function int stash_used();
      int n;
      n = 0;
      for (int e = 0; e < STASH_DEPTH; e++) n += slot_valid[4096 + e];
      return n;
    endfunction

    function view_t view_now(logic [111:0] key);
      view_t v;
      int    slot;
      slot = find_slot(key);
      v.present  = (slot != NONE);
      v.location = (slot != NONE) ? location_of_slot(slot) : '0;
      v.action_a = (slot != NONE) ? slot_action_a[slot] : '0;
      v.action_b = (slot != NONE) ? slot_action_b[slot] : '0;
      return v;
    endfunction

    function void write_slot(int slot, logic [111:0] key, logic [15:0] action_a,
                             logic [15:0] action_b, int edge_no, int cause);
      change_t c;
      c.edge_no = edge_no;
      c.cause   = cause;
      c.key     = key;
      c.old_view  = view_now(key);
      if (!slot_valid[slot]) occupancy++;
      slot_valid[slot]    = 1;
      slot_key[slot]      = key;
      slot_action_a[slot] = action_a;
      slot_action_b[slot] = action_b;
      slot_last_hit[slot] = FAR_PAST;
      refreshed_slot_changed(slot);
      slot_write_edge[slot] = edge_no;
      slot_age[slot]        = written_age();
      c.new_view = view_now(key);
      log_change(c);
    endfunction

    function void remove_slot(int slot, int edge_no, int cause);
      change_t c;
      c.edge_no = edge_no;
      c.cause   = cause;
      c.key     = slot_key[slot];
      c.old_view  = view_now(slot_key[slot]);
      slot_valid[slot] = 0;
      refreshed_slot_changed(slot);
      slot_age[slot] = AGE_UNKNOWN;
      occupancy--;
      c.new_view = view_now(c.key);
      log_change(c);
    endfunction

    // ------------------------------------------------------------------------
    // Ages and refreshes
    // ------------------------------------------------------------------------

    // A written entry has age 0, unless a scan step may have followed the
    // write. The write came no earlier than an event margin before the port
    // last showed the event FIFO empty.
    function int written_age();
      if (step_interval != 0) return AGE_UNKNOWN;
      if (ageing_off_edge == FAR_PAST) return AGE_ZERO;
      if (fifo_empty_edge - event_margin > ageing_off_edge + LATENCY) return AGE_ZERO;
      return AGE_UNKNOWN;
    endfunction

    // A refresh still on its way to a slot that changes may not be written.
    function void refreshed_slot_changed(int slot);
      if (slot_refresh_edge[slot] >= refresh_clear_edge) refreshes_known = 0;
    endfunction

    // A hit on a slot of nonzero age requests a refresh. Requests for one
    // slot merge until the refresh is written, and later hits find age 0.
    function void refresh_hit(int slot, int edge_no);
      slot_last_hit[slot] = edge_no;
      if (step_interval != 0 || edge_no <= ageing_off_edge + event_margin) begin
        slot_age[slot]  = AGE_UNKNOWN;
        refreshes_known = 0;
      end else if (slot_age[slot] == AGE_NONZERO) begin
        slot_age[slot]          = AGE_ZERO;
        slot_refresh_edge[slot] = edge_no;
        expected_refreshes++;
      end else if (slot_age[slot] == AGE_UNKNOWN) begin
        refreshes_known = 0;
      end
    endfunction

    // Called by the bench after a full sweep of ageing without lookups and
    // with a limit that deletes no entry: every slot neither hit nor written
    // since the sweep began has a nonzero age.
    function void mark_aged(int since);
      for (int i = 0; i < SLOTS; i++) begin
        if (!slot_valid[i]) continue;
        if (slot_last_hit[i] < since && slot_write_edge[i] < since) slot_age[i] = AGE_NONZERO;
        else slot_age[i] = AGE_UNKNOWN;
      end
    endfunction

    function void log_change(change_t c);
      changes.push_back(c);
      while (changes.size() > 256) void'(changes.pop_front());
    endfunction

    // ------------------------------------------------------------------------
    // Queue bookkeeping
    // ------------------------------------------------------------------------

    function bit old_epoch_possible(op_t op);
      return op.request_edge <= seed_accept_edge + LATENCY;
    endfunction

    // A queued operation that may finish without an event
    function bit may_be_silent(op_t op, output bit must, output int reason);
      must   = 0;
      reason = 0;
      // Inserts and deletes always give an event
      if (op.kind != 0) return 0;
      if (find_slot(op.key) != NONE) begin
        must   = 1;
        reason = 1;
        return 1;
      end
      // A learn failed event is dropped only while the FIFO is full
      if (place_slot(op.key) == NONE && fail_silent_ok) begin
        reason = 2;
        return 1;
      end
      if (old_epoch_possible(op)) begin
        reason = 3;
        return 1;
      end
      return 0;
    endfunction

    function void note_finished(op_t op, bit silent, int outcome);
      op.silent  = silent;
      op.outcome = outcome;
      finished.push_back(op);
      finished_edge.push_back(now);
      while (finished.size() > 64) begin
        void'(finished.pop_front());
        void'(finished_edge.pop_front());
      end
    endfunction

    function void resolve_silent(op_t op, int reason);
      note_finished(op, 1, (reason == 1) ? END_PRESENT : (reason == 2) ? END_FAILED : END_OLD);
      seen_silent_since_clear++;
      if (op.hit_seen) begin
        fail($sformatf("key %h was hit at %s but its learn gave no event",
                       op.key, location_text(op.hit_location)));
      end
      if (reason == 2) seen_failures_silent++;
      if (reason == 3) seen_old_epoch++;
    endfunction

    // Requests made before an edge that may still have been queued at it
    function int ops_before(int edge_no);
      int n;
      n = 0;
      foreach (ops[i]) if (ops[i].request_edge < edge_no) n++;
      foreach (finished[i]) begin
        if (finished[i].request_edge < edge_no && finished_edge[i] > edge_no) n++;
      end
      return n;
    endfunction

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------

    function void event_presented(logic [127:0] word);
      int           kind;
      logic [12:0]  location;
      logic [111:0] key;
      int           slot;
      int           place;
      bit           must;
      int           reason;
      op_t          op;

      kind     = int'(word[127:125]);
      location = word[124:112];
      key      = word[111:0];

      if (kind == 0) begin
        fail($sformatf("event of type 0 (%h)", word));
        return;
      end
      if (kind >= EV_LEARN_FAIL && location != '0) begin
        fail($sformatf("event type %0d with location %h", kind, location));
      end
      if (kind <= EV_DELETE_DONE && location[12] &&
          (location[11:5] != '0 || int'(location[4:0]) >= STASH_DEPTH)) begin
        fail($sformatf("event type %0d with bad stash location %h", kind, location));
        return;
      end

      // Age-outs come from the scanner
      if (kind == EV_AGE_OUT) begin
        age_out(location, key);
        return;
      end

      // Other events finish the oldest queued operation
      forever begin
        if (ops.size() == 0) begin
          if (early_op(kind, key, op)) begin
            ops.push_front(op);
            break;
          end
          fail($sformatf("event type %0d for key %h with no queued request", kind, key));
          return;
        end
        op = ops[0];
        if (event_fits(op, kind, key)) break;
        if (may_be_silent(op, must, reason)) begin
          resolve_silent(op, reason);
          void'(ops.pop_front());
          continue;
        end
        fail($sformatf("event type %0d for key %h, but the next queued request is %s of key %h",
                       kind, key, op_name(op.kind), op.key));
        return;
      end
      void'(ops.pop_front());
      note_finished(op, 0, (kind == EV_LEARN) ? END_ADDED : (kind == EV_LEARN_FAIL) ? END_FAILED : END_DONE);
      seen_ops_since_clear++;

      slot  = find_slot(key);
      place = place_slot(key);
      case (kind)
        EV_LEARN: begin
          if (slot != NONE) begin
            fail($sformatf("learn event for key %h already at %s", key,
                           location_text(location_of_slot(slot))));
          end else if (place == NONE) begin
            fail($sformatf("learn event for key %h with buckets and stash full", key));
          end else if (location != location_of_slot(place)) begin
            fail($sformatf("learn of key %h at %s, expected %s", key, location_text(location),
                           location_text(location_of_slot(place))));
          end else begin
            check_hit_seen(op, location, 1);
            write_slot(place, key, op.action_a, op.action_b, now, EV_LEARN);
          end
          seen_learns++;
        end
        EV_INSERT_DONE: begin
          if (slot != NONE) begin
            if (location != location_of_slot(slot)) begin
              fail($sformatf("insert done for present key %h at %s, it is at %s", key,
                             location_text(location), location_text(location_of_slot(slot))));
            end
            check_hit_seen(op, location, 1);
            write_slot(slot, key, op.action_a, op.action_a, now, EV_INSERT_DONE);
          end else if (place == NONE) begin
            fail($sformatf("insert done for key %h with buckets and stash full", key));
          end else if (location != location_of_slot(place)) begin
            fail($sformatf("insert of key %h at %s, expected %s", key, location_text(location),
                           location_text(location_of_slot(place))));
          end else begin
            check_hit_seen(op, location, 1);
            write_slot(place, key, op.action_a, op.action_a, now, EV_INSERT_DONE);
          end
        end
        EV_DELETE_DONE: begin
          if (slot == NONE) begin
            fail($sformatf("delete done for absent key %h", key));
          end else if (location != location_of_slot(slot)) begin
            fail($sformatf("delete done for key %h at %s, it is at %s", key,
                           location_text(location), location_text(location_of_slot(slot))));
          end else begin
            drop_ageing_due(key, 1);
            remove_slot(slot, now, EV_DELETE_DONE);
          end
        end
        EV_LEARN_FAIL: begin
          if (slot != NONE || place != NONE) begin
            fail($sformatf("learn failed for key %h with room or key present", key));
          end
          check_hit_seen(op, '0, 0);
          seen_failures++;
        end
        EV_INSERT_FAIL: begin
          if (!(slot == NONE && place == NONE) && !old_epoch_possible(op)) begin
            fail($sformatf("insert failed for key %h with room or key present", key));
          end
          check_hit_seen(op, '0, 0);
        end
        EV_DELETE_MISS: begin
          if (slot != NONE) begin
            fail($sformatf("delete not found for key %h present at %s", key,
                           location_text(location_of_slot(slot))));
          end
        end
        default: fail($sformatf("event of unknown type %0d", kind));
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Packets in flight
    // ------------------------------------------------------------------------

    function void packet_sampled(int edge_no, logic [127:0] data);
      flight_t f;
      f.edge_no    = edge_no;
      f.data       = data;
      f.registered = 0;
      flight.push_back(f);
    endfunction

    function void discard_from(int edge_no);
      while (flight.size() > 0 && flight[flight.size() - 1].edge_no >= edge_no) begin
        void'(flight.pop_back());
      end
    endfunction

    // Takes the packet of an answered result off the flight list; returns
    // whether an event already finished the request it made.
    function bit answered(int edge_no);
      flight_t f;
      while (flight.size() > 0 && flight[0].edge_no < edge_no) void'(flight.pop_front());
      if (flight.size() == 0 || flight[0].edge_no != edge_no) return 0;
      f = flight.pop_front();
      return f.registered;
    endfunction

    // An event can come before the result of the packet that asked for it.
    // The request is then taken from the oldest matching packet in flight,
    // with the actions that the configuration packets ahead of it set.
    function bit early_op(int kind, logic [111:0] key, output op_t op);
      logic [15:0] learned;
      logic [15:0] inserted;
      learned  = learn_action;
      inserted = insert_action;
      foreach (flight[i]) begin
        if (flight[i].data[127] && flight[i].data[126:120] == OP_SET_LEARN) learned = flight[i].data[31:16];
        if (flight[i].data[127] && flight[i].data[126:120] == OP_SET_IACTION) inserted = flight[i].data[15:0];
        if (flight[i].registered || flight[i].data[111:0] != key) continue;
        if ((kind == EV_LEARN || kind == EV_LEARN_FAIL) && !flight[i].data[127]) begin
          op.kind = 0;
          op.action_a = learned;
        end else if ((kind == EV_INSERT_DONE || kind == EV_INSERT_FAIL) && flight[i].data[127] &&
                     flight[i].data[126:120] == OP_INSERT) begin
          op.kind = OP_INSERT;
          op.action_a = inserted;
        end else if ((kind == EV_DELETE_DONE || kind == EV_DELETE_MISS) && flight[i].data[127] &&
                     flight[i].data[126:120] == OP_DELETE) begin
          op.kind = OP_DELETE;
          op.action_a = inserted;
        end else begin
          continue;
        end
        op.request_edge = flight[i].edge_no;
        op.key          = key;
        op.action_b     = op.action_a;
        op.hit_seen     = 0;
        op.hit_location = '0;
        op.hit_action   = '0;
        op.silent       = 0;
        op.outcome      = END_OPEN;
        flight[i].registered = 1;
        return 1;
      end
      return 0;
    endfunction

    function bit event_fits(op_t op, int kind, logic [111:0] key);
      if (op.key != key) return 0;
      case (kind)
        EV_LEARN, EV_LEARN_FAIL:           return op.kind == 0;
        EV_INSERT_DONE, EV_INSERT_FAIL:    return op.kind == OP_INSERT;
        EV_DELETE_DONE, EV_DELETE_MISS:    return op.kind == OP_DELETE;
        default:                           return 0;
      endcase
    endfunction

    function string op_name(int kind);
      if (kind == OP_INSERT) return "an insert";
      if (kind == OP_DELETE) return "a delete";
      return "a learn";
    endfunction

    function void check_hit_seen(op_t op, logic [12:0] location, bit added);
      if (!op.hit_seen) return;
      if (!added) begin
        fail($sformatf("key %h was hit at %s before its request failed", op.key,
                       location_text(op.hit_location)));
      end else if (op.hit_location != location) begin
        fail($sformatf("key %h was hit at %s before its event placed it at %s", op.key,
                       location_text(op.hit_location), location_text(location)));
      end
    endfunction

    function void age_out(logic [12:0] location, logic [111:0] key);
      int slot;
      int sweep;
      slot = slot_of_location(location);
      if (!slot_valid[slot] || slot_key[slot] != key) begin
        fail($sformatf("age-out of key %h at %s, which does not hold it", key,
                       location_text(location)));
        return;
      end
      // The event entered the FIFO after the port last showed it empty
      if (step_interval == 0 && fifo_empty_edge > ageing_off_edge + event_margin &&
          !ageing_in_flight()) begin
        fail($sformatf("age-out of key %h with ageing off", key));
      end
      sweep = (1024 + STASH_DEPTH) * int'(step_interval);
      if (strict_ageing && slot_last_hit[slot] > now - int'(age_limit) * sweep &&
          slot_last_hit[slot] < fifo_empty_edge - event_margin) begin
        fail($sformatf("key %h at %s aged out %0d cycles after a hit", key,
                       location_text(location), now - slot_last_hit[slot]));
      end
      drop_ageing_due(key, 0);
      remove_slot(slot, now, EV_AGE_OUT);
      seen_ageouts++;
    endfunction

    // A SET_AGEING sampled but not yet answered may already act
    function bit ageing_in_flight();
      foreach (flight[i]) begin
        if (flight[i].data[127] && flight[i].data[126:120] == OP_SET_AGEING &&
            flight[i].data[15:0] >= 16 && flight[i].data[18:16] != 0) return 1;
      end
      return 0;
    endfunction

    function void drop_ageing_due(logic [111:0] key, bit by_delete);
      for (int i = ageing_due.size() - 1; i >= 0; i--) begin
        if (ageing_due[i].key == key) begin
          if (by_delete) begin
            fail($sformatf("key %h missed at edge %0d while present, then deleted", key,
                           ageing_due[i].edge_no));
          end
          ageing_due.delete(i);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Lookups
    // ------------------------------------------------------------------------

    // Whether any view a lookup sampled at edge_no may see matches
    function void lookup_result(int edge_no, logic [111:0] key, logic [39:0] word);
      view_t  views [$];
      view_t  v;
      bit     absent_ok;
      bit     matched;
      bit     pending_learn;
      bit     may_pending;
      bit     must_pending;
      int     slot;
      bit     early;
      logic   hit;
      logic [12:0] location;
      logic [1:0]  learn;
      logic [15:0] action;

      hit      = word[38];
      location = word[37:25];
      learn    = word[24:23];
      action   = word[15:0];
      early    = answered(edge_no);

      count_lookups++;
      if (early && (hit || learn != 1)) begin
        fail($sformatf("key %h was learned from the lookup of edge %0d, which answered hit %0d learn %0d",
                       key, edge_no, hit, learn));
      end
      if (word[22]) fail($sformatf("multiple set for key %h", key));
      if (word[21:16] != '0) fail($sformatf("reserved result bits set: %h", word));

      absent_ok     = 0;
      pending_learn = 0;

      // Views: at the lookup's edge, then after each later change
      v = view_now(key);
      views.push_back(v);
      for (int i = changes.size() - 1; i >= 0; i--) begin
        if (changes[i].edge_no <= edge_no) break;
        if (changes[i].key == key) views.push_back(changes[i].old_view);
      end

      foreach (views[i]) if (!views[i].present) absent_ok = 1;

      foreach (ops[i]) begin
        if (ops[i].request_edge < edge_no && ops[i].key == key) begin
          if (ops[i].kind == OP_DELETE) absent_ok = 1;
          else pending_learn = 1;
        end
      end

      if (hit) begin
        count_hits++;
        seen_hits_since_clear++;
        if (learn != 0) fail($sformatf("hit on key %h with learn status %0d", key, learn));
        matched = 0;
        foreach (views[i]) begin
          if (views[i].present && views[i].location == location &&
              (views[i].action_a == action || views[i].action_b == action)) matched = 1;
        end
        if (!matched && pending_learn) begin
          foreach (ops[i]) begin
            if (!matched && ops[i].request_edge < edge_no && ops[i].key == key &&
                ops[i].kind != OP_DELETE &&
                (ops[i].action_a == action || ops[i].action_b == action)) begin
              if (ops[i].hit_seen && ops[i].hit_location != location) continue;
              if (location[12] == 0 && !bucket_matches(key, location)) continue;
              ops[i].hit_seen     = 1;
              ops[i].hit_location = location;
              ops[i].hit_action   = action;
              matched = 1;
            end
          end
        end
        if (!matched) begin
          fail($sformatf("lookup of key %h (edge %0d) hit %s action %h, %s", key, edge_no,
                         location_text(location), action, describe(views)));
          return;
        end
        slot = slot_of_location(location);
        if (slot_valid[slot] && slot_key[slot] == key) begin
          refresh_hit(slot, edge_no);
          if (slot_action_a[slot] != slot_action_b[slot]) begin
            slot_action_a[slot] = action;
            slot_action_b[slot] = action;
          end
        end else begin
          // An entry that the model does not hold yet or any more
          refreshes_known = 0;
        end
        return;
      end

      count_misses++;
      if (location != '0 || action != '0) begin
        fail($sformatf("miss of key %h with location %h action %h", key, location, action));
      end
      if (!absent_ok) begin
        if (step_interval == 0 && edge_no > ageing_off_edge + event_margin) begin
          fail($sformatf("lookup of key %h (edge %0d) missed, %s", key, edge_no, describe(views)));
          return;
        end
        begin
          ageing_due_t due;
          due.edge_no  = edge_no;
          due.key      = key;
          due.location = views[views.size() - 1].location;
          ageing_due.push_back(due);
        end
      end

      // Learn status
      if (!learn_enable) begin
        if (learn != 0) fail($sformatf("miss of key %h with learning off answered learn %0d",
                                       key, learn));
        return;
      end
      learn_pending(edge_no, key, may_pending, must_pending);
      case (learn)
        2'd0: fail($sformatf("miss of key %h with learning on answered learn 0", key));
        2'd1: begin
          if (!early && must_pending) begin
            fail($sformatf("key %h queued again while its learn is pending", key));
          end else if (!early && unfinished_before(edge_no) > QUEUE_DEPTH) begin
            fail($sformatf("learn of key %h queued with %0d requests unfinished", key,
                           unfinished_before(edge_no)));
          end else if (ops_before(edge_no) >= QUEUE_DEPTH + 12) begin
            fail($sformatf("learn of key %h queued beyond the queue's depth", key));
          end
          if (!early) add_op(0, edge_no, key);
        end
        2'd2: begin
          if (!may_pending) begin
            fail($sformatf("miss of key %h (edge %0d) answered already pending with no learn pending",
                           key, edge_no));
          end
        end
        2'd3: begin
          if (must_pending) begin
            fail($sformatf("miss of key %h answered queue full while its learn is pending", key));
          end else if (ops_before(edge_no) < QUEUE_DEPTH) begin
            fail($sformatf("miss of key %h answered queue full with %0d requests outstanding",
                           key, ops_before(edge_no)));
          end
          seen_drops++;
          answered_full = 1;
        end
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Pending learns
    // ------------------------------------------------------------------------

    // A queued operation that must give an event: inserts and deletes, and
    // learns of an absent key that can neither fail nor be of an old epoch
    function bit must_give_event(int index);
      if (ops[index].kind != 0) return 1;
      if (old_epoch_possible(ops[index]) || find_slot(ops[index].key) != NONE) return 0;
      if (stash_used() + index + 1 > STASH_DEPTH || place_slot(ops[index].key) == NONE) return 0;
      for (int i = 0; i < index; i++) if (ops[i].key == ops[index].key) return 0;
      return 1;
    endfunction

    // Whether queued operation index cannot have finished by the edge
    // before now. Operations finish in order, each that must give an event
    // needs room in the event FIFO, and an empty port shows that no event
    // entered it unseen.
    function bit unfinished_sure(int index);
      int needed;
      needed = 0;
      for (int i = 0; i <= index; i++) begin
        if (must_give_event(i)) begin
          needed++;
          if (fifo_empty_edge == now) return 1;
        end
      end
      return events_shown + needed > events_taken + FIFO_DEPTH;
    endfunction

    function int unfinished_before(int edge_no);
      int n;
      n = 0;
      foreach (ops[i]) if (ops[i].request_edge < edge_no && unfinished_sure(i)) n++;
      return n;
    endfunction

    // A lookup asks at an edge after its own and before its result. Its
    // learn is already pending when the youngest operation on the key, of
    // the current epoch, is a learn, or, with none on the key, when a learn
    // that added the key or found it present finished in the last 12
    // cycles with no delete or age-out since. Every split of the key's
    // operations into finished and unfinished that the ports allow is
    // tried.
    function void learn_pending(int edge_no, logic [111:0] key, output bit may, output bit must);
      op_t list  [$];
      int  shown [$];
      int  state [$];
      int  n;
      bit  valid;
      bit  any;
      bit  window;
      int  last_learn;

      // State 0 finished, 1 either, 2 unfinished
      foreach (finished[i]) begin
        if (finished[i].key == key && finished[i].request_edge < edge_no) begin
          list.push_back(finished[i]);
          shown.push_back(finished_edge[i]);
          state.push_back(finished_edge[i] <= edge_no + 1 ? 0 : 1);
        end
      end
      foreach (ops[i]) begin
        if (ops[i].key == key && ops[i].request_edge < edge_no) begin
          list.push_back(ops[i]);
          shown.push_back(FAR_PAST);
          state.push_back(unfinished_sure(i) ? 2 : 1);
        end
      end
      n    = list.size();
      may  = 0;
      must = 1;
      any  = 0;

      for (int j = 0; j <= n; j++) begin
        valid = 1;
        for (int i = 0; i < n; i++) begin
          if (i < j && state[i] == 2) valid = 0;
          if (i >= j && state[i] == 0) valid = 0;
        end
        if (!valid) continue;
        any = 1;
        if (j < n) begin
          if (list[n - 1].kind == 0) begin
            may = 1;
            if (old_epoch_possible(list[n - 1])) must = 0;
          end else begin
            must = 0;
          end
        end else begin
          must       = 0;
          last_learn = -1;
          for (int i = n - 1; i >= 0 && last_learn < 0; i--) begin
            if (list[i].kind == OP_DELETE) break;
            if (list[i].kind == 0) last_learn = i;
          end
          if (last_learn >= 0) begin
            window = list[last_learn].outcome == END_ADDED || list[last_learn].outcome == END_PRESENT ||
                     list[last_learn].outcome == END_OPEN;
            if (shown[last_learn] != FAR_PAST && shown[last_learn] < edge_no - DUP_WINDOW) window = 0;
            for (int c = changes.size() - 1; c >= 0 && window; c--) begin
              if (changes[c].edge_no <= shown[last_learn] || changes[c].edge_no > edge_no + 1) continue;
              if (changes[c].key == key && changes[c].cause == EV_AGE_OUT &&
                  list[last_learn].outcome == END_ADDED) window = 0;
            end
            if (window) may = 1;
          end
        end
      end
      if (!any) begin
        may  = 1;
        must = 0;
      end
    endfunction

    function bit bucket_matches(logic [111:0] key, logic [12:0] location);
      logic [31:0] h0;
      logic [31:0] h1;
      h0 = hash0(key, seed0);
      h1 = hash1(key, seed1);
      if (location[11] == 0) return location[10:2] == h0[8:0];
      return location[10:2] == h1[8:0];
    endfunction

    function string describe(view_t views [$]);
      string text;
      text = "allowed:";
      foreach (views[i]) begin
        if (views[i].present) begin
          text = {text, $sformatf(" hit %s action %h", location_text(views[i].location),
                                  views[i].action_a)};
        end else begin
          text = {text, " miss"};
        end
      end
      return text;
    endfunction

    function void add_op(int kind, int edge_no, logic [111:0] key);
      op_t op;
      op.kind         = kind;
      op.request_edge = edge_no;
      op.key          = key;
      op.hit_seen     = 0;
      op.hit_location = '0;
      op.hit_action   = '0;
      op.silent       = 0;
      op.outcome      = END_OPEN;
      if (kind == 0) begin
        op.action_a = learn_action;
        op.action_b = learn_action;
      end else begin
        op.action_a = insert_action;
        op.action_b = insert_action;
      end
      ops.push_back(op);
    endfunction

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    function void dropped_packet();
      count_protocol++;
    endfunction

    function void config_result(int edge_no, logic [127:0] packet, logic [39:0] word,
                                output logic [31:0] data);
      logic [6:0]  opcode;
      int          status;
      int          index;
      bit          refuse;
      bit          certain;
      bit          early;

      opcode = packet[126:120];
      status = int'(word[38:36]);
      data   = word[31:0];
      early  = answered(edge_no);
      if (early && status != ST_QUEUED) fail($sformatf("request of edge %0d gave its event, answered %0d",
                                                     edge_no, status));
      if (word[35:32] != '0) fail($sformatf("reserved answer bits set: %h", word));

      case (opcode)
        OP_SET_SEED0, OP_SET_SEED1: begin
          refuse  = learn_enable || edge_no - seed_accept_edge <= LATENCY ||
                    insert_in_flight(edge_no) || occupancy != 0;
          certain = !refuse && ops.size() == 0 && ageing_due.size() == 0 &&
                    step_interval == 0 && edge_no > reset_b_edge + 300 &&
                    edge_no > ageing_off_edge + event_margin;
          if (refuse && status != ST_REFUSED) begin
            fail($sformatf("seed write answered %0d, must be refused", status));
          end else if (certain && status != ST_DONE) begin
            fail($sformatf("seed write answered %0d, must be done", status));
          end else if (status != ST_DONE && status != ST_REFUSED) begin
            fail($sformatf("seed write answered %0d", status));
          end
          if (status == ST_DONE) begin
            if (opcode == OP_SET_SEED0) seed0 = packet[31:0];
            else seed1 = packet[31:0];
            epoch            = !epoch;
            seed_accept_edge = edge_no;
          end
          expect_data(0, data, "seed write");
        end
        OP_SET_AGEING: begin
          refuse = (packet[15:0] != 0 && packet[15:0] < 16) ||
                   (packet[15:0] != 0 && packet[18:16] == 0);
          expect_status(refuse ? ST_REFUSED : ST_DONE, status, "SET_AGEING");
          if (!refuse) begin
            if (step_interval != 0 && packet[15:0] == 0) ageing_off_edge = edge_no;
            if (step_interval == 0 && packet[15:0] != 0) begin
              refreshes_known = 0;
              for (int i = 0; i < SLOTS; i++) slot_age[i] = AGE_UNKNOWN;
            end
            step_interval = packet[15:0];
            age_limit     = packet[18:16];
            if (step_interval != 0) ageing_since_reset = 1;
          end
          expect_data(0, data, "SET_AGEING");
        end
        OP_SET_LEARN: begin
          expect_status(ST_DONE, status, "SET_LEARN");
          learn_enable = packet[0];
          learn_action = packet[31:16];
          expect_data(0, data, "SET_LEARN");
        end
        OP_SET_IACTION: begin
          expect_status(ST_DONE, status, "SET_INSERT_ACTION");
          insert_action = packet[15:0];
          expect_data(0, data, "SET_INSERT_ACTION");
        end
        OP_INSERT, OP_DELETE: begin
          if (ops_before(edge_no) < QUEUE_DEPTH) begin
            expect_status(ST_QUEUED, status, "INSERT or DELETE");
          end else if (status != ST_QUEUED && status != ST_REFUSED) begin
            fail($sformatf("INSERT or DELETE answered %0d", status));
          end
          if (status == ST_QUEUED && !early) add_op(opcode, edge_no, packet[111:0]);
          if (status == ST_QUEUED && opcode == OP_INSERT) insert_edges.push_back(edge_no);
          if (status == ST_REFUSED) answered_full = 1;
          expect_data(0, data, "INSERT or DELETE");
        end
        OP_READ: begin
          index = int'(packet[7:0]);
          if (!register_known(index)) begin
            expect_status(ST_UNKNOWN, status, $sformatf("READ of register %h", index));
            expect_data(0, data, "READ of an unknown register");
          end else begin
            expect_status(ST_DONE, status, $sformatf("READ of register %h", index));
            check_register(edge_no, index, data);
          end
        end
        OP_CLEAR: begin
          index = int'(packet[7:0]);
          if (index == 'hFF || (index <= R_QPEAK && index != R_OCCUPY)) begin
            expect_status(ST_DONE, status, $sformatf("CLEAR of %h", index));
            clear_counter(index, edge_no);
          end else begin
            expect_status(ST_UNKNOWN, status, $sformatf("CLEAR of %h", index));
          end
          expect_data(0, data, "CLEAR");
        end
        default: begin
          expect_status(ST_UNKNOWN, status, $sformatf("opcode %h", opcode));
          expect_data(0, data, "unknown opcode");
          count_protocol++;
        end
      endcase
    endfunction

    function bit insert_in_flight(int edge_no);
      foreach (insert_edges[i]) begin
        if (insert_edges[i] < edge_no && insert_edges[i] >= edge_no - LATENCY) return 1;
      end
      foreach (ops[i]) if (ops[i].kind == OP_INSERT) return 1;
      return 0;
    endfunction

    function void expect_status(int expected, int status, string what);
      if (status != expected) fail($sformatf("%s answered status %0d, expected %0d", what,
                                             status, expected));
    endfunction

    function void expect_data(logic [31:0] expected, logic [31:0] data, string what);
      if (data != expected) fail($sformatf("%s answered data %h, expected %h", what, data,
                                           expected));
    endfunction

    function bit register_known(int index);
      return index <= R_QPEAK || (index >= R_SEED0 && index <= R_STATUS);
    endfunction

    function void clear_counter(int index, int edge_no);
      if (index == 'hFF || index == R_LOOKUPS)  count_lookups  = 0;
      if (index == 'hFF || index == R_HITS)     count_hits     = 0;
      if (index == 'hFF || index == R_MISSES)   count_misses   = 0;
      if (index == 'hFF || index == R_PROTOCOL) count_protocol = 0;
      if (index == 'hFF) begin
        if (!quiet) fail("CLEAR of all counters outside a quiet point");
        clear_engine_evidence(edge_no);
      end else if (index != R_LOOKUPS && index != R_HITS && index != R_MISSES &&
                   index != R_PROTOCOL) begin
        // Engine counters alone are cleared at quiet points only
        if (!quiet) fail($sformatf("CLEAR of engine counter %h outside a quiet point", index));
        if (index == R_REFRESH) clear_refreshes(edge_no);
      end
    endfunction

    // Engine counters are exact at quiet points and bounded elsewhere
    function void check_register(int edge_no, int index, logic [31:0] data);
      int lower;
      int upper;
      case (index)
        R_LOOKUPS:  expect_data(count_lookups, data, "lookups");
        R_HITS:     expect_data(count_hits, data, "hits");
        R_MISSES:   expect_data(count_misses, data, "misses");
        R_PROTOCOL: expect_data(count_protocol, data, "protocol errors");
        R_SEED0:    expect_data(seed0, data, "seed 0");
        R_SEED1:    expect_data(seed1, data, "seed 1");
        R_AGEING:   expect_data({13'd0, age_limit, step_interval}, data, "ageing");
        R_LEARN:    expect_data({learn_action, 15'd0, learn_enable}, data, "learn");
        R_IACTION:  expect_data({16'd0, insert_action}, data, "insert action");
        R_LEARNS: begin
          if (quiet) expect_data(seen_learns, data, "learns");
          else bound(data, seen_learns - 8, seen_learns + ops.size() + 8, "learns");
        end
        R_DROPS: begin
          if (quiet) bound(data, seen_drops, seen_drops + seen_old_epoch, "learn drops");
          else bound(data, seen_drops - 16, seen_drops + ops.size() + 16, "learn drops");
        end
        R_FAILS: begin
          if (quiet) expect_data(seen_failures + seen_failures_silent, data, "learn failures");
          else bound(data, seen_failures - 8, seen_failures + seen_failures_silent + ops.size() + 8,
                     "learn failures");
        end
        R_AGEOUTS: begin
          if (quiet) expect_data(seen_ageouts, data, "age-outs");
          else bound(data, seen_ageouts - 8, seen_ageouts + 64, "age-outs");
        end
        R_OCCUPY: begin
          if (quiet) expect_data(occupancy, data, "occupancy");
          else bound(data, occupancy - ops.size() - 16, occupancy + ops.size() + 16, "occupancy");
        end
        R_BUSY: begin
          // Without ageing since reset no entry ages and nothing refreshes,
          // so every busy cycle belongs to a queued request, and none takes
          // 40 cycles
          lower = quiet ? seen_ops_since_clear + seen_ageouts : 0;
          upper = edge_no - clear_edge;
          if (!ageing_since_reset) begin
            upper = 40 * (seen_ops_since_clear + seen_silent_since_clear + ops.size());
          end
          bound(data, lower, upper, "engine busy");
        end
        R_REFRESH: begin
          if (refreshes_known && quiet) expect_data(expected_refreshes, data, "refreshes");
          else if (refreshes_known) bound(data, 0, expected_refreshes, "refreshes");
          else bound(data, 0, seen_hits_since_clear, "refreshes");
        end
        R_QPEAK: begin
          if (quiet && answered_full) expect_data(QUEUE_DEPTH, data, "queue peak");
          else bound(data, 0, QUEUE_DEPTH, "queue peak");
          if (quiet && seen_ops_since_clear > 0 && data == 0) fail("queue peak 0 after queued requests");
        end
        R_STATUS: check_status(edge_no, data);
        default:    fail($sformatf("READ of register %h not modelled", index));
      endcase
    endfunction

    function void bound(logic [31:0] data, int lower, int upper, string what);
      if (int'(data) < lower || int'(data) > upper) begin
        fail($sformatf("%s read %0d, expected %0d to %0d", what, data, lower, upper));
      end
    endfunction

    function void check_status(int edge_no, logic [31:0] data);
      bit must;
      int reason;
      if (data[31:13] != '0) fail($sformatf("status reserved bits set: %h", data));
      if (data[1] != learn_enable) fail($sformatf("status learn enable %0d", data[1]));
      if (data[3] != epoch) fail($sformatf("status seed epoch %0d, expected %0d", data[3], epoch));
      if (data[7:4] > QUEUE_DEPTH) fail($sformatf("status queue fill %0d", data[7:4]));
      if (data[12:8] > STASH_DEPTH) fail($sformatf("status stash use %0d", data[12:8]));
      if (edge_no > reset_b_edge + 300 && data[0] != 1) fail("init_done clear 300 cycles after reset");

      // A reset empties the queues, and nothing is queued during the walk
      // unless a packet queued it
      if (data[0] == 0 && ops.size() == 0 && data[2] != 1) fail("status not idle during the initialization walk");

      // A request queued well before the read, whose event has not come
      // while the event port is empty, is still in the queue or the engine
      if (fifo_empty_edge == now && data[2] == 1) begin
        foreach (ops[i]) begin
          if (ops[i].request_edge <= edge_no - 14 && !may_be_silent(ops[i], must, reason)) begin
            fail($sformatf("status idle with %s of key %h (edge %0d) unfinished", op_name(ops[i].kind),
                           ops[i].key, ops[i].request_edge));
            break;
          end
        end
      end
      if (quiet) begin
        if (data[2] != 1) fail("status not idle at a quiet point");
        if (data[7:4] != 0) fail("status queue fill not 0 at a quiet point");
        if (int'(data[12:8]) != stash_used()) begin
          fail($sformatf("status stash use %0d, expected %0d", data[12:8], stash_used()));
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Quiet point: every queued request must have finished
    // ------------------------------------------------------------------------

    function void settle();
      bit  must;
      int  reason;
      op_t op;
      while (ops.size() > 0) begin
        op = ops.pop_front();
        if (may_be_silent(op, must, reason)) begin
          resolve_silent(op, reason);
        end else begin
          fail($sformatf("%s of key %h (edge %0d) gave no event", op_name(op.kind), op.key,
                         op.request_edge));
        end
      end
      foreach (ageing_due[i]) begin
        fail($sformatf("key %h missed at edge %0d while present, and was not aged out",
                       ageing_due[i].key, ageing_due[i].edge_no));
      end
      ageing_due.delete();
      insert_edges.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Latency table
    // ------------------------------------------------------------------------

    function void add_latency(int row, int cycles);
      latency_count[row]++;
      if (cycles < latency_min[row]) latency_min[row] = cycles;
      if (cycles > latency_max[row]) latency_max[row] = cycles;
    endfunction

    // Rows 0 to 15 are key banks (subtable, way, high/low), 16 the stash,
    // 17 misses and 18 configuration answers.
    function void record_latency(logic [39:0] word, int cycles);
      int bank;
      if (word[39]) begin
        add_latency(18, cycles);
      end else if (!word[38]) begin
        add_latency(17, cycles);
      end else if (word[37]) begin
        add_latency(16, cycles);
      end else begin
        bank = int'(word[36]) * 8 + int'(word[26:25]) * 2;
        add_latency(bank, cycles);
        add_latency(bank + 1, cycles);
      end
    endfunction

    function string latency_row_name(int row);
      string half;
      half = "high";
      if (row % 2 == 1) half = "low";
      if (row < 16) return $sformatf("st%0d_way%0d_%s", row / 8, (row / 2) % 4, half);
      if (row == 16) return "stash";
      if (row == 17) return "miss";
      return "config";
    endfunction
  endclass

endpackage
