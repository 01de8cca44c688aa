// The tracker slice runs Space-Saving over 128 pages held in three 128x64
// register files (tag store, entry table, bucket table). Records wait in an
// eight-entry queue and an update starts every fourth cycle. Each update looks
// up its set, reads the entries and buckets it needs, then runs a four-cycle
// relink loop that overlaps the reads of the update behind it, which merges
// the writes it has not seen yet.
//
// Words (pointers are {valid, index}, lists are not circular):
//   tag store   [27:0] way 0, [55:28] way 1, each {tag[20:0], entry[6:0]}
//   entry table [7:0] prev, [15:8] next, [22:16] bucket, [54:23] error,
//               [62:55] slot {set[6:0], way}
//   bucket table [31:0] count, [38:32] head, [46:39] prev, [54:47] next
// Unused bits are written as zero. The prev pointer of a bucket's first entry
// and the next pointer of its last are invalid. The head bucket has no prev
// and the tail bucket no next.
//
// A miss that takes the minimum entry while that entry's old slot is in the
// new set clears the old slot first, so the new tag goes to the lowest way
// that is free after the clear.
module hpt_slice #(
  parameter int SLICE_ID = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        new_valid,
  input  logic [27:0] new_page,
  input  logic        rep_valid,
  input  logic [27:0] rep_page,
  output logic        retire,
  output logic        evict,
  output logic        busy,
  input  logic        walk_start,
  output logic        offer_valid,
  output logic [27:0] offer_page,
  output logic [31:0] offer_count,
  output logic [31:0] offer_error,
  input  logic        offer_take,
  output logic        walk_done,
  output logic [7:0]  entries,
  input  logic        clear,
  input  logic        bist_start,
  input  logic        bist_active,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [63:0] bist_expect,
  input  logic        bist_check,
  output logic [2:0]  bist_fail
);

  import hpt_pkg::*;

  // update kinds
  localparam logic [1:0] KIND_HIT = 2'd0;
  localparam logic [1:0] KIND_SET = 2'd1;
  localparam logic [1:0] KIND_MIN = 2'd2;
  localparam logic [1:0] KIND_NEW = 2'd3;

  // entry word fields
  localparam int ENTRY_PREV = 0;
  localparam int ENTRY_NEXT = 8;
  localparam int ENTRY_BUCKET = 16;
  localparam int ENTRY_ERROR = 23;
  localparam int ENTRY_WAY = 55;
  localparam int ENTRY_SET = 56;

  // bucket word fields
  localparam int BUCKET_COUNT = 0;
  localparam int BUCKET_HEAD = 32;
  localparam int BUCKET_PREV = 39;
  localparam int BUCKET_NEXT = 47;

  // clock gates
  logic engine_clock;
  logic walk_clock;
  logic engine_enable;
  logic walk_enable;

  hpt_clock_gate u_engine_gate (
    .clk(clk),
    .enable(engine_enable),
    .test_enable(scan_mode),
    .gclk(engine_clock)
  );

  hpt_clock_gate u_walk_gate (
    .clk(clk),
    .enable(walk_enable),
    .test_enable(scan_mode),
    .gclk(walk_clock)
  );

  // macro ports
  logic        tag_ren;
  logic [6:0]  tag_raddr;
  logic [63:0] tag_rdata;
  logic        tag_wen;
  logic [6:0]  tag_waddr;
  logic [63:0] tag_wdata;
  logic [63:0] tag_wmask;
  logic        entry_ren;
  logic [6:0]  entry_raddr;
  logic [63:0] entry_rdata;
  logic        entry_wen;
  logic [6:0]  entry_waddr;
  logic [63:0] entry_wdata;
  logic [63:0] entry_wmask;
  logic        bucket_ren;
  logic [6:0]  bucket_raddr;
  logic [63:0] bucket_rdata;
  logic        bucket_wen;
  logic [6:0]  bucket_waddr;
  logic [63:0] bucket_wdata;
  logic [63:0] bucket_wmask;

  // engine side of the macro ports
  logic        engine_tag_ren;
  logic [6:0]  engine_tag_raddr;
  logic        engine_tag_wen;
  logic [6:0]  engine_tag_waddr;
  logic [63:0] engine_tag_wdata;
  logic [63:0] engine_tag_wmask;
  logic        engine_entry_ren;
  logic [6:0]  engine_entry_raddr;
  logic        engine_entry_wen;
  logic [6:0]  engine_entry_waddr;
  logic [63:0] engine_entry_wdata;
  logic [63:0] engine_entry_wmask;
  logic        engine_bucket_ren;
  logic [6:0]  engine_bucket_raddr;
  logic        engine_bucket_wen;
  logic [6:0]  engine_bucket_waddr;
  logic [63:0] engine_bucket_wdata;
  logic [63:0] engine_bucket_wmask;

  // walk side of the macro ports
  logic        walk_tag_ren;
  logic [6:0]  walk_tag_raddr;
  logic        walk_entry_ren;
  logic [6:0]  walk_entry_raddr;
  logic        walk_bucket_ren;
  logic [6:0]  walk_bucket_raddr;

  // ---------------------------------------------------------------------------
  // input queue

  logic [27:0] queue_page [8];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic [2:0]  queue_second;
  logic        start;

  assign queue_second = rep_valid ? queue_tail + 3'd1 : queue_tail;

  always_ff @(posedge engine_clock) begin
    if (rep_valid)
      queue_page[queue_tail] <= rep_page;
    if (new_valid)
      queue_page[queue_second] <= new_page;
  end

  always_ff @(posedge engine_clock) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_tail <= queue_tail + 3'(rep_valid) + 3'(new_valid);
      queue_head <= queue_head + 3'(start);
      queue_count <= queue_count + 4'(rep_valid) + 4'(new_valid) - 4'(start);
    end
  end

  // ---------------------------------------------------------------------------
  // update start and phase

  // Cycles are counted from the next-bucket read (L0): L-6 tag read, L-5 tag
  // compare, L-4 class and first entry read, L-3 second entry and first bucket
  // read, L-2 second bucket read, L-1 victim choice, L0 next-bucket read, L1
  // count compare, L2 and L3 writes. phase[k] marks cycle L(k-6).
  //
  // A start is allowed exactly four cycles after the last one or from eight
  // on. Five to seven would move the next update's late-addressed bucket reads
  // onto this update's last write slots. At four or eight and more, an update
  // only merges the writes of the one just ahead.
  logic [3:0] since_start;
  logic [9:1] phase;

  assign start = (queue_count != 4'd0) && (since_start == 4'd4 || since_start == 4'd8);

  always_ff @(posedge engine_clock) begin
    if (!rst_n) begin
      since_start <= 4'd8;
      phase <= '0;
    end else begin
      if (start)
        since_start <= 4'd1;
      else if (since_start != 4'd8)
        since_start <= since_start + 4'd1;
      phase <= {phase[8:1], start};
    end
  end

  assign busy = (queue_count != 4'd0) || (phase != '0);

  // ---------------------------------------------------------------------------
  // shared table state

  logic [1:0]  tag_valid [128];
  logic [7:0]  entries_count;
  logic [6:0]  min_entry;
  logic [7:0]  head_bucket;
  logic [7:0]  tail_bucket;
  logic [127:0] bucket_used;
  logic [6:0]  free_bucket;
  logic        history;

  // update in the relink loop, kept for the one behind it
  logic [1:0]  link_kind;
  logic        link_select;
  logic [6:0]  link_set;
  logic [20:0] link_tag;
  logic        link_way;
  logic [6:0]  link_entry;
  logic [7:0]  link_prev;
  logic [7:0]  link_next;
  logic [6:0]  link_owner;
  logic        link_owned;
  logic        link_alone;
  logic [31:0] link_count;
  logic [31:0] link_count_plus;
  logic [7:0]  link_next_bucket;
  logic [7:0]  link_bucket_prev;
  logic [6:0]  link_spawn;
  logic        link_spawn_write;
  logic        link_join;
  logic [6:0]  link_join_head;
  logic [7:0]  link_join_prev;
  logic [7:0]  link_join_next;

  // entry moved by the update in L0
  logic        move_new;
  logic [6:0]  move_entry;
  logic [7:0]  move_prev;
  logic [7:0]  move_next;
  logic [6:0]  move_owner;
  logic        move_alone;
  logic [31:0] move_count;
  logic [7:0]  move_next_bucket;
  logic [7:0]  move_bucket_prev;

  // ---------------------------------------------------------------------------
  // L-6 tag read

  logic [27:0] head_page;
  logic [6:0]  look_set;
  logic [20:0] look_tag;
  logic        look_close;

  assign head_page = queue_page[queue_head];
  assign engine_tag_ren = start;
  assign engine_tag_raddr = set_index(head_page);

  always_ff @(posedge engine_clock) begin
    if (start) begin
      look_set <= set_index(head_page);
      look_tag <= head_page[27:7];
      look_close <= since_start == 4'd4;
    end
  end

  // ---------------------------------------------------------------------------
  // L-5 tag compare

  logic [6:0]  read_set;
  logic [20:0] read_tag;
  logic [1:0]  read_valid;
  logic [1:0]  read_match;
  logic [6:0]  read_entry0;
  logic [6:0]  read_entry1;
  logic        read_close;
  logic [1:0]  look_valid;

  assign look_valid = tag_valid[look_set];

  always_ff @(posedge engine_clock) begin
    if (phase[1]) begin
      read_set <= look_set;
      read_tag <= look_tag;
      read_valid <= look_valid;
      read_match[0] <= look_valid[0] && tag_rdata[27:7] == look_tag;
      read_match[1] <= look_valid[1] && tag_rdata[55:35] == look_tag;
      read_entry0 <= tag_rdata[6:0];
      read_entry1 <= tag_rdata[34:28];
      read_close <= look_close;
    end
  end

  // ---------------------------------------------------------------------------
  // L-4 class and first entry read

  logic       class_hit;
  logic       class_both;
  logic [1:0] class_kind;
  logic [6:0] class_victim;
  logic       class_reuse0;
  logic       class_reuse1;
  logic       class_free_way;
  logic [6:0] class_first;
  logic       class_mark;
  logic [6:0] min_after;

  logic [1:0] read_kind;
  logic       read_way;
  logic [6:0] read_first;
  logic [6:0] read_second;
  logic [6:0] read_new;
  logic       read_one;
  logic       read_two;
  logic       read_unmark;
  logic       first_moved;
  logic       second_moved;
  logic [6:0] prior_entry;
  logic       prior_valid;

  assign class_hit = |read_match;
  assign class_both = &read_valid;

  always_comb begin
    if (class_hit)
      class_kind = KIND_HIT;
    else if (class_both)
      class_kind = KIND_SET;
    else if (entries_count[7])
      class_kind = KIND_MIN;
    else
      class_kind = KIND_NEW;
  end

  // the minimum as the update now in L0 leaves it
  assign class_victim = phase[6] ? min_after : min_entry;

  // the victim's old slot may be a way of this set
  assign class_reuse0 = class_kind == KIND_MIN && read_valid[0] && read_entry0 == class_victim;
  assign class_reuse1 = class_kind == KIND_MIN && read_valid[1] && read_entry1 == class_victim;
  assign class_free_way = read_valid[0] && !class_reuse0;

  always_comb begin
    if (class_both)
      class_first = read_entry0;
    else if (class_hit)
      class_first = read_match[1] ? read_entry1 : read_entry0;
    else
      class_first = class_victim;
  end

  assign class_mark = phase[2] && (class_kind == KIND_MIN || class_kind == KIND_NEW);

  // An entry moved by the update just ahead has its entry word written last,
  // so the bucket named in memory may be stale or, for a new entry, anything.
  // Its bucket is not read and the moved words are taken instead.
  assign prior_entry = phase[6] ? move_entry : link_entry;
  assign prior_valid = phase[6] || history;

  always_ff @(posedge engine_clock) begin
    if (phase[2]) begin
      read_kind <= class_kind;
      read_way <= class_hit ? read_match[1] : class_free_way;
      read_first <= class_first;
      read_second <= read_entry1;
      read_new <= class_kind == KIND_MIN ? class_victim : entries_count[6:0];
      read_one <= class_kind != KIND_NEW;
      read_two <= class_both;
      read_unmark <= class_kind == KIND_MIN && !(class_free_way ? class_reuse1 : class_reuse0);
      first_moved <= prior_valid && class_kind != KIND_NEW && class_first == prior_entry;
      second_moved <= prior_valid && class_both && read_entry1 == prior_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // L-3 to L-1 entry and bucket reads

  // writes decided in L2, kept for the next update's merge
  logic        post_head_valid;
  logic [6:0]  post_head_addr;
  logic        post_next1_valid;
  logic [6:0]  post_next1_addr;
  logic [6:0]  post_next1_value;
  logic        post_next2_valid;
  logic [6:0]  post_next2_addr;
  logic [6:0]  post_next2_value;
  logic        post_prev_valid;
  logic [6:0]  post_prev_addr;
  logic [7:0]  post_prev_value;
  logic [7:0]  moved_prev;
  logic [7:0]  moved_next;
  logic [6:0]  moved_bucket;
  logic [7:0]  moved_bucket_prev;
  logic [7:0]  moved_bucket_next;

  // words read for this update
  logic [7:0]  first_prev;
  logic [7:0]  first_next;
  logic [6:0]  first_bucket;
  logic [7:0]  second_prev;
  logic [7:0]  second_next;
  logic [6:0]  second_bucket;
  logic [31:0] first_count;
  logic [7:0]  first_bucket_prev;
  logic [7:0]  first_bucket_next;
  logic [31:0] second_count;
  logic [7:0]  second_bucket_prev;
  logic [7:0]  second_bucket_next;

  // unlink writes of the update ahead, issued in its L0 and L1
  logic [7:0]  arrive_prev;
  logic [7:0]  arrive_next;
  logic [6:0]  arrive_addr;
  logic        arrive_slot_moved;
  logic [7:0]  unmark_slot;

  assign arrive_addr = phase[3] ? read_first : read_second;

  always_comb begin
    arrive_prev = entry_rdata[ENTRY_PREV +: 8];
    arrive_next = entry_rdata[ENTRY_NEXT +: 8];
    if (history && link_prev[7] && link_prev[6:0] == arrive_addr)
      arrive_next = link_next;
    if (history && link_next[7] && link_next[6:0] == arrive_addr)
      arrive_prev = link_prev;
  end

  // The minimum entry may have been placed by the update in L1, whose entry
  // write is still to come, so its new slot is taken from that update.
  assign arrive_slot_moved = first_moved && (link_kind == KIND_MIN || link_kind == KIND_NEW);
  assign unmark_slot = arrive_slot_moved ? {link_set, link_way} : entry_rdata[ENTRY_WAY +: 8];

  // L-1: merge the previous update's late writes
  logic [7:0]  final_first_prev;
  logic [7:0]  final_first_next;
  logic [6:0]  final_first_bucket;
  logic [7:0]  final_second_prev;
  logic [7:0]  final_second_next;
  logic [6:0]  final_second_bucket;
  logic [31:0] final_first_count;
  logic [7:0]  final_first_bucket_prev;
  logic [7:0]  final_first_bucket_next;
  logic [31:0] final_second_count;
  logic [7:0]  final_second_bucket_prev;
  logic [7:0]  final_second_bucket_next;
  logic        overlay;
  logic [1:0]  final_kind;
  logic        final_select;
  logic        link_first_min;
  logic        link_second_min;

  always_comb begin
    final_first_prev = first_prev;
    final_first_next = first_next;
    final_first_bucket = first_bucket;
    final_first_count = first_count;
    final_first_bucket_prev = first_bucket_prev;
    final_first_bucket_next = first_bucket_next;
    if (history && post_head_valid && post_head_addr == read_first)
      final_first_prev = {1'b1, link_entry};
    if (history && post_next1_valid && post_next1_addr == first_bucket)
      final_first_bucket_next = {1'b1, post_next1_value};
    if (history && post_next2_valid && post_next2_addr == first_bucket)
      final_first_bucket_next = {1'b1, post_next2_value};
    if (history && post_prev_valid && post_prev_addr == first_bucket)
      final_first_bucket_prev = post_prev_value;
    if (first_moved) begin
      final_first_prev = moved_prev;
      final_first_next = moved_next;
      final_first_bucket = moved_bucket;
      final_first_count = link_count_plus;
      final_first_bucket_prev = moved_bucket_prev;
      final_first_bucket_next = moved_bucket_next;
    end
  end

  always_comb begin
    final_second_prev = second_prev;
    final_second_next = second_next;
    final_second_bucket = second_bucket;
    final_second_count = bucket_rdata[BUCKET_COUNT +: 32];
    final_second_bucket_prev = bucket_rdata[BUCKET_PREV +: 8];
    final_second_bucket_next = bucket_rdata[BUCKET_NEXT +: 8];
    if (history && post_head_valid && post_head_addr == read_second)
      final_second_prev = {1'b1, link_entry};
    if (history && post_next1_valid && post_next1_addr == second_bucket)
      final_second_bucket_next = {1'b1, post_next1_value};
    if (history && post_next2_valid && post_next2_addr == second_bucket)
      final_second_bucket_next = {1'b1, post_next2_value};
    if (history && post_prev_valid && post_prev_addr == second_bucket)
      final_second_bucket_prev = post_prev_value;
    if (second_moved) begin
      final_second_prev = moved_prev;
      final_second_next = moved_next;
      final_second_bucket = moved_bucket;
      final_second_count = link_count_plus;
      final_second_bucket_prev = moved_bucket_prev;
      final_second_bucket_next = moved_bucket_next;
    end
  end

  // The previous update's tag write into this set is missing from the tag word
  // only when it started four cycles ahead. Later on the same page may be back.
  assign overlay = read_close && history && link_kind == KIND_SET && link_set == read_set && link_way == read_way;
  assign final_kind = (read_kind == KIND_HIT && overlay) ? KIND_SET : read_kind;

  always_comb begin
    if (final_kind == KIND_SET)
      final_select = final_second_count < final_first_count;
    else if (final_kind == KIND_HIT)
      final_select = read_two && read_way;
    else
      final_select = 1'b0;
  end

  always_ff @(posedge engine_clock) begin
    if (phase[3]) begin
      first_prev <= arrive_prev;
      first_next <= arrive_next;
      first_bucket <= entry_rdata[ENTRY_BUCKET +: 7];
    end
    if (phase[4]) begin
      second_prev <= arrive_prev;
      second_next <= arrive_next;
      second_bucket <= entry_rdata[ENTRY_BUCKET +: 7];
      first_count <= bucket_rdata[BUCKET_COUNT +: 32];
      first_bucket_prev <= bucket_rdata[BUCKET_PREV +: 8];
      first_bucket_next <= bucket_rdata[BUCKET_NEXT +: 8];
    end
    if (phase[5]) begin
      first_prev <= final_first_prev;
      first_next <= final_first_next;
      first_bucket <= final_first_bucket;
      second_prev <= final_second_prev;
      second_next <= final_second_next;
      second_bucket <= final_second_bucket;
      first_count <= final_first_count;
      first_bucket_prev <= final_first_bucket_prev;
      first_bucket_next <= final_first_bucket_next;
      second_count <= final_second_count;
      second_bucket_prev <= final_second_bucket_prev;
      second_bucket_next <= final_second_bucket_next;
      link_kind <= final_kind;
      link_select <= final_select;
      link_set <= read_set;
      link_tag <= read_tag;
      link_way <= final_kind == KIND_SET ? final_select : read_way;
      link_first_min <= read_first == min_entry;
      link_second_min <= read_second == min_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // L0 next-bucket read and unlink

  assign move_new = link_kind == KIND_NEW;
  assign move_entry = move_new ? read_new : (link_select ? read_second : read_first);
  assign move_prev = move_new ? 8'd0 : (link_select ? second_prev : first_prev);
  assign move_next = move_new ? 8'd0 : (link_select ? second_next : first_next);
  assign move_owner = link_select ? second_bucket : first_bucket;
  assign move_alone = !move_new && !move_prev[7] && !move_next[7];
  assign move_count = move_new ? 32'd0 : (link_select ? second_count : first_count);
  assign move_next_bucket = move_new ? head_bucket : (link_select ? second_bucket_next : first_bucket_next);
  assign move_bucket_prev = move_new ? 8'd0 : (link_select ? second_bucket_prev : first_bucket_prev);

  logic        move_min;

  assign move_min = !move_new && (link_select ? link_second_min : link_first_min);

  always_comb begin
    min_after = min_entry;
    if (move_new)
      min_after = move_entry;
    else if (move_min)
      min_after = move_alone ? move_entry : move_next[6:0];
  end

  // Unlink writes go to L0 and L1 in the order that keeps them off the next
  // update's entry reads in those cycles. The two reads have different
  // addresses, so one of the two orders always fits. A minimum read by the
  // next update is the old one unless this update moves it, and the entry
  // before this one is never the new minimum, so that read is tested without
  // its final address, which is late.
  logic       unlink_first_read;
  logic       unlink_swap;

  always_comb begin
    if (class_both)
      unlink_first_read = move_prev[6:0] == read_entry0;
    else if (class_hit)
      unlink_first_read = move_prev[6:0] == (read_match[1] ? read_entry1 : read_entry0);
    else
      unlink_first_read = class_kind == KIND_MIN && move_prev[6:0] == min_entry && !move_min;
  end

  assign unlink_swap = phase[2] && ((move_prev[7] && unlink_first_read)
                                 || (move_next[7] && class_both && move_next[6:0] == read_entry1));

  logic       defer_valid;
  logic [6:0] defer_addr;
  logic       defer_next_field;
  logic [7:0] defer_value;

  always_ff @(posedge engine_clock) begin
    if (phase[6]) begin
      link_entry <= move_entry;
      link_prev <= move_prev;
      link_next <= move_next;
      link_owner <= move_owner;
      link_owned <= !move_new;
      link_alone <= move_alone;
      link_count <= move_count;
      link_count_plus <= move_count + 32'd1;
      link_next_bucket <= move_next_bucket;
      link_bucket_prev <= move_bucket_prev;
      link_spawn <= free_bucket;
      link_spawn_write <= move_new || !move_alone;
      if (unlink_swap) begin
        defer_valid <= move_prev[7];
        defer_addr <= move_prev[6:0];
        defer_next_field <= 1'b1;
        defer_value <= move_next;
      end else begin
        defer_valid <= move_next[7];
        defer_addr <= move_next[6:0];
        defer_next_field <= 1'b0;
        defer_value <= move_prev;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // L1 count compare

  always_ff @(posedge engine_clock) begin
    if (phase[7]) begin
      link_join <= link_next_bucket[7] && bucket_rdata[BUCKET_COUNT +: 32] == link_count_plus;
      link_join_head <= bucket_rdata[BUCKET_HEAD +: 7];
      link_join_prev <= bucket_rdata[BUCKET_PREV +: 8];
      link_join_next <= bucket_rdata[BUCKET_NEXT +: 8];
    end
  end

  // ---------------------------------------------------------------------------
  // L2 select and first writes

  logic        step_join;
  logic        step_stay;
  logic        step_split;
  logic        first_valid;
  logic [6:0]  first_addr;
  logic [63:0] first_data;
  logic [63:0] first_mask;
  logic        second_valid;
  logic [6:0]  second_addr;
  logic [63:0] second_data;
  logic [63:0] second_mask;
  logic        now_first;
  logic        now_second;
  logic        last_valid;
  logic [6:0]  last_addr;
  logic [54:0] last_data;
  logic [54:0] last_mask;
  logic [7:0]  step_prev;
  logic [7:0]  step_next;
  logic [6:0]  step_bucket;
  logic [7:0]  step_bucket_prev;
  logic [7:0]  step_bucket_next;
  logic        post_stay;

  assign step_join = link_join;
  assign step_stay = !link_join && link_alone;
  assign step_split = !link_join && !link_alone;

  // bucket write on the owner or its prev
  always_comb begin
    first_valid = 1'b0;
    first_addr = link_owner;
    first_data = '0;
    first_mask = '0;
    if (step_join && link_alone && link_bucket_prev[7]) begin
      first_valid = 1'b1;
      first_addr = link_bucket_prev[6:0];
      first_data[BUCKET_NEXT +: 8] = {1'b1, link_next_bucket[6:0]};
      first_mask[BUCKET_NEXT +: 8] = '1;
    end else if (step_stay) begin
      first_valid = 1'b1;
      first_data[BUCKET_COUNT +: 32] = link_count_plus;
      first_mask[BUCKET_COUNT +: 32] = '1;
    end else if (step_split && link_owned) begin
      first_valid = 1'b1;
      first_data[BUCKET_NEXT +: 8] = {1'b1, link_spawn};
      first_mask[BUCKET_NEXT +: 8] = '1;
    end
  end

  // bucket write on the next bucket
  always_comb begin
    second_valid = 1'b0;
    second_addr = link_next_bucket[6:0];
    second_data = '0;
    second_mask = '0;
    if (step_join) begin
      second_valid = 1'b1;
      second_data[BUCKET_HEAD +: 7] = link_entry;
      second_mask[BUCKET_HEAD +: 7] = '1;
      if (link_alone) begin
        second_data[BUCKET_PREV +: 8] = link_bucket_prev;
        second_mask[BUCKET_PREV +: 8] = '1;
      end
    end else if (step_split && link_next_bucket[7]) begin
      second_valid = 1'b1;
      second_data[BUCKET_PREV +: 8] = {1'b1, link_spawn};
      second_mask[BUCKET_PREV +: 8] = '1;
    end
  end

  // The next update's second bucket read comes from read data in this cycle,
  // so the two writes are ordered against it here. The count write of an
  // in-place increment always goes last, because it retires the record.
  assign now_first = first_valid && !step_stay
                  && !(engine_bucket_ren && engine_bucket_raddr == first_addr);
  assign now_second = !now_first && second_valid
                   && !(engine_bucket_ren && engine_bucket_raddr == second_addr);

  // the moved entry and its new bucket
  always_comb begin
    step_prev = link_prev;
    step_next = link_next;
    step_bucket = link_owner;
    step_bucket_prev = link_bucket_prev;
    step_bucket_next = link_next_bucket;
    if (step_join) begin
      step_prev = 8'd0;
      step_next = {1'b1, link_join_head};
      step_bucket = link_next_bucket[6:0];
      step_bucket_prev = link_alone ? link_bucket_prev : link_join_prev;
      step_bucket_next = link_join_next;
    end else if (step_split) begin
      step_prev = 8'd0;
      step_next = 8'd0;
      step_bucket = link_spawn;
      step_bucket_prev = link_owned ? {1'b1, link_owner} : 8'd0;
      step_bucket_next = link_next_bucket;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (phase[8]) begin
      post_head_valid <= step_join;
      post_head_addr <= link_join_head;
      post_next1_valid <= step_join && link_alone && link_bucket_prev[7];
      post_next1_addr <= link_bucket_prev[6:0];
      post_next1_value <= link_next_bucket[6:0];
      post_next2_valid <= step_split && link_owned;
      post_next2_addr <= link_owner;
      post_next2_value <= link_spawn;
      post_prev_valid <= (step_join && link_alone) || (step_split && link_next_bucket[7]);
      post_prev_addr <= link_next_bucket[6:0];
      post_prev_value <= step_join ? link_bucket_prev : {1'b1, link_spawn};
      moved_prev <= step_prev;
      moved_next <= step_next;
      moved_bucket <= step_bucket;
      moved_bucket_prev <= step_bucket_prev;
      moved_bucket_next <= step_bucket_next;
      post_stay <= step_stay;
      if (now_first) begin
        last_valid <= second_valid;
        last_addr <= second_addr;
        last_data <= second_data[54:0];
        last_mask <= second_mask[54:0];
      end else if (now_second || first_valid) begin
        last_valid <= first_valid;
        last_addr <= first_addr;
        last_data <= first_data[54:0];
        last_mask <= first_mask[54:0];
      end else begin
        last_valid <= second_valid;
        last_addr <= second_addr;
        last_data <= second_data[54:0];
        last_mask <= second_mask[54:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // table state updates

  // lowest free bucket, searched in groups of eight
  logic [15:0]     group_free;
  logic [15:0][2:0] group_first;
  logic [3:0]      first_group;
  logic [6:0]      lowest_free;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_free[g] = !(&bucket_used[8 * g +: 8]);
      group_first[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (!bucket_used[8 * g + i])
          group_first[g] = 3'(i);
      end
    end
    first_group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_free[g])
        first_group = 4'(g);
    end
    lowest_free = {first_group, group_first[first_group]};
  end

  always_ff @(posedge engine_clock) begin
    if (!rst_n || clear) begin
      for (int i = 0; i < 128; i++)
        tag_valid[i] <= 2'b00;
      entries_count <= '0;
      min_entry <= '0;
      head_bucket <= '0;
      tail_bucket <= '0;
      bucket_used <= '0;
      free_bucket <= '0;
      history <= 1'b0;
    end else begin
      free_bucket <= lowest_free;
      if (class_mark) begin
        tag_valid[read_set][class_free_way] <= 1'b1;
        if (class_kind == KIND_NEW)
          entries_count <= entries_count + 8'd1;
      end
      if (phase[3] && read_unmark)
        tag_valid[unmark_slot[7:1]][unmark_slot[0]] <= 1'b0;
      if (phase[6]) begin
        min_entry <= min_after;
        history <= 1'b1;
      end
      if (phase[8]) begin
        if (step_join && link_alone) begin
          bucket_used[link_owner] <= 1'b0;
          if (!link_bucket_prev[7])
            head_bucket <= {1'b1, link_next_bucket[6:0]};
        end
        if (step_split) begin
          bucket_used[link_spawn] <= 1'b1;
          if (!link_owned)
            head_bucket <= {1'b1, link_spawn};
          if (!link_next_bucket[7])
            tail_bucket <= {1'b1, link_spawn};
        end
      end
    end
  end

  assign entries = entries_count;

  // ---------------------------------------------------------------------------
  // engine macro ports

  always_comb begin
    engine_tag_wen = 1'b0;
    engine_tag_waddr = read_set;
    engine_tag_wdata = '0;
    engine_tag_wmask = '0;
    if (phase[3] && (read_kind == KIND_MIN || read_kind == KIND_NEW)) begin
      engine_tag_wen = 1'b1;
      engine_tag_wdata = {8'd0, read_tag, read_new, read_tag, read_new};
      engine_tag_wmask = read_way ? {8'd0, 28'hfffffff, 28'd0} : {36'd0, 28'hfffffff};
    end else if (phase[6] && link_kind == KIND_SET) begin
      engine_tag_wen = 1'b1;
      engine_tag_waddr = link_set;
      engine_tag_wdata = {8'd0, link_tag, 7'd0, link_tag, 7'd0};
      engine_tag_wmask = link_way ? {8'd0, 21'h1fffff, 7'd0, 28'd0} : {36'd0, 21'h1fffff, 7'd0};
    end
  end

  always_comb begin
    engine_entry_ren = 1'b0;
    engine_entry_raddr = read_second;
    if (phase[2]) begin
      engine_entry_ren = class_kind != KIND_NEW;
      engine_entry_raddr = class_first;
    end else if (phase[3]) begin
      engine_entry_ren = read_two;
    end
  end

  always_comb begin
    engine_entry_wen = 1'b0;
    engine_entry_waddr = link_entry;
    engine_entry_wdata = '0;
    engine_entry_wmask = '0;
    if (phase[6]) begin
      if (unlink_swap) begin
        engine_entry_wen = move_next[7];
        engine_entry_waddr = move_next[6:0];
        engine_entry_wdata[ENTRY_PREV +: 8] = move_prev;
        engine_entry_wmask[ENTRY_PREV +: 8] = '1;
      end else begin
        engine_entry_wen = move_prev[7];
        engine_entry_waddr = move_prev[6:0];
        engine_entry_wdata[ENTRY_NEXT +: 8] = move_next;
        engine_entry_wmask[ENTRY_NEXT +: 8] = '1;
      end
    end else if (phase[7]) begin
      engine_entry_wen = defer_valid;
      engine_entry_waddr = defer_addr;
      if (defer_next_field) begin
        engine_entry_wdata[ENTRY_NEXT +: 8] = defer_value;
        engine_entry_wmask[ENTRY_NEXT +: 8] = '1;
      end else begin
        engine_entry_wdata[ENTRY_PREV +: 8] = defer_value;
        engine_entry_wmask[ENTRY_PREV +: 8] = '1;
      end
    end else if (phase[8]) begin
      engine_entry_wen = step_join;
      engine_entry_waddr = link_join_head;
      engine_entry_wdata[ENTRY_PREV +: 8] = {1'b1, link_entry};
      engine_entry_wmask[ENTRY_PREV +: 8] = '1;
    end else if (phase[9]) begin
      engine_entry_wen = link_kind != KIND_HIT || !post_stay;
      engine_entry_wdata[ENTRY_PREV +: 8] = moved_prev;
      engine_entry_wdata[ENTRY_NEXT +: 8] = moved_next;
      engine_entry_wdata[ENTRY_BUCKET +: 7] = moved_bucket;
      engine_entry_wdata[ENTRY_ERROR +: 32] = link_count;
      engine_entry_wdata[ENTRY_WAY] = link_way;
      engine_entry_wdata[ENTRY_SET +: 7] = link_set;
      engine_entry_wmask[22:0] = '1;
      if (link_kind != KIND_HIT)
        engine_entry_wmask[63:23] = '1;
    end
  end

  always_comb begin
    engine_bucket_ren = 1'b0;
    engine_bucket_raddr = entry_rdata[ENTRY_BUCKET +: 7];
    if (phase[3])
      engine_bucket_ren = read_one && !first_moved;
    else if (phase[4])
      engine_bucket_ren = read_two && !second_moved;
    else if (phase[6]) begin
      engine_bucket_ren = move_next_bucket[7];
      engine_bucket_raddr = move_next_bucket[6:0];
    end
  end

  always_comb begin
    engine_bucket_wen = 1'b0;
    engine_bucket_waddr = link_spawn;
    engine_bucket_wdata = '0;
    engine_bucket_wmask = '0;
    if (phase[6]) begin
      engine_bucket_wen = !move_new && !move_prev[7] && !move_alone;
      engine_bucket_waddr = move_owner;
      engine_bucket_wdata[BUCKET_HEAD +: 7] = move_next[6:0];
      engine_bucket_wmask[BUCKET_HEAD +: 7] = '1;
    end else if (phase[7]) begin
      engine_bucket_wen = link_spawn_write;
      engine_bucket_wdata[BUCKET_COUNT +: 32] = link_count_plus;
      engine_bucket_wdata[BUCKET_HEAD +: 7] = link_entry;
      engine_bucket_wdata[BUCKET_PREV +: 8] = link_owned ? {1'b1, link_owner} : 8'd0;
      engine_bucket_wdata[BUCKET_NEXT +: 8] = link_next_bucket;
      engine_bucket_wmask = '1;
    end else if (phase[8]) begin
      if (now_first) begin
        engine_bucket_wen = 1'b1;
        engine_bucket_waddr = first_addr;
        engine_bucket_wdata = first_data;
        engine_bucket_wmask = first_mask;
      end else if (now_second) begin
        engine_bucket_wen = 1'b1;
        engine_bucket_waddr = second_addr;
        engine_bucket_wdata = second_data;
        engine_bucket_wmask = second_mask;
      end
    end else if (phase[9]) begin
      engine_bucket_wen = last_valid;
      engine_bucket_waddr = last_addr;
      engine_bucket_wdata = {9'd0, last_data};
      engine_bucket_wmask = {9'd0, last_mask};
    end
  end

  assign retire = phase[9];
  assign evict = phase[9] && (link_kind == KIND_SET || link_kind == KIND_MIN);

  // ---------------------------------------------------------------------------
  // report walk

  logic        walk_running;
  logic [7:0]  walk_fetch;
  logic        walk_fetch_wait;
  logic        walk_spare_valid;
  logic [31:0] walk_spare_count;
  logic [6:0]  walk_spare_head;
  logic [7:0]  walk_entry;
  logic [31:0] walk_count;
  logic        walk_entry_wait;
  logic        walk_tag_wait;
  logic [31:0] walk_tag_count;
  logic [31:0] walk_tag_error;
  logic [6:0]  walk_tag_set;
  logic        walk_tag_way;
  logic [1:0]  slot_valid;
  logic [27:0] slot_page [2];
  logic [31:0] slot_count [2];
  logic [31:0] slot_error [2];

  logic        walk_ready;
  logic        walk_use_spare;
  logic [6:0]  walk_index;
  logic [31:0] walk_index_count;
  logic [2:0]  walk_load;
  logic        walk_issue;
  logic        walk_fetch_issue;
  logic        walk_take;
  logic [20:0] walk_push_tag;
  logic [27:0] walk_push_page;
  logic        walk_empty;

  assign walk_take = offer_take && slot_valid[0];
  assign walk_ready = walk_entry[7] || walk_spare_valid;
  assign walk_use_spare = !walk_entry[7];
  assign walk_index = walk_use_spare ? walk_spare_head : walk_entry[6:0];
  assign walk_index_count = walk_use_spare ? walk_spare_count : walk_count;

  // offers held or on their way, less the one taken now
  assign walk_load = 3'(slot_valid[0]) + 3'(slot_valid[1]) + 3'(walk_entry_wait) + 3'(walk_tag_wait) - 3'(walk_take);
  assign walk_issue = walk_running && walk_ready && !walk_entry_wait && walk_load < 3'd2;
  assign walk_fetch_issue = walk_running && walk_fetch[7] && !walk_fetch_wait
                         && (!walk_spare_valid || (walk_issue && walk_use_spare));

  assign walk_push_tag = walk_tag_way ? tag_rdata[55:35] : tag_rdata[27:7];
  assign walk_push_page = page_of(walk_push_tag, walk_tag_set);

  assign walk_empty = !walk_ready && !walk_fetch[7] && !walk_fetch_wait && !walk_entry_wait && !walk_tag_wait
                   && walk_load == 3'd0;

  always_ff @(posedge walk_clock) begin
    if (!rst_n || clear) begin
      walk_running <= 1'b0;
      walk_done <= 1'b0;
      walk_fetch <= '0;
      walk_fetch_wait <= 1'b0;
      walk_spare_valid <= 1'b0;
      walk_entry <= '0;
      walk_entry_wait <= 1'b0;
      walk_tag_wait <= 1'b0;
      slot_valid <= '0;
    end else if (walk_start) begin
      walk_running <= tail_bucket[7];
      walk_done <= !tail_bucket[7];
      walk_fetch <= tail_bucket;
    end else if (walk_running) begin
      if (walk_fetch_issue) begin
        walk_fetch_wait <= 1'b1;
        walk_fetch[7] <= 1'b0;
      end
      if (walk_fetch_wait) begin
        walk_fetch_wait <= 1'b0;
        walk_spare_valid <= 1'b1;
        walk_fetch <= bucket_rdata[BUCKET_PREV +: 8];
      end
      if (walk_issue) begin
        walk_entry_wait <= 1'b1;
        walk_entry[7] <= 1'b0;
        walk_count <= walk_index_count;
        if (walk_use_spare)
          walk_spare_valid <= 1'b0;
      end
      if (walk_entry_wait) begin
        walk_entry_wait <= 1'b0;
        walk_entry <= entry_rdata[ENTRY_NEXT +: 8];
      end
      walk_tag_wait <= walk_entry_wait;
      if (walk_take) begin
        slot_valid[0] <= slot_valid[1] || walk_tag_wait;
        slot_valid[1] <= slot_valid[1] && walk_tag_wait;
      end else if (walk_tag_wait) begin
        slot_valid[0] <= 1'b1;
        slot_valid[1] <= slot_valid[0];
      end
      if (walk_empty) begin
        walk_running <= 1'b0;
        walk_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge walk_clock) begin
    if (walk_fetch_wait) begin
      walk_spare_count <= bucket_rdata[BUCKET_COUNT +: 32];
      walk_spare_head <= bucket_rdata[BUCKET_HEAD +: 7];
    end
    if (walk_entry_wait) begin
      walk_tag_count <= walk_count;
      walk_tag_error <= entry_rdata[ENTRY_ERROR +: 32];
      walk_tag_set <= entry_rdata[ENTRY_SET +: 7];
      walk_tag_way <= entry_rdata[ENTRY_WAY];
    end
  end

  // two-entry offer buffer, the head drives the outputs
  always_ff @(posedge walk_clock) begin
    if (!rst_n || clear) begin
      for (int i = 0; i < 2; i++) begin
        slot_page[i] <= '0;
        slot_count[i] <= '0;
        slot_error[i] <= '0;
      end
    end else begin
      if (walk_take) begin
        slot_page[0] <= slot_page[1];
        slot_count[0] <= slot_count[1];
        slot_error[0] <= slot_error[1];
      end
      if (walk_tag_wait) begin
        if ((walk_take && !slot_valid[1]) || !slot_valid[0]) begin
          slot_page[0] <= walk_push_page;
          slot_count[0] <= walk_tag_count;
          slot_error[0] <= walk_tag_error;
        end else begin
          slot_page[1] <= walk_push_page;
          slot_count[1] <= walk_tag_count;
          slot_error[1] <= walk_tag_error;
        end
      end
    end
  end

  assign offer_valid = slot_valid[0];
  assign offer_page = slot_page[0];
  assign offer_count = slot_count[0];
  assign offer_error = slot_error[0];

  assign walk_tag_ren = walk_running && walk_entry_wait;
  assign walk_tag_raddr = entry_rdata[ENTRY_SET +: 7];
  assign walk_entry_ren = walk_issue;
  assign walk_entry_raddr = walk_index;
  assign walk_bucket_ren = walk_fetch_issue;
  assign walk_bucket_raddr = walk_fetch[6:0];

  // ---------------------------------------------------------------------------
  // clock enables

  assign engine_enable = !rst_n || clear || new_valid || rep_valid || busy;
  assign walk_enable = !rst_n || clear || walk_start || walk_running || slot_valid[0];

  // ---------------------------------------------------------------------------
  // BIST collars and macros

  always_comb begin
    if (bist_active) begin
      tag_ren = bist_ren;
      tag_raddr = bist_addr;
      tag_wen = bist_wen;
      tag_waddr = bist_addr;
      tag_wdata = bist_wdata;
      tag_wmask = '1;
      entry_ren = bist_ren;
      entry_raddr = bist_addr;
      entry_wen = bist_wen;
      entry_waddr = bist_addr;
      entry_wdata = bist_wdata;
      entry_wmask = '1;
      bucket_ren = bist_ren;
      bucket_raddr = bist_addr;
      bucket_wen = bist_wen;
      bucket_waddr = bist_addr;
      bucket_wdata = bist_wdata;
      bucket_wmask = '1;
    end else begin
      tag_ren = engine_tag_ren || walk_tag_ren;
      tag_raddr = walk_running ? walk_tag_raddr : engine_tag_raddr;
      tag_wen = engine_tag_wen;
      tag_waddr = engine_tag_waddr;
      tag_wdata = engine_tag_wdata;
      tag_wmask = engine_tag_wmask;
      entry_ren = engine_entry_ren || walk_entry_ren;
      entry_raddr = walk_running ? walk_entry_raddr : engine_entry_raddr;
      entry_wen = engine_entry_wen;
      entry_waddr = engine_entry_waddr;
      entry_wdata = engine_entry_wdata;
      entry_wmask = engine_entry_wmask;
      bucket_ren = engine_bucket_ren || walk_bucket_ren;
      bucket_raddr = walk_running ? walk_bucket_raddr : engine_bucket_raddr;
      bucket_wen = engine_bucket_wen;
      bucket_waddr = engine_bucket_waddr;
      bucket_wdata = engine_bucket_wdata;
      bucket_wmask = engine_bucket_wmask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_start) begin
      bist_fail <= '0;
    end else if (bist_check) begin
      if (tag_rdata != bist_expect)
        bist_fail[0] <= 1'b1;
      if (entry_rdata != bist_expect)
        bist_fail[1] <= 1'b1;
      if (bucket_rdata != bist_expect)
        bist_fail[2] <= 1'b1;
    end
  end

  hpt_sram_128x64 u_tag_store (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .ren(tag_ren),
    .raddr(tag_raddr),
    .rdata(tag_rdata),
    .wen(tag_wen),
    .waddr(tag_waddr),
    .wdata(tag_wdata),
    .wmask(tag_wmask)
  );

  hpt_sram_128x64 u_entry_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .ren(entry_ren),
    .raddr(entry_raddr),
    .rdata(entry_rdata),
    .wen(entry_wen),
    .waddr(entry_waddr),
    .wdata(entry_wdata),
    .wmask(entry_wmask)
  );

  hpt_sram_128x64 u_bucket_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .ren(bucket_ren),
    .raddr(bucket_raddr),
    .rdata(bucket_rdata),
    .wen(bucket_wen),
    .waddr(bucket_waddr),
    .wdata(bucket_wdata),
    .wmask(bucket_wmask)
  );

  // ---------------------------------------------------------------------------
  // checks

  queue_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    5'(queue_count) + 5'(rep_valid) + 5'(new_valid) <= 5'd8 + 5'(start));

  // a record that finds the slice idle retires within ten cycles
  logic idle_arrival;

  assign idle_arrival = (new_valid || rep_valid) && !busy;

  retire_latency: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(idle_arrival && rst_n, 10) && $past(rst_n, 9) && $past(rst_n, 8) && $past(rst_n, 7)
      && $past(rst_n, 6) && $past(rst_n, 5) && $past(rst_n, 4) && $past(rst_n, 3) && $past(rst_n, 2)
      && $past(rst_n, 1)
    |-> retire || $past(retire, 1) || $past(retire, 2) || $past(retire, 3) || $past(retire, 4)
      || $past(retire, 5) || $past(retire, 6) || $past(retire, 7) || $past(retire, 8) || $past(retire, 9));

  walk_only_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    walk_start |-> !busy && !new_valid && !rep_valid);

  take_only_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    offer_take |-> offer_valid);

  no_records_frozen: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    new_valid || rep_valid |-> !bist_active && !walk_running && !walk_done);

endmodule
