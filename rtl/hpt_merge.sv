// Epoch sequence and report stream. An epoch request freezes the tracker,
// waits until the ingress and the slices are quiet, starts the slices' walks
// and sends a header and then, for each page, the largest offer of the slices
// as two beats. Register answers share the stream outside reports, and a
// two-entry skid buffer drives the pins.
module hpt_merge
  import hpt_pkg::*;
#(
  parameter int SLICES = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_mode,

  input  logic                           epoch_request,
  input  logic                           track_enable,
  input  logic                           bist_active,
  input  logic                           ingress_idle,
  input  logic [SLICES-1:0]              slice_busy,
  output logic                           freeze,
  output logic                           report_busy,
  output logic                           report_done,
  input  logic [31:0]                    epoch_number,

  output logic                           walk_start,
  input  logic [SLICES-1:0]              offer_valid,
  input  logic [SLICES-1:0][PAGE_W-1:0]  offer_page,
  input  logic [SLICES-1:0][COUNT_W-1:0] offer_count,
  input  logic [SLICES-1:0][COUNT_W-1:0] offer_error,
  output logic [SLICES-1:0]              offer_take,
  input  logic [SLICES-1:0]              walk_done,
  input  logic [SLICES-1:0][7:0]         entries,
  output logic                           clear,

  input  logic                           answer_valid,
  input  logic [39:0]                    answer_data,
  output logic                           answer_ready,

  output logic                           rpt_tvalid,
  output logic [63:0]                    rpt_tdata,
  output logic                           rpt_tlast,
  input  logic                           rpt_tready
);

  typedef enum logic [2:0] {
    RUN,
    DRAIN,
    HEADER,
    PAGE,
    COUNT,
    FINISH
  } state_t;

  state_t            state;
  logic              walk_started;
  logic [6:0]        pages_left;
  logic [63:0]       count_beat;

  logic              out_valid;
  logic [63:0]       out_data;
  logic              out_last;
  logic              skid_valid;
  logic [63:0]       skid_data;
  logic              skid_last;
  logic              space;

  logic              push;
  logic [63:0]       push_data;
  logic              push_last;

  // clock gate
  logic gclk;

  hpt_clock_gate u_gate (
    .clk(clk),
    .enable(state != RUN || epoch_request || answer_valid || out_valid || skid_valid || !rst_n),
    .test_enable(scan_mode),
    .gclk(gclk)
  );

  assign report_busy = state != RUN;
  assign freeze = report_busy || bist_active || !track_enable;
  assign walk_start = walk_started;
  assign clear = state == FINISH;
  assign report_done = state == FINISH;

  // the producer looks only at the skid entry, so rpt_tready goes no further than the output stage
  assign space = !skid_valid;

  // page count

  logic [9:0] entry_sum;
  logic [6:0] page_total;

  always_comb begin
    entry_sum = '0;
    for (int s = 0; s < SLICES; s++)
      entry_sum = entry_sum + 10'(entries[s]);
    page_total = entry_sum >= 10'(REPORT_PAGES) ? 7'(REPORT_PAGES) : entry_sum[6:0];
  end

  // largest offer, lowest slice on a tie

  logic [SLICES-1:0]        offers_ready;
  logic [SLICES-1:0]        winner;
  logic                     take;
  logic [PAGE_W-1:0]        win_page;
  logic [COUNT_W-1:0]       win_count;
  logic [COUNT_W-1:0]       win_error;
  logic [1:0]               win_slice;

  assign offers_ready = offer_valid | walk_done;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      winner[s] = offer_valid[s];
      for (int j = 0; j < SLICES; j++) begin
        if (j < s && offer_valid[j] && offer_count[j] >= offer_count[s])
          winner[s] = 1'b0;
        if (j > s && offer_valid[j] && offer_count[j] > offer_count[s])
          winner[s] = 1'b0;
      end
    end
  end

  always_comb begin
    win_page = '0;
    win_count = '0;
    win_error = '0;
    win_slice = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (winner[s]) begin
        win_page = win_page | offer_page[s];
        win_count = win_count | offer_count[s];
        win_error = win_error | offer_error[s];
        win_slice = win_slice | 2'(s);
      end
    end
  end

  // a slice may still show the offer just taken in the next cycle, so
  // selections are two cycles apart at least
  assign take = state == PAGE && space && &offers_ready && |offer_valid;
  assign offer_take = take ? winner : '0;

  // producer

  logic header_go;
  logic answer_go;

  // the first header cycle is the one in which the slices see walk_start
  assign header_go = state == HEADER && space && !walk_started && &offers_ready;
  assign answer_ready = space && (state == RUN || state == DRAIN);
  assign answer_go = answer_valid && answer_ready;

  always_comb begin
    push = 1'b0;
    push_data = '0;
    push_last = 1'b0;
    if (answer_go) begin
      push = 1'b1;
      push_data = {RPT_ANSWER, 12'b0, answer_data[39:32], 8'b0, answer_data[31:0]};
      push_last = 1'b1;
    end else if (header_go) begin
      push = 1'b1;
      push_data = {RPT_HEADER, 4'b0, 8'(page_total), 16'b0, epoch_number};
      push_last = page_total == '0;
    end else if (take) begin
      push = 1'b1;
      push_data = {RPT_PAGE, 26'b0, win_slice, 4'b0, win_page};
    end else if (state == COUNT && space) begin
      push = 1'b1;
      push_data = count_beat;
      push_last = pages_left == 7'd1;
    end
  end

  // report state

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state <= RUN;
      walk_started <= 1'b0;
      pages_left <= '0;
    end else begin
      walk_started <= 1'b0;
      case (state)
        RUN:
          if (epoch_request && !bist_active)
            state <= DRAIN;
        DRAIN:
          if (ingress_idle && !(|slice_busy)) begin
            walk_started <= 1'b1;
            state <= HEADER;
          end
        HEADER:
          if (header_go) begin
            pages_left <= page_total;
            state <= page_total == '0 ? FINISH : PAGE;
          end
        PAGE:
          if (take)
            state <= COUNT;
        COUNT:
          if (space) begin
            pages_left <= pages_left - 1'b1;
            state <= pages_left == 7'd1 ? FINISH : PAGE;
          end
        default:
          state <= RUN;
      endcase
    end
  end

  always_ff @(posedge gclk)
    if (take)
      count_beat <= {win_count, win_error};

  // output stage: the pin register and one skid entry

  logic out_free;

  assign out_free = !out_valid || rpt_tready;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // tlast is a control output, so it is reset even while tvalid is low
  always_ff @(posedge gclk) begin
    if (!rst_n)
      out_last <= 1'b0;
    else if (out_free && skid_valid)
      out_last <= skid_last;
    else if (out_free && push)
      out_last <= push_last;
  end

  always_ff @(posedge gclk) begin
    if (out_free) begin
      if (skid_valid)
        out_data <= skid_data;
      else if (push)
        out_data <= push_data;
    end
    if (push && !out_free) begin
      skid_data <= push_data;
      skid_last <= push_last;
    end
  end

  assign rpt_tvalid = out_valid;
  assign rpt_tdata = out_data;
  assign rpt_tlast = out_last;

  // checks

  no_push_when_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    push |-> space)
    else $error("hpt_merge: beat pushed into a full output stage");

  offers_last: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    state == PAGE && &offers_ready |-> |offer_valid)
    else $error("hpt_merge: slices ran out of offers with %0d pages left", pages_left);

  one_winner: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    take |-> $onehot(winner))
    else $error("hpt_merge: offer selection is not one-hot");

endmodule
