--- a/model/plx_model.py
+++ b/model/plx_model.py
@@ -18,7 +18,7 @@
 ADDR_SSR_REPLIES = 0x04C
 ADDR_SSR_OVERFLOW = 0x050
 
-ID_VALUE = 0x504C5802
+ID_VALUE = 0x504C5803
 
 STAGING_RESET = {
     ADDR_DWELL_CELLS: 2048,
--- a/tb/ondes_plx_tb.sv
+++ b/tb/ondes_plx_tb.sv
@@ -14,7 +14,7 @@
   localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_PLOTS_SENT = 12'h040;
   localparam logic [11:0] ADDR_PLOTS_DROPPED = 12'h044;
-  localparam logic [31:0] ID_VALUE = 32'h504C_5802;
+  localparam logic [31:0] ID_VALUE = 32'h504C_5803;
 
   // Clocks and resets
 
--- a/tb/unit/plx_back_tb.sv
+++ b/tb/unit/plx_back_tb.sv
@@ -1009,7 +1009,7 @@
     logic [31:0] value;
 
     $display("regs: identifier and reset values");
-    expect_read(12'h000, 32'h504C_5802, "ID");
+    expect_read(12'h000, 32'h504C_5803, "ID");
     expect_read(12'h008, 32'h0000_0040, "STATUS");
     expect_read(12'h010, 32'd2048, "DWELL_CELLS");
     expect_read(12'h014, 32'h0008_0210, "CFAR_WINDOW");
--- a/tb/unit/plx_lanes_tb.sv
+++ b/tb/unit/plx_lanes_tb.sv
@@ -433,6 +433,59 @@
         end
     end
 
+    // Check a dropped rest with an apply pending
+    // While rest_watch is set, ready must keep the rate of a dwell (every cycle with four lanes, the
+    // cycle after each beat low with two) and the pending apply must not be copied. The cycles of the
+    // last dropped beat, of the copy and of the fall of clear_busy are kept for the round's checks.
+    bit rest_watch = 1'b0;
+    bit rest_fired = 1'b0;
+    int rest_off_rate = 0;
+    int rest_off_first = 0;
+    int rest_copies = 0;
+    bit done_before = 1'b0;
+    bit clear_before = 1'b0;
+    int rest_cycle = 0;
+    int rest_last_cycle = -10;
+    int copy_seen_cycle = 0;
+    int clear_fall_cycle = 0;
+    bit ready_after [3];
+    bit flush_after [3];
+
+    always @(negedge clk) begin
+        rest_cycle++;
+        if (rst_n) begin
+            if (rest_watch) begin
+                if ((LANES == 4) ? !s_video_tready : (s_video_tready == rest_fired)) begin
+                    if (rest_off_rate == 0) begin
+                        rest_off_first = rest_cycle;
+                    end
+                    rest_off_rate++;
+                end
+                if (apply_done_toggle != done_before) begin
+                    rest_copies++;
+                end
+                if (s_video_tvalid && s_video_tready && s_video_tlast) begin
+                    rest_last_cycle = rest_cycle;
+                end
+            end
+            for (int after = 0; after < 3; after++) begin
+                if (rest_cycle == rest_last_cycle + after) begin
+                    ready_after[after] = s_video_tready;
+                    flush_after[after] = flush_start;
+                end
+            end
+            if (apply_done_toggle != done_before) begin
+                copy_seen_cycle = rest_cycle;
+            end
+            if (clear_before && !clear_busy) begin
+                clear_fall_cycle = rest_cycle;
+            end
+        end
+        rest_fired   = s_video_tvalid && s_video_tready;
+        done_before  = apply_done_toggle;
+        clear_before = clear_busy;
+    end
+
     // Stimulus helpers
     task automatic tick();
         @(posedge clk);
@@ -677,6 +730,102 @@
         end
     endtask
 
+    // Interrupt a dwell and apply while its rest is dropped
+    // The apply is requested with the clear or once the clear has ended. The copy is made in the
+    // cycle after the rest's last beat, or at the end of the clear if that comes later. A short rest
+    // ends within the clear only with the busy model on, so the checks follow the order seen.
+    task automatic run_apply_drop(input int round, input bit with_clear, input bit new_length, input bit long_rest);
+        int      length = active.dwell_cells;
+        int      azimuth = $urandom % 65536;
+        int      rest_beats = long_rest ? 1500 : 6;
+        int      copy_expected;
+        config_t next_cfg;
+        string   name = $sformatf("apply drop round %0d", round);
+        string   moment = "after the clear";
+
+        wait_quiet();
+        wait_apply();
+        next_cfg = random_config(1'b0);
+        next_cfg.dwell_cells = !new_length ? length : (length == 48) ? 40 : 48;
+        if (with_clear) begin
+            moment = "with the clear";
+        end
+        $display("[%0t] %s: L=%0d to L=%0d, apply %s, rest of %0d beats", $time, name, length,
+                 next_cfg.dwell_cells, moment, rest_beats);
+
+        // Start the dwell
+        make_samples(length, 0);
+        for (int r = 0; r < length; r++) begin
+            received[r] = 1'b1;
+        end
+        start_cfg.push_back(active);
+        start_az.push_back(azimuth);
+        predict(1000 + round, active);
+        for (int b = 0; b < 4; b++) begin
+            logic [63:0] data;
+            for (int k = 0; k < 4; k++) begin
+                data[16*k +: 16] = 16'(sample[4*(b % 2) + k][b / 2]);
+            end
+            send_beat(data, {1'(b % 2), 16'(azimuth), 11'(b / 2)}, 1'b0);
+        end
+
+        // Clear and drop the rest
+        clear_toggle = ~clear_toggle;
+        stage_config(next_cfg);
+        if (with_clear) begin
+            request_apply();
+        end
+        rest_off_rate = 0;
+        rest_copies = 0;
+        rest_watch = 1'b1;
+        fork
+            for (int b = 4; b < 4 + rest_beats; b++) begin
+                send_beat(64'($urandom), {1'(b % 2), 16'(azimuth), 11'(b / 2)}, b == 3 + rest_beats);
+            end
+            if (!with_clear) begin
+                while (clear_done_toggle != clear_toggle) begin
+                    tick();
+                end
+                request_apply();
+            end
+        join
+        rest_watch = 1'b0;
+
+        // Check the copy and ready after the last dropped beat
+        // The monitor samples at the falling edge, so the checks wait for two more of them. It sees
+        // the copy and the end of the clear one cycle after the edge that makes them, so a copy in the
+        // cycle after the last dropped beat is seen two cycles after that beat.
+        wait_apply();
+        repeat (2) tick();
+        copy_expected = (clear_fall_cycle > rest_last_cycle + 2) ? clear_fall_cycle : rest_last_cycle + 2;
+        $display("[%0t] %s: last dropped beat in cycle %0d, clear over in cycle %0d, copy seen in cycle %0d",
+                 $time, name, rest_last_cycle, clear_fall_cycle, copy_seen_cycle);
+        if (rest_off_rate != 0) begin
+            fail($sformatf("%s: s_video_tready off the dwell rate in %0d cycles of the dropped rest, first in cycle %0d",
+                           name, rest_off_rate, rest_off_first));
+        end
+        if (rest_copies != 0) begin
+            fail($sformatf("%s: apply copied during the dropped rest", name));
+        end
+        if (copy_seen_cycle != copy_expected) begin
+            fail($sformatf("%s: copy seen in cycle %0d, expected in cycle %0d", name, copy_seen_cycle,
+                           copy_expected));
+        end
+        if (ready_after[1]) begin
+            fail($sformatf("%s: s_video_tready high in the cycle after the last dropped beat", name));
+        end
+        if ((copy_expected == rest_last_cycle + 2) && (ready_after[2] == new_length)) begin
+            fail($sformatf("%s: s_video_tready %0d two cycles after the last dropped beat", name, ready_after[2]));
+        end
+        if ((copy_expected == rest_last_cycle + 2) && (flush_after[2] != new_length)) begin
+            fail($sformatf("%s: flush_start %0d two cycles after the last dropped beat", name, flush_after[2]));
+        end
+
+        // Take the next dwell with the new set
+        active = next_cfg;
+        run_dwell(1100 + round, 1'b0);
+    endtask
+
     // Run the dwells
     initial begin
         int seed;
@@ -737,6 +886,12 @@
             run_dwell(d, back_to_back);
         end
 
+        // Apply during a dropped rest
+        run_apply_drop(0, 1'b1, 1'b0, 1'b1);
+        run_apply_drop(1, 1'b0, 1'b1, 1'b1);
+        run_apply_drop(2, 1'b1, 1'b1, 1'b0);
+        run_apply_drop(3, 1'b0, 1'b0, 1'b1);
+
         wait_quiet();
         if (expected.size() != 0) begin
             fail($sformatf("%0d results missing at the end", expected.size()));
--- a/tests/cases/config.txt
+++ b/tests/cases/config.txt
@@ -1,6 +1,6 @@
 # generated by model/gen_cases.py, do not edit
 # identification and reset values
-read 0 504c5802 ffffffff
+read 0 504c5803 ffffffff
 read 10 800 ffffffff
 read 14 80210 ffffffff
 read 18 40404040 ffffffff
@@ -48,7 +48,7 @@
 write 30 ffffffff f
 read 30 0 ffffffff
 write 0 0 f
-read 0 504c5802 ffffffff
+read 0 504c5803 ffffffff
 write 1c 40404040 f
 write 24 1000002 f
 rw 20 402 503
--- a/tests/extra/ondes_plx_extra_tb.sv
+++ b/tests/extra/ondes_plx_extra_tb.sv
@@ -16,7 +16,7 @@
   localparam logic [11:0] ADDR_DWELL_CELLS = 12'h010;
   localparam logic [11:0] ADDR_THRESH_0 = 12'h018;
   localparam logic [11:0] ADDR_PROTOCOL_ERRORS = 12'h048;
-  localparam logic [31:0] ID_VALUE = 32'h504C_5802;
+  localparam logic [31:0] ID_VALUE = 32'h504C_5803;
 
   // Clocks and resets
 
@@ -111,7 +111,7 @@
 
   function automatic void fail(string text);
     errors++;
-    if (errors <= 30)
+    if (errors <= 100)
       $display("[%0t] BENCH ERROR: %s", $time, text);
   endfunction
 
@@ -256,6 +256,7 @@
   // Soft clear and its end
   // clear_end_cycle is the clk cycle in which STATUS first read CLEAR_BUSY low. clear_first_status
   // holds the first STATUS read after the write and clear_status the one that read CLEAR_BUSY low.
+  // clear_words holds every STATUS read of the clear, and clear_cycles the cycles they were answered in.
 
   bit clear_running = 1'b0;
   bit clear_written = 1'b0;
@@ -263,20 +264,28 @@
   logic [31:0] clear_ctrl = 32'h2;
   logic [31:0] clear_first_status = '0;
   logic [31:0] clear_status = '0;
+  logic [31:0] clear_words [$];
+  longint clear_cycles [$];
 
   task automatic soft_clear();
     logic [31:0] status;
     int reads = 0;
     clear_running = 1'b1;
     clear_written = 1'b0;
+    clear_words.delete();
+    clear_cycles.delete();
     reg_write(ADDR_CTRL, clear_ctrl);
     clear_written = 1'b1;
     reg_read(ADDR_STATUS, status);
+    clear_words.push_back(status);
+    clear_cycles.push_back(cycle);
     clear_first_status = status;
     if (!status[1])
       fail("STATUS.CLEAR_BUSY low right after the soft clear was written");
     while (status[1] && reads < 2000) begin
       reg_read(ADDR_STATUS, status);
+      clear_words.push_back(status);
+      clear_cycles.push_back(cycle);
       reads++;
     end
     if (status[1])
@@ -521,150 +530,329 @@
   endtask
 
   // Apply during a dropped rest
-  // apply_cycle is the clk cycle in which the write to CTRL was answered, the cycle in which the
-  // request reaches the core. The watch counts the cycles with ready low while drop_watch is set.
+  // request_cycle is the clk cycle in which an armed write to CTRL was answered, the cycle in which
+  // its request reaches the core. The watch counts the cycles with ready low while drop_watch is set.
   // Both are sampled at the falling edge, clear of the driver's changes 1 ns after the rising one.
 
   // A flush pass takes two cycles a cell and about ten more to start and settle
   localparam int FLUSH_MARGIN = 16;
 
-  bit apply_armed = 1'b0;
-  longint apply_cycle = 0;
+  typedef enum {APPLY_BEFORE_CLEAR, APPLY_WITH_CLEAR, APPLY_DURING_CLEAR, APPLY_AFTER_CLEAR} apply_moment_t;
+
+  bit request_armed = 1'b0;
+  longint request_cycle = 0;
   bit drop_watch = 1'b0;
   int drop_low_cycles = 0;
   longint drop_low_first = 0;
-  longint drop_low_last = 0;
 
   always @(negedge clk) begin
-    if (apply_armed && s_axil_bvalid) begin
-      apply_cycle = cycle;
-      apply_armed = 1'b0;
+    if (request_armed && s_axil_bvalid) begin
+      request_cycle = cycle;
+      request_armed = 1'b0;
     end
     if (drop_watch && !s_video_tready) begin
       if (drop_low_cycles == 0)
         drop_low_first = cycle;
-      drop_low_last = cycle;
       drop_low_cycles++;
     end
   end
 
-  // Interrupt a dwell near its start and apply a staged set while its rest is dropped
-  // The apply is written after CLEAR_BUSY has fallen, or with the soft clear in one write. Where the
-  // length changes, a dwell taken with the old set would count a protocol error.
-  // With expected set, the checks are those of a copy held until the dropped dwell has ended.
-
-  task automatic apply_round(int round, int beats, logic [11:0] cells, bit with_clear, bit expected);
-    int azimuth = 16'h6000 + 16'h1000 * round;
-    int old_cells = beats / 2;
+  // Record the first cycle of ready high
+  longint ready_rise_cycle = 0;
+
+  always @(posedge s_video_tready)
+    ready_rise_cycle = cycle;
+
+  // Send a dwell that a soft clear interrupts
+  // With at_request set, the first beat waits for a write to CTRL to be answered and is offered in
+  // the cycle in which the request reaches the core. Setting rest_end ends the dwell at the next beat.
+
+  bit rest_open = 1'b0;
+  bit rest_end = 1'b0;
+  bit clear_at_last = 1'b0;
+  int beats_taken = 0;
+  longint first_beat_cycle = 0;
+
+  task automatic send_interrupted(int beats, int azimuth, int clear_beat, bit at_request);
+    dwells_sent++;
+    if (at_request)
+      do
+        clk_edge();
+      while (!s_axil_bvalid);
+    for (int beat = 0; beat < beats; beat++) begin
+      offer_beat(beat, beats, azimuth);
+      if (rest_end)
+        s_video_tlast = 1'b1;
+      if (beat == clear_beat)
+        fork
+          soft_clear();
+        join_none
+      do
+        clk_edge();
+      while (!video_taken);
+      beats_taken = beat + 1;
+      if (beat == 0)
+        first_beat_cycle = cycle - 1;
+      if (s_video_tlast)
+        break;
+    end
+    last_beat_cycle = cycle;
+    clear_at_last = clear_running;
+    drop_watch = 1'b0;
+    rest_open = 1'b0;
+    s_video_tvalid = 1'b0;
+    s_video_tlast = 1'b0;
+  endtask
+
+  // Interrupt a dwell and apply a staged set while its rest is dropped
+  // The copy must wait for the rest's s_video_tlast and be made in the cycle after it, so ready is
+  // low in that cycle alone, or from it to the end of the flush pass. A rest that ends while a clear
+  // runs leaves the copy at the end of that clear, as the clear's STATUS reads show. Ready stays high
+  // for every dropped beat, and APPLY_PENDING reads 1 until the last one. No port shows the active
+  // thresholds, so the next dwell checks the new set by its length.
+
+  int active_cells = 2048;
+
+  function automatic string moment_text(apply_moment_t moment);
+    case (moment)
+      APPLY_BEFORE_CLEAR: return "during the dwell";
+      APPLY_WITH_CLEAR: return "with the soft clear";
+      APPLY_DURING_CLEAR: return "while CLEAR_BUSY reads 1";
+      default: return "after CLEAR_BUSY has fallen";
+    endcase
+  endfunction
+
+  task automatic apply_round(int round, logic [11:0] cells, apply_moment_t moment, bit late,
+                             bit apply_again = 1'b0, bit second_clear = 1'b0, bit at_request = 1'b0);
+    int errors_before = errors;
+    int azimuth = 16'h6000 + 16'h0400 * round;
+    int old_cells = active_cells;
+    int beats = 2 * active_cells;
+    int clear_beat;
     bit flush = cells != 12'(old_cells);
-    longint status_cycle = 0;
+    bit pending_in_clear = moment != APPLY_AFTER_CLEAR || second_clear;
     logic [31:0] status = '0;
+    longint apply_request = 0;
+    longint clear_request = 0;
+    longint rest_cycles [$];
+    logic [31:0] rest_words [$];
+    int rest_reads = 0;
+    int bad_reads = 0;
+    int low_cycles;
     int waited;
     string name = $sformatf("apply round %0d", round);
-    string moment = "after the soft clear";
+    string text = $sformatf("%s: %0d cells to %0d, apply written %s", name, old_cells, cells,
+                            moment_text(moment));
 
-    if (with_clear)
-      moment = "with the soft clear";
-    $display("[%0t] %s: %0d cells to %0d, apply written %s", $time, name, old_cells, cells, moment);
+    if (apply_again)
+      text = {text, " and again while pending"};
+    if (second_clear)
+      text = {text, ", a second clear"};
+    if (late)
+      text = {text, ", rest ends after the clear"};
+    else
+      text = {text, ", rest ends while the clear runs"};
+    if (at_request)
+      text = {text, ", first beat in the cycle of the clear request"};
+    $display("[%0t] %s", $time, text);
 
     // Stage the set
     reg_write(ADDR_DWELL_CELLS, 32'(cells));
     reg_write(ADDR_THRESH_0, 32'h3838_3838 + round);
-    clear_ctrl = with_clear ? 32'h3 : 32'h2;
-    apply_armed = with_clear;
+    clear_ctrl = (moment == APPLY_WITH_CLEAR) ? 32'h3 : 32'h2;
+    clear_beat = at_request ? -1 : (second_clear || late) ? 8 : beats - 120;
+    if (moment == APPLY_BEFORE_CLEAR && late)
+      clear_beat = 64;
     drop_low_cycles = 0;
     drop_low_first = 0;
-    drop_low_last = 0;
+    rest_end = 1'b0;
+    beats_taken = 0;
+    rest_open = 1'b1;
+    drop_watch = 1'b1;
+    request_armed = moment == APPLY_WITH_CLEAR;
 
-    // Drop the rest and apply
     fork
-      send_dwell(beats, azimuth, 0, 8);
+      // Drop the rest and check ready in the cycles after its last beat
       begin
-        while (!clear_running)
-          clk_edge();
-        while (!clear_written)
-          clk_edge();
-        ready_high = 1'b0;
-        drop_watch = 1'b1;
-        while (clear_running)
-          clk_edge();
-        if (!with_clear) begin
-          apply_armed = 1'b1;
+        send_interrupted(beats, azimuth, clear_beat, at_request);
+        expect_after_last(1'b0, $sformatf("after the last dropped beat, %s", name));
+        if (late && !flush)
+          expect_after_last(1'b1, $sformatf("two cycles after the last dropped beat, %s", name));
+      end
+
+      // Write the apply and read STATUS during the rest
+      begin
+        if (moment == APPLY_BEFORE_CLEAR) begin
+          while (beats_taken < 2)
+            clk_edge();
+          request_armed = 1'b1;
           reg_write(ADDR_CTRL, 32'h1);
+          apply_request = request_cycle;
+          if (clear_running)
+            fail($sformatf("%s: soft clear written ahead of the apply", name));
+        end
+        if (at_request) begin
+          request_armed = 1'b1;
+          soft_clear();
+          clear_request = request_cycle;
+          apply_request = request_cycle;
+        end else begin
+          while (!clear_running)
+            clk_edge();
+          while (!clear_written)
+            clk_edge();
+          if (moment == APPLY_WITH_CLEAR)
+            apply_request = request_cycle;
+          if (moment == APPLY_DURING_CLEAR) begin
+            repeat (16)
+              clk_edge();
+            request_armed = 1'b1;
+            reg_write(ADDR_CTRL, 32'h1);
+            apply_request = request_cycle;
+            if (!clear_running)
+              fail($sformatf("%s: CLEAR_BUSY read low before the apply was answered", name));
+          end
+          while (clear_running)
+            clk_edge();
+        end
+        clear_ctrl = 32'h2;
+        if (moment == APPLY_AFTER_CLEAR) begin
+          request_armed = 1'b1;
+          reg_write(ADDR_CTRL, 32'h1);
+          apply_request = request_cycle;
+        end
+
+        // Stage another threshold and write APPLY again while pending
+        if (apply_again) begin
+          reg_read(ADDR_STATUS, status);
+          rest_cycles.push_back(cycle);
+          rest_words.push_back(status);
+          reg_write(ADDR_THRESH_0, 32'h3939_3939 + round);
+          reg_write(ADDR_CTRL, 32'h1);
+        end
+
+        // Clear again during the rest, and end the rest within that clear if asked
+        if (second_clear) begin
+          fork
+            soft_clear();
+          join_none
+          while (!clear_running)
+            clk_edge();
+          while (!clear_written)
+            clk_edge();
+          if (!late) begin
+            repeat (64)
+              clk_edge();
+            rest_end = 1'b1;
+          end
+          while (clear_running)
+            clk_edge();
+        end
+
+        while (rest_open) begin
+          reg_read(ADDR_STATUS, status);
+          rest_cycles.push_back(cycle);
+          rest_words.push_back(status);
         end
-        reg_read(ADDR_STATUS, status);
-        status_cycle = cycle;
       end
     join
-    drop_watch = 1'b0;
-    clear_ctrl = 32'h2;
-    $display("[%0t] %s: apply in cycle %0d, clear done in cycle %0d, last dropped beat in cycle %0d",
-             $time, name, apply_cycle, clear_end_cycle, last_beat_cycle - 1);
-    $display("[%0t] %s: STATUS %h in cycle %0d, ready low for %0d cycles from cycle %0d", $time, name,
-             status, status_cycle, drop_low_cycles, drop_low_first);
-    if (status_cycle >= last_beat_cycle)
-      fail($sformatf("%s: STATUS read after the last dropped beat", name));
-
-    if (!expected) begin
-      // Expect the copy at once, during the drop
-      if (status[0])
-        fail($sformatf("%s: STATUS.APPLY_PENDING set during the drop", name));
-      if (status[2] != flush)
-        fail($sformatf("%s: STATUS.FLUSH_BUSY is %0d during the drop", name, status[2]));
-      if (with_clear && !clear_first_status[0])
-        fail($sformatf("%s: STATUS.APPLY_PENDING low while the clear ran", name));
-      if (with_clear && (clear_status[0] || clear_status[2] != flush))
-        fail($sformatf("%s: STATUS %h when CLEAR_BUSY fell", name, clear_status));
-
-      // Expect ready low for the copy or the flush pass, then high for the rest
-      // A copy at the end of the clear that keeps the length takes no cycle.
-      if (with_clear && !flush) begin
-        if (drop_low_cycles != 0)
-          fail($sformatf("%s: ready low for %0d cycles from cycle %0d", name, drop_low_cycles,
-                         drop_low_first));
-      end else if (drop_low_cycles == 0) begin
-        fail($sformatf("%s: ready stayed high through the drop", name));
-      end else begin
-        if (with_clear && (drop_low_first <= apply_cycle + CLEAR_CYCLES || drop_low_first > clear_end_cycle))
-          fail($sformatf("%s: ready fell in cycle %0d, not at the end of the clear", name, drop_low_first));
-        if (!with_clear && drop_low_first != apply_cycle + 1)
-          fail($sformatf("%s: ready fell in cycle %0d, not in the cycle after the apply", name,
-                         drop_low_first));
-        if (drop_low_last - drop_low_first + 1 != drop_low_cycles)
-          fail($sformatf("%s: ready low in more than one stretch", name));
-        if (!flush && drop_low_cycles != 1)
-          fail($sformatf("%s: ready low for %0d cycles for a copy", name, drop_low_cycles));
-        if (flush && (drop_low_cycles < 2 * old_cells || drop_low_cycles > 2 * old_cells + FLUSH_MARGIN))
-          fail($sformatf("%s: ready low for %0d cycles for a flush of %0d cells", name, drop_low_cycles,
-                         old_cells));
+    $display("[%0t] %s: apply request in cycle %0d, CLEAR_BUSY read low in cycle %0d, last dropped beat in %0d",
+             $time, name, apply_request, clear_end_cycle, last_beat_cycle - 1);
+
+    // Check the first beat against the clear request
+    if (at_request && first_beat_cycle != clear_request)
+      fail($sformatf("%s: first beat taken in cycle %0d, clear request in cycle %0d", name,
+                     first_beat_cycle, clear_request));
+
+    // Check that the rest ended where the round needs it
+    if (late && clear_end_cycle >= last_beat_cycle)
+      fail($sformatf("%s: clear still running at the last dropped beat", name));
+    if (!late && !clear_at_last)
+      fail($sformatf("%s: clear over before the last dropped beat", name));
+
+    // Check ready during the drop
+    if (drop_low_cycles != 0)
+      fail($sformatf("%s: ready low for %0d cycles during the drop, from cycle %0d", name,
+                     drop_low_cycles, drop_low_first));
+
+    // Check STATUS during the rest
+    // A read answered within two clk_reg cycles of the apply request may have been taken before it.
+    foreach (rest_words[index])
+      if (rest_cycles[index] < last_beat_cycle) begin
+        rest_reads++;
+        if (!rest_words[index][0] || rest_words[index][2]) begin
+          if (bad_reads == 0)
+            fail($sformatf("%s: STATUS %h in cycle %0d during the drop, not pending", name,
+                           rest_words[index], rest_cycles[index]));
+          bad_reads++;
+        end
       end
-      expect_after_last(1'b1, $sformatf("after the last dropped beat, %s", name));
-    end else begin
-      // Expect the copy held until the dropped dwell has ended
-      if (drop_low_cycles != 0)
-        fail($sformatf("%s: ready low for %0d cycles during the drop, from cycle %0d", name,
-                       drop_low_cycles, drop_low_first));
-      if (!status[0] || status[2])
-        fail($sformatf("%s: STATUS %h during the drop, not pending", name, status));
-      if (with_clear && (!clear_status[0] || clear_status[2]))
-        fail($sformatf("%s: STATUS %h when CLEAR_BUSY fell, not pending", name, clear_status));
-      expect_after_last(1'b0, $sformatf("after the last dropped beat, %s copied", name));
-      wait_ready(2 * old_cells + DRAIN_LIMIT, "after the copy", waited);
-      reg_read(ADDR_STATUS, status);
-      if (status[0])
-        fail($sformatf("%s: STATUS.APPLY_PENDING set after the dropped dwell", name));
-    end
+    if (late && rest_reads == 0)
+      fail($sformatf("%s: no STATUS read during the rest", name));
+    if (pending_in_clear)
+      foreach (clear_words[index])
+        if (clear_words[index][1] && clear_cycles[index] > apply_request + 4 && !clear_words[index][0]) begin
+          if (bad_reads == 0)
+            fail($sformatf("%s: STATUS %h in cycle %0d while the clear ran, not pending", name,
+                           clear_words[index], clear_cycles[index]));
+          bad_reads++;
+        end
+    if ((moment inside {APPLY_BEFORE_CLEAR, APPLY_WITH_CLEAR} || second_clear) && !clear_first_status[0])
+      fail($sformatf("%s: STATUS %h after the soft clear was written, not pending", name,
+                     clear_first_status));
+    if (late && pending_in_clear && (!clear_status[0] || clear_status[2]))
+      fail($sformatf("%s: STATUS %h when CLEAR_BUSY fell, not pending", name, clear_status));
+    if (!late && (clear_status[0] || clear_status[2] != flush))
+      fail($sformatf("%s: STATUS %h when CLEAR_BUSY fell, not copied", name, clear_status));
+
+    // Check the copy through STATUS and ready
+    reg_read(ADDR_STATUS, status);
+    if (status[0] || status[2] != flush)
+      fail($sformatf("%s: STATUS %h in cycle %0d after the last dropped beat", name, status, cycle));
+    wait_ready(CLEAR_LIMIT + 2 * old_cells + DRAIN_LIMIT, "after the copy", waited);
+    low_cycles = ready_rise_cycle - ready_fall_cycle;
+    $display("[%0t] %s: %0d STATUS reads during the rest, ready low from cycle %0d for %0d cycles", $time,
+             name, rest_reads, ready_fall_cycle, low_cycles);
+    if (ready_fall_cycle != last_beat_cycle)
+      fail($sformatf("%s: ready fell in cycle %0d, not in the cycle after the last dropped beat", name,
+                     ready_fall_cycle));
+    else if (late && flush &&
+             (low_cycles < 2 * old_cells + 1 || low_cycles > 2 * old_cells + 1 + FLUSH_MARGIN))
+      fail($sformatf("%s: ready low for %0d cycles for the copy and a flush of %0d cells", name,
+                     low_cycles, old_cells));
+    else if (!late && !flush && ready_rise_cycle > clear_end_cycle)
+      fail($sformatf("%s: ready still low in cycle %0d, after CLEAR_BUSY read low", name,
+                     clear_end_cycle));
+    else if (!late && flush && (ready_rise_cycle < clear_end_cycle + 2 * old_cells - FLUSH_MARGIN ||
+                                ready_rise_cycle > clear_end_cycle + 2 * old_cells + FLUSH_MARGIN))
+      fail($sformatf("%s: ready high from cycle %0d, not a flush of %0d cells after the clear", name,
+                     ready_rise_cycle, old_cells));
+    reg_read(ADDR_STATUS, status);
+    if (status[0] || status[2])
+      fail($sformatf("%s: STATUS %h once ready rose", name, status));
 
     // Take the next dwell with the new set
-    full_dwell(azimuth + 16'h0800, 0, 2 * cells);
+    full_dwell(azimuth + 16'h0200, 0, 2 * cells);
     expect_errors(0);
+    active_cells = cells;
+    $display("[%0t] %s: %0d errors", $time, name, errors - errors_before);
   endtask
 
-  task automatic run_apply_drop(bit expected);
-    apply_round(0, DWELL_BEATS, 12'd2048, 1'b0, expected);
-    apply_round(1, DWELL_BEATS, 12'd1024, 1'b0, expected);
-    apply_round(2, DWELL_BEATS / 2, 12'd2048, 1'b1, expected);
-    apply_round(3, DWELL_BEATS, 12'd2048, 1'b1, expected);
+  task automatic run_apply_drop();
+    apply_round(0, 12'd2048, APPLY_AFTER_CLEAR, 1'b1);
+    apply_round(1, 12'd1024, APPLY_AFTER_CLEAR, 1'b1);
+    apply_round(2, 12'd2048, APPLY_WITH_CLEAR, 1'b1);
+    apply_round(3, 12'd2048, APPLY_WITH_CLEAR, 1'b1);
+    apply_round(4, 12'd512, APPLY_DURING_CLEAR, 1'b1);
+    apply_round(5, 12'd512, APPLY_DURING_CLEAR, 1'b1);
+    apply_round(6, 12'd2048, APPLY_BEFORE_CLEAR, 1'b1);
+    apply_round(7, 12'd1024, APPLY_AFTER_CLEAR, 1'b1, 1'b1);
+    apply_round(8, 12'd2048, APPLY_AFTER_CLEAR, 1'b1, 1'b0, 1'b1);
+    apply_round(9, 12'd2048, APPLY_AFTER_CLEAR, 1'b0, 1'b0, 1'b1);
+    apply_round(10, 12'd1024, APPLY_WITH_CLEAR, 1'b0);
+    apply_round(11, 12'd1024, APPLY_BEFORE_CLEAR, 1'b0);
+    apply_round(12, 12'd2048, APPLY_WITH_CLEAR, 1'b1, 1'b0, 1'b0, 1'b1);
+    apply_round(13, 12'd2048, APPLY_AFTER_CLEAR, 1'b1, 1'b0, 1'b0, 1'b1);
   endtask
 
   // Main sequence
@@ -710,8 +898,7 @@
       "idle_clear": run_idle_clear();
       "late_end": run_late_end();
       "early_end": run_early_end();
-      "apply_drop": run_apply_drop(1'b0);
-      "apply_drop_expected": run_apply_drop(1'b1);
+      "apply_drop": run_apply_drop();
       default: fail($sformatf("unknown test %s", test));
     endcase
 
