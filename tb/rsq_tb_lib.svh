// Helpers, AXI accesses, the reference model and the monitors

  // Messages, random numbers, payload and keys

  static function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 30)
      $display("further errors are counted but not shown");
  endfunction

  static function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  static function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'($urandom % limit);
  endfunction

  static function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  static function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  static function automatic int ahead(int seq, int from);
    return (seq - from) & 1023;
  endfunction

  // Payload of one beat: a hash of packet id and beat number
  static function automatic logic [255:0] payload(int id, int beat);
    logic [63:0]  x;
    logic [255:0] data;
    x = {32'(id), 32'(beat)} ^ 64'h9e37_79b9_7f4a_7c15;
    for (int word = 0; word < 4; word++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 7);
      x = x ^ (x << 17);
      data[word * 64 +: 64] = x;
    end
    return data;
  endfunction

  static function automatic logic [255:0] beat_data(int id, int beat, int beats, bit closed);
    if (closed && beat == beats - 1)
      return '0;
    return payload(id, beat);
  endfunction

  // CRC-16/CCITT-FALSE over the 5-tuple, bit 103 first
  static function automatic logic [15:0] crc16(logic [103:0] tuple);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hffff;
    for (int b = 103; b >= 0; b--) begin
      feedback = crc[15] ^ tuple[b];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  static function automatic logic [11:0] key_of(logic [103:0] tuple);
    logic [15:0] crc;
    crc = crc16(tuple);
    return crc[11:0];
  endfunction

  static function automatic logic [103:0] random_tuple();
    logic [103:0] tuple;
    tuple[31:0] = $urandom;
    tuple[63:32] = $urandom;
    tuple[79:64] = 16'($urandom);
    tuple[95:80] = 16'($urandom);
    tuple[103:96] = chance(70) ? 8'd6 : 8'd17;
    return tuple;
  endfunction

  // The last 16 bits that the CRC takes are the low half of the source address,
  // so some value of them gives any key.
  static function automatic logic [103:0] tuple_for_key(logic [11:0] key, logic [103:0] base);
    logic [103:0] tuple;
    tuple = base;
    for (int v = 0; v < 65536; v++) begin
      tuple[15:0] = 16'(v);
      if (key_of(tuple) == key)
        return tuple;
    end
    fail($sformatf("no tuple found for key %03h", key));
    return base;
  endfunction

  static function automatic void check_reference_functions();
    logic [103:0] tuple;
    if (crc16('0) != 16'h280c)
      fail("bench CRC of the zero tuple is not 0x280C");
    tuple = {8'd6, 16'd80, 16'd1234, 32'h0a00_0002, 32'h0a00_0001};
    if (crc16(tuple) != 16'hc33d)
      fail("bench CRC of the example tuple is not 0xC33D");
  endfunction

  static function automatic int key_of_packet(int id);
    return int'(packets[id].tag[11:0]);
  endfunction

  static function automatic int seq_of(int id);
    return int'(packets[id].tag[21:12]);
  endfunction

  static function automatic string packet_name(int id);
    return $sformatf("packet %0d (key %03h seq %0d)", id, packets[id].tag[11:0], packets[id].tag[21:12]);
  endfunction

  static task automatic finish_run();
    if (errors == 0 && !checking)
      fail("the run ended before checking started");
    $display("cycles %0d, errors %0d", cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // AXI4-Lite accesses

  static task automatic axi_acquire();
    while (axi_busy)
      @(posedge ctl_clk);
    axi_busy = 1'b1;
  endtask

  static task automatic axi_release();
    axi_busy = 1'b0;
  endtask

  // One write. order 0 offers address and data together, 1 data three cycles
  // ahead of the address, 2 the address three cycles ahead of the data.
  static task automatic axi_write_raw(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                               input int order, output logic [1:0] resp, output bit lost);
    bit aw_done;
    bit w_done;
    int waited;
    aw_done = 1'b0;
    w_done = 1'b0;
    lost = 1'b0;
    resp = 2'bxx;
    axi_awaddr <= addr;
    axi_wdata <= data;
    axi_wstrb <= strb;
    axi_bready <= 1'b1;
    if (order != 1)
      axi_awvalid <= 1'b1;
    if (order != 2)
      axi_wvalid <= 1'b1;
    waited = 0;
    while (!(aw_done && w_done)) begin
      @(posedge ctl_clk);
      waited++;
      if (axi_awvalid && axi_awready) begin
        aw_done = 1'b1;
        axi_awvalid <= 1'b0;
      end
      if (axi_wvalid && axi_wready) begin
        w_done = 1'b1;
        axi_wvalid <= 1'b0;
      end
      if (waited == 3 && order == 1)
        axi_awvalid <= 1'b1;
      if (waited == 3 && order == 2)
        axi_wvalid <= 1'b1;
      if ((aw_done || w_done) && !ctl_rst_n) begin
        lost = 1'b1;
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        axi_bready <= 1'b0;
        return;
      end
      if (waited > axi_timeout) begin
        fail($sformatf("AXI write to %03h was not accepted", addr));
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        lost = 1'b1;
        return;
      end
    end
    waited = 0;
    forever begin
      @(posedge ctl_clk);
      if (!ctl_rst_n) begin
        lost = 1'b1;
        break;
      end
      if (axi_bvalid && axi_bready) begin
        resp = axi_bresp;
        break;
      end
      if (++waited > axi_timeout) begin
        fail($sformatf("no AXI write response for %03h", addr));
        lost = 1'b1;
        break;
      end
    end
    axi_bready <= 1'b0;
  endtask

  static task automatic axi_read_raw(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                              output bit lost);
    int waited;
    lost = 1'b0;
    data = 'x;
    resp = 2'bxx;
    axi_araddr <= addr;
    axi_arvalid <= 1'b1;
    axi_rready <= 1'b1;
    waited = 0;
    forever begin
      @(posedge ctl_clk);
      if (axi_arvalid && axi_arready) begin
        axi_arvalid <= 1'b0;
        break;
      end
      if (++waited > axi_timeout) begin
        fail($sformatf("AXI read of %03h was not accepted", addr));
        axi_arvalid <= 1'b0;
        lost = 1'b1;
        return;
      end
    end
    waited = 0;
    forever begin
      @(posedge ctl_clk);
      if (!ctl_rst_n) begin
        lost = 1'b1;
        break;
      end
      if (axi_rvalid && axi_rready) begin
        data = axi_rdata;
        resp = axi_rresp;
        break;
      end
      if (++waited > axi_timeout) begin
        fail($sformatf("no AXI read data for %03h", addr));
        lost = 1'b1;
        break;
      end
    end
    axi_rready <= 1'b0;
  endtask

  static task automatic axi_request(input int kind, input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             input int order, output int ticket);
    axi_request_t request;
    request.kind = kind;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    request.order = order;
    ticket = axi_issued++;
    axi_requests.push_back(request);
    while (axi_answered <= ticket)
      @(posedge ctl_clk);
    axi_lost = axi_answer_lost[ticket];
  endtask

  static task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, input int order = 0);
    int ticket;
    axi_request(AXI_WRITE, addr, data, strb, order, ticket);
    resp = axi_answer_resp[ticket];
  endtask

  static task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int ticket;
    axi_request(AXI_READ, addr, '0, '0, 0, ticket);
    data = axi_answer_data[ticket];
    resp = axi_answer_resp[ticket];
  endtask

  // Register read that must answer OKAY
  static task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (!axi_lost && resp !== OKAY)
      fail($sformatf("read of %03h answered %0d", addr, resp));
  endtask

  static task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hf, resp);
    if (!axi_lost && resp !== OKAY)
      fail($sformatf("write of %03h answered %0d", addr, resp));
  endtask

  static task automatic reg_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s reads %0h, expected %0h", name, data & mask, value & mask));
  endtask

  // ID register
  // A trial metal ECO moves only the metal revision, so a run for it gives
  // +metal_revision=N and every other field must stay as released.
  static task automatic check_id(input string when);
    logic [31:0] data;
    logic [31:0] expected;
    if (metal_revision < 0 || metal_revision > 15) begin
      fail($sformatf("+metal_revision=%0d does not fit the 4-bit field", metal_revision));
      return;
    end
    expected = {BLOCK_IDENTITY, BASE_REVISION, 4'(metal_revision)};
    reg_read(REG_ID, data);
    if (data !== expected)
      fail($sformatf("ID %s reads %08h (identity %06h, base revision %0d, metal revision %0d), expected %08h",
                     when, data, data[31:8], data[7:4], data[3:0], expected));
  endtask

  // Settings that the model follows
  static task automatic set_timeout(int tick_div, int ticks);
    reg_write(REG_TICK_DIV, tick_div);
    reg_write(REG_TIMEOUT_TICKS, ticks);
    config_changed(tick_div, ticks, cfg_queue_limit);
  endtask

  static task automatic set_queue_limit(int limit);
    reg_write(REG_QUEUE_LIMIT, limit);
    config_changed(cfg_tick_div, cfg_timeout_ticks, limit);
  endtask

  static task automatic wait_init_done(int limit = 2000);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < limit);
    if (status[0] !== 1'b1)
      fail("STATUS.init_done did not rise");
  endtask

  // Reference model of the egress, key by key, and the tm scoreboard
  //
  // The model decides each packet when its first beat is accepted, and treats
  // releases and timeouts as events inside a window of cycles. Where the outcome
  // depends on how two events of one key fall within their windows, the key is
  // left to the tm-order checks alone until it has nothing inside the block.

  static function automatic void clear_key(int key);
    expected[key] = 0;
    ingress_seq[key] = 0;
    seen_expected[key] = 0;
    jump_base[key] = 0;
    jumping[key] = 1'b0;
    queue_on[key] = 1'b0;
    releasing[key] = 1'b0;
    event_lo[key] = NEVER;
    event_hi[key] = NEVER;
    waiting_for[key] = 0;
    chains[2 * key].delete();
    chains[2 * key + 1].delete();
    predicted[key].delete();
    late_ahead[key].delete();
    timeout_due[key] = -1;
    unsure[key] = 1'b0;
    race_allowed[key] = 1'b0;
    freed_until[key] = -1;
    inside_count[key] = 0;
    last_out[key] = -1000;
    last_in[key] = -1000;
    for (int port = 0; port < 2; port++) begin
      last_arrival[2 * key + port] = -1000;
      arrival_due[2 * key + port] = -1000;
      arrival_seen[2 * key + port] = 1'b1;
      last_arrival_id[2 * key + port] = 0;
      arrival_base[2 * key + port] = 0;
      arrival_class[2 * key + port] = 0;
    end
  endfunction

  // State memories cleared: after a core reset, and when mbist_mode falls
  static function automatic void model_clear_state();
    for (int key = 0; key < 4096; key++)
      clear_key(key);
    active_keys.delete();
    in_block.delete();
    floating.delete();
    releases_pending.delete();
  endfunction

  static function automatic void model_clear_counts();
    count_in = 0;
    count_ae = 0;
    count_sw = 0;
    count_tm = 0;
    count_late = 0;
    count_held = 0;
    count_cut = 0;
    model_timeouts = 0;
    model_overflows = 0;
    unsure_jumps = 0;
  endfunction

  static function automatic void start_timer(int key, longint lo, longint hi);
    longint step;
    int     scan;
    step = cfg_tick_div + 1;
    scan = hold_queues > 0 ? hold_queues : 160;
    event_lo[key] = lo + (cfg_timeout_ticks - 1) * step - 2;
    event_hi[key] = hi + cfg_timeout_ticks * step + scan + step_margin;
  endfunction

  // A timer window that straddles a change of the timeout settings is widened
  // to cover both settings.
  static function automatic void config_changed(int tick_div, int ticks, int limit);
    longint lo;
    longint hi;
    bit     timing;
    timing = tick_div != cfg_tick_div || ticks != cfg_timeout_ticks;
    cfg_tick_div = tick_div;
    cfg_timeout_ticks = ticks;
    cfg_queue_limit = limit;
    if (!timing)
      return;
    foreach (active_keys[key]) begin
      if (queue_on[key] && !releasing[key] && !unsure[key]) begin
        lo = event_lo[key];
        hi = event_hi[key];
        start_timer(key, cycle - 4, cycle + 4);
        event_lo[key] = lo < cycle ? lo : cycle;
        if (hi > event_hi[key])
          event_hi[key] = hi;
      end
    end
  endfunction

  static function automatic void lose_track(int key, string reason);
    if (unsure[key])
      return;
    unsure[key] = 1'b1;
    unsure_keys++;
    if (strict && !race_allowed[key])
      fail($sformatf("the bench cannot predict key %03h: %s", key, reason));
    else if (verbose)
      note($sformatf("key %03h left to the order checks: %s", key, reason));
    for (int port = 0; port < 2; port++) begin
      for (int i = 0; i < chains[2 * key + port].size(); i++)
        packets[chains[2 * key + port][i]].model_held = 1'b0;
      chains[2 * key + port].delete();
    end
    predicted[key].delete();
    queue_on[key] = 1'b0;
    releasing[key] = 1'b0;
    event_lo[key] = NEVER;
    event_hi[key] = NEVER;
    waiting_for[key] = 0;
    active_keys[key] = 1'b1;
  endfunction

  // A key that was left to the order checks is predicted again once nothing of
  // it is inside the block. Its expected number is then the one that tm showed.
  static function automatic void try_resume(int key);
    if (!unsure[key] || inside_count[key] != 0 || order_only[key])
      return;
    if (cycle < last_out[key] + 64 || cycle < last_in[key] + 64)
      return;
    unsure[key] = 1'b0;
    expected[key] = seen_expected[key];
    freed_until[key] = cycle;
  endfunction

  static function automatic void predict(int key, int id, bit late, bit held);
    if (!unsure[key])
      predicted[key].push_back(id * 4 + late * 2 + held);
  endfunction

  static function automatic bit head_is_expected(int key);
    for (int port = 0; port < 2; port++)
      if (chains[2 * key + port].size() > 0 && seq_of(chains[2 * key + port][0]) == expected[key])
        return 1'b1;
    return 1'b0;
  endfunction

  // One step of a release: the head equal to expected leaves, or the release stops
  static function automatic void release_step(int key, longint lo, longint hi);
    int slot;
    int id;
    slot = -1;
    for (int port = 0; port < 2; port++)
      if (chains[2 * key + port].size() > 0 && seq_of(chains[2 * key + port][0]) == expected[key])
        slot = 2 * key + port;
    if (slot >= 0) begin
      id = chains[slot][0];
      if (packets[id].t_last < 0) begin
        waiting_for[key] = id;
        event_lo[key] = NEVER;
        event_hi[key] = NEVER;
        return;
      end
      if (lo <= packets[id].t_last)
        lo = packets[id].t_last + 1;
      if (hi < packets[id].t_last + step_margin)
        hi = packets[id].t_last + step_margin;
      void'(chains[slot].pop_front());
      predict(key, id, 1'b0, 1'b1);
      packets[id].model_held = 1'b0;
      packets[id].model_released = 1'b1;
      releases_pending.push_back(id);
      expected[key] = (seq_of(id) + 1) & 1023;
      event_lo[key] = lo + 1;
      event_hi[key] = hi + packets[id].beats * release_slowdown + step_margin;
      return;
    end
    releasing[key] = 1'b0;
    if (chains[2 * key].size() == 0 && chains[2 * key + 1].size() == 0) begin
      queue_on[key] = 1'b0;
      freed_until[key] = hi;
      event_lo[key] = NEVER;
      event_hi[key] = NEVER;
    end else begin
      start_timer(key, lo, hi);
    end
  endfunction

  static function automatic void timeout(int key);
    int head;
    head = nearest_head(key);
    model_timeouts++;
    expected[key] = head;
    releasing[key] = 1'b1;
    event_hi[key] = event_hi[key] + step_margin;
  endfunction

  // Commit every event of the key that has surely happened before cycle t
  static function automatic void settle(int key, longint t);
    longint slack;
    slack = window_now() - decision_window;
    while (!unsure[key] && queue_on[key] && event_hi[key] + slack < t) begin
      if (releasing[key]) begin
        release_step(key, event_lo[key], event_hi[key]);
      end else begin
        timeout_due[key] = event_hi[key] - step_margin;
        timeout(key);
      end
    end
  endfunction

  static function automatic string due_note(int key);
    if (timeout_due[key] < 0)
      return "";
    return $sformatf(" (the model's timeout of this key was due by cycle %0d)", timeout_due[key]);
  endfunction

  static function automatic void give_up(int key, int id);
    int held_ids [$];
    int furthest;
    int swap;
    held_ids = chains[2 * key];
    for (int i = 0; i < chains[2 * key + 1].size(); i++)
      held_ids.push_back(chains[2 * key + 1][i]);
    for (int i = 1; i < held_ids.size(); i++)
      for (int j = i; j > 0 && ahead(seq_of(held_ids[j]), expected[key]) < ahead(seq_of(held_ids[j - 1]), expected[key]); j--) begin
        swap = held_ids[j];
        held_ids[j] = held_ids[j - 1];
        held_ids[j - 1] = swap;
      end
    furthest = ahead(seq_of(id), expected[key]);
    foreach (held_ids[i]) begin
      predict(key, held_ids[i], 1'b0, 1'b1);
      packets[held_ids[i]].model_held = 1'b0;
      packets[held_ids[i]].model_released = 1'b1;
      releases_pending.push_back(held_ids[i]);
      if (ahead(seq_of(held_ids[i]), expected[key]) > furthest)
        furthest = ahead(seq_of(held_ids[i]), expected[key]);
    end
    predict(key, id, 1'b0, 1'b0);
    expected[key] = (expected[key] + furthest + 1) & 1023;
    chains[2 * key].delete();
    chains[2 * key + 1].delete();
    if (queue_on[key])
      freed_until[key] = cycle + decision_window + step_margin;
    queue_on[key] = 1'b0;
    releasing[key] = 1'b0;
    waiting_for[key] = 0;
    event_lo[key] = NEVER;
    event_hi[key] = NEVER;
    model_overflows++;
  endfunction

  static function automatic void queue_cells(int key, longint lo, output int low, output int high);
    int id;
    low = 0;
    high = 0;
    for (int port = 0; port < 2; port++)
      for (int i = 0; i < chains[2 * key + port].size(); i++) begin
        id = chains[2 * key + port][i];
        high += packets[id].beats + 1;
        if (packets[id].t_last >= 0 && packets[id].t_last + 4 < lo)
          low += packets[id].beats + 1;
        else if (packets[id].entered > 4)
          low += packets[id].entered - 4;
      end
    foreach (releases_pending[i])
      if (key_of_packet(releases_pending[i]) == key && packets[releases_pending[i]].state != DONE)
        high += packets[releases_pending[i]].beats + 1;
  endfunction

  static function automatic void table_range(longint lo, output int low, output int high);
    low = 0;
    high = 0;
    foreach (active_keys[key]) begin
      if (unsure[key]) begin
        if (inside_count[key] > 0)
          high++;
      end else if (queue_on[key]) begin
        high++;
        if (!releasing[key])
          low++;
      end else if (freed_until[key] >= lo) begin
        high++;
      end
    end
  endfunction

  // Cells in use and packets being written, as low and high bounds
  static function automatic void buffer_range(longint lo, longint hi, output int used_low, output int used_high,
                                       output int writing_low, output int writing_high);
    bit complete;
    used_low = 0;
    used_high = 0;
    writing_low = 0;
    writing_high = 0;
    foreach (in_block[id]) begin
      complete = packets[id].t_last >= 0 && packets[id].t_last + 4 < lo;
      if (unsure[key_of_packet(id)]) begin
        used_high += packets[id].beats + 1;
        if (!complete)
          writing_high++;
      end else if (packets[id].model_held) begin
        used_high += packets[id].beats + 1;
        if (complete)
          used_low += packets[id].beats + 1;
        else if (packets[id].entered > 4)
          used_low += packets[id].entered - 4;
        if (!complete)
          writing_high++;
        if (packets[id].t_last < 0 && packets[id].beats - packets[id].entered > hi - cycle + 2)
          writing_low++;
      end
    end
    foreach (releases_pending[i])
      if (packets[releases_pending[i]].state != DONE || packets[releases_pending[i]].t_end + 16 >= lo)
        used_high += packets[releases_pending[i]].beats + 1;
  endfunction

  static function automatic int hold_verdict(int key, int id, longint lo, longint hi);
    int  slot;
    int  d;
    bit  doubt;
    int  low;
    int  high;
    int  writing_low;
    int  writing_high;
    int  fewest;
    int  most;
    slot = 2 * key + packets[id].port;
    d = ahead(seq_of(id), expected[key]);
    doubt = 1'b0;
    fewest = hold_queues > 0 ? hold_queues : 48;
    most = hold_queues > 0 ? hold_queues : 160;

    // chain order
    if (queue_on[key] && chains[slot].size() > 0 && d <= ahead(seq_of(chains[slot][$]), expected[key]))
      return GIVE_UP;

    // queue limit, or a free table entry
    if (queue_on[key]) begin
      queue_cells(key, lo, low, high);
      if (low >= cfg_queue_limit)
        return GIVE_UP;
      if (high >= cfg_queue_limit)
        doubt = 1'b1;
    end else begin
      table_range(lo, low, high);
      if (low >= most)
        return GIVE_UP;
      if (high >= fewest)
        doubt = 1'b1;
    end

    // buffer reserve
    buffer_range(lo, hi, low, high, writing_low, writing_high);
    if (CELLS - UNREACHED_CELLS - low - BIG_CELLS * writing_low < BIG_CELLS)
      return GIVE_UP;
    if (CELLS - UNREACHED_CELLS - high - BIG_CELLS * writing_high < BIG_CELLS)
      doubt = 1'b1;
    return doubt ? UNSURE : HOLD;
  endfunction

  static function automatic void decide(int key, int id, longint lo, longint hi);
    int seq;
    int d;
    int verdict;
    int slot;
    seq = seq_of(id);
    slot = 2 * key + packets[id].port;
    if (int'(packets[id].tag[23:22]) != model_epoch) begin
      predict(key, id, 1'b1, 1'b0);
      return;
    end
    d = ahead(seq, expected[key]);
    if (d == 0) begin
      predict(key, id, 1'b0, 1'b0);
      expected[key] = (seq + 1) & 1023;
      if (queue_on[key] && !releasing[key] && head_is_expected(key)) begin
        releasing[key] = 1'b1;
        event_lo[key] = lo;
        event_hi[key] = hi + step_margin;
      end
      return;
    end
    if (d >= 512) begin
      predict(key, id, 1'b1, 1'b0);
      return;
    end
    verdict = d >= 384 ? GIVE_UP : hold_verdict(key, id, lo, hi);
    if (verdict == UNSURE) begin
      lose_track(key, "a give-up cause is at its limit");
      return;
    end
    if (verdict == GIVE_UP) begin
      give_up(key, id);
      return;
    end
    if (!queue_on[key]) begin
      queue_on[key] = 1'b1;
      releasing[key] = 1'b0;
      start_timer(key, lo, hi);
    end
    chains[slot].push_back(id);
    packets[id].model_held = 1'b1;
  endfunction

  // Outcome class of a sequence number against an expected value
  static function automatic int window_class(int seq, int from);
    int d;
    d = ahead(seq, from);
    if (d == 0)
      return 0;
    if (d < 384)
      return 1;
    if (d < 512)
      return 2;
    return 3;
  endfunction

  // Expected after releasing every held packet in sequence from 'from',
  // leaving out the packet 'skip'
  static function automatic int run_end(int key, int from, int skip = 0);
    int e;
    int i0;
    int i1;
    bit moved;
    e = from;
    i0 = 0;
    i1 = 0;
    do begin
      moved = 1'b0;
      if (i0 < chains[2 * key].size() && chains[2 * key][i0] == skip)
        i0++;
      if (i1 < chains[2 * key + 1].size() && chains[2 * key + 1][i1] == skip)
        i1++;
      if (i0 < chains[2 * key].size() && seq_of(chains[2 * key][i0]) == e) begin
        i0++;
        e = (e + 1) & 1023;
        moved = 1'b1;
      end else if (i1 < chains[2 * key + 1].size() && seq_of(chains[2 * key + 1][i1]) == e) begin
        i1++;
        e = (e + 1) & 1023;
        moved = 1'b1;
      end
    end while (moved);
    return e;
  endfunction

  static function automatic int nearest_head(int key);
    int best;
    best = -1;
    for (int port = 0; port < 2; port++)
      if (chains[2 * key + port].size() > 0
          && (best < 0 || ahead(seq_of(chains[2 * key + port][0]), expected[key]) < ahead(best, expected[key])))
        best = seq_of(chains[2 * key + port][0]);
    return best;
  endfunction

  // Whether an arrival decided before or after the key's pending release step
  // or timeout would end differently. A release that is about to stop restarts
  // the timer, and the timeout that follows may still fall before the arrival
  // when decisions are held up.
  static function automatic bit meets_pending_event(int key, int id, longint hi);
    int seq;
    int after;
    if (int'(packets[id].tag[23:22]) != model_epoch)
      return 1'b0;
    seq = seq_of(id);
    if (releasing[key]) begin
      after = run_end(key, expected[key]);
      if (after == expected[key]) begin
        if (chains[2 * key].size() + chains[2 * key + 1].size() == 0
            || event_lo[key] + (cfg_timeout_ticks - 1) * (cfg_tick_div + 1) - 2 > hi)
          return 1'b0;
        after = run_end(key, nearest_head(key));
      end
    end else begin
      after = run_end(key, nearest_head(key));
    end
    return ahead(seq, expected[key]) <= ahead(after, expected[key])
           || window_class(seq, expected[key]) != window_class(seq, after);
  endfunction

  // Whether two arrivals of one key on the two ports, decided in the other
  // order, would end differently
  static function automatic bit order_of_ports_matters(int key, int id, int other);
    int seq;
    int first_seq;
    int base;
    int moved_to;
    if (int'(packets[id].tag[23:22]) != model_epoch || int'(packets[last_arrival_id[other]].tag[23:22]) != model_epoch)
      return 1'b0;
    seq = seq_of(id);
    first_seq = seq_of(last_arrival_id[other]);
    base = arrival_base[other];
    if (window_class(seq, base) != window_class(seq, expected[key]))
      return 1'b1;
    moved_to = base;
    if (window_class(seq, base) == 0)
      moved_to = run_end(key, (seq + 1) & 1023, last_arrival_id[other]);
    if (window_class(seq, base) == 2)
      moved_to = (seq + 1) & 1023;
    return window_class(first_seq, moved_to) != arrival_class[other];
  endfunction

  // Decisions wait while the merge is backed up, by a stalling tm or by a long
  // packet on it, because a first beat is decided only once its stream FIFO has
  // room. The window after a first beat is accepted then grows to the time tm
  // needs for the beats that are due before it and, with a stalling tm, to the
  // longest recent wait of a packet that went straight through. It is worked
  // out once a cycle.
  static function automatic int window_now();
    int longest;
    int owed;
    if (window_cycle == cycle)
      return window_cached;
    longest = decision_window;
    if (ready_percent[TM] < 100)
      foreach (recent_waits[i])
        if (recent_waits[i] + 16 > longest)
          longest = recent_waits[i] + 16;
    owed = tm_open ? packets[tm_id].beats - tm_beat : 0;
    foreach (active_keys[key]) begin
      foreach (predicted[key][i])
        owed += packets[predicted[key][i] / 4].beats;
    end
    foreach (in_block[id])
      if (unsure[key_of_packet(id)])
        owed += packets[id].beats;
    if (ready_percent[TM] < 100)
      owed = owed * 150 / (ready_percent[TM] > 0 ? ready_percent[TM] : 1);
    window_cycle = cycle;
    window_cached = owed + decision_window > longest ? owed + decision_window : longest;
    return window_cached;
  endfunction

  // First beat accepted on ae_rx or sw_rx
  static function automatic void model_arrival(int id);
    int     key;
    int     slot;
    int     other;
    longint lo;
    longint hi;
    key = key_of_packet(id);
    slot = 2 * key + packets[id].port;
    other = 2 * key + 1 - packets[id].port;
    lo = cycle + 1;
    hi = cycle + window_now();
    in_block[id] = 1'b1;
    inside_count[key]++;
    last_in[key] = cycle;
    active_keys[key] = 1'b1;
    if (order_only[key])
      lose_track(key, "the case checks this key itself");
    if (!unsure[key] && !arrival_seen[other] && (last_arrival[other] + window_now() >= lo || arrival_due[other] >= lo)) begin
      if (order_of_ports_matters(key, id, other)) begin
        lose_track(key, "arrivals on both return streams within the decision window");
      end else begin
        floating[id] = 1'b1;
        floating[last_arrival_id[other]] = 1'b1;
      end
    end
    last_arrival[slot] = cycle;
    arrival_due[slot] = hi;
    arrival_seen[slot] = 1'b0;
    last_arrival_id[slot] = id;
    if (unsure[key])
      return;
    settle(key, lo);
    if (queue_on[key] && event_lo[key] <= hi) begin
      if (meets_pending_event(key, id, hi))
        lose_track(key, releasing[key] ? "an arrival meets a release step" : "an arrival meets a timeout");
      else
        floating[id] = 1'b1;
    end
    if (unsure[key])
      return;
    arrival_base[slot] = expected[key];
    arrival_class[slot] = window_class(seq_of(id), expected[key]);
    decide(key, id, lo, hi);
  endfunction

  // Last beat written, or closing beat inserted
  static function automatic void model_last_beat(int id);
    int key;
    key = key_of_packet(id);
    if (waiting_for[key] == id && !unsure[key]) begin
      waiting_for[key] = 0;
      event_lo[key] = cycle + 1;
      event_hi[key] = cycle + step_margin;
    end
  endfunction

  static function automatic void model_advance();
    int done [$];
    foreach (active_keys[key]) begin
      settle(key, cycle);
      try_resume(key);
      if (!unsure[key] && !queue_on[key] && predicted[key].size() == 0 && inside_count[key] == 0
          && freed_until[key] < cycle)
        done.push_back(key);
    end
    foreach (done[i])
      active_keys.delete(done[i]);
    while (releases_pending.size() > 0 && packets[releases_pending[0]].state == DONE
           && packets[releases_pending[0]].t_end + 16 < cycle)
      void'(releases_pending.pop_front());
  endfunction

  // tm order checks, for every packet. Expected only moves with packets that
  // leave without the late flag, so it can be followed from tm alone.
  static function automatic void order_check(int id, bit late, bit held);
    int key;
    int seq;
    int d;
    key = key_of_packet(id);
    seq = seq_of(id);
    // A late packet that tm shows ahead of expected is right only if a timeout
    // had already moved expected past it. The packet that the timeout released
    // may leave later, and must then lie beyond it.
    if (late) begin
      if (held)
        fail($sformatf("%s left with both late and held", packet_name(id)));
      if (int'(packets[id].tag[23:22]) == model_epoch && ahead(seq, seen_expected[key]) < 512)
        late_ahead[key].push_back(id);
      return;
    end
    while (late_ahead[key].size() > 0) begin
      if (!(held && ahead(seq_of(late_ahead[key][0]), seen_expected[key]) < ahead(seq, seen_expected[key])))
        fail($sformatf("%s is marked late, but expected was %0d and the next packet, %s, does not lie beyond it",
                       packet_name(late_ahead[key][0]), seen_expected[key], packet_name(id)));
      void'(late_ahead[key].pop_front());
    end
    if (int'(packets[id].tag[23:22]) != model_epoch) begin
      fail($sformatf("%s of epoch %0d is not marked late in epoch %0d", packet_name(id), packets[id].tag[23:22], model_epoch));
      return;
    end
    d = ahead(seq, seen_expected[key]);
    if (!held) begin
      if (d >= 512) begin
        if (!(jumping[key] && ahead(seq, jump_base[key]) < ahead(seen_expected[key], jump_base[key])))
          fail($sformatf("%s left behind expected %0d without the late flag", packet_name(id), seen_expected[key]));
      end else begin
        if (d > 0)
          unsure_jumps += unsure[key];
        seen_expected[key] = (seq + 1) & 1023;
      end
      jumping[key] = 1'b0;
      return;
    end
    if (d >= 512) begin
      fail($sformatf("%s was released behind expected %0d", packet_name(id), seen_expected[key]));
      return;
    end
    if (d > 0 && !jumping[key]) begin
      jump_base[key] = seen_expected[key];
      jumping[key] = 1'b1;
    end
    if (d > 0)
      unsure_jumps += unsure[key];
    seen_expected[key] = (seq + 1) & 1023;
  endfunction

  static function automatic bit predicted_has(int key, int id);
    for (int i = 0; i < predicted[key].size(); i++)
      if (predicted[key][i] / 4 == id)
        return 1'b1;
    return 1'b0;
  endfunction

  // First beat on tm
  static function automatic void model_departure(int id, bit late, bit held);
    int key;
    int slot;
    int want;
    int place;
    int low;
    int high;
    int used_low;
    int used_high;
    int writing_low;
    int writing_high;
    key = key_of_packet(id);
    slot = 2 * key + packets[id].port;
    if (last_arrival_id[slot] == id)
      arrival_seen[slot] = 1'b1;
    last_out[key] = cycle;
    order_check(id, late, held);
    if (!held) begin
      recent_waits.push_back(int'(cycle - packets[id].t_first));
      if (recent_waits.size() > 64)
        void'(recent_waits.pop_front());
    end
    if (unsure[key])
      return;
    if (packets[id].model_held && !late && !held) begin
      queue_cells(key, cycle, low, high);
      buffer_range(cycle, cycle, used_low, used_high, writing_low, writing_high);
      fail($sformatf("%s left as a give-up, but it should be held: %0d to %0d cells were free, %0d to %0d packets being written, %0d cells in its queue",
                     packet_name(id), CELLS - used_high + packets[id].beats + 1, CELLS - used_low + packets[id].beats + 1,
                     writing_low, writing_high, high - packets[id].beats - 1));
      race_allowed[key] = 1'b1;
      unsure_jumps += 2;
      lose_track(key, "after a mismatch");
      return;
    end
    while (!predicted_has(key, id) && queue_on[key] && event_hi[key] != NEVER) begin
      if (event_lo[key] > cycle) begin
        fail($sformatf("%s left before its release or timeout could be decided (earliest cycle %0d)", packet_name(id), event_lo[key]));
        break;
      end
      if (event_hi[key] > cycle)
        event_hi[key] = cycle;
      if (releasing[key])
        release_step(key, event_lo[key], event_hi[key]);
      else
        timeout(key);
    end
    if (predicted[key].size() == 0) begin
      fail($sformatf("%s left on tm (late %0d held %0d), but the model has nothing due for key %03h%s",
                     packet_name(id), late, held, key, due_note(key)));
      race_allowed[key] = 1'b1;
      unsure_jumps += 2;
      lose_track(key, "after a mismatch");
      return;
    end
    // A packet whose decision could fall either side of another event of its
    // key may leave before or after that event's packets.
    place = 0;
    if (predicted[key][0] / 4 != id) begin
      for (int i = 1; i < predicted[key].size(); i++)
        if (predicted[key][i] / 4 == id) begin
          place = i;
          break;
        end
      for (int i = 0; i < place && !floating.exists(id); i++)
        if (!floating.exists(predicted[key][i] / 4))
          place = 0;
    end
    want = predicted[key][place];
    predicted[key].delete(place);
    if (want / 4 != id || want[1] != late || want[0] != held) begin
      fail($sformatf("key %03h: tm sent %s late %0d held %0d, expected %s late %0d held %0d%s",
                     key, packet_name(id), late, held, packet_name(want / 4), want[1], want[0], due_note(key)));
      race_allowed[key] = 1'b1;
      unsure_jumps += 2;
      lose_track(key, "after a mismatch");
      return;
    end
    predicted_packets++;
    if (held)
      timeout_due[key] = -1;
  endfunction

  // Streams, return paths and monitors

  static function automatic int cls_offered(cls_item_t item);
    return item.cut > 0 ? item.cut : item.beats;
  endfunction

  static function automatic int rx_offered(int id);
    return packets[id].cut > 0 ? packets[id].cut : packets[id].beats;
  endfunction

  // A packet for ae_rx or sw_rx. A cut packet is abandoned after cut beats,
  // and the block closes it with an inserted beat.
  static function automatic int rx_packet(int port, int key, int seq, int beats, int epoch = -1, int cut = 0,
                                   int gap = 0, longint not_before = 0, int empty = -1);
    packet_t packet;
    int      id;
    id = next_id++;
    packet.tag = {23'(id), 1'(port == AE), 8'($urandom), 6'($urandom), 2'($urandom), 2'(epoch < 0 ? model_epoch : epoch),
                  10'(seq), 12'(key)};
    packet.port = port;
    packet.beats = cut > 0 ? cut + 1 : beats;
    packet.empty = cut > 0 ? 31 : (empty >= 0 ? empty : random_below(32));
    packet.closed = cut > 0;
    packet.cut = cut;
    packet.gap = gap;
    packet.not_before = not_before;
    packet.entered = 0;
    packet.t_first = -1;
    packet.t_last = -1;
    packet.state = QUEUED;
    packet.t_out = -1;
    packet.t_end = -1;
    packet.late = 1'b0;
    packet.held = 1'b0;
    packet.model_held = 1'b0;
    packet.model_released = 1'b0;
    packets[id] = packet;
    rx_items[port].push_back(id);
    return id;
  endfunction

  static function automatic int cls_packet(logic [103:0] tuple, bit hit, int beats, int cut = 0, int gap = 0,
                                    longint not_before = 0);
    cls_item_t item;
    item.id = next_id++;
    item.tag = {23'(item.id), hit, tuple};
    item.beats = beats;
    item.empty = random_below(32);
    item.cut = cut;
    item.gap = gap;
    item.not_before = not_before;
    cls_db[item.id] = item;
    cls_items.push_back(item);
    return item.id;
  endfunction

  // The return paths: the action engine gives packets back after a few cycles,
  // the software path after hundreds, may lose one, and may swap two.
  static function automatic void loop_back(int port, tx_expect_t sent);
    packet_t packet;
    int      delay;
    if (!loop_on)
      return;
    if (port == SW && chance(loop_loss)) begin
      lost_packets++;
      return;
    end
    delay = port == AE ? random_range(loop_ae_delay[0], loop_ae_delay[1]) : random_range(loop_sw_delay[0], loop_sw_delay[1]);
    packet.tag = sent.tag;
    packet.tag[31:24] = 8'($urandom);
    packet.port = port;
    packet.beats = sent.beats;
    packet.empty = sent.empty;
    packet.closed = sent.closed;
    packet.cut = 0;
    packet.gap = 0;
    packet.not_before = loop_hold ? NEVER : cycle + delay;
    packet.entered = 0;
    packet.t_first = -1;
    packet.t_last = -1;
    packet.state = QUEUED;
    packet.t_out = -1;
    packet.t_end = -1;
    packet.late = 1'b0;
    packet.held = 1'b0;
    packet.model_held = 1'b0;
    packet.model_released = 1'b0;
    packets[sent.id] = packet;
    if (loop_hold)
      held_back.push_back(sent.id);
    if (port == SW && rx_items[port].size() > 0 && chance(loop_swap))
      rx_items[port].insert(rx_items[port].size() - 1, sent.id);
    else
      rx_items[port].push_back(sent.id);
  endfunction

  static function automatic string out_name(int port);
    return port == AE ? "ae_tx" : (port == SW ? "sw_tx" : "tm");
  endfunction

  // A core reset drops every packet inside the block
  static function automatic void apply_core_reset();
    foreach (in_block[id])
      packets[id].state = DROPPED;
    cls_open = 1'b0;
    rx_open[AE] = 1'b0;
    rx_open[SW] = 1'b0;
    tx_open[AE] = 1'b0;
    tx_open[SW] = 1'b0;
    tm_open = 1'b0;
    tx_expect[AE].delete();
    tx_expect[SW].delete();
    model_clear_state();
    model_clear_counts();
    core_resets++;
    first_accept_after_reset = -1;
  endfunction

  static function automatic void monitor_cls();
    int         id;
    int         key;
    int         seq;
    tx_expect_t wanted;
    cls_item_t  item;
    if (!(cls_valid && cls_ready))
      return;
    beats_in[CLS]++;
    last_activity = cycle;
    if (first_accept_after_reset < 0)
      first_accept_after_reset = cycle;
    if (cls_sop) begin
      if (cls_open) begin
        count_cut++;
        if (cls_db[cls_open_id].cut == 0)
          fail("bench: a cls packet was cut by mistake");
      end
      id = int'(cls_tag[127:105]);
      if (!cls_db.exists(id)) begin
        fail($sformatf("bench: unknown packet %0d on cls", id));
        return;
      end
      item = cls_db[id];
      key = int'(key_of(cls_tag[103:0]));
      seq = ingress_seq[key];
      ingress_seq[key] = (seq + 1) & 1023;
      wanted.id = id;
      wanted.tag = {cls_tag[127:104], cls_tag[103:96], 6'b0, 2'b00, 2'(model_epoch), 10'(seq), 12'(key)};
      wanted.beats = item.cut > 0 ? item.cut + 1 : item.beats;
      wanted.empty = item.cut > 0 ? 31 : item.empty;
      wanted.closed = item.cut > 0;
      tx_expect[cls_tag[104] ? AE : SW].push_back(wanted);
      count_in++;
      cls_open = !cls_eop;
      cls_open_id = id;
    end else if (!cls_open) begin
      orphan_beats++;
    end else if (cls_eop) begin
      cls_open = 1'b0;
    end
  endfunction

  static function automatic void monitor_rx(int port);
    int id;
    int old;
    if (!(rx_valid[port] && rx_ready[port]))
      return;
    beats_in[port]++;
    last_activity = cycle;
    if (first_accept_after_reset < 0)
      first_accept_after_reset = cycle;
    if (rx_sop[port]) begin
      if (rx_open[port]) begin
        old = rx_open_id[port];
        if (packets[old].cut == 0)
          fail("bench: a return packet was cut by mistake");
        packets[old].entered = packets[old].beats;
        packets[old].t_last = cycle;
        count_cut++;
        model_last_beat(old);
      end
      id = int'(rx_tag[port][63:41]);
      if (!packets.exists(id) || packets[id].state != QUEUED) begin
        fail($sformatf("bench: unexpected packet %0d offered on the return port %0d", id, port));
        rx_open[port] = 1'b0;
        return;
      end
      packets[id].state = INSIDE;
      packets[id].t_first = cycle;
      packets[id].entered = 1;
      if (verbose)
        note($sformatf("%s in on %s, %0d beats", packet_name(id), port == AE ? "ae_rx" : "sw_rx", packets[id].beats));
      model_arrival(id);
      if (rx_eop[port]) begin
        packets[id].t_last = cycle;
        rx_open[port] = 1'b0;
        model_last_beat(id);
      end else begin
        rx_open[port] = 1'b1;
        rx_open_id[port] = id;
      end
    end else if (!rx_open[port]) begin
      orphan_beats++;
    end else begin
      id = rx_open_id[port];
      packets[id].entered++;
      if (rx_eop[port]) begin
        packets[id].t_last = cycle;
        rx_open[port] = 1'b0;
        model_last_beat(id);
      end
    end
  endfunction

  // A beat offered and not taken must stay as it is
  static function automatic void check_holding(int port);
    logic [70:0] control;
    control = {out_sop[port], out_eop[port], out_empty[port], out_sop[port] ? out_tag[port] : 64'd0};
    if (out_waiting[port]) begin
      if (!out_valid[port])
        fail($sformatf("%s withdrew a beat that was not taken", out_name(port)));
      else if (out_data[port] !== out_last_data[port] || control !== out_last_control[port])
        fail($sformatf("%s changed a beat that was not taken", out_name(port)));
    end
    out_waiting[port] = out_valid[port] === 1'b1 && !out_ready[port];
    out_last_data[port] = out_data[port];
    out_last_control[port] = control;
  endfunction

  // A case that names what each beat carried checks the data itself
  static function automatic void check_beat(string where, int id, int beat, int beats, int empty, bit closed, int port,
                                            bit data_checked = 1'b0);
    logic [255:0] data;
    bit           last;
    last = beat == beats - 1;
    data = beat_data(id, beat, beats, closed);
    if (out_data[port] !== data && !data_checked)
      fail($sformatf("%s: data of beat %0d of packet %0d differs", where, beat, id));
    if (out_eop[port] !== last)
      fail($sformatf("%s: beat %0d of %0d of packet %0d has eop %0b", where, beat, beats, id, out_eop[port]));
    if (last && out_empty[port] !== 5'(empty))
      fail($sformatf("%s: last beat of packet %0d has empty %0d, expected %0d", where, id, out_empty[port], empty));
    if (!last && out_empty[port] !== 5'd0)
      fail($sformatf("%s: beat %0d of packet %0d has empty %0d", where, beat, id, out_empty[port]));
  endfunction

  static function automatic void monitor_tx(int port);
    tx_expect_t current;
    if (!(out_valid[port] === 1'b1 && out_ready[port]))
      return;
    beats_out[port]++;
    last_activity = cycle;
    if (out_sop[port]) begin
      first_beats_out[port]++;
      if (port == AE)
        count_ae++;
      else
        count_sw++;
      if (tx_open[port])
        fail($sformatf("%s started a packet before the last one ended", out_name(port)));
      if (tx_expect[port].size() == 0) begin
        fail($sformatf("%s sent a packet (tag %016h) that the bench did not wanted", out_name(port), out_tag[port]));
        tx_open[port] = 1'b0;
        return;
      end
      tx_current[port] = tx_expect[port].pop_front();
      tx_open[port] = 1'b1;
      tx_beat[port] = 0;
      if (out_tag[port] !== tx_current[port].tag)
        fail($sformatf("%s tag of packet %0d is %016h, expected %016h", out_name(port), tx_current[port].id,
                       out_tag[port], tx_current[port].tag));
      // the return path gives back the key, sequence and epoch as the block stamped them
      tx_current[port].tag[23:0] = out_tag[port][23:0];
    end else if (!tx_open[port]) begin
      fail($sformatf("%s sent a beat outside a packet", out_name(port)));
      return;
    end
    current = tx_current[port];
    check_beat(out_name(port), current.id, tx_beat[port], current.beats, current.empty, current.closed, port);
    tx_beat[port]++;
    if (out_eop[port] || tx_beat[port] == current.beats) begin
      tx_open[port] = 1'b0;
      tx_order[port].push_back(current.id);
      tx_done[current.id] = current;
      loop_back(port, current);
    end
  endfunction

  static function automatic void monitor_tm();
    int  id;
    bit  late;
    bit  held;
    if (!(out_valid[TM] === 1'b1 && out_ready[TM]))
      return;
    beats_out[TM]++;
    last_activity = cycle;
    if (out_sop[TM]) begin
      first_beats_out[TM]++;
      if (tm_open)
        fail("tm started a packet before the last one ended");
      tm_open = 1'b0;
      id = int'(tm_tag[63:41]);
      late = tm_tag[24];
      held = tm_tag[25];
      if (!packets.exists(id) || packets[id].state == QUEUED) begin
        fail($sformatf("tm sent a packet that never entered (tag %016h)", tm_tag));
        return;
      end
      if (packets[id].t_out >= 0) begin
        fail($sformatf("tm sent %s a second time", packet_name(id)));
        return;
      end
      if (packets[id].state == DROPPED) begin
        fail($sformatf("tm sent %s, which a core reset dropped", packet_name(id)));
        return;
      end
      if (tm_tag[63:26] !== packets[id].tag[63:26] || tm_tag[23:0] !== packets[id].tag[23:0])
        fail($sformatf("tm tag of %s is %016h, expected %016h in bits [63:26] and [23:0]", packet_name(id), tm_tag,
                       packets[id].tag));
      if (held && !(packets[id].t_last >= 0 && packets[id].t_last < cycle))
        fail($sformatf("%s was released before its last beat entered", packet_name(id)));
      packets[id].t_out = cycle;
      packets[id].late = late;
      packets[id].held = held;
      if (verbose)
        note($sformatf("%s out on tm, late %0d held %0d", packet_name(id), late, held));
      tm_order.push_back(id);
      count_tm++;
      count_late += late;
      count_held += held;
      tm_packets_seen++;
      model_departure(id, late, held);
      tm_open = 1'b1;
      tm_id = id;
      tm_beat = 0;
    end else if (!tm_open) begin
      fail("tm sent a beat outside a packet");
      return;
    end
    id = tm_id;
    if (tm_beat >= packets[id].entered)
      fail($sformatf("tm sent beat %0d of %s before it entered", tm_beat, packet_name(id)));
    if (id == tm_watch) begin
      watch_cycle.push_back(cycle);
      watch_data.push_back(out_data[TM]);
    end
    check_beat("tm", id, tm_beat, packets[id].beats, packets[id].empty, packets[id].closed, TM, id == tm_watch);
    tm_beat++;
    if (out_eop[TM] || tm_beat == packets[id].beats) begin
      tm_open = 1'b0;
      packets[id].state = DONE;
      packets[id].t_end = cycle;
      in_block.delete(id);
      inside_count[key_of_packet(id)]--;
    end
  endfunction
