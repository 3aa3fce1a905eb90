# ============================================================================
# 0003-tb-counters.patch
# Testbench: VALIDATIONS and UNMATCHED counters
# ============================================================================

--- a/tb/vpu_tb_pkg.sv
+++ b/tb/vpu_tb_pkg.sv
@@ -13,7 +13,7 @@
   localparam int PORTS       = 3;
   localparam int ROWS        = 128;
   localparam int BUFFER_SIZE = 4;
-  localparam int COUNTERS    = 7;
+  localparam int COUNTERS    = 9;
   localparam int WALK_ROWS   = 128;
 
   // Counter indices
@@ -24,6 +24,11 @@
   localparam int COUNT_QUEUE_FULL  = 4;
   localparam int COUNT_CONFLICTS   = 5;
   localparam int COUNT_TRAIN_DROPS = 6;
+  localparam int COUNT_VALIDATIONS = 7;
+  localparam int COUNT_UNMATCHED   = 8;
+
+  // Counters of release 1.1, which end at TRAIN_DROPS
+  localparam int COUNTERS_RELEASE_1_1 = 7;
 
   // Register addresses
   localparam bit [7:0] ADDR_CTRL        = 8'h00;
@@ -36,6 +41,8 @@
   localparam bit [7:0] ADDR_QUEUE_FULL  = 8'h20;
   localparam bit [7:0] ADDR_CONFLICTS   = 8'h24;
   localparam bit [7:0] ADDR_TRAIN_DROPS = 8'h28;
+  localparam bit [7:0] ADDR_VALIDATIONS = 8'h2C;
+  localparam bit [7:0] ADDR_UNMATCHED   = 8'h30;
 
   localparam bit [1:0] RESP_OKAY   = 2'b00;
   localparam bit [1:0] RESP_SLVERR = 2'b10;
@@ -242,6 +249,12 @@
     SEEN_SLVERR,
     SEEN_AXI_ABANDONED,
     SEEN_TEST_MODE_RESET,
+    SEEN_VALIDATIONS_WRITE_WINS,
+    SEEN_UNMATCHED_WRITE_WINS,
+    SEEN_VALIDATIONS_READ_RISING,
+    SEEN_UNMATCHED_READ_RISING,
+    SEEN_VALIDATIONS_WRAP,
+    SEEN_UNMATCHED_WRAP,
     SEEN_COUNT
   } seen_t;
 
@@ -337,6 +350,10 @@
     int occupancy;
     int occupancy_peak;
     int validations;
+    int unmatched;
+    bit counter_written [COUNTERS];
+    bit read_taken;
+    bit [7:0] read_taken_addr;
 
     function new();
       sync_first = 0;
