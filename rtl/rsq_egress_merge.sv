// Egress merge: sends whole packets to tm in decision order, from a FIFO of
// tickets written by the decision pipeline. A ticket names a return stream (a
// packet decided on arrival) or the release engine (one released packet, or all
// packets of a give-up). The tm stage is an output register with a small FIFO
// behind it. Pushes are granted against its registered fill, so a beat that has
// been read always has a place and tm_ready drives nothing but this stage.

module rsq_egress_merge #(
  parameter int TICKETS = 16,
  parameter int STAGE   = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,

  input  logic               ticket_first_valid,
  input  logic [1:0]         ticket_first_kind,
  input  logic               ticket_first_late,
  input  logic               ticket_second_valid,
  input  logic [1:0]         ticket_second_kind,
  input  logic               ticket_second_late,
  output logic [4:0]         ticket_count,

  input  logic [1:0]         head_valid,
  input  logic [1:0][255:0]  head_data,
  input  logic [1:0]         head_sop,
  input  logic [1:0]         head_eop,
  input  logic [1:0][4:0]    head_empty,
  input  logic [1:0][63:0]   head_tag,
  input  logic [1:0]         dest_valid,
  input  logic [1:0]         dest_hold,
  output logic [1:0]         pop,

  input  logic               beat_valid,
  input  logic               beat_sop,
  input  logic               beat_eop,
  input  logic [4:0]         beat_empty,
  input  logic [63:0]        beat_tag,
  input  logic               beat_end,
  input  logic [255:0]       beat_data,
  output logic               grant,
  output logic               room,

  output logic               tm_valid,
  input  logic               tm_ready,
  output logic [255:0]       tm_data,
  output logic               tm_sop,
  output logic               tm_eop,
  output logic [4:0]         tm_empty,
  output logic [63:0]        tm_tag,
  output logic               sent_packet,
  output logic               sent_late
);

  localparam int BODY    = STAGE - 1;
  localparam int POINTER = (BODY > 1) ? $clog2(BODY) : 1;

  typedef struct packed {
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic [4:0]   empty;
    logic [63:0]  tag;
  } beat_t;

  // ticket FIFO: kind (release in bit 2, stream in bit 1) and late flag
  logic [2:0]  tickets [TICKETS];
  logic [3:0]  ticket_read;
  logic [3:0]  ticket_write;
  logic [2:0]  current;
  logic [2:0]  second;
  logic        current_valid;
  logic        second_valid;
  logic        current_stream;
  logic        current_pop;
  logic        next_release;

  // bypass of a stream packet
  logic        bypass;
  beat_t       push_beat;
  logic        push;

  // tm stage
  beat_t       out_next;
  logic        next_valid;
  logic        out_valid;
  logic        out_sop;
  logic        out_eop;
  logic [255:0] out_data;
  logic [4:0]  out_empty;
  logic [63:0] out_tag;
  beat_t       body [BODY];
  beat_t       body_head;
  logic [POINTER-1:0] body_read;
  logic [POINTER-1:0] body_write;
  logic [2:0]  body_fill;
  logic [2:0]  fill;
  logic        load;
  logic        enter_body;
  logic [2:0]  fill_loaded;
  logic [2:0]  fill_held;
  logic        out_clk;
  logic [BODY-1:0] body_clk;

  // current and next ticket
  assign current_valid  = ticket_count != 5'd0;
  assign second_valid   = ticket_count >= 5'd2;
  assign current        = tickets[ticket_read];
  assign second         = tickets[ticket_read + 4'd1];
  assign current_stream = current[1];

  // a stream packet goes on once its beats are at the head of its FIFO
  assign bypass = current_valid & ~current[2] & head_valid[current_stream] & dest_valid[current_stream] & ~dest_hold[current_stream] & (fill < 3'(STAGE));

  always_comb begin
    pop = '0;
    pop[current_stream] = bypass;
  end

  always_comb begin
    if (beat_valid) begin
      push_beat.data  = beat_data;
      push_beat.sop   = beat_sop;
      push_beat.eop   = beat_eop;
      push_beat.empty = beat_empty;
      push_beat.tag   = beat_tag;
    end else begin
      push_beat.data  = head_data[current_stream];
      push_beat.sop   = head_sop[current_stream];
      push_beat.eop   = head_eop[current_stream];
      push_beat.empty = head_empty[current_stream];
      push_beat.tag   = {head_tag[current_stream][63:26], 1'b0, current[0], head_tag[current_stream][23:0]};
    end
  end

  assign push        = beat_valid | bypass;
  assign current_pop = (bypass & head_eop[current_stream]) | (beat_valid & beat_end);

  // The engine reads a beat one cycle before the merge takes it, so it asks
  // about the ticket that will be current next cycle. That can be the ticket
  // written in this cycle, when the engine has read the next packet of a
  // chain ahead of its decision.
  always_comb begin
    if (current_pop)
      next_release = second_valid ? second[2] : (ticket_first_valid & ticket_first_kind[1]);
    else
      next_release = current_valid ? current[2] : (ticket_first_valid & ticket_first_kind[1]);
  end

  assign grant = next_release;
  assign room  = fill + {2'd0, push} <= 3'(STAGE - 1);

  // ticket FIFO, two in and one out
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ticket_read  <= 4'd0;
      ticket_write <= 4'd0;
      ticket_count <= 5'd0;
    end else begin
      if (current_pop)
        ticket_read <= ticket_read + 4'd1;
      ticket_write <= ticket_write + {3'd0, ticket_first_valid} + {3'd0, ticket_second_valid};
      ticket_count <= ticket_count + {4'd0, ticket_first_valid} + {4'd0, ticket_second_valid} - {4'd0, current_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (ticket_first_valid)
      tickets[ticket_write] <= {ticket_first_kind, ticket_first_late};
    if (ticket_second_valid)
      tickets[ticket_write + {3'd0, ticket_first_valid}] <= {ticket_second_kind, ticket_second_late};
  end

  // tm stage: the output register loads whenever it is empty or its beat leaves
  assign load       = ~out_valid | tm_ready;
  assign enter_body = push & ~(load & (body_fill == 3'd0));
  assign fill       = {2'd0, out_valid} + body_fill;

  // tm_ready comes late from the traffic manager's admission check, so the
  // fill is prepared for a loading and a holding output register, and the
  // ready only picks one.
  assign fill_loaded = (body_fill == 3'd0) ? 3'd0 : body_fill + {2'd0, push} - 3'd1;
  assign fill_held   = body_fill + {2'd0, push};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid  <= 1'b0;
      body_read  <= '0;
      body_write <= '0;
      body_fill  <= 3'd0;
    end else begin
      if (load)
        out_valid <= next_valid;
      if (load && body_fill != 3'd0)
        body_read <= (body_read == POINTER'(BODY - 1)) ? '0 : body_read + 1'b1;
      if (enter_body)
        body_write <= (body_write == POINTER'(BODY - 1)) ? '0 : body_write + 1'b1;
      body_fill <= load ? fill_loaded : fill_held;
    end
  end

  assign body_head = body[body_read];

  rsq_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  assign next_valid = (body_fill != 3'd0) | push;
  assign out_next   = (body_fill != 3'd0) ? body_head : push_beat;

  always_ff @(posedge out_clk) begin
    out_data  <= out_next.data;
    out_empty <= out_next.empty;
    out_tag   <= out_next.tag;
  end

  // The payload register has no reset and loads whatever the stream heads show
  // while idle, so the flags are kept apart, reset, and cleared without a beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_sop <= 1'b0;
      out_eop <= 1'b0;
    end else if (load) begin
      out_sop <= next_valid & out_next.sop;
      out_eop <= next_valid & out_next.eop;
    end
  end

  for (genvar i = 0; i < BODY; i++) begin : g_body
    rsq_clock_gate u_body_gate (
      .clk         (clk),
      .enable      (push & (body_write == POINTER'(i))),
      .test_enable (scan_en),
      .gated_clk   (body_clk[i])
    );

    beat_t stored;

    always_ff @(posedge body_clk[i]) begin
      stored <= push_beat;
    end

    assign body[i] = stored;
  end

  // packets counted one cycle after they leave, so tm_ready stays in this stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_packet <= 1'b0;
      sent_late   <= 1'b0;
    end else begin
      sent_packet <= out_valid & tm_ready & out_sop;
      sent_late   <= out_valid & tm_ready & out_sop & out_tag[24];
    end
  end

  assign tm_valid = out_valid;
  assign tm_data  = out_data;
  assign tm_sop   = out_sop;
  assign tm_eop   = out_eop;
  assign tm_empty = out_empty;
  assign tm_tag   = out_tag;

endmodule
