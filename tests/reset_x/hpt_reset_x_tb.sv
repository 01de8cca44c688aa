`timescale 1ns/1ps
// hpt_top from an all-X start through a minimum-length reset, idle and traffic
module hpt_reset_x_tb;

  // +period_ns sets another core_clk period
  real core_ns = 1.111;
  localparam real ING_NS = 1.25;
  localparam real RESET_NS = 20.0;
  localparam real ASSERT_NS = 0.2;
  localparam int IDLE_CYCLES = 300;
  localparam int READY_RISE_LIMIT = 32;
  localparam int PAGES = 40;
  localparam int REPEATS = 3;

  localparam logic [3:0] RPT_HEADER = 4'hA;
  localparam logic [3:0] RPT_PAGE = 4'hB;
  localparam logic [3:0] RPT_ANSWER = 4'hC;
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_ID = 8'h07;
  localparam logic [7:0] REG_STAT_RECORDS = 8'h08;
  localparam logic [31:0] ID_VALUE = 32'h4850_5401;

  logic        ing_clk = 1'b0;
  logic        ing_rst_n = 1'bx;
  logic        link_valid = 1'bx;
  logic [63:0] link_data = 'x;
  logic        link_ready;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'bx;
  logic        rpt_tvalid;
  logic [63:0] rpt_tdata;
  logic        rpt_tlast;
  logic        rpt_tready = 1'bx;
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

  // clocks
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

  int errors = 0;
  string phase = "start";
  string first_error = "";

  function automatic void fail(input string message);
    if (errors == 0)
      first_error = $sformatf("%0.3f ns (%s) %s", $realtime, phase, message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns (%s) %s", $realtime, phase, message);
  endfunction

  // known-value monitors
  // Outputs are read at falling edges, where nothing in the block moves.
  // link_ready must be 0 from the first edge after the resets fall, and
  // rpt_tvalid from the third core_clk edge, once the reset request has
  // crossed its synchronizer. The remaining outputs are judged once the
  // resets are released. An unknown output is reported once and then counted.
  bit in_reset = 1'b0;
  bit released = 1'b0;
  int unknown_cycles[string];
  string unknown_since[string];

  function automatic void unknown(input string name, input string value);
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      unknown_since[name] = $sformatf("%0.3f ns (%s)", $realtime, phase);
      $display("ERROR %0.3f ns (%s) %s is %s", $realtime, phase, name, value);
    end
    unknown_cycles[name]++;
  endfunction

  int core_edges_in_reset = 0;

  always @(posedge core_clk)
    if (in_reset)
      core_edges_in_reset++;

  always @(negedge core_clk) begin
    if (in_reset && core_edges_in_reset >= 3 && rpt_tvalid !== 1'b0)
      fail($sformatf("rpt_tvalid is %b in reset", rpt_tvalid));
    if (released) begin
      if ($isunknown(rpt_tvalid))
        unknown("rpt_tvalid", $sformatf("%b", rpt_tvalid));
      if ($isunknown(rpt_tlast))
        unknown("rpt_tlast", $sformatf("%b", rpt_tlast));
      if (rpt_tvalid === 1'b1 && $isunknown(rpt_tdata))
        unknown("rpt_tdata", $sformatf("%h", rpt_tdata));
    end
  end

  always @(negedge ing_clk) begin
    if (in_reset && link_ready !== 1'b0)
      fail($sformatf("link_ready is %b in reset", link_ready));
    if (released && $isunknown(link_ready))
      unknown("link_ready", $sformatf("%b", link_ready));
  end

  // report stream
  // The consumer moves rpt_tready at falling edges, and a beat is taken at
  // the rising edge after a falling edge that shows both valid and ready.
  logic [63:0] beats[$];
  int answer_beats = 0;
  int report_beats = 0;
  int reports = 0;
  bit stalls = 1'b0;

  always @(negedge core_clk) begin
    if (released)
      rpt_tready = stalls ? ($urandom % 4 != 0) : 1'b1;
    if (released && rpt_tvalid === 1'b1 && rpt_tready === 1'b1) begin
      beats.push_back(rpt_tdata);
      if (rpt_tdata[63:60] == RPT_ANSWER) begin
        answer_beats++;
        if (rpt_tlast !== 1'b1)
          fail("answer beat without rpt_tlast");
      end else begin
        report_beats++;
        if (rpt_tlast === 1'b1)
          reports++;
      end
    end
  end

  // link driver: inputs change at falling edges of ing_clk
  realtime ing_fall = 0;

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
        fail("link_ready stayed low for 1000 cycles");
        break;
      end
    end
    @(negedge ing_clk);
    link_valid = 1'b0;
    link_data = '0;
  endtask

  function automatic logic [63:0] record_beat(input int unsigned page);
    return {4'h1, 31'd0, 1'b0, page[27:0]};
  endfunction

  function automatic logic [63:0] read_beat(input logic [7:0] index);
    return {4'h3, 12'd0, index, 40'd0};
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // answers and the report, in arrival order
  task automatic expect_answer(input logic [7:0] index, input logic [31:0] value, input bit check_value);
    logic [63:0] beat;
    int waited = 0;
    while (beats.size() == 0 && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (beats.size() == 0) begin
      fail($sformatf("no answer to the read of register %h", index));
      return;
    end
    beat = beats.pop_front();
    if (beat[63:60] != RPT_ANSWER || beat[47:40] != index)
      fail($sformatf("expected the answer for register %h, got beat %h", index, beat));
    else if (check_value && beat[31:0] != value)
      fail($sformatf("register %h reads %h, expected %h", index, beat[31:0], value));
  endtask

  task automatic expect_report(input int pages);
    logic [63:0] header;
    int waited = 0;
    while (beats.size() < 2 * pages + 1 && waited < 5000) begin
      @(negedge core_clk);
      waited++;
    end
    if (beats.size() < 2 * pages + 1) begin
      fail($sformatf("report cut short: %0d of %0d beats", beats.size(), 2 * pages + 1));
      return;
    end
    header = beats.pop_front();
    if (header[63:60] != RPT_HEADER || header[55:48] != 8'(pages) || header[31:0] != 0)
      fail($sformatf("report header %h, expected %0d pages of epoch 0", header, pages));
    for (int i = 0; i < pages; i++) begin
      logic [63:0] page_beat;
      logic [63:0] count_beat;
      page_beat = beats.pop_front();
      count_beat = beats.pop_front();
      if (page_beat[63:60] != RPT_PAGE)
        fail($sformatf("report beat %0d is %h, expected a page", 2 * i + 1, page_beat));
      if (count_beat[63:32] == 0)
        fail($sformatf("page %h reported with count 0", page_beat[27:0]));
    end
  endtask

  // run
  real assert_at;
  int ready_cycles;
  string unknown_list = "";

  initial begin
    phase = "before reset";
    #(ASSERT_NS);

    // both resets for exactly the minimum length, the inputs still X
    ing_rst_n = 1'b0;
    core_rst_n = 1'b0;
    assert_at = $realtime;
    #0.01 in_reset = 1'b1;
    phase = "reset";
    #(RESET_NS - 0.01);
    in_reset = 1'b0;
    link_valid = 1'b0;
    link_data = '0;
    ing_rst_n = 1'b1;
    core_rst_n = 1'b1;
    released = 1'b1;
    $display("resets low from %0.3f to %0.3f ns", assert_at, $realtime);

    // link_ready must rise a few cycles after release
    phase = "release";
    ready_cycles = 0;
    @(negedge ing_clk);
    while (link_ready !== 1'b1 && ready_cycles < READY_RISE_LIMIT) begin
      @(negedge ing_clk);
      ready_cycles++;
    end
    if (link_ready !== 1'b1)
      fail($sformatf("link_ready still %b %0d ing_clk cycles after release", link_ready, READY_RISE_LIMIT));

    phase = "idle";
    core_cycles(IDLE_CYCLES);
    if (beats.size() != 0)
      fail($sformatf("%0d beats on the stream while idle", beats.size()));

    // traffic: reads, records with repeats, an epoch end and more reads
    phase = "traffic";
    stalls = 1'b1;
    send(read_beat(REG_ID));
    send(read_beat(REG_CTRL));
    for (int r = 0; r < REPEATS; r++)
      for (int p = 0; p < PAGES; p++)
        send(record_beat(32'h0012_3400 + 32'(p * 5)));
    send({4'h4, 60'd0});
    expect_answer(REG_ID, ID_VALUE, 1'b1);
    expect_answer(REG_CTRL, 32'h1, 1'b1);
    expect_report(PAGES);
    send(read_beat(REG_STATUS));
    send(read_beat(REG_STAT_RECORDS));
    expect_answer(REG_STATUS, 0, 1'b0);
    expect_answer(REG_STAT_RECORDS, 0, 1'b0);

    phase = "after traffic";
    stalls = 1'b0;
    core_cycles(IDLE_CYCLES);

    if (beats.size() != 0)
      fail($sformatf("%0d unexpected beats on the stream", beats.size()));
    if (reports != 1)
      fail($sformatf("%0d reports seen, expected 1", reports));
    foreach (unknown_cycles[name])
      unknown_list = {unknown_list, $sformatf("%s%s X or Z in %0d cycles from %s",
                      unknown_list == "" ? "" : ", ", name, unknown_cycles[name], unknown_since[name])};
    if (errors == 0 && unknown_list == "")
      $display("PASS link_ready up %0d ing_clk cycles after release, %0d answer and %0d report beats, no X on the outputs",
               ready_cycles + 1, answer_beats, report_beats);
    else if (unknown_list != "")
      $display("FAIL %s; %0d other errors", unknown_list, errors);
    else
      $display("FAIL %0d errors, the first at %s", errors, first_error);
    $finish;
  end

  // watchdog
  initial begin
    #20us;
    $display("FAIL watchdog at %0.3f ns in phase %s", $realtime, phase);
    $finish;
  end

endmodule