@@ -436,7 +453,7 @@
         data = {21'd0, context_threshold, 5'd0, stride_threshold};
       end else if (addr == ADDR_STATUS) begin
         data = {31'd0, walk_done};
-      end else if (addr >= ADDR_LOOKUPS && addr <= ADDR_TRAIN_DROPS) begin
+      end else if (addr >= ADDR_LOOKUPS && addr <= ADDR_UNMATCHED) begin
         data = counter[(addr - ADDR_LOOKUPS) >> 2];
       end else begin
         resp = RESP_SLVERR;
@@ -446,7 +463,7 @@
     function bit [1:0] write_response(bit [7:0] addr);
       if (addr[1:0] != 2'b00) return RESP_SLVERR;
       if (addr == ADDR_CTRL || addr == ADDR_THRESH) return RESP_OKAY;
-      if (addr >= ADDR_LOOKUPS && addr <= ADDR_TRAIN_DROPS) return RESP_OKAY;
+      if (addr >= ADDR_LOOKUPS && addr <= ADDR_UNMATCHED) return RESP_OKAY;
       return RESP_SLVERR;
     endfunction
 
@@ -589,6 +606,7 @@
       end
       hits = 0;
       validations = 0;
+      unmatched = 0;
       for (int port = 0; port < PORTS; port++) begin
         hit[port] = 0;
         hit_slot[port] = -1;
@@ -601,8 +619,12 @@
               hit_entry[port] = entries[slot];
             end
           end
-          if (hit[port]) validations++;
-          else seen[SEEN_WRITEBACK_NO_ENTRY]++;
+          if (hit[port]) begin
+            validations++;
+          end else begin
+            unmatched++;
+            seen[SEEN_WRITEBACK_NO_ENTRY]++;
+          end
         end
         next_check[port] = '0;
         next_check[port].hit = hit[port];
@@ -788,8 +810,10 @@
       // AXI slave on the axi_clk edge
       // ----------------------------------------------------------------------
       perform_write = 0;
+      read_taken = 0;
       for (int index = 0; index < COUNTERS; index++) begin
         write_counter[index] = 0;
+        counter_written[index] = 0;
       end
       read_register(ar_addr, read_data, read_resp);
       read_meets_write = axi_edge && !reset && ar_held && aw_held && w_held && ar_addr == aw_addr;
@@ -818,6 +842,10 @@
             rvalid = 1;
             rdata = read_data;
             rresp = read_resp;
+            read_taken = 1;
+            read_taken_addr = ar_addr;
+            if (ar_addr == ADDR_VALIDATIONS && event_count[COUNT_VALIDATIONS] != 0) seen[SEEN_VALIDATIONS_READ_RISING]++;
+            if (ar_addr == ADDR_UNMATCHED && event_count[COUNT_UNMATCHED] != 0) seen[SEEN_UNMATCHED_READ_RISING]++;
             if (read_resp == RESP_SLVERR) seen[SEEN_SLVERR]++;
             ar_held = 0;
           end else if (rvalid && in.rready) begin
@@ -867,8 +895,15 @@
         for (int index = 0; index < COUNTERS; index++) begin
           if (write_counter[index]) begin
             if (event_count[index] != 0) seen[SEEN_COUNTER_WRITE_WINS]++;
+            if (event_count[index] != 0 && index == COUNT_VALIDATIONS) seen[SEEN_VALIDATIONS_WRITE_WINS]++;
+            if (event_count[index] != 0 && index == COUNT_UNMATCHED) seen[SEEN_UNMATCHED_WRITE_WINS]++;
             counter[index] = merge(counter[index], w_data, w_strb);
+            counter_written[index] = 1;
           end else begin
+            if (counter[index] + 32'(event_count[index]) < counter[index]) begin
+              if (index == COUNT_VALIDATIONS) seen[SEEN_VALIDATIONS_WRAP]++;
+              if (index == COUNT_UNMATCHED) seen[SEEN_UNMATCHED_WRAP]++;
+            end
             counter[index] = counter[index] + 32'(event_count[index]);
           end
         end
@@ -879,6 +914,8 @@
         event_count[COUNT_HITS] = hits;
         event_count[COUNT_FLUSHES] = flush_found;
         event_count[COUNT_TRAIN_DROPS] = 0;
+        event_count[COUNT_VALIDATIONS] = validations;
+        event_count[COUNT_UNMATCHED] = unmatched;
 
         // Write buffers
         for (int bank = 0; bank < BANKS; bank++) begin
--- a/tb/vpu_tb_core.sv
+++ b/tb/vpu_tb_core.sv
@@ -531,6 +531,8 @@
     bit        flushed [ROB_SIZE];
     bit        flush_squashed [ROB_SIZE];
     bit        must_squash [ROB_SIZE];
+    bit        retired_unwritten [ROB_SIZE];
+    bit        squashed [ROB_SIZE];
     int        accept_edge [ROB_SIZE];
     int        writeback_edge [ROB_SIZE];
     bit [7:0]  ptag [ROB_SIZE];
@@ -545,12 +547,18 @@
     bit        core_resets_with_block;
     int        checked_writebacks;
     int        checked_retirements;
+    int        late_writebacks;
+    int        squashed_writebacks_allowed;
+    int        squashed_writebacks;
 
     function new();
       violations = 0;
       core_resets_with_block = 0;
       checked_writebacks = 0;
       checked_retirements = 0;
+      late_writebacks = 0;
+      squashed_writebacks_allowed = 0;
+      squashed_writebacks = 0;
       low_cycles = 0;
       forget();
     endfunction
@@ -563,6 +571,8 @@
         flushed[index] = 0;
         flush_squashed[index] = 0;
         must_squash[index] = 0;
+        retired_unwritten[index] = 0;
+        squashed[index] = 0;
         rob_free_edge[index] = 0;
       end
       for (int index = 0; index < PTAG_SIZE; index++) begin
@@ -616,6 +626,7 @@
             live[index] = 0;
             must_squash[index] = 0;
             flushed[index] = 0;
+            squashed[index] = 1;
             rob_free_edge[index] = edge_number + 2;
             ptag_free_edge[ptag[index]] = edge_number + 2;
           end
@@ -631,7 +642,20 @@
           for (int other = 0; other < port; other++) begin
             if (in.vl_valid[other] && in.vl_rob[other] == rob) violation(edge_number, $sformatf("two writebacks of ROB %0d", rob));
           end
-          if (!live[rob]) begin
+          // An instruction that retired with neither an early write nor a
+          // writeback may still write back, and finds its entry freed
+          if (!live[rob] && retired_unwritten[rob]) begin
+            retired_unwritten[rob] = 0;
+            late_writebacks++;
+            if (edge_number < accept_edge[rob] + 5) begin
+              violation(edge_number, $sformatf("writeback of ROB %0d at %0d edges after its lookup, less than 5",
+                                               rob, edge_number - accept_edge[rob]));
+            end
+          end else if (!live[rob] && squashed[rob] && squashed_writebacks_allowed > 0) begin
+            squashed[rob] = 0;
+            squashed_writebacks_allowed--;
+            squashed_writebacks++;
+          end else if (!live[rob]) begin
             violation(edge_number, $sformatf("writeback of ROB %0d, which is not in flight", rob));
           end else begin
             if (edge_number < accept_edge[rob] + 5) begin
@@ -669,6 +693,8 @@
           flushed[rob] = 0;
           flush_squashed[rob] = 0;
           must_squash[rob] = 0;
+          retired_unwritten[rob] = 0;
+          squashed[rob] = 0;
           accept_edge[rob] = edge_number;
           ptag[rob] = in.lk_ptag[lane];
         end
@@ -695,6 +721,7 @@
               violation(edge_number, $sformatf("ROB %0d retired %0d edges after its writeback, before its flush was sampled",
                                                index, edge_number - writeback_edge[index]));
             end
+            retired_unwritten[index] = !got_ew[index] && !validated[index];
             live[index] = 0;
           end
         end
--- a/tb/vpu_tb.sv
+++ b/tb/vpu_tb.sv
@@ -262,6 +262,115 @@
   endfunction
 
   // ==========================================================================
+  // VALIDATIONS and UNMATCHED against the reference's events
+  // ==========================================================================
+
+  // Running totals by capture edge: writebacks that the reference's search
+  // validated or left unmatched, and every writeback captured
+  longint validated_total;
+  longint unmatched_total;
+  longint captured_writebacks;
+  longint validated_through [int];
+  longint unmatched_through [int];
+
+  // Each watched counter holds the value left by its last sample, write or
+  // reset, plus its events captured after the boundary edge
+  bit        watch_set [2];
+  bit        watch_from_sample [2];
+  bit [31:0] watch_value [2];
+  int        watch_edge [2];
+  int        watch_boundary [2];
+  int        watch_samples [2];
+  int        watch_pairs [2];
+  longint    watch_counted [2];
+
+  initial begin
+    validated_total = 0;
+    unmatched_total = 0;
+    captured_writebacks = 0;
+    for (int kind = 0; kind < 2; kind++) begin
+      watch_set[kind] = 0;
+      watch_from_sample[kind] = 0;
+      watch_samples[kind] = 0;
+      watch_pairs[kind] = 0;
+      watch_counted[kind] = 0;
+    end
+  end
+
+  function automatic string watch_name(int kind);
+    return (kind == 0) ? "VALIDATIONS" : "UNMATCHED";
+  endfunction
+
+  function automatic longint events_through(int kind, int capture);
+    if (kind == 0) return validated_through.exists(capture) ? validated_through[capture] : 0;
+    return unmatched_through.exists(capture) ? unmatched_through[capture] : 0;
+  endfunction
+
+  function automatic void watch_base(int kind, bit [31:0] value, int edge_number, int boundary);
+    watch_set[kind] = 1;
+    watch_from_sample[kind] = 0;
+    watch_value[kind] = value;
+    watch_edge[kind] = edge_number;
+    watch_boundary[kind] = boundary;
+  endfunction
+
+  // A sample at edge E holds the writebacks captured up to E-3
+  function automatic void watch_sample(int kind, bit [31:0] observed, int edge_number);
+    longint events;
+    bit [31:0] expected;
+    watch_samples[kind]++;
+    if (watch_set[kind]) begin
+      events = events_through(kind, edge_number - 3) - events_through(kind, watch_boundary[kind]);
+      expected = watch_value[kind] + 32'(events);
+      if (watch_from_sample[kind]) begin
+        watch_pairs[kind]++;
+        watch_counted[kind] += events;
+        if (observed != expected) begin
+          fail($sformatf("%s rose by %0d from edge %0d to edge %0d, but the reference counts %0d writebacks captured at edges %0d to %0d",
+                         watch_name(kind), observed - watch_value[kind], watch_edge[kind], edge_number, events,
+                         watch_boundary[kind] + 1, edge_number - 3));
+        end
+      end else if (observed != expected) begin
+        fail($sformatf("%s reads %0d at edge %0d, expected %0d, the %0d left by the write or reset at edge %0d and %0d writebacks captured at edges %0d to %0d",
+                       watch_name(kind), observed, edge_number, expected, watch_value[kind], watch_edge[kind], events,
+                       watch_boundary[kind] + 1, edge_number - 3));
+      end
+    end
+    watch_set[kind] = 1;
+    watch_from_sample[kind] = 1;
+    watch_value[kind] = observed;
+    watch_edge[kind] = edge_number;
+    watch_boundary[kind] = edge_number - 3;
+  endfunction
+
+  // After each reference edge: totals of the writebacks it searched, then the
+  // block's sample, the write and the reset of this edge
+  function automatic void watch_counters(bit captured);
+    int capture;
+    capture = model.edge_number - 1;
+    validated_total += model.validations;
+    unmatched_total += model.unmatched;
+    validated_through[capture] = validated_total;
+    unmatched_through[capture] = unmatched_total;
+    if (captured) captured_writebacks += count_ones({1'b0, applied.vl_valid});
+    if (!model.known) return;
+    if (model.read_taken && model.rresp == RESP_OKAY && seen.rvalid === 1'b1 && !$isunknown(seen.rdata)) begin
+      if (model.read_taken_addr == ADDR_VALIDATIONS) watch_sample(0, seen.rdata, model.edge_number);
+      if (model.read_taken_addr == ADDR_UNMATCHED) watch_sample(1, seen.rdata, model.edge_number);
+    end
+    if (model.counter_written[COUNT_VALIDATIONS]) begin
+      watch_base(0, model.counter[COUNT_VALIDATIONS], model.edge_number, model.edge_number - 2);
+    end
+    if (model.counter_written[COUNT_UNMATCHED]) begin
+      watch_base(1, model.counter[COUNT_UNMATCHED], model.edge_number, model.edge_number - 2);
+    end
+    if (!captured) begin
+      watch_base(0, 0, model.edge_number, model.edge_number);
+      watch_base(1, 0, model.edge_number, model.edge_number);
+    end
+  endfunction
+
+  // ==========================================================================
   // AXI master, aligned to axi_phase
   // ==========================================================================
 
@@ -519,6 +628,7 @@
         duties.observe(model.outputs().ew_valid, model.ew_rob, model.outputs().fl_valid, model.fl_rob, model.edge_number);
       end
       compare_outputs();
+      watch_counters(captured);
       compared = seen;
       if (window_searching) count_window_validations();
       if (window_armed && captured) count_window_edge();
@@ -666,12 +776,13 @@
   bit [7:0] next_ptag;
 
   // Core settings of the workload
-  localparam int WORKLOAD_SKIP_AGE     = 56;
-  localparam int WORKLOAD_MAX_INFLIGHT = 252;
-  localparam int WORKLOAD_PHASED_SLOTS = 5;
-  localparam int REFILL_EDGES          = QUEUE_DEPTH;
-  localparam int OFFERED_EDGES_MIN     = 5000;
-  localparam int OFFERED_PERCENT_MIN   = 95;
+  localparam int WORKLOAD_SKIP_AGE      = 56;
+  localparam int WORKLOAD_MAX_INFLIGHT  = 252;
+  localparam int WORKLOAD_PHASED_SLOTS  = 5;
+  localparam int REFILL_EDGES           = QUEUE_DEPTH;
+  localparam int OFFERED_EDGES_MIN      = 5000;
+  localparam int OFFERED_PERCENT_MIN    = 95;
+  localparam int WORKLOAD_COUNTER_PAIRS = 25;
 
   initial begin
     next_rob = 0;
@@ -802,12 +913,12 @@
   endtask
 
   // Every counter read back over AXI; the scoreboard compares the data
-  task automatic read_all_registers();
+  task automatic read_all_registers(int counters = COUNTERS);
     bit [31:0] data;
     axi_read(ADDR_CTRL, data);
     axi_read(ADDR_THRESH, data);
     axi_read(ADDR_STATUS, data);
-    for (int index = 0; index < COUNTERS; index++) begin
+    for (int index = 0; index < counters; index++) begin
       axi_read(8'(ADDR_LOOKUPS + 4 * index), data);
     end
   endtask
@@ -878,7 +989,7 @@
     bit [7:0] addr;
     draw = $urandom_range(0, 99);
     if (draw < 45) begin
-      addr = 8'(4 * $urandom_range(0, 11));
+      addr = 8'(4 * $urandom_range(0, 12));
       void'(axi_push(0, addr, 0, 0, $urandom_range(0, 2), 0, $urandom_range(0, 2)));
     end else if (draw < 60 && allow_control) begin
       bit [31:0] value;
@@ -887,7 +998,7 @@
     end else if (draw < 75 && allow_control) begin
       void'(axi_push(1, ADDR_THRESH, 32'($urandom()), 4'($urandom_range(0, 15)), $urandom_range(0, 2), $urandom_range(0, 2), $urandom_range(0, 2)));
     end else if (draw < 90) begin
-      addr = 8'(ADDR_LOOKUPS + 4 * $urandom_range(0, 6));
+      addr = 8'(ADDR_LOOKUPS + 4 * $urandom_range(0, COUNTERS - 1));
       void'(axi_push(1, addr, 32'($urandom()), 4'($urandom_range(0, 15)), $urandom_range(0, 2), $urandom_range(0, 2), $urandom_range(0, 2)));
     end else begin
       addr = 8'($urandom_range(0, 255));
@@ -939,11 +1050,16 @@
     start_core();
     for (int block_index = 0; block_index < 30; block_index++) begin
       next(200);
-      void'(axi_push(0, 8'(ADDR_LOOKUPS + 4 * (block_index % COUNTERS)), 0, 0));
+      void'(axi_push(0, 8'(ADDR_LOOKUPS + 4 * (block_index % COUNTERS_RELEASE_1_1)), 0, 0));
+      void'(axi_push(0, ADDR_VALIDATIONS, 0, 0));
+      void'(axi_push(0, ADDR_UNMATCHED, 0, 0));
     end
     window_armed = 0;
     drain_core();
-    read_all_registers();
+
+    // Only the registers of release 1.1 are read back here, so that the run
+    // keeps the length of release 1.1
+    read_all_registers(COUNTERS_RELEASE_1_1);
 
     // Figures over the window, in exact thousandths
     window_cycles = window_open ? window_last_edge - window_first_edge + 1 : 0;
@@ -989,6 +1105,14 @@
                 $sformatf("%0d offered edges, fewer than %0d%% of the %0d window edges",
                           window_offered_edges, OFFERED_PERCENT_MIN, window_cycles));
 
+    // Each new counter's rise between its own samples, against the reference
+    $display("WORKLOAD: VALIDATIONS %0d samples, %0d rises checked, %0d validations; UNMATCHED %0d samples, %0d rises checked, %0d unmatched",
+             watch_samples[0], watch_pairs[0], watch_counted[0], watch_samples[1], watch_pairs[1], watch_counted[1]);
+    expect_true(watch_pairs[0] >= WORKLOAD_COUNTER_PAIRS && watch_pairs[1] >= WORKLOAD_COUNTER_PAIRS,
+                $sformatf("%0d and %0d rises of VALIDATIONS and UNMATCHED checked, fewer than %0d",
+                          watch_pairs[0], watch_pairs[1], WORKLOAD_COUNTER_PAIRS));
+    expect_true(watch_counted[1] > 0, "no unmatched writeback between two samples of UNMATCHED");
+
     // Sign-off reads its figures from the workload run alone
     if (test_name == "workload") begin
       $display("FIGURE lookups_per_cycle %0d.%03d", lookup_milli / 1000, lookup_milli % 1000);
@@ -1001,6 +1125,8 @@
       $display("FIGURE lookup_to_early_write_cycles %0d", core.ew_latency_max);
       $display("FIGURE writeback_to_flush_cycles %0d", core.flush_latency_max);
       $display("FIGURE cycles %0d", cycle);
+      $display("FIGURE workload_validations_counted %0d", watch_counted[0]);
+      $display("FIGURE workload_unmatched_counted %0d", watch_counted[1]);
     end else begin
       string line;
       line = $sformatf("SUSTAINED seed %0d: lookups_per_cycle %0d.%03d validations_per_cycle %0d.%03d",
@@ -1107,27 +1233,55 @@
     for (int lane = 0; lane < PORTS; lane++) writeback(lane, next_rob - 9'd4 + 9'(lane), 0);
     next();
     writeback(0, next_rob - 9'd1, 0);
-    next(5);
+    next();
+
+    // The lookups of R+126 and R+127 got no entry, so their writebacks are
+    // unmatched, and those of R+128 validate
+    for (int index = 0; index < 8; index++) begin
+      writeback(index % PORTS, next_rob - 9'd12 + 9'(index), 0);
+      if (index % PORTS == PORTS - 1) next();
+    end
+    next(4);
+    axi_read(ADDR_VALIDATIONS, data);
+    expect_true(data == 4, $sformatf("VALIDATIONS reads %0d after the writebacks of R+126 to R+128, expected 4", data));
+    axi_read(ADDR_UNMATCHED, data);
+    expect_true(data == 8, $sformatf("UNMATCHED reads %0d after the writebacks of R+126 to R+128, expected 8", data));
     retire_all();
     next(4);
 
-    // Reset alone in mid-traffic, three times at different phases and lengths
+    // Reset alone in mid-traffic, three times at different phases and
+    // lengths. In the first cycle after each, VALIDATIONS, UNMATCHED or
+    // STATUS is read and the other counter is written. The read finds 0, and
+    // the write loses the increment of its edge.
     core.build_program();
     start_core();
     for (int round = 0; round < 3; round++) begin
       int low;
+      int first_read;
+      bit [7:0] read_addr;
       next(150 + 37 * round + $urandom_range(0, 3));
       void'(axi_push(0, ADDR_LOOKUPS, 0, 0));
       low = 8 + round;
       set_rst_n(0);
       next(low);
       axi_keep_queue = 1;
-      void'(axi_push(0, ADDR_STATUS, 0, 0));
+      read_addr = (round == 0) ? ADDR_VALIDATIONS : ((round == 1) ? ADDR_UNMATCHED : ADDR_STATUS);
+      first_read = axi_push(0, read_addr, 0, 0);
+      if (round < 2) void'(axi_push(1, (round == 0) ? ADDR_UNMATCHED : ADDR_VALIDATIONS, 32'h100 * (round + 1), 4'hF));
       set_rst_n(1);
       wait_reset_end();
       axi_keep_queue = 0;
       expect_true(drive.arvalid || read_busy, "AXI read not presented in the first cycle after reset");
+      expect_true(round == 2 || drive.awvalid, "AXI write not presented in the first cycle after reset");
       expect_true(drive.lk_valid != 0, "the core presented no lookup in the first cycle after reset");
+      axi_wait(first_read);
+      expect_true(!op_abandoned[first_read] && (round == 2 || op_data[first_read] == 0),
+                  $sformatf("read of %h in the first cycle after reset returned %h", read_addr, op_data[first_read]));
+      next(30);
+      axi_read(ADDR_VALIDATIONS, data);
+      axi_read(ADDR_UNMATCHED, data);
+      expect_true(data > ((round == 0) ? 32'h100 : 32'h0),
+                  $sformatf("UNMATCHED reads %h, so the writebacks after the reset were not counted", data));
     end
     wait_walk();
     next(200);
@@ -1136,8 +1290,10 @@
     // Reset asserted in each cycle of an AXI write and read
     for (int offset = 0; offset < 12; offset++) begin
       int ops [3];
-      ops[0] = axi_push(1, (offset % 2) ? ADDR_THRESH : ADDR_LOOKUPS, 32'($urandom()), 4'hF);
-      ops[1] = axi_push(0, (offset % 3) ? ADDR_LOOKUPS : ADDR_THRESH, 0, 0);
+      bit [7:0] counter_addr;
+      counter_addr = (offset % 4 == 0) ? ADDR_LOOKUPS : ((offset % 4 == 2) ? ADDR_VALIDATIONS : ADDR_UNMATCHED);
+      ops[0] = axi_push(1, (offset % 2) ? ADDR_THRESH : counter_addr, 32'($urandom()), 4'hF);
+      ops[1] = axi_push(0, (offset % 3) ? counter_addr : ADDR_THRESH, 0, 0);
       next(offset);
       set_rst_n(0);
       next(8);
@@ -1153,6 +1309,11 @@
       ops[2] = axi_push(0, ADDR_CTRL, 0, 0);
       axi_wait(ops[2]);
       expect_true(op_data[ops[2]] == 32'h7, "CTRL write after reset did not take");
+      if (counter_addr != ADDR_LOOKUPS) begin
+        ops[2] = axi_push(0, counter_addr, 0, 0);
+        axi_wait(ops[2]);
+        expect_true(op_data[ops[2]] == 0, $sformatf("counter %h reads %h after a reset", counter_addr, op_data[ops[2]]));
+      end
       next(3);
     end
     expect_seen(SEEN_AXI_ABANDONED, 0, "an AXI transfer cut by reset");
@@ -1205,6 +1366,8 @@
     axi_write(ADDR_CTRL, 32'hE);
     axi_write(ADDR_THRESH, 32'h0000_0101);
     axi_write(ADDR_LOOKUPS, 32'hABCD_0000);
+    axi_write(ADDR_VALIDATIONS, 32'hABCD_0000);
+    axi_write(ADDR_UNMATCHED, 32'hABCD_0000);
     core.lane_percent = 100;
     core.build_program();
     start_core();
@@ -1253,10 +1416,299 @@
     expect_true(data == 32'h0303, $sformatf("THRESH reads %h after a test-mode reset", data));
     axi_read(ADDR_LOOKUPS, data);
     expect_true(data < 32'h0001_0000, $sformatf("LOOKUPS reads %h, not counted from zero after a test-mode reset", data));
+    axi_read(ADDR_VALIDATIONS, data);
+    expect_true(data < 32'h0001_0000, $sformatf("VALIDATIONS reads %h, not counted from zero after a test-mode reset", data));
+    axi_read(ADDR_UNMATCHED, data);
+    expect_true(data < 32'h0001_0000, $sformatf("UNMATCHED reads %h, not counted from zero after a test-mode reset", data));
     read_all_registers();
   endtask
 
   // ==========================================================================
+  // VALIDATIONS and UNMATCHED: directed cases
+  // ==========================================================================
+
+  // The counts that the directed cases expect, from their own stimulus
+  longint expected_validations;
+  longint expected_unmatched;
+
+  // Both counters read while no writeback is in flight
+  task automatic expect_validation_counters(string case_name);
+    bit [31:0] data;
+    next(3);
+    axi_read(ADDR_VALIDATIONS, data);
+    expect_true(data == 32'(expected_validations),
+                $sformatf("VALIDATIONS reads %0d after %s, expected %0d", data, case_name, expected_validations));
+    axi_read(ADDR_UNMATCHED, data);
+    expect_true(data == 32'(expected_unmatched),
+                $sformatf("UNMATCHED reads %0d after %s, expected %0d", data, case_name, expected_unmatched));
+  endtask
+
+  task automatic clear_validation_counters();
+    next(3);
+    axi_write(ADDR_VALIDATIONS, 32'd0);
+    axi_write(ADDR_UNMATCHED, 32'd0);
+    expected_validations = 0;
+    expected_unmatched = 0;
+  endtask
+
+  // Every pattern of writebacks on the three ports, each with or without an
+  // entry. Four lanes on four banks give entries, and the three lanes that
+  // lose bank 0 at the next edge give instructions without one. Tags are new
+  // in every round, so nothing is predicted.
+  task automatic counter_port_patterns();
+    int round;
+    round = 0;
+    for (int valid = 0; valid < 8; valid++) begin
+      for (int matched = 0; matched < 8; matched++) begin
+        bit [8:0] with_entry [LANES];
+        bit [8:0] without_entry [LANES];
+        if ((matched & ~valid) != 0) continue;
+        for (int lane = 0; lane < LANES; lane++) begin
+          with_entry[lane] = lookup(lane, make_pc(lane, 64 + lane, 13'h1400 + 8 * round + lane));
+        end
+        next();
+        for (int lane = 0; lane < LANES; lane++) begin
+          without_entry[lane] = lookup(lane, make_pc(0, 68 + lane, 13'h1404 + 8 * round + lane));
+        end
+        next(5);
+        for (int port = 0; port < PORTS; port++) begin
+          if (valid[port]) writeback(port, matched[port] ? with_entry[port] : without_entry[port + 1], 64'(round));
+        end
+        expected_validations += count_ones(4'(matched));
+        expected_unmatched += count_ones(4'(valid & ~matched));
+        next();
+        retire_all();
+        next();
+        expect_validation_counters($sformatf("writebacks on ports %03b, of which %03b hold entries", valid, matched));
+        round++;
+      end
+    end
+  endtask
+
+  // Causes of a missing entry, one at a time, beside validations of entries
+  // that were sent, mispredicted, masked by a squash and not sent
+  task automatic counter_causes();
+    bit [8:0] fill [QUEUE_DEPTH];
+    bit [8:0] late [LANES];
+    bit [8:0] rob [4];
+    bit [3:0][45:0] pcs;
+    bit [3:0][15:0] ghists;
+    bit [3:0][63:0] values;
+    int earlier;
+
+    // Full queue: six groups of four fill it, and the seventh finds it full
+    for (int step = 0; step < QUEUE_DEPTH / LANES; step++) begin
+      for (int lane = 0; lane < LANES; lane++) fill[LANES * step + lane] = lookup(lane, make_pc(lane, 72 + step, 13'h1600 + LANES * step + lane));
+      next();
+    end
+    for (int lane = 0; lane < LANES; lane++) late[lane] = lookup(lane, make_pc(lane, 80, 13'h1640 + lane));
+    next(5);
+    for (int port = 0; port < PORTS; port++) writeback(port, late[port], 64'(port));
+    next();
+    writeback(0, late[3], 3);
+    writeback(1, fill[0], 4);
+    writeback(2, fill[1], 5);
+    next();
+    expected_unmatched += 4;
+    expected_validations += 2;
+    retire_all();
+    next();
+    expect_validation_counters("lookups that found the queue full");
+
+    // Retirement: an entry freed by the retirement of the edge before finds
+    // no entry, and one retired at its own capture edge still validates
+    earlier = seen_count(SEEN_WRITEBACK_FREED_SAME_EDGE);
+    rob[0] = lookup(0, make_pc(0, 84, 13'h1660));
+    rob[1] = lookup(1, make_pc(1, 84, 13'h1661));
+    next(4);
+    retire(rob[0] + 9'd1);
+    next();
+    writeback(0, rob[0], 1);
+    writeback(1, rob[1], 2);
+    retire(rob[1] + 9'd1);
+    next();
+    expected_unmatched += 1;
+    expected_validations += 1;
+    retire_all();
+    next();
+    expect_seen(SEEN_WRITEBACK_FREED_SAME_EDGE, earlier, "a writeback whose entry retires at its own capture edge");
+    expect_validation_counters("a writeback after the retirement of its entry");
+
+    // Squash: the writeback of a squashed instruction breaks duty 3, so the
+    // duty checker is told to take exactly one
+    rob[0] = lookup(0, make_pc(0, 85, 13'h1670));
+    next(4);
+    squash(rob[0]);
+    duties.squashed_writebacks_allowed = 1;
+    next();
+    writeback(0, rob[0], 1);
+    next();
+    expected_unmatched += 1;
+    retire_all();
+    next();
+    expect_true(duties.squashed_writebacks == 1 && duties.squashed_writebacks_allowed == 0,
+                "the writeback of the squashed instruction was not presented");
+    expect_validation_counters("a writeback after the squash of its entry");
+
+    // Sent entries: four PCs, one a bank, train both components to
+    // confidence 3. Eleven rounds cover a resident context entry at
+    // confidence 7, which falls to 0 before the new tag installs.
+    for (int bank = 0; bank < BANKS; bank++) begin
+      pcs[bank] = make_pc(bank, 86, 13'h1680 + bank);
+      ghists[bank] = 0;
+      values[bank] = 64'(700 + bank);
+    end
+    repeat (11) train(4'hF, pcs, ghists, values);
+    expected_validations += 44;
+    expect_validation_counters("training of four PCs");
+
+    // Both components disabled: no bank sends, and all four validate
+    axi_write(ADDR_CTRL, 32'h3);
+    for (int lane = 0; lane < LANES; lane++) rob[lane] = lookup(lane, pcs[lane]);
+    next(4);
+    expect_true(model.ew_valid == 4'h0, "early write with both components disabled");
+    next();
+    for (int port = 0; port < PORTS; port++) writeback(port, rob[port], values[port]);
+    next();
+    writeback(0, rob[3], values[3]);
+    next();
+    expected_validations += 4;
+    retire_all();
+    next();
+    axi_write(ADDR_CTRL, 32'hF);
+
+    // A hit, a flush, a flush masked by the squash of the next edge, and a
+    // validation with predict_enable clear
+    earlier = model.counter[COUNT_FLUSHES];
+    for (int lane = 0; lane < 3; lane++) rob[lane] = lookup(lane, pcs[lane]);
+    next(4);
+    expect_true(model.ew_valid[2:0] == 3'b111, "the trained PCs were not predicted");
+    next();
+    writeback(0, rob[0], 700);
+    writeback(1, rob[1], 1);
+    writeback(2, rob[2], 2);
+    next();
+    squash(rob[2]);
+    next(2);
+    expect_true(model.fl_valid && model.fl_rob == rob[1], "the mispredicted writeback raised no flush");
+    squash(rob[1] + 9'd1);
+    next();
+    expected_validations += 3;
+    retire_all();
+    next();
+    expect_true(model.counter[COUNT_FLUSHES] == earlier + 1, "the masked mispredictions raised a flush");
+    axi_write(ADDR_CTRL, 32'hE);
+    rob[3] = lookup(3, pcs[3]);
+    next(4);
+    expect_no_ew(3, "predict_enable clear");
+    next();
+    writeback(0, rob[3], 1);
+    next();
+    expected_validations += 1;
+    retire_all();
+    next();
+    expect_validation_counters("a hit, a flush, a masked flush and an entry not sent");
+  endtask
+
+  // Three writebacks in every cycle, two with entries and one without, while
+  // both counters are written, read, wrapped and written at a read
+  task automatic counter_stream();
+    localparam int STREAM_EDGES = 160;
+    bit [8:0] first [STREAM_EDGES];
+    int ops [12];
+    int count;
+    int earlier [6];
+    earlier[0] = seen_count(SEEN_VALIDATIONS_WRITE_WINS);
+    earlier[1] = seen_count(SEEN_UNMATCHED_WRITE_WINS);
+    earlier[2] = seen_count(SEEN_VALIDATIONS_READ_RISING);
+    earlier[3] = seen_count(SEEN_UNMATCHED_READ_RISING);
+    earlier[4] = seen_count(SEEN_VALIDATIONS_WRAP);
+    earlier[5] = seen_count(SEEN_UNMATCHED_WRAP);
+    axi_write(ADDR_CTRL, 32'hE);
+    count = 0;
+    for (int step = 0; step < STREAM_EDGES + 5; step++) begin
+      if (step < STREAM_EDGES) begin
+        first[step] = lookup(0, make_pc(0, step % 64, 13'h1700 + step));
+        void'(lookup(1, make_pc(0, step % 64, 13'h1800 + step)));
+        void'(lookup(2, make_pc(1, step % 64, 13'h1900 + step)));
+        void'(lookup(3, make_pc(1, step % 64, 13'h1A00 + step)));
+      end
+      if (step >= 5 && step < STREAM_EDGES + 5) begin
+        writeback(0, first[step - 5], 64'(step));
+        writeback(1, first[step - 5] + 9'd1, 64'(step));
+        writeback(2, first[step - 5] + 9'd2, 64'(step));
+        retire(first[step - 5]);
+      end
+
+      // Register traffic, started once the writebacks flow
+      if (step == 8) begin
+        ops[0] = axi_push(1, ADDR_VALIDATIONS, 32'hFFFF_FFF0, 4'hF);
+        ops[1] = axi_push(1, ADDR_UNMATCHED, 32'hFFFF_FFF8, 4'hF);
+        ops[2] = axi_push(0, ADDR_VALIDATIONS, 0, 0);
+        ops[3] = axi_push(0, ADDR_UNMATCHED, 0, 0, 2, 0, 0);
+        ops[4] = axi_push(0, ADDR_VALIDATIONS, 0, 0, 0, 0, 3);
+        ops[5] = axi_push(0, ADDR_UNMATCHED, 0, 0);
+      end
+      if (step == 60) begin
+        ops[6] = axi_push(1, ADDR_VALIDATIONS, 32'h0000_AB00, 4'b0010);
+        ops[7] = axi_push(0, ADDR_VALIDATIONS, 0, 0);
+        ops[8] = axi_push(1, ADDR_UNMATCHED, 32'h1234_5678, 4'b1001, 1, 0, 0);
+        ops[9] = axi_push(0, ADDR_UNMATCHED, 0, 0, 1, 0, 0);
+        ops[10] = axi_push(0, ADDR_VALIDATIONS, 0, 0);
+        ops[11] = axi_push(0, ADDR_UNMATCHED, 0, 0);
+      end
+      next();
+    end
+    retire_all();
+    next(2);
+    for (int index = 0; index < 12; index++) axi_wait(ops[index]);
+    axi_write(ADDR_CTRL, 32'hF);
+    expect_true(op_data[ops[4]] < 32'h0000_0100 && op_data[ops[5]] < 32'h0000_0100,
+                $sformatf("VALIDATIONS and UNMATCHED read %h and %h, not wrapped from FFFFFFF0 and FFFFFFF8",
+                          op_data[ops[4]], op_data[ops[5]]));
+    expect_seen(SEEN_VALIDATIONS_WRITE_WINS, earlier[0], "a VALIDATIONS write at the edge of an increment");
+    expect_seen(SEEN_UNMATCHED_WRITE_WINS, earlier[1], "an UNMATCHED write at the edge of an increment");
+    expect_seen(SEEN_VALIDATIONS_READ_RISING, earlier[2], "a VALIDATIONS read at the edge of an increment");
+    expect_seen(SEEN_UNMATCHED_READ_RISING, earlier[3], "an UNMATCHED read at the edge of an increment");
+    expect_seen(SEEN_VALIDATIONS_WRAP, earlier[4], "VALIDATIONS wrapping");
+    expect_seen(SEEN_UNMATCHED_WRAP, earlier[5], "UNMATCHED wrapping");
+  endtask
+
+  // The sum of both rises equals the writebacks captured between two pairs
+  // of samples only when no writeback is in flight at either pair
+  task automatic counter_sum_rule();
+    bit [31:0] validated [2];
+    bit [31:0] unmatched [2];
+    longint captured;
+    next(3);
+    axi_read(ADDR_VALIDATIONS, validated[0]);
+    axi_read(ADDR_UNMATCHED, unmatched[0]);
+    captured = captured_writebacks;
+    core.build_program();
+    core.lane_percent = 100;
+    core.lane_mask_random = 1;
+    core.writeback_percent = 70;
+    core.skip_age = 10;
+    core.max_inflight = 160;
+    core.squash_delay_min = 1;
+    core.squash_delay_max = 2;
+    core.random_squash_permille = 20;
+    start_core();
+    next(600);
+    drain_core();
+    captured = captured_writebacks - captured;
+    axi_read(ADDR_VALIDATIONS, validated[1]);
+    axi_read(ADDR_UNMATCHED, unmatched[1]);
+    $display("AXI: %0d writebacks captured between quiet samples, VALIDATIONS rose by %0d and UNMATCHED by %0d",
+             captured, validated[1] - validated[0], unmatched[1] - unmatched[0]);
+    expect_true(longint'(validated[1] - validated[0]) + longint'(unmatched[1] - unmatched[0]) == captured,
+                $sformatf("VALIDATIONS and UNMATCHED rose by %0d together, but %0d writebacks were captured",
+                          longint'(validated[1] - validated[0]) + longint'(unmatched[1] - unmatched[0]), captured));
+    expect_true(validated[1] != validated[0] && unmatched[1] != unmatched[0],
+                "VALIDATIONS or UNMATCHED did not rise under core traffic");
+  endtask
+
+  // ==========================================================================
   // Run axi: registers, strobes, errors and requests that meet
   // ==========================================================================
 
@@ -1265,12 +1717,12 @@
     int ops [4];
     bit [7:0] unmapped [10];
     int earlier;
-    unmapped = '{8'h0C, 8'h2C, 8'h30, 8'hFC, 8'h01, 8'h02, 8'h03, 8'h11, 8'h29, 8'h80};
+    unmapped = '{8'h0C, 8'h34, 8'h38, 8'hFC, 8'h01, 8'h02, 8'h03, 8'h11, 8'h2D, 8'h32};
     power_up(10);
 
     // Reset values
     read_all_registers();
-    expect_true(op_data[op_count - 1] == 0 && op_data[op_count - 10] == 32'hF, "reset values read back wrong");
+    expect_true(op_data[op_count - 1] == 0 && op_data[op_count - 3 - COUNTERS] == 32'hF, "reset values read back wrong");
 
     // CTRL and THRESH under every strobe pattern
     for (int strobe = 0; strobe < 16; strobe++) begin
@@ -1301,6 +1753,26 @@
     read_all_registers();
     expect_seen(SEEN_SLVERR, earlier, "SLVERR responses");
 
+    // VALIDATIONS and UNMATCHED answer OKAY, and every word from 0x34 up is unmapped
+    for (int index = 0; index < 2; index++) begin
+      bit [7:0] addr;
+      bit [31:0] value;
+      addr = (index == 0) ? ADDR_VALIDATIONS : ADDR_UNMATCHED;
+      value = 32'h0000_1234 << index;
+      axi_write(addr, value, 4'hF);
+      expect_true(op_resp[op_count - 1] == RESP_OKAY, $sformatf("write of %h did not return OKAY", addr));
+      axi_read(addr, data);
+      expect_true(op_resp[op_count - 1] == RESP_OKAY && data == value,
+                  $sformatf("read of %h returned %h with response %b, expected %h with OKAY", addr, data, op_resp[op_count - 1], value));
+    end
+    for (int addr = 8'h34; addr <= 8'hFC; addr += 4) begin
+      axi_read(8'(addr), data);
+      expect_true(op_resp[op_count - 1] == RESP_SLVERR && data == 0, $sformatf("read of %h did not return SLVERR", addr));
+      axi_write(8'(addr), 32'hFFFF_FFFF, 4'hF);
+      expect_true(op_resp[op_count - 1] == RESP_SLVERR, $sformatf("write of %h did not return SLVERR", addr));
+    end
+    read_all_registers();
+
     // Address before data, data before address, and slow response handshakes
     ops[0] = axi_push(1, ADDR_THRESH, 32'h0000_0201, 4'hF, 3, 0, 0);
     axi_wait(ops[0]);
@@ -1351,6 +1823,16 @@
     while (write_busy || read_busy || write_queue.size() > 0 || read_queue.size() > 0) next();
     drain_core();
     read_all_registers();
+
+    // VALIDATIONS and UNMATCHED, with the tables trained from zero and the queue empty
+    axi_write(ADDR_CTRL, 32'hF);
+    axi_write(ADDR_THRESH, 32'h0000_0303);
+    counter_sum_rule();
+    clear_validation_counters();
+    counter_port_patterns();
+    counter_causes();
+    counter_stream();
+    read_all_registers();
   endtask
 
   // ==========================================================================
@@ -2233,31 +2715,48 @@
     endcase
   endfunction
 
+  // Vectors written by the reference model of release 1.1 answer SLVERR at
+  // 0x2C and 0x30. Those responses are left to the bench's own reference,
+  // which compares them in every cycle.
+  function automatic bit release_1_1_response(int field, int base);
+    bit write_new;
+    bit read_new;
+    write_new = model.aw_addr == ADDR_VALIDATIONS || model.aw_addr == ADDR_UNMATCHED;
+    read_new = model.ar_addr == ADDR_VALIDATIONS || model.ar_addr == ADDR_UNMATCHED;
+    if (field == 16) return model.bvalid && write_new && vector_words[base + 40 + 16][1:0] == RESP_SLVERR;
+    if (field == 19 || field == 20) return model.rvalid && read_new && vector_words[base + 40 + 20][1:0] == RESP_SLVERR;
+    return 0;
+  endfunction
+
   task automatic run_model_vectors();
     string names [21];
+    string vector_file;
     int    file;
     int    lines;
     int    compared;
+    int    left_to_reference;
     int    vector_mismatches;
     names = '{"lk_ready", "axi_phase", "ew_valid", "ew_ptag[0]", "ew_ptag[1]", "ew_ptag[2]", "ew_ptag[3]",
               "ew_value[0]", "ew_value[1]", "ew_value[2]", "ew_value[3]", "fl_valid", "fl_rob",
               "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp", "s_axi_arready",
               "s_axi_rvalid", "s_axi_rdata", "s_axi_rresp"};
-    file = $fopen(VECTOR_FILE, "r");
+    if (!$value$plusargs("vectors=%s", vector_file)) vector_file = VECTOR_FILE;
+    file = $fopen(vector_file, "r");
     if (file == 0) begin
-      fail($sformatf("%s is missing, so the model vectors were not run", VECTOR_FILE));
+      fail($sformatf("%s is missing, so the model vectors were not run", vector_file));
       return;
     end
     $fclose(file);
     foreach (vector_words[index]) vector_words[index] = '1;
-    $readmemh(VECTOR_FILE, vector_words);
+    $readmemh(vector_file, vector_words);
     lines = 0;
     while (lines < VECTOR_LINES && vector_words[lines * VECTOR_FIELDS + VECTOR_FIELDS - 1] !== '1) lines++;
     if (lines < 100) begin
-      fail($sformatf("%s holds %0d complete lines", VECTOR_FILE, lines));
+      fail($sformatf("%s holds %0d complete lines", vector_file, lines));
       return;
     end
     compared = 0;
+    left_to_reference = 0;
     vector_mismatches = 0;
     duties.core_resets_with_block = 1;
     for (int line = 0; line < lines; line++) begin
@@ -2294,7 +2793,9 @@
       next();
       mask = vector_words[base + 61];
       for (int field = 0; field < 21; field++) begin
-        if (mask[field]) begin
+        if (mask[field] && release_1_1_response(field, base)) begin
+          left_to_reference++;
+        end else if (mask[field]) begin
           compared++;
           if (vector_output(field) !== vector_words[base + 40 + field]) begin
             vector_mismatches++;
@@ -2306,7 +2807,8 @@
         end
       end
     end
-    $display("MODEL VECTORS: %0d lines, %0d defined outputs compared, %0d mismatches", lines, compared, vector_mismatches);
+    $display("MODEL VECTORS: %s, %0d lines, %0d defined outputs compared, %0d mismatches, %0d responses of release 1.1 at 0x2C and 0x30 left to the reference",
+             vector_file, lines, compared, vector_mismatches, left_to_reference);
     if (vector_mismatches > 0) fail($sformatf("%0d outputs differ from the model vectors", vector_mismatches));
     if (compared == 0) fail("no defined output in the model vectors");
   endtask
@@ -2337,6 +2839,8 @@
     $display("RUN %s: sent %0d, flushes %0d, queue peak %0d of %0d, writebacks checked %0d, retirements checked %0d",
              test_name, model.sent_total, model.flush_total, model.occupancy_peak, QUEUE_DEPTH,
              duties.checked_writebacks, duties.checked_retirements);
+    $display("RUN %s: VALIDATIONS sampled %0d times with %0d rises checked, UNMATCHED sampled %0d times with %0d rises checked",
+             test_name, watch_samples[0], watch_pairs[0], watch_samples[1], watch_pairs[1]);
     if (mismatches > 0 || failures > 0 || duties.violations > 0) begin
       $display("BENCH FAIL");
       $error("run %s failed", test_name);
