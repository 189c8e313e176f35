diff -ruN a/rtl/tpg_lane_timing.sv b/rtl/tpg_lane_timing.sv
--- a/rtl/tpg_lane_timing.sv
+++ b/rtl/tpg_lane_timing.sv
@@ -59,11 +59,14 @@
   assign energy_difference = {1'b0, linear_energy} - {1'b0, spill_due};
 
   // Window decision
+  // A rising code of 63 means no edge, so such a hit is never in time, even with
+  // window_hi at 63.
   logic in_time;
 
   assign in_time = linear_valid
                  & linear_frame_valid
                  & linear_enable
+                 & (linear_rising != 6'd63)
                  & (linear_rising >= window_lo)
                  & (linear_rising <= window_hi);
 
diff -ruN a/rtl/tpg_metal_revision.sv b/rtl/tpg_metal_revision.sv
--- a/rtl/tpg_metal_revision.sv
+++ b/rtl/tpg_metal_revision.sv
@@ -1,6 +1,6 @@
 // Metal revision field. Each bit has a low and a high tie cell placed side by side, and
 // the bit's value is the one that is wired, so that a bit changes with the metal and via
-// masks alone. Release 1.2 reads 0.
+// masks alone. Release 1.2 reads 0 and release 1.2.1 reads 1.
 
 module tpg_metal_revision (
   output logic [3:0] revision
@@ -8,11 +8,11 @@
 
   // bit 0
   TIELOx1_ASAP7_75t_R u_bit0_low (
-    .L (revision[0])
+    .L ()
   );
 
   TIEHIx1_ASAP7_75t_R u_bit0_high (
-    .H ()
+    .H (revision[0])
   );
 
   // bit 1
