// AXI4-Lite register slave of the control domain. It holds one write (address and
// data, taken in either order) and one read at a time. A write that is complete
// goes first, so a read waiting in the same cycle returns the value just written.
// Counters and status come from the core domain and are read directly, because
// every edge of this clock falls on a core edge.

module rsq_axi_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              axi_awvalid,
  output logic              axi_awready,
  input  logic [11:0]       axi_awaddr,
  input  logic              axi_wvalid,
  output logic              axi_wready,
  input  logic [31:0]       axi_wdata,
  input  logic [3:0]        axi_wstrb,
  output logic              axi_bvalid,
  input  logic              axi_bready,
  output logic [1:0]        axi_bresp,
  input  logic              axi_arvalid,
  output logic              axi_arready,
  input  logic [11:0]       axi_araddr,
  output logic              axi_rvalid,
  input  logic              axi_rready,
  output logic [31:0]       axi_rdata,
  output logic [1:0]        axi_rresp,
  output logic [15:0]       tick_div,
  output logic [11:0]       timeout_ticks,
  output logic [10:0]       queue_limit,
  output logic              bist_start_request,
  input  logic              init_done,
  input  logic              mbist_mode,
  input  logic              bist_busy,
  input  logic [9:0]        bist_done,
  input  logic [9:0]        bist_fail,
  input  logic [31:0]       bist_cycles,
  input  logic [10:0][31:0] counter_values
);

  localparam logic [23:0] BLOCK_NAME = 24'h525351;
  localparam logic [1:0]  OKAY     = 2'd0;
  localparam logic [1:0]  DECERR   = 2'd3;

  // word index of each register (byte offset / 4)
  localparam logic [9:0] ID_INDEX            = 10'h000;
  localparam logic [9:0] STATUS_INDEX        = 10'h001;
  localparam logic [9:0] TICK_DIV_INDEX      = 10'h004;
  localparam logic [9:0] TIMEOUT_TICKS_INDEX = 10'h005;
  localparam logic [9:0] QUEUE_LIMIT_INDEX   = 10'h006;
  localparam logic [9:0] COUNTER_INDEX       = 10'h010;
  localparam logic [9:0] BIST_CTRL_INDEX     = 10'h020;
  localparam logic [9:0] BIST_STATUS_INDEX   = 10'h021;
  localparam logic [9:0] BIST_CYCLES_INDEX   = 10'h022;

  logic [3:0]  metal_revision;
  logic        aw_held;
  logic [9:0]  aw_index;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_held;
  logic [9:0]  ar_index;
  logic        bist_ctrl;
  logic        sync_rst_n;
  logic        write_valid;
  logic        read_valid;
  logic        port_open;

  logic        write_now;
  logic        read_now;
  logic        write_mapped;
  logic        read_mapped;
  logic [31:0] read_value;
  logic [31:0] tick_div_written;
  logic [31:0] timeout_ticks_written;
  logic [31:0] queue_limit_written;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[b * 8 +: 8] = strobe[b] ? data[b * 8 +: 8] : old_value[b * 8 +: 8];
    end
    return merged;
  endfunction

  function automatic logic is_mapped(input logic [9:0] index);
    return (index == ID_INDEX) || (index == STATUS_INDEX)
        || (index >= TICK_DIV_INDEX && index <= QUEUE_LIMIT_INDEX)
        || (index >= COUNTER_INDEX && index <= COUNTER_INDEX + 10'd10)
        || (index >= BIST_CTRL_INDEX && index <= BIST_CYCLES_INDEX);
  endfunction

  // The control reset asserts asynchronously, so the registers here take it
  // from one synchronizer and all change on the same edge. The readies and
  // valids fall with the pin through port_rst_n, which the reset synchronizer
  // clears at once, and rise with the registers on the edge that sync_rst_n
  // releases them.
  rsq_sync u_reset_sync (
    .clk (clk),
    .in  (rst_n),
    .out (sync_rst_n)
  );

  assign port_open   = port_rst_n & sync_rst_n;
  assign axi_awready = ~aw_held & ~write_valid & port_open;
  assign axi_wready  = ~w_held & ~write_valid & port_open;
  assign axi_arready = ~ar_held & port_open;
  assign axi_bvalid  = write_valid & port_open;
  assign axi_rvalid  = read_valid & port_open;

  assign write_now    = aw_held & w_held;
  assign read_now     = ar_held & ~read_valid & ~write_now;
  assign write_mapped = is_mapped(aw_index);
  assign read_mapped  = is_mapped(ar_index);

  // address and data holding
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      if (axi_awvalid && axi_awready)
        aw_held <= 1'b1;
      else if (write_now)
        aw_held <= 1'b0;
      if (axi_wvalid && axi_wready)
        w_held <= 1'b1;
      else if (write_now)
        w_held <= 1'b0;
      if (axi_arvalid && axi_arready)
        ar_held <= 1'b1;
      else if (read_now)
        ar_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_awvalid && axi_awready)
      aw_index <= axi_awaddr[11:2];
    if (axi_wvalid && axi_wready) begin
      w_data <= axi_wdata;
      w_strb <= axi_wstrb;
    end
    if (axi_arvalid && axi_arready)
      ar_index <= axi_araddr[11:2];
  end

  assign tick_div_written      = merge_bytes({16'd0, tick_div}, w_data, w_strb);
  assign timeout_ticks_written = merge_bytes({20'd0, timeout_ticks}, w_data, w_strb);
  assign queue_limit_written   = merge_bytes({21'd0, queue_limit}, w_data, w_strb);

  // settings
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      tick_div      <= 16'd255;
      timeout_ticks <= 12'd40;
      queue_limit   <= 11'd1024;
      bist_ctrl     <= 1'b0;
    end else if (write_now) begin
      case (aw_index)
        TICK_DIV_INDEX:      tick_div      <= tick_div_written[15:0];
        TIMEOUT_TICKS_INDEX: timeout_ticks <= timeout_ticks_written[11:0];
        QUEUE_LIMIT_INDEX:   queue_limit   <= queue_limit_written[10:0];
        BIST_CTRL_INDEX: begin
          if (w_strb[0])
            bist_ctrl <= w_data[0];
        end
        default: ;
      endcase
    end
  end

  // write response and start request
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      bist_start_request <= 1'b0;
      write_valid        <= 1'b0;
      axi_bresp          <= OKAY;
    end else begin
      bist_start_request <= write_now & (aw_index == BIST_CTRL_INDEX) & w_strb[0] & w_data[0];
      if (write_now) begin
        write_valid <= 1'b1;
        axi_bresp   <= write_mapped ? OKAY : DECERR;
      end else if (axi_bready) begin
        write_valid <= 1'b0;
      end
    end
  end

  rsq_metal_revision #(
    .VALUE (rsq_pkg::METAL_REVISION)
  ) u_metal_revision (
    .revision (metal_revision)
  );

  // read data
  always_comb begin
    read_value = 32'd0;
    case (ar_index)
      ID_INDEX:            read_value = {BLOCK_NAME, rsq_pkg::BASE_REVISION, metal_revision};
      STATUS_INDEX:        read_value = {29'd0, bist_busy, mbist_mode, init_done};
      TICK_DIV_INDEX:      read_value = {16'd0, tick_div};
      TIMEOUT_TICKS_INDEX: read_value = {20'd0, timeout_ticks};
      QUEUE_LIMIT_INDEX:   read_value = {21'd0, queue_limit};
      BIST_CTRL_INDEX:     read_value = {31'd0, bist_ctrl};
      BIST_STATUS_INDEX:   read_value = {bist_busy, 5'd0, bist_fail, 6'd0, bist_done};
      BIST_CYCLES_INDEX:   read_value = bist_cycles;
      default: begin
        for (int i = 0; i < 11; i++) begin
          if (ar_index == COUNTER_INDEX + 10'(i))
            read_value = counter_values[i];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      read_valid <= 1'b0;
      axi_rresp  <= OKAY;
      axi_rdata  <= 32'd0;
    end else if (read_now) begin
      read_valid <= 1'b1;
      axi_rresp  <= read_mapped ? OKAY : DECERR;
      axi_rdata  <= read_mapped ? read_value : 32'd0;
    end else if (axi_rready) begin
      read_valid <= 1'b0;
    end
  end

endmodule
