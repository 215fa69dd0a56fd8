// Drivers, sinks, monitors and the AXI process

  always @(posedge ctl_clk) begin
    ctl_cycle <= ctl_cycle + 1;
    ctl_first_edge = 1'b0;
    if (!ctl_rst_n) begin
      ctl_blocked = ctl_low_edges > 0;
      ctl_first_edge = ctl_low_edges == 0;
      ctl_low_edges++;
      ctl_high_edges = 0;
    end else begin
      ctl_blocked = ctl_high_edges < 2;
      ctl_low_edges = 0;
      if (ctl_high_edges < 2)
        ctl_high_edges++;
    end

    // no AXI transfer while the control logic is in reset
    if (checking && ctl_blocked) begin
      if ((axi_awvalid && axi_awready) || (axi_wvalid && axi_wready) || (axi_arvalid && axi_arready))
        bench::fail("AXI accepted a transfer while the control domain was in reset");
      if (axi_bvalid || axi_rvalid)
        bench::fail("AXI gave a response while the control domain was in reset");
    end

    // response codes
    if (checking && !ctl_blocked) begin
      if (axi_bvalid && axi_bresp != OKAY && axi_bresp != DECERR)
        bench::fail($sformatf("AXI write response %0d", axi_bresp));
      if (axi_rvalid && axi_rresp != OKAY && axi_rresp != DECERR)
        bench::fail($sformatf("AXI read response %0d", axi_rresp));
    end

    // a control reset returns the configuration to its defaults at once
    if (ctl_first_edge) begin
      ctl_reset_count++;
      bench::config_changed(255, 40, 1024);
    end
  end

  initial begin
    axi_request_t request;
    logic [31:0]  data;
    logic [1:0]   resp;
    logic [1:0]   write_resp;
    bit           lost;
    bit           write_lost;
    forever begin
      while (axi_requests.size() == 0)
        @(posedge ctl_clk);
      request = axi_requests[0];
      bench::axi_acquire();
      axi_answer_cycle[axi_answered] = cycle;
      data = '0;
      write_resp = OKAY;
      write_lost = 1'b0;
      if (request.kind == AXI_READ) begin
        bench::axi_read_raw(request.addr, data, resp, lost);
      end else if (request.kind == AXI_WRITE) begin
        bench::axi_write_raw(request.addr, request.data, request.strb, request.order, resp, lost);
      end else begin
        fork
          bench::axi_write_raw(request.addr, request.data, request.strb, 0, write_resp, write_lost);
          bench::axi_read_raw(request.addr, data, resp, lost);
        join
      end
      bench::axi_release();
      void'(axi_requests.pop_front());
      axi_answer_data[axi_answered] = data;
      axi_answer_resp[axi_answered] = resp;
      axi_answer_write_resp[axi_answered] = write_resp;
      axi_answer_lost[axi_answered] = lost || write_lost;
      axi_answered++;
    end
  end

  assign ae_rx_valid = rx_valid[AE];
  assign ae_rx_data = rx_data[AE];
  assign ae_rx_sop = rx_sop[AE];
  assign ae_rx_eop = rx_eop[AE];
  assign ae_rx_empty = rx_empty[AE];
  assign ae_rx_tag = rx_tag[AE];
  assign rx_ready[AE] = ae_rx_ready;
  assign sw_rx_valid = rx_valid[SW];
  assign sw_rx_data = rx_data[SW];
  assign sw_rx_sop = rx_sop[SW];
  assign sw_rx_eop = rx_eop[SW];
  assign sw_rx_empty = rx_empty[SW];
  assign sw_rx_tag = rx_tag[SW];
  assign rx_ready[SW] = sw_rx_ready;

  assign out_valid[AE] = ae_tx_valid;
  assign out_data[AE] = ae_tx_data;
  assign out_sop[AE] = ae_tx_sop;
  assign out_eop[AE] = ae_tx_eop;
  assign out_empty[AE] = ae_tx_empty;
  assign out_tag[AE] = ae_tx_tag;
  assign ae_tx_ready = out_ready[AE];
  assign out_valid[SW] = sw_tx_valid;
  assign out_data[SW] = sw_tx_data;
  assign out_sop[SW] = sw_tx_sop;
  assign out_eop[SW] = sw_tx_eop;
  assign out_empty[SW] = sw_tx_empty;
  assign out_tag[SW] = sw_tx_tag;
  assign sw_tx_ready = out_ready[SW];
  assign out_valid[TM] = tm_valid;
  assign out_data[TM] = tm_data;
  assign out_sop[TM] = tm_sop;
  assign out_eop[TM] = tm_eop;
  assign out_empty[TM] = tm_empty;
  assign out_tag[TM] = tm_tag;
  assign tm_ready = out_ready[TM];

  initial begin
    for (int port = 0; port < 2; port++) begin
      rx_valid[port] = 1'b0;
      rx_data[port] = '0;
      rx_sop[port] = 1'b0;
      rx_eop[port] = 1'b0;
      rx_empty[port] = '0;
      rx_tag[port] = '0;
    end
    for (int port = 0; port < 3; port++)
      out_ready[port] = 1'b0;
    bench::model_clear_state();
  end

  always @(posedge core_clk) begin
    bit last;
    if (cls_valid && cls_ready) begin
      cls_beat++;
      if (cls_beat == bench::cls_offered(cls_item))
        cls_busy = 1'b0;
    end
    if (!cls_valid || cls_ready) begin
      if (!cls_busy && cls_items.size() > 0 && cls_items[0].not_before <= cycle) begin
        cls_item = cls_items.pop_front();
        cls_busy = 1'b1;
        cls_beat = 0;
      end
      if (cls_busy && !bench::chance(cls_gap + cls_item.gap)) begin
        last = cls_item.cut == 0 && cls_beat == cls_item.beats - 1;
        cls_valid <= 1'b1;
        cls_sop <= cls_beat == 0;
        cls_eop <= last;
        cls_empty <= last ? 5'(cls_item.empty) : 5'd0;
        cls_data <= bench::payload(cls_item.id, cls_beat);
        cls_tag <= cls_beat == 0 ? cls_item.tag : {$urandom, $urandom, $urandom, $urandom};
      end else begin
        cls_valid <= 1'b0;
      end
    end
  end

  always @(posedge core_clk) begin
    bit last;
    int id;
    for (int port = 0; port < 2; port++) begin
      if (rx_valid[port] && rx_ready[port]) begin
        rx_beat[port]++;
        if (rx_beat[port] == bench::rx_offered(rx_id[port]))
          rx_busy[port] = 1'b0;
      end
      if (!rx_valid[port] || rx_ready[port]) begin
        if (!rx_busy[port] && rx_items[port].size() > 0 && packets[rx_items[port][0]].not_before <= cycle) begin
          rx_id[port] = rx_items[port].pop_front();
          rx_busy[port] = 1'b1;
          rx_beat[port] = 0;
        end
        id = rx_id[port];
        if (rx_busy[port] && !bench::chance(rx_gap[port] + packets[id].gap)) begin
          last = packets[id].cut == 0 && rx_beat[port] == packets[id].beats - 1;
          rx_valid[port] <= 1'b1;
          rx_sop[port] <= rx_beat[port] == 0;
          rx_eop[port] <= last;
          rx_empty[port] <= last ? 5'(packets[id].empty) : 5'd0;
          rx_data[port] <= bench::beat_data(id, rx_beat[port], packets[id].beats, packets[id].closed);
          rx_tag[port] <= rx_beat[port] == 0 ? packets[id].tag : {$urandom, $urandom};
        end else begin
          rx_valid[port] <= 1'b0;
        end
      end
    end
  end

  // Sinks
  always @(posedge core_clk) begin
    for (int port = 0; port < 3; port++)
      out_ready[port] <= bench::chance(ready_percent[port]);
  end

  always @(posedge core_clk) begin
    bit first_edge;
    bit release_edge;
    int id;
    cycle <= cycle + 1;

    // where the core logic stands in a reset
    first_edge = 1'b0;
    release_edge = 1'b0;
    if (!core_rst_n) begin
      core_blocked = core_low_edges > 0;
      first_edge = core_low_edges == 0;
      core_low_edges++;
      core_high_edges = 0;
      if (!ctl_rst_n)
        both_in_reset = 1'b1;
    end else begin
      core_blocked = core_high_edges < 2;
      release_edge = core_high_edges == 0;
      core_low_edges = 0;
      if (core_high_edges < 2)
        core_high_edges++;
      if (core_high_edges == 2 && !first_reset_done) begin
        first_reset_done = 1'b1;
        checking = 1'b1;
      end
    end

    // no port moves while the core logic is in reset, or in memory test
    if (checking && core_blocked) begin
      if (cls_valid && cls_ready || rx_valid[AE] && rx_ready[AE] || rx_valid[SW] && rx_ready[SW])
        bench::fail("a stream input accepted a beat while the core was in reset");
      for (int port = 0; port < 3; port++)
        if (out_valid[port] !== 1'b0)
          bench::fail($sformatf("%s offered a beat while the core was in reset", bench::out_name(port)));
    end
    // The pin is synchronized, so the inputs may take beats up to the fourth
    // edge after it rises and tm may send them up to the fifth.
    if (mbist_mode) begin
      if (mbist_edges < 6)
        mbist_edges++;
    end else begin
      mbist_edges = 0;
    end
    if (checking && mbist_mode) begin
      if (mbist_edges > 4 && (cls_valid && cls_ready || rx_valid[AE] && rx_ready[AE] || rx_valid[SW] && rx_ready[SW]))
        bench::fail("a stream input accepted a beat after the fourth edge with mbist_mode high");
      for (int port = 0; port < 2; port++)
        if (out_valid[port] !== 1'b0)
          bench::fail($sformatf("%s offered a beat with mbist_mode high", bench::out_name(port)));
      if (mbist_edges > 5 && out_valid[TM] !== 1'b0)
        bench::fail("tm offered a beat after the fifth edge with mbist_mode high");
    end

    if (checking && !core_blocked) begin
      for (int port = 0; port < 3; port++)
        bench::check_holding(port);
      bench::monitor_cls();
      bench::monitor_rx(AE);
      bench::monitor_rx(SW);
      bench::monitor_tx(AE);
      bench::monitor_tx(SW);
      bench::monitor_tm();
    end else begin
      for (int port = 0; port < 3; port++)
        out_waiting[port] = 1'b0;
    end

    if (first_edge)
      bench::apply_core_reset();
    if (!loop_hold)
      while (held_back.size() > 0) begin
        id = held_back.pop_front();
        packets[id].not_before = cycle + (packets[id].port == AE ? bench::random_range(loop_ae_delay[0], loop_ae_delay[1])
                                                                 : bench::random_range(loop_sw_delay[0], loop_sw_delay[1]));
      end
    if (release_edge) begin
      model_epoch = both_in_reset ? 0 : (model_epoch + 1) & 3;
      both_in_reset = 1'b0;
    end
    bench::model_advance();
  end

  always @(posedge core_clk) begin
    if (checking && !core_blocked && tm_valid === 1'b1 && tm_ready && tm_sop && packets.exists(int'(tm_tag[63:41])))
      tm_log[tm_tag[11:0]].push_back(int'(tm_tag[21:12]) * 4 + int'(tm_tag[24]) * 2 + int'(tm_tag[25]));
  end
