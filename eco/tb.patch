diff --git a/design.json b/design.json
index bcdbe4f..4d28041 100644
--- a/design.json
+++ b/design.json
@@ -55,7 +55,7 @@
       "+test=reset",
       "+test=b2b,seeds",
       "+test=full,refreshlane",
-      "+test=fill",
+      "+test=fill,hotbank",
       "+test=ageing",
       "+test=linerate,refreshwindow,refreshrate",
       "+test=explicit,sharedfp",
diff --git a/tb/flt_model.sv b/tb/flt_model.sv
index 021f4ca..1dbfd65 100644
--- a/tb/flt_model.sv
+++ b/tb/flt_model.sv
@@ -280,6 +280,14 @@ package flt_model_pkg;
     int            slot_refresh_edge [SLOTS];
     int            occupancy;
 
+    // Refresh lanes: the last hit of each that may have requested a refresh
+    // (banks 0 to 3, then the stash) with the age limit at the hit, and the
+    // last start of ageing
+    int            lane_request_edge [5];
+    int            lane_request_limit [5];
+    int            ageing_on_edge;
+    int            ageing_on_sweep;
+
     change_t       changes [$];
     op_t           ops [$];
     op_t           finished [$];
@@ -367,6 +375,10 @@ package flt_model_pkg;
         slot_age[i]          = AGE_UNKNOWN;
         slot_refresh_edge[i] = FAR_PAST;
       end
+      foreach (lane_request_edge[k]) lane_request_edge[k] = FAR_PAST;
+      foreach (lane_request_limit[k]) lane_request_limit[k] = 0;
+      ageing_on_edge     = FAR_PAST;
+      ageing_on_sweep    = 0;
       occupancy          = 0;
       clear_edge         = now;
       fifo_empty_edge    = now;
@@ -547,10 +559,27 @@ package flt_model_pkg;
       if (slot_refresh_edge[slot] >= refresh_clear_edge) refreshes_known = 0;
     endfunction
 
+    // Refresh lane of a slot: bank {subtable, bucket[0]}, or the stash
+    function int lane_of_slot(int slot);
+      if (slot >= 4096) return 4;
+      return 2 * ((slot >> 11) & 1) + ((slot >> 2) & 1);
+    endfunction
+
+    // A request that reaches a full lane holds the ageing of the bank,
+    // whether it is dropped or merges, so a hit counts as a request until
+    // the refresh of its slot can have been written.
+    function void lane_request(int slot, int edge_no);
+      lane_request_edge[lane_of_slot(slot)]  = edge_no;
+      lane_request_limit[lane_of_slot(slot)] = int'(age_limit);
+    endfunction
+
     // A hit on a slot of nonzero age requests a refresh. Requests for one
     // slot merge until the refresh is written, and later hits find age 0.
     function void refresh_hit(int slot, int edge_no);
       slot_last_hit[slot] = edge_no;
+      if (slot_age[slot] != AGE_ZERO || step_interval != 0 || edge_no <= slot_refresh_edge[slot] + event_margin) begin
+        lane_request(slot, edge_no);
+      end
       if (step_interval != 0 || edge_no <= ageing_off_edge + event_margin) begin
         slot_age[slot]  = AGE_UNKNOWN;
         refreshes_known = 0;
@@ -565,11 +594,22 @@ package flt_model_pkg;
 
     // Called by the bench after a full sweep of ageing without lookups and
     // with a limit that deletes no entry: every slot neither hit nor written
-    // since the sweep began has a nonzero age.
+    // since the sweep began has a nonzero age. A request that finds its bank
+    // lane full holds the ageing of the bank for limit + 1 sweeps of its
+    // steps, which with ageing off wait for ageing to start, so a bank whose
+    // lane may have overrun must have seen that many sweeps of ageing since.
+    // The stash lane cannot fill and is never held.
     function void mark_aged(int since);
+      bit held [5];
+      foreach (held[k]) begin
+        held[k] = k < 4 && lane_request_edge[k] != FAR_PAST &&
+                  (ageing_on_edge == FAR_PAST ||
+                   (lane_request_edge[k] > ageing_on_edge ? lane_request_edge[k] : ageing_on_edge)
+                   + (lane_request_limit[k] + 1) * ageing_on_sweep + event_margin > since);
+      end
       for (int i = 0; i < SLOTS; i++) begin
         if (!slot_valid[i]) continue;
-        if (slot_last_hit[i] < since && slot_write_edge[i] < since) slot_age[i] = AGE_NONZERO;
+        if (slot_last_hit[i] < since && slot_write_edge[i] < since && !held[lane_of_slot(i)]) slot_age[i] = AGE_NONZERO;
         else slot_age[i] = AGE_UNKNOWN;
       end
     endfunction
@@ -884,6 +924,9 @@ package flt_model_pkg;
           !ageing_in_flight()) begin
         fail($sformatf("age-out of key %h with ageing off", key));
       end
