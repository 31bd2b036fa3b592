diff --git a/design.json b/design.json
index 7318298..3e4c5e3 100644
--- a/design.json
+++ b/design.json
@@ -65,6 +65,7 @@
       "+test=ssr",
       "+test=resets",
       "+test=clear",
+      "+test=clear_gap",
       "+test=config",
       "+test=protocol",
       "+test=review_runs",
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 73ae9bc..4a36042 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -567,6 +567,50 @@ def case_clear():
     return case
 
 
+def case_clear_gap():
+    case = Case("clear_gap")
+    case.note("soft clear swept over the drain of a backlog while plots are still written")
+    case.configure(full=True, cells=64, window=0x0004_0001, thresh0=0xFFFF_FFFF,
+                   thresh1=0xFFFF_FFFF, mofn=0x0101)
+    runs = [(0, 63, 2, 3, 5000)]
+    step = 0
+
+    # The beats of a plot straddle a write of the plot FIFO only when its reads run out of
+    # phase with the writes, which the cycle that raises m_plot_tready decides, so the sweep
+    # runs from two such cycles.
+    for raise_at in (80, 81):
+        case.note(f"m_plot_tready raised {raise_at} cycles into the closing dwell")
+        for delay in range(12):
+            case.note(f"step {step}: clear {delay} clk_reg cycles later")
+            case.write(plx.ADDR_PLOTS_SENT, 0)
+
+            # Queue a backlog
+            case.ready(1)
+            case.dwell(200 * step, seed=400, mask=0x7F, targets=runs)
+            plots = case.dwell(200 * step + 100, seed=500, mask=0x7F, background=True,
+                               kind=DISCARDABLE)
+            assert len(plots) == 32, len(plots)
+            case.wait(raise_at)
+            case.ready(0)
+
+            # Clear during the drain
+            # rw writes CTRL with no random skew on the AXI4-Lite channels, so each step
+            # moves the clear by exactly one clk_reg cycle. CTRL reads 0.
+            case.wait(2 * delay)
+            case.emit("rw", plx.ADDR_CTRL, 2, 0)
+            case.model.soft_clear()
+            case.join()
+            case.idle()
+            case.poll(plx.ADDR_STATUS, 2, 0)
+
+            # Check pairs and PLOTS_SENT
+            case.drain()
+            case.emit("sent")
+            step += 1
+    case.finish()
+    return case
+
+
 def case_config():
     case = Case("config")
     A = plx
