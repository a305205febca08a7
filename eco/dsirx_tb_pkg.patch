--- a/tb/dsirx_tb_pkg.sv
+++ b/tb/dsirx_tb_pkg.sv
@@ -236,10 +236,12 @@
       return other;
     endfunction
 
-    // Applies one DCS long write; returns 1 for a register write and sets clear for a status clear.
-    function bit apply(logic [7:0] bytes [$], output bit clear);
+    // Applies one DCS long write; returns 1 for a register write. A status clear sets clear for the
+    // counters and overflow_clear for the sticky bits.
+    function bit apply(logic [7:0] bytes [$], output bit clear, output bit overflow_clear);
       int params;
       clear = 0;
+      overflow_clear = 0;
       if (bytes.size() == 0) return 0;
       params = bytes.size() - 1;
       case (bytes[0])
@@ -259,7 +261,11 @@
         8'h51: if (params >= 2) begin brightness = {bytes[1], bytes[2]}; return 1; end
         8'h53: if (params >= 1) begin control_display = bytes[1]; return 1; end
         8'hB0: if (params >= 1) begin scramble_en = bytes[1][0]; return 1; end
-        8'hB1: if (params >= 1) begin clear = bytes[1][0]; return 1; end
+        8'hB1: if (params >= 1) begin
+          clear = bytes[1][0];
+          overflow_clear = bytes[1][0] | bytes[1][1];
+          return 1;
+        end
         default: return 0;
       endcase
       return 0;
@@ -302,6 +308,7 @@
     int updates;
     int dcs_close [$];                // item that closes each DCS write that updates a register
     bit clears;
+    bit overflow_clears;
     int crc_errors;
     int header_errors;
     int deskew_low;
@@ -326,6 +333,7 @@
       config_effective = 1;
       updates = 0;
       clears = 0;
+      overflow_clears = 0;
       crc_errors = 0;
       header_errors = 0;
       deskew_low = 0;
@@ -468,6 +476,7 @@
     function int add_dcs(logic [7:0] bytes [$], bit bad_crc, int length_delta = 0, bit closed = 1);
       packet_opts_t opts;
       bit clear;
+      bit overflow_clear;
       int first;
       opts = default_opts();
       opts.sync_type = sync_type_next();
@@ -477,10 +486,11 @@
       if (!closed) return first;
       if (bad_crc || length_delta != 0) begin
         crc_errors++;
-      end else if (config_after.apply(bytes, clear)) begin
+      end else if (config_after.apply(bytes, clear, overflow_clear)) begin
         updates++;
         dcs_close.push_back(words[0].size());
         if (clear) clears = 1;
+        if (overflow_clear) overflow_clears = 1;
       end
       return first;
     endfunction
