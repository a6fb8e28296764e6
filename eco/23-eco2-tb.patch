diff --git a/tb/tme_tb.sv b/tb/tme_tb.sv
index dd2e292..3d2f433 100644
--- a/tb/tme_tb.sv
+++ b/tb/tme_tb.sv
@@ -264,6 +264,7 @@ module tme_tb;
   localparam logic [31:0] STATUS_PURGE_DONE = 32'h08;
   localparam logic [31:0] STATUS_FRAMING    = 32'h10;
   localparam logic [31:0] STATUS_AXI_ERROR  = 32'h20;
+  localparam logic [31:0] STATUS_COLLISION  = 32'h40;
   localparam logic [31:0] STATUS_FREE_FULL  = 32'h80;
 
   logic [9:0] run_store_base = 10'h2A5;
@@ -1798,7 +1799,7 @@ module tme_tb;
     int          finished_first;
     int          source;
     int          copy;
-    watchdog(120000.0);
+    watchdog(250000.0);
     axi_read_min     = 10;
     axi_read_max     = 120;
     axi_read_reorder = 1'b1;
@@ -1999,6 +2000,7 @@ module tme_tb;
       fail($sformatf("write at the first edge after the fabric reset: %s after %0d wait states, expected OKAY at once",
                      response_name(response), ahb.waits));
     reg_expect(REG_IRQ_ENABLE, 32'd0, '1, "write at the first edge after the fabric reset");
+    collision_resets();
   endtask
 
   // free_list: exhausted, refilled, full, purged
@@ -2195,7 +2197,7 @@ module tme_tb;
     logic [7:0]  unaligned [11] = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h06, 8'h07, 8'h0A, 8'h11, 8'h16, 8'h19, 8'h1A};
     logic [7:0]  unmapped  [7] = '{8'h1C, 8'h1D, 8'h20, 8'h24, 8'h40, 8'h80, 8'hFC};
     logic [2:0]  sizes     [7] = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
-    watchdog(30000.0);
+    watchdog(80000.0);
 
     // fabric up, core held in reset
     #0.1;
@@ -2229,7 +2231,7 @@ module tme_tb;
 
     // read and write
     reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, RESP_OKAY, "IRQ_ENABLE");
