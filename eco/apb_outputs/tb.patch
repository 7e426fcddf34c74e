--- a/tb/dia_tb.sv
+++ b/tb/dia_tb.sv
@@ -2914,16 +2914,18 @@
   // rst_n falls after clk edge clk_edge of the apb_pclk cycle that ends
   // cycles_early cycles before that edge.
   task automatic apb_cut_before_end(input logic write, input logic [11:0] address, input logic [31:0] value,
-                                    input realtime latency, input realtime apb_period, input int cycles_early,
-                                    input int clk_edge, input string what, output bit cut_made);
+                                    input logic [31:0] normal_rdata, input realtime latency, input realtime apb_period,
+                                    input int cycles_early, input int clk_edge, input string what, output bit cut_made);
     logic [31:0] rdata;
     logic        error;
     logic        completed;
+    logic        ready_at_cut;     // apb_pready just before rst_n fell
     realtime     window_start;
     realtime     window_end;
     realtime     cut;
     realtime     left;
     int          edges;
+    int          edges_left;       // apb_pclk edges from the fall to the completing edge
     cut_made = 1'b0;
     fork
       apb_access(write, address, value, rdata, error, completed);
@@ -2942,6 +2944,7 @@
           // Close to the apb_pclk edge rst_n falls halfway to it, so that it
           // still comes first.
           #(left > 0.6 * period_ns ? 0.3 * period_ns : left / 2.0);
+          ready_at_cut = apb_pready;
           rst_n = 1'b0;
           model_reset_assert();
           cut = $realtime;
@@ -2958,10 +2961,26 @@
     else if (cycles_early == 0 && completed && (apb_last_time < window_end - 0.001 || apb_last_time > window_end + 0.001))
       bench_fault($sformatf("reset_clk: the %s ended at %0.3f ns, not at %0.3f ns as the uncut access did, so rst_n did not fall in its last apb_pclk cycle",
                             what, apb_last_time, window_end));
