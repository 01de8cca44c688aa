// Suilven-HPT hot-page tracker
module hpt_top #(
  parameter int SLICES = 4
) (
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

  import hpt_pkg::*;

  // resets
  logic ing_rst_sync_n;
  logic link_open;
  logic fifo_write_rst_n;
  logic core_rst_sync_n;
  logic stream_open;
  logic fifo_read_rst_n;

  hpt_reset_ctrl u_reset (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ing_clk(ing_clk),
    .ing_rst_n(ing_rst_n),
    .scan_mode(scan_mode),
    .ing_rst_sync_n(ing_rst_sync_n),
    .link_open(link_open),
    .fifo_write_rst_n(fifo_write_rst_n),
    .core_rst_sync_n(core_rst_sync_n),
    .stream_open(stream_open),
    .fifo_read_rst_n(fifo_read_rst_n)
  );

  // ingress to registers
  logic        reg_write;
  logic        reg_read;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        read_ready;
  logic        read_popped;
  logic        packet_epoch_end;

  // control
  logic        track_enable;
  logic [1:0]  track_filter;
  logic        timer_epoch_end;
  logic        epoch_request;
  logic        freeze;
  logic        report_busy;
  logic        report_done;
  logic [31:0] epoch_number;
  logic        ingress_idle;

  // statistics pulses
  logic drop_queue;
  logic drop_hold;
  logic drop_freeze;
  logic drop_format;

  // answers
  logic        answer_valid;
  logic [39:0] answer_data;
  logic        answer_ready;

  // slices
  logic [SLICES-1:0]             new_valid;
  logic [SLICES-1:0][PAGE_W-1:0] new_page;
  logic [SLICES-1:0]             rep_valid;
  logic [SLICES-1:0][PAGE_W-1:0] rep_page;
  logic [SLICES-1:0]             retire;
  logic [SLICES-1:0]             evict;
  logic [SLICES-1:0]             slice_busy;
  logic                          walk_start;
  logic                          merge_clear;
  logic                          slice_clear;
  logic [SLICES-1:0]              offer_valid;
  logic [SLICES-1:0][PAGE_W-1:0]  offer_page;
  logic [SLICES-1:0][COUNT_W-1:0] offer_count;
  logic [SLICES-1:0][COUNT_W-1:0] offer_error;
  logic [SLICES-1:0]              offer_take;
  logic [SLICES-1:0]              walk_done;
  logic [SLICES-1:0][7:0]         entries;

  // memory BIST
  logic                    bist_start;
  logic                    bist_active;
  logic                    bist_done;
  logic [6:0]              bist_addr;
  logic [63:0]             bist_wdata;
  logic                    bist_wen;
  logic                    bist_ren;
  logic [63:0]             bist_expect;
  logic                    bist_check;
  logic [SLICES-1:0][2:0]  bist_fail;

  // report stream before its reset gate
  logic rpt_tvalid_q;
  logic rpt_tready_open;

  hpt_ingress #(.SLICES(SLICES)) u_ingress (
    .ing_clk(ing_clk),
    .ing_rst_n(ing_rst_sync_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .link_open(link_open),
    .fifo_write_rst_n(fifo_write_rst_n),
    .fifo_read_rst_n(fifo_read_rst_n),
    .scan_mode(scan_mode),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_ready(link_ready),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .read_ready(read_ready),
    .read_popped(read_popped),
    .epoch_end(packet_epoch_end),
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
    .idle(ingress_idle)
  );

  assign epoch_request = packet_epoch_end | timer_epoch_end;
  assign slice_clear = merge_clear | bist_done;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    hpt_slice #(.SLICE_ID(s)) u_slice (
      .clk(core_clk),
      .rst_n(core_rst_sync_n),
      .scan_mode(scan_mode),
      .new_valid(new_valid[s]),
      .new_page(new_page[s]),
      .rep_valid(rep_valid[s]),
      .rep_page(rep_page[s]),
      .retire(retire[s]),
      .evict(evict[s]),
      .busy(slice_busy[s]),
      .walk_start(walk_start),
      .offer_valid(offer_valid[s]),
      .offer_page(offer_page[s]),
      .offer_count(offer_count[s]),
      .offer_error(offer_error[s]),
      .offer_take(offer_take[s]),
      .walk_done(walk_done[s]),
      .entries(entries[s]),
      .clear(slice_clear),
      .bist_start(bist_start),
      .bist_active(bist_active),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_expect(bist_expect),
      .bist_check(bist_check),
      .bist_fail(bist_fail[s])
    );
  end

  hpt_merge #(.SLICES(SLICES)) u_merge (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_mode(scan_mode),
    .epoch_request(epoch_request),
    .track_enable(track_enable),
    .bist_active(bist_active),
    .ingress_idle(ingress_idle),
    .slice_busy(slice_busy),
    .freeze(freeze),
    .report_busy(report_busy),
    .report_done(report_done),
    .epoch_number(epoch_number),
    .walk_start(walk_start),
    .offer_valid(offer_valid),
    .offer_page(offer_page),
    .offer_count(offer_count),
    .offer_error(offer_error),
    .offer_take(offer_take),
    .walk_done(walk_done),
    .entries(entries),
    .clear(merge_clear),
    .answer_valid(answer_valid),
    .answer_data(answer_data),
    .answer_ready(answer_ready),
    .rpt_tvalid(rpt_tvalid_q),
    .rpt_tdata(rpt_tdata),
    .rpt_tlast(rpt_tlast),
    .rpt_tready(rpt_tready_open)
  );

  hpt_regs #(.SLICES(SLICES)) u_regs (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_mode(scan_mode),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .read_ready(read_ready),
    .read_popped(read_popped),
    .answer_valid(answer_valid),
    .answer_data(answer_data),
    .answer_ready(answer_ready),
    .track_enable(track_enable),
    .track_filter(track_filter),
    .epoch_end(timer_epoch_end),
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

  hpt_mbist u_mbist (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_mode(scan_mode),
    .start(bist_start),
    .active(bist_active),
    .done(bist_done),
    .addr(bist_addr),
    .wdata(bist_wdata),
    .wen(bist_wen),
    .ren(bist_ren),
    .expect_data(bist_expect),
    .check(bist_check)
  );

  // the stream is quiet from the core reset request to the end of the reset
  assign rpt_tvalid = rpt_tvalid_q & stream_open;
  assign rpt_tready_open = rpt_tready & stream_open;

  // chains are stitched by placement; the ports stay quiet until then
  assign scan_out = '0;

endmodule
