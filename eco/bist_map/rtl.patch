--- a/rtl/pmh_apb.sv
+++ b/rtl/pmh_apb.sv
@@ -30,11 +30,12 @@
 
   input  logic        bist_engine_done,
   input  logic        bist_engine_failed,
+  input  logic [8:0]  bist_engine_map,
   output logic        bist_done,
   output logic        bist_fail
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h504D_4801;
+  localparam logic [31:0] ID_VALUE = 32'h504D_4802;
   localparam logic [2:0] BLOCKED_CYCLES = 3'd4;
   localparam int COUNTERS = 5;
 
@@ -59,6 +60,9 @@
   logic        finish_request;
   logic        fail_request;
   logic [31:0] pclk_read_data;
+  logic [1:0]  status_age;
+  logic        status_valid;
+  logic [8:0]  status_map;
 
   logic        hold_clock;
   logic [3:0]  held_index;
@@ -126,6 +130,24 @@
     .q({bist_fail, bist_done})
   );
 
+  // the map is taken on the first edge with the synchronized done high, and shown three edges later if done is
+  // still high then, since that proves the engine held done, and so the map, past the edge that took it
+  always_ff @(posedge pclk) begin
+    if (prst || !bist_done) begin
+      status_age <= '0;
+      status_valid <= 1'b0;
+      status_map <= '0;
+    end else begin
+      if (status_age != 2'd3) begin
+        status_age <= status_age + 2'd1;
+      end
+      if (status_age == 2'd0) begin
+        status_map <= bist_engine_map;
+      end
+      status_valid <= status_age == 2'd3;
+    end
+  end
+
   // address decode
   // an access phase already under way when this side left reset starts here, as if from its setup phase
   assign start = apb_psel && (!apb_penable || (!pending && !apb_pready));
@@ -138,7 +160,7 @@
     case (apb_paddr[3:2])
       2'd0: pclk_read_data = ID_VALUE;
       2'd1: pclk_read_data = scratch;
-      2'd2: pclk_read_data = {30'd0, bist_fail, bist_done};
+      2'd2: pclk_read_data = status_valid ? {21'd0, status_map, |status_map, 1'b1} : '0;
       default: pclk_read_data = '0;
     endcase
   end
--- a/rtl/pmh_lookup.sv
+++ b/rtl/pmh_lookup.sv
@@ -47,7 +47,8 @@
   input  logic         bist_active,
   input  logic [2:0]   bist_op,
   input  logic [7:0]   bist_address,
-  output logic         bist_fail
+  output logic         bist_fail,
+  output logic [3:0]   bist_macro_fail
 );
 
   localparam int QUEUE_DEPTH = 8;
@@ -286,7 +287,8 @@
     .bist_active(bist_active),
     .bist_op(bist_op),
     .bist_address(bist_address),
-    .bist_fail(pb_fail)
+    .bist_fail(pb_fail),
+    .bist_macro_fail(bist_macro_fail[1:0])
   );
 
   pmh_sq sq (
@@ -310,7 +312,8 @@
     .bist_active(bist_active),
     .bist_op(bist_op),
     .bist_address(bist_address),
-    .bist_fail(sq_fail)
+    .bist_fail(sq_fail),
+    .bist_macro_fail(bist_macro_fail[3:2])
   );
 
   assign bist_fail = pb_fail || sq_fail;
--- a/rtl/pmh_mbist.sv
+++ b/rtl/pmh_mbist.sv
@@ -11,8 +11,10 @@
   output logic [2:0]       bist_op,
   output logic [7:0]       bist_address,
   input  logic [UNITS-1:0] bist_fail,
+  input  logic [8:0]       macro_fail,
   output logic             bist_done,
-  output logic             bist_failed
+  output logic             bist_failed,
+  output logic [8:0]       failed_map
 );
 
   // the wrapper compare lands two cycles after the last read
@@ -92,6 +94,7 @@
       bist_address <= '0;
       bist_done <= 1'b0;
       bist_failed <= 1'b0;
+      failed_map <= '0;
     end else begin
       mode_seen <= 1'b1;
       case (state)
@@ -104,6 +107,7 @@
         end
         RUN: begin
           bist_failed <= bist_failed || (|bist_fail);
+          failed_map <= failed_map | macro_fail;
           if (last_step && last_address && element == LAST_ELEMENT) begin
             state <= DRAIN;
             bist_op <= BIST_IDLE;
@@ -117,6 +121,7 @@
         end
         DRAIN: begin
           bist_failed <= bist_failed || (|bist_fail);
+          failed_map <= failed_map | macro_fail;
           drain_count <= drain_count - 2'd1;
           if (drain_count == 2'd1) begin
             state <= DONE;
--- a/rtl/pmh_pb.sv
+++ b/rtl/pmh_pb.sv
@@ -25,7 +25,8 @@
   input  logic        bist_active,
   input  logic [2:0]  bist_op,
   input  logic [7:0]  bist_address,
-  output logic        bist_fail
+  output logic        bist_fail,
+  output logic [1:0]  bist_macro_fail
 );
 
   localparam int SETS = 64;
@@ -131,6 +132,7 @@
   );
 
   assign bist_fail = |macro_fail;
+  assign bist_macro_fail = macro_fail;
 
   // set state for the insert, taken in the read slot with that edge's consume and placed way applied
   // nothing else changes the set before the write slot ends, and this keeps the set decode off the write path
