// Four-state check that no control output of rsq_top is unknown after reset

`timescale 1ns/1ps

module rsq_xstate_tb;

  localparam realtime CORE_PERIOD = 0.952;
  localparam int RESET_CYCLES = 16;
  localparam int INIT_TIMEOUT = 2000;
  localparam int PACKET_TIMEOUT = 200;

  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;

  logic          cls_valid = 1'b0;
  logic          cls_ready;
  logic [255:0]  cls_data = '0;
  logic          cls_sop = 1'b0;
  logic          cls_eop = 1'b0;
  logic [4:0]    cls_empty = '0;
  logic [127:0]  cls_tag = '0;

  logic          ae_tx_valid;
  logic          ae_tx_ready;
  logic [255:0]  ae_tx_data;
  logic          ae_tx_sop;
  logic          ae_tx_eop;
  logic [4:0]    ae_tx_empty;
  logic [63:0]   ae_tx_tag;

  logic          sw_tx_valid;
  logic          sw_tx_ready;
  logic [255:0]  sw_tx_data;
  logic          sw_tx_sop;
  logic          sw_tx_eop;
  logic [4:0]    sw_tx_empty;
  logic [63:0]   sw_tx_tag;

  logic          ae_rx_ready;
  logic          sw_rx_ready;

  logic          tm_valid;
  logic          tm_ready = 1'b1;
  logic [255:0]  tm_data;
  logic          tm_sop;
  logic          tm_eop;
  logic [4:0]    tm_empty;
  logic [63:0]   tm_tag;

  logic          axi_awvalid = 1'b0;
  logic          axi_awready;
  logic [11:0]   axi_awaddr = '0;
  logic          axi_wvalid = 1'b0;
  logic          axi_wready;
  logic [31:0]   axi_wdata = '0;
  logic [3:0]    axi_wstrb = '0;
  logic          axi_bvalid;
  logic          axi_bready = 1'b1;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid = 1'b0;
  logic          axi_arready;
  logic [11:0]   axi_araddr = '0;
  logic          axi_rvalid;
  logic          axi_rready = 1'b1;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;

  logic          mbist_mode = 1'b0;
  logic          scan_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  // ctl_clk rises on every second rising edge of core_clk
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CORE_PERIOD) ctl_clk = ~ctl_clk;

  // Both return paths loop straight back, so a packet stamped at the
  // ingress comes round to the egress in order.
  rsq_top dut (
    .core_clk    (core_clk),
    .ctl_clk     (ctl_clk),
    .core_rst_n  (core_rst_n),
    .ctl_rst_n   (ctl_rst_n),
    .cls_valid   (cls_valid),
    .cls_ready   (cls_ready),
    .cls_data    (cls_data),
    .cls_sop     (cls_sop),
    .cls_eop     (cls_eop),
    .cls_empty   (cls_empty),
    .cls_tag     (cls_tag),
    .ae_tx_valid (ae_tx_valid),
    .ae_tx_ready (ae_tx_ready),
    .ae_tx_data  (ae_tx_data),
    .ae_tx_sop   (ae_tx_sop),
    .ae_tx_eop   (ae_tx_eop),
    .ae_tx_empty (ae_tx_empty),
    .ae_tx_tag   (ae_tx_tag),
    .sw_tx_valid (sw_tx_valid),
    .sw_tx_ready (sw_tx_ready),
    .sw_tx_data  (sw_tx_data),
    .sw_tx_sop   (sw_tx_sop),
    .sw_tx_eop   (sw_tx_eop),
    .sw_tx_empty (sw_tx_empty),
    .sw_tx_tag   (sw_tx_tag),
    .ae_rx_valid (ae_tx_valid),
    .ae_rx_ready (ae_rx_ready),
    .ae_rx_data  (ae_tx_data),
    .ae_rx_sop   (ae_tx_sop),
    .ae_rx_eop   (ae_tx_eop),
    .ae_rx_empty (ae_tx_empty),
    .ae_rx_tag   (ae_tx_tag),
    .sw_rx_valid (sw_tx_valid),
    .sw_rx_ready (sw_rx_ready),
    .sw_rx_data  (sw_tx_data),
    .sw_rx_sop   (sw_tx_sop),
    .sw_rx_eop   (sw_tx_eop),
    .sw_rx_empty (sw_tx_empty),
    .sw_rx_tag   (sw_tx_tag),
    .tm_valid    (tm_valid),
    .tm_ready    (tm_ready),
    .tm_data     (tm_data),
    .tm_sop      (tm_sop),
    .tm_eop      (tm_eop),
    .tm_empty    (tm_empty),
    .tm_tag      (tm_tag),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .mbist_mode  (mbist_mode),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  assign ae_tx_ready = ae_rx_ready;
  assign sw_tx_ready = sw_rx_ready;

  // Control outputs, checked in the middle of every core cycle
  int    checked = 0;
  int    unknown = 0;
  bit    checking = 1'b0;
  int    packets_out = 0;
  int    unknown_cycles[string];
  int    first_unknown[string];

  task automatic expect_known(input string name, input logic [15:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        first_unknown[name] = checked;
        $display("unknown: %s = %b in cycle %0d after reset", name, value, checked);
      end
      unknown_cycles[name]++;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      expect_known("cls_ready", cls_ready);
      expect_known("ae_tx_valid", ae_tx_valid);
      expect_known("ae_tx_sop", ae_tx_sop);
      expect_known("ae_tx_eop", ae_tx_eop);
      expect_known("sw_tx_valid", sw_tx_valid);
      expect_known("sw_tx_sop", sw_tx_sop);
      expect_known("sw_tx_eop", sw_tx_eop);
      expect_known("ae_rx_ready", ae_rx_ready);
      expect_known("sw_rx_ready", sw_rx_ready);
      expect_known("tm_valid", tm_valid);
      expect_known("tm_sop", tm_sop);
      expect_known("tm_eop", tm_eop);
      expect_known("axi_awready", axi_awready);
      expect_known("axi_wready", axi_wready);
      expect_known("axi_bvalid", axi_bvalid);
      expect_known("axi_bresp", axi_bresp);
      expect_known("axi_arready", axi_arready);
      expect_known("axi_rvalid", axi_rvalid);
      expect_known("axi_rresp", axi_rresp);
      expect_known("scan_out", scan_out);
    end
  end

  always @(posedge core_clk)
    if (tm_valid === 1'b1 && tm_ready && tm_eop === 1'b1)
      packets_out++;

  // AXI master on ctl_clk. Inputs change at the falling edge, and a
  // handshake is judged 100 ps later, once combinational readies settle.
  function automatic logic axi_output(input string name);
    case (name)
      "axi_awready": return axi_awready;
      "axi_wready":  return axi_wready;
      "axi_bvalid":  return axi_bvalid;
      "axi_arready": return axi_arready;
      "axi_rvalid":  return axi_rvalid;
      default:       return 1'bx;
    endcase
  endfunction

  task automatic wait_high(input string name);
    int waited = 0;
    #0.1;
    while (axi_output(name) !== 1'b1) begin
      if (++waited > INIT_TIMEOUT) begin
        $display("XSTATE FAIL: no %s", name);
        $error("no %s", name);
        $finish;
      end
      @(negedge ctl_clk);
      #0.1;
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge ctl_clk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    wait_high("axi_arready");
    @(negedge ctl_clk);
    axi_arvalid = 1'b0;
    wait_high("axi_rvalid");
    data = axi_rdata;
    @(negedge ctl_clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge ctl_clk);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    fork
      begin
        wait_high("axi_awready");
        @(negedge ctl_clk);
        axi_awvalid = 1'b0;
      end
      begin
        wait_high("axi_wready");
        @(negedge ctl_clk);
        axi_wvalid = 1'b0;
      end
    join
    wait_high("axi_bvalid");
    @(negedge ctl_clk);
  endtask

  // One packet on cls, beats driven at the falling edge of core_clk
  task automatic send_packet(input int beats, input bit hit, input logic [103:0] tuple);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge core_clk);
      cls_valid = 1'b1;
      cls_sop = beat == 0;
      cls_eop = beat == beats - 1;
      cls_empty = beat == beats - 1 ? 5'd3 : 5'd0;
      cls_data = {8{32'(beat) ^ 32'h5a5a_0000}};
      cls_tag = {23'd0, hit, tuple};
      #0.1;
      while (cls_ready !== 1'b1) begin
        @(negedge core_clk);
        #0.1;
      end
    end
    @(negedge core_clk);
    cls_valid = 1'b0;
    cls_sop = 1'b0;
    cls_eop = 1'b0;
  endtask

  logic [31:0] status;

  initial begin
    int waited;

    // Both resets together, then released at a falling edge
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    checking = 1'b1;

    // Wait for the state memories to be cleared
    waited = 0;
    do begin
      axi_read(12'h004, status);
      waited++;
    end while (status[0] !== 1'b1 && waited < INIT_TIMEOUT / 2);
    if (status[0] !== 1'b1) begin
      $display("XSTATE FAIL: STATUS.init_done did not rise (STATUS %h)", status);
      $error("init_done");
      $finish;
    end
    $display("init_done in cycle %0d after reset", checked);

    // One register write and read back
    axi_write(12'h014, 32'd17);
    axi_read(12'h014, status);
    if (status !== 32'd17)
      $display("note: TIMEOUT_TICKS read back %h", status);

    // One packet by each return path
    send_packet(2, 1'b1, 104'h06_0050_04d2_0a00_0002_0a00_0001);
    send_packet(1, 1'b0, 104'h11_1000_2000_c0a8_0001_c0a8_0002);
    waited = 0;
    while (packets_out < 2 && waited < PACKET_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (20) @(posedge core_clk);

    foreach (unknown_cycles[name])
      $display("%s unknown in %0d of %0d cycles, first in cycle %0d", name, unknown_cycles[name], checked,
               first_unknown[name]);
    $display("%0d packets left on tm", packets_out);
    if (packets_out != 2)
      $display("XSTATE FAIL: %0d of 2 packets left on tm", packets_out);
    else if (checked == 0)
      $display("XSTATE FAIL: no cycle was checked");
    else if (unknown != 0)
      $display("XSTATE FAIL: %0d unknown control outputs in %0d cycles after reset", unknown, checked);
    else
      $display("XSTATE PASS: %0d cycles after reset, no unknown control output", checked);
    if (packets_out != 2 || checked == 0 || unknown != 0)
      $error("x-state check failed");
    $finish;
  end

  // Watchdog
  initial begin
    #(CORE_PERIOD * 20000);
    $display("XSTATE FAIL: watchdog, %0d cycles after reset", checked);
    $error("watchdog");
    $finish;
  end

endmodule
