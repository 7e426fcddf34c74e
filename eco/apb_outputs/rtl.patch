--- a/rtl/dia_apb.sv
+++ b/rtl/dia_apb.sv
@@ -163,16 +163,18 @@
     end
 
     // COMPLETION
-    // The synchronized APB reset asserts without a clock edge, so the
-    // completion outputs fall as soon as apb_presetn does. A completion also
-    // turns into an error, with read data 0, while the clk side is down: the
+    // Each reset reaches the master through one output without a clock edge,
+    // since outputs that one asynchronous fall changes through paths of their
+    // own can be sampled half changed. apb_pready falls as soon as apb_presetn
+    // does. A completion turns into an error while the clk side is down: the
     // raw copy shows an rst_n that falls in the completing cycle, which the
     // request logic has not seen yet, and the synchronized copy one that fell
-    // in the cycles before, when the raw copy may be released again.
+    // in the cycles before, when the raw copy may be released again. Read data
+    // follows the synchronized copy alone, so it changes only at apb_pclk edges.
     assign clk_side_up = clk_side_reset_n_pclk && clk_side_running;
     assign apb_pready  = pready_q && apb_presetn_sync;
-    assign apb_pslverr = (pslverr_q || pready_q && !clk_side_up) && apb_presetn_sync;
-    assign apb_prdata  = clk_side_up ? prdata_q : 32'd0;
+    assign apb_pslverr = pslverr_q || pready_q && !clk_side_up;
+    assign apb_prdata  = clk_side_synced ? prdata_q : 32'd0;
 
     // CLK SIDE
 
