// Egress key pipeline: one sequencing decision per cycle over both return streams.
// E0 picks a table event or a first beat from ae_rx or sw_rx in turn and reads
// its next-expected word. EL looks the key up in the hold-queue table, E1 compares
// the sequence number with expected and decides, and E2 writes the entry and hands
// out tickets, jobs and destinations. A continuation of a released queue follows
// in the next cycle when E1 could read the released head's link itself, and two
// cycles later through EL otherwise, carrying the link that E2 read.

module rsq_egress_key_pipeline #(
  parameter int HOLD_QUEUES = 128
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                flush,
  input  logic                init_start,
  output logic                init_done,

  input  logic [1:0]          epoch,
  input  logic [15:0]         tick_div,
  input  logic [11:0]         timeout_ticks,
  input  logic [10:0]         queue_limit,
  input  logic                ports_enable,

  input  logic [1:0]          first_valid,
  input  logic [1:0][63:0]    first_tag,
  input  logic [1:0]          stream_space,
  output logic [1:0]          take_first,

  output logic [1:0]          dest_push,
  output logic                dest_hold,
  output logic [10:0]         dest_header,
  output logic [7:0]          dest_queue,
  output logic [rsq_pkg::GENERATION_W-1:0] dest_generation,

  output logic                ticket_first_valid,
  output logic [1:0]          ticket_first_kind,
  output logic                ticket_first_late,
  output logic                ticket_second_valid,
  output logic [1:0]          ticket_second_kind,
  output logic                ticket_second_late,
  input  logic [4:0]          ticket_count,

  output logic                job_valid,
  output logic                job_drain,
  output logic [7:0]          job_queue,
  output logic [rsq_pkg::GENERATION_W-1:0] job_generation,
  output logic [10:0]         job_header,
  output logic [9:0]          job_base,
  output logic [1:0]          job_chain_valid,
  output logic [1:0][10:0]    job_chain_head,
  output logic [1:0][9:0]     job_chain_seq,
  output logic [1:0][10:0]    job_chain_tail,
  input  logic [3:0]          job_count,
  output logic                early_request,
  output logic [10:0]         early_cell,

  output logic                link_read,
  output logic [10:0]         link_read_cell,
  output logic                link_yield,
  input  logic                link_refused,
  output logic                fast_read,
  output logic [10:0]         fast_cell,
  input  logic [20:0]         link_result,
  input  logic [10:0]         link_copy_cell,
  input  logic                walk_request,
  input  logic                walk_link,
  input  logic                drain_request,
  input  logic [7:0]          forced,
  output logic                append,
  output logic [10:0]         append_cell,
  output logic [20:0]         append_data,
  output logic                header_take,
  output logic [10:0]         header_take_cell,
  input  logic [10:0]         header_candidate,
  input  logic                header_ok,
  input  logic [11:0]         free_cells,

  input  logic [13:0]         busy_valid,
  input  logic [13:0][10:0]   busy_cell,
  input  logic [1:0]          packet_end,
  input  logic                commit_valid,
  input  logic [7:0]          commit_queue,
  input  logic [10:0]         commit_cells,
  input  logic [rsq_pkg::GENERATION_W-1:0] commit_generation,
  input  logic                release_valid,
  input  logic [7:0]          release_queue,
  input  logic [10:0]         release_cells,
  input  logic [rsq_pkg::GENERATION_W-1:0] release_generation,

  output logic                held_packet,
  output logic                timeout_event,
  output logic                overflow_event,
  output logic [7:0]          active_queues,

  input  rsq_pkg::bist_bus_t  bist,
  output logic [3:0]          bist_fail
);

  localparam int TICKETS   = 16;
  localparam int JOBS      = 8;
  localparam int NE_BUFFER = 12;

  localparam logic [1:0] TICKET_RELEASE = 2'd2;
  localparam logic [1:0] TICKET_GROUP   = 2'd3;

  localparam logic [1:0] EVENT_ARRIVAL  = 2'd0;
  localparam logic [1:0] EVENT_TIMEOUT  = 2'd1;
  localparam logic [1:0] EVENT_RESUME   = 2'd2;
  localparam logic [1:0] EVENT_CONTINUE = 2'd3;

  typedef struct packed {
    logic        filled;
    logic [10:0] head;
    logic [9:0]  head_seq;
    logic [10:0] tail;
    logic [9:0]  tail_seq;
  } chain_t;

  typedef struct packed {
    logic         pending;
    logic         release_chain;
    chain_t [1:0] chain;
  } rest_t;

  typedef struct packed {
    logic        valid;
    logic [11:0] key;
    logic        releasing;
    logic        resume;
    logic [12:0] stamp;
    rest_t       rest;
  } entry_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic       late;
  } ticket_t;

  // A job's queue is the stage's index, and a give-up's chains are those of
  // the stage's entry, whose give-up clears only the filled bits.
  typedef struct packed {
    logic        valid;
    logic        drain;
    logic [10:0] header;
    logic [9:0]  base;
    logic [1:0]  chain_valid;
    logic        pending;
    logic        pending_chain;
  } job_t;

  // everything E2 does, computed in E1; the header cell taken serves the
  // destination and the append too, and the released header the link read
  typedef struct packed {
    logic        valid;
    logic        proceed;
    logic [11:0] key;
    logic [7:0]  index;
    logic        table_write;
    logic        allocate;
    logic        count_clear;
    logic        retire;
    logic [10:0] cells;
    entry_t      entry;
    ticket_t     ticket_first;
    ticket_t     ticket_second;
    job_t        job;
    logic        dest_push;
    logic        dest_stream;
    logic        dest_hold;
    logic        ne_write;
    logic [9:0]  ne_value;
    logic [63:0] ne_word;
    logic        header_take;
    logic [10:0] header_cell;
    logic        append;
    logic [10:0] append_cell;
    logic [9:0]  append_seq;
    logic        link_read;
    logic        fast;
    logic        held;
    logic        timeout;
    logic        overflow;
    logic        queue_opened;
    logic        queue_closed;
    logic        hint;
  } stage_t;

  // timebase
  logic [15:0] tick_count;
  logic [12:0] now;

  // E0
  logic        continue_now;
  logic        table_event_ok;
  logic        resume_ok;
  logic [1:0]  arrival_ok;
  logic        arrival_pick;
  logic        last_arrival;
  logic [1:0]  in_flight;
  logic        tickets_ok;
  logic        jobs_ok;
  logic        expected_ok;
  logic        enabled;
  logic        e0_valid;
  logic [1:0]  e0_type;
  logic [11:0] e0_key;
  logic        event_take;

  // the event E0 picked, waiting for its lookup, with its next-expected word
  logic        pick_open;
  logic        pick_valid;
  logic        pick_fresh;
  logic [1:0]  pick_type;
  logic        pick_stream;
  logic [11:0] pick_key;
  logic [9:0]  pick_seq;
  logic [1:0]  pick_epoch;
  logic [7:0]  pick_index;
  logic [12:0] pick_stamp;
  logic [63:0] pick_word;
  logic [63:0] pick_word_now;
  logic [63:0] read_word;

  // lookup
  logic        look_valid;
  logic [11:0] look_key;
  logic        proceed;

  // table scanner events
  logic        event_valid;
  logic        event_resume;
  logic [7:0]  event_index;
  logic [11:0] event_key;
  logic [12:0] event_stamp;

  // E1
  logic        e1_loaded;
  logic        e1_fast;
  logic        e1_valid;
  logic        slot;
  logic [1:0]  e1_type;
  logic        e1_stream;
  logic [11:0] e1_key;
  logic [9:0]  e1_seq;
  logic [1:0]  e1_epoch;
  logic [7:0]  e1_index;
  logic [12:0] e1_stamp;
  logic [63:0] e1_word;
  logic [9:0]  e1_expected;
  logic        word_follow;
  logic [63:0] expected_word;
  logic [4:0]  ne_count;

  // table lookup in EL, and as registered for E1
  logic        table_hit;
  logic [7:0]  table_index;
  logic        table_releasing;
  logic        table_resume;
  logic        follow;
  logic        follow_rest;
  logic        follow_hit;
  logic        follow_rest_hit;
  logic [12:0] table_stamp;
  rest_t       table_rest;
  logic [10:0] table_count;
  logic        probe_same;
  logic        lookup_hit;
  logic [7:0]  lookup_index;
  logic        lookup_releasing;
  logic        lookup_resume;
  logic [12:0] lookup_stamp;
  rest_t       lookup_rest;
  logic [10:0] lookup_count;
  logic        free_first_found;
  logic [7:0]  free_first;
  logic        free_second_found;
  logic [7:0]  free_second;
  logic        free_found;
  logic [7:0]  free_index;

  // E1 decision
  stage_t      n;
  entry_t      x;
  logic        hit;
  logic [7:0]  index;
  logic [10:0] cells;
  logic [1:0]  single;
  logic [1:0][10:0] head_cell;
  logic        link_continue;
  logic        link_chain;
  logic [10:0] link_cell;
  logic [9:0]  link_seq;
  logic        link_at;
  logic        link_busy;
  logic        link_single;
  logic        other_at;
  logic        link_want;
  logic        link_chosen;
  logic        chosen_busy;
  logic        chosen_single;
  logic        link_go;
  logic        link_close;
  logic [1:0]  head_busy;
  logic [1:0][6:0] stream_busy_valid;
  logic [1:0][6:0][10:0] stream_busy_cell;
  logic [9:0]  expected;
  logic        expected_follow;
  logic [9:0]  expected_next;
  logic [9:0]  distance;
  logic [9:0]  furthest_next;
  logic [1:0][9:0] tail_plus_one;
  logic [1:0]  beyond_tail;
  logic [1:0]  tail_beyond;
  logic        tail_one_beyond_zero;
  logic [1:0][9:0] head_plus_one;
  logic [9:0]  seq_plus_one;
  logic [9:0]  seq_plus_two;
  logic [9:0]  expected_plus_one;
  logic [9:0]  release_expected;
  logic        reserve_ok;
  logic        release_ok;
  logic [1:0][3:0] writing;
  logic [1:0][3:0] writing_soon;
  logic [1:0]  stream_writing;
  logic [1:0]  stream_queued;
  logic [1:0]  more_writing;
  logic [1:0]  more_queued;
  logic        reserve_without;
  logic        reserve_with;
  logic        arrival_held;
  logic        want_release;
  logic        release_chain;
  logic        give_up;
  logic        can_hold;
  logic        nearest;
  logic [1:0]  at_expected;
  logic        continue_patch;
  logic        fast_free;
  logic        fast_port_free;
  logic        fast_from_link;
  logic [10:0] fast_entry_cell;
  logic        fast_go;

  // E2
  stage_t      e2;
  entry_t      e2_entry;
  logic [63:0] e2_ne_data;
  logic [rsq_pkg::GENERATION_W-1:0] queue_generation;
  logic [7:0]  generation_index;
  logic [7:0]  decision_index;
  logic        e2_valid;
  logic [1:0][10:0] job_head;
  logic [1:0][9:0]  job_seq;

  // a is 1 to 511 ahead of b
  function automatic logic ahead(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] difference;
    difference = a - b;
    return (difference != 10'd0) && !difference[9];
  endfunction

  // Each lane is written through a constant part-select. A variable-base write
  // becomes a select at a negative offset in the flattened netlist, and simulators
  // disagree on that, so keys of lanes 1 to 3 never advanced in one of them.
  function automatic logic [63:0] set_lane(input logic [63:0] word, input logic [1:0] lane, input logic [9:0] value);
    logic [63:0] result;
    result = word;
    for (int l = 0; l < 4; l++) begin
      if (lane == l[1:0])
        result[l * 16 +: 16] = {6'd0, value};
    end
    return result;
  endfunction

  // lane reads, through constant part-selects as well
  function automatic logic [9:0] get_lane(input logic [63:0] word, input logic [1:0] lane);
    logic [9:0] result;
    result = '0;
    for (int l = 0; l < 4; l++) begin
      if (lane == l[1:0])
        result = word[l * 16 +: 10];
    end
    return result;
  endfunction

  // timebase: one step every tick_div + 1 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= 16'd0;
      now        <= 13'd0;
    end else if (tick_count >= tick_div) begin
      tick_count <= 16'd0;
      now        <= now + 13'd1;
    end else begin
      tick_count <= tick_count + 16'd1;
    end
  end

  // E0 admission: room for whatever the event and those ahead of it may need.
  // A stream's destinations need no check: each belongs to a first beat that
  // is still in the stream FIFO, which holds no more than that.
  // The checks are made a cycle early, counting the event chosen now as in
  // flight, so that E0 starts its choice from flops.
  assign in_flight = {1'b0, e0_valid} + {1'b0, pick_valid} + {1'b0, continue_now} + {1'b0, e1_valid};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      tickets_ok  <= 1'b0;
      jobs_ok     <= 1'b0;
      resume_ok   <= 1'b0;
      expected_ok <= 1'b0;
      enabled     <= 1'b0;
    end else begin
      tickets_ok  <= {1'b0, ticket_count} + {5'd0, e2_valid & e2.ticket_first.valid} + {5'd0, e2_valid & e2.ticket_second.valid} + {3'd0, in_flight, 1'b0} <= 6'(TICKETS - 2);
      jobs_ok     <= {1'b0, job_count} + {4'd0, e2_valid & e2.job.valid} + {3'd0, in_flight} <= 5'(JOBS - 1);
      resume_ok   <= {1'b0, job_count} + {4'd0, e2_valid & e2.job.valid} <= 5'(JOBS - 5);
      expected_ok <= {1'b0, ne_count} + {5'd0, e2_valid & e2.ne_write} + {4'd0, in_flight} <= 6'(NE_BUFFER - 2);
      enabled <= ports_enable;
    end
  end

  // A continuation goes straight to the lookup, so E0 picks only while the
  // pick register will be free.
  assign continue_now   = proceed;
  assign pick_open      = ~pick_valid | ~(continue_now | slot);
  assign table_event_ok = event_valid & pick_open & enabled & tickets_ok & expected_ok & jobs_ok & (~event_resume | resume_ok);

  always_comb begin
    for (int s = 0; s < 2; s++)
      arrival_ok[s] = first_valid[s] & stream_space[s] & pick_open & enabled & tickets_ok & jobs_ok & expected_ok;
  end

  always_comb begin
    if (arrival_ok[0] && arrival_ok[1])
      arrival_pick = ~last_arrival;
    else
      arrival_pick = arrival_ok[1];
  end

  always_comb begin
    take_first = '0;
    event_take = 1'b0;
    e0_valid   = 1'b0;
    e0_type    = EVENT_ARRIVAL;
    e0_key     = first_tag[arrival_pick][11:0];
    if (table_event_ok) begin
      e0_valid   = 1'b1;
      e0_type    = event_resume ? EVENT_RESUME : EVENT_TIMEOUT;
      e0_key     = event_key;
      event_take = 1'b1;
    end else if (|arrival_ok) begin
      e0_valid = 1'b1;
      take_first[arrival_pick] = 1'b1;
    end
  end

  // picked event
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pick_valid   <= 1'b0;
      pick_fresh   <= 1'b0;
      last_arrival <= 1'b0;
    end else begin
      if (pick_open)
        pick_valid <= e0_valid;
      pick_fresh <= pick_open & e0_valid;
      if (|take_first)
        last_arrival <= arrival_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_open) begin
      pick_type   <= e0_type;
      pick_stream <= arrival_pick;
      pick_key    <= e0_key;
      pick_seq    <= first_tag[arrival_pick][21:12];
      pick_epoch  <= first_tag[arrival_pick][23:22];
      pick_index  <= event_index;
      pick_stamp  <= event_stamp;
    end
  end

  // The next-expected word is read in E0 and kept with the picked event. Each
  // cycle that the event waits, E2's write of the same word replaces it.
  always_comb begin
    if (pick_fresh)
      pick_word_now = read_word;
    else if (e2_valid && e2.ne_write && e2.key[9:0] == pick_key[9:0])
      pick_word_now = e2_ne_data;
    else
      pick_word_now = pick_word;
  end

  always_ff @(posedge clk) begin
    pick_word <= pick_word_now;
  end

  // Lookup: a continuation, else the picked event. A continuation's word is
  // the one E2 writes in this cycle, for the release that sent it, and its
  // entry is the one E2 writes, so only the picked key goes to the compare.
  // A continuation has its own flop, because E2's valid bit reaches too far.
  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      proceed <= 1'b0;
    else
      proceed <= n.valid & n.proceed & ~fast_go;
  end

  // A continuation in E1 keeps the next cycle of E1 for the one after it, which
  // is void unless E2 shows that the release went ahead with E1's link read.
  // Both come from flops, so E0 sees the slot at the start of its cycle.
  assign e1_valid = e1_loaded & (~e1_fast | (e2_valid & e2.fast));
  assign slot     = e1_valid & (e1_type == EVENT_CONTINUE) & ~continue_now;

  assign look_valid = continue_now | slot | pick_valid;
  assign look_key   = continue_now ? e2.key : (slot ? e1_key : pick_key);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      e1_loaded <= 1'b0;
      e1_fast   <= 1'b0;
    end else begin
      e1_loaded <= look_valid;
      e1_fast   <= slot;
    end
  end

  always_ff @(posedge clk) begin
    e1_type   <= (continue_now | slot) ? EVENT_CONTINUE : pick_type;
    e1_stream <= pick_stream;
    e1_key    <= look_key;
    e1_seq    <= pick_seq;
    e1_epoch  <= pick_epoch;
    e1_index  <= continue_now ? e2.index : (slot ? index : pick_index);
    e1_stamp  <= pick_stamp;
    e1_word   <= continue_now ? e2_ne_data : pick_word_now;
  end

  // The event's own lane is taken out here, so E1 starts from flops
  always_ff @(posedge clk) begin
    if (continue_now)
      e1_expected <= e2.ne_value;
    else
      e1_expected <= get_lane(pick_word_now, pick_key[11:10]);
  end

  // next-expected state
  rsq_next_expected #(
    .BUFFER (NE_BUFFER)
  ) u_next_expected (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .init_start   (init_start),
    .init_done    (init_done),
    .read         (e0_valid),
    .read_key     (e0_key),
    .read_word    (read_word),
    .write        (e2_valid & e2.ne_write),
    .write_bank   (e2.key[1:0]),
    .write_word   (e2.key[9:2]),
    .write_data   (e2_ne_data),
    .buffer_count (ne_count),
    .bist         (bist),
    .bist_fail    (bist_fail)
  );

  // hold-queue table
  rsq_hold_queue_table #(
    .ENTRIES ((HOLD_QUEUES)),
    .REST    ($bits(rest_t))
  ) u_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .flush            (flush),
    .probe_key        (pick_key),
    .lookup_hit       (table_hit),
    .lookup_index     (table_index),
    .lookup_releasing (table_releasing),
    .lookup_resume    (table_resume),
    .lookup_stamp     (table_stamp),
    .lookup_rest      (table_rest),
    .lookup_count     (table_count),
    .free_first_found (free_first_found),
    .free_first       (free_first),
    .free_second_found(free_second_found),
    .free_second      (free_second),
    .write            (e2_valid & e2.table_write),
    .write_index      (e2.index),
    .write_valid      (e2.entry.valid),
    .write_key        (e2.entry.key),
    .write_releasing  (e2.entry.releasing),
    .write_resume     (e2.entry.resume),
    .write_stamp      (e2.entry.stamp),
    .write_rest       (e2.entry.rest),
    .count_clear      (e2_valid & e2.count_clear),
    .retire           (e2.retire),
    .generation_index (generation_index),
    .write_generation (queue_generation),
    .commit_valid     (commit_valid),
    .commit_queue     (commit_queue),
    .commit_cells     (commit_cells),
    .commit_generation(commit_generation),
    .release_valid    (release_valid),
    .release_queue    (release_queue),
    .release_cells    (release_cells),
    .release_generation(release_generation),
    .now              (now),
    .timeout_ticks    (timeout_ticks),
    .hint_valid       (e2_valid & e2.hint),
    .hint_index       (e2.index),
    .event_valid      (event_valid),
    .event_resume     (event_resume),
    .event_index      (event_index),
    .event_key        (event_key),
    .event_stamp      (event_stamp),
    .event_take       (event_take)
  );

  // The lookup is registered for E1. The table still holds the old value of an
  // entry that E2 writes in this cycle, so E2's entry is taken instead. An
  // entry that E1 writes reaches the next event at the start of its own E1,
  // from E2, which keeps the decision out of this register's input.
  assign probe_same = continue_now | (e2_valid & e2.table_write & (e2_entry.key == pick_key));

  always_ff @(posedge clk) begin
    follow      <= e1_valid & (e1_key == look_key);
    follow_rest <= e1_valid & (e1_key == look_key);
    word_follow <= e1_valid & (e1_key[9:0] == look_key[9:0]);
  end

  always_ff @(posedge clk) begin
    if (probe_same) begin
      lookup_hit       <= e2_entry.valid;
      lookup_index     <= e2.index;
      lookup_releasing <= e2_entry.releasing;
      lookup_resume    <= e2_entry.resume;
      lookup_stamp     <= e2_entry.stamp;
      lookup_rest      <= e2_entry.rest;
      if (continue_now)
        lookup_count <= e2.cells;
      else
        lookup_count <= e2.allocate ? 11'd0 : table_count;
    end else begin
      lookup_hit       <= table_hit;
      lookup_index     <= table_index;
      lookup_releasing <= table_releasing;
      lookup_resume    <= table_resume;
      lookup_stamp     <= table_stamp;
      lookup_rest      <= table_rest;
      lookup_count     <= table_count;
    end
  end

  // E1: the entry as the events ahead of it leave it, then the decision
  assign follow_hit      = follow & e2_valid & e2.table_write;
  assign follow_rest_hit = follow_rest & e2_valid & e2.table_write;

  // The chains take their select from a copy of follow, since they alone
  // load it with some ninety multiplexers.
  always_comb begin
    if (follow_hit) begin
      x.valid     = e2_entry.valid;
      x.key       = e2_entry.key;
      x.releasing = e2_entry.releasing;
      x.resume    = e2_entry.resume;
      x.stamp     = e2_entry.stamp;
      index       = decision_index;
      cells       = e2.allocate ? 11'd0 : e2.cells;
    end else begin
      x.valid     = lookup_hit;
      x.key       = e1_key;
      x.releasing = lookup_releasing;
      x.resume    = lookup_resume;
      x.stamp     = lookup_stamp;
      index       = lookup_index;
      cells       = lookup_count;
    end
    x.rest = follow_rest_hit ? e2_entry.rest : lookup_rest;
  end

  assign hit = x.valid;

  // E2 may be allocating the first free entry in this very cycle
  assign free_found = (e2_valid & e2.allocate & (decision_index == free_first)) ? free_second_found : free_first_found;
  assign free_index = (e2_valid & e2.allocate & (decision_index == free_first)) ? free_second : free_first;

  // Held packets and the arriving one all lie less than 512 ahead of expected,
  // so their order follows from their own difference and expected is needed
  // only for the window and the equalities.
  // E2 writes the word of the event just ahead in this cycle. Only the same
  // key changes this event's own lane, and the other lanes matter only for
  // the word that this event writes back. The differences are taken from
  // both sources of a bypass and then picked, which keeps the bypass select
  // off the subtractors.
  assign expected_word   = (word_follow && e2_valid && e2.ne_write) ? e2_ne_data : e1_word;
  assign expected_follow = follow & e2_valid & e2.ne_write;
  assign expected        = expected_follow ? e2.ne_value : e1_expected;
  assign distance        = expected_follow ? e1_seq - e2.ne_value : e1_seq - e1_expected;
  assign seq_plus_one = e1_seq + 10'd1;
  assign seq_plus_two = e1_seq + 10'd2;
  assign expected_plus_one = expected + 10'd1;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      beyond_tail[c]   = follow_rest_hit ? ahead(e1_seq, e2_entry.rest.chain[c].tail_seq)
                                         : ahead(e1_seq, lookup_rest.chain[c].tail_seq);
      tail_beyond[c]   = hit & x.rest.chain[c].filled
                       & (follow_rest_hit ? ahead(e2_entry.rest.chain[c].tail_seq, e1_seq)
                                          : ahead(lookup_rest.chain[c].tail_seq, e1_seq));
      head_plus_one[c] = x.rest.chain[c].head_seq + 10'd1;
      tail_plus_one[c] = x.rest.chain[c].tail_seq + 10'd1;
      single[c]        = x.rest.chain[c].head == x.rest.chain[c].tail;
    end
    tail_one_beyond_zero = ahead(x.rest.chain[1].tail_seq, x.rest.chain[0].tail_seq);
    if (tail_beyond[0] && !(tail_beyond[1] && tail_one_beyond_zero))
      furthest_next = tail_plus_one[0];
    else if (tail_beyond[1])
      furthest_next = tail_plus_one[1];
    else
      furthest_next = seq_plus_one;
  end

  // Cells of held packets still to be written, by stream: five in the stream
  // FIFO and two in the writer. A chain holds packets of its own stream only,
  // and a cell belongs to one packet, so a chain head is looked up in its
  // stream's seven alone.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < 5; i++) begin
        stream_busy_valid[s][i] = busy_valid[5 * s + i];
        stream_busy_cell[s][i]  = busy_cell[5 * s + i];
      end
      for (int i = 0; i < 2; i++) begin
        stream_busy_valid[s][5 + i] = busy_valid[10 + 2 * s + i];
        stream_busy_cell[s][5 + i]  = busy_cell[10 + 2 * s + i];
      end
    end
  end

  // A head still being written is not released yet: expected stays on it and
  // the queue waits for the writer, which calls on the scanner when it is done.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      head_cell[c] = x.rest.chain[c].head;
      head_busy[c] = e2_valid & e2.dest_hold & (e2.header_cell == head_cell[c]);
      for (int i = 0; i < 7; i++)
        head_busy[c] = head_busy[c] | (stream_busy_valid[c][i] & (stream_busy_cell[c][i] == head_cell[c]));
    end
  end

  // A continuation whose released chain goes on takes its new head from the
  // link that E2 read, which comes late from a link macro. Its decision is
  // worked out here from three late tests on the link, and it replaces the
  // general decision at the end of E1, so the link passes few gates.
  assign link_continue = e1_valid & (e1_type == EVENT_CONTINUE) & hit & x.rest.pending;
  assign link_chain    = x.rest.release_chain;
  assign link_cell     = link_result[10:0];
  assign link_seq      = link_result[20:11];

  always_comb begin
    link_at     = x.rest.chain[link_chain].filled & (link_seq == expected);
    link_single = link_cell == x.rest.chain[link_chain].tail;
    link_busy   = e2_valid & e2.dest_hold & (e2.header_cell == link_cell);
    for (int i = 0; i < 7; i++)
      link_busy = link_busy | (stream_busy_valid[link_chain][i] & (stream_busy_cell[link_chain][i] == link_cell));
  end

  // The link's chain is released when its head is expected, except that the
  // ae chain goes first when both are.
  assign other_at      = x.rest.chain[~link_chain].filled & (x.rest.chain[~link_chain].head_seq == expected);
  assign link_want     = link_at | other_at;
  assign link_chosen   = link_chain ? ~other_at : link_at;
  assign chosen_busy   = link_chosen ? link_busy : head_busy[~link_chain];
  assign chosen_single = link_chosen ? link_single : single[~link_chain];
  assign link_go       = link_want & release_ok & ~chosen_busy;
  assign link_close    = ~link_want & ~x.rest.chain[0].filled & ~x.rest.chain[1].filled;

  // Buffer reserve: 289 free cells for this packet, and 289 for each stream
  // that still writes held packets, or 292 if it has more than one. The newer
  // ones wait in the stream FIFO behind the first, so only one can be long.
  // The test is registered a cycle ahead for the counts that E2's hold brings,
  // once without E1's arrival and once with it on its stream. E2 always takes
  // what E1 decided, so its copy of the hold bit then picks the test that
  // counts exactly the packets being written.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      writing_soon[s]   = writing[s] + {3'd0, e2_valid & e2.held & (e2.dest_stream == s[0])};
      stream_writing[s] = writing_soon[s] != 4'd0;
      stream_queued[s]  = writing_soon[s] > 4'd1;
      more_writing[s]   = stream_writing[s] | (e1_stream == s[0]);
      more_queued[s]    = stream_queued[s] | (stream_writing[s] & (e1_stream == s[0]));
    end
  end

  always_ff @(posedge clk) begin
    reserve_without <= {1'b0, free_cells} >= 13'd289 + 13'(stream_writing[0]) * 13'd289 + 13'(stream_writing[1]) * 13'd289
                                             + 13'(stream_queued[0]) * 13'd3 + 13'(stream_queued[1]) * 13'd3;
    reserve_with    <= {1'b0, free_cells} >= 13'd289 + 13'(more_writing[0]) * 13'd289 + 13'(more_writing[1]) * 13'd289
                                             + 13'(more_queued[0]) * 13'd3 + 13'(more_queued[1]) * 13'd3;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      arrival_held <= 1'b0;
    else
      arrival_held <= n.held;
  end

  assign reserve_ok = arrival_held ? reserve_with : reserve_without;

  // a release only starts while the engine and the merge have room for it
  assign release_ok = ({1'b0, job_count} + {4'd0, e2_valid & e2.job.valid} <= 5'(JOBS - 4))
                    & ({1'b0, ticket_count} + {5'd0, e2_valid & e2.ticket_first.valid} + {5'd0, e2_valid & e2.ticket_second.valid} <= 6'(TICKETS - 8))
                    & ({1'b0, ne_count} + 6'd3 <= 6'(NE_BUFFER));

  assign continue_patch = e1_valid & (e1_type == EVENT_CONTINUE) & e2_valid & e2.job.valid & e2.job.drain & e2.job.pending & (e2.index == e1_index);

  always_comb begin
    n                = '0;
    n.valid          = e1_valid;
    n.key            = e1_key;
    n.index          = index;
    n.cells          = cells;
    n.entry          = x;
    expected_next    = expected;
    release_expected = expected_plus_one;
    want_release     = 1'b0;
    release_chain    = 1'b0;
    give_up          = 1'b0;
    can_hold         = 1'b0;
    nearest          = 1'b0;
    at_expected      = 2'b00;

    if (e1_valid) begin
      case (e1_type)

        EVENT_ARRIVAL: begin
          n.dest_push   = 1'b1;
          n.dest_stream = e1_stream;
          if (e1_epoch != epoch || distance[9]) begin
            n.ticket_first = '{valid: 1'b1, kind: {1'b0, e1_stream}, late: 1'b1};
          end else if (distance == 10'd0) begin
            n.ticket_first = '{valid: 1'b1, kind: {1'b0, e1_stream}, late: 1'b0};
            expected_next  = seq_plus_one;
            n.ne_write     = 1'b1;
            if (hit && !x.releasing) begin
              for (int c = 0; c < 2; c++)
                at_expected[c] = x.rest.chain[c].filled & (x.rest.chain[c].head_seq == seq_plus_one);
              want_release     = |at_expected;
              release_chain    = ~at_expected[0];
              release_expected = seq_plus_two;
            end
          end else if (distance[8] && distance[7]) begin
            give_up = 1'b1;
          end else begin
            if (hit)
              can_hold = (~x.rest.chain[e1_stream].filled | beyond_tail[e1_stream])
                       & (cells < queue_limit) & reserve_ok & header_ok;
            else
              can_hold = free_found & reserve_ok & header_ok;
            if (can_hold) begin
              n.dest_hold   = 1'b1;
              n.header_take = 1'b1;
              n.header_cell = header_candidate;
              n.held        = 1'b1;
              n.table_write = 1'b1;
              if (hit) begin
                if (x.rest.chain[e1_stream].filled) begin
                  n.append      = 1'b1;
                  n.append_cell = x.rest.chain[e1_stream].tail;
                  n.append_seq  = e1_seq;
                  n.entry.rest.chain[e1_stream].tail     = header_candidate;
                  n.entry.rest.chain[e1_stream].tail_seq = e1_seq;
                end else begin
                  n.entry.rest.chain[e1_stream] = '{filled: 1'b1, head: header_candidate, head_seq: e1_seq, tail: header_candidate, tail_seq: e1_seq};
                end
              end else begin
                n.index        = free_index;
                n.allocate     = 1'b1;
                n.count_clear  = 1'b1;
                n.queue_opened = 1'b1;
                n.entry        = '0;
                n.entry.valid  = 1'b1;
                n.entry.key    = e1_key;
                n.entry.stamp  = now;
                n.entry.rest.chain[e1_stream] = '{filled: 1'b1, head: header_candidate, head_seq: e1_seq, tail: header_candidate, tail_seq: e1_seq};
              end
            end else begin
              give_up = 1'b1;
            end
          end
        end

        EVENT_TIMEOUT: begin
          if (hit && index == e1_index && !x.releasing && !x.resume && x.stamp == e1_stamp) begin
            if (x.rest.chain[0].filled && x.rest.chain[1].filled)
              nearest = ahead(x.rest.chain[0].head_seq, x.rest.chain[1].head_seq);
            else
              nearest = ~x.rest.chain[0].filled;
            n.timeout        = 1'b1;
            n.table_write    = 1'b1;
            n.ne_write       = 1'b1;
            expected_next    = x.rest.chain[nearest].head_seq;
            want_release     = 1'b1;
            release_chain    = nearest;
            release_expected = head_plus_one[nearest];
          end
        end

        EVENT_RESUME: begin
          if (hit && index == e1_index && !x.releasing && x.resume) begin
            for (int c = 0; c < 2; c++)
              at_expected[c] = x.rest.chain[c].filled & (x.rest.chain[c].head_seq == expected);
            n.table_write = 1'b1;
            if (|at_expected) begin
              want_release  = 1'b1;
              release_chain = ~at_expected[0];
            end else begin
              n.entry.resume = 1'b0;
              n.entry.stamp  = now;
            end
          end
        end

        default: begin
          if (hit) begin
            n.table_write = 1'b1;
            for (int c = 0; c < 2; c++)
              at_expected[c] = n.entry.rest.chain[c].filled & (n.entry.rest.chain[c].head_seq == expected);
            if (|at_expected) begin
              want_release  = 1'b1;
              release_chain = ~at_expected[0];
            end else if (n.entry.rest.chain[0].filled || n.entry.rest.chain[1].filled) begin
              n.entry.releasing = 1'b0;
              n.entry.stamp     = now;
            end else begin
              n.entry.valid     = 1'b0;
              n.entry.releasing = 1'b0;
              n.queue_closed    = 1'b1;
            end
          end
        end

      endcase

      // release of one chain head; without room, or while the head is being
      // written, the queue waits for the scanner
      if (want_release) begin
        n.table_write = 1'b1;
        if (release_ok && !head_busy[release_chain]) begin
          n.proceed              = 1'b1;
          n.job.valid            = 1'b1;
          n.job.header           = n.entry.rest.chain[release_chain].head;
          expected_next          = release_expected;
          n.ne_write             = 1'b1;
          n.entry.releasing      = 1'b1;
          n.entry.resume         = 1'b0;
          n.entry.rest.release_chain = release_chain;
          if (single[release_chain]) begin
            n.entry.rest.chain[release_chain].filled = 1'b0;
            n.entry.rest.pending = 1'b0;
          end else begin
            n.entry.rest.pending = 1'b1;
            n.link_read          = 1'b1;
          end
          if (n.ticket_first.valid)
            n.ticket_second = '{valid: 1'b1, kind: TICKET_RELEASE, late: 1'b0};
          else
            n.ticket_first  = '{valid: 1'b1, kind: TICKET_RELEASE, late: 1'b0};
        end else begin
          n.entry.releasing = 1'b0;
          n.entry.resume    = 1'b1;
          n.hint            = ~head_busy[release_chain];
        end
      end

      // give-up: held packets of both chains in sequence order, then this one
      if (give_up) begin
        expected_next = furthest_next;
        n.ne_write    = 1'b1;
        n.overflow    = 1'b1;
        if (hit && (x.rest.chain[0].filled || x.rest.chain[1].filled)) begin
          n.ticket_first  = '{valid: 1'b1, kind: TICKET_GROUP, late: 1'b0};
          n.ticket_second = '{valid: 1'b1, kind: {1'b0, e1_stream}, late: 1'b0};
          n.job.valid     = 1'b1;
          n.job.drain     = 1'b1;
          n.job.base      = expected;
          n.job.pending   = x.rest.pending;
          n.job.pending_chain = x.rest.release_chain;
          for (int c = 0; c < 2; c++) begin
            n.job.chain_valid[c] = x.rest.chain[c].filled;
          end
        end else begin
          n.ticket_first = '{valid: 1'b1, kind: {1'b0, e1_stream}, late: 1'b0};
        end
        if (hit) begin
          n.table_write = 1'b1;
          n.count_clear = 1'b1;
          n.entry.rest.chain[0].filled = 1'b0;
          n.entry.rest.chain[1].filled = 1'b0;
          n.entry.rest.pending         = 1'b0;
          if (!x.releasing) begin
            n.entry.valid  = 1'b0;
            n.queue_closed = 1'b1;
          end
        end
      end
    end

    n.ne_value = expected_next;
    n.ne_word  = expected_word;

    // continuation with the link's head, as worked out above
    if (link_continue) begin
      n.table_write                                 = 1'b1;
      n.entry.valid                                 = ~link_close;
      n.queue_closed                                = link_close;
      n.entry.releasing                             = link_go;
      n.entry.resume                                = link_go ? 1'b0 : (link_want | x.resume);
      n.entry.stamp                                 = (link_want | link_close) ? x.stamp : now;
      n.entry.rest.release_chain                    = (link_go & ~link_chosen) ? ~link_chain : link_chain;
      n.entry.rest.pending                          = link_go & ~chosen_single;
      n.entry.rest.chain[link_chain].head           = link_cell;
      n.entry.rest.chain[link_chain].head_seq       = link_seq;
      n.entry.rest.chain[link_chain].filled         = x.rest.chain[link_chain].filled & ~(link_go & link_chosen & link_single);
      n.entry.rest.chain[~link_chain].filled        = x.rest.chain[~link_chain].filled & ~(link_go & ~link_chosen & single[~link_chain]);
      n.proceed                                     = link_go;
      n.job.valid                                   = link_go;
      n.job.header                                  = link_chosen ? link_cell : x.rest.chain[~link_chain].head;
      n.link_read                                   = link_go & ~chosen_single;
      n.ticket_first                                = '{valid: link_go, kind: TICKET_RELEASE, late: 1'b0};
      n.hint                                        = link_want & ~link_go & ~chosen_busy;
      n.ne_write                                    = link_go;
      n.ne_value                                    = expected_plus_one;
    end

    // E2's read of the released header's link gave way to the walk, so the
    // queue stays as it is and E2 reads that link again
    if (link_continue && link_refused) begin
      n.table_write  = 1'b1;
      n.entry        = x;
      n.queue_closed = 1'b0;
      n.proceed      = 1'b1;
      n.job          = '0;
      n.job.header   = x.rest.chain[link_chain].head;
      n.link_read    = 1'b1;
      n.ticket_first = '0;
      n.hint         = 1'b0;
      n.ne_write     = 1'b0;
      n.ne_value     = expected;
    end

    // a give-up or a close ends the queue's generation; an allocation takes
    // the entry's generation as it stands
    n.retire = (n.count_clear & ~n.allocate) | n.queue_closed;
  end

  // E1's link read. The head is the link's unless the other chain's head is
  // expected, which flops give, so the late link passes one multiplexer to
  // the link macros. The read stays off the link ports that E2, the walk, a
  // give-up's header read or a full write queue use in this cycle, so it needs
  // no place in their priorities. An append by E2 to the same queue enters the
  // write queue only in this cycle, too late to be forwarded, so E2 reads the
  // link in the next cycle instead.
  // Without a pending link the head is the expected one of the entry's two,
  // taken from the entry and expected alone to keep the decision out of the
  // read's address.
  // The bank of the cell adds its own full-queue test to the request, so the
  // late link does not pick a bank's flag on its way to the port. The link's
  // cell comes from a second copy of the bank multiplexer, which loads the
  // banks and the engine's header read, while the first feeds the tests.
  always_comb begin
    if (!link_continue)
      fast_entry_cell = (x.rest.chain[0].filled && x.rest.chain[0].head_seq == expected) ? x.rest.chain[0].head : x.rest.chain[1].head;
    else
      fast_entry_cell = x.rest.chain[~link_chain].head;
  end

  assign fast_from_link = link_continue & ~other_at;
  assign fast_cell      = fast_from_link ? link_copy_cell : fast_entry_cell;

  assign fast_port_free = ~(e2_valid & e2.link_read) & ~(follow & e2_valid & e2.append) & ~(walk_request & walk_link)
                        & ~drain_request;
  assign fast_free      = fast_port_free & ~forced[fast_cell[10:8]];
  assign fast_read      = slot & fast_port_free;

  // A release from a slot goes on in the next cycle when E1 reads its head's
  // link now, or needs none. Otherwise E2 reads the link as before.
  assign fast_go = slot & ~link_refused & n.proceed & (fast_free | ~n.link_read);

  // The engine reads the continuation's head early, and the job that E2 pushes
  // in the next cycle confirms it.
  assign early_request = e1_valid & (e1_type == EVENT_CONTINUE) & hit & ~link_refused
                       & (x.rest.pending | x.rest.chain[0].filled | x.rest.chain[1].filled);
  assign early_cell    = fast_cell;

  // E2; only its valid bit is reset, everything else is qualified by it
  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      e2_valid <= 1'b0;
    else
      e2_valid <= n.valid;
  end

  always_ff @(posedge clk) begin
    e2           <= n;
    e2.fast      <= fast_go;
    e2.link_read <= n.link_read & ~fast_go;
  end

  // A copy of E2's entry serves the bypasses into EL and E1, so that the
  // table's write data, which loads every entry, stays off the decision.
  always_ff @(posedge clk) begin
    e2_entry <= n.entry;
  end

  // E2 keeps the word as E1 found it and sets the event's lane itself, so the
  // decided value reaches one register per bit instead of every lane.
  assign e2_ne_data = set_lane(e2.ne_word, e2.key[11:10], e2.ne_value);

  // Copies of E2's index serve E1's bypass and free-entry compare and the read
  // of the entry's generation, so that neither waits behind the table's
  // decoders on the index itself.
  always_ff @(posedge clk) begin
    decision_index   <= n.index;
    generation_index <= n.index;
  end

  // A give-up in the cycle after a release does not know the released chain's
  // next packet yet; the continuation behind it brings the link, and it is
  // written into the job on its way to the engine.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      job_head[c] = e2.entry.rest.chain[c].head;
      job_seq[c]  = e2.entry.rest.chain[c].head_seq;
    end
    if (continue_patch) begin
      job_head[e2.job.pending_chain] = link_result[10:0];
      job_seq[e2.job.pending_chain]  = link_result[20:11];
    end
  end

  assign dest_push[0] = e2_valid & e2.dest_push & (e2.dest_stream == 1'b0);
  assign dest_push[1] = e2_valid & e2.dest_push & (e2.dest_stream == 1'b1);
  assign dest_hold    = e2.dest_hold;
  assign dest_header  = e2.header_cell;
  assign dest_queue      = e2.index;
  assign dest_generation = queue_generation;

  assign ticket_first_valid  = e2_valid & e2.ticket_first.valid;
  assign ticket_first_kind   = e2.ticket_first.kind;
  assign ticket_first_late   = e2.ticket_first.late;
  assign ticket_second_valid = e2_valid & e2.ticket_second.valid;
  assign ticket_second_kind  = e2.ticket_second.kind;
  assign ticket_second_late  = e2.ticket_second.late;

  assign job_valid       = e2_valid & e2.job.valid;
  assign job_drain       = e2.job.drain;
  assign job_queue       = e2.index;
  assign job_generation  = queue_generation;
  assign job_header      = e2.job.header;
  assign job_base        = e2.job.base;
  assign job_chain_valid = e2.job.chain_valid;
  assign job_chain_head  = job_head;
  assign job_chain_seq   = job_seq;
  assign job_chain_tail  = {e2.entry.rest.chain[1].tail, e2.entry.rest.chain[0].tail};

  assign link_read        = e2_valid & e2.link_read;
  // A give-up right behind in E1 takes this link for its drain, so the read
  // keeps its place then.
  assign link_yield       = ~(follow & e1_valid);
  assign link_read_cell   = e2.job.header;
  assign append           = e2_valid & e2.append;
  assign append_cell      = e2.append_cell;
  assign append_data      = {e2.append_seq, e2.header_cell};
  assign header_take      = e2_valid & e2.header_take;
  assign header_take_cell = e2.header_cell;

  assign held_packet    = e2_valid & e2.held;
  assign timeout_event  = e2_valid & e2.timeout;
  assign overflow_event = e2_valid & e2.overflow;

  // Queues in use, and held packets of each stream still to be written
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      active_queues <= 8'd0;
      writing       <= '0;
    end else begin
      active_queues <= active_queues + {7'd0, e2_valid & e2.queue_opened} - {7'd0, e2_valid & e2.queue_closed};
      for (int s = 0; s < 2; s++) begin
        writing[s] <= writing[s] + {3'd0, e2_valid & e2.held & (e2.dest_stream == s[0])} - {3'd0, packet_end[s]};
      end
    end
  end

endmodule
