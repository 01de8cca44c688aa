`timescale 1ns/1ps
// Memory BIST of hpt_top run through the link, with an optional stuck-at bit
module hpt_bist_tb;

  // +period_ns sets another core_clk period
  real core_ns = 1.111;
  localparam real ING_NS = 1.25;
  localparam real RESET_NS = 20.0;
  localparam int POLL_GAP = 200;
  localparam int POLL_LIMIT = 40;

  localparam logic [3:0] RPT_ANSWER = 4'hC;
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_BIST_CTRL = 8'h04;
  localparam logic [7:0] REG_BIST_FAIL = 8'h05;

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
    .rpt_tready(1'b1),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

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
  string first_error = "";

  function automatic void fail(input string message);
    if (errors == 0)
      first_error = message;
    errors++;
    $display("ERROR %0.3f ns %s", $realtime, message);
  endfunction

  // answers, taken at the rising edge after a falling edge with rpt_tvalid
  logic [63:0] answers[$];

  always @(negedge core_clk)
    if (core_rst_n && rpt_tvalid === 1'b1) begin
      if (rpt_tdata[63:60] == RPT_ANSWER)
        answers.push_back(rpt_tdata);
      else
        fail($sformatf("unexpected stream beat %h", rpt_tdata));
    end

  // link: inputs change at falling edges of ing_clk
  task automatic send(input logic [63:0] beat);
    int waited = 0;
    @(negedge ing_clk);
    link_valid = 1'b1;
    link_data = beat;
    while (link_ready !== 1'b1 && waited < 1000) begin
      @(negedge ing_clk);
      waited++;
    end
    if (link_ready !== 1'b1)
      fail("link_ready stayed low for 1000 cycles");
    @(negedge ing_clk);
    link_valid = 1'b0;
    link_data = '0;
  endtask

  task automatic write_register(input logic [7:0] index, input logic [31:0] value);
    send({4'h2, 12'd0, index, 8'd0, value});
  endtask

  task automatic read_register(input logic [7:0] index, output logic [31:0] value);
    logic [63:0] beat;
    int waited = 0;
    send({4'h3, 12'd0, index, 40'd0});
    while (answers.size() == 0 && waited < 1000) begin
      @(negedge core_clk);
      waited++;
    end
    if (answers.size() == 0) begin
      fail($sformatf("no answer to the read of register %h", index));
      value = 'x;
      return;
    end
    beat = answers.pop_front();
    if (beat[47:40] != index)
      fail($sformatf("answer for register %h to the read of %h", beat[47:40], index));
    value = beat[31:0];
  endtask

  // expected outcome from the planted fault, if any
  logic [31:0] expect_fail = '0;
  int planted_slice = -1;

  initial begin
    string plant;
    int slice;
    int macro;
    int address;
    int bit_index;
    int value;
    if ($value$plusargs("stuck=%s", plant)) begin
      if ($sscanf(plant, "%d,%d,%d,%d,%d", slice, macro, address, bit_index, value) != 5
          || slice < 0 || slice > 3 || macro < 0 || macro > 2 || address < 0 || address > 127
          || bit_index < 0 || bit_index > 63 || value < 0 || value > 1) begin
        $display("FAIL +stuck=%s is not SLICE,MACRO,ADDRESS,BIT,VALUE", plant);
        $finish;
      end
      expect_fail = 32'd1 << (3 * slice + macro);
      planted_slice = slice;
    end
  end

  initial begin
    logic [31:0] value;
    logic [31:0] bist_ctrl;
    int polls;

    #0.2;
    #(RESET_NS);
    ing_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (40) @(negedge ing_clk);

    // a fault planted in a slice that the block lacks would never show
    read_register(REG_STATUS, value);
    if (planted_slice >= int'(value[11:8]))
      fail($sformatf("the fault is planted in slice %0d, and STATUS %h shows %0d slices", planted_slice, value, value[11:8]));

    // tracking off, then start
    write_register(REG_CTRL, 32'h0);
    read_register(REG_CTRL, value);
    if (value !== 32'h0)
      fail($sformatf("CTRL reads %h after a write of 0", value));
    write_register(REG_BIST_CTRL, 32'h1);

    read_register(REG_STATUS, value);
    if (value[1] !== 1'b1)
      fail($sformatf("STATUS %h does not show the BIST running", value));

    // poll BIST_CTRL until done
    polls = 0;
    do begin
      repeat (POLL_GAP) @(negedge core_clk);
      read_register(REG_BIST_CTRL, bist_ctrl);
      polls++;
    end while (bist_ctrl[1] !== 1'b1 && polls < POLL_LIMIT && errors == 0);

    if (bist_ctrl[1] !== 1'b1)
      fail($sformatf("BIST not done after %0d polls, BIST_CTRL %h", polls, bist_ctrl));
    if (bist_ctrl[0] !== 1'b0 || bist_ctrl[3] !== 1'b0)
      fail($sformatf("BIST_CTRL %h shows busy or rejected at the end", bist_ctrl));
    if (bist_ctrl[2] !== (expect_fail != 0))
      fail($sformatf("BIST_CTRL fail is %b, expected %b", bist_ctrl[2], expect_fail != 0));

    read_register(REG_BIST_FAIL, value);
    if (value !== expect_fail)
      fail($sformatf("BIST_FAIL %h, expected %h", value, expect_fail));

    if (errors == 0)
      $display("PASS BIST done after %0d polls, BIST_CTRL %h, BIST_FAIL %h as expected", polls, bist_ctrl, value);
    else
      $display("FAIL %0d errors, the first: %s", errors, first_error);
    $finish;
  end

  initial begin
    #50us;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
