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
diff --git a/tb/hpt_model.sv b/tb/hpt_model.sv
index 61a8726..2abd895 100644
--- a/tb/hpt_model.sv
+++ b/tb/hpt_model.sv
@@ -22,6 +22,11 @@ package hpt_model_pkg;
     return page % slices;
   endfunction
 
+  // REPORT_LEN keeps a written value up to 64 and saturates above
+  function automatic int unsigned report_len_value(int unsigned written);
+    return (written > REPORT_PAGES) ? REPORT_PAGES : written;
+  endfunction
+
   // A report as seen on the stream, or as the model predicts it
   class hpt_report;
     int unsigned count_field;
@@ -173,6 +178,7 @@ package hpt_model_pkg;
     int unsigned epoch;
     int unsigned records;
     int unsigned evictions;
+    int unsigned report_length;
 
     function new(int unsigned slice_count);
       slices = slice_count;
@@ -183,6 +189,7 @@ package hpt_model_pkg;
       epoch = 0;
       records = 0;
       evictions = 0;
+      report_length = REPORT_PAGES;
     endfunction
 
     function hpt_model copy();
@@ -194,6 +201,7 @@ package hpt_model_pkg;
       other.epoch = epoch;
       other.records = records;
       other.evictions = evictions;
+      other.report_length = report_length;
       return other;
     endfunction
 
@@ -216,8 +224,9 @@ package hpt_model_pkg;
       return total;
     endfunction
 
+    // the REPORT_LEN taken with the epoch end, and never more than the monitored pages
     function int unsigned page_count();
-      return (monitored() < REPORT_PAGES) ? monitored() : REPORT_PAGES;
+      return (monitored() < report_length) ? monitored() : report_length;
     endfunction
 
     function int unsigned count_of(int unsigned page);
diff --git a/tb/hpt_tb.sv b/tb/hpt_tb.sv
index c0d7d0e..ad330ad 100644
--- a/tb/hpt_tb.sv
+++ b/tb/hpt_tb.sv
@@ -13,6 +13,7 @@ module hpt_tb;
   localparam int unsigned REG_EPOCH = 32'h03;
   localparam int unsigned REG_BIST_CTRL = 32'h04;
   localparam int unsigned REG_BIST_FAIL = 32'h05;
+  localparam int unsigned REG_REPORT_LEN = 32'h06;
   localparam int unsigned REG_ID = 32'h07;
   localparam int unsigned REG_STAT_RECORDS = 32'h08;
   localparam int unsigned REG_STAT_CLEAR = 32'h0f;
@@ -735,6 +736,7 @@ module hpt_tb;
   bit track_enable = 1'b1;
   int unsigned track_filter = 0;
   int unsigned epoch_len = 0;
+  int unsigned report_len = REPORT_PAGES;
   bit frozen = 1'b0;
   bit page_used[int unsigned];
 
@@ -745,6 +747,7 @@ module hpt_tb;
     track_enable = 1'b1;
     track_filter = 0;
     epoch_len = 0;
+    report_len = REPORT_PAGES;
     frozen = 1'b0;
   endfunction
 
@@ -776,6 +779,8 @@ module hpt_tb;
       end
       REG_EPOCH_LEN:
         epoch_len = data;
+      REG_REPORT_LEN:
+        report_len = report_len_value(data);
       REG_STAT_CLEAR:
         foreach (expect_stat[i])
           expect_stat[i] = 0;
@@ -982,6 +987,7 @@ module hpt_tb;
   task automatic end_epoch(bit order_free, string what);
     hpt_report got;
     link_send(epoch_beat());
+    model.report_length = report_len;
     frozen = 1'b1;
     wait_report(got);
     compare_report(got, order_free, what);
@@ -994,6 +1000,8 @@ module hpt_tb;
     hpt_report got;
     hpt_report want;
     link_send(epoch_beat());
+    foreach (choices[i])
+      choices[i].report_length = report_len;
     frozen = 1'b1;
     wait_report(got);
     matched = -1;
@@ -1172,6 +1180,7 @@ module hpt_tb;
           continue;
         trial = new(SLICES);
         trial.epoch = epoch;
+        trial.report_length = report_len;
         for (int i = candidate; i < candidate + int'(counted); i++)
           void'(trial.record(record_pages[i]));
         want = trial.report();
@@ -1186,6 +1195,7 @@ module hpt_tb;
                      estimate));
       trial = new(SLICES);
       trial.epoch = epoch;
