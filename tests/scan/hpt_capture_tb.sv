`timescale 1ns/1ps
// Scan capture on a stitched hpt_top netlist, against the synthesized netlist
module hpt_capture_tb;

  import hpt_capture_pkg::*;

  localparam real PERIOD_NS = 10.0;
  localparam int SHOWN = 8;

  logic scan_clk = 1'b0;
  logic capture_window = 1'b0;
  logic reference_clk;

  assign reference_clk = scan_clk & capture_window;

  initial forever begin
    #(PERIOD_NS / 2) scan_clk = 1'b1;
    #(PERIOD_NS / 2) scan_clk = 1'b0;
  end

  // inputs shared by both copies
  logic        ing_rst_n = 1'b1;
  logic        core_rst_n = 1'b1;
  logic        link_valid = 1'b0;
  logic [63:0] link_data = '0;
  logic        rpt_tready = 1'b0;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;

  typedef struct packed {
    logic        link_ready;
    logic        rpt_tvalid;
    logic [63:0] rpt_tdata;
    logic        rpt_tlast;
  } outputs_t;

  outputs_t   netlist_out;
  outputs_t   reference_out;
  logic [7:0] scan_out;
  logic [7:0] reference_scan_out;

  // the stitched netlist, shifted and captured on one tester clock
  hpt_top dut (
    .ing_clk(scan_clk),
    .ing_rst_n(ing_rst_n),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_ready(netlist_out.link_ready),
    .core_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .rpt_tvalid(netlist_out.rpt_tvalid),
    .rpt_tdata(netlist_out.rpt_tdata),
    .rpt_tlast(netlist_out.rpt_tlast),
    .rpt_tready(rpt_tready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The reference has no chains. Its flops are forced to the loaded state
  // and it sees the capture edge alone.
  hpt_top_reference reference (
    .ing_clk(reference_clk),
    .ing_rst_n(ing_rst_n),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_ready(reference_out.link_ready),
    .core_clk(reference_clk),
    .core_rst_n(core_rst_n),
    .rpt_tvalid(reference_out.rpt_tvalid),
    .rpt_tdata(reference_out.rpt_tdata),
    .rpt_tlast(reference_out.rpt_tlast),
    .rpt_tready(rpt_tready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(8'd0),
    .scan_out(reference_scan_out)
  );

  logic [FLOPS-1:0]        state;
  logic [MACROS-1:0][63:0] words;
  logic [FLOPS-1:0]        netlist_qn;

  logic [MACROS-1:0][MACRO_INPUT_BITS-1:0] netlist_macro_in;
  logic [MACROS-1:0][MACRO_INPUT_BITS-1:0] reference_macro_in;
  logic [GATES-1:0]                        netlist_gate_enable;
  logic [GATES-1:0]                        reference_gate_enable;

  hpt_capture_map map (
    .state(state),
    .words(words)
  );

  // stimulus
  int longest;
  int patterns = 16;

  function automatic logic [FLOPS-1:0] random_state();
    logic [FLOPS-1:0] bits;
    for (int i = 0; i < FLOPS; i += 32)
      for (int b = 0; b < 32 && i + b < FLOPS; b++)
        bits[i + b] = 1'($urandom >> b);
    return bits;
  endfunction

  // Resets are released three times in four, so most captures see the
  // functional paths rather than the reset terms.
  task automatic random_inputs();
    ing_rst_n = ($urandom % 4) != 0;
    core_rst_n = ($urandom % 4) != 0;
    link_valid = 1'($urandom);
    link_data = {$urandom, $urandom};
    rpt_tready = 1'($urandom);
    for (int m = 0; m < MACROS; m++)
      words[m] = {$urandom, $urandom};
  endtask

  // A round shifts the longest chain's length. Each cycle drives the bit of
  // the next state for flop (longest - 1 - cycle) of every chain, and reads
  // the captured state of the last flop that has not yet come out. Values
  // are those of QN, with the inversions of the path between.
  logic [FLOPS-1:0] captured;
  int               unloaded_bad;
  int               unloaded_x;
  string            first_bad [$];

  task automatic shift_round(input logic [FLOPS-1:0] next_state, input bit load, input bit unload);
    unloaded_bad = 0;
    unloaded_x = 0;
    first_bad.delete();
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        int position;
        int flop;
        position = LENGTH[c] - 1 - cycle;
        flop = FIRST[c] + position;
        if (unload && position >= 0) begin
          logic expected;
          expected = captured[flop] ^ UNLOAD_FLIP[flop];
          if (scan_out[c] !== expected) begin
            if ($isunknown(scan_out[c]))
              unloaded_x++;
            else
              unloaded_bad++;
            if (first_bad.size() < SHOWN)
              first_bad.push_back($sformatf("%s QN unloaded %b, reference %b", FLOP_NAME[flop],
                                            scan_out[c] ^ UNLOAD_FLIP[flop], captured[flop]));
          end
        end
        position = longest - 1 - cycle;
        flop = FIRST[c] + position;
        scan_in[c] = load && position < LENGTH[c] ? next_state[flop] ^ LOAD_FLIP[flop] : 1'b0;
      end
      @(posedge scan_clk);
      @(negedge scan_clk);
    end
  endtask

  // counts of one pattern
  int load_bad;
  int output_bad;
  int macro_bad;
  int gate_bad;
  int reference_x;
  int direct_bad;
  int changed;

  function automatic void name_flops(input logic [FLOPS-1:0] a, input logic [FLOPS-1:0] b, input string what);
    int shown = 0;
    for (int f = 0; f < FLOPS && shown < SHOWN; f++)
      if (a[f] !== b[f]) begin
        $display("  %s: %s QN %b, expected %b", what, FLOP_NAME[f], a[f], b[f]);
        shown++;
      end
  endfunction

  initial begin
    int failed_patterns;
    int total_changed;
    logic [FLOPS-1:0] next_state;

    void'($value$plusargs("patterns=%d", patterns));
    failed_patterns = 0;
    total_changed = 0;
    longest = 0;
    for (int c = 0; c < CHAINS; c++)
      longest = LENGTH[c] > longest ? LENGTH[c] : longest;
    if (patterns < 1) begin
      $display("FAIL no patterns asked for (+patterns=N)");
      $finish;
    end

    // first load
    @(negedge scan_clk);
    next_state = random_state();
    shift_round(next_state, 1'b1, 1'b0);

    for (int p = 0; p < patterns; p++) begin
      bit bad;

      // capture setup, at the falling edge after the last shift
      state = next_state;
      random_inputs();
      scan_en = 1'b0;
      map.force_state();

      // The register files read X while scan_mode holds their enables off,
      // so both copies get the same random read word for the capture.
      map.force_words();
      capture_window = 1'b1;
      #1;
      map.read_dut(netlist_qn);
      load_bad = 0;
      for (int f = 0; f < FLOPS; f++)
        load_bad += netlist_qn[f] !== state[f];
      output_bad = netlist_out !== reference_out || $isunknown(netlist_out);
      if (load_bad != 0)
        name_flops(netlist_qn, state, $sformatf("pattern %0d load", p));
      if (output_bad != 0)
        $display("  pattern %0d outputs: netlist %h, reference %h", p, netlist_out, reference_out);

      // Logic that ends at a register file or at a clock gate's enable is
      // seen by no flop, because scan_mode holds the macros off and opens
      // every gate. Those inputs are compared as they stand before the edge.
      map.read_dut_macros(netlist_macro_in);
      map.read_reference_macros(reference_macro_in);
      macro_bad = 0;
      for (int m = 0; m < MACROS; m++)
        if (netlist_macro_in[m] !== reference_macro_in[m] || $isunknown(netlist_macro_in[m])) begin
          $display("  pattern %0d register file inputs: %s netlist %h, reference %h", p, MACRO_NAME[m],
                   netlist_macro_in[m], reference_macro_in[m]);
          macro_bad++;
        end
      map.read_dut_gates(netlist_gate_enable);
      map.read_reference_gates(reference_gate_enable);
      gate_bad = 0;
      for (int g = 0; g < GATES; g++)
        if (netlist_gate_enable[g] !== reference_gate_enable[g] || $isunknown(netlist_gate_enable[g])) begin
          $display("  pattern %0d clock gate enable: %s netlist %b, reference %b", p, GATE_NAME[g],
                   netlist_gate_enable[g], reference_gate_enable[g]);
          gate_bad++;
        end

      // capture edge, then both copies read back
      // The forces end after the edge, so every reference flop then shows
      // the value it captured.
      @(posedge scan_clk);
      @(negedge scan_clk);
      capture_window = 1'b0;
      map.release_state();
      map.release_words();
      scan_en = 1'b1;
      #1;
      map.read_dut(netlist_qn);
      map.read_reference(captured);
      reference_x = 0;
      direct_bad = 0;
      changed = 0;
      for (int f = 0; f < FLOPS; f++) begin
        reference_x += $isunknown(captured[f]);
        direct_bad += netlist_qn[f] !== captured[f];
        changed += captured[f] !== state[f];
      end
      if (reference_x != 0)
        for (int f = 0, shown = 0; f < FLOPS && shown < SHOWN; f++)
          if ($isunknown(captured[f])) begin
            $display("  pattern %0d reference X: %s", p, FLOP_NAME[f]);
            shown++;
          end
      if (direct_bad != 0)
        name_flops(netlist_qn, captured, $sformatf("pattern %0d capture", p));

      // unload, and load the next pattern on the same shifts
      next_state = random_state();
      shift_round(next_state, p + 1 < patterns, 1'b1);
      foreach (first_bad[i])
        $display("  pattern %0d unload: %s", p, first_bad[i]);

      bad = load_bad != 0 || output_bad != 0 || macro_bad != 0 || gate_bad != 0 || reference_x != 0 || direct_bad != 0
            || unloaded_bad != 0 || unloaded_x != 0 || changed == 0;
      $display("pattern %0d: %0d flops unloaded, %0d changed at capture, %0d unlike the reference, %0d X (load %0d, outputs %0d, register files %0d, gate enables %0d, reference X %0d)",
               p, FLOPS, changed, unloaded_bad, unloaded_x, load_bad, output_bad, macro_bad, gate_bad, reference_x);
      failed_patterns += bad;
      total_changed += changed;
    end

    if (failed_patterns == 0)
      $display("PASS %0d capture patterns on %0d chains, %0d flops each unloaded as the reference captured them (%0d changed at capture), outputs, %0d register files' inputs and %0d gate enables alike",
               patterns, CHAINS, FLOPS, total_changed, MACROS, GATES);
    else
      $display("FAIL %0d of %0d capture patterns unlike the reference", failed_patterns, patterns);
    $finish;
  end

  initial begin
    #(PERIOD_NS * 200000);
    $display("FAIL watchdog");
    $finish;
  end

endmodule
