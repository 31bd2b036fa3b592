Deliberate test bug: puts release 1.2's keep_first back on the pointer, plot count and clear
busy loads in the ECO's RTL patch, so a soft clear between a plot's two beats loses the second
beat again. The bench's clear_gap run must fail.

--- a/eco/clear_gap/rtl.patch
+++ b/eco/clear_gap/rtl.patch
@@ -26,7 +26,7 @@
          rdata_valid       <= 1'b0;
          skid_count        <= '0;
 -        output_clear_busy <= keep_first | keep_last;
-+        output_clear_busy <= keep_second | keep_last;
++        output_clear_busy <= keep_first | keep_last;
        end else begin
          write_second <= accept;
          if (sent) begin
@@ -35,7 +35,7 @@
        write_pointer <= '0;
      end else if (clear_start) begin
 -      write_pointer <= keep_first ? second_beat + 9'd1 : '0;
-+      write_pointer <= keep_second ? second_beat + 9'd1 : '0;
++      write_pointer <= keep_first ? second_beat + 9'd1 : '0;
      end else begin
        write_pointer <= write_pointer + 9'd1;
      end
@@ -44,7 +44,7 @@
        read_pointer <= '0;
      end else if (clear_start) begin
 -      read_pointer <= keep_first ? second_beat : '0;
-+      read_pointer <= keep_second ? second_beat : '0;
++      read_pointer <= keep_first ? second_beat : '0;
      end else begin
        read_pointer <= read_pointer + 9'd1;
      end
@@ -53,7 +53,7 @@
        plots_held <= '0;
      end else if (clear_start) begin
 -      plots_held <= {7'd0, keep_first | keep_last};
-+      plots_held <= {7'd0, keep_second | keep_last};
++      plots_held <= {7'd0, keep_first | keep_last};
      end else begin
        plots_held <= plots_held + {7'd0, accept} - {7'd0, sent};
      end
