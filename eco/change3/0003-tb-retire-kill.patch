# ============================================================================
# 0003-tb-retire-kill.patch
# Testbench: retirement kills lookups in flight
# ============================================================================

--- a/tb/vpu_tb_pkg.sv
+++ b/tb/vpu_tb_pkg.sv
@@ -255,6 +255,8 @@
     SEEN_UNMATCHED_READ_RISING,
     SEEN_VALIDATIONS_WRAP,
     SEEN_UNMATCHED_WRAP,
+    SEEN_RETIRE_KILL_STAGE1,
+    SEEN_RETIRE_KILL_STAGE2,
     SEEN_COUNT
   } seen_t;
 
@@ -548,13 +550,21 @@
       if (conflicts > 0) seen[SEEN_CONFLICT]++;
 
       // ----------------------------------------------------------------------
-      // Squash kill of lookups accepted at S-1 and S-2
+      // Squash and retirement kill of lookups in stages 1 and 2
       // ----------------------------------------------------------------------
       for (int bank = 0; bank < BANKS; bank++) begin
+        bit retire_read;
+        bit retire_compare;
         kill_read[bank] = read_stage[bank].valid && squash_valid && at_or_younger(read_stage[bank].rob, squash_rob);
         kill_compare[bank] = compare_stage[bank].valid && squash_valid && at_or_younger(compare_stage[bank].rob, squash_rob);
         if (kill_read[bank]) seen[SEEN_KILL_STAGE1]++;
         if (kill_compare[bank]) seen[SEEN_KILL_STAGE2]++;
+        retire_read = read_stage[bank].valid && retire_valid && !at_or_younger(read_stage[bank].rob, retire_rob);
+        retire_compare = compare_stage[bank].valid && retire_valid && !at_or_younger(compare_stage[bank].rob, retire_rob);
+        if (retire_read) seen[SEEN_RETIRE_KILL_STAGE1]++;
+        if (retire_compare) seen[SEEN_RETIRE_KILL_STAGE2]++;
+        kill_read[bank] = kill_read[bank] || retire_read;
+        kill_compare[bank] = kill_compare[bank] || retire_compare;
       end
       if (squash_valid) begin
         for (int lane = 0; lane < LANES; lane++) begin