@@ -908,6 +952,7 @@ CASES = {
     "ssr": case_ssr,
     "resets": case_resets,
     "clear": case_clear,
+    "clear_gap": case_clear_gap,
     "config": case_config,
     "protocol": case_protocol,
     "review_runs": case_review_runs,
diff --git a/model/plx_model.py b/model/plx_model.py
index 440b92f..1463868 100644
--- a/model/plx_model.py
+++ b/model/plx_model.py
@@ -18,7 +18,7 @@ ADDR_PROTOCOL_ERRORS = 0x048
 ADDR_SSR_REPLIES = 0x04C
 ADDR_SSR_OVERFLOW = 0x050
 
-ID_VALUE = 0x504C5801
+ID_VALUE = 0x504C5802
 
 STAGING_RESET = {
     ADDR_DWELL_CELLS: 2048,
diff --git a/tb/bench.mk b/tb/bench.mk
index 7811ef8..a006c97 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -1,7 +1,7 @@
 # Testbench runs in Verilator
 
 BENCH_DIR ?= build/bench
-BENCH_RUNS ?= workload backpressure ssr resets clear config protocol review_runs review_cells stretches random
+BENCH_RUNS ?= workload backpressure ssr resets clear clear_gap config protocol review_runs review_cells stretches random
 BENCH_PERIOD_NS ?= 8.51
 BENCH_JOBS ?= 4
 BENCH_TOP = ondes_plx_tb
diff --git a/tb/ondes_plx_tb.sv b/tb/ondes_plx_tb.sv
index 523cf3a..89236b4 100644
--- a/tb/ondes_plx_tb.sv
+++ b/tb/ondes_plx_tb.sv
@@ -14,7 +14,7 @@ module ondes_plx_tb;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_PLOTS_SENT = 12'h040;
   localparam logic [11:0] ADDR_PLOTS_DROPPED = 12'h044;
-  localparam logic [31:0] ID_VALUE = 32'h504C_5801;
+  localparam logic [31:0] ID_VALUE = 32'h504C_5802;
 
   // Clocks and resets
 
@@ -1002,14 +1002,18 @@ module ondes_plx_tb;
       "drain": begin
         void'($sscanf(line, "%s %h", word, a[0]));
         limit = 400000;
-        while (!segment_done(a[0]) && !(plot_idle_cycles > 600 && !plot_second) && limit > 0) begin
+        while (!segment_done(a[0]) && plot_idle_cycles <= 600 && limit > 0) begin
           clk_edge();
           limit--;
         end
         if (limit == 0)
           fail("plot output did not drain");
-        if (plot_second)
+
+        // Drop a lone first beat, so that the next segment pairs its beats afresh
+        if (plot_second) begin
           fail("a plot was left after its first beat");
+          plot_second <= 1'b0;
+        end
         settle_plots(a[0]);
       end
       "count": begin
diff --git a/tb/unit/plx_back_tb.sv b/tb/unit/plx_back_tb.sv
index 6fac37b..582acaa 100644
--- a/tb/unit/plx_back_tb.sv
+++ b/tb/unit/plx_back_tb.sv
@@ -450,6 +450,7 @@ module plx_back_tb;
   logic         out_plot_valid = 1'b0;
   logic [127:0] out_plot_data  = '0;
   logic         out_clear      = 1'b0;
+  logic         out_rst_n      = 1'b1;
   logic         m_plot_tvalid;
   logic         m_plot_tready = 1'b0;
   logic [63:0]  m_plot_tdata;
@@ -460,7 +461,7 @@ module plx_back_tb;
 
   plx_plot_out plot_out (
     .clk                (clk),
-    .rst_n              (rst_n),
+    .rst_n              (rst_n & out_rst_n),
     .test_enable        (1'b0),
     .scan_en            (1'b0),
     .clear_start        (out_clear),
@@ -480,8 +481,10 @@ module plx_back_tb;
   int          sent_strobes  = 0;
   int          drop_strobes  = 0;
   int          plot_number   = 0;
+  bit          out_sweep     = 1'b0;
 
   // Output checks: order, last flag and stability until taken
+  // The clear sweep keeps its own record of the beats, so the order check stands aside there.
   logic        held_valid = 1'b0;
   logic [64:0] held_beat;
 
@@ -492,7 +495,7 @@ module plx_back_tb;
     end
     held_valid <= m_plot_tvalid & ~m_plot_tready;
     held_beat  <= {m_plot_tlast, m_plot_tdata};
-    if (m_plot_tvalid && m_plot_tready) begin
+    if (m_plot_tvalid && m_plot_tready && !out_sweep) begin
       beats_taken++;
       if (beat_expected.size() == 0) begin
         check(0, $sformatf("plot out: beat %h with none expected", m_plot_tdata));
@@ -666,6 +669,193 @@ module plx_back_tb;
              beats_taken, sent_strobes, drop_strobes);
   endtask
 
+  // Plot output: soft clear swept over a drain
+
+  localparam int SWEEP_PLOTS      = 16;
+  localparam int SWEEP_SPACING    = 5;
+  localparam int SWEEP_READY      = 20;
+  localparam int SWEEP_RANDOM_END = 120;
+  localparam int SWEEP_CYCLES     = 200;
+  localparam int SWEEP_FIRST      = 16;
+  localparam int SWEEP_LAST       = 80;
+
+  logic [63:0] sweep_low  [SWEEP_PLOTS];
+  logic [63:0] sweep_high [SWEEP_PLOTS];
+  logic [64:0] sweep_beats [$];
+  int          sweep_after [$];
+  int          sweep_offered = -1;
+  int          sweep_strobes = 0;
+  bit          sweep_cleared = 1'b0;
+  bit          sweep_open    = 1'b0;
+  bit          sweep_kept    = 1'b0;
+  bit          sweep_gap     = 1'b0;
+
+  // Record the beats taken, the sent strobes, the last first beat offered up
+  // to the clear and the plots sent after it
+  always @(posedge clk) begin
+    if (out_sweep) begin
+      if (out_clear) begin
+        sweep_kept = m_plot_tvalid ? !(m_plot_tlast && m_plot_tready) : sweep_open;
+        sweep_gap  = !m_plot_tvalid && sweep_open;
+      end
+      if (m_plot_tvalid && m_plot_tready) begin
+        sweep_beats.push_back({m_plot_tlast, m_plot_tdata});
+        sweep_open = !m_plot_tlast;
+      end
+      if (count_plot_sent) sweep_strobes++;
+      if (!sweep_cleared && m_plot_tvalid && !m_plot_tlast) begin
+        sweep_offered = int'(m_plot_tdata[63:56]);
+      end
+      if (sweep_cleared && out_plot_valid) sweep_after.push_back(int'(out_plot_data[63:56]));
+      if (out_clear) sweep_cleared = 1'b1;
+    end
+  end
+
+  function automatic logic [31:0] xorshift32(input logic [31:0] state);
+    state = state ^ (state << 13);
+    state = state ^ (state >> 17);
+    state = state ^ (state << 5);
+    return state;
+  endfunction
+
+  function automatic string plot_list(input int numbers [$]);
+    string text;
+    text = "";
+    foreach (numbers[i]) text = {text, (i == 0) ? "" : " ", $sformatf("%0d", numbers[i])};
+    return (text == "") ? "none" : text;
+  endfunction
+
+  // One step: reset the unit, queue plots while m_plot_tready is low, raise
+  // it and clear once at cycle offset, with the plots still coming every
+  // five cycles. The writes between the beats of a plot are what open the
+  // gaps in m_plot_tvalid.
+  task automatic sweep_step(input int offset, input bit random_ready, output string fault);
+    logic [31:0] state;
+    int          expected [$];
+    int          received [$];
+    int          last_beats;
+    int          number;
+
+    // Reset the unit with the output ready, so that no beat is held
+    m_plot_tready <= 1'b1;
+    out_rst_n     <= 1'b0;
+    cycles(2);
+    out_rst_n     <= 1'b1;
+    m_plot_tready <= 1'b0;
+    cycles(2);
+    sweep_beats.delete();
+    sweep_after.delete();
+    sweep_offered = -1;
+    sweep_strobes = 0;
+    sweep_cleared = 1'b0;
+    sweep_open    = 1'b0;
+    sweep_kept    = 1'b0;
+    sweep_gap     = 1'b0;
+
+    // Drive plots, ready and the clear
+    state = 32'h2545_F491;
+    for (int cycle = 0; cycle < SWEEP_CYCLES; cycle++) begin
+      number = cycle / SWEEP_SPACING;
+      out_plot_valid <= (cycle % SWEEP_SPACING == 0) && (number < SWEEP_PLOTS);
+      out_plot_data  <= {sweep_high[number % SWEEP_PLOTS], sweep_low[number % SWEEP_PLOTS]};
+      out_clear      <= (cycle == offset);
+      state = xorshift32(state);
+      if (cycle < SWEEP_READY) begin
+        m_plot_tready <= 1'b0;
+      end else if (random_ready && cycle < SWEEP_RANDOM_END) begin
+        m_plot_tready <= (state[1:0] != 2'd0);
+      end else begin
+        m_plot_tready <= 1'b1;
+      end
+      cycles(1);
+    end
+    out_plot_valid <= 1'b0;
+    out_clear      <= 1'b0;
+
+    // Pair the beats into plots
+    fault      = "";
+    last_beats = 0;
+    foreach (sweep_beats[i]) last_beats += sweep_beats[i][64];
+    for (int i = 0; i < sweep_beats.size() && fault == ""; i += 2) begin
+      number = int'(sweep_beats[i][63:56]);
+      if (sweep_beats[i][64]) begin
+        fault = $sformatf("beat %0d has tlast where a first beat was due", i);
+      end else if (number >= SWEEP_PLOTS || sweep_beats[i][63:0] != sweep_low[number]) begin
+        fault = $sformatf("first beat %h is no plot's", sweep_beats[i][63:0]);
+      end else if (i + 1 == sweep_beats.size()) begin
+        fault = $sformatf("first beat of plot %0d without its second beat", number);
+      end else if (!sweep_beats[i + 1][64]) begin
+        fault = $sformatf("first beat of plot %0d followed by the first beat of plot %0d",
+                          number, int'(sweep_beats[i + 1][63:56]));
+      end else if (sweep_beats[i + 1][63:0] != sweep_high[number]) begin
+        fault = $sformatf("first beat of plot %0d followed by the second beat %h", number,
+                          sweep_beats[i + 1][63:0]);
+      end else begin
+        received.push_back(number);
+      end
+    end
+
+    // Compare with the plots due
+    // These are the plots whose first beat was offered up to the clear, then every plot sent
+    // after it.
+    for (int n = 0; n <= sweep_offered; n++) expected.push_back(n);
+    foreach (sweep_after[i]) expected.push_back(sweep_after[i]);
+    if (fault == "" && received != expected) begin
+      fault = $sformatf("plots %s received, expected %s", plot_list(received),
+                        plot_list(expected));
+    end
+
+    // Check the sent strobes and the idle state
+    if (fault == "" && sweep_strobes != last_beats) begin
+      fault = $sformatf("%0d sent strobes for %0d plots sent in full", sweep_strobes, last_beats);
+    end
+    if (fault == "" && (m_plot_tvalid || output_clear_busy)) begin
+      fault = "output not empty after the drain";
+    end
+  endtask
+
+  task automatic test_plot_out_sweep(input bit random_ready);
+    string name;
+    string fault;
+    string failed;
+    int    failures;
+    int    kept;
+    int    gaps;
+
+    name = random_ready ? "random ready after a backlog" : "ready after a backlog";
+    $display("plot out: clear sweep, %s, clear at cycles %0d to %0d", name, SWEEP_FIRST,
+             SWEEP_LAST);
+    for (int n = 0; n < SWEEP_PLOTS; n++) begin
+      sweep_low[n]  = {8'(n), 24'($urandom), $urandom};
+      sweep_high[n] = {8'(n), 24'($urandom), $urandom};
+    end
+    failed    = "";
+    failures  = 0;
+    kept      = 0;
+    gaps      = 0;
+    out_sweep = 1'b1;
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+      sweep_step(offset, random_ready, fault);
+      kept += sweep_kept;
+      gaps += sweep_gap;
+      if (fault != "") begin
+        check(0, $sformatf("plot out: clear at cycle %0d: %s", offset, fault));
+        failed = {failed, $sformatf(" %0d", offset)};
+        failures++;
+      end
+    end
+    out_sweep = 1'b0;
+    cycles(4);
+    $display("plot out: clear sweep, %s, %0d clears kept a plot, %0d of them between its beats",
+             name, kept, gaps);
+    if (failures == 0) begin
+      $display("plot out: clear sweep, %s, %0d offsets clean", name, SWEEP_LAST - SWEEP_FIRST + 1);
+    end else begin
+      $display("plot out: clear sweep, %s, %0d of %0d offsets failed:%s", name, failures,
+               SWEEP_LAST - SWEEP_FIRST + 1, failed);
+    end
+  endtask
+
   // Registers
 
   logic        awvalid = 1'b0;
@@ -819,7 +1009,7 @@ module plx_back_tb;
     logic [31:0] value;
 
     $display("regs: identifier and reset values");
-    expect_read(12'h000, 32'h504C_5801, "ID");
+    expect_read(12'h000, 32'h504C_5802, "ID");
     expect_read(12'h008, 32'h0000_0040, "STATUS");
     expect_read(12'h010, 32'd2048, "DWELL_CELLS");
     expect_read(12'h014, 32'h0008_0210, "CFAR_WINDOW");
@@ -1102,6 +1292,8 @@ module plx_back_tb;
     test_former();
     test_assoc_all();
     test_plot_out();
+    test_plot_out_sweep(1'b0);
+    test_plot_out_sweep(1'b1);
     test_regs();
     test_ssr_fifo();
 
diff --git a/tests/cases/clear_gap.txt b/tests/cases/clear_gap.txt
new file mode 100644
index 0000000..700c5b8
--- /dev/null
+++ b/tests/cases/clear_gap.txt
@@ -0,0 +1,1147 @@
+# generated by model/gen_cases.py, do not edit
+# soft clear swept over the drain of a backlog while plots are still written
+write 10 40 f
+write 14 40001 f
+write 18 ffffffff f
+write 1c ffffffff f
+write 20 101 f
+write 24 1000002 f
+write 4 1 f
+poll 8 1 0 fa0
+poll 8 4 0 fa0
+# m_plot_tready raised 80 cycles into the closing dwell
+# step 0: clear 0 clk_reg cycles later
+write 40 0 f
+ready 1 3e8
+dwell 40 0 190 7f 1 7f 80 ffffffff 0 0
+target 0 3f 2 3 1388
+dwell 40 64 1f4 7f 0 7f 80 ffffffff 0 1
+plot 0 2 31300138 200000000000
+plot 0 2 31300138 200100000020
+plot 0 2 31300138 200200000040
+plot 0 2 31300138 200300000060
+plot 0 2 31300138 200400000080
+plot 0 2 31300138 2005000000a0
+plot 0 2 31300138 2006000000c0
+plot 0 2 31300138 2007000000e0
+plot 0 2 31300138 200800000100
+plot 0 2 31300138 200900000120
+plot 0 2 31300138 200a00000140
+plot 0 2 31300138 200b00000160
+plot 0 2 31300138 200c00000180
+plot 0 2 31300138 200d000001a0
+plot 0 2 31300138 200e000001c0
+plot 0 2 31300138 200f000001e0
+plot 0 2 31300138 201000000200
+plot 0 2 31300138 201100000220
+plot 0 2 31300138 201200000240
+plot 0 2 31300138 201300000260
+plot 0 2 31300138 201400000280
+plot 0 2 31300138 2015000002a0
+plot 0 2 31300138 2016000002c0
+plot 0 2 31300138 2017000002e0
+plot 0 2 31300138 201800000300
+plot 0 2 31300138 201900000320
+plot 0 2 31300138 201a00000340
+plot 0 2 31300138 201b00000360
+plot 0 2 31300138 201c00000380
+plot 0 2 31300138 201d000003a0
+plot 0 2 31300138 201e000003c0
+plot 0 2 31300138 201f000003e0
+wait 50
+ready 0 3e8
+wait 0
+rw 4 2 0
+join
+idle
+poll 8 2 0 fa0
+drain 0
+sent
+# step 1: clear 1 clk_reg cycles later
+write 40 0 f
+ready 1 3e8
+dwell 40 c8 190 7f 1 7f 80 ffffffff 0 0
+target 0 3f 2 3 1388
+dwell 40 12c 1f4 7f 0 7f 80 ffffffff 0 1
+plot 1 2 31300138 200000640000
+plot 1 2 31300138 200100640020
+plot 1 2 31300138 200200640040
+plot 1 2 31300138 200300640060
+plot 1 2 31300138 200400640080
+plot 1 2 31300138 2005006400a0
+plot 1 2 31300138 2006006400c0
+plot 1 2 31300138 2007006400e0
+plot 1 2 31300138 200800640100
+plot 1 2 31300138 200900640120
+plot 1 2 31300138 200a00640140
+plot 1 2 31300138 200b00640160
+plot 1 2 31300138 200c00640180
+plot 1 2 31300138 200d006401a0
+plot 1 2 31300138 200e006401c0
+plot 1 2 31300138 200f006401e0
+plot 1 2 31300138 201000640200
+plot 1 2 31300138 201100640220
+plot 1 2 31300138 201200640240
+plot 1 2 31300138 201300640260
+plot 1 2 31300138 201400640280
+plot 1 2 31300138 2015006402a0
+plot 1 2 31300138 2016006402c0
+plot 1 2 31300138 2017006402e0
+plot 1 2 31300138 201800640300
+plot 1 2 31300138 201900640320
+plot 1 2 31300138 201a00640340
+plot 1 2 31300138 201b00640360
+plot 1 2 31300138 201c00640380
+plot 1 2 31300138 201d006403a0
+plot 1 2 31300138 201e006403c0
+plot 1 2 31300138 201f006403e0
+wait 50
+ready 0 3e8
+wait 2
+rw 4 2 0
+join
+idle
+poll 8 2 0 fa0
+drain 1
+sent
+# step 2: clear 2 clk_reg cycles later
+write 40 0 f
+ready 1 3e8
+dwell 40 190 190 7f 1 7f 80 ffffffff 0 0
+target 0 3f 2 3 1388
+dwell 40 1f4 1f4 7f 0 7f 80 ffffffff 0 1
+plot 2 2 31300138 200000c80000
+plot 2 2 31300138 200100c80020
+plot 2 2 31300138 200200c80040
+plot 2 2 31300138 200300c80060
+plot 2 2 31300138 200400c80080
+plot 2 2 31300138 200500c800a0
+plot 2 2 31300138 200600c800c0
+plot 2 2 31300138 200700c800e0
+plot 2 2 31300138 200800c80100
+plot 2 2 31300138 200900c80120
+plot 2 2 31300138 200a00c80140
+plot 2 2 31300138 200b00c80160
+plot 2 2 31300138 200c00c80180
+plot 2 2 31300138 200d00c801a0
+plot 2 2 31300138 200e00c801c0
+plot 2 2 31300138 200f00c801e0
+plot 2 2 31300138 201000c80200
+plot 2 2 31300138 201100c80220
+plot 2 2 31300138 201200c80240
+plot 2 2 31300138 201300c80260
+plot 2 2 31300138 201400c80280
+plot 2 2 31300138 201500c802a0
+plot 2 2 31300138 201600c802c0
+plot 2 2 31300138 201700c802e0
+plot 2 2 31300138 201800c80300
+plot 2 2 31300138 201900c80320
+plot 2 2 31300138 201a00c80340
+plot 2 2 31300138 201b00c80360
+plot 2 2 31300138 201c00c80380
+plot 2 2 31300138 201d00c803a0
+plot 2 2 31300138 201e00c803c0
+plot 2 2 31300138 201f00c803e0
+wait 50
+ready 0 3e8
+wait 4
+rw 4 2 0
+join
+idle
+poll 8 2 0 fa0
+drain 2
+sent
+# step 3: clear 3 clk_reg cycles later
+write 40 0 f
+ready 1 3e8
+dwell 40 258 190 7f 1 7f 80 ffffffff 0 0
+target 0 3f 2 3 1388
+dwell 40 2bc 1f4 7f 0 7f 80 ffffffff 0 1
+plot 3 2 31300138 2000012c0000
+plot 3 2 31300138 2001012c0020
+plot 3 2 31300138 2002012c0040
+plot 3 2 31300138 2003012c0060
+plot 3 2 31300138 2004012c0080
+plot 3 2 31300138 2005012c00a0
+plot 3 2 31300138 2006012c00c0
+plot 3 2 31300138 2007012c00e0
+plot 3 2 31300138 2008012c0100
+plot 3 2 31300138 2009012c0120
+plot 3 2 31300138 200a012c0140
+plot 3 2 31300138 200b012c0160
+plot 3 2 31300138 200c012c0180
+plot 3 2 31300138 200d012c01a0
+plot 3 2 31300138 200e012c01c0
+plot 3 2 31300138 200f012c01e0
+plot 3 2 31300138 2010012c0200
+plot 3 2 31300138 2011012c0220
+plot 3 2 31300138 2012012c0240
+plot 3 2 31300138 2013012c0260
+plot 3 2 31300138 2014012c0280
+plot 3 2 31300138 2015012c02a0
+plot 3 2 31300138 2016012c02c0
+plot 3 2 31300138 2017012c02e0
+plot 3 2 31300138 2018012c0300
+plot 3 2 31300138 2019012c0320
+plot 3 2 31300138 201a012c0340
+plot 3 2 31300138 201b012c0360
+plot 3 2 31300138 201c012c0380
+plot 3 2 31300138 201d012c03a0
+plot 3 2 31300138 201e012c03c0
+plot 3 2 31300138 201f012c03e0
+wait 50
+ready 0 3e8
+wait 6
+rw 4 2 0
+join
+idle
+poll 8 2 0 fa0
+drain 3
+sent
+# step 4: clear 4 clk_reg cycles later
+write 40 0 f
+ready 1 3e8
+dwell 40 320 190 7f 1 7f 80 ffffffff 0 0
+target 0 3f 2 3 1388
+dwell 40 384 1f4 7f 0 7f 80 ffffffff 0 1
+plot 4 2 31300138 200001900000
+plot 4 2 31300138 200101900020
+plot 4 2 31300138 200201900040
+plot 4 2 31300138 200301900060
+plot 4 2 31300138 200401900080
+plot 4 2 31300138 2005019000a0
+plot 4 2 31300138 2006019000c0
+plot 4 2 31300138 2007019000e0
+plot 4 2 31300138 200801900100
+plot 4 2 31300138 200901900120
+plot 4 2 31300138 200a01900140
+plot 4 2 31300138 200b01900160
+plot 4 2 31300138 200c01900180
+plot 4 2 31300138 200d019001a0
+plot 4 2 31300138 200e019001c0
+plot 4 2 31300138 200f019001e0
+plot 4 2 31300138 201001900200
+plot 4 2 31300138 201101900220
+plot 4 2 31300138 201201900240
+plot 4 2 31300138 201301900260
+plot 4 2 31300138 201401900280
+plot 4 2 31300138 2015019002a0
+plot 4 2 31300138 2016019002c0
+plot 4 2 31300138 2017019002e0
+plot 4 2 31300138 201801900300
+plot 4 2 31300138 201901900320
+plot 4 2 31300138 201a01900340
+plot 4 2 31300138 201b01900360
+plot 4 2 31300138 201c01900380
+plot 4 2 31300138 201d019003a0
+plot 4 2 31300138 201e019003c0
+plot 4 2 31300138 201f019003e0
+wait 50
+ready 0 3e8
+wait 8
+rw 4 2 0
+join
+idle
+poll 8 2 0 fa0
+drain 4
+sent
+# step 5: clear 5 clk_reg cycles later
+write 40 0 f
+ready 1 3e8
+dwell 40 3e8 190 7f 1 7f 80 ffffffff 0 0
+target 0 3f 2 3 1388
+dwell 40 44c 1f4 7f 0 7f 80 ffffffff 0 1
+plot 5 2 31300138 200001f40000
+plot 5 2 31300138 200101f40020
+plot 5 2 31300138 200201f40040
+plot 5 2 31300138 200301f40060
+plot 5 2 31300138 200401f40080
+plot 5 2 31300138 200501f400a0
+plot 5 2 31300138 200601f400c0
+plot 5 2 31300138 200701f400e0
+plot 5 2 31300138 200801f40100
+plot 5 2 31300138 200901f40120
+plot 5 2 31300138 200a01f40140
+plot 5 2 31300138 200b01f40160
+plot 5 2 31300138 200c01f40180
+plot 5 2 31300138 200d01f401a0
+plot 5 2 31300138 200e01f401c0
+plot 5 2 31300138 200f01f401e0
+plot 5 2 31300138 201001f40200
+plot 5 2 31300138 201101f40220
+plot 5 2 31300138 201201f40240
+plot 5 2 31300138 201301f40260
+plot 5 2 31300138 201401f40280
+plot 5 2 31300138 201501f402a0
+plot 5 2 31300138 201601f402c0
+plot 5 2 31300138 201701f402e0
+plot 5 2 31300138 201801f40300
+plot 5 2 31300138 201901f40320
+plot 5 2 31300138 201a01f40340
+plot 5 2 31300138 201b01f40360
+plot 5 2 31300138 201c01f40380
+plot 5 2 31300138 201d01f403a0
+plot 5 2 31300138 201e01f403c0
+plot 5 2 31300138 201f01f403e0
+wait 50
+ready 0 3e8
+wait a
+rw 4 2 0
+join
+idle
+poll 8 2 0 fa0
+drain 5
+sent
+# step 6: clear 6 clk_reg cycles later
+write 40 0 f
+ready 1 3e8
+dwell 40 4b0 190 7f 1 7f 80 ffffffff 0 0
+target 0 3f 2 3 1388
+dwell 40 514 1f4 7f 0 7f 80 ffffffff 0 1
+plot 6 2 31300138 200002580000
+plot 6 2 31300138 200102580020
+plot 6 2 31300138 200202580040
+plot 6 2 31300138 200302580060
+plot 6 2 31300138 200402580080
+plot 6 2 31300138 2005025800a0
+plot 6 2 31300138 2006025800c0
+plot 6 2 31300138 2007025800e0
+plot 6 2 31300138 200802580100
+plot 6 2 31300138 200902580120
+plot 6 2 31300138 200a02580140
+plot 6 2 31300138 200b02580160
+plot 6 2 31300138 200c02580180
+plot 6 2 31300138 200d025801a0
+plot 6 2 31300138 200e025801c0
+plot 6 2 31300138 200f025801e0
+plot 6 2 31300138 201002580200
+plot 6 2 31300138 201102580220
+plot 6 2 31300138 201202580240
+plot 6 2 31300138 201302580260
+plot 6 2 31300138 201402580280
+plot 6 2 31300138 2015025802a0
+plot 6 2 31300138 2016025802c0
+plot 6 2 31300138 2017025802e0
+plot 6 2 31300138 201802580300
+plot 6 2 31300138 201902580320
+plot 6 2 31300138 201a02580340
+plot 6 2 31300138 201b02580360
+plot 6 2 31300138 201c02580380
+plot 6 2 31300138 201d025803a0
+plot 6 2 31300138 201e025803c0
+plot 6 2 31300138 201f025803e0
+wait 50
+ready 0 3e8
+wait c
+rw 4 2 0
+join
+idle
+poll 8 2 0 fa0
+drain 6
+sent
+# step 7: clear 7 clk_reg cycles later
+write 40 0 f
+ready 1 3e8
+dwell 40 578 190 7f 1 7f 80 ffffffff 0 0
+target 0 3f 2 3 1388
+dwell 40 5dc 1f4 7f 0 7f 80 ffffffff 0 1
+plot 7 2 31300138 200002bc0000
+plot 7 2 31300138 200102bc0020
+plot 7 2 31300138 200202bc0040
+plot 7 2 31300138 200302bc0060
+plot 7 2 31300138 200402bc0080
+plot 7 2 31300138 200502bc00a0
+plot 7 2 31300138 200602bc00c0
+plot 7 2 31300138 200702bc00e0
+plot 7 2 31300138 200802bc0100
+plot 7 2 31300138 200902bc0120
+plot 7 2 31300138 200a02bc0140
+plot 7 2 31300138 200b02bc0160
+plot 7 2 31300138 200c02bc0180
+plot 7 2 31300138 200d02bc01a0
+plot 7 2 31300138 200e02bc01c0
+plot 7 2 31300138 200f02bc01e0
+plot 7 2 31300138 201002bc0200
+plot 7 2 31300138 201102bc0220
+plot 7 2 31300138 201202bc0240
+plot 7 2 31300138 201302bc0260
+plot 7 2 31300138 201402bc0280
+plot 7 2 31300138 201502bc02a0
+plot 7 2 31300138 201602bc02c0
+plot 7 2 31300138 201702bc02e0
+plot 7 2 31300138 201802bc0300
+plot 7 2 31300138 201902bc0320
+plot 7 2 31300138 201a02bc0340
+plot 7 2 31300138 201b02bc0360
+plot 7 2 31300138 201c02bc0380
+plot 7 2 31300138 201d02bc03a0
+plot 7 2 31300138 201e02bc03c0
+plot 7 2 31300138 201f02bc03e0
+wait 50
+ready 0 3e8
+wait e
+rw 4 2 0
+join
+idle
+poll 8 2 0 fa0
+drain 7
+sent
+# step 8: clear 8 clk_reg cycles later
+write 40 0 f
+ready 1 3e8
+dwell 40 640 190 7f 1 7f 80 ffffffff 0 0
+target 0 3f 2 3 1388
+dwell 40 6a4 1f4 7f 0 7f 80 ffffffff 0 1
+plot 8 2 31300138 200003200000
+plot 8 2 31300138 200103200020
+plot 8 2 31300138 200203200040
+plot 8 2 31300138 200303200060
+plot 8 2 31300138 200403200080
+plot 8 2 31300138 2005032000a0
+plot 8 2 31300138 2006032000c0
+plot 8 2 31300138 2007032000e0
+plot 8 2 31300138 200803200100
+plot 8 2 31300138 200903200120
+plot 8 2 31300138 200a03200140
+plot 8 2 31300138 200b03200160
+plot 8 2 31300138 200c03200180
+plot 8 2 31300138 200d032001a0
+plot 8 2 31300138 200e032001c0
+plot 8 2 31300138 200f032001e0
+plot 8 2 31300138 201003200200
+plot 8 2 31300138 201103200220
+plot 8 2 31300138 201203200240
+plot 8 2 31300138 201303200260
+plot 8 2 31300138 201403200280
+plot 8 2 31300138 2015032002a0
+plot 8 2 31300138 2016032002c0
+plot 8 2 31300138 2017032002e0
+plot 8 2 31300138 201803200300
+plot 8 2 31300138 201903200320
+plot 8 2 31300138 201a03200340
+plot 8 2 31300138 201b03200360
+plot 8 2 31300138 201c03200380
+plot 8 2 31300138 201d032003a0
+plot 8 2 31300138 201e032003c0
+plot 8 2 31300138 201f032003e0
+wait 50
+ready 0 3e8
+wait 10
+rw 4 2 0
+join
+idle
+poll 8 2 0 fa0
+drain 8
+sent
+# step 9: clear 9 clk_reg cycles later
+write 40 0 f
+ready 1 3e8
+dwell 40 708 190 7f 1 7f 80 ffffffff 0 0
+target 0 3f 2 3 1388
+dwell 40 76c 1f4 7f 0 7f 80 ffffffff 0 1
+plot 9 2 31300138 200003840000
+plot 9 2 31300138 200103840020
+plot 9 2 31300138 200203840040
+plot 9 2 31300138 200303840060
+plot 9 2 31300138 200403840080
+plot 9 2 31300138 2005038400a0
+plot 9 2 31300138 2006038400c0
+plot 9 2 31300138 2007038400e0
+plot 9 2 31300138 200803840100
+plot 9 2 31300138 200903840120
+plot 9 2 31300138 200a03840140
+plot 9 2 31300138 200b03840160
+plot 9 2 31300138 200c03840180
+plot 9 2 31300138 200d038401a0
+plot 9 2 31300138 200e038401c0
+plot 9 2 31300138 200f038401e0
+plot 9 2 31300138 201003840200
+plot 9 2 31300138 201103840220
+plot 9 2 31300138 201203840240
+plot 9 2 31300138 201303840260
+plot 9 2 31300138 201403840280
+plot 9 2 31300138 2015038402a0
+plot 9 2 31300138 2016038402c0
+plot 9 2 31300138 2017038402e0
+plot 9 2 31300138 201803840300
+plot 9 2 31300138 201903840320
+plot 9 2 31300138 201a03840340
+plot 9 2 31300138 201b03840360
+plot 9 2 31300138 201c03840380
+plot 9 2 31300138 201d038403a0
+plot 9 2 31300138 201e038403c0
+plot 9 2 31300138 201f038403e0
+wait 50
+ready 0 3e8
+wait 12
+rw 4 2 0
+join
+idle
+poll 8 2 0 fa0
+drain 9
+sent
+# step 10: clear 10 clk_reg cycles later
+write 40 0 f
+ready 1 3e8
+dwell 40 7d0 190 7f 1 7f 80 ffffffff 0 0
+target 0 3f 2 3 1388
+dwell 40 834 1f4 7f 0 7f 80 ffffffff 0 1
+plot a 2 31300138 200003e80000
+plot a 2 31300138 200103e80020
+plot a 2 31300138 200203e80040
+plot a 2 31300138 200303e80060
+plot a 2 31300138 200403e80080
+plot a 2 31300138 200503e800a0
+plot a 2 31300138 200603e800c0
+plot a 2 31300138 200703e800e0
+plot a 2 31300138 200803e80100
+plot a 2 31300138 200903e80120
+plot a 2 31300138 200a03e80140
+plot a 2 31300138 200b03e80160
+plot a 2 31300138 200c03e80180
+plot a 2 31300138 200d03e801a0
+plot a 2 31300138 200e03e801c0
+plot a 2 31300138 200f03e801e0
+plot a 2 31300138 201003e80200
+plot a 2 31300138 201103e80220
+plot a 2 31300138 201203e80240
+plot a 2 31300138 201303e80260
+plot a 2 31300138 201403e80280
+plot a 2 31300138 201503e802a0
+plot a 2 31300138 201603e802c0
+plot a 2 31300138 201703e802e0
+plot a 2 31300138 201803e80300
+plot a 2 31300138 201903e80320
+plot a 2 31300138 201a03e80340
+plot a 2 31300138 201b03e80360
+plot a 2 31300138 201c03e80380
+plot a 2 31300138 201d03e803a0
+plot a 2 31300138 201e03e803c0
+plot a 2 31300138 201f03e803e0
+wait 50
+ready 0 3e8
+wait 14
+rw 4 2 0
+join
+idle
+poll 8 2 0 fa0
+drain a
+sent
+# step 11: clear 11 clk_reg cycles later
+write 40 0 f
+ready 1 3e8
+dwell 40 898 190 7f 1 7f 80 ffffffff 0 0
+target 0 3f 2 3 1388
+dwell 40 8fc 1f4 7f 0 7f 80 ffffffff 0 1
+plot b 2 31300138 2000044c0000
+plot b 2 31300138 2001044c0020
+plot b 2 31300138 2002044c0040
+plot b 2 31300138 2003044c0060
+plot b 2 31300138 2004044c0080
+plot b 2 31300138 2005044c00a0
+plot b 2 31300138 2006044c00c0
+plot b 2 31300138 2007044c00e0
+plot b 2 31300138 2008044c0100
+plot b 2 31300138 2009044c0120
+plot b 2 31300138 200a044c0140
+plot b 2 31300138 200b044c0160
+plot b 2 31300138 200c044c0180
+plot b 2 31300138 200d044c01a0
+plot b 2 31300138 200e044c01c0
+plot b 2 31300138 200f044c01e0
+plot b 2 31300138 2010044c0200
+plot b 2 31300138 2011044c0220
+plot b 2 31300138 2012044c0240
+plot b 2 31300138 2013044c0260
+plot b 2 31300138 2014044c0280
+plot b 2 31300138 2015044c02a0
+plot b 2 31300138 2016044c02c0
+plot b 2 31300138 2017044c02e0
+plot b 2 31300138 2018044c0300
+plot b 2 31300138 2019044c0320
+plot b 2 31300138 201a044c0340
+plot b 2 31300138 201b044c0360
+plot b 2 31300138 201c044c0380
+plot b 2 31300138 201d044c03a0
+plot b 2 31300138 201e044c03c0
+plot b 2 31300138 201f044c03e0
+wait 50
+ready 0 3e8
+wait 16
+rw 4 2 0
+join
+idle
+poll 8 2 0 fa0
+drain b
+sent
+# m_plot_tready raised 81 cycles into the closing dwell
+# step 12: clear 0 clk_reg cycles later
+write 40 0 f
+ready 1 3e8
+dwell 40 960 190 7f 1 7f 80 ffffffff 0 0
+target 0 3f 2 3 1388
+dwell 40 9c4 1f4 7f 0 7f 80 ffffffff 0 1
+plot c 2 31300138 200004b00000
+plot c 2 31300138 200104b00020
+plot c 2 31300138 200204b00040
+plot c 2 31300138 200304b00060
+plot c 2 31300138 200404b00080
+plot c 2 31300138 200504b000a0
+plot c 2 31300138 200604b000c0
+plot c 2 31300138 200704b000e0
+plot c 2 31300138 200804b00100
+plot c 2 31300138 200904b00120
+plot c 2 31300138 200a04b00140
+plot c 2 31300138 200b04b00160
+plot c 2 31300138 200c04b00180
+plot c 2 31300138 200d04b001a0
+plot c 2 31300138 200e04b001c0
+plot c 2 31300138 200f04b001e0
+plot c 2 31300138 201004b00200
+plot c 2 31300138 201104b00220
+plot c 2 31300138 201204b00240
+plot c 2 31300138 201304b00260
+plot c 2 31300138 201404b00280
+plot c 2 31300138 201504b002a0
+plot c 2 31300138 201604b002c0
+plot c 2 31300138 201704b002e0
+plot c 2 31300138 201804b00300
+plot c 2 31300138 201904b00320
+plot c 2 31300138 201a04b00340
+plot c 2 31300138 201b04b00360
+plot c 2 31300138 201c04b00380
+plot c 2 31300138 201d04b003a0
+plot c 2 31300138 201e04b003c0
+plot c 2 31300138 201f04b003e0
+wait 51
+ready 0 3e8
+wait 0
+rw 4 2 0
+join
+idle
+poll 8 2 0 fa0
+drain c
+sent
+# step 13: clear 1 clk_reg cycles later
+write 40 0 f
+ready 1 3e8
+dwell 40 a28 190 7f 1 7f 80 ffffffff 0 0
+target 0 3f 2 3 1388
+dwell 40 a8c 1f4 7f 0 7f 80 ffffffff 0 1
+plot d 2 31300138 200005140000
+plot d 2 31300138 200105140020
+plot d 2 31300138 200205140040
+plot d 2 31300138 200305140060
+plot d 2 31300138 200405140080
+plot d 2 31300138 2005051400a0
+plot d 2 31300138 2006051400c0
+plot d 2 31300138 2007051400e0
+plot d 2 31300138 200805140100
+plot d 2 31300138 200905140120
+plot d 2 31300138 200a05140140
+plot d 2 31300138 200b05140160
+plot d 2 31300138 200c05140180
+plot d 2 31300138 200d051401a0
+plot d 2 31300138 200e051401c0
+plot d 2 31300138 200f051401e0
+plot d 2 31300138 201005140200
+plot d 2 31300138 201105140220
+plot d 2 31300138 201205140240
+plot d 2 31300138 201305140260
+plot d 2 31300138 201405140280
+plot d 2 31300138 2015051402a0
+plot d 2 31300138 2016051402c0
+plot d 2 31300138 2017051402e0
+plot d 2 31300138 201805140300
+plot d 2 31300138 201905140320
+plot d 2 31300138 201a05140340
+plot d 2 31300138 201b05140360
+plot d 2 31300138 201c05140380
+plot d 2 31300138 201d051403a0
+plot d 2 31300138 201e051403c0
+plot d 2 31300138 201f051403e0
+wait 51
+ready 0 3e8
+wait 2
+rw 4 2 0
+join
+idle
+poll 8 2 0 fa0
+drain d
+sent
+# step 14: clear 2 clk_reg cycles later
+write 40 0 f
+ready 1 3e8
+dwell 40 af0 190 7f 1 7f 80 ffffffff 0 0
+target 0 3f 2 3 1388
+dwell 40 b54 1f4 7f 0 7f 80 ffffffff 0 1
+plot e 2 31300138 200005780000
+plot e 2 31300138 200105780020
+plot e 2 31300138 200205780040
+plot e 2 31300138 200305780060
+plot e 2 31300138 200405780080
+plot e 2 31300138 2005057800a0
+plot e 2 31300138 2006057800c0
+plot e 2 31300138 2007057800e0
+plot e 2 31300138 200805780100
+plot e 2 31300138 200905780120
+plot e 2 31300138 200a05780140
+plot e 2 31300138 200b05780160
+plot e 2 31300138 200c05780180
+plot e 2 31300138 200d057801a0
+plot e 2 31300138 200e057801c0
+plot e 2 31300138 200f057801e0
+plot e 2 31300138 201005780200
+plot e 2 31300138 201105780220
+plot e 2 31300138 201205780240
+plot e 2 31300138 201305780260
+plot e 2 31300138 201405780280
+plot e 2 31300138 2015057802a0
+plot e 2 31300138 2016057802c0
+plot e 2 31300138 2017057802e0
+plot e 2 31300138 201805780300
+plot e 2 31300138 201905780320
+plot e 2 31300138 201a05780340
+plot e 2 31300138 201b05780360
+plot e 2 31300138 201c05780380
+plot e 2 31300138 201d057803a0
+plot e 2 31300138 201e057803c0
+plot e 2 31300138 201f057803e0
+wait 51
+ready 0 3e8
+wait 4
+rw 4 2 0
+join
+idle
+poll 8 2 0 fa0
+drain e
+sent
+# step 15: clear 3 clk_reg cycles later
+write 40 0 f
+ready 1 3e8
+dwell 40 bb8 190 7f 1 7f 80 ffffffff 0 0
+target 0 3f 2 3 1388
+dwell 40 c1c 1f4 7f 0 7f 80 ffffffff 0 1
+plot f 2 31300138 200005dc0000
+plot f 2 31300138 200105dc0020
+plot f 2 31300138 200205dc0040
+plot f 2 31300138 200305dc0060
+plot f 2 31300138 200405dc0080
+plot f 2 31300138 200505dc00a0
+plot f 2 31300138 200605dc00c0
+plot f 2 31300138 200705dc00e0
+plot f 2 31300138 200805dc0100
+plot f 2 31300138 200905dc0120
+plot f 2 31300138 200a05dc0140
+plot f 2 31300138 200b05dc0160
+plot f 2 31300138 200c05dc0180
+plot f 2 31300138 200d05dc01a0
+plot f 2 31300138 200e05dc01c0
+plot f 2 31300138 200f05dc01e0
+plot f 2 31300138 201005dc0200
+plot f 2 31300138 201105dc0220
+plot f 2 31300138 201205dc0240
+plot f 2 31300138 201305dc0260
+plot f 2 31300138 201405dc0280
+plot f 2 31300138 201505dc02a0
+plot f 2 31300138 201605dc02c0
+plot f 2 31300138 201705dc02e0
+plot f 2 31300138 201805dc0300
+plot f 2 31300138 201905dc0320
+plot f 2 31300138 201a05dc0340
+plot f 2 31300138 201b05dc0360
+plot f 2 31300138 201c05dc0380
+plot f 2 31300138 201d05dc03a0
+plot f 2 31300138 201e05dc03c0
+plot f 2 31300138 201f05dc03e0
+wait 51
+ready 0 3e8
+wait 6
+rw 4 2 0
+join
+idle
+poll 8 2 0 fa0
+drain f
+sent
+# step 16: clear 4 clk_reg cycles later
+write 40 0 f
+ready 1 3e8
+dwell 40 c80 190 7f 1 7f 80 ffffffff 0 0
+target 0 3f 2 3 1388
+dwell 40 ce4 1f4 7f 0 7f 80 ffffffff 0 1
+plot 10 2 31300138 200006400000
+plot 10 2 31300138 200106400020
+plot 10 2 31300138 200206400040
+plot 10 2 31300138 200306400060
+plot 10 2 31300138 200406400080
+plot 10 2 31300138 2005064000a0
+plot 10 2 31300138 2006064000c0
+plot 10 2 31300138 2007064000e0
+plot 10 2 31300138 200806400100
+plot 10 2 31300138 200906400120
+plot 10 2 31300138 200a06400140
+plot 10 2 31300138 200b06400160
+plot 10 2 31300138 200c06400180
+plot 10 2 31300138 200d064001a0
+plot 10 2 31300138 200e064001c0
+plot 10 2 31300138 200f064001e0
+plot 10 2 31300138 201006400200
+plot 10 2 31300138 201106400220
+plot 10 2 31300138 201206400240
+plot 10 2 31300138 201306400260
+plot 10 2 31300138 201406400280
+plot 10 2 31300138 2015064002a0
+plot 10 2 31300138 2016064002c0
+plot 10 2 31300138 2017064002e0
+plot 10 2 31300138 201806400300
+plot 10 2 31300138 201906400320
+plot 10 2 31300138 201a06400340
+plot 10 2 31300138 201b06400360
+plot 10 2 31300138 201c06400380
+plot 10 2 31300138 201d064003a0
+plot 10 2 31300138 201e064003c0
+plot 10 2 31300138 201f064003e0
+wait 51
+ready 0 3e8
+wait 8
+rw 4 2 0
+join
+idle
+poll 8 2 0 fa0
+drain 10
+sent
+# step 17: clear 5 clk_reg cycles later
+write 40 0 f
+ready 1 3e8
+dwell 40 d48 190 7f 1 7f 80 ffffffff 0 0
+target 0 3f 2 3 1388
+dwell 40 dac 1f4 7f 0 7f 80 ffffffff 0 1
+plot 11 2 31300138 200006a40000
+plot 11 2 31300138 200106a40020
+plot 11 2 31300138 200206a40040
+plot 11 2 31300138 200306a40060
+plot 11 2 31300138 200406a40080
+plot 11 2 31300138 200506a400a0
+plot 11 2 31300138 200606a400c0
+plot 11 2 31300138 200706a400e0
+plot 11 2 31300138 200806a40100
+plot 11 2 31300138 200906a40120
+plot 11 2 31300138 200a06a40140
+plot 11 2 31300138 200b06a40160
+plot 11 2 31300138 200c06a40180
+plot 11 2 31300138 200d06a401a0
+plot 11 2 31300138 200e06a401c0
+plot 11 2 31300138 200f06a401e0
+plot 11 2 31300138 201006a40200
+plot 11 2 31300138 201106a40220
+plot 11 2 31300138 201206a40240
+plot 11 2 31300138 201306a40260
+plot 11 2 31300138 201406a40280
+plot 11 2 31300138 201506a402a0
+plot 11 2 31300138 201606a402c0
+plot 11 2 31300138 201706a402e0
+plot 11 2 31300138 201806a40300
+plot 11 2 31300138 201906a40320
+plot 11 2 31300138 201a06a40340
+plot 11 2 31300138 201b06a40360
+plot 11 2 31300138 201c06a40380
+plot 11 2 31300138 201d06a403a0
+plot 11 2 31300138 201e06a403c0
+plot 11 2 31300138 201f06a403e0
+wait 51
+ready 0 3e8
+wait a
+rw 4 2 0
+join
+idle
+poll 8 2 0 fa0
+drain 11
+sent
+# step 18: clear 6 clk_reg cycles later
+write 40 0 f
+ready 1 3e8
+dwell 40 e10 190 7f 1 7f 80 ffffffff 0 0
+target 0 3f 2 3 1388
+dwell 40 e74 1f4 7f 0 7f 80 ffffffff 0 1
+plot 12 2 31300138 200007080000
+plot 12 2 31300138 200107080020
+plot 12 2 31300138 200207080040
+plot 12 2 31300138 200307080060
+plot 12 2 31300138 200407080080
+plot 12 2 31300138 2005070800a0
+plot 12 2 31300138 2006070800c0
+plot 12 2 31300138 2007070800e0
+plot 12 2 31300138 200807080100
+plot 12 2 31300138 200907080120
+plot 12 2 31300138 200a07080140
+plot 12 2 31300138 200b07080160
+plot 12 2 31300138 200c07080180
+plot 12 2 31300138 200d070801a0
+plot 12 2 31300138 200e070801c0
+plot 12 2 31300138 200f070801e0
+plot 12 2 31300138 201007080200
+plot 12 2 31300138 201107080220
+plot 12 2 31300138 201207080240
+plot 12 2 31300138 201307080260
+plot 12 2 31300138 201407080280
+plot 12 2 31300138 2015070802a0
+plot 12 2 31300138 2016070802c0
+plot 12 2 31300138 2017070802e0
+plot 12 2 31300138 201807080300
+plot 12 2 31300138 201907080320
+plot 12 2 31300138 201a07080340
+plot 12 2 31300138 201b07080360
+plot 12 2 31300138 201c07080380
+plot 12 2 31300138 201d070803a0
+plot 12 2 31300138 201e070803c0
+plot 12 2 31300138 201f070803e0
+wait 51
+ready 0 3e8
+wait c
+rw 4 2 0
+join
+idle
+poll 8 2 0 fa0
+drain 12
+sent
+# step 19: clear 7 clk_reg cycles later
+write 40 0 f
+ready 1 3e8
+dwell 40 ed8 190 7f 1 7f 80 ffffffff 0 0
+target 0 3f 2 3 1388
+dwell 40 f3c 1f4 7f 0 7f 80 ffffffff 0 1
+plot 13 2 31300138 2000076c0000
+plot 13 2 31300138 2001076c0020
+plot 13 2 31300138 2002076c0040
+plot 13 2 31300138 2003076c0060
+plot 13 2 31300138 2004076c0080
+plot 13 2 31300138 2005076c00a0
+plot 13 2 31300138 2006076c00c0
+plot 13 2 31300138 2007076c00e0
+plot 13 2 31300138 2008076c0100
+plot 13 2 31300138 2009076c0120
+plot 13 2 31300138 200a076c0140
+plot 13 2 31300138 200b076c0160
+plot 13 2 31300138 200c076c0180
+plot 13 2 31300138 200d076c01a0
+plot 13 2 31300138 200e076c01c0
+plot 13 2 31300138 200f076c01e0
+plot 13 2 31300138 2010076c0200
+plot 13 2 31300138 2011076c0220
+plot 13 2 31300138 2012076c0240
+plot 13 2 31300138 2013076c0260
+plot 13 2 31300138 2014076c0280
+plot 13 2 31300138 2015076c02a0
+plot 13 2 31300138 2016076c02c0
+plot 13 2 31300138 2017076c02e0
+plot 13 2 31300138 2018076c0300
+plot 13 2 31300138 2019076c0320
+plot 13 2 31300138 201a076c0340
+plot 13 2 31300138 201b076c0360
+plot 13 2 31300138 201c076c0380
+plot 13 2 31300138 201d076c03a0
+plot 13 2 31300138 201e076c03c0
+plot 13 2 31300138 201f076c03e0
+wait 51
+ready 0 3e8
+wait e
+rw 4 2 0
+join
+idle
+poll 8 2 0 fa0
+drain 13
+sent
+# step 20: clear 8 clk_reg cycles later
+write 40 0 f
+ready 1 3e8
+dwell 40 fa0 190 7f 1 7f 80 ffffffff 0 0
+target 0 3f 2 3 1388
+dwell 40 1004 1f4 7f 0 7f 80 ffffffff 0 1
+plot 14 2 31300138 200007d00000
+plot 14 2 31300138 200107d00020
+plot 14 2 31300138 200207d00040
+plot 14 2 31300138 200307d00060
+plot 14 2 31300138 200407d00080
+plot 14 2 31300138 200507d000a0
+plot 14 2 31300138 200607d000c0
+plot 14 2 31300138 200707d000e0
+plot 14 2 31300138 200807d00100
+plot 14 2 31300138 200907d00120
+plot 14 2 31300138 200a07d00140
+plot 14 2 31300138 200b07d00160
+plot 14 2 31300138 200c07d00180
+plot 14 2 31300138 200d07d001a0
+plot 14 2 31300138 200e07d001c0
+plot 14 2 31300138 200f07d001e0
+plot 14 2 31300138 201007d00200
+plot 14 2 31300138 201107d00220
+plot 14 2 31300138 201207d00240
+plot 14 2 31300138 201307d00260
+plot 14 2 31300138 201407d00280
+plot 14 2 31300138 201507d002a0
+plot 14 2 31300138 201607d002c0
+plot 14 2 31300138 201707d002e0
+plot 14 2 31300138 201807d00300
+plot 14 2 31300138 201907d00320
+plot 14 2 31300138 201a07d00340
+plot 14 2 31300138 201b07d00360
+plot 14 2 31300138 201c07d00380
+plot 14 2 31300138 201d07d003a0
+plot 14 2 31300138 201e07d003c0
+plot 14 2 31300138 201f07d003e0
+wait 51
+ready 0 3e8
+wait 10
+rw 4 2 0
+join
+idle
+poll 8 2 0 fa0
+drain 14
+sent
+# step 21: clear 9 clk_reg cycles later
+write 40 0 f
+ready 1 3e8
+dwell 40 1068 190 7f 1 7f 80 ffffffff 0 0
+target 0 3f 2 3 1388
+dwell 40 10cc 1f4 7f 0 7f 80 ffffffff 0 1
+plot 15 2 31300138 200008340000
+plot 15 2 31300138 200108340020
+plot 15 2 31300138 200208340040
+plot 15 2 31300138 200308340060
+plot 15 2 31300138 200408340080
+plot 15 2 31300138 2005083400a0
+plot 15 2 31300138 2006083400c0
+plot 15 2 31300138 2007083400e0
+plot 15 2 31300138 200808340100
+plot 15 2 31300138 200908340120
+plot 15 2 31300138 200a08340140
+plot 15 2 31300138 200b08340160
+plot 15 2 31300138 200c08340180
+plot 15 2 31300138 200d083401a0
+plot 15 2 31300138 200e083401c0
+plot 15 2 31300138 200f083401e0
+plot 15 2 31300138 201008340200
+plot 15 2 31300138 201108340220
+plot 15 2 31300138 201208340240
+plot 15 2 31300138 201308340260
+plot 15 2 31300138 201408340280
+plot 15 2 31300138 2015083402a0
+plot 15 2 31300138 2016083402c0
+plot 15 2 31300138 2017083402e0
+plot 15 2 31300138 201808340300
+plot 15 2 31300138 201908340320
+plot 15 2 31300138 201a08340340
+plot 15 2 31300138 201b08340360
+plot 15 2 31300138 201c08340380
+plot 15 2 31300138 201d083403a0
+plot 15 2 31300138 201e083403c0
+plot 15 2 31300138 201f083403e0
+wait 51
+ready 0 3e8
+wait 12
+rw 4 2 0
+join
+idle
+poll 8 2 0 fa0
+drain 15
+sent
+# step 22: clear 10 clk_reg cycles later
+write 40 0 f
+ready 1 3e8
+dwell 40 1130 190 7f 1 7f 80 ffffffff 0 0
+target 0 3f 2 3 1388
+dwell 40 1194 1f4 7f 0 7f 80 ffffffff 0 1
+plot 16 2 31300138 200008980000
+plot 16 2 31300138 200108980020
+plot 16 2 31300138 200208980040
+plot 16 2 31300138 200308980060
+plot 16 2 31300138 200408980080
+plot 16 2 31300138 2005089800a0
+plot 16 2 31300138 2006089800c0
+plot 16 2 31300138 2007089800e0
+plot 16 2 31300138 200808980100
+plot 16 2 31300138 200908980120
+plot 16 2 31300138 200a08980140
+plot 16 2 31300138 200b08980160
+plot 16 2 31300138 200c08980180
+plot 16 2 31300138 200d089801a0
+plot 16 2 31300138 200e089801c0
+plot 16 2 31300138 200f089801e0
+plot 16 2 31300138 201008980200
+plot 16 2 31300138 201108980220
+plot 16 2 31300138 201208980240
+plot 16 2 31300138 201308980260
+plot 16 2 31300138 201408980280
+plot 16 2 31300138 2015089802a0
+plot 16 2 31300138 2016089802c0
+plot 16 2 31300138 2017089802e0
+plot 16 2 31300138 201808980300
+plot 16 2 31300138 201908980320
+plot 16 2 31300138 201a08980340
+plot 16 2 31300138 201b08980360
+plot 16 2 31300138 201c08980380
+plot 16 2 31300138 201d089803a0
+plot 16 2 31300138 201e089803c0
+plot 16 2 31300138 201f089803e0
+wait 51
+ready 0 3e8
+wait 14
+rw 4 2 0
+join
+idle
+poll 8 2 0 fa0
+drain 16
+sent
+# step 23: clear 11 clk_reg cycles later
+write 40 0 f
+ready 1 3e8
+dwell 40 11f8 190 7f 1 7f 80 ffffffff 0 0
+target 0 3f 2 3 1388
+dwell 40 125c 1f4 7f 0 7f 80 ffffffff 0 1
+plot 17 2 31300138 200008fc0000
+plot 17 2 31300138 200108fc0020
+plot 17 2 31300138 200208fc0040
+plot 17 2 31300138 200308fc0060
+plot 17 2 31300138 200408fc0080
+plot 17 2 31300138 200508fc00a0
+plot 17 2 31300138 200608fc00c0
+plot 17 2 31300138 200708fc00e0
+plot 17 2 31300138 200808fc0100
+plot 17 2 31300138 200908fc0120
+plot 17 2 31300138 200a08fc0140
+plot 17 2 31300138 200b08fc0160
+plot 17 2 31300138 200c08fc0180
+plot 17 2 31300138 200d08fc01a0
+plot 17 2 31300138 200e08fc01c0
+plot 17 2 31300138 200f08fc01e0
+plot 17 2 31300138 201008fc0200
+plot 17 2 31300138 201108fc0220
+plot 17 2 31300138 201208fc0240
+plot 17 2 31300138 201308fc0260
+plot 17 2 31300138 201408fc0280
+plot 17 2 31300138 201508fc02a0
+plot 17 2 31300138 201608fc02c0
+plot 17 2 31300138 201708fc02e0
+plot 17 2 31300138 201808fc0300
+plot 17 2 31300138 201908fc0320
+plot 17 2 31300138 201a08fc0340
+plot 17 2 31300138 201b08fc0360
+plot 17 2 31300138 201c08fc0380
+plot 17 2 31300138 201d08fc03a0
+plot 17 2 31300138 201e08fc03c0
+plot 17 2 31300138 201f08fc03e0
+wait 51
+ready 0 3e8
+wait 16
+rw 4 2 0
+join
+idle
+poll 8 2 0 fa0
+drain 17
+sent
+drain 18
+count 48 0 0
+count 50 0 0
+count 4c 0 0
+sent
+end
diff --git a/tests/cases/config.txt b/tests/cases/config.txt
index f4bec21..5139af5 100644
--- a/tests/cases/config.txt
+++ b/tests/cases/config.txt
@@ -1,6 +1,6 @@
 # generated by model/gen_cases.py, do not edit
 # identification and reset values
-read 0 504c5801 ffffffff
+read 0 504c5802 ffffffff
 read 10 800 ffffffff
 read 14 80210 ffffffff
 read 18 40404040 ffffffff
@@ -48,7 +48,7 @@ write 18 40404040 f
 write 30 ffffffff f
 read 30 0 ffffffff
 write 0 0 f
-read 0 504c5801 ffffffff
+read 0 504c5802 ffffffff
 write 1c 40404040 f
 write 24 1000002 f
 rw 20 402 503