+      // A hit entry lives through limit sweeps after its hit. A request that
+      // finds its lane full holds the ageing of its bank instead, and held
+      // steps only make the life longer.
       sweep = (1024 + STASH_DEPTH) * int'(step_interval);
       if (strict_ageing && slot_last_hit[slot] > now - int'(age_limit) * sweep &&
           slot_last_hit[slot] < fifo_empty_edge - event_margin) begin
@@ -1008,6 +1051,7 @@ package flt_model_pkg;
         end else begin
           // An entry that the model does not hold yet or any more
           refreshes_known = 0;
+          lane_request(slot, edge_no);
         end
         return;
       end
@@ -1280,7 +1324,14 @@ package flt_model_pkg;
           expect_status(refuse ? ST_REFUSED : ST_DONE, status, "SET_AGEING");
           if (!refuse) begin
             if (step_interval != 0 && packet[15:0] == 0) ageing_off_edge = edge_no;
+            // Held steps keep their count, so a hold lasts the longest
+            // sweep since ageing started
+            if (step_interval != 0 && (1024 + STASH_DEPTH) * int'(packet[15:0]) > ageing_on_sweep) begin
+              ageing_on_sweep = (1024 + STASH_DEPTH) * int'(packet[15:0]);
+            end
             if (step_interval == 0 && packet[15:0] != 0) begin
+              ageing_on_edge  = edge_no;
+              ageing_on_sweep = (1024 + STASH_DEPTH) * int'(packet[15:0]);
               refreshes_known = 0;
               for (int i = 0; i < SLOTS; i++) slot_age[i] = AGE_UNKNOWN;
             end
diff --git a/tb/flt_tb.sv b/tb/flt_tb.sv
index 3cf7a92..fdb8d74 100644
--- a/tb/flt_tb.sv
+++ b/tb/flt_tb.sv
@@ -81,7 +81,8 @@ module flt_tb;
     RUN_REFRESHWINDOW,
     RUN_BUDGET,
     RUN_REFRESHRATE,
-    RUN_REFRESHLANE
+    RUN_REFRESHLANE,
+    RUN_HOTBANK
   } run_t;
 
   FltModel      model;
@@ -105,6 +106,7 @@ module flt_tb;
   string        test_name;
   string        test_list [$];
   run_t         running;
+  bit           run_seeded;
   bit           verbose;
 
   // Presented events, for the tests to inspect
@@ -371,7 +373,13 @@ module flt_tb;
     model.fail("init_done never set");
   endtask
 
+  // Every initial block draws from a generator of its own, and the seed
+  // given to the selecting block reaches none of the runs. The first start
+  // of a run therefore reseeds the generator of the run's own block.
   task automatic start();
+    int seed;
+    if (!run_seeded && $value$plusargs("seed=%d", seed)) void'($urandom(seed));
+    run_seeded = 1;
     idle(2);
     pulse_reset(3);
     idle(4);
@@ -2221,11 +2229,7 @@ module flt_tb;
     int           requests;
     int           burst_start;
     int           burst_cycles;
-    int           seed;
 
-    // Every initial block draws from a generator of its own, so +seed=
-    // reseeds the one of this run.
-    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
     start();
     set_seeds(0, 0);
     solver = new(0, 111);
@@ -2356,12 +2360,16 @@ module flt_tb;
   // lane takes the first request two cycles after it came and the next ones
   // 6, 10, 14 and so on cycles after the first, and a request is dropped
   // exactly when it finds LANE_DEPTH queued: the 17th, the 19th and every
-  // second one after. Ageing then runs at the shortest step with limit 1,
-  // so an entry whose request was dropped ages out at its first step, and
-  // a refreshed one at its second.
+  // second one after. The hits come at limit 1, so the overruns hold the
+  // ageing of bank 0 for its next 512 steps, two of each bucket, which with
+  // ageing off wait for ageing to start. Ageing then runs at the shortest
+  // step with limit 1, the first two steps of each entry are held, and
+  // ageing resumes: an entry whose request was dropped ages out at its third
+  // step and a refreshed one at its fourth.
   //
-  // The members of a family then sit in way 3 of idle bucket pairs of
-  // subtable 0, behind three entries in each bucket, and each is hit once
+  // The members of a family then sit in way 3 of idle odd bucket pairs of
+  // subtable 0, on bank 1 and clear of the hold, behind three entries in
+  // each bucket, and each is hit once
   // before the second step after its insert, at offsets one cycle apart.
   // A hit well before the step is written before it (deleted at step 3), a
   // refresh queued, in progress, finished in the last 12 cycles or still
@@ -2373,6 +2381,12 @@ module flt_tb;
   // from trial to trial, so that one refresh waits for the scanner's age
   // write. Entry 0 is hit well before its own step. Every entry hit so must
   // outlive its own step, 16 cycles on.
