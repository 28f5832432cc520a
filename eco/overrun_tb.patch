diff --git a/design.json b/design.json
index f61239a..86ca009 100644
--- a/design.json
+++ b/design.json
@@ -64,14 +64,14 @@
       "+test=workload",
       "+test=stalls +seed=1",
       "+test=stalls +seed=2",
-      "+test=registers",
+      "+test=registers,overrun_hold",
       "+test=locked,lock_start",
-      "+test=resets",
+      "+test=resets,overrun_reset",
       "+test=reset_min",
-      "+test=malformed",
-      "+test=descriptors",
-      "+test=clear",
-      "+test=enable,scan_hold",
+      "+test=malformed,overrun_single",
+      "+test=descriptors,overrun_release",
+      "+test=clear,overrun_enable",
+      "+test=enable,scan_hold,overrun_pause",
       "+test=cases"
     ]
   },
diff --git a/tb/balclutha_npu_tb.sv b/tb/balclutha_npu_tb.sv
index 0c2e554..cb14b16 100644
--- a/tb/balclutha_npu_tb.sv
+++ b/tb/balclutha_npu_tb.sv
@@ -29,6 +29,7 @@ module balclutha_npu_tb;
   localparam logic [31:0] FRAME_DONE = 32'h1;
   localparam logic [31:0] MAP_ERROR  = 32'h2;
   localparam logic [31:0] DESC_ERROR = 32'h4;
+  localparam logic [31:0] OVERRUN    = 32'h8;
 
   localparam logic [31:0] WORD0_FIELDS = 32'h003F331F;
   localparam logic [31:0] WORD2_FIELDS = 32'h03FF03FF;
@@ -288,7 +289,7 @@ module balclutha_npu_tb;
   realtime     apb_setup_time = 0.0;
   realtime     apb_done_time = 0.0;
   int          apb_longest = 0;             // pclk cycles, setup to completing edge
-  logic [2:0]  irq_enable_shadow = '0;
+  logic [3:0]  irq_enable_shadow = '0;
   bit          irq_enable_known = 1;
   bit          irq_enable_settling = 0;
 
@@ -368,7 +369,7 @@ module balclutha_npu_tb;
       apb_free_at = $realtime;
       if (enable_write) begin
         if (apb_response_status == OKAY)
-          irq_enable_shadow = apb_request_data[2:0];
+          irq_enable_shadow = apb_request_data[3:0];
         irq_enable_known = apb_response_status != ABANDONED;
         irq_enable_settling = 0;
       end
@@ -775,7 +776,7 @@ module balclutha_npu_tb;
     logic [31:0] value;
     for (int served = 0; served < frames; served++) begin
       wait (irq === 1);
-      apb_expect(IRQ_STATUS_ADDR, FRAME_DONE, "IRQ_STATUS after a frame");
+      apb_expect(IRQ_STATUS_ADDR, FRAME_DONE | OVERRUN, "IRQ_STATUS after a frame");
       clear_irq_status(FRAME_DONE);
       @(negedge clk);
       if (irq !== 0)
