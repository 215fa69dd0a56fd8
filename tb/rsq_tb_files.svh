// Cases from tests/cases, written by the reference model with their outcomes

  static function automatic words_t words_of(string line);
    words_t words;
    int     start;
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line[i] <= 8'd32) begin
        if (start >= 0)
          words.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
    return words;
  endfunction

  static function automatic string field_of(words_t words, string name);
    foreach (words[i])
      if (words[i].len() > name.len() && words[i].substr(0, name.len()) == {name, "="})
        return words[i].substr(name.len() + 1, words[i].len() - 1);
    return "";
  endfunction

  static function automatic int number_of(string text);
    if (text.len() > 2 && text.substr(0, 1) == "0x")
      return int'(text.substr(2, text.len() - 1).atohex());
    return text.atoi();
  endfunction

  static function automatic logic [31:0] address_of(string text);
    int a;
    int b;
    int c;
    int d;
    void'($sscanf(text, "%d.%d.%d.%d", a, b, c, d));
    return {8'(a), 8'(b), 8'(c), 8'(d)};
  endfunction

  static function automatic logic [11:0] register_of(string name);
    case (name)
      "TICK_DIV": return REG_TICK_DIV;
      "TIMEOUT_TICKS": return REG_TIMEOUT_TICKS;
      "QUEUE_LIMIT": return REG_QUEUE_LIMIT;
      "IN_PACKETS": return REG_IN_PACKETS;
      "AE_PACKETS": return REG_AE_PACKETS;
      "SW_PACKETS": return REG_SW_PACKETS;
      "TM_PACKETS": return REG_TM_PACKETS;
      "LATE_COUNT": return REG_LATE_COUNT;
      "TIMEOUT_COUNT": return REG_TIMEOUT_COUNT;
      "OVERFLOW_COUNT": return REG_OVERFLOW_COUNT;
      "HELD_PACKETS": return REG_HELD_PACKETS;
      "CUT_COUNT": return REG_CUT_COUNT;
      "ACTIVE_QUEUES": return REG_ACTIVE_QUEUES;
      "FREE_CELLS": return REG_FREE_CELLS;
      default: begin
        fail($sformatf("case file names an unknown register %s", name));
        return REG_ID;
      end
    endcase
  endfunction

  // A packet that left ae_tx or sw_tx comes back on a return port as it left
  static task automatic send_back(int port, int id);
    longint start;
    start = cycle;
    while (!tx_done.exists(id)) begin
      @(posedge core_clk);
      if (cycle - start > 5000) begin
        fail($sformatf("case: packet %0d never left the ingress", id));
        return;
      end
    end
    loop_on = 1'b1;
    loop_ae_delay = '{0, 0};
    loop_sw_delay = '{0, 0};
    loop_loss = 0;
    loop_swap = 0;
    loop_back(port, tx_done[id]);
    loop_on = 1'b0;
  endtask

  // Every queue in the table times out once. The timebase is made to step every
  // cycle, so each queue times out 300 to about 430 cycles later, and the
  // settings go back before a queue that restarted its timer could time out again.
  static task automatic expire_all();
    wait_quiet(40);
    set_timeout(0, 300);
  endtask

  static task automatic restore_timeout();
    cycles(470);
    set_timeout(255, 40);
    wait_quiet(60);
  endtask

  static task automatic run_case_file(string name);
    int          file;
    string       line;
    words_t      words;
    words_t      step [$];
    string       group;
    int          case_ids [string];
    string       case_names [int];
    int          first_tm;
    int          first_tx [2];
    int          alternatives;
    string       want_tx [4][$];
    string       want_tm [4][int];
    int          want_counter [4][string];
    int          counters [string];
    string       seen_tx [$];
    string       seen_tm [int];
    int          seen_counter [string];
    int          port;
    int          id;
    int          key;
    bit          expiring;
    bit          matched;
    logic [103:0] tuple;
    logic [31:0] value;

    file = $fopen({"tests/cases/", name, ".case"}, "r");
    if (file == 0) begin
      fail($sformatf("case file tests/cases/%s.case cannot be read", name));
      return;
    end

    // fresh block, epoch 0, default settings
    set_resets(1'b0, 1'b0);
    cycles(8);
    set_resets(1'b1, 1'b1);
    check_init_after_reset();
    config_changed(255, 40, 1024);
    first_tm = tm_order.size();
    first_tx[AE] = tx_order[AE].size();
    first_tx[SW] = tx_order[SW].size();
    alternatives = 0;

    // events, then outcomes
    while ($fgets(line, file)) begin
      words = words_of(line);
      if (words.size() == 0 || words[0][0] == "#")
        continue;
      if (words[0] == "outcome") begin
        alternatives++;
        continue;
      end
      if (alternatives > 0) begin
        if (alternatives > 4) begin
          fail($sformatf("case %s has more than four outcomes", name));
          continue;
        end
        if (words[0] == "ae_tx" || words[0] == "sw_tx")
          want_tx[alternatives - 1].push_back({words[0], " ", field_of(words, "id"), " ", field_of(words, "key"), " ",
                                               field_of(words, "seq"), " ", field_of(words, "epoch")});
        else if (words[0] == "tm") begin
          key = number_of(field_of(words, "key"));
          if (!want_tm[alternatives - 1].exists(key))
            want_tm[alternatives - 1][key] = "";
          want_tm[alternatives - 1][key] = {want_tm[alternatives - 1][key], " ", field_of(words, "id"), "/",
              field_of(words, "seq"), field_of(words, "late") == "1" ? "L" : "", field_of(words, "held") == "1" ? "h" : ""};
        end
        else if (words[0] == "counter")
          for (int i = 0; i < words[1].len(); i++)
            if (words[1][i] == "=")
              want_counter[alternatives - 1][words[1].substr(0, i - 1)] = number_of(words[1].substr(i + 1, words[1].len() - 1));
        continue;
      end
      if (words[0] == "case" || words[0] == "param")
        continue;

      // a group is offered together
      group = field_of(words, "group");
      step.delete();
      step.push_back(words);
      while (group != "") begin
        int position;
        position = $ftell(file);
        if (!$fgets(line, file))
          break;
        words = words_of(line);
        if (words.size() > 0 && field_of(words, "group") == group) begin
          step.push_back(words);
        end else begin
          void'($fseek(file, position, 0));
          break;
        end
      end

      // the reference model decides each event, releases included, before the next
      wait_quiet(8);
      expiring = 1'b0;
      foreach (step[e]) begin
        words = step[e];
        case (words[0])
          "cls": begin
            tuple = {8'(number_of(field_of(words, "proto"))), 16'(number_of(field_of(words, "dport"))),
                     16'(number_of(field_of(words, "sport"))), address_of(field_of(words, "dst")),
                     address_of(field_of(words, "src"))};
            id = cls_packet(tuple, field_of(words, "hit") == "1", number_of(field_of(words, "beats")));
            case_ids[field_of(words, "id")] = id;
            case_names[id] = field_of(words, "id");
          end
          "ae_rx", "sw_rx": begin
            port = words[0] == "ae_rx" ? AE : SW;
            if (field_of(words, "src") == "cls") begin
              send_back(port, case_ids[field_of(words, "id")]);
            end else begin
              id = rx_packet(port, number_of(field_of(words, "key")), number_of(field_of(words, "seq")),
                             number_of(field_of(words, "beats")), number_of(field_of(words, "epoch")), 0, 0,
                             cycle + 2);
              case_ids[field_of(words, "id")] = id;
              case_names[id] = field_of(words, "id");
            end
          end
          "timeout", "idle": begin
            if (!expiring)
              expire_all();
            expiring = 1'b1;
          end
          "reset": begin
            wait_quiet(40);
            if (field_of(words, "which") == "core") begin
              set_resets(1'b0, 1'b1);
              cycles(10);
              set_resets(1'b1, 1'b1);
              check_init_after_reset();
            end else if (field_of(words, "which") == "ctl") begin
              set_resets(1'b1, 1'b0);
              cycles(10);
              set_resets(1'b1, 1'b1);
              cycles(10);
            end else begin
              set_resets(1'b0, 1'b0);
              cycles(10);
              set_resets(1'b1, 1'b1);
              check_init_after_reset();
            end
          end
          "mbist": begin
            wait_quiet(40);
            mbist_mode = 1'b1;
            cycles(4);
            reg_write(REG_BIST_CTRL, 32'h1);
            do
              reg_read(REG_BIST_STATUS, value);
            while (value[31] !== 1'b0);
            mbist_mode = 1'b0;
            model_clear_state();
            model_epoch = (model_epoch + 1) & 3;
            first_accept_after_reset = -1;
            check_init_after_reset();
          end
          "write": begin
            wait_quiet(40);
            reg_write(register_of(field_of(words, "reg")), number_of(field_of(words, "value")));
            if (field_of(words, "reg") == "QUEUE_LIMIT")
              config_changed(cfg_tick_div, cfg_timeout_ticks, number_of(field_of(words, "value")));
          end
          default: fail($sformatf("case %s: unknown event %s", name, words[0]));
        endcase
      end
      if (expiring)
        restore_timeout();
    end
    $fclose(file);
    wait_quiet(100);

    // what the block did
    for (int i = first_tx[AE]; i < tx_order[AE].size(); i++)
      seen_tx.push_back(tx_line("ae_tx", tx_order[AE][i], case_names));
    for (int i = first_tx[SW]; i < tx_order[SW].size(); i++)
      seen_tx.push_back(tx_line("sw_tx", tx_order[SW][i], case_names));
    for (int i = first_tm; i < tm_order.size(); i++) begin
      id = tm_order[i];
      key = key_of_packet(id);
      if (!seen_tm.exists(key))
        seen_tm[key] = "";
      seen_tm[key] = {seen_tm[key], " ", case_names.exists(id) ? case_names[id] : "?", "/", $sformatf("%0d", seq_of(id)),
                      packets[id].late ? "L" : "", packets[id].held ? "h" : ""};
    end
    counters = want_counter[0];
    foreach (counters[counter]) begin
      reg_read(register_of(counter), value);
      seen_counter[counter] = int'(value);
    end

    // one of the outcomes must match
    matched = 1'b0;
    for (int a = 0; a < alternatives && !matched; a++)
      matched = same_outcome(seen_tx, want_tx[a], seen_tm, want_tm[a], seen_counter, want_counter[a]);
    if (!matched) begin
      fail($sformatf("case %s: the block's outcome matches none of the %0d in the case file", name, alternatives));
      explain_outcome(seen_tx, want_tx[0], seen_tm, want_tm[0], seen_counter, want_counter[0]);
    end else if (verbose) begin
      note($sformatf("case %s matches", name));
    end
  endtask

  static function automatic string tx_line(string port, int id, string case_names [int]);
    logic [63:0] tag;
    tag = tx_done[id].tag;
    return $sformatf("%s %s 0x%03h %0d %0d", port, case_names.exists(id) ? case_names[id] : "?", tag[11:0], tag[21:12],
                     tag[23:22]);
  endfunction

  // Lines are compared as text, ae_tx and sw_tx each in order, tm key by key
  static function automatic string tidy_tx(string line);
    words_t words;
    words = words_of(line);
    if (words.size() != 5)
      return line;
    return $sformatf("%s %s 0x%03h %0d %0d", words[0], words[1], number_of(words[2]), number_of(words[3]), number_of(words[4]));
  endfunction

  static function automatic bit same_outcome(string seen_tx [$], string want_tx [$], string seen_tm [int], string want_tm [int],
                                             int seen_counter [string], int want_counter [string]);
    string seen_port [$];
    string want_port [$];
    for (int port = 0; port < 2; port++) begin
      seen_port.delete();
      want_port.delete();
      foreach (seen_tx[i])
        if (seen_tx[i].substr(0, 1) == (port == AE ? "ae" : "sw"))
          seen_port.push_back(seen_tx[i]);
      foreach (want_tx[i])
        if (want_tx[i].substr(0, 1) == (port == AE ? "ae" : "sw"))
          want_port.push_back(tidy_tx(want_tx[i]));
      if (seen_port.size() != want_port.size())
        return 1'b0;
      foreach (seen_port[i])
        if (seen_port[i] != want_port[i])
          return 1'b0;
    end
    if (seen_tm.size() != want_tm.size())
      return 1'b0;
    foreach (want_tm[key])
      if (!seen_tm.exists(key) || seen_tm[key] != want_tm[key])
        return 1'b0;
    foreach (want_counter[counter])
      if (seen_counter[counter] != want_counter[counter])
        return 1'b0;
    return 1'b1;
  endfunction

  static function automatic void explain_outcome(string seen_tx [$], string want_tx [$], string seen_tm [int], string want_tm [int],
                                                 int seen_counter [string], int want_counter [string]);
    foreach (want_tm[key])
      if (!seen_tm.exists(key) || seen_tm[key] != want_tm[key])
        note($sformatf("key %03h on tm:%s, the case has%s", key, seen_tm.exists(key) ? seen_tm[key] : " nothing", want_tm[key]));
    foreach (seen_tm[key])
      if (!want_tm.exists(key))
        note($sformatf("key %03h on tm:%s, the case has nothing", key, seen_tm[key]));
    foreach (want_counter[counter])
      if (seen_counter[counter] != want_counter[counter])
        note($sformatf("%s reads %0d, the case has %0d", counter, seen_counter[counter], want_counter[counter]));
    if (seen_tx.size() != want_tx.size())
      note($sformatf("%0d packets left ae_tx and sw_tx, the case has %0d", seen_tx.size(), want_tx.size()));
  endfunction

  static task automatic test_cases();
    string names [$];
    names = '{"r1_one_key_sequence", "r2_release_chain", "r2_append_during_release", "r5_queue_limit",
              "r7_two_return_paths", "r7_late_inside_release", "r8_timeout_race", "r8_timeout_race_restart", "same_key_back_to_back",
              "two_keys_allocate", "shared_key", "chain_order_give_up", "give_up_merge", "hold_383_then_384",
              "window_edges", "sequence_wrap_release", "buffer_reserve", "table_full", "epoch_core_reset",
              "epoch_control_reset", "epoch_both_resets", "epoch_wrap", "mbist_restart", "ingress_wrap",
              "give_up_during_release", "release_waits_for_writer", "reserve_give_up_behind",
              "two_keys_release_together", "limit_after_partial_release", "d11_give_up_while_writing",
              "d11_close_while_releasing", "partial_release_entry_54"};
    strict = 1'b0;
    decision_window = 48;
    foreach (names[i])
      run_case_file(names[i]);
  endtask