+  //
+  // The phase comes from the first age-out, which with bank 0 held is one
+  // of subtable 1 near the end of the first sweep and can follow the first
+  // stash steps. The stash entries are therefore hit once when ageing
+  // starts, so that they outlive the first pass, and the trials begin at
+  // the second.
   task automatic test_refresh_lane();
     localparam int SWEEP      = (1024 + STASH_DEPTH) * 16;
     localparam int ENTRIES    = 40;
@@ -2413,6 +2427,9 @@ module flt_tb;
     int           sample_edge;
     int           due;
     int           fp;
+    int           trial_pass;
+    int           step;
+    int           at_step [5];
     string        text;
 
     start();
@@ -2445,11 +2462,11 @@ module flt_tb;
       else accepted++;
     end
 
-    // Every entry at a nonzero age, then the forty hits in a row
+    // Every entry at a nonzero age, then the forty hits in a row at limit 1
     aged_from = edge_no;
     set_ageing(16, 7);
     idle(SWEEP + 200);
-    set_ageing(0, 7);
+    set_ageing(0, 1);
     quiesce();
     model.mark_aged(aged_from);
     clear_all();
@@ -2467,16 +2484,23 @@ module flt_tb;
     scan_edge   = -1;
     ageing_edge = edge_no;
     set_ageing(16, 1);
+    model.strict_ageing = 1;
+    foreach (stash_keys[e]) begin
+      lookup_only(stash_keys[e]);
+      idle(6);
+    end
     while (scan_edge < 0) begin
       idle(1);
       take_phase(scanned);
     end
+    trial_pass = step_event_edge(1024, ageing_edge + 200) + SWEEP;
+    if (trial_pass - 60 < edge_no + 8) model.fail("scanner phase found after the stash trials were due");
     for (int sweep = 0; sweep < 2; sweep++) begin
-      plan_edge.push_back(step_event_edge(1024, edge_no + 400) + sweep * SWEEP - 60);
+      plan_edge.push_back(trial_pass + sweep * SWEEP - 60);
       plan_key.push_back(stash_keys[0]);
       plan_member.push_back(-1);
       for (int j = 0; j + 1 < STASH_DEPTH; j++) begin
-        plan_edge.push_back(step_event_edge(1024 + j, edge_no + 400) + sweep * SWEEP - 26 + (STASH_DEPTH - 1) * sweep + j);
+        plan_edge.push_back(step_event_edge(1024 + j, trial_pass) + sweep * SWEEP - 26 + (STASH_DEPTH - 1) * sweep + j);
         plan_key.push_back(stash_keys[j + 1]);
         plan_member.push_back(-2);
       end
@@ -2485,7 +2509,7 @@ module flt_tb;
       do begin
         bucket = free_bucket_ahead(150, taken);
         taken[bucket] = 1;
-      end while (valid_ways(1, bucket) != 0);
+      end while (valid_ways(1, bucket) != 0 || bucket % 2 == 0);
       for (int k = -2; k <= 2; k++) taken[bucket + k] = 1;
       fingerprints.delete();
       for (int k = 0; k < 7; k++) begin
@@ -2498,7 +2522,8 @@ module flt_tb;
     end
     scanned = event_log.size();
     insert_all(pairs);
-    end_edge = ageing_edge + 2 * SWEEP + 400;
+    end_edge = ageing_edge + 4 * SWEEP + 400;
+    if (end_edge < trial_pass + 2 * SWEEP + 400) end_edge = trial_pass + 2 * SWEEP + 400;
     foreach (member_key[m]) begin
       member_base.push_back(-1);
       for (int e = scanned; e < event_log.size(); e++) begin
@@ -2532,11 +2557,14 @@ module flt_tb;
       end
     end
     set_ageing(0, 1);
+    model.strict_ageing = 0;
     idle(100);
 
-    // The entries whose request was dropped age out at their first step
+    // No entry ages out at its first two steps. A dropped one ages out at
+    // its third and a refreshed one at its fourth.
     early = 0;
     text  = "";
+    foreach (at_step[k]) at_step[k] = 0;
     foreach (keys[i]) begin
       age_edge = -1;
       for (int e = first; e < event_log.size(); e++) begin
@@ -2546,25 +2574,29 @@ module flt_tb;
       // first in the sweep
       first_step = step_event_edge(scan_position(location_of_slot(8 * i)), ageing_edge);
       if (first_step - SWEEP > ageing_edge) first_step -= SWEEP;
