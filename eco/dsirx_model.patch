--- a/model/dsirx_model.py
+++ b/model/dsirx_model.py
@@ -348,11 +348,21 @@
 STATUS_NAMES = ("lines_written", "lines_dropped", "crc_errors", "header_errors", "deskew_errors")
 
 
-def status_step(sts, overflow, events, overflow_rise, clear):
-    """Status counters and sticky bits over one step. A status clear keeps the events of its own step."""
+def status_step(sts, overflow, events, overflow_rise, clear, overflow_clear=None):
+    """Status counters and sticky bits over one step. A clear keeps the events of its own step. The counters
+    take clear, the sticky bits overflow_clear, which is clear where it is not given."""
+    if overflow_clear is None:
+        overflow_clear = clear
     if clear:
-        return {name: min(events.get(name, 0), 0xFFFF) for name in STATUS_NAMES}, overflow_rise
-    return {name: min(sts[name] + events.get(name, 0), 0xFFFF) for name in STATUS_NAMES}, overflow | overflow_rise
+        counters = {name: min(events.get(name, 0), 0xFFFF) for name in STATUS_NAMES}
+    else:
+        counters = {name: min(sts[name] + events.get(name, 0), 0xFFFF) for name in STATUS_NAMES}
+    return counters, overflow_rise if overflow_clear else overflow | overflow_rise
+
+
+def clear_rule(parameter):
+    """Counter clear and sticky-bit clear of a write of 0xB1 with this parameter byte."""
+    return bool(parameter & 0b01), bool(parameter & 0b11)
 
 
 class Top:
@@ -367,14 +377,16 @@
         self.events = {}
         self.overflow_rise = 0
         self.clear = False
+        self.overflow_clear = False
 
     def count(self, name):
         self.events[name] = self.events.get(name, 0) + 1
 
     # Each common read is one step of the status, and so is a burst start or a bench abort.
     def step(self):
-        self.sts, self.overflow = status_step(self.sts, self.overflow, self.events, self.overflow_rise, self.clear)
-        self.events, self.overflow_rise, self.clear = {}, 0, False
+        self.sts, self.overflow = status_step(self.sts, self.overflow, self.events, self.overflow_rise, self.clear,
+                                              self.overflow_clear)
+        self.events, self.overflow_rise, self.clear, self.overflow_clear = {}, 0, False, False
 
     def burst(self, streams):
         """Read one burst from the four EB word lists (words of one burst each)."""
@@ -519,7 +531,9 @@
         if body[0] == 0xB0:
             self.cfg["scramble_en"] = parameters[0] & 1
         elif body[0] == 0xB1:
-            self.clear = self.clear or bool(parameters[0] & 1)
+            clear, overflow_clear = clear_rule(parameters[0])
+            self.clear = self.clear or clear
+            self.overflow_clear = self.overflow_clear or overflow_clear
         else:
             width = size // len(names)
             for i, name in enumerate(names):
@@ -815,6 +829,42 @@
     check(outcome == "header cut" and top.cfg_updates == 1 and top.sts["crc_errors"] == 0
           and top.sts["header_errors"] == 1, f"status clear between errors: {outcome}, {top.sts}", failures)
 
+    # Each row of the status clear: bit 0 clears counters and sticky bits, bit 1 alone the sticky bits,
+    # bits 7:2 are ignored
+    for parameter in (0x00, 0x01, 0x02, 0x03, 0xFC, 0xFD, 0xFE, 0xFF):
+        clear, overflow_clear = clear_rule(parameter)
+        after, overflow = status_step(sts, 0b0101, {"header_errors": 1}, 0b0010, clear, overflow_clear)
+        if clear:
+            counters_good = after == {name: int(name == "header_errors") for name in STATUS_NAMES}
+        else:
+            counters_good = after["header_errors"] == 6 and after["crc_errors"] == 0xFFFF and after["lines_written"] == 5
+        overflow_good = overflow == (0b0010 if parameter & 0b11 else 0b0111)
+        check(counters_good and overflow_good,
+              f"status step, parameter {parameter:#04x}: {after}, overflow {overflow:04b}", failures)
+
+    # The same rows through a DCS write after a CRC error, with sticky bits set before the burst,
+    # and a write of 0xB1 with no parameter byte, which changes nothing
+    for parameter in (0x00, 0x01, 0x02, 0x03, 0xFC, 0xFD, 0xFE, 0xFF, None):
+        body = [0xB1] if parameter is None else [0xB1, parameter]
+        clear = long_packet(DT_DCS_LONG_WRITE, bytes(body), 3)
+        trio_lists = []
+        for trio in range(TRIOS):
+            words = trio_words(bad, trio)
+            words[-1] = ("data", words[-1][1] ^ 0x5A5A)
+            trio_lists.append(words + trio_words(clear, trio))
+        top = Top()
+        top.overflow = 0b1001
+        top.sts["deskew_errors"] = 3
+        outcome = top.burst(receive_burst(trio_lists))
+        bits = 0 if parameter is None else parameter & 0b11
+        expected = {name: 0 for name in STATUS_NAMES}
+        if not bits & 0b01:
+            expected.update(crc_errors=1, deskew_errors=3)
+        check(outcome == "end" and top.cfg_updates == int(parameter is not None) and top.sts == expected
+              and top.overflow == (0 if bits else 0b1001),
+              f"write of 0xB1 with parameter {parameter}: {outcome}, {top.cfg_updates} updates, {top.sts}, "
+              f"overflow {top.overflow:04b}", failures)
+
 
 def self_test(corrupt=None, seed=1):
     failures = []
