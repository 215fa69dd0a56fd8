// Beat FIFO of one return stream, with the decided destination of each packet

module rsq_egress_stream_fifo #(
  parameter int DEPTH   = 4,
  parameter int PACKETS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      flush,

  input  logic                      in_valid,
  output logic                      in_ready,
  input  logic [255:0]              in_data,
  input  logic                      in_sop,
  input  logic                      in_eop,
  input  logic [4:0]                in_empty,
  input  logic [63:0]               in_tag,
  input  logic                      take_first,
  output logic                      space,

  input  logic                      dest_push,
  input  logic                      dest_push_hold,
  input  logic [10:0]               dest_push_header,
  input  logic [7:0]                dest_push_queue,

  output logic                      head_valid,
  output logic [255:0]              head_data,
  output logic                      head_sop,
  output logic                      head_eop,
  output logic [4:0]                head_empty,
  output logic [63:0]               head_tag,
  output logic                      dest_valid,
  output logic                      dest_hold,
  output logic [10:0]               dest_header,
  output logic [7:0]                dest_queue,
  input  logic                      pop,

  output logic [PACKETS-1:0]        busy_valid,
  output logic [PACKETS-1:0][10:0]  busy_cell
);

  typedef struct packed {
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic [4:0]   empty;
    logic [63:0]  tag;
  } beat_t;

  // beats
  beat_t            beats [DEPTH];
  logic [1:0]       beat_read;
  logic [1:0]       beat_write;
  logic [2:0]       beat_fill;
  logic             push;
  logic [DEPTH-1:0] beat_clk;
  beat_t            in_beat;
  beat_t            out_beat;

  // destinations
  logic [PACKETS-1:0]       packet_valid;
  logic [PACKETS-1:0]       packet_hold;
  logic [PACKETS-1:0][10:0] packet_header;
  logic [PACKETS-1:0][7:0]  packet_queue;
  logic [1:0]               packet_read;
  logic [1:0]               packet_write;
  logic                     packet_pop;

  assign space    = beat_fill < 3'(DEPTH);
  assign in_ready = space & (~in_sop | take_first);
  assign push     = in_valid & in_ready;

  assign in_beat.data  = in_data;
  assign in_beat.sop   = in_sop;
  assign in_beat.eop   = in_eop;
  assign in_beat.empty = in_empty;
  assign in_beat.tag   = in_tag;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      beat_read  <= 2'd0;
      beat_write <= 2'd0;
      beat_fill  <= 3'd0;
    end else begin
      if (push)
        beat_write <= (beat_write == 2'(DEPTH - 1)) ? 2'd0 : beat_write + 2'd1;
      if (pop)
        beat_read <= (beat_read == 2'(DEPTH - 1)) ? 2'd0 : beat_read + 2'd1;
      beat_fill <= beat_fill + {2'd0, push} - {2'd0, pop};
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_beat
    rsq_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (beat_write == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (beat_clk[i])
    );

    beat_t stored;

    always_ff @(posedge beat_clk[i]) begin
      stored <= in_beat;
    end

    assign beats[i] = stored;
  end

  assign out_beat   = beats[beat_read];
  assign head_valid = beat_fill != 3'd0;
  assign head_data  = out_beat.data;
  assign head_sop   = out_beat.sop;
  assign head_eop   = out_beat.eop;
  assign head_empty = out_beat.empty;
  assign head_tag   = out_beat.tag;

  // destination of the packet at the head, popped with its last beat
  assign packet_pop = pop & out_beat.eop;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      packet_valid <= '0;
      packet_read  <= 2'd0;
      packet_write <= 2'd0;
    end else begin
      if (dest_push) begin
        packet_valid[packet_write] <= 1'b1;
        packet_write <= (packet_write == 2'(PACKETS - 1)) ? 2'd0 : packet_write + 2'd1;
      end
      if (packet_pop) begin
        packet_valid[packet_read] <= 1'b0;
        packet_read <= (packet_read == 2'(PACKETS - 1)) ? 2'd0 : packet_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dest_push) begin
      packet_hold[packet_write]   <= dest_push_hold;
      packet_header[packet_write] <= dest_push_header;
      packet_queue[packet_write]  <= dest_push_queue;
    end
  end

  assign dest_valid  = packet_valid[packet_read];
  assign dest_hold   = packet_hold[packet_read];
  assign dest_header = packet_header[packet_read];
  assign dest_queue  = packet_queue[packet_read];

  // headers the writer still owns
  assign busy_valid = packet_valid & packet_hold;
  assign busy_cell  = packet_header;

endmodule
