--- a/tb/pmh_tb.sv
+++ b/tb/pmh_tb.sv
@@ -17,7 +17,7 @@
   localparam logic [11:0] REG_SQ_HIT_COUNT = 12'h118;
   localparam logic [11:0] REG_PREFETCH_WALK_COUNT = 12'h11C;
   localparam logic [11:0] REG_TRAIN_DROP_COUNT = 12'h120;
-  localparam logic [31:0] ID_VALUE = 32'h504D_4801;
+  localparam logic [31:0] ID_VALUE = 32'h504D_4802;
 
   localparam logic [39:0] TABLE_BASE = 40'h0_0010_0000;
   localparam logic [39:0] HIGH_ROOT = 40'hA_0000_0F00;
@@ -818,15 +818,79 @@
     expect_silence = 1'b0;
   endtask
 
-  // march c- makes ten operations on each of 256 addresses, one a cycle at most
-  task automatic bist_pass(input bit expect_fail, input string what);
-    int waited;
+  localparam int HOOK_NONE = 0;
+  localparam int HOOK_PRESETN_RUNNING = 1;
+  localparam int HOOK_PRESETN_DONE = 2;
+  localparam int HOOK_RST_N_DONE = 3;
+
+  longint bist_run_cycles = 0;
+  longint bist_clean_cycles = 0;
+
+  function automatic logic [31:0] bist_status_of(logic [8:0] map);
+    return {21'd0, map, |map, 1'b1};
+  endfunction
+
+  // every read shows either nothing or the whole result, changes at most once, and ends on last
+  task automatic bist_status_reads(input int count, input logic [31:0] result, input logic [31:0] last,
+                                   input string what);
     logic [31:0] status;
