`timescale 1ns/1ps

module dia_idle_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fill_valid = 1'b0;
  wire          fill_ready;
  logic [95:0]  fill_data = '0;
  logic         inv_valid = 1'b0;
  wire          inv_ready;
  logic [95:0]  inv_data = '0;
  wire          eg_valid;
  logic         eg_ready = 1'b1;
  wire  [159:0] eg_data;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         pm_sleep_req = 1'b0;
  wire          pm_sleep_ack;
  wire  [27:0]  scan_out;

  dia dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_data    (fill_data),
    .inv_valid    (inv_valid),
    .inv_ready    (inv_ready),
    .inv_data     (inv_data),
    .eg_valid     (eg_valid),
    .eg_ready     (eg_ready),
    .eg_data      (eg_data),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'h000),
    .apb_pwdata   (32'h0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .pm_sleep_req (pm_sleep_req),
    .pm_sleep_ack (pm_sleep_ack),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (28'h0),
    .scan_out     (scan_out)
  );

  localparam int MIN_IDLE_CYCLES = 2000;
  localparam logic [1:0] KIND_INVALIDATE_ALL = 2'd2;

  // CLOCKS
  // clk as the sign-off bench runs it (1,111 ps unless +period_ns), the APB
  // clock at 100 MHz from an odd offset, both running throughout.
  real period_ns = 1.111;
  real high_ns;
  real low_ns;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #3.7183;
    forever begin
      apb_pclk = 1'b1;
      #5.0;
      apb_pclk = 1'b0;
      #5.0;
    end
  end

  // CHECKS
  int    errors = 0;
  int    cycle = 0;
  bit    idle = 1'b0;
  int    invall_count = 0;
  int    invall_cycle = -1;
  int    wake_cycle = -1;
  int    messages = 0;
  int    idle_messages = 0;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 10) $display("ERROR idle cycle %0d: %s", cycle, what);
  endfunction

  // Each cycle is judged mid-cycle, at the falling edge of clk, where the
  // outputs of the last rising edge have settled: a message with eg_valid
  // and eg_ready high there is transferred at the next rising edge.
  always @(negedge clk) begin
    cycle++;
    if (rst_n === 1'b1) begin
      if (eg_valid === 1'bx || pm_sleep_ack === 1'bx || fill_ready === 1'bx || inv_ready === 1'bx)
        fail("an output of the block is unknown after reset");
      // pm_sleep_ack falls in the cycle after egress transfers the
      // invalidate-all of the wake (Power sequence).
      if (invall_cycle >= 0 && cycle == invall_cycle + 1) begin
        if (pm_sleep_ack === 1'b0) wake_cycle = cycle;
      end
      if (idle) begin
        if (pm_sleep_ack !== 1'b0) fail("pm_sleep_ack high in the idle window");
        if (fill_ready !== 1'b1 || inv_ready !== 1'b1) fail("a request port was not ready in the idle window");
      end
      if (eg_valid === 1'b1 && eg_ready === 1'b1) begin
        messages++;
        if (idle) begin
          idle_messages++;
          fail($sformatf("egress message of kind %0d with no request in the idle window", eg_data[141:140]));
        end else if (eg_data[141:140] === KIND_INVALIDATE_ALL) begin
          invall_count++;
          invall_cycle = cycle;
          if (eg_data[139:64] !== '0)
            fail($sformatf("invalidate-all with nonzero page, PASID, size or itag: %h", eg_data[139:64]));
        end else begin
          fail($sformatf("egress message of kind %0d before any request", eg_data[141:140]));
        end
      end
    end
  end

  // RUN
  initial begin
    real idle_from_ns;
    int  idle_cycles;
    real from_ns;
    real to_ns;
    if (!$value$plusargs("idle_from_ns=%f", idle_from_ns)) idle_from_ns = 1000.0;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 2500;
    if (idle_cycles < MIN_IDLE_CYCLES) begin
      $display("IDLE FAIL: +idle_cycles=%0d, the idle window needs at least %0d cycles", idle_cycles, MIN_IDLE_CYCLES);
      $finish;
    end
    pm_sleep_req = $test$plusargs("hold_sleep_req") ? 1'b1 : 1'b0;
    eg_ready = $test$plusargs("stall_egress") ? 1'b0 : 1'b1;

    // Reset: both resets low for 20 clk cycles, then released as the
    // specification's Resets section allows, apb_presetn on apb_pclk.
    repeat (20) @(posedge clk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    $display("idle: reset released at %.3f ns, pm_sleep_req %b", $realtime, pm_sleep_req);

    // Wake: the invalidate-all and the fall of pm_sleep_ack must both come
    // before the idle window opens.
    while ($realtime < idle_from_ns && !(invall_count > 0 && cycle > invall_cycle + 1)) @(posedge clk);
    if (invall_count == 0)
      fail($sformatf("no invalidate-all left egress by %.1f ns, so the wake was never seen to end", idle_from_ns));
    else if (wake_cycle < 0)
      fail($sformatf("the invalidate-all left in cycle %0d but pm_sleep_ack was still high in the next cycle: the region did not wake",
                     invall_cycle));
    else
      $display("idle: invalidate-all transferred in cycle %0d, pm_sleep_ack low from cycle %0d, wake complete", invall_cycle, wake_cycle);
    if (invall_count > 1) fail($sformatf("%0d invalidate-all messages after one reset", invall_count));

    if (errors == 0) begin
      // The window: no request at all, every output checked each cycle.
      if ($realtime < idle_from_ns) #(idle_from_ns - $realtime);
      from_ns = $realtime;
      idle = 1'b1;
      #(idle_cycles * period_ns);
      to_ns = $realtime;
      $display("POWER WINDOW from_ns %.3f to_ns %.3f", from_ns, to_ns);
      $display("idle: %0d cycles with no request, %0d egress messages in the window", idle_cycles, idle_messages);
    end

    if (errors == 0) $display("IDLE PASS");
    else $display("IDLE FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(200000.0);
    $display("IDLE FAIL: watchdog");
    $finish;
  end

endmodule