--- a/tb/vpu_tb_core.sv
+++ b/tb/vpu_tb_core.sv
@@ -715,6 +715,11 @@
         for (int index = 0; index < ROB_SIZE; index++) begin
           if (live[index] && !at_or_younger(9'(index), limit)) begin
             checked_retirements++;
+            if (accept_edge[index] >= edge_number) violation(edge_number, $sformatf("ROB %0d retired at the edge that accepted its lookup", index));
+            if (accept_edge[index] + 3 == edge_number || accept_edge[index] + 4 == edge_number) begin
+              violation(edge_number, $sformatf("ROB %0d retired %0d edges after its lookup, past the kill and before its early write is seen",
+                                               index, edge_number - accept_edge[index]));
+            end
             if (must_squash[index]) violation(edge_number, $sformatf("ROB %0d retired after a reset without a squash", index));
             if (got_ew[index] && !validated[index]) violation(edge_number, $sformatf("ROB %0d retired with an early write and no validation", index));
             if (got_ew[index] && validated[index] && edge_number < writeback_edge[index] + 4) begin
--- a/tb/vpu_tb.sv
+++ b/tb/vpu_tb.sv
@@ -1520,7 +1520,7 @@
     earlier = seen_count(SEEN_WRITEBACK_FREED_SAME_EDGE);
     rob[0] = lookup(0, make_pc(0, 84, 13'h1660));
     rob[1] = lookup(1, make_pc(1, 84, 13'h1661));
-    next(4);
+    next(5);
     retire(rob[0] + 9'd1);
     next();
     writeback(0, rob[0], 1);
@@ -2410,6 +2410,9 @@
     expect_true(model.counter[COUNT_QUEUE_FULL] == earlier[1] + earlier[2],
                 "split rounds: a lookup found no entry where one was free");
     axi_read(ADDR_QUEUE_FULL, data);
+
+    // Rules 5 and 7: a retirement kills the lookups in flight that it passes
+    retire_kill_cases();
     axi_write(ADDR_THRESH, 32'h0000_0303);
 
 
@@ -2417,6 +2420,247 @@
   endtask
 
   // ==========================================================================
+  // Retirement against lookups in flight
+  // ==========================================================================
+
+  localparam bit [63:0] KILL_VALUE_FIRST  = 64'h0000_0F00_0000_00A5;
+  localparam bit [63:0] KILL_VALUE_SECOND = 64'h0000_00F0_0000_005A;
+  localparam int        KILL_TAG          = 'h1E00;
+
+  // The first PC is looked up at L and passed by the retirement at L+2, so
+  // the lookup is killed and leaves no entry. The retirement then steps on
+  // by less than 256 at a time, so an entry of that ROB index would count as
+  // younger and stay. With the index come round, the second PC is looked up
+  // under it and predicted. A stale entry would merge with the new one at
+  // the writeback, and the mispredicted value would hit (wrong case) or the
+  // predicted value would flush (right case).
+  task automatic retire_kill_round(bit right_case, bit [45:0] pc_first, bit [45:0] pc_second);
+    bit [8:0]  rob;
+    bit [63:0] written;
+    bit [31:0] hits_before;
+    bit [31:0] flushes_before;
+    bit [31:0] data;
+    int        bank;
+    int        lookup_edge;
+    int        reuse_edge;
+    int        earlier;
+    string     name;
+    name = right_case ? "retirement kill, right case" : "retirement kill, wrong case";
+    bank = int'(bank_of(pc_second));
+
+    // Both rows hold their value in both components at confidence 0
+    axi_write(ADDR_THRESH, 32'h0000_0000);
+    axi_write(ADDR_CTRL, 32'hF);
+    train_one(pc_first, 0, KILL_VALUE_FIRST);
+    train_one(pc_second, 0, KILL_VALUE_SECOND);
+    axi_write(ADDR_CTRL, 32'hE);
+    next(2);
+    expect_true(model.occupancy == 0, $sformatf("%s: queue not empty before the round", name));
+
+    // Lookup at L, retirements at L+2, L+7 and L+11
+    earlier = seen_count(SEEN_RETIRE_KILL_STAGE2);
+    rob = lookup(0, pc_first);
+    next();
+    lookup_edge = model.edge_number;
+    next();
+    retire(rob + 9'd8);
+    next(5);
+    retire(rob + 9'd263);
+    next(4);
+    retire(rob + 9'd499);
+    next();
+    expect_true(model.edge_number == lookup_edge + 11, $sformatf("%s: edge count off", name));
+    expect_seen(SEEN_RETIRE_KILL_STAGE2, earlier, $sformatf("%s: lookup killed by the retirement two edges later", name));
+    axi_read(ADDR_HITS, hits_before);
+    axi_read(ADDR_FLUSHES, flushes_before);
+    axi_write(ADDR_CTRL, 32'hF);
+
+    // Lookup at M under the same ROB index, writeback at M+5
+    next_rob = rob;
+    void'(lookup(0, pc_second));
+    next();
+    reuse_edge = model.edge_number;
+    next(3);
+    expect_true(seen.ew_valid[bank] === 1'b1 && seen.ew_value[bank] === KILL_VALUE_SECOND,
+                $sformatf("%s: no early write of %h on port %0d at M+3", name, KILL_VALUE_SECOND, bank));
+    next();
+    written = right_case ? KILL_VALUE_SECOND : KILL_VALUE_FIRST | KILL_VALUE_SECOND;
+    writeback(0, rob, written);
+    next(3);
+    expect_true(model.edge_number == reuse_edge + 7, $sformatf("%s: edge count off", name));
+    if (right_case) begin
+      expect_true(seen.fl_valid === 1'b0, $sformatf("%s: flush at M+7 for a correct prediction", name));
+    end else begin
+      expect_true(seen.fl_valid === 1'b1 && seen.fl_rob === rob,
+                  $sformatf("%s: fl_valid %b fl_rob %0d at M+7, expected the flush of ROB %0d", name, seen.fl_valid, seen.fl_rob, rob));
+      squash(rob + 9'd1);
+    end
+    next();
+    retire(rob + 9'd1);
+    next(2);
+    next_rob = rob + 9'd1;
+
+    // HITS and FLUSHES
+    axi_read(ADDR_HITS, data);
+    expect_true(data == hits_before + (right_case ? 32'd1 : 32'd0),
+                $sformatf("%s: HITS rose by %0d", name, data - hits_before));
+    axi_read(ADDR_FLUSHES, data);
+    expect_true(data == flushes_before + (right_case ? 32'd0 : 32'd1),
+                $sformatf("%s: FLUSHES rose by %0d", name, data - flushes_before));
+  endtask
+
+  // Seven predicted lookups, four at L and three at L+1, are passed by the
+  // retirement at L+2. None may send its early write or keep an entry, so
+  // the full depth is free for lookups under younger indices afterwards.
+  task automatic retire_kill_in_flight();
+    bit [3:0][45:0] pcs [2];
+    bit [3:0][15:0] ghists;
+    bit [3:0][63:0] values [2];
+    bit [8:0]  first;
+    bit [31:0] counted [5];
+    bit [31:0] data;
+    int        lookup_edge;
+    int        earlier [2];
+    for (int lane = 0; lane < LANES; lane++) begin
+      pcs[0][lane] = make_pc(lane, 36, KILL_TAG + 'h10 + lane);
+      pcs[1][lane] = make_pc(lane, 37, KILL_TAG + 'h20 + lane);
+      values[0][lane] = 64'h0000_3600 + 64'(lane);
+      values[1][lane] = 64'h0000_3700 + 64'(lane);
+    end
+    ghists = 0;
+
+    // Seven rows predicted by the context component
+    axi_write(ADDR_THRESH, 32'h0000_0000);
+    axi_write(ADDR_CTRL, 32'hF);
+    train(4'hF, pcs[0], ghists, values[0]);
+    train(4'h7, pcs[1], ghists, values[1]);
+    next(2);
+    expect_true(model.occupancy == 0, "retirement kill in flight: queue not empty before the lookups");
+    axi_read(ADDR_LOOKUPS, counted[0]);
+    axi_read(ADDR_PREDICTIONS, counted[1]);
+    axi_read(ADDR_QUEUE_FULL, counted[2]);
+    axi_read(ADDR_VALIDATIONS, counted[3]);
+    axi_read(ADDR_UNMATCHED, counted[4]);
+
+    // Lookups at L and L+1, retirement at L+2
+    earlier[0] = seen_count(SEEN_RETIRE_KILL_STAGE1);
+    earlier[1] = seen_count(SEEN_RETIRE_KILL_STAGE2);
+    first = next_rob;
+    for (int lane = 0; lane < LANES; lane++) void'(lookup(lane, pcs[0][lane]));
+    next();
+    lookup_edge = model.edge_number;
+    for (int lane = 0; lane < LANES - 1; lane++) void'(lookup(lane, pcs[1][lane]));
+    next();
+    retire(first + 9'd8);
+    next(2);
+    expect_true(seen.ew_valid === 4'b0000, $sformatf("retirement kill in flight: early writes %b at L+3", seen.ew_valid));
+    next();
+    expect_true(seen.ew_valid === 4'b0000, $sformatf("retirement kill in flight: early writes %b at L+4", seen.ew_valid));
+    expect_true(model.edge_number == lookup_edge + 4, "retirement kill in flight: edge count off");
+    expect_seen(SEEN_RETIRE_KILL_STAGE1, earlier[0], "retirement kill in the read stage");
+    expect_seen(SEEN_RETIRE_KILL_STAGE2, earlier[1], "retirement kill in the compare stage");
+
+    // The writeback of a killed lookup finds no entry
+    writeback(0, first, values[0][0]);
+    next(2);
+    retire(first + 9'd263);
+    next();
+
+    // Fill under younger indices, then one lookup more than the depth
+    next_rob = first + 9'd263;
+    for (int step = 0; step < QUEUE_DEPTH / LANES; step++) begin
+      for (int lane = 0; lane < LANES; lane++) void'(lookup(lane, make_pc(lane, 44 + step, KILL_TAG + 'h40 + 4 * step + lane)));
+      next();
+    end
+    void'(lookup(0, make_pc(0, 43, KILL_TAG + 'h3F)));
+    next(5);
+    expect_true(model.occupancy == QUEUE_DEPTH, "retirement kill in flight: queue not full after the fill");
+    axi_read(ADDR_LOOKUPS, data);
+    expect_true(data == counted[0] + 32'd7 + 32'(QUEUE_DEPTH) + 32'd1,
+                $sformatf("retirement kill in flight: LOOKUPS rose by %0d", data - counted[0]));
+    axi_read(ADDR_PREDICTIONS, data);
+    expect_true(data == counted[1], $sformatf("retirement kill in flight: PREDICTIONS rose by %0d", data - counted[1]));
+    axi_read(ADDR_QUEUE_FULL, data);
+    expect_true(data == counted[2] + 32'd1,
+                $sformatf("retirement kill in flight: QUEUE_FULL rose by %0d, expected 1 for the lookup past the depth", data - counted[2]));
+    axi_read(ADDR_VALIDATIONS, data);
+    expect_true(data == counted[3], $sformatf("retirement kill in flight: VALIDATIONS rose by %0d", data - counted[3]));
+    axi_read(ADDR_UNMATCHED, data);
+    expect_true(data == counted[4] + 32'd1, $sformatf("retirement kill in flight: UNMATCHED rose by %0d", data - counted[4]));
+    retire_all();
+    next(2);
+    expect_true(model.occupancy == 0, "retirement kill in flight: queue not empty after the retirement");
+  endtask
+
+  // A squash and a retirement captured at one edge each kill the lookups in
+  // flight that they cover. Of four lookups at L, the retirement at L+2
+  // kills the oldest and the squash the two youngest, so one is left.
+  task automatic retire_kill_with_squash();
+    bit [3:0][45:0] pcs;
+    bit [3:0][15:0] ghists;
+    bit [3:0][63:0] values;
+    bit [8:0]  first;
+    bit [31:0] hits_before;
+    bit [31:0] data;
+    int        earlier [2];
+    for (int lane = 0; lane < LANES; lane++) begin
+      pcs[lane] = make_pc(lane, 38, KILL_TAG + 'h30 + lane);
+      values[lane] = 64'h0000_3800 + 64'(lane);
+    end
+    ghists = 0;
+
+    // Four rows predicted by the context component
+    axi_write(ADDR_THRESH, 32'h0000_0000);
+    axi_write(ADDR_CTRL, 32'hF);
+    train(4'hF, pcs, ghists, values);
+    next(2);
+    expect_true(model.occupancy == 0, "squash and retirement: queue not empty before the lookups");
+    axi_read(ADDR_HITS, hits_before);
+
+    // Lookups at L, squash and retirement at L+2
+    earlier[0] = seen_count(SEEN_RETIRE_KILL_STAGE2);
+    earlier[1] = seen_count(SEEN_KILL_STAGE2);
+    first = next_rob;
+    for (int lane = 0; lane < LANES; lane++) void'(lookup(lane, pcs[lane]));
+    next(2);
+    squash(first + 9'd2);
+    retire(first + 9'd1);
+    next(2);
+    expect_true(seen.ew_valid === 4'b0010,
+                $sformatf("squash and retirement: early writes %b at L+3, expected bank 1 alone", seen.ew_valid));
+    expect_seen(SEEN_RETIRE_KILL_STAGE2, earlier[0], "squash and retirement: retirement kill");
+    expect_seen(SEEN_KILL_STAGE2, earlier[1], "squash and retirement: squash kill");
+    next();
+    expect_true(model.occupancy == 1, $sformatf("squash and retirement: %0d entries held, expected 1", model.occupancy));
+
+    // The survivor validates and hits
+    writeback(0, first + 9'd1, values[1]);
+    next(4);
+    retire(first + 9'd2);
+    next(2);
+    next_rob = first + 9'd2;
+    axi_read(ADDR_HITS, data);
+    expect_true(data == hits_before + 32'd1, $sformatf("squash and retirement: HITS rose by %0d", data - hits_before));
+    expect_true(model.occupancy == 0, "squash and retirement: queue not empty after the retirement");
+  endtask
+
+  task automatic retire_kill_cases();
+    retire_kill_round(0, make_pc(1, 16, KILL_TAG + 1), make_pc(2, 17, KILL_TAG + 2));
+    retire_kill_round(1, make_pc(1, 18, KILL_TAG + 3), make_pc(2, 19, KILL_TAG + 4));
+    retire_kill_in_flight();
+    retire_kill_with_squash();
+    axi_write(ADDR_CTRL, 32'hF);
+  endtask
+
+  task automatic run_retire_kill();
+    power_up(10);
+    wait_walk();
+    next(2);
+    retire_kill_cases();
+    read_all_registers();
+  endtask
+
+  // ==========================================================================
   // Run review: the failing case of each review finding a simulation can show
   // ==========================================================================
 
@@ -2826,6 +3070,7 @@
       "axi":           run_axi();
       "random":        run_random();
       "model_vectors": run_model_vectors();
+      "retire_kill":   run_retire_kill();
       default:         fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
