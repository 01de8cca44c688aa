// Control and status registers, the epoch timer, the BIST start and status,
// the statistics counters and the queue of register answers. Reads are
// answered through a four-entry queue that the merge drains onto the stream.
module hpt_regs
  import hpt_pkg::*;
#(
  parameter int SLICES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,

  input  logic                   reg_write,
  input  logic                   reg_read,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  input  logic                   read_popped,
  output logic                   read_ready,

  output logic                   answer_valid,
  output logic [39:0]            answer_data,
  input  logic                   answer_ready,

  output logic                   track_enable,
  output logic [1:0]             track_filter,
  output logic                   epoch_end,
  input  logic                   report_busy,
  input  logic                   report_done,
  output logic [31:0]            epoch_number,
  input  logic                   ingress_idle,

  input  logic                   drop_queue,
  input  logic                   drop_hold,
  input  logic                   drop_freeze,
  input  logic                   drop_format,
  input  logic [SLICES-1:0]      retire,
  input  logic [SLICES-1:0]      evict,

  output logic                   bist_start,
  input  logic                   bist_active,
  input  logic                   bist_done,
  input  logic [SLICES-1:0][2:0] bist_fail
);

  localparam int FAIL_W = 3 * SLICES;
  localparam int QUEUE = 4;

  logic              timer_enable;
  logic [31:0]       epoch_length;
  logic [31:0]       timer;
  logic              bist_finished;
  logic              bist_rejected;
  logic [FAIL_W-1:0] bist_failed;

  logic write_ctrl;
  logic write_length;
  logic write_bist;
  logic write_clear;

  assign write_ctrl = reg_write && reg_addr == REG_CTRL;
  assign write_length = reg_write && reg_addr == REG_EPOCH_LEN;
  assign write_bist = reg_write && reg_addr == REG_BIST_CTRL && reg_wdata[0];
  assign write_clear = reg_write && reg_addr == REG_STAT_CLEAR;

  // control

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_enable <= 1'b1;
      track_filter <= 2'd0;
      timer_enable <= 1'b0;
      epoch_length <= '0;
    end else begin
      if (write_ctrl) begin
        track_enable <= reg_wdata[0];
        track_filter <= reg_wdata[2:1];
        timer_enable <= reg_wdata[3];
      end
      if (write_length)
        epoch_length <= reg_wdata;
    end
  end

  // epoch timer and epoch number

  logic        counting;
  logic [31:0] timer_next;

  // the timer pauses while tracking or the timer is off, and restarts after a report
  assign counting = timer_enable && track_enable && epoch_length != '0 && !report_busy;
  assign timer_next = timer + 1'b1;

  // a compare by magnitude, so a length written below the count ends the epoch at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
      epoch_end <= 1'b0;
      epoch_number <= '0;
    end else begin
      epoch_end <= counting && timer_next >= epoch_length;
      if (report_busy)
        timer <= '0;
      else if (counting && timer_next >= epoch_length)
        timer <= '0;
      else if (counting)
        timer <= timer_next;
      if (report_done)
        epoch_number <= epoch_number + 1'b1;
    end
  end

  // BIST start and status

  logic bist_accept;
  logic bist_busy;

  // busy from the start pulse on, so a read right behind the start sees it
  assign bist_busy = bist_active | bist_start;

  assign bist_accept = write_bist && !track_enable && ingress_idle && !report_busy && !bist_active && !bist_start;

  // The collars may still show the last run's fail bits in the cycle of the
  // start pulse, so the sticky bits clear on that pulse and not on the accept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      bist_finished <= 1'b0;
      bist_rejected <= 1'b0;
      bist_failed <= '0;
    end else begin
      bist_start <= bist_accept;
      if (bist_accept) begin
        bist_finished <= 1'b0;
        bist_rejected <= 1'b0;
      end else begin
        if (bist_done)
          bist_finished <= 1'b1;
        if (write_bist)
          bist_rejected <= 1'b1;
      end
      if (bist_start)
        bist_failed <= '0;
      else
        bist_failed <= bist_failed | bist_fail;
    end
  end

  // statistics counters, behind their own clock gate

  logic        stats_clk;
  logic [31:0] stat_records;
  logic [31:0] stat_queue;
  logic [31:0] stat_hold;
  logic [31:0] stat_freeze;
  logic [31:0] stat_format;
  logic [31:0] stat_evict;
  logic [2:0]  retire_count;
  logic [2:0]  evict_count;

  always_comb begin
    retire_count = '0;
    evict_count = '0;
    for (int s = 0; s < SLICES; s++) begin
      retire_count = retire_count + 3'(retire[s]);
      evict_count = evict_count + 3'(evict[s]);
    end
  end

  hpt_clock_gate u_stats_gate (
    .clk(clk),
    .enable(|retire || |evict || drop_queue || drop_hold || drop_freeze || drop_format || write_clear || !rst_n),
    .test_enable(scan_mode),
    .gclk(stats_clk)
  );

  // a clear wins over an event in the same cycle
  always_ff @(posedge stats_clk) begin
    if (!rst_n || write_clear) begin
      stat_records <= '0;
      stat_queue <= '0;
      stat_hold <= '0;
      stat_freeze <= '0;
      stat_format <= '0;
      stat_evict <= '0;
    end else begin
      stat_records <= stat_records + 32'(retire_count);
      stat_queue <= stat_queue + 32'(drop_queue);
      stat_hold <= stat_hold + 32'(drop_hold);
      stat_freeze <= stat_freeze + 32'(drop_freeze);
      stat_format <= stat_format + 32'(drop_format);
      stat_evict <= stat_evict + 32'(evict_count);
    end
  end

  // readback

  logic [31:0] read_value;

  always_comb begin
    case (reg_addr)
      REG_CTRL:             read_value = {28'b0, timer_enable, track_filter, track_enable};
      REG_EPOCH_LEN:        read_value = epoch_length;
      REG_STATUS:           read_value = {20'b0, 4'(SLICES), 5'b0, ingress_idle, bist_busy, report_busy};
      REG_EPOCH:            read_value = epoch_number;
      REG_BIST_CTRL:        read_value = {28'b0, bist_rejected, bist_finished && |bist_failed, bist_finished, bist_busy};
      REG_BIST_FAIL:        read_value = 32'(bist_failed);
      REG_ID:               read_value = BLOCK_ID;
      REG_STAT_RECORDS:     read_value = stat_records;
      REG_STAT_DROP_QUEUE:  read_value = stat_queue;
      REG_STAT_DROP_HOLD:   read_value = stat_hold;
      REG_STAT_DROP_FREEZE: read_value = stat_freeze;
      REG_STAT_DROP_FORMAT: read_value = stat_format;
      REG_STAT_EVICT:       read_value = stat_evict;
      default:              read_value = '0;
    endcase
  end

  // answer queue

  logic [QUEUE-1:0][39:0] queue_data;
  logic [1:0]             queue_head;
  logic [1:0]             queue_tail;
  logic [2:0]             queue_count;
  logic [2:0]             queue_next;
  logic                   queue_pop;

  assign queue_pop = answer_valid && answer_ready;
  assign queue_next = queue_count + 3'(reg_read) - 3'(queue_pop);

  // The ingress pops a read a cycle before it shows here, so read_ready counts
  // that read and keeps one entry free for the one it lets through.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      read_ready <= 1'b0;
    end else begin
      queue_head <= queue_head + 2'(queue_pop);
      queue_tail <= queue_tail + 2'(reg_read);
      queue_count <= queue_next;
      read_ready <= queue_next + 3'(read_popped) <= 3'(QUEUE - 1);
    end
  end

  for (genvar i = 0; i < QUEUE; i++) begin : g_answer
    logic        answer_clk;
    logic [39:0] stored;

    hpt_clock_gate u_gate (
      .clk(clk),
      .enable((reg_read && queue_tail == 2'(i)) || !rst_n),
      .test_enable(scan_mode),
      .gclk(answer_clk)
    );

    always_ff @(posedge answer_clk)
      stored <= {reg_addr, read_value};

    assign queue_data[i] = stored;
  end

  assign answer_valid = queue_count != '0;
  assign answer_data = queue_data[queue_head];

  no_answer_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    reg_read |-> queue_count < 3'(QUEUE) || queue_pop)
    else $error("hpt_regs: register read with the answer queue full");

endmodule
