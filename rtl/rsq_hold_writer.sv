// Hold-buffer writer of one return stream: takes the held packets at the head of
// its stream FIFO and writes one beat per cycle into read-ahead free cells. A
// packet's data cells are a run from one bank's free list, so their links are
// already in place. When a release read or the other writer takes the bank, or
// the bank runs short, the writer moves to another bank and queues one splice
// link for the run. The header cell is written from one of two registers after
// the last beat, once the splice is queued, and only then is the packet
// complete.

module rsq_hold_writer (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                flush,

  input  logic                head_valid,
  input  logic [255:0]        head_data,
  input  logic                head_sop,
  input  logic                head_eop,
  input  logic [4:0]          head_empty,
  input  logic [63:0]         head_tag,
  input  logic                dest_valid,
  input  logic                dest_hold,
  input  logic [10:0]         dest_header,
  input  logic [2:0]          dest_bank,
  input  logic [7:0]          dest_queue,
  input  logic [rsq_pkg::GENERATION_W-1:0] dest_generation,
  output logic                pop,

  input  logic [7:0]          can_take,
  input  logic [7:0]          fresh,
  input  logic [7:0]          roomy,
  input  logic [7:0][7:0]     free_head,
  input  logic [7:0]          taken_elsewhere,
  input  logic [7:0]          other_banks,
  input  logic [2:0]          other_aim,
  input  logic [1:0]          header_bank_valid,
  input  logic [1:0][2:0]     header_bank,
  input  logic [7:0]          taken_banks,
  input  logic                engine_bank_valid,
  input  logic [2:0]          engine_bank,
  input  logic                yield_target_valid,
  input  logic [2:0]          yield_target,
  input  logic                yield_header_valid,
  input  logic [2:0]          yield_header,

  output logic                data_write,
  output logic [2:0]          data_bank,
  output logic [7:0]          data_index,
  output logic [255:0]        data_write_data,
  input  logic                data_write_done,
  output logic [7:0]          take,

  output logic                header_write,
  output logic [10:0]         header_write_cell,
  output logic [88:0]         header_write_data,
  input  logic                header_write_done,

  output logic                splice_valid,
  output logic [10:0]         splice_cell,
  output logic [20:0]         splice_data,
  input  logic                splice_done,

  output logic [1:0]          pending_valid,
  output logic [1:0][10:0]    pending_header,
  output logic                job_valid,
  output logic [2:0]          job_bank,
  output logic [2:0]          bank,
  output logic [2:0]          aim,
  output logic [2:0]          target,
  output logic [1:0][2:0]     next_banks,

  output logic                packet_end,
  output logic [7:0]          commit_queue,
  output logic [rsq_pkg::GENERATION_W-1:0] commit_generation,
  output logic [10:0]         commit_cells
);

  // packet in progress
  logic        active;
  logic [10:0] header;
  logic [7:0]  queue;
  logic [rsq_pkg::GENERATION_W-1:0] generation;
  logic [10:0] first;
  logic [7:0]  previous;
  logic [8:0]  beats;
  logic [63:0] tag;
  logic        failed;
  logic        intruded;

  // headers waiting to be written, two places used in turn
  logic [1:0]       pending;
  logic             fill;
  logic             drain;
  logic [10:0]      pending_cell [2];
  logic [7:0]       pending_queue [2];
  logic [rsq_pkg::GENERATION_W-1:0] pending_generation [2];
  logic [8:0]       pending_beats [2];
  logic [88:0]      pending_word [2];

  // choices of this cycle
  logic        first_ready;
  logic        beat_ok;
  logic [10:0] job_header;
  logic        job_known;
  logic        switching;
  logic        broken;
  logic [7:0]  clash;
  logic [7:0]  spacing;
  logic [7:0]  headers;
  logic [7:0]  preferred;
  logic [7:0]  clear;
  logic [7:0]  apart;
  logic [7:0]  eligible;
  logic        pick_found;
  logic [2:0]  pick_bank;
  logic        other_found;
  logic [2:0]  other_bank;
  logic [1:0]  spare_valid;
  logic [1:0][2:0] spare_bank;
  logic        target_ok;
  logic [1:0]  spare_ok;
  logic [1:0]  spare_refused;
  logic [1:0]  spare_near;
  logic [1:0]  spare_waiting;
  logic        use_second;
  logic        bank_near;
  logic        bank_refused;
  logic        stay;
  logic        stayed;
  logic        attempt;
  logic        done;
  logic [7:0]  write_cell;
  logic        start;
  logic        tag_load;
  logic        pending_load;
  logic        tag_clk;
  logic [1:0]  pending_clk;
  logic [63:0] word_tag;
  logic [10:0] word_first;
  logic [8:0]  word_beats;

  // Lowest bank of the mask, as a one-hot vector, through a prefix OR of three
  // levels rather than a chain.
  function automatic logic [7:0] lowest(input logic [7:0] mask);
    logic [7:0] seen;
    seen = mask;
    for (int span = 1; span < 8; span = span * 2) begin
      for (int k = 0; k < 8; k++) begin
        if ((k / span) % 2 == 1)
          seen[k] = seen[k] | seen[(k / span) * span - 1];
      end
    end
    return mask & ~{seen[6:0], 1'b0};
  endfunction

  // First bank of the mask after the given one, going round, as a one-hot
  // vector: the lowest bank above it, or else the lowest bank of all. Both
  // searches run at once, and the bank above it only picks one.
  function automatic logic [7:0] first_after(input logic [7:0] mask, input logic [2:0] after);
    logic [7:0] later;
    later = mask & ~((8'd2 << after) - 8'd1);
    return (later != 8'd0) ? lowest(later) : lowest(mask);
  endfunction

  // The same search from a fixed bank, for the second spare
  function automatic logic [7:0] first_from(input logic [7:0] mask, input int after);
    logic [7:0] window;
    logic [7:0] found;
    for (int k = 0; k < 8; k++)
      window[k] = mask[(after + 1 + k) % 8];
    found = lowest(window);
    first_from = '0;
    for (int k = 0; k < 8; k++)
      first_from[(after + 1 + k) % 8] = found[k];
  endfunction

  function automatic logic [2:0] bank_of(input logic [7:0] one_hot);
    return {|(one_hot & 8'hF0), |(one_hot & 8'hCC), |(one_hot & 8'hAA)};
  endfunction

  // next job
  assign first_ready = head_valid & head_sop & dest_valid & dest_hold;
  assign beat_ok     = active ? head_valid : first_ready;
  assign job_header  = active ? header : dest_header;

  // The stream FIFO's destination fields are not reset, so with no packet at
  // its head they hold whatever the power-up left. The bank choice ignores
  // the header bank then, which keeps it the same from every power-up state.
  assign job_known   = active | dest_valid;

  // bank choice: a new packet, a refused write or an empty bank moves the run
  assign switching = ~active | failed | ~can_take[bank];

  // The run's last link no longer leads to the bank's next free cell once the
  // list restarted or someone else took a cell there, so carrying on needs a
  // splice as well.
  assign broken = fresh[bank] | intruded;

  // Two banks for the next move are chosen a cycle ahead. A bank that would
  // refuse a write is avoided first: the banks that the two writers aim at,
  // the other writer's bank, and the banks of headers that either writer will
  // write soon. The engine's last bank, the current bank, the header cells
  // waiting for the next packets and the last two that E2 took are avoided as
  // well where a bank is left, which keeps a released packet's data away from
  // its successors' headers. The second bank stands in when the first holds
  // the new packet's header or has run dry. It is found after each possible
  // first one at once, since those searches start from a fixed bank.
  always_comb begin
    clash = other_banks;
    for (int p = 0; p < 2; p++) begin
      if (pending[p])
        clash[pending_cell[p][10:8]] = 1'b1;
    end
    headers = taken_banks;
    for (int h = 0; h < 2; h++) begin
      if (header_bank_valid[h])
        headers[header_bank[h]] = 1'b1;
    end
    spacing = headers;
    spacing[bank] = 1'b1;
    if (engine_bank_valid)
      spacing[engine_bank] = 1'b1;
    for (int h = 0; h < 2; h++) begin
      if (header_bank_valid[h])
        spacing[header_bank[h]] = 1'b1;
    end
  end

  assign eligible = can_take & roomy;

  // A writer aims at its own bank, or at its first spare when the run moves,
  // and the other writer keeps clear of that bank. The writer itself keeps
  // clear of both its spares when the run moves. Neither waits for the
  // weighing of the two spares below, which would put the whole target path
  // in front of the search.
  assign aim = switching ? spare_bank[0] : bank;

  always_comb begin
    logic [7:0] avoid;
    logic [7:0] rest;
    logic [7:0] choice;
    logic [7:0] other;
    avoid = clash;
    if (job_known)
      avoid[active ? header[10:8] : dest_bank] = 1'b1;
    avoid[aim] = 1'b1;
    if (switching)
      avoid[spare_bank[1]] = 1'b1;
    avoid[other_aim] = 1'b1;
    clear     = eligible & ~avoid;
    preferred = clear & ~spacing;
    apart     = clear & ~headers;
    rest      = eligible & ~(8'd1 << aim);
    if (preferred != 8'd0)
      choice = first_after(preferred, bank);
    else if (apart != 8'd0)
      choice = first_after(apart, bank);
    else if (clear != 8'd0)
      choice = first_after(clear, bank);
    else
      choice = first_after(eligible, bank);
    other = '0;
    for (int c = 0; c < 8; c++) begin
      logic [7:0] apart_rest;
      logic [7:0] clear_rest;
      logic [7:0] any_rest;
      apart_rest = apart & ~(8'd1 << c);
      clear_rest = clear & ~(8'd1 << c);
      any_rest   = rest & ~(8'd1 << c);
      if (choice[c])
        other = other | first_from((apart_rest != 8'd0) ? apart_rest : (clear_rest != 8'd0) ? clear_rest : any_rest, c);
    end
    {other_found, other_bank, pick_found, pick_bank} = {|other, bank_of(other), |choice, bank_of(choice)};
  end

  // A spare that holds the new packet's header, the ae writer's target or a
  // header write of this cycle would refuse the write or break the rule that a
  // header and its run lie apart. So would a spare in the other writer's banks
  // as they stand now, since the spares were chosen a cycle before, when the
  // other run could still move to its second spare. A spare that holds a
  // waiting or just taken header cell only brings a header near a run, which a
  // header cell refilled in the cycle the spares were chosen can do. A waiting
  // cell is the worse of the two, since it most often becomes the header of the
  // next packet that E2 takes, so with both spares near, one without a waiting
  // cell is preferred. The second spare stands in when it is the better one.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      spare_ok[i]      = spare_valid[i] & can_take[spare_bank[i]];
      spare_refused[i] = (job_known & (spare_bank[i] == job_header[10:8]))
                       | (yield_target_valid & (spare_bank[i] == yield_target))
                       | (header_write & (spare_bank[i] == header_write_cell[10:8]))
                       | (yield_header_valid & (spare_bank[i] == yield_header))
                       | other_banks[spare_bank[i]];
      spare_waiting[i] = (header_bank_valid[0] & (header_bank[0] == spare_bank[i]))
                       | (header_bank_valid[1] & (header_bank[1] == spare_bank[i]));
      spare_near[i]    = taken_banks[spare_bank[i]] | spare_waiting[i];
    end
  end

  assign use_second = spare_ok[1] & (~spare_ok[0] | (spare_refused[0] & ~spare_refused[1])
                                     | (spare_near[0] & ~spare_refused[0] & ~spare_refused[1] & ~spare_near[1])
                                     | (spare_waiting[0] & ~spare_refused[0] & ~spare_refused[1] & ~spare_waiting[1]));

  // A new packet stays in the writer's bank when neither spare can take it
  // clear of header cells. The refill takes no header cell from a writer's
  // bank while another bank can give one, so the run keeps apart from the
  // headers of the packets after it. A packet of two beats or more stays only
  // once in a row, because a walk through several such runs in one bank holds
  // its link port while their freed runs wait.
  assign bank_near    = taken_banks[bank]
                      | (header_bank_valid[0] & (header_bank[0] == bank))
                      | (header_bank_valid[1] & (header_bank[1] == bank));
  assign bank_refused = (job_known & (bank == job_header[10:8]))
                      | (yield_target_valid & (bank == yield_target))
                      | (header_write & (bank == header_write_cell[10:8]))
                      | (yield_header_valid & (bank == yield_header));
  assign stay = ~active & (head_eop | ~stayed) & ~failed & can_take[bank] & ~other_banks[bank] & ~bank_near & ~bank_refused
              & (~spare_ok[0] | spare_refused[0] | spare_near[0])
              & (~spare_ok[1] | spare_refused[1] | spare_near[1]);

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      spare_valid <= 2'b00;
    else
      spare_valid <= {other_found, pick_found};
    if (!rst_n)
      spare_bank <= '0;
    else
      spare_bank <= {other_bank, pick_bank};
  end

  always_comb begin
    if (!switching || stay) begin
      target    = bank;
      target_ok = 1'b1;
    end else begin
      target    = spare_bank[use_second];
      target_ok = spare_ok[use_second];
    end
  end

  assign write_cell = free_head[target];
  assign next_banks = spare_bank;

  // one write attempt per cycle; a release read in the bank refuses it
  assign attempt = beat_ok & target_ok & ~(head_eop & pending[fill]) & ~(active & (switching | broken) & splice_valid);
  assign done    = attempt & data_write_done;
  assign start   = done & ~active;

  assign data_write      = attempt;
  assign data_bank       = target;
  assign data_index      = write_cell;
  assign data_write_data = head_data;

  always_comb begin
    take = '0;
    take[target] = done;
  end

  assign pop = done;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      active       <= 1'b0;
      failed       <= 1'b0;
      stayed       <= 1'b0;
      intruded     <= 1'b0;
      bank         <= 3'd0;
      splice_valid <= 1'b0;
      pending      <= 2'b00;
      fill         <= 1'b0;
      drain        <= 1'b0;
    end else begin
      failed <= attempt & ~data_write_done;

      if (done && !active)
        stayed <= stay & ~head_eop;

      if (done)
        intruded <= 1'b0;
      else if (taken_elsewhere[bank])
        intruded <= 1'b1;

      if (done) begin
        bank <= target;
        if (head_eop)
          active <= 1'b0;
        else if (start)
          active <= 1'b1;
      end

      if (done && active && (target != bank || broken))
        splice_valid <= 1'b1;
      else if (splice_done)
        splice_valid <= 1'b0;

      for (int p = 0; p < 2; p++) begin
        if (pending_load && fill == p[0])
          pending[p] <= 1'b1;
        else if (header_write_done && drain == p[0])
          pending[p] <= 1'b0;
      end
      if (pending_load)
        fill <= ~fill;
      if (header_write_done)
        drain <= ~drain;
    end
  end

  // The packet's fields load in every idle cycle, so that the late answer of
  // the bank reaches only the counters and flags. The splice registers load
  // while no splice waits, which is the only time one can be set.
  always_ff @(posedge clk) begin
    if (!active) begin
      header <= dest_header;
      queue  <= dest_queue;
      generation <= dest_generation;
      first  <= {target, write_cell};
      beats  <= 9'd1;
    end else if (done) begin
      beats <= beats + 9'd1;
    end
    if (done)
      previous <= write_cell;
    if (active && !splice_valid) begin
      splice_cell <= {bank, previous};
      splice_data <= {10'd0, target, write_cell};
    end
  end

  // Tag of the packet in progress, loaded while its first beat waits at the
  // stream head, so the gate enable does not wait for the bank's answer.
  assign tag_load = ~active & first_ready;

  rsq_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_load),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag <= head_tag;
  end

  // Header of the finished packet. The place to fill follows the current beat
  // while it is free and holds once the last beat is written. A second place
  // lets the next last beat go in while the header before still waits for the
  // shared header write, which both writers need every other cycle with
  // two-beat packets.
  assign pending_load = done & head_eop;
  assign word_tag     = active ? tag : head_tag;
  assign word_first   = active ? first : {target, write_cell};
  assign word_beats   = active ? beats + 9'd1 : 9'd1;

  for (genvar p = 0; p < 2; p++) begin : g_pending
    rsq_clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (~pending[p] & (fill == p[0])),
      .test_enable (scan_en),
      .gated_clk   (pending_clk[p])
    );

    logic [10:0] header_cell;
    logic [7:0]  cell_queue;
    logic [rsq_pkg::GENERATION_W-1:0] cell_generation;
    logic [8:0]  cell_beats;
    logic [88:0] word;

    always_ff @(posedge pending_clk[p]) begin
      header_cell     <= job_header;
      cell_queue      <= active ? queue : dest_queue;
      cell_generation <= active ? generation : dest_generation;
      cell_beats      <= word_beats;
      word            <= {word_first, word_beats, head_empty, word_tag};
    end

    assign pending_cell[p]       = header_cell;
    assign pending_queue[p]      = cell_queue;
    assign pending_generation[p] = cell_generation;
    assign pending_beats[p]      = cell_beats;
    assign pending_word[p]       = word;
  end

  // The header goes out only after the run's splice is queued, so a release that
  // finds the header complete also finds every link of the run.
  assign header_write      = pending[drain] & ~splice_valid;
  assign header_write_cell = pending_cell[drain];
  assign header_write_data = pending_word[drain];

  assign packet_end        = pending_load;
  assign commit_queue      = pending_queue[drain];
  assign commit_generation = pending_generation[drain];
  assign commit_cells      = {2'd0, pending_beats[drain]} + 11'd1;

  assign pending_valid  = pending;
  assign pending_header = {pending_cell[1], pending_cell[0]};
  assign job_valid      = active | first_ready;
  assign job_bank       = active ? header[10:8] : dest_bank;

endmodule
