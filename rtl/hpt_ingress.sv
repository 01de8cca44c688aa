// Link ingress. Beats are captured at the pins in ing_clk and cross into the
// core through an asynchronous FIFO, which pops one beat per core cycle into a
// decode stage. An access record there is checked against its slice's
// in-flight table and the hold buffer, then issued on the crossbar, held, or
// dropped. Held records wait until their page has retired and are replayed,
// oldest eligible first, on the crossbar's second input.
module hpt_ingress
  import hpt_pkg::*;
#(
  parameter int SLICES = 4
) (
  input  logic                          ing_clk,
  input  logic                          ing_rst_n,
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          link_open,
  input  logic                          fifo_write_rst_n,
  input  logic                          fifo_read_rst_n,
  input  logic                          scan_mode,

  input  logic                          link_valid,
  input  logic [63:0]                   link_data,
  output logic                          link_ready,

  output logic                          reg_write,
  output logic                          reg_read,
  output logic [7:0]                    reg_addr,
  output logic [31:0]                   reg_wdata,
  input  logic                          read_ready,
  output logic                          read_popped,
  output logic                          epoch_end,

  input  logic [1:0]                    track_filter,
  input  logic                          freeze,

  output logic [SLICES-1:0]             new_valid,
  output logic [SLICES-1:0][PAGE_W-1:0] new_page,
  output logic [SLICES-1:0]             rep_valid,
  output logic [SLICES-1:0][PAGE_W-1:0] rep_page,
  input  logic [SLICES-1:0]             retire,

  output logic                          drop_queue,
  output logic                          drop_hold,
  output logic                          drop_freeze,
  output logic                          drop_format,
  output logic                          idle
);

  localparam int SLICE_W = SLICES > 2 ? 2 : 1;
  localparam int SLOTS = INFLIGHT_MAX;
  localparam int SLOT_W = $clog2(SLOTS);
  localparam int HOLDS = 16;
  localparam int HOLD_W = $clog2(HOLDS);

  // page number mod SLICES; for three slices the base-4 digits are summed,
  // because 4 = 1 mod 3
  function automatic logic [SLICE_W-1:0] slice_of(input logic [PAGE_W-1:0] page);
    logic [5:0] digits;
    if (SLICES == 3) begin
      digits = '0;
      for (int d = 0; d < PAGE_W / 2; d++)
        digits = digits + 6'(page[2*d +: 2]);
      slice_of = SLICE_W'(digits % 6'd3);
    end else begin
      slice_of = page[SLICE_W-1:0];
    end
  endfunction

  // ing_clk side

  logic        ready_q;
  logic        capture_valid;
  logic [63:0] capture_data;
  logic [4:0]  fifo_used;

  assign link_ready = ready_q & ing_rst_n;

  // pin capture
  always_ff @(posedge ing_clk)
    capture_data <= link_data;

  // the captured beat counts as used, so the beat in flight when ready falls still fits
  always_ff @(posedge ing_clk) begin
    if (!ing_rst_n) begin
      capture_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      capture_valid <= link_valid & ready_q;
      ready_q <= link_open && fifo_write_rst_n && (6'(fifo_used) + 6'(capture_valid) < 6'd15);
    end
  end

  // FIFO and pop

  logic        pop;
  logic        fifo_empty;
  logic [63:0] head;
  logic [3:0]  head_type;

  hpt_async_fifo #(.WIDTH(64), .ADDR_W(4)) u_fifo (
    .scan_mode(scan_mode),
    .write_clk(ing_clk),
    .write_rst_n(fifo_write_rst_n),
    .write_en(capture_valid),
    .write_data(capture_data),
    .write_used(fifo_used),
    .read_clk(core_clk),
    .read_rst_n(fifo_read_rst_n),
    .read_en(pop),
    .read_data(head),
    .read_empty(fifo_empty)
  );

  assign head_type = head[63:60];
  assign pop = !fifo_empty && (read_ready || head_type != PKT_REG_READ);
  assign read_popped = pop && head_type == PKT_REG_READ;

  // decode stage

  logic                  stage_access;
  logic                  stage_reg_write;
  logic                  stage_reg_read;
  logic                  stage_epoch;
  logic                  stage_bad;
  logic [31:0]           stage_data;
  logic [7:0]            stage_addr;
  logic [SLICE_W-1:0]    stage_slice;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage_access <= 1'b0;
      stage_reg_write <= 1'b0;
      stage_reg_read <= 1'b0;
      stage_epoch <= 1'b0;
      stage_bad <= 1'b0;
    end else begin
      stage_access <= pop && head_type == PKT_ACCESS;
      stage_reg_write <= pop && head_type == PKT_REG_WRITE;
      stage_reg_read <= pop && head_type == PKT_REG_READ;
      stage_epoch <= pop && head_type == PKT_EPOCH_END;
      stage_bad <= pop && !(head_type inside {PKT_ACCESS, PKT_REG_WRITE, PKT_REG_READ, PKT_EPOCH_END});
    end
  end

  logic stage_clk;

  hpt_clock_gate u_stage_gate (
    .clk(core_clk),
    .enable(pop || !core_rst_n),
    .test_enable(scan_mode),
    .gclk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= head[31:0];
    stage_addr <= head[47:40];
  end

  // the slice is stored only where it is not a field of the page
  if (SLICES == 3) begin : g_stage_slice
    always_ff @(posedge stage_clk)
      stage_slice <= slice_of(head[PAGE_W-1:0]);
  end else begin : g_stage_slice
    assign stage_slice = stage_data[SLICE_W-1:0];
  end

  assign reg_write = stage_reg_write;
  assign reg_read = stage_reg_read;
  assign reg_addr = stage_addr;
  assign reg_wdata = stage_data;
  assign epoch_end = stage_epoch;

  logic [PAGE_W-1:0] page;
  logic              page_write;
  logic              wanted;

  assign page = stage_data[PAGE_W-1:0];
  assign page_write = stage_data[28];

  // the filter and freeze are taken here, so a register write just ahead applies
  always_comb begin
    case (track_filter)
      2'd1:    wanted = !page_write;
      2'd2:    wanted = page_write;
      default: wanted = 1'b1;
    endcase
  end

  // state of the in-flight tables and the hold buffer

  // with a power-of-two slice count the low page bits name the slice, so the
  // tables leave them out
  localparam int LOW_W = SLICES == 3 ? 0 : SLICE_W;

  logic [SLICES-1:0][SLOTS-1:0]                   slot_valid;
  logic [SLICES-1:0][SLOTS-1:0][PAGE_W-1:LOW_W]   slot_page;
  logic [SLICES-1:0][SLOT_W-1:0]                  table_head;
  logic [SLICES-1:0][SLOT_W-1:0]                  table_tail;
  logic [SLICES-1:0][SLOT_W:0]                    table_count;

  logic [HOLDS-1:0]                    hold_valid;
  logic [HOLDS-1:0][PAGE_W-1:0]        hold_page;
  logic [HOLDS-1:0][SLICE_W-1:0]       hold_slice;
  logic [HOLDS-1:0][HOLD_W-1:0]        hold_pred;
  logic [HOLDS-1:0]                    hold_waiting;
  logic [HOLDS-1:0]                    hold_followed;
  logic [HOLDS-1:0]                    hold_blocked;
  logic [HOLDS-1:0][SLOT_W-1:0]        hold_slot;
  logic [HOLDS-1:0][HOLDS-1:0]         hold_older;

  // match and decision

  logic [SLOTS-1:0]             flight_match;
  logic [HOLDS-1:0]             hold_match;
  logic                         in_flight;
  logic                         held;
  logic [SLICES-1:0]            slice_full;
  logic [SLICES-1:0]            slice_last;
  logic                         live;
  logic                         new_go;
  logic                         to_hold;
  logic                         hold_full;
  logic                         hold_insert;

  // only the record's own slice can hold its page
  always_comb begin
    for (int k = 0; k < SLOTS; k++)
      flight_match[k] = slot_valid[stage_slice][k] && slot_page[stage_slice][k] == page[PAGE_W-1:LOW_W];
    for (int s = 0; s < SLICES; s++) begin
      slice_full[s] = table_count[s] == (SLOT_W+1)'(SLOTS);
      slice_last[s] = table_count[s] == (SLOT_W+1)'(SLOTS - 1);
    end
    for (int i = 0; i < HOLDS; i++)
      hold_match[i] = hold_valid[i] && hold_page[i] == page;
  end

  assign in_flight = |flight_match;
  assign held = |hold_match;
  assign hold_full = &hold_valid;

  assign live = stage_access && wanted && !freeze;
  assign to_hold = live && (in_flight || held);
  assign hold_insert = to_hold && !hold_full;
  assign new_go = live && !(in_flight || held) && !slice_full[stage_slice];

  // replay choice

  logic [HOLDS-1:0]    eligible;
  logic [HOLDS-1:0]    pick;
  logic [PAGE_W-1:0]   replay_page;
  logic [SLICE_W-1:0]  replay_slice;
  logic [HOLD_W-1:0]   replay_index;
  logic                replay_go;
  logic [SLOT_W-1:0]   replay_slot;

  assign eligible = hold_valid & ~hold_waiting & ~hold_blocked;

  // oldest eligible entry; hold_older[j][i] (j < i) is set when entry j
  // arrived before entry i, and the lower half is its complement
  always_comb begin
    for (int i = 0; i < HOLDS; i++) begin
      pick[i] = eligible[i];
      for (int j = 0; j < HOLDS; j++)
        if (eligible[j] && ((j < i && hold_older[j][i]) || (j > i && !hold_older[i][j])))
          pick[i] = 1'b0;
    end
  end

  always_comb begin
    replay_page = '0;
    replay_slice = '0;
    replay_index = '0;
    for (int i = 0; i < HOLDS; i++) begin
      if (pick[i]) begin
        replay_page = replay_page | hold_page[i];
        replay_slice = replay_slice | hold_slice[i];
        replay_index = replay_index | HOLD_W'(i);
      end
    end
  end

  // The room check counts the record in the decode stage as issued whether or
  // not it matches, which keeps the compares off the replay path. The replay
  // takes the tail slot and a new record in the same cycle the next one.
  assign replay_go = |eligible && !slice_full[replay_slice]
                  && !(slice_last[replay_slice] && live && stage_slice == replay_slice);
  assign replay_slot = table_tail[replay_slice];

  // in-flight tables

  logic [SLICES-1:0]            new_to;
  logic [SLICES-1:0]            replay_to;
  logic [SLICES-1:0][SLOTS-1:0] removed;
  logic [SLICES-1:0][SLOTS-1:0] write_new;
  logic [SLICES-1:0][SLOTS-1:0] write_replay;
  logic [SLICES-1:0][PAGE_W-1:LOW_W] lead_data;
  logic [SLICES-1:0][PAGE_W-1:LOW_W] even_data;
  logic [SLICES-1:0][PAGE_W-1:LOW_W] odd_data;

  // A slice takes a replay ahead of a new record that arrives with it, and
  // retires in that order, so the table is a FIFO with the replay first.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      new_to[s] = new_go && stage_slice == SLICE_W'(s);
      replay_to[s] = replay_go && replay_slice == SLICE_W'(s);
      for (int k = 0; k < SLOTS; k++) begin
        removed[s][k] = retire[s] && table_head[s] == SLOT_W'(k);
        write_replay[s][k] = replay_to[s] && table_tail[s] == SLOT_W'(k);
        write_new[s][k] = new_to[s] && table_tail[s] + SLOT_W'(replay_to[s]) == SLOT_W'(k);
      end
    end
  end

  // The tail slot takes the replay, else the new record, and the slot after it
  // the new record. Those two slots differ in parity, so every even slot of a
  // slice shares one data bus and every odd slot the other.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      lead_data[s] = replay_to[s] ? replay_page[PAGE_W-1:LOW_W] : page[PAGE_W-1:LOW_W];
      even_data[s] = table_tail[s][0] ? page[PAGE_W-1:LOW_W] : lead_data[s];
      odd_data[s] = table_tail[s][0] ? lead_data[s] : page[PAGE_W-1:LOW_W];
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_table
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        slot_valid[s] <= '0;
        table_head[s] <= '0;
        table_tail[s] <= '0;
        table_count[s] <= '0;
      end else begin
        slot_valid[s] <= (slot_valid[s] & ~removed[s]) | write_new[s] | write_replay[s];
        table_head[s] <= table_head[s] + SLOT_W'(retire[s]);
        table_tail[s] <= table_tail[s] + SLOT_W'(new_to[s]) + SLOT_W'(replay_to[s]);
        table_count[s] <= table_count[s] + (SLOT_W+1)'(new_to[s]) + (SLOT_W+1)'(replay_to[s])
                        - (SLOT_W+1)'(retire[s]);
      end
    end

    // The gate opens on the free slots that a write may take this cycle,
    // whether or not the record is issued, which keeps the compares off the
    // enable path. A slot so written stays invalid.
    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
      logic                    slot_clk;
      logic                    slot_open;
      logic [PAGE_W-1:LOW_W]   stored;

      assign slot_open = !slot_valid[s][k] && ((stage_access && stage_slice == SLICE_W'(s)) || replay_to[s])
                      && (table_tail[s] == SLOT_W'(k) || table_tail[s] + 1'b1 == SLOT_W'(k));

      hpt_clock_gate u_gate (
        .clk(core_clk),
        .enable(slot_open || !core_rst_n),
        .test_enable(scan_mode),
        .gclk(slot_clk)
      );

      always_ff @(posedge slot_clk)
        stored <= k % 2 == 0 ? even_data[s] : odd_data[s];

      assign slot_page[s][k] = stored;
    end

    count_in_range: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
      table_count[s] <= (SLOT_W+1)'(SLOTS))
      else $error("hpt_ingress: slice %0d has more than %0d in flight", s, SLOTS);

    retire_when_busy: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
      retire[s] |-> table_count[s] != '0)
      else $error("hpt_ingress: retire from slice %0d with nothing in flight", s);
  end

  // hold buffer

  logic [HOLDS-1:0]  free_pick;
  logic [HOLDS-1:0]  chain_tail;
  logic [HOLD_W-1:0] chain_index;
  logic [SLOT_W-1:0] match_slot;
  logic              match_live;
  logic              insert_waiting;
  logic              insert_blocked;
  logic [SLOT_W-1:0] insert_slot;

  // lowest free entry
  always_comb begin
    free_pick = '0;
    for (int i = HOLDS - 1; i >= 0; i--)
      if (!hold_valid[i])
        free_pick = HOLDS'(1) << i;
  end

  // the youngest held record of the page is the one nothing follows yet
  assign chain_tail = hold_match & ~hold_followed;

  always_comb begin
    chain_index = '0;
    for (int i = 0; i < HOLDS; i++)
      if (chain_tail[i])
        chain_index = chain_index | HOLD_W'(i);
    match_slot = '0;
    match_live = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      if (flight_match[k])
        match_slot = match_slot | SLOT_W'(k);
      if (flight_match[k] && !removed[stage_slice][k])
        match_live = 1'b1;
    end
  end

  // A record behind a held one waits for it; if that one is replayed now, the
  // record instead waits on the slot the replay takes.
  always_comb begin
    if (held && replay_go && |(chain_tail & pick)) begin
      insert_waiting = 1'b0;
      insert_blocked = 1'b1;
      insert_slot = replay_slot;
    end else if (held) begin
      insert_waiting = 1'b1;
      insert_blocked = 1'b0;
      insert_slot = match_slot;
    end else begin
      insert_waiting = 1'b0;
      insert_blocked = match_live;
      insert_slot = match_slot;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_valid <= '0;
    end else begin
      for (int i = 0; i < HOLDS; i++) begin
        if (hold_insert && free_pick[i])
          hold_valid[i] <= 1'b1;
        else if (replay_go && pick[i])
          hold_valid[i] <= 1'b0;
      end
    end
  end

  // every record in the decode stage is written into the free entry, which
  // becomes valid only when the record is held
  for (genvar i = 0; i < HOLDS; i++) begin : g_hold
    logic               entry_clk;
    logic [PAGE_W-1:0]  stored_page;
    logic [SLICE_W-1:0] stored_slice;
    logic [HOLD_W-1:0]  stored_pred;

    hpt_clock_gate u_gate (
      .clk(core_clk),
      .enable((stage_access && free_pick[i]) || !core_rst_n),
      .test_enable(scan_mode),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_page <= page;
      stored_pred <= chain_index;
    end

    if (SLICES == 3) begin : g_slice
      always_ff @(posedge entry_clk)
        stored_slice <= stage_slice;
    end else begin : g_slice
      assign stored_slice = stored_page[SLICE_W-1:0];
    end

    assign hold_page[i] = stored_page;
    assign hold_slice[i] = stored_slice;
    assign hold_pred[i] = stored_pred;
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < HOLDS; i++) begin
      if (hold_insert && free_pick[i]) begin
        hold_waiting[i] <= insert_waiting;
        hold_followed[i] <= 1'b0;
        hold_blocked[i] <= insert_blocked;
        hold_slot[i] <= insert_slot;
      end else begin
        if (hold_insert && chain_tail[i])
          hold_followed[i] <= 1'b1;
        if (replay_go && hold_waiting[i] && hold_pred[i] == replay_index) begin
          hold_waiting[i] <= 1'b0;
          hold_blocked[i] <= 1'b1;
          hold_slot[i] <= replay_slot;
        end else if (removed[hold_slice[i]][hold_slot[i]]) begin
          hold_blocked[i] <= 1'b0;
        end
      end
    end
  end

  // age matrix, upper half
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < HOLDS; i++) begin
      if (hold_insert && free_pick[i]) begin
        for (int j = 0; j < HOLDS; j++) begin
          if (j < i)
            hold_older[j][i] <= 1'b1;
          else if (j > i)
            hold_older[i][j] <= 1'b0;
        end
      end
    end
  end

  // crossbar registers and drop pulses

  // one new record and one replay per cycle, so each page register is shared
  // by all slices and only the valid bits are per slice
  logic              new_clk;
  logic              replay_clk;
  logic [PAGE_W-1:0] new_page_q;
  logic [PAGE_W-1:0] replay_page_q;

  // the new page register takes every record, as only new_valid marks it
  hpt_clock_gate u_new_gate (
    .clk(core_clk),
    .enable(stage_access || !core_rst_n),
    .test_enable(scan_mode),
    .gclk(new_clk)
  );

  hpt_clock_gate u_replay_gate (
    .clk(core_clk),
    .enable(replay_go || !core_rst_n),
    .test_enable(scan_mode),
    .gclk(replay_clk)
  );

  always_ff @(posedge new_clk)
    new_page_q <= page;

  always_ff @(posedge replay_clk)
    replay_page_q <= replay_page;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      new_page[s] = new_page_q;
      rep_page[s] = replay_page_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      new_valid <= '0;
      rep_valid <= '0;
      drop_queue <= 1'b0;
      drop_hold <= 1'b0;
      drop_freeze <= 1'b0;
      drop_format <= 1'b0;
    end else begin
      new_valid <= new_to;
      rep_valid <= replay_to;
      drop_queue <= live && !(in_flight || held) && slice_full[stage_slice];
      drop_hold <= to_hold && hold_full;
      drop_freeze <= stage_access && wanted && freeze;
      drop_format <= stage_bad;
    end
  end

  always_comb begin
    // a record that freeze will drop holds nothing up, so an epoch can close
    // while the link keeps the FIFO full
    idle = !live && !(|hold_valid);
    for (int s = 0; s < SLICES; s++)
      if (table_count[s] != '0)
        idle = 1'b0;
  end

  // checks

  // the table goes in as arguments, so the check sees its sampled value
  function automatic logic listed(input logic [SLOTS-1:0] valid, input logic [SLOTS-1:0][PAGE_W-1:LOW_W] pages,
                                  input logic [PAGE_W-1:0] value);
    listed = 1'b0;
    for (int k = 0; k < SLOTS; k++)
      if (valid[k] && pages[k] == value[PAGE_W-1:LOW_W])
        listed = 1'b1;
  endfunction

  new_not_in_flight: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
    new_go |-> !listed(slot_valid[stage_slice], slot_page[stage_slice], page))
    else $error("hpt_ingress: page %h issued while in flight", $sampled(page));

  replay_not_in_flight: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
    replay_go |-> !listed(slot_valid[replay_slice], slot_page[replay_slice], replay_page) && !(new_go && page == replay_page))
    else $error("hpt_ingress: page %h replayed while in flight", $sampled(replay_page));

  // pop and hash one cycle, crossbar register the next
  issue_in_two: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
    new_go |=> new_valid[$past(stage_slice)])
    else $error("hpt_ingress: record not on the crossbar two cycles after its pop");

endmodule
