--- a/tb/dia_tb.sv
+++ b/tb/dia_tb.sv
@@ -70,6 +70,7 @@
   localparam logic [11:0] REG_STATUS = 12'h008;
   localparam logic [11:0] REG_BIST = 12'h00C;
   localparam logic [11:0] REG_WAKE_GUARD = 12'h010;
+  localparam logic [11:0] REG_CONFIG = 12'h014;
   localparam logic [11:0] REG_FILL_COUNT = 12'h020;
   localparam logic [11:0] REG_INV_COUNT = 12'h024;
   localparam logic [11:0] REG_BCAST_COUNT = 12'h028;
@@ -100,6 +101,11 @@
   localparam int LOOKUP_FILTER = 0;
   localparam int LOOKUP_BROADCAST = 1;
   localparam int LOOKUP_EITHER = 2;
+  localparam int LOOKUP_FORCED = 3;
+
+  localparam int FORCE_CLEAR = 0;
+  localparam int FORCE_SET = 1;
+  localparam int FORCE_EITHER = 2;
 
   localparam int FILL_RECORD = 0;
   localparam int FILL_DROP = 1;
@@ -193,12 +199,14 @@
     int          order;
     int          cycle;
     int          mode;
+    bit          after_override;
     logic [63:0] sure;
     logic [63:0] maybe;
   } invalidation_t;
 
   invalidation_t invalidations [$];
   logic [63:0]   directed_masks [int];
+  logic [63:0]   override_masks [int];
   logic [63:0]   observed_masks [int];
   bit            broadcast_required [int];
   bit            recording_masks = 1'b0;
@@ -207,6 +215,7 @@
   int            checks_exact = 0;
   int            checks_broadcast = 0;
   int            checks_either = 0;
+  int            checks_forced = 0;
 
   logic [63:0] pending_masks [logic [55:0]];
   longint      pending_fills [logic [61:0]][$];
@@ -227,6 +236,16 @@
   int release_cycle = -1;
   int invall_cycle = -1;
 
+  // CONFIG.force_broadcast as seen from the ports
+  int      force_state = FORCE_CLEAR;
+  bit      config_writing = 1'b0;
+  bit      config_write_begun = 1'b0;
+  bit      config_write_cut = 1'b0;
+  bit      config_value = 1'b0;
+  realtime config_write_start = 0;
+  int      override_set_cycle = -1;
+  bit      override_keys [logic [55:0]];
+
   // monitor
   logic         fill_taken = 1'b0;
   logic         inv_taken = 1'b0;
@@ -871,6 +890,9 @@
     count_evict = 0;
     count_egress = 0;
     hold_pending = 1'b0;
+    force_state = FORCE_CLEAR;
+    if (config_writing) config_write_cut = 1'b1;
+    override_keys.delete();
   endfunction
 
   function automatic void model_reset_release();
@@ -901,6 +923,7 @@
     sharer_add(record.key, record.endpoint, record.order);
     if (mode == FILL_EITHER) maybe_fills.push_back(record);
     if (window_recording) window_fills.push_back(record);
+    if (force_now() != FORCE_CLEAR) override_keys[record.key] = 1'b1;
     model_fill(record.key, record.endpoint, mode, record.order);
   endfunction
 
@@ -915,13 +938,22 @@
     record.itag = data[75:60];
     record.order = next_order++;
     record.cycle = cycle;
