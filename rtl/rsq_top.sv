// Pontefract-RSQ egress re-sequencer

module rsq_top #(
  parameter int HOLD_QUEUES = 81
) (
  input  logic          core_clk,
  input  logic          ctl_clk,
  input  logic          core_rst_n,
  input  logic          ctl_rst_n,

  input  logic          cls_valid,
  output logic          cls_ready,
  input  logic [255:0]  cls_data,
  input  logic          cls_sop,
  input  logic          cls_eop,
  input  logic [4:0]    cls_empty,
  input  logic [127:0]  cls_tag,

  output logic          ae_tx_valid,
  input  logic          ae_tx_ready,
  output logic [255:0]  ae_tx_data,
  output logic          ae_tx_sop,
  output logic          ae_tx_eop,
  output logic [4:0]    ae_tx_empty,
  output logic [63:0]   ae_tx_tag,

  output logic          sw_tx_valid,
  input  logic          sw_tx_ready,
  output logic [255:0]  sw_tx_data,
  output logic          sw_tx_sop,
  output logic          sw_tx_eop,
  output logic [4:0]    sw_tx_empty,
  output logic [63:0]   sw_tx_tag,

  input  logic          ae_rx_valid,
  output logic          ae_rx_ready,
  input  logic [255:0]  ae_rx_data,
  input  logic          ae_rx_sop,
  input  logic          ae_rx_eop,
  input  logic [4:0]    ae_rx_empty,
  input  logic [63:0]   ae_rx_tag,

  input  logic          sw_rx_valid,
  output logic          sw_rx_ready,
  input  logic [255:0]  sw_rx_data,
  input  logic          sw_rx_sop,
  input  logic          sw_rx_eop,
  input  logic [4:0]    sw_rx_empty,
  input  logic [63:0]   sw_rx_tag,

  output logic          tm_valid,
  input  logic          tm_ready,
  output logic [255:0]  tm_data,
  output logic          tm_sop,
  output logic          tm_eop,
  output logic [4:0]    tm_empty,
  output logic [63:0]   tm_tag,

  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [11:0]   axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [11:0]   axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,

  input  logic          mbist_mode,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // resets
  logic core_rst_sync_n;
  logic ctl_rst_sync_n;
  logic core_port_rst_n;
  logic ctl_port_rst_n;
  logic mbist_mode_sync;

  // control
  logic [1:0]        epoch;
  logic              init_start;
  logic              init_done;
  logic [2:0]        unit_init_done;
  logic              ports_enable;
  logic [15:0]       tick_div;
  logic [11:0]       timeout_ticks;
  logic [10:0]       queue_limit;
  logic [10:0][31:0] counter_values;
  logic              held_packet;
  logic              timeout_event;
  logic              overflow_event;
  logic [7:0]        active_queues;
  logic [11:0]       free_cells;
  logic [2:0]        cut_event;
  logic              tm_packet;
  logic              tm_late;

  // memory test
  logic                     bist_start_request;
  logic                     bist_start;
  logic                     bist_busy;
  logic [31:0]              bist_cycles;
  logic [9:0]               bist_done;
  logic [9:0]               bist_failed;
  rsq_pkg::bist_bus_t [9:0] bist_bus;
  logic [1:0]               bist_fail_ingress;
  logic [3:0]               bist_fail_expected;
  logic [7:0][4:0]          bist_fail_bank;

  // ingress streams
  logic          cls_in_valid;
  logic          cls_in_ready;
  logic [255:0]  cls_in_data;
  logic          cls_in_sop;
  logic          cls_in_eop;
  logic [4:0]    cls_in_empty;
  logic [127:0]  cls_in_tag;
  logic          ae_out_valid;
  logic          ae_out_ready;
  logic [255:0]  ae_out_data;
  logic          ae_out_sop;
  logic          ae_out_eop;
  logic [4:0]    ae_out_empty;
  logic [63:0]   ae_out_tag;
  logic          sw_out_valid;
  logic          sw_out_ready;
  logic [255:0]  sw_out_data;
  logic          sw_out_sop;
  logic          sw_out_eop;
  logic [4:0]    sw_out_empty;
  logic [63:0]   sw_out_tag;

  // return streams
  logic          ae_in_valid;
  logic          ae_in_ready;
  logic [255:0]  ae_in_data;
  logic          ae_in_sop;
  logic          ae_in_eop;
  logic [4:0]    ae_in_empty;
  logic [63:0]   ae_in_tag;
  logic          sw_in_valid;
  logic          sw_in_ready;
  logic [255:0]  sw_in_data;
  logic          sw_in_sop;
  logic          sw_in_eop;
  logic [4:0]    sw_in_empty;
  logic [63:0]   sw_in_tag;

  assign scan_out = 16'd0;

  rsq_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_pin_n  (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (core_rst_sync_n),
    .port_rst_n (core_port_rst_n)
  );

  rsq_reset_sync u_ctl_reset (
    .clk        (ctl_clk),
    .rst_pin_n  (ctl_rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (ctl_rst_sync_n),
    .port_rst_n (ctl_port_rst_n)
  );

  // Every register that acts on the memory test, and the collars' select, take
  // this one copy. The collars then hand the macros over on the edge at which
  // the functional logic stops, so no functional read returns a stale word.
  rsq_sync u_mbist_sync (
    .clk (core_clk),
    .in  (mbist_mode),
    .out (mbist_mode_sync)
  );

  // ingress
  rsq_stream_slice #(
    .TAG_W       (128),
    .INPUT_RULES (1'b1)
  ) u_cls_slice (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .port_rst_n (core_port_rst_n),
    .scan_en    (scan_en),
    .enable     (ports_enable),
    .in_valid   (cls_valid),
    .in_ready   (cls_ready),
    .in_data    (cls_data),
    .in_sop     (cls_sop),
    .in_eop     (cls_eop),
    .in_empty   (cls_empty),
    .in_tag     (cls_tag),
    .out_valid  (cls_in_valid),
    .out_ready  (cls_in_ready),
    .out_data   (cls_in_data),
    .out_sop    (cls_in_sop),
    .out_eop    (cls_in_eop),
    .out_empty  (cls_in_empty),
    .out_tag    (cls_in_tag),
    .cut        (cut_event[0])
  );

  rsq_ingress_tagger u_tagger (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .epoch      (epoch),
    .init_start (init_start),
    .init_done  (unit_init_done[0]),
    .in_valid   (cls_in_valid),
    .in_ready   (cls_in_ready),
    .in_data    (cls_in_data),
    .in_sop     (cls_in_sop),
    .in_eop     (cls_in_eop),
    .in_empty   (cls_in_empty),
    .in_tag     (cls_in_tag),
    .ae_valid   (ae_out_valid),
    .ae_ready   (ae_out_ready),
    .ae_data    (ae_out_data),
    .ae_sop     (ae_out_sop),
    .ae_eop     (ae_out_eop),
    .ae_empty   (ae_out_empty),
    .ae_tag     (ae_out_tag),
    .sw_valid   (sw_out_valid),
    .sw_ready   (sw_out_ready),
    .sw_data    (sw_out_data),
    .sw_sop     (sw_out_sop),
    .sw_eop     (sw_out_eop),
    .sw_empty   (sw_out_empty),
    .sw_tag     (sw_out_tag),
    .bist       (bist_bus[0]),
    .bist_fail  (bist_fail_ingress)
  );

  rsq_stream_slice #(
    .TAG_W       (64),
    .INPUT_RULES (1'b0)
  ) u_ae_tx_slice (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .port_rst_n (core_port_rst_n),
    .scan_en    (scan_en),
    .enable     (1'b1),
    .in_valid   (ae_out_valid),
    .in_ready   (ae_out_ready),
    .in_data    (ae_out_data),
    .in_sop     (ae_out_sop),
    .in_eop     (ae_out_eop),
    .in_empty   (ae_out_empty),
    .in_tag     (ae_out_tag),
    .out_valid  (ae_tx_valid),
    .out_ready  (ae_tx_ready),
    .out_data   (ae_tx_data),
    .out_sop    (ae_tx_sop),
    .out_eop    (ae_tx_eop),
    .out_empty  (ae_tx_empty),
    .out_tag    (ae_tx_tag),
    .cut        ()
  );

  rsq_stream_slice #(
    .TAG_W       (64),
    .INPUT_RULES (1'b0)
  ) u_sw_tx_slice (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .port_rst_n (core_port_rst_n),
    .scan_en    (scan_en),
    .enable     (1'b1),
    .in_valid   (sw_out_valid),
    .in_ready   (sw_out_ready),
    .in_data    (sw_out_data),
    .in_sop     (sw_out_sop),
    .in_eop     (sw_out_eop),
    .in_empty   (sw_out_empty),
    .in_tag     (sw_out_tag),
    .out_valid  (sw_tx_valid),
    .out_ready  (sw_tx_ready),
    .out_data   (sw_tx_data),
    .out_sop    (sw_tx_sop),
    .out_eop    (sw_tx_eop),
    .out_empty  (sw_tx_empty),
    .out_tag    (sw_tx_tag),
    .cut        ()
  );

  // egress
  rsq_stream_slice #(
    .TAG_W       (64),
    .INPUT_RULES (1'b1)
  ) u_ae_rx_slice (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .port_rst_n (core_port_rst_n),
    .scan_en    (scan_en),
    .enable     (ports_enable),
    .in_valid   (ae_rx_valid),
    .in_ready   (ae_rx_ready),
    .in_data    (ae_rx_data),
    .in_sop     (ae_rx_sop),
    .in_eop     (ae_rx_eop),
    .in_empty   (ae_rx_empty),
    .in_tag     (ae_rx_tag),
    .out_valid  (ae_in_valid),
    .out_ready  (ae_in_ready),
    .out_data   (ae_in_data),
    .out_sop    (ae_in_sop),
    .out_eop    (ae_in_eop),
    .out_empty  (ae_in_empty),
    .out_tag    (ae_in_tag),
    .cut        (cut_event[1])
  );

  rsq_stream_slice #(
    .TAG_W       (64),
    .INPUT_RULES (1'b1)
  ) u_sw_rx_slice (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .port_rst_n (core_port_rst_n),
    .scan_en    (scan_en),
    .enable     (ports_enable),
    .in_valid   (sw_rx_valid),
    .in_ready   (sw_rx_ready),
    .in_data    (sw_rx_data),
    .in_sop     (sw_rx_sop),
    .in_eop     (sw_rx_eop),
    .in_empty   (sw_rx_empty),
    .in_tag     (sw_rx_tag),
    .out_valid  (sw_in_valid),
    .out_ready  (sw_in_ready),
    .out_data   (sw_in_data),
    .out_sop    (sw_in_sop),
    .out_eop    (sw_in_eop),
    .out_empty  (sw_in_empty),
    .out_tag    (sw_in_tag),
    .cut        (cut_event[2])
  );

  rsq_egress #(
    .HOLD_QUEUES (HOLD_QUEUES)
  ) u_egress (
    .clk                     (core_clk),
    .rst_n                   (core_rst_sync_n),
    .scan_en                 (scan_en),
    .mbist_mode              (mbist_mode_sync),
    .init_start              (init_start),
    .next_expected_init_done (unit_init_done[1]),
    .hold_buffer_init_done   (unit_init_done[2]),
    .ports_enable            (ports_enable),
    .epoch                   (epoch),
    .tick_div                (tick_div),
    .timeout_ticks           (timeout_ticks),
    .queue_limit             (queue_limit),
    .ae_valid                (ae_in_valid),
    .ae_ready                (ae_in_ready),
    .ae_data                 (ae_in_data),
    .ae_sop                  (ae_in_sop),
    .ae_eop                  (ae_in_eop),
    .ae_empty                (ae_in_empty),
    .ae_tag                  (ae_in_tag),
    .sw_valid                (sw_in_valid),
    .sw_ready                (sw_in_ready),
    .sw_data                 (sw_in_data),
    .sw_sop                  (sw_in_sop),
    .sw_eop                  (sw_in_eop),
    .sw_empty                (sw_in_empty),
    .sw_tag                  (sw_in_tag),
    .tm_valid                (tm_valid),
    .tm_ready                (tm_ready),
    .tm_data                 (tm_data),
    .tm_sop                  (tm_sop),
    .tm_eop                  (tm_eop),
    .tm_empty                (tm_empty),
    .tm_tag                  (tm_tag),
    .tm_packet               (tm_packet),
    .tm_late                 (tm_late),
    .held_packet             (held_packet),
    .timeout_event           (timeout_event),
    .overflow_event          (overflow_event),
    .active_queues           (active_queues),
    .free_cells              (free_cells),
    .bist_expected           (bist_bus[1]),
    .bist_expected_fail      (bist_fail_expected),
    .bist_bank               (bist_bus[9:2]),
    .bist_bank_fail          (bist_fail_bank)
  );

  // control
  rsq_core_ctrl u_core_ctrl (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .ctl_rst_n          (ctl_rst_sync_n),
    .mbist_mode         (mbist_mode_sync),
    .epoch              (epoch),
    .init_start         (init_start),
    .unit_init_done     (unit_init_done),
    .init_done          (init_done),
    .ports_enable       (ports_enable),
    .cls_packet         (cls_valid & cls_ready & cls_sop),
    .ae_packet          (ae_tx_valid & ae_tx_ready & ae_tx_sop),
    .sw_packet          (sw_tx_valid & sw_tx_ready & sw_tx_sop),
    .tm_packet          (tm_packet),
    .tm_late            (tm_late),
    .held_packet        (held_packet),
    .timeout_event      (timeout_event),
    .overflow_event     (overflow_event),
    .cut_event          (cut_event),
    .active_queues      (active_queues),
    .free_cells         (free_cells),
    .counter_values     (counter_values),
    .bist_start_request (bist_start_request),
    .bist_start         (bist_start),
    .bist_done          (bist_done),
    .bist_fail          (bist_failed),
    .bist_busy          (bist_busy),
    .bist_cycles        (bist_cycles)
  );

  rsq_axi_regs u_axi_regs (
    .clk                (ctl_clk),
    .rst_n              (ctl_rst_sync_n),
    .port_rst_n         (ctl_port_rst_n),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .tick_div           (tick_div),
    .timeout_ticks      (timeout_ticks),
    .queue_limit        (queue_limit),
    .bist_start_request (bist_start_request),
    .init_done          (init_done),
    .mbist_mode         (mbist_mode_sync),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_failed),
    .bist_cycles        (bist_cycles),
    .counter_values     (counter_values)
  );

  // memory test: 0 ingress state, 1 next-expected, 2 to 9 hold-buffer banks
  rsq_mbist_ctrl #(
    .MACROS (2)
  ) u_bist_ingress (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .mbist_mode    (mbist_mode_sync),
    .collar_select (mbist_mode_sync),
    .start         (bist_start),
    .bist          (bist_bus[0]),
    .fail          (bist_fail_ingress),
    .done          (bist_done[0]),
    .failed        (bist_failed[0])
  );

  rsq_mbist_ctrl #(
    .MACROS (4)
  ) u_bist_expected (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .mbist_mode    (mbist_mode_sync),
    .collar_select (mbist_mode_sync),
    .start         (bist_start),
    .bist          (bist_bus[1]),
    .fail          (bist_fail_expected),
    .done          (bist_done[1]),
    .failed        (bist_failed[1])
  );

  for (genvar b = 0; b < 8; b++) begin : g_bist_bank
    rsq_mbist_ctrl #(
      .MACROS (5)
    ) u_bist_bank (
      .clk           (core_clk),
      .rst_n         (core_rst_sync_n),
      .mbist_mode    (mbist_mode_sync),
      .collar_select (mbist_mode_sync),
      .start         (bist_start),
      .bist          (bist_bus[b + 2]),
      .fail          (bist_fail_bank[b]),
      .done          (bist_done[b + 2]),
      .failed        (bist_failed[b + 2])
    );
  end

endmodule
