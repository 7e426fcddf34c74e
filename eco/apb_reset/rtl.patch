--- a/rtl/dia_apb.sv
+++ b/rtl/dia_apb.sv
@@ -13,6 +13,7 @@
     output logic        apb_pready,
     output logic        apb_pslverr,
     input  logic        clk_side_reset_n_pclk,
+    input  logic        test_mode,
     input  logic        clk,
     input  logic        rst_n,
     input  logic        apb_reset_n_clk,
@@ -72,6 +73,9 @@
     logic        response_error;
 
     logic access;
+    logic clk_side_synced;
+    logic clk_side_running;        // rst_n released, as seen at apb_pclk edges
+    logic clk_side_up;
 
     // Resetting to busy keeps a new access waiting after an APB reset until
     // the clk side has really dropped its acknowledge.
@@ -85,6 +89,23 @@
         .q     (ack_sync)
     );
 
+    // The request logic reads the clk side's reset only through this copy.
+    // The reset's view on apb_pclk falls the moment rst_n does, so flops that
+    // sampled it directly could resolve differently at one edge and leave req
+    // high with the bridge idle, a state that nothing clears.
+    dia_sync #(
+        .WIDTH       (1),
+        .RESET_VALUE (1'b1)
+    ) u_clk_side_sync (
+        .clk   (apb_pclk),
+        .rst_n (apb_presetn_sync),
+        .d     (clk_side_reset_n_pclk),
+        .q     (clk_side_synced)
+    );
+
+    // In test mode the resets follow their pins, as the reset synchronizers do.
+    assign clk_side_running = test_mode ? clk_side_reset_n_pclk : clk_side_synced;
+
     assign access = apb_psel && apb_penable;
 
     // REQUEST AND RESPONSE
@@ -104,7 +125,7 @@
 
             case (apb_state)
                 APB_IDLE: begin
-                    if (access && !clk_side_reset_n_pclk) begin
+                    if (access && !clk_side_running) begin
                         apb_state <= APB_DONE;
                         prdata_q  <= 32'd0;
                         pready_q  <= 1'b1;
@@ -119,7 +140,7 @@
                 end
 
                 APB_WAIT: begin
-                    if (!clk_side_reset_n_pclk) begin
+                    if (!clk_side_running) begin
                         apb_state <= APB_DONE;
                         req       <= 1'b0;
                         prdata_q  <= 32'd0;
@@ -141,11 +162,17 @@
         end
     end
 
+    // COMPLETION
     // The synchronized APB reset asserts without a clock edge, so the
-    // completion outputs fall as soon as apb_presetn does.
+    // completion outputs fall as soon as apb_presetn does. A completion also
+    // turns into an error, with read data 0, while the clk side is down: the
+    // raw copy shows an rst_n that falls in the completing cycle, which the
+    // request logic has not seen yet, and the synchronized copy one that fell
+    // in the cycles before, when the raw copy may be released again.
+    assign clk_side_up = clk_side_reset_n_pclk && clk_side_running;
     assign apb_pready  = pready_q && apb_presetn_sync;
-    assign apb_pslverr = pslverr_q && apb_presetn_sync;
-    assign apb_prdata  = prdata_q;
+    assign apb_pslverr = (pslverr_q || pready_q && !clk_side_up) && apb_presetn_sync;
+    assign apb_prdata  = clk_side_up ? prdata_q : 32'd0;
 
     // CLK SIDE
 
--- a/rtl/dia.sv
+++ b/rtl/dia.sv
@@ -758,6 +758,7 @@
     .apb_pready            (apb_pready),
     .apb_pslverr           (apb_pslverr),
     .clk_side_reset_n_pclk (clk_side_reset_n_pclk),
+    .test_mode             (test_mode),
     .clk                   (clk),
     .rst_n                 (rst_n_sync),
     .apb_reset_n_clk       (apb_reset_n_clk),