--- a/rtl/pmh_pdc.sv
+++ b/rtl/pmh_pdc.sv
@@ -36,7 +36,8 @@
   input  logic                      bist_active,
   input  logic [2:0]                bist_op,
   input  logic [7:0]                bist_address,
-  output logic                      bist_fail
+  output logic                      bist_fail,
+  output logic [1:0]                bist_macro_fail
 );
 
   localparam int WAYS = 4;
@@ -307,6 +308,7 @@
   );
 
   assign bist_fail = tag_fail || data_fail;
+  assign bist_macro_fail = {data_fail, tag_fail};
 
   // read stage
   always_ff @(posedge clk) begin
--- a/rtl/pmh_sq.sv
+++ b/rtl/pmh_sq.sv
@@ -24,7 +24,8 @@
   input  logic        bist_active,
   input  logic [2:0]  bist_op,
   input  logic [7:0]  bist_address,
-  output logic        bist_fail
+  output logic        bist_fail,
+  output logic [1:0]  bist_macro_fail
 );
 
   localparam int SETS = 32;
@@ -82,6 +83,7 @@
   end
 
   assign bist_fail = |way_fail;
+  assign bist_macro_fail = way_fail;
 
   // tag compare
   // a way consumed by the lookup ahead, or overwritten by the insert now, no longer holds the word read
--- a/rtl/pmh_stride.sv
+++ b/rtl/pmh_stride.sv
@@ -16,7 +16,8 @@
   input  logic        bist_active,
   input  logic [2:0]  bist_op,
   input  logic [7:0]  bist_address,
-  output logic        bist_fail
+  output logic        bist_fail,
+  output logic [1:0]  bist_macro_fail
 );
 
   localparam int QUEUE_DEPTH = 4;
@@ -184,6 +185,7 @@
   end
 
   assign bist_fail = bank_fail[0] || bank_fail[1];
+  assign bist_macro_fail = {bank_fail[1], bank_fail[0]};
 
   // prefetch candidate
   pmh_clock_gate issue_gate (
--- a/rtl/pmh_top.sv
+++ b/rtl/pmh_top.sv
@@ -83,9 +83,10 @@
     .rst(prst)
   );
 
+  // no reset here, so that the function stays in reset when rst_n alone ends during a bist run
   pmh_sync bist_mode_sync_stage (
     .clk(clk),
-    .rst(rst_main),
+    .rst(1'b0),
     .d(bist_mode),
     .q(bist_mode_sync)
   );
@@ -135,6 +136,8 @@
   logic [2:0] bist_op;
   logic [7:0] bist_address;
   logic [2:0] unit_bist_fail;
+  logic [8:0] macro_bist_fail;
+  logic [8:0] bist_engine_map;
   logic bist_engine_done;
   logic bist_engine_failed;
 
@@ -179,7 +182,8 @@
     .bist_active(bist_active),
     .bist_op(bist_op),
     .bist_address(bist_address),
-    .bist_fail(unit_bist_fail[0])
+    .bist_fail(unit_bist_fail[0]),
+    .bist_macro_fail(macro_bist_fail[3:0])
   );
 
   pmh_walk_arb #(
@@ -243,7 +247,8 @@
     .bist_active(bist_active),
     .bist_op(bist_op),
     .bist_address(bist_address),
-    .bist_fail(unit_bist_fail[1])
+    .bist_fail(unit_bist_fail[1]),
+    .bist_macro_fail(macro_bist_fail[8:6])
   );
 
   pmh_stride stride (
@@ -262,7 +267,8 @@
     .bist_active(bist_active),
     .bist_op(bist_op),
     .bist_address(bist_address),
-    .bist_fail(unit_bist_fail[2])
+    .bist_fail(unit_bist_fail[2]),
+    .bist_macro_fail(macro_bist_fail[5:4])
   );
 
   // registers and bist keep the rst_n reset alone
@@ -293,6 +299,7 @@
     .drain_active(drain_active),
     .bist_engine_done(bist_engine_done),
     .bist_engine_failed(bist_engine_failed),
+    .bist_engine_map(bist_engine_map),
     .bist_done(bist_done),
     .bist_fail(bist_fail)
   );
@@ -308,8 +315,10 @@
     .bist_op(bist_op),
     .bist_address(bist_address),
     .bist_fail(unit_bist_fail),
+    .macro_fail(macro_bist_fail),
     .bist_done(bist_engine_done),
-    .bist_failed(bist_engine_failed)
+    .bist_failed(bist_engine_failed),
+    .failed_map(bist_engine_map)
   );
 
   // chains are stitched after placement
--- a/rtl/pmh_walk_arb.sv
+++ b/rtl/pmh_walk_arb.sv
@@ -71,7 +71,8 @@
   input  logic          bist_active,
   input  logic [2:0]    bist_op,
   input  logic [7:0]    bist_address,
-  output logic          bist_fail
+  output logic          bist_fail,
+  output logic [2:0]    bist_macro_fail
 );
 
   localparam int REQUEST_DEPTH = 3;
@@ -571,7 +572,8 @@
     .bist_active(bist_active),
     .bist_op(bist_op),
     .bist_address(bist_address),
-    .bist_fail(pdc_bist_fail)
+    .bist_fail(pdc_bist_fail),
+    .bist_macro_fail(bist_macro_fail[1:0])
   );
 
   // end reports, one a cycle, and demand fills
@@ -678,6 +680,7 @@
   );
 
   assign bist_fail = pdc_bist_fail || replay_bist_fail;
+  assign bist_macro_fail[2] = replay_bist_fail;
 
   // events and status
   always_comb begin
