diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -20,6 +20,7 @@
                     ordered event stream
 ``ova.receiver``    sweeps and records, span sequencing, candidate pairs and
                     the result words of a pair
+``ova.registers``   the ``CLIPPED`` counter of release 1.1, cycle by cycle
 ==================  ==========================================================
 
 A whole case, with the transforms and Jones words of every candidate pair,
diff -ruN a/model/ova/frontend.py b/model/ova/frontend.py
--- a/model/ova/frontend.py
+++ b/model/ova/frontend.py
@@ -6,6 +6,8 @@
 STOP_CYCLES = 64
 READY_WORDS = 16
 POINTS_PER_WORD = 2
+END_CODES = (-8192, 8191)              # 0x2000 and 0x1FFF
+CLIP_DELAY = 2                         # port cycle to clip pulse
 
 
 def field(value, low, bits):
@@ -57,6 +59,7 @@
         self.aux = field(tdata, 0, 14)
         self.det_x = field(tdata, 16, 14)
         self.det_y = field(tdata, 32, 14)
+        self.clipped = any(value in END_CODES for value in (self.aux, self.det_x, self.det_y))
         self.restart = restart
         self.since_restart = since_restart
         self.ready = since_restart >= READY_WORDS
@@ -83,6 +86,7 @@
     def accept(self, words):
         accepted = []
         dropped = 0
+        self.clip_pulses = []
         cycle = 0
         last_accepted = None
         since_restart = 0
@@ -107,8 +111,11 @@
             pending_state = None
             word.last = bool(tlast)
             accepted.append(word)
+            if word.clipped:
+                self.clip_pulses.append(cycle + CLIP_DELAY)
             last_accepted = cycle
             since_restart += 1
+        self.clipped = len(self.clip_pulses)
         return accepted, dropped
 
     # PHASE TRACKER
