// One hold-buffer bank: four data macros, a link macro, its free list and its
// queue of waiting link writes.
// The free list is a FIFO threaded through the links. A few cells at its head are
// read ahead into flops and freed runs are spliced at its tail. When the writer
// has taken the last cell, a freed run starts the list afresh and the writer is
// told, since the link of its last cell now leads nowhere.
// Link writes wait in a short queue that forwards to reads; the queue drains when
// the port is idle, or ahead of the engine once it is nearly full.

module rsq_hold_bank #(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic               init_start,
  output logic               init_done,

  input  logic               header_read,
  input  logic [7:0]         header_index,
  input  logic               walk_read,
  input  logic [7:0]         walk_index,
  input  logic               header_write,
  input  logic [7:0]         header_write_index,
  input  logic [88:0]        header_write_data,
  output logic               header_write_done,
  input  logic               data_write,
  input  logic [7:0]         data_write_index,
  input  logic [255:0]       data_write_data,
  output logic               data_write_done,
  output logic [255:0]       read_data,

  input  logic               link_read,
  input  logic [7:0]         link_read_index,
  input  logic               fast_read,
  input  logic [7:0]         fast_index,
  input  logic               drain_read,
  input  logic [7:0]         drain_index,
  output logic [20:0]        link_data,
  output logic               forced,

  input  logic               link_write,
  input  logic [7:0]         link_write_index,
  input  logic [20:0]        link_write_data,

  output logic [7:0]         free_head,
  output logic [2:0]         ahead_count,
  output logic [8:0]         free_count,
  output logic               can_take,
  output logic               fresh,
  input  logic               take,
  input  logic               free_valid,
  input  logic [7:0]         free_start,
  input  logic [7:0]         free_last,
  input  logic               free_first,
  input  logic [8:0]         free_length,
  input  logic [8:0]         free_next_length,

  input  rsq_pkg::bist_bus_t bist,
  output logic [4:0]         bist_fail
);

  localparam int QUEUE = 4;

  // init walk
  logic       init_busy;
  logic [7:0] init_index;

  // read-ahead cells
  logic [7:0] ahead [4];
  logic [1:0] ahead_read;
  logic [1:0] ahead_write;
  logic [2:0] ahead_fill;

  // rest of the list, in the link memory
  logic [8:0] chain_count;
  logic [7:0] chain_head;
  logic       chain_from_link;
  logic [7:0] tail;
  logic       lost_tail;

  // waiting link writes, oldest first
  logic [QUEUE-1:0] queue_valid;
  logic [7:0]       queue_index [QUEUE];
  logic [20:0]      queue_data [QUEUE];
  logic [2:0]       queue_fill;

  // link port
  logic        port_read;
  logic [7:0]  port_read_index;
  logic        forced_write;
  logic        engine_read;
  logic        refill_want;
  logic        refill_read;
  logic        plain_write;
  logic        link_ce;
  logic        link_we;
  logic [7:0]  link_addr;
  logic [31:0] link_wd;
  logic [31:0] link_rd;
  logic [7:0]  read_index;
  logic [QUEUE-1:0] match_walk;
  logic [QUEUE-1:0] match_fast;
  logic [QUEUE-1:0] match_other;
  logic [QUEUE-1:0] match;
  logic        forward_hit;
  logic [20:0] forward_data;
  logic        forward_hit_q;
  logic [20:0] forward_data_q;

  // free list updates
  logic [7:0] head_value;
  logic       push_last;
  logic       pushed;
  logic [8:0] chain_if_pushed;
  logic [8:0] chain_if_kept;
  logic       chain_empty;
  logic [8:0] chain_less;
  logic [1:0][8:0] chain_spliced;
  logic [1:0][8:0] chain_less_spliced;
  logic       splice;
  logic       restart;
  logic [2:0] ahead_next;
  logic [1:0][1:0][2:0] fill_after;
  logic       lost_set;
  logic [1:0] lost_after;
  logic       enqueue;
  logic [7:0] enqueue_index;
  logic [20:0] enqueue_data;
  logic        dequeue;
  logic [1:0]  merged;
  logic [QUEUE-1:0] stay_valid [2];
  logic [7:0]  stay_index [2][QUEUE];
  logic [20:0] stay_data [2][QUEUE];
  logic [2:0]  stay_fill [2];
  logic [QUEUE-1:0] next_valid;
  logic [7:0]  next_index [QUEUE];
  logic [20:0] next_data [QUEUE];
  logic [2:0]  next_fill;

  // data port
  logic       read_any;
  logic [3:0] data_ce;
  logic [3:0] data_we;
  logic [7:0] data_addr;
  logic [255:0] data_wd;

  // data macros
  assign read_any          = header_read | walk_read;
  assign header_write_done = header_write & ~read_any;
  assign data_write_done   = data_write & ~read_any & ~header_write;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      data_ce[j] = walk_read | data_write_done;
      data_we[j] = data_write_done;
      if (j < 2) begin
        data_ce[j] = data_ce[j] | header_read | header_write_done;
        data_we[j] = data_we[j] | header_write_done;
      end
    end
    if (walk_read)
      data_addr = walk_index;
    else if (header_read)
      data_addr = header_index;
    else if (header_write)
      data_addr = header_write_index;
    else
      data_addr = data_write_index;
    // A header fills only the low 89 bits of macros 0 and 1, which alone are
    // written, so the other bits carry the data bus unchanged.
    data_wd = data_write_data;
    if (header_write)
      data_wd[88:0] = header_write_data;
  end

  for (genvar j = 0; j < 4; j++) begin : g_data
    rsq_sram_256x64 u_data (
      .clk       (clk),
      .rst_n     (rst_n),
      .ce        (data_ce[j]),
      .we        (data_we[j]),
      .addr      (data_addr),
      .wd        (data_wd[j*64 +: 64]),
      .rd        (read_data[j*64 +: 64]),
      .bist      (bist),
      .bist_fail (bist_fail[j])
    );
  end

  // link port, in order of priority; E2's read and E1's read never meet
  assign port_read       = link_read | fast_read;
  assign port_read_index = link_read ? link_read_index : fast_index;

  assign forced        = queue_fill >= 3'd3;
  assign forced_write  = forced & ~port_read;
  assign engine_read   = (walk_read | drain_read) & ~port_read & ~forced;
  assign refill_want   = ~init_busy & (chain_count >= 9'd2) & (ahead_fill < 3'd4);
  assign refill_read   = refill_want & ~port_read & ~forced & ~walk_read & ~drain_read;
  assign plain_write   = (queue_fill != 3'd0) & ~forced & ~port_read & ~walk_read & ~drain_read & ~refill_want;

  assign head_value = chain_from_link ? link_data[7:0] : chain_head;

  always_comb begin
    if (port_read)
      read_index = port_read_index;
    else if (walk_read)
      read_index = walk_index;
    else if (drain_read)
      read_index = drain_index;
    else
      read_index = head_value;
  end

  always_comb begin
    link_ce = init_busy | port_read | forced_write | engine_read | refill_read | plain_write;
    link_we = init_busy | forced_write | plain_write;
    if (init_busy) begin
      link_addr = init_index;
      link_wd   = {11'd0, 10'd0, BANK, init_index + 8'd1};
    end else if (forced_write | plain_write) begin
      link_addr = queue_index[0];
      link_wd   = {11'd0, queue_data[0]};
    end else begin
      link_addr = read_index;
      link_wd   = 32'd0;
    end
  end

  rsq_sram_256x32 u_link (
    .clk       (clk),
    .rst_n     (rst_n),
    .ce        (link_ce),
    .we        (link_we),
    .addr      (link_addr),
    .wd        (link_wd),
    .rd        (link_rd),
    .bist      (bist),
    .bist_fail (bist_fail[4])
  );

  // Forwarding is decided in the read cycle, so the macro output passes only one
  // late mux in the next cycle. The walk's cell, E1's cell and the other
  // reads' cell are each looked up on their own, and the late reads only pick
  // the result. A waiting index is never queued twice, so at most one entry
  // matches.
  function automatic logic [QUEUE-1:0] lookup(input logic [7:0] probe, input logic [QUEUE-1:0] valid,
                                              input logic [7:0] indices [QUEUE]);
    logic [QUEUE-1:0] result;
    for (int i = 0; i < QUEUE; i++)
      result[i] = valid[i] & (indices[i] == probe);
    return result;
  endfunction

  always_comb begin
    logic [7:0] other_index;
    if (link_read)
      other_index = link_read_index;
    else if (drain_read)
      other_index = drain_index;
    else
      other_index = head_value;
    match_walk  = lookup(walk_index, queue_valid, queue_index);
    match_fast  = lookup(fast_index, queue_valid, queue_index);
    match_other = lookup(other_index, queue_valid, queue_index);
    if (walk_read && !port_read)
      match = match_walk;
    else if (fast_read)
      match = match_fast;
    else
      match = match_other;
    forward_hit  = |match;
    forward_data = '0;
    for (int i = 0; i < QUEUE; i++)
      forward_data = forward_data | (match[i] ? queue_data[i] : 21'd0);
  end

  always_ff @(posedge clk) begin
    forward_hit_q  <= forward_hit;
    forward_data_q <= forward_data;
  end

  assign link_data = forward_hit_q ? forward_data_q : link_rd[20:0];

  // free list
  assign push_last   = ~init_busy & (chain_count == 9'd1) & (ahead_fill < 3'd4);
  assign pushed      = refill_read | push_last;
  // The refill read is decided late, by the engine's walk, so every count it
  // can leave is prepared and the read picks one.
  assign chain_less         = chain_count - 9'd1;
  // A freed run is the first or the second of the engine's FIFO, which its
  // bank picks late, so both sums are prepared.
  assign chain_spliced[0]      = chain_count + free_next_length;
  assign chain_spliced[1]      = chain_count + free_length;
  assign chain_less_spliced[0] = chain_less + free_next_length;
  assign chain_less_spliced[1] = chain_less + free_length;
  assign chain_if_pushed    = splice ? chain_less_spliced[free_first] : chain_less;
  assign chain_if_kept      = splice ? chain_spliced[free_first] : chain_count;
  assign chain_empty        = pushed ? (chain_count == 9'd1) : (chain_count == 9'd0);
  assign splice      = free_valid;
  assign restart     = free_valid & lost_tail;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      init_busy       <= 1'b0;
      init_done       <= 1'b0;
      init_index      <= 8'd0;
      ahead_read      <= 2'd0;
      ahead_write     <= 2'd0;
      ahead_fill      <= 3'd0;
      chain_count     <= 9'd256;
      chain_head      <= 8'd0;
      chain_from_link <= 1'b0;
      tail            <= 8'd255;
      lost_tail       <= 1'b0;
      fresh           <= 1'b0;
    end else if (init_start) begin
      init_busy       <= 1'b1;
      init_done       <= 1'b0;
      init_index      <= 8'd0;
      ahead_read      <= 2'd0;
      ahead_write     <= 2'd0;
      ahead_fill      <= 3'd0;
      chain_count     <= 9'd256;
      chain_head      <= 8'd0;
      chain_from_link <= 1'b0;
      tail            <= 8'd255;
      lost_tail       <= 1'b0;
      fresh           <= 1'b0;
    end else begin
      if (splice)
        lost_tail <= 1'b0;
      else if (lost_set)
        lost_tail <= 1'b1;
      if (restart)
        fresh <= 1'b1;
      else if (take)
        fresh <= 1'b0;

      if (init_busy) begin
        init_index <= init_index + 8'd1;
        if (init_index == 8'd255) begin
          init_busy <= 1'b0;
          init_done <= 1'b1;
        end
      end

      if (pushed)
        ahead_write <= ahead_write + 2'd1;
      if (take)
        ahead_read <= ahead_read + 2'd1;
      ahead_fill <= ahead_next;

      chain_count <= pushed ? chain_if_pushed : chain_if_kept;
      if (splice)
        tail <= free_last;

      if (splice && chain_empty) begin
        chain_head      <= free_start;
        chain_from_link <= 1'b0;
      end else if (refill_read) begin
        chain_from_link <= 1'b1;
      end else if (chain_from_link) begin
        chain_head      <= head_value;
        chain_from_link <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pushed)
      ahead[ahead_write] <= head_value;
  end

  assign free_head   = ahead[ahead_read];
  assign ahead_count = ahead_fill;
  assign free_count  = {6'd0, ahead_fill} + chain_count;

  // A writer's take and the refill read both come late, so the fill after
  // each pair is prepared from flops and they only pick one.
  always_comb begin
    for (int p = 0; p < 2; p++)
      for (int t = 0; t < 2; t++)
        fill_after[p][t] = ahead_fill + 3'(p) - 3'(t);
  end

  always_comb begin
    for (int t = 0; t < 2; t++)
      lost_after[t] = pushed ? (fill_after[1][t] == 3'd0) & (chain_count == 9'd1)
                             : (fill_after[0][t] == 3'd0) & (chain_count == 9'd0);
  end

  assign ahead_next = take ? fill_after[pushed][1] : fill_after[pushed][0];
  assign lost_set   = take ? lost_after[1] : lost_after[0];

  assign can_take = ahead_fill != 3'd0;

  // link write queue; a write to a waiting index replaces its data
  assign enqueue       = link_write | (splice & ~lost_tail);
  assign enqueue_index = link_write ? link_write_index : tail;
  assign enqueue_data  = link_write ? link_write_data : {10'd0, BANK, free_start};
  assign dequeue       = forced_write | plain_write;

  // The next queue is built for both outcomes of the port, since a dequeue
  // waits on the engine's late walk address.
  always_comb begin
    for (int d = 0; d < 2; d++) begin
      stay_valid[d] = queue_valid;
      stay_index[d] = queue_index;
      stay_data[d]  = queue_data;
      stay_fill[d]  = queue_fill;
      if (d == 1) begin
        for (int i = 0; i < QUEUE - 1; i++) begin
          stay_valid[d][i] = queue_valid[i + 1];
          stay_index[d][i] = queue_index[i + 1];
          stay_data[d][i]  = queue_data[i + 1];
        end
        stay_valid[d][QUEUE - 1] = 1'b0;
        stay_fill[d] = queue_fill - 3'd1;
      end
      merged[d] = 1'b0;
      if (enqueue) begin
        for (int i = 0; i < QUEUE; i++) begin
          if (stay_valid[d][i] && stay_index[d][i] == enqueue_index) begin
            stay_data[d][i] = enqueue_data;
            merged[d] = 1'b1;
          end
        end
        if (!merged[d]) begin
          stay_valid[d][stay_fill[d][1:0]] = 1'b1;
          stay_index[d][stay_fill[d][1:0]] = enqueue_index;
          stay_data[d][stay_fill[d][1:0]]  = enqueue_data;
          stay_fill[d] = stay_fill[d] + 3'd1;
        end
      end
    end
    next_valid = stay_valid[dequeue];
    next_index = stay_index[dequeue];
    next_data  = stay_data[dequeue];
    next_fill  = stay_fill[dequeue];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush || init_start) begin
      queue_valid <= '0;
      queue_fill  <= 3'd0;
    end else begin
      queue_valid <= next_valid;
      queue_fill  <= next_fill;
    end
  end

  always_ff @(posedge clk) begin
    queue_index <= next_index;
    queue_data  <= next_data;
  end

endmodule
