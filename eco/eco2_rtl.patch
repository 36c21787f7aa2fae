--- a/rtl/flt_config.sv
+++ b/rtl/flt_config.sv
@@ -28,6 +28,7 @@
   input  logic                       eng_idle,
   input  logic [3:0]                 queue_fill,
   input  logic [4:0]                 stash_used,
+  input  logic [3:0]                 held_banks,
 
   // Counters
   input  logic [COUNTERS-1:0][31:0]  counter_value,
@@ -46,7 +47,11 @@
   // Answer
   output logic                       cfg_valid10,
   output logic [2:0]                 cfg_status10,
-  output logic [31:0]                cfg_data10
+  output logic [31:0]                cfg_data10,
+  output logic                       read_drops10,
+  output logic                       read_holds10,
+  output logic [3:0]                 held10,
+  output logic                       clear_added10
 );
 
   logic [15:0] insert_action;
@@ -183,7 +188,7 @@
   always_comb begin
     read_known = 1'b1;
     read_data  = '0;
-    if (index < 8'(COUNTERS)) begin
+    if (index < REG_REFRESH_DROPS) begin
       read_data = counter_value[index[3:0]];
     end else begin
       case (index)
@@ -198,6 +203,17 @@
     end
   end
 
+  // The registers of release 1.3 are read one cycle later, in the result
+  // stage, from selects registered here, and their reads and clears are
+  // answered as done there, so that the answer of release 1.2 stays as it
+  // was.
+  always_ff @(posedge clk) begin
+    read_drops10  <= valid9 & (opcode9 == OP_READ) & (index == REG_REFRESH_DROPS);
+    read_holds10  <= valid9 & (opcode9 == OP_READ) & (index == REG_AGEING_HOLDS);
+    held10        <= (valid9 && opcode9 == OP_READ && index == REG_STATUS) ? held_banks : 4'h0;
+    clear_added10 <= valid9 & (opcode9 == OP_CLEAR) & ((index == REG_REFRESH_DROPS) | (index == REG_AGEING_HOLDS));
+  end
+
   // Counter clear
   always_comb begin
     counter_clear = '0;
@@ -206,9 +222,11 @@
       if (index == CLEAR_ALL) begin
         counter_clear = '1;
         clear_known   = 1'b1;
-      end else if (index < 8'(COUNTERS) && index != REG_OCCUPANCY) begin
+      end else if (index < REG_REFRESH_DROPS && index != REG_OCCUPANCY) begin
         counter_clear[index[3:0]] = 1'b1;
         clear_known               = 1'b1;
+      end else if (index == REG_REFRESH_DROPS || index == REG_AGEING_HOLDS) begin
+        counter_clear[index[3:0]] = 1'b1;
       end
     end
     counter_clear[int'(REG_OCCUPANCY)] = 1'b0;
--- a/rtl/flt_counters.sv
+++ b/rtl/flt_counters.sv
@@ -24,6 +24,8 @@
   input  logic                        occupancy_up,
   input  logic                        occupancy_down,
   input  logic [3:0]                  queue_fill,
+  input  logic [4:0]                  cnt_refresh_drops,
+  input  logic [3:0]                  cnt_ageing_holds,
 
   // Clear and values
   input  logic [COUNTERS-1:0]         clear,
@@ -33,6 +35,22 @@
   // ==========================================================================
   // Event counters
   // ==========================================================================
+  // The drops and overruns come from registers beside the lanes and the
+  // scanner, across the die, so they are registered again here, ahead of
+  // the counters' carry chains.
+  logic refresh_drop;
+  logic ageing_hold;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      refresh_drop <= 1'b0;
+      ageing_hold  <= 1'b0;
+    end else begin
+      refresh_drop <= |cnt_refresh_drops;
+      ageing_hold  <= |cnt_ageing_holds;
+    end
+  end
+
   // An increment in the cycle of a clear is kept, so no event is lost.
   for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
     if (c != int'(REG_OCCUPANCY) && c != int'(REG_QUEUE_PEAK)) begin : g_event
@@ -51,6 +69,8 @@
           int'(REG_PROTOCOL_ERRORS): increment = {1'b0, count_protocol};
           int'(REG_ENGINE_BUSY):     increment = {1'b0, cnt_busy};
           int'(REG_REFRESHES):       increment = {1'b0, cnt_refresh};
