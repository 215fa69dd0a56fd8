// Hold buffer: eight banks with their free lists, a writer for each return
// stream, the header cells handed to the decision pipeline, and the read ports of
// the release engine. Release reads win over the writers in a bank, and the ae
// writer wins over the sw writer. Link writes from the decision pipeline
// (appends), from the writers (splices) and from the engine (freed runs) enter a
// bank's queue one per cycle, appends first.

module rsq_hold_buffer (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          flush,
  input  logic                          init_start,
  output logic                          init_done,

  input  logic [1:0]                    head_valid,
  input  logic [1:0][255:0]             head_data,
  input  logic [1:0]                    head_sop,
  input  logic [1:0]                    head_eop,
  input  logic [1:0][4:0]               head_empty,
  input  logic [1:0][63:0]              head_tag,
  input  logic [1:0]                    dest_valid,
  input  logic [1:0]                    dest_hold,
  input  logic [1:0][10:0]              dest_header,
  input  logic [1:0][2:0]               dest_bank,
  input  logic [1:0][7:0]               dest_queue,
  input  logic [1:0][rsq_pkg::GENERATION_W-1:0] dest_generation,
  output logic [1:0]                    pop,

  input  logic                          link_read,
  input  logic [10:0]                   link_read_cell,
  input  logic                          link_yield,
  output logic                          link_refused,
  input  logic                          fast_read,
  input  logic [10:0]                   fast_cell,
  output logic [20:0]                   link_result,
  output logic [10:0]                   link_copy_cell,
  input  logic                          append,
  input  logic [10:0]                   append_cell,
  input  logic [20:0]                   append_data,
  input  logic                          header_take,
  input  logic [10:0]                   header_take_cell,
  output logic [10:0]                   header_candidate,
  output logic                          header_ok,
  output logic [11:0]                   free_cells,
  output logic [11:0]                   usable_cells,
  output logic [1:0]                    packet_end,
  output logic                          commit_valid,
  output logic [7:0]                    commit_queue,
  output logic [rsq_pkg::GENERATION_W-1:0] commit_generation,
  output logic [10:0]                   commit_cells,
  output logic [3:0]                    pending_valid,
  output logic [3:0][10:0]              pending_header,

  input  logic                          header_request,
  input  logic                          drain_request,
  input  logic [10:0]                   header_cell,
  input  logic [10:0]                   drain_cell,
  output logic [63:0]                   header_tag,
  output logic [10:0]                   header_first,
  output logic [8:0]                    header_beats,
  output logic [4:0]                    header_empty,
  output logic [20:0]                   header_link,
  input  logic                          walk_request,
  input  logic                          walk_link,
  input  logic                          walk_read,
  input  logic [10:0]                   walk_cell,
  output logic [255:0]                  walk_data,
  output logic [10:0]                   walk_next,
  output logic [7:0]                    forced,
  input  logic                          free_valid,
  input  logic [2:0]                    free_bank,
  input  logic [7:0]                    free_start,
  input  logic [7:0]                    free_last,
  input  logic [8:0]                    free_length,
  output logic                          free_ready,
  input  logic                          free_next_valid,
  input  logic [2:0]                    free_next_bank,
  input  logic [7:0]                    free_next_start,
  input  logic [7:0]                    free_next_last,
  input  logic [8:0]                    free_next_length,
  output logic                          free_next_ready,

  input  rsq_pkg::bist_bus_t [7:0]      bist,
  output logic [7:0][4:0]               bist_fail
);

  typedef struct packed {
    logic [10:0] first;
    logic [8:0]  beats;
    logic [4:0]  empty;
    logic [63:0] tag;
  } header_fields_t;

  // bank status
  logic [7:0]        bank_init_done;
  logic [7:0][7:0]   free_head;
  logic [7:0][2:0]   ahead_count;
  logic [7:0][8:0]   free_count;
  logic [7:0]        can_take;
  logic [7:0]        fresh;
  logic [7:0]        roomy;
  logic [7:0]        bank_take;
  logic [1:0][7:0]   writer_take;
  logic [7:0][255:0] read_data;
  logic [7:0][20:0]  link_data;

  // per-bank requests
  logic [7:0]        bank_header_read;
  logic [7:0]        bank_drain_read;
  logic [7:0]        bank_walk_read;
  logic [7:0]        bank_link_read;
  logic [7:0]        bank_link_port;
  logic [7:0]        walk_link_bank;
  logic [7:0]        bank_fast_read;
  logic [7:0]        bank_header_write;
  logic [7:0]        bank_header_write_done;
  logic [7:0]        bank_data_write;
  logic [7:0]        bank_data_write_done;
  logic [7:0]        bank_append;
  logic [7:0]        bank_splice;
  logic [7:0]        bank_link_write;
  logic [7:0][7:0]   bank_link_write_index;
  logic [7:0][20:0]  bank_link_write_data;
  logic [7:0]        bank_free;
  logic [7:0]        bank_free_next;

  logic [7:0][255:0] bank_data_write_data;

  // writers, index 0 ae_rx and 1 sw_rx
  logic [1:0]        data_write;
  logic [1:0][2:0]   data_bank;
  logic [1:0][7:0]   data_index;
  logic [1:0][255:0] data_write_data;
  logic [1:0]        writer_header_write;
  logic [1:0][10:0]  writer_header_cell;
  logic [1:0][88:0]  writer_header_data;
  logic [1:0]        writer_header_done;
  logic [1:0]        writer_header_go;
  logic [7:0][7:0]   bank_header_index;
  logic [7:0][88:0]  bank_header_data;
  logic [1:0]        header_refused;
  logic              commit_held;
  logic [7:0]        held_queue;
  logic [rsq_pkg::GENERATION_W-1:0] held_generation;
  logic [10:0]       held_cells;
  logic [1:0]        splice_valid;
  logic [1:0][10:0]  splice_cell;
  logic [1:0][20:0]  splice_data;
  logic [1:0]        splice_done;
  logic [7:0]        bank_splice_second;
  logic [1:0][2:0]   writer_bank;
  logic [1:0][2:0]   writer_aim;
  logic [1:0][2:0]   writer_target;
  logic [1:0][1:0][2:0] writer_next;
  logic [1:0][7:0]   other_banks;
  logic [1:0]        writer_job_valid;
  logic [1:0][2:0]   writer_job_bank;
  logic [1:0][7:0]   taken_elsewhere;
  logic [1:0][7:0]   commit_queue_each;
  logic [1:0][rsq_pkg::GENERATION_W-1:0] commit_generation_each;
  logic [1:0][10:0]  commit_cells_each;

  // header cells for the decision pipeline
  logic [1:0]        header_valid;
  logic [1:0]        header_fresh;
  logic [1:0]        header_counted;
  logic [1:0][10:0]  header_cell_q;
  logic [1:0]        header_used;
  logic [1:0]        header_free;
  logic              header_offer;
  logic [7:0]        refill_ok;
  logic [7:0]        refill_mask;
  logic [7:0]        refill_strict;
  logic [3:0][2:0]   recent_bank;
  logic [3:0][3:0]   taken_bank;
  logic [7:0]        taken_banks;
  logic [1:0][2:0]   recent_last;
  logic [1:0]        recent_moved;
  logic [7:0]        recent;
  logic              refill_found;
  logic [2:0]        refill_bank;
  logic [2:0]        refill_last;
  logic              refill_slot;
  logic              refill;
  logic              header_refill;
  logic [2:0]        header_refill_bank;

  // engine hint and read result selects
  logic              engine_bank_valid;
  logic [2:0]        engine_bank;
  logic [7:0]        link_select;
  logic [7:0]        link_copy_select;
  logic [7:0]        header_select;
  logic [7:0]        walk_select;
  logic              free_restart;
  logic [9:0]        freed_cells;
  logic [2:0]        taken_cells;
  logic [11:0]       free_total;
  logic [11:0]       free_next;
  logic [12:0]       usable_next;
  logic [7:0]        link_blocked;
  logic [1:0]        writer_refused;
  logic [7:0]        header_refill_take;
  header_fields_t    header_fields;

  // Requests by bank. The walk's read is rebuilt per bank from its request and
  // the bank's own link-port conflict, which are early, and its late address.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      link_blocked[b]      = (link_read & ~link_yield & (link_read_cell[10:8] == b[2:0])) | forced[b];
      bank_header_read[b]  = header_request & (header_cell[10:8] == b[2:0]);
      bank_drain_read[b]   = drain_request & (drain_cell[10:8] == b[2:0]);
      bank_walk_read[b]    = walk_request & ~(link_blocked[b] & walk_link) & (walk_cell[10:8] == b[2:0]);
      bank_link_read[b]    = link_read & (link_read_cell[10:8] == b[2:0]);
      walk_link_bank[b]    = walk_request & walk_link & ~forced[b] & (walk_cell[10:8] == b[2:0]);
      bank_link_port[b]    = bank_link_read[b] & ~(link_yield & walk_link_bank[b]);
      bank_fast_read[b]    = fast_read & ~forced[b] & (fast_cell[10:8] == b[2:0]);
      bank_header_write[b] = (writer_header_go[0] & (writer_header_cell[0][10:8] == b[2:0]))
                           | (writer_header_go[1] & (writer_header_cell[1][10:8] == b[2:0]));
      if (writer_header_go[0] && writer_header_cell[0][10:8] == b[2:0]) begin
        bank_header_index[b] = writer_header_cell[0][7:0];
        bank_header_data[b]  = writer_header_data[0];
      end else begin
        bank_header_index[b] = writer_header_cell[1][7:0];
        bank_header_data[b]  = writer_header_data[1];
      end
      // A writer writes the read-ahead cell of the bank it aims at, so the
      // bank takes the index from its own list and not through the late target.
      bank_data_write[b]   = (data_write[0] & (data_bank[0] == b[2:0])) | (data_write[1] & (data_bank[1] == b[2:0]));
      if (data_write[0] && data_bank[0] == b[2:0])
        bank_data_write_data[b] = data_write_data[0];
      else
        bank_data_write_data[b] = data_write_data[1];
      bank_append[b]        = append & (append_cell[10:8] == b[2:0]);
      bank_splice[b]        = splice_valid[0] & (splice_cell[0][10:8] == b[2:0]) & ~bank_append[b] & ~bank_link_read[b];
      bank_splice_second[b] = splice_valid[1] & (splice_cell[1][10:8] == b[2:0]) & ~bank_append[b] & ~bank_link_read[b]
                            & ~(splice_valid[0] & (splice_cell[0][10:8] == b[2:0]));
      bank_link_write[b]    = bank_append[b] | bank_splice[b] | bank_splice_second[b];
      if (bank_append[b]) begin
        bank_link_write_index[b] = append_cell[7:0];
        bank_link_write_data[b]  = append_data;
      end else if (bank_splice[b]) begin
        bank_link_write_index[b] = splice_cell[0][7:0];
        bank_link_write_data[b]  = splice_data[0];
      end else begin
        bank_link_write_index[b] = splice_cell[1][7:0];
        bank_link_write_data[b]  = splice_data[1];
      end
      bank_free[b] = free_valid & (free_bank == b[2:0]) & ~bank_link_write[b] & ~bank_link_read[b];
      bank_free_next[b] = free_next_valid & (free_next_bank == b[2:0]) & (free_bank != b[2:0])
                        & ~bank_link_write[b] & ~bank_link_read[b];
      header_refill_take[b] = header_refill & (header_refill_bank == b[2:0]);
      bank_take[b] = writer_take[0][b] | writer_take[1][b] | header_refill_take[b];
      roomy[b]     = ahead_count[b] >= 3'd2;
    end
  end

  assign splice_done = {|bank_splice_second, |bank_splice};
  assign free_ready      = |bank_free;
  assign free_next_ready = |bank_free_next & free_ready;

  // banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    rsq_hold_bank #(
      .BANK (b[2:0])
    ) u_bank (
      .clk                (clk),
      .rst_n              (rst_n),
      .flush              (flush),
      .init_start         (init_start),
      .init_done          (bank_init_done[b]),
      .header_read        (bank_header_read[b]),
      .header_index       (header_cell[7:0]),
      .walk_read          (bank_walk_read[b]),
      .walk_index         (walk_cell[7:0]),
      .header_write       (bank_header_write[b]),
      .header_write_index (bank_header_index[b]),
      .header_write_data  (bank_header_data[b]),
      .header_write_done  (bank_header_write_done[b]),
      .data_write         (bank_data_write[b]),
      .data_write_index   (free_head[b]),
      .data_write_data    (bank_data_write_data[b]),
      .data_write_done    (bank_data_write_done[b]),
      .read_data          (read_data[b]),
      .link_read          (bank_link_port[b]),
      .link_read_index    (link_read_cell[7:0]),
      .fast_read          (bank_fast_read[b]),
      .fast_index         (fast_cell[7:0]),
      .drain_read         (bank_drain_read[b]),
      .drain_index        (drain_cell[7:0]),
      .link_data          (link_data[b]),
      .forced             (forced[b]),
      .link_write         (bank_link_write[b]),
      .link_write_index   (bank_link_write_index[b]),
      .link_write_data    (bank_link_write_data[b]),
      .free_head          (free_head[b]),
      .ahead_count        (ahead_count[b]),
      .free_count         (free_count[b]),
      .can_take           (can_take[b]),
      .fresh              (fresh[b]),
      .take               (bank_take[b]),
      .free_valid         (bank_free[b] | (bank_free_next[b] & free_ready)),
      .free_start         ((free_bank == b[2:0]) ? free_start : free_next_start),
      .free_last          ((free_bank == b[2:0]) ? free_last : free_next_last),
      .free_first         (free_bank == b[2:0]),
      .free_length        (free_length),
      .free_next_length   (free_next_length),
      .bist               (bist[b]),
      .bist_fail          (bist_fail[b])
    );
  end

  assign init_done = &bank_init_done;

  // The writers' answers, as the banks give them, with the engine's walk
  // read entering last. A header read that the walk holds back leaves the
  // bank to the walk, so a writer is refused either way. Each writer has its
  // own header write, and the sw writer yields a bank to the ae writer's data
  // and header. The sw header also waits while its report would find the
  // report register full, which is known from flops.
  assign writer_header_go[0] = writer_header_write[0];
  assign writer_header_go[1] = writer_header_write[1] & ~(commit_held & writer_header_write[0]);

  always_comb begin
    for (int w = 0; w < 2; w++)
      writer_refused[w] = (header_request & (header_cell[10:8] == data_bank[w]))
                        | (writer_header_go[0] & (writer_header_cell[0][10:8] == data_bank[w]))
                        | (writer_header_go[1] & (writer_header_cell[1][10:8] == data_bank[w]))
                        | (walk_request & ~(link_blocked[data_bank[w]] & walk_link) & (walk_cell[10:8] == data_bank[w]));
    writer_refused[1] = writer_refused[1] | (data_write[0] & (data_bank[0] == data_bank[1]));
    for (int w = 0; w < 2; w++)
      header_refused[w] = (header_request & (header_cell[10:8] == writer_header_cell[w][10:8]))
                        | (walk_request & ~(link_blocked[writer_header_cell[w][10:8]] & walk_link)
                           & (walk_cell[10:8] == writer_header_cell[w][10:8]));
    header_refused[1] = header_refused[1] | (writer_header_go[0] & (writer_header_cell[0][10:8] == writer_header_cell[1][10:8]));
  end

  assign writer_header_done = writer_header_go & ~header_refused;

  // Each writer keeps clear of the other's run, its waiting headers and the
  // header of its packet in progress, and learns of every cell taken from a
  // bank by someone else.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      other_banks[w] = 8'd1 << writer_bank[1 - w];
      for (int p = 0; p < 2; p++) begin
        if (pending_valid[2 * (1 - w) + p])
          other_banks[w] = other_banks[w] | (8'd1 << pending_header[2 * (1 - w) + p][10:8]);
      end
      if (writer_job_valid[1 - w])
        other_banks[w] = other_banks[w] | (8'd1 << writer_job_bank[1 - w]);
      taken_elsewhere[w] = writer_take[1 - w] | header_refill_take;
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_writer
    rsq_hold_writer u_writer (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .flush             (flush | ~init_done),
      .head_valid        (head_valid[w]),
      .head_data         (head_data[w]),
      .head_sop          (head_sop[w]),
      .head_eop          (head_eop[w]),
      .head_empty        (head_empty[w]),
      .head_tag          (head_tag[w]),
      .dest_valid        (dest_valid[w]),
      .dest_hold         (dest_hold[w]),
      .dest_header       (dest_header[w]),
      .dest_bank         (dest_bank[w]),
      .dest_queue        (dest_queue[w]),
      .dest_generation   (dest_generation[w]),
      .pop               (pop[w]),
      .can_take          (can_take),
      .fresh             (fresh),
      .roomy             (roomy),
      .free_head         (free_head),
      .taken_elsewhere   (taken_elsewhere[w]),
      .other_banks       (other_banks[w]),
      .other_aim         (writer_aim[1 - w]),
      .header_bank_valid (header_valid),
      .header_bank       ({header_cell_q[1][10:8], header_cell_q[0][10:8]}),
      .taken_banks       (taken_banks),
      .engine_bank_valid (engine_bank_valid),
      .engine_bank       (engine_bank),
      .yield_target_valid((w == 1) & data_write[0]),
      .yield_target      (data_bank[0]),
      .yield_header_valid(writer_header_write[1 - w]),
      .yield_header      (writer_header_cell[1 - w][10:8]),
      .data_write        (data_write[w]),
      .data_bank         (data_bank[w]),
      .data_index        (data_index[w]),
      .data_write_data   (data_write_data[w]),
      .data_write_done   (data_write[w] & ~writer_refused[w]),
      .take              (writer_take[w]),
      .header_write      (writer_header_write[w]),
      .header_write_cell (writer_header_cell[w]),
      .header_write_data (writer_header_data[w]),
      .header_write_done (writer_header_done[w]),
      .splice_valid      (splice_valid[w]),
      .splice_cell       (splice_cell[w]),
      .splice_data       (splice_data[w]),
      .splice_done       (splice_done[w]),
      .pending_valid     (pending_valid[2 * w +: 2]),
      .pending_header    (pending_header[2 * w +: 2]),
      .job_valid         (writer_job_valid[w]),
      .job_bank          (writer_job_bank[w]),
      .bank              (writer_bank[w]),
      .aim               (writer_aim[w]),
      .target            (writer_target[w]),
      .next_banks        (writer_next[w]),
      .packet_end        (packet_end[w]),
      .commit_queue      (commit_queue_each[w]),
      .commit_generation (commit_generation_each[w]),
      .commit_cells      (commit_cells_each[w])
    );
  end

  // One report per cycle. The ae writer's goes out at once, and a sw report
  // that meets it, or one held before, waits a cycle in a register.
  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      commit_held <= 1'b0;
    else
      commit_held <= writer_header_done[1] & (writer_header_done[0] | commit_held)
                   | commit_held & writer_header_done[0];
  end

  always_ff @(posedge clk) begin
    if (!(commit_held && writer_header_write[0])) begin
      held_queue      <= commit_queue_each[1];
      held_generation <= commit_generation_each[1];
      held_cells      <= commit_cells_each[1];
    end
  end

  always_comb begin
    commit_valid      = |writer_header_done | commit_held;
    commit_queue      = commit_queue_each[1];
    commit_generation = commit_generation_each[1];
    commit_cells      = commit_cells_each[1];
    if (writer_header_done[0]) begin
      commit_queue      = commit_queue_each[0];
      commit_generation = commit_generation_each[0];
      commit_cells      = commit_cells_each[0];
    end else if (commit_held) begin
      commit_queue      = held_queue;
      commit_generation = held_generation;
      commit_cells      = held_cells;
    end
  end

  // Header cells are taken out of the free lists ahead of time into two
  // registers, never from a bank that a writer aims at in the same cycle, so a
  // run that continues in its bank keeps its links. The pipeline records one
  // in E1 and consumes it in E2; the other is offered while the first is being
  // consumed.
  always_comb begin
    for (int h = 0; h < 2; h++)
      header_used[h] = header_take & header_valid[h] & (header_cell_q[h] == header_take_cell);
    header_free = header_valid & ~header_used;
    // With both free, a cell outside the banks of the last few data runs is
    // offered. A release of this packet reads its header's link while the walk
    // may still stream one of those runs.
    if (header_free == 2'b11)
      header_offer = recent[header_cell_q[0][10:8]] & ~recent[header_cell_q[1][10:8]];
    else
      header_offer = ~header_free[0];
    header_ok        = |header_free;
    header_candidate = header_cell_q[header_offer];
  end

  // A writer's target is its bank or one of its two next banks, and it comes
  // late. Those six are left out first, so the targets matter only when no
  // other bank can give a cell. Then a bank outside the writers' runs is
  // taken, or else any bank, and the targets only veto the choice. A writer
  // with no packet in progress or at its FIFO head writes nothing, so its
  // target vetoes nothing. Otherwise two idle writers aiming at the banks
  // that still have cells would keep the header cells empty.
  function automatic logic [3:0] pick_after(input logic [7:0] mask, input logic [2:0] after);
    logic [15:0] doubled;
    logic [7:0]  rotated;
    logic [2:0]  offset;
    doubled = {mask, mask};
    rotated = doubled[{1'b0, after} + 4'd1 +: 8];
    offset  = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (rotated[k])
        offset = k[2:0];
    end
    return (mask != 8'd0) ? {1'b1, after + 3'd1 + offset} : 4'd0;
  endfunction

  always_comb begin
    logic [3:0] primary;
    logic [3:0] outside;
    logic [3:0] anywhere;
    logic       outside_ok;
    logic       anywhere_ok;
    for (int b = 0; b < 8; b++)
      refill_ok[b] = can_take[b] & roomy[b];
    refill_mask = refill_ok;
    for (int w = 0; w < 2; w++) begin
      refill_mask[writer_bank[w]] = 1'b0;
      refill_mask[writer_next[w][0]] = 1'b0;
      refill_mask[writer_next[w][1]] = 1'b0;
    end
    refill_strict = refill_mask & ~recent;
    primary       = pick_after((refill_strict != 8'd0) ? refill_strict : refill_mask, refill_last);
    outside       = pick_after(refill_ok & ~(8'd1 << writer_bank[0]) & ~(8'd1 << writer_bank[1]), refill_last);
    anywhere      = pick_after(refill_ok, refill_last);
    outside_ok    = outside[3] & (~writer_job_valid[0] | (outside[2:0] != writer_target[0]))
                  & (~writer_job_valid[1] | (outside[2:0] != writer_target[1]));
    anywhere_ok   = anywhere[3] & (~writer_job_valid[0] | (anywhere[2:0] != writer_target[0]))
                  & (~writer_job_valid[1] | (anywhere[2:0] != writer_target[1]));
    if (refill_mask != 8'd0)
      {refill_found, refill_bank} = primary;
    else if (outside_ok)
      {refill_found, refill_bank} = outside;
    else
      {refill_found, refill_bank} = {anywhere_ok, anywhere[2:0]};
    refill_slot = header_free[0];
    refill      = refill_found & ~header_free[refill_slot];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush || !init_done) begin
      header_valid <= 2'b00;
      refill_last  <= 3'd0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (refill && refill_slot == h[0])
          header_valid[h] <= 1'b1;
        else if (header_used[h])
          header_valid[h] <= 1'b0;
      end
      if (refill)
        refill_last <= refill_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (refill)
      header_cell_q[refill_slot] <= {refill_bank, free_head[refill_bank]};
  end

  // banks of the writers' last four data runs
  assign recent_moved[0] = writer_bank[0] != recent_last[0];
  assign recent_moved[1] = writer_bank[1] != recent_last[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_bank <= '0;
      recent_last <= '0;
    end else begin
      recent_last <= writer_bank;
      if (recent_moved == 2'b11)
        recent_bank <= {recent_bank[1:0], writer_bank[1], writer_bank[0]};
      else if (recent_moved[0])
        recent_bank <= {recent_bank[2:0], writer_bank[0]};
      else if (recent_moved[1])
        recent_bank <= {recent_bank[2:0], writer_bank[1]};
    end
  end

  always_comb begin
    recent = '0;
    for (int i = 0; i < 4; i++)
      recent[recent_bank[i]] = 1'b1;
  end

  // Banks of the last four header cells that E2 took. Packets decided before
  // them may still wait to be written, and their runs are kept out of these
  // banks, since a release reads such a header while the walk streams them.
  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      taken_bank <= '0;
    else if (header_take)
      taken_bank <= {taken_bank[2:0], 1'b1, header_take_cell[10:8]};
  end

  always_comb begin
    taken_banks = '0;
    for (int i = 0; i < 4; i++)
      if (taken_bank[i][3])
        taken_banks[taken_bank[i][2:0]] = 1'b1;
  end

  assign header_refill      = refill;
  assign header_refill_bank = refill_bank;

  // Free cells. The banks' counts change only by the cells taken and the runs
  // freed, so a running total follows their sum without adding eight counts
  // across the die. The takes and the freed run are known late in the cycle,
  // so they are registered before the total takes them in, the two runs that the
  // engine can free in one cycle already added. The total is then
  // the banks' sum a cycle late, and FREE_CELLS, which counts the cells
  // waiting in the header registers as free, two cycles late.
  always_ff @(posedge clk) begin
    free_restart <= !rst_n || flush || init_start;
    freed_cells  <= (free_ready ? {1'b0, free_length} : 10'd0) + (free_next_ready ? {1'b0, free_next_length} : 10'd0);
    taken_cells  <= {header_refill, pop};
  end

  // A header cell refilled in the last cycle is still in the total, whose take
  // is one cycle behind, so it is left out of the header count until then.
  always_ff @(posedge clk) begin
    if (!rst_n || flush || !init_done)
      header_fresh <= 2'b00;
    else
      header_fresh <= {refill & refill_slot, refill & ~refill_slot};
  end

  assign header_counted = header_valid & ~header_fresh;

  // The total's three terms are added with carries saved and then through a
  // prefix adder, since a rippled sum from the registers alone fills the
  // cycle. The taken cells enter inverted, with the carry in of bit 0.
  always_comb begin
    logic [11:0] taken;
    logic [11:0] sum;
    logic [11:0] carry;
    logic [11:0] generate_bits;
    logic [11:0] propagate_bits;
    taken          = ~{10'd0, 2'(taken_cells[0]) + 2'(taken_cells[1]) + 2'(taken_cells[2])};
    sum            = free_total ^ {2'd0, freed_cells} ^ taken;
    carry          = {(free_total[10:0] & {1'd0, freed_cells}) | (free_total[10:0] & taken[10:0])
                      | ({1'd0, freed_cells} & taken[10:0]), 1'b1};
    generate_bits  = sum & carry;
    propagate_bits = sum ^ carry;
    for (int span = 1; span < 12; span = span * 2) begin
      for (int i = 11; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
      end
    end
    free_next = sum ^ carry ^ {generate_bits[10:0], 1'b0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || free_restart)
      free_total <= 12'd2048;
    else
      free_total <= free_next;
  end

  always_ff @(posedge clk) begin
    free_cells <= free_total + {11'd0, header_counted[0]} + {11'd0, header_counted[1]};
  end

  // Cells that a held packet can surely use, for the reserve test. A writer
  // moves only to a bank with two cells read ahead, so each bank can keep one
  // cell out of reach, the two header registers hold cells that no data beat
  // takes, and the count is two beats behind each writer. That is 8 + 2 + 4.
  assign usable_next = {1'b0, free_total} + {12'd0, header_counted[0]} + {12'd0, header_counted[1]} - 13'd14;

  always_ff @(posedge clk) begin
    usable_cells <= usable_next[12] ? 12'd0 : usable_next[11:0];
  end

  // E2's link read gives way to a walk that needs the same bank's link
  // port, and the continuation then asks again.
  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      link_refused <= 1'b0;
    else
      link_refused <= link_read & link_yield & walk_link_bank[link_read_cell[10:8]];
  end

  // last bank the engine walked, for the writer to avoid
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      engine_bank_valid <= 1'b0;
      engine_bank       <= 3'd0;
    end else begin
      engine_bank_valid <= walk_read;
      if (walk_read)
        engine_bank <= walk_cell[10:8];
    end
  end

  // Read results, one cycle after the read. The banks are selected by one-hot
  // registers, since each select drives a wide multiplexer across the die.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      link_select[b]      <= (link_read ? link_read_cell[10:8] : fast_cell[10:8]) == b[2:0];
      link_copy_select[b] <= (link_read ? link_read_cell[10:8] : fast_cell[10:8]) == b[2:0];
      header_select[b] <= header_cell[10:8] == b[2:0];
      walk_select[b]   <= walk_cell[10:8] == b[2:0];
    end
  end

  always_comb begin
    link_result   = '0;
    link_copy_cell = '0;
    header_fields = '0;
    header_link   = '0;
    walk_data     = '0;
    walk_next     = '0;
    for (int b = 0; b < 8; b++) begin
      link_result   = link_result | (link_select[b] ? link_data[b] : 21'd0);
      link_copy_cell = link_copy_cell | (link_copy_select[b] ? link_data[b][10:0] : 11'd0);
      header_fields = header_fields | (header_select[b] ? header_fields_t'(read_data[b][88:0]) : '0);
      header_link   = header_link | (header_select[b] ? link_data[b] : 21'd0);
      walk_data     = walk_data | (walk_select[b] ? read_data[b] : 256'd0);
      walk_next     = walk_next | (walk_select[b] ? link_data[b][10:0] : 11'd0);
    end
  end

  assign header_tag   = header_fields.tag;
  assign header_first = header_fields.first;
  assign header_beats = header_fields.beats;
  assign header_empty = header_fields.empty;

endmodule
