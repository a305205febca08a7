--- a/rtl/top/dsirx_dcs_config.sv
+++ b/rtl/top/dsirx_dcs_config.sv
@@ -24,7 +24,8 @@
   output logic [7:0]  cfg_control_display,
   output logic        cfg_scramble_en,
   output logic        cfg_update,
-  output logic        status_clear
+  output logic        status_clear,
+  output logic        overflow_clear
 );
 
   // COMMAND DECODE
@@ -91,7 +92,10 @@
   end
 
   // REGISTER WRITE
+  // Bit 0 of the status clear clears the counters and the sticky bits, bit 1
+  // the sticky bits alone.
   assign status_clear = write & select[SELECT_CLEAR] & parameters[24];
+  assign overflow_clear = write & select[SELECT_CLEAR] & (parameters[24] | parameters[25]);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
