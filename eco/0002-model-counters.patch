# ============================================================================
# 0002-model-counters.patch
# Reference model: VALIDATIONS and UNMATCHED counters
# ============================================================================

--- a/model/vpu_model.py
+++ b/model/vpu_model.py
@@ -40,6 +40,8 @@
     0x20: "queue_full",
     0x24: "bank_conflicts",
     0x28: "train_drops",
+    0x2C: "validations",
+    0x30: "unmatched",
 }
 CTRL_RESET = 0x0000000F
 THRESH_RESET = 0x00000303
@@ -438,7 +440,7 @@
         stage1 = self.stage1_next(requests, read_words)
         stage2 = self.stage2_next(squash)
         allocation = self.allocate(squash, csr)
-        validation, frees, hits = self.validate_read()
+        validation, frees, hits, unmatched = self.validate_read()
         flush = self.select_flush()
         updates = self.form_updates(csr)
         entering, drops, writes = self.write_buffers()
@@ -451,6 +453,8 @@
             "hits": hits,
             "flushes": flush[0],
             "train_drops": drops,
+            "validations": sum(1 for record in validation if record is not None),
+            "unmatched": unmatched,
         }
         axi_write = self.csr_write_request()
 
@@ -635,6 +639,7 @@
         validation = [None] * PORTS
         frees = set()
         hits = 0
+        unmatched = 0
         for port, writeback in enumerate(stage.writebacks):
             if writeback is None:
                 continue
@@ -642,6 +647,7 @@
                        if entry is not None and entry.rob == writeback.rob]
             assert len(matches) <= 1, "two valid queue entries with one ROB index"
             if not matches:
+                unmatched += 1
                 continue
             index = matches[0]
             entry = self.queue[index]
@@ -667,7 +673,7 @@
                 frees.add(index)
             if stage.retire is not None and older(entry.rob, stage.retire):
                 frees.add(index)
-        return validation, frees, hits
+        return validation, frees, hits, unmatched
 
     # Oldest uncovered mismatch, cycle 1 to 2
     def select_flush(self):
--- a/model/test_vpu_model.py
+++ b/model/test_vpu_model.py
@@ -606,13 +606,311 @@
     bench = Bench()
     bench.reset_and_walk()
     assert axi_write(bench, 0x08, 0xFFFFFFFF)[1] == 2
-    assert axi_write(bench, 0x2C, 0x1)[1] == 2
+    assert axi_write(bench, 0x34, 0x1)[1] == 2
+    assert axi_write(bench, 0x2C, 0x1)[1] == 0
+    assert axi_write(bench, 0x30, 0x2)[1] == 0
     assert axi_write(bench, 0x04, 0xFFFFFFFF, 0x2)[1] == 0
+    assert axi_read(bench, 0x2C)[1:] == (1, 0)
+    assert axi_read(bench, 0x30)[1:] == (2, 0)
+    assert axi_read(bench, 0x34)[1:] == (0, 2)
     assert bench.model.csr.thresh == 0x0703
     assert bench.model.walk_done
 
 
 # ----------------------------------------------------------------------------
