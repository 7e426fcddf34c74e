--- a/rtl/dia_apb.sv
+++ b/rtl/dia_apb.sv
@@ -26,6 +26,7 @@
     input  logic        bist_allowed,
     output logic        bist_start_req,
     output logic [7:0]  wake_guard,
+    output logic        force_broadcast,
     input  logic        ev_fill,
     input  logic        ev_inv,
     input  logic        ev_bcast,
@@ -38,6 +39,7 @@
     localparam logic [11:0] STATUS_OFFSET       = 12'h008;
     localparam logic [11:0] BIST_OFFSET         = 12'h00C;
     localparam logic [11:0] WAKE_GUARD_OFFSET   = 12'h010;
+    localparam logic [11:0] CONFIG_OFFSET       = 12'h014;
     localparam logic [11:0] FILL_COUNT_OFFSET   = 12'h020;
     localparam logic [11:0] INV_COUNT_OFFSET    = 12'h024;
     localparam logic [11:0] BCAST_COUNT_OFFSET  = 12'h028;
@@ -244,6 +246,10 @@
                 read_data = {24'd0, wake_guard};
                 read_only = 1'b0;
             end
+            CONFIG_OFFSET: begin
+                read_data = {31'd0, force_broadcast};
+                read_only = 1'b0;
+            end
             FILL_COUNT_OFFSET:   read_data = fill_count;
             INV_COUNT_OFFSET:    read_data = inv_count;
             BCAST_COUNT_OFFSET:  read_data = bcast_count;
@@ -280,6 +286,15 @@
         end
     end
 
+    // CONFIG
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            force_broadcast <= 1'b0;
+        end else if (pending && command_write && offset == CONFIG_OFFSET) begin
+            force_broadcast <= command_wdata[0];
+        end
+    end
+
     // EVENT COUNTERS
     // The events and the clear are registered ahead of the counters, so every counter starts its
     // cycle from flops and reads one cycle behind the events. An event in the cycle of a clear is
--- a/rtl/dia.sv
+++ b/rtl/dia.sv
@@ -97,6 +97,8 @@
   logic       bank_clear;
   logic       record_fills;
   logic       filtering;
+  logic       force_broadcast;
+  logic       ingress_filtering;  // the override turns every invalidation into a broadcast
   logic       drain_idle;
   logic [1:0] vq_empty;           // queue and its filter both empty
   logic [1:0] victim_queue_empty;
@@ -211,6 +213,8 @@
   logic                          ev_fill;
   logic                          ev_inv;
 
+  assign ingress_filtering = filtering && !force_broadcast;
+
   dia_ingress u_ingress (
     .clk             (clk),
     .rst_n           (rst_n_sync),
@@ -221,7 +225,7 @@
     .inv_ready       (ingress_inv_ready),
     .inv_data        (inv_data),
     .record_fills    (record_fills),
-    .filtering       (filtering),
+    .filtering       (ingress_filtering),
     .fill_target     (fill_target),
     .fill_go         (fill_go),
     .fill_page       (fill_page),
@@ -767,6 +771,7 @@
     .bist_allowed          (bist_allowed),
     .bist_start_req        (bist_start_req),
     .wake_guard            (wake_guard),
+    .force_broadcast       (force_broadcast),
     .ev_fill               (ev_fill),
     .ev_inv                (ev_inv),
     .ev_bcast              (ev_bcast),
