// Runs: their helpers, the directed cases, random traffic and figures

  static function automatic int fresh_key();
    int key;
    do
      key = random_below(4096);
    while (key_used[key]);
    key_used[key] = 1'b1;
    return key;
  endfunction

  static function automatic logic [103:0] fresh_tuple();
    logic [103:0] tuple;
    do
      tuple = random_tuple();
    while (key_used[key_of(tuple)]);
    key_used[key_of(tuple)] = 1'b1;
    return tuple;
  endfunction

  // Keys as CRC16 spreads them over random 5-tuples
  static function automatic int fresh_crc_key();
    int key;
    do
      key = int'(key_of(random_tuple()));
    while (key_used[key]);
    key_used[key] = 1'b1;
    return key;
  endfunction

  // A key of one next-expected memory (key[1:0]) whose word (key[9:2]) no key
  // of the list shares
  static function automatic int fresh_bank_key(int bank, int taken [$]);
    int  key;
    bit  shared;
    do begin
      key = {random_below(1024), 2'(bank)};
      shared = key_used[key];
      foreach (taken[i])
        shared = shared || taken[i][9:2] == key[9:2];
    end while (shared);
    key_used[key] = 1'b1;
    return key;
  endfunction

  static function automatic string log_of(int key);
    string text;
    text = "";
    for (int i = 0; i < tm_log[key].size(); i++)
      text = {text, i > 0 ? " " : "", $sformatf("%0d", tm_log[key][i] / 4), tm_log[key][i][1] ? "L" : "",
              tm_log[key][i][0] ? "h" : ""};
    return text;
  endfunction

  static function automatic int count_late_in_log(int key);
    int late;
    late = 0;
    for (int i = 0; i < tm_log[key].size(); i++)
      late += tm_log[key][i][1];
    return late;
  endfunction

  // The packets of a key as tm sent them: sequence number, L for late, h for held
  static function automatic void expect_log(int key, string want, string what);
    if (log_of(key) != want)
      fail($sformatf("%s: key %03h left tm as \"%s\", expected \"%s\"", what, key, log_of(key), want));
  endfunction

  static task automatic cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  // Reset pins change a quarter period after a rising edge
  static task automatic set_resets(bit core, bit control);
    @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = core;
    ctl_rst_n = control;
  endtask

  static function automatic bit drivers_idle();
    return cls_items.size() == 0 && !cls_busy && rx_items[AE].size() == 0 && !rx_busy[AE]
           && rx_items[SW].size() == 0 && !rx_busy[SW];
  endfunction

  static task automatic wait_quiet(int quiet = 40, int limit = 40000);
    longint start;
    start = cycle;
    while (!(drivers_idle() && cycle - last_activity >= quiet)) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not settle within %0d cycles", limit));
        return;
      end
    end
  endtask

  static task automatic wait_ingress(int limit = 20000);
    longint start;
    start = cycle;
    while (!(cls_items.size() == 0 && !cls_busy && !cls_valid && tx_expect[AE].size() == 0 && tx_expect[SW].size() == 0
             && !tx_open[AE] && !tx_open[SW])) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail("the ingress did not empty");
        return;
      end
    end
  endtask

  static task automatic wait_out(int id, int limit = 20000);
    longint start;
    start = cycle;
    while (packets[id].t_out < 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s did not leave on tm within %0d cycles", packet_name(id), limit));
        return;
      end
    end
  endtask

  static task automatic wait_entered(int id, int beats, int limit = 20000);
    longint start;
    start = cycle;
    while (packets[id].entered < beats) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s did not enter", packet_name(id)));
        return;
      end
    end
  endtask

  // Nothing left inside the block, and the counters agree with what the bench saw
  static task automatic drain(int limit = 60000);
    longint start;
    int     shown;
    start = cycle;
    while (!(drivers_idle() && in_block.size() == 0 && tx_expect[AE].size() == 0 && tx_expect[SW].size() == 0
             && cycle - last_activity >= 60)) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d packets still in_block after %0d cycles", in_block.size(), limit));
        shown = 0;
        foreach (in_block[id])
          if (shown++ < 5)
            note($sformatf("in_block: %s, entered %0d of %0d beats, model held %0b", packet_name(id),
                           packets[id].entered, packets[id].beats, packets[id].model_held));
        return;
      end
    end
  endtask

  static task automatic check_counters();
    logic [31:0] timeouts;
    logic [31:0] overflows;
    reg_expect(REG_IN_PACKETS, '1, count_in, "IN_PACKETS");
    reg_expect(REG_AE_PACKETS, '1, count_ae, "AE_PACKETS");
    reg_expect(REG_SW_PACKETS, '1, count_sw, "SW_PACKETS");
    reg_expect(REG_TM_PACKETS, '1, count_tm, "TM_PACKETS");
    reg_expect(REG_LATE_COUNT, '1, count_late, "LATE_COUNT");
    reg_expect(REG_HELD_PACKETS, '1, count_held, "HELD_PACKETS");
    reg_expect(REG_CUT_COUNT, '1, count_cut, "CUT_COUNT");
    reg_expect(REG_ACTIVE_QUEUES, '1, 0, "ACTIVE_QUEUES after drain");
    reg_expect(REG_FREE_CELLS, '1, CELLS, "FREE_CELLS after drain");
    reg_read(REG_TIMEOUT_COUNT, timeouts);
    reg_read(REG_OVERFLOW_COUNT, overflows);
    if (timeouts < model_timeouts || timeouts > model_timeouts + unsure_jumps)
      fail($sformatf("TIMEOUT_COUNT reads %0d, expected %0d (up to %0d more from unpredicted keys)", timeouts,
                     model_timeouts, unsure_jumps));
    if (overflows < model_overflows || overflows > model_overflows + unsure_jumps)
      fail($sformatf("OVERFLOW_COUNT reads %0d, expected %0d (up to %0d more from unpredicted keys)", overflows,
                     model_overflows, unsure_jumps));
    if (timeouts + overflows > model_timeouts + model_overflows + unsure_jumps)
      fail($sformatf("TIMEOUT_COUNT %0d and OVERFLOW_COUNT %0d exceed the jumps that tm showed", timeouts, overflows));
  endtask

  // Queues in use and free cells, while the block is quiet
  static task automatic check_occupancy(string what);
    int queues;
    int used;
    queues = 0;
    used = 0;
    foreach (active_keys[key])
      if (queue_on[key] && !unsure[key])
        queues++;
    foreach (in_block[id])
      if (packets[id].model_held)
        used += packets[id].beats + 1;
    reg_expect(REG_ACTIVE_QUEUES, '1, queues, {"ACTIVE_QUEUES ", what});
    reg_expect(REG_FREE_CELLS, '1, CELLS - used, {"FREE_CELLS ", what});
  endtask

  static task automatic final_checks();
    drain();
    check_counters();
    foreach (late_ahead[key])
      if (late_ahead[key].size() > 0)
        fail($sformatf("%s is marked late, but expected never passed it", packet_name(late_ahead[key][0])));
    foreach (predicted[key])
      if (predicted[key].size() > 0)
        fail($sformatf("key %03h: %0d predicted packets never left, first %s", key, predicted[key].size(),
                       packet_name(predicted[key][0] / 4)));
    $display("tm packets %0d, predicted exactly %0d, keys left to the order checks %0d", tm_packets_seen,
             predicted_packets, unsure_keys);
    if (tm_packets_seen == 0)
      fail("no packet reached tm");
  endtask

  static task automatic start_block();
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    cycles(8);
    set_resets(1'b1, 1'b1);
    while (!checking)
      @(posedge core_clk);
    wait_init_done();
    check_id("after reset");
  endtask

  static function automatic real gbps(real beats_per_cycle);
    return beats_per_cycle * 256.0 / period_ns;
  endfunction

  static function automatic int in_order(int port, int key, int beats, int gap = 0, longint not_before = 0);
    int id;
    id = rx_packet(port, key, next_seq[key], beats, -1, 0, gap, not_before);
    next_seq[key] = (next_seq[key] + 1) & 1023;
    return id;
  endfunction

  // Flows of one set can share a key, as CRC16 gives them, but never take a
  // key that an earlier case or flow has used.
  static task automatic make_flows(int count, int misses_max);
    logic [103:0] tuple;
    flow_tuple.delete();
    flow_misses.delete();
    for (int i = 0; i < count; i++) begin
      do
        tuple = random_tuple();
      while (key_used[key_of(tuple)]);
      flow_tuple.push_back(tuple);
      flow_misses.push_back(random_below(misses_max + 1));
    end
    foreach (flow_tuple[i])
      key_used[key_of(flow_tuple[i])] = 1'b1;
  endtask

  static function automatic int flow_packet(int flow, int beats, int cut = 0);
    bit hit;
    hit = flow_misses[flow] == 0;
    if (!hit)
      flow_misses[flow]--;
    return cls_packet(flow_tuple[flow], hit, beats, cut);
  endfunction

  static function automatic int random_size(int big_percent);
    if (chance(big_percent))
      return random_range(200, MAX_BEATS);
    if (chance(30))
      return 1;
    return random_range(2, 8);
  endfunction

  static task automatic random_traffic(int packets_to_send, int load_percent, int big_percent, int cut_percent);
    int sent;
    sent = 0;
    while (sent < packets_to_send) begin
      @(posedge core_clk);
      if (cls_items.size() < 4 && chance(load_percent)) begin
        void'(flow_packet(random_below(flow_tuple.size()), random_size(big_percent),
                          chance(cut_percent) ? random_range(1, 3) : 0));
        sent++;
      end
    end
  endtask

  // Registers run

  static task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [11:0] unmapped [8] = '{12'h008, 12'h01c, 12'h03c, 12'h06c, 12'h07c, 12'h08c, 12'h100, 12'hffc};

    // reset values
    reg_expect(REG_STATUS, 32'h7, 32'h1, "STATUS");
    reg_expect(REG_TICK_DIV, 32'hffff, 255, "TICK_DIV");
    reg_expect(REG_TIMEOUT_TICKS, 32'hfff, 40, "TIMEOUT_TICKS");
    reg_expect(REG_QUEUE_LIMIT, 32'h7ff, 1024, "QUEUE_LIMIT");
    reg_expect(REG_BIST_STATUS, '1, 0, "BIST_STATUS");
    reg_expect(REG_FREE_CELLS, '1, CELLS, "FREE_CELLS");
    reg_expect(REG_ACTIVE_QUEUES, '1, 0, "ACTIVE_QUEUES");

    // each field takes what is written
    reg_write(REG_TICK_DIV, 32'h0000_a5c3);
    reg_expect(REG_TICK_DIV, 32'hffff, 32'ha5c3, "TICK_DIV");
    reg_write(REG_TIMEOUT_TICKS, 32'h0000_0abc);
    reg_expect(REG_TIMEOUT_TICKS, 32'hfff, 32'habc, "TIMEOUT_TICKS");
    reg_write(REG_QUEUE_LIMIT, 32'h0000_0555);
    reg_expect(REG_QUEUE_LIMIT, 32'h7ff, 32'h555, "QUEUE_LIMIT");

    // byte strobes
    axi_write(REG_TICK_DIV, 32'h0000_1234, 4'b0010, resp);
    if (resp !== OKAY)
      fail("strobed write answered an error");
    reg_expect(REG_TICK_DIV, 32'hffff, 32'h12c3, "TICK_DIV after a write of byte 1");
    axi_write(REG_TICK_DIV, 32'h0000_0077, 4'b0001, resp);
    reg_expect(REG_TICK_DIV, 32'hffff, 32'h1277, "TICK_DIV after a write of byte 0");
    axi_write(REG_TICK_DIV, 32'h0000_ffff, 4'b0000, resp);
    reg_expect(REG_TICK_DIV, 32'hffff, 32'h1277, "TICK_DIV after a write with no strobe");

    // address and data in either order
    axi_write(REG_TIMEOUT_TICKS, 32'h0000_0101, 4'hf, resp, 1);
    if (resp !== OKAY)
      fail("write with data first answered an error");
    reg_expect(REG_TIMEOUT_TICKS, 32'hfff, 32'h101, "TIMEOUT_TICKS written data first");
    axi_write(REG_TIMEOUT_TICKS, 32'h0000_0202, 4'hf, resp, 2);
    reg_expect(REG_TIMEOUT_TICKS, 32'hfff, 32'h202, "TIMEOUT_TICKS written address first");

    // read-only registers keep their value and answer OKAY
    axi_write(REG_ID, 32'h0, 4'hf, resp);
    if (resp !== OKAY)
      fail($sformatf("write to ID answered %0d", resp));
    check_id("after a write");
    axi_write(REG_FREE_CELLS, 32'h0, 4'hf, resp);
    if (resp !== OKAY)
      fail($sformatf("write to FREE_CELLS answered %0d", resp));
    reg_expect(REG_FREE_CELLS, '1, CELLS, "FREE_CELLS after a write");

    // unmapped addresses
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, resp);
      if (resp !== DECERR || data !== 32'h0)
        fail($sformatf("read of unmapped %03h gave %08h with response %0d", unmapped[i], data, resp));
      axi_write(unmapped[i], 32'hffff_ffff, 4'hf, resp);
      if (resp !== DECERR)
        fail($sformatf("write to unmapped %03h answered %0d", unmapped[i], resp));
    end
    reg_expect(REG_TICK_DIV, 32'hffff, 32'h1277, "TICK_DIV after unmapped writes");

    // a write and a read waiting in one cycle: the read sees the write
    same_cycle_write_read(REG_QUEUE_LIMIT, 32'h0000_0321);
    same_cycle_write_read(REG_TIMEOUT_TICKS, 32'h0000_0040);

    // a memory test start with mbist_mode low is ignored, and the bit reads back
    reg_write(REG_BIST_CTRL, 32'h1);
    reg_expect(REG_BIST_CTRL, 32'h1, 32'h1, "BIST_CTRL after a write of 1");
    cycles(200);
    reg_expect(REG_BIST_STATUS, '1, 0, "BIST_STATUS after a start with mbist_mode low");
    reg_expect(REG_STATUS, 32'h6, 32'h0, "STATUS after a start with mbist_mode low");
    reg_write(REG_BIST_CTRL, 32'h0);
    reg_expect(REG_BIST_CTRL, 32'h1, 32'h0, "BIST_CTRL after a write of 0");

    // a control reset returns every setting to its default
    set_resets(1'b1, 1'b0);
    cycles(10);
    set_resets(1'b1, 1'b1);
    cycles(10);
    reg_expect(REG_TICK_DIV, 32'hffff, 255, "TICK_DIV after a control reset");
    reg_expect(REG_TIMEOUT_TICKS, 32'hfff, 40, "TIMEOUT_TICKS after a control reset");
    reg_expect(REG_QUEUE_LIMIT, 32'h7ff, 1024, "QUEUE_LIMIT after a control reset");
    config_changed(255, 40, 1024);

    responses_in_control_reset();

    // Held packets at line rate before any other traffic, so that the run
    // starts them from the power-up state
    held_streams_rate(100, "after power-up");

    // a little traffic so that the counters are not all zero
    loop_on = 1'b1;
    make_flows(8, 2);
    for (int i = 0; i < 40; i++)
      void'(flow_packet(random_below(8), random_range(1, 4)));
  endtask

  // A write response and read data wait for their readies when ctl_rst_n
  // falls between two edges of ctl_clk. BVALID and RVALID must fall with the
  // pin, not at the next edge.
  static task automatic responses_in_control_reset();
    int     waited;
    longint fell;
    int     shown;
    axi_acquire();

    // write of TICK_DIV's present value, then a read of ID, neither answer taken
    @(posedge ctl_clk);
    axi_awaddr <= REG_TICK_DIV;
    axi_wdata <= 32'(cfg_tick_div);
    axi_wstrb <= 4'hf;
    axi_awvalid <= 1'b1;
    axi_wvalid <= 1'b1;
    axi_bready <= 1'b0;
    waited = 0;
    while ((axi_awvalid || axi_wvalid) && waited < 50) begin
      @(posedge ctl_clk);
      waited++;
      if (axi_awvalid && axi_awready)
        axi_awvalid <= 1'b0;
      if (axi_wvalid && axi_wready)
        axi_wvalid <= 1'b0;
    end
    axi_araddr <= REG_ID;
    axi_arvalid <= 1'b1;
    axi_rready <= 1'b0;
    do begin
      @(posedge ctl_clk);
      waited++;
    end while (!(axi_arvalid && axi_arready) && waited < 100);
    axi_arvalid <= 1'b0;
    while (!(axi_bvalid && axi_rvalid) && waited < 150) begin
      @(posedge ctl_clk);
      waited++;
    end
    if (!(axi_bvalid && axi_rvalid))
      fail($sformatf("responses before a control reset: BVALID %b RVALID %b after %0d ctl_clk cycles", axi_bvalid,
                     axi_rvalid, waited));

    // the pin falls 476 ps after an edge of ctl_clk, 1,428 ps before the next
    @(posedge ctl_clk);
    #(period_ns / 2.0);
    ctl_rst_n = 1'b0;
    fell = cycle;
    #0.005;
    if (axi_rvalid !== 1'b0 || axi_bvalid !== 1'b0)
      fail($sformatf("RVALID %b and BVALID %b 5 ps after ctl_rst_n fell in cycle %0d, %0.3f ns before the next ctl_clk edge, with RREADY and BREADY low",
                     axi_rvalid, axi_bvalid, fell, 1.5 * period_ns - 0.005));
    shown = 0;
    repeat (8) begin
      @(posedge core_clk);
      #0.005;
      if ((axi_rvalid !== 1'b0 || axi_bvalid !== 1'b0) && shown == 0) begin
        fail($sformatf("RVALID %b and BVALID %b at core edge %0d after ctl_rst_n fell in cycle %0d, the pin still low",
                       axi_rvalid, axi_bvalid, cycle - fell, fell));
        shown = 1;
      end
    end
    set_resets(1'b1, 1'b1);
    cycles(6);
    axi_release();
    check_id("after a control reset with both responses waiting");
  endtask

  static task automatic same_cycle_write_read(logic [11:0] addr, logic [31:0] value);
    int ticket;
    axi_request(AXI_BOTH, addr, value, 4'hf, 0, ticket);
    if (axi_answer_write_resp[ticket] !== OKAY || axi_answer_resp[ticket] !== OKAY)
      fail($sformatf("write and read of %03h in one cycle answered %0d and %0d", addr, axi_answer_write_resp[ticket],
                     axi_answer_resp[ticket]));
    if (axi_answer_data[ticket] !== value)
      fail($sformatf("read of %03h beside a write returned %08h, expected the written %08h", addr,
                     axi_answer_data[ticket], value));
    config_changed(addr == REG_TICK_DIV ? int'(value) : cfg_tick_div, addr == REG_TIMEOUT_TICKS ? int'(value) : cfg_timeout_ticks,
                   addr == REG_QUEUE_LIMIT ? int'(value) : cfg_queue_limit);
  endtask

  // A release that reaches a packet still arriving, once in each hold queue.
  // Every round holds one more key after it, so the next round's key takes the
  // next free queue. The writer's report sends the scanner to the waiting
  // queue beside its round, so the packet leaves soon after its last beat
  // rather than when the round comes by, up to HOLD_QUEUES cycles later. The
  // last round fills the table, where the model cannot tell a hold from a
  // give-up, so its key is compared exactly instead.
  static task automatic resume_in_every_queue(int limit);
    int fillers [$];
    int delays [$];
    int known_queues;
    int key;
    int first;
    int id;
    int slow;
    int fast;
    int delay;
    known_queues = hold_queues;
    hold_queues = queue_count;
    for (int n = 0; n < queue_count; n++) begin
      slow = n % 2 ? SW : AE;
      fast = n % 2 ? AE : SW;
      key = fresh_key();
      race_allowed[key] = n == queue_count - 1;
      first = rx_packet(slow, key, 1, 1);
      id = rx_packet(slow, key, 2, 24, -1, 0, 80);
      wait_entered(id, 1);
      cycles(28);
      void'(rx_packet(fast, key, 0, 1));
      wait_out(first);
      if (packets[id].t_last >= 0)
        fail("bench: the slow packet finished before the release reached it");
      wait_out(id);
      delay = int'(packets[id].t_out - packets[id].t_last);
      delays.push_back(delay);
      if (delay > limit)
        fail($sformatf("release waiting for a packet still arriving, with %0d queues held: %s reached tm %0d cycles after its last beat, more than %0d",
                       n, packet_name(id), delay, limit));
      wait_quiet(8);
      expect_log(key, "0 1h 2h", "release waiting for a packet still arriving");
      if (n < queue_count - 1) begin
        key = fresh_key();
        void'(rx_packet(fast, key, 1, 1));
        fillers.push_back(key);
        wait_quiet(8);
      end
    end
    note($sformatf("release waiting for a packet still arriving, in each of %0d queues: %0d to %0d cycles from its last beat to tm",
                   queue_count, delays.min()[0], delays.max()[0]));
    check_occupancy("with a key held in all queues but one");
    foreach (fillers[i])
      void'(rx_packet(i % 2 ? AE : SW, fillers[i], 0, 1));
    wait_quiet();
    foreach (fillers[i])
      expect_log(fillers[i], "0 1h", "release of the keys held in all queues but one");
    hold_queues = known_queues;
  endtask

  // Order run

  static task automatic test_order();
    int           key;
    int           other;
    int           id;
    int           front;
    int           third;
    int           ids [$];
    int           keys [$];
    logic [103:0] flow_a;
    logic [103:0] flow_c;
    set_timeout(255, 4095);

    // one key's sequence 0, 1, 2 through the ingress and back
    loop_on = 1'b1;
    loop_ae_delay = '{4, 8};
    key_used[12'h123] = 1'b1;
    key_used[12'h155] = 1'b1;
    flow_a = tuple_for_key(12'h123, random_tuple());
    for (int i = 0; i < 3; i++)
      void'(cls_packet(flow_a, 1'b1, random_range(1, 4)));
    wait_quiet();
    expect_log(12'h123, "0 1 2", "one key's sequence 0, 1, 2");

    // back-to-back single beats of one key: in order, then held and released
    loop_on = 1'b0;
    key = fresh_key();
    for (int seq = 0; seq < 8; seq++)
      void'(rx_packet(AE, key, seq, 1));
    wait_quiet();
    for (int seq = 9; seq < 16; seq++)
      void'(rx_packet(AE, key, seq, 1));
    wait_quiet();
    check_occupancy("with seven single beats held");
    void'(rx_packet(SW, key, 8, 1));
    wait_quiet();
    expect_log(key, "0 1 2 3 4 5 6 7 8 9h 10h 11h 12h 13h 14h 15h", "back-to-back packets of one key");

    // two held packets, then the missing one
    void'(rx_packet(AE, 12'h155, 1, 4));
    void'(rx_packet(AE, 12'h155, 2, 4));
    wait_quiet();
    void'(rx_packet(SW, 12'h155, 0, 1));
    wait_quiet();
    expect_log(12'h155, "0 1h 2h", "held P1 and P2, then P0");

    // a release reaching a packet whose last beat has not arrived: P3 from the
    // software path is placed while the release waits, and leaves after P2
    key = fresh_key();
    void'(rx_packet(AE, key, 1, 4));
    id = rx_packet(AE, key, 2, 200, -1, 0, 60);
    wait_entered(id, 20);
    void'(rx_packet(SW, key, 0, 1));
    cycles(100);
    if (packets[id].t_last >= 0)
      fail("bench: the slow packet finished before the release reached it");
    void'(rx_packet(SW, key, 3, 2));
    wait_quiet();
    expect_log(key, "0 1h 2h 3h", "release waiting for a packet still arriving");

    // The same wait, repeated on both return streams with first packets of 1
    // to 7 beats, so that the packet still arriving lies in different places
    // of its stream FIFO and in many header cells. P3 must be held, since
    // expected stays at 2 until P2 is released.
    for (int i = 0; i < 24; i++) begin
      key = fresh_key();
      void'(rx_packet(i % 2 ? SW : AE, key, 1, 1 + i % 7));
      id = rx_packet(i % 2 ? SW : AE, key, 2, 64, -1, 0, 75);
      wait_entered(id, 1);
      cycles(40);
      void'(rx_packet(i % 2 ? AE : SW, key, 0, 1));
      cycles(80);
      if (packets[id].t_last >= 0)
        fail("bench: the slow packet finished before the release reached it");
      void'(rx_packet(i % 2 ? AE : SW, key, 3, 2));
      wait_quiet();
      expect_log(key, "0 1h 2h 3h", "release reaching a packet still arriving");
    end

    // The same wait in every hold queue
    resume_in_every_queue(16);

    // The same wait while P2 is still queued behind another packet on its
    // return stream. With tm stopped, a 5-beat packet of another key cannot
    // leave, and P2 behind it stops after its first beats, so the hold buffer
    // has not started on P2 when the release reaches it. P0 and P3 come on the
    // other return stream, and P3 must be held. Twenty rounds on each stream,
    // with three packets a round on it, put P2 four times in each of the five
    // packet places of its stream FIFO, in many header cells. The stopped tm
    // widens the model's decision window, so the keys are marked as races and
    // their logs compared exactly.
    for (int i = 0; i < 40; i++) begin
      int slow;
      int fast;
      slow = i < 20 ? AE : SW;
      fast = i < 20 ? SW : AE;
      key = fresh_key();
      other = fresh_key();
      race_allowed[key] = 1'b1;
      race_allowed[other] = 1'b1;
      void'(rx_packet(slow, key, 1, 1 + i % 7));
      wait_quiet();
      ready_percent[TM] = 0;
      cycles(2);
      front = rx_packet(slow, other, 0, 5);
      id = rx_packet(slow, key, 2, 8);
      wait_entered(id, 1);
      packets[id].gap = 100;
      cycles(8);
      void'(rx_packet(fast, key, 0, 1));
      cycles(20);
      third = rx_packet(fast, key, 3, 2);
      cycles(20);
      if (packets[id].t_last >= 0 || packets[front].t_out >= 0 || packets[third].t_first < 0)
        fail("bench: P2 finished, tm took the packet ahead of it, or P3 was not taken while P2 waited");
      packets[id].gap = 0;
      ready_percent[TM] = 100;
      wait_quiet();
      expect_log(other, "0", "packet ahead of a held packet in its stream FIFO");
      expect_log(key, "0 1h 2h 3h", "release reaching a packet behind another in its stream FIFO");
    end

    // P3 offered together with P0, so that it meets the release either way
    key = fresh_key();
    race_allowed[key] = 1'b1;
    void'(rx_packet(AE, key, 1, 32));
    void'(rx_packet(AE, key, 2, 32));
    wait_quiet();
    void'(rx_packet(SW, key, 0, 1));
    id = rx_packet(AE, key, 3, 3);
    wait_quiet();
    if (log_of(key) != "0 1h 2h 3" && log_of(key) != "0 1h 2h 3h")
      fail($sformatf("append during a release: key %03h left tm as \"%s\"", key, log_of(key)));

    // An append read back at once: P1 is held, then P2 and P0 come back to back
    // on the same return port. The release of P1 reads its link in the cycle
    // after P2 was appended to it, before the link write has reached the
    // memory. The keys and sizes of P1 spread its header over the banks.
    for (int i = 0; i < 32; i++) begin
      key = fresh_key();
      void'(rx_packet(i % 2 ? SW : AE, key, 1, 1 + i % 7));
      wait_quiet();
      id = rx_packet(i % 2 ? SW : AE, key, 2, 1, -1, 0, 0, cycle + 2);
      void'(rx_packet(i % 2 ? SW : AE, key, 0, 1));
      wait_out(id, 2000);
      wait_quiet();
      expect_log(key, "0 1h 2h", "release reading a link just appended");
    end

    // two flows sharing one key: 0 = C miss, 1-10 = A hits, 11 = C miss, 12 = C hit
    loop_on = 1'b1;
    loop_ae_delay = '{4, 8};
    loop_sw_delay = '{400, 400};
    key = fresh_key();
    flow_a = tuple_for_key(12'(key), random_tuple());
    flow_c = tuple_for_key(12'(key), random_tuple());
    void'(cls_packet(flow_c, 1'b0, 2));
    for (int i = 0; i < 10; i++)
      void'(cls_packet(flow_a, 1'b1, random_range(1, 5)));
    cycles(150);
    void'(cls_packet(flow_c, 1'b0, 3));
    void'(cls_packet(flow_c, 1'b1, 2));
    wait_quiet(100);
    expect_log(key, "0 1h 2h 3h 4h 5h 6h 7h 8h 9h 10h 11 12h", "two flows sharing one key");
    loop_on = 1'b0;

    // two keys allocated in consecutive cycles from the two streams
    keys.delete();
    for (int i = 0; i < 8; i++)
      keys.push_back(fresh_key());
    for (int i = 0; i < 8; i++)
      void'(rx_packet(i % 2 ? SW : AE, keys[i], 1, 1, -1, 0, 0, cycle + 20));
    wait_quiet();
    check_occupancy("with eight keys allocated back to back");
    for (int i = 0; i < 8; i++)
      void'(rx_packet(i % 2 ? AE : SW, keys[i], 0, 1));
    wait_quiet();
    foreach (keys[i])
      expect_log(keys[i], "0 1h", "keys allocated in consecutive cycles");

    // window edges: 383 is held, 384 gives up, 511 gives up, 512 is late
    key = fresh_key();
    void'(rx_packet(AE, key, 383, 2));
    wait_quiet();
    check_occupancy("with a packet 383 ahead");
    void'(rx_packet(AE, key, 384, 2));
    wait_quiet();
    expect_log(key, "383h 384", "383 then 384 ahead");
    key = fresh_key();
    void'(rx_packet(SW, key, 511, 1));
    wait_quiet();
    void'(rx_packet(SW, key, 512, 1));
    void'(rx_packet(SW, key, 511, 1));
    wait_quiet();
    expect_log(key, "511 512 511L", "511 ahead");
    key = fresh_key();
    void'(rx_packet(AE, key, 512, 1));
    wait_quiet();
    void'(rx_packet(AE, key, 0, 1));
    void'(rx_packet(AE, key, 1, 1));
    wait_quiet();
    expect_log(key, "512L 0 1", "512 ahead");

    // sequence wrap: expected moved to 1001, then 1023 and 5 held across the wrap
    key = fresh_key();
    void'(rx_packet(SW, key, 500, 1));
    void'(rx_packet(SW, key, 1000, 1));
    wait_quiet();
    void'(rx_packet(AE, key, 1023, 3));
    void'(rx_packet(AE, key, 5, 3));
    wait_quiet();
    for (int seq = 1001; seq < 1023; seq++)
      void'(rx_packet(SW, key, seq, 1));
    wait_quiet();
    for (int seq = 0; seq < 5; seq++)
      void'(rx_packet(SW, key, seq, 1));
    wait_quiet();
    void'(rx_packet(SW, key, 1020, 1));
    void'(rx_packet(SW, key, 6, 1));
    wait_quiet();
    begin
      string want;
      want = "500 1000";
      for (int seq = 1001; seq < 1023; seq++)
        want = {want, $sformatf(" %0d", seq)};
      want = {want, " 1023h 0 1 2 3 4 5h 1020L 6"};
      expect_log(key, want, "sequence wrap");
    end

    // late packets of the current epoch
    key = fresh_key();
    for (int seq = 0; seq < 6; seq++)
      void'(rx_packet(AE, key, seq, 2));
    wait_quiet();
    void'(rx_packet(SW, key, 3, 2));
    void'(rx_packet(SW, key, 5, 1));
    wait_quiet();
    expect_log(key, "0 1 2 3 4 5 3L 5L", "late packets");

    // Keys of one next-expected memory in a row: that memory is read in every
    // cycle, so its write buffer fills before it can drain. The second round
    // goes one key at a time, and the third must see every word of it.
    keys.delete();
    for (int i = 0; i < 24; i++)
      keys.push_back(fresh_bank_key(2, keys));
    for (int seq = 0; seq < 3; seq++) begin
      foreach (keys[i]) begin
        key = keys[seq == 2 ? keys.size() - 1 - i : i];
        void'(rx_packet(i % 2 ? SW : AE, key, seq, 1, -1, 0, 0, cycle + 4));
        if (seq == 1)
          wait_quiet(4);
      end
      wait_quiet();
    end
    foreach (keys[i])
      expect_log(keys[i], "0 1 2", "keys of one next-expected memory in a row");

    // a release read meeting a writer: one key streams a chain out while another
    // key's long packet is written into the buffer
    key = fresh_key();
    other = fresh_key();
    for (int seq = 1; seq <= 8; seq++)
      void'(rx_packet(AE, key, seq, 32));
    wait_quiet();
    void'(rx_packet(SW, other, 1, MAX_BEATS));
    void'(rx_packet(AE, key, 0, 1, -1, 0, 0, cycle + 30));
    wait_quiet();
    void'(rx_packet(AE, other, 0, 1));
    wait_quiet();
    expect_log(key, "0 1h 2h 3h 4h 5h 6h 7h 8h", "release beside a writer");
    expect_log(other, "0 1h", "writer beside a release");

    // the ingress sequence wraps at 1024 for one key
    loop_on = 1'b1;
    loop_ae_delay = '{2, 6};
    key = fresh_key();
    flow_a = tuple_for_key(12'(key), random_tuple());
    for (int i = 0; i < 1030; i++)
      void'(cls_packet(flow_a, 1'b1, 1));
    wait_quiet(100);
    if (tm_log[key].size() != 1030 || tm_log[key][1029] != 5 * 4)
      fail($sformatf("ingress wrap: key %03h sent %0d packets to tm", key, tm_log[key].size()));

    // mixed ingress: steering, tags and payload of random flows
    make_flows(30, 3);
    loop_sw_delay = '{60, 200};
    for (int i = 0; i < 200; i++)
      void'(flow_packet(random_below(30), random_size(2)));
    strict = 1'b0;
  endtask

  // Give-up run

  static task automatic test_giveup();
    int key;
    int keys [$];
    int big [$];
    int id;
    int slow;
    int table_size;
    int held_keys [$];
    int first;
    int second;
    int far [4] = '{10, 100, 200, 383};
    set_timeout(255, 4095);

    // a hold running past 384 ahead
    key = fresh_key();
    foreach (far[i])
      void'(rx_packet(AE, key, far[i], 2));
    wait_quiet();
    check_occupancy("with four packets held up to 383 ahead");
    void'(rx_packet(AE, key, 384, 2));
    wait_quiet();
    expect_log(key, "10h 100h 200h 383h 384", "give-up at 384 ahead");

    // not beyond the tail of its own chain
    key = fresh_key();
    void'(rx_packet(AE, key, 5, 2));
    wait_quiet();
    void'(rx_packet(AE, key, 3, 2));
    wait_quiet();
    expect_log(key, "5h 3", "behind the ae chain tail");
    key = fresh_key();
    void'(rx_packet(SW, key, 7, 2));
    void'(rx_packet(SW, key, 9, 2));
    wait_quiet();
    void'(rx_packet(SW, key, 8, 2));
    wait_quiet();
    expect_log(key, "7h 9h 8", "behind the sw chain tail");
    key = fresh_key();
    void'(rx_packet(AE, key, 5, 2));
    wait_quiet();
    void'(rx_packet(SW, key, 4, 2));
    wait_quiet();
    void'(rx_packet(AE, key, 3, 2));
    wait_quiet();
    expect_log(key, "4h 5h 3", "give-up merging both chains");

    // queue at its cell limit: 30 cells hold six packets of four beats
    set_queue_limit(30);
    key = fresh_key();
    for (int seq = 1; seq <= 6; seq++)
      void'(rx_packet(AE, key, seq, 4));
    wait_quiet();
    check_occupancy("with a queue at its cell limit");
    void'(rx_packet(AE, key, 7, 4));
    wait_quiet();
    expect_log(key, "1h 2h 3h 4h 5h 6h 7", "queue at its cell limit");
    set_queue_limit(31);
    key = fresh_key();
    for (int seq = 1; seq <= 7; seq++)
      void'(rx_packet(AE, key, seq, 4));
    wait_quiet();
    void'(rx_packet(SW, key, 8, 4));
    wait_quiet();
    expect_log(key, "1h 2h 3h 4h 5h 6h 7h 8", "queue one cell below its limit");

    // Eight queues filled to a limit of 10 cells by one-beat packets, four keys
    // on each stream in turn, then one more packet each. The packets of a key
    // pass through every destination place of its stream FIFO, and each queue
    // must count its own cells alone.
    set_queue_limit(10);
    keys.delete();
    for (int i = 0; i < 8; i++)
      keys.push_back(fresh_key());
    for (int seq = 1; seq <= 6; seq++) begin
      foreach (keys[i])
        void'(rx_packet(i < 4 ? AE : SW, keys[i], seq, 1, -1, 0, 0, cycle + 2 + 4 * (i % 4)));
      wait_quiet(8);
      if (seq == 5)
        check_occupancy("with eight queues at a limit of 10 cells");
    end
    wait_quiet();
    foreach (keys[i])
      expect_log(keys[i], "1h 2h 3h 4h 5h 6", "queues filled by one-beat packets");
    set_queue_limit(1024);

    // a give-up that reaches a packet still arriving waits for it
    key = fresh_key();
    id = rx_packet(AE, key, 1, MAX_BEATS, -1, 0, 50);
    wait_entered(id, 40);
    void'(rx_packet(SW, key, 400, 1));
    wait_quiet();
    expect_log(key, "1h 400", "give-up reaching a packet still arriving");

    // buffer reserve: five packets of 289 cells leave 603 free
    keys.delete();
    for (int i = 0; i < 9; i++)
      keys.push_back(fresh_key());
    for (int seq = 1; seq <= 3; seq++)
      void'(rx_packet(AE, keys[0], seq, MAX_BEATS));
    for (int seq = 1; seq <= 2; seq++)
      void'(rx_packet(SW, keys[1], seq, MAX_BEATS));
    wait_quiet();
    check_occupancy("with five packets of 9,216 bytes held");

    // a packet being written counts 289 against the reserve
    slow = rx_packet(AE, keys[2], 1, MAX_BEATS, -1, 0, 40);
    wait_entered(slow, 100);
    void'(rx_packet(SW, keys[3], 1, 2));
    wait_quiet();
    expect_log(keys[3], "1", "reserve with a packet being written");

    // 314 free: one more long packet is held, then nothing
    void'(rx_packet(SW, keys[4], 1, MAX_BEATS));
    wait_quiet();
    check_occupancy("with 25 cells free");
    void'(rx_packet(AE, keys[5], 1, 2));
    wait_quiet();
    void'(rx_packet(AE, keys[4], 2, 2));
    wait_quiet();
    expect_log(keys[5], "1", "reserve reached, no queue");
    expect_log(keys[4], "1h 2", "reserve reached, with a queue");
    for (int i = 0; i < 3; i++)
      void'(rx_packet(i == 1 ? AE : SW, keys[i], 0, 1));
    wait_quiet();
    expect_log(keys[0], "0 1h 2h 3h", "release after the reserve cases");
    expect_log(keys[2], "0 1h", "release after the reserve cases");

    // exactly 303 free cells (289 in reach) and nothing being written: one more is held
    for (int seq = 1; seq <= 3; seq++) begin
      void'(rx_packet(AE, keys[6], seq, MAX_BEATS));
      void'(rx_packet(AE, keys[7], seq, MAX_BEATS));
    end
    wait_quiet();
    void'(rx_packet(AE, keys[8], 1, 10));
    wait_quiet();
    check_occupancy("with 303 cells free");
    first = fresh_key();
    second = fresh_key();
    void'(rx_packet(SW, first, 1, 1));
    wait_quiet();
    void'(rx_packet(SW, second, 1, 1));
    wait_quiet();
    expect_log(first, "", "an early packet with 303 cells free");
    expect_log(second, "1", "an early packet with 301 cells free");
    void'(rx_packet(AE, keys[6], 0, 1));
    void'(rx_packet(AE, keys[7], 0, 1));
    void'(rx_packet(AE, keys[8], 0, 1));
    void'(rx_packet(AE, first, 0, 1));
    wait_quiet();
    expect_log(first, "0 1h", "release after the reserve boundary");

    // table full: queues are taken one key at a time until the first give-up
    reg_expect(REG_ACTIVE_QUEUES, '1, 0, "ACTIVE_QUEUES before the table-full case");
    table_size = 0;
    held_keys.delete();
    for (int i = 0; i <= 161 && table_size == 0; i++) begin
      key = fresh_key();
      race_allowed[key] = 1'b1;
      id = rx_packet(i % 2 ? SW : AE, key, 1, 1);
      cycles(40);
      if (packets[id].t_out >= 0) begin
        table_size = i;
        if (packets[id].late || packets[id].held)
          fail("the packet that found the table full left marked late or held");
      end else begin
        held_keys.push_back(key);
      end
    end
    note($sformatf("the hold-queue table took %0d keys", table_size));
    if (table_size < 48 || table_size > 160)
      fail($sformatf("the table took %0d keys, outside 48 to 160", table_size));
    hold_queues = table_size;
    reg_expect(REG_ACTIVE_QUEUES, '1, table_size, "ACTIVE_QUEUES with the table full");
    void'(rx_packet(AE, key, 2, 1));
    wait_quiet();
    expect_log(key, "1 2", "table full, then in order");

    // one entry free, two new keys from the two streams in consecutive cycles
    void'(rx_packet(SW, held_keys[0], 0, 1));
    wait_quiet();
    expect_log(held_keys[0], "0 1h", "release of one queue in a full table");
    first = fresh_key();
    second = fresh_key();
    race_allowed[first] = 1'b1;
    race_allowed[second] = 1'b1;
    void'(rx_packet(AE, first, 1, 1, -1, 0, 0, cycle + 20));
    void'(rx_packet(SW, second, 1, 1, -1, 0, 0, cycle + 20));
    wait_quiet();
    if (tm_log[first].size() + tm_log[second].size() != 1)
      fail($sformatf("one free entry and two new keys: %0d of them left tm, expected exactly one",
                     tm_log[first].size() + tm_log[second].size()));
    reg_expect(REG_ACTIVE_QUEUES, '1, table_size, "ACTIVE_QUEUES after filling the last entry");
    held_keys.delete(0);
    held_keys.push_back(tm_log[first].size() == 0 ? first : second);
    foreach (held_keys[i])
      void'(rx_packet(i % 2 ? AE : SW, held_keys[i], 0, 1));
    wait_quiet();
    foreach (held_keys[i])
      expect_log(held_keys[i], "0 1h", "release after the table-full case");
  endtask

  // Timeout run

  static task automatic test_timeout();
    int key;
    int id;
    int keys [$];
    int ids [$];
    logic [31:0] timeouts_before;
    logic [31:0] timeouts_after;
    logic [31:0] late_before;
    logic [31:0] late_after;
    int raced;
    int gapped [3] = '{2, 3, 5};
    int next_key;
    set_timeout(0, 200);

    // packets 0 and 1 lost, 2 times out and leaves, then 0 and 1 are late
    key = fresh_key();
    id = rx_packet(AE, key, 2, 3);
    wait_out(id);
    void'(rx_packet(SW, key, 0, 1));
    void'(rx_packet(SW, key, 1, 1));
    wait_quiet();
    expect_log(key, "2h 0L 1L", "timeout of a single packet");

    // a release that stops at a gap restarts the timer
    key = fresh_key();
    foreach (gapped[i])
      void'(rx_packet(AE, key, gapped[i], 2));
    wait_quiet(800);
    void'(rx_packet(SW, key, 4, 1));
    wait_quiet();
    expect_log(key, "2h 3h 5h 4L", "two timeouts across a gap");

    // 5 from the fast path, 4 from software, 3 lost: the nearer head goes first
    key = fresh_key();
    for (int seq = 0; seq < 3; seq++)
      void'(rx_packet(AE, key, seq, 1));
    wait_quiet();
    void'(rx_packet(AE, key, 5, 2));
    wait_quiet();
    void'(rx_packet(SW, key, 4, 2));
    wait_quiet(600);
    void'(rx_packet(SW, key, 3, 1));
    wait_quiet();
    expect_log(key, "0 1 2 4h 5h 3L", "5 fast, 4 software, 3 lost");

    // in-order progress that releases nothing leaves the timer running
    key = fresh_key();
    void'(rx_packet(AE, key, 3, 2));
    cycles(60);
    void'(rx_packet(SW, key, 0, 1));
    void'(rx_packet(SW, key, 1, 1));
    wait_quiet(600);
    void'(rx_packet(SW, key, 2, 1));
    wait_quiet();
    expect_log(key, "0 1 3h 2L", "timeout after in-order packets");

    // a partial release restarts the timer for the rest
    key = fresh_key();
    void'(rx_packet(AE, key, 2, 2));
    void'(rx_packet(AE, key, 4, 2));
    wait_quiet();
    void'(rx_packet(SW, key, 0, 1));
    void'(rx_packet(SW, key, 1, 1));
    wait_quiet(600);
    void'(rx_packet(SW, key, 3, 1));
    wait_quiet();
    expect_log(key, "0 1 2h 4h 3L", "timeout after a partial release");

    // a timeout that reaches a packet still arriving waits for it
    key = fresh_key();
    id = rx_packet(AE, key, 1, MAX_BEATS, -1, 0, 60);
    wait_quiet(100);
    void'(rx_packet(SW, key, 0, 1));
    wait_quiet();
    expect_log(key, "1h 0L", "timeout of a packet still arriving");

    // a timeout while both return ports keep every decision slot busy
    set_timeout(3, 120);
    keys.delete();
    for (int i = 0; i < 64; i++)
      keys.push_back(fresh_crc_key());
    key = fresh_key();
    id = rx_packet(AE, key, 1, 2);
    for (int i = 0; i < 1500; i++) begin
      void'(in_order(AE, keys[random_below(32)], 1));
      void'(in_order(SW, keys[32 + random_below(32)], 1));
    end
    wait_out(id, 4000);
    if (packets[id].t_out - packets[id].t_first > 120 * 4 + 160 + 32)
      fail($sformatf("under full load the timeout released %s %0d cycles after it was held, more than %0d",
                     packet_name(id), packets[id].t_out - packets[id].t_first, 120 * 4 + 160 + 32));
    wait_quiet();

    // forty queues that expire within 400 cycles of each other, one beat each
    ids.delete();
    for (int i = 0; i < 40; i++) begin
      ids.push_back(rx_packet(i % 2 ? AE : SW, fresh_key(), 1, 1));
      cycles(10);
    end
    foreach (ids[i]) begin
      wait_out(ids[i], 4000);
      if (packets[ids[i]].t_out - packets[ids[i]].t_first > 120 * 4 + 160 + 48)
        fail($sformatf("among forty queues the timeout released %s %0d cycles after it was held, more than %0d",
                       packet_name(ids[i]), packets[ids[i]].t_out - packets[ids[i]].t_first, 120 * 4 + 160 + 48));
    end

    // timeout racing the missing packet: P0 is offered across the expiry
    set_timeout(0, 100);
    reg_read(REG_TIMEOUT_COUNT, timeouts_before);
    reg_read(REG_LATE_COUNT, late_before);
    keys.delete();
    ids.delete();
    for (int i = 0; i < 24; i++) begin
      key = fresh_key();
      race_allowed[key] = 1'b1;
      keys.push_back(key);
      ids.push_back(rx_packet(AE, key, 1, 1));
      void'(rx_packet(SW, key, 0, 1, -1, 0, 0, cycle + 80 + i * 12));
      cycles(3);
    end
    wait_quiet(400);
    raced = 0;
    foreach (keys[i]) begin
      if (log_of(keys[i]) == "1h 0L")
        raced++;
      else if (log_of(keys[i]) != "0 1h")
        fail($sformatf("timeout race: key %03h left tm as \"%s\"", keys[i], log_of(keys[i])));
    end
    reg_read(REG_TIMEOUT_COUNT, timeouts_after);
    reg_read(REG_LATE_COUNT, late_after);
    if (timeouts_after - timeouts_before != raced || late_after - late_before != raced)
      fail($sformatf("timeout race: %0d timeouts won, but TIMEOUT_COUNT rose by %0d and LATE_COUNT by %0d", raced,
                     timeouts_after - timeouts_before, late_after - late_before));
    note($sformatf("timeout race: the timeout came first for %0d of 24 keys", raced));
    if (raced == 0 || raced == 24)
      fail("timeout race: the sweep did not reach both outcomes");
  endtask

  // Reset run

  // Inputs offered from the first cycle after a core reset must wait for
  // STATUS.init_done: no read that saw it low may follow the first accepted beat.
  static task automatic check_init_after_reset();
    int ticket;
    int polls;
    polls = 0;
    do begin
      axi_request(AXI_READ, REG_STATUS, '0, '0, 0, ticket);
      if (axi_answer_data[ticket][0] === 1'b0 && first_accept_after_reset >= 0
          && first_accept_after_reset <= axi_answer_cycle[ticket])
        fail($sformatf("a stream input took a beat in cycle %0d, before STATUS.init_done rose", first_accept_after_reset));
      polls++;
    end while (axi_answer_data[ticket][0] !== 1'b1 && polls < 2000);
    if (axi_answer_data[ticket][0] !== 1'b1)
      fail("STATUS.init_done did not rise");
  endtask

  static task automatic core_reset_alone(int length);
    longint released;
    logic [31:0] data;
    set_resets(1'b0, 1'b1);

    // AXI keeps working while the core is in reset
    check_id("during a core reset");
    reg_expect(REG_TM_PACKETS, '1, 0, "TM_PACKETS during a core reset");
    reg_expect(REG_STATUS, 32'h1, 32'h0, "STATUS.init_done during a core reset");
    cycles(length);
    offer_everywhere((model_epoch + 1) & 3);
    set_resets(1'b1, 1'b1);
    check_init_after_reset();
  endtask

  // A beat waiting on every input when a reset ends, stamped with the epoch
  // that the block will have then
  static function automatic void offer_everywhere(int epoch);
    void'(cls_packet(fresh_tuple(), 1'b1, 2));
    for (int port = 0; port < 2; port++) begin
      void'(rx_packet(port, fresh_key(), 0, 2, epoch));
      rx_items[port].push_front(rx_items[port].pop_back());
    end
  endfunction

  static task automatic test_resets();
    int           key;
    int           ids [$];
    int           id;
    int           epoch;
    logic [31:0]  data;
    logic [1:0]   resp;
    bit           lost;
    logic [103:0] tuple;
    strict = 1'b0;
    decision_window = 48;

    // closing beats inserted at each input for a packet cut short
    key = fresh_key();
    void'(rx_packet(AE, key, 0, 6, -1, 3));
    void'(rx_packet(AE, key, 1, 2));
    wait_quiet();
    void'(rx_packet(SW, key, 2, 5, -1, 1));
    void'(rx_packet(SW, key, 3, 1));
    wait_quiet();
    expect_log(key, "0 1 2 3", "packets cut at ae_rx and sw_rx");
    loop_on = 1'b1;
    tuple = fresh_tuple();
    void'(cls_packet(tuple, 1'b1, 5, 2));
    wait_quiet();

    // A cut packet stays open at its output until the next first beat closes
    // it, and the packet counters count it from its first beat.
    reg_expect(REG_AE_PACKETS, '1, count_ae, "AE_PACKETS with a cut packet open on ae_tx");
    void'(cls_packet(tuple, 1'b0, 4, 1));
    wait_quiet();
    reg_expect(REG_SW_PACKETS, '1, count_sw, "SW_PACKETS with a cut packet open on sw_tx");
    void'(cls_packet(tuple, 1'b0, 3));
    wait_quiet(600);
    check_counters();

    // mid-traffic core reset: a long packet half through ae_rx and out on tm,
    // and packets of one key waiting in both return paths
    loop_ae_delay = '{20, 40};
    loop_sw_delay = '{300, 500};
    make_flows(16, 3);
    set_timeout(1, 300);
    random_traffic(60, 40, 0, 0);
    key = fresh_key();
    void'(rx_packet(AE, key, 0, 2));
    id = rx_packet(AE, key, 1, 2);
    wait_out(id);
    id = rx_packet(AE, fresh_key(), 0, MAX_BEATS);
    ids.delete();
    ids.push_back(rx_packet(AE, key, 3, 2));
    ids.push_back(rx_packet(AE, key, 4, 2));
    ids.push_back(rx_packet(SW, key, 2, 2, -1, 0, 0, cycle + 500));
    ids.push_back(rx_packet(SW, key, 5, 2, -1, 0, 0, cycle + 500));
    wait_entered(id, 150);
    if (!(tm_open && tm_id == id))
      fail("bench: the long packet is not on tm");
    epoch = model_epoch;
    core_reset_alone(20);
    if (model_epoch != ((epoch + 1) & 3))
      fail("bench: epoch bookkeeping");
    random_traffic(60, 40, 0, 0);
    wait_quiet(800);
    if (tm_log[key].size() != 6 || log_of(key).substr(0, 1) != "0 " || count_late_in_log(key) != 4)
      fail($sformatf("packets of the epoch before a core reset: key %03h left tm as \"%s\"", key, log_of(key)));
    check_counters();

    // control reset alone in mid-traffic: traffic goes on, settings return to
    // their defaults, and an access held across the reset is taken afterwards
    set_timeout(1, 300);
    set_queue_limit(500);
    fork
      random_traffic(120, 50, 0, 0);
      begin
        longint taken;
        cycles(100);
        set_resets(1'b1, 1'b0);
        taken = beats_in[CLS] + beats_out[TM];
        axi_acquire();
        cycles(4);
        fork
          begin
            cycles(30);
            set_resets(1'b1, 1'b1);
          end
          axi_write_raw(REG_QUEUE_LIMIT, 32'd700, 4'hf, 0, resp, lost);
        join
        axi_release();
        if (beats_in[CLS] + beats_out[TM] == taken)
          fail("traffic stopped during a control reset");
        if (lost || resp !== OKAY)
          fail("a write offered during a control reset was lost");
        config_changed(255, 40, 700);
        reg_expect(REG_QUEUE_LIMIT, 32'h7ff, 700, "QUEUE_LIMIT written across a control reset");
        reg_expect(REG_TICK_DIV, 32'hffff, 255, "TICK_DIV after a control reset");
        reg_expect(REG_TIMEOUT_TICKS, 32'hfff, 40, "TIMEOUT_TICKS after a control reset");
      end
    join
    set_timeout(1, 300);
    wait_quiet(800);
    check_counters();

    // control reset alone after a core reset stepped the epoch, with packets in
    // both return paths: they keep their epoch and are not late
    loop_hold = 1'b1;
    ids.delete();
    key = fresh_key();
    tuple = tuple_for_key(12'(key), random_tuple());
    for (int i = 0; i < 4; i++)
      ids.push_back(cls_packet(tuple, i >= 2, 2));
    wait_ingress();
    set_resets(1'b1, 1'b0);
    cycles(12);
    set_resets(1'b1, 1'b1);
    cycles(4);
    reg_expect(REG_STATUS, 32'h1, 32'h1, "STATUS.init_done after a control reset alone");
    loop_hold = 1'b0;
    wait_quiet(800);
    expect_log(key, "0 1 2h 3h", "packets in flight across a control reset");

    // both resets together clear the epoch, so older packets come back late
    ids.delete();
    loop_hold = 1'b1;
    key = fresh_key();
    tuple = tuple_for_key(12'(key), random_tuple());
    for (int i = 0; i < 4; i++)
      void'(cls_packet(tuple, i % 2, 2));
    wait_ingress();
    set_resets(1'b0, 1'b0);
    cycles(10);
    offer_everywhere(0);
    set_resets(1'b1, 1'b1);
    check_init_after_reset();
    if (model_epoch != 0)
      fail("bench: epoch bookkeeping after both resets");
    set_timeout(1, 300);
    loop_hold = 1'b0;
    wait_quiet(800);
    if (count_late != 4 || count_late_in_log(key) != 4)
      fail($sformatf("%0d packets of the older epoch came back late, expected 4", count_late));

    // the epoch steps with each core reset alone and wraps after four
    for (int i = 0; i < 4; i++) begin
      core_reset_alone(4);
      key = fresh_key();
      tuple = tuple_for_key(12'(key), random_tuple());
      void'(rx_packet(AE, key, 5, 1, (model_epoch + 3) & 3));
      void'(cls_packet(tuple, 1'b1, 1));
      wait_quiet(100);
      expect_log(key, "5L 0", "packet of the epoch before");
    end
    if (model_epoch != 0)
      fail("bench: epoch did not wrap");

    // FREE_CELLS around the end of the state clear
    free_cells_after_reset();
  endtask

  // Memory test run

  static task automatic test_mbist();
    logic [31:0] status;
    logic [31:0] data;
    longint      started;
    longint      finished;
    int          key;
    int          polls;
    int          keys [$];
    int          offered [$];
    int          counted_in;
    logic [9:0]  expected_fails;
    int          flow_key;
    logic [103:0] flow;
    int          returned [$];
    int          fresh [$];

    expected_fails = $test$plusargs("macro_upset=1") ? 10'h3fe : 10'h000;

    // step the epoch, then some traffic for the counters
    core_reset_alone(4);
    loop_on = 1'b1;
    // These flows miss and then hit, so a key can arrive on both return streams
    // within the decision window. Such a key is left to the order checks.
    strict = 1'b0;
    make_flows(10, 2);
    for (int i = 0; i < 30; i++)
      void'(flow_packet(random_below(10), random_range(1, 4)));
    wait_quiet(800);
    check_counters();
    strict = 1'b1;

    // Flow F sends 0 to 9 on cls, and the action engine returns 0 to 4 before
    // the memory test and keeps 5 to 9 until after it
    flow_key = fresh_key();
    flow = tuple_for_key(12'(flow_key), random_tuple());
    loop_held_back(flow, 10, returned);
    for (int i = 0; i < 5; i++)
      return_now(returned.pop_front());
    wait_quiet();
    expect_log(flow_key, "0 1 2 3 4", "flow F before the memory test");

    // memory test, with every input offered a beat meanwhile
    mbist_mode = 1'b1;
    counted_in = count_in;
    cycles(4);
    reg_expect(REG_STATUS, 32'h3, 32'h2, "STATUS with mbist_mode high");
    offered.delete();
    keys.delete();
    keys.push_back(fresh_key());
    keys.push_back(fresh_key());
    offered.push_back(rx_packet(AE, keys[0], 0, 2, (model_epoch + 1) & 3));
    offered.push_back(rx_packet(SW, keys[1], 0, 2, (model_epoch + 1) & 3));
    void'(cls_packet(fresh_tuple(), 1'b1, 2));
    reg_write(REG_BIST_CTRL, 32'h1);
    started = cycle;
    reg_expect(REG_STATUS, 32'h7, 32'h6, "STATUS while the memory test runs");
    polls = 0;
    do begin
      reg_read(REG_BIST_STATUS, status);
      polls++;
      if (polls == 2 && status[31] !== 1'b1 && status[9:0] !== 10'h3ff)
        fail("BIST_STATUS.busy did not rise after the start");
      check_bist_progress(status);
    end while (status[31] !== 1'b0 && polls < 30000);
    finished = cycle;
    if (status[31] !== 1'b0)
      fail("the memory test did not finish");
    // With +macro_upset=1 the 256x64 macro models upset one bit in the first
    // test (tb/macros), so the controllers of such macros, 1 to 9, fail in it
    // and in no later one; without it no controller fails.
    if (status[9:0] !== 10'h3ff)
      fail($sformatf("BIST_STATUS done bits are %03h", status[9:0]));
    if (status[25:16] !== expected_fails)
      fail($sformatf("memory test failed in controllers %03h, expected %03h", status[25:16], expected_fails));
    reg_read(REG_BIST_CYCLES, data);
    if (data == 0 || data > finished - started)
      fail($sformatf("BIST_CYCLES reads %0d, but the test took at most %0d cycles", data, finished - started));
    $display("FIGURE mbist_cycles %0d", data);
    $display("memory test: BIST_STATUS %08h", status);

    // A start while the test runs begins it again. This test finds no fault,
    // and the interface contract does not say whether a new start clears the
    // fail bits of the first one.
    reg_write(REG_BIST_CTRL, 32'h1);
    cycles(1000);
    reg_write(REG_BIST_CTRL, 32'h1);
    started = cycle;
    do begin
      reg_read(REG_BIST_STATUS, status);
      check_bist_progress(status);
    end while (status[31] !== 1'b0 && cycle - started < 30000);
    if (status[9:0] !== 10'h3ff || (status[25:16] !== 10'h0 && status[25:16] !== expected_fails))
      fail($sformatf("BIST_STATUS after a restarted test reads %08h", status));
    if (cycle - started < data - 20)
      fail($sformatf("a restarted test ended %0d cycles after the restart, sooner than a whole test (%0d)", cycle - started, data));
    foreach (offered[i])
      if (packets[offered[i]].state != QUEUED)
        fail("a packet entered during the memory test");
    if (count_in != counted_in)
      fail("a packet entered the ingress during the memory test");

    // traffic after the test, without a core reset
    end_memory_test();
    wait_quiet(200);
    expect_log(keys[0], "0", "packet offered on ae_rx during the memory test");
    expect_log(keys[1], "0", "packet offered on sw_rx during the memory test");

    // F sends 10 more, which are stamped 0 to 9 again. The action engine
    // returns the old 5 to 9 and then the new 0 to 9. The old ones are of the
    // epoch before the test, so they leave late, and the new ones in order.
    loop_held_back(flow, 10, fresh);
    foreach (returned[i])
      return_now(returned[i]);
    foreach (fresh[i])
      return_now(fresh[i]);
    wait_quiet();
    expect_log(flow_key, "0 1 2 3 4 5L 6L 7L 8L 9L 0 1 2 3 4 5 6 7 8 9", "flow F across the memory test");
    keys.delete();
    for (int i = 0; i < 5; i++) begin
      keys.push_back(fresh_key());
      for (int seq = 1; seq <= 6; seq++)
        void'(rx_packet(AE, keys[i], seq, random_range(1, 40)));
    end
    wait_quiet();
    foreach (keys[i])
      void'(rx_packet(SW, keys[i], 0, 1));
    for (int i = 0; i < 60; i++)
      void'(flow_packet(random_below(10), random_size(3)));
    wait_quiet(800);

    // A core reset with mbist_mode high starts no test: BIST_STATUS keeps its
    // reset value for longer than a whole test, until the next start.
    mbist_mode = 1'b1;
    cycles(4);
    set_resets(1'b0, 1'b1);
    cycles(8);
    set_resets(1'b1, 1'b1);
    cycles(data + 200);
    reg_expect(REG_BIST_STATUS, '1, 0, "BIST_STATUS after a core reset with mbist_mode high and no start");
    end_memory_test();

    // mbist_mode rising while tm sends a released packet, first a 9-beat
    // packet after both resets, then packets of 1 to 10 beats with the rise
    // at each of their beats
    set_resets(1'b0, 1'b0);
    cycles(8);
    set_resets(1'b1, 1'b1);
    check_init_after_reset();
    set_timeout(255, 4000);
    rise_during_release(9, 4, 1'b1);
    rises_during_releases(10);
    set_timeout(255, 40);
  endtask

  // Key K holds one packet on ae_rx, and 30 cycles after its last beat a
  // one-beat sequence 0 on sw_rx releases it. Its first beat moves on tm at
  // edge n, and mbist_mode rises between edges n + rise and n + rise + 1 and
  // falls 20 cycles later. Every beat that tm sends must be the packet's own,
  // and a cut packet is allowed. With report set a wrong beat fails the case,
  // and otherwise the case is noted and counted for rises_during_releases.
  static task automatic rise_during_release(int beats, int rise, bit report);
    string  wrong;
    int     key;
    int     held;
    int     owner;
    int     after;
    longint first;
    longint start;
    string  what;
    string  beat_text;
    what = $sformatf("mbist_mode rising between edges n+%0d and n+%0d of a released %0d-beat packet, whose first beat moved on tm at edge n",
                     rise, rise + 1, beats);
    wrong = "";
    key = fresh_key();
    held = rx_packet(AE, key, 1, beats);
    wait_entered(held, beats);
    cycles(30);
    void'(rx_packet(SW, key, 0, 1));
    tm_watch = held;
    watch_cycle.delete();
    watch_data.delete();
    start = cycle;
    do
      @(negedge core_clk);
    while (packets[held].t_out < 0 && cycle < start + 200);
    if (packets[held].t_out < 0) begin
      tm_watch = 0;
      wrong = $sformatf("%s was not released within 200 cycles of its trigger", packet_name(held));
      if (report)
        fail({what, ": ", wrong});
      rise_runs += !report;
      rise_failures += !report;
      return;
    end
    first = packets[held].t_out;
    repeat (rise)
      @(negedge core_clk);
    mbist_mode = 1'b1;
    cycles(20);
    end_memory_test();
    tm_watch = 0;

    // what each beat carried
    after = 0;
    foreach (watch_cycle[i]) begin
      if (watch_cycle[i] - first > rise)
        after++;
      if (watch_data[i] === beat_data(held, i, beats, 1'b0))
        continue;
      owner = -1;
      for (int beat = 0; beat < beats; beat++)
        if (watch_data[i] === payload(held, beat))
          owner = beat;
      beat_text = owner >= 0 ? $sformatf("the data of beat %0d", owner) : "data of none of its beats";
      wrong = {wrong, wrong == "" ? "" : ", ", $sformatf("beat %0d at edge n+%0d carried %s", i, watch_cycle[i] - first, beat_text)};
    end
    if (wrong != "") begin
      wrong = {wrong, watch_cycle.size() == beats ? ", and the packet ended whole"
                                                   : $sformatf(", and the packet was cut after beat %0d", watch_cycle.size() - 1)};
      if (report)
        fail($sformatf("%s: %s (%0d beats after the rise), where every beat of a packet that tm sends is its own and a packet whose beats can no longer be read is cut",
                       what, wrong, after));
    end
    expect_log(key, "0 1h", what);
    rise_runs += !report;
    if (!report && wrong != "") begin
      rise_failures++;
      rise_failed = {rise_failed, $sformatf(" %0d/%0d", beats, rise)};
      note($sformatf("mbist_mode rising after edge n+%0d of a released %0d-beat packet: %s", rise, beats, wrong));
    end
  endtask

  // A rise at each beat of released packets of 1 to the longest beats. Each
  // failing case is noted, and one error gives the count. The cases count
  // into the bench's state, which starts at zero. Counters set to zero in this
  // task read zero again after the loop in the simulator, which loses the
  // updates made by the calls.
  static task automatic rises_during_releases(int longest);
    for (int beats = 1; beats <= longest; beats++)
      for (int rise = 0; rise < beats; rise++)
        rise_during_release(beats, rise, 1'b0);
    if (rise_failures > 0)
      fail($sformatf("mbist_mode rising during released packets of 1 to %0d beats: in %0d of %0d cases tm sent beats that were not the packet's own (each noted above; beats/rise:%s), where every beat of a packet that tm sends is its own and a packet whose beats can no longer be read is cut",
                     longest, rise_failures, rise_runs, rise_failed));
  endtask

  // mbist_mode falls: the state memories are cleared and the epoch steps by
  // one, so packets stamped before the test come back late
  static task automatic end_memory_test();
    // a packet that tm had begun may have been cut, so its next beat is a first beat
    if (tm_open) begin
      packets[tm_id].state = DROPPED;
      tm_open = 1'b0;
    end
    mbist_mode = 1'b0;
    model_clear_state();
    model_epoch = (model_epoch + 1) & 3;
    first_accept_after_reset = -1;
    check_init_after_reset();
  endtask

  // Packets of one flow on cls, taken off the loop once they have left ae_tx,
  // by packet id
  static task automatic loop_held_back(input logic [103:0] tuple, input int count, output int ids [$]);
    int kept [$];
    ids.delete();
    loop_hold = 1'b1;
    for (int i = 0; i < count; i++)
      ids.push_back(cls_packet(tuple, 1'b1, 1));
    wait_ingress();
    foreach (rx_items[AE][i])
      if (!(rx_items[AE][i] inside {ids}))
        kept.push_back(rx_items[AE][i]);
    rx_items[AE] = kept;
    kept.delete();
    foreach (held_back[i])
      if (!(held_back[i] inside {ids}))
        kept.push_back(held_back[i]);
    held_back = kept;
    loop_hold = 1'b0;
  endtask

  static function automatic void return_now(int id);
    packets[id].not_before = cycle;
    rx_items[AE].push_back(id);
  endfunction

  // All ten controllers start together and test macros of 256 words, so they
  // finish together: while the test runs, no done bit stands alone.
  static function automatic void check_bist_progress(logic [31:0] status);
    if (status[31] === 1'b1 && status[9:0] !== 10'h000 && status[9:0] !== 10'h3ff)
      fail($sformatf("BIST_STATUS reads %08h: some controllers are done while the test runs", status));
  endfunction

  // Latency run

  static task automatic test_latency();
    int     key;
    int     id;
    int     fast_max;
    int     held_max;
    int     trigger;
    int     keys [$];
    int     held [$];
    int     latency;
    int     measured;
    set_timeout(255, 4095);

    // fast path, both return ports, no contention
    fast_max = 0;
    for (int i = 0; i < 64; i++) begin
      key = fresh_key();
      id = rx_packet(i % 2 ? SW : AE, key, 0, random_range(1, 6));
      wait_out(id);
      cycles(6);
      latency = int'(packets[id].t_out - packets[id].t_first);
      if (latency > fast_max)
        fast_max = latency;
    end
    $display("FIGURE fast_latency_cycles %0d", fast_max);

    // held packets: fill the buffer past seven banks, one packet of each key
    // and gap at a time, then release each with a one-beat trigger that has
    // left tm before the released packet reaches the merge
    keys.delete();
    held.delete();
    for (int i = 0; i < 4; i++)
      keys.push_back(fresh_key());
    for (int n = 0; n < 15; n++)
      for (int i = 0; i < 4; i++) begin
        held.push_back(rx_packet(AE, keys[i], 2 * n + 1, 28));
        wait_quiet(4);
      end
    keys.push_back(fresh_key());
    held.push_back(rx_packet(AE, keys[4], 1, MAX_BEATS));
    wait_quiet();
    check_occupancy("with the hold buffer past seven banks");
    held_max = 0;
    measured = 0;
    for (int n = 0; n < 16; n++)
      for (int i = 0; i < 5; i++) begin
        if ((i == 4) != (n == 15))
          continue;
        trigger = rx_packet(n % 2 ? AE : SW, keys[i], i == 4 ? 0 : 2 * n, 1);
        id = held[i == 4 ? 60 : n * 4 + i];
        wait_out(id);
        wait_quiet(8);
        if (packets[trigger].t_end >= packets[id].t_out)
          fail("bench: the trigger had not left before the released packet");
        latency = int'(packets[id].t_out - (packets[trigger].t_first + 2));
        measured++;
        if (latency > held_max)
          held_max = latency;
      end
    $display("FIGURE held_latency_cycles %0d", held_max);
    note($sformatf("held latency over %0d releases", measured));
  endtask

  // Workload run

  // Beat counters by number: 0 to 2 in (cls, ae_rx, sw_rx), 3 to 5 out (ae_tx, sw_tx, tm)
  static function automatic longint beat_count(int which);
    return which < 3 ? beats_in[which] : beats_out[which - 3];
  endfunction

  static task automatic measure(input int which, input int warm_beats, input int window, output real rate);
    longint start_cycle;
    longint start_beats;
    longint begin_count;
    begin_count = beat_count(which);
    start_cycle = cycle;
    while (beat_count(which) - begin_count < warm_beats) begin
      @(posedge core_clk);
      if (cycle - start_cycle > 20000) begin
        fail("no traffic to measure");
        rate = 0.0;
        return;
      end
    end
    start_cycle = cycle;
    start_beats = beat_count(which);
    cycles(window);
    rate = real'(beat_count(which) - start_beats) / real'(cycle - start_cycle);
  endtask

  static task automatic test_workload();
    real  rate;
    real  lowest;
    real  decisions;
    int   keys [$];
    int   key;
    int   first;
    int   last;
    int   beats;
    int   ids [$];
    longint start_cycle;
    longint start_count;
    int     held_sizes [3] = '{0, 2, 3};
    string  size_names [3] = '{"2 to 5 beats", "64 bytes", "65 bytes"};
    set_timeout(255, 4095);
    lowest = 1.0e9;

    // ingress: hits to ae_tx, then misses to sw_tx
    for (int hit = 1; hit >= 0; hit--) begin
      for (int i = 0; i < 500; i++)
        void'(cls_packet(fresh_tuple(), hit[0], random_range(2, 6)));
      fork
        measure(CLS, 200, 1000, rate);
        begin
          real out_rate;
          measure(hit ? 3 + AE : 3 + SW, 200, 1000, out_rate);
          if (out_rate < lowest)
            lowest = out_rate;
          $display("rate %s %.1f Gb/s", hit ? "cls->ae_tx" : "cls->sw_tx", gbps(out_rate));
        end
      join
      if (rate < lowest)
        lowest = rate;
      $display("rate cls in (%s) %.1f Gb/s", hit ? "hits" : "misses", gbps(rate));
      wait_quiet();
    end

    // return ports, in-order packets
    for (int port = 0; port < 2; port++) begin
      keys.delete();
      for (int i = 0; i < 64; i++)
        keys.push_back(fresh_crc_key());
      for (int i = 0; i < 500; i++)
        void'(in_order(port, keys[random_below(64)], random_range(2, 6)));
      fork
        measure(port, 200, 1000, rate);
        begin
          real out_rate;
          measure(3 + TM, 200, 1000, out_rate);
          if (out_rate < lowest)
            lowest = out_rate;
          $display("rate %s->tm %.1f Gb/s", port == AE ? "ae_rx" : "sw_rx", gbps(out_rate));
        end
      join
      if (rate < lowest)
        lowest = rate;
      $display("rate %s in %.1f Gb/s", port == AE ? "ae_rx" : "sw_rx", gbps(rate));
      wait_quiet();
    end

    // held in at line rate, then released out at line rate: packets of 2 to 5
    // beats, then of 64 bytes (2 beats) and of 65 bytes (3 beats)
    set_queue_limit(2047);
    foreach (held_sizes[size]) begin
      key = fresh_crc_key();
      ids.delete();
      for (int seq = 1; seq <= 230; seq++)
        ids.push_back(rx_packet(AE, key, seq, held_sizes[size] > 0 ? held_sizes[size] : random_range(2, 5)));
      measure(AE, 50, 350, rate);
      lowest = rate < lowest ? rate : lowest;
      $display("rate ae_rx held in (%s) %.1f Gb/s", size_names[size], gbps(rate));
      wait_quiet();
      void'(rx_packet(SW, key, 0, 1));
      measure(3 + TM, 50, 350, rate);
      lowest = rate < lowest ? rate : lowest;
      $display("rate released to tm (%s) %.1f Gb/s", size_names[size], gbps(rate));
      wait_quiet();
      if (verbose)
        foreach (ids[i])
          if (packets[ids[i]].t_end - packets[ids[i]].t_out + 1 != packets[ids[i]].beats)
            note($sformatf("%s took %0d cycles for %0d beats on tm", packet_name(ids[i]),
                           packets[ids[i]].t_end - packets[ids[i]].t_out + 1, packets[ids[i]].beats));
          else if (i > 0 && packets[ids[i]].t_out != packets[ids[i - 1]].t_end + 1)
            note($sformatf("release gap of %0d cycles before %s of %0d beats, after %0d beats", packets[ids[i]].t_out - packets[ids[i - 1]].t_end - 1,
                           packet_name(ids[i]), packets[ids[i]].beats, packets[ids[i - 1]].beats));
    end
    set_queue_limit(1024);
    $display("FIGURE stream_gbps %.1f", gbps(lowest));

    // decisions: one-beat in-order packets on both return ports at once
    keys.delete();
    for (int i = 0; i < 512; i++)
      keys.push_back(fresh_crc_key());
    for (int i = 0; i < 2500; i++) begin
      void'(in_order(AE, keys[random_below(256)], 1));
      void'(in_order(SW, keys[256 + random_below(256)], 1));
    end
    start_count = first_beats_out[TM];
    while (first_beats_out[TM] - start_count < 300)
      @(posedge core_clk);
    start_cycle = cycle;
    start_count = first_beats_out[TM];
    cycles(2000);
    decisions = real'(first_beats_out[TM] - start_count) / real'(cycle - start_cycle);
    $display("FIGURE decisions_per_cycle %.3f", decisions);
    wait_quiet();

    // mixed traffic for the activity: misses, hits, losses and timeouts
    strict = 1'b0;
    decision_window = 48;
    set_timeout(3, 120);
    loop_on = 1'b1;
    loop_ae_delay = '{4, 30};
    loop_sw_delay = '{150, 400};
    loop_loss = 2;
    ready_percent = '{95, 95, 90};
    release_slowdown = 2;
    make_flows(40, 4);
    random_traffic(1500, 45, 1, 1);
    ready_percent = '{100, 100, 100};
  endtask

  // Random runs

  static task automatic test_pressure();
    int key;
    strict = 1'b0;
    decision_window = 200;
    step_margin = 64;
    release_slowdown = 4;
    set_timeout(1, 400);
    loop_on = 1'b1;
    loop_ae_delay = '{2, 40};
    loop_sw_delay = '{100, 600};
    loop_loss = 3;
    ready_percent = '{60, 40, 35};
    make_flows(24, 6);
    random_traffic(700, 50, 3, 0);

    // long held chains released into a stalling tm
    for (int i = 0; i < 4; i++) begin
      key = fresh_key();
      for (int seq = 1; seq <= 10; seq++)
        void'(rx_packet(seq % 3 ? AE : SW, key, seq, random_size(10)));
      void'(rx_packet(SW, key, 0, 1, -1, 0, 0, cycle + 300));
    end
    random_traffic(300, 40, 2, 0);
    ready_percent = '{100, 100, 100};
  endtask

  static task automatic test_soak();
    strict = 1'b0;
    decision_window = 64;
    step_margin = 48;
    release_slowdown = 2;
    set_timeout(0, 60 + random_below(200));
    loop_on = 1'b1;
    loop_ae_delay = '{2, 30};
    loop_sw_delay = '{40, 500};
    loop_loss = 4;
    loop_swap = 3;
    ready_percent = '{85, 85, 75};
    make_flows(32, 6);
    random_traffic(2500, 60, 1, 1);
    ready_percent = '{100, 100, 100};
  endtask

  // Counters phase

  // One-beat packets at one a cycle on cls, hits and misses in turn, looped
  // back through both return streams, carry IN_PACKETS and TM_PACKETS past
  // 2^18. Hits have key bit 11 low and misses high, because the ingress takes
  // a first beat every cycle only while that bit alternates. A key keeps to one
  // stream and no earlier flow shares it, so every packet takes the fast path.
  static task automatic count_phase();
    int           total;
    int           flows;
    int           sent;
    int           key;
    logic [103:0] tuple;
    logic [103:0] hits [$];
    logic [103:0] misses [$];
    int           ids [$];

    // The test before ends as a run without this phase would
    drain();
    check_counters();
    note($sformatf("counters phase starts after %0d packets in and %0d on tm", count_in, count_tm));

    // Settings for the fast path at full rate
    strict = 1'b1;
    decision_window = 24;
    step_margin = 32;
    release_slowdown = 1;
    set_timeout(255, 40);
    ready_percent = '{100, 100, 100};
    rx_gap = '{0, 0};
    cls_gap = 0;
    loop_on = 1'b1;
    loop_hold = 1'b0;
    loop_ae_delay = '{4, 8};
    loop_sw_delay = '{20, 40};
    loop_loss = 0;
    loop_swap = 0;

    flows = 64;
    while (hits.size() < flows || misses.size() < flows) begin
      tuple = random_tuple();
      key = int'(key_of(tuple));
      if (key_used[key] || (key[11] ? misses.size() : hits.size()) == flows)
        continue;
      key_used[key] = 1'b1;
      if (key[11])
        misses.push_back(tuple);
      else
        hits.push_back(tuple);
    end

    // Enough packets that the run's tm count ends 1,000 past 2^18. Records of
    // packets that have left tm are dropped as the phase goes. With every
    // record kept, it took half as long again.
    total = 32'h4_0000 + 1000 - count_tm;
    sent = 0;
    while (sent < total) begin
      while (cls_items.size() < 8 && sent < total) begin
        if (sent % 2 == 0)
          ids.push_back(cls_packet(hits[random_below(flows)], 1'b1, 1));
        else
          ids.push_back(cls_packet(misses[random_below(flows)], 1'b0, 1));
        sent++;
      end
      @(posedge core_clk);
      while (ids.size() > 0 && packets.exists(ids[0]) && packets[ids[0]].state == DONE) begin
        packets.delete(ids[0]);
        cls_db.delete(ids[0]);
        tx_done.delete(ids[0]);
        void'(ids.pop_front());
      end
    end

    // Counts since the core reset at the start of the run, as the counters keep them
    drain();
    if (count_in < 32'h4_0000 || count_tm < 32'h4_0000)
      fail($sformatf("the run took %0d packets on cls and sent %0d on tm, fewer than 2^18", count_in, count_tm));
  endtask
