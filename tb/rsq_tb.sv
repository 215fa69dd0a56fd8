// Self-checking top-level testbench of rsq_top

`timescale 1ns/1ps

module rsq_tb;

  // Clocks, resets and test pins
  logic        core_clk = 1'b0;
  logic        ctl_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ctl_rst_n = 1'b0;
  logic        mbist_mode = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Classifier
  logic         cls_valid = 1'b0;
  logic         cls_ready;
  logic [255:0] cls_data = '0;
  logic         cls_sop = 1'b0;
  logic         cls_eop = 1'b0;
  logic [4:0]   cls_empty = '0;
  logic [127:0] cls_tag = '0;

  // Action engine out
  logic         ae_tx_valid;
  logic         ae_tx_ready;
  logic [255:0] ae_tx_data;
  logic         ae_tx_sop;
  logic         ae_tx_eop;
  logic [4:0]   ae_tx_empty;
  logic [63:0]  ae_tx_tag;

  // Software path out
  logic         sw_tx_valid;
  logic         sw_tx_ready;
  logic [255:0] sw_tx_data;
  logic         sw_tx_sop;
  logic         sw_tx_eop;
  logic [4:0]   sw_tx_empty;
  logic [63:0]  sw_tx_tag;

  // Action engine return
  logic         ae_rx_valid;
  logic         ae_rx_ready;
  logic [255:0] ae_rx_data;
  logic         ae_rx_sop;
  logic         ae_rx_eop;
  logic [4:0]   ae_rx_empty;
  logic [63:0]  ae_rx_tag;

  // Software return
  logic         sw_rx_valid;
  logic         sw_rx_ready;
  logic [255:0] sw_rx_data;
  logic         sw_rx_sop;
  logic         sw_rx_eop;
  logic [4:0]   sw_rx_empty;
  logic [63:0]  sw_rx_tag;

  // Traffic manager
  logic         tm_valid;
  logic         tm_ready;
  logic [255:0] tm_data;
  logic         tm_sop;
  logic         tm_eop;
  logic [4:0]   tm_empty;
  logic [63:0]  tm_tag;

  // AXI4-Lite
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  rsq_top dut (.*);

  `include "rsq_tb_state.svh"

  // Every subroutine is a static method of one class, which keeps the
  // simulator from copying its body into each place that calls it.
  class bench;
    `include "rsq_tb_lib.svh"
    `include "rsq_tb_cases.svh"
    `include "rsq_tb_files.svh"
    `include "rsq_tb_traffic.svh"
  endclass

  `include "rsq_tb_procs.svh"

  // Clocks
  // Every rising edge of ctl_clk falls on a rising edge of core_clk. Both are
  // toggled from one process so that the two domains see one ordering.
  initial begin
    real half;
    void'($value$plusargs("period_ns=%f", period_ns));
    half = period_ns / 2.0;
    forever begin
      #(half);
      core_clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(half);
      core_clk = 1'b0;
    end
  end

  // Watchdog
  always @(posedge core_clk) begin
    if (cycle == cycle_limit) begin
      bench::fail($sformatf("watchdog: the run did not finish within %0d cycles", cycle_limit));
      bench::finish_run();
    end
  end

  // Run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("metal_revision=%d", metal_revision));
    void'($value$plusargs("hold_queues=%d", queue_count));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    bench::check_reference_functions();
    bench::start_block();
    case (test_name)
      "workload": bench::test_workload();
      "latency": bench::test_latency();
      "mbist": bench::test_mbist();
      "resets": bench::test_resets();
      "registers": bench::test_registers();
      "order": bench::test_order();
      "giveup": bench::test_giveup();
      "timeout": bench::test_timeout();
      "pressure": bench::test_pressure();
      "soak": bench::test_soak();
      "cases": bench::test_cases();
      "traffic": bench::traffic_phase();
      default: bench::fail($sformatf("no test named %s", test_name));
    endcase
    case (then_name)
      "": ;
      "count": bench::count_phase();
      "traffic": bench::traffic_phase();
      default: bench::fail($sformatf("no phase named %s", then_name));
    endcase
    bench::final_checks();
    bench::finish_run();
  end

endmodule
