// Directed cases in which registers take an asynchronous edge one clock apart

`timescale 1ns/1ps

// One force point: HOLD keeps the register at its present value through the
// next edge of its clock, FREE lets it go again. The register then takes the
// asynchronous change one edge after every other register that samples it.
`define SPLIT_POINT(NUMBER, PATH) \
  NUMBER: begin \
    name = `"PATH`"; \
    if (action == HOLD) begin \
      held[NUMBER] = 64'(PATH); \
      force PATH = held[NUMBER]; \
    end \
    if (action == FREE) \
      release PATH; \
  end

module rsq_split_tb;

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

  // Streams
  logic         cls_valid = 1'b0;
  logic         cls_ready;
  logic [255:0] cls_data = '0;
  logic         cls_sop = 1'b0;
  logic         cls_eop = 1'b0;
  logic [4:0]   cls_empty = '0;
  logic [127:0] cls_tag = '0;

  logic         ae_tx_valid;
  logic         ae_tx_ready = 1'b1;
  logic [255:0] ae_tx_data;
  logic         ae_tx_sop;
  logic         ae_tx_eop;
  logic [4:0]   ae_tx_empty;
  logic [63:0]  ae_tx_tag;

  logic         sw_tx_valid;
  logic         sw_tx_ready = 1'b1;
  logic [255:0] sw_tx_data;
  logic         sw_tx_sop;
  logic         sw_tx_eop;
  logic [4:0]   sw_tx_empty;
  logic [63:0]  sw_tx_tag;

  logic         ae_rx_valid = 1'b0;
  logic         ae_rx_ready;
  logic [255:0] ae_rx_data = '0;
  logic         ae_rx_sop = 1'b0;
  logic         ae_rx_eop = 1'b0;
  logic [4:0]   ae_rx_empty = '0;
  logic [63:0]  ae_rx_tag = '0;

  logic         sw_rx_valid = 1'b0;
  logic         sw_rx_ready;
  logic [255:0] sw_rx_data = '0;
  logic         sw_rx_sop = 1'b0;
  logic         sw_rx_eop = 1'b0;
  logic [4:0]   sw_rx_empty = '0;
  logic [63:0]  sw_rx_tag = '0;

  logic         tm_valid;
  logic         tm_ready = 1'b1;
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

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_TICK_DIV = 12'h010;
  localparam logic [11:0] REG_TIMEOUT_TICKS = 12'h014;
  localparam logic [11:0] REG_QUEUE_LIMIT = 12'h018;
  localparam logic [11:0] REG_BIST_CTRL = 12'h080;
  localparam logic [11:0] REG_BIST_STATUS = 12'h084;

  localparam int HOLD = 0;
  localparam int FREE = 1;
  localparam int NAME = 2;

  localparam int CORE_RESET = 0;
  localparam int CONTROL_RESET = 1;
  localparam int CONTROL_RELEASE = 2;
  localparam int MEMORY_TEST_END = 3;

  real         period_ns = 0.952;
  longint      cycle = 0;
  int          errors = 0;
  int          packet_id = 1;
  logic [63:0] held [4];

  // Clocks: every rising edge of ctl_clk falls on a rising edge of core_clk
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

  always @(posedge core_clk)
    cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Force points of each case
  // When the design samples an asynchronous input at one synchronizer, its
  // list holds that synchronizer's first stage alone.

  // Registers that take the fall of core_rst_n
  function automatic void core_reset_points(input int point, input int action, output string name);
    name = "";
    case (point)
      `SPLIT_POINT(0, dut.u_core_ctrl.u_core_reset_sync.stage)
      default: ;
    endcase
  endfunction

  // Registers that take the fall of ctl_rst_n
  function automatic void control_reset_points(input int point, input int action, output string name);
    name = "";
    case (point)
      `SPLIT_POINT(0, dut.u_axi_regs.u_reset_sync.stage)
      default: ;
    endcase
  endfunction

  // Registers that take the rise of ctl_rst_n
  function automatic void control_release_points(input int point, input int action, output string name);
    name = "";
    case (point)
      `SPLIT_POINT(0, dut.u_ctl_reset.stage)
      default: ;
    endcase
  endfunction

  // Registers that take the fall of mbist_mode
  function automatic void memory_test_end_points(input int point, input int action, output string name);
    name = "";
    case (point)
      `SPLIT_POINT(0, dut.u_mbist_sync.stage)
      default: ;
    endcase
  endfunction

  function automatic void points(input int which, input int point, input int action, output string name);
    case (which)
      CORE_RESET: core_reset_points(point, action, name);
      CONTROL_RESET: control_reset_points(point, action, name);
      CONTROL_RELEASE: control_release_points(point, action, name);
      default: memory_test_end_points(point, action, name);
    endcase
  endfunction

  function automatic string point_name(int which, int point);
    string name;
    if (point < 0)
      return "no register late";
    points(which, point, NAME, name);
    return {name, " late"};
  endfunction

  // Called in the time step of the asynchronous change. Point -1 forces
  // nothing, so every register takes the change on the same edge.
  task automatic take_late(input int which, input int point, input bit control_clock);
    string name;
    if (point < 0)
      return;
    points(which, point, HOLD, name);
    if (control_clock)
      @(posedge ctl_clk);
    else
      @(posedge core_clk);
    #(period_ns / 4.0);
    points(which, point, FREE, name);
  endtask

  // Pins change a quarter core period after a rising edge of core_clk, and
  // half a core period after one of ctl_clk, so between edges of both clocks
  task automatic after_core_edge();
    @(posedge core_clk);
    #(period_ns / 4.0);
  endtask

  task automatic after_control_edge();
    @(posedge ctl_clk);
    #(period_ns / 2.0);
  endtask

  // The bench samples and drives a little after each edge, so what it sees as
  // valid and ready together is taken on the next edge
  task automatic ctl_step();
    @(posedge ctl_clk);
    #0.1;
  endtask

  task automatic core_step();
    @(posedge core_clk);
    #0.1;
  endtask

  // AXI accesses

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    int waited;
    data = 'x;
    ctl_step();
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    waited = 0;
    while (!(axi_arvalid && axi_arready) && waited < 200) begin
      ctl_step();
      waited++;
    end
    ctl_step();
    axi_arvalid = 1'b0;
    if (waited >= 200) begin
      fail($sformatf("AXI read of %03h was not taken in 200 ctl_clk cycles", addr));
      axi_rready = 1'b0;
      return;
    end
    waited = 0;
    while (!(axi_rvalid && axi_rready) && waited < 200) begin
      ctl_step();
      waited++;
    end
    data = axi_rdata;
    ctl_step();
    axi_rready = 1'b0;
    if (waited >= 200) begin
      fail($sformatf("no AXI read data for %03h in 200 ctl_clk cycles", addr));
      data = 'x;
    end
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    int waited;
    bit address_now;
    bit data_now;
    ctl_step();
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    waited = 0;
    while ((axi_awvalid || axi_wvalid) && waited < 200) begin
      address_now = axi_awvalid && axi_awready;
      data_now = axi_wvalid && axi_wready;
      ctl_step();
      waited++;
      if (address_now)
        axi_awvalid = 1'b0;
      if (data_now)
        axi_wvalid = 1'b0;
    end
    if (axi_awvalid || axi_wvalid) begin
      fail($sformatf("AXI write to %03h was not taken in 200 ctl_clk cycles", addr));
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_bready = 1'b0;
      return;
    end
    waited = 0;
    while (!(axi_bvalid && axi_bready) && waited < 200) begin
      ctl_step();
      waited++;
    end
    ctl_step();
    axi_bready = 1'b0;
    if (waited >= 200)
      fail($sformatf("no AXI write response for %03h in 200 ctl_clk cycles", addr));
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    axi_read(addr, data);
    if (data !== value)
      fail($sformatf("%s reads %0d, expected %0d", what, data, value));
  endtask

  // Both resets together, then the clear walk. The epoch is 0 afterwards.
  task automatic start_block();
    logic [31:0] status;
    int polls;
    mbist_mode = 1'b0;
    after_core_edge();
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (8)
      @(posedge core_clk);
    after_core_edge();
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    polls = 0;
    do begin
      axi_read(REG_STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 500);
    if (status[0] !== 1'b1)
      fail("STATUS.init_done did not rise after both resets");
  endtask

  // The epoch that the block stamps now: one hit packet on cls, read on ae_tx
  task automatic stamped_epoch(output int epoch);
    int waited;
    epoch = -1;
    core_step();
    cls_valid = 1'b1;
    cls_sop = 1'b1;
    cls_eop = 1'b1;
    cls_data = {8{32'(packet_id)}};
    cls_tag = {23'(packet_id), 1'b1, 8'd6, 16'd80, 16'd1234, 32'h0a00_0002, 32'h0a00_0001};
    packet_id++;
    waited = 0;
    while (!cls_ready && waited < 500) begin
      core_step();
      waited++;
    end
    core_step();
    cls_valid = 1'b0;
    while (waited < 500) begin
      if (ae_tx_valid && ae_tx_sop) begin
        epoch = int'(ae_tx_tag[23:22]);
        return;
      end
      core_step();
      waited++;
    end
    fail("the packet on cls did not leave on ae_tx in 500 cycles");
  endtask

  // Cases

  // A core reset alone steps the epoch by one
  task automatic core_reset_case(input int point);
    int earlier;
    int later;
    start_block();
    stamped_epoch(earlier);
    after_core_edge();
    core_rst_n = 1'b0;
    take_late(CORE_RESET, point, 1'b0);
    repeat (6)
      @(posedge core_clk);
    after_core_edge();
    core_rst_n = 1'b1;
    repeat (400)
      @(posedge core_clk);
    stamped_epoch(later);
    $display("core reset alone, %s: epoch %0d before, %0d after", point_name(CORE_RESET, point), earlier, later);
    if (later != ((earlier + 1) & 3))
      fail($sformatf("core reset alone, %s: packets carry epoch %0d after it, expected %0d (epoch %0d before, plus one)",
                     point_name(CORE_RESET, point), later, (earlier + 1) & 3, earlier));
  endtask

  // A control reset alone returns every setting to its default on one edge,
  // so the core never sees written and default values together
  task automatic check_settings(input int point, input string when);
    int  values [3];
    int  written [3] = '{7, 300, 500};
    int  defaults [3] = '{255, 40, 1024};
    int  old_count;
    int  default_count;
    values[0] = int'(dut.tick_div);
    values[1] = int'(dut.timeout_ticks);
    values[2] = int'(dut.queue_limit);
    old_count = 0;
    default_count = 0;
    for (int i = 0; i < 3; i++) begin
      old_count += values[i] == written[i];
      default_count += values[i] == defaults[i];
    end
    if (old_count != 3 && default_count != 3)
      fail($sformatf("control reset alone, %s: %s the core sees TICK_DIV %0d, TIMEOUT_TICKS %0d, QUEUE_LIMIT %0d, a mix of the written (7, 300, 500) and the defaults (255, 40, 1024)",
                     point_name(CONTROL_RESET, point), when, values[0], values[1], values[2]));
  endtask

  task automatic control_reset_case(input int point);
    start_block();
    axi_write(REG_TICK_DIV, 32'd7);
    axi_write(REG_TIMEOUT_TICKS, 32'd300);
    axi_write(REG_QUEUE_LIMIT, 32'd500);
    repeat (4)
      @(posedge core_clk);
    check_settings(point, "before the reset,");
    after_control_edge();
    ctl_rst_n = 1'b0;
    fork
      take_late(CONTROL_RESET, point, 1'b1);
      begin
        #0.005;
        check_settings(point, "5 ps after the pin fell,");
        for (int edge_number = 1; edge_number <= 8; edge_number++) begin
          @(posedge core_clk);
          #0.005;
          check_settings(point, $sformatf("after core edge %0d of the reset,", edge_number));
        end
      end
    join
    after_core_edge();
    ctl_rst_n = 1'b1;
    repeat (6)
      @(posedge core_clk);
    expect_register(REG_TICK_DIV, 255, $sformatf("control reset alone, %s: TICK_DIV", point_name(CONTROL_RESET, point)));
    expect_register(REG_TIMEOUT_TICKS, 40, $sformatf("control reset alone, %s: TIMEOUT_TICKS", point_name(CONTROL_RESET, point)));
    expect_register(REG_QUEUE_LIMIT, 1024, $sformatf("control reset alone, %s: QUEUE_LIMIT", point_name(CONTROL_RESET, point)));
    $display("control reset alone, %s: checked", point_name(CONTROL_RESET, point));
  endtask

  // A read of ID and a write of 7 to TICK_DIV wait while ctl_rst_n alone is
  // low. Both are answered after its release, and TICK_DIV takes the 7.
  task automatic control_release_case(input int point);
    string       what;
    logic [31:0] data;
    longint      read_taken;
    longint      write_taken;
    longint      address_taken;
    longint      data_taken;
    longint      read_answered;
    longint      write_answered;
    longint      released;
    logic [31:0] read_data;
    logic [1:0]  write_response;
    start_block();
    what = $sformatf("control reset released, %s", point_name(CONTROL_RELEASE, point));
    after_control_edge();
    ctl_rst_n = 1'b0;
    ctl_step();
    axi_araddr = REG_ID;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    axi_awaddr = REG_TICK_DIV;
    axi_awvalid = 1'b1;
    axi_wdata = 32'd7;
    axi_wstrb = 4'hf;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    repeat (4)
      ctl_step();
    after_control_edge();
    ctl_rst_n = 1'b1;
    released = cycle;
    read_taken = -1;
    write_taken = -1;
    address_taken = -1;
    data_taken = -1;
    read_answered = -1;
    write_answered = -1;
    fork
      take_late(CONTROL_RELEASE, point, 1'b1);
      repeat (30) begin
        bit read_now;
        bit address_now;
        bit data_now;
        bit read_data_now;
        bit response_now;
        read_now = axi_arvalid && axi_arready;
        address_now = axi_awvalid && axi_awready;
        data_now = axi_wvalid && axi_wready;
        read_data_now = axi_rvalid && axi_rready;
        response_now = axi_bvalid && axi_bready;
        if (read_data_now)
          read_data = axi_rdata;
        if (response_now)
          write_response = axi_bresp;
        ctl_step();
        if (read_now) begin
          axi_arvalid = 1'b0;
          read_taken = cycle;
        end
        if (address_now) begin
          axi_awvalid = 1'b0;
          address_taken = cycle;
        end
        if (data_now) begin
          axi_wvalid = 1'b0;
          data_taken = cycle;
        end
        if (address_taken >= 0 && data_taken >= 0 && write_taken < 0)
          write_taken = address_taken > data_taken ? address_taken : data_taken;
        if (read_data_now) begin
          axi_rready = 1'b0;
          read_answered = cycle;
        end
        if (response_now) begin
          axi_bready = 1'b0;
          write_answered = cycle;
        end
      end
    join
    axi_arvalid = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_rready = 1'b0;
    axi_bready = 1'b0;
    $display("%s: pin rose in cycle %0d, read taken %0d, answered %0d, write taken %0d, answered %0d", what, released,
             read_taken, read_answered, write_taken, write_answered);
    if (read_taken < 0 || write_taken < 0)
      fail($sformatf("%s: the read (taken %0d) or the write (taken %0d) was not taken within 30 ctl_clk cycles of the release in cycle %0d",
                     what, read_taken, write_taken, released));
    if (read_taken >= 0 && read_answered < 0)
      fail($sformatf("%s: the read of ID taken in cycle %0d got no RVALID within 30 ctl_clk cycles of the release",
                     what, read_taken));
    else if (read_answered >= 0 && read_data[31:4] !== 28'h5253511)
      fail($sformatf("%s: the read of ID returned %08h, expected 5253511x", what, read_data));
    if (write_taken >= 0 && write_answered < 0)
      fail($sformatf("%s: the write to TICK_DIV taken in cycle %0d got no BVALID within 30 ctl_clk cycles of the release",
                     what, write_taken));
    else if (write_answered >= 0 && write_response !== 2'd0)
      fail($sformatf("%s: the write to TICK_DIV answered %0d", what, write_response));
    expect_register(REG_TICK_DIV, 7, $sformatf("%s: TICK_DIV", what));
  endtask

  // At the end of a memory test the block clears its state memories and opens
  // its inputs again without a reset
  task automatic memory_test_end_case(input int point);
    string       what;
    logic [31:0] status;
    longint      fell;
    int          polls;
    start_block();
    what = $sformatf("memory test end, %s", point_name(MEMORY_TEST_END, point));
    after_core_edge();
    mbist_mode = 1'b1;
    repeat (4)
      @(posedge core_clk);
    axi_write(REG_BIST_CTRL, 32'd1);
    polls = 0;
    do begin
      repeat (100)
        @(posedge core_clk);
      axi_read(REG_BIST_STATUS, status);
      polls++;
    end while (status[31] !== 1'b0 && polls < 100);
    if (status[31] !== 1'b0 || status[9:0] !== 10'h3ff)
      fail($sformatf("%s: BIST_STATUS reads %08h at the end of the test", what, status));
    after_core_edge();
    mbist_mode = 1'b0;
    fell = cycle;
    take_late(MEMORY_TEST_END, point, 1'b0);
    polls = 0;
    do begin
      axi_read(REG_STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && cycle - fell < 3000);
    $display("%s: mbist_mode fell in cycle %0d, STATUS %08h in cycle %0d, cls_ready %0b", what, fell, status, cycle,
             cls_ready);
    if (status[0] !== 1'b1)
      fail($sformatf("%s: STATUS.init_done still %0b %0d cycles after mbist_mode fell, cls_ready %0b", what, status[0],
                     cycle - fell, cls_ready));
    repeat (4)
      @(posedge core_clk);
    if (cls_ready !== 1'b1)
      fail($sformatf("%s: cls_ready is %0b %0d cycles after mbist_mode fell, with STATUS.init_done %0b", what, cls_ready,
                     cycle - fell, status[0]));
  endtask

  // Each case runs once with nothing forced, then once with each of its
  // points late
  task automatic run_case(input int which);
    string name;
    for (int point = -1; point < 4; point++) begin
      if (point >= 0) begin
        points(which, point, NAME, name);
        if (name == "")
          break;
      end
      case (which)
        CORE_RESET: core_reset_case(point);
        CONTROL_RESET: control_reset_case(point);
        CONTROL_RELEASE: control_release_case(point);
        default: memory_test_end_case(point);
      endcase
    end
  endtask

  initial begin
    run_case(CORE_RESET);
    run_case(CONTROL_RESET);
    run_case(CONTROL_RELEASE);
    run_case(MEMORY_TEST_END);
    $display("cycles %0d, errors %0d", cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
