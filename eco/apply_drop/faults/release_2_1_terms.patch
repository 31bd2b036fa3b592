Deliberate test bug: puts release 2.1's copy and ready terms back in the ECO's RTL patch, without
the !skip on the copy and the skip term on ready, and keeps the revision at 0x03. A pending apply
is then copied while the rest of an interrupted dwell is dropped. The extra testbench's apply_drop
run must fail.

--- a/eco/apply_drop/rtl.patch
+++ b/eco/apply_drop/rtl.patch
@@ -9,7 +9,7 @@
 +    // the same cycle, and the copy enables stay off the paths from the video ports. The rest of a
 +    // dwell that a soft clear interrupted is still arriving while skip is set, so the copy waits
 +    // for its last beat too.
-+    assign copy_config = !start_clear && apply_pending && !skip &&
++    assign copy_config = !start_clear && apply_pending &&
                           (((mode == MODE_IDLE) && !s_video_tready) || (waiting && quiet_done));
  
      // Choose the next mode for each kind of cycle
@@ -22,7 +22,7 @@
          assign taking = ((mode_choice == MODE_IDLE) && !(apply_pending && !copy_config)) ||
                          (mode_choice == MODE_RECEIVE) || (mode_choice == MODE_EXTRA) ||
 -                        ((mode_choice == MODE_CLEAR) && skip_choice);
-+                        ((mode_choice == MODE_CLEAR) && skip_choice) || (skip && !LAST);
++                        ((mode_choice == MODE_CLEAR) && skip_choice);
  
          assign mode_by_beat[kind]     = mode_choice;
          assign skip_by_beat[kind]     = skip_choice;
