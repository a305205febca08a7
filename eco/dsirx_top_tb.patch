--- a/tb/dsirx_top_tb.sv
+++ b/tb/dsirx_top_tb.sv
@@ -271,7 +271,8 @@
   logic [3:0] overflow_after_clear;   // sts_overflow bits set at or after a status clear
   int deskew_low;
   int deskew_high;
-  bit clear_pending;
+  bit clear_pending;                  // the counters clear
+  bit overflow_clear_pending;         // the sticky bits clear
   int updates_expected;
   int updates_seen;
   int base_written;
@@ -298,6 +299,7 @@
     deskew_low = 0;
     deskew_high = 0;
     clear_pending = 0;
+    overflow_clear_pending = 0;
     updates_expected = 0;
     updates_seen = 0;
     base_written = 0;
@@ -333,6 +335,7 @@
       config_plan = burst.config_after.copy();
       updates_expected += burst.updates;
       if (burst.clears) clear_pending = 1;
+      if (burst.overflow_clears) overflow_clear_pending = 1;
     end
   endfunction
 
@@ -352,6 +355,7 @@
     deskew_low = 0;
     deskew_high = 0;
     clear_pending = 0;
+    overflow_clear_pending = 0;
     updates_expected = 0;
     updates_seen = 0;
     base_written = 0;
@@ -705,7 +709,7 @@
       fail($sformatf("%s: sts_deskew_errors = %0d, expected %0d to %0d", label, sts_deskew_errors,
                      base_deskew + deskew_low, base_deskew + deskew_high));
     end
-    if (clear_pending) overflow_expected = overflow_after_clear;
+    if (overflow_clear_pending) overflow_expected = overflow_after_clear;
     if (sts_overflow !== overflow_expected) begin
       fail($sformatf("%s: sts_overflow = %b, expected %b", label, sts_overflow, overflow_expected));
     end
@@ -738,6 +742,7 @@
     deskew_low = 0;
     deskew_high = 0;
     clear_pending = 0;
+    overflow_clear_pending = 0;
     busy_seen = 0;
     lb_mode = saved_mode;
   endtask
@@ -1678,18 +1683,20 @@
     end
   endfunction
 
-  // A status clear, or a write of 0xB1 that clears nothing, followed by a packet whose header copy 1
-  // the post word cuts short on every trio, a header error.
-  task automatic clear_with_event(bit clear, int distance);
+  // A write of 0xB1 followed by a packet whose header copy 1 the post word cuts short on every trio,
+  // a header error. Bit 0 of the parameter clears the counters.
+  task automatic clear_with_event(logic [7:0] clear_parameter, int distance);
     Burst burst;
     int first;
     logic [15:0] base;
     string label;
     real nominal_period;
-    label = $sformatf("header error %0d words after a write of 0xB1 with bit 0 = %0d", distance, clear);
+    bit clear;
+    clear = clear_parameter[0];
+    label = $sformatf("header error %0d words after a write of 0xB1 with parameter %h", distance, clear_parameter);
     burst = new_burst();
     burst.add_other_long(8'h29, 200, 0);
-    add_dcs(burst, 8'hB1, {31'd0, clear}, 1, 0);
+    add_dcs(burst, 8'hB1, {24'd0, clear_parameter}, 1, 0);
     first = burst.words[0].size();
     burst.add_short(8'h21, 16'($urandom));
     burst.finish();
@@ -1711,23 +1718,28 @@
                         status_after_update[0].header, base, clear, distance - 2);
   endtask
 
-  // A status clear followed by a packet whose header one trio cuts short with its post word while
+  // A write of 0xB1 followed by a packet whose header one trio cuts short with its post word while
   // the others go on, a deskew error.
-  task automatic clear_with_mismatch(int distance);
+  task automatic clear_with_mismatch(logic [7:0] clear_parameter, int distance);
     Burst burst;
     int first;
     logic [15:0] base;
     string label;
     real nominal_period;
-    label = $sformatf("deskew error %0d words after a status clear", distance);
+    label = $sformatf("deskew error %0d words after a write of 0xB1 with parameter %h", distance, clear_parameter);
     burst = new_burst();
     burst.add_other_long(8'h29, 200, 0);
-    add_dcs(burst, 8'hB1, 32'h01, 1, 0);
+    add_dcs(burst, 8'hB1, {24'd0, clear_parameter}, 1, 0);
     first = burst.words[0].size();
     burst.add_short(8'h21, 16'($urandom));
     burst.finish();
     burst.cut($urandom_range(0, TRIOS - 1), first + distance);
