deliberate test bug: the slip compare reads bit t alone, so a half turn is missed
It is planted by sign-off's faults check and must fail the flag's directed runs.

--- a/build/eco/slip/source/rtl/cpr_unwrap.sv	2026-12-21 17:44:08.843741878 +0000
+++ b/build/eco/slip/source/rtl/cpr_unwrap.sv	2026-12-21 17:44:08.849748246 +0000
@@ -112,6 +112,6 @@
     slip_stepped <= stepped_phase[SLIP_HIGH_BIT:SLIP_LOW_BIT];
   end
 
-  assign slip = slip_check & (phase[SLIP_HIGH_BIT:SLIP_LOW_BIT] != slip_stepped);
+  assign slip = slip_check & (phase[SLIP_LOW_BIT] != slip_stepped[SLIP_LOW_BIT]);
 
 endmodule