+          int'(REG_REFRESH_DROPS):   increment = {1'b0, refresh_drop};
+          int'(REG_AGEING_HOLDS):    increment = {1'b0, ageing_hold};
           default:                   increment = 2'd0;
         endcase
       end
--- a/rtl/flt_pkg.sv
+++ b/rtl/flt_pkg.sv
@@ -58,7 +58,7 @@
   // ==========================================================================
   // Counters and registers
   // ==========================================================================
-  localparam int COUNTERS = 12;
+  localparam int COUNTERS = 14;
 
   localparam logic [7:0] REG_LOOKUPS         = 8'h00;
   localparam logic [7:0] REG_HITS            = 8'h01;
@@ -72,6 +72,8 @@
   localparam logic [7:0] REG_ENGINE_BUSY     = 8'h09;
   localparam logic [7:0] REG_REFRESHES       = 8'h0A;
   localparam logic [7:0] REG_QUEUE_PEAK      = 8'h0B;
+  localparam logic [7:0] REG_REFRESH_DROPS   = 8'h0C;
+  localparam logic [7:0] REG_AGEING_HOLDS    = 8'h0D;
   localparam logic [7:0] REG_SEED0           = 8'h10;
   localparam logic [7:0] REG_SEED1           = 8'h11;
   localparam logic [7:0] REG_AGEING          = 8'h12;
--- a/rtl/flt_resolve.sv
+++ b/rtl/flt_resolve.sv
@@ -54,6 +54,12 @@
   input  logic                        cfg_valid10,
   input  logic [2:0]                  cfg_status10,
   input  logic [31:0]                 cfg_data10,
+  input  logic                        read_drops10,
+  input  logic                        read_holds10,
+  input  logic [3:0]                  held10,
+  input  logic                        clear_added10,
+  input  logic [31:0]                 refresh_drops,
+  input  logic [31:0]                 ageing_holds,
 
   // Result port
   output logic                        res_valid,
@@ -314,7 +320,9 @@
 
   always_ff @(posedge stage11_clk) begin
     if (cfg_valid10) begin
-      data11 <= {1'b1, cfg_status10, 4'h0, cfg_data10};
+      data11 <= {1'b1, (read_drops10 || read_holds10 || clear_added10) ? STATUS_DONE : cfg_status10, 4'h0,
+                 cfg_data10 | (read_drops10 ? refresh_drops : 32'h0) | (read_holds10 ? ageing_holds : 32'h0)
+                            | {12'h0, held10, 16'h0}};
     end else begin
       data11 <= {1'b0, hit10, location10, learn_field, multiple10, 6'h00, action10};
     end
--- a/rtl/flt_scanner.sv
+++ b/rtl/flt_scanner.sv
@@ -37,6 +37,10 @@
   input  logic [3:0][8:0]                    refresh_bucket,
   input  logic [3:0]                         refresh_overrun,
 
+  // Ageing holds
+  output logic [3:0]                         hold_banks,
+  output logic [3:0]                         hold_starts,
+
   // Bucket held by the scanner
   output logic                               held,
   output logic                               held_subtable,
@@ -264,6 +268,7 @@
   // the count is loaded, and a held write is counted one cycle late, which
   // is harmless with steps at least 16 cycles apart.
   logic [3:0][11:0] hold_steps;
+  logic [3:0][2:0]  hold_limit;
   logic [3:0]       holding;
   logic [3:0]       overrun;
   logic [3:0]       written;
