`timescale 1ns/1ps
// Routed hpt_top behind registers whose clock lags the block's clock pins.
// The benches expect outputs to change at a clock edge, and the block's own
// take up to about 0.63 ns at the slow corner. Each clock therefore reaches
// the netlist +clock_lead_ns=L ahead of the bench's edge, and the outputs are
// taken in at the bench's edge, as a top level's registers would take them.
module hpt_top (
  input  logic        ing_clk,
  input  logic        ing_rst_n,
  input  logic        link_valid,
  input  logic [63:0] link_data,
  output logic        link_ready,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        rpt_tvalid,
  output logic [63:0] rpt_tdata,
  output logic        rpt_tlast,
  input  logic        rpt_tready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        core_clk_pin = 1'b0;
  logic        ing_clk_pin = 1'b0;
  logic        link_ready_pin;
  logic        rpt_tvalid_pin;
  logic [63:0] rpt_tdata_pin;
  logic        rpt_tlast_pin;

  hpt_top_routed block (
    .ing_clk(ing_clk_pin),
    .ing_rst_n(ing_rst_n),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_ready(link_ready_pin),
    .core_clk(core_clk_pin),
    .core_rst_n(core_rst_n),
    .rpt_tvalid(rpt_tvalid_pin),
    .rpt_tdata(rpt_tdata_pin),
    .rpt_tlast(rpt_tlast_pin),
    .rpt_tready(rpt_tready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The lead differs by corner, so it has no default.
  real lag_ns;

  initial begin
    if (!$value$plusargs("clock_lead_ns=%f", lag_ns) || lag_ns <= 0.0)
      $fatal(1, "hpt_top_lagged: no clock lead, give +clock_lead_ns=L");
    $display("hpt_top_lagged: clock pins lead the bench's edges by %0.3f ns", lag_ns);
  end

  // bench periods, from its first two rising edges
  real core_ns = 0.0;
  real ing_ns = 0.0;
  real core_rise = -1.0;
  real ing_rise = -1.0;

  always @(posedge core_clk) begin
    if (core_rise >= 0.0 && core_ns == 0.0) begin
      core_ns = $realtime - core_rise;
      if (core_ns <= lag_ns)
        $fatal(1, "core_clk period %0.3f ns is not above the lag of %0.3f ns", core_ns, lag_ns);
    end
    core_rise = $realtime;
  end

  always @(posedge ing_clk) begin
    if (ing_rise >= 0.0 && ing_ns == 0.0) begin
      ing_ns = $realtime - ing_rise;
      if (ing_ns <= lag_ns)
        $fatal(1, "ing_clk period %0.3f ns is not above the lag of %0.3f ns", ing_ns, lag_ns);
    end
    ing_rise = $realtime;
  end

  // Each edge is delayed by one period less the lag. The assignments carry
  // their own delay, so every edge arrives although the delay exceeds the
  // clock's high time.
  always @(core_clk)
    if (core_ns > 0.0)
      core_clk_pin <= #(core_ns - lag_ns) core_clk;

  always @(ing_clk)
    if (ing_ns > 0.0)
      ing_clk_pin <= #(ing_ns - lag_ns) ing_clk;

  // outputs at the bench's edges
  always @(posedge ing_clk)
    link_ready <= link_ready_pin;

  // ing_rst_n clears link_ready without a clock, so while it is low a 0 on
  // the pin reaches the bench at once. The pin may have fallen at the
  // block's own edge before the bench's, and then passes as ing_rst_n falls.
  always @(ing_rst_n or link_ready_pin)
    if (ing_rst_n === 1'b0 && link_ready_pin === 1'b0)
      link_ready <= 1'b0;

  always @(posedge core_clk) begin
    rpt_tvalid <= rpt_tvalid_pin;
    rpt_tdata <= rpt_tdata_pin;
    rpt_tlast <= rpt_tlast_pin;
  end

endmodule
