diff -ru a/rtl/cpr_config.sv b/rtl/cpr_config.sv
--- a/rtl/cpr_config.sv	2026-12-21 16:37:51.376698533 +0000
+++ b/rtl/cpr_config.sv	2026-12-21 16:37:51.542395828 +0000
@@ -11,6 +11,7 @@
   input  logic         scan_en,
   input  logic         packet,
   input  logic         collision,
+  input  logic         slip,
   input  logic [3:0]   opcode,
   input  logic [7:0]   address,
   input  logic [11:0]  write_data,
@@ -83,6 +84,7 @@
   logic              register_enable;
   logic              register_clk;
   logic [1:0]        status;
+  logic              pilot_slip;
   pattern_settings_t pattern_settings;
 
   // decode
@@ -102,7 +104,7 @@
       ADDRESS_PATTERN_LEN: register_value = {4'd0, pattern_last};
       ADDRESS_PILOT_LEN:   register_value = {4'd0, pilot_last};
       ADDRESS_CONTROL:     register_value = {15'd0, pilot_enable};
-      ADDRESS_STATUS:      register_value = {14'd0, status};
+      ADDRESS_STATUS:      register_value = {13'd0, pilot_slip, status};
       ADDRESS_INFO:        register_value = INFO_VALUE;
       default:             register_value = 16'd0;
     endcase
@@ -148,6 +150,19 @@
     end
   end
 
+  // pilot slip flag
+  // It runs on the free clock, since a slip arrives in any cycle, and a set
+  // wins over a clear in the same cycle so that no slip is lost.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      pilot_slip <= 1'b0;
+    end else if (slip) begin
+      pilot_slip <= 1'b1;
+    end else if (write_register && address == ADDRESS_STATUS && write_data[2]) begin
+      pilot_slip <= 1'b0;
+    end
+  end
+
   assign pattern_short = pattern_settings.short_length;
   assign pattern_step = pattern_settings.step;
   assign pattern_back = pattern_settings.back;
diff -ru a/rtl/cpr_top.sv b/rtl/cpr_top.sv
--- a/rtl/cpr_top.sv	2026-12-21 16:37:51.376760759 +0000
+++ b/rtl/cpr_top.sv	2026-12-21 16:37:57.219614292 +0000
@@ -106,6 +106,7 @@
   logic [1:0]                                         phase_entry;
   logic                                               phase_update;
   logic                                               phase_use_pilot;
+  logic                                               slip_detected;
   logic [ROWS-1:0][PHASE_BITS-1:0]                    decided_phase;
   logic [ROWS-1:0]                                    decided_valid;
 
@@ -141,6 +142,7 @@
     .scan_en            (scan_en),
     .packet             (input_packet),
     .collision          (input_collision),
+    .slip               (slip_detected),
     .opcode             (input_data[3:0]),
     .address            (input_data[15:8]),
     .write_data         (input_data[75:64]),
@@ -523,7 +525,8 @@
     .valid_phase   (valid[15]),
     .phase_read    (phase_read[15]),
     .decided_phase (decided_phase),
-    .decided_valid (decided_valid)
+    .decided_valid (decided_valid),
+    .slip          (slip_detected)
   );
 
   // output
diff -ru a/rtl/cpr_unwrap.sv b/rtl/cpr_unwrap.sv
--- a/rtl/cpr_unwrap.sv	2026-12-21 16:37:51.376626227 +0000
+++ b/rtl/cpr_unwrap.sv	2026-12-21 16:40:49.082342254 +0000
@@ -2,7 +2,8 @@
 // d = ((b - U) mod B) - h, which is ((k - U + h) mod B) - h with k = b - h,
 // or is set to k + qB with q = (e - r[b]) mod 4 when the slot's pilot anchors
 // it. U is one register and its update takes one cycle, because slot n+1
-// starts from the U of slot n. Stage 16 copies U for every tile row.
+// starts from the U of slot n. Stage 16 copies U for every tile row, and
+// flags a pilot slip: an anchored U that differs from the stepped one.
 module cpr_unwrap
   import cpr_pkg::*;
 #(
@@ -20,11 +21,20 @@
   input  logic                                valid_phase,
   input  logic                                phase_read,
   output logic [ROWS-1:0][PHASE_BITS-1:0]     decided_phase,
-  output logic [ROWS-1:0]                     decided_valid
+  output logic [ROWS-1:0]                     decided_valid,
+  output logic                                slip
 );
 
   localparam int TURN = 4 * NUM_PHASES;
 
+  // Two values of U that differ by a nonzero multiple of B modulo 4B differ in
+  // bit t or t + 1, with t the trailing zero bits of B: an odd multiple flips
+  // bit t, twice B flips bit t + 1, and the wrap by 4B touches neither. Those
+  // two bits therefore tell a slip.
+  localparam int SLIP_LOW_BIT = (NUM_PHASES % 2 != 0) ? 0 : (NUM_PHASES % 4 != 0) ? 1 :
+                                (NUM_PHASES % 8 != 0) ? 2 : (NUM_PHASES % 16 != 0) ? 3 : 4;
+  localparam int SLIP_HIGH_BIT = SLIP_LOW_BIT + 1;
+
   int                    residue;
   int                    difference;
   int                    stepped;
@@ -32,6 +42,9 @@
   logic [PHASE_BITS-1:0] phase;
   logic [1:0]            correction;
   logic [PHASE_BITS-1:0] next_phase;
+  logic [PHASE_BITS-1:0] stepped_phase;
+  logic                  slip_check;
+  logic [SLIP_HIGH_BIT:SLIP_LOW_BIT] slip_stepped;
   logic                  phase_clk;
   logic                  decided_clk;
 
@@ -57,6 +70,8 @@
     next_phase = PHASE_BITS'(use_pilot ? anchored : stepped);
   end
 
+  assign stepped_phase = PHASE_BITS'(stepped);
+
   // stage 15
   cpr_clock_gate u_phase_gate (
     .clk         (clk),
@@ -89,4 +104,14 @@
     decided_phase <= {ROWS{phase}};
   end
 
+  // stage 16, slip check
+  // The compare waits a cycle for U and the stepped value in registers, so
+  // that it hangs no logic on the end of the one-cycle loop.
+  always_ff @(posedge clk) begin
+    slip_check <= update & use_pilot & reset_n;
+    slip_stepped <= stepped_phase[SLIP_HIGH_BIT:SLIP_LOW_BIT];
+  end
+
+  assign slip = slip_check & (phase[SLIP_HIGH_BIT:SLIP_LOW_BIT] != slip_stepped);
+
 endmodule
