// Traffic phase: buffer reserve, both return streams writing, released chains
// and timeouts near the longest setting

  // The reference model cannot always tell a hold from a give-up under this
  // load, so these keys are left to the order checks and the checks below.
  static function automatic int traffic_key();
    int key;
    key = fresh_key();
    race_allowed[key] = 1'b1;
    order_only[key] = 1'b1;
    return key;
  endfunction

  static function automatic string entry_text(int entry);
    string text;
    text = $sformatf("%0d", entry / 4);
    if (entry[1])
      text = {text, "L"};
    if (entry[0])
      text = {text, "h"};
    return text;
  endfunction

  static task automatic poll_occupancy();
    logic [31:0] free;
    logic [31:0] active;
    reading_cycle.delete();
    reading_free.delete();
    reading_active.delete();
    while (polling) begin
      reg_read(REG_FREE_CELLS, free);
      reg_read(REG_ACTIVE_QUEUES, active);
      reading_cycle.push_back(cycle);
      reading_free.push_back(int'(free));
      reading_active.push_back(int'(active));
    end
  endtask

  static function automatic string occupancy_at(longint when);
    for (int i = reading_cycle.size() - 1; i >= 0; i--)
      if (reading_cycle[i] <= when)
        return $sformatf("FREE_CELLS %0d and ACTIVE_QUEUES %0d read by cycle %0d", reading_free[i],
                         reading_active[i], reading_cycle[i]);
    return "no FREE_CELLS read before it";
  endfunction

  // Offer what is queued and read the occupancy until the block is quiet
  static task automatic offer_and_poll();
    polling = 1'b1;
    fork
      poll_occupancy();
      begin
        wait_quiet();
        polling = 1'b0;
      end
    join
  endtask

  static function automatic int cells_of(int ids [$]);
    int cells;
    cells = 0;
    foreach (ids[i])
      cells += packets[ids[i]].beats + 1;
    return cells;
  endfunction

  // Every packet of the list held: none on tm, no give-up, and the buffer and
  // the table filled by exactly these packets
  static task automatic expect_all_held(int keys [$], int ids [$], int cells_before, int queues_before,
                                        logic [31:0] overflows_before, string what);
    int          early_keys;
    int          first;
    int          given;
    logic [31:0] overflows;
    early_keys = 0;
    foreach (keys[i])
      early_keys += tm_log[keys[i]].size() > 0;
    first = 0;
    given = 0;
    foreach (ids[i])
      if (packets[ids[i]].t_out >= 0) begin
        if (first == 0 || packets[ids[i]].t_out < packets[first].t_out)
          first = ids[i];
        if (!packets[ids[i]].held && (given == 0 || packets[ids[i]].t_out < packets[given].t_out))
          given = ids[i];
      end
    if (first != 0)
      fail($sformatf("%s: %0d of %0d keys sent packets on tm before their sequence 0, the first %s in cycle %0d (late %0d held %0d), the first given up %s in cycle %0d, with %s",
                     what, early_keys, keys.size(), packet_name(first), packets[first].t_out, packets[first].late,
                     packets[first].held, given > 0 ? packet_name(given) : "none", given > 0 ? packets[given].t_out : 0,
                     occupancy_at(packets[first].t_out)));
    reg_read(REG_OVERFLOW_COUNT, overflows);
    if (overflows != overflows_before)
      fail($sformatf("%s: OVERFLOW_COUNT rose by %0d, expected 0 with %0d cells held", what, overflows - overflows_before,
                     cells_before + cells_of(ids)));
    if (first == 0) begin
      reg_expect(REG_FREE_CELLS, '1, CELLS - cells_before - cells_of(ids), {"FREE_CELLS ", what});
      reg_expect(REG_ACTIVE_QUEUES, '1, queues_before + keys.size(), {"ACTIVE_QUEUES ", what});
    end
  endtask

  static function automatic string held_run(int last);
    string text;
    text = "0";
    for (int seq = 1; seq <= last; seq++)
      text = {text, $sformatf(" %0dh", seq)};
    return text;
  endfunction

  // Until every key has sent packets 0 to last on tm. A release that stops
  // with its packets written is a fault in itself, so the wait is bounded.
  static task automatic wait_released(int keys [$], int last [$], string what, int limit = 3000);
    longint start;
    int     waiting;
    int     first;
    start = cycle;
    do begin
      @(posedge core_clk);
      waiting = 0;
      foreach (keys[i])
        if (tm_log[keys[i]].size() <= last[i]) begin
          if (waiting == 0)
            first = i;
          waiting++;
        end
    end while (waiting > 0 && cycle - start < limit);
    if (waiting > 0)
      fail($sformatf("%s: %0d keys still had packets inside %0d cycles after their sequence 0, key %03h with %0d of its %0d on tm, the last in cycle %0d",
                     what, waiting, limit, keys[first], tm_log[keys[first]].size(), last[first] + 1, last_out[keys[first]]));
    wait_quiet();
  endtask

  // Sequence 0 of each key, then the key's packets 0 to last in order on tm.
  // Only the first key that differs is shown, with the first place that
  // differs, to keep long chains readable.
  static task automatic release_keys(int keys [$], int last [$], string what);
    int wrong;
    int first;
    int place;
    int want;
    foreach (keys[i])
      void'(rx_packet(i % 2 ? SW : AE, keys[i], 0, 1));
    wait_released(keys, last, what);
    wrong = 0;
    foreach (keys[i])
      if (log_of(keys[i]) != held_run(last[i])) begin
        if (wrong == 0)
          first = i;
        wrong++;
      end
    if (wrong == 0)
      return;
    for (place = 0; place < tm_log[keys[first]].size(); place++)
      if (tm_log[keys[first]][place] != place * 4 + (place > 0))
        break;
    want = place * 4 + (place > 0);
    fail($sformatf("%s: %0d of %0d keys left tm out of order after sequence 0, first key %03h with %0d packets, where place %0d holds %s and the release gives %s",
                   what, wrong, keys.size(), keys[first], tm_log[keys[first]].size(), place,
                   place < tm_log[keys[first]].size() ? entry_text(tm_log[keys[first]][place]) : "nothing",
                   place <= last[first] ? entry_text(want) : "nothing"));
  endtask

  // The buffer and the table empty before a case starts
  static task automatic expect_empty(string what);
    reg_expect(REG_ACTIVE_QUEUES, '1, 0, {"ACTIVE_QUEUES before ", what});
    reg_expect(REG_FREE_CELLS, '1, CELLS, {"FREE_CELLS before ", what});
  endtask

  // Cases

  // Two-beat packets of one key on each return stream, back to back from the
  // same cycle
  static task automatic reserve_two_streams(int count);
    int          keys [$];
    int          ids [$];
    int          last [$];
    logic [31:0] overflows;
    expect_empty("the reserve cases");
    reg_read(REG_OVERFLOW_COUNT, overflows);
    keys.push_back(traffic_key());
    keys.push_back(traffic_key());
    for (int seq = 1; seq <= count; seq++) begin
      ids.push_back(rx_packet(AE, keys[0], seq, 2, -1, 0, 0, cycle + 4));
      ids.push_back(rx_packet(SW, keys[1], seq, 2, -1, 0, 0, cycle + 4));
    end
    offer_and_poll();
    expect_all_held(keys, ids, 0, 0, overflows, "reserve, 64-byte packets on both streams");
    last.push_back(count);
    last.push_back(count);
    release_keys(keys, last, "reserve, 64-byte packets on both streams");
  endtask

  // One-beat packets of new keys, one a cycle, on the two streams in turn
  static task automatic reserve_one_beat_keys(int count);
    int          keys [$];
    int          ids [$];
    int          last [$];
    longint      start;
    logic [31:0] overflows;
    expect_empty($sformatf("%0d keys of one-beat packets", count));
    reg_read(REG_OVERFLOW_COUNT, overflows);
    start = cycle + 4;
    for (int i = 0; i < count; i++) begin
      keys.push_back(traffic_key());
      ids.push_back(rx_packet(i % 2 ? SW : AE, keys[i], 1, 1, -1, 0, 0, start + i));
      last.push_back(1);
    end
    offer_and_poll();
    expect_all_held(keys, ids, 0, 0, overflows, $sformatf("reserve, %0d keys of one-beat packets", count));
    release_keys(keys, last, $sformatf("reserve, %0d keys of one-beat packets", count));
  endtask

  // New keys with one two-beat packet each, on the two streams in turn, so each
  // stream starts one every other cycle. From an empty buffer, or beside one
  // queue of 600 cells.
  static task automatic reserve_new_keys(int count, bit filled);
    int          keys [$];
    int          ids [$];
    int          last [$];
    int          filler [$];
    int          filler_key;
    longint      start;
    logic [31:0] overflows;
    string       what;
    what = $sformatf("reserve, %0d new keys", count);
    if (filled)
      what = {what, " beside 600 cells held"};
    expect_empty(what);
    filler_key = 0;
    if (filled) begin
      filler_key = traffic_key();
      for (int seq = 1; seq <= 50; seq++)
        filler.push_back(rx_packet(AE, filler_key, seq, 11));
      wait_quiet();
    end
    reg_read(REG_OVERFLOW_COUNT, overflows);
    start = cycle + 4;
    for (int i = 0; i < count; i++) begin
      keys.push_back(traffic_key());
      ids.push_back(rx_packet(i % 2 ? SW : AE, keys[i], 1, 2, -1, 0, 0, start + i));
      last.push_back(1);
    end
    offer_and_poll();
    expect_all_held(keys, ids, cells_of(filler), filled, overflows, what);
    if (filled) begin
      keys.push_front(filler_key);
      last.push_front(50);
    end
    release_keys(keys, last, what);
  endtask

  // A 288-beat held packet from sw_rx, then a held packet and in-order packets
  // of two other keys from ae_rx while it is written
  static task automatic both_streams_writing();
    int     long_key;
    int     held_key;
    int     fast_key;
    int     long_id;
    int     ids [$];
    int     last [$];
    int     keys [$];
    int     stalls;
    int     first_stall;
    int     slow;
    int     first_slow;
    int     longest;
    longint start;
    string  what;
    what = "held packets written from both streams";
    expect_empty(what);
    long_key = traffic_key();
    held_key = traffic_key();
    fast_key = traffic_key();
    start = cycle + 4;
    long_id = rx_packet(SW, long_key, 1, MAX_BEATS, -1, 0, 0, start);
    ids.push_back(rx_packet(AE, held_key, 1, 1, -1, 0, 0, start + 20));
    for (int seq = 0; seq < 40; seq++)
      ids.push_back(rx_packet(AE, fast_key, seq, 1, -1, 0, 0, start + 20));
    wait_quiet();

    // ae_rx takes a beat every cycle
    stalls = 0;
    first_stall = 0;
    for (int i = 1; i < ids.size(); i++)
      if (packets[ids[i]].t_first != packets[ids[i - 1]].t_first + 1) begin
        stalls += int'(packets[ids[i]].t_first - packets[ids[i - 1]].t_first - 1);
        if (first_stall == 0)
          first_stall = ids[i];
      end
    if (stalls > 0)
      fail($sformatf("%s: ae_rx stood still for %0d cycles over 41 one-beat packets, first before %s, taken in cycle %0d, while %s was written from sw_rx in cycles %0d to %0d",
                     what, stalls, packet_name(first_stall), packets[first_stall].t_first, packet_name(long_id),
                     packets[long_id].t_first, packets[long_id].t_last));
    if (packets[long_id].t_last - packets[long_id].t_first != MAX_BEATS - 1)
      fail($sformatf("%s: sw_rx took the 288 beats of %s in %0d cycles", what, packet_name(long_id),
                     packets[long_id].t_last - packets[long_id].t_first + 1));

    // the in-order key within the fast-path bound
    slow = 0;
    first_slow = 0;
    longest = 0;
    for (int i = 1; i < ids.size(); i++) begin
      if (packets[ids[i]].t_out - packets[ids[i]].t_first > 6) begin
        slow++;
        if (first_slow == 0)
          first_slow = ids[i];
      end
      if (packets[ids[i]].t_out - packets[ids[i]].t_first > longest)
        longest = int'(packets[ids[i]].t_out - packets[ids[i]].t_first);
    end
    if (slow > 0)
      fail($sformatf("%s: %0d of 40 in-order packets left tm more than 6 cycles after they were accepted, the first %s (accepted in cycle %0d, on tm in cycle %0d), the longest after %0d cycles",
                     what, slow, packet_name(first_slow), packets[first_slow].t_first, packets[first_slow].t_out, longest));
    keys.push_back(long_key);
    keys.push_back(held_key);
    last.push_back(1);
    last.push_back(1);
    release_keys(keys, last, what);
  endtask

  // Two-beat held packets on both streams at once, each stream at one beat a
  // cycle. The two first beats offered in the same cycle need two decisions, so
  // one stream can lose a cycle at the start. No other cycle may be lost.
  static task automatic held_streams_rate(int count, string what);
    int     keys [$];
    int     ids [2][$];
    int     last [$];
    longint start;
    longint span [2];
    what = {"held packets on both streams ", what};
    expect_empty(what);
    keys.push_back(traffic_key());
    keys.push_back(traffic_key());
    for (int seq = 1; seq <= count; seq++)
      for (int port = 0; port < 2; port++)
        ids[port].push_back(rx_packet(port, keys[port], seq, 2, -1, 0, 0, cycle + 4));
    wait_quiet();
    start = packets[ids[AE][0]].t_first < packets[ids[SW][0]].t_first ? packets[ids[AE][0]].t_first
                                                                       : packets[ids[SW][0]].t_first;
    for (int port = 0; port < 2; port++)
      span[port] = packets[ids[port][count - 1]].t_last - start + 1;
    if (span[AE] + span[SW] > 4 * count + 1)
      for (int port = 0; port < 2; port++)
        fail($sformatf("%s: %s took %0d beats of two-beat held packets in %0d cycles (cycles %0d to %0d, its first beat in cycle %0d), where held packets keep line rate on their stream and the two streams may take %0d together, one cycle for a start shared with the other stream",
                       what, port == AE ? "ae_rx" : "sw_rx", 2 * count, span[port], start, packets[ids[port][count - 1]].t_last,
                       packets[ids[port][0]].t_first, 4 * count + 1));
    last.push_back(count);
    last.push_back(count);
    release_keys(keys, last, what);
  endtask

  // After a core reset of the given cycles with nothing offered, held packets
  // of the given length on both streams at once, back to back, until each
  // stream has sent at least 300 beats. From the first beat taken on either
  // stream, each takes its beats in as many cycles, and one more for a start
  // shared with the other stream.
  static task automatic held_length_rate(int beats, int reset_cycles);
    int     keys [$];
    int     ids [2][$];
    int     last [$];
    int     count;
    longint start;
    longint span;
    string  what;
    what = $sformatf("held packets of %0d beats on both streams after a core reset of %0d cycles", beats, reset_cycles);
    set_resets(1'b0, 1'b1);
    cycles(reset_cycles);
    set_resets(1'b1, 1'b1);
    check_init_after_reset();
    wait_quiet();
    expect_empty(what);
    count = (300 + beats - 1) / beats;
    keys.push_back(traffic_key());
    keys.push_back(traffic_key());
    for (int seq = 1; seq <= count; seq++)
      for (int port = 0; port < 2; port++)
        ids[port].push_back(rx_packet(port, keys[port], seq, beats, -1, 0, 0, cycle + 4));
    wait_quiet();
    start = packets[ids[AE][0]].t_first < packets[ids[SW][0]].t_first ? packets[ids[AE][0]].t_first
                                                                       : packets[ids[SW][0]].t_first;
    for (int port = 0; port < 2; port++) begin
      span = packets[ids[port][count - 1]].t_last - start + 1;
      if (span > count * beats + 1)
        fail($sformatf("%s: %s took %0d beats in %0d cycles (cycles %0d to %0d, its first beat in cycle %0d), where held packets of any length keep line rate on their stream and a stream may take one cycle more for a start shared with the other stream",
                       what, port == AE ? "ae_rx" : "sw_rx", count * beats, span, start, packets[ids[port][count - 1]].t_last,
                       packets[ids[port][0]].t_first));
    end
    last.push_back(count);
    last.push_back(count);
    release_keys(keys, last, what);
  endtask

  // Held packets of one key on one stream alone, in rounds of one two-beat
  // packet and four one-beat packets, back to back. The first one-beat packet
  // of a round fills the writer's second header register, so the two-beat
  // packet's header must go out in the cycle after its last beat, or the
  // stream loses a cycle in every round.
  static task automatic held_mixed_rate(int port, int rounds);
    int     key;
    int     ids [$];
    int     keys [$];
    int     last [$];
    int     beats;
    longint span;
    string  what;
    what = $sformatf("held packets of two beats and one on %s alone", port == AE ? "ae_rx" : "sw_rx");
    expect_empty(what);
    key = traffic_key();
    beats = 0;
    for (int seq = 1; seq <= 5 * rounds; seq++) begin
      ids.push_back(rx_packet(port, key, seq, seq % 5 == 1 ? 2 : 1, -1, 0, 0, cycle + 4));
      beats += packets[ids[ids.size() - 1]].beats;
    end
    wait_quiet();
    span = packets[ids[ids.size() - 1]].t_last - packets[ids[0]].t_first + 1;
    if (span != beats)
      fail($sformatf("%s: %0d beats taken in %0d cycles (cycles %0d to %0d), where held packets keep line rate on their stream while the buffer has cells and no release reads",
                     what, beats, span, packets[ids[0]].t_first,
                     packets[ids[ids.size() - 1]].t_last));
    keys.push_back(key);
    last.push_back(5 * rounds);
    release_keys(keys, last, what);
  endtask

  // After a core reset, count packets from sw_rx, two keys in turn and each
  // decided with nothing being written. A bank that takes only data runs of
  // 15 or 17 beats keeps one cell after its last run (256 = 15 x 17 + 1), and
  // that cell stays read ahead, because no writer moves to a bank with fewer
  // than two. The second key's release then frees runs into such a bank, and
  // the third key's packets are written over its last cell and on into a
  // freed run. Each fill reaches the last cells of the banks in turn, so
  // several fills of both lengths are tried.
  static task automatic freed_after_last_cells(int beats, int count);
    int    keys [3];
    int    last [3];
    int    id;
    int    first_keys [$];
    int    first_last [$];
    int    rest_keys [$];
    int    rest_last [$];
    string what;
    what = $sformatf("a freed run after a bank's last cells (%0d packets of %0d beats)", count, beats);
    core_reset_alone(4);
    wait_quiet();
    expect_empty(what);
    foreach (keys[i]) begin
      keys[i] = traffic_key();
      last[i] = 0;
    end
    for (int i = 0; i < count; i++) begin
      id = rx_packet(SW, keys[i % 2], ++last[i % 2], beats, -1, 0, 0, cycle + 4);
      wait_entered(id, beats);
      cycles(beats);
    end
    wait_quiet(8);
    first_keys.push_back(keys[1]);
    first_last.push_back(last[1]);
    release_keys(first_keys, first_last, what);
    for (int i = 0; i < 6; i++) begin
      id = rx_packet(SW, keys[2], ++last[2], beats, -1, 0, 0, cycle + 4);
      wait_entered(id, beats);
      cycles(beats);
    end
    wait_quiet(8);
    rest_keys.push_back(keys[0]);
    rest_last.push_back(last[0]);
    rest_keys.push_back(keys[2]);
    rest_last.push_back(last[2]);
    release_keys(rest_keys, rest_last, what);
    check_occupancy({"after ", what});
  endtask

  // A chain of held packets 1 to n, then a one-beat packet 0 30 cycles later.
  // gap is set when tm stood idle between the trigger's first beat and the last
  // released beat.
  static task automatic chain_release(input int sizes [$], input int ports [$], input int trigger_port, output bit gap);
    int    key;
    int    ids [$];
    int    place;
    string shape;
    key = traffic_key();
    shape = "";
    foreach (sizes[i]) begin
      ids.push_back(rx_packet(ports[i], key, i + 1, sizes[i]));
      shape = {shape, i > 0 ? " " : "", $sformatf("%0d%s", sizes[i], ports[i] == AE ? "a" : "s")};
    end
    wait_quiet(30);
    ids.push_front(rx_packet(trigger_port, key, 0, 1));
    wait_quiet();
    expect_log(key, held_run(sizes.size()), "released chain");
    gap = 1'b0;
    for (int i = 0; i < ids.size() && !gap; i++) begin
      if (packets[ids[i]].t_out < 0 || packets[ids[i]].t_end < 0)
        return;
      if (packets[ids[i]].t_end - packets[ids[i]].t_out + 1 != packets[ids[i]].beats) begin
        gap = 1'b1;
        place = i;
      end else if (i > 0 && packets[ids[i]].t_out != packets[ids[i - 1]].t_end + 1) begin
        gap = 1'b1;
        place = i;
      end
    end
    if (gap)
      note($sformatf("key %03h: chain of %s (beats, a for ae_rx, s for sw_rx), trigger on tm in cycle %0d: %s on tm in cycles %0d to %0d after the one before ended in cycle %0d",
                     key, shape, packets[ids[0]].t_out, packet_name(ids[place]), packets[ids[place]].t_out,
                     packets[ids[place]].t_end, place > 0 ? packets[ids[place - 1]].t_end : packets[ids[0]].t_out - 1));
  endtask

  // Packets of 1, 2, 4 and 6 beats on ae_rx and sw_rx in turn
  static task automatic fixed_chain();
    int sizes [$];
    int ports [$];
    bit gap;
    for (int i = 0; i < 4; i++) begin
      sizes.push_back(i == 0 ? 1 : 2 * i);
      ports.push_back(i % 2 ? SW : AE);
    end
    chain_release(sizes, ports, AE, gap);
    if (gap)
      fail("a chain of 1, 2, 4 and 6 beats from both streams: tm stood idle inside the release (shown above)");
  endtask

  static task automatic chain_group(int chains, int smallest, int largest, string what);
    int  sizes [$];
    int  ports [$];
    int  gaps;
    bit  gap;
    gaps = 0;
    for (int n = 0; n < chains; n++) begin
      sizes.delete();
      ports.delete();
      for (int i = random_range(2, 8); i > 0; i--) begin
        sizes.push_back(random_range(smallest, largest));
        ports.push_back(random_below(2));
      end
      chain_release(sizes, ports, random_below(2), gap);
      gaps += gap;
    end
    if (gaps > 0)
      fail($sformatf("%s: tm stood idle inside %0d of %0d released chains (each shown above)", what, gaps, chains));
  endtask

  // One early packet on each stream, held a few cycles apart, must time out
  // within TIMEOUT_TICKS steps and HOLD_QUEUES cycles. The 10 cycles on top
  // are the hold decision in E2, one step for the phase of the timebase, and
  // the 5 cycles of a release.
  static task automatic long_timeout(int ticks);
    int     ids [$];
    int     bound;
    bit     missed;
    longint start;
    string  what;
    what = $sformatf("timeout with TICK_DIV 0 and TIMEOUT_TICKS %0d", ticks);
    set_timeout(0, ticks);
    bound = ticks + queue_count + 10;
    ids.push_back(rx_packet(AE, traffic_key(), 1, 1));
    ids.push_back(rx_packet(SW, traffic_key(), 1, 1, -1, 0, 0, cycle + random_range(5, 60)));
    foreach (ids[i])
      wait_entered(ids[i], 1);
    start = packets[ids[1]].t_first;
    while (cycle <= start + bound + 40 && (packets[ids[0]].t_out < 0 || packets[ids[1]].t_out < 0))
      @(posedge core_clk);
    missed = 1'b0;
    foreach (ids[i]) begin
      if (packets[ids[i]].t_out < 0) begin
        missed = 1'b1;
        fail($sformatf("%s: %s was held in cycle %0d and has not left tm by cycle %0d, where the timeout is due by cycle %0d (%0d steps, %0d queues and 10 cycles)",
                       what, packet_name(ids[i]), packets[ids[i]].t_first, cycle, packets[ids[i]].t_first + bound, ticks,
                       queue_count));
      end else if (packets[ids[i]].t_out - packets[ids[i]].t_first > bound) begin
        fail($sformatf("%s: %s was held in cycle %0d and timed out on tm in cycle %0d, %0d cycles later, more than %0d",
                       what, packet_name(ids[i]), packets[ids[i]].t_first, packets[ids[i]].t_out,
                       packets[ids[i]].t_out - packets[ids[i]].t_first, bound));
      end
    end

    // A short timeout reaches a queue that the scanner has passed by
    if (missed) begin
      set_timeout(0, 100);
      foreach (ids[i])
        wait_out(ids[i], 2000);
    end
    wait_quiet();
    foreach (ids[i])
      expect_log(key_of_packet(ids[i]), "1h", what);
  endtask

  // Key T holds one early packet from sw_rx. Then, for about 1,100 cycles,
  // key K holds an 8-beat odd sequence from ae_rx, and once three of its beats
  // are in, sw_rx sends the even sequence below it, which releases it while it
  // is still being written. T must still time out within TIMEOUT_TICKS steps
  // and HOLD_QUEUES cycles, with the 10 cycles of long_timeout and 27 more for
  // three rounds of K's packets ahead of it on tm.
  static task automatic timeout_beside_deferred_releases();
    int     timed_key;
    int     busy_key;
    int     timed;
    int     held;
    int     trigger;
    int     seq;
    int     bound;
    longint start;
    longint busy_end;
    string  busy_log;
    string  want;
    string  what;
    what = "timeout of key T while key K's releases wait for their writes";
    expect_empty(what);
    set_queue_limit(2047);
    set_timeout(0, 300);
    bound = 300 + queue_count + 10 + 27;
    timed_key = traffic_key();
    busy_key = traffic_key();
    timed = rx_packet(SW, timed_key, 1, 1);
    wait_entered(timed, 1);

    // K's rounds
    start = cycle;
    seq = 0;
    while (cycle < start + 1100) begin
      held = rx_packet(AE, busy_key, seq + 1, 8);
      wait_entered(held, 3);
      trigger = rx_packet(SW, busy_key, seq, 1);
      wait_entered(held, 8);
      wait_entered(trigger, 1);
      seq += 2;
    end
    busy_end = cycle;
    wait_out(timed, 3000);
    wait_quiet();
    if (packets[timed].t_out < 0)
      fail($sformatf("%s: %s, held in cycle %0d, has not left tm", what, packet_name(timed), packets[timed].t_first));
    else if (packets[timed].t_out - packets[timed].t_first > bound)
      fail($sformatf("%s: %s was held in cycle %0d and timed out on tm in cycle %0d, %0d cycles later, more than %0d (TICK_DIV 0, TIMEOUT_TICKS 300, %0d queues), while K's %0d rounds ran from cycle %0d to %0d, where a queue's timeout is decided within HOLD_QUEUES cycles of the step that completes TIMEOUT_TICKS whatever other queues do",
                     what, packet_name(timed), packets[timed].t_first, packets[timed].t_out,
                     packets[timed].t_out - packets[timed].t_first, bound, queue_count, seq / 2, start, busy_end));
    expect_log(timed_key, "1h", what);

    // K in sequence order, each release behind its trigger
    busy_log = "";
    foreach (tm_log[busy_key][i])
      busy_log = {busy_log, i > 0 ? " " : "", $sformatf("%0d", tm_log[busy_key][i] / 4)};
    want = "";
    for (int i = 0; i < seq; i++)
      want = {want, i > 0 ? " " : "", $sformatf("%0d", i)};
    if (busy_log != want)
      fail($sformatf("%s: key K (%03h) left tm as \"%s\", expected sequences 0 to %0d in order", what, busy_key,
                     log_of(busy_key), seq - 1));
    set_timeout(255, 4000);
    set_queue_limit(1024);
  endtask

  // Packets of one key on one stream, each offered 12 cycles after the one
  // before was taken, so that each is decided with nothing being written.
  // Packets of 11 beats, then one of whatever size leaves free_cells. Below
  // the reserve, the packet is given up with the key's chain, which empties
  // the buffer, and the fill ends there: reached is the free count left, and
  // last_seq the last packet sent.
  static task automatic fill_buffer(int port, int key, int free_cells, output int last_seq, output int reached);
    int id;
    int beats;
    reached = CELLS;
    last_seq = 0;
    while (reached > free_cells) begin
      beats = (reached - free_cells) % 12 == 0 || reached - free_cells >= 14 ? 11 : reached - free_cells - 1;
      id = rx_packet(port, key, ++last_seq, beats);
      wait_entered(id, beats);
      cycles(11);
      if (reached - UNREACHED_CELLS < BIG_CELLS) begin
        reached = CELLS;
        break;
      end
      reached -= beats + 1;
    end
    wait_quiet(8);
  endtask

  // A 288-beat packet at the buffer's last cells, with an in-order packet
  // behind it on its stream, from the state that a core reset leaves. Key A
  // fills the buffer from sw_rx to free_cells, then ae_rx sends key B's
  // 288-beat packet and key C's in-order packet back to back. B is held when
  // the free cells less the unreached ones cover its 289, and is given up
  // otherwise. Sequence 0 of A and of B follow on sw_rx 20 cycles after C has
  // left, so that C meets no contention on tm.
  static task automatic last_cells(int free_cells);
    int          keys [3];
    int          last [3];
    int          long_id;
    int          behind;
    int          held_keys [$];
    int          held_last [$];
    longint      start;
    logic [31:0] free;
    int          reached;
    bit          filled;
    string       given_run;
    bit          held;
    string       what;
    what = $sformatf("last cells, the buffer filled to %0d free cells", free_cells);
    core_reset_alone(4);
    wait_quiet();
    expect_empty(what);
    set_queue_limit(2047);
    foreach (keys[i])
      keys[i] = traffic_key();
    fill_buffer(SW, keys[0], free_cells, last[0], reached);
    reg_expect(REG_FREE_CELLS, '1, reached, {"FREE_CELLS before ", what});
    filled = reached <= free_cells;
    given_run = held_run(last[0] - 1);
    held = reached - UNREACHED_CELLS >= BIG_CELLS;
    last[1] = 1;
    last[2] = 0;

    start = cycle + 4;
    long_id = rx_packet(AE, keys[1], 1, MAX_BEATS, -1, 0, 0, start);
    behind = rx_packet(AE, keys[2], 0, 1, -1, 0, 0, start);
    while (packets[behind].t_out < 0 && cycle < start + MAX_BEATS + 600)
      @(posedge core_clk);
    if (packets[behind].t_out < 0) begin
      reg_read(REG_FREE_CELLS, free);
      fail($sformatf("%s: %s, in order on ae_rx behind %s, has not left tm by cycle %0d (%s, %0d of the held packet's 288 beats taken, FREE_CELLS %0d), where a packet held under the reserve is written whole and every packet that enters leaves on tm",
                     what, packet_name(behind), packet_name(long_id), cycle,
                     packets[behind].t_first >= 0 ? $sformatf("accepted in cycle %0d", packets[behind].t_first) : "not accepted",
                     packets[long_id].entered, free));

      // Nothing can be released while the merge waits on that packet, so a
      // core reset ends the case and the phase goes on from there.
      core_reset_alone(8);
      set_queue_limit(1024);
      return;
    end
    if (packets[behind].t_out - packets[behind].t_first > 6)
      fail($sformatf("%s: %s, in order on ae_rx behind %s, was accepted in cycle %0d and left tm in cycle %0d, more than the 6 cycles of the fast path",
                     what, packet_name(behind), packet_name(long_id), packets[behind].t_first, packets[behind].t_out));

    // A's and B's packets after their triggers
    void'(rx_packet(SW, keys[0], 0, 1, -1, 0, 0, packets[behind].t_out + 20));
    void'(rx_packet(SW, keys[1], 0, 1, -1, 0, 0, packets[behind].t_out + 20));
    if (filled) begin
      held_keys.push_back(keys[0]);
      held_last.push_back(last[0]);
    end
    if (held) begin
      held_keys.push_back(keys[1]);
      held_last.push_back(last[1]);
    end
    if (held_keys.size() > 0)
      wait_released(held_keys, held_last, what);
    wait_quiet();
    expect_log(keys[0], filled ? held_run(last[0]) : $sformatf("%s %0d 0L", given_run.substr(2, given_run.len() - 1), last[0]), what);
    expect_log(keys[1], held ? held_run(last[1]) : "1 0L", what);
    expect_log(keys[2], "0", what);
    set_queue_limit(1024);
    check_occupancy({"after ", what});
  endtask

  // An early packet decided just after in-order arrivals on the other stream,
  // with 500 free cells and nothing being written, must be held: its reserve
  // is 289 and an in-order packet is not written to the buffer.
  static task automatic reserve_after_arrivals();
    int          filler;
    int          filler_last;
    int          reached;
    int          early [$];
    int          early_keys [$];
    bit          given_up [$];
    int          filler_keys [$];
    int          filler_lasts [$];
    int          given;
    int          first;
    longint      start;
    logic [31:0] overflows;
    logic [31:0] overflows_after;
    string       what;
    what = "reserve beside in-order arrivals, 500 free cells";
    core_reset_alone(4);
    wait_quiet();
    expect_empty(what);
    set_queue_limit(2047);
    filler = traffic_key();
    fill_buffer(SW, filler, 500, filler_last, reached);
    reg_expect(REG_FREE_CELLS, '1, 500, {"FREE_CELLS before ", what});
    reg_read(REG_OVERFLOW_COUNT, overflows);

    // eight in-order keys on ae_rx, and the early packet 1 to 5 cycles after the first
    given = 0;
    first = 0;
    for (int delay = 1; delay <= 5; delay++) begin
      start = cycle + 4;
      for (int i = 0; i < 8; i++)
        void'(rx_packet(AE, traffic_key(), 0, 1, -1, 0, 0, start));
      early_keys.push_back(traffic_key());
      early.push_back(rx_packet(SW, early_keys[$], 1, 1, -1, 0, 0, start + delay));
      wait_quiet();
      given_up.push_back(packets[early[$]].t_out >= 0);
      if (given_up[$]) begin
        given++;
        if (first == 0)
          first = delay;
      end
      void'(rx_packet(AE, early_keys[$], 0, 1));
      wait_quiet();
    end
    reg_read(REG_OVERFLOW_COUNT, overflows_after);
    if (given > 0 || overflows_after != overflows)
      fail($sformatf("%s: %0d of 5 early one-beat packets on sw_rx were given up (OVERFLOW_COUNT rose by %0d), the first %0d cycles after eight in-order packets began on ae_rx, where an early packet is held when the free cells less 14 are at least its own reserve of 289 plus 289 for each stream writing a held packet, and none was",
                     what, given, overflows_after - overflows, first));
    foreach (early_keys[i])
      if (!given_up[i] && log_of(early_keys[i]) != "0 1h")
        fail($sformatf("%s: key %03h left tm as \"%s\", expected \"0 1h\"", what, early_keys[i], log_of(early_keys[i])));
    void'(rx_packet(SW, filler, 0, 1));
    filler_keys.push_back(filler);
    filler_lasts.push_back(filler_last);
    wait_released(filler_keys, filler_lasts, what);
    expect_log(filler, held_run(filler_last), what);
    set_queue_limit(1024);
  endtask

  // Chains of several keys released back to back. A key's chain is released
  // at one beat per cycle, and a queue triggered while others release must not
  // wait for the timeout scanner, so tm stands idle at most the 5 cycles of the
  // held-packet latency until every released packet has left.
  static task automatic deferred_releases(int key_count);
    int     keys [$];
    int     last [$];
    int     ids [$];
    int     free;
    int     beats;
    int     key;
    int     id;
    int     waiting;
    int     idle;
    int     longest;
    longint longest_end;
    longint seen;
    longint start;
    bit     started;
    string  what;
    what = $sformatf("deferred releases of %0d keys", key_count);
    expect_empty(what);
    set_queue_limit(2047);
    set_timeout(255, 4095);
    for (int i = 0; i < key_count; i++) begin
      keys.push_back(traffic_key());
      last.push_back(0);
    end

    // one packet at a time, each offered 12 cycles after the one before was
    // taken, to the last free cells in reach of the reserve
    free = CELLS;
    forever begin
      key = random_below(key_count);
      beats = random_range(1, 11);
      if (free - (beats + 1) < BIG_CELLS + UNREACHED_CELLS)
        break;
      id = rx_packet(random_below(2), keys[key], ++last[key], beats);
      ids.push_back(id);
      wait_entered(id, beats);
      cycles(11);
      free -= beats + 1;
    end
    wait_quiet(8);

    // sequence 0 of every key, back to back on random streams
    start = cycle + 4;
    foreach (keys[i])
      if (last[i] > 0)
        void'(rx_packet(random_below(2), keys[i], 0, 1, -1, 0, 0, start));

    // tm idle cycles from the first released beat until every key is out
    started = 1'b0;
    idle = 0;
    longest = 0;
    longest_end = 0;
    seen = beats_out[TM];
    do begin
      @(negedge core_clk);
      if (beats_out[TM] != seen) begin
        if (started && idle > longest) begin
          longest = idle;
          longest_end = cycle;
        end
        idle = 0;
        seen = beats_out[TM];
      end else if (started) begin
        idle++;
      end
      if (!started)
        foreach (ids[i])
          started = started || packets[ids[i]].t_out >= 0;
      waiting = 0;
      foreach (keys[i])
        waiting += tm_log[keys[i]].size() <= last[i];
    end while (waiting > 0 && cycle < start + 3 * (CELLS - free) + 3000);
    if (longest > 5)
      fail($sformatf("%s: tm stood idle for %0d cycles in a row, until cycle %0d, while released packets waited, where a chain is released at one beat per cycle and a release reaches tm within the 5 cycles of the held-packet latency",
                     what, longest, longest_end));
    wait_released(keys, last, what);
    foreach (keys[i])
      expect_log(keys[i], held_run(last[i]), what);
    set_timeout(255, 4000);
    set_queue_limit(1024);
  endtask

  // FREE_CELLS read around the end of the state clear after core resets of 2
  // to 6 cycles. A read takes about 8 cycles, so each length is repeated with
  // the first read 0, 2, 4 and 6 cycles later, to answer in every ctl_clk
  // cycle from 236 to 272 cycles after core_rst_n rises. The first read above
  // 2048 fails the case and ends it.
  static task automatic free_cells_after_reset();
    logic [31:0] free;
    longint      risen;
    for (int length = 2; length <= 6; length++)
      for (int phase = 0; phase < 8; phase += 2) begin
        set_resets(1'b0, 1'b1);
        cycles(length - 1);
        set_resets(1'b1, 1'b1);
        risen = cycle;
        while (cycle < risen + 228 + phase)
          @(posedge core_clk);
        while (cycle < risen + 272) begin
          reg_read(REG_FREE_CELLS, free);
          if (free > CELLS) begin
            fail($sformatf("FREE_CELLS read %0d, answered %0d cycles after a core reset of %0d cycles ended, where it gives the free cells of the 2,048 in the hold buffer",
                           free, cycle - risen, length));
            wait_init_done();
            return;
          end
        end
        wait_init_done();
      end
  endtask

  // The phase

  static task automatic traffic_phase();
    // free cells for the last-cells case: two below the reserve, and both sides of it
    int last_free [4] = '{289, 290, BIG_CELLS + UNREACHED_CELLS - 1, BIG_CELLS + UNREACHED_CELLS};
    // The test before ends as a run without this phase would
    drain();
    check_counters();
    note("traffic phase starts");

    strict = 1'b1;
    decision_window = 24;
    step_margin = 32;
    release_slowdown = 1;
    ready_percent = '{100, 100, 100};
    rx_gap = '{0, 0};
    loop_on = 1'b0;
    hold_queues = queue_count;
    set_queue_limit(1024);
    set_timeout(255, 4000);

    // Buffer reserve
    reserve_two_streams(150);
    reserve_one_beat_keys(60);
    reserve_new_keys(60, 1'b1);
    reserve_new_keys(queue_count, 1'b0);

    // Both return streams writing
    both_streams_writing();
    held_streams_rate(100, "after the buffer has been in use");

    // Released chains
    expect_empty("the released chains");
    fixed_chain();
    chain_group(40, 2, 6, "random chains of 2 to 6 beats");
    chain_group(40, 1, 6, "random chains of 1 to 6 beats");
    chain_group(100, 1, 1, "random chains of one-beat packets");
    chain_group(60, 1, 2, "random chains of 1 and 2 beats");
    for (int key_count = 9; key_count <= 12; key_count++)
      deferred_releases(key_count);

    // Timeouts near the longest setting
    expect_empty("the timeouts");
    long_timeout(4095);
    long_timeout(4094);
    long_timeout(4000);
    timeout_beside_deferred_releases();

    // Reserve beside in-order arrivals, and the buffer filled to its last cells
    set_timeout(255, 4000);
    reserve_after_arrivals();
    foreach (last_free[i])
      last_cells(last_free[i]);

    // Held packets of one and two beats on one stream alone
    held_mixed_rate(AE, 8);
    held_mixed_rate(SW, 8);

    // A freed run into a bank whose last cell is read ahead
    freed_after_last_cells(17, 44);
    freed_after_last_cells(17, 62);
    freed_after_last_cells(15, 51);

    // Held packets of 2 to 12 beats on both streams at line rate. A stream's
    // loss after a core reset can depend on the reset's length, so each
    // length follows resets of 3 and of 4 cycles.
    for (int beats = 2; beats <= 12; beats++) begin
      held_length_rate(beats, 3);
      held_length_rate(beats, 4);
    end
    set_timeout(255, 40);
  endtask