+# Validation counters
+# ----------------------------------------------------------------------------
+
+def writeback_counters(bench):
+    counters = bench.model.csr.counters
+    return counters["validations"], counters["unmatched"]
+
+
+def make_entries(bench, robs, sent_bank=None):
+    if sent_bank is not None:
+        bench.set_row(sent_bank, 4, last=10, stride=1, pc_tag=7, stride_confidence=7)
+    bench.step(lanes=[(bank, make_pc(bank, 4, 7), 0, bank, rob) for bank, rob in enumerate(robs)])
+    bench.idle(5)
+    assert {entry.rob for entry in bench.entries()} >= set(robs)
+
+
+def count_isolated(bench, writebacks, **signals):
+    before = writeback_counters(bench)
+    bench.step(writebacks=writebacks, **signals)
+    bench.step()
+    assert writeback_counters(bench) == before
+    bench.step()
+    after = writeback_counters(bench)
+    return after[0] - before[0], after[1] - before[1]
+
+
+def axi_read(bench, address):
+    while not bench.out["axi_phase"]:
+        bench.step()
+    signals = {"s_axi_arvalid": 1, "s_axi_araddr": address, "s_axi_rready": 1}
+    while True:
+        ready = bench.out["s_axi_arready"]
+        bench.step(**signals)
+        bench.step(**signals)
+        if ready:
+            break
+    sample_edge = bench.edge
+    out = bench.step(s_axi_rready=1)
+    bench.step(s_axi_rready=1)
+    return sample_edge, out["s_axi_rdata"], out["s_axi_rresp"]
+
+
+def test_validations_and_unmatched_per_edge():
+    bench = Bench()
+    bench.reset_and_walk()
+    make_entries(bench, [0x40, 0x41, 0x42, 0x43], sent_bank=0)
+    assert bench.entry_of(0x40).sent and not bench.entry_of(0x41).sent
+
+    # Sent and unsent entries validate alike, from 0 to 3 of each per edge
+    edges = [
+        ([(0, 0x40, 99), (1, 0x41, 0), (2, 0x42, 0)], (3, 0)),
+        ([], (0, 0)),
+        ([(0, 0x43, 0), (1, 0x40, 0), (2, 0x70, 0)], (1, 2)),
+        ([(0, 0x71, 0), (1, 0x72, 0), (2, 0x73, 0)], (0, 3)),
+        ([(2, 0x74, 0)], (0, 1)),
+    ]
+    first = bench.edge + 1
+    totals = {bench.edge: writeback_counters(bench)}
+    for writebacks, _ in edges + [([], None)] * 2:
+        bench.step(writebacks=writebacks)
+        totals[bench.edge] = writeback_counters(bench)
+    for offset, (_, expected) in enumerate(edges):
+        capture = first + offset
+        before, after = totals[capture + 1], totals[capture + 2]
+        rise = (after[0] - before[0], after[1] - before[1])
+        assert rise == expected, "capture edge {}".format(capture)
+    assert bench.model.csr.counters["hits"] == 0
+
+
+def test_validation_with_squash_or_retirement_of_the_same_edge():
+    bench = Bench()
+    bench.reset_and_walk()
+
+    # The squash removes the flush candidate, not the validation
+    make_entries(bench, [0x80, 0x81], sent_bank=0)
+    assert count_isolated(bench, [(0, 0x80, 99)], squash=0x80) == (1, 0)
+    assert bench.model.csr.counters["flushes"] == 0
+    assert count_isolated(bench, [(0, 0x81, 0)]) == (0, 1)
+
+    # Retirement of the same edge, then a writeback of an entry it freed
+    make_entries(bench, [0x90, 0x91, 0x92])
+    assert count_isolated(bench, [(0, 0x90, 0), (1, 0x92, 0)], retire=0x92) == (2, 0)
+    assert count_isolated(bench, [(0, 0x91, 0)]) == (0, 1)
+
+
+def lost_to_bank_conflict(bench):
+    bench.step(lanes=[(0, make_pc(1, 2, 3), 0, 0, 0x10), (1, make_pc(1, 5, 3), 0, 1, 0x11)])
+    bench.idle(5)
+    return 0x11
+
+
+def lost_to_full_queue(bench):
+    for index in range(DEPTH // 4):
+        bench.step(lanes=[(bank, make_pc(bank, index, 3), 0, bank, 4 * index + bank)
+                          for bank in range(4)])
+    bench.step(lanes=[(0, make_pc(0, 60, 3), 0, 0, 0x100)])
+    bench.idle(5)
+    assert bench.model.csr.counters["queue_full"] == 1
+    return 0x100
+
+
+def lost_before_walk_end(bench):
+    bench.reset()
+    while bench.edge < bench.release + 126:
+        bench.step()
+    bench.step(lanes=[(0, make_pc(0, 1, 3), 0, 0, 0x20)])
+    bench.idle(5)
+    return 0x20
+
+
+def lost_to_killed_lookup(bench):
+    bench.step(lanes=[(0, make_pc(0, 1, 3), 0, 0, 0x30)])
+    bench.step(squash=0x30)
+    bench.idle(5)
+    return 0x30
+
+
+def lost_at_reset(bench):
+    bench.step(lanes=[(0, make_pc(0, 1, 3), 0, 0, 0x35)])
+    bench.idle(5)
+    assert bench.entry_of(0x35) is not None
+    bench.reset_and_walk()
+    return 0x35
+
+
+def never_looked_up(bench):
+    return 0x1AA
+
+
+@pytest.mark.parametrize("cause", [lost_to_bank_conflict, lost_to_full_queue, lost_before_walk_end,
+                                   lost_to_killed_lookup, lost_at_reset, never_looked_up])
+def test_unmatched_causes(cause):
+    bench = Bench()
+    bench.reset_and_walk()
+    rob = cause(bench)
+    while not bench.model.walk_done:
+        bench.step()
+    assert bench.entry_of(rob) is None
+    assert count_isolated(bench, [(1, rob, 0)]) == (0, 1)
+
+
+def test_counter_write_wins_over_writeback_count():
+    bench = Bench()
+    bench.reset_and_walk()
+    make_entries(bench, [0x40, 0x41, 0x42, 0x43])
+    while not bench.out["axi_phase"]:
+        bench.step()
+    write = {"s_axi_awvalid": 1, "s_axi_awaddr": 0x2C, "s_axi_wvalid": 1,
+             "s_axi_wdata": 0x1000, "s_axi_wstrb": 0xF, "s_axi_bready": 1}
+
+    # Writebacks of the handshake edge X are counted at X+2, the write edge
+    bench.step(writebacks=[(0, 0x40, 0), (1, 0x41, 0), (2, 0x50, 0)], **write)
+    bench.step(writebacks=[(0, 0x42, 0), (1, 0x51, 0)], s_axi_bready=1)
+    bench.step(s_axi_bready=1)
+    assert writeback_counters(bench) == (0x1000, 1)
+    assert bench.out["s_axi_bvalid"] == 1 and bench.out["s_axi_bresp"] == 0
+    bench.step(s_axi_bready=1)
+    assert writeback_counters(bench) == (0x1001, 2)
+
+    # Byte strobes on UNMATCHED, the increment of the write edge lost
+    while not (bench.out["axi_phase"] and bench.out["s_axi_awready"]):
+        bench.step(s_axi_bready=1)
+    write = {"s_axi_awvalid": 1, "s_axi_awaddr": 0x30, "s_axi_wvalid": 1,
+             "s_axi_wdata": 0x12345678, "s_axi_wstrb": 0x2, "s_axi_bready": 1}
+    bench.step(writebacks=[(0, 0x52, 0), (1, 0x53, 0), (2, 0x43, 0)], **write)
+    bench.step(s_axi_bready=1)
+    bench.step(s_axi_bready=1)
+    assert writeback_counters(bench) == (0x1002, 0x5602)
+    bench.idle(2)
+    assert writeback_counters(bench) == (0x1002, 0x5602)
+
+
+def test_writeback_counters_wrap():
+    bench = Bench()
+    bench.reset_and_walk()
+    axi_write(bench, 0x2C, 0xFFFFFFFE)
+    axi_write(bench, 0x30, 0xFFFFFFFF)
+    make_entries(bench, [0x40, 0x41, 0x42])
+    count_isolated(bench, [(0, 0x40, 0), (1, 0x41, 0), (2, 0x42, 0)])
+    assert writeback_counters(bench) == (1, 0xFFFFFFFF)
+    count_isolated(bench, [(0, 0x60, 0), (1, 0x61, 0), (2, 0x62, 0)])
+    assert writeback_counters(bench) == (1, 2)
+
+
+def test_read_samples_before_the_writeback_count():
+    bench = Bench()
+    bench.reset_and_walk()
+    count_isolated(bench, [(0, 0x60, 0)])
+    while not bench.out["axi_phase"]:
+        bench.step()
+    signals = {"s_axi_arvalid": 1, "s_axi_araddr": 0x30, "s_axi_rready": 1}
+
+    # Writebacks of the handshake edge X are counted at X+2, where the read samples
+    bench.step(writebacks=[(0, 0x61, 0), (1, 0x62, 0)], **signals)
+    bench.step(s_axi_rready=1)
+    out = bench.step(s_axi_rready=1)
+    assert (out["s_axi_rvalid"], out["s_axi_rdata"], out["s_axi_rresp"]) == (1, 1, 0)
+    assert writeback_counters(bench) == (0, 3)
+
+
+def test_reset_clears_writeback_counters():
+    bench = Bench()
+    bench.reset_and_walk()
+    count_isolated(bench, [(0, 0x60, 0), (1, 0x61, 0)])
+    assert writeback_counters(bench) == (0, 2)
+    traffic = [(0, 0x62, 0), (1, 0x63, 0), (2, 0x64, 0)]
+
+    # Writebacks on every edge of the reset, A included
+    start = None
+    for _ in range(8):
+        out = bench.step(writebacks=traffic, rst_n=0)
+        if start is None and out["lk_ready"] == 0:
+            start = bench.edge
+    assert start is not None
+    release = None
+    while release is None:
+        out = bench.step(writebacks=traffic)
+        if out["lk_ready"] == 1:
+            release = bench.edge
+        else:
+            assert writeback_counters(bench) == (0, 0)
+
+    # Captured again from R+1, counted in UNMATCHED from R+3
+    bench.step(writebacks=traffic)
+    assert writeback_counters(bench) == (0, 0)
+    bench.step()
+    assert writeback_counters(bench) == (0, 0)
+    bench.step()
+    assert bench.edge == release + 3
+    assert writeback_counters(bench) == (0, 3)
+
+
+def test_counter_sum_between_quiet_samples():
+    bench = Bench()
+    bench.reset_and_walk()
+    robs = list(range(0x40, 0x48))
+    make_entries(bench, robs[0:4])
+    make_entries(bench, robs[4:8])
+
+    # Samples taken while no writeback is in flight
+    first_validations = axi_read(bench, 0x2C)[1]
+    first_unmatched = axi_read(bench, 0x30)[1]
+    captured = 0
+    for index in range(4):
+        writebacks = [(0, robs[2 * index], 0), (1, robs[2 * index + 1], 0), (2, 0x80 + index, 0)]
+        bench.step(writebacks=writebacks)
+        captured += len(writebacks)
+    bench.idle(2)
+    second_validations = axi_read(bench, 0x2C)[1]
+    second_unmatched = axi_read(bench, 0x30)[1]
+    assert second_validations - first_validations == 8
+    assert second_unmatched - first_unmatched == 4
+    first_sum = first_validations + first_unmatched
+    assert second_validations + second_unmatched - first_sum == captured
+
+    # A writeback in flight between the two samples of a pair is missed by the sum
+    validations_edge, third_validations = axi_read(bench, 0x2C)[:2]
+    bench.step(writebacks=[(0, 0x90, 0)])
+    unmatched_edge, third_unmatched = axi_read(bench, 0x30)[:2]
+    assert unmatched_edge - validations_edge >= 6
+    assert (third_validations + third_unmatched) - (second_validations + second_unmatched) == 1
+    assert third_unmatched == second_unmatched + 1
+
+
+def test_every_captured_writeback_counted_once(monkeypatch):
+    seen = {"edges": 0, "validations": 0, "unmatched": 0}
+
+    class Checked(gen_vectors.VpuModel):
+
+        def __init__(self, **options):
+            super().__init__(**options)
+            self.captures = []
+
+        def step(self, inputs):
+            outputs = super().step(inputs)
+            history = self.captures
+            history.append((inputs.get("vl_valid", 0), outputs["lk_ready"]))
+            if len(history) >= 3 and history[-3][1] == 1 and history[-2][1] == 1:
+                captured = bin(history[-2][0]).count("1")
+                counted = self.counts["validations"] + self.counts["unmatched"]
+                assert counted == captured, "edge {}".format(len(history) - 1)
+                seen["edges"] += 1
+                seen["validations"] += self.counts["validations"]
+                seen["unmatched"] += self.counts["unmatched"]
+            return outputs
+
+    monkeypatch.setattr(gen_vectors, "VpuModel", Checked)
+    gen_vectors.run()
+    assert seen["edges"] > 3500
+    assert seen["validations"] > 1000 and seen["unmatched"] > 1000
+
+
+# ----------------------------------------------------------------------------
 # Vector file
 # ----------------------------------------------------------------------------
 
