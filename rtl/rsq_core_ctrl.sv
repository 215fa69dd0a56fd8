// Core control: reset epoch, clear-walk start, event counters and the memory-test
// start, busy flag and cycle count. The epoch register has no reset of its own. It
// steps once when a core reset begins and once when a memory test ends, and clears
// when the two resets overlap, which lets it survive a core reset. The BIST request
// comes from the control domain, whose edges fall on core edges, and is taken
// directly as a two-cycle level.

module rsq_core_ctrl (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ctl_rst_n,
  input  logic              mbist_mode,
  output logic [1:0]        epoch,
  output logic              init_start,
  input  logic [2:0]        unit_init_done,
  output logic              init_done,
  output logic              ports_enable,
  input  logic              cls_packet,
  input  logic              ae_packet,
  input  logic              sw_packet,
  input  logic              tm_packet,
  input  logic              tm_late,
  input  logic              held_packet,
  input  logic              timeout_event,
  input  logic              overflow_event,
  input  logic [2:0]        cut_event,
  input  logic [7:0]        active_queues,
  input  logic [11:0]       free_cells,
  output logic [10:0][31:0] counter_values,
  input  logic              bist_start_request,
  output logic              bist_start,
  input  logic [9:0]        bist_done,
  input  logic [9:0]        bist_fail,
  output logic              bist_busy,
  output logic [31:0]       bist_cycles
);

  logic             core_reset;
  logic             ctl_reset;
  logic             core_reset_seen;
  logic             test_end;
  logic             init_pending;
  logic             mbist_seen;
  logic [1:0]       init_wait;
  logic             request_seen;
  logic [8:0][1:0]  step;
  logic [8:0][1:0]  step_seen;
  logic [8:0][31:0] count;

  // Both resets assert asynchronously, so each reaches the epoch through a
  // synchronizer of its own. A reset lasts at least two edges after its pin
  // rises, so an overlap of the pins always gives one cycle with both high.
  rsq_sync u_core_reset_sync (
    .clk (clk),
    .in  (~rst_n),
    .out (core_reset)
  );

  rsq_sync u_ctl_reset_sync (
    .clk (clk),
    .in  (~ctl_rst_n),
    .out (ctl_reset)
  );

  // reset epoch
  assign test_end = mbist_seen & ~mbist_mode;

  always_ff @(posedge clk) begin
    core_reset_seen <= core_reset;
    if (core_reset && ctl_reset)
      epoch <= 2'd0;
    else if ((core_reset && !core_reset_seen) || test_end)
      epoch <= epoch + 2'd1;
  end

  // Start the clear walk after reset and when the memory test ends. The units
  // may still show the old done for a cycle after the start, so their done is
  // ignored for two cycles, and init_done stays low throughout a memory test.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_start   <= 1'b0;
      init_pending <= 1'b1;
      mbist_seen   <= 1'b0;
      init_wait    <= 2'd0;
      init_done    <= 1'b0;
    end else begin
      init_start   <= init_pending | test_end;
      init_pending <= 1'b0;
      mbist_seen   <= mbist_mode;
      init_wait    <= {init_wait[0], init_start};
      init_done    <= (&unit_init_done) & ~init_start & ~(|init_wait) & ~mbist_mode & ~mbist_seen;
    end
  end

  assign ports_enable = init_done;

  // event counters
  assign step[0] = {1'b0, cls_packet};
  assign step[1] = {1'b0, ae_packet};
  assign step[2] = {1'b0, sw_packet};
  assign step[3] = {1'b0, tm_packet};
  assign step[4] = {1'b0, tm_packet & tm_late};
  assign step[5] = {1'b0, timeout_event};
  assign step[6] = {1'b0, overflow_event};
  assign step[7] = {1'b0, held_packet};
  assign step[8] = 2'(cut_event[0]) + 2'(cut_event[1]) + 2'(cut_event[2]);

  // Some events are handshakes at the ports, so they are registered before
  // they reach a 32-bit adder.
  for (genvar i = 0; i < 9; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        step_seen[i] <= 2'd0;
        count[i]     <= 32'd0;
      end else begin
        step_seen[i] <= step[i];
        if (step_seen[i] != 2'd0)
          count[i] <= count[i] + 32'(step_seen[i]);
      end
    end
    assign counter_values[i] = count[i];
  end

  assign counter_values[9]  = {24'd0, active_queues};
  assign counter_values[10] = {20'd0, free_cells};

  // memory test start, busy and length
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      bist_start   <= 1'b0;
      bist_busy    <= 1'b0;
      bist_cycles  <= 32'd0;
    end else begin
      request_seen <= bist_start_request;
      bist_start   <= bist_start_request & ~request_seen & mbist_mode;
      if (bist_start) begin
        bist_busy   <= 1'b1;
        bist_cycles <= 32'd0;
      end else if (bist_busy) begin
        bist_cycles <= bist_cycles + 32'd1;
        if ((&bist_done) || !mbist_mode)
          bist_busy <= 1'b0;
      end
    end
  end

endmodule
