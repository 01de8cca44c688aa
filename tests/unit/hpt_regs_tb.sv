// hpt_regs unit testbench
`timescale 1ns/1ps
module hpt_regs_tb;
  import hpt_pkg::*;

  parameter int SLICES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial forever #0.5555 clk = ~clk;

  logic                   reg_write;
  logic                   reg_read;
  logic [7:0]             reg_addr;
  logic [31:0]            reg_wdata;
  logic                   read_ready;
  logic                   read_popped = 1'b0;
  logic                   answer_valid;
  logic [39:0]            answer_data;
  logic                   answer_ready = 1'b1;
  logic                   track_enable;
  logic [1:0]             track_filter;
  logic                   epoch_end;
  logic                   report_busy = 1'b0;
  logic                   report_done = 1'b0;
  logic [31:0]            epoch_number;
  logic                   ingress_idle = 1'b1;
  logic                   drop_queue = 1'b0;
  logic                   drop_hold = 1'b0;
  logic                   drop_freeze = 1'b0;
  logic                   drop_format = 1'b0;
  logic [SLICES-1:0]      retire = '0;
  logic [SLICES-1:0]      evict = '0;
  logic                   bist_start;
  logic                   bist_active = 1'b0;
  logic                   bist_done = 1'b0;
  logic [SLICES-1:0][2:0] bist_fail = '0;

  hpt_regs #(.SLICES(SLICES)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(1'b0),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .read_popped(read_popped),
    .read_ready(read_ready),
    .answer_valid(answer_valid),
    .answer_data(answer_data),
    .answer_ready(answer_ready),
    .track_enable(track_enable),
    .track_filter(track_filter),
    .epoch_end(epoch_end),
    .report_busy(report_busy),
    .report_done(report_done),
    .epoch_number(epoch_number),
    .ingress_idle(ingress_idle),
    .drop_queue(drop_queue),
    .drop_hold(drop_hold),
    .drop_freeze(drop_freeze),
    .drop_format(drop_format),
    .retire(retire),
    .evict(evict),
    .bist_start(bist_start),
    .bist_active(bist_active),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("FAIL %0t: %s", $time, what);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------
  // register model, updated with the values before each edge

  logic [31:0] m_ctrl;
  logic [31:0] m_length;
  logic [31:0] m_epoch;
  logic [31:0] m_stats[6];
  logic        m_finished;
  logic        m_rejected;
  logic [31:0] m_failed;
  logic        m_start;
  logic [39:0] expect_q[$];
  int          starts = 0;
  int          rejects = 0;

  function automatic logic [31:0] model_value(input logic [7:0] addr);
    case (addr)
      REG_CTRL:             return m_ctrl;
      REG_EPOCH_LEN:        return m_length;
      REG_STATUS:           return {20'b0, 4'(SLICES), 5'b0, ingress_idle, bist_active, report_busy};
      REG_EPOCH:            return m_epoch;
      REG_BIST_CTRL:        return {28'b0, m_rejected, m_finished && m_failed != 0, m_finished, bist_active};
      REG_BIST_FAIL:        return m_failed;
      REG_ID:               return BLOCK_ID;
      REG_STAT_RECORDS:     return m_stats[0];
      REG_STAT_DROP_QUEUE:  return m_stats[1];
      REG_STAT_DROP_HOLD:   return m_stats[2];
      REG_STAT_DROP_FREEZE: return m_stats[3];
      REG_STAT_DROP_FORMAT: return m_stats[4];
      REG_STAT_EVICT:       return m_stats[5];
      default:              return '0;
    endcase
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      m_ctrl = 32'h1;
      m_length = '0;
      m_epoch = '0;
      foreach (m_stats[i])
        m_stats[i] = '0;
      m_finished = 1'b0;
      m_rejected = 1'b0;
      m_failed = '0;
      m_start = 1'b0;
      expect_q.delete();
    end else begin
      logic accept;
      if (bist_start !== m_start)
        fail($sformatf("bist_start %b, model %b", bist_start, m_start));
      if (track_enable !== m_ctrl[0] || track_filter !== m_ctrl[2:1])
        fail("control outputs differ from CTRL");
      if (epoch_number !== m_epoch)
        fail("epoch_number differs from EPOCH");

      if (reg_read)
        expect_q.push_back({reg_addr, model_value(reg_addr)});

      accept = reg_write && reg_addr == REG_BIST_CTRL && reg_wdata[0] && !m_ctrl[0] && ingress_idle
               && !report_busy && !bist_active && !m_start;
      if (m_start)
        m_failed = '0;
      else
        m_failed = m_failed | 32'(bist_fail);
      if (accept) begin
        m_finished = 1'b0;
        m_rejected = 1'b0;
        starts++;
      end else begin
        if (bist_done)
          m_finished = 1'b1;
        if (reg_write && reg_addr == REG_BIST_CTRL && reg_wdata[0]) begin
          m_rejected = 1'b1;
          rejects++;
        end
      end
      m_start = accept;

      if (reg_write && reg_addr == REG_CTRL)
        m_ctrl = {28'b0, reg_wdata[3:0]};
      if (reg_write && reg_addr == REG_EPOCH_LEN)
        m_length = reg_wdata;
      if (report_done)
        m_epoch++;

      if (reg_write && reg_addr == REG_STAT_CLEAR) begin
        foreach (m_stats[i])
          m_stats[i] = '0;
      end else begin
        m_stats[0] += 32'($countones(retire));
        m_stats[1] += 32'(drop_queue);
        m_stats[2] += 32'(drop_hold);
        m_stats[3] += 32'(drop_freeze);
        m_stats[4] += 32'(drop_format);
        m_stats[5] += 32'($countones(evict));
      end
    end
  end

  // answers
  int answers = 0;
  int answer_ready_percent = 100;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && answer_valid && answer_ready) begin
      answers++;
      if (expect_q.size() == 0)
        fail("answer without a read");
      else if (answer_data !== expect_q[0])
        fail($sformatf("answer %h, expected %h", answer_data, expect_q[0]));
      if (expect_q.size() > 0)
        void'(expect_q.pop_front());
    end
  end

  always @(negedge clk)
    answer_ready <= $urandom_range(99) < answer_ready_percent;

  // ---------------------------------------------------------------------
  // packet source: a read leaves the queue only while read_ready is high and
  // shows on reg_read one cycle later, as in the ingress

  typedef struct {
    bit          write;
    logic [7:0]  addr;
    logic [31:0] data;
  } access_t;

  access_t packet_q[$];
  access_t staged;
  bit      staged_valid = 1'b0;
  bit      read_stalled_seen = 1'b0;

  // the read to be taken at the next edge is chosen at the falling edge, and
  // shown to the DUT on read_popped, as the ingress shows its pop

  always @(negedge clk)
    read_popped = rst_n === 1'b1 && packet_q.size() > 0 && !packet_q[0].write && read_ready;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      staged_valid <= 1'b0;
    end else if (packet_q.size() > 0 && (packet_q[0].write || read_popped)) begin
      staged <= packet_q[0];
      staged_valid <= 1'b1;
      void'(packet_q.pop_front());
    end else begin
      staged_valid <= 1'b0;
      if (packet_q.size() > 0)
        read_stalled_seen = 1'b1;
    end
  end

  assign reg_write = staged_valid && staged.write;
  assign reg_read = staged_valid && !staged.write;
  assign reg_addr = staged.addr;
  assign reg_wdata = staged.data;

  task automatic write(input logic [7:0] addr, input logic [31:0] data);
    packet_q.push_back('{1'b1, addr, data});
  endtask

  task automatic read(input logic [7:0] addr);
    packet_q.push_back('{1'b0, addr, 32'($urandom)});
  endtask

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic settle();
    int guard = 0;
    while ((packet_q.size() > 0 || staged_valid || expect_q.size() > 0) && guard < 5000) begin
      @(posedge clk);
      guard++;
    end
    cycles(3);
    if (guard >= 5000)
      fail("reads were not answered");
  endtask

  task automatic read_all();
    for (int a = 0; a < 18; a++)
      read(8'(a));
    read(8'hFF);
    read(8'h80);
  endtask

  // ---------------------------------------------------------------------
  // events, a report sequence answering the timer, and a BIST stand-in

  bit events_on = 1'b0;
  bit reports_on = 1'b0;
  int report_length = 20;
  int epoch_ends = 0;
  int last_epoch_end = 0;
  int cycle = 0;
  int busy_fell = 0;
  int timer_checked = 0;
  int expect_period = 0;

  always @(negedge clk) begin
    drop_queue <= events_on && $urandom_range(3) == 0;
    drop_hold <= events_on && $urandom_range(3) == 0;
    drop_freeze <= events_on && $urandom_range(3) == 0;
    drop_format <= events_on && $urandom_range(5) == 0;
    retire <= events_on ? SLICES'($urandom) : '0;
    evict <= events_on ? SLICES'($urandom) : '0;
  end

  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1 && epoch_end) begin
      epoch_ends++;
      if (report_busy)
        fail("epoch_end while a report is running");
      if (expect_period != 0 && last_epoch_end != 0) begin
        int since;
        since = cycle - (busy_fell > last_epoch_end ? busy_fell : last_epoch_end);
        if (since != expect_period)
          fail($sformatf("epoch_end after %0d cycles, length %0d", since, expect_period));
        timer_checked++;
      end
      last_epoch_end = cycle;
    end
  end

  initial forever begin
    @(negedge clk);
    if (reports_on && epoch_end) begin
      repeat (2) @(negedge clk);
      report_busy = 1'b1;
      repeat (report_length) @(negedge clk);
      report_done = 1'b1;
      @(negedge clk);
      report_done = 1'b0;
      report_busy = 1'b0;
      busy_fell = cycle + 1;
    end
  end

  bit bist_fail_on = 1'b0;

  // the stand-in collars keep their fail bits until the next start
  initial forever begin
    @(negedge clk);
    if (bist_start) begin
      @(negedge clk);
      bist_fail = '0;
      bist_active = 1'b1;
      repeat (30) begin
        @(negedge clk);
        if (bist_fail_on && $urandom_range(9) == 0)
          bist_fail = bist_fail | (SLICES*3)'(1) << $urandom_range(SLICES * 3 - 1);
      end
      bist_active = 1'b0;
      bist_done = 1'b1;
      @(negedge clk);
      bist_done = 1'b0;
    end
  end

  // ---------------------------------------------------------------------

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    cycles(4);
    @(negedge clk);
    rst_n = 1'b1;

    // reset values and every index
    read_all();
    settle();

    // writes to every index, then reads
    for (int a = 0; a < 18; a++)
      write(8'(a), 32'($urandom));
    write(REG_CTRL, 32'h1);
    read_all();
    settle();

    // statistics under random events, a clear among them, and reads with
    // the answer queue stalled so that read_ready holds the source
    events_on = 1'b1;
    answer_ready_percent = 10;
    for (int i = 0; i < 300; i++) begin
      if ($urandom_range(9) == 0)
        write(REG_STAT_CLEAR, 32'($urandom));
      read(8'($urandom_range(REG_STAT_EVICT, REG_STAT_RECORDS)));
    end
    settle();
    events_on = 1'b0;
    answer_ready_percent = 100;
    if (!read_stalled_seen)
      fail("read_ready never held a read");
    read_all();
    settle();

    // epoch timer: free running, then with reports in between
    write(REG_EPOCH_LEN, 32'd37);
    write(REG_CTRL, 32'b1001);
    cycles(10);
    expect_period = 37;
    cycles(400);
    reports_on = 1'b1;
    cycles(600);
    write(REG_CTRL, 32'b0001);
    cycles(5);
    expect_period = 0;
    reports_on = 1'b0;
    cycles(80);
    if (timer_checked < 15)
      fail($sformatf("only %0d epoch ends were timed", timer_checked));
    write(REG_CTRL, 32'b1000);
    cycles(5);
    epoch_ends = 0;
    cycles(100);
    if (epoch_ends != 0)
      fail("timer ran with tracking disabled");
    write(REG_CTRL, 32'b1001);
    write(REG_EPOCH_LEN, 32'd0);
    cycles(5);
    epoch_ends = 0;
    cycles(100);
    if (epoch_ends != 0)
      fail("timer ran with EPOCH_LEN 0");
    read_all();
    settle();

    // BIST: rejected while tracking, accepted when idle, rejected while it runs
    bist_fail_on = 1'b1;
    starts = 0;
    rejects = 0;
    write(REG_BIST_CTRL, 32'h1);
    read(REG_BIST_CTRL);
    write(REG_CTRL, 32'h0);
    write(REG_BIST_CTRL, 32'h1);
    write(REG_BIST_CTRL, 32'h1);
    read(REG_BIST_CTRL);
    settle();
    cycles(40);
    read(REG_BIST_CTRL);
    read(REG_BIST_FAIL);
    write(REG_BIST_CTRL, 32'h1);
    settle();
    cycles(40);
    read(REG_BIST_CTRL);
    read(REG_BIST_FAIL);
    @(negedge clk);
    ingress_idle = 1'b0;
    write(REG_BIST_CTRL, 32'h1);
    read(REG_BIST_CTRL);
    settle();
    @(negedge clk);
    ingress_idle = 1'b1;
    report_busy = 1'b1;
    write(REG_BIST_CTRL, 32'h1);
    write(REG_BIST_CTRL, 32'h0);
    read(REG_BIST_CTRL);
    read(REG_STATUS);
    settle();
    @(negedge clk);
    report_busy = 1'b0;
    if (starts != 2 || rejects < 4)
      fail($sformatf("%0d BIST starts and %0d rejects", starts, rejects));

    // reset in the middle of reads
    read_all();
    cycles(3);
    @(negedge clk);
    rst_n = 1'b0;
    cycles(3);
    @(negedge clk);
    rst_n = 1'b1;
    packet_q.delete();
    read_all();
    settle();

    $display("%0d answers, %0d epoch ends timed, %0d BIST starts, %0d rejects", answers, timer_checked, starts, rejects);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
