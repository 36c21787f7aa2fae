// ============================================================================
// flt_tb.sv   Self-checking top-level testbench of flt_top
// ============================================================================

`timescale 1ns/1ps

module flt_tb;
  import flt_model_pkg::*;

  // ==========================================================================
  // Clock, ports and design
  // ==========================================================================

  real          period_ns;
  logic         clk = 1'b0;
  logic         rst_n;
  logic         key_valid;
  logic [127:0] key_data;
  logic         res_valid;
  logic [39:0]  res_data;
  logic         evt_valid;
  logic         evt_ready;
  logic [127:0] evt_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  flt_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .key_valid (key_valid),
    .key_data  (key_data),
    .res_valid (res_valid),
    .res_data  (res_data),
    .evt_valid (evt_valid),
    .evt_ready (evt_ready),
    .evt_data  (evt_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.84;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    int           edge_no;
    logic [127:0] data;
    bit           dropped;
  } packet_t;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  localparam int WATCHDOG_CYCLES = 400000;

  typedef enum int {
    RUN_NONE,
    RUN_WORKLOAD,
    RUN_BANKS,
    RUN_RESET,
    RUN_B2B,
    RUN_FULL,
    RUN_FILL,
    RUN_AGEING,
    RUN_LINERATE,
    RUN_SEEDS,
    RUN_EXPLICIT,
    RUN_RANDOM,
    RUN_SHAREDFP,
    RUN_REFRESHWINDOW,
    RUN_BUDGET,
    RUN_REFRESHRATE,
    RUN_REFRESHLANE
  } run_t;

  FltModel      model;
  int           edge_no;
  packet_t      in_flight [$];
  logic [39:0]  answers [int];
  bit           reset_acted;
  bit           in_reset;
  int           reset_a;
  int           reset_b;
  bit           previous_valid;
  bit           event_holding;
  logic [127:0] event_word;
  int           events_presented;
  int           ready_mode;
  int           ready_percent;
  int           latency_low;
  int           latency_high;
  int           scan_edge;
  int           scan_origin;
  string        test_name;
  string        test_list [$];
  run_t         running;
  bit           verbose;

  // Presented events, for the tests to inspect
  logic [127:0] event_log [$];
  int           event_edge [$];

  // ==========================================================================
  // Monitor: every check on the ports happens at the rising edge
  // ==========================================================================

  always @(posedge clk) begin
    edge_no++;
    model.now = edge_no;
    track_reset();
    if (reset_acted) begin
      check_unknown();
      take_event();
      take_result();
    end
    take_packet();
    if (model.errors > 0) finish_fail();
  end

  function automatic void track_reset();
    if (rst_n === 1'b0) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_a  = edge_no;
        reset_b  = 1 << 30;
        // Packets whose result is not out by edge a + 1 are discarded
        while (in_flight.size() > 0 && in_flight[in_flight.size() - 1].edge_no >= reset_a - 10) begin
          void'(in_flight.pop_back());
        end
        model.discard_from(reset_a - 10);
      end
    end else if (in_reset) begin
      in_reset = 0;
      reset_b  = edge_no;
      model.reset_b_edge = reset_b;
    end

    if (edge_no == reset_a + 3) begin
      reset_acted   = 1;
      event_holding = 0;
      in_flight.delete();
      model.reset_state(reset_b);
    end
  endfunction

  function automatic void check_unknown();
    if ($isunknown(res_valid)) model.fail("res_valid unknown");
    if ($isunknown(evt_valid)) model.fail("evt_valid unknown");
    if (res_valid === 1'b1 && $isunknown(res_data)) model.fail("res_data unknown while valid");
    if (evt_valid === 1'b1 && $isunknown(evt_data)) model.fail("evt_data unknown while valid");
  endfunction

  function automatic void take_event();
    // Reset window: nothing is offered from edge a + 3 to b + 2
    if (edge_no >= reset_a + 3 && edge_no <= reset_b + 2) begin
      if (evt_valid) model.fail("evt_valid high inside the reset window");
      return;
    end
    if (!evt_valid) model.fifo_empty_edge = edge_no;
    if (evt_valid) begin
      if (!event_holding) begin
        event_holding = 1;
        event_word    = evt_data;
        events_presented++;
        if (verbose) $display("edge %0d event type %0d at %s key %h", edge_no, evt_data[127:125],
                              location_text(evt_data[124:112]), evt_data[111:0]);
        event_log.push_back(evt_data);
        event_edge.push_back(edge_no);
        model.events_shown++;
        model.event_presented(evt_data);
      end else if (evt_data != event_word) begin
        model.fail($sformatf("evt_data changed from %h to %h before the transfer", event_word,
                             evt_data));
      end
      // The reset discards at edge a + 2 whatever evt_ready says
      if (evt_ready && edge_no != reset_a + 2) begin
        event_holding = 0;
        model.events_taken++;
      end
    end else if (event_holding) begin
      model.fail("evt_valid fell before the transfer");
      event_holding = 0;
    end
  endfunction

  // Dropped packets are counted once every earlier packet has its result
  function automatic void retire_dropped();
    while (in_flight.size() > 0 && in_flight[0].dropped) begin
      model.dropped_packet();
      void'(in_flight.pop_front());
    end
  endfunction

  function automatic void take_result();
    packet_t     packet;
    int          latency;
    logic [31:0] data;
    retire_dropped();
    if (res_valid) begin
      if (in_flight.size() == 0) begin
        model.fail($sformatf("result %h with no packet in flight", res_data));
        return;
      end
      packet  = in_flight.pop_front();
      latency = edge_no - packet.edge_no - 1;
      if (latency < latency_low) latency_low = latency;
      if (latency > latency_high) latency_high = latency;
      model.record_latency(res_data, latency);
      if (latency != LATENCY) begin
        model.fail($sformatf("result of the packet of edge %0d after %0d cycles", packet.edge_no,
                             latency));
      end
      answers[packet.edge_no] = res_data;
      if (!packet.data[127]) begin
        if (res_data[39]) model.fail($sformatf("lookup answered with a configuration word %h",
                                               res_data));
        model.lookup_result(packet.edge_no, packet.data[111:0], res_data);
      end else begin
        if (!res_data[39]) model.fail($sformatf("configuration packet answered with a lookup word %h",
                                                res_data));
        model.config_result(packet.edge_no, packet.data, res_data, data);
      end
      retire_dropped();
    end
    if (in_flight.size() > 0 && in_flight[0].edge_no + LATENCY + 1 <= edge_no) begin
      model.fail($sformatf("no result for the packet of edge %0d", in_flight[0].edge_no));
      void'(in_flight.pop_front());
    end
  endfunction

  function automatic void take_packet();
    packet_t packet;
    if (in_reset || edge_no <= reset_b + 1) begin
      previous_valid = 0;
      return;
    end
    if (key_valid) begin
      packet.edge_no = edge_no;
      packet.data    = key_data;
      packet.dropped = previous_valid;
      in_flight.push_back(packet);
      if (!packet.dropped) model.packet_sampled(edge_no, key_data);
    end
    previous_valid = key_valid;
  endfunction

  // ==========================================================================
  // Drivers: inputs change at the falling edge
  // ==========================================================================

  always @(negedge clk) begin
    case (ready_mode)
      READY_HIGH: evt_ready <= 1'b1;
      READY_LOW:  evt_ready <= 1'b0;
      default:    evt_ready <= ($urandom_range(99, 0) < ready_percent);
    endcase
  end

  function automatic logic [111:0] random_key();
    return {$urandom(), $urandom(), $urandom(), 16'($urandom())};
  endfunction

  // One cycle on the key bus; returns the edge that samples it
  task automatic drive(bit valid, logic [127:0] data, output int sample_edge);
    @(negedge clk);
    key_valid = valid;
    key_data  = valid ? data : {$urandom(), $urandom(), $urandom(), $urandom()};
    sample_edge = edge_no + 1;
  endtask

  task automatic idle(int cycles);
    int unused;
    repeat (cycles) drive(0, '0, unused);
  endtask

  // A lookup and the idle cycle after it
  task automatic lookup(logic [111:0] key, output int sample_edge);
    drive(1, {1'b0, 15'($urandom()), key}, sample_edge);
    idle(1);
  endtask

  task automatic lookup_only(logic [111:0] key);
    int unused;
    lookup(key, unused);
  endtask

  task automatic send_config(logic [6:0] opcode, logic [119:0] payload, output int sample_edge);
    drive(1, {1'b1, opcode, payload}, sample_edge);
    idle(1);
  endtask

  task automatic wait_answer(int sample_edge, output logic [39:0] word);
    int limit;
    limit = 0;
    while (!answers.exists(sample_edge)) begin
      @(negedge clk);
      limit++;
      if (limit > 40) begin
        model.fail($sformatf("no answer for the packet of edge %0d", sample_edge));
        finish_fail();
      end
    end
    word = answers[sample_edge];
  endtask

  // A configuration packet, waiting for its answer
  task automatic configure(logic [6:0] opcode, logic [119:0] payload, output logic [39:0] word);
    int sample_edge;
    send_config(opcode, payload, sample_edge);
    wait_answer(sample_edge, word);
  endtask

  task automatic configure_only(logic [6:0] opcode, logic [119:0] payload);
    logic [39:0] word;
    configure(opcode, payload, word);
  endtask

  task automatic read_register(int index, output logic [31:0] data);
    logic [39:0] word;
    configure(OP_READ, 120'(index), word);
    data = word[31:0];
  endtask

  task automatic set_learn(bit enable, logic [15:0] action);
    configure_only(OP_SET_LEARN, {88'd0, action, 15'd0, enable});
  endtask

  task automatic set_ageing(int interval, int limit);
    configure_only(OP_SET_AGEING, {101'd0, 3'(limit), 16'(interval)});
  endtask

  task automatic insert_key(logic [111:0] key, logic [15:0] action);
    configure_only(OP_SET_IACTION, {104'd0, action});
    configure_only(OP_INSERT, {8'd0, key});
  endtask

  task automatic delete_key(logic [111:0] key);
    configure_only(OP_DELETE, {8'd0, key});
  endtask

  // ==========================================================================
  // Reset, start and quiet points
  // ==========================================================================

  // rst_n low for a number of sampling edges
  task automatic pulse_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_init();
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      read_register(R_STATUS, status);
      if (status[0]) return;
      idle(8);
    end
    model.fail("init_done never set");
  endtask

  task automatic start();
    idle(2);
    pulse_reset(3);
    idle(4);
    wait_init();
  endtask

  // Quiet point: no traffic, engine idle, event FIFO empty. Every engine
  // counter is then exact.
  task automatic quiesce();
    logic [31:0] data;
    int          last_events;
    int          still;
    ready_mode = READY_HIGH;
    idle(24);
    for (int i = 0; i <= 60; i++) begin
      read_register(R_STATUS, data);
      if (data[2] && data[7:4] == 0) break;
      if (i == 60) model.fail("update engine never idle");
      idle(16);
    end
    still       = 0;
    last_events = events_presented;
    for (int i = 0; i < 400 && still < 32; i++) begin
      idle(1);
      if (evt_valid || events_presented != last_events) still = 0;
      else still++;
      last_events = events_presented;
    end
    model.settle();
    model.quiet = 1;
    for (int index = 0; index <= R_STATUS; index++) begin
      if (model.register_known(index)) read_register(index, data);
    end
    model.quiet = 0;
  endtask

  task automatic clear_all();
    model.quiet = 1;
    configure_only(OP_CLEAR, 120'hFF);
    model.quiet = 0;
  endtask

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic finish_fail();
    $display("BENCH FAIL %s: %s", test_name, model.first_error);
    $finish;
  endtask

  function automatic string pad(string text, int width);
    string result;
    result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  function automatic void print_latency();
    $display("FIGURE latency_min_cycles %0d", latency_low);
    $display("FIGURE latency_max_cycles %0d", latency_high);
    $display("latency  row            count  min  max");
    for (int row = 0; row < 19; row++) begin
      $display("latency  %s %8d %4d %4d", pad(model.latency_row_name(row), 14),
               model.latency_count[row],
               model.latency_count[row] ? model.latency_min[row] : 0, model.latency_max[row]);
    end
  endfunction

  task automatic finish_pass();
    idle(20);
    if (model.errors > 0 || in_flight.size() > 0) begin
      if (in_flight.size() > 0) model.fail("packets without results at the end");
      finish_fail();
    end
    print_latency();
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Helpers for the tests
  // ==========================================================================

  // Presented events of one type, from an index of the log on
  function automatic int count_events(int kind, logic [111:0] key, int from_index);
    int n;
    n = 0;
    for (int i = from_index; i < event_log.size(); i++) begin
      if (int'(event_log[i][127:125]) == kind && event_log[i][111:0] == key) n++;
    end
    return n;
  endfunction

  function automatic int count_kind(int kind, int from_index);
    int n;
    n = 0;
    for (int i = from_index; i < event_log.size(); i++) begin
      if (int'(event_log[i][127:125]) == kind) n++;
    end
    return n;
  endfunction

  task automatic wait_event(int kind, logic [111:0] key, int from_index);
    for (int i = 0; i < 2000; i++) begin
      if (count_events(kind, key, from_index) > 0) return;
      idle(1);
    end
    model.fail($sformatf("no event of type %0d for key %h", kind, key));
  endtask

  task automatic set_seeds(logic [31:0] s0, logic [31:0] s1);
    logic [39:0] word;
    configure(OP_SET_SEED0, {88'd0, s0}, word);
    if (word[38:36] != ST_DONE) model.fail("seed 0 write refused");
    idle(14);
    configure(OP_SET_SEED1, {88'd0, s1}, word);
    if (word[38:36] != ST_DONE) model.fail("seed 1 write refused");
    idle(14);
  endtask

  // Keys that share the buckets (and, if asked, the fingerprint) of a pair
  function automatic logic [111:0] colliding_key(HashSolver solver, int b0, int b1, int fp);
    bit ok;
    logic [111:0] key;
    key = solver.key_for({9'(b1), 12'(fp), 9'(b0)}, ok);
    if (!ok) model.fail("colliding key not solvable");
    return key;
  endfunction

  function automatic bit rows_reached(int first, int last);
    for (int row = first; row <= last; row++) if (model.latency_count[row] == 0) return 0;
    return 1;
  endfunction

  // ==========================================================================
  // Run 1: sustained workload
  // ==========================================================================

  // A key every second cycle, one in eight new. Most hits go to the 32
  // newest learned flows, so a flow is hit for about 512 cycles and then
  // idles. With the step at 16 and the age limit at 1 a sweep takes 16,640
  // cycles, the first step after the learn ages the flow to 1, and the
  // second deletes it. Flows therefore live one to two sweeps, and from
  // about 34,000 cycles on the table holds some 1,600 entries, with learns
  // and age-outs at the same rate. The run takes 72,000 cycles and checks
  // that balance over its last quarter.
  //
  // One lookup in eight goes to twelve hot flows on one bucket pair, which
  // hold every way of both subtables and four stash entries, so that every
  // key bank and the stash give latency figures.
  task automatic test_workload();
    localparam int LOOKUPS = 36000;
    HashSolver    solver;
    logic [111:0] hot [$];
    logic [111:0] recent [$];
    logic [111:0] key;
    logic [31:0]  data;
    int           sample_edge;
    int           first_edge;
    int           last_edge;
    int           clear_edge;
    int           learn_index;
    int           misses_before;
    int           lookups_before;
    int           learns_late;
    int           ageouts_late;
    int           b0;
    int           b1;
    real          first_time;
    real          last_time;
    real          mlps;

    start();
    set_seeds(0, 0);
    solver = new(0, 111);
    b0     = $urandom_range(511, 0);
    b1     = $urandom_range(511, 0);
    for (int i = 0; i < 12; i++) begin
      hot.push_back(colliding_key(solver, b0, b1, $urandom_range(4095, 0)));
      insert_key(hot[i], 16'(16'h4000 + i));
      idle(12);
    end
    quiesce();
    set_learn(1, 16'hA5C3);
    set_ageing(16, 1);
    clear_all();
    clear_edge  = edge_no;
    learn_index = 0;

    for (int i = 0; i < LOOKUPS; i++) begin
      while (learn_index < event_log.size()) begin
        if (int'(event_log[learn_index][127:125]) == EV_LEARN) begin
          recent.push_back(event_log[learn_index][111:0]);
          if (recent.size() > 32) void'(recent.pop_front());
        end
        learn_index++;
      end
      // Until the first learn event the hot flows stand in for the recent
      // ones, so that the load is one new key in eight from the start.
      if (i % 8 == 0) key = random_key();
      else if (i % 8 == 4) key = hot[(i / 8) % hot.size()];
      else if (recent.size() == 0) key = hot[i % hot.size()];
      else key = recent[$urandom_range(recent.size() - 1, 0)];
      lookup(key, sample_edge);
      if (i == 0) begin
        first_edge = sample_edge;
        first_time = $realtime;
      end
      last_edge = sample_edge;
      last_time = $realtime;
    end
    idle(14);

    mlps = real'(LOOKUPS) * 1000.0 / (last_time - first_time + 2.0 * period_ns);
    $display("FIGURE lookup_mlps %0.1f", mlps);
    read_register(R_LOOKUPS, data);
    lookups_before = int'(data);
    read_register(R_MISSES, data);
    misses_before = int'(data);
    $display("FIGURE miss_pct %0.2f", 100.0 * real'(misses_before) / real'(lookups_before));
    read_register(R_DROPS, data);
    $display("FIGURE learn_drops %0d", data);
    read_register(R_BUSY, data);
    $display("FIGURE engine_busy_pct %0.1f", 100.0 * real'(data) / real'(last_edge - clear_edge));
    read_register(R_QPEAK, data);
    $display("FIGURE queue_peak %0d", data);
    read_register(R_OCCUPY, data);
    $display("workload occupancy %0d, learns %0d, age-outs %0d, cycles %0d", data,
             count_kind(EV_LEARN, 0), count_kind(EV_AGE_OUT, 0), last_edge - first_edge + 2);

    // Steady state: over the last quarter, age-outs keep up with learns
    learns_late  = 0;
    ageouts_late = 0;
    foreach (event_log[i]) begin
      if (event_edge[i] >= last_edge - (last_edge - first_edge) / 4) begin
        if (int'(event_log[i][127:125]) == EV_LEARN) learns_late++;
        if (int'(event_log[i][127:125]) == EV_AGE_OUT) ageouts_late++;
      end
    end
    $display("workload last quarter: learns %0d, age-outs %0d", learns_late, ageouts_late);
    if (ageouts_late * 10 < learns_late * 8) model.fail("workload table not in a steady state");
    if (!rows_reached(0, 16)) model.fail("a key bank or the stash gave no latency figure");

    set_ageing(0, 1);
    quiesce();
  endtask

  // ==========================================================================
  // Run 2: every key bank and the stash
  // ==========================================================================

  task automatic test_banks();
    HashSolver    solver;
    HashSolver    low_part;
    HashSolver    high_part;
    logic [111:0] keys [$];
    logic [111:0] neighbours [$];
    logic [111:0] key;
    int           b0;
    int           b1;
    int           first;
    int           fp [8 + STASH_DEPTH];

    start();
    set_seeds(0, 0);
    solver    = new(0, 111);
    low_part  = new(0, 47);
    high_part = new(48, 111);

    // Keys on one bucket pair fill eight ways and the stash. Keys 2, 4, 5
    // and 7 share the fingerprint of key 0, so that an insert over them
    // reads another way first.
    b0 = $urandom_range(511, 0);
    b1 = $urandom_range(511, 0);
    for (int i = 0; i < 8 + STASH_DEPTH; i++) begin
      if (i == 2 || i == 4 || i == 7) fp[i] = fp[0];
      else fp[i] = (i % 6 == 5) ? fp[i - 1] : $urandom_range(4095, 0);
      keys.push_back(colliding_key(solver, b0, b1, fp[i]));
    end
    first = event_log.size();
    set_learn(1, 16'h1357);
    for (int i = 0; i < 8 + STASH_DEPTH; i++) begin
      if (i % 3 == 1) begin
        insert_key(keys[i], 16'(16'h2000 + i));
      end else begin
        lookup_only(keys[i]);
        idle(30);
      end
    end
    set_learn(0, 16'h1357);
    idle(200);
    if (count_kind(EV_LEARN, first) + count_kind(EV_INSERT_DONE, first) != 8 + STASH_DEPTH) begin
      model.fail("not every colliding key was placed");
    end

    // Hits in every way and stash entry, twice
    repeat (2) foreach (keys[i]) lookup_only(keys[i]);

    // Keys of the neighbouring bucket pair share the key bank words. Every
    // key of the pair is then overwritten with the opposite action bits,
    // and each write must keep the other bucket's halves of its words.
    for (int i = 0; i < 8; i++) begin
      neighbours.push_back(colliding_key(solver, b0 ^ 1, b1 ^ 1, fp[i]));
      insert_key(neighbours[i], 16'(16'h6000 + i));
    end
    for (int i = 0; i < 8 + STASH_DEPTH; i++) begin
      insert_key(keys[i], ~((i % 3 == 1) ? 16'(16'h2000 + i) : 16'h1357));
    end
    idle(40);
    foreach (neighbours[i]) lookup_only(neighbours[i]);
    repeat (2) foreach (keys[i]) lookup_only(keys[i]);

    // Absent keys on the same pair, some with a stored fingerprint, and
    // stored keys changed only in their low or high bank half
    for (int i = 0; i < 8 + STASH_DEPTH; i++) begin
      lookup_only(colliding_key(solver, b0, b1, fp[i]));
      lookup_only(keys[i] ^ low_part.kernel_key());
      lookup_only(keys[i] ^ high_part.kernel_key());
    end

    // Lowest free way: delete subtable 0 way 1, then a new key takes it
    first = event_log.size();
    delete_key(keys[2]);
    idle(40);
    key = colliding_key(solver, b0, b1, $urandom_range(4095, 0));
    insert_key(key, 16'h3333);
    idle(40);
    lookup_only(key);
    lookup_only(keys[2]);

    // Insert over a stash entry, delete one, and refill the lowest entry
    insert_key(keys[12], 16'h5151);
    delete_key(keys[9]);
    idle(40);
    lookup_only(keys[12]);
    lookup_only(keys[9]);
    key = colliding_key(solver, b0, b1, $urandom_range(4095, 0));
    insert_key(key, 16'h5252);
    idle(40);
    lookup_only(key);

    // Spread over many buckets of both subtables
    for (int i = 0; i < 96; i++) begin
      key = random_key();
      keys.push_back(key);
      insert_key(key, 16'($urandom()));
    end
    idle(100);
    foreach (keys[i]) lookup_only(keys[i]);
    foreach (neighbours[i]) lookup_only(neighbours[i]);
    idle(14);
    if (!rows_reached(0, 16)) model.fail("a key bank or the stash was not reached");
    quiesce();
  endtask

  // ==========================================================================
  // Run 3: reset in mid-traffic and the first cycle after it
  // ==========================================================================

  task automatic test_reset();
    logic [111:0] flows [$];
    logic [111:0] key;
    logic [31:0]  data;
    logic [39:0]  word;
    int           sample_edge;
    int           first;

    start();
    set_learn(1, 16'h0F0F);
    for (int i = 0; i < 12; i++) begin
      key = random_key();
      flows.push_back(key);
      lookup_only(key);
      idle(20);
    end
    idle(60);

    // Fill the event FIFO and the queue, then reset with keys in flight
    ready_mode = READY_LOW;
    for (int i = 0; i < 60; i++) begin
      if (i % 3 == 0) lookup_only(random_key());
      else lookup_only(flows[$urandom_range(flows.size() - 1, 0)]);
    end
    read_register(R_STATUS, data);
    if (data[7:4] == 0 || data[2] || !evt_valid) begin
      model.fail($sformatf("queue, engine or event FIFO empty before the reset (status %h)", data));
    end
    configure_only(OP_SET_IACTION, 120'h4444);
    send_config(OP_INSERT, {8'd0, random_key()}, sample_edge);
    lookup_only(flows[0]);
    @(negedge clk);
    key_valid = 1'b1;
    key_data  = {1'b0, 15'd0, flows[1]};
    rst_n     = 1'b0;
    @(negedge clk);
    key_valid = 1'b0;
    rst_n     = 1'b1;

    // Keys at b + 1, inside the window, and b + 2 back to back: the one
    // at b + 2 is the first accepted and is not dropped
    drive(1, {1'b0, 15'd0, flows[3]}, sample_edge);
    drive(1, {1'b0, 15'd0, flows[4]}, sample_edge);
    if (sample_edge != reset_b + 2) model.fail($sformatf("first key at edge %0d, b is %0d",
                                                         sample_edge, reset_b));
    idle(1);
    idle(3);
    ready_mode = READY_HIGH;
    lookup_only(flows[5]);
    wait_init();

    // Reset values, and an empty table
    read_register(R_SEED0, data);
    read_register(R_SEED1, data);
    read_register(R_LEARN, data);
    read_register(R_LOOKUPS, data);
    if (data != 2) model.fail($sformatf("lookups after reset %0d, expected 2", data));
    foreach (flows[i]) lookup_only(flows[i]);

    // Normal traffic after the reset
    set_learn(1, 16'h7E7E);
    for (int i = 0; i < 40; i++) begin
      lookup_only(flows[i % flows.size()]);
      idle(12);
    end
    foreach (flows[i]) lookup_only(flows[i]);
    quiesce();

    // A long reset while idle, and an INSERT in the first accepted cycle
    idle(5);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    idle(1);
    first = event_log.size();
    configure(OP_INSERT, {8'd0, flows[0]}, word);
    if (word[38:36] != ST_QUEUED) model.fail("INSERT in the first cycle after reset not queued");
    wait_event(EV_INSERT_DONE, flows[0], first);
    lookup_only(flows[0]);
    lookup_only(flows[1]);
    quiesce();
  endtask

  // ==========================================================================
  // Run 4: packets in consecutive cycles
  // ==========================================================================

  task automatic test_b2b();
    logic [111:0] keys [8];
    logic [31:0]  data;
    int           sample_edge;

    start();
    set_learn(1, 16'hBEEF);
    foreach (keys[i]) keys[i] = random_key();

    // Two keys back to back: the second is dropped and not learned
    drive(1, {1'b0, 15'd0, keys[0]}, sample_edge);
    drive(1, {1'b0, 15'd0, keys[1]}, sample_edge);
    idle(1);

    // Three in a row: the second and third are dropped
    drive(1, {1'b0, 15'd0, keys[2]}, sample_edge);
    drive(1, {1'b0, 15'd0, keys[3]}, sample_edge);
    drive(1, {1'b0, 15'd0, keys[4]}, sample_edge);
    idle(3);

    // A configuration packet dropped behind a lookup, and the reverse
    drive(1, {1'b0, 15'd0, keys[5]}, sample_edge);
    drive(1, {1'b1, OP_SET_LEARN, 120'h0}, sample_edge);
    idle(1);
    drive(1, {1'b1, OP_READ, 120'(R_PROTOCOL)}, sample_edge);
    drive(1, {1'b0, 15'd0, keys[6]}, sample_edge);
    idle(30);

    read_register(R_PROTOCOL, data);
    if (data != 5) model.fail($sformatf("protocol errors %0d, expected 5", data));

    // Dropped keys were never looked up, so they are learned now
    idle(60);
    foreach (keys[i]) lookup_only(keys[i]);
    idle(60);
    foreach (keys[i]) lookup_only(keys[i]);
    read_register(R_LEARN, data);
    if (data[0] != 1) model.fail("the dropped SET_LEARN took effect");

    // Unknown opcodes and registers
    configure_only(7'h00, '0);
    configure_only(7'h0A, '0);
    configure_only(7'h7F, '1);
    configure_only(OP_READ, 120'h0C);
    configure_only(OP_READ, 120'h16);
    configure_only(OP_READ, 120'hFF);
    configure_only(OP_CLEAR, 120'h08);
    configure_only(OP_CLEAR, 120'h10);
    read_register(R_PROTOCOL, data);
    if (data != 8) model.fail($sformatf("protocol errors %0d, expected 8", data));
    configure_only(OP_CLEAR, 120'(R_PROTOCOL));
    read_register(R_PROTOCOL, data);

    // Ageing settings that are refused leave the register as it was
    set_ageing(15, 2);
    set_ageing(1, 7);
    set_ageing(16, 0);
    set_ageing(0, 3);
    read_register(R_AGEING, data);
    quiesce();
  endtask

  // ==========================================================================
  // Run 5: full insertion queue with the event port stalled
  // ==========================================================================

  task automatic test_full_queue();
    logic [111:0] flows [$];
    logic [111:0] key;
    logic [31:0]  data;
    logic [111:0] waiting;
    logic [39:0]  word;
    int           first;
    int           ones;
    int           sample_edge;

    start();
    set_learn(1, 16'h5A5A);
    for (int i = 0; i < 24; i++) begin
      key = random_key();
      flows.push_back(key);
      lookup_only(key);
      idle(14);
    end
    idle(60);
    clear_all();

    // Stall the event port: the FIFO fills, the engine holds, the queue
    // fills, and later learns answer 3
    first      = event_log.size();
    ready_mode = READY_LOW;
    for (int i = 0; i < 40; i++) begin
      key = random_key();
      if (i == 9) waiting = key;
      lookup_only(key);
      lookup_only(flows[$urandom_range(flows.size() - 1, 0)]);
    end

    // A pending learn is answered 2 while the queue is full
    lookup(waiting, sample_edge);
    idle(14);
    if (answers[sample_edge][24:23] != 2) begin
      model.fail($sformatf("miss of a pending key with the queue full answered %0d",
                           answers[sample_edge][24:23]));
    end
    configure(OP_INSERT, {8'd0, random_key()}, word);
    if (word[38:36] != ST_REFUSED) model.fail("INSERT not refused with the queue full");
    configure(OP_DELETE, {8'd0, flows[0]}, word);
    if (word[38:36] != ST_REFUSED) model.fail("DELETE not refused with the queue full");
    read_register(R_STATUS, data);
    if (data[7:4] != QUEUE_DEPTH) model.fail($sformatf("queue fill %0d while stalled", data[7:4]));
    if (data[2]) model.fail("status idle with the insertion queue full");
    foreach (flows[i]) lookup_only(flows[i]);
    if (model.seen_drops == 0) model.fail("no learn answered 3 with the queue full");

    // Resume: every queued learn gives its event, in order
    idle(10);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    idle(200);
    ones = count_kind(EV_LEARN, first);
    if (ones < 2 * QUEUE_DEPTH) model.fail($sformatf("only %0d learn events after the stall", ones));
    quiesce();
    foreach (flows[i]) lookup_only(flows[i]);
    quiesce();
  endtask

  // ==========================================================================
  // Run 6: full bucket pair and full stash
  // ==========================================================================

  task automatic test_fill();
    HashSolver    solver;
    logic [111:0] keys [$];
    logic [111:0] key;
    logic [31:0]  data;
    int           b0;
    int           b1;
    int           first;
    int           failed;

    start();
    set_seeds(0, 0);
    solver = new(0, 111);
    b0 = $urandom_range(511, 0);
    b1 = $urandom_range(511, 0);
    for (int i = 0; i < 8 + STASH_DEPTH; i++) begin
      keys.push_back(colliding_key(solver, b0, b1, $urandom_range(4095, 0)));
      insert_key(keys[i], 16'(i + 1));
    end
    idle(60);
    clear_all();

    // With room in the event FIFO every failure gives an event
    model.fail_silent_ok = 0;
    set_learn(1, 16'h6666);
    first = event_log.size();
    for (int i = 0; i < 3; i++) begin
      key = colliding_key(solver, b0, b1, $urandom_range(4095, 0));
      lookup_only(key);
      idle(30);
    end
    idle(40);
    if (count_kind(EV_LEARN_FAIL, first) != 3) model.fail("learn failures gave no events");
    key = colliding_key(solver, b0, b1, $urandom_range(4095, 0));
    first = event_log.size();
    insert_key(key, 16'h7777);
    wait_event(EV_INSERT_FAIL, key, first);
    quiesce();

    // With the port stalled, failures beyond the FIFO's room are dropped
    model.fail_silent_ok = 1;
    first      = event_log.size();
    ready_mode = READY_LOW;
    idle(4);
    for (int i = 0; i < 14; i++) begin
      lookup_only(colliding_key(solver, b0, b1, $urandom_range(4095, 0)));
      idle(20);
    end
    key = colliding_key(solver, b0, b1, $urandom_range(4095, 0));
    insert_key(key, 16'h8888);
    foreach (keys[i]) lookup_only(keys[i]);
    idle(40);
    ready_mode = READY_HIGH;
    wait_event(EV_INSERT_FAIL, key, first);
    failed = count_kind(EV_LEARN_FAIL, first);
    $display("learn failed events through a stalled port: %0d of 14", failed);
    if (failed != FIFO_DEPTH) begin
      model.fail($sformatf("%0d learn failed events kept by an event FIFO of %0d", failed, FIFO_DEPTH));
    end
    quiesce();
    read_register(R_FAILS, data);
    if (data != 17) model.fail($sformatf("learn failures %0d, expected 17", data));
  endtask

  // ==========================================================================
  // Run 7: ageing at the shortest step
  // ==========================================================================

  // Scanner order: buckets of subtable 0, then of subtable 1, then the stash
  function automatic int scan_position(logic [12:0] location);
    if (location[12]) return 1024 + int'(location[4:0]);
    return int'(location[11]) * 512 + int'(location[10:2]);
  endfunction

  // Predicted edge at which the step of a position would present an
  // age-out event, from the scanner phase that the first age-out gave
  function automatic int step_event_edge(int position, int after);
    int predicted;
    predicted = scan_edge + ((position - scan_origin + 1024 + STASH_DEPTH) % (1024 + STASH_DEPTH)) * 16;
    while (predicted < after) predicted += (1024 + STASH_DEPTH) * 16;
    return predicted;
  endfunction

  // An idle st0 bucket at least a given number of steps ahead of the scanner
  function automatic int free_bucket_ahead(int lead, bit taken [int]);
    int position;
    int candidate;
    position = (scan_origin + (edge_no - scan_edge) / 16) % (1024 + STASH_DEPTH);
    for (int k = lead; k < 1024 + STASH_DEPTH; k++) begin
      candidate = (position + k) % (1024 + STASH_DEPTH);
      if (candidate > 511 || taken.exists(candidate)) continue;
      if (!model.slot_valid[candidate * 4] && !model.slot_valid[candidate * 4 + 1] &&
          !model.slot_valid[candidate * 4 + 2] && !model.slot_valid[candidate * 4 + 3]) return candidate;
    end
    model.fail("no idle bucket ahead of the scanner");
    return 0;
  endfunction

  // Members of one family are hit at offsets one cycle apart around the
  // same step of their own slots, the first step after the insert or the
  // one a sweep later. Their deletion steps, taken in the order of the
  // offset, must follow the given order of steps: a slot whose hit counts
  // at the step lives one sweep longer, and no offset in between may fall
  // back. The family must show the last two steps of its order.
  task automatic check_family(string name, int steps [$], logic [111:0] keys [$], int bases [$],
                              int hits [$], int hit_sweep, int first);
    localparam int SWEEP = (1024 + STASH_DEPTH) * 16;
    int order [$];
    int rank  [$];
    int offset [$];
    int deleted;
    int step;
    int highest;
    int highest_offset;
    bit seen_low;
    bit seen_high;
    string text;

    foreach (keys[i]) begin
      if (bases[i] < 0) continue;
      deleted = -1;
      for (int e = first; e < event_log.size(); e++) begin
        if (int'(event_log[e][127:125]) == EV_AGE_OUT && event_log[e][111:0] == keys[i]) deleted = event_edge[e];
      end
      if (deleted < 0) begin
        model.fail($sformatf("%s flow %h never aged out", name, keys[i]));
        continue;
      end
      step = (deleted - bases[i] + SWEEP / 2) / SWEEP + 1;
      bases[i] += hit_sweep * SWEEP;
      rank.push_back(-1);
      foreach (steps[s]) if (steps[s] == step) rank[rank.size() - 1] = s;
      if (rank[rank.size() - 1] < 0) begin
        model.fail($sformatf("%s flow %h hit at offset %0d deleted at step %0d", name, keys[i],
                             hits[i] - bases[i], step));
      end
      offset.push_back(hits[i] - bases[i]);
    end
    order = offset;
    order.sort();
    text           = "";
    highest        = 0;
    highest_offset = 0;
    seen_low       = 0;
    seen_high      = 0;
    foreach (order[o]) begin
      foreach (offset[i]) begin
        if (offset[i] != order[o] || rank[i] < 0) continue;
        text = {text, $sformatf(" %0d:s%0d", offset[i], steps[rank[i]])};
        if (rank[i] < highest) begin
          model.fail($sformatf("%s flow hit at offset %0d deleted at step %0d, after one hit at offset %0d lived longer",
                               name, offset[i], steps[rank[i]], highest_offset));
        end
        if (rank[i] > highest) begin
          highest        = rank[i];
          highest_offset = offset[i];
        end
        if (rank[i] == steps.size() - 2) seen_low = 1;
        if (rank[i] == steps.size() - 1) seen_high = 1;
        offset[i] = 1 << 30;
      end
    end
    $display("%s offsets and deletion steps:%s", name, text);
    if (!seen_low || !seen_high) model.fail($sformatf("%s offsets do not straddle the step", name));
  endtask

  // Hot flows are hit every 64 cycles at their own phase, so the scanner's
  // step falls at every offset from a hit. Idle flows must age out at the
  // (limit + 1)-th step of their bucket, and the first such age-out gives
  // the scanner's phase.
  //
  // With limit 1 the findings of the protocol models are run as families
  // of flows inserted ahead of the scanner, each on an idle bucket:
  //
  //   sparse   (4.1) hit twice a sweep, must never age out
  //   first    (4.4) one hit at age 0 near the first step, one cycle
  //            apart from member to member
  //   second   (4.2) two hits 17 cycles apart at age 1 near the second
  //            step, so that a refresh finishes just before the step and
  //            the second hit's request is merged into it
  //   stash    (4.5) stash entries, one hit at age 0 near the first step
  //
  // With limit 2, window flows are hit only in a burst of 40 cycles that
  // ends 2 cycles before the age-out event their third step would give,
  // so some hit is in the pipeline at the step whatever the delay from
  // step to event. They are at age 2 by then, so the burst's refresh must
  // also count at the step.
  task automatic age_phase(int limit, int sweeps);
    localparam int SWEEP = (1024 + STASH_DEPTH) * 16;
    HashSolver    solver;
    logic [111:0] hot [$];
    logic [111:0] cold [$];
    logic [111:0] sparse [$];
    logic [111:0] window [$];
    logic [111:0] cleanup [$];
    int           window_step [$];
    int           plan_edge [$];
    logic [111:0] plan_key [$];
    int           plan_member [$];
    logic [111:0] member_key [$];
    int           member_family [$];
    int           member_offset [$];
    int           member_base [$];
    int           member_hit [$];
    logic [111:0] family_keys [$];
    int           family_bases [$];
    int           family_hits [$];
    int           steps [$];
    logic [111:0] key;
    int           first;
    int           cycles;
    int           scanned;
    int           position;
    int           step_edge;
    int           sample_edge;
    int           inserted;
    int           last_insert;
    int           age_edge;
    int           due;
    int           ageing_edge;
    int           sparse_next;
    int           sparse_index;
    bit           near;
    int           bucket;
    bit           taken [int];
    int           relearn [$];
    logic [31:0]  hash;

    // Random flows, and with limit 2 ten on one bucket pair so that two
    // reach the stash. With limit 1 the stash is left to the stash family,
    // whose members collide with a wall of eight hot flows.
    set_ageing(0, limit);
    set_learn(1, 16'h0A6E);
    solver = new(0, 111);
    for (int i = 0; i < 74; i++) begin
      if (i < 64 || limit == 1) key = random_key();
      else key = colliding_key(solver, 100 + limit, 400, $urandom_range(4095, 0));
      if (i % 2 == 0) hot.push_back(key);
      else cold.push_back(key);
      lookup_only(key);
      idle(14);
    end
    if (limit == 1) begin
      for (int i = 0; i < 12; i++) begin
        if (i < 8) begin
          key = colliding_key(solver, 300, 450, $urandom_range(4095, 0));
          hot.push_back(key);
        end else begin
          key = random_key();
          sparse.push_back(key);
        end
        lookup_only(key);
        idle(14);
      end
    end
    set_learn(0, 16'h0A6E);
    quiesce();

    first               = event_log.size();
    scanned             = first;
    scan_edge           = -1;
    scan_origin         = 0;
    inserted            = 0;
    last_insert         = 0;
    bucket              = 0;
    model.strict_ageing = 1;
    foreach (hot[i]) lookup_only(hot[i]);
    ageing_edge = edge_no;
    sparse_next  = ageing_edge + SWEEP / 16;
    sparse_index = 0;
    set_ageing(16, limit);
    cycles = edge_no + sweeps * SWEEP + 400;

    // Members of the limit 1 families: first and second alternate on idle
    // st0 buckets, stash members collide with the wall
    if (limit == 1) begin
      for (int i = 0; i < 48 + STASH_DEPTH; i++) begin
        member_family.push_back(i < 48 ? i % 2 : 2);
        member_offset.push_back(i < 48 ? (i % 2 == 0 ? 26 - i / 2 : 30 - i / 2) : 24 - (i - 48));
        member_base.push_back(-1);
        member_hit.push_back(-1);
      end
    end

    while (edge_no < cycles) begin
      // Phase from the first age-out, then the members' steps
      while (scanned < event_log.size()) begin
        if (int'(event_log[scanned][127:125]) == EV_AGE_OUT && scan_edge < 0) begin
          scan_edge   = event_edge[scanned];
          scan_origin = scan_position(event_log[scanned][124:112]);
        end
        if (int'(event_log[scanned][127:125]) == EV_INSERT_DONE) begin
          position  = scan_position(event_log[scanned][124:112]);
          step_edge = step_event_edge(position, edge_no + 200);
          key       = event_log[scanned][111:0];
          if (limit > 1) begin
            step_edge += limit * SWEEP;
            window_step.push_back(step_edge);
            if (cycles < step_edge + 300) cycles = step_edge + 300;
            for (int b = step_edge - 40; b <= step_edge - 2; b += 2) begin
              plan_edge.push_back(b);
              plan_key.push_back(key);
              plan_member.push_back(-1);
            end
          end else begin
            foreach (member_key[m]) begin
              if (member_key[m] != key) continue;
              member_base[m] = step_event_edge(position, event_edge[scanned]);
              step_edge      = member_base[m] - member_offset[m];
              if (member_family[m] == 1) step_edge += SWEEP;
              plan_edge.push_back(step_edge);
              plan_key.push_back(key);
              plan_member.push_back(m);
              if (cycles < member_base[m] + 3 * SWEEP + 400) cycles = member_base[m] + 3 * SWEEP + 400;
              if (verbose) $display("member %0d family %0d at %s, step event near edge %0d", m,
                                    member_family[m], location_text(event_log[scanned][124:112]),
                                    member_base[m]);
            end
          end
        end
        scanned++;
      end

      // A planned hit on the next edge but one waits for no other packet
      due  = -1;
      near = 0;
      foreach (plan_edge[i]) begin
        if (due < 0 && plan_edge[i] <= edge_no + 1) due = i;
        if (plan_edge[i] == edge_no + 2) near = 1;
      end
      if (scan_edge >= 0 && limit > 1 && inserted < 6) begin
        // A bucket of subtable 0 that the scanner reaches in 500 to 9,600 cycles
        position = scan_origin + (edge_no - scan_edge) / 16;
        do begin
          key  = random_key();
          hash = hash0(key, model.seed0);
        end while ((int'(hash[8:0]) - position + 2 * (1024 + STASH_DEPTH)) % (1024 + STASH_DEPTH) < 30 ||
                   (int'(hash[8:0]) - position + 2 * (1024 + STASH_DEPTH)) % (1024 + STASH_DEPTH) > 600);
        window.push_back(key);
        send_config(OP_INSERT, {8'd0, key}, sample_edge);
        inserted++;
      end else if (due >= 0) begin
        lookup(plan_key[due], sample_edge);
        if (plan_member[due] >= 0) begin
          if (member_hit[plan_member[due]] < 0) begin
            member_hit[plan_member[due]] = sample_edge;
            if (member_family[plan_member[due]] == 1) begin
              plan_edge.push_back(sample_edge + 17);
              plan_key.push_back(plan_key[due]);
              plan_member.push_back(plan_member[due]);
            end
          end
        end
        plan_edge.delete(due);
        plan_key.delete(due);
        plan_member.delete(due);
      end else if (near) begin
        idle(1);
      end else if (scan_edge >= 0 && limit == 1 && inserted < 48 + STASH_DEPTH && edge_no >= last_insert + 16) begin
        if (member_family[inserted] < 2) begin
          bucket = free_bucket_ahead(100, taken);
          taken[bucket] = 1;
          key    = colliding_key(solver, bucket, $urandom_range(511, 0), $urandom_range(4095, 0));
        end else begin
          key = colliding_key(solver, 300, 450, $urandom_range(4095, 0));
        end
        member_key.push_back(key);
        send_config(OP_INSERT, {8'd0, key}, sample_edge);
        last_insert = edge_no;
        inserted++;
      end else if (sparse.size() > 0 && edge_no >= sparse_next) begin
        lookup_only(sparse[sparse_index % sparse.size()]);
        sparse_index++;
        sparse_next += SWEEP / (2 * sparse.size());
      end else begin
        lookup_only(hot[(edge_no / 2) % hot.size()]);
      end
    end
    set_ageing(0, limit);
    model.strict_ageing = 0;
    idle(100);

    foreach (hot[i]) begin
      if (count_events(EV_AGE_OUT, hot[i], first) != 0) begin
        model.fail($sformatf("hit flow %h aged out", hot[i]));
      end
    end
    foreach (sparse[i]) begin
      if (count_events(EV_AGE_OUT, sparse[i], first) != 0) begin
        model.fail($sformatf("flow %h hit twice a sweep aged out with limit 1", sparse[i]));
      end
    end

    // An idle entry ages out at its bucket's (limit + 1)-th step
    foreach (cold[i]) begin
      age_edge = -1;
      for (int e = first; e < event_log.size(); e++) begin
        if (int'(event_log[e][127:125]) == EV_AGE_OUT && event_log[e][111:0] == cold[i]) begin
          age_edge = event_edge[e];
        end
      end
      if (count_events(EV_AGE_OUT, cold[i], first) != 1) begin
        model.fail($sformatf("idle flow %h not aged out with limit %0d", cold[i], limit));
      end else if (age_edge < ageing_edge + limit * SWEEP ||
                   age_edge > ageing_edge + (limit + 1) * SWEEP + 200) begin
        model.fail($sformatf("idle flow %h aged out %0d cycles after ageing started, limit %0d and sweep %0d",
                             cold[i], age_edge - ageing_edge, limit, SWEEP));
      end
    end

    if (limit > 1) begin
      if (window_step.size() != 6) model.fail("window flows not placed");
      foreach (window[i]) begin
        age_edge = -1;
        for (int e = first; e < event_log.size(); e++) begin
          if (int'(event_log[e][127:125]) == EV_AGE_OUT && event_log[e][111:0] == window[i]) begin
            age_edge = event_edge[e];
          end
        end
        if (age_edge >= 0 && i < window_step.size() && age_edge < window_step[i] + 64) begin
          model.fail($sformatf("window flow %h aged out at edge %0d with hits in the pipeline at its step (edge %0d)",
                               window[i], age_edge, window_step[i]));
        end
      end
    end else begin
      for (int family = 0; family < 3; family++) begin
        family_keys.delete();
        family_bases.delete();
        family_hits.delete();
        foreach (member_key[m]) begin
          if (member_family[m] != family || member_hit[m] < 0) continue;
          family_keys.push_back(member_key[m]);
          family_bases.push_back(member_base[m]);
          family_hits.push_back(member_hit[m]);
        end
        steps.delete();
        if (family == 1) begin
          steps.push_back(3);
          steps.push_back(4);
          steps.push_back(2);
          check_family("second step (4.2)", steps, family_keys, family_bases, family_hits, 1, first);
        end else begin
          steps.push_back(2);
          steps.push_back(3);
          check_family(family == 0 ? "first step (4.4)" : "stash (4.5)", steps, family_keys,
                       family_bases, family_hits, 0, first);
        end
      end
    end
    quiesce();
    foreach (hot[i]) lookup_only(hot[i]);
    foreach (cold[i]) lookup_only(cold[i]);
    quiesce();

    // An age-out ends a key's stay among the finished learns (4.3)
    set_learn(1, 16'h0A6F);
    foreach (cold[i]) begin
      lookup(cold[i], sample_edge);
      relearn.push_back(sample_edge);
      idle(14);
    end
    foreach (relearn[i]) if (answers[relearn[i]][24:23] != 1) model.fail("an aged-out flow was not learned again");
    set_learn(0, 16'h0A6F);
    quiesce();
    foreach (hot[i]) delete_key(hot[i]);
    foreach (cold[i]) delete_key(cold[i]);
    foreach (sparse[i]) delete_key(sparse[i]);
    quiesce();
  endtask

  task automatic test_ageing();
    start();
    set_seeds(0, 0);
    age_phase(1, 2);
    age_phase(2, 3);
  endtask

  // ==========================================================================
  // Run 8: a new flow at line rate
  // ==========================================================================

  task automatic test_line_rate();
    HashSolver    solver;
    logic [111:0] key;
    logic [111:0] flows [$];
    logic [31:0]  data;
    int           first;
    int           sample_edge;
    int           edges [$];
    int           queued;
    int           aged_from;

    start();
    set_seeds(0, 0);
    set_learn(1, 16'hC001);
    clear_all();
    for (int round = 0; round < 4; round++) begin
      key   = random_key();
      first = event_log.size();
      flows.push_back(key);
      edges.delete();
      for (int i = 0; i < 60; i++) begin
        lookup(key, sample_edge);
        edges.push_back(sample_edge);
      end
      idle(14);
      queued = 0;
      foreach (edges[i]) if (answers[edges[i]][24:23] == 1) queued++;
      if (queued != 1) model.fail($sformatf("%0d learns queued for one flow at line rate", queued));
      if (count_events(EV_LEARN, key, first) != 1) model.fail("not exactly one learn event");
      if (answers[edges[edges.size() - 1]][38] != 1) model.fail("line-rate flow never hit");
    end
    set_learn(0, 16'hC001);
    quiesce();
    read_register(R_LEARNS, data);
    if (data != 4) model.fail($sformatf("learns %0d, expected 4", data));
    read_register(R_DROPS, data);
    if (data != 0) model.fail($sformatf("learn drops %0d, expected 0", data));

    // Nine flows on one bucket pair put the last in the stash
    solver = new(0, 111);
    for (int i = 0; i < 9; i++) begin
      key = colliding_key(solver, 77, 301, $urandom_range(4095, 0));
      flows.push_back(key);
      insert_key(key, 16'(16'h0C00 + i));
    end
    quiesce();

    // One sweep with a high age limit leaves every flow at age 1. A hit
    // stream at line rate then writes one refresh per flow, merged.
    aged_from = edge_no;
    set_ageing(16, 7);
    idle((1024 + STASH_DEPTH) * 16 + 200);
    set_ageing(0, 7);
    quiesce();
    model.mark_aged(aged_from);
    clear_all();
    foreach (flows[i]) begin
      for (int j = 0; j < 40; j++) lookup_only(flows[i]);
    end
    quiesce();
    read_register(R_REFRESH, data);
    if (data != flows.size()) model.fail($sformatf("%0d refreshes for %0d flows hit at line rate",
                                                   data, flows.size()));
  endtask

  // ==========================================================================
  // Run 9: seed writes
  // ==========================================================================

  task automatic test_seeds();
    logic [39:0]  word;
    logic [31:0]  data;
    logic [111:0] key;
    logic [111:0] keys [$];
    int           sample_edge;

    start();
    idle(300);

    // Accepted when idle and empty, then refused within 12 cycles
    send_config(OP_SET_SEED0, 120'h1234_5678, sample_edge);
    send_config(OP_SET_SEED1, 120'h0BAD_CAFE, sample_edge);
    idle(30);

    // Exactly 12 cycles after an accepted one is refused, 14 is not
    send_config(OP_SET_SEED1, 120'h7654_3210, sample_edge);
    idle(10);
    send_config(OP_SET_SEED0, 120'h1111_2222, sample_edge);
    send_config(OP_SET_SEED0, 120'h3333_4444, sample_edge);
    idle(30);
    read_register(R_SEED0, data);
    if (data != 32'h3333_4444) model.fail("seed 0 write 14 cycles after another not taken");

    // Refused with learning on, with traffic, and just after an absent key
    set_learn(1, 16'h5EED);
    configure(OP_SET_SEED0, 120'hAAAA, word);
    key = random_key();
    keys.push_back(key);
    lookup_only(key);
    configure(OP_SET_SEED1, 120'hBBBB, word);
    idle(60);
    set_learn(0, 16'h5EED);
    idle(20);

    // Refused with a table entry, and with an INSERT on its way
    configure(OP_SET_SEED0, 120'hCCCC, word);
    delete_key(key);
    idle(60);
    send_config(OP_INSERT, {8'd0, key}, sample_edge);
    send_config(OP_SET_SEED0, 120'hDDDD, sample_edge);
    idle(60);
    configure(OP_SET_SEED0, 120'hEEEE, word);
    delete_key(key);
    idle(60);
    quiesce();

    // Accepted again when empty; learns then follow the new hash
    configure(OP_SET_SEED0, 120'hFACE_B00C, word);
    idle(14);
    configure(OP_SET_SEED1, 120'hC0FF_EE00, word);
    idle(14);
    set_learn(1, 16'h0E0E);
    for (int i = 0; i < 40; i++) begin
      key = random_key();
      keys.push_back(key);
      lookup_only(key);
      idle(10);
    end
    idle(60);
    foreach (keys[i]) lookup_only(keys[i]);
    set_learn(0, 16'h0E0E);
    quiesce();
  endtask

  // ==========================================================================
  // Run 10: explicit INSERT and DELETE
  // ==========================================================================

  task automatic test_explicit();
    logic [111:0] keys [$];
    logic [111:0] key1;
    logic [111:0] key2;
    logic [111:0] key;
    int           first;
    int           sample_edge;

    start();
    set_learn(1, 16'h1EA2);
    key1 = random_key();
    key2 = random_key();

    // Two inserts queued behind learns keep their own actions
    for (int i = 0; i < 5; i++) begin
      key = random_key();
      keys.push_back(key);
      lookup_only(key);
    end
    send_config(OP_SET_IACTION, 120'hA001, sample_edge);
    send_config(OP_INSERT, {8'd0, key1}, sample_edge);
    send_config(OP_SET_IACTION, 120'hA002, sample_edge);
    send_config(OP_INSERT, {8'd0, key2}, sample_edge);
    idle(16);
    send_config(OP_READ, 120'(R_STATUS), sample_edge);
    idle(16);
    send_config(OP_READ, 120'(R_STATUS), sample_edge);
    idle(46);
    lookup_only(key1);
    lookup_only(key2);

    // Two inserts of one key: the later action stands
    send_config(OP_SET_IACTION, 120'hB001, sample_edge);
    send_config(OP_INSERT, {8'd0, key1}, sample_edge);
    send_config(OP_SET_IACTION, 120'hB002, sample_edge);
    send_config(OP_INSERT, {8'd0, key1}, sample_edge);
    idle(60);
    lookup_only(key1);

    // Insert of a learned key overwrites its action in place
    insert_key(keys[0], 16'hC0DE);
    idle(40);
    lookup_only(keys[0]);

    // Delete of an absent key, and of a present one
    first = event_log.size();
    delete_key(random_key());
    delete_key(keys[1]);
    idle(40);
    if (count_kind(EV_DELETE_MISS, first) != 1) model.fail("no delete not found event");
    lookup_only(keys[1]);
    idle(40);

    // Delete against a pending learn: learn first, then delete
    key   = random_key();
    first = event_log.size();
    lookup_only(key);
    send_config(OP_DELETE, {8'd0, key}, sample_edge);
    idle(60);
    if (count_events(EV_LEARN, key, first) != 1 || count_events(EV_DELETE_DONE, key, first) != 1) begin
      model.fail("learn then delete of one key did not give learn and delete done");
    end
    lookup_only(key);
    idle(60);

    // Delete first, then a miss of the same key: delete not found, then
    // the key is learned
    key   = random_key();
    first = event_log.size();
    send_config(OP_DELETE, {8'd0, key}, sample_edge);
    lookup(key, sample_edge);
    idle(60);
    if (answers[sample_edge][24:23] != 1 || count_events(EV_DELETE_MISS, key, first) != 1 ||
        count_events(EV_LEARN, key, first) != 1) begin
      model.fail("a miss behind a DELETE of its key was not learned after delete not found");
    end
    lookup_only(key);
    idle(60);

    // Finding 4.3: a DELETE waiting behind learns does not make a miss of
    // its key already pending
    for (int i = 0; i < 5; i++) lookup_only(random_key());
    key   = random_key();
    first = event_log.size();
    send_config(OP_DELETE, {8'd0, key}, sample_edge);
    idle(16);
    lookup(key, sample_edge);
    idle(80);
    if (answers[sample_edge][24:23] != 1 || count_events(EV_LEARN, key, first) != 1) begin
      model.fail($sformatf("miss behind a queued DELETE answered learn %0d, learned %0d times",
                           answers[sample_edge][24:23], count_events(EV_LEARN, key, first)));
    end
    lookup_only(key);
    idle(60);

    // Finding 4.3, second form: a key deleted just after its learn is
    // learned again by the next misses at line rate
    key   = random_key();
    first = event_log.size();
    lookup_only(key);
    send_config(OP_DELETE, {8'd0, key}, sample_edge);
    for (int i = 0; i < 30; i++) lookup(key, sample_edge);
    idle(14);
    if (count_events(EV_LEARN, key, first) != 2 || count_events(EV_DELETE_DONE, key, first) != 1 ||
        answers[sample_edge][38] != 1) begin
      model.fail($sformatf("key deleted after its learn: %0d learns, %0d deletes, last lookup hit %0d",
                           count_events(EV_LEARN, key, first), count_events(EV_DELETE_DONE, key, first),
                           answers[sample_edge][38]));
    end
    idle(40);

    // Insert against a pending learn of the same key
    key   = random_key();
    first = event_log.size();
    configure_only(OP_SET_IACTION, 120'hD00D);
    lookup_only(key);
    send_config(OP_INSERT, {8'd0, key}, sample_edge);
    idle(60);
    if (count_events(EV_LEARN, key, first) != 1 || count_events(EV_INSERT_DONE, key, first) != 1) begin
      model.fail("insert behind a learn did not give learn and insert done");
    end
    lookup_only(key);

    // The learned flows once more
    foreach (keys[i]) lookup_only(keys[i]);
    quiesce();
  endtask

  // ==========================================================================
  // Run 11: random mixed traffic
  // ==========================================================================

  task automatic test_random(int cycles);
    logic [111:0] known [$];
    logic [111:0] key;
    logic [39:0]  word;
    int           choice;
    int           sample_edge;
    int           t;

    start();
    set_learn(1, 16'($urandom()));
    ready_mode    = READY_RANDOM;
    ready_percent = 70;
    t = 0;
    while (t < cycles) begin
      choice = $urandom_range(99, 0);
      if (choice < 45 && known.size() > 0) begin
        lookup_only(known[$urandom_range(known.size() - 1, 0)]);
      end else if (choice < 65) begin
        key = random_key();
        if (known.size() < 200) known.push_back(key);
        lookup_only(key);
      end else if (choice < 70) begin
        idle($urandom_range(20, 1));
      end else if (choice < 74 && known.size() > 0) begin
        send_config(OP_INSERT, {8'd0, known[$urandom_range(known.size() - 1, 0)]}, sample_edge);
      end else if (choice < 78 && known.size() > 0) begin
        send_config(OP_DELETE, {8'd0, known[$urandom_range(known.size() - 1, 0)]}, sample_edge);
      end else if (choice < 80) begin
        send_config(OP_SET_IACTION, 120'($urandom()), sample_edge);
      end else if (choice < 82) begin
        send_config(OP_SET_LEARN, {88'd0, 16'($urandom()), 15'd0, 1'($urandom_range(3, 0) != 0)},
                    sample_edge);
      end else if (choice < 88) begin
        send_config(OP_READ, 120'($urandom_range(R_STATUS, 0)), sample_edge);
      end else if (choice < 89) begin
        send_config(OP_CLEAR, 120'($urandom_range(3, 0) == 3 ? R_PROTOCOL : $urandom_range(2, 0)),
                    sample_edge);
      end else if (choice < 90) begin
        if ($urandom_range(1, 0) == 0) send_config(7'($urandom_range(1, 2)), 120'($urandom()), sample_edge);
        else send_config(7'($urandom_range(127, 10)), {$urandom(), $urandom(), $urandom(), 24'($urandom())},
                         sample_edge);
      end else if (choice < 91) begin
        send_config(OP_SET_AGEING, {101'd0, 3'($urandom_range(7, 1)),
                                    16'($urandom_range(3, 0) == 0 ? 0 : $urandom_range(64, 16))},
                    sample_edge);
      end else if (choice < 92) begin
        drive(1, {1'b0, 15'd0, random_key()}, sample_edge);
        drive(1, {1'b0, 15'd0, random_key()}, sample_edge);
        idle(1);
      end else if (choice < 93) begin
        ready_mode = (ready_mode == READY_LOW) ? READY_RANDOM : READY_LOW;
      end else if (known.size() > 0) begin
        lookup_only(known[$urandom_range(known.size() - 1, 0)]);
      end
      t = edge_no;
    end
    set_ageing(0, 1);
    quiesce();
    foreach (known[i]) lookup_only(known[i]);
    quiesce();
  endtask

  // ==========================================================================
  // Helpers for the full-table runs
  // ==========================================================================

  function automatic logic [11:0] fingerprint_of(logic [111:0] key);
    logic [31:0] hash;
    hash = hash0(key, model.seed0);
    return hash[20:9];
  endfunction

  function automatic int valid_ways(int subtable, int bucket);
    int count;
    count = 0;
    for (int w = 0; w < 4; w++) count += model.slot_valid[subtable * 2048 + bucket * 4 + w];
    return count;
  endfunction

  // INSERTs in order, as fast as the engine takes them. At most six are
  // outstanding, so that none is refused.
  task automatic insert_all(logic [111:0] keys [$]);
    int sent;
    int done;
    int scanned;
    int sample_edge;
    sent    = 0;
    done    = 0;
    scanned = event_log.size();
    while (done < keys.size()) begin
      while (scanned < event_log.size()) begin
        if (int'(event_log[scanned][127:125]) == EV_INSERT_DONE) done++;
        scanned++;
      end
      if (sent < keys.size() && sent - done < 6) begin
        send_config(OP_INSERT, {8'd0, keys[sent]}, sample_edge);
        sent++;
      end else begin
        idle(1);
      end
    end
  endtask

  // Eight keys on each bucket pair (b, b), which fill way 0 to 3 of both
  // buckets in turn, then keys that go to the stash. Pairs below
  // short_pairs get six keys and keep way 3 of both buckets free.
  task automatic fill_table(HashSolver solver, int stash_keys, int short_pairs,
                            output logic [111:0] keys [$]);
    keys.delete();
    for (int b = 0; b < 512; b++) begin
      for (int k = 0; k < (b < short_pairs ? 6 : 8); k++) begin
        keys.push_back(colliding_key(solver, b, b, $urandom_range(4095, 0)));
      end
    end
    for (int e = 0; e < stash_keys; e++) begin
      keys.push_back(colliding_key(solver, 511 - e, 511 - e, $urandom_range(4095, 0)));
    end
    insert_all(keys);
  endtask

  // Scanner phase from the first age-out in the event log
  function automatic void take_phase(ref int scanned);
    while (scanned < event_log.size()) begin
      if (int'(event_log[scanned][127:125]) == EV_AGE_OUT && scan_edge < 0) begin
        scan_edge   = event_edge[scanned];
        scan_origin = scan_position(event_log[scanned][124:112]);
      end
      scanned++;
    end
  endfunction

  // ==========================================================================
  // Run 12: inserts that share a fingerprint, under hits at line rate
  // ==========================================================================

  // Each INSERT shares its key's fingerprint with an entry of its bucket
  // pair and goes to way 0 or 2 of a bucket, so it compares the way with the
  // fingerprint first and then reads the way it writes. Lookups with a
  // fingerprint hit take the command register in every second cycle, and
  // here every lookup has one: seven in eight hit, and the eighth is a new
  // flow that shares the fingerprint of a hot flow. Every insert must
  // finish while the hits go on, and no learn queued behind one may be
  // dropped.
  task automatic test_shared_fp();
    localparam int CASES   = 6;
    localparam int LOOKUPS = 1600;
    localparam int SPACING = 200;
    HashSolver    solver;
    logic [111:0] keys [$];
    logic [111:0] hot [$];
    logic [111:0] sources [$];
    logic [111:0] members [$];
    logic [111:0] shared [CASES];
    logic [111:0] key;
    logic [111:0] source;
    logic [12:0]  location;
    logic [31:0]  data;
    int           sizes [3];
    int           sent_edge [CASES];
    int           done_edge;
    int           slowest;
    int           late;
    int           sample_edge;
    int           first;
    int           next;
    int           slot;
    int           b0;
    int           b1;

    start();
    set_seeds(0, 0);
    solver = new(0, 111);

    // Bucket pairs of 1, 4 and 5 keys, so that the shared key goes to
    // subtable 1 way 0, subtable 0 way 2 or subtable 1 way 2. Hot flows on
    // buckets 400 and up lend their fingerprints to the new flows.
    sizes = '{1, 4, 5};
    for (int c = 0; c < CASES; c++) begin
      b0 = 64 * c + $urandom_range(63, 0);
      b1 = 64 * c + $urandom_range(63, 0);
      members.delete();
      for (int k = 0; k < sizes[c % 3]; k++) begin
        key = colliding_key(solver, b0, b1, $urandom_range(4095, 0));
        members.push_back(key);
        keys.push_back(key);
      end
      source    = members[$urandom_range(members.size() - 1, 0)];
      shared[c] = colliding_key(solver, b0, b1, fingerprint_of(source));
    end
    for (int i = 0; i < 24; i++) begin
      key = colliding_key(solver, $urandom_range(511, 400), $urandom_range(511, 400),
                          $urandom_range(4095, 0));
      sources.push_back(key);
      keys.push_back(key);
    end
    configure_only(OP_SET_IACTION, 120'h5FA0);
    insert_all(keys);
    hot = keys;
    quiesce();
    foreach (shared[c]) begin
      slot = model.place_slot(shared[c]);
      if (slot == NONE || slot % 2 != 0 || model.find_slot(shared[c]) != NONE) begin
        model.fail($sformatf("shared key %0d does not go to way 0 or 2", c));
      end
    end
    clear_all();
    configure_only(OP_SET_IACTION, 120'h5FA1);
    set_learn(1, 16'h5FA2);

    first = event_log.size();
    next  = 0;
    for (int i = 0; i < LOOKUPS; i++) begin
      if (i % SPACING == 40 && next < CASES) begin
        send_config(OP_INSERT, {8'd0, shared[next]}, sent_edge[next]);
        next++;
      end else if (i % 8 == 7) begin
        source   = sources[$urandom_range(sources.size() - 1, 0)];
        location = location_of_slot(model.find_slot(source));
        if (location[11]) key = colliding_key(solver, $urandom_range(511, 400), int'(location[10:2]),
                                              fingerprint_of(source));
        else key = colliding_key(solver, int'(location[10:2]), $urandom_range(511, 400), fingerprint_of(source));
        lookup_only(key);
      end else begin
        lookup_only(hot[$urandom_range(hot.size() - 1, 0)]);
      end
    end
    idle(14);

    // Each insert gave its event before the next was sent
    slowest = 0;
    late    = 0;
    foreach (shared[c]) begin
      done_edge = -1;
      for (int e = first; e < event_log.size(); e++) begin
        if (int'(event_log[e][127:125]) == EV_INSERT_DONE && event_log[e][111:0] == shared[c]) begin
          done_edge = event_edge[e];
        end
      end
      if (done_edge < 0 || done_edge > sent_edge[c] + 2 * SPACING) late++;
      else if (done_edge - sent_edge[c] > slowest) slowest = done_edge - sent_edge[c];
    end
    $display("sharedfp: slowest insert done %0d cycles after its packet, %0d of %0d late, %0d learns, %0d drops",
             slowest, late, CASES, count_kind(EV_LEARN, first), model.seen_drops);
    if (late != 0) model.fail($sformatf("%0d shared-fingerprint inserts not done within %0d cycles of hits",
                                        late, 2 * SPACING));
    if (model.seen_drops != 0) model.fail($sformatf("%0d learn drops behind shared-fingerprint inserts",
                                                    model.seen_drops));
    set_learn(0, 16'h5FA2);
    quiesce();
    foreach (shared[c]) lookup_only(shared[c]);
    read_register(R_DROPS, data);
    if (data != 0) model.fail($sformatf("learn drops %0d, expected 0", data));
    quiesce();
  endtask

  // ==========================================================================
  // Run 13: a refresh counts for its own slot
  // ==========================================================================

  // A refresh counts at the scan step of its slot for 12 cycles after it
  // finished, and for no other slot. Each pair is an entry A, refreshed 200
  // cycles before the second step of its bucket, and an entry B eight
  // buckets on, hit shortly before that step at an offset that grows by 4
  // cycles from pair to pair. No other refresh falls between the two, so
  // B's is the next one after A's. A and B must both age out at the second
  // step after their own refresh.
  task automatic test_refresh_window();
    localparam int SWEEP = (1024 + STASH_DEPTH) * 16;
    localparam int PAIRS = 12;
    HashSolver    solver;
    logic [111:0] entry [2 * PAIRS];
    int           base [2 * PAIRS];
    int           plan_edge [$];
    logic [111:0] plan_key [$];
    int           position;
    int           start_position;
    int           first;
    int           scanned;
    int           end_edge;
    int           sample_edge;
    int           age_edge [2 * PAIRS];
    int           due;
    string        text;

    start();
    set_seeds(0, 0);
    solver = new(0, 111);
    configure_only(OP_SET_IACTION, 120'h7A7A);
    set_ageing(16, 1);

    // Idle probes give the scanner's phase at the first age-out
    first     = event_log.size();
    scanned   = first;
    scan_edge = -1;
    for (int i = 0; i < 32; i++) configure_only(OP_INSERT, {8'd0, random_key()});
    while (scan_edge < 0) begin
      idle(1);
      take_phase(scanned);
    end

    // Pairs on idle buckets of subtable 0, at least 120 steps ahead
    position = (scan_origin + (edge_no - scan_edge) / 16) % (1024 + STASH_DEPTH);
    if (position + 120 + 16 * PAIRS < 512) start_position = position + 120;
    else start_position = (position + 120 > 1024 + STASH_DEPTH) ? position + 120 - 1024 - STASH_DEPTH : 0;
    for (int p = 0; p < PAIRS; p++) begin
      for (int m = 0; m < 2; m++) begin
        position = start_position + 16 * p + 8 * m;
        while (valid_ways(0, position) != 0) position++;
        entry[2 * p + m] = colliding_key(solver, position, $urandom_range(511, 0), $urandom_range(4095, 0));
        configure_only(OP_INSERT, {8'd0, entry[2 * p + m]});
      end
    end
    idle(40);
    end_edge = 0;
    for (int i = 0; i < 2 * PAIRS; i++) begin
      base[i] = step_event_edge(scan_position(location_of_slot(model.find_slot(entry[i]))), edge_no);
      if (base[i] + 2 * SWEEP + 200 > end_edge) end_edge = base[i] + 2 * SWEEP + 200;
    end
    for (int p = 0; p < PAIRS; p++) begin
      plan_edge.push_back(base[2 * p] + SWEEP - 200);
      plan_key.push_back(entry[2 * p]);
      plan_edge.push_back(base[2 * p] + SWEEP - 2 - 4 * p);
      plan_key.push_back(entry[2 * p + 1]);
    end

    model.strict_ageing = 1;
    while (edge_no < end_edge) begin
      due = -1;
      foreach (plan_edge[i]) if (due < 0 && plan_edge[i] <= edge_no + 2) due = i;
      if (due >= 0) begin
        lookup(plan_key[due], sample_edge);
        if (sample_edge != plan_edge[due]) model.fail($sformatf("planned hit at edge %0d sampled at %0d",
                                                                plan_edge[due], sample_edge));
        plan_edge.delete(due);
        plan_key.delete(due);
      end else begin
        idle(1);
      end
    end
    model.strict_ageing = 0;

    // Both entries of a pair age out two sweeps after their first step
    text = "";
    for (int i = 0; i < 2 * PAIRS; i++) begin
      age_edge[i] = -1;
      for (int e = first; e < event_log.size(); e++) begin
        if (int'(event_log[e][127:125]) == EV_AGE_OUT && event_log[e][111:0] == entry[i]) age_edge[i] = event_edge[e];
      end
      if (age_edge[i] < 0) begin
        model.fail($sformatf("entry %s of pair %0d (B hit %0d cycles before A's step) not aged out, expected near edge %0d",
                             i % 2 ? "B" : "A", i / 2, 2 + 4 * (i / 2), base[i] + 2 * SWEEP));
      end else if (age_edge[i] < base[i] + 2 * SWEEP - 64 || age_edge[i] > base[i] + 2 * SWEEP + 64) begin
        model.fail($sformatf("entry %s of pair %0d (B hit %0d cycles before A's step) aged out at edge %0d, expected near edge %0d",
                             i % 2 ? "B" : "A", i / 2, 2 + 4 * (i / 2), age_edge[i], base[i] + 2 * SWEEP));
      end
    end
    for (int p = 0; p < PAIRS; p++) begin
      text = {text, $sformatf(" %0d:%0d/%0d", 2 + 4 * p, age_edge[2 * p] - base[2 * p] - 2 * SWEEP,
                              age_edge[2 * p + 1] - base[2 * p + 1] - 2 * SWEEP)};
    end
    $display("refreshwindow B offset, then A and B age-outs from their predicted steps:%s", text);
    set_ageing(0, 1);
    quiesce();
  endtask

  // ==========================================================================
  // Run 14: the engine budget on a full table
  // ==========================================================================

  // A new flow for a freed table slot, paired with a bucket that holds more
  // entries (or as many, for subtable 0)
  function automatic logic [111:0] flow_for_slot(HashSolver solver, logic [12:0] location, output bit ok);
    logic [111:0] key;
    int           other;
    ok = 0;
    if (location[12]) return '0;
    for (int tries = 0; tries < 40; tries++) begin
      other = $urandom_range(511, 0);
      if (valid_ways(location[11] ? 0 : 1, other) < valid_ways(location[11], int'(location[10:2])) + location[11]) continue;
      if (location[11]) key = colliding_key(solver, other, int'(location[10:2]), $urandom_range(4095, 0));
      else key = colliding_key(solver, int'(location[10:2]), other, $urandom_range(4095, 0));
      if (model.place_slot(key) == slot_of_location(location)) begin
        ok = 1;
        return key;
      end
    end
    return '0;
  endfunction

  // Every bucket of both subtables holds three hot flows and, in way 3, an
  // idle one, and the stash holds seven hot flows. Ageing runs at the
  // shortest step with limit 1, and the lookups hit the hot flows in a
  // shuffled round at line rate. The first sweep ages every entry once. In
  // the second every step deletes an idle flow, and every eighth lookup is a
  // new flow for a slot that an age-out freed, so that the table stays full.
  // A hot flow that ages out all the same is not looked up again. No learn
  // may be dropped.
  task automatic test_budget();
    localparam int SWEEP = (1024 + STASH_DEPTH) * 16;
    HashSolver    solver;
    logic [111:0] keys [$];
    logic [111:0] hot [$];
    logic [111:0] key;
    logic [12:0]  freed [$];
    logic [31:0]  data;
    int           registers [4];
    int           read_start [4];
    int           read_end [4];
    int           value [4];
    int           scanned;
    int           window_end;
    int           lookups;
    int           next_hot;
    int           slot;
    bit           ok;

    start();
    set_seeds(0, 0);
    solver = new(0, 111);
    configure_only(OP_SET_IACTION, 120'hB0D0);
    fill_table(solver, STASH_DEPTH - 1, 0, keys);
    quiesce();
    foreach (keys[i]) begin
      slot = model.find_slot(keys[i]);
      if (slot >= 4096 || slot % 4 != 3) hot.push_back(keys[i]);
    end
    hot.shuffle();
    clear_all();
    set_learn(1, 16'hB0D1);
    set_ageing(16, 1);

    scanned    = event_log.size();
    scan_edge  = -1;
    window_end = 1 << 30;
    lookups    = 0;
    next_hot   = 0;
    registers  = '{R_BUSY, R_LEARNS, R_AGEOUTS, R_FAILS};
    while (edge_no < window_end) begin
      while (scanned < event_log.size()) begin
        if (int'(event_log[scanned][127:125]) == EV_AGE_OUT) begin
          if (scan_edge < 0) begin
            scan_edge   = event_edge[scanned];
            scan_origin = scan_position(event_log[scanned][124:112]);
            window_end  = scan_edge + SWEEP;
            foreach (registers[r]) send_config(OP_READ, 120'(registers[r]), read_start[r]);
          end
          freed.push_back(event_log[scanned][124:112]);
        end
        scanned++;
      end
      ok = 0;
      if (lookups % 8 == 7 && freed.size() > 0) key = flow_for_slot(solver, freed.pop_front(), ok);
      while (!ok) begin
        key      = hot[next_hot];
        next_hot = (next_hot + 1) % hot.size();
        ok       = model.find_slot(key) != NONE;
      end
      lookup_only(key);
      lookups++;
    end
    foreach (registers[r]) send_config(OP_READ, 120'(registers[r]), read_end[r]);
    idle(14);

    foreach (registers[r]) value[r] = int'(answers[read_end[r]][31:0] - answers[read_start[r]][31:0]);
    $display("FIGURE budget_engine_busy_pct %0.1f", 100.0 * real'(value[0]) / real'(read_end[0] - read_start[0]));
    read_register(R_QPEAK, data);
    $display("FIGURE budget_queue_peak %0d", data);
    $display("FIGURE budget_learn_drops %0d", model.seen_drops);
    $display("budget: %0d cycles from the first age-out, %0d learns, %0d age-outs, %0d learn failures",
             read_end[0] - read_start[0], value[1], value[2], value[3]);
    if (model.seen_drops != 0) model.fail($sformatf("%0d learn drops at the engine budget", model.seen_drops));
    set_learn(0, 16'hB0D1);
    set_ageing(0, 1);
    quiesce();
  endtask

  // ==========================================================================
  // Run 15: refreshes at line rate
  // ==========================================================================

  // Every table slot holds an entry except way 3 of the first 32 bucket
  // pairs, and the stash is full. A sweep without lookups leaves every entry
  // at a nonzero age, and with ageing off a shuffled round then hits each
  // entry once at line rate. Every hit requests a refresh, one every second
  // cycle, and the refreshes written must equal the requests.
  //
  // Then every lookup hits the next entry of a shuffled round over all of
  // them at line rate, so each entry is hit about twice a sweep and no two
  // requests are for one slot within the refresh window. Ageing runs at the
  // shortest step with limit 1, and every 256th lookup is a new flow for a
  // free slot. An entry hit between two steps of its bucket must not age
  // out at the second.
  task automatic test_refresh_rate();
    localparam int SWEEP  = (1024 + STASH_DEPTH) * 16;
    localparam int MARGIN = 64;
    HashSolver    solver;
    logic [111:0] keys [$];
    logic [111:0] round [$];
    logic [111:0] key;
    int           pending [$];
    int           recent_hit [SLOTS][4];
    logic [31:0]  data;
    logic [39:0]  word;
    int           first;
    int           scanned;
    int           end_edge;
    int           sample_edge;
    int           slot;
    int           next;
    int           lookups;
    int           ageouts;
    int           hit_ageouts;
    int           lost_hits;
    int           short_pair;
    bit           found;
    int           aged_from;
    int           requests;
    int           burst_start;
    int           burst_cycles;
    int           seed;

    // Every initial block draws from a generator of its own, so +seed=
    // reseeds the one of this run.
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    start();
    set_seeds(0, 0);
    solver = new(0, 111);
    configure_only(OP_SET_IACTION, 120'hF1A0);
    fill_table(solver, STASH_DEPTH, 32, keys);
    quiesce();

    // Burst: one hit on every entry, each at a nonzero age
    aged_from = edge_no;
    set_ageing(16, 7);
    idle(SWEEP + 200);
    set_ageing(0, 7);
    quiesce();
    model.mark_aged(aged_from);
    clear_all();
    round = keys;
    round.shuffle();
    burst_start = edge_no;
    foreach (round[i]) lookup_only(round[i]);
    burst_cycles = edge_no - burst_start;
    idle(100);
    read_register(R_REFRESH, data);
    requests = model.expected_refreshes;

    $display("FIGURE refresh_burst_requests %0d", requests);
    $display("FIGURE refresh_burst_written %0d", data);
    $display("FIGURE refresh_burst_dropped %0d", requests - int'(data));
    $display("refreshrate: %0d hits in %0d cycles, %0d refresh requests, %0d refreshes written",
             round.size(), burst_cycles, requests, data);
    if (!model.refreshes_known || requests != round.size()) begin
      model.fail($sformatf("%0d hits gave %0d refresh requests of known age", round.size(), requests));
    end
    if (int'(data) != requests) begin
      model.fail($sformatf("%0d of %0d refresh requests at line rate dropped", requests - int'(data), requests));
    end
    quiesce();

    // Ageing at line rate
    round.shuffle();
    clear_all();
    set_learn(1, 16'hF1A1);
    set_ageing(16, 1);

    foreach (recent_hit[i, h]) recent_hit[i][h] = FAR_PAST;
    end_edge    = edge_no + 2 * SWEEP + 400;
    first       = event_log.size();
    scanned     = first;
    next        = 0;
    lookups     = 0;
    short_pair  = 0;
    ageouts     = 0;
    hit_ageouts = 0;
    lost_hits   = 0;
    while (edge_no < end_edge) begin
      // Results: the last four hits of each slot
      while (pending.size() > 0 && answers.exists(pending[0])) begin
        word = answers[pending[0]];
        if (word[38]) begin
          slot = slot_of_location(word[37:25]);
          for (int h = 3; h > 0; h--) recent_hit[slot][h] = recent_hit[slot][h - 1];
          recent_hit[slot][0] = pending[0];
        end
        void'(pending.pop_front());
      end

      // Age-outs: was the entry hit since the step before? A hit counts
      // when it was sampled between a sweep and 64 cycles before the event
      // and 64 cycles after that, which leaves room for the delay from step
      // to event.
      while (scanned < event_log.size()) begin
        if (int'(event_log[scanned][127:125]) == EV_AGE_OUT) begin
          ageouts++;
          slot  = slot_of_location(event_log[scanned][124:112]);
          found = 0;
          for (int h = 0; h < 4; h++) begin
            if (recent_hit[slot][h] >= event_edge[scanned] - SWEEP + MARGIN &&
                recent_hit[slot][h] <= event_edge[scanned] - MARGIN) begin
              found = 1;
              lost_hits++;
            end
          end
          if (found) begin
            hit_ageouts++;
            if (hit_ageouts <= 4) $display("refreshrate: key %h at %s aged out at edge %0d, hit at edge %0d",
                                           event_log[scanned][111:0], location_text(event_log[scanned][124:112]),
                                           event_edge[scanned], recent_hit[slot][0]);
          end
          for (int h = 0; h < 4; h++) recent_hit[slot][h] = FAR_PAST;
        end
        scanned++;
      end

      if (lookups % 256 == 255 && short_pair < 64) begin
        key = colliding_key(solver, short_pair / 2, short_pair / 2, $urandom_range(4095, 0));
        short_pair++;
        round.push_back(key);
      end else begin
        key  = round[next];
        next = (next + 1) % round.size();
      end
      lookup(key, sample_edge);
      pending.push_back(sample_edge);
      lookups++;
    end
    idle(14);
    read_register(R_REFRESH, data);

    $display("FIGURE refresh_written %0d", data);
    $display("FIGURE refresh_hits_lost %0d", lost_hits);
    $display("FIGURE refresh_aged_out_hit %0d", hit_ageouts);
    $display("refreshrate: %0d lookups, %0d age-outs, %0d of them hit since the step before, %0d learns",
             lookups, ageouts, hit_ageouts, count_kind(EV_LEARN, first));
    if (hit_ageouts != 0) model.fail($sformatf("%0d entries hit between two steps aged out at the second",
                                               hit_ageouts));
    set_learn(0, 16'hF1A1);
    set_ageing(0, 1);
    quiesce();
  endtask

  // ==========================================================================
  // Run 16: a refresh lane that fills, and refreshes of way 3 at a step
  // ==========================================================================

  // Forty entries sit in way 0 of the even buckets 0 to 78 of subtable 0,
  // all on fingerprint bank 0. A sweep without lookups leaves them at a
  // nonzero age, and with ageing off they are hit in a row at line rate,
  // one request every second cycle for one lane. With its bank free the
  // lane takes the first request two cycles after it came and the next ones
  // 6, 10, 14 and so on cycles after the first, and a request is dropped
  // exactly when it finds LANE_DEPTH queued: the 17th, the 19th and every
  // second one after. Ageing then runs at the shortest step with limit 1,
  // so an entry whose request was dropped ages out at its first step, and
  // a refreshed one at its second.
  //
  // The members of a family then sit in way 3 of idle bucket pairs of
  // subtable 0, behind three entries in each bucket, and each is hit once
  // before the second step after its insert, at offsets one cycle apart.
  // A hit well before the step is written before it (deleted at step 3), a
  // refresh queued, in progress, finished in the last 12 cycles or still
  // in the pipeline at the step counts (step 4), and a hit after the step
  // does not (step 2).
  //
  // The stash is full, and in two sweeps each stash entry from 1 on is hit
  // once near the step of the entry before it, at offsets one cycle apart
  // from trial to trial, so that one refresh waits for the scanner's age
  // write. Entry 0 is hit well before its own step. Every entry hit so must
  // outlive its own step, 16 cycles on.
  task automatic test_refresh_lane();
    localparam int SWEEP      = (1024 + STASH_DEPTH) * 16;
    localparam int ENTRIES    = 40;
    localparam int MEMBERS    = 33;
    localparam int LANE_DEPTH = 8;
    localparam int STASH_PAIR = 500;
    HashSolver    solver;
    logic [111:0] keys [$];
    logic [111:0] stash_keys [$];
    logic [111:0] trial_key [$];
    int           trial_hit [$];
    logic [111:0] pairs [$];
    logic [111:0] member_key [$];
    int           member_base [$];
    int           member_hit [$];
    logic [111:0] plan_key [$];
    int           plan_edge [$];
    int           plan_member [$];
    int           steps [$];
    bit           dropped [ENTRIES];
    bit           taken [int];
    bit           fingerprints [int];
    logic [12:0]  location;
    logic [31:0]  data;
    int           accepted;
    int           takes;
    int           expected_drops;
    int           aged_from;
    int           ageing_edge;
    int           first;
    int           scanned;
    int           end_edge;
    int           requests;
    int           first_step;
    int           age_edge;
    int           early;
    int           bucket;
    int           sample_edge;
    int           due;
    int           fp;
    string        text;

    start();
    set_seeds(0, 0);
    solver = new(0, 111);
    configure_only(OP_SET_IACTION, 120'h1A4E);
    for (int i = 0; i < ENTRIES; i++) begin
      keys.push_back(colliding_key(solver, 2 * i, $urandom_range(400, 100), $urandom_range(4095, 0)));
    end
    insert_all(keys);
    for (int k = 0; k < 8 + STASH_DEPTH; k++) pairs.push_back(colliding_key(solver, STASH_PAIR, STASH_PAIR, k));
    insert_all(pairs);
    for (int e = 0; e < STASH_DEPTH; e++) stash_keys.push_back(pairs[8 + e]);
    pairs.delete();
    quiesce();
    foreach (keys[i]) begin
      if (model.find_slot(keys[i]) != 8 * i) model.fail($sformatf("entry %0d not in way 0 of bucket %0d", i, 2 * i));
    end
    foreach (stash_keys[e]) begin
      if (model.find_slot(stash_keys[e]) != 4096 + e) model.fail($sformatf("stash key %0d not in stash entry %0d", e, e));
    end

    // Requests that find the lane full
    accepted       = 0;
    expected_drops = 0;
    for (int i = 0; i < ENTRIES; i++) begin
      takes      = (i == 0) ? 0 : 1 + (2 * i - 2) / 4;
      dropped[i] = (accepted - takes >= LANE_DEPTH);
      if (dropped[i]) expected_drops++;
      else accepted++;
    end

    // Every entry at a nonzero age, then the forty hits in a row
    aged_from = edge_no;
    set_ageing(16, 7);
    idle(SWEEP + 200);
    set_ageing(0, 7);
    quiesce();
    model.mark_aged(aged_from);
    clear_all();
    foreach (keys[i]) lookup_only(keys[i]);
    idle(100);
    read_register(R_REFRESH, data);
    requests = model.expected_refreshes;

    // The model counts a refresh for every request, and this lane drops some.
    model.refreshes_known = 0;

    // Ageing at limit 1, and the family once the scanner's phase is known
    first       = event_log.size();
    scanned     = first;
    scan_edge   = -1;
    ageing_edge = edge_no;
    set_ageing(16, 1);
    while (scan_edge < 0) begin
      idle(1);
      take_phase(scanned);
    end
    for (int sweep = 0; sweep < 2; sweep++) begin
      plan_edge.push_back(step_event_edge(1024, edge_no + 400) + sweep * SWEEP - 60);
      plan_key.push_back(stash_keys[0]);
      plan_member.push_back(-1);
      for (int j = 0; j + 1 < STASH_DEPTH; j++) begin
        plan_edge.push_back(step_event_edge(1024 + j, edge_no + 400) + sweep * SWEEP - 26 + (STASH_DEPTH - 1) * sweep + j);
        plan_key.push_back(stash_keys[j + 1]);
        plan_member.push_back(-2);
      end
    end
    for (int m = 0; m < MEMBERS; m++) begin
      do begin
        bucket = free_bucket_ahead(150, taken);
        taken[bucket] = 1;
      end while (valid_ways(1, bucket) != 0);
      for (int k = -2; k <= 2; k++) taken[bucket + k] = 1;
      fingerprints.delete();
      for (int k = 0; k < 7; k++) begin
        do fp = $urandom_range(4095, 0); while (fingerprints.exists(fp));
        fingerprints[fp] = 1;
        pairs.push_back(colliding_key(solver, bucket, bucket, fp));
      end
      member_key.push_back(pairs[pairs.size() - 1]);
      member_hit.push_back(-1);
    end
    scanned = event_log.size();
    insert_all(pairs);
    end_edge = ageing_edge + 2 * SWEEP + 400;
    foreach (member_key[m]) begin
      member_base.push_back(-1);
      for (int e = scanned; e < event_log.size(); e++) begin
        if (int'(event_log[e][127:125]) != EV_INSERT_DONE || event_log[e][111:0] != member_key[m]) continue;
        location = event_log[e][124:112];
        if (location[12] || location[11] || location[1:0] != 2'd3) begin
          model.fail($sformatf("member %0d at %s, not in way 3 of subtable 0", m, location_text(location)));
        end
        member_base[m] = step_event_edge(scan_position(location), event_edge[e]);
      end
      plan_edge.push_back(member_base[m] + SWEEP - 4 - m);
      plan_key.push_back(member_key[m]);
      plan_member.push_back(m);
      if (member_base[m] + 3 * SWEEP + 400 > end_edge) end_edge = member_base[m] + 3 * SWEEP + 400;
    end
    while (edge_no < end_edge) begin
      due = -1;
      foreach (plan_edge[i]) if (due < 0 && plan_edge[i] <= edge_no + 1) due = i;
      if (due >= 0) begin
        lookup(plan_key[due], sample_edge);
        if (plan_member[due] >= 0) member_hit[plan_member[due]] = sample_edge;
        if (plan_member[due] == -2) begin
          trial_key.push_back(plan_key[due]);
          trial_hit.push_back(sample_edge);
        end
        plan_edge.delete(due);
        plan_key.delete(due);
        plan_member.delete(due);
      end else begin
        idle(1);
      end
    end
    set_ageing(0, 1);
    idle(100);

    // The entries whose request was dropped age out at their first step
    early = 0;
    text  = "";
    foreach (keys[i]) begin
      age_edge = -1;
      for (int e = first; e < event_log.size(); e++) begin
        if (int'(event_log[e][127:125]) == EV_AGE_OUT && event_log[e][111:0] == keys[i]) age_edge = event_edge[e];
      end
      // Buckets that the scanner passed before the first age-out came
      // first in the sweep
      first_step = step_event_edge(scan_position(location_of_slot(8 * i)), ageing_edge);
      if (first_step - SWEEP > ageing_edge) first_step -= SWEEP;
      if (age_edge >= first_step - 64 && age_edge <= first_step + 64) begin
        early++;
        text = {text, $sformatf(" %0d", i)};
        if (!dropped[i]) model.fail($sformatf("entry %0d aged out at its first step, its request within the lane's room", i));
      end else if (age_edge >= first_step + SWEEP - 64 && age_edge <= first_step + SWEEP + 64) begin
        if (dropped[i]) model.fail($sformatf("entry %0d refreshed, its request to a full lane", i));
      end else begin
        model.fail($sformatf("entry %0d aged out at edge %0d, first step near edge %0d", i, age_edge, first_step));
      end
    end
    $display("FIGURE lane_requests %0d", requests);
    $display("FIGURE lane_written %0d", data);
    $display("FIGURE lane_dropped %0d", requests - int'(data));
    $display("refreshlane: %0d requests to one lane at line rate, %0d written, aged out at the first step:%s",
             requests, data, text);
    if (requests != ENTRIES) model.fail($sformatf("%0d hits gave %0d refresh requests", ENTRIES, requests));
    if (requests - int'(data) != expected_drops || early != expected_drops) begin
      model.fail($sformatf("%0d requests dropped and %0d entries aged out early, expected %0d",
                           requests - int'(data), early, expected_drops));
    end

    steps.push_back(3);
    steps.push_back(4);
    steps.push_back(2);
    check_family("way 3 at the second step", steps, member_key, member_base, member_hit, 1, first);

    // A stash entry outlives the step after its hit
    foreach (trial_key[t]) begin
      for (int e = first; e < event_log.size(); e++) begin
        if (int'(event_log[e][127:125]) == EV_AGE_OUT && event_log[e][111:0] == trial_key[t] &&
            event_edge[e] > trial_hit[t] && event_edge[e] <= trial_hit[t] + 200) begin
          model.fail($sformatf("stash trial %0d: entry hit at edge %0d aged out at edge %0d", t,
                               trial_hit[t], event_edge[e]));
        end
      end
    end
    $display("refreshlane: %0d stash trials", trial_key.size());
    if (trial_key.size() != 2 * (STASH_DEPTH - 1)) model.fail("stash trials not all made");
    quiesce();
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================

  // +test= names one run, or several separated by commas. These follow one
  // another in one simulation, each from its own reset.
  function automatic run_t run_of(string name);
    case (name)
      "workload":      return RUN_WORKLOAD;
      "banks":         return RUN_BANKS;
      "reset":         return RUN_RESET;
      "b2b":           return RUN_B2B;
      "full":          return RUN_FULL;
      "fill":          return RUN_FILL;
      "ageing":        return RUN_AGEING;
      "linerate":      return RUN_LINERATE;
      "seeds":         return RUN_SEEDS;
      "explicit":      return RUN_EXPLICIT;
      "random":        return RUN_RANDOM;
      "sharedfp":      return RUN_SHAREDFP;
      "refreshwindow": return RUN_REFRESHWINDOW;
      "budget":        return RUN_BUDGET;
      "refreshrate":   return RUN_REFRESHRATE;
      "refreshlane":   return RUN_REFRESHLANE;
      default:         return RUN_NONE;
    endcase
  endfunction

  function automatic void split_tests(string text);
    int from;
    from = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        test_list.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  initial begin
    int    seed;
    string tests;
    model            = new();
    edge_no          = 0;
    reset_acted      = 0;
    in_reset         = 0;
    reset_a          = -100;
    reset_b          = -100;
    previous_valid   = 0;
    event_holding    = 0;
    events_presented = 0;
    ready_mode       = READY_HIGH;
    ready_percent    = 100;
    latency_low      = 1 << 30;
    latency_high     = 0;
    rst_n            = 1'b0;
    key_valid        = 1'b0;
    key_data         = '0;
    evt_ready        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;
    running          = RUN_NONE;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", tests)) tests = "workload";
    verbose = $test$plusargs("verbose");

    split_tests(tests);
    foreach (test_list[i]) begin
      test_name = test_list[i];
      if (run_of(test_name) == RUN_NONE) begin
        model.fail($sformatf("unknown test %s", test_name));
        finish_fail();
      end
    end
    foreach (test_list[i]) begin
      #1ps;
      test_name = test_list[i];
      running   = run_of(test_name);
      wait (running == RUN_NONE);
    end
    finish_pass();
  end

  // Every run has an initial block of its own, which the simulator compiles
  // as a function of its own (with all runs in one block the bench took five
  // minutes to build). The blocks wait on a change of the selection, since a
  // condition wait in each slowed the runs by half, so a run is selected
  // 1 ps after the previous one ends, when every block waits again.
  initial forever begin
    @(running);
    if (running == RUN_WORKLOAD) begin
      test_workload();
      running = RUN_NONE;
    end
  end

  initial forever begin
    @(running);
    if (running == RUN_BANKS) begin
      test_banks();
      running = RUN_NONE;
    end
  end

  initial forever begin
    @(running);
    if (running == RUN_RESET) begin
      test_reset();
      running = RUN_NONE;
    end
  end

  initial forever begin
    @(running);
    if (running == RUN_B2B) begin
      test_b2b();
      running = RUN_NONE;
    end
  end

  initial forever begin
    @(running);
    if (running == RUN_FULL) begin
      test_full_queue();
      running = RUN_NONE;
    end
  end

  initial forever begin
    @(running);
    if (running == RUN_FILL) begin
      test_fill();
      running = RUN_NONE;
    end
  end

  initial forever begin
    @(running);
    if (running == RUN_AGEING) begin
      test_ageing();
      running = RUN_NONE;
    end
  end

  initial forever begin
    @(running);
    if (running == RUN_LINERATE) begin
      test_line_rate();
      running = RUN_NONE;
    end
  end

  initial forever begin
    @(running);
    if (running == RUN_SEEDS) begin
      test_seeds();
      running = RUN_NONE;
    end
  end

  initial forever begin
    @(running);
    if (running == RUN_EXPLICIT) begin
      test_explicit();
      running = RUN_NONE;
    end
  end

  initial forever begin
    @(running);
    if (running == RUN_RANDOM) begin
      test_random(30000);
      running = RUN_NONE;
    end
  end

  initial forever begin
    @(running);
    if (running == RUN_SHAREDFP) begin
      test_shared_fp();
      running = RUN_NONE;
    end
  end

  initial forever begin
    @(running);
    if (running == RUN_REFRESHWINDOW) begin
      test_refresh_window();
      running = RUN_NONE;
    end
  end

  initial forever begin
    @(running);
    if (running == RUN_BUDGET) begin
      test_budget();
      running = RUN_NONE;
    end
  end

  initial forever begin
    @(running);
    if (running == RUN_REFRESHRATE) begin
      test_refresh_rate();
      running = RUN_NONE;
    end
  end

  initial forever begin
    @(running);
    if (running == RUN_REFRESHLANE) begin
      test_refresh_lane();
      running = RUN_NONE;
    end
  end

  initial begin
    #1;
    wait (edge_no >= WATCHDOG_CYCLES);
    model.fail("watchdog");
    finish_fail();
  end

endmodule