diff -ruN a/model/ova/registers.py b/model/ova/registers.py
--- a/model/ova/registers.py
+++ b/model/ova/registers.py
@@ -0,0 +1,38 @@
+from .receiver import COUNTER_TOP
+
+
+class ClippedCount:
+    """CLIPPED as the core holds it, advanced one clk_core cycle at a time."""
+
+    def __init__(self):
+        self.value = 0
+
+    def clock(self, clip=False, clear=False):
+        """Edge at the end of a cycle with the given clip pulse and write clear."""
+        if clear:
+            self.value = 1 if clip else 0
+        elif clip and self.value < COUNTER_TOP:
+            self.value += 1
+
+    def core_reset(self):
+        self.value = 0
+
+    def register_reset(self):
+        # The count lives in the core, and the register side's copy of its
+        # file after a reset never addresses it, so nothing changes here.
+        pass
+
+
+def clipped_trace(pulses, clears, cycles):
+    """Value of CLIPPED after each of the first given number of cycles.
+
+    pulses and clears hold the cycles of the clip pulse (see
+    FrontEnd.clip_pulses) and of the core's clears by a write.
+    """
+    pulses, clears = set(pulses), set(clears)
+    count = ClippedCount()
+    trace = []
+    for cycle in range(cycles):
+        count.clock(cycle in pulses, cycle in clears)
+        trace.append(count.value)
+    return trace
diff -ruN a/tests/model/check_clipped.py b/tests/model/check_clipped.py
--- a/tests/model/check_clipped.py
+++ b/tests/model/check_clipped.py
@@ -0,0 +1,126 @@
+import os
+import sys
+
+sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
+
+from ova.frontend import FrontEnd                           # noqa: E402
+from ova.registers import ClippedCount, clipped_trace       # noqa: E402
+
+TOP = 0xFFFF
+
+
+def tdata(aux=0, x=0, y=0):
+    return aux | x << 16 | y << 32
+
+
+def stream():
+    """ADC lines as (gap, tdata, tuser, tlast), without sweep markers."""
+    lines = []
+
+    # each channel at both end codes and one code inside each
+    for low in (0, 16, 32):
+        for code in (0x2000, 0x1FFF, 0x2001, 0x1FFE):
+            lines.append((2, code << low, 0, 0))
+
+    # three clipped channels, then a dropped clipped word
+    lines.append((2, tdata(0x2000, 0x1FFF, 0x2000), 0, 0))
+    lines.append((1, tdata(0x1FFF, 0x1FFF, 0x1FFF), 0, 0))
+
+    # ignored bits above a channel, and an end code one bit out of place
+    lines.append((2, 0xC000 | 0x1FFF | 3 << 46, 0, 0))
+    lines.append((3, 0x1FFF << 17, 0, 0))
+
+    # first word after a stop, and the one after it
+    lines.append((100, tdata(y=0x2000), 0, 0))
+    lines.append((2, tdata(x=0x1FFF), 0, 0))
+    return lines
+
+
+# WORKED BY HAND
+# Lines land on port cycles 2, 4, ... 26, then 27 (dropped), 29, 32, 132
+# and 134. The clip pulse follows the word by two cycles.
+CLIPPED_FLAGS = [1, 1, 0, 0] * 3 + [1, 1, 0, 1, 1]
+CLIP_PULSES = [4, 6, 12, 14, 20, 22, 28, 31, 134, 136]
+CLEARS = (28, 100)
+# The stop gives a restart ahead of word 4, the first word whose phase
+# takes a word from after the stop (word 15, 11 words on); word 15, the
+# first after the stop, gives its own.
+RESTART_WORDS = [4, 15]
+TRACE_POINTS = {3: 0, 4: 1, 22: 6, 27: 6, 28: 1, 31: 2, 99: 2, 100: 0, 134: 1, 139: 2}
+
+
+def check_front_end():
+    front = FrontEnd(0x8000, 0x10000)
+    events, dropped = front.run(stream())
+    assert dropped == 1, dropped
+    assert events == [("restart",)] * len(RESTART_WORDS), events
+    assert front.event_words == RESTART_WORDS, front.event_words
+    flags = [int(word.clipped) for word in front.accepted]
+    assert flags == CLIPPED_FLAGS, flags
+    assert front.clipped == 10, front.clipped
+    assert front.clip_pulses == CLIP_PULSES, front.clip_pulses
+
+    trace = clipped_trace(front.clip_pulses, (), 140)
+    assert trace[-1] == 10, trace[-1]
+    trace = clipped_trace(front.clip_pulses, CLEARS, 140)
+    for cycle, value in sorted(TRACE_POINTS.items()):
+        assert trace[cycle] == value, "cycle %d: CLIPPED %d, not %d" % (cycle, trace[cycle], value)
+    return front
+
+
+def clips(count, number):
+    for _ in range(number):
+        count.clock(clip=True)
+
+
+def check_register():
+    count = ClippedCount()
+
+    # clear alone, clear with a clip, clip after a clear
+    clips(count, 5)
+    assert count.value == 5
+    count.clock(clip=True, clear=True)
+    assert count.value == 1, count.value
+    count.clock(clear=True)
+    assert count.value == 0, count.value
+    count.clock()
+    assert count.value == 0, count.value
+    clips(count, 2)
+    assert count.value == 2, count.value
+
+    # saturation and clears from it
+    clips(count, TOP)
+    assert count.value == TOP, hex(count.value)
+    count.clock()
+    assert count.value == TOP, hex(count.value)
+    count.clock(clear=True)
+    assert count.value == 0, count.value
+    clips(count, TOP + 3)
+    assert count.value == TOP, hex(count.value)
+    count.clock(clip=True, clear=True)
+    assert count.value == 1, count.value
+
+    # register-side reset keeps the count, core reset clears it
+    clips(count, 2)
+    count.register_reset()
+    assert count.value == 3, count.value
+    clips(count, TOP)
+    count.register_reset()
+    assert count.value == TOP, hex(count.value)
+    count.core_reset()
+    assert count.value == 0, count.value
+    count.clock(clip=True)
+    assert count.value == 1, count.value
+
+
+def main():
+    front = check_front_end()
+    print("%d accepted, 1 dropped, %d clipped, CLIPPED %d after clears at cycles %s"
+          % (len(front.accepted), front.clipped,
+             clipped_trace(front.clip_pulses, CLEARS, 140)[-1], ", ".join(map(str, CLEARS))))
+    check_register()
+    print("same-cycle clear, saturation at 0x%04X, core and register-side resets" % TOP)
+
+
+if __name__ == "__main__":
+    main()
diff -ruN a/tests/model/run_all.py b/tests/model/run_all.py
--- a/tests/model/run_all.py
+++ b/tests/model/run_all.py
@@ -6,12 +6,14 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import check_cases                                           # noqa: E402
+import check_clipped                                         # noqa: E402
 import check_jones                                           # noqa: E402
 import check_tracker                                         # noqa: E402
 import check_transform                                       # noqa: E402
 import check_twiddle                                         # noqa: E402
 
-CHECKS = (check_twiddle, check_transform, check_jones, check_tracker, check_cases)
+CHECKS = (check_twiddle, check_transform, check_jones, check_tracker, check_clipped,
+          check_cases)
 
 
 def main():