-    record.mode = lookup_mode;
+    record.mode = invalidation_mode_now();
+    record.after_override = 1'b0;
     record.sure = '0;
     record.maybe = '0;
     count_inv++;
     if (record.range_size <= 4'd3) begin
       for (int i = 0; i < (1 << record.range_size); i++) begin
         key = {record.pasid, record.page | 36'(i)};
+        if (record.mode == LOOKUP_FORCED) begin
+          override_keys[key] = 1'b1;
+          continue;
+        end
+        if (override_keys.exists(key)) begin
+          record.after_override = 1'b1;
+          override_keys.delete(key);
+        end
         model_lookup(key, record.mode, record.order, record.sure, record.maybe);
       end
     end
@@ -981,6 +1013,7 @@
     bit            may;
     bit            broadcast;
     string         reason;
+    string         override_note;
     mask = message[63:0];
     if (invalidations.size() == 0) begin
       fail($sformatf("kind-0 message page 0x%09h itag 0x%04h with no accepted invalidation outstanding",
@@ -996,9 +1029,11 @@
            "Egress order");
     broadcast = mask == ALL_ONES;
     if (broadcast) count_bcast++;
-    must = record.range_size > 4'd3 || record.mode == LOOKUP_BROADCAST;
+    must = record.range_size > 4'd3 || record.mode == LOOKUP_BROADCAST || record.mode == LOOKUP_FORCED;
     may = record.mode == LOOKUP_EITHER;
     if (record.range_size > 4'd3) reason = "its range has more than 8 pages";
+    else if (record.mode == LOOKUP_FORCED)
+      reason = $sformatf("CONFIG.force_broadcast was set by a write that ended at cycle %0d", override_set_cycle);
     else if (record.mode == LOOKUP_BROADCAST)
       reason = $sformatf("the block was not filtering (the last invalidate-all left at cycle %0d)", invall_cycle);
     if (!must) begin
@@ -1007,21 +1042,25 @@
         filter_status(key, record, must, may, reason);
       end
     end
+    if (record.mode == LOOKUP_FORCED) checks_forced++;
+    override_note = "";
+    if (record.after_override) override_note = ", the entry as it was before CONFIG.force_broadcast was set plus the fills recorded since";
     if (must) begin
       checks_broadcast++;
       broadcast_required[int'(record.itag)] = 1'b1;
       if (!broadcast)
         fail($sformatf("invalidation itag 0x%04h (accepted at cycle %0d) must be broadcast because %s, seen mask 0x%016h",
-                       record.itag, record.cycle, reason, mask), "Broadcast");
+                       record.itag, record.cycle, reason, mask),
+             record.mode == LOOKUP_FORCED && record.range_size <= 4'd3 ? "Broadcast override" : "Broadcast");
     end else if (broadcast && may) begin
       checks_either++;
     end else begin
       checks_exact++;
       if ((mask & record.sure) != record.sure || (mask & ~(record.sure | record.maybe)) != '0)
-        fail($sformatf("invalidation itag 0x%04h page 0x%09h pasid 0x%05h size %0d (accepted at cycle %0d): mask 0x%016h, expected 0x%016h%s",
+        fail($sformatf("invalidation itag 0x%04h page 0x%09h pasid 0x%05h size %0d (accepted at cycle %0d): mask 0x%016h, expected 0x%016h%s%s",
                        record.itag, record.page, record.pasid, record.range_size, record.cycle, mask, record.sure,
-                       record.maybe != '0 ? $sformatf(" plus any of 0x%016h", record.maybe) : ""),
-             "Invalidation");
+                       record.maybe != '0 ? $sformatf(" plus any of 0x%016h", record.maybe) : "", override_note),
+             record.after_override ? "Broadcast override" : "Invalidation");
     end
     if (directed_masks.exists(int'(record.itag))) begin
       if (mask !== directed_masks[int'(record.itag)])
@@ -1029,6 +1068,12 @@
                        record.itag, mask, directed_masks[int'(record.itag)]), "Requests that meet");
       directed_masks.delete(int'(record.itag));
     end
+    if (override_masks.exists(int'(record.itag))) begin
+      if (mask !== override_masks[int'(record.itag)])
+        fail($sformatf("invalidation itag 0x%04h (accepted at cycle %0d): mask 0x%016h, expected 0x%016h",
+                       record.itag, record.cycle, mask, override_masks[int'(record.itag)]), "Broadcast override");
+      override_masks.delete(int'(record.itag));
+    end
     if (recording_masks) observed_masks[int'(record.itag)] = mask;
     check_sharers(record, mask);
   endfunction
@@ -1271,6 +1316,8 @@
   int          stretch_left = 0;
   bit          stretch_low = 1'b0;
   int          stretch_low_longest = 300;
+  bit          override_quiet = 1'b0;
+  bit          inv_safe = 1'b0;
 
   // keys that may evict stay away while the sequencer's state is in doubt
   function automatic int current_pool();
@@ -1278,6 +1325,13 @@
     return traffic_pool;
   endfunction
 
+  // An invalidation accepted during a CONFIG write leaves the entries it may
+  // have looked up in doubt, so it takes keys that cannot evict.
+  function automatic int invalidation_pool();
+    if (override_quiet || force_state == FORCE_EITHER) return POOL_SAFE;
+    return current_pool();
+  endfunction
+
   function automatic void drive_ready();
     case (ready_mode)
       READY_HIGH: eg_ready = 1'b1;
@@ -1330,14 +1384,17 @@
       if (inv_queue.size() != 0) begin
         inv_data = inv_queue.pop_front();
         inv_busy = 1'b1;
+        inv_safe = 1'b1;
       end else if (traffic_on && sustained_on) begin
         if (inv_credit >= 2) begin
           inv_data = random_inv(POOL_SUSTAIN);
           inv_credit -= 2;
           inv_busy = 1'b1;
+          inv_safe = 1'b0;
         end
       end else if (traffic_on && chance(inv_permille)) begin
-        inv_data = random_inv(current_pool());
+        inv_safe = invalidation_pool() == POOL_SAFE;
+        inv_data = random_inv(invalidation_pool());
         inv_busy = 1'b1;
       end
     end
@@ -1391,6 +1448,51 @@
     apb_access(1'b0, address, '0, value, error, completed);
   endtask
 
+  // OVERRIDE VIEW
+  // A CONFIG write is in progress from its setup phase to the apb_pclk edge
+  // that ends it. An invalidation accepted at a clk edge after that one sees
+  // the new value.
+  always @(posedge apb_psel) begin
+    if (config_writing) config_write_begun = 1'b1;
+  end
+
+  function automatic int override_either(input int old_state, input bit new_value);
+    if (old_state == FORCE_EITHER) return FORCE_EITHER;
+    if (old_state == int'(new_value)) return old_state;
+    return FORCE_EITHER;
+  endfunction
+
+  function automatic int force_now();
+    if (!config_writing) return force_state;
+    if (apb_last_time > config_write_start && $realtime > apb_last_time) return config_value ? FORCE_SET : FORCE_CLEAR;
+    if (config_write_begun) return override_either(force_state, config_value);
+    return force_state;
+  endfunction
+
+  function automatic int invalidation_mode_now();
+    int forced;
+    forced = force_now();
+    if (forced == FORCE_SET) return LOOKUP_FORCED;
+    if (forced == FORCE_EITHER && lookup_mode == LOOKUP_FILTER) return LOOKUP_EITHER;
+    return lookup_mode;
+  endfunction
+
+  function automatic void config_write_started(input logic [31:0] value);
+    config_value = value[0];
+    config_write_start = $realtime;
+    config_write_begun = 1'b0;
+    config_write_cut = 1'b0;
+    config_writing = 1'b1;
+  endfunction
+
+  // A write cut by a reset may or may not have taken effect.
+  function automatic void config_write_finished(input logic completed, input logic error);
+    config_writing = 1'b0;
+    if (!completed || config_write_cut) force_state = override_either(force_state, config_value);
+    else if (!error) force_state = config_value ? FORCE_SET : FORCE_CLEAR;
+    if (force_state == FORCE_SET && completed && !error) override_set_cycle = apb_last_cycle;
+  endfunction
+
   function automatic void model_register_written(input logic [11:0] address, input logic [31:0] value);
     if (address[11:2] == REG_WAKE_GUARD[11:2]) wake_guard = value[7:0] < 8'd16 ? 16 : int'(value[7:0]);
     if (address[11:2] == REG_CTRL[11:2] && value[1]) begin
@@ -1427,11 +1529,15 @@
     logic [31:0] unused;
     logic        completed;
     bit          bist;
+    bit          config_write;
     bist = address[11:2] == REG_CTRL[11:2] && value[0];
+    config_write = address[11:2] == REG_CONFIG[11:2];
     if (bist) bist_write_started();
+    if (config_write) config_write_started(value);
     apb_access(1'b1, address, value, unused, error, completed);
     if (completed && !error) model_register_written(address, value);
     if (bist) bist_write_finished(completed && !error);
+    if (config_write) config_write_finished(completed, error);
   endtask
 
   task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic expected_error,
@@ -1462,6 +1568,46 @@
     check_read(REG_EGRESS_COUNT, 32'(count_egress), 1'b0, {what, ", EGRESS_COUNT"});
   endtask
 
+  // OVERRIDE
+  task automatic quiet_invalidations(input string what);
+    int waited;
+    override_quiet = 1'b1;
+    waited = 0;
+    while (inv_busy && !inv_safe && waited < 5000) begin
+      tick();
+      waited++;
+    end
+    if (waited >= 5000) bench_fault($sformatf("%s: the invalidation at the port was not accepted within 5000 cycles", what));
+  endtask
+
+  task automatic set_override(input bit value, input string what);
+    quiet_invalidations(what);
+    check_write(REG_CONFIG, 32'(value), 1'b0, what);
+    override_quiet = 1'b0;
+  endtask
+
+  task automatic check_override(input bit value, input string what);
+    check_read(REG_CONFIG, 32'(value), 1'b0, what);
+  endtask
+
+  // after a write that a reset cut, either value may stand
+  task automatic resolve_override(input string what);
+    logic [31:0] value;
+    logic        error;
+    reg_read(REG_CONFIG, value, error);
+    if (error !== 1'b0 || value[31:1] !== '0) begin
+      fail($sformatf("%s: read of CONFIG gave 0x%08h with apb_pslverr %0b, expected 0 or 1 with apb_pslverr 0", what, value, error),
+           "Registers");
+      return;
+    end
+    $display("%s: CONFIG reads %0d", what, value[0]);
+    force_state = value[0] ? FORCE_SET : FORCE_CLEAR;
+  endtask
+
+  function automatic void expect_override_mask(input logic [15:0] itag, input logic [63:0] mask);
+    override_masks[int'(itag)] = mask;
+  endfunction
+
   // CONTROL
   task automatic tick();
     @(posedge clk);
@@ -1609,9 +1755,10 @@
     if (victims_outstanding() != 0) fail($sformatf("%0d victims never left as back-invalidations", victims_outstanding()), "Back-invalidation");
     if (invall_due != 0) fail("an invalidate-all never left", "Power sequence");
     if (directed_masks.size() != 0) bench_fault($sformatf("%0d directed invalidations never left", directed_masks.size()));
+    if (override_masks.size() != 0) bench_fault($sformatf("%0d directed invalidations never left", override_masks.size()));
     check_counters("counters at the end of the run");
-    $display("summary test=%s: fills %0d, invalidations %0d, messages %0d, evictions %0d, masks checked exactly %0d, broadcasts required %0d, either outcome %0d",
-             test_name, count_fill, count_inv, count_egress, count_evict, checks_exact, checks_broadcast, checks_either);
+    $display("summary test=%s: fills %0d, invalidations %0d, messages %0d, evictions %0d, masks checked exactly %0d, broadcasts required %0d, either outcome %0d, forced broadcasts %0d",
+             test_name, count_fill, count_inv, count_egress, count_evict, checks_exact, checks_broadcast, checks_either, checks_forced);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -1928,6 +2075,132 @@
     case_cleanup();
   endtask
 
+  // No lookup and no change to the directory while the override is set, and
+  // the entries are found as they were once it is cleared.
+  task automatic order_override_directory();
+    logic [55:0] key;
+    logic [55:0] group;
+    key = slot_key(2'd2, 8'd44, 4'd7);
+    group = group_base(8'd40, -1);
+    case_fill(key, 5);
+    for (int page = 0; page < 8; page++) case_fill(group | 56'(page), 16 + page);
+    wait_ports_idle();
+    settle();
+    set_override(1'b1, "CONFIG.force_broadcast set");
+    check_read(REG_STATUS, STATUS_FILTERING, 1'b0, "STATUS with CONFIG.force_broadcast set");
+    expect_override_mask(16'hC081, ALL_ONES);
+    send_inv(key, 16'hC081);
+    wait_ports_idle();
+    case_fill(key, 6);
+    wait_ports_idle();
+    expect_override_mask(16'hC082, ALL_ONES);
+    send_inv(key, 16'hC082);
+    expect_override_mask(16'hC083, ALL_ONES);
+    inv_queue.push_back(inv_word(group[35:0] | 36'h5, group[55:36], 4'd3, 16'hC083));
+    expect_override_mask(16'hC084, ALL_ONES);
+    inv_queue.push_back(inv_word(group[35:0] | 36'h6, group[55:36], 4'd1, 16'hC084));
+    expect_override_mask(16'hC085, ALL_ONES);
+    send_inv(group | 56'd2, 16'hC085);
+    expect_override_mask(16'hC086, ALL_ONES);
+    inv_queue.push_back(inv_word(group[35:0], group[55:36], 4'd4, 16'hC086));
+    settle();
+    check_counters("counters after forced broadcasts");
+    set_override(1'b0, "CONFIG.force_broadcast cleared");
+
+    // stale and recorded sharers
+    expect_override_mask(16'hC087, (64'd1 << 5) | (64'd1 << 6));
+    send_inv(key, 16'hC087);
+    expect_override_mask(16'hC088, '0);
+    send_inv(key, 16'hC088);
+    expect_override_mask(16'hC089, 64'hFF << 16);
+    inv_queue.push_back(inv_word(group[35:0], group[55:36], 4'd3, 16'hC089));
+    expect_override_mask(16'hC08A, '0);
+    send_inv(group | 56'd2, 16'hC08A);
+    settle();
+    case_cleanup();
+  endtask
+
+  // Ranges held in the tracker and the skid buffer were accepted before the
+  // write began and are looked up; those accepted after it ends are broadcast.
+  task automatic order_override_at_acceptance();
+    logic [55:0] groups [40];
+    int          first;
+    int          looked_up;
+    int          forced;
+    int          waited;
+    int          stalled;
+    for (int m = 0; m < 40; m++) begin
+      groups[m] = safe_groups[16 + m];
+      case_fill(groups[m] | 56'(m % 8), m);
+    end
+    wait_ports_idle();
+    settle();
+    ready_mode = READY_HELD;
+    eg_ready = 1'b0;
+    first = count_inv;
+    for (int m = 0; m < 40; m++)
+      inv_queue.push_back(inv_word(groups[m][35:0] | 36'(m % 8), groups[m][55:36], 4'd3, 16'(16'hC100 + m)));
+    waited = 0;
+    stalled = 0;
+    while (stalled < 40 && waited < 2000) begin
+      tick();
+      waited++;
+      stalled = inv_valid && inv_ready !== 1'b1 ? stalled + 1 : 0;
+    end
+    if (stalled < 40) bench_fault("order: the invalidation port never stalled behind the held egress");
+    looked_up = count_inv - first;
+    set_override(1'b1, "CONFIG.force_broadcast set with ranges queued");
+    if (count_inv - first != looked_up) bench_fault("order: an invalidation was accepted while egress was held");
+    for (int m = 0; m < 40; m++) expect_override_mask(16'(16'hC100 + m), m < looked_up ? 64'd1 << m : ALL_ONES);
+    forced = 40 - looked_up;
+    $display("order: %0d ranges accepted before CONFIG.force_broadcast was set, %0d after it", looked_up, forced);
+    if (forced == 0) bench_fault("order: no range waited at the port during the write");
+    ready_mode = READY_HIGH;
+    settle();
+    set_override(1'b0, "CONFIG.force_broadcast cleared");
+
+    // the forced ranges left their sharers in place
+    for (int m = 0; m < 40; m++) begin
+      expect_override_mask(16'(16'hC140 + m), m < looked_up ? '0 : 64'd1 << m);
+      send_inv(groups[m] | 56'(m % 8), 16'(16'hC140 + m));
+    end
+    settle();
+    case_cleanup();
+  endtask
+
+  // The override is set and cleared while ranges are split, requests wait in
+  // the skid buffers and bank queues, and victims are queued.
+  task automatic order_override_in_traffic();
+    int fill_low;
+    int inv_low;
+    int ranges;
+    int busy_writes;
+    busy_writes = 0;
+    ready_mode = READY_STRETCH;
+    stretch_low_longest = 120;
+    start_traffic(POOL_EVICT, 900, 500, 600, 30);
+    wait_cycles(400);
+    for (int round = 0; round < 12; round++) begin
+      ranges = 0;
+      foreach (invalidations[i]) begin
+        if (invalidations[i].range_size != 4'd0 && invalidations[i].range_size <= 4'd3) ranges++;
+      end
+      fill_low = fill_ready_low_cycles;
+      inv_low = inv_ready_low_cycles;
+      $display("order: round %0d writes CONFIG.force_broadcast %0d with %0d invalidations (%0d ranges) and %0d victims outstanding",
+               round, 1 - round % 2, invalidations.size(), ranges, victims_outstanding());
+      set_override(1'(1 - round % 2), $sformatf("CONFIG.force_broadcast written %0d in traffic", 1 - round % 2));
+      if (ranges != 0 && victims_outstanding() != 0 && fill_ready_low_cycles != fill_low && inv_ready_low_cycles != inv_low)
+        busy_writes++;
+      wait_cycles(100 + random_below(300));
+    end
+    $display("order: %0d of 12 writes of CONFIG met ranges, victims and both ports stalled", busy_writes);
+    if (busy_writes == 0) bench_fault("order: no write of CONFIG met ranges in flight, queued victims and stalled ports");
+    stop_traffic();
+    settle();
+    check_counters("counters after CONFIG.force_broadcast was set and cleared in traffic");
+  endtask
+
   task automatic run_order();
     start_block(30000);
     order_same_cycle();
@@ -1938,6 +2211,9 @@
     order_victim_then_invalidation();
     order_refill_of_victim();
     order_filter_alias();
+    order_override_directory();
+    order_override_at_acceptance();
+    order_override_in_traffic();
     finish_run();
   endtask
 
@@ -1945,7 +2221,10 @@
   // Both banks of one queue evict a key of one filter entry in the same cycle.
   // A hit in the first bank takes its issue slot in the cycle before, so its
   // eviction waits one cycle and meets the second bank's.
-  task automatic double_eviction(input int queue, input int entry, input logic [7:0] set, input logic [15:0] tag_base);
+  // With override, the victims are evicted and later leave while
+  // CONFIG.force_broadcast is set, and the probes run once it is cleared.
+  task automatic double_eviction(input int queue, input int entry, input logic [7:0] set, input logic [15:0] tag_base,
+                                 input bit override = 1'b0);
     logic [55:0] victim_keys [2];
     logic [55:0] kept_keys [2];
     logic [55:0] new_keys [2];
@@ -1977,6 +2256,17 @@
     wait_ports_idle();
     wait_cycles(12);
 
+    // forced broadcasts leave the kept entries in place
+    if (override) begin
+      set_override(1'b1, "CONFIG.force_broadcast set before the evictions");
+      for (int side = 0; side < 2; side++) begin
+        expect_override_mask(tag_base + 16'(13 + side), ALL_ONES);
+        send_inv(kept_keys[side], tag_base + 16'(13 + side));
+      end
+      wait_ports_idle();
+      wait_cycles(12);
+    end
+
     // Four victims of another entry wait ahead in the queue, so the lookups
     // below leave egress before the pair does.
     ready_mode = READY_HELD;
@@ -1984,7 +2274,7 @@
     for (int k = 2; k < 6; k++) send_fill(filler_keys[k], 63);
     wait_ports_idle();
     wait_cycles(12);
-    send_inv(filler_probe, tag_base + 16'd2);
+    if (!override) send_inv(filler_probe, tag_base + 16'd2);
     wait_ports_idle();
     wait_cycles(4);
 
@@ -1997,12 +2287,21 @@
     if (last_fill_cycle - accepted > 4) bench_fault("filter: the three fills were not accepted in consecutive cycles");
     wait_cycles(16);
 
+    // the counts raised while the override was set hold the lookups
+    if (override) begin
+      set_override(1'b0, "CONFIG.force_broadcast cleared with victims queued");
+      if (victims_outstanding() < 6) bench_fault("filter: the victims left before CONFIG.force_broadcast was cleared");
+      send_inv(filler_probe, tag_base + 16'd2);
+    end
+
     // both victims queued
     send_inv(probe_keys[0], tag_base);
     send_inv(probe_keys[1], tag_base + 16'd1);
     wait_ports_idle();
     wait_cycles(12);
+    if (override) set_override(1'b1, "CONFIG.force_broadcast set while the victims leave");
     settle();
+    if (override) set_override(1'b0, "CONFIG.force_broadcast cleared after the victims left");
     for (int k = 0; k < 2; k++) require_broadcast_check(tag_base + 16'(k), "filter: lookup with two victims of its entry queued");
     require_broadcast_check(tag_base + 16'd2, "filter: lookup with four victims of its entry queued");
 
@@ -2054,7 +2353,7 @@
     for (int queue = 0; queue < 2; queue++) begin
       for (int entry = 0; entry < FILTER_ENTRIES; entry++) begin
         evictions_before = count_evict;
-        double_eviction(queue, entry, 8'(entry), 16'(16'h2000 + queue * 16'h0800 + entry * 16));
+        double_eviction(queue, entry, 8'(entry), 16'(16'h2000 + queue * 16'h0800 + entry * 16), entry % 16 == 3);
         entry_storm(queue, entry, 8'(entry), 16'(16'h3000 + queue * 16'h0800 + entry * 16));
         if (count_evict != evictions_before + 18)
           bench_fault($sformatf("filter: %0d evictions in the round of entry %0d", count_evict - evictions_before, entry));
@@ -2173,6 +2472,7 @@
   endtask
 
   task automatic run_power();
+    int forced;
     start_block(30000);
     ready_mode = READY_RANDOM;
     ready_permille = 850;
@@ -2187,10 +2487,17 @@
     ready_mode = READY_RANDOM;
     start_traffic(POOL_SAFE, 500, 350, 300, 50);
     check_write(REG_WAKE_GUARD, 24, 1'b0, "WAKE_GUARD");
-    wait_cycles(300);
+    wait_cycles(150);
+    set_override(1'b1, "CONFIG.force_broadcast set in traffic before sleep");
+    wait_cycles(150);
     sleep_request(1'b1);
     wait_for("pm_sleep_ack", 3000, ack_state, ACK_HIGH);
     wait_cycles(100);
+    check_override(1'b1, "CONFIG while off");
+    set_override(1'b0, "CONFIG.force_broadcast cleared while off");
+    check_override(1'b0, "CONFIG cleared while off");
+    set_override(1'b1, "CONFIG.force_broadcast set while off");
+    check_override(1'b1, "CONFIG set while off");
     sleep_request(1'b0);
     wait_cycles(120);
 
@@ -2199,6 +2506,24 @@
     wait_for("the invalidate-all of the interrupted wake", 2000, invall_due, 0);
     wait_for("pm_sleep_ack after the interrupted wake", 3000, ack_state, ACK_HIGH);
     wait_cycles(100);
+    check_override(1'b1, "CONFIG after an interrupted wake");
+
+    // the override outlasts a whole wake sequence
+    ready_mode = READY_RANDOM;
+    start_traffic(POOL_SAFE, 500, 350, 300, 50);
+    sleep_request(1'b0);
+    wait_for("the invalidate-all of the wake with CONFIG.force_broadcast set", 2000, invall_due, 0);
+    wait_filtering(3000);
+    forced = checks_forced;
+    wait_cycles(300);
+    check_read(REG_STATUS, STATUS_FILTERING, 1'b0, "STATUS after a wake with CONFIG.force_broadcast set");
+    check_override(1'b1, "CONFIG after a wake");
+    if (checks_forced == forced) bench_fault("power: no invalidation was forced to broadcast after the wake");
+    set_override(1'b0, "CONFIG.force_broadcast cleared in traffic after a wake");
+    wait_cycles(300);
+    sleep_request(1'b1);
+    wait_for("pm_sleep_ack", 3000, ack_state, ACK_HIGH);
+    wait_cycles(100);
     ready_mode = READY_RANDOM;
     wake_with_window('hB003);
 
@@ -2357,6 +2682,7 @@
     $display("bist: %0d victims queued when the test starts", victims_outstanding());
     if (victims_outstanding() < 40) bench_fault("bist: fewer than 40 victims queued at the start");
     start_traffic(POOL_SAFE, 400, 500, 300, 30);
+    set_override(1'b1, "CONFIG.force_broadcast set before the memory test");
     check_write(REG_CTRL, 32'h1, 1'b0, "CTRL.bist_start while filtering");
     wait_cycles(150);
     check_read(REG_STATUS, STATUS_BIST_DRAIN, 1'b0, "STATUS while victims hold the drain");
@@ -2373,6 +2699,7 @@
     wait_for("pm_sleep_ack after the memory test", 3000, ack_state, ACK_HIGH);
     check_read(REG_BIST, BIST_ALL_DONE, 1'b0, "BIST after the test");
     check_read(REG_STATUS, STATUS_OFF, 1'b0, "STATUS while off");
+    check_override(1'b1, "CONFIG after the memory test");
     check_write(REG_CTRL, 32'h1, 1'b1, "CTRL.bist_start while off");
 
     // refused in CLEAR, GUARD and INVALL
@@ -2397,6 +2724,20 @@
     wait_filtering(3000);
     check_write(REG_WAKE_GUARD, DEFAULT_WAKE_GUARD, 1'b0, "WAKE_GUARD");
 
+    // the override outlasts the memory test and its wake
+    check_override(1'b1, "CONFIG after the wake that followed the memory test");
+    check_read(REG_STATUS, STATUS_FILTERING, 1'b0, "STATUS with CONFIG.force_broadcast set after the memory test");
+    settle();
+    send_fill(safe_groups[9], 33);
+    wait_ports_idle();
+    expect_override_mask(16'hB0F0, ALL_ONES);
+    send_inv(safe_groups[9], 16'hB0F0);
+    settle();
+    set_override(1'b0, "CONFIG.force_broadcast cleared after the memory test");
+    expect_override_mask(16'hB0F1, 64'd1 << 33);
+    send_inv(safe_groups[9], 16'hB0F1);
+    settle();
+
     // refused with pm_sleep_req high
     sleep_request(1'b1);
     check_write(REG_CTRL, 32'h1, 1'b1, "CTRL.bist_start with pm_sleep_req high");
@@ -2531,6 +2872,29 @@
     check_reads_after_release("rst_n cut a write in a wait state");
     check_guard_after_cut(70, "rst_n cut a write of 70 in a wait state");
 
+    // CONFIG set, then a write of CONFIG cut
+    check_write(REG_CONFIG, 32'h1, 1'b0, "CONFIG");
+    apb_cut_by_clk_reset(PHASE_SETUP, 1'b0, REG_CONFIG, '0, "CONFIG read in its setup phase");
+    wait_cycles(10);
+    release_after_pclk_edge();
+    check_reads_after_release("rst_n cut a read of CONFIG");
+    check_override(1'b0, "CONFIG after rst_n cut a read of it");
+    check_write(REG_CONFIG, 32'h1, 1'b0, "CONFIG");
+    force_state = FORCE_EITHER;
+    apb_cut_by_clk_reset(PHASE_WAIT, 1'b1, REG_CONFIG, '0, "CONFIG write of 0 in a wait state");
+    wait_cycles(10);
+    release_after_pclk_edge();
+    check_reads_after_release("rst_n cut a write of CONFIG");
+    check_override(1'b0, "CONFIG after rst_n cut a write of 0");
+    force_state = FORCE_EITHER;
+    apb_cut_by_clk_reset(PHASE_WAIT, 1'b1, REG_CONFIG, 32'h1, "CONFIG write of 1 in a wait state");
+    wait_cycles(10);
+    release_after_pclk_edge();
+    force_state = FORCE_EITHER;
+    check_reads_after_release("rst_n cut a write of CONFIG");
+    resolve_override("CONFIG after rst_n cut a write of 1");
+    check_write(REG_CONFIG, '0, 1'b0, "CONFIG");
+
     // read begun in reset, released just before its access edge
     assert_clk_reset();
     wait_cycles(10);
@@ -2553,7 +2917,9 @@
     ready_mode = READY_RANDOM;
     ready_permille = 500;
     start_traffic(POOL_EVICT, 800, 300, 300, 30);
-    wait_cycles(600);
+    wait_cycles(300);
+    set_override(1'b1, "CONFIG.force_broadcast set in traffic");
+    wait_cycles(300);
 
     // victims queued behind a held egress
     traffic_on = 1'b0;
@@ -2604,6 +2970,7 @@
                      last_fill_cycle, last_inv_cycle, release_cycle), "Resets");
     wait_filtering(3000);
     check_read(REG_WAKE_GUARD, DEFAULT_WAKE_GUARD, 1'b0, "WAKE_GUARD after rst_n");
+    check_override(1'b0, "CONFIG after rst_n");
     settle();
     check_counters("counters after rst_n");
 
@@ -2677,11 +3044,26 @@
     ready_permille = 800;
     start_traffic(POOL_MIXED, 600, 400, 300, 30);
     check_write(REG_WAKE_GUARD, 40, 1'b0, "WAKE_GUARD");
+    set_override(1'b1, "CONFIG.force_broadcast set in traffic");
 
     // reset during a read, then an access in the next cycle
     apb_reset_during(PHASE_WAIT, 1'b0, REG_FILL_COUNT, '0);
     check_read(REG_ID, ID_VALUE, 1'b0, "first access after apb_presetn (read interrupted)");
     check_read(REG_WAKE_GUARD, 40, 1'b0, "WAKE_GUARD after apb_presetn (read interrupted)");
+    apb_reset_during(PHASE_WAIT, 1'b0, REG_CONFIG, '0);
+    check_override(1'b1, "first access after apb_presetn interrupted a read of CONFIG");
+
+    // CONFIG writes cut by apb_presetn
+    apb_reset_during(PHASE_SETUP, 1'b1, REG_CONFIG, '0);
+    check_override(1'b1, "CONFIG after apb_presetn cut a write of 0 in its setup phase");
+    apb_reset_during(PHASE_ACCESS, 1'b1, REG_CONFIG, '0);
+    check_override(1'b1, "CONFIG after apb_presetn cut a write of 0 before its first access edge");
+    quiet_invalidations("reset_apb: CONFIG write cut in a wait state");
+    force_state = FORCE_EITHER;
+    apb_reset_during(PHASE_WAIT, 1'b1, REG_CONFIG, '0);
+    resolve_override("CONFIG after apb_presetn cut a write of 0 in a wait state");
+    override_quiet = 1'b0;
+    set_override(1'b1, "CONFIG.force_broadcast set in traffic");
 
     // reset before the first access edge: the write never reached the clk side
     apb_reset_during(PHASE_SETUP, 1'b1, REG_WAKE_GUARD, 77);
@@ -2705,12 +3087,17 @@
     repeat (3) @(posedge apb_pclk);
     #2.2;
     apb_presetn = 1'b1;
-    check_read(REG_ID, ID_VALUE, 1'b0, "first access after apb_presetn (idle)");
+    check_override(1'b1, "first access after apb_presetn (idle)");
+    check_read(REG_ID, ID_VALUE, 1'b0, "ID after apb_presetn (idle)");
+    wait_cycles(300);
+    if (checks_forced == 0) bench_fault("reset_apb: no invalidation was forced to broadcast");
+    set_override(1'b0, "CONFIG.force_broadcast cleared in traffic");
     wait_cycles(300);
     settle();
     check_counters("counters after apb_presetn");
     check_read(REG_WAKE_GUARD, 40, 1'b0, "WAKE_GUARD after apb_presetn");
     check_read(REG_STATUS, STATUS_FILTERING, 1'b0, "STATUS after apb_presetn");
+    check_override(1'b0, "CONFIG after apb_presetn");
     finish_run();
   endtask
 
@@ -2724,6 +3111,7 @@
     check_read(REG_STATUS, STATUS_FILTERING, 1'b0, "STATUS while filtering");
     check_read(REG_BIST, '0, 1'b0, "BIST before any test");
     check_read(REG_WAKE_GUARD, DEFAULT_WAKE_GUARD, 1'b0, "WAKE_GUARD reset value");
+    check_read(REG_CONFIG, '0, 1'b0, "CONFIG reset value");
     check_read(REG_CTRL, '0, 1'b0, "CTRL");
 
     // WAKE_GUARD
@@ -2737,6 +3125,25 @@
     check_read(REG_WAKE_GUARD, 255, 1'b0, "WAKE_GUARD written 255");
     check_write(REG_WAKE_GUARD, 16, 1'b0, "WAKE_GUARD");
     check_write(REG_CTRL, '0, 1'b0, "CTRL written 0");
+    check_read(REG_CONFIG, '0, 1'b0, "CONFIG after writes of WAKE_GUARD and CTRL");
+
+    // CONFIG
+    check_write(REG_CONFIG, 32'h1, 1'b0, "CONFIG");
+    check_read(REG_CONFIG, 32'h1, 1'b0, "CONFIG written 1");
+    check_read(12'h017, 32'h1, 1'b0, "CONFIG with address bits 1:0 set");
+    check_read(REG_STATUS, STATUS_FILTERING, 1'b0, "STATUS with CONFIG.force_broadcast set");
+    check_read(REG_WAKE_GUARD, DEFAULT_WAKE_GUARD, 1'b0, "WAKE_GUARD after a write of CONFIG");
+    check_write(REG_CONFIG, 32'hFFFF_FFFF, 1'b0, "CONFIG");
+    check_read(REG_CONFIG, 32'h1, 1'b0, "CONFIG written 0xFFFFFFFF");
+    check_write(REG_CONFIG, 32'hFFFF_FFFE, 1'b0, "CONFIG");
+    check_read(REG_CONFIG, '0, 1'b0, "CONFIG written 0xFFFFFFFE");
+    check_write(REG_CONFIG, 32'h1, 1'b0, "CONFIG");
+    check_write(REG_WAKE_GUARD, 32'h0000_0020, 1'b0, "WAKE_GUARD");
+    check_write(REG_CTRL, 32'h0, 1'b0, "CTRL written 0");
+    check_read(REG_CONFIG, 32'h1, 1'b0, "CONFIG after writes of WAKE_GUARD and CTRL");
+    check_write(REG_CONFIG, '0, 1'b0, "CONFIG");
+    check_read(REG_CONFIG, '0, 1'b0, "CONFIG written 0");
+    check_write(REG_WAKE_GUARD, 16, 1'b0, "WAKE_GUARD");
 
     // counters
     ready_mode = READY_RANDOM;
@@ -2753,10 +3160,29 @@
     settle();
     check_counters("counters after more traffic");
 
+    // forced broadcasts count in BCAST_COUNT
+    ready_mode = READY_RANDOM;
+    start_traffic(POOL_MIXED, 600, 400, 300, 30);
+    wait_cycles(200);
+    set_override(1'b1, "CONFIG.force_broadcast set in traffic");
+    wait_cycles(600);
+    check_read(REG_STATUS, STATUS_FILTERING, 1'b0, "STATUS with CONFIG.force_broadcast set in traffic");
+    settle();
+    check_counters("counters after forced broadcasts");
+    if (checks_forced == 0) bench_fault("registers: no invalidation was forced to broadcast");
+    start_traffic(POOL_MIXED, 600, 400, 300, 30);
+    wait_cycles(200);
+    set_override(1'b0, "CONFIG.force_broadcast cleared in traffic");
+    wait_cycles(400);
+    settle();
+    check_counters("counters after CONFIG.force_broadcast was cleared");
+
     // errors
-    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h034, 12'h038, 12'h100, 12'h800, 12'hFFC};
+    unmapped = '{12'h018, 12'h01C, 12'h034, 12'h038, 12'h094, 12'h100, 12'h414, 12'hFFC};
     foreach (unmapped[i]) check_read(unmapped[i], '0, 1'b1, "unmapped read");
-    check_write(12'h014, 32'h55, 1'b1, "unmapped write");
+    check_write(12'h018, 32'h55, 1'b1, "unmapped write");
+    check_write(12'h094, 32'h55, 1'b1, "unmapped write");
+    check_write(12'h414, 32'h55, 1'b1, "unmapped write");
     check_write(12'hFFC, 32'h55, 1'b1, "unmapped write");
     read_only = '{REG_ID, REG_STATUS, REG_BIST, REG_FILL_COUNT, REG_INV_COUNT, REG_BCAST_COUNT, REG_EVICT_COUNT,
                   REG_EGRESS_COUNT};
@@ -2766,6 +3192,7 @@
     check_read(REG_BIST, '0, 1'b0, "BIST after a write");
     check_counters("counters after writes");
     check_read(REG_WAKE_GUARD, DEFAULT_WAKE_GUARD, 1'b0, "WAKE_GUARD after the error accesses");
+    check_read(REG_CONFIG, '0, 1'b0, "CONFIG after the error accesses");
     finish_run();
   endtask
 
