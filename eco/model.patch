diff --git a/model/array.py b/model/array.py
index d7a5ac4..7752672 100644
--- a/model/array.py
+++ b/model/array.py
@@ -5,6 +5,8 @@ SOURCE_COUNT = 10
 HALF_WORDS = 128
 BLOCK_BEATS = 256
 SELECT_NONE = 15
+STALL_LIMIT = 0xFFFF
+RESET_SYNC_EDGES = 2
 
 EMPTY, FILLING, FULL, DRAINING = range(4)
 
@@ -13,6 +15,7 @@ HSTATUS = 0x000
 CTRL = 0x010
 STATUS = 0x014
 PE_MASK = 0x018
+STREAM_STALLS = 0x01C
 XBAR_SEL0 = 0x020
 XBAR_SEL1 = 0x024
 AG_BASE = 0x040
@@ -190,6 +193,11 @@ class Array:
         self.reader_beat = 0
         self.out_beats = []
 
+        # stream stall counters
+        self.input_stalls = 0
+        self.result_stalls = 0
+        self.reset_edges = 0
+
         self.cycle = 0
         self.in_count = 0
         self.out_count = 0
@@ -219,6 +227,8 @@ class Array:
 
     def ahb_write(self, address, data):
         """Apply a register write at this cycle; returns False for an ERROR response."""
+        if self.reset_edges:
+            return False
         protected = address in (XBAR_SEL0, XBAR_SEL1) or 0x040 <= address < 0x080 \
             or 0x800 <= address < 0x900
         if protected and self.busy_for_configuration:
@@ -235,6 +245,10 @@ class Array:
                 self.frame_error = 0
         elif address == PE_MASK:
             self.pe_mask = data & 0xFFF
+        elif address == STREAM_STALLS:
+            # cleared ahead of this cycle's step, so a refused beat at the same edge still counts
+            self.input_stalls = 0
+            self.result_stalls = 0
         elif address == XBAR_SEL0:
             for d in range(8):
                 self.select[d] = (data >> (4 * d)) & 15
@@ -258,13 +272,17 @@ class Array:
 
     def ahb_read(self, address):
         if address == HSTATUS:
-            return 1
+            return int(not self.reset_edges)
+        if self.reset_edges:
+            return None
         if address == CTRL:
             return self.run
         if address == STATUS:
             return self.status()
         if address == PE_MASK:
             return self.pe_mask
+        if address == STREAM_STALLS:
+            return self.input_stalls | self.result_stalls << 16
         if address == XBAR_SEL0:
             return sum(self.select[d] << (4 * d) for d in range(8))
         if address == XBAR_SEL1:
@@ -274,6 +292,16 @@ class Array:
             return generator.read_count() if address & 4 else generator.read_base()
         return None
 
+    def core_reset(self):
+        """Return every register to its reset value, keeping the instruction memories and r0 to r7."""
+        kept = [(pe.imem, pe.regs) for pe in self.pes]
+        cycle, in_count, out_count = self.cycle, self.in_count, self.out_count
+        self.__init__()
+        for pe, (imem, regs) in zip(self.pes, kept):
+            pe.imem, pe.regs = imem, regs
+        self.cycle, self.in_count, self.out_count = cycle, in_count, out_count
+        self.reset_edges = RESET_SYNC_EDGES
+
     def _clear(self):
         for pe in self.pes:
             pe.clear()
@@ -293,6 +321,17 @@ class Array:
 
     def step(self, s_valid, s_beat, m_ready):
         """Advance one clk edge. s_beat is (tdata, tlast); returns the accepted result beat or None."""
+        # core reset synchronizer edges hold both streams and count nothing
+        if self.reset_edges:
+            self.reset_edges -= 1
+            self.cycle += 1
+            return None
+
+        if s_valid and not self.s_ready:
+            self.input_stalls = min(self.input_stalls + 1, STALL_LIMIT)
+        if self.out_beats and not m_ready:
+            self.result_stalls = min(self.result_stalls + 1, STALL_LIMIT)
+
         accepted_in = bool(s_valid and self.s_ready)
         result = None
         if self.out_beats and m_ready:
diff --git a/model/selftest.py b/model/selftest.py
index fa5156a..22cf978 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -2,7 +2,7 @@ import random
 import sys
 
 from . import isa
-from .array import Array
+from .array import Array, CTRL, STREAM_STALLS, XBAR_SEL0, XBAR_SEL1
 from .pe import narrow, alu, ProcessingElement, EAST, WEST
 from .script import pe
 
@@ -149,12 +149,83 @@ def interconnect(results):
     results.check(not element0.fifos[EAST].words and not element1.fifos[WEST].words, "loop drained")
 
 
+def stall_fields(array):
+    value = array.ahb_read(STREAM_STALLS)
+    return value & 0xFFFF, value >> 16
+
+
+def stream_stalls(results):
+    array = Array()
+    beat = (0x0123_4567_89AB_CDEF, 0)
+    results.check(stall_fields(array) == (0, 0), "stall counters at reset")
+
+    # a beat offered while stopped is refused at every edge
+    for _ in range(5):
+        array.step(1, beat, 1)
+    results.check(stall_fields(array) == (5, 0), f"input stalls while stopped {stall_fields(array)}")
+    array.step(0, beat, 0)
+    results.check(stall_fields(array) == (5, 0), "no stall without an offered beat")
+
+    # one block through the lanes with the result stream held for 37 edges after its first beat
+    array.ahb_write(XBAR_SEL0, 0x76FF_FFFF)
+    array.ahb_write(XBAR_SEL1, 0x98)
+    array.ahb_write(STREAM_STALLS, 0)
+    array.ahb_write(CTRL, 1)
+    sent = held = 0
+    taken = []
+    while len(taken) < 256:
+        offered = sent < 256
+        ready = not array.out_beats or held >= 37
+        if array.out_beats and not ready:
+            held += 1
+        accepted = offered and array.s_ready
+        result = array.step(offered, (sent, int(sent == 255)), ready)
+        sent += accepted
+        if result is not None:
+            taken.append(result)
+        if array.cycle > 5000:
+            break
+    results.check(len(taken) == 256 and taken[-1][1] == 1, f"pass-through block {len(taken)} beats")
+    # the first beat also meets the start edge, before s_ready rises
+    results.check(stall_fields(array) == (1, 37), f"result stalls of a held block {stall_fields(array)}")
+
+    # a write is never refused while running, and a clear meeting a refused beat leaves 1
+    array.ahb_write(CTRL, 0)
+    array.step(0, beat, 1)
+    results.check(array.ahb_write(STREAM_STALLS, 0xFFFF_FFFF), "clear accepted")
+    array.step(1, beat, 1)
+    results.check(stall_fields(array) == (1, 0), f"clear at a counted edge {stall_fields(array)}")
+
+    # a read gives the count from before its edge
+    before = stall_fields(array)
+    array.step(1, beat, 1)
+    results.check(before == (1, 0) and stall_fields(array) == (2, 0), "read before the edge")
+
+    # saturation, and the clear afterwards
+    array.input_stalls = 0xFFFD
+    for _ in range(4):
+        array.step(1, beat, 1)
+    results.check(stall_fields(array) == (0xFFFF, 0), f"saturation {stall_fields(array)}")
+    array.ahb_write(STREAM_STALLS, 0)
+    results.check(stall_fields(array) == (0, 0), "clear after saturation")
+
+    # core reset, whose synchronizer edges count nothing and refuse every access
+    array.step(1, beat, 1)
+    array.core_reset()
+    results.check(array.ahb_read(STREAM_STALLS) is None and not array.ahb_write(STREAM_STALLS, 0),
+                  "access during the core reset synchronizer")
+    for _ in range(3):
+        array.step(1, beat, 1)
+    results.check(stall_fields(array) == (1, 0), f"stalls after a core reset {stall_fields(array)}")
+
+
 def main():
     results = Results()
     round_trip(results)
     arithmetic(results)
     pipeline(results)
     interconnect(results)
+    stream_stalls(results)
     print(f"{results.passed} passed, {results.failed} failed")
     return 1 if results.failed else 0
 