-    if (completed && apb_last_time < cut) bench_fault($sformatf("reset_clk: the %s ended before rst_n fell", what));
-    else if (completed && (error !== 1'b1 || rdata !== '0))
-      fail($sformatf("%s ended with apb_prdata 0x%08h and apb_pslverr %0b, expected 0 and 1", what, rdata, error),
+    if (!completed) return;
+    if (apb_last_time < cut) begin
+      bench_fault($sformatf("reset_clk: the %s ended before rst_n fell", what));
+      return;
+    end
+    if (!write && cycles_early == 0 && ready_at_cut !== 1'b1)
+      bench_fault($sformatf("reset_clk: apb_pready was not yet high when rst_n fell in the last apb_pclk cycle of the %s", what));
+
+    // The read data is defined only for a read whose apb_pready was high at
+    // the fall, or that rst_n cut more than two apb_pclk cycles before its end.
+    edges_left = $rtoi($ceil((apb_last_time - cut) / apb_period));
+    if (error !== 1'b1)
+      fail($sformatf("%s ended with apb_prdata 0x%08h and apb_pslverr %0b, expected apb_pslverr 1", what, rdata, error),
            "Resets");
+    else if (!write && ready_at_cut === 1'b1 && rdata !== normal_rdata)
+      fail($sformatf("%s, whose apb_pready was high when rst_n fell, ended with apb_prdata 0x%08h and apb_pslverr %0b, expected 0x%08h and 1",
+                     what, rdata, error, normal_rdata), "Resets");
+    else if (!write && ready_at_cut !== 1'b1 && edges_left > 2 && rdata !== '0)
+      fail($sformatf("%s ended %0d apb_pclk edges after rst_n fell with apb_prdata 0x%08h and apb_pslverr %0b, expected 0 and 1",
+                     what, edges_left, rdata, error), "Resets");
   endtask
 
   // Each cut is followed by a read of ID 20 apb_pclk cycles after the
@@ -2988,7 +3007,7 @@
         else check_read(REG_ID, ID_VALUE, 1'b0, "ID before a cut");
         latency = apb_last_time - apb_first_time;
         access_name = $sformatf("%s cut by rst_n after clk edge %0d of %s", what, clk_edge, cycle_names[early]);
-        apb_cut_before_end(write, address, 50, latency, apb_period, early, clk_edge, access_name, cut_made);
+        apb_cut_before_end(write, address, 50, ID_VALUE, latency, apb_period, early, clk_edge, access_name, cut_made);
         if (!cut_made) break;
         cuts++;
         repeat (20) @(posedge apb_pclk);
--- a/tb/dia_apb_reset_tb.sv
+++ b/tb/dia_apb_reset_tb.sv
@@ -128,6 +128,8 @@
     $display("ERROR: %s", what);
   endfunction
 
+  realtime read_end = 0;               // the completing edge of the last read
+
   // cycles counts the apb_pclk edges of the access phase, 0 when none had apb_pready
   task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output logic error, output int cycles);
     int waited;
@@ -147,6 +149,7 @@
       waited++;
       if (apb_pready === 1'b1) begin
         cycles = waited;
+        read_end = $realtime;
         rdata = apb_prdata;
         error = apb_pslverr;
       end
@@ -192,6 +195,8 @@
     int          cycles;
     logic        req_after;
     logic [1:0]  state_after;
+    realtime     cut;
+    int          edges_left;       // apb_pclk edges from the fall to the completing edge
     fork
       apb_read(REG_ID, value, error, cycles);
       begin
@@ -202,6 +207,7 @@
         if (!start_edge && (u_apb.apb_state !== u_apb.APB_WAIT || u_apb.req !== 1'b1))
           fail($sformatf("%s: the access was not waiting with req high when rst_n fell", what));
         rst_n = 1'b0;
+        cut = $realtime;
         @(posedge apb_pclk);
         #0.001;
         if (split == SPLIT_REQ) force u_apb.req = 1'b1;
@@ -216,13 +222,20 @@
         rst_n = 1'b1;
       end
     join
-    $display("%s: after the edge req %b and apb_state %0d; the cut read ended after %0d apb_pclk cycles with apb_prdata 0x%08h and apb_pslverr %0b",
-             what, req_after, state_after, cycles, value, error);
+    edges_left = $rtoi($ceil((read_end - cut) / APB_PERIOD));
+    $display("%s: after the edge req %b and apb_state %0d; the cut read ended after %0d apb_pclk cycles, %0d edges after rst_n fell, with apb_prdata 0x%08h and apb_pslverr %0b",
+             what, req_after, state_after, cycles, edges_left, value, error);
+
+    // Every cut here comes while apb_pready is low, so the read data is
+    // defined only where rst_n fell more than two apb_pclk cycles before the end.
     if (cycles == 0) begin
       fail($sformatf("%s: the cut read got no apb_pready within %0d apb_pclk cycles", what, ACCESS_LIMIT));
       apb_reset_pulse();
-    end else if (error !== 1'b1 || value !== '0) begin
-      fail($sformatf("%s: the cut read ended with apb_prdata 0x%08h and apb_pslverr %0b, expected 0 and 1", what, value, error));
+    end else if (error !== 1'b1) begin
+      fail($sformatf("%s: the cut read ended with apb_prdata 0x%08h and apb_pslverr %0b, expected apb_pslverr 1", what, value, error));
+    end else if (edges_left > 2 && value !== '0) begin
+      fail($sformatf("%s: the cut read ended %0d apb_pclk edges after rst_n fell with apb_prdata 0x%08h and apb_pslverr %0b, expected 0 and 1",
+                     what, edges_left, value, error));
     end
     repeat (RELEASE_GAP) @(posedge apb_pclk);
     check_id($sformatf("%s: read of ID %0d apb_pclk cycles after rst_n rose", what, RELEASE_GAP));
