// Release engine: reads held packets out of the hold buffer in decision order.
// A job is one released packet or a give-up, which merges both chains of a queue
// by sequence number. The header stage reads a header (and, for a give-up, its
// link) while the walk stage streams the previous packet, one cell per cycle,
// following the links. The walk reads only when the merge will take the beat and
// the tm stage has room, and it gives back the cells of each packet as runs.
// The head that a continuation decides on is read in the continuation's cycle,
// and the result is dropped unless the job that follows names it.

module rsq_release_engine #(
  parameter int JOBS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                flush,

  input  logic                job_valid,
  input  logic                job_drain,
  input  logic [7:0]          job_queue,
  input  logic [rsq_pkg::GENERATION_W-1:0] job_generation,
  input  logic [10:0]         job_header,
  input  logic [9:0]          job_base,
  input  logic [1:0]          job_chain_valid,
  input  logic [1:0][10:0]    job_chain_head,
  input  logic [1:0][9:0]     job_chain_seq,
  input  logic [1:0][10:0]    job_chain_tail,
  output logic [3:0]          job_count,
  input  logic                early_request,
  input  logic [10:0]         early_cell,

  input  logic                link_read,
  input  logic [2:0]          link_read_bank,
  input  logic                link_yield,
  input  logic [7:0]          forced,
  input  logic [13:0]         busy_valid,
  input  logic [13:0][10:0]   busy_cell,

  input  logic                grant,
  input  logic                room,

  output logic                header_request,
  output logic                drain_request,
  output logic [10:0]         header_cell,
  output logic [10:0]         drain_cell,
  input  logic [63:0]         header_tag,
  input  logic [10:0]         header_first,
  input  logic [8:0]          header_beats,
  input  logic [4:0]          header_empty,
  input  logic [20:0]         header_link,
  output logic                walk_request,
  output logic                walk_link,
  output logic                walk_read,
  output logic [10:0]         walk_cell,
  input  logic [10:0]         walk_next,
  output logic                free_valid,
  output logic [2:0]          free_bank,
  output logic [7:0]          free_start,
  output logic [7:0]          free_last,
  output logic [8:0]          free_length,
  input  logic                free_ready,
  output logic                free_next_valid,
  output logic [2:0]          free_next_bank,
  output logic [7:0]          free_next_start,
  output logic [7:0]          free_next_last,
  output logic [8:0]          free_next_length,
  input  logic                free_next_ready,

  output logic                beat_valid,
  output logic                beat_sop,
  output logic                beat_eop,
  output logic [4:0]          beat_empty,
  output logic [63:0]         beat_tag,
  output logic                beat_end,

  output logic                release_valid,
  output logic [7:0]          release_queue,
  output logic [rsq_pkg::GENERATION_W-1:0] release_generation,
  output logic [10:0]         release_cells
);

  typedef struct packed {
    logic            drain;
    logic [7:0]      queue_id;
    logic [rsq_pkg::GENERATION_W-1:0] generation;
    logic [10:0]     header;
    logic [9:0]      base;
    logic [1:0]      chain_valid;
    logic [1:0][10:0] chain_head;
    logic [1:0][9:0]  chain_seq;
    logic [1:0][10:0] chain_tail;
  } job_entry_t;

  typedef struct packed {
    logic [63:0] tag;
    logic [10:0] first;
    logic [8:0]  beats;
    logic [4:0]  empty;
    logic [10:0] header;
    logic [7:0]  queue_id;
    logic [rsq_pkg::GENERATION_W-1:0] generation;
    logic        counted;
    logic        last;
  } packet_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] bank;
    logic [7:0] start;
    logic [7:0] last;
    logic [8:0] length;
  } run_t;

  localparam int FREES = 8;

  // job FIFO
  job_entry_t      jobs [JOBS];
  logic [2:0]      job_read;
  logic [2:0]      job_write;
  job_entry_t      incoming;
  job_entry_t      head_job;
  logic            head_valid;
  logic            head_bypass;
  logic            job_pop;
  logic            job_push;

  // give-up in progress
  logic            drain_active;
  logic [7:0]      drain_queue;
  logic [9:0]      drain_base;
  logic [1:0]      chain_valid;
  logic [1:0][10:0] chain_cell;
  logic [1:0][9:0] chain_seq;
  logic [1:0][10:0] chain_tail;
  logic            drain_open;
  logic            pick;
  logic            drain_settle;
  logic [9:0]      distance_ae;
  logic [9:0]      distance_sw;

  // header stage
  logic            inflight;
  logic            inflight_drain;
  logic            inflight_chain;
  logic            inflight_early;
  logic            inflight_ok;
  logic [10:0]     inflight_cell;
  logic [7:0]      inflight_queue;
  logic [rsq_pkg::GENERATION_W-1:0] inflight_generation;
  logic            issue_release;
  logic            issue_drain;
  logic            early_ready;
  logic            issue_early;
  logic            confirm;
  logic            header_read;
  logic            release_ready;
  logic            drain_ready;
  logic            busy_release;
  logic            header_clash;
  logic            busy_drain;
  logic [2:0]      drain_bank;
  logic            drain_blocked;
  packet_t         fresh;
  logic            fresh_last;
  logic [1:0]      held_count;
  logic            held_valid;
  packet_t         held [2];
  logic            held_load;
  logic [1:0]      held_clk;
  logic            held_room;

  // walk stage
  logic            walk_active;
  logic            walk_first;
  logic [8:0]      walk_remaining;
  logic            walk_from_link;
  logic [10:0]     walk_address;
  packet_t         walk_packet;
  logic            loading;
  packet_t         load_packet;
  logic            current_first;
  logic [8:0]      current_remaining;
  packet_t         current_packet;
  logic [10:0]     address;
  logic [2:0]      address_bank;
  logic [7:0]      blocked;
  logic            conflict;
  logic            read;
  logic            last_beat;
  logic            walk_clk;

  // runs being freed
  run_t            segment;
  run_t            free_first;
  run_t            free_second;
  run_t            frees [FREES];
  logic [2:0]      free_read;
  logic [2:0]      free_read_next;
  logic [2:0]      free_write;
  logic [3:0]      free_fill;
  logic            free_room;
  logic            free_pop;
  logic            free_next_pop;
  logic [2:0]      free_write_next;
  logic [2:0]      free_write_after;
  run_t            free_early;
  logic            beat_clk;

  function automatic logic is_busy(input logic [10:0] probe, input logic [13:0] valid, input logic [13:0][10:0] cells);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 14; i++) begin
      if (valid[i] && cells[i] == probe)
        result = 1'b1;
    end
    return result;
  endfunction

  // jobs; a released packet may skip the FIFO when it is empty
  always_comb begin
    incoming.drain       = job_drain;
    incoming.queue_id       = job_queue;
    incoming.generation  = job_generation;
    incoming.header      = job_header;
    incoming.base        = job_base;
    incoming.chain_valid = job_chain_valid;
    incoming.chain_head  = job_chain_head;
    incoming.chain_seq   = job_chain_seq;
    incoming.chain_tail  = job_chain_tail;
  end

  assign head_bypass = (job_count == 4'd0) & job_valid & ~job_drain & ~confirm;
  assign head_valid  = (job_count != 4'd0) | head_bypass;
  assign head_job    = (job_count != 4'd0) ? jobs[job_read] : incoming;

  // header stage
  assign busy_release  = is_busy(head_job.header, busy_valid, busy_cell);
  // The walk goes first in a bank that both want: a header is needed only
  // when the packet before it has streamed out, the walk's beat right now.
  assign header_clash   = read & (address_bank == head_job.header[10:8]);
  assign release_ready = head_valid & ~head_job.drain & ~drain_active & held_room & ~busy_release;
  assign issue_release = release_ready & ~header_clash;
  assign drain_open    = (job_count != 4'd0) & head_job.drain & ~drain_active;

  assign distance_ae = chain_seq[0] - drain_base;
  assign distance_sw = chain_seq[1] - drain_base;

  // The nearer chain head is chosen a cycle ahead, so the read address comes
  // from a flop; a give-up waits that cycle after each change of its chains.
  always_ff @(posedge clk) begin
    if (chain_valid[0] && chain_valid[1])
      pick <= distance_sw < distance_ae;
    else
      pick <= ~chain_valid[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      drain_settle <= 1'b0;
    else
      drain_settle <= drain_open | (inflight & inflight_drain);
  end

  assign drain_cell    = chain_cell[pick];
  assign drain_bank    = drain_cell[10:8];
  assign busy_drain    = is_busy(chain_cell[pick], busy_valid, busy_cell);
  assign drain_blocked = (link_read & (link_read_bank == drain_bank)) | forced[drain_bank];
  assign drain_ready   = drain_active & (|chain_valid) & ~drain_settle & ~inflight & held_room & ~busy_drain & ~drain_blocked;
  assign issue_drain   = drain_ready & ~(read & (address_bank == drain_bank));

  // Next packet of a queue's release. While no other job waits, the head that
  // the continuation in E1 decides on is read in the same cycle. It often
  // comes late from a link macro, as the walk's next cell does. The job that
  // E2 pushes a cycle later confirms the read when it names the same cell, and
  // otherwise the result is dropped. A job that confirms the read before
  // takes no header read, so the next early read can go with it.
  assign early_ready = early_request & (job_count == 4'd0) & (~job_valid | confirm) & ~drain_active & held_room;
  assign issue_early = early_ready & ~(read & (address_bank == early_cell[10:8]));
  assign confirm    = inflight & inflight_early & job_valid & ~job_drain & (job_header == inflight_cell);
  assign inflight_ok = inflight & (~inflight_early | confirm);

  // The banks are asked before the walk's clash is known: a bank gives its
  // walk read priority over a header read anyway. A header read goes to the
  // early read, to the give-up's chain while one is active, and to the job at
  // the head otherwise.
  assign header_read    = issue_release | issue_drain | issue_early;
  assign header_request = release_ready | drain_ready | early_ready;
  assign drain_request  = drain_ready;

  always_comb begin
    if (early_ready)
      header_cell = early_cell;
    else if (drain_active)
      header_cell = chain_cell[pick];
    else
      header_cell = head_job.header;
  end

  assign job_pop  = issue_release | drain_open;
  assign job_push = job_valid & ~(head_bypass & issue_release) & ~confirm;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      job_read  <= 3'd0;
      job_write <= 3'd0;
      job_count <= 4'd0;
    end else begin
      if (job_push)
        job_write <= (job_write == 3'(JOBS - 1)) ? 3'd0 : job_write + 3'd1;
      if (job_pop && !head_bypass)
        job_read <= (job_read == 3'(JOBS - 1)) ? 3'd0 : job_read + 3'd1;
      job_count <= job_count + {3'd0, job_push} - {3'd0, job_pop & ~head_bypass};
    end
  end

  always_ff @(posedge clk) begin
    if (job_push)
      jobs[job_write] <= incoming;
  end

  // give-up context and header reads in flight
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      drain_active <= 1'b0;
      chain_valid  <= 2'b00;
      inflight     <= 1'b0;
    end else begin
      inflight <= header_read;
      if (drain_open) begin
        drain_active <= |head_job.chain_valid;
        chain_valid  <= head_job.chain_valid;
      end else if (inflight && inflight_drain) begin
        if (inflight_cell == chain_tail[inflight_chain])
          chain_valid[inflight_chain] <= 1'b0;
        if (fresh_last)
          drain_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_open) begin
      drain_queue <= head_job.queue_id;
      drain_base  <= head_job.base;
      chain_cell  <= head_job.chain_head;
      chain_seq   <= head_job.chain_seq;
      chain_tail  <= head_job.chain_tail;
    end else if (inflight && inflight_drain && inflight_cell != chain_tail[inflight_chain]) begin
      chain_cell[inflight_chain] <= header_link[10:0];
      chain_seq[inflight_chain]  <= header_link[20:11];
    end
    if (header_read) begin
      inflight_drain <= issue_drain;
      inflight_early  <= issue_early;
      inflight_chain <= pick;
      inflight_cell  <= header_cell;
      inflight_queue <= issue_drain ? drain_queue : head_job.queue_id;
      inflight_generation <= head_job.generation;
    end
  end

  // The last packet of a give-up closes its merge ticket.
  always_comb begin
    fresh_last = 1'b1;
    if (inflight_drain) begin
      for (int c = 0; c < 2; c++) begin
        if (chain_valid[c] && !(c == int'(inflight_chain) && inflight_cell == chain_tail[c]))
          fresh_last = 1'b0;
      end
    end
  end

  always_comb begin
    fresh.tag     = header_tag;
    fresh.first   = header_first;
    fresh.beats   = header_beats;
    fresh.empty   = header_empty;
    fresh.header  = inflight_cell;
    fresh.queue_id   = inflight_early ? job_queue : inflight_queue;
    fresh.generation = inflight_early ? job_generation : inflight_generation;
    fresh.counted = ~inflight_drain;
    fresh.last    = fresh_last;
  end

  // Up to two headers wait for the walk, so the header stage runs far enough
  // ahead that a header read held back by the walk's own bank costs no beat.
  // A read may issue while one slot is free after this cycle's load.
  assign held_valid = held_count != 2'd0;
  assign held_load  = inflight_ok & (walk_active | held_valid);
  assign held_room  = ({1'b0, held_count} + {2'd0, inflight_ok} - {2'd0, loading & held_valid}) <= 3'd1;

  for (genvar h = 0; h < 2; h++) begin : g_held
    logic slot_load;

    // new results go behind the waiting one; a load from the front moves it up
    assign slot_load = (h == 0) ? ((held_load & (held_count == 2'd0 | (held_count == 2'd1 & loading))) | (loading & held_count == 2'd2))
                                : (held_load & ((held_count == 2'd1 & ~loading) | (held_count == 2'd2 & loading)));

    rsq_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gated_clk   (held_clk[h])
    );

    packet_t stored;

    always_ff @(posedge held_clk[h]) begin
      if (h == 0 && loading && held_count == 2'd2)
        stored <= held[1];
      else
        stored <= fresh;
    end

    assign held[h] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      held_count <= 2'd0;
    else
      held_count <= held_count + {1'b0, held_load} - {1'b0, loading & held_valid};
  end

  // walk: the first cell comes from the header, the rest from the links
  assign loading     = ~walk_active & (held_valid | inflight_ok);
  assign load_packet = held_valid ? held[0] : fresh;

  assign current_first     = walk_active ? walk_first : 1'b1;
  assign current_remaining = walk_active ? walk_remaining : load_packet.beats;
  assign current_packet    = walk_active ? walk_packet : load_packet;

  always_comb begin
    if (walk_active)
      address = walk_from_link ? walk_next : walk_address;
    else
      address = load_packet.first;
  end

  // The banks whose link port is taken are known early; the late address only
  // picks one of them.
  always_comb begin
    for (int b = 0; b < 8; b++)
      blocked[b] = (link_read & ~link_yield & (link_read_bank == b[2:0])) | forced[b];
  end

  // A packet's last beat needs no link, so its read takes the data macros
  // alone and goes ahead while E2 or a full write queue holds the link port.
  assign address_bank = address[10:8];
  assign last_beat    = current_remaining == 9'd1;
  assign conflict     = blocked[address_bank] & ~last_beat;
  assign walk_request = (walk_active | loading) & grant & room & free_room;
  assign read         = walk_request & ~conflict;

  assign walk_link = ~last_beat;
  assign walk_read = read;
  assign walk_cell = address;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      walk_active    <= 1'b0;
      walk_first     <= 1'b0;
      walk_from_link <= 1'b0;
    end else begin
      if (read) begin
        walk_active    <= ~last_beat;
        walk_first     <= 1'b0;
        walk_from_link <= 1'b1;
      end else if (walk_active || loading) begin
        walk_active    <= 1'b1;
        walk_first     <= current_first;
        walk_from_link <= 1'b0;
      end
    end
  end

  // After a read the next cell comes from the link, so the address register
  // may load every cycle and keeps the late read out of its enable.
  always_ff @(posedge clk) begin
    if (read)
      walk_remaining <= current_remaining - 9'd1;
    else
      walk_remaining <= current_remaining;
    walk_address <= address;
  end

  rsq_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (loading),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_packet <= load_packet;
  end

  // Beat to the merge, with the data one cycle behind from the macros. The
  // beat's fields count only with beat_valid, so they load without the read.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= read;
    end
    beat_sop   <= current_first;
    beat_eop   <= last_beat;
    beat_empty <= last_beat ? current_packet.empty : 5'd0;
    beat_end   <= last_beat & current_packet.last;
  end

  rsq_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      ((walk_active | loading) & current_first),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_tag <= {current_packet.tag[63:26], 2'b10, current_packet.tag[23:0]};
  end

  // cells of a released packet leave its queue's count
  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      release_valid <= 1'b0;
    else
      release_valid <= read & last_beat & current_packet.counted;
    release_queue <= current_packet.queue_id;
    release_generation <= current_packet.generation;
    release_cells <= {2'd0, current_packet.beats} + 11'd1;
  end

  // freed runs: the header at the first beat, a run at each bank change and at
  // the last beat
  always_comb begin
    free_first  = '0;
    free_second = '0;
    if (read) begin
      if (current_first) begin
        free_first = '{valid: 1'b1, bank: current_packet.header[10:8], start: current_packet.header[7:0], last: current_packet.header[7:0], length: 9'd1};
      end else if (address_bank != segment.bank) begin
        free_first = segment;
      end
      if (last_beat) begin
        if (current_first || address_bank != segment.bank)
          free_second = '{valid: 1'b1, bank: address_bank, start: address[7:0], last: address[7:0], length: 9'd1};
        else
          free_second = '{valid: 1'b1, bank: segment.bank, start: segment.start, last: address[7:0], length: segment.length + 9'd1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      if (current_first || address_bank != segment.bank) begin
        segment <= '{valid: 1'b1, bank: address_bank, start: address[7:0], last: address[7:0], length: 9'd1};
      end else begin
        segment.last   <= address[7:0];
        segment.length <= segment.length + 9'd1;
      end
    end
  end

  // free FIFO, two in and two out. A one-beat packet frees two runs, so a
  // chain of them needs both places of the head to leave in one cycle.
  assign free_room = free_fill <= 4'(FREES - 2);

  assign free_pop         = free_valid & free_ready;
  assign free_next_pop    = free_pop & free_next_valid & free_next_ready;
  assign free_read_next   = free_read + 3'd1;
  assign free_write_next  = free_write + {2'd0, free_first.valid} + {2'd0, free_second.valid};
  assign free_write_after = free_write + 3'd1;
  assign free_early       = free_first.valid ? free_first : free_second;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      free_read  <= 3'd0;
      free_write <= 3'd0;
      free_fill  <= 4'd0;
    end else begin
      free_read  <= free_read + {2'd0, free_pop} + {2'd0, free_next_pop};
      free_write <= free_write_next;
      free_fill  <= free_fill + {3'd0, free_first.valid} + {3'd0, free_second.valid} - {3'd0, free_pop} - {3'd0, free_next_pop};
    end
  end

  // A cycle's frees fill the next two places, the earlier one first. Every
  // empty place at the write pointer loads whatever is offered, so the late
  // read decides only the data and the pointers, not the enables.
  always_ff @(posedge clk) begin
    for (int i = 0; i < FREES; i++) begin
      if (free_write == 3'(i) && free_fill < 4'(FREES))
        frees[i] <= free_early;
      if (free_write_after == 3'(i) && free_fill < 4'(FREES - 1))
        frees[i] <= free_second;
    end
  end

  assign free_valid  = free_fill != 4'd0;
  assign free_bank   = frees[free_read].bank;
  assign free_start  = frees[free_read].start;
  assign free_last   = frees[free_read].last;
  assign free_length = frees[free_read].length;

  assign free_next_valid  = free_fill >= 4'd2;
  assign free_next_bank   = frees[free_read_next].bank;
  assign free_next_start  = frees[free_read_next].start;
  assign free_next_last   = frees[free_read_next].last;
  assign free_next_length = frees[free_read_next].length;

endmodule
