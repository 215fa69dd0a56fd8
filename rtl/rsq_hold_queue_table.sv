// Hold-queue table: one entry per key with held packets, in flops.
// The lookup stage compares a key with every entry at once, E1 gets the free entry
// to allocate, and E2 writes whole entries. Cell counts change beside the entries, when the writer
// finishes a packet and when the release engine gives one back. A scanner goes
// round the entries one per cycle and offers a timeout, or a queue whose release
// waits for room, to the decision pipeline. A queue named for a deferred release
// is also visited out of turn, beside the round.

module rsq_hold_queue_table #(
  parameter int ENTRIES = 128,
  parameter int REST    = 88
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              flush,

  input  logic [11:0]       probe_key,
  output logic              lookup_hit,
  output logic [7:0]        lookup_index,
  output logic              lookup_releasing,
  output logic              lookup_resume,
  output logic [12:0]       lookup_stamp,
  output logic [REST-1:0]   lookup_rest,
  output logic [10:0]       lookup_count,
  output logic              free_first_found,
  output logic [7:0]        free_first,
  output logic              free_second_found,
  output logic [7:0]        free_second,

  input  logic              write,
  input  logic [7:0]        write_index,
  input  logic              write_valid,
  input  logic [11:0]       write_key,
  input  logic              write_releasing,
  input  logic              write_resume,
  input  logic [12:0]       write_stamp,
  input  logic [REST-1:0]   write_rest,
  input  logic              count_clear,
  input  logic              retire,
  input  logic [7:0]        generation_index,
  output logic [rsq_pkg::GENERATION_W-1:0] write_generation,

  input  logic              commit_valid,
  input  logic [7:0]        commit_queue,
  input  logic [10:0]       commit_cells,
  input  logic [rsq_pkg::GENERATION_W-1:0] commit_generation,
  input  logic              release_valid,
  input  logic [7:0]        release_queue,
  input  logic [10:0]       release_cells,
  input  logic [rsq_pkg::GENERATION_W-1:0] release_generation,

  input  logic [12:0]       now,
  input  logic [11:0]       timeout_ticks,
  input  logic              hint_valid,
  input  logic [7:0]        hint_index,
  output logic              event_valid,
  output logic              event_resume,
  output logic [7:0]        event_index,
  output logic [11:0]       event_key,
  output logic [12:0]       event_stamp,
  input  logic              event_take
);

  // entries
  logic [ENTRIES-1:0]             valid;
  logic [ENTRIES-1:0][11:0]       key;
  logic [ENTRIES-1:0]             releasing;
  logic [ENTRIES-1:0]             resume;
  logic [ENTRIES-1:0][12:0]       stamp;
  logic [ENTRIES-1:0][REST-1:0]   rest;
  logic [ENTRIES-1:0][10:0]       count;
  logic [ENTRIES-1:0]             entry_write;
  logic [ENTRIES-1:0]             entry_clk;
  logic [ENTRIES-1:0]             match;
  logic [ENTRIES-1:0]             valid_next;
  logic [1:0]                     free_pairs;
  logic                           found_one;
  logic                           found_two;
  logic [7:0]                     first_index;
  logic [7:0]                     second_index;

  // cell counts
  logic [ENTRIES-1:0][rsq_pkg::GENERATION_W-1:0] generation;
  logic        counted_valid;
  logic [7:0]  counted_queue;
  logic [10:0] counted_cells;
  logic [rsq_pkg::GENERATION_W-1:0] counted_generation;
  logic [rsq_pkg::GENERATION_W-1:0] commit_current;
  logic [rsq_pkg::GENERATION_W-1:0] release_current;
  logic        commit_live;
  logic        release_live;
  logic [10:0] commit_base;
  logic [10:0] release_base;
  logic [10:0] commit_sum;
  logic [10:0] release_difference;
  logic [11:0] both_sum;
  logic [10:0] both_result;
  logic        same_queue;

  // scanner
  logic [ENTRIES-1:0] scan_select;
  logic               scan_hold;
  logic [ENTRIES-1:0] visit_select;
  logic [7:0]         visit_index;
  logic               visit_due;
  logic [11:0]        visit_key;
  logic               visit_hold;
  logic               event_busy;
  logic [ENTRIES-1:0] called;
  logic [ENTRIES-1:0] commit_named;
  logic               commit_deferred;
  logic               called_found;
  logic [7:0]         called_index;
  logic               chosen_valid;
  logic [7:0]         chosen_index;
  logic               chosen_called;
  logic [7:0]         chosen_next;
  logic        scan_valid;
  logic        scan_releasing;
  logic        scan_resume;
  logic [12:0] scan_stamp;
  logic [11:0] scan_key;
  logic [7:0]  scan_index;
  logic        scan_due;
  logic [13:0] limit;
  logic [13:0] limit_stay;
  logic [13:0] limit_step;
  logic        now_low;
  logic        stamp_past;
  logic        stamp_old;
  logic        commit_hint;

  // The lookup stage compares the key with every entry. The entry that E1 or
  // E2 writes in the same cycle is left to the pipeline, which knows its new
  // value, and the free entries are picked from the valid bits as they will be.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i]      = valid[i] & (key[i] == probe_key);
      valid_next[i] = entry_write[i] ? write_valid : valid[i];
    end
  end

  // lookup, registered by the pipeline
  always_comb begin
    lookup_hit       = 1'b0;
    lookup_index     = 8'd0;
    lookup_releasing = 1'b0;
    lookup_resume    = 1'b0;
    lookup_stamp     = '0;
    lookup_rest      = '0;
    lookup_count     = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      lookup_hit       = lookup_hit | match[i];
      lookup_index     = lookup_index | (match[i] ? 8'(i) : 8'd0);
      lookup_releasing = lookup_releasing | (match[i] & releasing[i]);
      lookup_resume    = lookup_resume | (match[i] & resume[i]);
      lookup_stamp     = lookup_stamp | (match[i] ? stamp[i] : 13'd0);
      lookup_rest      = lookup_rest | (match[i] ? rest[i] : '0);
      lookup_count     = lookup_count | (match[i] ? count[i] : 11'd0);
    end
  end

  // Two free entries are offered, the lowest and the highest, because E2 may be
  // allocating the first in the cycle that E1 needs one.
  // lowest and highest free entry, each by a tree of pairs
  always_comb begin
    logic [255:0]      low_found;
    logic [255:0][7:0] low_index;
    logic [255:0]      high_found;
    logic [255:0][7:0] high_index;
    low_found  = '0;
    low_index  = '0;
    high_found = '0;
    high_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      low_found[i]  = ~valid_next[i];
      low_index[i]  = 8'(i);
      high_found[i] = ~valid_next[i];
      high_index[i] = 8'(i);
    end
    for (int width = 1; width < ENTRIES; width = width * 2) begin
      for (int i = 0; i + width < ENTRIES; i = i + 2 * width) begin
        low_index[i]  = low_found[i] ? low_index[i] : low_index[i + width];
        low_found[i]  = low_found[i] | low_found[i + width];
        high_index[i] = high_found[i + width] ? high_index[i + width] : high_index[i];
        high_found[i] = high_found[i] | high_found[i + width];
      end
    end
    found_one    = low_found[0];
    first_index  = low_index[0];
    found_two    = free_pairs[1];
    second_index = high_index[0];
  end

  // at least one and at least two free entries, by a tree of pairs
  always_comb begin
    logic [ENTRIES-1:0][1:0] level;
    for (int i = 0; i < ENTRIES; i++)
      level[i] = {1'b0, ~valid_next[i]};
    for (int width = 1; width < ENTRIES; width = width * 2) begin
      for (int i = 0; i + width < ENTRIES; i = i + 2 * width) begin
        level[i] = {level[i][1] | level[i + width][1] | (level[i][0] & level[i + width][0]), level[i][0] | level[i + width][0]};
      end
    end
    free_pairs = level[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      free_first_found  <= 1'b0;
      free_second_found <= 1'b0;
    end else begin
      free_first_found  <= found_one;
      free_second_found <= found_two;
    end
    free_first  <= first_index;
    free_second <= second_index;
  end

  // entry writes
  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      entry_write[i] = write & (write_index == 8'(i));
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_write[i])
          valid[i] <= write_valid;
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    rsq_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [11:0]     stored_key;
    logic            stored_releasing;
    logic            stored_resume;
    logic [12:0]     stored_stamp;
    logic [REST-1:0] stored_rest;

    always_ff @(posedge entry_clk[i]) begin
      stored_key       <= write_key;
      stored_releasing <= write_releasing;
      stored_resume    <= write_resume;
      stored_stamp     <= write_stamp;
      stored_rest      <= write_rest;
    end

    assign key[i]       = stored_key;
    assign releasing[i] = stored_releasing;
    assign resume[i]    = stored_resume;
    assign stamp[i]     = stored_stamp;
    assign rest[i]      = stored_rest;
  end

  // Cell counts: one adder for the writer, one for the engine. A finished
  // packet is counted a cycle after the writer reports it, because the report
  // waits on the release walk's late claim of the bank.
  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      counted_valid <= 1'b0;
    else
      counted_valid <= commit_valid;
    counted_queue      <= commit_queue;
    counted_cells      <= commit_cells;
    counted_generation <= commit_generation;
  end

  // A queue steps its generation when E2 gives it up or frees it. Reports of
  // packets held or released before then carry the old generation and are
  // dropped, so the count starts clean for the next owner. Each step costs a
  // ticket, apart from the one close that a release under way can bring, and
  // a report never waits behind more than the ticket FIFO's 16 tickets, so
  // five bits do not come round to a stale report.
  always_comb begin
    write_generation = '0;
    for (int i = 0; i < ENTRIES; i++)
      write_generation = write_generation | ((generation_index == 8'(i)) ? generation[i] : '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      generation <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_write[i] && retire)
          generation[i] <= write_generation + 1'b1;
      end
    end
  end

  always_comb begin
    commit_base     = '0;
    release_base    = '0;
    commit_current  = '0;
    release_current = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      commit_base     = commit_base | ((counted_queue == 8'(i)) ? count[i] : 11'd0);
      release_base    = release_base | ((release_queue == 8'(i)) ? count[i] : 11'd0);
      commit_current  = commit_current | ((counted_queue == 8'(i)) ? generation[i] : '0);
      release_current = release_current | ((release_queue == 8'(i)) ? generation[i] : '0);
    end
  end

  assign commit_live        = counted_valid & (commit_current == counted_generation);
  assign release_live       = release_valid & (release_current == release_generation);
  assign same_queue         = commit_live & release_live & (counted_queue == release_queue);
  assign commit_sum         = commit_base + counted_cells;
  assign release_difference = (release_base > release_cells) ? release_base - release_cells : 11'd0;
  assign both_sum           = {1'b0, commit_base} + {1'b0, counted_cells};
  assign both_result        = (both_sum > {1'b0, release_cells}) ? 11'(both_sum - {1'b0, release_cells}) : 11'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (count_clear && write_index == 8'(i))
          count[i] <= 11'd0;
        else if (same_queue && counted_queue == 8'(i))
          count[i] <= both_result;
        else if (commit_live && counted_queue == 8'(i))
          count[i] <= commit_sum;
        else if (release_live && release_queue == 8'(i))
          count[i] <= release_difference;
      end
    end
  end

  // Timeout scanner. Its round position is one-hot, so the visited entry comes
  // out of an AND-OR tree and the age test starts early in the cycle.
  always_comb begin
    scan_valid     = 1'b0;
    scan_releasing = 1'b0;
    scan_resume    = 1'b0;
    scan_stamp     = '0;
    scan_key       = '0;
    scan_index     = 8'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      scan_valid     = scan_valid | (scan_select[i] & valid[i]);
      scan_releasing = scan_releasing | (scan_select[i] & releasing[i]);
      scan_resume    = scan_resume | (scan_select[i] & resume[i]);
      scan_stamp     = scan_stamp | (scan_select[i] ? stamp[i] : 13'd0);
      scan_key       = scan_key | (scan_select[i] ? key[i] : 12'd0);
      scan_index     = scan_index | (scan_select[i] ? 8'(i) : 8'd0);
    end
  end

  // Ages are counted in 13 bits against a limit of at most 4095, so an entry
  // stays due for at least 4097 steps before its age wraps, far longer than the
  // scanner takes to come round. With 12 bits the due window could be shorter
  // than one round and be missed again and again.
  //
  // The stamp comes late out of the AND-OR tree, so the age is not formed.
  // The stamp is compared instead with now and with now - TIMEOUT_TICKS,
  // through two comparators built as trees, and a stamp after now is one from
  // before the wrap. The difference is registered for the timebase as it is
  // and one step on, and now's low bit tells which of the two holds, because
  // the timebase moves at most one step a cycle. A new TIMEOUT_TICKS
  // therefore counts from the cycle after it reaches the table.
  function automatic logic at_most(input logic [12:0] a, input logic [12:0] b);
    logic [15:0] below;
    logic [15:0] equal;
    below = '0;
    equal = '1;
    for (int i = 0; i < 13; i++) begin
      below[i] = ~a[i] & b[i];
      equal[i] = a[i] ~^ b[i];
    end
    for (int width = 1; width < 16; width = width * 2) begin
      for (int i = 0; i < 16; i = i + 2 * width) begin
        below[i] = below[i + width] | (equal[i + width] & below[i]);
        equal[i] = equal[i + width] & equal[i];
      end
    end
    return below[0] | equal[0];
  endfunction

  always_ff @(posedge clk) begin
    limit_stay <= {1'b0, now} - {2'b00, timeout_ticks};
    limit_step <= {1'b0, now + 13'd1} - {2'b00, timeout_ticks};
    now_low    <= now[0];
  end

  assign limit      = (now[0] != now_low) ? limit_step : limit_stay;
  assign stamp_past = at_most(scan_stamp, now);
  assign stamp_old  = at_most(scan_stamp, limit[12:0]);
  assign scan_due   = scan_valid & ~scan_releasing
                    & (scan_resume | (stamp_past ? ~limit[13] & stamp_old : ~limit[13] | stamp_old));

  // A queue that waits to release is visited out of turn: when E2 defers it, or
  // when the writer finishes one of its packets. The visit has a position of its
  // own beside the round, and reads only what a resume offer needs, so the round
  // goes on one entry per cycle whatever the visits do and every entry is checked
  // once every ENTRIES cycles. The round has the first claim on the offer. The
  // round and the visit each stay on an entry whose offer cannot go yet, so no
  // due queue is passed over.
  //
  // A queue named while another waits for its visit sets a flag of its own, so
  // none is dropped whatever the number of queues. The lowest flagged queue is
  // registered as the chosen queue, which is visited next. A queue is named
  // again soon only while its release still finds no room, that is while others
  // release, so the fixed order does not leave tm idle. Whether the visit waits
  // is known late, from the round's age test and E0's take, so it only decides
  // whether the chosen queue is kept and whether a name with nothing ahead of it
  // is visited at once or goes to the chosen place.
  //
  // A release deferred for a head still being written waits for the writer's
  // report. The report can come while E2 writes the deferral, and then it sets
  // the queue's flag, which keeps E2 off the visit's own jump.
  assign commit_deferred = counted_valid & write & write_resume & (write_index == counted_queue);

  always_comb begin
    commit_hint = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      commit_named[i] = counted_valid & (counted_queue == 8'(i)) & resume[i];
      commit_hint     = commit_hint | commit_named[i];
    end
  end

  // lowest flagged queue, by a tree of pairs
  always_comb begin
    logic [255:0]      found;
    logic [255:0][7:0] at;
    found = '0;
    at    = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      found[i] = called[i];
      at[i]    = 8'(i);
    end
    for (int width = 1; width < ENTRIES; width = width * 2) begin
      for (int i = 0; i + width < ENTRIES; i = i + 2 * width) begin
        at[i]    = found[i] ? at[i] : at[i + width];
        found[i] = found[i] | found[i + width];
      end
    end
    called_found = found[0];
    called_index = at[0];
  end

  // An empty chosen place takes a flagged queue first, then the hint, then the
  // writer's queue. A queue named while one is chosen or flagged sets its flag.
  always_comb begin
    if (called_found)
      chosen_next = called_index;
    else if (hint_valid)
      chosen_next = hint_index;
    else
      chosen_next = counted_queue;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      called        <= '0;
      chosen_valid  <= 1'b0;
      chosen_called <= 1'b0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if ((hint_valid && hint_index == 8'(i) && (chosen_valid || called_found))
            || (commit_named[i] && (chosen_valid || called_found || hint_valid))
            || (commit_deferred && counted_queue == 8'(i)))
          called[i] <= 1'b1;
        else if (chosen_called && chosen_index == 8'(i))
          called[i] <= 1'b0;
      end
      if (chosen_valid)
        chosen_valid <= visit_hold;
      else
        chosen_valid <= called_found | (visit_hold & (hint_valid | commit_hint));
      chosen_called <= ~chosen_valid & called_found;
    end
  end

  always_ff @(posedge clk) begin
    if (!chosen_valid)
      chosen_index <= chosen_next;
  end

  // visited queue, still waiting to release
  always_comb begin
    visit_due = 1'b0;
    visit_key = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      visit_due = visit_due | (visit_select[i] & valid[i] & ~releasing[i] & resume[i]);
      visit_key = visit_key | (visit_select[i] ? key[i] : 12'd0);
    end
  end

  assign event_busy = event_valid & ~event_take;
  assign scan_hold  = scan_due & event_busy;
  assign visit_hold = visit_due & (event_busy | scan_due);

  // The visit position is zero while no queue is visited.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      scan_select  <= ENTRIES'(1);
      visit_select <= '0;
      event_valid  <= 1'b0;
    end else begin
      if (!scan_hold)
        scan_select <= {scan_select[ENTRIES-2:0], scan_select[ENTRIES-1]};
      if (visit_hold)
        visit_select <= visit_select;
      else if (chosen_valid)
        visit_select <= ENTRIES'(1) << chosen_index;
      else if (hint_valid && !called_found)
        visit_select <= ENTRIES'(1) << hint_index;
      else if (commit_hint && !called_found)
        visit_select <= ENTRIES'(1) << counted_queue;
      else
        visit_select <= '0;
      if (!event_busy)
        event_valid <= scan_due | visit_due;
    end
  end

  always_ff @(posedge clk) begin
    if (!visit_hold) begin
      if (chosen_valid)
        visit_index <= chosen_index;
      else if (hint_valid)
        visit_index <= hint_index;
      else
        visit_index <= counted_queue;
    end
  end

  // A visit offers a resume, for which E1 reads no stamp.
  always_ff @(posedge clk) begin
    if (!event_busy) begin
      event_resume <= scan_due ? scan_resume : 1'b1;
      event_index  <= scan_due ? scan_index : visit_index;
      event_key    <= scan_due ? scan_key : visit_key;
      event_stamp  <= scan_stamp;
    end
  end

endmodule
