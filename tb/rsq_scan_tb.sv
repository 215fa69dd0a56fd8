// Scan shift through every chain of the stitched netlist

`timescale 1ns/1ps

module rsq_scan_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;
  localparam realtime PERIOD = 5.0;

  logic clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Shift mode: both clock pins carry the 200 MHz scan clock, every
  // other input is held, and only the scan pins are looked at.
  rsq_top dut (
    .core_clk    (clk),
    .ctl_clk     (clk),
    .core_rst_n  (1'b1),
    .ctl_rst_n   (1'b1),
    .cls_valid   (1'b0),
    .cls_ready   (),
    .cls_data    (256'd0),
    .cls_sop     (1'b0),
    .cls_eop     (1'b0),
    .cls_empty   (5'd0),
    .cls_tag     (128'd0),
    .ae_tx_valid (),
    .ae_tx_ready (1'b0),
    .ae_tx_data  (),
    .ae_tx_sop   (),
    .ae_tx_eop   (),
    .ae_tx_empty (),
    .ae_tx_tag   (),
    .sw_tx_valid (),
    .sw_tx_ready (1'b0),
    .sw_tx_data  (),
    .sw_tx_sop   (),
    .sw_tx_eop   (),
    .sw_tx_empty (),
    .sw_tx_tag   (),
    .ae_rx_valid (1'b0),
    .ae_rx_ready (),
    .ae_rx_data  (256'd0),
    .ae_rx_sop   (1'b0),
    .ae_rx_eop   (1'b0),
    .ae_rx_empty (5'd0),
    .ae_rx_tag   (64'd0),
    .sw_rx_valid (1'b0),
    .sw_rx_ready (),
    .sw_rx_data  (256'd0),
    .sw_rx_sop   (1'b0),
    .sw_rx_eop   (1'b0),
    .sw_rx_empty (5'd0),
    .sw_rx_tag   (64'd0),
    .tm_valid    (),
    .tm_ready    (1'b0),
    .tm_data     (),
    .tm_sop      (),
    .tm_eop      (),
    .tm_empty    (),
    .tm_tag      (),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_awaddr  (12'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (),
    .axi_bready  (1'b0),
    .axi_bresp   (),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_araddr  (12'd0),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .axi_rdata   (),
    .axi_rresp   (),
    .mbist_mode  (1'b0),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int length[CHAINS];
  int inverted[CHAINS];
  bit pattern[CHAINS][$];
  int compared[CHAINS];
  int wrong[CHAINS];
  int unknown[CHAINS];
  int first_wrong[CHAINS];

  // Pattern bits from one xorshift generator per chain
  function automatic bit next_bit(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[0];
  endfunction

  initial begin
    logic [31:0] state[CHAINS];
    int cycles;
    int failed;
    int index;

    cycles = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), inverted[chain])
          || length[chain] < 1) begin
        $display("SCAN FAIL: no length or inversion given for chain %0d", chain);
        $error("chain %0d not given", chain);
        $finish;
      end
      state[chain] = 32'h1357_9bdf ^ (32'(chain + 1) * 32'h9e37_79b9);
      for (int bit_index = 0; bit_index < length[chain] + MARGIN; bit_index++)
        pattern[chain].push_back(next_bit(state[chain]));
      first_wrong[chain] = -1;
      cycles = cycles > 2 * length[chain] + MARGIN ? cycles : 2 * length[chain] + MARGIN;
    end

    // In each cycle, scan_out is sampled before the next bit goes in. The
    // bit driven before rising edge m - length leaves the chain after edge
    // m - 1, complemented once for every QN-only flop on the way.
    for (int m = 0; m <= cycles; m++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = m - length[chain];
        if (index >= 0 && index < pattern[chain].size()) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][index] ^ inverted[chain][0])) begin
            wrong[chain]++;
            if ($isunknown(scan_out[chain]))
              unknown[chain]++;
            if (first_wrong[chain] < 0)
              first_wrong[chain] = index;
          end
        end
        scan_in[chain] = m < pattern[chain].size() ? pattern[chain][m] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] != 0 || compared[chain] != pattern[chain].size())
        failed++;
      if (wrong[chain] == 0)
        $display("chain %2d: %5d flops, inverted %0d, %5d bits compared, all right", chain, length[chain],
                 inverted[chain], compared[chain]);
      else
        $display("chain %2d: %5d flops, inverted %0d, %5d bits compared, %0d wrong (%0d unknown), first at bit %0d",
                 chain, length[chain], inverted[chain], compared[chain], wrong[chain], unknown[chain],
                 first_wrong[chain]);
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains shift through in exactly their lengths", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains wrong", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
