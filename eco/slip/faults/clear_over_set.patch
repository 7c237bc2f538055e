deliberate test bug: a clear that meets a set wins
It is planted by sign-off's faults check and must fail the flag's directed runs.

--- a/build/eco/slip/source/rtl/cpr_config.sv	2026-12-21 17:44:08.877158886 +0000
+++ b/build/eco/slip/source/rtl/cpr_config.sv	2026-12-21 17:44:08.882420299 +0000
@@ -156,10 +156,10 @@
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       pilot_slip <= 1'b0;
-    end else if (slip) begin
-      pilot_slip <= 1'b1;
     end else if (write_register && address == ADDRESS_STATUS && write_data[2]) begin
       pilot_slip <= 1'b0;
+    end else if (slip) begin
+      pilot_slip <= 1'b1;
     end
   end
 
