// Two-entry skid register for one stream port.
// Entry a drives the output and entry b catches the beat that arrives while a is
// stalled, so in_ready comes from a flop and never from out_ready. At the block's
// own inputs (INPUT_RULES) it also drops beats until the first sop after reset, and
// marks a sop that arrives inside an unfinished packet so that a closing beat
// (eop, empty 31, data zero) goes out ahead of it.

module rsq_stream_slice #(
  parameter int TAG_W       = 64,
  parameter bit INPUT_RULES = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [255:0]     in_data,
  input  logic             in_sop,
  input  logic             in_eop,
  input  logic [4:0]       in_empty,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [255:0]     out_data,
  output logic             out_sop,
  output logic             out_eop,
  output logic [4:0]       out_empty,
  output logic [TAG_W-1:0] out_tag,
  output logic             cut
);

  logic             a_valid;
  logic             a_close;
  logic             a_sop;
  logic             a_eop;
  logic [4:0]       a_empty;
  logic [255:0]     a_data;
  logic [TAG_W-1:0] a_tag;

  logic             b_valid;
  logic             b_close;
  logic             b_sop;
  logic             b_eop;
  logic [4:0]       b_empty;
  logic [255:0]     b_data;
  logic [TAG_W-1:0] b_tag;

  logic accept;
  logic keep;
  logic push;
  logic close_next;
  logic a_pop;
  logic a_free;
  logic a_load;
  logic b_load;
  logic a_clk;
  logic b_clk;

  // handshake
  assign accept = in_valid & in_ready;
  assign push   = accept & keep;
  assign a_pop  = a_valid & out_ready & ~a_close;
  assign a_free = ~a_valid | a_pop;
  assign a_load = a_free & (b_valid | push);
  assign b_load = push & ~a_free;

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      a_sop   <= 1'b0;
      a_eop   <= 1'b0;
      a_empty <= 5'd0;
      b_sop   <= 1'b0;
      b_eop   <= 1'b0;
      b_empty <= 5'd0;
    end else begin
      a_valid <= a_load | (a_valid & ~a_pop);
      b_valid <= b_load | (b_valid & ~a_free);
      if (a_load) begin
        a_sop   <= b_valid ? b_sop : in_sop;
        a_eop   <= b_valid ? b_eop : in_eop;
        a_empty <= b_valid ? b_empty : in_empty;
      end
      if (b_load) begin
        b_sop   <= in_sop;
        b_eop   <= in_eop;
        b_empty <= in_empty;
      end
    end
  end

  // payload registers
  rsq_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (a_load),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  rsq_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (b_load),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge a_clk) begin
    a_data <= b_valid ? b_data : in_data;
    a_tag  <= b_valid ? b_tag : in_tag;
  end

  always_ff @(posedge b_clk) begin
    b_data <= in_data;
    b_tag  <= in_tag;
  end

  assign out_valid = a_valid;
  assign out_tag   = a_tag;

  if (INPUT_RULES) begin : g_rules

    logic in_packet;
    logic room;

    assign keep       = in_sop | in_packet;
    assign close_next = in_sop & in_packet;

    // The port sees a copy of ~b_valid, since b_valid itself selects the whole
    // payload. The port reset is ANDed in so that no beat is taken between the
    // asynchronous reset assertion and the first clock edge. It comes from a
    // synchronizer of its own, because the core reset net reaches every flop of
    // the block and arrives too late for the port budget.
    assign in_ready = room & enable & port_rst_n;

    always_ff @(posedge clk) begin
      if (!rst_n)
        room <= 1'b1;
      else
        room <= ~b_load & ~(b_valid & ~a_free);
    end

    // packet tracking and cut flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_packet <= 1'b0;
        a_close   <= 1'b0;
        b_close   <= 1'b0;
        cut       <= 1'b0;
      end else begin
        if (accept & keep)
          in_packet <= ~in_eop;
        if (a_load)
          a_close <= b_valid ? b_close : close_next;
        else if (a_valid & out_ready)
          a_close <= 1'b0;
        if (b_load)
          b_close <= close_next;
        cut <= accept & close_next;
      end
    end

    // closing beat ahead of a marked entry
    assign out_sop   = a_sop & ~a_close;
    assign out_eop   = a_eop | a_close;
    assign out_empty = a_close ? 5'd31 : a_empty;
    assign out_data  = a_close ? 256'd0 : a_data;

  end else begin : g_plain

    assign keep       = 1'b1;
    assign close_next = 1'b0;
    assign a_close    = 1'b0;
    assign b_close    = 1'b0;
    assign cut        = 1'b0;
    assign in_ready   = ~b_valid;
    assign out_sop    = a_sop;
    assign out_eop    = a_eop;
    assign out_empty  = a_empty;
    assign out_data   = a_data;

  end

endmodule
