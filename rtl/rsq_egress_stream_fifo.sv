// Beat FIFO of one return stream, with the decided destination of each packet

module rsq_egress_stream_fifo #(
  parameter int DEPTH   = 5,
  parameter int PACKETS = 5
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
  input  logic [rsq_pkg::GENERATION_W-1:0] dest_push_generation,

  output logic                      head_valid,
  output logic [255:0]              head_data,
  output logic                      head_sop,
  output logic                      head_eop,
  output logic [4:0]                head_empty,
  output logic [63:0]               head_tag,
  output logic                      dest_valid,
  output logic                      dest_hold,
  output logic [10:0]               dest_header,
  output logic [2:0]                dest_bank,
  output logic [7:0]                dest_queue,
  output logic [rsq_pkg::GENERATION_W-1:0] dest_generation,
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
  localparam int BEAT_W   = $clog2(DEPTH);
  localparam int FILL_W   = $clog2(DEPTH + 1);
  localparam int PACKET_W = $clog2(PACKETS);

  logic [DEPTH-1:0]  beat_read;
  logic [BEAT_W-1:0] beat_write;
  logic [FILL_W-1:0] beat_fill;
  logic             push;
  logic [DEPTH-1:0] beat_clk;
  beat_t            in_beat;
  beat_t            out_beat;

  // destinations
  logic [PACKETS-1:0]       packet_valid;
  logic [PACKETS-1:0]       packet_hold;
  logic [PACKETS-1:0][10:0] packet_header;
  logic [PACKETS-1:0][7:0]  packet_queue;
  logic [PACKETS-1:0][rsq_pkg::GENERATION_W-1:0] packet_generation;
  logic [PACKETS-1:0]       packet_read;
  logic [PACKET_W-1:0]      packet_write;
  logic                     packet_pop;
  logic [2:0]               bank_first;
  logic [2:0]               bank_stay;
  logic [2:0]               bank_move;

  assign space    = beat_fill < FILL_W'(DEPTH);
  assign in_ready = space & (~in_sop | take_first);
  assign push     = in_valid & in_ready;

  assign in_beat.data  = in_data;
  assign in_beat.sop   = in_sop;
  assign in_beat.eop   = in_eop;
  assign in_beat.empty = in_empty;
  assign in_beat.tag   = in_tag;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      beat_read  <= DEPTH'(1);
      beat_write <= '0;
      beat_fill  <= '0;
    end else begin
      if (push)
        beat_write <= (beat_write == BEAT_W'(DEPTH - 1)) ? '0 : beat_write + 1'b1;
      if (pop)
        beat_read <= {beat_read[DEPTH-2:0], beat_read[DEPTH-1]};
      beat_fill <= beat_fill + FILL_W'(push) - FILL_W'(pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_beat
    rsq_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (beat_write == BEAT_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (beat_clk[i])
    );

    beat_t stored;

    always_ff @(posedge beat_clk[i]) begin
      stored <= in_beat;
    end

    assign beats[i] = stored;
  end

  // Heads, as an OR of the entries that match the pointer, so that no read
  // can pass the last entry and no entry waits on another. The read pointers
  // are one-hot, because the heads feed the writer's and the merge's choices
  // early in a long cycle.
  always_comb begin
    out_beat = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (beat_read[i])
        out_beat = out_beat | beats[i];
    end
  end

  assign head_valid = beat_fill != '0;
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
      packet_read  <= PACKETS'(1);
      packet_write <= '0;
    end else begin
      if (dest_push) begin
        packet_valid[packet_write] <= 1'b1;
        packet_write <= (packet_write == PACKET_W'(PACKETS - 1)) ? '0 : packet_write + 1'b1;
      end
      if (packet_pop) begin
        for (int i = 0; i < PACKETS; i++) begin
          if (packet_read[i])
            packet_valid[i] <= 1'b0;
        end
        packet_read <= {packet_read[PACKETS-2:0], packet_read[PACKETS-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dest_push) begin
      packet_hold[packet_write]   <= dest_push_hold;
      packet_header[packet_write] <= dest_push_header;
      packet_queue[packet_write]  <= dest_push_queue;
      packet_generation[packet_write] <= dest_push_generation;
    end
  end

  always_comb begin
    dest_valid  = 1'b0;
    dest_hold   = 1'b0;
    dest_header = '0;
    dest_queue  = '0;
    dest_generation = '0;
    for (int i = 0; i < PACKETS; i++) begin
      if (packet_read[i]) begin
        dest_valid  = dest_valid | packet_valid[i];
        dest_hold   = dest_hold | packet_hold[i];
        dest_header = dest_header | packet_header[i];
        dest_queue  = dest_queue | packet_queue[i];
        dest_generation = dest_generation | packet_generation[i];
      end
    end
  end

  // The bank of the head packet's header cell is kept in a register of its
  // own, since the writer's choice of banks starts from it. It is loaded with
  // what the head place will hold in the next cycle, a push included, and the
  // late pop only picks between staying and moving on.
  always_comb begin
    logic [PACKETS-1:0] moved;
    moved      = {packet_read[PACKETS-2:0], packet_read[PACKETS-1]};
    bank_first = (dest_push && packet_write == '0) ? dest_push_header[10:8] : packet_header[0][10:8];
    bank_stay  = '0;
    bank_move  = '0;
    for (int i = 0; i < PACKETS; i++) begin
      logic [2:0] next_bank;
      next_bank = (dest_push && packet_write == PACKET_W'(i)) ? dest_push_header[10:8] : packet_header[i][10:8];
      if (packet_read[i])
        bank_stay = bank_stay | next_bank;
      if (moved[i])
        bank_move = bank_move | next_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      dest_bank <= bank_first;
    else if (packet_pop)
      dest_bank <= bank_move;
    else
      dest_bank <= bank_stay;
  end

  // headers the writer still owns
  assign busy_valid = packet_valid & packet_hold;
  assign busy_cell  = packet_header;

endmodule
