// Reset sequencing of the two clock domains. The link domain's own reset acts
// at once. A core reset first closes the link at an ing_clk edge and only then
// resets the core, so no beat is taken while the core is in reset. The FIFO's
// read side is reset in core_clk, and its write pointer is cleared in ing_clk
// only after the read side has stopped popping.
module hpt_reset_ctrl (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ing_clk,
  input  logic ing_rst_n,
  input  logic scan_mode,

  output logic ing_rst_sync_n,
  output logic link_open,
  output logic fifo_write_rst_n,

  output logic core_rst_sync_n,
  output logic stream_open,
  output logic fifo_read_rst_n
);

  // link domain reset
  hpt_reset_sync u_ing_reset (
    .clk(ing_clk),
    .arst_n(ing_rst_n),
    .scan_mode(scan_mode),
    .rst_n(ing_rst_sync_n)
  );

  // core reset request, seen in ing_clk
  hpt_sync u_core_pin (
    .clk(ing_clk),
    .rst_n(ing_rst_sync_n),
    .d(core_rst_n),
    .q(link_open)
  );

  // The link's ready flop falls at the same edge, so once this flag is seen
  // in the core, link_ready is low.
  logic link_closed;

  always_ff @(posedge ing_clk) begin
    if (!ing_rst_sync_n)
      link_closed <= 1'b1;
    else
      link_closed <= !link_open;
  end

  // core side
  logic core_request_n;
  logic link_closed_core;
  logic ing_up_core;

  hpt_sync u_core_request (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(core_request_n)
  );

  hpt_sync u_link_closed (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(link_closed),
    .q(link_closed_core)
  );

  hpt_sync u_ing_pin (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(ing_rst_n),
    .q(ing_up_core)
  );

  // core reset, held from the closed link until the request ends
  logic core_hold;
  logic core_hold_next;
  logic read_hold;

  assign core_hold_next = !core_request_n && (core_hold || link_closed_core);

  always_ff @(posedge core_clk) begin
    core_hold <= core_hold_next;
    read_hold <= core_hold_next || !ing_up_core;
  end

  assign core_rst_sync_n = !core_hold;
  assign fifo_read_rst_n = !read_hold;

  // the stream stops as soon as the request is seen, ahead of the reset
  assign stream_open = core_request_n && !core_hold;

  // write pointer clear, behind the read side's reset
  logic write_clear;

  hpt_sync u_read_hold (
    .clk(ing_clk),
    .rst_n(1'b1),
    .d(read_hold),
    .q(write_clear)
  );

  assign fifo_write_rst_n = !write_clear;

endmodule
