// hpt_ingress unit testbench
`timescale 1ns/1ps
module hpt_ingress_tb;
  import hpt_pkg::*;

  parameter int SLICES = 4;
  localparam int SLICE_W = SLICES > 2 ? 2 : 1;

  // clocks and resets, wired as in hpt_top
  logic ing_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ing_pin_n = 1'b0;
  logic core_pin_n = 1'b0;
  logic core_rst_n;
  logic ing_rst_n;
  logic link_open;
  logic fifo_write_rst_n;
  logic fifo_read_rst_n;
  logic stream_open;

  hpt_reset_ctrl u_reset (
    .core_clk(core_clk),
    .core_rst_n(core_pin_n),
    .ing_clk(ing_clk),
    .ing_rst_n(ing_pin_n),
    .scan_mode(1'b0),
    .ing_rst_sync_n(ing_rst_n),
    .link_open(link_open),
    .fifo_write_rst_n(fifo_write_rst_n),
    .core_rst_sync_n(core_rst_n),
    .stream_open(stream_open),
    .fifo_read_rst_n(fifo_read_rst_n)
  );

  initial begin
    #($urandom_range(0, 1000) * 0.001);
    forever #0.625 ing_clk = ~ing_clk;
  end

  initial forever #0.5555 core_clk = ~core_clk;

  // DUT
  logic                          link_valid = 1'b0;
  logic [63:0]                   link_data = '0;
  logic                          link_ready;
  logic                          reg_write;
  logic                          reg_read;
  logic [7:0]                    reg_addr;
  logic [31:0]                   reg_wdata;
  logic                          read_ready = 1'b1;
  logic                          epoch_end;
  logic [1:0]                    track_filter = 2'd0;
  logic                          freeze = 1'b0;
  logic [SLICES-1:0]             new_valid;
  logic [SLICES-1:0][PAGE_W-1:0] new_page;
  logic [SLICES-1:0]             rep_valid;
  logic [SLICES-1:0][PAGE_W-1:0] rep_page;
  logic [SLICES-1:0]             retire = '0;
  logic                          drop_queue;
  logic                          drop_hold;
  logic                          drop_freeze;
  logic                          drop_format;
  logic                          idle;

  hpt_ingress #(.SLICES(SLICES)) dut (
    .ing_clk(ing_clk),
    .ing_rst_n(ing_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .link_open(link_open),
    .fifo_write_rst_n(fifo_write_rst_n),
    .fifo_read_rst_n(fifo_read_rst_n),
    .scan_mode(1'b0),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_ready(link_ready),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .read_ready(read_ready),
    .read_popped(),
    .epoch_end(epoch_end),
    .track_filter(track_filter),
    .freeze(freeze),
    .new_valid(new_valid),
    .new_page(new_page),
    .rep_valid(rep_valid),
    .rep_page(rep_page),
    .retire(retire),
    .drop_queue(drop_queue),
    .drop_hold(drop_hold),
    .drop_freeze(drop_freeze),
    .drop_format(drop_format),
    .idle(idle)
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

  function automatic int slice_of(input logic [PAGE_W-1:0] page);
    int digits = 0;
    if (SLICES == 3) begin
      for (int d = 0; d < PAGE_W / 2; d++)
        digits += int'(page[2*d +: 2]);
      return digits % 3;
    end
    return int'(page) % SLICES;
  endfunction

  function automatic bit wanted(input logic [1:0] filter, input logic write);
    if (filter == 2'd1)
      return !write;
    if (filter == 2'd2)
      return write;
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------
  // link driver and beat scoreboard

  typedef struct {
    logic [63:0] beat;
    bit          may_be_lost;
  } sent_t;

  logic [63:0] send_q[$];
  sent_t       sent_q[$];
  int          gap_percent = 0;
  int          transfers = 0;
  int          ready_low_cycles = 0;
  bit          watch_ready = 1'b0;

  always @(posedge ing_clk) begin
    if (link_valid && link_ready) begin
      sent_q.push_back('{link_data, 1'b0});
      void'(send_q.pop_front());
      transfers++;
    end
    if (watch_ready && !link_ready)
      ready_low_cycles++;
    // a beat stays offered until it is taken
    if (link_valid && !link_ready)
      link_valid <= 1'b1;
    else if (send_q.size() > 0 && $urandom_range(99) >= gap_percent) begin
      link_valid <= 1'b1;
      link_data <= send_q[0];
    end else begin
      link_valid <= 1'b0;
    end
  end

  function automatic bit beat_matches(input logic [63:0] beat);
    logic [3:0] kind = beat[63:60];
    bit ok;
    ok = dut.stage_data == beat[31:0] && dut.stage_addr == beat[47:40];
    case (kind)
      PKT_ACCESS:    return ok && dut.stage_access;
      PKT_REG_WRITE: return ok && reg_write;
      PKT_REG_READ:  return ok && reg_read;
      PKT_EPOCH_END: return ok && epoch_end;
      default:       return ok && dut.stage_bad;
    endcase
  endfunction

  int popped_access = 0;
  int popped_filtered = 0;
  int popped_format = 0;
  int popped_epoch = 0;
  int popped_reads = 0;
  int popped_writes = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && (dut.stage_access || reg_write || reg_read || epoch_end || dut.stage_bad)) begin
      if ($countones({dut.stage_access, reg_write, reg_read, epoch_end, dut.stage_bad}) != 1)
        fail("decode stage holds more than one packet kind");
      while (sent_q.size() > 0 && sent_q[0].may_be_lost && !beat_matches(sent_q[0].beat))
        void'(sent_q.pop_front());
      if (sent_q.size() == 0)
        fail("packet decoded that was never sent");
      else if (!beat_matches(sent_q[0].beat))
        fail($sformatf("decoded packet differs from link beat %h", sent_q[0].beat));
      else
        void'(sent_q.pop_front());
      if (dut.stage_access) begin
        popped_access++;
        if (!wanted(track_filter, dut.stage_data[28]))
          popped_filtered++;
      end
      popped_format += int'(dut.stage_bad);
      popped_epoch += int'(epoch_end);
      popped_reads += int'(reg_read);
      popped_writes += int'(reg_write);
    end
  end

  // ---------------------------------------------------------------------
  // slice models: accept from both crossbar inputs, finish in order

  // queues for four slices whatever SLICES is, because Verilator mishandles
  // an array of queues of three
  int unsigned slice_q[4][$];
  int          busy[SLICES];
  int          latency_min = 2;
  int          latency_max = 5;
  int          retired = 0;
  int          both_in_one = 0;

  function automatic bit in_any_slice(input int unsigned page);
    for (int s = 0; s < SLICES; s++)
      foreach (slice_q[s, i])
        if (slice_q[s][i] == page)
          return 1'b1;
    return 1'b0;
  endfunction

  task automatic slice_accept(input int s, input int unsigned page);
    if (in_any_slice(page))
      fail($sformatf("page %h reaches slice %0d while an update of it is in flight", page, s));
    if (slice_of(page) != s)
      fail($sformatf("page %h sent to slice %0d", page, s));
    slice_q[s].push_back(page);
    if (slice_q[s].size() > INFLIGHT_MAX)
      fail($sformatf("slice %0d has %0d records in flight", s, slice_q[s].size()));
  endtask

  always @(posedge core_clk) begin
    logic [SLICES-1:0] finish;
    finish = '0;
    if (core_rst_n !== 1'b1) begin
      for (int s = 0; s < SLICES; s++) begin
        slice_q[s].delete();
        busy[s] = 0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        // a replay goes ahead of a new record that comes with it
        both_in_one += int'(new_valid[s] && rep_valid[s]);
        if (rep_valid[s])
          slice_accept(s, rep_page[s]);
        if (new_valid[s])
          slice_accept(s, new_page[s]);
        if (busy[s] > 0) begin
          busy[s]--;
          if (busy[s] == 0) begin
            finish[s] = 1'b1;
            void'(slice_q[s].pop_front());
            retired++;
          end
        end else if (slice_q[s].size() > 0) begin
          busy[s] = $urandom_range(latency_max, latency_min);
        end
      end
    end
    retire <= finish;
  end

  // ---------------------------------------------------------------------
  // model of the decode stage onward

  int unsigned table_q[4][$];      // four, as slice_q
  int unsigned hold_q[$];

  bit [SLICES-1:0] exp_new_valid;
  int unsigned     exp_new_page;
  bit [SLICES-1:0] exp_rep_valid;
  int unsigned     exp_rep_page;
  bit              exp_drop_queue;
  bit              exp_drop_hold;
  bit              exp_drop_freeze;
  bit              exp_drop_format;
  int              drops_queue = 0;
  int              drops_hold = 0;
  int              drops_freeze = 0;
  int              replays = 0;
  int              holds = 0;

  function automatic bit in_table(input int unsigned page);
    int s = slice_of(page);
    foreach (table_q[s, i])
      if (table_q[s][i] == page)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit in_hold(input int unsigned page);
    foreach (hold_q[i])
      if (hold_q[i] == page)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic model_reset();
    for (int s = 0; s < SLICES; s++) begin
      table_q[s].delete();
    end
    hold_q.delete();
    exp_new_valid = '0;
    exp_rep_valid = '0;
    exp_drop_queue = 1'b0;
    exp_drop_hold = 1'b0;
    exp_drop_freeze = 1'b0;
    exp_drop_format = 1'b0;
  endtask

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      model_reset();
    end else begin
      int          replay_index;
      int          replay_slice;
      int unsigned page;
      int          slice;
      bit          live;
      bit          replay_go;
      bit          new_go;
      bit          expect_idle;

      // outputs registered at the last edge
      if (new_valid !== exp_new_valid || rep_valid !== exp_rep_valid)
        fail($sformatf("crossbar valid new %b rep %b, model new %b rep %b", new_valid, rep_valid, exp_new_valid, exp_rep_valid));
      for (int s = 0; s < SLICES; s++) begin
        if (exp_new_valid[s] && new_page[s] != exp_new_page)
          fail($sformatf("new page %h to slice %0d, model %h", new_page[s], s, exp_new_page));
        if (exp_rep_valid[s] && rep_page[s] != exp_rep_page)
          fail($sformatf("replay page %h to slice %0d, model %h", rep_page[s], s, exp_rep_page));
      end
      if ({drop_queue, drop_hold, drop_freeze, drop_format} !== {exp_drop_queue, exp_drop_hold, exp_drop_freeze, exp_drop_format})
        fail($sformatf("drops %b, model %b", {drop_queue, drop_hold, drop_freeze, drop_format},
                       {exp_drop_queue, exp_drop_hold, exp_drop_freeze, exp_drop_format}));
      // a record that freeze or the filter drops holds nothing up
      expect_idle = !dut.live && hold_q.size() == 0;
      for (int s = 0; s < SLICES; s++)
        if (table_q[s].size() != 0)
          expect_idle = 1'b0;
      if (idle !== expect_idle)
        fail($sformatf("idle %b, model %b", idle, expect_idle));

      // the hold buffer holds the model's records
      begin
        int unsigned held_pages[$];
        int unsigned model_pages[$];
        held_pages.delete();
        for (int i = 0; i < 16; i++)
          if (dut.hold_valid[i])
            held_pages.push_back(int'(dut.hold_page[i]));
        model_pages = hold_q;
        held_pages.sort();
        model_pages.sort();
        if (held_pages != model_pages)
          fail($sformatf("hold buffer %p, model %p", held_pages, model_pages));
      end

      // oldest eligible held record
      replay_index = -1;
      foreach (hold_q[i]) begin
        bit older_same;
        older_same = 1'b0;
        for (int j = 0; j < i; j++)
          if (hold_q[j] == hold_q[i])
            older_same = 1'b1;
        if (!older_same && !in_table(hold_q[i])) begin
          replay_index = i;
          break;
        end
      end

      page = int'(dut.stage_data[PAGE_W-1:0]);
      slice = slice_of(page);
      live = dut.stage_access && wanted(track_filter, dut.stage_data[28]) && !freeze;

      replay_go = 1'b0;
      replay_slice = 0;
      if (replay_index >= 0) begin
        replay_slice = slice_of(hold_q[replay_index]);
        replay_go = table_q[replay_slice].size() < INFLIGHT_MAX
                 && !(table_q[replay_slice].size() == INFLIGHT_MAX - 1 && live && slice == replay_slice);
      end

      exp_new_valid = '0;
      exp_rep_valid = '0;
      exp_drop_queue = 1'b0;
      exp_drop_hold = 1'b0;
      exp_drop_freeze = dut.stage_access && wanted(track_filter, dut.stage_data[28]) && freeze;
      exp_drop_format = dut.stage_bad;
      new_go = 1'b0;
      drops_freeze += int'(exp_drop_freeze);

      if (live) begin
        if (in_table(page) || in_hold(page)) begin
          if (hold_q.size() == 16) begin
            exp_drop_hold = 1'b1;
            drops_hold++;
          end
        end else if (table_q[slice].size() == INFLIGHT_MAX) begin
          exp_drop_queue = 1'b1;
          drops_queue++;
        end else begin
          new_go = 1'b1;
        end
      end

      // retires, then the replay into the tail slot and the new record after it
      for (int s = 0; s < SLICES; s++)
        if (retire[s])
          void'(table_q[s].pop_front());

      if (replay_go) begin
        exp_rep_valid[replay_slice] = 1'b1;
        exp_rep_page = hold_q[replay_index];
        table_q[replay_slice].push_back(hold_q[replay_index]);
        hold_q.delete(replay_index);
        replays++;
      end
      if (new_go) begin
        exp_new_valid[slice] = 1'b1;
        exp_new_page = page;
        table_q[slice].push_back(page);
      end
      if (live && !exp_drop_hold && !new_go && !exp_drop_queue) begin
        hold_q.push_back(page);
        holds++;
      end
    end
  end

  // ---------------------------------------------------------------------
  // stimulus

  logic [7:0] sequence_tag = '0;

  function automatic logic [63:0] access_beat(input int unsigned page, input bit write);
    sequence_tag++;
    return {PKT_ACCESS, 12'b0, sequence_tag, 11'b0, write, 28'(page)};
  endfunction

  function automatic logic [63:0] random_beat(input int pool_base, input int pool_size);
    int pick = $urandom_range(99);
    sequence_tag++;
    if (pick < 85)
      return access_beat(pool_base + $urandom_range(pool_size - 1), $urandom_range(1));
    if (pick < 90)
      return {PKT_REG_WRITE, 12'b0, 8'($urandom), 8'b0, 32'($urandom)};
    if (pick < 94)
      return {PKT_REG_READ, 12'b0, 8'($urandom), 8'b0, 32'($urandom)};
    if (pick < 96)
      return {PKT_EPOCH_END, 12'b0, sequence_tag, 40'b0};
    return {4'($urandom_range(15, 5)), 12'b0, sequence_tag, 8'b0, 32'($urandom)};
  endfunction

  task automatic core_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  function automatic int waiting_beats();
    int n = 0;
    foreach (sent_q[i])
      if (!sent_q[i].may_be_lost)
        n++;
    return n;
  endfunction

  task automatic drain();
    int guard = 0;
    while ((send_q.size() > 0 || waiting_beats() > 0 || !idle) && guard < 20000) begin
      @(posedge core_clk);
      guard++;
    end
    core_cycles(40);
    if (!idle || send_q.size() > 0 || waiting_beats() > 0)
      fail("traffic did not drain");
    sent_q.delete();
  endtask

  task automatic mark_lost();
    foreach (sent_q[i])
      sent_q[i].may_be_lost = 1'b1;
  endtask

  task automatic check_conservation(input string phase);
    if (popped_access != retired + drops_queue + drops_hold + drops_freeze + popped_filtered)
      fail($sformatf("%s: %0d records, %0d retired, drops %0d/%0d/%0d, %0d filtered", phase, popped_access,
                     retired, drops_queue, drops_hold, drops_freeze, popped_filtered));
    $display("%s: %0d records, %0d retired, %0d held, %0d replays, drops queue %0d hold %0d freeze %0d, filtered %0d, pairs %0d",
             phase, popped_access, retired, holds, replays, drops_queue, drops_hold, drops_freeze, popped_filtered, both_in_one);
  endtask

  task automatic clear_counts();
    popped_access = 0;
    popped_filtered = 0;
    retired = 0;
    drops_queue = 0;
    drops_hold = 0;
    drops_freeze = 0;
    replays = 0;
    holds = 0;
  endtask

  task automatic traffic(input int count, input int pool_base, input int pool_size, input bit vary_controls);
    for (int i = 0; i < count; i++)
      send_q.push_back(random_beat(pool_base, pool_size));
    while (send_q.size() > 0) begin
      @(negedge core_clk);
      if (vary_controls) begin
        if ($urandom_range(199) == 0)
          freeze <= !freeze;
        if ($urandom_range(299) == 0)
          track_filter <= 2'($urandom);
        read_ready <= $urandom_range(9) != 0;
      end
    end
    @(negedge core_clk);
    freeze <= 1'b0;
    track_filter <= 2'd0;
    read_ready <= 1'b1;
    drain();
  endtask

  // the link stays ready through reset release and takes a beat in its first ready cycle
  task automatic reset_check();
    int rise = 0;
    send_q.push_back(access_beat(28'h123_4567, 1'b0));
    repeat (12) begin
      @(posedge ing_clk);
      if (link_ready)
        fail("link_ready high in reset");
    end
    ing_pin_n = 1'b1;
    repeat (20) begin
      @(posedge ing_clk);
      if (link_ready)
        fail("link_ready high while the core side is in reset");
    end
    core_pin_n = 1'b1;
    while (!link_ready && rise < 40) begin
      @(posedge ing_clk);
      rise++;
    end
    // the request crosses into core_clk, the read side's release back into ing_clk
    if (rise < 4 || rise > 10)
      fail($sformatf("link_ready rose %0d ing cycles after the core left reset", rise));
    drain();
    if (popped_access != 1)
      fail("the beat offered through reset was not taken");
  endtask

  // alternating pages at the full link rate must not hold the link
  task automatic alternation(input int pages);
    for (int i = 0; i < 600; i++)
      send_q.push_back(access_beat(28'h40 + 4 * (i % pages), 1'b0));
    watch_ready = 1'b1;
    ready_low_cycles = 0;
    latency_min = 4;
    latency_max = 4;
    while (send_q.size() > 0)
      @(posedge core_clk);
    watch_ready = 1'b0;
    if (ready_low_cycles != 0)
      fail($sformatf("link_ready fell for %0d cycles with %0d alternating pages", ready_low_cycles, pages));
    drain();
    latency_min = 2;
    latency_max = 5;
  endtask

  // a read held at the head fills the FIFO, and link_ready falls with nothing lost
  task automatic read_stall();
    int taken;
    @(negedge core_clk);
    read_ready <= 1'b0;
    send_q.push_back({PKT_REG_READ, 12'b0, 8'h07, 40'b0});
    for (int i = 0; i < 40; i++)
      send_q.push_back(access_beat(28'h1000 + i, 1'b1));
    core_cycles(80);
    taken = transfers;
    core_cycles(40);
    if (transfers != taken)
      fail("link kept taking beats behind a held read");
    if (link_ready)
      fail("link_ready high behind a held read");
    if (send_q.size() != 41 - 17 && send_q.size() != 41 - 16)
      fail($sformatf("%0d beats taken behind a held read", 41 - send_q.size()));
    @(negedge core_clk);
    read_ready <= 1'b1;
    drain();
  endtask

  task automatic pulse_reset(input bit core, input bit ing);
    @(posedge ing_clk);
    #0.3;
    if (core)
      core_pin_n = 1'b0;
    if (ing)
      ing_pin_n = 1'b0;
    if (ing) begin
      #0.01;
      if (link_ready)
        fail("link_ready high during reset");
    end else begin
      // a core reset first closes the link at an ing_clk edge
      repeat (4) @(posedge ing_clk);
      #0.01;
      if (link_ready)
        fail("link_ready high four ing_clk edges into a core reset");
    end
    mark_lost();
    core_cycles(18);
    core_pin_n = 1'b1;
    ing_pin_n = 1'b1;
  endtask

  task automatic reset_in_traffic(input bit core, input bit ing);
    for (int i = 0; i < 300; i++)
      send_q.push_back(random_beat(28'h2000, 12));
    core_cycles(150 + $urandom_range(40));
    pulse_reset(core, ing);
    while (send_q.size() > 0)
      @(posedge core_clk);
    drain();
    if (core)
      clear_counts();
    else
      check_conservation("ing reset");
    clear_counts();
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    reset_check();
    clear_counts();

    traffic(3000, 28'h100, 64, 1'b0);
    check_conservation("spread");
    clear_counts();

    traffic(3000, 28'h200, 6, 1'b1);
    check_conservation("repeats");
    clear_counts();

    latency_min = 8;
    latency_max = 14;
    traffic(2000, 28'h300, 3, 1'b0);
    check_conservation("hold full");
    clear_counts();
    traffic(2000, 28'h400, 200, 1'b0);
    check_conservation("queue full");
    clear_counts();
    latency_min = 1;
    latency_max = 3;
    gap_percent = 40;
    traffic(3000, 28'h500, 20, 1'b1);
    check_conservation("fast slices, gaps on the link");
    clear_counts();
    gap_percent = 0;
    latency_min = 2;
    latency_max = 5;

    alternation(2);
    alternation(4);
    check_conservation("alternation");
    clear_counts();

    read_stall();
    check_conservation("read stall");
    clear_counts();

    reset_in_traffic(1'b0, 1'b1);
    reset_in_traffic(1'b1, 1'b0);
    reset_in_traffic(1'b1, 1'b1);

    traffic(1500, 28'h700, 10, 1'b1);
    check_conservation("after resets");

    $display("other packets: %0d register writes, %0d register reads, %0d epoch ends, %0d malformed",
             popped_writes, popped_reads, popped_epoch, popped_format);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