-    if (distance >= 3) deskew_after_clear = 1;
+    if (!clear_parameter[0]) begin
+      burst.deskew_low = 1;
+      burst.deskew_high = 1;
+    end else if (distance >= 3) begin
+      deskew_after_clear = 1;
+    end
     base = sts_deskew_errors;
     nominal_period = core_period;
     core_period = SLOW_CORE_PERIOD_NS;
@@ -1737,7 +1749,7 @@
     core_period = nominal_period;
     settle(label);
     check_around_update(label, "sts_deskew_errors", status_before_update.deskew, status_at_update.deskew,
-                        status_after_update[0].deskew, base, 1, distance - 3);
+                        status_after_update[0].deskew, base, clear_parameter[0], distance - 3);
   endtask
 
   // rst_core_n falls between two edges, at the second of which a header error would be counted, and
@@ -1815,8 +1827,9 @@
   // The overflow is placed against the clear by its deskew error, counted one edge after it, when it
   // comes at or after the clear, and by the rise of the sticky bit when it comes before. A write that
   // the overflow aborts before its closing word takes no effect, and the next one moves eight words
-  // earlier.
-  task automatic clear_at_overflow(int early);
+  // earlier. The clear's parameter has bit 0 or bit 1 set, and a clear of the sticky bits alone
+  // leaves the deskew error counted.
+  task automatic clear_at_overflow(int early, logic [7:0] clear_parameter);
     Burst burst;
     real skew [TRIOS];
     int modes [TRIOS];
@@ -1831,14 +1844,15 @@
       int shift;
       int cycles;
       string label;
+      logic [15:0] deskew_at_clear;
       clear = (attempt > 0);