@@ -946,7 +947,7 @@ module balclutha_npu_tb;
     apb_write(CTRL_ADDR, 0);
     apb_expect(CTRL_ADDR, CLEAR_STATE, "CTRL after writing zero to a pending clear");
     apb_write(IRQ_ENABLE_ADDR, 32'hFFFFFFFF);
-    apb_expect(IRQ_ENABLE_ADDR, 7, "IRQ_ENABLE");
+    apb_expect(IRQ_ENABLE_ADDR, 15, "IRQ_ENABLE");
     apb_write(IRQ_ENABLE_ADDR, 0);
     apb_write(IRQ_STATUS_ADDR, 32'hFFFFFFFF);
     apb_expect(IRQ_STATUS_ADDR, 0, "IRQ_STATUS");
@@ -1852,6 +1853,515 @@ module balclutha_npu_tb;
     run_case();
   endtask
 
+  // MAP OVERRUN
+  // Changes of irq are numbered by the edge that made them, as last_accept_cycle numbers a transfer. The held
+  // cycle before a transfer at edge t has its event at edge t, and a first held cycle c has it at edge c + 2.
+  longint irq_rise_cycle = -1;
+  longint irq_fall_cycle = -1;
+  int     irq_rises = 0;
+  int     irq_falls = 0;
+  logic   irq_seen = 0;
+
+  always @(negedge clk) begin
+    if (irq === 1 && irq_seen !== 1) begin
+      irq_rise_cycle = clk_cycle;
+      irq_rises++;
+    end
+    if (irq !== 1 && irq_seen === 1) begin
+      irq_fall_cycle = clk_cycle;
+      irq_falls++;
+    end
+    irq_seen = irq;
+  end
+
+  // The case's descriptors are loaded but not its weights. Frame timing does not depend on the weights, so the
+  // frames are captured and not judged.
+  task automatic overrun_start(input logic [31:0] irq_enable);
+    load_case("standard");
+    set_pclk(2.5);
+    rst_n = 0;
+    presetn = 0;
+    repeat (8)
+      @(negedge pclk);
+    presetn = 1;
+    rst_n = 1;
+    settle_after_reset();
+    load_descriptors();
+    apb_write(IRQ_ENABLE_ADDR, irq_enable);
+    apb_write(CTRL_ADDR, ENABLE);
+  endtask
+
+  task automatic expect_overrun_rise(input longint first_held, input string what);
+    if (irq !== 1 || irq_rise_cycle != first_held + 2)
+      fail($sformatf("%s: irq rises at edge %0d, the first held cycle %0d has its event at edge %0d", what,
+                     irq_rise_cycle, first_held, first_held + 2));
+  endtask
+
+  task automatic start_held_frame(input longint taken);
+    check_frame_gap(taken);
+    expect_frame(CAPTURE, taken);
+  endtask
+
+  // Long hold
+  task automatic test_overrun_hold();
+    longint      taken_382;
+    longint      taken_383;
+    longint      start_cycle;
+    int          falls;
+    int          rises;
+    bit          accepted;
+    overrun_start(OVERRUN);
+    run_frame(0, CAPTURE);
+    send_beats(1, 0, BEATS - 2, accepted);
+    taken_382 = last_accept_cycle;
+    taken_383 = 0;
+    rises = irq_rises;
+    fork
+      begin
+        send_beats(1, BEATS - 1, BEATS - 1, accepted);
+        taken_383 = last_accept_cycle;
+      end
+      begin
+        // Event edge and W1C during the hold
+        wait (irq_rises != rises || taken_383 != 0);
+        expect_overrun_rise(taken_382, "long hold");
+        apb_expect(IRQ_STATUS_ADDR, OVERRUN, "IRQ_STATUS during a hold");
+        falls = irq_falls;
+        for (int attempt = 0; attempt < 3; attempt++) begin
+          clear_irq_status(OVERRUN);
+          apb_expect(IRQ_STATUS_ADDR, OVERRUN, "IRQ_STATUS after a W1C during a hold");
+        end
+        if (irq_falls != falls)
+          fail($sformatf("irq falls at edge %0d after a W1C during a hold", irq_fall_cycle));
+
+        // Enables with the bit set
+        start_cycle = clk_cycle;
+        apb_write(IRQ_ENABLE_ADDR, FRAME_DONE | MAP_ERROR | DESC_ERROR);
+        if (irq !== 0 || irq_fall_cycle < start_cycle)
+          fail("irq stays high after IRQ_ENABLE[3] is cleared");
+        apb_expect(IRQ_STATUS_ADDR, OVERRUN, "IRQ_STATUS during a hold with IRQ_ENABLE[3] clear");
+        apb_write(IRQ_ENABLE_ADDR, 0);
+        repeat (100)
+          @(negedge clk);
+        rises = irq_rises;
+        start_cycle = clk_cycle;
+        apb_write(IRQ_ENABLE_ADDR, OVERRUN);
+        if (irq !== 1 || irq_rises != rises + 1 || irq_rise_cycle < start_cycle)
+          fail("irq does not rise when IRQ_ENABLE[3] is set with OVERRUN set");
+        apb_expect(IRQ_ENABLE_ADDR, OVERRUN, "IRQ_ENABLE");
+        falls = irq_falls;
+        clear_irq_status(OVERRUN);
+        if (taken_383 != 0)
+          fail($sformatf("the hold ends at edge %0d, before its checks are done", taken_383));
+      end
+    join
+    start_held_frame(taken_383);
+    if (taken_383 - taken_382 < 1000)
+      fail($sformatf("the last beat waits only %0d cycles", taken_383 - taken_382 - 1));
+
+    // The bit outlasts the hold until a later W1C
+    repeat (20)
+      @(negedge clk);
+    if (irq_falls != falls)
+      fail($sformatf("irq falls at edge %0d, the hold ends at edge %0d", irq_fall_cycle, taken_383));
+    apb_expect(IRQ_STATUS_ADDR, FRAME_DONE | OVERRUN, "IRQ_STATUS after a hold");
+    clear_irq_status(OVERRUN);
+    if (irq !== 0 || irq_fall_cycle <= taken_383)
+      fail("a W1C after the hold leaves irq high");
+    apb_expect(IRQ_STATUS_ADDR, FRAME_DONE, "IRQ_STATUS after a W1C that follows the hold");
+    rises = irq_rises;
+    wait_results(20000);
+    repeat (20)
+      @(negedge clk);
+    if (irq_rises != rises)
+      fail("OVERRUN is set again after the hold has ended");
+    check_frame_registers();
+    $display("long hold: first held cycle %0d, last beat taken at edge %0d", taken_382, taken_383);
+  endtask
+
+  // Holds of one cycle and more. A gapless map is placed so that the last beat meets the end of the lock, and
+  // the cycles that it waits are counted at the ports. A calibration frame gives the lock's end.
+  task automatic test_overrun_single();
+    longint frame_start;
+    longint unlock_offset;
+    longint planned;
+    longint offered;
+    longint taken_382;
+    longint taken_383;
+    int     late;                 // cycles that beat 382 waits after the pause
+    int     waited;
+    int     target;
+    int     rises;
+    int     map;
+    bit     seen [3];
+    bit     accepted;
+    overrun_start(OVERRUN);
+    run_frame(0, CAPTURE);
+    frame_start = last_accept_cycle;
+    send_beats(1, 0, BEATS - 2, accepted);
+    taken_382 = last_accept_cycle;
+    send_beats(1, BEATS - 1, BEATS - 1, accepted);
+    taken_383 = last_accept_cycle;
+    start_held_frame(taken_383);
+    expect_overrun_rise(taken_382, "calibration hold");
+    unlock_offset = taken_383 - frame_start;
+    late = 0;
+    foreach (seen[count])
+      seen[count] = 0;
+
+    for (int trial = 0; trial < 8 && !(seen[0] && seen[1] && seen[2]); trial++) begin
+      frame_start = taken_383;
+      repeat (100)
+        @(negedge clk);
+      clear_irq_status(FRAME_DONE | OVERRUN);
+      if (irq !== 0)
+        fail("irq stays high after OVERRUN is cleared");
+      rises = irq_rises;
+      map = 2 + trial % (case_frames - 2);
+      target = !seen[1] ? 1 : !seen[0] ? 0 : 2;
+
+      // Beat 382 is offered so that the last beat waits target cycles
+      send_beats(map, 0, BEATS - 3, accepted);
+      planned = frame_start + unlock_offset - 2 - target - late;
+      while (clk_cycle < planned)
+        @(negedge clk);
+      offered = clk_cycle;
+      send_beats(map, BEATS - 2, BEATS - 2, accepted);
+      taken_382 = last_accept_cycle;
+      late = int'(taken_382 - 1 - offered);
+      send_beats(map, BEATS - 1, BEATS - 1, accepted);
+      taken_383 = last_accept_cycle;
+      start_held_frame(taken_383);
+      waited = int'(taken_383 - 1 - taken_382);
+      $display("one-cycle sweep: target %0d, last beat waits %0d cycles, taken at edge %0d", target, waited,
+               taken_383);
+
+      repeat (100)
+        @(negedge clk);
+      if (waited > 0) begin
+        if (irq_rises != rises + 1)
+          fail($sformatf("a hold of %0d cycles raises irq %0d times", waited, irq_rises - rises));
+        expect_overrun_rise(taken_382, $sformatf("hold of %0d cycles", waited));
+        apb_expect(IRQ_STATUS_ADDR, FRAME_DONE | OVERRUN, $sformatf("IRQ_STATUS after a hold of %0d cycles", waited));
+      end else begin
+        if (irq_rises != rises)
+          fail("a last beat that finds the frame unlocked raises irq");
+        apb_expect(IRQ_STATUS_ADDR, FRAME_DONE, "IRQ_STATUS after a last beat that found the frame unlocked");
+      end
+      if (waited <= 2)
+        seen[waited] = 1;
+    end
+    if (!(seen[0] && seen[1] && seen[2]))
+      fail($sformatf("the sweep gives no last beat that waits %0d cycles", !seen[1] ? 1 : !seen[0] ? 0 : 2));
+
+    // No event after the last hold
+    repeat (100)
+      @(negedge clk);
+    clear_irq_status(FRAME_DONE | OVERRUN);
+    rises = irq_rises;
+    wait_results(20000);
+    apb_expect(IRQ_STATUS_ADDR, FRAME_DONE, "IRQ_STATUS after the sweep");
+    if (irq_rises != rises)
+      fail("OVERRUN is set after the sweep");
+    check_frame_registers();
+  endtask
+
+  // A W1C of OVERRUN swept across the end of a hold. It also clears MAP_ERROR, the only enabled bit, so the
+  // fall of irq gives the edge at which the write took effect. Each write is aimed at an outcome not yet seen,
+  // with its latency corrected from the one before. pclk runs at 2.7 ns, so that its edges drift against clk and
+  // a write can land at every edge.
+  task automatic test_overrun_release();
+    logic [31:0] expected;
+    longint      frame_start;
+    longint      unlock_offset;
+    longint      call_cycle;
+    longint      taken_383;
+    longint      landing;
+    int          latency;
+    int          falls;
+    int          step;
+    int          map;
+    bit          accepted;
+    bit          seen [4];
+    overrun_start(MAP_ERROR);
+    set_pclk(2.7);
+    run_frame(0, CAPTURE);
+    frame_start = last_accept_cycle;
+    send_beats(1, 0, BEATS - 2, accepted);
+    send_beats(1, BEATS - 1, BEATS - 1, accepted);
+    taken_383 = last_accept_cycle;
+    start_held_frame(taken_383);
+    unlock_offset = taken_383 - frame_start;
+
+    // Latency of a W1C, from the call to the edge at which it takes effect
+    repeat (100)
+      @(negedge clk);
+    send_raw_beat({$urandom, $urandom}, 1);
+    wait_irq_status(MAP_ERROR, "MAP_ERROR after a one-beat map");
+    call_cycle = clk_cycle;
+    clear_irq_status(MAP_ERROR);
+    latency = int'(irq_fall_cycle - call_cycle);
+    foreach (seen[outcome])
+      seen[outcome] = 0;
+
+    for (int trial = 0; trial < 20 && !(seen[0] && seen[1] && seen[2] && seen[3]); trial++) begin
+      frame_start = taken_383;
+      repeat (100)
+        @(negedge clk);
+      clear_irq_status(FRAME_DONE | OVERRUN);
+      send_raw_beat({$urandom, $urandom}, 1);
+      wait_irq_status(MAP_ERROR, "MAP_ERROR after a one-beat map");
+      apb_expect(IRQ_STATUS_ADDR, MAP_ERROR, "IRQ_STATUS before a hold");
+      if (irq !== 1)
+        fail("irq is low with MAP_ERROR set and enabled");
+      falls = irq_falls;
+      step = !seen[1] ? 0 : !seen[2] ? 1 : !seen[0] ? -2 : 3;
+      map = 2 + trial % (case_frames - 2);
+      fork
+        begin
+          send_beats(map, 0, BEATS - 1, accepted);
+          taken_383 = last_accept_cycle;
+        end
+        begin
+          while (clk_cycle < frame_start + unlock_offset + step - latency)
+            @(negedge clk);
+          clear_irq_status(OVERRUN | MAP_ERROR);
+        end
+      join
+      start_held_frame(taken_383);
+      repeat (20)
+        @(negedge clk);
+      if (irq_falls != falls + 1)
+        fail($sformatf("irq falls %0d times for one W1C of MAP_ERROR", irq_falls - falls));
+      landing = irq_fall_cycle;
+      expected = landing <= taken_383 ? FRAME_DONE | OVERRUN : FRAME_DONE;
+      apb_expect(IRQ_STATUS_ADDR, expected, $sformatf("IRQ_STATUS after a W1C at edge %0d of a hold ending at edge %0d",
+                                                      landing, taken_383));
+      $display("W1C %0d edges after the last event: OVERRUN %b", landing - taken_383, expected[3]);
+      seen[landing < taken_383 ? 0 : landing == taken_383 ? 1 : landing == taken_383 + 1 ? 2 : 3] = 1;
+      latency += int'(landing - taken_383) - step;
+    end
+    if (!(seen[0] && seen[1] && seen[2] && seen[3]))
+      fail($sformatf("the sweep misses W1C outcomes (before %b, at %b, one after %b, later %b the last event)",
+                     seen[0], seen[1], seen[2], seen[3]));
+    wait_results(20000);
+    check_frame_registers();
+  endtask
+
+  // rst_n during a hold, with map_tvalid high throughout. The beat on offer becomes beat 0 of a new map when the
+  // reset is asserted, because the reset abandons the map.
+  task automatic test_overrun_reset();
+    logic [31:0] unused;
+    longint      taken_382;
+    longint      taken_383;
+    int          status;
+    int          rises;
+    int          beat;
+    int          waited;
+    bit          ready;
+    bit          accepted;
+    overrun_start(OVERRUN);
+    run_frame(0, CAPTURE);
+    send_beats(1, 0, BEATS - 2, accepted);
+    taken_382 = last_accept_cycle;
+    map_tvalid = 1;
+    map_tdata = map_image[2 * BEATS - 1];
+    map_tlast = 1;
+    repeat (100)
+      @(negedge clk);
+    expect_overrun_rise(taken_382, "hold before rst_n");
+    if (map_tready)
+      fail("the held beat is taken while the frame runs");
+
+    // Reset with the stream valid
+    map_tdata = map_image[2 * BEATS];
+    map_tlast = 0;
+    rst_n = 0;
+    #(4 * pclk_period);
+    rst_n = 1;
+    rises = irq_rises;
+
+    // A whole map follows at once, with ENABLE clear, while IRQ_ENABLE[3] is set again
+    fork
+      begin
+        beat = 0;
+        waited = 0;
+        while (beat < BEATS) begin
+          map_tvalid = 1;
+          map_tdata = map_image[2 * BEATS + beat];
+          map_tlast = beat == BEATS - 1;
+          ready = map_tready;
+          @(negedge clk);
+          if (ready)
+            beat++;
+          else if (beat == BEATS - 1)
+            waited++;
+          if (clk_cycle - taken_382 > 100000)
+            fail("the map after rst_n is never taken");
+        end
+        map_tvalid = 0;
+        map_tlast = 0;
+      end
+      begin
+        status = SLVERR;
+        while (status != OKAY)
+          apb_transfer(1, IRQ_ENABLE_ADDR, OVERRUN, unused, status);
+      end
+    join
+    repeat (20)
+      @(negedge clk);
+    if (waited != 0)
+      fail($sformatf("the last beat of a map after rst_n waits %0d cycles with ENABLE clear", waited));
+    if (irq_rises != rises)
+      fail($sformatf("irq rises at edge %0d after rst_n", irq_rise_cycle));
+    apb_expect(IRQ_STATUS_ADDR, 0, "IRQ_STATUS after a map streamed across rst_n");
+    apb_expect(STATUS_ADDR, 0, "STATUS after a map streamed across rst_n");
+
+    // Beats are counted from the reset, so the next hold starts after beat 382
+    load_descriptors();
+    apb_write(CTRL_ADDR, ENABLE);
+    run_frame(3, CAPTURE);
+    send_beats(4, 0, BEATS - 2, accepted);
+    taken_382 = last_accept_cycle;
+    send_beats(4, BEATS - 1, BEATS - 1, accepted);
+    taken_383 = last_accept_cycle;
+    start_held_frame(taken_383);
+    expect_overrun_rise(taken_382, "hold after rst_n");
+    clear_irq_status(OVERRUN);
+    apb_expect(IRQ_STATUS_ADDR, FRAME_DONE, "IRQ_STATUS after the hold that follows rst_n");
+    wait_results(20000);
+    check_frame_registers();
+  endtask
+
+  // ENABLE clear when a map ends, and cleared during a hold
+  task automatic test_overrun_enable();
+    longint taken_382;
+    longint taken_383;
+    longint write_done;
+    int     rises;
+    bit     accepted;
+    overrun_start(OVERRUN);
+
+    // The map is taken whole while frame 0 runs, and dropped
+    run_frame(0, CAPTURE);
+    apb_write(CTRL_ADDR, 0);
+    rises = irq_rises;
+    send_beats(1, 0, BEATS - 2, accepted);
+    taken_382 = last_accept_cycle;
+    send_beats(1, BEATS - 1, BEATS - 1, accepted);
+    if (last_accept_cycle != taken_382 + 1)
+      fail($sformatf("the last beat waits %0d cycles with ENABLE clear", last_accept_cycle - taken_382 - 1));
+    if (expected_frame.size() == 0)
+      fail("frame 0 has ended before the map with ENABLE clear");
+    wait_results(20000);
+    repeat (20)
+      @(negedge clk);
+    if (irq_rises != rises)
+      fail("a map taken with ENABLE clear raises irq");
+    apb_expect(IRQ_STATUS_ADDR, FRAME_DONE, "IRQ_STATUS after a map taken with ENABLE clear");
+    check_frame_registers();
+    clear_irq_status(FRAME_DONE);
+
+    // ENABLE cleared during the hold. The beat is taken in the cycle after ENABLE reads clear, so before the
+    // write completes, and a W1C that follows clears the bit.
+    apb_write(CTRL_ADDR, ENABLE);
+    run_frame(2, CAPTURE);
+    send_beats(3, 0, BEATS - 2, accepted);
+    taken_382 = last_accept_cycle;
+    taken_383 = 0;
+    rises = irq_rises;
+    fork
+      begin
+        send_beats(3, BEATS - 1, BEATS - 1, accepted);
+        taken_383 = last_accept_cycle;
+      end
+      begin
+        wait (irq_rises != rises || taken_383 != 0);
+        expect_overrun_rise(taken_382, "hold before ENABLE is cleared");
+        repeat (200)
+          @(negedge clk);
+        apb_write(CTRL_ADDR, 0);
+        write_done = clk_cycle;
+        clear_irq_status(OVERRUN);
+      end
+    join
+    if (taken_383 > write_done)
+      fail($sformatf("the held beat is taken at edge %0d, after ENABLE is cleared by edge %0d", taken_383, write_done));
+    if (expected_frame.size() == 0)
+      fail("frame 1 has ended before the hold is cut by ENABLE");
+    if (irq !== 0 || irq_fall_cycle <= taken_383)
+      fail("a W1C after the beat cut by ENABLE leaves irq high");
+    rises = irq_rises;
+    apb_expect(IRQ_STATUS_ADDR, 0, "IRQ_STATUS after ENABLE cut a hold");
+    wait_results(20000);
+    repeat (20)
+      @(negedge clk);
+    if (irq_rises != rises)
+      fail("OVERRUN is set after ENABLE cut the hold");
+    apb_expect(IRQ_STATUS_ADDR, FRAME_DONE, "IRQ_STATUS after the frame");
+    check_frame_registers();
+  endtask
+
+  // A sender that pauses after beat 382
+  task automatic test_overrun_pause();
+    longint taken_382;
+    longint offered;
+    int     rises;
+    bit     accepted;
+    overrun_start(OVERRUN);
+
+    // Pause while frame 0 runs. map_tready follows the decision, so it stays low.
+    run_frame(0, CAPTURE);
+    send_beats(1, 0, BEATS - 2, accepted);
+    taken_382 = last_accept_cycle;
+    rises = irq_rises;
+    repeat (300) begin
+      if (map_tready)
+        fail("map_tready is high in a pause after beat 382 while the frame is locked");
+      @(negedge clk);
+    end
+    if (irq_rises != rises)
+      fail("a pause after beat 382 raises irq");
+    offered = clk_cycle;
+    send_beats(1, BEATS - 1, BEATS - 1, accepted);
+    start_held_frame(last_accept_cycle);
+    expect_overrun_rise(offered, "hold after a pause");
+    repeat (100)
+      @(negedge clk);
+    apb_expect(IRQ_STATUS_ADDR, FRAME_DONE | OVERRUN, "IRQ_STATUS after a hold that followed a pause");
+    clear_irq_status(FRAME_DONE | OVERRUN);
+
+    // A pause that outlasts the frame
+    send_beats(2, 0, BEATS - 2, accepted);
+    wait_results(20000);
+    repeat (50)
+      @(negedge clk);
+    rises = irq_rises;
+    send_beats(2, BEATS - 1, BEATS - 1, accepted);
+    start_held_frame(last_accept_cycle);
+    repeat (100)
+      @(negedge clk);
+    if (irq_rises != rises)
+      fail("a last beat offered after the frame raises irq");
+    apb_expect(IRQ_STATUS_ADDR, FRAME_DONE, "IRQ_STATUS after a pause that outlasted the frame");
+    clear_irq_status(FRAME_DONE);
+
+    // ENABLE cleared in the pause. The beat may wait while the unpacker wakes, but it is not held.
+    send_beats(3, 0, BEATS - 2, accepted);
+    apb_write(CTRL_ADDR, 0);
+    rises = irq_rises;
+    send_beats(3, BEATS - 1, BEATS - 1, accepted);
+    if (expected_frame.size() == 0)
+      fail("frame 2 has ended before the beat offered with ENABLE clear");
+    wait_results(20000);
+    repeat (20)
+      @(negedge clk);
+    if (irq_rises != rises)
+      fail("a last beat offered with ENABLE clear raises irq");
+    apb_expect(IRQ_STATUS_ADDR, FRAME_DONE, "IRQ_STATUS after a beat offered with ENABLE clear");
+    check_frame_registers();
+  endtask
+
   // TEST SELECTION
   // A run may name several tests, separated by commas. Each starts from its own reset.
   initial begin
@@ -1885,6 +2395,12 @@ module balclutha_npu_tb;
         "enable":      test_enable();
         "scan_hold":   test_scan_hold();
         "cases":       test_cases();
+        "overrun_hold":    test_overrun_hold();
+        "overrun_single":  test_overrun_single();
+        "overrun_release": test_overrun_release();
+        "overrun_reset":   test_overrun_reset();
+        "overrun_enable":  test_overrun_enable();
+        "overrun_pause":   test_overrun_pause();
         default:       fail($sformatf("unknown test '%s'", test_name));
       endcase
     end
diff --git a/tb/unit/balclutha_npu_smoke_tb.sv b/tb/unit/balclutha_npu_smoke_tb.sv
index aa7634e..01bc676 100644
--- a/tb/unit/balclutha_npu_smoke_tb.sv
+++ b/tb/unit/balclutha_npu_smoke_tb.sv
@@ -221,7 +221,7 @@ module balclutha_npu_smoke_tb;
     read_check(16'h0018, 32'd0, 1'b0);
     read_check(16'h001C, 32'd0, 1'b0);
     write_check(16'h0014, 32'hFFFF_FFFF, 1'b0);
-    read_check(16'h0014, 32'h0000_0007, 1'b0);
+    read_check(16'h0014, 32'h0000_000F, 1'b0);
     write_check(16'h0010, 32'hFFFF_FFFF, 1'b0);
     read_check(16'h0010, 32'd0, 1'b0);
     write_check(16'h0008, 32'h0000_0001, 1'b0);
