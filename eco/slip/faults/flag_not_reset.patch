deliberate test bug: reset leaves the flag as it was
It is planted by sign-off's faults check and must fail the flag's directed runs.

--- a/build/eco/slip/source/rtl/cpr_config.sv	2026-12-21 17:44:08.936868673 +0000
+++ b/build/eco/slip/source/rtl/cpr_config.sv	2026-12-21 17:44:08.942686668 +0000
@@ -155,7 +155,7 @@
   // wins over a clear in the same cycle so that no slip is lost.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      pilot_slip <= 1'b0;
+      pilot_slip <= pilot_slip;
     end else if (slip) begin
       pilot_slip <= 1'b1;
     end else if (write_register && address == ADDRESS_STATUS && write_data[2]) begin
