deliberate test bug: any write to STATUS clears the flag, whatever its bit 2
It is planted by sign-off's faults check and must fail the flag's directed runs.

--- a/build/eco/slip/source/rtl/cpr_config.sv	2026-12-21 17:44:08.912427452 +0000
+++ b/build/eco/slip/source/rtl/cpr_config.sv	2026-12-21 17:44:08.916604906 +0000
@@ -158,7 +158,7 @@
       pilot_slip <= 1'b0;
     end else if (slip) begin
       pilot_slip <= 1'b1;
-    end else if (write_register && address == ADDRESS_STATUS && write_data[2]) begin
+    end else if (write_register && address == ADDRESS_STATUS) begin
       pilot_slip <= 1'b0;
     end
   end
