--- a/rtl/flt_config.sv
+++ b/rtl/flt_config.sv
@@ -141,7 +141,7 @@ module flt_config
   assign index               = payload9[7:0];
   assign seed0_write         = valid9 & (opcode9 == OP_SET_SEED0) & seed_allowed;
   assign seed1_write         = valid9 & (opcode9 == OP_SET_SEED1) & seed_allowed;
-  assign ageing_valid        = ((payload9[15:0] == 16'd0) | (payload9[15:0] > 16'd15)) & (payload9[18:16] != 3'd0);
+  assign ageing_valid        = (payload9[15:0] == 16'd0) | ((payload9[15:0] > 16'd15) & (payload9[18:16] != 3'd0));
   assign ageing_write        = valid9 & (opcode9 == OP_SET_AGEING) & ageing_valid;
   assign learn_write         = valid9 & (opcode9 == OP_SET_LEARN);
   assign insert_action_write = valid9 & (opcode9 == OP_SET_INSERT_ACTION);
--- a/rtl/flt_scanner.sv
+++ b/rtl/flt_scanner.sv
@@ -162,11 +162,13 @@ module flt_scanner
   // ==========================================================================
   // A bucket step waits while the sequencer or a refresh holds the bucket,
   // and while the queue head waits for it. A stash step waits until the
-  // sequencer is idle, and keeps it from starting meanwhile.
+  // sequencer is idle, and keeps it from starting meanwhile. The due flag
+  // clears one edge after ageing is turned off, so the interval gates the
+  // start as well.
   logic ready;
   logic conflict;
 
-  assign ready    = (state == IDLE) & due & init_done & ~advance;
+  assign ready    = (state == IDLE) & due & init_done & ~advance & (age_step != 16'd0);
   assign conflict = (main_active & ~subtable & (main_b0 == bucket))
                   | (main_active & subtable & (main_b1 == bucket))
                   | (head_valid & ~subtable & (head_b0 == bucket))
@@ -253,29 +255,53 @@ module flt_scanner
   assign read_conflict = fp_read_valid & (subtable ? (fp_read_b1 == bucket) : (fp_read_b0 == bucket));
   assign compare_busy  = st_compare_valid;
 
+  // ==========================================================================
+  // Step limit
+  // ==========================================================================
+  // A step compares the ages with the limit in force when it starts, so that
+  // a SET_AGEING during the step, ageing turned off included, applies from
+  // the next step on.
+  logic [2:0] step_limit;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      step_limit <= '0;
+    end else if (state == IDLE) begin
+      step_limit <= age_limit;
+    end
+  end
+
   // ==========================================================================
   // Ageing hold
   // ==========================================================================
   // A request that finds its bank lane full holds the ageing of the bank for
-  // (age limit + 1) sweeps, 256 steps of the bank each, which is the
-  // lifetime that its refresh would have given. A held step writes nothing
-  // and deletes nothing. A new overrun starts the count again.
+  // (L + 1) sweeps, 256 steps of the bank each, which is the lifetime that
+  // its refresh would have given. L is the age limit at the overrun, raised
+  // to any higher limit set while the hold runs. A new overrun starts the
+  // count again.
+  //
+  // A held step ages nothing. It deletes a slot at or above its limit only
+  // once the bank has been stepped for as many sweeps as the limit since the
+  // last overrun, since the slot's bucket has then been stepped that often
+  // since any hit whose request was dropped.
   //
   // The overrun and the bank's writes are registered before they reach the
-  // count, to keep the lanes' merge logic and the bank grant off its inputs,
-  // and a flag per bank, kept with the count, says that it is not zero. The
-  // registered overrun holds the bank in the cycle after the overrun, before
-  // the count is loaded, and a held write is counted one cycle late, which
-  // is harmless with steps at least 16 cycles apart.
-  logic [3:0][11:0] hold_steps;
+  // count, to keep the lanes' merge logic and the bank grant off its inputs.
+  // The registered overrun holds the bank in the cycle after the overrun,
+  // before the count is cleared, and a held write is counted one cycle late,
+  // which is harmless with steps at least 16 cycles apart.
+  logic [3:0][11:0] hold_count;
   logic [3:0][2:0]  hold_limit;
   logic [3:0]       holding;
   logic [3:0]       overrun;
   logic [3:0]       written;
   logic             hold;
+  logic             hold_sweeps;
   logic             bank_written;
 
   assign hold         = holding[{subtable, bucket[0]}] | overrun[{subtable, bucket[0]}];
+  assign hold_sweeps  = ~overrun[{subtable, bucket[0]}]
+                      & (hold_count[{subtable, bucket[0]}][11:8] >= {1'b0, step_limit});
   assign bank_written = (state == WRITE) & fp_grant & ~read_conflict;
 
   always_ff @(posedge clk) begin
@@ -290,18 +316,23 @@ module flt_scanner
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      hold_steps <= '0;
+      hold_count <= '0;
       hold_limit <= '0;
       holding    <= '0;
     end else begin
       for (int k = 0; k < 4; k++) begin
         if (overrun[k]) begin
-          hold_steps[k] <= {4'(age_limit) + 4'd1, 8'd0};
+          hold_count[k] <= '0;
           hold_limit[k] <= age_limit;
           holding[k]    <= 1'b1;
-        end else if (written[k] && holding[k]) begin
-          hold_steps[k] <= hold_steps[k] - 12'd1;
-          holding[k]    <= (hold_steps[k] != 12'd1);
+        end else if (holding[k]) begin
+          if (age_limit > hold_limit[k]) begin
+            hold_limit[k] <= age_limit;
+          end
+          if (written[k]) begin
+            hold_count[k] <= hold_count[k] + 12'd1;
+            holding[k]    <= (hold_count[k][11:8] + 4'(hold_count[k][7:0] == 8'hFF)) <= {1'b0, hold_limit[k]};
+          end
         end
       end
     end
@@ -314,25 +345,36 @@ module flt_scanner
   // Bucket step
   // ==========================================================================
   // Every valid slot ages by one, or is set to age 0 when refreshed. A slot
-  // already at the age limit is deleted at once and reported after the
+  // already at the step's limit is deleted at once and reported after the
   // fingerprint word has been written. The refreshes and lookups in flight
-  // are taken in the cycle of the write, not of the read.
+  // are taken in the cycle of the write, not of the read. A held step keeps
+  // the ages, and writes the word only when it may delete a slot.
   logic [63:0] read_word;
   logic [63:0] aged_word;
+  logic [3:0]  at_limit;
   logic [3:0]  aged_out;
   logic [3:0]  out_ways;
   logic [1:0]  out_way;
+  logic        delete_allowed;
   logic        entry_valid;
   logic [2:0]  entry_age;
   logic        entry_refreshed;
   logic        entry_out;
+  (* keep *) logic step_held;
 
   always_ff @(posedge clk) begin
     if (state == TAKE) begin
       read_word <= fp_rdata[{subtable, bucket[0]}];
+      for (int w = 0; w < 4; w++) begin
+        at_limit[w] <= fp_rdata[{subtable, bucket[0]}][16*w+15]
+                     & (fp_rdata[{subtable, bucket[0]}][16*w+12 +: 3] >= step_limit);
+      end
     end
   end
 
+  assign delete_allowed = ~hold | hold_sweeps;
+  assign step_held      = hold & ~(hold_sweeps & (at_limit != 4'h0));
+
   always_comb begin
     aged_word = read_word;
     aged_out  = 4'h0;
@@ -340,46 +382,16 @@ module flt_scanner
       if (read_word[16*w+15]) begin
         if (refresh_ways[w] || flight_ways[w]) begin
           aged_word[16*w+12 +: 3] = 3'd0;
-        end else if (read_word[16*w+12 +: 3] >= age_limit) begin
+        end else if (at_limit[w] && delete_allowed) begin
           aged_word[16*w +: 16] = 16'h0000;
           aged_out[w]           = 1'b1;
-        end else begin
+        end else if (!hold) begin
           aged_word[16*w+12 +: 3] = read_word[16*w+12 +: 3] + 3'd1;
         end
       end
     end
   end
 
-  // A held step writes nothing. After SET_AGEING has lowered the limit, a
-  // held step whose bucket holds a slot above the limit, or at the limit
-  // while it is below the hold's own, runs as an unheld step instead, so
-  // that those slots go at once. The compares are registered with the word
-  // as it is read, against the limit of that cycle, and the hold's own limit
-  // is taken at the write, so an overrun in between, which restarts the hold
-  // at the current limit, leaves only the slots above it to count.
-  logic [3:0]  above_limit;
-  logic [3:0]  at_limit;
-  logic        limit_lowered;
-  logic [3:0]  overdue;
-  (* keep *) logic step_held;
-
-  assign limit_lowered = holding[{subtable, bucket[0]}] & ~overrun[{subtable, bucket[0]}]
-                       & (age_limit < hold_limit[{subtable, bucket[0]}]);
-
-  always_ff @(posedge clk) begin
-    if (state == TAKE) begin
-      for (int w = 0; w < 4; w++) begin
-        above_limit[w] <= fp_rdata[{subtable, bucket[0]}][16*w+15]
-                        & (fp_rdata[{subtable, bucket[0]}][16*w+12 +: 3] > age_limit);
-        at_limit[w]    <= fp_rdata[{subtable, bucket[0]}][16*w+15]
-                        & (fp_rdata[{subtable, bucket[0]}][16*w+12 +: 3] == age_limit);
-      end
-    end
-  end
-
-  assign overdue   = above_limit | (at_limit & {4{limit_lowered}});
-  assign step_held = hold & (overdue == 4'h0);
-
   always_ff @(posedge clk) begin
     if (rst) begin
       out_ways <= 4'h0;
@@ -440,7 +452,7 @@ module flt_scanner
   assign entry_valid     = st_valid[entry[ENTRY_BITS-1:0]];
   assign entry_age       = st_age[entry[ENTRY_BITS-1:0]];
   assign entry_refreshed = refresh_entry | flight_entries[entry[ENTRY_BITS-1:0]];
-  assign entry_out       = entry_valid & ~entry_refreshed & (entry_age >= age_limit);
+  assign entry_out       = entry_valid & ~entry_refreshed & (entry_age >= step_limit);
 
   assign st_age_write = (state == STASH) & ~compare_busy & entry_valid & ~entry_out;
   assign st_age_value = entry_refreshed ? 3'd0 : entry_age + 3'd1;