-      if (age_edge >= first_step - 64 && age_edge <= first_step + 64) begin
-        early++;
-        text = {text, $sformatf(" %0d", i)};
-        if (!dropped[i]) model.fail($sformatf("entry %0d aged out at its first step, its request within the lane's room", i));
-      end else if (age_edge >= first_step + SWEEP - 64 && age_edge <= first_step + SWEEP + 64) begin
-        if (dropped[i]) model.fail($sformatf("entry %0d refreshed, its request to a full lane", i));
-      end else begin
-        model.fail($sformatf("entry %0d aged out at edge %0d, first step near edge %0d", i, age_edge, first_step));
+      step = 0;
+      for (int k = 1; k <= 4; k++) begin
+        if (age_edge >= first_step + (k - 1) * SWEEP - 64 && age_edge <= first_step + (k - 1) * SWEEP + 64) step = k;
+      end
+      at_step[step]++;
+      if (step == 1 || step == 2) early++;
+      if (step == 3) text = {text, $sformatf(" %0d", i)};
+      if (step != (dropped[i] ? 3 : 4)) begin
+        model.fail($sformatf("entry %0d, its request %s, aged out at edge %0d, first step near edge %0d", i,
+                             dropped[i] ? "dropped" : "written", age_edge, first_step));
       end
     end
     $display("FIGURE lane_requests %0d", requests);
     $display("FIGURE lane_written %0d", data);
     $display("FIGURE lane_dropped %0d", requests - int'(data));
-    $display("refreshlane: %0d requests to one lane at line rate, %0d written, aged out at the first step:%s",
+    $display("refreshlane: %0d requests to one lane at line rate, %0d written, aged out at the third step:%s",
              requests, data, text);
+    $display("refreshlane: entries aged out at the first to fourth step: %0d %0d %0d %0d, elsewhere %0d",
+             at_step[1], at_step[2], at_step[3], at_step[4], at_step[0]);
     if (requests != ENTRIES) model.fail($sformatf("%0d hits gave %0d refresh requests", ENTRIES, requests));
-    if (requests - int'(data) != expected_drops || early != expected_drops) begin
-      model.fail($sformatf("%0d requests dropped and %0d entries aged out early, expected %0d",
-                           requests - int'(data), early, expected_drops));
+    if (requests - int'(data) != expected_drops || early != 0 || at_step[3] != expected_drops) begin
+      model.fail($sformatf("%0d requests dropped, %0d entries aged out at the first two steps and %0d at the third, expected %0d, none and %0d",
+                           requests - int'(data), early, at_step[3], expected_drops, expected_drops));
     end
 
     steps.push_back(3);
@@ -2574,6 +2606,9 @@ module flt_tb;
 
     // A stash entry outlives the step after its hit
     foreach (trial_key[t]) begin
+      if (!answers.exists(trial_hit[t]) || !answers[trial_hit[t]][38]) begin
+        model.fail($sformatf("stash trial %0d: entry missed at edge %0d", t, trial_hit[t]));
+      end
       for (int e = first; e < event_log.size(); e++) begin
         if (int'(event_log[e][127:125]) == EV_AGE_OUT && event_log[e][111:0] == trial_key[t] &&
             event_edge[e] > trial_hit[t] && event_edge[e] <= trial_hit[t] + 200) begin
@@ -2587,6 +2622,383 @@ module flt_tb;
     quiesce();
   endtask
 
+  // ==========================================================================
+  // Run 17: every hit on fingerprint bank 0 at line rate
+  // ==========================================================================
+
+  // Hot entries sit four to a bucket in the even buckets of subtable 0, all
+  // on bank 0, behind a full bucket of subtable 1 that every one of them
+  // shares. The first age-out of a probe gives the scanner's phase, and the
+  // entries are inserted between two steps of their buckets, so the next
+  // step leaves each at age 1 and every hit on it requests a refresh.
+  //
+  // Ageing runs at the shortest step with limit 1. In the first burst, while
+  // the scanner is in subtable 1, each entry of the first set is hit once at
+  // line rate, and one lookup in 32 is a new flow that is learned into an
+  // idle even bucket. The second burst hits the second set the same way in
+  // the middle of the next pass over bank 0, so its drops come while the
+  // bank is held and start the count again. Both bursts overrun the lane,
+  // and the requests less the refreshes written are the dropped ones.
+  //
+  // No entry hit between two steps of its bucket may age out at the second.
+  // At limit 1 an overrun holds the bank for 512 bank steps, two sweeps,
+  // and ageing resumes 512 bank steps after the last overrun of the second
+  // burst, in the pass over bank 0 that follows the next. An entry of the
+  // first set whose request was dropped then ages out at the fourth step
+  // after its hit, one that was refreshed and the learned ones at the fifth.
+  // The second set resumes at once, at the third and fourth step.
+  //
+  // At limit 1 a hold and a refresh give the same life, so the run goes on
+  // at limit 3 with a third set on bank 0 and one idle bucket of unhit
+  // entries after it. Both reach age 3, and a burst on the third set in
+  // subtable 1 overruns the lane at the limit, which holds the bank for
+  // four sweeps. No entry of the third set may age out within those four
+  // sweeps after its hit. A dropped one and every unhit entry age out at
+  // the fifth step after the burst, when ageing of the bank resumes.
+  function automatic int step_after(int position, int hit, int age_edge);
+    localparam int SWEEP = (1024 + STASH_DEPTH) * 16;
+    int first_step;
+    first_step = step_event_edge(position, hit + 1);
+    for (int s = 0; s < 6; s++) begin
+      if (age_edge >= first_step + s * SWEEP - 64 && age_edge <= first_step + s * SWEEP + 64) return s + 1;
+    end
+    return 0;
+  endfunction
+
+  task automatic hot_burst(logic [111:0] keys [$], logic [111:0] learn_keys [$], output int hit_edge [$],
+                           output int requests);
+    logic [111:0] round [$];
+    int           order [$];
+    int           sample_edge;
+    int           learned;
+    int           next;
+    int           lookups;
+    int           edges [$];
+
+    foreach (keys[i]) order.push_back(i);
+    order.shuffle();
+    hit_edge.delete();
+    foreach (keys[i]) hit_edge.push_back(-1);
+    learned = 0;
+    next    = 0;
+    lookups = 0;
+    while (next < order.size()) begin
+      if (lookups % 32 == 31 && learned < learn_keys.size()) begin
+        lookup_only(learn_keys[learned]);
+        learned++;
+      end else begin
+        lookup(keys[order[next]], sample_edge);
+        hit_edge[order[next]] = sample_edge;
+        edges.push_back(sample_edge);
+        next++;
+      end
+      lookups++;
+    end
+    idle(100);
+
+    // Every hit finds age 1 and requests a refresh
+    requests = 0;
+    foreach (edges[i]) begin
+      if (answers.exists(edges[i]) && answers[edges[i]][38]) requests++;
+    end
+    if (requests != keys.size()) model.fail($sformatf("%0d of %0d hot entries missed in a burst",
+                                                      keys.size() - requests, keys.size()));
+  endtask
+
+  task automatic test_hot_bank();
+    localparam int SWEEP        = (1024 + STASH_DEPTH) * 16;
+    localparam int HOT_BUCKETS  = 64;
+    localparam int LEARNS       = 8;
+    localparam int WALL         = 255;
+    localparam int FIRST_SET    = 0;
+    localparam int SECOND_SET   = 360;
+    localparam int FIRST_BURST  = 600;
+    localparam int SECOND_BURST = 296;
+    localparam int LIMIT_SET     = 300;
+    localparam int LIMIT_BUCKETS = 12;
+    localparam int UNHIT_BUCKET  = LIMIT_SET + 2 * LIMIT_BUCKETS;
+    HashSolver    solver;
+    logic [111:0] probe [$];
+    logic [111:0] wall [$];
+    logic [111:0] hot [2][$];
+    logic [111:0] learn_keys [$];
+    logic [111:0] none [$];
+    int           position [2][$];
+    int           hit_edge [2][$];
+    int           requests [2];
+    int           written [2];
+    int           dropped [2];
+    int           at_step [2][8];
+    int           learned_at_step [8];
+    bit           fingerprints [int];
+    logic [31:0]  data;
+    int           first;
+    int           scanned;
+    int           insert_start;
+    int           burst_edge;
+    int           end_edge;
+    int           age_edge;
+    int           step;
+    int           slot;
+    int           fp;
+    int           hit_ageouts;
+    int           expected [2][2];
+    logic [111:0] limit_hot [$];
+    logic [111:0] unhit [$];
+    int           limit_hit_edge [$];
+    int           limit_requests;
+    int           limit_written;
+    int           limit_dropped;
+    int           limit_early;
+    int           limit_at_step [8];
+    int           unhit_at_step [8];
+    int           limit_first;
+    int           limit_burst;
+    string        text;
+
+    start();
+    set_seeds(0, 0);
+    solver = new(0, 111);
+    configure_only(OP_SET_IACTION, 120'hB0A0);
+
+    // Keys: a probe in bucket 1, the wall on the pair (255, 255), four hot
+    // entries in each bucket of the two sets, and the new flows
+    probe.push_back(colliding_key(solver, 1, 1, $urandom_range(4095, 0)));
+    for (int k = 0; k < 8; k++) wall.push_back(colliding_key(solver, WALL, WALL, 16 * k + $urandom_range(15, 0)));
+    for (int s = 0; s < 2; s++) begin
+      for (int b = 0; b < HOT_BUCKETS; b++) begin
+        fingerprints.delete();
+        for (int w = 0; w < 4; w++) begin
+          do fp = $urandom_range(4095, 0); while (fingerprints.exists(fp));
+          fingerprints[fp] = 1;
+          hot[s].push_back(colliding_key(solver, (s == 0 ? FIRST_SET : SECOND_SET) + 2 * b, WALL, fp));
+          position[s].push_back((s == 0 ? FIRST_SET : SECOND_SET) + 2 * b);
+        end
+      end
+    end
+    for (int l = 0; l < LEARNS; l++) begin
+      learn_keys.push_back(colliding_key(solver, FIRST_SET + 2 * HOT_BUCKETS + 2 * l,
+                                         FIRST_SET + 2 * HOT_BUCKETS + 2 * l, $urandom_range(4095, 0)));
+    end
+    insert_all(probe);
+    quiesce();
+
+    // Scanner phase from the probe's age-out
+    first     = event_log.size();
+    scanned   = first;
+    scan_edge = -1;
+    set_ageing(16, 1);
+    while (scan_edge < 0) begin
+      idle(1);
+      take_phase(scanned);
+    end
+
+    // The wall and the first set after the scanner passed the first set,
+    // the second set after it passed the second
+    idle(step_event_edge(FIRST_SET + 2 * HOT_BUCKETS + 16, edge_no) - edge_no);
+    insert_start = edge_no;
+    insert_all(wall);
+    insert_all(hot[0]);
+    idle(step_event_edge(SECOND_SET + 2 * HOT_BUCKETS + 16, edge_no) - edge_no);
+    insert_all(hot[1]);
+    if (edge_no > step_event_edge(FIRST_SET, insert_start) - 200) model.fail("hot entries not inserted before their step");
+    for (int s = 0; s < 2; s++) begin
+      for (int i = 0; i < hot[s].size(); i++) begin
+        slot = model.find_slot(hot[s][i]);
+        if (slot < 0 || slot >= 2048 || slot / 4 != position[s][i]) begin
+          model.fail($sformatf("hot entry %0d of set %0d not in bucket %0d of subtable 0", i, s, position[s][i]));
+        end
+      end
+    end
+
+    // First burst, in subtable 1 of the next sweep, with new flows
+    first      = event_log.size();
+    burst_edge = step_event_edge(FIRST_BURST, step_event_edge(FIRST_SET, insert_start));
+    idle(burst_edge - 200 - edge_no);
+    clear_all();
+    set_learn(1, 16'hB0A1);
+    idle(burst_edge - edge_no);
+    read_register(R_REFRESH, data);
+    hot_burst(hot[0], learn_keys, hit_edge[0], requests[0]);
+    read_register(R_REFRESH, data);
+    written[0] = int'(data);
+    set_learn(0, 16'hB0A1);
+
+    // Second burst, in the middle of the next pass over bank 0
+    burst_edge = step_event_edge(SECOND_BURST, burst_edge);
+    idle(burst_edge - edge_no);
+    hot_burst(hot[1], none, hit_edge[1], requests[1]);
+    read_register(R_REFRESH, data);
+    written[1] = int'(data) - written[0];
+    dropped[0] = requests[0] - written[0];
+    dropped[1] = requests[1] - written[1];
+
+    // Age-outs up to the fifth step of the first set after its burst
+    end_edge = step_event_edge(FIRST_SET + 2 * HOT_BUCKETS + 2 * LEARNS, hit_edge[0][0]) + 4 * SWEEP + 200;
+    idle(end_edge - edge_no);
+
+    // Limit 3: the wall again, the third set and the unhit bucket, inserted
+    // after the scanner passed them
+    set_ageing(16, 3);
+    for (int b = 0; b <= LIMIT_BUCKETS; b++) begin
+      fingerprints.delete();
+      for (int w = 0; w < 4; w++) begin
+        do fp = $urandom_range(4095, 0); while (fingerprints.exists(fp));
+        fingerprints[fp] = 1;
+        if (b < LIMIT_BUCKETS) limit_hot.push_back(colliding_key(solver, LIMIT_SET + 2 * b, WALL, fp));
+        else unhit.push_back(colliding_key(solver, UNHIT_BUCKET, WALL, fp));
+      end
+    end
+    idle(step_event_edge(UNHIT_BUCKET + 16, edge_no) - edge_no);
+    insert_start = edge_no;
+    insert_all(wall);
+    insert_all(limit_hot);
+    insert_all(unhit);
+    if (edge_no > step_event_edge(LIMIT_SET, insert_start) - 200) model.fail("limit 3 entries not inserted before their step");
+    foreach (limit_hot[i]) begin
+      slot = model.find_slot(limit_hot[i]);
+      if (slot < 0 || slot / 4 != LIMIT_SET + 2 * (i / 4)) model.fail($sformatf("limit 3 entry %0d not in its bucket", i));
+    end
+    foreach (unhit[i]) begin
+      if (model.find_slot(unhit[i]) / 4 != UNHIT_BUCKET) model.fail($sformatf("unhit entry %0d not in its bucket", i));
+    end
+
+    // Burst after the third step, with every entry at age 3
+    limit_first = event_log.size();
+    limit_burst = step_event_edge(FIRST_BURST, step_event_edge(LIMIT_SET, insert_start) + 2 * SWEEP);
+    idle(limit_burst - edge_no);
+    read_register(R_REFRESH, data);
+    limit_written = -int'(data);
+    hot_burst(limit_hot, none, limit_hit_edge, limit_requests);
+    read_register(R_REFRESH, data);
+    limit_written += int'(data);
+    limit_dropped = limit_requests - limit_written;
+
+    // Age-outs up to the fifth step of the unhit bucket after the burst
+    end_edge = step_event_edge(UNHIT_BUCKET, limit_burst) + 4 * SWEEP + 200;
+    idle(end_edge - edge_no);
+    set_ageing(0, 1);
+    idle(100);
+
+    hit_ageouts = 0;
+    for (int k = 0; k < 8; k++) begin
+      at_step[0][k]      = 0;
+      at_step[1][k]      = 0;
+      learned_at_step[k] = 0;
+    end
+    for (int s = 0; s < 2; s++) begin
+      for (int i = 0; i < hot[s].size(); i++) begin
+        age_edge = -1;
+        for (int e = first; e < event_log.size(); e++) begin
+          if (int'(event_log[e][127:125]) == EV_AGE_OUT && event_log[e][111:0] == hot[s][i]) age_edge = event_edge[e];
+        end
+        step = (age_edge < 0) ? 7 : step_after(position[s][i], hit_edge[s][i], age_edge);
+        at_step[s][step]++;
+        if (step == 1) begin
+          hit_ageouts++;
+          if (hit_ageouts <= 4) $display("hotbank: key %h of set %0d hit at edge %0d aged out at edge %0d", hot[s][i],
+                                         s, hit_edge[s][i], age_edge);
+        end
+      end
+    end
+    for (int e = first; e < event_log.size(); e++) begin
+      if (int'(event_log[e][127:125]) != EV_LEARN) continue;
+      foreach (learn_keys[l]) begin
+        if (event_log[e][111:0] != learn_keys[l]) continue;
+        age_edge = -1;
+        for (int a = e; a < event_log.size(); a++) begin
+          if (int'(event_log[a][127:125]) == EV_AGE_OUT && event_log[a][111:0] == learn_keys[l]) age_edge = event_edge[a];
+        end
+        slot = slot_of_location(event_log[e][124:112]);
+        if (slot >= 2048 || slot / 4 != FIRST_SET + 2 * HOT_BUCKETS + 2 * l) begin
+          model.fail($sformatf("new flow %0d learned at %s", l, location_text(event_log[e][124:112])));
+        end
+        step = (age_edge < 0) ? 7 : step_after(slot / 4, event_edge[e], age_edge);
+        learned_at_step[step]++;
+      end
+    end
+
+    $display("FIGURE hotbank_requests %0d", requests[0] + requests[1]);
+    $display("FIGURE hotbank_dropped %0d", dropped[0] + dropped[1]);
+    $display("FIGURE hotbank_hit_aged_out %0d", hit_ageouts);
+    for (int s = 0; s < 2; s++) begin
+      text = "";
+      for (int k = 0; k < 8; k++) if (at_step[s][k] > 0) text = {text, $sformatf(" %0d:%0d", k, at_step[s][k])};
+      $display("hotbank: burst %0d, %0d requests, %0d written, %0d dropped; aged out at step after the hit:%s",
+               s + 1, requests[s], written[s], dropped[s], text);
+    end
+    text = "";
+    for (int k = 0; k < 8; k++) if (learned_at_step[k] > 0) text = {text, $sformatf(" %0d:%0d", k, learned_at_step[k])};
+    $display("hotbank: new flows aged out at step after the learn:%s", text);
+
+    // Limit 3
+    limit_early = 0;
+    for (int k = 0; k < 8; k++) begin
+      limit_at_step[k] = 0;
+      unhit_at_step[k] = 0;
+    end
+    foreach (limit_hot[i]) begin
+      age_edge = -1;
+      for (int e = limit_first; e < event_log.size(); e++) begin
+        if (int'(event_log[e][127:125]) == EV_AGE_OUT && event_log[e][111:0] == limit_hot[i]) age_edge = event_edge[e];
+      end
+      step = (age_edge < 0) ? 7 : step_after(LIMIT_SET + 2 * (i / 4), limit_hit_edge[i], age_edge);
+      limit_at_step[step]++;
+      if (age_edge >= 0 && age_edge < step_event_edge(LIMIT_SET + 2 * (i / 4), limit_hit_edge[i] + 1) + 4 * SWEEP - 64) begin
+        limit_early++;
+        if (limit_early <= 4) $display("hotbank: key %h hit at limit 3 at edge %0d aged out at edge %0d", limit_hot[i],
+                                       limit_hit_edge[i], age_edge);
+      end
+    end
+    foreach (unhit[i]) begin
+      age_edge = -1;
+      for (int e = limit_first; e < event_log.size(); e++) begin
+        if (int'(event_log[e][127:125]) == EV_AGE_OUT && event_log[e][111:0] == unhit[i]) age_edge = event_edge[e];
+      end
+      unhit_at_step[(age_edge < 0) ? 7 : step_after(UNHIT_BUCKET, limit_burst, age_edge)]++;
+    end
+    $display("FIGURE hotbank_limit3_requests %0d", limit_requests);
+    $display("FIGURE hotbank_limit3_dropped %0d", limit_dropped);
+    $display("FIGURE hotbank_limit3_early %0d", limit_early);
+    text = "";
+    for (int k = 0; k < 8; k++) if (limit_at_step[k] > 0) text = {text, $sformatf(" %0d:%0d", k, limit_at_step[k])};
+    $display("hotbank: limit 3, %0d requests, %0d written, %0d dropped; aged out at step after the hit:%s",
+             limit_requests, limit_written, limit_dropped, text);
+    text = "";
+    for (int k = 0; k < 8; k++) if (unhit_at_step[k] > 0) text = {text, $sformatf(" %0d:%0d", k, unhit_at_step[k])};
+    $display("hotbank: limit 3, unhit entries aged out at step after the burst:%s", text);
+
+    // Steps of the first set after its burst: three held, then ageing
+    expected[0][0] = 4;
+    expected[0][1] = 5;
+    expected[1][0] = 3;
+    expected[1][1] = 4;
+    if (hit_ageouts != 0) model.fail($sformatf("%0d entries hit between two steps aged out at the second", hit_ageouts));
+    for (int s = 0; s < 2; s++) begin
+      if (dropped[s] <= 0) model.fail($sformatf("burst %0d dropped no refresh request", s + 1));
+      if (at_step[s][expected[s][0]] != dropped[s] || at_step[s][expected[s][1]] != hot[s].size() - dropped[s]) begin
+        model.fail($sformatf("burst %0d: %0d and %0d entries aged out at steps %0d and %0d, expected %0d and %0d",
+                             s + 1, at_step[s][expected[s][0]], at_step[s][expected[s][1]], expected[s][0],
+                             expected[s][1], dropped[s], hot[s].size() - dropped[s]));
+      end
+    end
+    if (learned_at_step[5] != LEARNS) model.fail($sformatf("%0d of %0d new flows aged out at the fifth step after the learn",
+                                                          learned_at_step[5], LEARNS));
+
+    // Limit 3: four held sweeps, then ageing at the fifth step
+    if (limit_dropped <= 0) model.fail("burst at limit 3 dropped no refresh request");
+    if (limit_early != 0) model.fail($sformatf("%0d entries hit at limit 3 aged out within four sweeps of the hit", limit_early));
+    if (limit_at_step[5] != limit_dropped || limit_at_step[7] != limit_hot.size() - limit_dropped) begin
+      model.fail($sformatf("limit 3: %0d entries aged out at the fifth step and %0d kept, expected %0d and %0d",
+                           limit_at_step[5], limit_at_step[7], limit_dropped, limit_hot.size() - limit_dropped));
+    end
+    if (unhit_at_step[5] != unhit.size()) begin
+      model.fail($sformatf("limit 3: %0d of %0d unhit entries aged out at the fifth step after the burst",
+                           unhit_at_step[5], unhit.size()));
+    end
+    quiesce();
+  endtask
+
   // ==========================================================================
   // Run selection and watchdog
   // ==========================================================================
@@ -2611,6 +3023,7 @@ module flt_tb;
       "budget":        return RUN_BUDGET;
       "refreshrate":   return RUN_REFRESHRATE;
       "refreshlane":   return RUN_REFRESHLANE;
+      "hotbank":       return RUN_HOTBANK;
       default:         return RUN_NONE;
     endcase
   endfunction
@@ -2627,7 +3040,6 @@ module flt_tb;
   endfunction
 
   initial begin
-    int    seed;
     string tests;
     model            = new();
     edge_no          = 0;
@@ -2649,7 +3061,6 @@ module flt_tb;
     scan_en          = 1'b0;
     scan_in          = '0;
     running          = RUN_NONE;
-    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
     if (!$value$plusargs("test=%s", tests)) tests = "workload";
     verbose = $test$plusargs("verbose");
 
@@ -2663,8 +3074,9 @@ module flt_tb;
     end
     foreach (test_list[i]) begin
       #1ps;
-      test_name = test_list[i];
-      running   = run_of(test_name);
+      test_name  = test_list[i];
+      run_seeded = 0;
+      running    = run_of(test_name);
       wait (running == RUN_NONE);
     end
     finish_pass();
@@ -2803,6 +3215,14 @@ module flt_tb;
     end
   end
 
+  initial forever begin
+    @(running);
+    if (running == RUN_HOTBANK) begin
+      test_hot_bank();
+      running = RUN_NONE;
+    end
+  end
+
   initial begin
     #1;
     wait (edge_no >= WATCHDOG_CYCLES);
