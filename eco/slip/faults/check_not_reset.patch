deliberate test bug: the slip check ignores the core reset
It is planted by sign-off's faults check and must fail the flag's directed runs.

--- a/build/eco/slip/source/rtl/cpr_unwrap.sv	2026-12-21 17:44:08.969639862 +0000
+++ b/build/eco/slip/source/rtl/cpr_unwrap.sv	2026-12-21 17:44:08.975314208 +0000
@@ -108,7 +108,7 @@
   // The compare waits a cycle for U and the stepped value in registers, so
   // that it hangs no logic on the end of the one-cycle loop.
   always_ff @(posedge clk) begin
-    slip_check <= update & use_pilot & reset_n;
+    slip_check <= update & use_pilot;
     slip_stepped <= stepped_phase[SLIP_HIGH_BIT:SLIP_LOW_BIT];
   end
 
