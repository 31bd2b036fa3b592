--- a/rtl/plx_video_in.sv
+++ b/rtl/plx_video_in.sv
@@ -131,8 +131,10 @@
 
     // Copy a pending set at the dwell boundary
     // Between dwells the copy waits for a cycle with ready low. No beat can then start a dwell in
-    // the same cycle, and the copy enables stay off the paths from the video ports.
-    assign copy_config = !start_clear && apply_pending &&
+    // the same cycle, and the copy enables stay off the paths from the video ports. The rest of a
+    // dwell that a soft clear interrupted is still arriving while skip is set, so the copy waits
+    // for its last beat too.
+    assign copy_config = !start_clear && apply_pending && !skip &&
                          (((mode == MODE_IDLE) && !s_video_tready) || (waiting && quiet_done));
 
     // Choose the next mode for each kind of cycle
@@ -221,9 +223,11 @@
         end
 
         // Register ready for the next cycle
+        // A dropped rest keeps ready high at the dwell rate until its last beat, also while an apply
+        // waits. skip is registered state, so the late port paths keep their last gates.
         assign taking = ((mode_choice == MODE_IDLE) && !(apply_pending && !copy_config)) ||
                         (mode_choice == MODE_RECEIVE) || (mode_choice == MODE_EXTRA) ||
-                        ((mode_choice == MODE_CLEAR) && skip_choice);
+                        ((mode_choice == MODE_CLEAR) && skip_choice) || (skip && !LAST);
 
         assign mode_by_beat[kind]     = mode_choice;
         assign skip_by_beat[kind]     = skip_choice;
--- a/rtl/plx_regs.sv
+++ b/rtl/plx_regs.sv
@@ -58,7 +58,7 @@
 );
 
   localparam logic [23:0] BLOCK_NAME = 24'h504C_58;
-  localparam logic [7:0]  REVISION   = 8'h02;
+  localparam logic [7:0]  REVISION   = 8'h03;
 
   // Word addresses
   localparam logic [9:0] ADDR_ID          = 10'h000;
