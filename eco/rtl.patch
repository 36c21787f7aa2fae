diff --git a/rtl/flt_scanner.sv b/rtl/flt_scanner.sv
index 2375975..ce11463 100644
--- a/rtl/flt_scanner.sv
+++ b/rtl/flt_scanner.sv
@@ -35,6 +35,7 @@ module flt_scanner
   input  logic [8:0]                         head_b1,
   input  logic [3:0]                         refresh_held,
   input  logic [3:0][8:0]                    refresh_bucket,
+  input  logic [3:0]                         refresh_overrun,
 
   // Bucket held by the scanner
   output logic                               held,
@@ -248,6 +249,57 @@ module flt_scanner
   assign read_conflict = fp_read_valid & (subtable ? (fp_read_b1 == bucket) : (fp_read_b0 == bucket));
   assign compare_busy  = st_compare_valid;
 
+  // ==========================================================================
+  // Ageing hold
+  // ==========================================================================
+  // A request that finds its bank lane full holds the ageing of the bank for
+  // (age limit + 1) sweeps, 256 steps of the bank each, which is the
+  // lifetime that its refresh would have given. A held step writes nothing
+  // and deletes nothing. A new overrun starts the count again.
+  //
+  // The overrun and the bank's writes are registered before they reach the
+  // count, to keep the lanes' merge logic and the bank grant off its inputs,
+  // and a flag per bank, kept with the count, says that it is not zero. The
+  // registered overrun holds the bank in the cycle after the overrun, before
+  // the count is loaded, and a held write is counted one cycle late, which
+  // is harmless with steps at least 16 cycles apart.
+  logic [3:0][11:0] hold_steps;
+  logic [3:0]       holding;
+  logic [3:0]       overrun;
+  logic [3:0]       written;
+  logic             hold;
+  logic             bank_written;
+
+  assign hold         = holding[{subtable, bucket[0]}] | overrun[{subtable, bucket[0]}];
+  assign bank_written = (state == WRITE) & fp_grant & ~read_conflict;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      overrun <= '0;
+      written <= '0;
+    end else begin
+      overrun <= refresh_overrun;
+      written <= bank_written ? (4'h1 << {subtable, bucket[0]}) : 4'h0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      hold_steps <= '0;
+      holding    <= '0;
+    end else begin
+      for (int k = 0; k < 4; k++) begin
+        if (overrun[k]) begin
+          hold_steps[k] <= {4'(age_limit) + 4'd1, 8'd0};
+          holding[k]    <= 1'b1;
+        end else if (written[k] && holding[k]) begin
+          hold_steps[k] <= hold_steps[k] - 12'd1;
+          holding[k]    <= (hold_steps[k] != 12'd1);
+        end
+      end
+    end
+  end
+
   // ==========================================================================
   // Bucket step
   // ==========================================================================
@@ -379,7 +431,7 @@ module flt_scanner
         end
         WRITE: begin
           if (fp_grant && !read_conflict) begin
-            state <= (aged_out == 4'h0) ? IDLE : KEY_READ;
+            state <= (aged_out == 4'h0 || hold) ? IDLE : KEY_READ;
           end
         end
         KEY_READ: begin
@@ -415,7 +467,7 @@ module flt_scanner
     end
   end
 
-  assign step_done = ((state == WRITE) & fp_grant & ~read_conflict & (aged_out == 4'h0))
+  assign step_done = (bank_written & ((aged_out == 4'h0) | hold))
                    | ((state == PUSH) & push_grant & (out_ways == (4'h1 << out_way)))
                    | ((state == STASH) & ~compare_busy & ~entry_out)
                    | ((state == STASH_OUT) & push_grant);
@@ -429,7 +481,7 @@ module flt_scanner
   // Bank requests and events
   // ==========================================================================
   assign fp_request = (state == READ) | (state == WRITE);
-  assign fp_write   = (state == WRITE) & ~read_conflict;
+  assign fp_write   = (state == WRITE) & ~read_conflict & ~hold;
   assign fp_bank    = {subtable, bucket[0]};
   assign fp_address = bucket[8:1];
   assign fp_wdata   = aged_word;
diff --git a/rtl/flt_update.sv b/rtl/flt_update.sv
index fae2491..acc749b 100644
--- a/rtl/flt_update.sv
+++ b/rtl/flt_update.sv
@@ -231,6 +231,7 @@ module flt_update
   logic [127:0]                scan_push_data;
 
   logic [3:0]                  refresh_held;
+  logic [3:0]                  refresh_overrun;
   logic [3:0][8:0]             refresh_bucket;
   logic                        refresh_active;
   logic                        refresh_empty;
@@ -327,6 +328,7 @@ module flt_update
     .head_b1          (head_b1),
     .refresh_held     (refresh_held),
     .refresh_bucket   (refresh_bucket),
+    .refresh_overrun  (refresh_overrun),
     .held             (scan_held),
     .held_subtable    (scan_subtable),
     .held_bucket      (scan_bucket),
@@ -395,7 +397,8 @@ module flt_update
     .st_age_grant  (~scan_age_write),
     .st_age_write  (refresh_age_write),
     .st_age_index  (refresh_age_index),
-    .count_refresh (refresh_count)
+    .count_refresh (refresh_count),
+    .overrun       (refresh_overrun)
   );
 
   // ==========================================================================
diff --git a/rtl/flt_update_refresh.sv b/rtl/flt_update_refresh.sv
index 38df1cf..967ec74 100644
--- a/rtl/flt_update_refresh.sv
+++ b/rtl/flt_update_refresh.sv
@@ -52,7 +52,10 @@ module flt_update_refresh
   output logic                               st_age_write,
   output logic [STASH_INDEX_BITS-1:0]        st_age_index,
 
-  output logic                               count_refresh
+  output logic                               count_refresh,
+
+  // Requests that found their bank lane full
+  output logic [3:0]                         overrun
 );
 
   // ==========================================================================
@@ -103,7 +106,8 @@ module flt_update_refresh
       .fp_wdata      (fp_wdata[k]),
       .fp_grant      (fp_grant[k]),
       .fp_rdata      (fp_rdata[k]),
-      .count_refresh (lane_count[k])
+      .count_refresh (lane_count[k]),
+      .overrun       (overrun[k])
     );
   end
 
diff --git a/rtl/flt_update_refresh_lane.sv b/rtl/flt_update_refresh_lane.sv
index 8a650b9..825075c 100644
--- a/rtl/flt_update_refresh_lane.sv
+++ b/rtl/flt_update_refresh_lane.sv
@@ -45,7 +45,8 @@ module flt_update_refresh_lane
   input  logic                               fp_grant,
   input  logic [63:0]                        fp_rdata,
 
-  output logic                               count_refresh
+  output logic                               count_refresh,
+  output logic                               overrun
 );
 
   // A refresh takes three cycles at least from one finish to the next, so
@@ -115,9 +116,10 @@ module flt_update_refresh_lane
     end
   end
 
-  // A request that finds the queue full is dropped, so the slot may age
-  // one step more.
-  assign push = staged & ~merge & ~valid[tail];
+  // A request that finds the queue full is dropped, unless it merges, and
+  // the scanner then holds the ageing of the bank either way.
+  assign push    = staged & ~merge & ~valid[tail];
+  assign overrun = staged & valid[tail];
 
   // The next request is taken in the cycle in which the last one finishes.
   // Its bucket check then falls into the busy cycle after the write, and
