--- a/rtl/plx_plot_out.sv
+++ b/rtl/plx_plot_out.sv
@@ -96,12 +96,17 @@
   assign second_beat = read_pointer - {7'd0, skid_count} - {8'd0, rdata_valid}
                        - {8'd0, read_wait};
 
-  // Soft clear keeps only a plot whose first beat has been offered
+  // Soft clear keeps a plot whose first beat has been offered
+  // keep_first holds the first beat at the output while it is not taken. keep_second keeps the
+  // plot in the RAM from the cycle its first beat is offered until its second beat is loaded,
+  // also while the output is empty between the two beats because a write took the RAM.
   logic keep_first;
+  logic keep_second;
   logic keep_last;
 
-  assign keep_first = m_plot_tvalid & ~m_plot_tlast;
-  assign keep_last  = m_plot_tvalid & m_plot_tlast & ~m_plot_tready;
+  assign keep_first  = m_plot_tvalid & ~m_plot_tlast;
+  assign keep_second = second_beat[0];
+  assign keep_last   = m_plot_tvalid & m_plot_tlast & ~m_plot_tready;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -124,7 +129,7 @@
         write_second      <= 1'b0;
         rdata_valid       <= 1'b0;
         skid_count        <= '0;
-        output_clear_busy <= keep_first | keep_last;
+        output_clear_busy <= keep_second | keep_last;
       end else begin
         write_second <= accept;
         if (sent) begin
@@ -153,7 +158,7 @@
     if (!rst_n) begin
       write_pointer <= '0;
     end else if (clear_start) begin
-      write_pointer <= keep_first ? second_beat + 9'd1 : '0;
+      write_pointer <= keep_second ? second_beat + 9'd1 : '0;
     end else begin
       write_pointer <= write_pointer + 9'd1;
     end
@@ -173,7 +178,7 @@
     if (!rst_n) begin
       read_pointer <= '0;
     end else if (clear_start) begin
-      read_pointer <= keep_first ? second_beat : '0;
+      read_pointer <= keep_second ? second_beat : '0;
     end else begin
       read_pointer <= read_pointer + 9'd1;
     end
@@ -193,7 +198,7 @@
     if (!rst_n) begin
       plots_held <= '0;
     end else if (clear_start) begin
-      plots_held <= {7'd0, keep_first | keep_last};
+      plots_held <= {7'd0, keep_second | keep_last};
     end else begin
       plots_held <= plots_held + {7'd0, accept} - {7'd0, sent};
     end
--- a/rtl/plx_regs.sv
+++ b/rtl/plx_regs.sv
@@ -58,7 +58,7 @@
 );
 
   localparam logic [23:0] BLOCK_NAME = 24'h504C_58;
-  localparam logic [7:0]  REVISION   = 8'h01;
+  localparam logic [7:0]  REVISION   = 8'h02;
 
   // Word addresses
   localparam logic [9:0] ADDR_ID          = 10'h000;
