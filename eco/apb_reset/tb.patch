--- /dev/null
+++ b/tb/dia_apb_reset_tb.sv
@@ -0,0 +1,262 @@
+`timescale 1ns/1ps
+
+module dia_apb_reset_tb;
+
+  localparam logic [11:0] REG_ID = 12'h000;
+  localparam logic [31:0] ID_VALUE = 32'h0D1A_0001;
+  localparam real APB_PERIOD = 10.0;
+  localparam real FALL_AHEAD = 0.2;     // rst_n falls this long before the edge that it splits
+  localparam int  HOLD_CYCLES = 20;     // clk cycles of rst_n low
+  localparam int  RELEASE_GAP = 20;     // apb_pclk cycles from the release to the next access
+  localparam int  ACCESS_LIMIT = 50;    // apb_pclk cycles that an access may take
+
+  localparam int SPLIT_NONE = 0;
+  localparam int SPLIT_REQ = 1;
+  localparam int SPLIT_STATE = 2;
+
+  // CLOCKS
+  logic clk = 1'b0;
+  logic apb_pclk = 1'b0;
+
+  initial begin
+    forever begin
+      #0.556 clk = 1'b1;
+      #0.555 clk = 1'b0;
+    end
+  end
+
+  // The APB clock starts at an odd offset so that its edges wander against clk.
+  initial begin
+    #3.7183;
+    forever begin
+      apb_pclk = 1'b1;
+      #(APB_PERIOD / 2.0);
+      apb_pclk = 1'b0;
+      #(APB_PERIOD / 2.0);
+    end
+  end
+
+  // BRIDGE
+  logic        rst_n = 1'b0;
+  logic        apb_presetn = 1'b0;
+  logic        test_mode = 1'b0;
+  logic        apb_psel = 1'b0;
+  logic        apb_penable = 1'b0;
+  logic        apb_pwrite = 1'b0;
+  logic [11:0] apb_paddr = '0;
+  logic [31:0] apb_pwdata = '0;
+  wire  [31:0] apb_prdata;
+  wire         apb_pready;
+  wire         apb_pslverr;
+  wire         rst_n_sync;
+  wire         apb_presetn_sync;
+  wire         clk_side_reset_n_pclk;
+  wire         apb_reset_n_clk;
+  wire         bist_start_req;
+  wire  [7:0]  wake_guard;
+  wire         force_broadcast;
+
+  dia_reset_sync u_rst_sync (
+    .clk         (clk),
+    .async_rst_n (rst_n),
+    .test_mode   (test_mode),
+    .rst_n_sync  (rst_n_sync)
+  );
+
+  dia_reset_sync u_rst_sync_apb (
+    .clk         (apb_pclk),
+    .async_rst_n (apb_presetn),
+    .test_mode   (test_mode),
+    .rst_n_sync  (apb_presetn_sync)
+  );
+
+  dia_reset_sync u_rst_sync_pclk (
+    .clk         (apb_pclk),
+    .async_rst_n (rst_n),
+    .test_mode   (test_mode),
+    .rst_n_sync  (clk_side_reset_n_pclk)
+  );
+
+  dia_reset_sync u_rst_sync_apb_clk (
+    .clk         (clk),
+    .async_rst_n (apb_presetn),
+    .test_mode   (test_mode),
+    .rst_n_sync  (apb_reset_n_clk)
+  );
+
+  // A filtering block with no memory test and no events. test_mode is
+  // connected by name, since release 1.2's bridge has no such port.
+  dia_apb u_apb (
+    .apb_pclk              (apb_pclk),
+    .apb_presetn_sync      (apb_presetn_sync),
+    .apb_psel              (apb_psel),
+    .apb_penable           (apb_penable),
+    .apb_pwrite            (apb_pwrite),
+    .apb_paddr             (apb_paddr),
+    .apb_pwdata            (apb_pwdata),
+    .apb_prdata            (apb_prdata),
+    .apb_pready            (apb_pready),
+    .apb_pslverr           (apb_pslverr),
+    .clk_side_reset_n_pclk (clk_side_reset_n_pclk),
+    .clk                   (clk),
+    .rst_n                 (rst_n_sync),
+    .apb_reset_n_clk       (apb_reset_n_clk),
+    .state                 (3'd5),
+    .filtering             (1'b1),
+    .sleep_req             (1'b0),
+    .sleep_ack             (1'b0),
+    .bist_busy             (1'b0),
+    .bist_done             (6'd0),
+    .bist_fail             (6'd0),
+    .bist_allowed          (1'b1),
+    .bist_start_req        (bist_start_req),
+    .wake_guard            (wake_guard),
+    .force_broadcast       (force_broadcast),
+    .ev_fill               (1'b0),
+    .ev_inv                (1'b0),
+    .ev_bcast              (1'b0),
+    .ev_egress             (1'b0),
+    .ev_evict              (4'd0),
+    .*
+  );
+
+  // APB MASTER
+  int errors = 0;
+
+  function automatic void fail(input string what);
+    errors++;
+    $display("ERROR: %s", what);
+  endfunction
+
+  // cycles counts the apb_pclk edges of the access phase, 0 when none had apb_pready
+  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output logic error, output int cycles);
+    int waited;
+    rdata = '0;
+    error = 1'b0;
+    cycles = 0;
+    @(negedge apb_pclk);
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    apb_paddr = address;
+    @(negedge apb_pclk);
+    apb_penable = 1'b1;
+    waited = 0;
+    while (cycles == 0 && waited < ACCESS_LIMIT) begin
+      @(posedge apb_pclk);
+      waited++;
+      if (apb_pready === 1'b1) begin
+        cycles = waited;
+        rdata = apb_prdata;
+        error = apb_pslverr;
+      end
+    end
+    @(negedge apb_pclk);
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+  endtask
+
+  // The bridge is stuck until apb_presetn, so the next case starts clean.
+  task automatic apb_reset_pulse();
+    @(negedge apb_pclk);
+    apb_presetn = 1'b0;
+    repeat (3) @(posedge apb_pclk);
+    #2.2;
+    apb_presetn = 1'b1;
+    repeat (10) @(posedge apb_pclk);
+  endtask
+
+  task automatic check_id(input string what);
+    logic [31:0] value;
+    logic        error;
+    int          cycles;
+    apb_read(REG_ID, value, error, cycles);
+    if (cycles == 0) begin
+      fail($sformatf("%s: no apb_pready within %0d apb_pclk cycles", what, ACCESS_LIMIT));
+      apb_reset_pulse();
+    end else if (error !== 1'b0 || value !== ID_VALUE) begin
+      fail($sformatf("%s: gave 0x%08h with apb_pslverr %0b, expected 0x%08h with apb_pslverr 0", what, value, error, ID_VALUE));
+    end else begin
+      $display("%s: 0x%08h after %0d apb_pclk cycles", what, value, cycles);
+    end
+  endtask
+
+  // SPLIT CAPTURE
+  // A flop that misses rst_n's fall takes the value that it would take
+  // without the reset: req high and apb_state APB_WAIT, at a waiting edge as
+  // at the edge that starts the access. The force comes 1 ps after the edge,
+  // so that the edge itself still sees the bridge as it was.
+  task automatic cut_with_split(input string what, input bit start_edge, input int split);
+    logic [31:0] value;
+    logic        error;
+    int          cycles;
+    logic        req_after;
+    logic [1:0]  state_after;
+    fork
+      apb_read(REG_ID, value, error, cycles);
+      begin
+        @(posedge apb_penable);
+        #(APB_PERIOD / 2.0 - FALL_AHEAD + (start_edge ? 0.0 : APB_PERIOD));
+        if (start_edge && (u_apb.apb_state !== u_apb.APB_IDLE || u_apb.req !== 1'b0))
+          fail($sformatf("%s: the bridge was not idle before the edge that starts the access", what));
+        if (!start_edge && (u_apb.apb_state !== u_apb.APB_WAIT || u_apb.req !== 1'b1))
+          fail($sformatf("%s: the access was not waiting with req high when rst_n fell", what));
+        rst_n = 1'b0;
+        @(posedge apb_pclk);
+        #0.001;
+        if (split == SPLIT_REQ) force u_apb.req = 1'b1;
+        if (split == SPLIT_STATE) force u_apb.apb_state = u_apb.APB_WAIT;
+        #1.0;
+        release u_apb.req;
+        release u_apb.apb_state;
+        req_after = u_apb.req;
+        state_after = u_apb.apb_state;
+        repeat (HOLD_CYCLES) @(posedge clk);
+        #0.3;
+        rst_n = 1'b1;
+      end
+    join
+    $display("%s: after the edge req %b and apb_state %0d; the cut read ended after %0d apb_pclk cycles with apb_prdata 0x%08h and apb_pslverr %0b",
+             what, req_after, state_after, cycles, value, error);
+    if (cycles == 0) begin
+      fail($sformatf("%s: the cut read got no apb_pready within %0d apb_pclk cycles", what, ACCESS_LIMIT));
+      apb_reset_pulse();
+    end else if (error !== 1'b1 || value !== '0) begin
+      fail($sformatf("%s: the cut read ended with apb_prdata 0x%08h and apb_pslverr %0b, expected 0 and 1", what, value, error));
+    end
+    repeat (RELEASE_GAP) @(posedge apb_pclk);
+    check_id($sformatf("%s: read of ID %0d apb_pclk cycles after rst_n rose", what, RELEASE_GAP));
+  endtask
+
+  // MAIN
+  initial begin
+    repeat (20) @(posedge clk);
+    #0.3;
+    rst_n = 1'b1;
+    apb_presetn = 1'b1;
+    repeat (10) @(posedge apb_pclk);
+    check_id("uncut read of ID");
+
+    // splits at a waiting edge, and at the edge that starts the access
+    cut_with_split("rst_n at a waiting edge, no split", 1'b0, SPLIT_NONE);
+    cut_with_split("rst_n at a waiting edge, req held high", 1'b0, SPLIT_REQ);
+    cut_with_split("rst_n at a waiting edge, apb_state held in APB_WAIT", 1'b0, SPLIT_STATE);
+    cut_with_split("rst_n at the starting edge, no split", 1'b1, SPLIT_NONE);
+    cut_with_split("rst_n at the starting edge, req raised", 1'b1, SPLIT_REQ);
+    cut_with_split("rst_n at the starting edge, apb_state moved to APB_WAIT", 1'b1, SPLIT_STATE);
+
+    if (errors == 0) begin
+      $display("APB RESET PASS");
+      $finish;
+    end
+    $display("APB RESET FAIL: %0d errors", errors);
+    $fatal(1, "APB RESET FAIL");
+  end
+
+  initial begin
+    #20000;
+    $display("APB RESET FAIL: watchdog");
+    $fatal(1, "APB RESET FAIL");
+  end
+
+endmodule
--- a/tb/dia_tb.sv
+++ b/tb/dia_tb.sv
@@ -1407,6 +1407,7 @@
   bit      apb_abort = 1'b0;
   int      apb_first_cycle = 0;
   int      apb_last_cycle = 0;
+  realtime apb_first_time = 0;
   realtime apb_last_time = 0;
 
   task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
@@ -1422,6 +1423,7 @@
     apb_paddr = address;
     apb_pwdata = wdata;
     apb_first_cycle = cycle;
+    apb_first_time = $realtime;
     @(negedge apb_pclk);
     if (!apb_abort) apb_penable = 1'b1;
     waited = 0;
@@ -2907,6 +2909,98 @@
     check_counters("counters after the cut accesses");
   endtask
 
+  // An uncut access of the same kind just before, with the same clock
+  // phases, gives the time from the setup phase to the completing edge.
+  // rst_n falls after clk edge clk_edge of the apb_pclk cycle that ends
+  // cycles_early cycles before that edge.
+  task automatic apb_cut_before_end(input logic write, input logic [11:0] address, input logic [31:0] value,
+                                    input realtime latency, input realtime apb_period, input int cycles_early,
+                                    input int clk_edge, input string what, output bit cut_made);
+    logic [31:0] rdata;
+    logic        error;
+    logic        completed;
+    realtime     window_start;
+    realtime     window_end;
+    realtime     cut;
+    realtime     left;
+    int          edges;
+    cut_made = 1'b0;
+    fork
+      apb_access(write, address, value, rdata, error, completed);
+      begin
+        @(posedge apb_psel);
+        window_end = $realtime + latency - cycles_early * apb_period;
+        window_start = window_end - apb_period;
+        #(window_start - $realtime);
+        edges = 0;
+        while (edges < clk_edge) begin
+          @(posedge clk);
+          if ($realtime > window_start) edges++;
+        end
+        left = window_end - $realtime;
+        if (left > 0.02) begin
+          // Close to the apb_pclk edge rst_n falls halfway to it, so that it
+          // still comes first.
+          #(left > 0.6 * period_ns ? 0.3 * period_ns : left / 2.0);
+          rst_n = 1'b0;
+          model_reset_assert();
+          cut = $realtime;
+          cut_made = 1'b1;
+          wait_cycles(20);
+          release_clk_reset();
+        end
+      end
+    join
+    if (!cut_made) return;
+    if (cut <= window_start || cut >= window_end)
+      bench_fault($sformatf("reset_clk: for the %s, rst_n fell at %0.3f ns, outside the apb_pclk cycle from %0.3f to %0.3f ns",
+                            what, cut, window_start, window_end));
+    else if (cycles_early == 0 && completed && (apb_last_time < window_end - 0.001 || apb_last_time > window_end + 0.001))
+      bench_fault($sformatf("reset_clk: the %s ended at %0.3f ns, not at %0.3f ns as the uncut access did, so rst_n did not fall in its last apb_pclk cycle",
+                            what, apb_last_time, window_end));
+    if (completed && apb_last_time < cut) bench_fault($sformatf("reset_clk: the %s ended before rst_n fell", what));
+    else if (completed && (error !== 1'b1 || rdata !== '0))
+      fail($sformatf("%s ended with apb_prdata 0x%08h and apb_pslverr %0b, expected 0 and 1", what, rdata, error),
+           "Resets");
+  endtask
+
+  // Each cut is followed by a read of ID 20 apb_pclk cycles after the
+  // release, and a cut write of WAKE_GUARD by a read of its reset value.
+  task automatic apb_cuts_before_end(input logic write, input string what);
+    string       cycle_names [3];
+    logic [11:0] address;
+    realtime     apb_period;
+    realtime     latency;
+    realtime     last_edge;
+    string       access_name;
+    bit          cut_made;
+    int          cuts;
+    cycle_names = '{"the last apb_pclk cycle", "the apb_pclk cycle before the last", "the second apb_pclk cycle before the last"};
+    address = write ? REG_WAKE_GUARD : REG_ID;
+    @(posedge apb_pclk);
+    last_edge = $realtime;
+    @(posedge apb_pclk);
+    apb_period = $realtime - last_edge;
+    for (int early = 0; early < 3; early++) begin
+      cuts = 0;
+      for (int clk_edge = 1; clk_edge <= 10; clk_edge++) begin
+        if (write) check_write(REG_WAKE_GUARD, 40, 1'b0, "WAKE_GUARD before a cut");
+        else check_read(REG_ID, ID_VALUE, 1'b0, "ID before a cut");
+        latency = apb_last_time - apb_first_time;
+        access_name = $sformatf("%s cut by rst_n after clk edge %0d of %s", what, clk_edge, cycle_names[early]);
+        apb_cut_before_end(write, address, 50, latency, apb_period, early, clk_edge, access_name, cut_made);
+        if (!cut_made) break;
+        cuts++;
+        repeat (20) @(posedge apb_pclk);
+        check_read(REG_ID, ID_VALUE, 1'b0, {"ID 20 apb_pclk cycles after the release that followed the ", access_name});
+        if (write) check_read(REG_WAKE_GUARD, DEFAULT_WAKE_GUARD, 1'b0, {"WAKE_GUARD after the ", access_name});
+      end
+      $display("reset_clk: %0d %ss cut by rst_n in %s, one after each clk edge", cuts, what, cycle_names[early]);
+      if (cuts < $rtoi(apb_period / period_ns) - 1)
+        bench_fault($sformatf("reset_clk: only %0d %ss were cut in %s", cuts, what, cycle_names[early]));
+    end
+  endtask
+
   task automatic run_reset_clk();
     logic [55:0] dropped_keys [$];
     logic [31:0] value;
@@ -3006,6 +3100,11 @@
 
     // APB accesses cut by rst_n
     apb_cuts_by_clk_reset();
+
+    // APB accesses cut by rst_n near their completing edge
+    apb_cuts_before_end(1'b0, "ID read");
+    apb_cuts_before_end(1'b1, "WAKE_GUARD write");
+    wait_filtering(3000);
     start_traffic(POOL_MIXED, 500, 300, 300, 30);
     wait_cycles(300);
     finish_run();
