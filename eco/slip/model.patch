diff -ru a/model/cpr_model.py b/model/cpr_model.py
--- a/model/cpr_model.py	2026-12-21 17:09:01.631364794 +0000
+++ b/model/cpr_model.py	2026-12-21 17:09:01.639224069 +0000
@@ -33,6 +33,8 @@
 
 STATUS_COLLISION = 1
 STATUS_BAD_OPCODE = 2
+STATUS_PILOT_SLIP = 4
+SLIP_LATENCY = 15
 
 POINTS = {
     0: [(i, q) for i in (-49, 49) for q in (-49, 49)],
@@ -151,6 +153,11 @@
     phase_trace holds (cycle, kind, U after the slot) for every accepted slot, with kind
     "block", "packet" or "empty". An entry appears once the following slot has arrived,
     and reset removes the entries of the slots that it discards.
+
+    Unlike the other registers, STATUS.pilot_slip follows the pipeline rather than slot
+    order. A block presented in cycle s sets it at the edge that ends cycle
+    s + SLIP_LATENCY, a write of 1 to bit 2 clears it at the edge after its packet, and a
+    set wins over a clear at the same edge.
     """
 
     def __init__(self, num_phases=None):
@@ -181,6 +188,9 @@
         self.pilot_len = 0
         self.control = 1
         self.status = 0
+        self.pilot_slip = False
+        self._slip_edges = deque()
+        self._slip_clear = False
         self.phase = 0
         self.positions = None
         self.previous_word = 0
@@ -212,6 +222,17 @@
             self._flush()
             return outputs
 
+        # pilot slip flag at this cycle's edge
+        set_now = False
+        while self._slip_edges and self._slip_edges[0] <= cycle:
+            self._slip_edges.popleft()
+            set_now = True
+        if set_now:
+            self.pilot_slip = True
+        elif self._slip_clear:
+            self.pilot_slip = False
+        self._slip_clear = False
+
         # a table write lands one cycle after its packet, unless reset is low then
         if self._pending_write is not None:
             table, address, data = self._pending_write
@@ -366,6 +387,8 @@
             self.control = value & 1
         elif address == STATUS:
             self.status &= ~value & 3
+            if value & STATUS_PILOT_SLIP:
+                self._slip_clear = True
 
     def _read_register(self, address):
         if address == PATTERN_LEN:
@@ -375,7 +398,7 @@
         if address == CONTROL:
             return self.control
         if address == STATUS:
-            return self.status
+            return self.status | (STATUS_PILOT_SLIP if self.pilot_slip else 0)
         if address == PHASE:
             return self.phase
         if address == INFO:
@@ -408,7 +431,11 @@
         if slot.pilot is not None and slot.pilot_enable:
             quadrants, entry = slot.pilot
             sector = (entry - quadrants[best]) & 3
-            self.phase = (step + sector * self.num_phases) % self.turn
+            anchored = (step + sector * self.num_phases) % self.turn
+            stepped = (self.phase + self.unwrap_step(step, self.phase)) % self.turn
+            if anchored != stepped:
+                self._slip_edges.append(slot.cycle + SLIP_LATENCY)
+            self.phase = anchored
         else:
             delta = self.unwrap_step(step, self.phase)
             self.phase = (self.phase + delta) % self.turn
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-21 17:09:01.639364794 +0000
+++ b/model/test_model.py	2026-12-21 17:09:01.645058355 +0000
@@ -298,6 +298,170 @@
             assert worst_error(bench, blocks) <= 1
 
 
+# pilot slip flag: one pilot in lane 0 of every block, each block a frame start on entry 0
+
+SLIP_ENTRY = 2
+STATUS_MASK = (1 << 64) - 1
+
+
+def slip_bench(pilot_enable=1):
+    bench = Bench(16)
+    bench.packet(1, 0, 15)
+    bench.packet(1, 2, pilot_enable)
+    bench.packet(3, 0, 0x4)
+    bench.packet(5, 0, SLIP_ENTRY)
+    return bench
+
+
+def pilot_block(bench, rng, degrees):
+    points = [rng.choice(POINTS[0]) for _ in range(16)]
+    points[0] = QUADRANT_POINTS[SLIP_ENTRY]
+    cycle = bench.cycle
+    bench.block(receive(points, math.radians(degrees)), 1, points)
+    return cycle
+
+
+def idle_until(bench, cycle):
+    assert bench.cycle <= cycle, (bench.cycle, cycle)
+    bench.idle(cycle - bench.cycle)
+
+
+def read_status(bench):
+    cycle = bench.cycle
+    bench.packet(2, 3)
+    return cycle
+
+
+def responses_of(bench, cycles):
+    bench.drain()
+    values = []
+    for cycle in cycles:
+        out = bench.outputs[cycle + LATENCY]
+        assert out["dm_config"] == 1, cycle
+        values.append(out["dm_data"])
+    return values
+
+
+def test_pilot_slip():
+    rng = random.Random(14)
+
+    # a quarter-turn jump on a pilot block: reads from s + 13 to s + 16, then clears
+    # around the set edge at s + 13, s + 14 and s + 15
+    bench = slip_bench()
+    for _ in range(3):
+        pilot_block(bench, rng, 11.25)
+    bench.idle(2)
+    reads = [read_status(bench)]
+    slip = pilot_block(bench, rng, 101.25)
+    idle_until(bench, slip + 13)
+    reads += [read_status(bench) for _ in range(4)]
+    degrees = 101.25
+    for offset in (13, 14, 15):
+        bench.packet(1, 3, 4)
+        reads.append(read_status(bench))
+        degrees += 90.0
+        slip = pilot_block(bench, rng, degrees)
+        idle_until(bench, slip + offset)
+        bench.packet(1, 3, 4)
+        idle_until(bench, slip + 20)
+        reads.append(read_status(bench))
+    assert responses_of(bench, reads) == [0, 0, 0, 4, 4, 0, 4, 0, 4, 0, 0]
+    assert bench.phase_of(slip) == (-round(degrees / 5.625)) % 64
+
+    # bit 2 and bits [1:0] are cleared only by their own bits, and other registers clear nothing
+    bench = slip_bench()
+    pilot_block(bench, rng, 0.0)
+    slip = pilot_block(bench, rng, 90.0)
+    bench.packet(9, 0)
+    idle_until(bench, slip + 15)
+    reads = [read_status(bench)]
+    bench.packet(1, 3, STATUS_MASK & ~4)
+    reads.append(read_status(bench))
+    bench.packet(9, 0)
+    for address in (0, 2, 4, 5, 6):
+        bench.packet(1, address, 4 if address != 2 else 5)
+    bench.packet(1, 3, 0)
+    reads.append(read_status(bench))
+    bench.packet(1, 3, 4)
+    reads.append(read_status(bench))
+    assert responses_of(bench, reads) == [6, 4, 6, 2]
+
+    # lone blocks 7 test phases apart agree with their pilots over more than a full turn
+    bench = slip_bench()
+    for index in range(12):
+        slip = pilot_block(bench, rng, 1.0 + 7 * 5.625 * index)
+        bench.idle()
+    idle_until(bench, slip + 15)
+    reads = [read_status(bench)]
+    assert responses_of(bench, reads) == [0]
+    assert bench.phase_of(slip) == (-7 * 11) % 64
+
+    # pilots off across the jump set nothing, and the first pilot after they return does
+    bench = slip_bench(pilot_enable=0)
+    pilot_block(bench, rng, 11.25)
+    off = pilot_block(bench, rng, 101.25)
+    idle_until(bench, off + 15)
+    reads = [read_status(bench)]
+    bench.packet(1, 2, 1)
+    slip = pilot_block(bench, rng, 101.25)
+    idle_until(bench, slip + 15)
+    reads.append(read_status(bench))
+    assert responses_of(bench, reads) == [0, 4]
+
+    # CONTROL written behind a block in flight leaves that block's use of its pilot
+    bench = slip_bench()
+    pilot_block(bench, rng, 11.25)
+    slip = pilot_block(bench, rng, 101.25)
+    bench.packet(1, 2, 0)
+    idle_until(bench, slip + 15)
+    reads = [read_status(bench)]
+    bench.packet(1, 3, 4)
+    bench.packet(1, 2, 1)
+    pilot_block(bench, rng, 101.25)
+    bench.packet(1, 2, 0)
+    off = pilot_block(bench, rng, 191.25)
+    bench.packet(1, 2, 1)
+    idle_until(bench, off + 15)
+    reads.append(read_status(bench))
+    assert responses_of(bench, reads) == [4, 0]
+
+    # Reset clears the flag and drops the slips in flight. Every block slips, a read
+    # leaves before reset, reset is low from cycle x, and a read follows in the first
+    # cycle after it.
+    for length in (1, 3):
+        bench = slip_bench()
+        degrees = 0.0
+        for _ in range(20):
+            pilot_block(bench, rng, degrees)
+            degrees += 90.0
+        reads = [read_status(bench)]
+        for _ in range(19):
+            pilot_block(bench, rng, degrees)
+            degrees += 90.0
+        bench.reset(length)
+        reads += [read_status(bench), read_status(bench)]
+        bench.idle(20)
+        reads.append(read_status(bench))
+        assert responses_of(bench, reads) == [4, 0, 0, 0], length
+
+    # A lone slip 12 to 15 cycles ahead of the first low cycle would set the flag at the
+    # edge that ends that cycle or later, and one 16 cycles ahead sets it an edge earlier.
+    # Reads in the first two cycles after reset and a later one all see it clear.
+    for length in (1, 3):
+        for ahead in (12, 13, 14, 15, 16):
+            bench = slip_bench()
+            for _ in range(3):
+                pilot_block(bench, rng, 11.25)
+            slip = pilot_block(bench, rng, 101.25)
+            while bench.cycle < slip + ahead:
+                pilot_block(bench, rng, 101.25)
+            bench.reset(length)
+            reads = [read_status(bench), read_status(bench)]
+            bench.idle(20)
+            reads.append(read_status(bench))
+            assert responses_of(bench, reads) == [0, 0, 0], (length, ahead)
+
+
 def test_pattern_sequencer():
     rng = random.Random(8)
     for length in (1, 5, 15, 16, 17, 40, 257):