-      label = $sformatf("%s meeting the overflow of trio %0d, attempt %0d", clear ? "status clear" : "write of 0xB1",
-                        early, attempt);
+      label = $sformatf("%s meeting the overflow of trio %0d, attempt %0d",
+                        clear ? $sformatf("status clear %h", clear_parameter) : "write of 0xB1", early, attempt);
 
       clear_status("status clear before an attempt");
       burst = new_burst();
       burst.add_other_long(8'h29, 8 * pad + 6, 0);
-      add_dcs(burst, 8'hB1, {31'd0, clear}, 1, 0);
+      add_dcs(burst, 8'hB1, clear ? {24'd0, clear_parameter} : 32'h00, 1, 0);
       burst.add_other_long(8'h29, 3200, 0);
       burst.deskew_low = 1;
       burst.deskew_high = 1;
@@ -1874,7 +1888,8 @@
         continue;
       end
       updates_expected++;
-      clear_pending = clear;
+      clear_pending = clear && clear_parameter[0];
+      overflow_clear_pending = clear;
 
       if (!clear) begin
         shift = overflow_edge[early] - update_edge;
@@ -1892,11 +1907,12 @@
         end
         deskew_after_clear = (shift >= -1) ? 1 : 0;
         overflow_after_clear = (shift >= 0) ? 4'b0001 << early : 4'b0000;
+        deskew_at_clear = clear_parameter[0] ? 16'(shift == -1) : 16'(shift <= -1);
         if (status_at_update.overflow[early] !== (shift == 0)) begin
           fail($sformatf("%s: sts_overflow[%0d] = %b at the clear, %0d edges from the overflow", label, early,
                          status_at_update.overflow[early], shift));
         end
-        if (status_at_update.deskew !== 16'(shift == -1)) begin
+        if (status_at_update.deskew !== deskew_at_clear) begin
           fail($sformatf("%s: sts_deskew_errors = %0d at the clear, %0d edges from the overflow", label,
                          status_at_update.deskew, shift));
         end
@@ -1995,14 +2011,28 @@
     burst.finish();
     send_dcs(burst, "plain burst after scrambling");
 
+    // a clear of the sticky bits alone between two lines, both of which are counted
+    burst = new_burst();
+    void'(add_line(burst, FMT_RGB101010, ARRIVE_MUST, COUNT_YES));
+    add_dcs(burst, 8'hB1, 32'h02, 1, 0);
+    void'(add_line(burst, FMT_RGB101010, ARRIVE_MUST, COUNT_YES));
+    burst.finish();
+    send_dcs(burst, "sticky-bit clear between two lines");
+
     // status clear and a counted event at one edge
-    clear_with_event(0, 2);
-    clear_with_event(1, 1);
-    clear_with_event(1, 2);
-    clear_with_event(1, 3);
-    clear_with_mismatch(2);
-    clear_with_mismatch(3);
-    clear_with_mismatch(4);
+    clear_with_event(8'h00, 2);
+    clear_with_event(8'h02, 1);
+    clear_with_event(8'h02, 2);
+    clear_with_event(8'h02, 3);
+    clear_with_event(8'h01, 1);
+    clear_with_event(8'h01, 2);
+    clear_with_event(8'h01, 3);
+    clear_with_mismatch(8'h02, 2);
+    clear_with_mismatch(8'h02, 3);
+    clear_with_mismatch(8'h02, 4);
+    clear_with_mismatch(8'h01, 2);
+    clear_with_mismatch(8'h01, 3);
+    clear_with_mismatch(8'h01, 4);
     reset_at_event(0);
     reset_at_event(1);
   endtask
@@ -2140,18 +2170,30 @@
       end
     end
 
-    // the sticky bit stays through a good burst and falls at a status clear
+    // The sticky bits stay through a good burst, a write of 0xB1 with bits 1:0 = 00 and one with no
+    // parameter byte, and fall at a clear of the sticky bits alone, which keeps the counters. Bits 7:2
+    // are set in both parameters. The byte after the command of the short write is the low byte of the
+    // payload CRC, 0x85, with bit 0 set.
     burst = new_burst();
     void'(add_line(burst, FMT_RGB888, ARRIVE_MUST, COUNT_YES));
     burst.finish();
     send_plain(burst, 10.0);
     settle("burst after an overflow");
     burst = new_burst();
-    add_dcs(burst, 8'hB1, 32'h01, 1, 0);
+    add_dcs(burst, 8'hB1, 32'hFC, 1, 0);
     burst.finish();
-    send_plain(burst, 10.0);
-    settle("overflow cleared");
-    clear_at_overflow($urandom_range(0, TRIOS - 1));
+    send_dcs(burst, "write of 0xB1 with parameter fc");
+    burst = new_burst();
+    add_dcs(burst, 8'hB1, 32'h00, 0, 0);
+    burst.finish();
+    send_dcs(burst, "write of 0xB1 with no parameter byte");
+    if (status_now() === '0) fail("status all zero before the clear of the sticky bits");
+    burst = new_burst();
+    add_dcs(burst, 8'hB1, 32'hFE, 1, 0);
+    burst.finish();
+    send_dcs(burst, "write of 0xB1 with parameter fe");
+    clear_at_overflow($urandom_range(0, TRIOS - 1), 8'h02);
+    clear_at_overflow($urandom_range(0, TRIOS - 1), 8'h01);
 
     // A trio alone under a core clock so slow that the wait timer outlasts the fill: its burst-start
     // head is never read, so entry EB_ENTRIES, with words 2 x EB_ENTRIES + 1 and + 2, is the first
@@ -2169,6 +2211,13 @@
       core_period = nominal_period;
       settle($sformatf("EB overflow on trio %0d alone", early));
     end
+
+    // a clear with both bits set
+    burst = new_burst();
+    add_dcs(burst, 8'hB1, 32'h03, 1, 0);
+    burst.finish();
+    send_dcs(burst, "write of 0xB1 with parameter 03");
+    if (status_now() !== '0) fail("status not zero after a clear with parameter 03");
   endtask
 
   // CORE RESET PULSES AROUND A BURST START
@@ -2560,7 +2609,7 @@
     $display("INFO sts_crc_errors = %h, sts_lines_dropped = %h after %0d CRC errors", sts_crc_errors,
              sts_lines_dropped, count);
 
-    clear_with_event(1, 2);
+    clear_with_event(8'h01, 2);
     if (status_before_update.crc !== 16'hFFFF || status_before_update.dropped !== 16'hFFFF ||
         status_at_update.crc !== 16'h0000 || status_at_update.dropped !== 16'h0000) begin
       fail($sformatf("clear of saturated counters: sts_crc_errors %h to %h, sts_lines_dropped %h to %h",
@@ -2583,7 +2632,7 @@
       if (b % SATURATION_CHECK_BURSTS == 0 || b == SATURATION_HEADER_BURSTS) settle($sformatf("%0d header errors", b));
     end
     if (sts_header_errors !== 16'hFFFF) fail($sformatf("sts_header_errors = %h", sts_header_errors));
-    clear_with_event(1, 2);
+    clear_with_event(8'h01, 2);
     if (status_before_update.header !== 16'hFFFF || status_at_update.header !== 16'h0001) begin
       fail($sformatf("saturated sts_header_errors went from %h to %h at a clear that meets a header error",
                      status_before_update.header, status_at_update.header));