+      trial.report_length = report_len;
       for (int i = estimate; i < estimate + int'(counted) && i < record_pages.size(); i++)
         void'(trial.record(record_pages[i]));
       show_difference(got, trial.report(), $sformatf("epoch %0d from record %0d", epoch, estimate));
@@ -1196,8 +1206,8 @@ module hpt_tb;
   // this epoch, each seen once, so its count is its error plus one.
   function automatic void check_stream_free(hpt_report got, int unsigned epoch, int first, int last);
     bit in_window;
-    if (got.count_field != REPORT_PAGES)
-      fail($sformatf("epoch %0d: %0d pages reported, expected %0d", epoch, got.count_field, REPORT_PAGES));
+    if (got.count_field != report_len)
+      fail($sformatf("epoch %0d: %0d pages reported, expected %0d", epoch, got.count_field, report_len));
     if (got.epoch != epoch)
       fail($sformatf("epoch %0d reported as %0d", epoch, got.epoch));
     foreach (got.pages[i]) begin
@@ -1212,7 +1222,17 @@ module hpt_tb;
     end
   endfunction
 
-  task automatic test_stream(bit capacity);
+  // Freeze of one report under the workload: D + 8 + 2N cycles, where the
+  // drain D is 14 or 15 at the full link rate. The drain cannot be seen at
+  // the ports, so the bench takes the freeze as the link time from the
+  // first dropped record to the first record counted after it. Records are
+  // 1.125 cycles apart and the FIFO's synchronizer can move one by a cycle,
+  // so a single freeze may read up to about 2.2 cycles off, and 3 is allowed.
+  localparam int FREEZE_DRAIN_MIN = 14;
+  localparam int FREEZE_DRAIN_MAX = 15;
+  localparam real FREEZE_TOLERANCE = 3.0;
+
+  task automatic test_stream(bit capacity, int unsigned length = 0);
     int unsigned epochs;
     hpt_report got;
     int unsigned stat_records;
@@ -1237,11 +1257,37 @@ module hpt_tb;
     string figure;
     real update_start_ns;
     real update_end_ns;
+    int unsigned length_arg;
+    bit measure_freeze;
+    int unsigned stat_freeze;
+    int unsigned last_freeze;
+    int unsigned first_dropped;
+    real freeze;
+    real freeze_sum;
+    int unsigned freeze_drops;
+    longint unsigned freeze_drop_sum;
+    int unsigned freezes;
+    real freeze_low;
+    real freeze_high;
 
     epochs = capacity ? 4 : 5;
     link_hold_allowed = capacity;
     consumer_mode = CONSUMER_READY;
     stream_base = rng.next();
+
+    // workload_N or +report_len=N: REPORT_LEN is set before the traffic and
+    // the figures carry its value
+    length_arg = length;
+    measure_freeze = !capacity && (length != 0 || $value$plusargs("report_len=%d", length_arg));
+    if (measure_freeze)
+      reg_write(REG_REPORT_LEN, length_arg);
+    freeze_low = FREEZE_DRAIN_MIN + 8 + 2 * report_len - FREEZE_TOLERANCE;
+    freeze_high = FREEZE_DRAIN_MAX + 8 + 2 * report_len + FREEZE_TOLERANCE;
+    last_freeze = 0;
+    freeze_sum = 0.0;
+    freeze_drop_sum = 0;
+    freezes = 0;
+
     epoch_len = 2000;
     reg_write(REG_EPOCH_LEN, 2000);
     reg_write(REG_CTRL, CTRL_TRACK | CTRL_TIMER);
@@ -1340,6 +1386,31 @@ module hpt_tb;
         lowest = estimate;
       end
       previous_last_ns = got.last_ns;
+
+      // Every record is counted or dropped in link order, so the counters
+      // place the freeze's drops in the record log. STAT_DROP_FREEZE is read
+      // once the freeze is over and before the next one starts.
+      if (measure_freeze && epoch < epochs) begin
+        core_wait(50);
+        inject.push_back(read_beat(REG_STAT_RECORDS + STAT_FREEZE));
+        stream_answer(stat_freeze, REG_STAT_RECORDS + STAT_FREEZE);
+        first_dropped = stat_records + last_freeze;
+        freeze_drops = stat_freeze - last_freeze;
+        last_freeze = stat_freeze;
+        if (freeze_drops == 0 || first_dropped + freeze_drops >= record_pages.size()) begin
+          fail($sformatf("freeze after epoch %0d: %0d drops from record %0d of %0d", epoch, freeze_drops,
+                         first_dropped, record_pages.size()));
+        end else begin
+          freeze = cycles_between(record_ns[first_dropped], record_ns[first_dropped + freeze_drops]);
+          $display("freeze after epoch %0d: %0.1f cycles, %0d records dropped", epoch, freeze, freeze_drops);
+          if (freeze < freeze_low || freeze > freeze_high)
+            fail($sformatf("freeze after epoch %0d took %0.1f cycles with REPORT_LEN %0d, expected %0.0f to %0.0f",
+                           epoch, freeze, report_len, freeze_low, freeze_high));
+          freeze_sum += freeze;
+          freeze_drop_sum += freeze_drops;
+          freezes++;
+        end
+      end
     end
     log_records = 1'b0;
 
@@ -1363,7 +1434,17 @@ module hpt_tb;
     figure = "records_per_kcycle";
     if (capacity)
       figure = "capacity_per_kcycle";
-    if (window_epochs > 0) begin
+
+    // A run with +report_len prints only figures named after the length, so
+    // the default run stays the one source of the release figures.
+    if (measure_freeze) begin
+      if (window_epochs > 0)
+        $display("FIGURE %s_%0d %0d", figure, report_len, (window_records * 1000) / (window_epochs * epoch_len));
+      if (freezes > 0) begin
+        $display("FIGURE freeze_cycles_%0d %0d", report_len, $rtoi(freeze_sum / freezes + 0.5));
+        $display("FIGURE freeze_drops_%0d %0d", report_len, (freeze_drop_sum + freezes / 2) / freezes);
+      end
+    end else if (window_epochs > 0) begin
       $display("FIGURE %s %0d", figure, (window_records * 1000) / (window_epochs * epoch_len));
       $display("FIGURE update_start_ns %0d", $rtoi(update_start_ns));
       $display("FIGURE update_end_ns %0d", $rtoi(update_end_ns));
@@ -2345,6 +2426,7 @@ module hpt_tb;
     case (index)
       REG_CTRL: return 32'h1;
       REG_STATUS: return (SLICES << 8) | 32'h4;
+      REG_REPORT_LEN: return REPORT_PAGES;
       REG_ID: return ID_VALUE;
       default: return 0;
     endcase
@@ -3432,6 +3514,606 @@ module hpt_tb;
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
+    model.report_length = report_len;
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
+  //--------------------------------------------------------------------------
+  // Report length (REPORT_LEN)
+
+  // Pages spread over the slices (or all in one), then paced repeats so
+  // that the counts differ. Each page has a set of its own, so every one
+  // is monitored and none is replaced.
+  task automatic fill_pages(int unsigned pages, int unsigned repeats, int slice = -1);
+    int unsigned list[$];
+    set_taken.delete();
+    for (int i = 0; i < int'(pages); i++) begin
+      list.push_back(lone_page(slice < 0 ? i % SLICES : slice));
+      send_record(list[i], rng.chance(50));
+    end
+    quiesce(40);
+    if (pages > 0)
+      for (int i = 0; i < int'(repeats); i++)
+        paced_record(list[rng.below(pages)]);
+    quiesce(40);
+  endtask
+
+  // Epoch end on a quiet link, with every beat of the report checked, tlast included.
+  task automatic end_epoch_logged(string what, output hpt_report got);
+    start_stream_log();
+    model.report_length = report_len;
+    add_report_words(model.report(), stream_want);
+    link_send(epoch_beat());
+    frozen = 1'b1;
+    wait_report(got);
+    compare_report(got, 1'b0, what);
+    model.close_epoch();
+    frozen = 1'b0;
+    log_stream = 1'b0;
+    compare_stream(what);
+  endtask
+
+  function automatic void check_page_field(hpt_report got, int unsigned expected, string what);
+    if (got != null && got.count_field != expected)
+      fail($sformatf("%s: header N %0d, expected %0d", what, got.count_field, expected));
+  endfunction
+
+  // Epoch end on an idle block with fresh pages right behind it at the full
+  // link rate. Records that meet the freeze are dropped and the rest count
+  // in the next epoch, so the freeze is the link time from the first
+  // record to the first one counted. STAT_DROP_FREEZE tells how many were
+  // dropped, and the next report shows whether the right ones were.
+  task automatic end_epoch_probe(int unsigned records, string what, output hpt_report got, output real freeze);
+    int unsigned pages[$];
+    int unsigned dropped;
+    int unsigned value;
+
+    for (int i = 0; i < int'(records); i++)
+      pages.push_back(fresh_page(i % SLICES));
+    start_stream_log();
+    model.report_length = report_len;
+    add_report_words(model.report(), stream_want);
+    record_pages.delete();
+    record_ns.delete();
+    log_records = 1'b1;
+    link_send(epoch_beat());
+    foreach (pages[i])
+      link_send(record_beat(pages[i], 1'b0));
+    log_records = 1'b0;
+    wait_report(got);
+    compare_report(got, 1'b0, what);
+    model.close_epoch();
+    quiesce(40);
+    log_stream = 1'b0;
+    compare_stream(what);
+
+    reg_read(REG_STAT_RECORDS + STAT_FREEZE, value);
+    dropped = value - expect_stat[STAT_FREEZE];
+    freeze = -1.0;
+    if (dropped == 0 || dropped >= records || record_pages.size() != records) begin
+      fail($sformatf("%s: %0d of %0d records behind the epoch end dropped", what, dropped, records));
+      dropped = (dropped > records) ? records : dropped;
+    end else begin
+      freeze = cycles_between(record_ns[0], record_ns[dropped]);
+    end
+    expect_stat[STAT_FREEZE] += dropped;
+    for (int i = int'(dropped); i < int'(records); i++)
+      note_record(pages[i], 1'b0);
+  endtask
+
+  // Each meaning of the value, with the freeze on an idle block, where the
+  // drain is one cycle: 9 + 2N.
+  localparam real IDLE_FREEZE_TOLERANCE = 2.0;
+
+  task automatic test_report_len_values();
+    int unsigned values[$];
+    int unsigned expected;
+    hpt_report got;
+    real freeze;
+    string what;
+
+    consumer_mode = CONSUMER_READY;
+    values = '{1, 2 + rng.below(62), 64, 0, 65, 127, 128, 32'hffff_ffff, 32'h0000_0100, 32'h8000_0003, 33};
+    foreach (values[i]) begin
+      what = $sformatf("REPORT_LEN written %08h", values[i]);
+      expected = (values[i] > 64) ? 64 : values[i];
+      reg_write(REG_REPORT_LEN, values[i]);
+      expect_reg(REG_REPORT_LEN, expected, 32'hffff_ffff, what);
+      fill_pages(96, 40);
+      end_epoch_probe(170, what, got, freeze);
+      check_page_field(got, expected, what);
+      $display("%s: N %0d, freeze %0.1f cycles, expected %0d", what, expected, freeze, 9 + 2 * expected);
+      if (freeze < 9.0 + 2.0 * expected - IDLE_FREEZE_TOLERANCE || freeze > 9.0 + 2.0 * expected + IDLE_FREEZE_TOLERANCE)
+        fail($sformatf("%s: freeze %0.1f cycles on an idle block, expected %0d", what, freeze, 9 + 2 * expected));
+      check_stats(what);
+    end
+    expect_reg(REG_EPOCH, model.epoch);
+  endtask
+
+  // Fewer monitored pages than REPORT_LEN, with a stalling consumer.
+  task automatic test_report_len_few();
+    int unsigned cases[$][3];
+    hpt_report got;
+    int unsigned expected;
+    string what;
+
+    // REPORT_LEN, pages, slice (4 for all slices)
+    cases = '{'{64, 10, 4}, '{40, 39, 4}, '{40, 40, 4}, '{40, 41, 4}, '{1, 0, 4}, '{0, 0, 4}, '{64, 0, 4},
+              '{64, 63, 4}, '{20, 5, rng.below(SLICES)}, '{2, 1, rng.below(SLICES)}, '{50, 3, 4}};
+    foreach (cases[i]) begin
+      what = $sformatf("REPORT_LEN %0d over %0d pages", cases[i][0], cases[i][1]);
+      consumer_mode = (i % 2 == 0) ? CONSUMER_RANDOM : CONSUMER_PATTERN;
+      ready_pattern = PATTERN_STALLS;
+      stall_left = 0;
+      reg_write(REG_REPORT_LEN, cases[i][0]);
+      fill_pages(cases[i][1], cases[i][1] / 2, cases[i][2] == 4 ? -1 : int'(cases[i][2]));
+      check_stats(what);
+      end_epoch_logged(what, got);
+      expected = (cases[i][1] < cases[i][0]) ? cases[i][1] : cases[i][0];
+      check_page_field(got, expected, what);
+    end
+    expect_reg(REG_EPOCH, model.epoch);
+  endtask
+
+  // Writes during a report and while an epoch closes leave that report alone.
+  task automatic test_report_len_busy();
+    hpt_report want;
+    hpt_report got;
+    int unsigned gaps[$];
+    int unsigned old_length;
+    string what;
+
+    // during a report held by the consumer; each read answers the value it met
+    what = "writes during a held report";
+    consumer_mode = CONSUMER_READY;
+    reg_write(REG_REPORT_LEN, 20);
+    fill_pages(100, 30);
+    consumer_mode = CONSUMER_HELD;
+    model.report_length = report_len;
+    want = model.report();
+    start_stream_log();
+    add_report_words(want, stream_want);
+    link_send(epoch_beat());
+    frozen = 1'b1;
+    wait_rpt_valid();
+    core_wait(8);
+    reg_write(REG_REPORT_LEN, 5);
+    queue_read(REG_REPORT_LEN, 5);
+    reg_write(REG_REPORT_LEN, 9);
+    queue_read(REG_REPORT_LEN, 9);
+    core_wait(40);
+    if (answers.size() != 0 || reports.size() != 0)
+      fail($sformatf("%s: the stream moved while held", what));
+    consumer_mode = CONSUMER_RANDOM;
+    wait_report(got);
+    compare_report(got, 1'b0, what);
+    check_page_field(got, 20, what);
+    model.close_epoch();
+    frozen = 1'b0;
+    collect_awaited(what);
+    log_stream = 1'b0;
+    compare_stream(what);
+    fill_pages(100, 30);
+    end_epoch_logged("first report after writes during a report", got);
+    check_page_field(got, 9, "first report after writes during a report");
+
+    // while the epoch closes: the write follows the epoch end by a few beats,
+    // behind records still in flight
+    consumer_mode = CONSUMER_READY;
+    gaps = '{0, 2, 5, 9, 14};
+    foreach (gaps[i]) begin
+      what = $sformatf("write %0d beats behind the epoch end", gaps[i]);
+      old_length = report_len;
+      fill_pages(80, 20);
+      for (int k = 0; k < 16; k++)
+        send_record(fresh_page(k % SLICES), rng.chance(50));
+      model.report_length = report_len;
+      want = model.report();
+      start_stream_log();
+      add_report_words(want, stream_want);
+      link_send(epoch_beat());
+      frozen = 1'b1;
+      if (gaps[i] > 0)
+        link_idle(gaps[i]);
+      reg_write(REG_REPORT_LEN, 3 + 11 * i);
+      wait_report(got);
+      compare_report(got, 1'b0, what);
+      check_page_field(got, old_length, what);
+      model.close_epoch();
+      frozen = 1'b0;
+      log_stream = 1'b0;
+      compare_stream(what);
+      expect_reg(REG_REPORT_LEN, 3 + 11 * i, 32'hffff_ffff, what);
+    end
+    fill_pages(80, 20);
+    end_epoch_logged("first report after writes while closing", got);
+    check_page_field(got, 3 + 11 * (gaps.size() - 1), "first report after writes while closing");
+    check_stats("after writes during reports");
+    expect_reg(REG_EPOCH, model.epoch);
+  endtask
+
+  // A write ahead of the epoch end applies to that report: by packet right
+  // behind the write, and by the timer when the write comes early enough.
+  //
+  // The bench cannot see when the timer ends the epoch, so the sweep
+  // counts core cycles from the time at which an idle epoch's header comes.
+  // A write sent 11 or 12 cycles ahead of it meets the epoch end in
+  // simulation. Writes from 22 cycles ahead must apply and writes from 3
+  // cycles ahead must not. In between either is allowed, but the outcome
+  // may switch only once.
+  localparam int TIMER_SURE_NEW = -22;
+  localparam int TIMER_SURE_OLD = -3;
+
+  task automatic test_report_len_ahead();
+    int offsets[$];
+    int unsigned values[$];
+    hpt_report got;
+    hpt_model old_model;
+    hpt_model new_model;
+    bit used_old;
+    bit used_new;
+    bit switched;
+    int offset;
+    int unsigned old_length;
+    int unsigned new_length;
+    real last_ns;
+    real idle_gap;
+    real target;
+    string what;
+
+    // write packet, then the epoch-end packet, behind records still in flight
+    consumer_mode = CONSUMER_RANDOM;
+    values = '{3, 64, 0, 10, 65, 7, 7};
+    foreach (values[i]) begin
+      what = $sformatf("REPORT_LEN %08h right ahead of the epoch end", values[i]);
+      fill_pages(80, 20);
+      for (int k = 0; k < 12; k++)
+        send_record(fresh_page(k % SLICES), rng.chance(50));
+      reg_write(REG_REPORT_LEN, values[i]);
+      end_epoch_logged(what, got);
+      check_page_field(got, report_len_value(values[i]), what);
+    end
+
+    // the timer's epoch end, swept across the write
+    consumer_mode = CONSUMER_READY;
+    reg_write(REG_EPOCH_LEN, 400);
+    reg_write(REG_CTRL, CTRL_TRACK | CTRL_TIMER);
+    wait_report(got, 1000);
+    model.report_length = report_len;
+    compare_report(got, 1'b0, "first timer epoch");
+    model.close_epoch();
+    last_ns = (got == null) ? $realtime : got.last_ns;
+    wait_report(got, 1000);
+    compare_report(got, 1'b0, "idle timer epoch");
+    model.close_epoch();
+    idle_gap = (got == null) ? 400.0 : cycles_between(last_ns, got.header_ns);
+    last_ns = (got == null) ? $realtime : got.last_ns;
+    $display("idle timer epoch: header %0.0f cycles after the last beat", idle_gap);
+
+    offsets = '{-40, -30, -22, -18, -16, -15, -14, -13, -12, -11, -10, -9, -8, -6, -3, 0, 4};
+    switched = 1'b0;
+    foreach (offsets[step]) begin
+      offset = offsets[step];
+      for (int i = 0; i < 60; i++)
+        send_record(fresh_page(i % SLICES), rng.chance(50));
+      old_length = report_len;
+      new_length = 1 + (step * 13) % 58;
+      if (new_length == old_length)
+        new_length++;
+      target = last_ns + (idle_gap + offset) * core_ns;
+      while ($realtime < target)
+        link_idle(1);
+      reg_write(REG_REPORT_LEN, new_length);
+      wait_report(got, 1000);
+      if (got == null)
+        break;
+
+      old_model = model.copy();
+      old_model.report_length = old_length;
+      new_model = model.copy();
+      new_model.report_length = new_length;
+      used_old = same_report(got, old_model.report());
+      used_new = same_report(got, new_model.report());
+      what = $sformatf("REPORT_LEN %0d to %0d, %0d cycles from the idle header time", old_length, new_length,
+                       offset);
+      $display("%s: N %0d", what, got.count_field);
+      if (!used_old && !used_new) begin
+        fail($sformatf("%s: report matches neither length", what));
+        show_difference(got, new_model.report(), what);
+      end else if (used_new && switched) begin
+        fail($sformatf("%s: a later write applied where an earlier one did not", what));
+      end else if (used_old && offset <= TIMER_SURE_NEW) begin
+        fail($sformatf("%s: a write well ahead of the timer missed its report", what));
+      end else if (used_new && offset >= TIMER_SURE_OLD) begin
+        fail($sformatf("%s: a write after the epoch closed changed its report", what));
+      end
+      if (used_old)
+        switched = 1'b1;
+      model.close_epoch();
+      last_ns = got.last_ns;
+    end
+    if (!switched)
+      fail("no write in the timer sweep came too late for its report");
+    reg_write(REG_CTRL, CTRL_TRACK);
+    core_wait(600);
+    while (reports.size() > 0) begin
+      got = reports.pop_front();
+      model.close_epoch();
+    end
+    reg_write(REG_EPOCH_LEN, 0);
+    check_stats("after the timer sweep");
+    expect_reg(REG_EPOCH, model.epoch);
+  endtask
+
+  // Read back of stored values, and what resets and other writes do to them.
+  task automatic test_report_len_readback();
+    int unsigned values[$];
+    int unsigned aliases[$];
+    int unsigned value;
+    hpt_report got;
+
+    consumer_mode = CONSUMER_READY;
+    expect_reg(REG_REPORT_LEN, 64, 32'hffff_ffff, "at reset");
+
+    for (int unsigned v = 0; v <= 72; v++)
+      values.push_back(v);
+    for (int b = 0; b < 32; b++) begin
+      values.push_back(32'h1 << b);
+      values.push_back(~(32'h1 << b));
+    end
+    for (int i = 0; i < 24; i++)
+      values.push_back(rng.next() >> rng.below(32));
+    foreach (values[i]) begin
+      reg_write(REG_REPORT_LEN, values[i]);
+      expect_reg(REG_REPORT_LEN, report_len_value(values[i]), 32'hffff_ffff, $sformatf("after writing %08h", values[i]));
+    end
+
+    // ignored packet fields
+    link_send({4'h2, 12'hfff, 8'h06, 8'hff, 32'h0000_0015});
+    note_write(REG_REPORT_LEN, 32'h15);
+    link_send({4'h3, 12'hfff, 8'h06, 40'hff_ffff_ffff});
+    collect_answer(REG_REPORT_LEN, value);
+    if (value != 32'h15)
+      fail($sformatf("REPORT_LEN write or read with ignored fields set: %08h", value));
+
+    // other indexes, STAT_CLEAR and the other registers leave it alone
+    aliases = '{8'h05, 8'h07, 8'h0e, 8'h16, 8'h26, 8'h46, 8'h86, 8'hc6};
+    foreach (aliases[i])
+      link_send(write_beat(aliases[i], 0));
+    reg_write(REG_STAT_CLEAR, 32'hffff_ffff);
+    reg_write(REG_CTRL, CTRL_TRACK);
+    reg_write(REG_EPOCH_LEN, 0);
+    expect_reg(REG_REPORT_LEN, 32'h15, 32'hffff_ffff, "after writes to other indexes");
+    foreach (aliases[i])
+      if (aliases[i] > 8'h0f)
+        expect_reg(aliases[i], 0, 32'hffff_ffff, "unused index");
+    for (int unsigned index = 0; index < 16; index++)
+      if (index != REG_REPORT_LEN && index != REG_STAT_CLEAR && index != REG_EPOCH)
+        expect_reg(index, reset_value(index), 32'hffff_ffff, "after REPORT_LEN writes");
+    check_stats("after REPORT_LEN writes");
+
+    // an ing reset keeps the value
+    pulse_reset(1'b0, 1'b1);
+    wait_resets_released();
+    wait_link_ready();
+    quiesce(20);
+    expect_reg(REG_REPORT_LEN, 32'h15, 32'hffff_ffff, "after an ing reset");
+    fill_pages(90, 30);
+    end_epoch_logged("after an ing reset", got);
+    check_page_field(got, 32'h15, "after an ing reset");
+
+    // a core reset brings back 64
+    pulse_reset(1'b1, 1'b0);
+    wait_link_closed();
+    wait_resets_released();
+    wait_link_ready();
+    quiesce(20);
+    reset_expectations();
+    expect_reg(REG_REPORT_LEN, 64, 32'hffff_ffff, "after a core reset");
+    fill_pages(90, 30);
+    end_epoch_logged("after a core reset", got);
+    check_page_field(got, 64, "after a core reset");
+    expect_reg(REG_EPOCH, model.epoch);
+  endtask
+
+  // Two epoch ends close together give one report, of the length taken with the first.
+  task automatic test_report_len_double();
+    int unsigned gaps[$];
+    hpt_report want;
+    hpt_report got;
+    int unsigned old_length;
+    string what;
+
+    consumer_mode = CONSUMER_READY;
+    gaps = '{0, 1, 3, 6, 10, 16};
+    reg_write(REG_REPORT_LEN, 12);
+    foreach (gaps[i]) begin
+      what = $sformatf("epoch ends %0d beats apart around a write", gaps[i] + 1);
+      old_length = report_len;
+      fill_pages(80, 20);
+      model.report_length = report_len;
+      want = model.report();
+      start_stream_log();
+      add_report_words(want, stream_want);
+      link_send(epoch_beat());
+      frozen = 1'b1;
+      reg_write(REG_REPORT_LEN, 4 + 9 * i);
+      if (gaps[i] > 0)
+        link_idle(gaps[i]);
+      link_send(epoch_beat());
+      wait_report(got);
+      compare_report(got, 1'b0, what);
+      check_page_field(got, old_length, what);
+      model.close_epoch();
+      frozen = 1'b0;
+      mark_headers();
+      expect_quiet_stream(300, what);
+      log_stream = 1'b0;
+      compare_stream(what);
+    end
+    fill_pages(80, 20);
+    end_epoch_logged("after epoch ends close together", got);
+    check_page_field(got, 4 + 9 * (gaps.size() - 1), "after epoch ends close together");
+
+    // a write and an epoch end while the consumer holds the report
+    what = "write and epoch end during a held report";
+    old_length = report_len;
+    fill_pages(80, 20);
+    consumer_mode = CONSUMER_HELD;
+    model.report_length = report_len;
+    want = model.report();
+    link_send(epoch_beat());
+    frozen = 1'b1;
+    wait_rpt_valid();
+    core_wait(8);
+    reg_write(REG_REPORT_LEN, 50);
+    link_send(epoch_beat());
+    core_wait(40);
+    consumer_mode = CONSUMER_RANDOM;
+    wait_report(got);
+    compare_report(got, 1'b0, what);
+    check_page_field(got, old_length, what);
+    model.close_epoch();
+    frozen = 1'b0;
+    mark_headers();
+    expect_quiet_stream(300, what);
+    fill_pages(80, 20);
+    end_epoch_logged("after a held report", got);
+    check_page_field(got, 50, "after a held report");
+    check_stats("epoch ends close together");
+    expect_reg(REG_EPOCH, model.epoch);
+  endtask
+
+  // The BIST clears the slices and sends no report; REPORT_LEN, written
+  // before and during the run, holds for the report after it.
+  task automatic test_report_len_bist();
+    int unsigned value;
+    int unsigned polls;
+    hpt_report got;
+
+    consumer_mode = CONSUMER_RANDOM;
+    reg_write(REG_REPORT_LEN, 6);
+    fill_pages(60, 20);
+    reg_write(REG_CTRL, 0);
+    quiesce(20);
+    reg_write(REG_BIST_CTRL, 1);
+    expect_reg(REG_BIST_CTRL, 32'h1, 32'h7, "BIST running");
+    reg_write(REG_REPORT_LEN, 3);
+    expect_reg(REG_REPORT_LEN, 3, 32'hffff_ffff, "written during the BIST");
+    mark_headers();
+    link_send(epoch_beat());
+    value = 1;
+    polls = 0;
+    while ((value & 32'h1) && polls < 100) begin
+      core_wait(40);
+      reg_read(REG_BIST_CTRL, value);
+      polls++;
+    end
+    if ((value & 32'h7) != 32'h2)
+      fail($sformatf("BIST_CTRL %08h at the end of the run", value));
+    expect_quiet_stream(300, "after an epoch end during the BIST");
+    model.clear_slices();
+    expect_reg(REG_REPORT_LEN, 3, 32'hffff_ffff, "after the BIST");
+    check_stats("after the BIST");
+
+    reg_write(REG_CTRL, CTRL_TRACK);
+    fill_pages(40, 20);
+    end_epoch_logged("first report after the BIST", got);
+    check_page_field(got, 3, "first report after the BIST");
+    reg_write(REG_REPORT_LEN, 0);
+    fill_pages(40, 10);
+    end_epoch_logged("header alone after the BIST", got);
+    check_page_field(got, 0, "header alone after the BIST");
+    reg_write(REG_REPORT_LEN, 64);
+    fill_pages(100, 30);
+    end_epoch_logged("full report after the BIST", got);
+    check_page_field(got, 64, "full report after the BIST");
+    expect_reg(REG_EPOCH, model.epoch);
+  endtask
+
   //--------------------------------------------------------------------------
 
   task automatic finish_run();
@@ -3492,7 +4174,7 @@ module hpt_tb;
       case (tests[i])
         "reset": watchdog_cycles += 80000;
         "random": watchdog_cycles += $test$plusargs("long") ? 80000 : 50000;
-        "epoch", "workload", "capacity": watchdog_cycles += 50000;
+        "epoch", "workload", "workload_64", "workload_16", "capacity": watchdog_cycles += 50000;
         default: watchdog_cycles += 25000;
       endcase
     watchdog_us = watchdog_cycles * core_ns / 1000.0;
@@ -3524,6 +4206,8 @@ module hpt_tb;
   task automatic run_test(string name);
     case (name)
       "workload": test_stream(1'b0);
+      "workload_64": test_stream(1'b0, 64);
+      "workload_16": test_stream(1'b0, 16);
       "capacity": test_stream(1'b1);
       "random": test_random();
       "repeat": test_repeat();
@@ -3539,6 +4223,15 @@ module hpt_tb;
       "spaced_reads": test_spaced_reads();
       "slice_drop": test_slice_drop();
       "epoch_edge": test_epoch_edge();
+      "walk_pace": test_walk_pace();
+      "new_head": test_new_head();
+      "report_len_values": test_report_len_values();
+      "report_len_few": test_report_len_few();
+      "report_len_busy": test_report_len_busy();
+      "report_len_ahead": test_report_len_ahead();
+      "report_len_readback": test_report_len_readback();
+      "report_len_double": test_report_len_double();
+      "report_len_bist": test_report_len_bist();
       default: fail($sformatf("no test named %s", name));
     endcase
   endtask
