`timescale 1ns/1ps
// ing_rst_n falls swept over one ing_clk period, on the routed netlist with its SDF
module hpt_reset_sweep_tb;

  // +period_ns sets another core_clk period
  real core_ns = 1.111;
  localparam real ING_NS = 1.25;
  localparam int STEP_PS = 25;
  localparam int PHASES = 1250 / STEP_PS;
  localparam real READY_NS = 0.44;
  localparam real LOW_NS = 20.0;
  localparam int BURST_EDGES = 56;
  localparam int SETTLE_EDGES = 200;
  localparam int RECOVER_EDGES = 40;
  localparam real WATCHDOG_NS = 40000.0;
  localparam int NEVER = 1_000_000_000;

  // first release, clear of every synchronizer's window
  localparam real RELEASE_NS = 0.7;

  // outputs settle within 0.62 ns of their clock pin at SS
  localparam real SETTLED_NS = 1.0;

  localparam logic [63:0] READ_ID = 64'h3000_0700_0000_0000;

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
  wire  [7:0]  scan_out;

  hpt_top_routed block (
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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // clocks at the block's pins
  initial begin
    void'($value$plusargs("period_ns=%f", core_ns));
    forever begin
      #(core_ns / 2) core_clk = 1'b1;
      #(core_ns / 2) core_clk = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(ING_NS / 2) ing_clk = 1'b1;
      #(ING_NS / 2) ing_clk = 1'b0;
    end
  end

  // cells of the netlist
  // The link reset synchronizer's cell names differ between netlists, so
  // the make picks the file that reads them. Every flop's register value is
  // the complement of its QN.
  wire meta_clk;
  wire meta_q;
  wire held_clk;
  wire held_q;
  wire sync_n;

  hpt_reset_sweep_cells cells (
    .meta_clk(meta_clk),
    .meta_q(meta_q),
    .held_clk(held_clk),
    .held_q(held_q),
    .sync_n(sync_n)
  );

  // synchronous-reset flops of the link domain and their reset values
  localparam int WATCHED = 5;
  localparam logic [WATCHED-1:0] WATCH_RESET = 5'b00100;

  wire [WATCHED-1:0] watch_clk = {
    block.\u_reset.u_core_pin.q$_SDFF_PP0_ .CLK,
    block.\u_reset.u_core_pin.meta$_SDFF_PP0_ .CLK,
    block.\u_reset.link_closed$_SDFF_PP1_ .CLK,
    block.\u_ingress.capture_valid$_SDFF_PP0_ .CLK,
    block.\u_ingress.ready_q$_SDFF_PP0_ .CLK
  };

  wire [WATCHED-1:0] watch_q = ~{
    block.\u_reset.u_core_pin.q$_SDFF_PP0_ .QN,
    block.\u_reset.u_core_pin.meta$_SDFF_PP0_ .QN,
    block.\u_reset.link_closed$_SDFF_PP1_ .QN,
    block.\u_ingress.capture_valid$_SDFF_PP0_ .QN,
    block.\u_ingress.ready_q$_SDFF_PP0_ .QN
  };

  function automatic string watch_name(input int index);
    case (index)
      0: return "u_ingress.ready_q";
      1: return "u_ingress.capture_valid";
      2: return "u_reset.link_closed";
      3: return "u_reset.u_core_pin.meta";
      default: return "u_reset.u_core_pin.q";
    endcase
  endfunction

  // FIFO write pointer, binary in bits 4:0 and Gray in bits 9:5
  localparam int POINTER = 10;

  wire [POINTER-1:0] pointer_clk = {
    block.\u_ingress.u_fifo.write_gray[4]$_SDFFE_PP0P_ .CLK,
    block.\u_ingress.u_fifo.write_gray[3]$_SDFFE_PP0P_ .CLK,
    block.\u_ingress.u_fifo.write_gray[2]$_SDFFE_PP0P_ .CLK,
    block.\u_ingress.u_fifo.write_gray[1]$_SDFFE_PP0P_ .CLK,
    block.\u_ingress.u_fifo.write_gray[0]$_SDFFE_PP0P_ .CLK,
    block.\u_ingress.u_fifo.write_bin[4]$_SDFFE_PP0P_ .CLK,
    block.\u_ingress.u_fifo.write_bin[3]$_SDFFE_PP0P_ .CLK,
    block.\u_ingress.u_fifo.write_bin[2]$_SDFFE_PP0P_ .CLK,
    block.\u_ingress.u_fifo.write_bin[1]$_SDFFE_PP0P_ .CLK,
    block.\u_ingress.u_fifo.write_bin[0]$_SDFFE_PP0P_ .CLK
  };

  wire [POINTER-1:0] pointer_q = ~{
    block.\u_ingress.u_fifo.write_gray[4]$_SDFFE_PP0P_ .QN,
    block.\u_ingress.u_fifo.write_gray[3]$_SDFFE_PP0P_ .QN,
    block.\u_ingress.u_fifo.write_gray[2]$_SDFFE_PP0P_ .QN,
    block.\u_ingress.u_fifo.write_gray[1]$_SDFFE_PP0P_ .QN,
    block.\u_ingress.u_fifo.write_gray[0]$_SDFFE_PP0P_ .QN,
    block.\u_ingress.u_fifo.write_bin[4]$_SDFFE_PP0P_ .QN,
    block.\u_ingress.u_fifo.write_bin[3]$_SDFFE_PP0P_ .QN,
    block.\u_ingress.u_fifo.write_bin[2]$_SDFFE_PP0P_ .QN,
    block.\u_ingress.u_fifo.write_bin[1]$_SDFFE_PP0P_ .QN,
    block.\u_ingress.u_fifo.write_bin[0]$_SDFFE_PP0P_ .QN
  };

  // faults, one flag a kind in each phase
  typedef enum int {
    FAULT_X,
    FAULT_READY,
    FAULT_EARLY,
    FAULT_LATE,
    FAULT_IDLE,
    FAULT_RECOVERY,
    FAULT_UNCHECKED,
    FAULTS
  } fault_kind;

  function automatic string fault_label(input int kind);
    case (kind)
      FAULT_X: return "X";
      FAULT_READY: return "slow link_ready";
      FAULT_EARLY: return "early reset";
      FAULT_LATE: return "late reset";
      FAULT_IDLE: return "idle link";
      FAULT_RECOVERY: return "no recovery";
      default: return "unchecked";
    endcase
  endfunction

  logic [FAULTS-1:0] phase_faults = '0;
  int fault_phases [FAULTS];

  task automatic fault(input int kind, input string text);
    if (!phase_faults[kind])
      $display("  %0.3f ns: %s", $realtime, text);
    phase_faults[kind] = 1'b1;
  endtask

  // sweep state, shared with the watchers below
  bit sweeping = 1'b0;
  bit armed = 1'b0;
  bit released = 1'b0;
  bit holding_low = 1'b0;
  int first_edge = NEVER;
  int edge_one = NEVER;
  int sync_edge = NEVER;
  int reset_edge = NEVER;
  int release_edge = NEVER;

  // edge counts, each at its own clock pin
  int meta_edges = 0;
  int held_edges = 0;
  int watch_edges [WATCHED];
  int watch_samples [WATCHED];
  int pointer_edges [POINTER];
  int pointer_samples [POINTER];
  logic pointer_frozen [POINTER];

  int pin_edges = 0;
  real pin_rise = 0.0;
  real meta_lag = 0.0;

  always @(posedge ing_clk) begin
    pin_edges++;
    pin_rise = $realtime;
  end

  always @(posedge meta_clk) begin
    meta_edges++;
    meta_lag = $realtime - pin_rise;
  end

  always @(posedge held_clk)
    held_edges++;

  // edge 1: the edge at which meta takes the low pin
  always @(meta_q) begin
    if (sweeping && $isunknown(meta_q))
      fault(FAULT_X, "u_reset.u_ing_reset.meta is X");
    else if (armed && meta_q === 1'b0 && edge_one == NEVER) begin
      edge_one = meta_edges;
      reset_edge = edge_one + 2;
      if (edge_one < first_edge)
        fault(FAULT_EARLY, "meta fell before the first edge after the fall");
      else if (edge_one > first_edge + 1)
        fault(FAULT_LATE, $sformatf("meta fell at edge %0d after the fall", edge_one - first_edge + 1));
    end
  end

  always @(held_q)
    if (sweeping && $isunknown(held_q))
      fault(FAULT_X, "u_reset.u_ing_reset.held is X");

  // synchronizer output: low after edge 2, up again only after the release
  always @(sync_n) begin
    if (sweeping && $isunknown(sync_n))
      fault(FAULT_X, "the synchronizer output is X");
    else if (armed && sync_n === 1'b0 && sync_edge == NEVER) begin
      sync_edge = held_edges;
      if (edge_one == NEVER || sync_edge < edge_one + 1)
        fault(FAULT_EARLY, $sformatf("the synchronizer output fell %0s", edge_one == NEVER ? "before meta" :
          $sformatf("%0d edges after edge 1", sync_edge - edge_one)));
      else if (sync_edge > edge_one + 1)
        fault(FAULT_LATE, $sformatf("the synchronizer output fell %0d edges after edge 1", sync_edge - edge_one));
    end else if (armed && sync_n === 1'b1 && sync_edge != NEVER && release_edge == NEVER) begin
      release_edge = held_edges;
      if (!released)
        fault(FAULT_EARLY, "the synchronizer output rose while ing_rst_n was low");
    end
  end

  // Each flop holds its reset value from edge 3 until the synchronizer
  // releases it. A sample at the flop's own clock edge is the value taken
  // at the edge before.
  for (genvar w = 0; w < WATCHED; w++) begin : g_watch
    initial watch_edges[w] = 0;

    always @(posedge watch_clk[w]) begin
      watch_edges[w]++;
      if (sweeping && $isunknown(watch_q[w]))
        fault(FAULT_X, $sformatf("%s is X at its edge", watch_name(w)));
      else if (armed && watch_edges[w] > reset_edge && watch_edges[w] <= release_edge + 1) begin
        watch_samples[w]++;
        if (watch_q[w] !== WATCH_RESET[w])
          fault(FAULT_LATE, $sformatf("%s took %b at edge %0d", watch_name(w), watch_q[w], watch_edges[w] - edge_one));
      end
    end

    always @(watch_q[w]) begin
      if (sweeping && $isunknown(watch_q[w]))
        fault(FAULT_X, $sformatf("%s is X", watch_name(w)));
      else if (armed && watch_edges[w] >= reset_edge && watch_edges[w] <= release_edge && watch_q[w] !== WATCH_RESET[w])
        fault(FAULT_LATE, $sformatf("%s changed to %b after edge 3", watch_name(w), watch_q[w]));
    end
  end

  // The write pointer takes its last beat at edge 3 at the latest and is
  // then cleared by the FIFO's own write reset, before the release.
  for (genvar b = 0; b < POINTER; b++) begin : g_pointer
    initial pointer_edges[b] = 0;

    always @(posedge pointer_clk[b]) begin
      pointer_edges[b]++;
      if (sweeping && $isunknown(pointer_q[b]))
        fault(FAULT_X, $sformatf("write pointer bit %0d is X at its edge", b));
      else if (armed && pointer_edges[b] == reset_edge + 1)
        pointer_frozen[b] = pointer_q[b];
      else if (armed && pointer_edges[b] > reset_edge + 1 && pointer_edges[b] <= release_edge + 1) begin
        pointer_samples[b]++;
        if (pointer_q[b] !== pointer_frozen[b] && pointer_q[b] !== 1'b0)
          fault(FAULT_LATE, $sformatf("write pointer bit %0d moved after edge 3", b));
        if (pointer_q[b] === 1'b0)
          pointer_frozen[b] = 1'b0;
        if (pointer_edges[b] == release_edge + 1 && pointer_q[b] !== 1'b0)
          fault(FAULT_LATE, $sformatf("write pointer bit %0d not cleared before the release", b));
      end
    end

    always @(pointer_q[b])
      if (sweeping && $isunknown(pointer_q[b]))
        fault(FAULT_X, $sformatf("write pointer bit %0d is X", b));
  end

  // outputs
  always @(link_ready or rpt_tvalid)
    if (sweeping && $isunknown({link_ready, rpt_tvalid}))
      fault(FAULT_X, $sformatf("an output is X: link_ready %b, rpt_tvalid %b", link_ready, rpt_tvalid));

  // Some scan chains end in flops without reset, so a scan_out bit counts
  // only once it has been known.
  logic [7:0] scan_known = '0;

  always @(scan_out)
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (sweeping && scan_known[bit_index] && $isunknown(scan_out[bit_index]))
        fault(FAULT_X, $sformatf("scan_out[%0d] went from known to X", bit_index));
      if (!$isunknown(scan_out[bit_index]))
        scan_known[bit_index] = 1'b1;
    end

  always @(posedge core_clk)
    if (sweeping && rpt_tvalid === 1'b1 && $isunknown({rpt_tdata, rpt_tlast}))
      fault(FAULT_X, "rpt_tdata or rpt_tlast is X in a valid beat");

  always @(link_ready)
    if (holding_low && link_ready !== 1'b0)
      fault(FAULT_READY, "link_ready rose while ing_rst_n was low");

  // traffic
  // In a burst, register reads meet a report stream that takes one beat in
  // four, so the FIFO fills and ready_q falls and rises. Otherwise beats of
  // no known type are offered at every edge and popped at once.
  typedef enum int {QUIET, BURST, FLOW} traffic_mode;
  traffic_mode traffic = QUIET;
  logic [31:0] lfsr = 32'h1;
  int core_cycle = 0;

  // inputs half a period after the pin edges, inside their setup and hold bounds
  always @(negedge ing_clk) begin
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    link_valid <= traffic != QUIET;
    link_data <= traffic == BURST ? READ_ID | 64'(lfsr) : {4'h0, 28'(lfsr), lfsr};
  end

  always @(negedge core_clk) begin
    core_cycle++;
    rpt_tready <= traffic != BURST || core_cycle % 4 == 0;
  end

  // ready_q and write pointer activity
  int ready_falls = 0;
  int ready_rises = 0;
  int pointer_streak = 0;
  logic [4:0] last_bin = '0;

  always @(watch_q[0]) begin
    if (watch_q[0] === 1'b0)
      ready_falls++;
    else if (watch_q[0] === 1'b1)
      ready_rises++;
  end

  always @(posedge pointer_clk[0]) begin
    pointer_streak = pointer_q[4:0] !== last_bin ? pointer_streak + 1 : 0;
    last_bin = pointer_q[4:0];
  end

  initial begin
    #WATCHDOG_NS;
    $display("FAIL reset sweep: watchdog at %0.1f ns", $realtime);
    $finish;
  end

  // one phase
  real ready_min = 1.0e9;
  real ready_max = 0.0;
  int second_edges = 0;
  int failed = 0;
  int first_failed = -1;

  task automatic sweep_phase(input int phase);
    int phase_ps;
    int ready_falls_burst;
    int high;
    int waited;
    real fall_at;
    real ready_ns;
    string result;

    phase_ps = phase * STEP_PS;
    phase_faults = '0;

    // busy link
    ready_falls = 0;
    ready_rises = 0;
    traffic = BURST;
    repeat (BURST_EDGES) @(posedge ing_clk);
    ready_falls_burst = ready_falls;
    if (ready_falls == 0 || ready_rises == 0)
      fault(FAULT_IDLE, $sformatf("ready_q fell %0d and rose %0d times in the burst", ready_falls, ready_rises));

    traffic = FLOW;
    high = 0;
    for (waited = 0; waited < SETTLE_EDGES && !(high >= 8 && pointer_streak >= 4); waited++) begin
      @(posedge ing_clk);
      #SETTLED_NS;
      high = link_ready === 1'b1 ? high + 1 : 0;
    end
    if (waited == SETTLE_EDGES)
      fault(FAULT_IDLE, "the link did not settle to taking a beat at every edge");

    // fall
    @(posedge ing_clk);
    #(phase_ps / 1000.0);
    first_edge = meta_edges + 1;
    edge_one = NEVER;
    sync_edge = NEVER;
    reset_edge = NEVER;
    release_edge = NEVER;
    released = 1'b0;
    foreach (watch_samples[w])
      watch_samples[w] = 0;
    foreach (pointer_samples[b])
      pointer_samples[b] = 0;
    if (link_ready !== 1'b1 || watch_q[1] !== 1'b1 || pointer_streak < 4)
      fault(FAULT_IDLE, $sformatf("link_ready %b, capture_valid %b, write pointer moved at %0d edges before the fall",
        link_ready, watch_q[1], pointer_streak));
    armed = 1'b1;
    ing_rst_n = 1'b0;
    fall_at = $realtime;

    fork
      wait (link_ready !== 1'b1);
      #READY_NS;
    join_any
    disable fork;
    ready_ns = $realtime - fall_at;
    if (link_ready !== 1'b0)
      fault(FAULT_READY, $sformatf("link_ready is %b %0.3f ns after the fall", link_ready, READY_NS));
    else begin
      ready_min = ready_ns < ready_min ? ready_ns : ready_min;
      ready_max = ready_ns > ready_max ? ready_ns : ready_max;
    end
    holding_low = 1'b1;

    // release after exactly LOW_NS, at the same phase
    #(LOW_NS - ($realtime - fall_at));
    holding_low = 1'b0;
    released = 1'b1;
    ing_rst_n = 1'b1;

    for (waited = 1; waited <= RECOVER_EDGES; waited++) begin
      @(posedge ing_clk);
      #SETTLED_NS;
      if (link_ready === 1'b1 && release_edge != NEVER)
        break;
    end
    if (waited > RECOVER_EDGES)
      fault(FAULT_RECOVERY, $sformatf("link_ready %b and the synchronizer output %b %0d edges after the release",
        link_ready, sync_n, RECOVER_EDGES));
    armed = 1'b0;

    if (edge_one == NEVER)
      fault(FAULT_LATE, "meta never took the fall");
    if (sync_edge == NEVER)
      fault(FAULT_LATE, "the synchronizer output never fell");
    foreach (watch_samples[w])
      if (watch_samples[w] < 10)
        fault(FAULT_UNCHECKED, $sformatf("%s was sampled in reset at %0d edges", watch_name(w), watch_samples[w]));
    foreach (pointer_samples[b])
      if (pointer_samples[b] < 10)
        fault(FAULT_UNCHECKED, $sformatf("write pointer bit %0d was sampled in reset at %0d edges", b, pointer_samples[b]));

    // phase line
    if (phase_faults == '0) begin
      if (edge_one == first_edge + 1)
        second_edges++;
      $display("phase %2d, fall %4d ps after the edge at %0.3f ns: ready_q fell %0d times in the burst, edge 1 the %0s edge after the fall, link_ready low after %0.3f ns, back %0d edges after the release",
        phase, phase_ps, fall_at, ready_falls_burst, edge_one == first_edge ? "first" : "second", ready_ns, waited);
    end else begin
      result = "";
      for (int kind = 0; kind < FAULTS; kind++)
        if (phase_faults[kind]) begin
          fault_phases[kind]++;
          result = {result, result == "" ? "" : ", ", fault_label(kind)};
        end
      failed++;
      if (first_failed < 0)
        first_failed = phase;
      $display("phase %2d, fall %4d ps after the edge at %0.3f ns: failed (%0s)", phase, phase_ps, fall_at, result);
    end
  endtask

  initial begin
    string kinds;

    $display("reset sweep: core_clk %0.3f ns, ing_clk %0.3f ns, %0d phases %0d ps apart", core_ns, ING_NS, PHASES, STEP_PS);
    foreach (fault_phases[kind])
      fault_phases[kind] = 0;

    // both resets for LOW_NS with the clocks running, then the core first
    #LOW_NS;
    @(posedge core_clk);
    #(core_ns / 2);
    core_rst_n = 1'b1;
    repeat (4) @(posedge ing_clk);
    #RELEASE_NS;
    ing_rst_n = 1'b1;
    traffic = FLOW;
    repeat (RECOVER_EDGES) begin
      @(posedge ing_clk);
      #SETTLED_NS;
      if (link_ready === 1'b1)
        break;
    end
    if (link_ready !== 1'b1) begin
      $display("FAIL reset sweep: link_ready is %b after the first release", link_ready);
      $finish;
    end

    // The edges are counted at each flop's own clock pin, so every count
    // must agree with the pin's once the last edge has reached the leaves.
    if (meta_edges != pin_edges || held_edges != pin_edges || watch_edges.sum() != WATCHED * pin_edges
        || pointer_edges.sum() != POINTER * pin_edges) begin
      $display("FAIL reset sweep: edge counts at the flops differ from the %0d at the ing_clk pin", pin_edges);
      $finish;
    end
    sweeping = 1'b1;
    $display("reset sweep: meta's clock pin %0.3f ns behind the ing_clk pin", meta_lag);

    for (int phase = 0; phase < PHASES; phase++)
      sweep_phase(phase);

    if (failed == 0)
      $display("PASS reset sweep: %0d phases from 0 to %0d ps, edge 1 the first edge after the fall at %0d and the second at %0d, link_ready low %0.3f to %0.3f ns after the fall",
        PHASES, (PHASES - 1) * STEP_PS, PHASES - second_edges, second_edges, ready_min, ready_max);
    else begin
      kinds = "";
      for (int kind = 0; kind < FAULTS; kind++)
        if (fault_phases[kind] > 0)
          kinds = {kinds, kinds == "" ? "" : ", ", $sformatf("%0s %0d", fault_label(kind), fault_phases[kind])};
      $display("FAIL reset sweep: %0d of %0d phases failed (%0s), the first at %0d ps", failed, PHASES, kinds, first_failed * STEP_PS);
    end
    $finish;
  end

endmodule
