`timescale 1ns/1ps
// hpt_top leaving scan mode with ing_rst_n low (+exit=low) or high (+exit=high)
module hpt_scan_exit_tb;

  // +period_ns sets another core_clk period
  real core_ns = 1.111;
  localparam real ING_NS = 1.25;
  localparam real SCAN_NS = 10.0;
  localparam real RESET_NS = 20.0;
  localparam int SHIFT_CYCLES = 64;
  localparam int PHASES = 8;
  localparam int READY_LIMIT = 32;
  localparam int RETURN_LIMIT = 16;
  localparam int PAGES = 16;
  localparam int LOAD_PAGES = 12;
  localparam int LOAD_LENGTH = 8;
  localparam int WAIT_LIMIT = 3000;

  // The fall of scan_mode is placed this far ahead of the first ing_clk
  // edge, from FIRST_NS to LAST_NS in equal steps.
  localparam real FIRST_NS = 0.025;
  localparam real LAST_NS = 1.225;

  localparam logic [3:0] RPT_HEADER = 4'hA;
  localparam logic [3:0] RPT_PAGE = 4'hB;
  localparam logic [3:0] RPT_ANSWER = 4'hC;
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_EPOCH = 8'h03;
  localparam logic [7:0] REG_REPORT_LEN = 8'h06;
  localparam logic [7:0] REG_ID = 8'h07;
  localparam logic [7:0] REG_STAT_RECORDS = 8'h08;
  localparam logic [31:0] ID_VALUE = 32'h4850_5401;
  localparam logic [31:0] CTRL_LOADED = 32'h7;

  // ready_q, capture_valid, link_closed, u_core_pin.meta and u_core_pin.q
  localparam logic [4:0] LINK_RESET = 5'b00100;

  logic        ing_clk = 1'b0;
  logic        ing_rst_n = 1'b0;
  logic        link_valid = 1'b0;
  logic [63:0] link_data = '0;
  wire         link_ready;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  wire         rpt_tvalid;
  wire  [63:0] rpt_tdata;
  wire         rpt_tlast;
  logic        rpt_tready = 1'b1;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  hpt_top dut (
    .ing_clk(ing_clk),
    .ing_rst_n(ing_rst_n),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_ready(link_ready),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tdata(rpt_tdata),
    .rpt_tlast(rpt_tlast),
    .rpt_tready(rpt_tready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  hpt_scan_exit_probes probes ();

  // functional clocks
  // Each starts with its first rising edge a set delay after its run flag,
  // and stops low at the end of the period in which the flag falls.
  bit  ing_run = 1'b0;
  bit  core_run = 1'b0;
  real ing_delay;
  real core_delay;

  initial void'($value$plusargs("period_ns=%f", core_ns));

  initial forever begin
    wait (ing_run);
    #(ing_delay);
    while (ing_run) begin
      ing_clk = 1'b1;
      #(ING_NS / 2) ing_clk = 1'b0;
      #(ING_NS / 2);
    end
  end

  initial forever begin
    wait (core_run);
    #(core_delay);
    while (core_run) begin
      core_clk = 1'b1;
      #(core_ns / 2) core_clk = 1'b0;
      #(core_ns / 2);
    end
  end

  task automatic start_clocks(input real ing_first, input real core_first);
    ing_delay = ing_first;
    core_delay = core_first;
    ing_run = 1'b1;
    core_run = 1'b1;
  endtask

  task automatic stop_clocks();
    ing_run = 1'b0;
    core_run = 1'b0;
    #(ING_NS + core_ns + 0.1);
  endtask

  // errors by kind
  int errors = 0;
  int kinds[string];
  string step = "start";
  string first_error = "";

  function automatic void fail(input string kind, input string message);
    string text;
    text = $sformatf("%0.3f ns (%s) %s: %s", $realtime, step, kind, message);
    if (errors == 0)
      first_error = text;
    errors++;
    if (!kinds.exists(kind))
      kinds[kind] = 0;
    kinds[kind]++;
    if (errors <= 30)
      $display("ERROR %s", text);
  endfunction

  // monitors
  // link_ready must be 0 at every falling edge of ing_clk while hold_low is
  // set. The first rise of link_ready and of the synchronizer output, and the
  // first change of link_ready, are kept from the time each is cleared, so the
  // checks compare times and never race a clock edge.
  bit      hold_low = 1'b0;
  bit      watch_x = 1'b0;
  realtime ready_rise = -1;
  realtime sync_rise = -1;
  realtime ready_change = -1;

  always @(posedge link_ready)
    if (ready_rise < 0)
      ready_rise = $realtime;

  always @(posedge probes.sync_n)
    if (sync_rise < 0)
      sync_rise = $realtime;

  always @(link_ready)
    if (ready_change < 0)
      ready_change = $realtime;

  always @(negedge ing_clk) begin
    if (hold_low && ing_run && link_ready !== 1'b0)
      fail("link_ready", $sformatf("link_ready is %b while the link is in reset", link_ready));
    if (watch_x && $isunknown(link_ready))
      fail("x", $sformatf("link_ready is %b", link_ready));
  end

  // report stream, taken at falling edges of core_clk
  bit          listening = 1'b0;
  logic [63:0] beats[$];
  logic        lasts[$];

  always @(negedge core_clk) begin
    if (listening && $isunknown(rpt_tvalid))
      fail("x", $sformatf("rpt_tvalid is %b", rpt_tvalid));
    if (listening && rpt_tvalid === 1'b1 && rpt_tready === 1'b1) begin
      if ($isunknown(rpt_tdata) || $isunknown(rpt_tlast))
        fail("x", $sformatf("beat %h, rpt_tlast %b", rpt_tdata, rpt_tlast));
      beats.push_back(rpt_tdata);
      lasts.push_back(rpt_tlast);
    end
  end

  // link driver: inputs change at falling edges of ing_clk
  realtime ing_fall = -1;

  always @(negedge ing_clk)
    ing_fall = $realtime;

  task automatic send(input logic [63:0] beat);
    int waited = 0;
    if ($realtime != ing_fall)
      @(negedge ing_clk);
    link_valid = 1'b1;
    link_data = beat;
    while (link_ready !== 1'b1) begin
      @(negedge ing_clk);
      if (++waited > 1000) begin
        fail("traffic", "link_ready stayed low for 1000 cycles");
        break;
      end
    end
    @(negedge ing_clk);
    link_valid = 1'b0;
    link_data = '0;
  endtask

  // Records leave two idle cycles behind them, which keeps two slices
  // below their rate, so no record is dropped.
  task automatic send_record(input logic [27:0] page);
    send({4'h1, 31'd0, 1'b0, page});
    repeat (2) @(negedge ing_clk);
  endtask

  function automatic logic [63:0] write_beat(input logic [7:0] index, input logic [31:0] value);
    return {4'h2, 12'd0, index, 8'd0, value};
  endfunction

  function automatic logic [63:0] read_beat(input logic [7:0] index);
    return {4'h3, 12'd0, index, 40'd0};
  endfunction

  localparam logic [63:0] EPOCH_END = {4'h4, 60'd0};

  task automatic wait_beats(input int count);
    int waited = 0;
    while (beats.size() < count && waited < WAIT_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
  endtask

  // answers, in request order
  task automatic read_answer(input logic [7:0] index, output logic [31:0] value);
    logic [63:0] beat;
    logic last;
    value = 'x;
    wait_beats(1);
    if (beats.size() == 0) begin
      fail("traffic", $sformatf("no answer to the read of register %h", index));
      return;
    end
    beat = beats.pop_front();
    last = lasts.pop_front();
    if (beat[63:60] != RPT_ANSWER || beat[47:40] != index || last !== 1'b1)
      fail("traffic", $sformatf("expected the answer for register %h, got beat %h, rpt_tlast %b", index, beat, last));
    else
      value = beat[31:0];
  endtask

  task automatic expect_answer(input logic [7:0] index, input logic [31:0] expected);
    logic [31:0] value;
    read_answer(index, value);
    if (value !== expected)
      fail("traffic", $sformatf("register %h reads %h, expected %h", index, value, expected));
  endtask

  // A report of the given length. Where counts are given, every page must
  // have its count and error 0, and with slices above 0 come from its own
  // slice (page modulo slices).
  task automatic expect_report(input int pages, input int counts[int], input int slices, input bit first);
    logic [63:0] header;
    logic last;
    int previous;
    int seen[int];
    wait_beats(2 * pages + 1);
    if (beats.size() < 2 * pages + 1) begin
      fail("traffic", $sformatf("report cut short: %0d of %0d beats", beats.size(), 2 * pages + 1));
      beats.delete();
      lasts.delete();
      return;
    end
    header = beats.pop_front();
    last = lasts.pop_front();
    if (header[63:60] != RPT_HEADER || header[55:48] != 8'(pages) || (first && header[31:0] != 0))
      fail("traffic", $sformatf("report header %h, expected %0d pages%s", header, pages, first ? " of epoch 0" : ""));
    previous = -1;
    for (int i = 0; i < pages; i++) begin
      logic [63:0] page_beat;
      logic [63:0] count_beat;
      int page;
      int count;
      page_beat = beats.pop_front();
      void'(lasts.pop_front());
      count_beat = beats.pop_front();
      last = lasts.pop_front();
      page = int'(page_beat[27:0]);
      count = int'(count_beat[63:32]);
      if (page_beat[63:60] != RPT_PAGE)
        fail("traffic", $sformatf("report beat %0d is %h, expected a page", 2 * i + 1, page_beat));
      if (last !== (i == pages - 1))
        fail("traffic", $sformatf("rpt_tlast %b on page %0d of %0d", last, i + 1, pages));
      if (previous >= 0 && count > previous)
        fail("traffic", $sformatf("page %h with count %0d after a count of %0d", page, count, previous));
      previous = count;
      if (counts.num() == 0)
        continue;
      if (!counts.exists(page) || seen.exists(page))
        fail("traffic", $sformatf("page %h was not sent, or is reported twice", page));
      else if (count != counts[page] || count_beat[31:0] != 0)
        fail("traffic", $sformatf("page %h has count %0d and error %0d, expected %0d and 0",
                                  page, count, count_beat[31:0], counts[page]));
      else if (slices > 0 && int'(page_beat[33:32]) != page % slices)
        fail("traffic", $sformatf("page %h reported by slice %0d of %0d", page, page_beat[33:32], slices));
      seen[page] = 1;
    end
  endtask

  // pre-scan state: loaded registers, a report, and records in the tables
  task automatic load_state();
    int none[int];
    step = "load";
    send(write_beat(REG_CTRL, CTRL_LOADED));
    send(write_beat(REG_REPORT_LEN, LOAD_LENGTH));
    for (int i = 0; i < LOAD_PAGES; i++)
      send_record(28'h077_7000 + 28'(7 * i));
    send(EPOCH_END);
    expect_report(LOAD_LENGTH, none, 0, 1'b0);
    send(read_beat(REG_CTRL));
    send(read_beat(REG_REPORT_LEN));
    expect_answer(REG_CTRL, CTRL_LOADED);
    expect_answer(REG_REPORT_LEN, LOAD_LENGTH);
    for (int i = 0; i < 6; i++)
      send_record(28'h055_5000 + 28'(i));
    repeat (100) @(negedge core_clk);
  endtask

  // Shift mode with the tester's clock on both pins. The synchronizer must
  // pass the pin straight through, and its second flop must be clear.
  task automatic shift(input int cycles);
    step = "shift";
    listening = 1'b0;
    watch_x = 1'b0;
    stop_clocks();
    scan_en = 1'b1;
    scan_mode = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(SCAN_NS / 2);
      ing_clk = 1'b1;
      core_clk = 1'b1;
      #(SCAN_NS / 2);
      ing_clk = 1'b0;
      core_clk = 1'b0;
      scan_in = 8'($urandom);
      if (probes.sync_n !== ing_rst_n)
        fail("bypass", $sformatf("synchronizer output %b with ing_rst_n %b in shift mode", probes.sync_n, ing_rst_n));
      if (probes.held !== 1'b0)
        fail("clear", $sformatf("second flop %b in shift mode", probes.held));
    end
    #(SCAN_NS / 2);
  endtask

  // Both resets have been low for the minimum with both clocks running.
  // core_rst_n rises first. ing_rst_n follows 0.3 ns after an ing_clk edge,
  // and edges are counted from the next one. The synchronizer output must
  // rise at edge 2 and link_ready at edge 5 or 6.
  int ready_edge;

  task automatic release_resets();
    realtime released;
    realtime edge_time;
    step = "release";
    core_rst_n = 1'b1;
    repeat (10) @(negedge core_clk);
    @(posedge ing_clk);
    #0.3;
    ing_rst_n = 1'b1;
    hold_low = 1'b0;
    released = $realtime;
    ready_edge = 0;
    for (int edge_count = 1; edge_count <= READY_LIMIT && ready_edge == 0; edge_count++) begin
      @(posedge ing_clk);
      edge_time = $realtime;
      @(negedge ing_clk);
      if (edge_count == 1 && probes.sync_n !== 1'b0)
        fail("release", $sformatf("synchronizer output %b after edge 1", probes.sync_n));
      if (edge_count == 2 && probes.sync_n !== 1'b1)
        fail("release", $sformatf("synchronizer output %b after edge 2", probes.sync_n));
      if (link_ready === 1'b1)
        ready_edge = edge_count;
    end
    if (sync_rise >= 0 && sync_rise < released)
      fail("glitch", $sformatf("synchronizer output rose at %0.3f ns, ahead of the release", sync_rise));
    if (ready_edge == 0)
      fail("release", $sformatf("link_ready still %b %0d edges after the release", link_ready, READY_LIMIT));
    else if (ready_edge < 5 || ready_edge > 6)
      fail("release", $sformatf("link_ready rose at edge %0d after the release, expected 5 or 6", ready_edge));
    if (ready_rise >= 0 && ready_rise < edge_time)
      fail("link_ready", $sformatf("link_ready rose at %0.3f ns, while the link was in reset", ready_rise));
    watch_x = 1'b1;
    beats.delete();
    lasts.delete();
    listening = 1'b1;
  endtask

  // both resets low for the minimum with both clocks running
  task automatic reset_both();
    step = "reset";
    @(negedge ing_clk);
    #0.2;
    ing_rst_n = 1'b0;
    core_rst_n = 1'b0;
    hold_low = 1'b1;
    ready_rise = -1;
    sync_rise = -1;
    #(RESET_NS + 1.0);
    release_resets();
  endtask

  // The block after its resets: registers at their reset values, then
  // records with known counts and a report of every page.
  int records_sent;
  logic [31:0] status;

  task automatic check_block();
    int counts[int];
    int slices;
    step = "traffic";
    records_sent = 0;
    send(read_beat(REG_ID));
    send(read_beat(REG_CTRL));
    send(read_beat(REG_REPORT_LEN));
    send(read_beat(REG_EPOCH));
    send(read_beat(REG_STAT_RECORDS));
    send(read_beat(REG_STATUS));
    expect_answer(REG_ID, ID_VALUE);
    expect_answer(REG_CTRL, 32'h1);
    expect_answer(REG_REPORT_LEN, 32'h40);
    expect_answer(REG_EPOCH, 32'h0);
    expect_answer(REG_STAT_RECORDS, 32'h0);
    read_answer(REG_STATUS, status);
    slices = int'(status[11:8]);
    if ((status & 32'hFFFF_F0FB) != 0 || slices == 0)
      fail("traffic", $sformatf("STATUS reads %h", status));

    // page i is sent 1 + i % 3 times, in rounds
    for (int i = 0; i < PAGES; i++)
      counts[32'h012_3400 + i] = 1 + i % 3;
    for (int round = 0; round < 3; round++)
      for (int i = 0; i < PAGES; i++)
        if (i % 3 >= round) begin
          send_record(28'h012_3400 + 28'(i));
          records_sent++;
        end
    send(EPOCH_END);
    expect_report(PAGES, counts, slices, 1'b1);
    send(read_beat(REG_STAT_RECORDS));
    send(read_beat(REG_EPOCH));
    expect_answer(REG_STAT_RECORDS, records_sent);
    expect_answer(REG_EPOCH, 32'h1);
    repeat (100) @(negedge core_clk);
    if (beats.size() != 0)
      fail("traffic", $sformatf("%0d unexpected beats, the first %h", beats.size(), beats[0]));
  endtask

  // power-up: both resets from X for the minimum, then the first state
  task automatic power_up();
    step = "power-up";
    hold_low = 1'b1;
    start_clocks(0.4, 0.7);
    #(RESET_NS + 1.0);
    release_resets();
    check_block();
  endtask

  // +exit=low: the interface's exit, with ing_rst_n low as scan_mode falls.
  // The first exit follows the fall of the pin at once. The second gives one
  // more scan clock with the pin low, so the first synchronizer flop has
  // taken the low pin before scan_mode falls.
  task automatic exit_pin_low();
    realtime started;
    int high_edges;
    int ready_edges[2];
    power_up();
    for (int scan_edges = 0; scan_edges < 2; scan_edges++) begin
      load_state();
      shift(SHIFT_CYCLES);

      step = $sformatf("pin low, %0d scan edges", scan_edges);
      ing_rst_n = 1'b0;
      core_rst_n = 1'b0;
      hold_low = 1'b1;
      ready_rise = -1;
      sync_rise = -1;
      #0.1;
      if (probes.sync_n !== 1'b0)
        fail("bypass", $sformatf("synchronizer output %b with ing_rst_n low in scan mode", probes.sync_n));
      if (link_ready !== 1'b0)
        fail("link_ready", $sformatf("link_ready %b after ing_rst_n fell", link_ready));
      #(SCAN_NS / 2 - 0.1);
      repeat (scan_edges) begin
        ing_clk = 1'b1;
        core_clk = 1'b1;
        #(SCAN_NS / 2);
        ing_clk = 1'b0;
        core_clk = 1'b0;
        #(SCAN_NS / 2);
      end

      step = $sformatf("exit after %0d scan edges", scan_edges);
      scan_en = 1'b0;
      scan_mode = 1'b0;
      #0.01;
      if (probes.sync_n !== 1'b0)
        fail("glitch", $sformatf("synchronizer output %b after scan_mode fell", probes.sync_n));
      #(SCAN_NS / 2);
      start_clocks(0.5, 0.8);
      started = $realtime;

      // The link flops take their reset at edge 1, and the synchronizer
      // output must stay low after it.
      high_edges = 0;
      for (int edge_count = 1; edge_count <= 4; edge_count++) begin
        @(posedge ing_clk);
        @(negedge ing_clk);
        if (edge_count == 1 && probes.link_state !== LINK_RESET)
          fail("link state", $sformatf("link flops %b after edge 1, expected %b", probes.link_state, LINK_RESET));
        if (probes.sync_n !== 1'b0) begin
          high_edges++;
          fail("glitch", $sformatf("synchronizer output %b after edge %0d of the exit, with ing_rst_n low", probes.sync_n, edge_count));
        end
      end
      #(RESET_NS + 1.0 - ($realtime - started));
      release_resets();
      ready_edges[scan_edges] = ready_edge;
      $display("exit after %0d scan edges with ing_rst_n low: synchronizer output high after %0d of the first 4 ing_clk edges, link_ready up at edge %0d after the release",
               scan_edges, high_edges, ready_edge);
      check_block();
    end

    if (errors == 0)
      $display("PASS pin low: synchronizer output low from the fall of ing_rst_n to the release at both exits, link flops reset at edge 1, link_ready up at edges %0d and %0d after the release, %0d records reported and 8 reads answered",
               ready_edges[0], ready_edges[1], records_sent);
  endtask

  // +exit=high: scan_mode falls with ing_rst_n high at PHASES phases of the
  // first ing_clk edge, each followed by the reset of both domains.
  task automatic exit_pin_high();
    real ahead;
    realtime fell;
    realtime edge_one;
    realtime pulse;
    logic ready_at_fall;
    int back_edge;
    int ready_edges[int];
    power_up();
    for (int phase = 0; phase < PHASES; phase++) begin
      ahead = FIRST_NS + phase * (LAST_NS - FIRST_NS) / (PHASES - 1);
      load_state();
      shift(SHIFT_CYCLES);

      step = $sformatf("exit %0.3f ns", ahead);
      ready_at_fall = link_ready;
      sync_rise = -1;
      ready_change = -1;
      scan_en = 1'b0;
      scan_mode = 1'b0;
      fell = $realtime;
      start_clocks(ahead, 0.3 + phase * 0.1);
      #0.01;
      if (probes.sync_n !== 1'b0)
        fail("pulse", $sformatf("synchronizer output %b after scan_mode fell with ing_rst_n high", probes.sync_n));

      // edge 1 ends the pulse and resets the link flops
      @(posedge ing_clk);
      edge_one = $realtime;
      @(negedge ing_clk);
      if (sync_rise >= 0 && sync_rise < edge_one)
        fail("pulse", $sformatf("synchronizer output rose at %0.3f ns, before edge 1 at %0.3f ns", sync_rise, edge_one));
      if (probes.sync_n !== 1'b1)
        fail("pulse", $sformatf("synchronizer output %b after edge 1", probes.sync_n));
      pulse = (sync_rise >= 0 ? sync_rise : $realtime) - fell;
      if (ready_change >= 0 && ready_change < edge_one)
        fail("link_ready", $sformatf("link_ready changed at %0.3f ns, between the fall and edge 1", ready_change));
      if (probes.link_state !== LINK_RESET)
        fail("link state", $sformatf("link flops %b after edge 1, expected %b", probes.link_state, LINK_RESET));

      // link_ready stays low until the link reopens, edge 4 at the earliest
      back_edge = 0;
      for (int edge_count = 1; edge_count <= RETURN_LIMIT && back_edge == 0; edge_count++) begin
        if (edge_count > 1) begin
          @(posedge ing_clk);
          @(negedge ing_clk);
        end
        if (link_ready === 1'b1)
          back_edge = edge_count;
      end
      if (back_edge != 0 && back_edge < 4)
        fail("link_ready", $sformatf("link_ready back at edge %0d after the exit", back_edge));

      reset_both();
      ready_edges[ready_edge] = 1;
      $display("exit %0.3f ns ahead of edge 1: synchronizer output low for %0.3f ns, link_ready %b at the fall, low after edge 1, %s, up at edge %0d after the resets",
               ahead, pulse, ready_at_fall,
               back_edge == 0 ? $sformatf("still low after edge %0d", RETURN_LIMIT) : $sformatf("back at edge %0d", back_edge), ready_edge);
      check_block();
    end

    if (errors == 0)
      $display("PASS pin high: %0d exits from %0.3f to %0.3f ns ahead of an ing_clk edge, synchronizer output low until that edge and link flops reset at it, the block working after both resets (link_ready at edge%s)",
               PHASES, FIRST_NS, LAST_NS, ready_edges.exists(5) && ready_edges.exists(6) ? "s 5 and 6" : ready_edges.exists(5) ? " 5" : " 6");
  endtask

  // run
  string exit_case;
  string kind_list;

  initial begin
    if (!$value$plusargs("exit=%s", exit_case) || !(exit_case inside {"low", "high"})) begin
      $display("FAIL no case given (+exit=low or +exit=high)");
      $finish;
    end
    if (exit_case == "low")
      exit_pin_low();
    else
      exit_pin_high();
    if (errors != 0) begin
      kind_list = "";
      foreach (kinds[kind])
        kind_list = {kind_list, kind_list == "" ? "" : ", ", $sformatf("%s %0d", kind, kinds[kind])};
      $display("FAIL pin %s: %0d errors (%s), the first at %s", exit_case, errors, kind_list, first_error);
    end
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    $display("FAIL pin %s: watchdog at %0.3f ns in step %s", exit_case, $realtime, step);
    $finish;
  end

endmodule
