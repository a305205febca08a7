--- a/rtl/top/dsirx_status.sv
+++ b/rtl/top/dsirx_status.sv
@@ -3,6 +3,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        clear,
+  input  logic        overflow_clear,
 
   // EVENTS
   input  logic        line_written,
@@ -64,7 +65,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n)
       sts_overflow <= '0;
-    else if (clear)
+    else if (overflow_clear)
       sts_overflow <= overflow_rise;
     else
       sts_overflow <= sts_overflow | overflow_rise;