-    longint started;
+    bit settled;
+    settled = 1'b0;
+    for (int i = 0; i < count; i++) begin
+      apb_read(REG_BIST_STATUS, status);
+      if (status != 32'd0 && status != result) begin
+        fail($sformatf("%s: read %0d of BIST_STATUS gives %h, neither 0 nor %h", what, i, status, result));
+      end else if (settled && status != last) begin
+        fail($sformatf("%s: read %0d of BIST_STATUS goes back from %h to %h", what, i, last, status));
+      end
+      settled = settled || status == last;
+    end
+    if (status != last && (status == 32'd0 || status == result)) begin
+      fail($sformatf("%s: BIST_STATUS %h after %0d reads, expected %h", what, status, count, last));
+    end
+  endtask
+
+  task automatic bist_start(output longint started);
     @(posedge pclk);
     #1.0;
     bist_mode = 1'b1;
     started = cycle;
+  endtask
+
+  task automatic bist_pins_after(input int edges, input bit done, input bit failed, input string what);
+    repeat (edges) @(posedge pclk);
+    @(negedge pclk);
+    if (bist_done !== done || bist_fail !== failed) begin
+      fail($sformatf("%s: bist_done %b bist_fail %b, expected %b %b", what, bist_done, bist_fail, done, failed));
+    end
+  endtask
+
+  task automatic presetn_pulse();
+    @(posedge pclk);
+    #1.3;
+    presetn = 1'b0;
+    bist_pins_after(2, 1'b0, 1'b0, "presetn low");
+    @(posedge pclk);
+    #2.1;
+    presetn = 1'b1;
+  endtask
+
+  // presetn alone mid-run resets the pins and BIST_STATUS, and the engine runs on
+  task automatic bist_presetn_running(input string what);
+    presetn_pulse();
+    note($sformatf("presetn pulsed in the %s run", what));
+    bist_status_reads(1, 32'd0, 32'd0, {what, " run, first read after presetn"});
+    bist_pins_after(4, 1'b0, 1'b1, {what, " run, pins after presetn"});
+  endtask
+
+  // march c- makes ten operations on each of 256 addresses, one a cycle at most
+  task automatic bist_wait_done(input logic [8:0] map, input string what, input longint started, input int hook);
+    int waited;
+    logic [31:0] status;
+    bit expect_fail;
+    bit partial_read;
+    expect_fail = |map;
+    partial_read = 1'b0;
     waited = 0;
     while (bist_done !== 1'b1) begin
       @(posedge pclk);
@@ -839,48 +903,217 @@
         fail($sformatf("bist_done does not rise in the %s run", what));
         break;
       end
+
+      // the fail pin rises while the map is still filling
+      if (bist_fail === 1'b1 && bist_done !== 1'b1 && !partial_read) begin
+        partial_read = 1'b1;
+        apb_read(REG_BIST_STATUS, status);
+        if (status != 32'd0 && !(bist_done === 1'b1 && status == bist_status_of(map))) begin
+          fail($sformatf("%s run: BIST_STATUS %h before bist_done", what, status));
+        end
+        if (hook == HOOK_PRESETN_RUNNING) begin
+          bist_presetn_running(what);
+        end
+      end
+    end
+    if (hook == HOOK_PRESETN_RUNNING && !partial_read) begin
+      fail($sformatf("%s run: bist_fail never rises before bist_done, so presetn is not applied mid-run", what));
     end
     if (bist_done === 1'b1 && bist_fail !== expect_fail) begin
       fail($sformatf("%s run: bist_fail %b, expected %b", what, bist_fail, expect_fail));
     end
-    if (cycle - started < 2560) begin
+    bist_run_cycles = cycle - started;
+    if (bist_run_cycles < 2560) begin
       fail($sformatf("%s run: bist_done after %0d clk cycles, fewer than the 2560 operations of march c-", what,
-                     cycle - started));
+                     bist_run_cycles));
     end
+    if (hook == HOOK_PRESETN_RUNNING && bist_run_cycles > bist_clean_cycles + 64) begin
+      fail($sformatf("%s run: bist_done after %0d clk cycles with presetn mid-run, a clean run takes %0d", what,
+                     bist_run_cycles, bist_clean_cycles));
+    end
+
+    // BIST_STATUS shows the result four pclk cycles after bist_done rises
+    repeat (3) @(posedge pclk);
     apb_read(REG_BIST_STATUS, status);
-    if (status[1:0] != {expect_fail, 1'b1}) begin
-      fail($sformatf("%s run: BIST_STATUS %h", what, status));
+    if (status != bist_status_of(map)) begin
+      fail($sformatf("%s run: BIST_STATUS %h, expected %h", what, status, bist_status_of(map)));
     end
     note($sformatf("bist %s run done after %0d pclk cycles, fail %b", what, waited, bist_fail));
+  endtask
+
+  task automatic bist_stop(input logic [8:0] map, input string what);
     @(posedge pclk);
     #1.0;
     bist_mode = 1'b0;
-    repeat (8) @(posedge pclk);
+    fork
+      repeat (8) @(posedge pclk);
+      bist_status_reads(3, bist_status_of(map), 32'd0, {what, " run, bist_mode falling"});
+    join
     if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
       fail("bist_done or bist_fail stays set after bist_mode falls");
     end
   endtask
 
+  // presetn alone after done clears BIST_STATUS, which loads the held map again
+  task automatic bist_presetn_done(input logic [8:0] map, input string what);
+    apb_write(REG_BIST_STATUS, 32'hFFFF_FFFF);
+    apb_expect(REG_BIST_STATUS, bist_status_of(map), 32'hFFFF_FFFF);
+    presetn_pulse();
+    note($sformatf("presetn pulsed after the %s run", what));
+    bist_status_reads(1, 32'd0, 32'd0, {what, " run, first read after presetn"});
+    bist_status_reads(4, bist_status_of(map), bist_status_of(map), {what, " run, reads after presetn"});
+    bist_pins_after(0, 1'b1, |map, {what, " run, pins after presetn"});
+  endtask
+
+  // rst_n alone after done clears the result, and the run starts again with the fault removed
+  task automatic bist_rst_n_done(input logic [8:0] map, input string what, output longint released);
+    @(posedge pclk);
+    #1.0;
+    rst_n = 1'b0;
+    clear_stuck();
+    note($sformatf("rst_n asserted after the %s run", what));
+    fork
+      bist_status_reads(3, bist_status_of(map), 32'd0, {what, " run, rst_n asserted"});
+      bist_pins_after(3, 1'b0, 1'b0, {what, " run, pins after rst_n falls"});
+    join
+    @(posedge pclk);
+    #1.0;
+    rst_n = 1'b1;
+    released = cycle;
+    note($sformatf("rst_n released after the %s run", what));
+    bist_status_reads(1, 32'd0, 32'd0, {what, " run, first read after rst_n"});
+  endtask
+
+  task automatic bist_pass(input logic [8:0] map, input string what, input int hook = HOOK_NONE);
+    longint started;
+    bist_start(started);
+    bist_wait_done(map, what, started, hook);
+    if (hook == HOOK_PRESETN_DONE) begin
+      bist_presetn_done(map, what);
+    end
+    if (hook == HOOK_RST_N_DONE) begin
+      bist_rst_n_done(map, what, started);
+      bist_wait_done(9'd0, {what, " then rst_n, clean"}, started, HOOK_NONE);
+      map = 9'd0;
+    end
+    bist_stop(map, what);
+  endtask
+
+  task automatic bist_wait_fail(input longint started, input string what, output longint found);
+    int waited;
+    waited = 0;
+    while (bist_fail !== 1'b1 && bist_done !== 1'b1 && waited < 4000) begin
+      @(posedge pclk);
+      waited++;
+    end
+    found = cycle - started;
+    if (bist_fail !== 1'b1 || bist_done !== 1'b0) begin
+      fail($sformatf("%s: bist_fail %b bist_done %b, expected the fault found mid-run", what, bist_fail, bist_done));
+    end
+    bist_status_reads(1, 32'd0, 32'd0, {what, ", read once the fault is found"});
+  endtask
+
+  // rst_n alone mid-run restarts the march from its first element, then bist_mode falls early
+  task automatic bist_rst_n_running();
+    longint started;
+    longint released;
+    longint first_found;
+    longint again_found;
+    plant_stuck("queue_ram", 4, 9, 1'b1);
+    bist_start(started);
+    bist_wait_fail(started, "queue_ram stuck-at-1 run", first_found);
+    @(posedge pclk);
+    #1.0;
+    rst_n = 1'b0;
+    note("rst_n asserted in the queue_ram stuck-at-1 run");
+    fork
+      bist_status_reads(2, 32'd0, 32'd0, "rst_n asserted mid-run");
+      bist_pins_after(3, 1'b0, 1'b0, "pins after rst_n falls mid-run");
+    join
+    @(posedge pclk);
+    #1.0;
+    rst_n = 1'b1;
+    released = cycle;
+    bist_status_reads(1, 32'd0, 32'd0, "first read after rst_n mid-run");
+    bist_wait_fail(released, "run after rst_n", again_found);
+    if (again_found + 64 < first_found || again_found > first_found + 64) begin
+      fail($sformatf("the run after rst_n finds the fault after %0d clk cycles, the first run after %0d",
+                     again_found, first_found));
+    end
+
+    @(posedge pclk);
+    #1.0;
+    bist_mode = 1'b0;
+    fork
+      repeat (8) @(posedge pclk);
+      bist_status_reads(3, 32'd0, 32'd0, "bist_mode lowered before bist_done");
+    join
+    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
+      fail("bist_done or bist_fail set after bist_mode falls early");
+    end
+    clear_stuck();
+  endtask
+
+  // bist_mode falls just after the engine sets done, while the pins and BIST_STATUS still lag behind
+  task automatic bist_clear_at_done(input string macro, input logic [8:0] map);
+    string what;
+    longint started;
+    what = $sformatf("%s stuck-at-1, bist_mode falling as done rises", macro);
+    plant_stuck(macro, 6, 17, 1'b1);
+    bist_start(started);
+
+    // two pclk edges before the last run showed bist_done
+    while (cycle + 20 < started + bist_run_cycles) begin
+      @(posedge pclk);
+    end
+    #1.0;
+    bist_mode = 1'b0;
+    note(what);
+    @(posedge pclk);
+    fork
+      repeat (8) @(posedge pclk);
+      bist_status_reads(4, bist_status_of(map), 32'd0, what);
+    join
+    bist_pins_after(0, 1'b0, 1'b0, what);
+    clear_stuck();
+  endtask
+
   // each wrapper compares its own macro, so every instance gets a stuck-at-0 and a stuck-at-1 in turn
   task automatic run_mbist();
     string instances [9];
     int rows [9];
     int widths [9];
+    int map_bits [9];
+    int hook;
 
     watchdog_cycles = 80000;
     instances = '{"pb.tag_macro", "pb.data_macro", "pdc.tag_ram", "pdc.data_ram", "banks[0]", "banks[1]",
                   "sq.ways[0]", "sq.ways[1]", "queue_ram"};
     rows = '{64, 64, 64, 64, 256, 256, 32, 32, 32};
     widths = '{256, 256, 256, 256, 64, 64, 46, 46, 46};
-    bist_pass(1'b0, "clean");
+    map_bits = '{0, 1, 6, 7, 4, 5, 2, 3, 8};
+    bist_pass(9'd0, "clean");
+    bist_clean_cycles = bist_run_cycles;
+    bist_rst_n_running();
     for (int m = 0; m < 9; m++) begin
       for (int value = 0; value < 2; value++) begin
+        hook = HOOK_NONE;
+        if (m == 2 && value == 1) begin
+          hook = HOOK_PRESETN_RUNNING;
+        end
+        if (m == 4 && value == 0) begin
+          hook = HOOK_PRESETN_DONE;
+        end
+        if (m == 6 && value == 1) begin
+          hook = HOOK_RST_N_DONE;
+        end
         plant_stuck(instances[m], (7 * m + 19 * value + 3) % rows[m], (37 * m + 11 * value + 5) % widths[m],
                     value[0]);
-        bist_pass(1'b1, $sformatf("%s stuck-at-%0d", instances[m], value));
+        bist_pass(9'(1) << map_bits[m], $sformatf("%s stuck-at-%0d", instances[m], value), hook);
       end
     end
     clear_stuck();
+    bist_clear_at_done("pb.data_macro", 9'(1) << 1);
 
     // the macros work again in functional mode
     map_range(region(2, 2, 2), 16, 100, 0, 100, UPPER);
@@ -1159,7 +1392,7 @@
     // reset values
     apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
     apb_expect(REG_SCRATCH, 32'd0, 32'hFFFF_FFFF);
-    apb_expect(REG_BIST_STATUS, 32'd0, 32'h3);
+    apb_expect(REG_BIST_STATUS, 32'd0, 32'hFFFF_FFFF);
     apb_expect(REG_CTRL, 32'd3, 32'h3);
     apb_expect(REG_FDT_THRESHOLD, 32'd4, 32'h1F);
     apb_expect(REG_STATUS, 32'd0, 32'h7FF);
@@ -1196,7 +1429,7 @@
     apb_write(REG_PREFETCH_WALK_COUNT, 32'h55);
     apb_write(REG_TRAIN_DROP_COUNT, 32'h55);
     apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
-    apb_expect(REG_BIST_STATUS, 32'd0, 32'h3);
+    apb_expect(REG_BIST_STATUS, 32'd0, 32'hFFFF_FFFF);
     apb_expect(REG_WALK_COUNT, 32'd0, 32'hFFFF_FFFF);
     apb_expect(REG_PB_HIT_COUNT, 32'd0, 32'hFFFF_FFFF);
     apb_expect(REG_SQ_HIT_COUNT, 32'd0, 32'hFFFF_FFFF);
