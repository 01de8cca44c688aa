`timescale 1ns/1ps
// Suilven-HPT top-level testbench
module hpt_tb;
  import hpt_model_pkg::*;

  localparam int SLICES = 4;
  localparam int unsigned ID_VALUE = 32'h4850_5401;

  // register indexes
  localparam int unsigned REG_CTRL = 32'h00;
  localparam int unsigned REG_EPOCH_LEN = 32'h01;
  localparam int unsigned REG_STATUS = 32'h02;
  localparam int unsigned REG_EPOCH = 32'h03;
  localparam int unsigned REG_BIST_CTRL = 32'h04;
  localparam int unsigned REG_BIST_FAIL = 32'h05;
  localparam int unsigned REG_ID = 32'h07;
  localparam int unsigned REG_STAT_RECORDS = 32'h08;
  localparam int unsigned REG_STAT_CLEAR = 32'h0f;

  // statistics, in register order from STAT_RECORDS
  localparam int STAT_RECORDS = 0;
  localparam int STAT_QUEUE = 1;
  localparam int STAT_HOLD = 2;
  localparam int STAT_FREEZE = 3;
  localparam int STAT_FORMAT = 4;
  localparam int STAT_EVICT = 5;
  localparam int STAT_COUNT = 6;

  // CTRL fields
  localparam int unsigned CTRL_TRACK = 32'h1;
  localparam int unsigned CTRL_TIMER = 32'h8;

  // consumer behaviour
  localparam int CONSUMER_READY = 0;
  localparam int CONSUMER_RANDOM = 1;
  localparam int CONSUMER_HELD = 2;
  localparam int CONSUMER_PATTERN = 3;

  // ready patterns
  localparam int PATTERN_ONE_EDGE = 0;
  localparam int PATTERN_DROP_AFTER_TAKE = 1;
  localparam int PATTERN_TOGGLE = 2;
  localparam int PATTERN_STALLS = 3;

  // link_ready must rise this many ing_clk cycles after both resets are released
  localparam int READY_RISE_CYCLES = 24;

  // A core reset closes the link and the stream at clock edges, within this
  // many edges of core_rst_n falling.
  localparam int LINK_CLOSE_EDGES = 4;
  localparam int STREAM_CLOSE_EDGES = 3;

  // ports
  logic        ing_clk = 1'b0;
  logic        ing_rst_n = 1'b0;
  logic        link_valid = 1'b0;
  logic [63:0] link_data = '0;
  logic        link_ready;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rpt_tvalid;
  logic [63:0] rpt_tdata;
  logic        rpt_tlast;
  logic        rpt_tready = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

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

  // run settings
  string test_name = "workload";
  string tests[$];
  int unsigned seed = 1;
  real core_ns = 1.111;
  real ing_ns = 1.25;
  real reset_ns = 20.0;
  real watchdog_us = 100.0;
  int unsigned watchdog_cycles = 50000;
  hpt_random rng = null;
  hpt_random stall_rng = null;
  bit armed = 1'b0;
  int unsigned errors = 0;
  real last_ing_rise = 0.0;
  real last_core_rise = 0.0;
  real next_ing_rise = 0.0;
  real previous_ing_rise = 0.0;
  longint unsigned core_cycles = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
    if (errors >= 20) begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic real cycles_between(real from_ns, real to_ns);
    return (to_ns - from_ns) / core_ns;
  endfunction

  //--------------------------------------------------------------------------
  // Clocks

  // Outputs as they stood just before each rising edge. Monitors read these
  // and inputs change DRIVE_NS after an edge, so no check races a flop.
  localparam real DRIVE_NS = 0.1;
  logic        link_valid_s = 1'b0;
  logic        link_ready_s = 1'b0;
  logic [63:0] link_data_s = '0;
  logic        resets_s = 1'b0;
  logic        link_shut_s = 1'b1;
  logic        core_rst_s = 1'b0;
  logic        stream_shut_s = 1'b1;
  int unsigned core_low_core_edges = 0;
  int unsigned core_low_ing_edges = 0;
  logic        tvalid_s = 1'b0;
  logic        tready_s = 1'b0;
  logic        tlast_s = 1'b0;
  logic [63:0] tdata_s = '0;

  // Where a timed netlist stands behind a shell whose clocks run ahead of
  // the bench's, +clock_lead_ns gives that lead. Reset checks then count from
  // the edges that the block's clock pins saw, and link_ready may fall with
  // ing_rst_n after its path delay, up to the lead.
  real lead_ns = 0.0;
  logic core_rst_lead = 1'b0;
  logic ing_rst_lead = 1'b0;

  always @(core_rst_n)
    core_rst_lead <= #(lead_ns) core_rst_n;

  always @(ing_rst_n)
    ing_rst_lead <= #(lead_ns) ing_rst_n;

  function automatic logic core_rst_seen();
    return (lead_ns > 0.0) ? core_rst_lead : core_rst_n;
  endfunction

  function automatic logic ing_rst_seen();
    return (lead_ns > 0.0) ? ing_rst_lead : ing_rst_n;
  endfunction

  // added to the next low phase of ing_clk by next_ing_edge_at
  real ing_stretch_ns = 0.0;

  task automatic core_clock();
    real high;
    real low;
    high = $floor(core_ns * 500.0) / 1000.0;
    low = core_ns - high;
    forever begin
      tvalid_s = rpt_tvalid;
      tready_s = rpt_tready;
      tlast_s = rpt_tlast;
      tdata_s = rpt_tdata;
      core_rst_s = core_rst_seen();
      core_low_core_edges = (core_rst_seen() === 1'b1) ? 0 : core_low_core_edges + 1;
      stream_shut_s = core_low_core_edges > STREAM_CLOSE_EDGES;
      last_core_rise = $realtime;
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
      #(low);
    end
  endtask

  task automatic ing_clock(real start_ns);
    real high;
    real low;
    high = $floor(ing_ns * 500.0) / 1000.0;
    low = ing_ns - high;
    #(start_ns);
    forever begin
      link_valid_s = link_valid;
      link_ready_s = link_ready;
      link_data_s = link_data;
      resets_s = ing_rst_n & ing_rst_seen() & core_rst_n & core_rst_seen();
      core_low_ing_edges = (core_rst_seen() === 1'b1) ? 0 : core_low_ing_edges + 1;
      link_shut_s = ing_rst_seen() !== 1'b1 || core_low_ing_edges > LINK_CLOSE_EDGES;
      previous_ing_rise = last_ing_rise;
      last_ing_rise = $realtime;
      next_ing_rise = $realtime + ing_ns;
      ing_clk = 1'b1;
      #(high);
      ing_clk = 1'b0;
      #(low + ing_stretch_ns);
      ing_stretch_ns = 0.0;
    end
  endtask

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  function automatic bit near_edge(real now, real last, real next);
    return now - last < 0.003 || next - now < 0.003;
  endfunction

  // Reset pins move away from clock edges, so that no check races a flop.
  task automatic settle_off_edges();
    while (near_edge($realtime, last_ing_rise, next_ing_rise) || near_edge($realtime, last_core_rise, last_core_rise + core_ns))
      #0.004;
  endtask

  // In a timed netlist the link domain's flops see ing_rst_n near the pins'
  // ing_clk edge only after the clock tree's delay. A fall there reaches
  // them as a synchronous reset inside their setup or hold window, and a
  // rise inside the reset synchronizer's, which the simulator turns into X.
  // A rise there is also taken at that same edge, one edge before the pins
  // would show it. With a lead, ing_rst_n therefore moves only outside that
  // window. The pins see each edge one nominal period less the lead after
  // the bench's previous one. Without a lead it moves at every phase.
  localparam real PIN_GUARD_BEFORE_NS = 0.15;
  localparam real PIN_GUARD_AFTER_NS = 0.45;

  function automatic bit near_pin_edge(real now);
    real pin_edges[3];
    pin_edges = '{previous_ing_rise + ing_ns - lead_ns, last_ing_rise + ing_ns - lead_ns,
                  next_ing_rise + ing_ns - lead_ns};
    foreach (pin_edges[i])
      if (now >= pin_edges[i] - PIN_GUARD_BEFORE_NS && now <= pin_edges[i] + PIN_GUARD_AFTER_NS)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic settle_ing_pin();
    settle_off_edges();
    if (lead_ns > 0.0)
      while (near_pin_edge($realtime)) begin
        #0.01;
        settle_off_edges();
      end
  endtask

  //--------------------------------------------------------------------------
  // Phase steps
  //
  // The two clocks are asynchronous, and at some ratios of their periods
  // (1.0 and 1.25 ns) they meet in only four phases. A test that needs a
  // given phase between them therefore does not wait for the pair to drift
  // there. It lengthens one low phase of ing_clk by less than a core_clk
  // cycle, so that the next rising edge lands where it asks. With
  // +fixed_phase the bench only searches the free-running pair, as it did
  // before, and lists the phases that it missed.

  bit fixed_phase = 1'b0;
  int unsigned phases_asked = 0;
  int unsigned phases_reached = 0;
  int unsigned phases_stepped = 0;
  string phases_missed[$];

  // time from t to the next core_clk edge, in (0, core_ns]
  function automatic real to_core_edge(real t);
    real since;
    since = t - last_core_rise;
    since = since - core_ns * $floor(since / core_ns);
    return core_ns - since;
  endfunction

  // a phase difference folded into (-core_ns/2, core_ns/2]
  function automatic real phase_error(real got, real wanted);
    real error;
    error = got - wanted;
    return error - core_ns * $floor(error / core_ns + 0.5);
  endfunction

  // Return at a rising edge of ing_clk after which the next one, E, has the
  // next core_clk edge after E + offset_ns target_ns away, within
  // tolerance_ns, with next_ing_rise holding E. A step lengthens the cycle
  // before the one that ends at E, because a lagged netlist shell copies
  // each edge one nominal period later and so sees the step only then.
  task automatic next_ing_edge_at(real offset_ns, real target_ns, real tolerance_ns);
    real error;
    real stretch;
    int unsigned searched;
    searched = 0;
    forever begin
      @(posedge ing_clk);
      error = phase_error(to_core_edge(next_ing_rise + ing_ns + offset_ns), target_ns);
      if (error > tolerance_ns || error < -tolerance_ns) begin
        if (fixed_phase) begin
          if (++searched < 32)
            continue;
        end else begin
          stretch = error - core_ns * $floor(error / core_ns);
          ing_stretch_ns = $floor(stretch * 1000.0 + 0.5) / 1000.0;
          next_ing_rise += ing_stretch_ns;
          phases_stepped++;
        end
      end
      @(posedge ing_clk);
      return;
    end
  endtask

  // Each phase asked for is judged where it happened.
  function automatic void note_phase(string what, real got, real wanted, real tolerance_ns);
    real error;
    error = phase_error(got, wanted);
    phases_asked++;
    if (error <= tolerance_ns + 0.002 && error >= -tolerance_ns - 0.002)
      phases_reached++;
    else
      phases_missed.push_back($sformatf("%s: %0.3f ns wanted, %0.3f ns reached", what, wanted, got));
  endfunction

  function automatic void phase_summary(string sweep);
    $display("%s: %0d of %0d phases reached, %0d of them by a phase step",
             sweep, phases_reached, phases_asked, phases_stepped);
    foreach (phases_missed[i])
      $display("%s: phase missed, %s", sweep, phases_missed[i]);
    if (phases_asked == 0 || phases_reached != phases_asked)
      fail($sformatf("%s reached %0d of %0d phases", sweep, phases_reached, phases_asked));
    phases_asked = 0;
    phases_reached = 0;
    phases_stepped = 0;
    phases_missed.delete();
  endfunction

  task automatic core_wait(int unsigned cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  //--------------------------------------------------------------------------
  // Link driver and monitor

  int unsigned pending_reads[$];
  bit log_records = 1'b0;
  int unsigned record_pages[$];
  real record_ns[$];
  bit link_hold_allowed = 1'b0;
  int unsigned read_grace = 0;
  bit ready_recovering = 1'b1;
  int unsigned ready_wait = 0;

  function automatic logic [63:0] record_beat(int unsigned page, bit write);
    return {4'h1, 31'd0, write, page[27:0]};
  endfunction

  function automatic logic [63:0] write_beat(int unsigned index, int unsigned data);
    return {4'h2, 12'd0, index[7:0], 8'd0, data};
  endfunction

  function automatic logic [63:0] read_beat(int unsigned index);
    return {4'h3, 12'd0, index[7:0], 40'd0};
  endfunction

  function automatic logic [63:0] epoch_beat();
    return {4'h4, 60'd0};
  endfunction

  real link_free_ns = -1.0;

  // A beat follows the last one without a gap when no time has passed.
  task automatic link_send(logic [63:0] beat);
    if ($realtime != link_free_ns) begin
      @(posedge ing_clk);
      #(DRIVE_NS);
    end
    link_data = beat;
    link_valid = 1'b1;
    @(posedge ing_clk);
    while (link_ready_s !== 1'b1)
      @(posedge ing_clk);
    #(DRIVE_NS);
    link_valid = 1'b0;
    link_free_ns = $realtime;
  endtask

  task automatic link_idle(int unsigned cycles);
    repeat (cycles) @(posedge ing_clk);
    #(DRIVE_NS);
    link_free_ns = $realtime;
  endtask

  bit verbose = 1'b0;

  int unsigned link_taken = 0;

  always @(posedge ing_clk) begin
    if (link_valid_s === 1'b1 && link_ready_s === 1'b1) begin
      link_taken++;
      if (verbose)
        $display("%0.3f link %h", $realtime, link_data_s);
      if (link_data_s[63:60] == 4'h3)
        pending_reads.push_back(link_data_s[47:40]);
      if (link_data_s[63:60] == 4'h1 && log_records) begin
        record_pages.push_back(link_data_s[27:0]);
        // the time at which the block's pins took it
        record_ns.push_back($realtime - lead_ns);
      end
    end
  end

  // Outside reset the link is held only behind a fifth outstanding read.
  always @(posedge ing_clk) begin
    if (pending_reads.size() >= 5)
      read_grace = 40;
    else if (read_grace > 0)
      read_grace--;
    if (armed) begin
      if (resets_s !== 1'b1) begin
        if (link_shut_s && link_ready_s !== 1'b0)
          fail("link_ready is not 0 while a reset is asserted");
        ready_recovering = 1'b1;
        ready_wait = 0;
      end else if (ready_recovering) begin
        if (link_ready_s === 1'b1) begin
          ready_recovering = 1'b0;
        end else if (++ready_wait > READY_RISE_CYCLES) begin
          fail($sformatf("link_ready still low %0d ing_clk cycles after reset", ready_wait));
          ready_recovering = 1'b0;
        end
      end else if (link_ready_s !== 1'b1) begin
        if (!link_hold_allowed && read_grace == 0)
          fail($sformatf("link_ready is %b outside reset with %0d reads outstanding",
                         link_ready_s, pending_reads.size()));
      end
    end
  end

  // handshakes close a few edges into a core reset, and at once with ing_rst_n
  always @(negedge core_rst_n) begin
    if (armed) begin
      #(lead_ns);
      repeat (LINK_CLOSE_EDGES) @(posedge ing_clk);
      #0.05;
      if (core_rst_n === 1'b0 && link_ready !== 1'b0)
        fail($sformatf("link_ready still high %0d ing_clk edges into a core reset", LINK_CLOSE_EDGES));
    end
  end

  always @(negedge core_rst_n) begin
    if (armed) begin
      #(lead_ns);
      repeat (STREAM_CLOSE_EDGES) @(posedge core_clk);
      #0.05;
      if (core_rst_n === 1'b0 && rpt_tvalid !== 1'b0)
        fail($sformatf("rpt_tvalid still high %0d core_clk edges into a core reset", STREAM_CLOSE_EDGES));
    end
  end

  always @(negedge ing_rst_n) begin
    if (armed) begin
      #(0.05 + lead_ns);
      if (link_ready !== 1'b0)
        fail("link_ready did not fall at once with ing_rst_n");
    end
  end

  //--------------------------------------------------------------------------
  // Reset edges
  //
  // link_ready and rpt_tvalid may change only in the time step of a rising
  // edge of their own clock, except that link_ready falls at once with
  // ing_rst_n. The reset pins never move on a clock edge (see
  // settle_off_edges), so an asynchronous change always shows. Each check
  // prints its first few faults and counts the rest. The FIFO's internal
  // resets are held to their edges by assertions in the FIFO itself.

  localparam int EDGE_LINK_READY = 0;
  localparam int EDGE_TVALID = 1;
  localparam int EDGE_SHOWN = 3;

  int unsigned edge_faults[2] = '{0, 0};
  real ing_rst_fall_ns = -1.0;
  real core_rst_move_ns = -1.0;
  logic link_ready_was = 1'bx;
  logic tvalid_was = 1'bx;

  always @(negedge ing_rst_n)
    ing_rst_fall_ns = $realtime;

  always @(core_rst_n)
    core_rst_move_ns = $realtime;

  function automatic string edge_note(real edge_ns, real period);
    string note;
    note = $sformatf("%0.3f ns after a rising edge of its %0.3f ns clock", $realtime - edge_ns, period);
    if ($realtime == core_rst_move_ns)
      note = {note, ", as core_rst_n changed"};
    if ($realtime >= ing_rst_fall_ns && $realtime <= ing_rst_fall_ns + lead_ns)
      note = {note, ", as ing_rst_n fell"};
    return note;
  endfunction

  function automatic void edge_fault(int check, string message);
    edge_faults[check]++;
    if (edge_faults[check] <= EDGE_SHOWN)
      fail(message);
  endfunction

  always @(link_ready) begin
    if (link_ready_was !== 1'bx && $realtime != last_ing_rise &&
        !(link_ready === 1'b0 && ing_rst_n === 1'b0 && $realtime >= ing_rst_fall_ns &&
          $realtime <= ing_rst_fall_ns + lead_ns))
      edge_fault(EDGE_LINK_READY, $sformatf("link_ready went to %b %s", link_ready,
                                            edge_note(last_ing_rise, ing_ns)));
    link_ready_was = link_ready;
  end

  always @(rpt_tvalid) begin
    if (tvalid_was !== 1'bx && $realtime != last_core_rise)
      edge_fault(EDGE_TVALID, $sformatf("rpt_tvalid went to %b %s", rpt_tvalid, edge_note(last_core_rise, core_ns)));
    tvalid_was = rpt_tvalid;
  end

  function automatic void edge_summary();
    string names[2];
    names = '{"link_ready", "rpt_tvalid"};
    foreach (edge_faults[i])
      if (edge_faults[i] > EDGE_SHOWN)
        fail($sformatf("%s moved off its clock edge %0d times in all", names[i], edge_faults[i]));
  endfunction

  //--------------------------------------------------------------------------
  // Report stream consumer and monitor

  int consumer_mode = CONSUMER_READY;
  int unsigned ready_percent = 60;
  int ready_pattern = PATTERN_ONE_EDGE;
  int unsigned stall_left = 0;

  // ready for the next edge, from what the last edge did
  function automatic logic pattern_ready();
    bit taken;
    taken = tvalid_s === 1'b1 && tready_s === 1'b1;
    case (ready_pattern)
      PATTERN_ONE_EDGE: return rpt_tvalid === 1'b1 && !taken;
      PATTERN_DROP_AFTER_TAKE: return !taken;
      PATTERN_TOGGLE: return rpt_tready !== 1'b1;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        stall_left = 10 + stall_rng.below(21);
        return 1'b1;
      end
    endcase
  endfunction

  always @(posedge core_clk) begin
    #(DRIVE_NS);
    case (consumer_mode)
      CONSUMER_READY: rpt_tready = 1'b1;
      CONSUMER_RANDOM: rpt_tready = stall_rng.chance(ready_percent);
      CONSUMER_PATTERN: rpt_tready = pattern_ready();
      default: rpt_tready = 1'b0;
    endcase
  end

  typedef struct {
    int unsigned index;
    int unsigned value;
    real time_ns;
  } answer_t;

  hpt_report reports[$];
  answer_t answers[$];
  hpt_report building = null;
  bit in_report = 1'b0;
  int unsigned beats_left = 0;
  page_entry_t half_entry;
  int unsigned headers_seen = 0;

  // every beat taken, with tlast on top
  bit log_stream = 1'b0;
  logic [64:0] stream_log[$];
  logic [64:0] stream_want[$];
  int unsigned stalled_edges = 0;

  function automatic void check_order(hpt_report r);
    page_entry_t a;
    page_entry_t b;
    for (int i = 0; i < r.pages.size(); i++) begin
      a = r.pages[i];
      if (a.slice >= SLICES || slice_index(a.page, SLICES) != a.slice)
        fail($sformatf("report entry on the wrong slice: %s", r.entry_text(i)));
      if (a.count == 0 || a.count <= a.error)
        fail($sformatf("report entry with count not above error: %s", r.entry_text(i)));
      for (int j = 0; j < i; j++)
        if (r.pages[j].page == a.page)
          fail($sformatf("page %07h reported twice (entries %0d and %0d)", a.page, j, i));
      if (i > 0) begin
        b = r.pages[i-1];
        if (a.count > b.count || (a.count == b.count && a.slice < b.slice))
          fail($sformatf("report out of order at %s", r.entry_text(i)));
      end
    end
  endfunction

  function automatic void report_complete();
    building.last_ns = $realtime;
    check_order(building);
    reports.push_back(building);
    building = null;
    in_report = 1'b0;
  endfunction

  function automatic void take_beat(logic [63:0] beat, logic last);
    if ($isunknown(beat) || $isunknown(last)) begin
      fail($sformatf("unknown bits on the stream: %h last %b", beat, last));
      return;
    end
    if (!in_report) begin
      case (beat[63:60])
        4'ha: begin
          if (beat[59:56] != 0 || beat[47:32] != 0)
            fail($sformatf("header with reserved bits set: %h", beat));
          if (beat[55:48] > REPORT_PAGES)
            fail($sformatf("header page count %0d", beat[55:48]));
          building = new();
          building.count_field = beat[55:48];
          building.epoch = beat[31:0];
          building.header_ns = $realtime;
          headers_seen++;
          if (building.count_field == 0) begin
            if (!last)
              fail("header of an empty report without tlast");
            report_complete();
          end else begin
            if (last)
              fail("tlast on the header of a report with pages");
            in_report = 1'b1;
            beats_left = 2 * building.count_field;
          end
        end
        4'hc: begin
          answer_t a;
          if (!last)
            fail("answer without tlast");
          if (beat[59:48] != 0 || beat[39:32] != 0)
            fail($sformatf("answer with reserved bits set: %h", beat));
          a.index = beat[47:40];
          a.value = beat[31:0];
          a.time_ns = $realtime;
          if (pending_reads.size() == 0)
            fail($sformatf("answer for %02h with no read outstanding", a.index));
          else if (pending_reads[0] != a.index)
            fail($sformatf("answer for %02h where the oldest read is %02h", a.index, pending_reads[0]));
          if (pending_reads.size() > 0)
            void'(pending_reads.pop_front());
          answers.push_back(a);
        end
        default:
          fail($sformatf("beat %h outside a report is neither header nor answer", beat));
      endcase
    end else begin
      if (beats_left % 2 == 0) begin
        if (beat[63:60] != 4'hb || beat[59:34] != 0 || beat[31:28] != 0)
          fail($sformatf("bad page beat %h", beat));
        half_entry.slice = beat[33:32];
        half_entry.page = beat[27:0];
      end else begin
        half_entry.count = beat[63:32];
        half_entry.error = beat[31:0];
        building.pages.push_back(half_entry);
      end
      beats_left--;
      if (last !== (beats_left == 0))
        fail($sformatf("tlast %b with %0d beats left in the report", last, beats_left));
      if (beats_left == 0)
        report_complete();
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_s !== 1'b1) begin
      if (armed && stream_shut_s && tvalid_s !== 1'b0)
        fail("rpt_tvalid is not 0 during core reset");
      in_report = 1'b0;
      building = null;
    end else if (armed) begin
      if ($isunknown(tvalid_s))
        fail("rpt_tvalid unknown after reset");
      else if (tvalid_s && tready_s !== 1'b1 && log_stream)
        stalled_edges++;
      else if (tvalid_s && tready_s === 1'b1) begin
        if (verbose)
          $display("%0.3f stream %h last %b", $realtime, tdata_s, tlast_s);
        if (log_stream)
          stream_log.push_back({tlast_s, tdata_s});
        take_beat(tdata_s, tlast_s);
      end
    end
  end

  // stream protocol
  property stream_held;
    @(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !armed)
      (tvalid_s && !tready_s) |=> tvalid_s;
  endproperty

  property stream_stable;
    @(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !armed)
      (tvalid_s && !tready_s) |=> ($stable(tdata_s) && $stable(tlast_s));
  endproperty

  property link_reset_low;
    @(posedge ing_clk) disable iff (!armed)
      link_shut_s |-> (link_ready_s === 1'b0);
  endproperty

  assert property (stream_held)
    else fail("rpt_tvalid fell before its beat was taken");
  assert property (stream_stable)
    else fail("rpt_tdata or rpt_tlast changed while stalled");
  assert property (link_reset_low)
    else fail("link_ready high during reset");

  //--------------------------------------------------------------------------
  // Expected state, kept in link order

  hpt_model model = null;
  int unsigned expect_stat[STAT_COUNT];
  bit track_enable = 1'b1;
  int unsigned track_filter = 0;
  int unsigned epoch_len = 0;
  bit frozen = 1'b0;
  bit page_used[int unsigned];

  function automatic void reset_expectations();
    model = new(SLICES);
    foreach (expect_stat[i])
      expect_stat[i] = 0;
    track_enable = 1'b1;
    track_filter = 0;
    epoch_len = 0;
    frozen = 1'b0;
  endfunction

  function automatic bit filter_takes(bit write);
    case (track_filter)
      1: return !write;
      2: return write;
      default: return 1'b1;
    endcase
  endfunction

  function automatic void note_record(int unsigned page, bit write);
    if (!track_enable || frozen) begin
      if (!filter_takes(write))
        fail("bench sends a filtered record while records are frozen");
      expect_stat[STAT_FREEZE]++;
    end else if (filter_takes(write)) begin
      expect_stat[STAT_RECORDS]++;
      if (model.record(page))
        expect_stat[STAT_EVICT]++;
    end
  endfunction

  function automatic void note_write(int unsigned index, int unsigned data);
    case (index)
      REG_CTRL: begin
        track_enable = data[0];
        track_filter = data[2:1];
      end
      REG_EPOCH_LEN:
        epoch_len = data;
      REG_STAT_CLEAR:
        foreach (expect_stat[i])
          expect_stat[i] = 0;
      default: ;
    endcase
  endfunction

  // a page never sent before in this run, on the given slice
  function automatic int unsigned fresh_page(int unsigned slice);
    int unsigned page;
    do
      page = ((rng.next() & 32'h03ff_ffff) << 2) | slice;
    while (page_used.exists(page));
    page_used[page] = 1'b1;
    return page;
  endfunction

  // a new page of the given slice that falls in the given set
  function automatic int unsigned page_in_set(int unsigned slice, int unsigned set);
    int unsigned tag;
    int unsigned fold;
    int unsigned low;
    int unsigned page;
    do begin
      tag = rng.next() & 32'h1f_ffff;
      fold = (tag ^ (tag >> 7) ^ (tag >> 14)) & 32'h7f;
      low = set ^ fold;
      tag = tag ^ ((low & 3) ^ slice);
      fold = (tag ^ (tag >> 7) ^ (tag >> 14)) & 32'h7f;
      low = set ^ fold;
      page = (tag << 7) | low;
    end while (page_used.exists(page));
    page_used[page] = 1'b1;
    return page;
  endfunction

  //--------------------------------------------------------------------------
  // Transactions

  task automatic send_record(int unsigned page, bit write = 1'b0);
    link_send(record_beat(page, write));
    note_record(page, write);
  endtask

  task automatic reg_write(int unsigned index, int unsigned data);
    link_send(write_beat(index, data));
    note_write(index, data);
  endtask

  task automatic collect_answer(int unsigned index, output int unsigned value, input int unsigned timeout = 3000);
    int unsigned waited;
    waited = 0;
    while (answers.size() == 0 && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    value = 32'hdead_beef;
    if (answers.size() == 0) begin
      fail($sformatf("no answer for register %02h", index));
    end else begin
      answer_t a;
      a = answers.pop_front();
      if (a.index != index)
        fail($sformatf("answer for %02h where %02h was read", a.index, index));
      value = a.value;
    end
  endtask

  task automatic reg_read(int unsigned index, output int unsigned value);
    link_send(read_beat(index));
    collect_answer(index, value);
  endtask

  task automatic expect_reg(int unsigned index, int unsigned expected, int unsigned mask = 32'hffff_ffff,
                            input string what = "");
    int unsigned value;
    reg_read(index, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %02h reads %08h, expected %08h (mask %08h) %s", index, value, expected, mask, what));
  endtask

  task automatic check_stats(string what);
    int unsigned value;
    for (int i = 0; i < STAT_COUNT; i++) begin
      reg_read(REG_STAT_RECORDS + i, value);
      if (value != expect_stat[i])
        fail($sformatf("statistic %02h reads %0d, expected %0d (%s)", REG_STAT_RECORDS + i, value,
                       expect_stat[i], what));
    end
  endtask

  task automatic read_stats(output int unsigned values[STAT_COUNT]);
    for (int i = 0; i < STAT_COUNT; i++)
      reg_read(REG_STAT_RECORDS + i, values[i]);
  endtask

  task automatic wait_report(output hpt_report r, input int unsigned timeout = 20000);
    int unsigned waited;
    waited = 0;
    while (reports.size() == 0 && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (reports.size() == 0) begin
      fail("no report arrived");
      r = null;
    end else begin
      r = reports.pop_front();
    end
  endtask

  task automatic wait_rpt_valid(int unsigned timeout = 2000);
    int unsigned waited;
    waited = 0;
    while (tvalid_s !== 1'b1 && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (tvalid_s !== 1'b1)
      fail("rpt_tvalid did not rise");
  endtask

  int unsigned headers_marked = 0;

  task automatic mark_headers();
    headers_marked = headers_seen;
  endtask

  task automatic expect_quiet_stream(int unsigned cycles, string what);
    core_wait(cycles);
    if (reports.size() != 0 || headers_marked != headers_seen) begin
      fail($sformatf("unexpected report %s", what));
      reports.delete();
    end
  endtask

  //--------------------------------------------------------------------------
  // Report comparison

  function automatic bit same_report(hpt_report got, hpt_report want);
    if (got.count_field != want.count_field || got.epoch != want.epoch || got.pages.size() != want.pages.size())
      return 1'b0;
    for (int i = 0; i < got.pages.size(); i++)
      if (got.pages[i].page != want.pages[i].page || got.pages[i].slice != want.pages[i].slice ||
          got.pages[i].count != want.pages[i].count || got.pages[i].error != want.pages[i].error)
        return 1'b0;
    return 1'b1;
  endfunction

  // Equal counts on one slice may come in any order, and the last group
  // may be any of its pages that fit.
  function automatic bit same_report_free(hpt_report got, hpt_report want, page_entry_t full[$]);
    bit found;
    if (got.count_field != want.count_field || got.epoch != want.epoch || got.pages.size() != want.pages.size())
      return 1'b0;
    for (int i = 0; i < got.pages.size(); i++) begin
      if (got.pages[i].count != want.pages[i].count || got.pages[i].slice != want.pages[i].slice)
        return 1'b0;
      found = 1'b0;
      foreach (full[j])
        if (full[j].page == got.pages[i].page) begin
          found = full[j].count == got.pages[i].count && full[j].error == got.pages[i].error;
          break;
        end
      if (!found)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void show_difference(hpt_report got, hpt_report want, string what);
    int first;
    first = -1;
    $display("  %s: got N %0d epoch %0d, expected N %0d epoch %0d", what, got.count_field, got.epoch,
             want.count_field, want.epoch);
    for (int i = 0; i < got.pages.size() && i < want.pages.size(); i++)
      if (first < 0 && (got.pages[i].page != want.pages[i].page || got.pages[i].count != want.pages[i].count ||
                        got.pages[i].error != want.pages[i].error || got.pages[i].slice != want.pages[i].slice))
        first = i;
    if (first < 0)
      first = (got.pages.size() < want.pages.size()) ? got.pages.size() : want.pages.size();
    for (int i = (first > 2 ? first - 2 : 0); i < first + 4; i++) begin
      if (i < got.pages.size())
        $display("    got      %s", got.entry_text(i));
      if (i < want.pages.size())
        $display("    expected %s", want.entry_text(i));
    end
  endfunction

  task automatic compare_report(hpt_report got, bit order_free, string what);
    hpt_report want;
    page_entry_t full[$];
    want = model.report();
    model.merged(full);
    if (got == null)
      return;
    if (order_free ? !same_report_free(got, want, full) : !same_report(got, want)) begin
      fail($sformatf("report differs from the model (%s)", what));
      show_difference(got, want, what);
    end
  endtask

  // Epoch end by packet on a quiet link, checked against the model.
  task automatic end_epoch(bit order_free, string what);
    hpt_report got;
    link_send(epoch_beat());
    frozen = 1'b1;
    wait_report(got);
    compare_report(got, order_free, what);
    model.close_epoch();
    frozen = 1'b0;
  endtask

  // Epoch end where the model may be any of several; returns the one that matched.
  task automatic end_epoch_choice(hpt_model choices[$], output int matched, input string what);
    hpt_report got;
    hpt_report want;
    link_send(epoch_beat());
    frozen = 1'b1;
    wait_report(got);
    matched = -1;
    if (got != null) begin
      foreach (choices[i]) begin
        want = choices[i].report();
        if (matched < 0 && same_report(got, want))
          matched = i;
      end
      if (matched < 0) begin
        fail($sformatf("report matches none of %0d allowed outcomes (%s)", choices.size(), what));
        show_difference(got, choices[0].report(), $sformatf("%s, first outcome", what));
      end
    end
    if (matched < 0)
      matched = 0;
    model = choices[matched];
    model.close_epoch();
    frozen = 1'b0;
  endtask

  task automatic quiesce(int unsigned cycles = 64);
    link_idle(2);
    core_wait(cycles);
  endtask

  //--------------------------------------------------------------------------
  // Resets

  task automatic wait_link_ready();
    int unsigned waited;
    waited = 0;
    while (link_ready_s !== 1'b1 && waited < 4 * READY_RISE_CYCLES) begin
      @(posedge ing_clk);
      waited++;
    end
    if (link_ready_s !== 1'b1)
      fail("link_ready did not rise after reset");
  endtask

  // Both domains from whatever state they start in.
  task automatic start_block(real ing_start_ns);
    if ($realtime > 0.0)
      settle_ing_pin();
    core_rst_n = 1'b0;
    ing_rst_n = 1'b0;
    consumer_mode = CONSUMER_RANDOM;
    #(ing_start_ns + reset_ns + 0.001 * rng.below(1000));
    settle_off_edges();
    if (rng.chance(50)) begin
      core_rst_n = 1'b1;
      #(0.001 * rng.below(2000));
      settle_ing_pin();
      ing_rst_n = 1'b1;
    end else begin
      settle_ing_pin();
      ing_rst_n = 1'b1;
      #(0.001 * rng.below(2000));
      settle_off_edges();
      core_rst_n = 1'b1;
    end
    armed = 1'b1;
    reset_expectations();
    consumer_mode = CONSUMER_READY;
    wait_link_ready();
  endtask

  // Minimum-length reset of one or both domains at the current time; each
  // reset is released at its own random moment.
  real reset_asserted_ns = 0.0;

  task automatic pulse_reset(bit core, bit ing);
    real core_hold;
    real ing_hold;
    if (ing)
      settle_ing_pin();
    else
      settle_off_edges();
    reset_asserted_ns = $realtime;
    if (core)
      core_rst_n = 1'b0;
    if (ing)
      ing_rst_n = 1'b0;
    core_hold = reset_ns + (rng.chance(50) ? 0.0 : 0.001 * rng.below(1500));
    ing_hold = reset_ns + (rng.chance(50) ? 0.0 : 0.001 * rng.below(1500));
    fork
      if (core) begin
        #(core_hold);
        settle_off_edges();
        core_rst_n = 1'b1;
      end
      if (ing) begin
        #(ing_hold);
        settle_ing_pin();
        ing_rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic wait_resets_released();
    wait (core_rst_n === 1'b1 && ing_rst_n === 1'b1);
  endtask

  // A core reset leaves the link open for a few edges, and whatever it takes
  // then is lost with the core's state, so the next beat waits for the close.
  task automatic wait_link_closed();
    int unsigned waited;
    waited = 0;
    while (link_ready_s !== 1'b0 && waited <= LINK_CLOSE_EDGES + 1) begin
      @(posedge ing_clk);
      waited++;
    end
    #(DRIVE_NS);
    link_free_ns = $realtime;
  endtask

  real core_release_ns = 0.0;

  always @(posedge core_rst_n)
    core_release_ns = $realtime;

  //--------------------------------------------------------------------------
  // Workload and capacity: timer epochs under continuous all-miss traffic

  bit traffic_on = 1'b0;
  bit traffic_done = 1'b0;
  logic [63:0] inject[$];
  int unsigned stream_next = 0;
  int unsigned stream_base = 0;

  function automatic int unsigned scramble(int unsigned x);
    x = (x * 32'h02f1_e3b5) & 32'h03ff_ffff;
    x = x ^ (x >> 11);
    x = (x * 32'h01a5_9c27) & 32'h03ff_ffff;
    x = x ^ (x >> 9);
    return x;
  endfunction

  // distinct pages, each slice in turn
  function automatic int unsigned stream_page(int unsigned k);
    return (scramble((k >> 2) + stream_base) << 2) | (k & 3);
  endfunction

  task automatic traffic_loop();
    traffic_done = 1'b0;
    while (traffic_on) begin
      if (inject.size() > 0) begin
        link_send(inject.pop_front());
      end else begin
        link_send(record_beat(stream_page(stream_next), 1'b0));
        stream_next++;
      end
    end
    traffic_done = 1'b1;
  endtask

  task automatic stream_answer(output int unsigned value, input int unsigned index);
    collect_answer(index, value, 4000);
  endtask

  // Searches the window of records that the block counted: a contiguous
  // run of the logged records whose length STAT_RECORDS gives.
  task automatic match_stream_epoch(hpt_report got, int unsigned epoch, int estimate, int unsigned counted,
                                    int lowest, output int start, output int unsigned evictions);
    hpt_model trial;
    hpt_report want;
    int candidate;
    start = -1;
    evictions = 0;
    for (int distance = 0; distance <= 32 && start < 0; distance++) begin
      for (int side = 0; side < 2 && start < 0; side++) begin
        if (distance == 0 && side == 1)
          continue;
        candidate = (side == 1) ? estimate - distance : estimate + distance;
        if (candidate < lowest || candidate + int'(counted) > record_pages.size())
          continue;
        trial = new(SLICES);
        trial.epoch = epoch;
        for (int i = candidate; i < candidate + int'(counted); i++)
          void'(trial.record(record_pages[i]));
        want = trial.report();
        if (same_report(got, want)) begin
          start = candidate;
          evictions = trial.evictions;
        end
      end
    end
    if (start < 0) begin
      fail($sformatf("epoch %0d: no run of %0d logged records near %0d gives this report", epoch, counted,
                     estimate));
      trial = new(SLICES);
      trial.epoch = epoch;
      for (int i = estimate; i < estimate + int'(counted) && i < record_pages.size(); i++)
        void'(trial.record(record_pages[i]));
      show_difference(got, trial.report(), $sformatf("epoch %0d from record %0d", epoch, estimate));
    end
  endtask

  // Without the exact run (queue drops), the report still shows pages of
  // this epoch, each seen once, so its count is its error plus one.
  function automatic void check_stream_free(hpt_report got, int unsigned epoch, int first, int last);
    bit in_window;
    if (got.count_field != REPORT_PAGES)
      fail($sformatf("epoch %0d: %0d pages reported, expected %0d", epoch, got.count_field, REPORT_PAGES));
    if (got.epoch != epoch)
      fail($sformatf("epoch %0d reported as %0d", epoch, got.epoch));
    foreach (got.pages[i]) begin
      if (got.pages[i].count != got.pages[i].error + 1)
        fail($sformatf("epoch %0d: page seen once with %s", epoch, got.entry_text(i)));
      in_window = 1'b0;
      for (int j = (first < 0 ? 0 : first); j <= last && j < record_pages.size(); j++)
        if (record_pages[j] == got.pages[i].page)
          in_window = 1'b1;
      if (!in_window)
        fail($sformatf("epoch %0d: page not sent in this epoch: %s", epoch, got.entry_text(i)));
    end
  endfunction

  task automatic test_stream(bit capacity);
    int unsigned epochs;
    hpt_report got;
    int unsigned stat_records;
    int unsigned stat_queue;
    int unsigned last_records;
    int unsigned last_queue;
    int unsigned counted;
    int unsigned queue_drops;
    int lowest;
    int estimate;
    int start;
    int unsigned evictions;
    int unsigned total_evictions;
    bit all_exact;
    real previous_last_ns;
    real window;
    longint unsigned window_records;
    int unsigned window_epochs;
    int unsigned final_stats[STAT_COUNT];
    int unsigned first_header;
    int unsigned waited;
    string figure;
    real update_start_ns;
    real update_end_ns;

    epochs = capacity ? 4 : 5;
    link_hold_allowed = capacity;
    consumer_mode = CONSUMER_READY;
    stream_base = rng.next();
    epoch_len = 2000;
    reg_write(REG_EPOCH_LEN, 2000);
    reg_write(REG_CTRL, CTRL_TRACK | CTRL_TIMER);
    record_pages.delete();
    record_ns.delete();
    log_records = 1'b1;
    traffic_on = 1'b1;
    fork
      traffic_loop();
    join_none

    last_records = 0;
    last_queue = 0;
    lowest = 0;
    total_evictions = 0;
    all_exact = 1'b1;
    previous_last_ns = 0.0;
    window_records = 0;
    window_epochs = 0;
    for (int unsigned epoch = 0; epoch <= epochs; epoch++) begin
      // the last epoch ends by packet right after the traffic stops
      if (epoch == epochs) begin
        traffic_on = 1'b0;
        wait (traffic_done);
        link_send(epoch_beat());
      end

      first_header = headers_seen;
      waited = 0;
      while (headers_seen == first_header && waited < epoch_len + 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (headers_seen == first_header) begin
        fail($sformatf("no report within %0d cycles of epoch %0d", waited, epoch));
        traffic_on = 1'b0;
        wait (traffic_done);
        return;
      end
      if (epoch == epochs) begin
        reg_write(REG_CTRL, CTRL_TRACK);
        link_send(read_beat(REG_STAT_RECORDS));
        link_send(read_beat(REG_STAT_RECORDS + STAT_QUEUE));
      end else begin
        inject.push_back(read_beat(REG_STAT_RECORDS));
        inject.push_back(read_beat(REG_STAT_RECORDS + STAT_QUEUE));
      end
      wait_report(got, 4000);
      stream_answer(stat_records, REG_STAT_RECORDS);
      stream_answer(stat_queue, REG_STAT_RECORDS + STAT_QUEUE);
      if (got == null)
        continue;
      counted = stat_records - last_records;
      queue_drops = stat_queue - last_queue;
      last_records = stat_records;
      last_queue = stat_queue;

      if (epoch > 0 && epoch < epochs) begin
        window = cycles_between(previous_last_ns, got.header_ns);
        $display("epoch %0d: %0d records counted, %0d queue drops, %0.0f cycles from the last beat to the next header",
                 epoch, counted, queue_drops, window);
        if (window < epoch_len - 4 || window > epoch_len + 200)
          fail($sformatf("epoch %0d lasted %0.0f cycles with EPOCH_LEN %0d", epoch, window, epoch_len));
        window_records += counted;
        window_epochs++;
        if (epoch == 1) begin
          update_start_ns = previous_last_ns;
          update_end_ns = got.header_ns;
        end
      end else begin
        $display("epoch %0d: %0d records counted, %0d queue drops", epoch, counted, queue_drops);
      end

      if (epoch == 0) begin
        estimate = 0;
      end else begin
        estimate = lowest;
        while (estimate < record_pages.size() && record_ns[estimate] < previous_last_ns - 6.0 * core_ns)
          estimate++;
      end
      if (epoch == epochs)
        estimate = record_pages.size() - counted;

      if (queue_drops == 0) begin
        match_stream_epoch(got, epoch, estimate, counted, lowest, start, evictions);
        total_evictions += evictions;
        if (start >= 0)
          lowest = start + counted;
        else
          all_exact = 1'b0;
      end else begin
        if (!capacity)
          fail($sformatf("epoch %0d: %0d queue drops with the link below the slices' rate", epoch, queue_drops));
        check_stream_free(got, epoch, estimate - 32, estimate + counted + queue_drops + 32);
        all_exact = 1'b0;
        lowest = estimate;
      end
      previous_last_ns = got.last_ns;
    end
    log_records = 1'b0;

    quiesce(64);
    read_stats(final_stats);
    if (final_stats[STAT_RECORDS] != last_records)
      fail($sformatf("STAT_RECORDS %0d after the last report, %0d at it", final_stats[STAT_RECORDS], last_records));
    if (final_stats[STAT_RECORDS] + final_stats[STAT_QUEUE] + final_stats[STAT_FREEZE] != record_pages.size())
      fail($sformatf("%0d records sent, but %0d counted, %0d queue and %0d freeze drops", record_pages.size(),
                     final_stats[STAT_RECORDS], final_stats[STAT_QUEUE], final_stats[STAT_FREEZE]));
    if (final_stats[STAT_HOLD] != 0 || final_stats[STAT_FORMAT] != 0)
      fail($sformatf("hold drops %0d and format drops %0d in all-miss traffic", final_stats[STAT_HOLD],
                     final_stats[STAT_FORMAT]));
    if (all_exact && final_stats[STAT_EVICT] != total_evictions)
      fail($sformatf("STAT_EVICT %0d, model %0d", final_stats[STAT_EVICT], total_evictions));
    expect_reg(REG_EPOCH, epochs + 1);
    $display("records sent %0d, counted %0d, freeze drops %0d, queue drops %0d, evictions %0d",
             record_pages.size(), final_stats[STAT_RECORDS], final_stats[STAT_FREEZE], final_stats[STAT_QUEUE],
             final_stats[STAT_EVICT]);

    figure = "records_per_kcycle";
    if (capacity)
      figure = "capacity_per_kcycle";
    if (window_epochs > 0) begin
      $display("FIGURE %s %0d", figure, (window_records * 1000) / (window_epochs * epoch_len));
      $display("FIGURE update_start_ns %0d", $rtoi(update_start_ns));
      $display("FIGURE update_end_ns %0d", $rtoi(update_end_ns));
    end
    link_hold_allowed = 1'b0;
    reset_expectations();
    model.epoch = epochs + 1;
    expect_stat[STAT_RECORDS] = final_stats[STAT_RECORDS];
    expect_stat[STAT_QUEUE] = final_stats[STAT_QUEUE];
    expect_stat[STAT_FREEZE] = final_stats[STAT_FREEZE];
    expect_stat[STAT_EVICT] = final_stats[STAT_EVICT];
  endtask

  //--------------------------------------------------------------------------
  // Random traffic checked exactly against the model
  //
  // Application order equals link order only while no page repeats before
  // its last update retires. Every page therefore waits at least 48 core
  // cycles between records, and each slice takes at most one record per 5
  // core cycles on average (bursts of 3), so no record is ever held or
  // queued long and the exact order of the model holds.

  real last_sent_ns[int unsigned];
  real slice_credit[SLICES];
  int unsigned burst[$];
  int unsigned hot_sets[SLICES][4];

  function automatic bit page_ready(int unsigned page);
    if (!last_sent_ns.exists(page))
      return 1'b1;
    return cycles_between(last_sent_ns[page], $realtime) >= 48.0;
  endfunction

  function automatic int unsigned pick_monitored(int unsigned slice, output bit found);
    int unsigned used;
    used = model.slice[slice].used;
    found = used > 0;
    if (!found)
      return 0;
    return model.slice[slice].page[rng.below(used)];
  endfunction

  // three list neighbors of one slice, to be hit back to back
  function automatic void queue_neighbors(int unsigned slice);
    int unsigned used;
    int unsigned at;
    used = model.slice[slice].used;
    if (used < 4)
      return;
    model.slice[slice].walk();
    at = rng.below(used - 3);
    for (int i = 0; i < 3; i++)
      burst.push_back(model.slice[slice].page[model.slice[slice].order[at + i]]);
  endfunction

  task automatic random_epoch(int unsigned records, int unsigned hit_pct, int unsigned collide_pct,
                              int unsigned neighbor_pct, bit filters);
    int unsigned sent;
    int unsigned page;
    int unsigned slice;
    int unsigned kind;
    bit found;
    bit write;

    foreach (slice_credit[s])
      slice_credit[s] = 3.0;
    sent = 0;
    while (sent < records) begin
      foreach (slice_credit[s]) begin
        slice_credit[s] += ing_ns / (5.0 * core_ns);
        if (slice_credit[s] > 3.0)
          slice_credit[s] = 3.0;
      end

      if (filters && rng.chance(1)) begin
        reg_write(REG_CTRL, CTRL_TRACK | (rng.below(4) << 1));
        continue;
      end
      if (rng.chance(1)) begin
        expect_reg(REG_CTRL, CTRL_TRACK | (track_filter << 1), 32'hffff_ffff, "under traffic");
        continue;
      end

      found = 1'b1;
      if (burst.size() > 0) begin
        page = burst[0];
      end else begin
        kind = rng.below(100);
        slice = rng.below(SLICES);
        if (kind < hit_pct) begin
          page = pick_monitored(slice, found);
        end else if (kind < hit_pct + neighbor_pct) begin
          queue_neighbors(slice);
          found = 1'b0;
        end else if (kind < hit_pct + neighbor_pct + collide_pct) begin
          page = page_in_set(slice, hot_sets[slice][rng.below(4)]);
        end else if (kind < hit_pct + neighbor_pct + collide_pct + 5) begin
          for (int i = 0; i < 3; i++)
            burst.push_back(fresh_page(slice));
          found = 1'b0;
        end else begin
          page = fresh_page(slice);
        end
      end

      if (found)
        slice = slice_index(page, SLICES);
      if (!found || slice_credit[slice] < 1.0 || !page_ready(page)) begin
        link_idle(1);
        continue;
      end
      if (burst.size() > 0 && burst[0] == page)
        void'(burst.pop_front());
      slice_credit[slice] -= 1.0;
      last_sent_ns[page] = $realtime;
      write = rng.chance(50);
      send_record(page, write);
      sent++;
    end
    burst.delete();
  endtask

  task automatic test_random();
    int unsigned epochs;
    epochs = 4;
    consumer_mode = CONSUMER_RANDOM;
    foreach (hot_sets[s, i])
      hot_sets[s][i] = rng.below(128);

    for (int unsigned epoch = 0; epoch < epochs; epoch++) begin
      case ((seed + epoch) % 4)
        0: random_epoch(900 + rng.below(300), 30, 35, 10, 1'b0);
        1: random_epoch(700 + rng.below(300), 45, 10, 20, 1'b1);
        2: random_epoch(1200 + rng.below(300), 15, 50, 5, 1'b0);
        default: random_epoch(400 + rng.below(200), 50, 20, 15, 1'b1);
      endcase
      ready_percent = 30 + rng.below(70);
      quiesce(80);
      check_stats($sformatf("random epoch %0d", epoch));
      end_epoch(1'b0, $sformatf("random epoch %0d", epoch));
      if (rng.chance(50)) begin
        reg_write(REG_STAT_CLEAR, rng.next());
        check_stats("after STAT_CLEAR");
      end
      foreach (hot_sets[s, i])
        if (rng.chance(30))
          hot_sets[s][i] = rng.below(128);
    end
    if ($test$plusargs("long")) begin
      reg_write(REG_CTRL, CTRL_TRACK);
      for (int slice = 0; slice < SLICES; slice++)
        bucket_churn(slice, 36);
      epochs += SLICES;
    end
    expect_reg(REG_EPOCH, epochs);
  endtask

  //--------------------------------------------------------------------------
  // Repeats of one page: holds, replays and hold drops
  //
  // Held records may be applied after later records, so these epochs are
  // compared order-free: every page sits alone in its set and no slice
  // fills, which makes each count exact whatever the order.

  bit set_taken[int unsigned];

  function automatic int unsigned lone_page(int unsigned slice);
    int unsigned page;
    do
      page = fresh_page(slice);
    while (set_taken.exists(slice * 128 + set_index(page)));
    set_taken[slice * 128 + set_index(page)] = 1'b1;
    return page;
  endfunction

  // A page is counted at most once every 10 cycles: read STAT_RECORDS as
  // soon as the stream ends, while held records are still waiting.
  task automatic check_update_rate(int unsigned records_before, real first_ns, int unsigned pages, string what);
    int unsigned value;
    real span;
    link_send(read_beat(REG_STAT_RECORDS));
    span = cycles_between(first_ns, $realtime);
    collect_answer(REG_STAT_RECORDS, value);
    $display("%s: %0d updates in the first %0.0f cycles", what, value - records_before, span);
    if ((value - records_before) * 10.0 > pages * (span + 20.0))
      fail($sformatf("%s: %0d updates in %0.0f cycles", what, value - records_before, span));
  endtask

  task automatic test_repeat();
    int unsigned p;
    int unsigned q;
    int unsigned r;
    int unsigned stats_before[STAT_COUNT];
    int unsigned stats_after[STAT_COUNT];
    hpt_report got;
    int unsigned sent;
    int unsigned count;
    real first_ns;
    int unsigned page_list[$];
    int index;

    consumer_mode = CONSUMER_RANDOM;

    // back-to-back pairs and runs up to the hold buffer's depth
    set_taken.delete();
    for (int run = 2; run <= 17; run += 3) begin
      p = lone_page(rng.below(SLICES));
      for (int i = 0; i < run; i++)
        send_record(p, rng.chance(50));
      quiesce(run * 14 + 40);
    end

    // a replay meets a new record of its page: sweep the gap between them
    for (int gap = 0; gap < 16; gap++) begin
      p = lone_page(rng.below(SLICES));
      q = lone_page(slice_index(p, SLICES));
      send_record(p);
      send_record(p);
      link_idle(gap);
      send_record(q);
      send_record(p);
      send_record(q);
      link_idle(gap / 2);
      send_record(p);
      quiesce(80);
    end

    // overtaking inside one slice and across slices
    for (int round = 0; round < 6; round++) begin
      p = lone_page(round % SLICES);
      q = lone_page(round % SLICES);
      r = lone_page((round + 1) % SLICES);
      for (int i = 0; i < 5; i++) begin
        send_record(p);
        send_record(q);
        send_record(r);
        if (i % 2 == 1)
          send_record(p);
      end
      quiesce(200);
    end
    check_stats("repeats without drops");
    end_epoch(1'b1, "back-to-back repeats");

    // one page at the full link rate: its count plus the hold drops is
    // every record sent
    read_stats(stats_before);
    p = fresh_page(rng.below(SLICES));
    sent = 400;
    first_ns = $realtime;
    for (int i = 0; i < sent; i++)
      link_send(record_beat(p, 1'b0));
    check_update_rate(stats_before[STAT_RECORDS], first_ns, 1, "one page streamed");
    quiesce(400);
    read_stats(stats_after);
    link_send(epoch_beat());
    wait_report(got);
    if (got != null) begin
      if (got.pages.size() != 1 || got.pages[0].page != p) begin
        fail("streamed page: report is not that one page");
      end else begin
        count = got.pages[0].count;
        $display("one page streamed: %0d records, count %0d, hold drops %0d", sent, count,
                 stats_after[STAT_HOLD] - stats_before[STAT_HOLD]);
        if (count + stats_after[STAT_HOLD] - stats_before[STAT_HOLD] != sent)
          fail($sformatf("streamed page: count %0d plus hold drops %0d is not %0d", count,
                         stats_after[STAT_HOLD] - stats_before[STAT_HOLD], sent));
        if (stats_after[STAT_RECORDS] - stats_before[STAT_RECORDS] != count)
          fail("streamed page: STAT_RECORDS differs from its count");
        if (count < 17)
          fail($sformatf("streamed page counted %0d times, below one update and a full hold buffer", count));
        if (count * 10.0 > cycles_between(first_ns, got.header_ns) + 10.0)
          fail($sformatf("streamed page counted %0d times in %0.0f cycles", count,
                         cycles_between(first_ns, got.header_ns)));
        if (got.pages[0].error != 0 || got.epoch != model.epoch)
          fail("streamed page: error or epoch wrong");
        if (stats_after[STAT_QUEUE] != stats_before[STAT_QUEUE] || stats_after[STAT_FREEZE] != stats_before[STAT_FREEZE])
          fail("streamed page: queue or freeze drops");
      end
    end
    model.close_epoch();
    foreach (expect_stat[i])
      expect_stat[i] = stats_after[i];

    // a hot page between distinct pages: the others never need the buffer
    read_stats(stats_before);
    p = fresh_page(rng.below(SLICES));
    page_list.delete();
    for (int i = 0; i < 60; i++) begin
      page_list.push_back(fresh_page(i % SLICES));
      link_send(record_beat(p, 1'b1));
      send_record(page_list[i], 1'b0);
    end
    quiesce(300);
    read_stats(stats_after);
    link_send(epoch_beat());
    wait_report(got);
    if (got != null) begin
      index = -1;
      foreach (got.pages[i])
        if (got.pages[i].page == p)
          index = i;
      if (index < 0) begin
        fail("hot page missing from the report");
      end else begin
        count = got.pages[index].count;
        if (count + stats_after[STAT_HOLD] - stats_before[STAT_HOLD] != 60)
          fail($sformatf("hot page: count %0d plus hold drops %0d is not 60", count,
                         stats_after[STAT_HOLD] - stats_before[STAT_HOLD]));
        for (int i = 0; i < count; i++)
          void'(model.record(p));
        compare_report(got, 1'b0, "hot page among distinct pages");
        if (stats_after[STAT_RECORDS] - stats_before[STAT_RECORDS] != 60 + count)
          fail("hot page: STAT_RECORDS wrong");
      end
    end
    model.close_epoch();
    foreach (expect_stat[i])
      expect_stat[i] = stats_after[i];

    held_behind_later();
    slice_overload();
    expect_reg(REG_EPOCH, model.epoch);
  endtask

  // In p, p, q on one slice the second p waits for the first to finish, so
  // q, which arrived after it, is applied first. Each q already has count 1,
  // so p and q tie at 2 and the report order shows which reached it last.
  // Every pattern issues three records to its slice, so over eight patterns
  // the first p takes every slot of the slice's in-flight table.
  task automatic held_behind_later();
    int unsigned waiting[SLICES][$];
    int unsigned p;
    int unsigned q;
    bit write[3];

    for (int round = 0; round < 8; round++)
      for (int slice = 0; slice < SLICES; slice++) begin
        waiting[slice].push_back(fresh_page(slice));
        send_record(waiting[slice][round], rng.chance(50));
      end
    quiesce(40);

    for (int round = 0; round < 8; round++)
      for (int slice = 0; slice < SLICES; slice++) begin
        p = fresh_page(slice);
        q = waiting[slice][round];
        foreach (write[i])
          write[i] = rng.chance(50);
        link_send(record_beat(p, write[0]));
        link_send(record_beat(p, write[1]));
        link_send(record_beat(q, write[2]));
        note_record(p, write[0]);
        note_record(q, write[2]);
        note_record(p, write[1]);
        link_idle(20);
      end
    quiesce(60);
    check_stats("held records behind later ones");
    end_epoch(1'b0, "held records behind later ones");
  endtask

  // Distinct pages into one slice at the full link rate: the first eight
  // are always taken, the slice applies one every 4 cycles, and each
  // record that finds 8 waiting is a queue drop. Which ones are dropped
  // depends on timing, so the report is checked for order only: one
  // slice's pages of count 1 come last applied first.
  task automatic slice_overload();
    int unsigned stats_before[STAT_COUNT];
    int unsigned stats_after[STAT_COUNT];
    int unsigned burst_pages[$];
    int unsigned counted;
    int unsigned dropped;
    int position;
    int previous;
    real first_ns;
    real span;
    hpt_report got;
    int unsigned slice;

    read_stats(stats_before);
    slice = rng.below(SLICES);
    for (int i = 0; i < 24; i++)
      burst_pages.push_back(fresh_page(slice));
    first_ns = $realtime;
    foreach (burst_pages[i])
      link_send(record_beat(burst_pages[i], rng.chance(50)));
    span = cycles_between(first_ns, $realtime);
    quiesce(200);
    read_stats(stats_after);
    counted = stats_after[STAT_RECORDS] - stats_before[STAT_RECORDS];
    dropped = stats_after[STAT_QUEUE] - stats_before[STAT_QUEUE];
    $display("one slice overloaded: %0d records in %0.0f cycles, %0d counted, %0d queue drops", burst_pages.size(),
             span, counted, dropped);
    if (counted + dropped != burst_pages.size())
      fail($sformatf("overloaded slice: %0d counted and %0d queue drops of %0d", counted, dropped,
                     burst_pages.size()));
    if (counted < 8 || counted > 8 + span / 4.0 + 1.0)
      fail($sformatf("overloaded slice counted %0d records in %0.0f cycles", counted, span));
    if (stats_after[STAT_HOLD] != stats_before[STAT_HOLD] || stats_after[STAT_FREEZE] != stats_before[STAT_FREEZE])
      fail("overloaded slice: hold or freeze drops");
    link_send(epoch_beat());
    wait_report(got);
    if (got != null) begin
      if (got.count_field != counted || got.epoch != model.epoch)
        fail($sformatf("overloaded slice: report of %0d pages, epoch %0d", got.count_field, got.epoch));
      previous = burst_pages.size();
      foreach (got.pages[i]) begin
        position = -1;
        foreach (burst_pages[j])
          if (burst_pages[j] == got.pages[i].page)
            position = j;
        if (position < 0 || position >= previous || got.pages[i].count != 1 || got.pages[i].error != 0)
          fail($sformatf("overloaded slice: out of place %s", got.entry_text(i)));
        previous = position;
      end
      for (int j = 0; j < 8; j++) begin
        position = -1;
        foreach (got.pages[i])
          if (got.pages[i].page == burst_pages[j])
            position = i;
        if (position < 0)
          fail($sformatf("overloaded slice: record %0d of the burst was dropped", j));
      end
    end
    model.close_epoch();
    foreach (expect_stat[i])
      expect_stat[i] = stats_after[i];
  endtask

  //--------------------------------------------------------------------------
  // Bucket churn: many distinct counts in one slice
  //
  // A staircase gives each page of one slice its own count, so the slice
  // holds one bucket per count. The page just below the top then joins the
  // top count, which frees its bucket, and a top page moves on to a new
  // count, which needs one. A few random moves follow. Every page has a set
  // of its own, so no entry is replaced, and the slice's pages all fit in
  // the report, so every bucket is walked.

  real slice_free_ns[SLICES];

  // waits until a record of the page keeps the model's exact order
  task automatic pace(int unsigned page);
    int unsigned slice;
    slice = slice_index(page, SLICES);
    while (!page_ready(page) || cycles_between(slice_free_ns[slice], $realtime) < 4.4)
      link_idle(1);
    last_sent_ns[page] = $realtime;
    slice_free_ns[slice] = $realtime;
  endtask

  task automatic paced_record(int unsigned page);
    pace(page);
    send_record(page, rng.chance(50));
  endtask

  task automatic bucket_churn(int unsigned slice, int unsigned steps);
    int unsigned pages[$];
    set_taken.delete();
    for (int i = 0; i < steps; i++)
      pages.push_back(lone_page(slice));

    // page i reaches count i + 1
    for (int round = 0; round < steps; round++)
      for (int i = round; i < steps; i++)
        paced_record(pages[i]);

    paced_record(pages[steps - 2]);
    paced_record(pages[steps - 1]);
    for (int i = 0; i < 48; i++)
      paced_record(pages[rng.below(steps)]);
    quiesce(60);
    check_stats($sformatf("bucket churn in slice %0d", slice));
    end_epoch(1'b0, $sformatf("bucket churn in slice %0d", slice));
  endtask

  //--------------------------------------------------------------------------
  // Pages alternating at the full link rate

  task automatic alternate(int unsigned pages, bit same_slice, int unsigned beats);
    int unsigned list[$];
    int unsigned stats_before[STAT_COUNT];
    int unsigned stats_after[STAT_COUNT];
    hpt_report got;
    int unsigned total;
    real first_ns;
    bit found;
    int unsigned slice;
    string layout;

    read_stats(stats_before);
    slice = rng.below(SLICES);
    for (int i = 0; i < pages; i++)
      list.push_back(fresh_page(same_slice ? slice : (slice + i) % SLICES));
    first_ns = $realtime;
    for (int i = 0; i < beats; i++)
      link_send(record_beat(list[i % pages], rng.chance(50)));
    check_update_rate(stats_before[STAT_RECORDS], first_ns, pages, $sformatf("%0d pages alternating", pages));
    quiesce(400);
    read_stats(stats_after);
    link_send(epoch_beat());
    wait_report(got);
    if (got != null) begin
      if (got.count_field != pages)
        fail($sformatf("%0d alternating pages, %0d reported", pages, got.count_field));
      total = 0;
      foreach (list[i]) begin
        found = 1'b0;
        foreach (got.pages[j])
          if (got.pages[j].page == list[i]) begin
            found = 1'b1;
            total += got.pages[j].count;
            if (got.pages[j].count * 10.0 > cycles_between(first_ns, got.header_ns) + 10.0)
              fail($sformatf("page %07h counted %0d times in %0.0f cycles", list[i], got.pages[j].count,
                             cycles_between(first_ns, got.header_ns)));
          end
        if (!found)
          fail($sformatf("alternating page %07h not reported", list[i]));
      end
      layout = "spread over the slices";
    if (same_slice)
      layout = "in one slice";
    $display("%0d pages alternating %s: %0d counted, %0d hold drops of %0d", pages, layout, total, stats_after[STAT_HOLD] - stats_before[STAT_HOLD], beats);
      if (total + stats_after[STAT_HOLD] - stats_before[STAT_HOLD] != beats)
        fail($sformatf("counts %0d plus hold drops %0d are not the %0d records sent", total,
                       stats_after[STAT_HOLD] - stats_before[STAT_HOLD], beats));
      if (stats_after[STAT_QUEUE] != stats_before[STAT_QUEUE])
        fail("queue drops with at most one record per page in flight");
      if (stats_after[STAT_RECORDS] - stats_before[STAT_RECORDS] != total)
        fail("STAT_RECORDS differs from the reported counts");
      if (got.epoch != model.epoch)
        fail("wrong epoch number");
    end
    model.close_epoch();
  endtask

  task automatic test_alternate();
    consumer_mode = CONSUMER_RANDOM;
    alternate(2, 1'b1, 600);
    alternate(2, 1'b0, 600);
    alternate(4, 1'b1, 800);
    alternate(4, 1'b0, 800);
    alternate(3, 1'b1, 300);
  endtask

  //--------------------------------------------------------------------------
  // Resets

  localparam int RESET_CORE = 0;
  localparam int RESET_ING = 1;
  localparam int RESET_BOTH = 2;

  function automatic string reset_name(int kind);
    case (kind)
      RESET_CORE: return "core reset";
      RESET_ING: return "ing reset";
      default: return "both resets";
    endcase
  endfunction

  // what a core reset leaves behind, read before any new record
  task automatic check_core_reset_state(string what);
    expect_reg(REG_CTRL, 32'h1, 32'hffff_ffff, what);
    expect_reg(REG_EPOCH_LEN, 0, 32'hffff_ffff, what);
    expect_reg(REG_EPOCH, 0, 32'hffff_ffff, what);
    expect_reg(REG_BIST_CTRL, 0, 32'hffff_ffff, what);
    expect_reg(REG_BIST_FAIL, 0, 32'hffff_ffff, what);
    check_stats(what);
  endtask

  // One record crosses the FIFO while the reset lands offset_ns after the
  // link took it, with take_phase_ns from that edge to the next core_clk
  // edge. The first beat after the reset is taken in the first cycle that
  // link_ready is 1.
  task automatic reset_during_transfer(int kind, real offset_ns, real take_phase_ns, bit read_first);
    int unsigned kept;
    int unsigned crossing;
    int unsigned after;
    int unsigned value;
    hpt_model choices[$];
    hpt_model with_crossing;
    int matched;
    bit core;
    string what;
    int unsigned evictions_before;

    core = kind != RESET_ING;
    what = $sformatf("%s %0.3f ns after the transfer", reset_name(kind), offset_ns);
    kept = fresh_page(rng.below(SLICES));
    crossing = fresh_page(rng.below(SLICES));
    after = fresh_page(rng.below(SLICES));
    send_record(kept, 1'b0);
    link_send({4'h7, 60'h0});
    expect_stat[STAT_FORMAT]++;
    quiesce(40);

    next_ing_edge_at(0.0, take_phase_ns, core_ns / 16.0);
    #(DRIVE_NS);
    link_free_ns = $realtime;
    link_send(record_beat(crossing, 1'b0));
    note_phase($sformatf("transfer taken for %s", what), to_core_edge(last_ing_rise), take_phase_ns, core_ns / 16.0);
    // Data on an idle link must be ignored, also across the reset and while
    // the FIFO empties. A decoded junk beat counts as a malformed packet.
    link_data = {4'h0, 60'({rng.next(), rng.next()})};
    #(offset_ns);
    pulse_reset(core, kind != RESET_CORE);
    if (core)
      wait_link_closed();
    if (read_first) begin
      link_send(read_beat(REG_ID));
      collect_answer(REG_ID, value);
      if (value != ID_VALUE)
        fail($sformatf("first read after %s returns %08h", reset_name(kind), value));
    end else begin
      link_send(record_beat(after, 1'b0));
    end
    quiesce(40);

    // After an ing reset the crossing record counts only if it was decoded
    // first; from 40 cycles on it must have been.
    if (core)
      reset_expectations();
    choices.delete();
    evictions_before = model.evictions;
    if (!core) begin
      with_crossing = model.copy();
      void'(with_crossing.record(crossing));
      if (!read_first)
        void'(with_crossing.record(after));
      choices.push_back(with_crossing);
    end
    if (!read_first)
      note_record(after, 1'b0);
    if (core)
      check_core_reset_state(what);
    if (core || offset_ns < 40.0 * core_ns)
      choices.push_back(model);
    end_epoch_choice(choices, matched, what);
    if (!core && matched == 0) begin
      expect_stat[STAT_RECORDS]++;
      expect_stat[STAT_EVICT] += model.evictions - evictions_before;
    end
    if (verbose && !core)
      $display("%s: crossing record counted %b", what, matched == 0);
    check_stats(what);
  endtask

  function automatic bit reported(hpt_report r, int unsigned page);
    foreach (r.pages[i])
      if (r.pages[i].page == page)
        return 1'b1;
    return 1'b0;
  endfunction

  // Full-rate traffic of distinct pages with a reset in the middle.
  task automatic reset_mid_traffic(int kind);
    int unsigned pages[$];
    int sent_before;
    real reset_at;
    hpt_model base;
    hpt_model trial;
    hpt_model choices[$];
    int matched;
    bit core;
    int lowest;
    int first_kept;
    hpt_report got;
    int unsigned counted;

    // After an ing reset a missing page must be a lost record, so no set
    // holds two of these pages and no entry is replaced.
    core = kind != RESET_ING;
    set_taken.delete();
    for (int i = 0; i < 60; i++)
      pages.push_back(core ? fresh_page(i % SLICES) : lone_page(i % SLICES));
    record_pages.delete();
    record_ns.delete();
    log_records = 1'b1;
    reset_at = 0.0;
    fork
      begin
        #((25 + rng.below(20)) * ing_ns + 0.001 * rng.below(10000));
        pulse_reset(core, kind != RESET_CORE);
        reset_at = reset_asserted_ns;
      end
    join_none
    foreach (pages[i])
      link_send(record_beat(pages[i], 1'b0));
    log_records = 1'b0;
    quiesce(60);

    sent_before = 0;
    while (sent_before < record_ns.size() && record_ns[sent_before] < reset_at)
      sent_before++;
    if (record_pages.size() != pages.size())
      fail("record log lost beats");

    // records that the link took while a core reset closed it are lost too
    first_kept = sent_before;
    if (core)
      while (first_kept < record_ns.size() && record_ns[first_kept] < core_release_ns)
        first_kept++;

    if (core) begin
      reset_expectations();
      expect_reg(REG_CTRL, 32'h1, 32'hffff_ffff, "after a reset in traffic");
      expect_reg(REG_EPOCH, 0, 32'hffff_ffff, "after a reset in traffic");
      lowest = first_kept;
    end else begin
      lowest = sent_before - 24;
      if (lowest < 0)
        lowest = 0;
    end
    base = model.copy();
    counted = 0;
    if (core) begin
      trial = base.copy();
      for (int i = first_kept; i < pages.size(); i++)
        void'(trial.record(pages[i]));
      choices.push_back(trial);
      end_epoch_choice(choices, matched, $sformatf("%s in traffic", reset_name(kind)));
    end else begin
      // Each record still in the FIFO may be lost. Every other record is
      // counted once, in link order, and all pages fit in the report.
      link_send(epoch_beat());
      frozen = 1'b1;
      wait_report(got);
      trial = base.copy();
      if (got != null) begin
        foreach (pages[i]) begin
          if (i < sent_before && !reported(got, pages[i])) begin
            if (i < lowest)
              fail($sformatf("record %0d of %0d before the ing reset was lost", i, sent_before));
            continue;
          end
          void'(trial.record(pages[i]));
          if (i < sent_before)
            counted++;
        end
        if (!same_report(got, trial.report())) begin
          fail("report after an ing reset in traffic differs from the records that survived it");
          show_difference(got, trial.report(), "ing reset in traffic");
        end
      end
      model = trial;
      model.close_epoch();
      frozen = 1'b0;
    end
    $display("%s in traffic: %0d records before it, %0d of them counted", reset_name(kind), sent_before, counted);
    if (first_kept > sent_before)
      $display("%s in traffic: %0d records taken while the link closed", reset_name(kind), first_kept - sent_before);
    expect_stat[STAT_RECORDS] += model.records - base.records;
    expect_stat[STAT_EVICT] += model.evictions - base.evictions;
    check_stats($sformatf("%s in traffic", reset_name(kind)));
  endtask

  // A reset while a report waits on a stalled consumer.
  task automatic reset_during_report(int kind);
    hpt_report got;
    page_entry_t full[$];
    hpt_report want;
    bit core;

    core = kind != RESET_ING;
    reg_write(REG_EPOCH_LEN, 32'h0000_1234);
    reg_write(REG_CTRL, CTRL_TRACK | (3 << 1));
    for (int i = 0; i < 24; i++)
      send_record(fresh_page(i % SLICES), rng.chance(50));
    quiesce(40);
    consumer_mode = CONSUMER_HELD;
    want = model.report();
    link_send(epoch_beat());
    frozen = 1'b1;
    wait_rpt_valid();
    consumer_mode = CONSUMER_RANDOM;
    core_wait(12);
    consumer_mode = CONSUMER_HELD;
    core_wait(4);
    #(0.001 * rng.below(10000));
    pulse_reset(core, kind != RESET_CORE);
    wait_resets_released();
    wait_link_ready();
    core_wait(20);

    if (core) begin
      // the report is cut off and never resumes
      core_wait(100);
      if (reports.size() != 0)
        fail("report completed across a core reset");
      reports.delete();
      consumer_mode = CONSUMER_RANDOM;
      core_wait(100);
      if (reports.size() != 0 || answers.size() != 0)
        fail("stream beats after a core reset cut the report");
      reset_expectations();
      check_core_reset_state($sformatf("%s during a report", reset_name(kind)));
      end_epoch(1'b0, "first report after a core reset");
    end else begin
      consumer_mode = CONSUMER_RANDOM;
      wait_report(got);
      if (got != null && !same_report(got, want)) begin
        fail("report changed by an ing reset");
        show_difference(got, want, "report across an ing reset");
      end
      model.close_epoch();
      frozen = 1'b0;
      expect_reg(REG_CTRL, CTRL_TRACK | (3 << 1), 32'hffff_ffff, "after an ing reset");
      expect_reg(REG_EPOCH_LEN, 32'h0000_1234, 32'hffff_ffff, "after an ing reset");
      expect_reg(REG_EPOCH, model.epoch, 32'hffff_ffff, "after an ing reset");
      check_stats("after an ing reset during a report");
      reg_write(REG_CTRL, CTRL_TRACK);
      reg_write(REG_EPOCH_LEN, 0);
    end
  endtask

  task automatic test_reset();
    int kind;
    real offset;
    real take_phase;
    consumer_mode = CONSUMER_READY;
    check_core_reset_state("after the first reset");
    expect_reg(REG_ID, ID_VALUE);

    // Sweep each reset over every quarter cycle of a FIFO transfer, with the
    // link taking the record at each eighth of a core_clk cycle in turn.
    for (int k = 0; k < 3; k++) begin
      kind = (k + seed) % 3;
      for (int step = 0; step <= 28; step++) begin
        offset = step * core_ns / 4.0 + 0.001 * rng.below(200);
        take_phase = ((step * 3 + k) % 8 + 0.25 + 0.001 * rng.below(500)) * core_ns / 8.0;
        reset_during_transfer(kind, offset, take_phase, step % 5 == 3);
      end
      reset_during_transfer(kind, 40.0 * core_ns, 0.5 * core_ns, 1'b0);
    end
    phase_summary("transfer sweep");

    for (int k = 0; k < 12; k++)
      reset_mid_traffic(k % 3);
    for (int k = 0; k < 3; k++)
      reset_during_report(k);
  endtask

  //--------------------------------------------------------------------------
  // Reset release

  // ing_clk edge, counted from the first after the pin rises, at which
  // link_ready rises
  localparam int ING_RELEASE_FIRST = 5;
  localparam int ING_RELEASE_LAST = 6;
  localparam int CORE_RELEASE_FIRST = 4;
  localparam int CORE_RELEASE_LAST = 6;

  // A release just after an ing_clk edge with a core_clk edge close behind
  // gives the shortest path through the FIFO clear, where a reset that
  // skipped its synchronizer would show. The sweep must land there.
  localparam real CLEAR_WINDOW_NS = 0.25;

  int unsigned ing_release_edges[int];
  int unsigned core_release_edges[int];
  int unsigned releases_in_window = 0;

  // Hold one reset low, then release it after_ing_ns after an ing_clk edge
  // and before_core_ns ahead of a core_clk edge, as the block's clock pins
  // see them.
  task automatic release_at(bit core, real after_ing_ns, real before_core_ns);
    real tolerance;
    real ing_edge_ns;
    real seen_ns;
    real since_ing;
    real to_core;
    int unsigned edges;
    int first;
    int last;
    string pin;

    pin = core ? "core_rst_n" : "ing_rst_n";
    first = core ? CORE_RELEASE_FIRST : ING_RELEASE_FIRST;
    last = core ? CORE_RELEASE_LAST : ING_RELEASE_LAST;
    tolerance = core_ns / 16.0;

    if (core)
      settle_off_edges();
    else
      settle_ing_pin();
    if (core)
      core_rst_n = 1'b0;
    else
      ing_rst_n = 1'b0;
    #(reset_ns);

    next_ing_edge_at(after_ing_ns, before_core_ns, tolerance);
    ing_edge_ns = next_ing_rise;
    #(ing_edge_ns + after_ing_ns - lead_ns - $realtime);
    settle_off_edges();
    seen_ns = $realtime + lead_ns;
    since_ing = seen_ns - ing_edge_ns;
    to_core = to_core_edge(seen_ns);
    if (core)
      core_rst_n = 1'b1;
    else
      ing_rst_n = 1'b1;
    note_phase($sformatf("%s %0.3f ns after ing_clk", pin, since_ing), to_core, before_core_ns, tolerance);
    if (!core && since_ing + to_core < CLEAR_WINDOW_NS)
      releases_in_window++;

    // edges counted from the first that the pins see after the release
    #(lead_ns);
    edges = 0;
    do begin
      @(posedge ing_clk);
      edges++;
      #0.05;
    end while (link_ready !== 1'b1 && edges <= last);

    if (link_ready !== 1'b1)
      fail($sformatf("link_ready still low %0d ing_clk edges after %s rose %0.3f ns after an ing_clk edge and %0.3f ns before a core_clk edge, allowed %0d to %0d",
                     edges, pin, since_ing, to_core, first, last));
    else if (edges < first || edges > last)
      fail($sformatf("link_ready rose at ing_clk edge %0d after %s rose %0.3f ns after an ing_clk edge and %0.3f ns before a core_clk edge, allowed %0d to %0d",
                     edges, pin, since_ing, to_core, first, last));
    if (verbose)
      $display("%s released %0.3f ns after ing_clk and %0.3f ns before core_clk: link_ready at edge %0d",
               pin, since_ing, to_core, edges);
    if (core)
      core_release_edges[edges]++;
    else
      ing_release_edges[edges]++;
  endtask

  int unsigned releases_skipped = 0;

  task automatic test_release();
    real after_ing[10] = '{0.008, 0.04, 0.08, 0.12, 0.24, 0.4, 0.56, 0.72, 0.88, 0.992};
    consumer_mode = CONSUMER_READY;
    ing_release_edges.delete();
    core_release_edges.delete();
    releases_in_window = 0;

    // Each reset against every phase of both clocks. With a lead, ing_rst_n
    // is released only outside the window of settle_ing_pin.
    for (int core = 0; core < 2; core++)
      foreach (after_ing[i])
        for (int j = 0; j < 8; j++) begin
          if (core == 0 && lead_ns > 0.0 && (after_ing[i] * ing_ns <= PIN_GUARD_AFTER_NS ||
                                             after_ing[i] * ing_ns >= ing_ns - PIN_GUARD_BEFORE_NS)) begin
            releases_skipped++;
            continue;
          end
          release_at(core == 1, after_ing[i] * ing_ns, (j + 0.25 + 0.001 * rng.below(500)) * core_ns / 8.0);
          link_idle(2);
        end
    phase_summary("release sweep");
    if (releases_skipped > 0)
      $display("release sweep: %0d ing_rst_n releases not asked, in the window of the pins' ing_clk edge",
               releases_skipped);

    $display("ing_rst_n released just after ing_clk with core_clk close behind: %0d times", releases_in_window);
    if (releases_in_window == 0 && lead_ns == 0.0)
      fail("no ing_rst_n release fell just after an ing_clk edge with a core_clk edge close behind");
    foreach (ing_release_edges[n])
      $display("ing_rst_n released: link_ready at edge %0d %0d times", n, ing_release_edges[n]);
    foreach (core_release_edges[n])
      $display("core_rst_n released: link_ready at edge %0d %0d times", n, core_release_edges[n]);

    // the block still works after the sweep
    reset_expectations();
    check_core_reset_state("after the release sweep");
    expect_reg(REG_ID, ID_VALUE);
  endtask

  //--------------------------------------------------------------------------
  // Registers

  int unsigned filler_sent = 0;
  bit filler_busy = 1'b0;

  function automatic int unsigned reset_value(int unsigned index);
    case (index)
      REG_CTRL: return 32'h1;
      REG_STATUS: return (SLICES << 8) | 32'h4;
      REG_ID: return ID_VALUE;
      default: return 0;
    endcase
  endfunction

  task automatic test_registers();
    int unsigned value;
    int unsigned pages[$];
    hpt_report got;
    hpt_report want;
    int unsigned held;
    int unsigned ro[$];

    consumer_mode = CONSUMER_READY;

    // every index after reset
    for (int unsigned index = 0; index < 256; index++)
      expect_reg(index, reset_value(index), 32'hffff_ffff, "at reset");

    // read/write fields; undefined CTRL bits read 0
    reg_write(REG_CTRL, 32'hffff_ffff);
    expect_reg(REG_CTRL, 32'h0000_000f);
    reg_write(REG_CTRL, 32'h0000_0006);
    expect_reg(REG_CTRL, 32'h0000_0006);
    reg_write(REG_CTRL, 32'h0000_0001);
    expect_reg(REG_CTRL, 32'h0000_0001);
    reg_write(REG_EPOCH_LEN, 32'ha5a5_5a5a);
    expect_reg(REG_EPOCH_LEN, 32'ha5a5_5a5a);
    reg_write(REG_EPOCH_LEN, 32'h5a5a_a5a5);
    expect_reg(REG_EPOCH_LEN, 32'h5a5a_a5a5);
    reg_write(REG_EPOCH_LEN, 0);
    expect_reg(REG_EPOCH_LEN, 0);

    // a write with the ignored fields set
    link_send({4'h2, 12'hfff, 8'h01, 8'hff, 32'h0000_0777});
    note_write(REG_EPOCH_LEN, 32'h777);
    link_send({4'h3, 12'hfff, 8'h01, 40'hff_ffff_ffff});
    collect_answer(REG_EPOCH_LEN, value);
    if (value != 32'h777)
      fail($sformatf("write or read with ignored fields set: %08h", value));
    reg_write(REG_EPOCH_LEN, 0);

    // writes to read-only and unused indexes change nothing
    ro = '{REG_STATUS, REG_EPOCH, REG_BIST_FAIL, 8'h06, REG_ID, 8'h08, 8'h09, 8'h0a, 8'h0b, 8'h0c, 8'h0d, 8'h0e,
           8'h10, 8'h3c, 8'h80, 8'hff};
    foreach (ro[i])
      link_send(write_beat(ro[i], 32'hffff_ffff));
    for (int unsigned index = 0; index < 32; index++)
      expect_reg(index, reset_value(index), 32'hffff_ffff, "after writes to read-only indexes");
    expect_reg(8'hff, 0);

    // isolated records into an idle block
    for (int i = 0; i < 24; i++) begin
      if (i >= 16)
        send_record(pages[i - 16], rng.chance(50));
      else begin
        pages.push_back(fresh_page(rng.below(SLICES)));
        send_record(pages[i], rng.chance(50));
      end
      quiesce(30);
    end
    check_stats("isolated records");
    expect_reg(REG_STATUS, reset_value(REG_STATUS), 32'hffff_ffff, "idle");
    end_epoch(1'b0, "isolated records");
    expect_reg(REG_EPOCH, 1);

    // STAT_CLEAR
    reg_write(REG_CTRL, 0);
    send_record(fresh_page(0));
    send_record(fresh_page(1));
    reg_write(REG_CTRL, CTRL_TRACK);
    for (int i = 0; i < 3; i++) begin
      link_send({4'h0, 60'(rng.next())});
      expect_stat[STAT_FORMAT]++;
    end
    for (int i = 0; i < 8; i++)
      send_record(fresh_page(i % SLICES));
    quiesce(60);
    check_stats("before STAT_CLEAR");
    reg_write(REG_STAT_CLEAR, 0);
    check_stats("after STAT_CLEAR");
    expect_reg(REG_EPOCH, 1, 32'hffff_ffff, "after STAT_CLEAR");
    expect_reg(REG_CTRL, CTRL_TRACK, 32'hffff_ffff, "after STAT_CLEAR");

    // a clear between malformed packets counts only those after it
    for (int i = 0; i < 5; i++)
      link_send({4'h9, 60'h0});
    reg_write(REG_STAT_CLEAR, 32'hffff_ffff);
    for (int i = 0; i < 3; i++)
      link_send({4'he, 60'h0});
    expect_stat[STAT_FORMAT] = 3;
    quiesce(20);
    check_stats("STAT_CLEAR between malformed packets");

    // rejected BIST: tables untouched
    reg_write(REG_BIST_CTRL, 1);
    expect_reg(REG_BIST_CTRL, 32'h8, 32'hffff_ffff, "BIST start with tracking enabled");
    expect_reg(REG_STATUS, reset_value(REG_STATUS), 32'hffff_fffb, "after a rejected BIST");
    end_epoch(1'b0, "after a rejected BIST");

    // reads while a report waits on a stalled consumer
    for (int i = 0; i < 40; i++)
      send_record(fresh_page(i % SLICES), 1'b0);
    quiesce(40);
    consumer_mode = CONSUMER_HELD;
    want = model.report();
    link_send(epoch_beat());
    frozen = 1'b1;
    wait_rpt_valid();
    core_wait(8);

    // register writes during the report take effect at once
    reg_write(REG_EPOCH_LEN, 32'h0000_1234);
    reg_write(REG_CTRL, CTRL_TRACK | (2 << 1));
    link_send(read_beat(REG_ID));
    link_send(read_beat(REG_CTRL));
    link_send(read_beat(REG_EPOCH_LEN));
    link_send(read_beat(REG_STATUS));
    // four answers can wait, so the link stays open
    for (int i = 0; i < 30; i++)
      link_send(write_beat(REG_EPOCH_LEN, 32'h0000_1234));
    core_wait(40);
    if (answers.size() != 0)
      fail("answer sent inside a stalled report");

    // the fifth read holds the link once the FIFO fills
    link_send(read_beat(REG_ID));
    filler_sent = 0;
    filler_busy = 1'b1;
    fork
      begin
        for (int i = 0; i < 48; i++) begin
          link_send(write_beat(REG_EPOCH_LEN, 32'h0000_1234));
          filler_sent++;
        end
        filler_busy = 1'b0;
      end
    join_none
    held = 0;
    repeat (300) begin
      @(posedge ing_clk);
      if (link_ready_s === 1'b0)
        held++;
    end
    $display("fifth read: %0d beats taken behind it, link held %0d of 300 cycles", filler_sent, held);
    if (held < 200)
      fail($sformatf("fifth outstanding read did not hold the link (low %0d of 300 cycles)", held));
    if (answers.size() != 0 || reports.size() != 0)
      fail("stream moved while the consumer was held off");

    consumer_mode = CONSUMER_RANDOM;
    wait_report(got);
    if (got != null && !same_report(got, want)) begin
      fail("register writes changed a report in progress");
      show_difference(got, want, "report with writes during it");
    end
    model.close_epoch();
    frozen = 1'b0;
    collect_answer(REG_ID, value);
    if (value != ID_VALUE)
      fail("first queued answer wrong");
    collect_answer(REG_CTRL, value);
    if (value != (CTRL_TRACK | (2 << 1)))
      fail($sformatf("CTRL written during a report reads %08h", value));
    collect_answer(REG_EPOCH_LEN, value);
    if (value != 32'h1234)
      fail($sformatf("EPOCH_LEN written during a report reads %08h", value));
    collect_answer(REG_STATUS, value);
    if ((value & 32'hf03) != ((SLICES << 8) | 1))
      fail($sformatf("STATUS read during a report: %08h", value));
    collect_answer(REG_ID, value);
    if (value != ID_VALUE)
      fail("fifth queued answer wrong");
    wait (!filler_busy);
    quiesce(20);

    // the new filter holds for later records: writes only
    for (int i = 0; i < 16; i++)
      send_record(fresh_page(i % SLICES), i % 2);
    quiesce(40);
    check_stats("filter set during a report");
    end_epoch(1'b0, "writes only");
    reg_write(REG_CTRL, CTRL_TRACK);
    reg_write(REG_EPOCH_LEN, 0);
    expect_reg(REG_EPOCH, model.epoch);
  endtask

  //--------------------------------------------------------------------------
  // Memory BIST

  task automatic test_bist();
    int unsigned value;
    int unsigned polls;
    real start_ns;
    real cycles;
    hpt_report got;
    hpt_report want;
    int unsigned p;
    int unsigned count;
    int index;

    consumer_mode = CONSUMER_RANDOM;
    for (int i = 0; i < 30; i++)
      send_record(fresh_page(i % SLICES), rng.chance(50));
    quiesce(40);

    // rejected while tracking is enabled
    reg_write(REG_BIST_CTRL, 1);
    expect_reg(REG_BIST_CTRL, 32'h8, 32'hffff_ffff, "BIST start with tracking enabled");
    expect_reg(REG_STATUS, 0, 32'h2, "after a rejected BIST");
    core_wait(200);
    end_epoch(1'b0, "tables after a rejected BIST");

    // a run with tracking disabled and the block idle
    for (int i = 0; i < 60; i++)
      send_record(fresh_page(i % SLICES), 1'b0);
    quiesce(60);
    reg_write(REG_CTRL, 0);
    quiesce(20);
    reg_write(REG_BIST_CTRL, 1);
    start_ns = $realtime;
    expect_reg(REG_BIST_CTRL, 32'h1, 32'h7, "BIST running");
    expect_reg(REG_STATUS, 32'h2, 32'h3, "BIST running");
    mark_headers();
    for (int i = 0; i < 5; i++)
      send_record(fresh_page(i % SLICES), 1'b0);
    link_send(epoch_beat());
    value = 1;
    polls = 0;
    while ((value & 32'h1) && polls < 100) begin
      core_wait(40);
      reg_read(REG_BIST_CTRL, value);
      polls++;
    end
    cycles = cycles_between(start_ns, $realtime);
    $display("BIST done after about %0.0f cycles: BIST_CTRL %08h", cycles, value);
    if ((value & 32'h7) != 32'h2)
      fail($sformatf("BIST_CTRL %08h at the end of the run", value));
    if (cycles < 1000.0 || cycles > 2000.0)
      fail($sformatf("BIST took about %0.0f cycles", cycles));
    expect_reg(REG_BIST_FAIL, 0);
    expect_reg(REG_STATUS, 0, 32'h3, "after BIST");
    expect_quiet_stream(300, "after an epoch end during the BIST");

    // the run clears the slices and sends no report
    model.clear_slices();
    check_stats("after BIST");
    reg_write(REG_CTRL, CTRL_TRACK);
    end_epoch(1'b0, "first epoch after BIST");
    expect_reg(REG_EPOCH, model.epoch);
    for (int i = 0; i < 600; i++)
      send_record(fresh_page(i % SLICES), 1'b0);
    quiesce(60);
    check_stats("traffic after BIST");
    end_epoch(1'b0, "full slices after BIST");

    // rejected while a report is in progress
    for (int i = 0; i < 20; i++)
      send_record(fresh_page(i % SLICES), 1'b0);
    quiesce(40);
    consumer_mode = CONSUMER_HELD;
    want = model.report();
    link_send(epoch_beat());
    frozen = 1'b1;
    wait_rpt_valid();
    reg_write(REG_CTRL, 0);
    reg_write(REG_BIST_CTRL, 1);
    link_send(read_beat(REG_BIST_CTRL));
    core_wait(60);
    consumer_mode = CONSUMER_RANDOM;
    wait_report(got);
    if (got != null && !same_report(got, want)) begin
      fail("report changed by a BIST request");
      show_difference(got, want, "report with a BIST request");
    end
    model.close_epoch();
    frozen = 1'b0;
    collect_answer(REG_BIST_CTRL, value);
    if ((value & 32'h9) != 32'h8)
      fail($sformatf("BIST start during a report: BIST_CTRL %08h", value));
    quiesce(20);
    expect_reg(REG_BIST_CTRL, 32'h8, 32'h9, "after a rejected BIST");

    // rejected in traffic: held records keep the ingress busy
    reg_write(REG_CTRL, CTRL_TRACK);
    set_taken.delete();
    p = fresh_page(0);
    for (int i = 0; i < 8; i++)
      send_record(fresh_page(1 + i % 3), 1'b0);
    for (int i = 0; i < 17; i++)
      link_send(record_beat(p, 1'b0));
    reg_write(REG_CTRL, 0);
    reg_write(REG_BIST_CTRL, 1);
    quiesce(300);
    expect_reg(REG_BIST_CTRL, 32'h8, 32'h9, "BIST start in traffic");
    reg_write(REG_CTRL, CTRL_TRACK);
    link_send(epoch_beat());
    wait_report(got);
    if (got != null) begin
      index = -1;
      foreach (got.pages[i])
        if (got.pages[i].page == p)
          index = i;
      count = (index < 0) ? 0 : got.pages[index].count;
      if (count < 1 || count > 17)
        fail($sformatf("held page counted %0d times of 17", count));
      for (int i = 0; i < count; i++)
        void'(model.record(p));
      want = model.report();
      if (!same_report(got, want)) begin
        fail("tables changed by a BIST start in traffic");
        show_difference(got, want, "BIST start in traffic");
      end
    end
    model.close_epoch();
  endtask

  //--------------------------------------------------------------------------
  // Epochs: ends that meet, timer, freeze and format drops

  function automatic int whole_cycles(real from_ns, real to_ns);
    return $rtoi(cycles_between(from_ns, to_ns) + 0.5);
  endfunction

  // BIST against a cell that the macro model's +stuck option plants: the run
  // must flag exactly that macro. A cell stuck at 1 is found only by the
  // march's writes of 0, and one stuck at 0 only by its writes of 1.
  task automatic test_bist_fault();
    string plant;
    int slice;
    int macro;
    int address;
    int bit_index;
    int stuck;
    int unsigned value;
    int unsigned polls;

    if (!$value$plusargs("stuck=%s", plant)
        || $sscanf(plant, "%d,%d,%d,%d,%d", slice, macro, address, bit_index, stuck) != 5) begin
      fail("bist_fault needs +stuck=SLICE,MACRO,ADDRESS,BIT,VALUE");
      return;
    end

    consumer_mode = CONSUMER_RANDOM;
    for (int i = 0; i < 40; i++)
      send_record(fresh_page(i % SLICES), 1'b0);
    quiesce(60);
    reg_write(REG_CTRL, 0);
    quiesce(20);
    reg_write(REG_BIST_CTRL, 1);
    value = 1;
    polls = 0;
    while ((value & 32'h1) && polls < 100) begin
      core_wait(40);
      reg_read(REG_BIST_CTRL, value);
      polls++;
    end
    $display("BIST with stuck-at-%0d in slice %0d macro %0d: BIST_CTRL %08h", stuck, slice, macro, value);
    if ((value & 32'h7) != 32'h6)
      fail($sformatf("BIST_CTRL %08h after a run over a stuck cell", value));
    expect_reg(REG_BIST_FAIL, 32'h1 << (3 * slice + macro));

    // the run still clears the slices, and tracking goes on
    model.clear_slices();
    check_stats("after a failed BIST");
    reg_write(REG_CTRL, CTRL_TRACK);
    for (int i = 0; i < 200; i++)
      send_record(fresh_page(i % SLICES), 1'b0);
    quiesce(60);
    end_epoch(1'b0, "first epoch after a failed BIST");
  endtask

  task automatic timer_period(int unsigned length, int unsigned reports_wanted, output int period);
    hpt_report got;
    real previous;
    period = 0;
    previous = 0.0;
    reg_write(REG_EPOCH_LEN, length);
    reg_write(REG_CTRL, CTRL_TRACK | CTRL_TIMER);
    wait_report(got, length + 400);
    for (int i = 0; i < reports_wanted; i++) begin
      if (got != null) begin
        previous = got.header_ns;
        if (got.count_field != 0 || got.epoch != model.epoch)
          fail("idle timer report wrong");
        model.close_epoch();
      end
      wait_report(got, length + 400);
      if (got != null) begin
        if (i > 0 && period != whole_cycles(previous, got.header_ns))
          fail($sformatf("timer period moved from %0d to %0d cycles", period, whole_cycles(previous, got.header_ns)));
        period = whole_cycles(previous, got.header_ns);
      end
    end
    reg_write(REG_CTRL, CTRL_TRACK);
    if (got != null) begin
      model.close_epoch();
    end
    core_wait(length + 100);
    while (reports.size() > 0) begin
      got = reports.pop_front();
      model.close_epoch();
    end
  endtask

  task automatic test_epoch();
    hpt_report got;
    hpt_report want;
    int short_period;
    int long_period;
    real paused;
    real t0;
    real end_at;
    real expected;
    int unsigned long_lengths[$];

    consumer_mode = CONSUMER_RANDOM;
    long_lengths = '{32'h8000_0064, 32'h0001_0064, 32'h0000_1064, 32'h0};

    // two epoch ends back to back give one report
    for (int i = 0; i < 30; i++)
      send_record(fresh_page(i % SLICES), 1'b0);
    link_send({4'h4, 60'(rng.next())});
    end_epoch(1'b0, "two epoch ends");
    mark_headers();
    expect_quiet_stream(400, "after two epoch ends");
    check_stats("two epoch ends");

    // an epoch end during a report, and records while one closes
    for (int i = 0; i < 70; i++)
      send_record(fresh_page(i % SLICES), 1'b0);
    quiesce(40);
    consumer_mode = CONSUMER_HELD;
    want = model.report();
    link_send(epoch_beat());
    frozen = 1'b1;
    for (int i = 0; i < 7; i++)
      send_record(fresh_page(i % SLICES), rng.chance(50));
    wait_rpt_valid();
    consumer_mode = CONSUMER_RANDOM;
    core_wait(30);
    consumer_mode = CONSUMER_HELD;
    core_wait(4);
    link_send(epoch_beat());
    for (int i = 0; i < 5; i++)
      send_record(fresh_page(i % SLICES), rng.chance(50));
    for (int i = 0; i < 4; i++) begin
      link_send({4'(5 + i), 60'(rng.next())});
      expect_stat[STAT_FORMAT]++;
    end
    core_wait(40);
    consumer_mode = CONSUMER_RANDOM;
    wait_report(got);
    if (got != null && !same_report(got, want)) begin
      fail("report changed by records or an epoch end during it");
      show_difference(got, want, "report with an epoch end during it");
    end
    model.close_epoch();
    frozen = 1'b0;
    mark_headers();
    expect_quiet_stream(300, "after an epoch end during a report");
    check_stats("freeze and format drops");

    // malformed packets of every unused type, and ignored fields
    for (int t = 0; t < 16; t++) begin
      if (t >= 1 && t <= 4)
        continue;
      link_send({4'(t), 60'({rng.next(), rng.next()})});
      expect_stat[STAT_FORMAT]++;
    end
    for (int i = 0; i < 12; i++) begin
      int unsigned page;
      page = fresh_page(i % SLICES);
      link_send({4'h1, 31'(rng.next()), 1'b0, page[27:0]});
      note_record(page, 1'b0);
    end
    quiesce(40);
    check_stats("malformed packets");
    end_epoch(1'b0, "records with ignored fields set");

    // track_filter: filtered records are counted nowhere
    for (int f = 0; f < 4; f++) begin
      reg_write(REG_CTRL, CTRL_TRACK | (f << 1));
      for (int i = 0; i < 24; i++)
        send_record(fresh_page(i % SLICES), rng.chance(50));
    end
    reg_write(REG_CTRL, CTRL_TRACK);
    quiesce(40);
    check_stats("track_filter");
    end_epoch(1'b0, "track_filter");

    // timer period follows EPOCH_LEN exactly
    consumer_mode = CONSUMER_READY;
    timer_period(100, 4, short_period);
    timer_period(300, 4, long_period);
    $display("timer periods: %0d cycles at 100, %0d at 300", short_period, long_period);
    if (long_period - short_period != 200)
      fail($sformatf("timer periods %0d and %0d differ by other than 200", short_period, long_period));
    if (short_period < 100 || short_period > 140)
      fail($sformatf("timer period %0d cycles for EPOCH_LEN 100", short_period));
    expect_reg(REG_EPOCH, model.epoch);

    // upper bits of EPOCH_LEN count, and 0 stops the timer
    foreach (long_lengths[i]) begin
      reg_write(REG_CTRL, CTRL_TRACK);
      reg_write(REG_EPOCH_LEN, long_lengths[i]);
      reg_write(REG_CTRL, CTRL_TRACK | CTRL_TIMER);
      end_epoch(1'b0, "timer restart");
      mark_headers();
      expect_quiet_stream(600, $sformatf("with EPOCH_LEN %08h", long_lengths[i]));
    end
    reg_write(REG_CTRL, CTRL_TRACK);

    // the timer pauses while tracking is disabled
    reg_write(REG_EPOCH_LEN, 400);
    reg_write(REG_CTRL, CTRL_TRACK | CTRL_TIMER);
    wait_report(got, 1000);
    if (got != null) begin
      model.close_epoch();
      t0 = got.last_ns;
      core_wait(100);
      reg_write(REG_CTRL, CTRL_TIMER);
      paused = $realtime;
      core_wait(250);
      reg_write(REG_CTRL, CTRL_TRACK | CTRL_TIMER);
      paused = cycles_between(paused, $realtime);
      wait_report(got, 2000);
      if (got != null) begin
        expected = 400.0 + paused + (short_period - 100);
        $display("timer paused %0.0f cycles: header %0.0f cycles after the last report, expected about %0.0f",
                 paused, cycles_between(t0, got.header_ns), expected);
        if (cycles_between(t0, got.header_ns) < expected - 8.0 ||
            cycles_between(t0, got.header_ns) > expected + 8.0)
          fail("timer did not pause while tracking was disabled");
        model.close_epoch();
      end
    end
    reg_write(REG_CTRL, CTRL_TRACK);
    core_wait(500);
    while (reports.size() > 0) begin
      got = reports.pop_front();
      model.close_epoch();
    end

    // a packet epoch end swept across the timer's: one report each time
    reg_write(REG_EPOCH_LEN, 300);
    for (int i = 0; i < 70; i++)
      send_record(fresh_page(i % SLICES), 1'b0);
    quiesce(20);
    reg_write(REG_CTRL, CTRL_TRACK | CTRL_TIMER);
    consumer_mode = CONSUMER_READY;
    for (int step = 0; step < 16; step++) begin
      frozen = 1'b0;
      wait_report(got, 1000);
      if (got != null) begin
        compare_report(got, 1'b0, $sformatf("timer against packet, step %0d", step));
        model.close_epoch();
        t0 = got.last_ns;
        for (int i = 0; i < 70; i++)
          send_record(fresh_page(i % SLICES), 1'b0);
        end_at = t0 + (300.0 - 14.0 + 2.0 * step) * core_ns;
        while ($realtime < end_at)
          @(posedge ing_clk);
        link_send(epoch_beat());
        frozen = 1'b1;
      end
    end
    wait_report(got, 1000);
    if (got != null) begin
      compare_report(got, 1'b0, "timer against packet, last");
      model.close_epoch();
    end
    reg_write(REG_CTRL, CTRL_TRACK);
    frozen = 1'b0;
    core_wait(500);
    if (reports.size() != 0)
      fail("extra report after the timer and packet sweep");
    reports.delete();
    expect_reg(REG_EPOCH, model.epoch);
    check_stats("end of the epoch tests");
  endtask

  //--------------------------------------------------------------------------
  // Expected answers and beats

  answer_t awaited[$];

  function automatic logic [64:0] answer_word(int unsigned index, int unsigned value);
    return {1'b1, 4'hc, 12'd0, 8'(index), 8'd0, value};
  endfunction

  function automatic void add_report_words(hpt_report r, ref logic [64:0] words[$]);
    words.push_back({r.count_field == 0, 4'ha, 4'd0, 8'(r.count_field), 16'd0, r.epoch});
    foreach (r.pages[i]) begin
      words.push_back({1'b0, 4'hb, 26'd0, 2'(r.pages[i].slice), 4'd0, 28'(r.pages[i].page)});
      words.push_back({i == r.pages.size() - 1, r.pages[i].count, r.pages[i].error});
    end
  endfunction

  // a read whose answer is known when it is sent
  task automatic queue_read(int unsigned index, int unsigned value);
    answer_t a;
    link_send(read_beat(index));
    a.index = index;
    a.value = value;
    a.time_ns = 0.0;
    awaited.push_back(a);
    if (log_stream)
      stream_want.push_back(answer_word(index, value));
  endtask

  task automatic collect_awaited(string what);
    int unsigned value;
    answer_t a;
    while (awaited.size() > 0) begin
      a = awaited.pop_front();
      collect_answer(a.index, value, 4000);
      if (value != a.value)
        fail($sformatf("register %02h answered %08h, expected %08h (%s)", a.index, value, a.value, what));
    end
  endtask

  function automatic void compare_stream(string what);
    int first;
    first = -1;
    for (int i = 0; i < stream_want.size() && i < stream_log.size(); i++)
      if (first < 0 && stream_log[i] !== stream_want[i])
        first = i;
    if (first < 0 && stream_log.size() != stream_want.size())
      first = (stream_log.size() < stream_want.size()) ? stream_log.size() : stream_want.size();
    if (first < 0) begin
      $display("%s: %0d beats in order, %0d stalled edges", what, stream_log.size(), stalled_edges);
      return;
    end
    fail($sformatf("%s: %0d beats taken, %0d expected, first difference at beat %0d", what, stream_log.size(),
                   stream_want.size(), first));
    for (int i = (first > 2 ? first - 2 : 0); i < first + 3; i++) begin
      if (i < stream_log.size())
        $display("    got      %0d: last %b %h", i, stream_log[i][64], stream_log[i][63:0]);
      if (i < stream_want.size())
        $display("    expected %0d: last %b %h", i, stream_want[i][64], stream_want[i][63:0]);
    end
  endfunction

  function automatic void start_stream_log();
    stream_log.delete();
    stream_want.delete();
    stalled_edges = 0;
    log_stream = 1'b1;
  endfunction

  //--------------------------------------------------------------------------
  // Handshake: reports and answers under fixed ready patterns

  task automatic test_handshake();
    int unsigned pages[$];
    hpt_report want;
    hpt_report got;
    int unsigned first_header;
    int unsigned waited;
    string what;
    string names[4];

    names = '{"one edge per beat", "ready falls after each beat", "ready toggling", "long stalls"};
    reg_write(REG_EPOCH_LEN, 32'h00c0_ffee);
    for (int pattern = PATTERN_ONE_EDGE; pattern <= PATTERN_STALLS; pattern++) begin
      what = names[pattern];
      consumer_mode = CONSUMER_PATTERN;
      ready_pattern = pattern;
      stall_left = 0;

      // 80 pages, some of them again, paced so that counts differ
      pages.delete();
      for (int i = 0; i < 80; i++) begin
        pages.push_back(fresh_page(i % SLICES));
        send_record(pages[i], rng.chance(50));
      end
      quiesce(60);
      for (int i = 0; i < 40; i++)
        paced_record(pages[rng.below(20)]);
      quiesce(60);
      start_stream_log();

      // answers alone
      queue_read(REG_ID, ID_VALUE);
      queue_read(REG_CTRL, CTRL_TRACK);
      queue_read(REG_EPOCH_LEN, epoch_len);
      queue_read(REG_STAT_RECORDS, expect_stat[STAT_RECORDS]);
      collect_awaited(what);

      // a full report, and reads sent once its header is out
      want = model.report();
      add_report_words(want, stream_want);
      first_header = headers_seen;
      link_send(epoch_beat());
      frozen = 1'b1;
      waited = 0;
      while (headers_seen == first_header && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      queue_read(REG_EPOCH, model.epoch);
      queue_read(REG_STAT_RECORDS, expect_stat[STAT_RECORDS]);
      queue_read(REG_ID, ID_VALUE);
      queue_read(REG_EPOCH_LEN, epoch_len);
      wait_report(got);
      compare_report(got, 1'b0, what);
      model.close_epoch();
      frozen = 1'b0;
      collect_awaited(what);

      // answers after the report, then an empty report
      queue_read(REG_EPOCH, model.epoch);
      queue_read(REG_ID, ID_VALUE);
      collect_awaited(what);
      add_report_words(model.report(), stream_want);
      end_epoch(1'b0, $sformatf("%s, empty report", what));
      core_wait(20);
      log_stream = 1'b0;
      compare_stream(what);
    end
    consumer_mode = CONSUMER_RANDOM;
    reg_write(REG_EPOCH_LEN, 0);
    check_stats("after the ready patterns");
    expect_reg(REG_EPOCH, model.epoch);
  endtask

  //--------------------------------------------------------------------------
  // Backlog: answers stopped behind the consumer, the FIFO full behind them

  bit sender_busy = 1'b0;

  task automatic backlog_sender(int unsigned first, int unsigned second);
    sender_busy = 1'b1;
    for (int i = 0; i < int'(first); i++)
      send_record(fresh_page(i % SLICES), rng.chance(50));
    queue_read(REG_ID, ID_VALUE);
    queue_read(REG_EPOCH_LEN, epoch_len);
    for (int i = 0; i < int'(second); i++)
      send_record(fresh_page(i % SLICES), rng.chance(50));
    sender_busy = 1'b0;
  endtask

  task automatic test_backlog();
    int unsigned reads;
    int unsigned taken_before;
    int unsigned run;
    int unsigned longest;
    int unsigned waited;
    string what;

    consumer_mode = CONSUMER_RANDOM;
    reg_write(REG_EPOCH_LEN, 32'h0000_5a5a);
    for (int i = 0; i < 16; i++)
      send_record(fresh_page(i % SLICES), rng.chance(50));
    quiesce(60);

    for (int round = 0; round < 3; round++) begin
      reads = 5 + 3 * round;
      what = $sformatf("%0d reads ahead of the records, consumer stopped", reads);
      consumer_mode = CONSUMER_HELD;
      core_wait(4);
      start_stream_log();
      taken_before = link_taken;

      // the reads go ahead of every record, so STAT_RECORDS is known
      for (int i = 0; i < int'(reads); i++)
        case (i % 5)
          0: queue_read(REG_STAT_RECORDS, expect_stat[STAT_RECORDS]);
          1: queue_read(REG_ID, ID_VALUE);
          2: queue_read(REG_CTRL, CTRL_TRACK);
          3: queue_read(REG_EPOCH_LEN, epoch_len);
          default: queue_read(REG_EPOCH, model.epoch);
        endcase
      fork
        backlog_sender(40, 24);
      join_none

      // hold until link_ready has been low for 40 cycles in a row
      run = 0;
      longest = 0;
      waited = 0;
      while (longest < 40 && waited < 600) begin
        @(posedge ing_clk);
        waited++;
        run = (link_ready_s === 1'b0) ? run + 1 : 0;
        if (run > longest)
          longest = run;
      end
      $display("%s: %0d beats taken, link_ready low for %0d cycles", what, link_taken - taken_before, longest);
      if (longest < 40)
        fail($sformatf("%s: the link was not held", what));
      if (answers.size() != 0 || reports.size() != 0)
        fail($sformatf("%s: the stream moved", what));

      consumer_mode = (round == 1) ? CONSUMER_PATTERN : CONSUMER_RANDOM;
      ready_pattern = PATTERN_TOGGLE;
      wait (!sender_busy);
      quiesce(80);
      collect_awaited(what);
      log_stream = 1'b0;
      compare_stream(what);
      check_stats(what);
      end_epoch(1'b0, what);
    end

    reg_write(REG_EPOCH_LEN, 0);
    check_stats("after the backlog");
    expect_reg(REG_EPOCH, model.epoch);
  endtask

  // Four answers can wait behind a report also when their reads come apart,
  // so the link stays open under the writes that follow them.
  task automatic test_spaced_reads();
    hpt_report want;
    hpt_report got;
    string what;

    consumer_mode = CONSUMER_RANDOM;
    reg_write(REG_EPOCH_LEN, 32'h0000_a5a5);
    for (int gap = 1; gap <= 9; gap += 4) begin
      what = $sformatf("four reads %0d cycles apart behind a report", gap);
      for (int i = 0; i < 24; i++)
        send_record(fresh_page(i % SLICES), rng.chance(50));
      quiesce(40);
      consumer_mode = CONSUMER_HELD;
      want = model.report();
      link_send(epoch_beat());
      frozen = 1'b1;
      wait_rpt_valid();
      core_wait(8);
      for (int i = 0; i < 4; i++) begin
        queue_read(i % 2 == 0 ? REG_ID : REG_EPOCH_LEN, i % 2 == 0 ? ID_VALUE : epoch_len);
        link_idle(gap);
      end
      for (int i = 0; i < 40; i++)
        reg_write(REG_EPOCH_LEN, epoch_len);
      core_wait(40);
      if (answers.size() != 0 || reports.size() != 0)
        fail($sformatf("%s: the stream moved", what));

      // nothing has been taken yet, so the log starts with the header
      start_stream_log();
      add_report_words(want, stream_want);
      foreach (awaited[i])
        stream_want.push_back(answer_word(awaited[i].index, awaited[i].value));
      consumer_mode = CONSUMER_RANDOM;
      wait_report(got);
      compare_report(got, 1'b0, what);
      model.close_epoch();
      frozen = 1'b0;
      collect_awaited(what);
      log_stream = 1'b0;
      compare_stream(what);
    end
    reg_write(REG_EPOCH_LEN, 0);
    check_stats("after the spaced reads");
    expect_reg(REG_EPOCH, model.epoch);
  endtask

  //--------------------------------------------------------------------------
  // Queue drops in one slice, then every page again at a gentle pace

  task automatic slice_drops(int unsigned slice);
    int unsigned pages[$];
    int unsigned burst[$];
    int unsigned later[$];
    int unsigned burst_sent[int unsigned];
    int unsigned again[int unsigned];
    int unsigned dropped[$];
    int unsigned stats_before[STAT_COUNT];
    int unsigned stats_middle[STAT_COUNT];
    int unsigned stats_after[STAT_COUNT];
    int unsigned burst_stats[STAT_COUNT];
    int unsigned paced_stats[STAT_COUNT];
    int unsigned count;
    int unsigned burst_counted;
    int index;
    hpt_report got;
    string what;

    what = $sformatf("queue drops in slice %0d", slice);
    set_taken.delete();
    for (int i = 0; i < 16; i++) begin
      pages.push_back(lone_page(slice));
      burst_sent[pages[i]] = 0;
      again[pages[i]] = 0;
    end

    // rounds over the pages, with repeats while a record is in flight
    for (int round = 0; round < 5; round++)
      foreach (pages[j]) begin
        burst.push_back(pages[j]);
        if (rng.chance(25))
          burst.push_back(pages[j]);
        if (j > 2 && rng.chance(20))
          burst.push_back(pages[j - 1 - rng.below(3)]);
      end
    read_stats(stats_before);
    foreach (burst[i]) begin
      link_send(record_beat(burst[i], rng.chance(50)));
      burst_sent[burst[i]]++;
    end
    quiesce(300);
    read_stats(stats_middle);
    foreach (burst_stats[i])
      burst_stats[i] = stats_middle[i] - stats_before[i];
    $display("%s: %0d records at full rate, %0d counted, %0d queue drops, %0d hold drops", what, burst.size(),
             burst_stats[STAT_RECORDS], burst_stats[STAT_QUEUE], burst_stats[STAT_HOLD]);
    if (burst_stats[STAT_QUEUE] == 0)
      fail($sformatf("%s: no queue drops", what));
    if (burst_stats[STAT_RECORDS] + burst_stats[STAT_QUEUE] + burst_stats[STAT_HOLD] != burst.size() ||
        burst_stats[STAT_FREEZE] != 0)
      fail($sformatf("%s: counted and dropped records do not add up to the %0d sent", what, burst.size()));
    expect_reg(REG_STATUS, reset_value(REG_STATUS), 32'hffff_ffff, $sformatf("idle after %s", what));

    // every page again, twice, paced: each is counted
    for (int k = 0; k < 2; k++)
      foreach (pages[j]) begin
        pace(pages[j]);
        link_send(record_beat(pages[j], rng.chance(50)));
        later.push_back(pages[j]);
        again[pages[j]]++;
      end
    quiesce(80);
    read_stats(stats_after);
    foreach (paced_stats[i])
      paced_stats[i] = stats_after[i] - stats_middle[i];
    if (paced_stats[STAT_RECORDS] != later.size() || paced_stats[STAT_QUEUE] != 0 || paced_stats[STAT_HOLD] != 0)
      fail($sformatf("%s: %0d paced records gave %0d counted, %0d queue and %0d hold drops", what, later.size(),
                     paced_stats[STAT_RECORDS], paced_stats[STAT_QUEUE], paced_stats[STAT_HOLD]));
    expect_reg(REG_STATUS, reset_value(REG_STATUS), 32'hffff_ffff, $sformatf("idle after paced records (%s)", what));

    // The burst's share of each count comes from the report. The paced
    // records touch every page last, so they alone set the order of ties.
    link_send(epoch_beat());
    frozen = 1'b1;
    wait_report(got);
    burst_counted = 0;
    if (got != null) begin
      foreach (pages[j]) begin
        index = -1;
        foreach (got.pages[i])
          if (got.pages[i].page == pages[j])
            index = i;
        count = (index < 0) ? 0 : got.pages[index].count;
        if (count < again[pages[j]] || count - again[pages[j]] > burst_sent[pages[j]]) begin
          fail($sformatf("%s: page %07h counted %0d times, sent %0d times at full rate and %0d paced", what,
                         pages[j], count, burst_sent[pages[j]], again[pages[j]]));
          continue;
        end
        count -= again[pages[j]];
        burst_counted += count;
        if (count < burst_sent[pages[j]])
          dropped.push_back(pages[j]);
        for (int n = 0; n < int'(count); n++)
          void'(model.record(pages[j]));
      end
      foreach (later[i])
        void'(model.record(later[i]));
      if (burst_counted != burst_stats[STAT_RECORDS])
        fail($sformatf("%s: the report holds %0d burst records, STAT_RECORDS %0d", what, burst_counted,
                       burst_stats[STAT_RECORDS]));
      compare_report(got, 1'b0, what);
    end
    model.close_epoch();
    frozen = 1'b0;
    foreach (expect_stat[i])
      expect_stat[i] = stats_after[i];

    // the next epoch: the pages that lost records, paced, beside other slices
    $display("%s: %0d of %0d pages lost records", what, dropped.size(), pages.size());
    for (int k = 0; k < 3; k++)
      foreach (dropped[j]) begin
        paced_record(dropped[j]);
        paced_record(fresh_page((slice + 1 + j) % SLICES));
      end
    quiesce(80);
    check_stats($sformatf("dropped pages again (%s)", what));
    end_epoch(1'b0, $sformatf("dropped pages again (%s)", what));
  endtask

  task automatic test_slice_drop();
    int unsigned first;
    consumer_mode = CONSUMER_RANDOM;
    first = rng.below(SLICES);
    slice_drops(first);
    slice_drops((first + 2) % SLICES);
    expect_reg(REG_EPOCH, model.epoch);
  endtask

  //--------------------------------------------------------------------------
  // Records still in progress when an epoch ends

  function automatic void check_page_count(hpt_report got, int unsigned page, int unsigned expected, string what);
    int unsigned count;
    count = 0;
    if (got == null)
      return;
    foreach (got.pages[i])
      if (got.pages[i].page == page)
        count = got.pages[i].count;
    if (count != expected)
      fail($sformatf("%s: page %07h reported with count %0d, expected %0d", what, page, count, expected));
  endfunction

  task automatic test_epoch_edge();
    int unsigned page;
    int unsigned repeats[$];
    hpt_report got;
    real last_ns;
    real idle_gap;
    real start_at;
    real late;
    string what;

    // an epoch-end packet right behind the repeats, records right behind it
    consumer_mode = CONSUMER_RANDOM;
    repeats = '{5, 5, 12};
    foreach (repeats[r]) begin
      what = $sformatf("%0d records of a page, then an epoch end", repeats[r]);
      for (int i = 0; i < 20; i++)
        send_record(fresh_page(i % SLICES), rng.chance(50));
      quiesce(40);
      page = fresh_page(rng.below(SLICES));
      for (int i = 0; i < int'(repeats[r]); i++)
        send_record(page, rng.chance(50));
      link_send(epoch_beat());
      frozen = 1'b1;
      for (int i = 0; i < 3; i++)
        send_record(fresh_page(rng.below(SLICES)), rng.chance(50));
      wait_report(got);
      check_page_count(got, page, repeats[r], what);
      compare_report(got, 1'b0, what);
      model.close_epoch();
      frozen = 1'b0;
      check_stats(what);
    end

    // An idle epoch gives the time from a report's last beat to the next
    // header. The repeats end 30 cycles before the timer is due, so all are
    // decoded in time and the last ones still wait in the hold buffer.
    consumer_mode = CONSUMER_READY;
    reg_write(REG_EPOCH_LEN, 300);
    reg_write(REG_CTRL, CTRL_TRACK | CTRL_TIMER);
    wait_report(got, 1000);
    compare_report(got, 1'b0, "first timer epoch");
    model.close_epoch();
    last_ns = (got == null) ? $realtime : got.last_ns;
    wait_report(got, 1000);
    compare_report(got, 1'b0, "idle timer epoch");
    model.close_epoch();
    idle_gap = (got == null) ? 300.0 : cycles_between(last_ns, got.header_ns);
    last_ns = (got == null) ? $realtime : got.last_ns;
    $display("idle timer epoch: header %0.0f cycles after the last beat", idle_gap);
    for (int r = 0; r < 2; r++) begin
      what = $sformatf("%0d records of a page held at the timer's epoch end", 5 + 3 * r);
      for (int i = 0; i < 12; i++)
        send_record(fresh_page(i % SLICES), rng.chance(50));
      page = fresh_page(rng.below(SLICES));
      start_at = last_ns + (idle_gap - 30.0) * core_ns - (5 + 3 * r) * ing_ns;
      while ($realtime < start_at)
        link_idle(1);
      for (int i = 0; i < 5 + 3 * r; i++)
        send_record(page, rng.chance(50));
      wait_report(got, 1000);
      if (got != null) begin
        late = cycles_between(last_ns, got.header_ns) - idle_gap;
        $display("%s: header %0.0f cycles later than in an idle epoch", what, late);
        if (late < 4.0)
          fail($sformatf("%s: the epoch end did not wait for held records", what));
        last_ns = got.last_ns;
      end
      check_page_count(got, page, 5 + 3 * r, what);
      compare_report(got, 1'b0, what);
      model.close_epoch();
    end
    reg_write(REG_CTRL, CTRL_TRACK);
    core_wait(400);
    if (reports.size() != 0)
      fail("timer report after the timer was turned off");
    reports.delete();
    reg_write(REG_EPOCH_LEN, 0);
    check_stats("after the timer's epoch ends");
    expect_reg(REG_EPOCH, model.epoch);
  endtask

  //--------------------------------------------------------------------------

  task automatic finish_run();
    quiesce(20);
    edge_summary();
    if (reports.size() != 0)
      fail($sformatf("%0d reports arrived that no test asked for", reports.size()));
    if (answers.size() != 0 || pending_reads.size() != 0)
      fail("register reads left unanswered or answers left over");
    $display("FIGURE cycles %0d", core_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  initial begin
    real ing_start;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_ns));
    void'($value$plusargs("clock_lead_ns=%f", lead_ns));
    verbose = $test$plusargs("verbose");
    fixed_phase = $test$plusargs("fixed_phase");
    // the capacity run's link outruns the slices at any core period
    if (test_name == "capacity")
      ing_ns = 0.9 * core_ns;
    core_ns = $floor(core_ns * 1000.0 + 0.5) / 1000.0;
    ing_ns = $floor(ing_ns * 1000.0 + 0.5) / 1000.0;
    reset_ns = 20.0;
    if (18.0 * core_ns > reset_ns)
      reset_ns = 18.0 * core_ns;
    if (16.0 * ing_ns > reset_ns)
      reset_ns = 16.0 * ing_ns;
    // +test=A,B runs the tests in turn, each from a fresh reset
    tests.delete();
    begin
      string rest;
      int comma;
      rest = test_name;
      comma = 0;
      while (comma >= 0) begin
        comma = -1;
        for (int i = 0; i < rest.len(); i++)
          if (comma < 0 && rest[i] == ",")
            comma = i;
        if (comma < 0) begin
          tests.push_back(rest);
        end else begin
          tests.push_back(rest.substr(0, comma - 1));
          rest = rest.substr(comma + 1, rest.len() - 1);
        end
      end
    end
    watchdog_cycles = 0;
    foreach (tests[i])
      case (tests[i])
        "reset": watchdog_cycles += 80000;
        "random": watchdog_cycles += $test$plusargs("long") ? 80000 : 50000;
        "epoch", "workload", "capacity": watchdog_cycles += 50000;
        default: watchdog_cycles += 25000;
      endcase
    watchdog_us = watchdog_cycles * core_ns / 1000.0;
    rng = new(seed);
    stall_rng = new(seed + 7919);
    ing_start = 0.001 * rng.below(int'(ing_ns * 1000.0));
    $display("test %s seed %0d core_clk %0.3f ns ing_clk %0.3f ns%s", test_name, seed, core_ns, ing_ns,
             lead_ns > 0.0 ? $sformatf(" pins %0.3f ns ahead", lead_ns) : "");

    fork
      core_clock();
      ing_clock(ing_start);
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL watchdog at %0.1f us in test %s", watchdog_us, test_name);
        $finish;
      end
    join_none

    foreach (tests[i]) begin
      if (i > 0)
        quiesce(20);
      start_block(ing_start);
      run_test(tests[i]);
    end
    finish_run();
  end

  task automatic run_test(string name);
    case (name)
      "workload": test_stream(1'b0);
      "capacity": test_stream(1'b1);
      "random": test_random();
      "repeat": test_repeat();
      "alternate": test_alternate();
      "reset": test_reset();
      "release": test_release();
      "registers": test_registers();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "epoch": test_epoch();
      "handshake": test_handshake();
      "backlog": test_backlog();
      "spaced_reads": test_spaced_reads();
      "slice_drop": test_slice_drop();
      "epoch_edge": test_epoch_edge();
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask

endmodule
