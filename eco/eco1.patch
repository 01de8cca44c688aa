diff --git a/rtl/hpt_merge.sv b/rtl/hpt_merge.sv
index 3dd763e..4993fcf 100644
--- a/rtl/hpt_merge.sv
+++ b/rtl/hpt_merge.sv
@@ -21,6 +21,7 @@ module hpt_merge
   output logic                           report_busy,
   output logic                           report_done,
   input  logic [31:0]                    epoch_number,
+  input  logic [LENGTH_W-1:0]            report_length,
 
   output logic                           walk_start,
   input  logic [SLICES-1:0]              offer_valid,
@@ -90,13 +91,11 @@ module hpt_merge
   // page count
 
   logic [9:0] entry_sum;
-  logic [6:0] page_total;
 
   always_comb begin
     entry_sum = '0;
     for (int s = 0; s < SLICES; s++)
       entry_sum = entry_sum + 10'(entries[s]);
-    page_total = entry_sum >= 10'(REPORT_PAGES) ? 7'(REPORT_PAGES) : entry_sum[6:0];
   end
 
   // largest offer, lowest slice on a tie
@@ -163,8 +162,8 @@ module hpt_merge
       push_last = 1'b1;
     end else if (header_go) begin
       push = 1'b1;
-      push_data = {RPT_HEADER, 4'b0, 8'(page_total), 16'b0, epoch_number};
-      push_last = page_total == '0;
+      push_data = {RPT_HEADER, 4'b0, 8'(pages_left), 16'b0, epoch_number};
+      push_last = pages_left == '0;
     end else if (take) begin
       push = 1'b1;
       push_data = {RPT_PAGE, 26'b0, win_slice, 4'b0, win_page};
@@ -177,6 +176,9 @@ module hpt_merge
 
   // report state
 
+  // pages_left takes the report length when the epoch end is taken, so a
+  // later write changes only the next report. In the first header cycle,
+  // in which no header can go out, it becomes the page count.
   always_ff @(posedge gclk) begin
     if (!rst_n) begin
       state <= RUN;
@@ -186,18 +188,20 @@ module hpt_merge
       walk_started <= 1'b0;
       case (state)
         RUN:
-          if (epoch_request && !bist_active)
+          if (epoch_request && !bist_active) begin
+            pages_left <= report_length;
             state <= DRAIN;
+          end
         DRAIN:
           if (ingress_idle && !(|slice_busy)) begin
             walk_started <= 1'b1;
             state <= HEADER;
           end
         HEADER:
-          if (header_go) begin
-            pages_left <= page_total;
-            state <= page_total == '0 ? FINISH : PAGE;
-          end
+          if (walk_started)
+            pages_left <= entry_sum >= 10'(pages_left) ? pages_left : entry_sum[6:0];
+          else if (header_go)
+            state <= pages_left == '0 ? FINISH : PAGE;
         PAGE:
           if (take)
             state <= COUNT;
diff --git a/rtl/hpt_pkg.sv b/rtl/hpt_pkg.sv
index faf6602..b8b70d5 100644
--- a/rtl/hpt_pkg.sv
+++ b/rtl/hpt_pkg.sv
@@ -7,6 +7,7 @@ package hpt_pkg;
   localparam int INDEX_W = 7;
   localparam int ENTRIES = 128;
   localparam int REPORT_PAGES = 64;
+  localparam int LENGTH_W = 7;
   localparam int INFLIGHT_MAX = 8;
 
   // link packet types, bits [63:60]
@@ -27,6 +28,7 @@ package hpt_pkg;
   localparam logic [7:0] REG_EPOCH = 8'h03;
   localparam logic [7:0] REG_BIST_CTRL = 8'h04;
   localparam logic [7:0] REG_BIST_FAIL = 8'h05;
+  localparam logic [7:0] REG_REPORT_LEN = 8'h06;
   localparam logic [7:0] REG_ID = 8'h07;
   localparam logic [7:0] REG_STAT_RECORDS = 8'h08;
   localparam logic [7:0] REG_STAT_DROP_QUEUE = 8'h09;
diff --git a/rtl/hpt_regs.sv b/rtl/hpt_regs.sv
index 93b2fd3..03d5a14 100644
--- a/rtl/hpt_regs.sv
+++ b/rtl/hpt_regs.sv
@@ -27,6 +27,7 @@ module hpt_regs
   input  logic                   report_busy,
   input  logic                   report_done,
   output logic [31:0]            epoch_number,
+  output logic [LENGTH_W-1:0]    report_length,
   input  logic                   ingress_idle,
 
   input  logic                   drop_queue,
@@ -56,11 +57,13 @@ module hpt_regs
   logic write_length;
   logic write_bist;
   logic write_clear;
+  logic write_report_length;
 
   assign write_ctrl = reg_write && reg_addr == REG_CTRL;
   assign write_length = reg_write && reg_addr == REG_EPOCH_LEN;
   assign write_bist = reg_write && reg_addr == REG_BIST_CTRL && reg_wdata[0];
   assign write_clear = reg_write && reg_addr == REG_STAT_CLEAR;
+  assign write_report_length = reg_write && reg_addr == REG_REPORT_LEN;
 
   // control
 
@@ -81,6 +84,16 @@ module hpt_regs
     end
   end
 
+  // report length
+  // A value above 64 is stored as 64, so a large write never wraps to a
+  // short report.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      report_length <= LENGTH_W'(REPORT_PAGES);
+    else if (write_report_length)
+      report_length <= reg_wdata > 32'(REPORT_PAGES) ? LENGTH_W'(REPORT_PAGES) : reg_wdata[LENGTH_W-1:0];
+  end
+
   // epoch timer and epoch number
 
   logic        counting;
@@ -204,6 +217,7 @@ module hpt_regs
       REG_EPOCH:            read_value = epoch_number;
       REG_BIST_CTRL:        read_value = {28'b0, bist_rejected, bist_finished && |bist_failed, bist_finished, bist_busy};
       REG_BIST_FAIL:        read_value = 32'(bist_failed);
+      REG_REPORT_LEN:       read_value = 32'(report_length);
       REG_ID:               read_value = BLOCK_ID;
       REG_STAT_RECORDS:     read_value = stat_records;
       REG_STAT_DROP_QUEUE:  read_value = stat_queue;
diff --git a/rtl/hpt_top.sv b/rtl/hpt_top.sv
index bd7de63..4b17808 100644
--- a/rtl/hpt_top.sv
+++ b/rtl/hpt_top.sv
@@ -63,6 +63,7 @@ module hpt_top #(
   logic        report_busy;
   logic        report_done;
   logic [31:0] epoch_number;
+  logic [LENGTH_W-1:0] report_length;
   logic        ingress_idle;
 
   // statistics pulses
@@ -193,6 +194,7 @@ module hpt_top #(
     .report_busy(report_busy),
     .report_done(report_done),
     .epoch_number(epoch_number),
+    .report_length(report_length),
     .walk_start(walk_start),
     .offer_valid(offer_valid),
     .offer_page(offer_page),
@@ -230,6 +232,7 @@ module hpt_top #(
     .report_busy(report_busy),
     .report_done(report_done),
     .epoch_number(epoch_number),
+    .report_length(report_length),
     .ingress_idle(ingress_idle),
     .drop_queue(drop_queue),
     .drop_hold(drop_hold),
diff --git a/tb/hpt_tb.sv b/tb/hpt_tb.sv
index 0ca6a9f..97883c6 100644
--- a/tb/hpt_tb.sv
+++ b/tb/hpt_tb.sv
@@ -3262,6 +3262,92 @@ module hpt_tb;
     expect_reg(REG_EPOCH, model.epoch);
   endtask
 
+  //--------------------------------------------------------------------------
+  // Report walk: bucket prefetch and links
+
+  // Epoch end on a quiet link with the consumer always ready. The report
+  // must match the model and send one beat every cycle from its header on.
+  // A report that never ends leaves the block frozen, so the caller stops.
+  task automatic end_epoch_paced(string what, output bit arrived);
+    hpt_report got;
+    real span;
+    link_send(epoch_beat());
+    frozen = 1'b1;
+    wait_report(got, 2000);
+    arrived = got != null;
+    compare_report(got, 1'b0, what);
+    if (got != null) begin
+      span = cycles_between(got.header_ns, got.last_ns);
+      if (span > 2.0 * got.count_field + 0.5)
+        fail($sformatf("%s: %0d pages took %0.0f cycles after the header", what, got.count_field, span));
+    end
+    model.close_epoch();
+    frozen = 1'b0;
+  endtask
+
+  // Each page of one slice has a count of its own, so the walk needs the
+  // next bucket as soon as it takes one. The slice must prefetch it while
+  // the current page is read, or the stream waits a cycle on every page.
+  // Pages of count 1 in the other slices come after the staircase, so the
+  // walk must also stop cleanly at its last bucket.
+  task automatic test_walk_pace();
+    int unsigned pages[$];
+    bit arrived;
+    consumer_mode = CONSUMER_READY;
+    for (int slice = 0; slice < SLICES; slice++) begin
+      set_taken.delete();
+      pages.delete();
+      for (int i = 0; i < 12; i++)
+        pages.push_back(lone_page(slice));
+      for (int round = 0; round < 13; round++)
+        for (int i = (round > 0) ? round - 1 : 0; i < 12; i++)
+          paced_record(pages[i]);
+      for (int other = 1; other < SLICES; other++)
+        for (int i = 0; i < 2; i++)
+          paced_record(lone_page((slice + other) % SLICES));
+      quiesce(40);
+      end_epoch_paced($sformatf("staircase in slice %0d", slice), arrived);
+      if (!arrived)
+        return;
+    end
+    expect_reg(REG_EPOCH, model.epoch);
+  endtask
+
+  // Two pages of one set reach count 2 in the slice's first bucket, so a
+  // new page opens a count-1 bucket ahead of it, and the old bucket's link
+  // back to it is written late in that update. A hit on the full set follows
+  // four cycles behind and reads the old bucket in the cycle of that write.
+  // The walk reaches the new page only through the link.
+  task automatic test_new_head();
+    int unsigned set;
+    int unsigned first;
+    int unsigned second;
+    int unsigned fresh;
+    bit arrived;
+    consumer_mode = CONSUMER_READY;
+    for (int slice = 0; slice < SLICES; slice++) begin
+      set = rng.below(128);
+      first = page_in_set(slice, set);
+      second = page_in_set(slice, set);
+      paced_record(first);
+      paced_record(first);
+      paced_record(second);
+      paced_record(second);
+      do
+        fresh = fresh_page(slice);
+      while (set_index(fresh) == set);
+      pace(first);
+      send_record(fresh);
+      send_record(first);
+      quiesce(40);
+      end_epoch_paced($sformatf("new head bucket in slice %0d", slice), arrived);
+      if (!arrived)
+        return;
+    end
+    check_stats("after new head buckets");
+    expect_reg(REG_EPOCH, model.epoch);
+  endtask
+
   //--------------------------------------------------------------------------
 
   task automatic finish_run();
@@ -3363,6 +3449,8 @@ module hpt_tb;
       "spaced_reads": test_spaced_reads();
       "slice_drop": test_slice_drop();
       "epoch_edge": test_epoch_edge();
+      "walk_pace": test_walk_pace();
+      "new_head": test_new_head();
       default: fail($sformatf("no test named %s", name));
     endcase
   endtask