@@ -286,11 +291,13 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       hold_steps <= '0;
+      hold_limit <= '0;
       holding    <= '0;
     end else begin
       for (int k = 0; k < 4; k++) begin
         if (overrun[k]) begin
           hold_steps[k] <= {4'(age_limit) + 4'd1, 8'd0};
+          hold_limit[k] <= age_limit;
           holding[k]    <= 1'b1;
         end else if (written[k] && holding[k]) begin
           hold_steps[k] <= hold_steps[k] - 12'd1;
@@ -300,6 +307,9 @@
     end
   end
 
+  assign hold_banks  = holding | overrun;
+  assign hold_starts = overrun;
+
   // ==========================================================================
   // Bucket step
   // ==========================================================================
@@ -340,6 +350,36 @@
     end
   end
 
+  // A held step writes nothing. After SET_AGEING has lowered the limit, a
+  // held step whose bucket holds a slot above the limit, or at the limit
+  // while it is below the hold's own, runs as an unheld step instead, so
+  // that those slots go at once. The compares are registered with the word
+  // as it is read, against the limit of that cycle, and the hold's own limit
+  // is taken at the write, so an overrun in between, which restarts the hold
+  // at the current limit, leaves only the slots above it to count.
+  logic [3:0]  above_limit;
+  logic [3:0]  at_limit;
+  logic        limit_lowered;
+  logic [3:0]  overdue;
+  (* keep *) logic step_held;
+
+  assign limit_lowered = holding[{subtable, bucket[0]}] & ~overrun[{subtable, bucket[0]}]
+                       & (age_limit < hold_limit[{subtable, bucket[0]}]);
+
+  always_ff @(posedge clk) begin
+    if (state == TAKE) begin
+      for (int w = 0; w < 4; w++) begin
+        above_limit[w] <= fp_rdata[{subtable, bucket[0]}][16*w+15]
+                        & (fp_rdata[{subtable, bucket[0]}][16*w+12 +: 3] > age_limit);
+        at_limit[w]    <= fp_rdata[{subtable, bucket[0]}][16*w+15]
+                        & (fp_rdata[{subtable, bucket[0]}][16*w+12 +: 3] == age_limit);
+      end
+    end
+  end
+
+  assign overdue   = above_limit | (at_limit & {4{limit_lowered}});
+  assign step_held = hold & (overdue == 4'h0);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       out_ways <= 4'h0;
@@ -431,7 +471,7 @@
         end
         WRITE: begin
           if (fp_grant && !read_conflict) begin
-            state <= (aged_out == 4'h0 || hold) ? IDLE : KEY_READ;
+            state <= (aged_out == 4'h0 || step_held) ? IDLE : KEY_READ;
           end
         end
         KEY_READ: begin
@@ -467,7 +507,7 @@
     end
   end
 
-  assign step_done = (bank_written & ((aged_out == 4'h0) | hold))
+  assign step_done = (bank_written & ((aged_out == 4'h0) | step_held))
                    | ((state == PUSH) & push_grant & (out_ways == (4'h1 << out_way)))
                    | ((state == STASH) & ~compare_busy & ~entry_out)
                    | ((state == STASH_OUT) & push_grant);
@@ -481,7 +521,7 @@
   // Bank requests and events
   // ==========================================================================
   assign fp_request = (state == READ) | (state == WRITE);
-  assign fp_write   = (state == WRITE) & ~read_conflict & ~hold;
+  assign fp_write   = (state == WRITE) & ~read_conflict & ~step_held;
   assign fp_bank    = {subtable, bucket[0]};
   assign fp_address = bucket[8:1];
   assign fp_wdata   = aged_word;
--- a/rtl/flt_top.sv
+++ b/rtl/flt_top.sv
@@ -366,6 +366,12 @@
   logic         cfg_valid10;
   logic [2:0]   cfg_status10;
   logic [31:0]  cfg_data10;
+  logic [COUNTERS-1:0][31:0] counter_value;
+  logic [3:0]   held_banks;
+  logic         read_drops10;
+  logic         read_holds10;
+  logic [3:0]   held10;
+  logic         clear_added10;
 
   flt_resolve u_resolve (
     .clk              (clk),
@@ -404,6 +410,12 @@
     .cfg_valid10      (cfg_valid10),
     .cfg_status10     (cfg_status10),
     .cfg_data10       (cfg_data10),
+    .read_drops10     (read_drops10),
+    .read_holds10     (read_holds10),
+    .held10           (held10),
+    .clear_added10    (clear_added10),
+    .refresh_drops    (counter_value[int'(REG_REFRESH_DROPS)]),
+    .ageing_holds     (counter_value[int'(REG_AGEING_HOLDS)]),
     .res_valid        (res_valid),
     .res_data         (res_data)
   );
@@ -423,7 +435,6 @@
   logic                      eng_idle;
   logic [3:0]                queue_fill;
   logic [4:0]                stash_used;
-  logic [COUNTERS-1:0][31:0] counter_value;
   logic [COUNTERS-1:0]       counter_clear;
   logic                      count_unknown;
   logic                      cnt_learn;
@@ -434,6 +445,8 @@
   logic                      cnt_busy;
   logic                      occupancy_up;
   logic                      occupancy_down;
+  logic [4:0]                cnt_refresh_drops;
+  logic [3:0]                cnt_ageing_holds;
 
   flt_config u_config (
     .clk           (clk),
@@ -454,6 +467,7 @@
     .eng_idle      (eng_idle),
     .queue_fill    (queue_fill),
     .stash_used    (stash_used),
+    .held_banks    (held_banks),
     .counter_value (counter_value),
     .counter_clear (counter_clear),
     .count_unknown (count_unknown),
@@ -466,7 +480,11 @@
     .age_limit     (age_limit),
     .cfg_valid10   (cfg_valid10),
     .cfg_status10  (cfg_status10),
-    .cfg_data10    (cfg_data10)
+    .cfg_data10    (cfg_data10),
+    .read_drops10  (read_drops10),
+    .read_holds10  (read_holds10),
+    .held10        (held10),
+    .clear_added10 (clear_added10)
   );
 
   flt_counters u_counters (
@@ -486,6 +504,8 @@
     .occupancy_up         (occupancy_up),
     .occupancy_down       (occupancy_down),
     .queue_fill           (queue_fill),
+    .cnt_refresh_drops    (cnt_refresh_drops),
+    .cnt_ageing_holds     (cnt_ageing_holds),
     .clear                (counter_clear),
     .value                (counter_value)
   );
@@ -577,6 +597,9 @@
     .occupancy_up         (occupancy_up),
     .occupancy_down       (occupancy_down),
     .stash_used           (stash_used),
+    .cnt_refresh_drops    (cnt_refresh_drops),
+    .cnt_ageing_holds     (cnt_ageing_holds),
+    .held_banks           (held_banks),
     .evt_push             (evt_push),
     .evt_push_data        (evt_push_data),
     .evt_free             (evt_free)
--- a/rtl/flt_update.sv
+++ b/rtl/flt_update.sv
@@ -97,6 +97,9 @@
   output logic                                occupancy_up,
   output logic                                occupancy_down,
   output logic [4:0]                          stash_used,
+  output logic [4:0]                          cnt_refresh_drops,
+  output logic [3:0]                          cnt_ageing_holds,
+  output logic [3:0]                          held_banks,
 
   // Event FIFO
   output logic                                evt_push,
@@ -329,6 +332,8 @@
     .refresh_held     (refresh_held),
     .refresh_bucket   (refresh_bucket),
     .refresh_overrun  (refresh_overrun),
+    .hold_banks       (held_banks),
+    .hold_starts      (cnt_ageing_holds),
     .held             (scan_held),
     .held_subtable    (scan_subtable),
     .held_bucket      (scan_bucket),
@@ -398,7 +403,8 @@
     .st_age_write  (refresh_age_write),
     .st_age_index  (refresh_age_index),
     .count_refresh (refresh_count),
-    .overrun       (refresh_overrun)
+    .overrun       (refresh_overrun),
+    .dropped       (cnt_refresh_drops)
   );
 
   // ==========================================================================
--- a/rtl/flt_update_refresh.sv
+++ b/rtl/flt_update_refresh.sv
@@ -54,8 +54,10 @@
 
   output logic                               count_refresh,
 
-  // Requests that found their bank lane full
-  output logic [3:0]                         overrun
+  // Requests that found their bank lane full, and requests dropped by the
+  // bank lanes (3:0) and the stash lane (4)
+  output logic [3:0]                         overrun,
+  output logic [4:0]                         dropped
 );
 
   // ==========================================================================
@@ -72,6 +74,7 @@
   logic              stash_active;
   logic              stash_empty;
   logic              stash_count;
+  logic [4:0]        drop;
 
   for (genvar k = 0; k < 4; k++) begin : g_lane
     assign request[k] = lk_valid & lk_refresh & ~lk_loc[12] & ({lk_loc[11], lk_loc[2]} == 2'(k));
@@ -107,7 +110,8 @@
       .fp_grant      (fp_grant[k]),
       .fp_rdata      (fp_rdata[k]),
       .count_refresh (lane_count[k]),
-      .overrun       (overrun[k])
+      .overrun       (overrun[k]),
+      .drop          (drop[k])
     );
   end
 
@@ -128,7 +132,8 @@
     .st_age_grant  (st_age_grant),
     .st_age_write  (st_age_write),
     .st_age_index  (st_age_index),
-    .count_refresh (stash_count)
+    .count_refresh (stash_count),
+    .drop          (drop[4])
   );
 
   assign query_ways = lane_ways[0] | lane_ways[1] | lane_ways[2] | lane_ways[3];
@@ -166,4 +171,18 @@
 
   assign empty = (&lane_empty) & stash_empty & (backlog == '0);
 
+  // ==========================================================================
+  // Dropped requests
+  // ==========================================================================
+  // Each lane registers its own drop, since a drop comes late from the merge
+  // compare, the lanes lie up to 70 um apart, and the counters up to 110 um
+  // away.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      dropped <= '0;
+    end else begin
+      dropped <= drop;
+    end
+  end
+
 endmodule
--- a/rtl/flt_update_refresh_lane.sv
+++ b/rtl/flt_update_refresh_lane.sv
@@ -46,7 +46,8 @@
   input  logic [63:0]                        fp_rdata,
 
   output logic                               count_refresh,
-  output logic                               overrun
+  output logic                               overrun,
+  output logic                               drop
 );
 
   // A refresh takes three cycles at least from one finish to the next, so
@@ -120,6 +121,7 @@
   // the scanner then holds the ageing of the bank either way.
   assign push    = staged & ~merge & ~valid[tail];
   assign overrun = staged & valid[tail];
+  assign drop    = staged & ~merge & valid[tail];
 
   // The next request is taken in the cycle in which the last one finishes.
   // Its bucket check then falls into the busy cycle after the write, and
--- a/rtl/flt_update_refresh_stash.sv
+++ b/rtl/flt_update_refresh_stash.sv
@@ -26,7 +26,8 @@
   output logic                               st_age_write,
   output logic [STASH_INDEX_BITS-1:0]        st_age_index,
 
-  output logic                               count_refresh
+  output logic                               count_refresh,
+  output logic                               drop
 );
 
   // A refresh takes two cycles at least and requests come two cycles apart
@@ -85,6 +86,7 @@
   end
 
   assign push = staged & ~merge & ~valid[tail];
+  assign drop = staged & ~merge & valid[tail];
   assign take = (state == IDLE) & valid[head] & init_done;
 
   always_ff @(posedge clk) begin
