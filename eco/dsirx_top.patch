--- a/rtl/top/dsirx_top.sv
+++ b/rtl/top/dsirx_top.sv
@@ -273,6 +273,7 @@
 
   // DCS CONFIGURATION
   logic status_clear;
+  logic status_overflow_clear;
 
   dsirx_dcs_config u_dcs_config (
     .clk(core_clk),
@@ -293,7 +294,8 @@
     .cfg_control_display(cfg_control_display),
     .cfg_scramble_en(cfg_scramble_en),
     .cfg_update(cfg_update),
-    .status_clear(status_clear)
+    .status_clear(status_clear),
+    .overflow_clear(status_overflow_clear)
   );
 
   // LINE BUFFER
@@ -417,6 +419,7 @@
     .clk(core_clk),
     .rst_n(rst_n),
     .clear(status_clear),
+    .overflow_clear(status_overflow_clear),
     .line_written(line_written),
     .line_dropped(line_dropped),
     .line_lost(line_lost),