-    reg_expect(REG_IRQ_ENABLE, 32'h3C, '1, "IRQ_ENABLE writable bits");
+    reg_expect(REG_IRQ_ENABLE, 32'h7C, '1, "IRQ_ENABLE writable bits");
     expect_irq(1'b1, "free_empty interrupt");
     reg_write(REG_IRQ_ENABLE, 32'd0, RESP_OKAY, "IRQ_ENABLE");
     expect_irq(1'b0, "interrupts disabled");
@@ -2349,14 +2351,16 @@ module tme_tb;
     reg_expect(REG_STATUS, 32'd0, STATUS_PURGE_DONE, "purge_done cleared");
     expect_irq(1'b0, "purge_done interrupt cleared");
 
-    // bits reserved for the collision status
-    reg_write(REG_IRQ_ENABLE, 32'h40, RESP_OKAY, "IRQ_ENABLE");
-    reg_expect(REG_IRQ_ENABLE, 32'd0, '1, "reserved enable bit");
-    reg_expect(REG_STATUS, 32'd0, 32'hFFFF_FF40, "reserved STATUS bits");
+    // the read error above was a collision too
+    reg_expect(REG_STATUS, STATUS_COLLISION, 32'hFFFF_FF40, "collision status after the read error");
+    reg_write(REG_STATUS, STATUS_COLLISION, RESP_OKAY, "STATUS");
+    reg_expect(REG_STATUS, 32'd0, 32'hFFFF_FF40, "unused STATUS bits");
     reg_expect(REG_PAGES, epoch_records, '1, "PAGES");
     expect_pushes("PUSHES at the end");
 
     fabric_reset_transfers();
+    collision_status();
+    collision_clear();
   endtask
 
   // saturate: one line in each slice brought near the count limit on an
@@ -2471,6 +2475,7 @@ module tme_tb;
       end
       limit_page(lines, outcome, 0, 0, 0, "copies back to back at the limit");
       limit_page(lines, outcome, 0, 0, 0, "second page of copies at the limit");
+      reg_expect(REG_STATUS, 32'd0, STATUS_COLLISION, "collision status after a differing line on a saturated way");
     end
 
     // Slice 2: a page of copies at 4,094 behind slow reads. The first copy
@@ -2529,6 +2534,338 @@ module tme_tb;
     pressure_owner_release();
   endtask
 
+  // ==========================================================================
+  // Collision status
+  // ==========================================================================
+  // Read beats returned, and the fabric cycles with irq high while irq_watch
+  // is set, with the first of them.
+  longint read_beats = 0;
+  bit     irq_watch  = 1'b0;
+  int     irq_high   = 0;
+  longint irq_rise   = 0;
+
+  always @(posedge tb_core_clk)
+    if (!core_in_reset && m_axi_rvalid && m_axi_rready)
+      read_beats++;
+
+  always @(negedge tb_fab_clk)
+    if (irq_watch && irq === 1'b1) begin
+      if (irq_high == 0)
+        irq_rise = fab_cycle;
+      irq_high++;
+    end
+
+  task automatic watch_irq();
+    irq_high  = 0;
+    irq_watch = 1'b1;
+  endtask
+
+  // Two lines of one fingerprint, the first stored. Each page of the next one
+  // hits the way of the one before it, which is the most recent of its tag,
+  // so every such line is a collision.
+  int collision_pair [2];
+  int collision_turn = 0;
+
+  task automatic collision_lines();
+    logic [511:0] line;
+    int           page;
+    line              = stimulus::codable_line();
+    collision_pair[0] = stimulus::add_line(line);
+    collision_pair[1] = stimulus::add_line(line ^ reference::kernel(32'hFFFF_FFFF, 1'b0));
+    if (reference::fingerprint(line_pool[collision_pair[1]]) != reference::fingerprint(line))
+      fail("bench collision pair differs in fingerprint");
+    page = stimulus::new_page();
+    for (int i = 0; i < 64; i++)
+      page_line[64 * page + i] = (i == 0) ? collision_pair[0] : stimulus::add_line('0);
+    expect_outcome[64 * page] = OUTCOME_INSERTED;
+    send(page);
+    wait_records(3000, "first line of a collision pair");
+    collision_turn = 1;
+  endtask
+
+  function automatic int collision_page();
+    int page;
+    page = stimulus::new_page();
+    for (int i = 0; i < 64; i++)
+      page_line[64 * page + i] = (i == 0) ? collision_pair[collision_turn] : stimulus::add_line('0);
+    collision_turn ^= 1;
+    return page;
+  endfunction
+
+  task automatic collide(input string what);
+    int page;
+    page = collision_page();
+    expect_outcome[64 * page] = OUTCOME_COLLISION;
+    send(page);
+    wait_records(3000, what);
+  endtask
+
+  // the second beat of the only candidate read after mark
+  task automatic wait_candidate(input longint mark, input string what);
+    longint start;
+    start = core_cycle;
+    while (read_beats < mark + 2) begin
+      @(posedge tb_core_clk);
+      if (core_cycle - start > 3000) begin
+        fail($sformatf("%s: no candidate read", what));
+        return;
+      end
+    end
+  endtask
+
+  // A collision with only the collision enable set. Returns the fabric cycles
+  // from its candidate's last beat to irq.
+  task automatic collision_rise(output int rise, input string what);
+    longint mark;
+    longint beat;
+    watch_irq();
+    mark = read_beats;
+    fork
+      collide(what);
+      begin
+        wait_candidate(mark, what);
+        beat = fab_cycle;
+      end
+    join
+    fab_cycles(8);
+    irq_watch = 1'b0;
+    reg_expect(REG_STATUS, STATUS_COLLISION, STATUS_COLLISION, what);
+    rise = irq_rise - beat;
+    if (irq_high == 0 || rise < 1 || rise > 12)
+      fail($sformatf("%s: irq %0d fabric cycles after the candidate's last beat, high for %0d cycles", what, rise,
+                     irq_high));
+    reg_write(REG_STATUS, STATUS_COLLISION, RESP_OKAY, "collision clear");
+    expect_irq(1'b0, {what, ", cleared"});
+  endtask
+
+  // collision_status: set by collisions of every kind, interrupt only when enabled
+  task automatic collision_status();
+    int source;
+    int copy;
+    start_engine(8, 10'h2A5);
+    reg_expect(REG_STATUS, 32'd0, STATUS_COLLISION, "collision status after reset");
+
+    // pages without a collision leave it clear
+    for (int p = 0; p < 2; p++)
+      send(stimulus::workload_page());
+    wait_records(4000, "pages without a collision");
+    reg_expect(REG_STATUS, 32'd0, STATUS_COLLISION, "collision status without a collision");
+
+    // with the other sticky enables set, a collision sets the bit and irq stays low
+    collision_lines();
+    reg_write(REG_IRQ_ENABLE, STATUS_PURGE_DONE | STATUS_FRAMING | STATUS_AXI_ERROR, RESP_OKAY, "IRQ_ENABLE");
+    watch_irq();
+    collide("first collision");
+    reg_expect(REG_STATUS, STATUS_COLLISION, STATUS_COLLISION | STATUS_PURGE_DONE | STATUS_FRAMING | STATUS_AXI_ERROR,
+               "status after the first collision");
+    fab_cycles(8);
+    irq_watch = 1'b0;
+    if (irq_high != 0)
+      fail("irq rose for a collision with its enable clear");
+
+    // enable, disable, enable
+    reg_write(REG_IRQ_ENABLE, STATUS_COLLISION, RESP_OKAY, "IRQ_ENABLE");
+    reg_expect(REG_IRQ_ENABLE, STATUS_COLLISION, '1, "collision enable");
+    expect_irq(1'b1, "collision interrupt");
+    reg_write(REG_IRQ_ENABLE, 32'd0, RESP_OKAY, "IRQ_ENABLE");
+    expect_irq(1'b0, "collision interrupt disabled");
+    reg_write(REG_IRQ_ENABLE, STATUS_COLLISION, RESP_OKAY, "IRQ_ENABLE");
+    expect_irq(1'b1, "collision interrupt enabled again");
+
+    // writes of 0 and of the other sticky bits leave it, a write of 1 clears it
+    reg_write(REG_STATUS, ~STATUS_COLLISION, RESP_OKAY, "STATUS");
+    reg_expect(REG_STATUS, STATUS_COLLISION, STATUS_COLLISION, "collision status after writing 0");
+    expect_irq(1'b1, "collision interrupt after writing 0");
+    reg_write(REG_STATUS, STATUS_COLLISION, RESP_OKAY, "STATUS");
+    reg_expect(REG_STATUS, 32'd0, STATUS_COLLISION, "collision status cleared");
+    expect_irq(1'b0, "collision interrupt cleared");
+
+    // collisions while it is set keep it set, and one clear ends it
+    collide("second collision");
+    expect_irq(1'b1, "interrupt of the second collision");
+    collide("third collision");
+    reg_write(REG_STATUS, STATUS_COLLISION, RESP_OKAY, "STATUS");
+    reg_expect(REG_STATUS, 32'd0, STATUS_COLLISION, "collision status cleared after two collisions");
+    expect_irq(1'b0, "collision interrupt cleared after two collisions");
+
+    // a line that differs from a line still in flight, found by a waiter
+    axi_write_min = 150;
+    axi_write_max = 150;
+    source = stimulus::add_line(stimulus::codable_line());
+    copy   = stimulus::add_line(line_pool[source] ^ reference::kernel(32'hFFFF_FFFF, 1'b0));
+    limit_page('{source, copy}, '{OUTCOME_INSERTED, OUTCOME_COLLISION}, 0, 2, 0, "collision with a line in flight");
+    axi_write_min = 2;
+    axi_write_max = 12;
+    reg_expect(REG_STATUS, STATUS_COLLISION, STATUS_COLLISION, "collision status after a waiter's collision");
+    reg_write(REG_STATUS, STATUS_COLLISION, RESP_OKAY, "STATUS");
+
+    // an error response makes a collision too
+    source = stimulus::add_line(stimulus::codable_line());
+    limit_page('{source}, '{OUTCOME_INSERTED}, 0, 1, 0, "line before the read error");
+    axi_read_errors = 1;
+    limit_page('{source}, '{OUTCOME_COLLISION}, 2, 1, 0, "line with the read error");
+    reg_expect(REG_STATUS, STATUS_COLLISION | STATUS_AXI_ERROR, STATUS_COLLISION | STATUS_AXI_ERROR,
+               "collision status after a read error");
+    reg_write(REG_STATUS, STATUS_COLLISION | STATUS_AXI_ERROR, RESP_OKAY, "STATUS");
+    reg_expect(REG_STATUS, 32'd0, STATUS_COLLISION | STATUS_AXI_ERROR, "status cleared after the read error");
+    expect_irq(1'b0, "collision interrupt after the read error");
+  endtask
+
+  // Collision_clear: a write of 1 to the bit, one core cycle later each time,
+  // from the candidate's last beat until well after the set. Where the write
+  // meets the set in one cycle the set must win, so no step may lose the
+  // collision: it ends set, or irq shows it set for a cycle or more. The two
+  // clocks drift against each other from page to page, so a pass can skip the
+  // clear one cycle after the set, and the sweep then runs once or twice more.
+  task automatic collision_clear();
+    logic [31:0] value;
+    longint      mark;
+    int          response;
+    int          rise;
+    int          span;
+    int          kept;
+    int          cleared;
+    int          shortest;
+    start_engine(8, 10'h2A5);
+    collision_lines();
+    reg_write(REG_IRQ_ENABLE, STATUS_COLLISION, RESP_OKAY, "IRQ_ENABLE");
+    collision_rise(rise, "collision before the clear sweep");
+
+    kept     = 0;
+    cleared  = 0;
+    shortest = 1000;
+    span     = 2 * (rise + 4);
+    for (int step = 0; step < span || (shortest != 1 && step < 3 * span); step++) begin
+      watch_irq();
+      mark = read_beats;
+      fork
+        collide($sformatf("collision of clear step %0d", step));
+        begin
+          wait_candidate(mark, $sformatf("clear step %0d", step));
+          repeat (step % span)
+            @(posedge tb_core_clk);
+          reg_access(1'b1, REG_STATUS, STATUS_COLLISION, value, response, 3'd2, 1'b0);
+        end
+      join
+      fab_cycles(8);
+      irq_watch = 1'b0;
+      reg_read(REG_STATUS, value, $sformatf("STATUS after clear step %0d", step));
+      if (value[6]) begin
+        kept++;
+        expect_irq(1'b1, $sformatf("collision interrupt after clear step %0d", step));
+        reg_write(REG_STATUS, STATUS_COLLISION, RESP_OKAY, "collision clear");
+      end else if (irq_high > 0) begin
+        cleared++;
+        if (irq_high < shortest)
+          shortest = irq_high;
+      end else begin
+        fail($sformatf("clear step %0d: the collision was lost to the clear", step));
+      end
+      expect_irq(1'b0, $sformatf("collision interrupt cleared after step %0d", step));
+    end
+    $display("collision clear: irq %0d fabric cycles after the last beat, %0d steps kept the bit, %0d cleared it, shortest set %0d fabric cycles",
+             rise, kept, cleared, shortest);
+    if (kept == 0 || cleared == 0 || shortest != 1)
+      fail($sformatf("collision clear sweep did not reach the cycle of the set: %0d kept, %0d cleared, shortest %0d",
+                     kept, cleared, shortest));
+  endtask
+
+  // collision_resets: a reset of either domain alone across the crossing
+  task automatic collision_resets();
+    logic [31:0] value;
+    longint      mark;
+    longint      reset_cycle;
+    int          rise;
+    int          page;
+    int          kept;
+    int          lost;
+    bit          seen;
+    start_engine(8, 10'h2A5);
+    collision_lines();
+    reg_write(REG_IRQ_ENABLE, STATUS_COLLISION, RESP_OKAY, "IRQ_ENABLE");
+    collision_rise(rise, "collision before the reset sweeps");
+
+    // Fabric reset, one core cycle later each time. The collision comes
+    // before it or within it, so the bit is 0 after it and stays 0.
+    for (int step = 0; step < 2 * (rise + 4); step++) begin
+      mark = read_beats;
+      fork
+        collide($sformatf("collision of fabric reset step %0d", step));
+        begin
+          wait_candidate(mark, $sformatf("fabric reset step %0d", step));
+          repeat (step)
+            @(posedge tb_core_clk);
+          pulse_resets(1'b0, 1'b1, 40.0);
+        end
+      join
+      reg_write(REG_IRQ_ENABLE, STATUS_COLLISION, RESP_OKAY, "IRQ_ENABLE after a fabric reset");
+      watch_irq();
+      fab_cycles(40);
+      reg_expect(REG_STATUS, 32'd0, STATUS_COLLISION, $sformatf("collision status after fabric reset step %0d", step));
+      irq_watch = 1'b0;
+      if (irq_high != 0)
+        fail($sformatf("fabric reset step %0d: irq rose after the reset", step));
+    end
+    collision_rise(rise, "collision after the fabric resets");
+
+    // Core reset, one core cycle later each time. The bit keeps a value that
+    // irq had shown before the reset, and it does not change afterwards.
+    kept = 0;
+    lost = 0;
+    for (int step = 0; step < 2 * (rise + 4); step++) begin
+      watch_irq();
+      mark = read_beats;
+      page = collision_page();
+      send(page);
+      wait_candidate(mark, $sformatf("core reset step %0d", step));
+      repeat (step)
+        @(posedge tb_core_clk);
+      reset_cycle = fab_cycle;
+      pulse_resets(1'b1, 1'b0, 20.0);
+      seen = irq_high > 0 && irq_rise < reset_cycle;
+      check_ready_rise($sformatf("core reset step %0d", step));
+      recover(8, 255, $sformatf("core reset step %0d", step));
+      reg_read(REG_STATUS, value, $sformatf("STATUS after core reset step %0d", step));
+      if (seen && !value[6])
+        fail($sformatf("core reset step %0d cleared the collision status", step));
+      if (value[6])
+        kept++;
+      else
+        lost++;
+      fab_cycles(60);
+      reg_expect(REG_IRQ_ENABLE, STATUS_COLLISION, '1, $sformatf("IRQ_ENABLE after core reset step %0d", step));
+      reg_expect(REG_STATUS, value, STATUS_COLLISION, $sformatf("collision status later after core reset step %0d", step));
+      irq_watch = 1'b0;
+      expect_irq(value[6], $sformatf("collision interrupt after core reset step %0d", step));
+      if (value[6])
+        reg_write(REG_STATUS, STATUS_COLLISION, RESP_OKAY, "collision clear");
+      collision_lines();
+    end
+    $display("collision resets: %0d core reset steps kept the collision, %0d came before it was recorded", kept, lost);
+    if (kept == 0)
+      fail("core reset sweep: no step came after the collision was recorded");
+
+    // a core reset after the bit is cleared sets nothing, and one while it is set keeps it
+    collide("collision before a core reset with the bit cleared");
+    reg_write(REG_STATUS, STATUS_COLLISION, RESP_OKAY, "collision clear");
+    watch_irq();
+    pulse_resets(1'b1, 1'b0, 20.0);
+    recover(8, 255, "core reset with the bit cleared");
+    fab_cycles(60);
+    irq_watch = 1'b0;
+    reg_expect(REG_STATUS, 32'd0, STATUS_COLLISION, "collision status after a core reset with the bit cleared");
+    if (irq_high != 0)
+      fail("irq rose after a core reset with the collision status cleared");
+    collision_lines();
+    collide("collision before a core reset with the bit set");
+    pulse_resets(1'b1, 1'b0, 20.0);
+    recover(8, 255, "core reset with the bit set");
+    fab_cycles(60);
+    reg_expect(REG_STATUS, STATUS_COLLISION, STATUS_COLLISION, "collision status after a core reset with the bit set");
+    expect_irq(1'b1, "collision interrupt after a core reset with the bit set");
+    reg_write(REG_STATUS, STATUS_COLLISION, RESP_OKAY, "collision clear");
+  endtask
+
   // scan_clock: scan clock running, then the design on scan_clk alone
   task automatic test_scan_clock();
     watchdog(40000.0);
@@ -2589,7 +2926,8 @@ module tme_tb;
     seed_all(seed);
     reference::prepare();
     if (!(test_name inside {"workload", "latency", "repeated", "random", "same_bucket", "collision", "resets",
-                            "free_list", "registers", "saturate", "scan_clock"}))
+                            "free_list", "registers", "saturate", "scan_clock", "collision_status",
+                            "collision_clear", "collision_resets"}))
       fail($sformatf("unknown test %s", test_name));
     #0.01;
     -> start;
@@ -2693,4 +3031,31 @@ module tme_tb;
     end
   end
 
+  initial begin
+    @(start);
+    if (test_name == "collision_status") begin
+      watchdog(40000.0);
+      collision_status();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(start);
+    if (test_name == "collision_clear") begin
+      watchdog(60000.0);
+      collision_clear();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(start);
+    if (test_name == "collision_resets") begin
+      watchdog(150000.0);
+      collision_resets();
+      finish_run();
+    end
+  end
+
 endmodule
