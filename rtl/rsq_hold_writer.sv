// Hold-buffer writer: takes held packets from the heads of the two return streams,
// one packet at a time, and writes one beat per cycle into read-ahead free cells.
// A packet's data cells are a run from one bank's free list, so their links are
// already in place. When a release read takes the bank, or the bank runs short,
// the writer moves to another bank and queues one splice link for the run. The
// header cell is written from registers after the last beat, once the splice is
// queued, and only then is the packet complete.

module rsq_hold_writer (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                flush,

  input  logic [1:0]          head_valid,
  input  logic [1:0][255:0]   head_data,
  input  logic [1:0]          head_sop,
  input  logic [1:0]          head_eop,
  input  logic [1:0][4:0]     head_empty,
  input  logic [1:0][63:0]    head_tag,
  input  logic [1:0]          dest_valid,
  input  logic [1:0]          dest_hold,
  input  logic [1:0][10:0]    dest_header,
  input  logic [1:0][2:0]     dest_bank,
  input  logic [1:0][7:0]     dest_queue,
  input  logic [1:0][rsq_pkg::GENERATION_W-1:0] dest_generation,
  output logic [1:0]          pop,

  input  logic [7:0]          can_take,
  input  logic [7:0]          fresh,
  input  logic [7:0]          roomy,
  input  logic [7:0][7:0]     free_head,
  input  logic [1:0]          header_bank_valid,
  input  logic [1:0][2:0]     header_bank,
  input  logic [7:0]          taken_banks,
  input  logic                engine_bank_valid,
  input  logic [2:0]          engine_bank,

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

  output logic                active_valid,
  output logic [10:0]         active_header,
  output logic                pending_valid,
  output logic [10:0]         pending_header,
  output logic [2:0]          bank,
  output logic [2:0]          target,
  output logic [1:0][2:0]     next_banks,

  output logic                packet_end,
  output logic                commit_valid,
  output logic [7:0]          commit_queue,
  output logic [rsq_pkg::GENERATION_W-1:0] commit_generation,
  output logic [10:0]         commit_cells
);

  // packet in progress
  logic        active;
  logic        stream;
  logic        last_stream;
  logic [10:0] header;
  logic [7:0]  queue;
  logic [rsq_pkg::GENERATION_W-1:0] generation;
  logic [10:0] first;
  logic [7:0]  previous;
  logic [8:0]  beats;
  logic [63:0] tag;
  logic        failed;

  // header waiting to be written
  logic        pending;
  logic [10:0] pending_cell;
  logic [7:0]  pending_queue;
  logic [rsq_pkg::GENERATION_W-1:0] pending_generation;
  logic [8:0]  pending_beats;
  logic [88:0] pending_word;

  // choices of this cycle
  logic [1:0]  first_ready;
  logic        sel;
  logic        beat_ok;
  logic [10:0] job_header;
  logic        switching;
  logic [7:0]  exclude;
  logic [7:0]  eligible;
  logic [1:0][7:0] spare_choice;
  logic        pick_found;
  logic [2:0]  pick_bank;
  logic        other_found;
  logic [2:0]  other_bank;
  logic [1:0]  spare_valid;
  logic [1:0][2:0] spare_bank;
  logic        target_ok;
  logic        first_clash;
  logic        attempt;
  logic        done;
  logic [7:0]  write_cell;
  logic        start;
  logic        tag_load;
  logic        pending_load;
  logic        tag_clk;
  logic        pending_clk;
  logic [63:0] word_tag;
  logic [10:0] word_first;
  logic [8:0]  word_beats;

  // First bank of the mask after the given one, going round, as a one-hot
  // vector. Each starting bank has its own fixed search, and the starting
  // bank, which comes from a register, only picks the result.
  function automatic logic [7:0] first_after(input logic [7:0] mask, input logic [2:0] after);
    logic [7:0] result;
    result = '0;
    for (int a = 0; a < 8; a++) begin
      logic [7:0] found;
      logic       seen;
      found = '0;
      seen  = 1'b0;
      for (int i = 1; i <= 8; i++) begin
        found[(a + i) % 8] = mask[(a + i) % 8] & ~seen;
        seen = seen | mask[(a + i) % 8];
      end
      if (after == a[2:0])
        result = found;
    end
    return result;
  endfunction

  function automatic logic [2:0] bank_of(input logic [7:0] one_hot);
    return {|(one_hot & 8'hF0), |(one_hot & 8'hCC), |(one_hot & 8'hAA)};
  endfunction

  // job choice, taking the streams in turn at packet boundaries
  assign first_ready[0] = head_valid[0] & head_sop[0] & dest_valid[0] & dest_hold[0];
  assign first_ready[1] = head_valid[1] & head_sop[1] & dest_valid[1] & dest_hold[1];

  always_comb begin
    if (active)
      sel = stream;
    else if (first_ready[~last_stream])
      sel = ~last_stream;
    else
      sel = last_stream;
  end

  assign beat_ok    = active ? head_valid[stream] : first_ready[sel];
  assign job_header = active ? header : dest_header[sel];

  // bank choice: a new packet, a refused write or an empty bank moves the run
  assign switching = ~active | failed | ~can_take[bank];

  // Two banks for the next move are chosen a cycle ahead, preferably clear of
  // this packet's header, a header still to be written, the engine's last bank,
  // the current bank, the header cells waiting for the next packets and the
  // last two that E2 took, which keeps a released packet's data away from its
  // successors' headers. The second stands in when the first holds the new
  // packet's header or a waiting or just taken header cell, or has run
  // dry.
  //
  // The choice waits on the stream FIFO heads, through the packet's header and
  // the target, so it is made for each stream's head and the stream that the
  // writer serves picks one. The second bank is found after each possible
  // first one at once, since those searches start from a fixed bank.
  always_comb begin
    exclude = taken_banks;
    exclude[bank] = 1'b1;
    if (pending)
      exclude[pending_cell[10:8]] = 1'b1;
    if (engine_bank_valid)
      exclude[engine_bank] = 1'b1;
    for (int h = 0; h < 2; h++) begin
      if (header_bank_valid[h])
        exclude[header_bank[h]] = 1'b1;
    end
  end

  assign eligible = can_take & roomy;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [2:0] own_bank;
      logic [2:0] aim;
      logic [7:0] avoid;
      logic [7:0] preferred;
      logic [7:0] rest;
      logic [7:0] choice;
      logic [7:0] other;
      own_bank = active ? header[10:8] : dest_bank[s];
      if (!switching)
        aim = bank;
      else if (spare_valid[0] && can_take[spare_bank[0]] && !((spare_bank[0] == own_bank || first_clash) && spare_valid[1] && can_take[spare_bank[1]]))
        aim = spare_bank[0];
      else
        aim = spare_bank[1];
      avoid = exclude;
      avoid[own_bank] = 1'b1;
      avoid[aim] = 1'b1;
      preferred = eligible & ~avoid;
      choice = (preferred != 8'd0) ? first_after(preferred, bank) : first_after(eligible, bank);
      rest = eligible & ~(8'd1 << aim);
      other = '0;
      for (int c = 0; c < 8; c++) begin
        if (choice[c])
          other = other | first_after(rest & ~(8'd1 << c), 3'(c));
      end
      spare_choice[s] = {|other, bank_of(other), |choice, bank_of(choice)};
    end
    {other_found, other_bank, pick_found, pick_bank} = spare_choice[sel];
  end

  // A header cell refilled in the cycle the first spare was chosen was not
  // yet excluded from that choice.
  assign first_clash = taken_banks[spare_bank[0]]
                     | (header_bank_valid[0] & (header_bank[0] == spare_bank[0]))
                     | (header_bank_valid[1] & (header_bank[1] == spare_bank[0]));

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      spare_valid <= 2'b00;
    end else begin
      spare_valid <= {other_found, pick_found};
    end
    spare_bank[0] <= pick_bank;
    spare_bank[1] <= other_bank;
  end

  always_comb begin
    if (!switching) begin
      target    = bank;
      target_ok = 1'b1;
    end else if (spare_valid[0] && can_take[spare_bank[0]] && !((spare_bank[0] == job_header[10:8] || first_clash) && spare_valid[1] && can_take[spare_bank[1]])) begin
      target    = spare_bank[0];
      target_ok = 1'b1;
    end else begin
      target    = spare_bank[1];
      target_ok = spare_valid[1] & can_take[spare_bank[1]];
    end
  end

  assign write_cell = free_head[target];
  assign next_banks = spare_bank;

  // one write attempt per cycle; a release read in the bank refuses it
  assign attempt = beat_ok & target_ok & ~(head_eop[sel] & pending) & ~(active & (switching | fresh[bank]) & splice_valid);
  assign done    = attempt & data_write_done;
  assign start   = done & ~active;

  assign data_write      = attempt;
  assign data_bank       = target;
  assign data_index      = write_cell;
  assign data_write_data = head_data[sel];

  always_comb begin
    take = '0;
    take[target] = done;
    pop = '0;
    pop[sel] = done;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      active       <= 1'b0;
      stream       <= 1'b0;
      last_stream  <= 1'b0;
      failed       <= 1'b0;
      bank         <= 3'd0;
      splice_valid <= 1'b0;
      pending      <= 1'b0;
    end else begin
      failed <= attempt & ~data_write_done;

      if (done) begin
        bank <= target;
        if (head_eop[sel])
          active <= 1'b0;
        else if (start)
          active <= 1'b1;
        if (start)
          last_stream <= sel;
      end
      if (!active)
        stream <= sel;

      if (done && active && (target != bank || fresh[bank]))
        splice_valid <= 1'b1;
      else if (splice_done)
        splice_valid <= 1'b0;

      if (pending_load)
        pending <= 1'b1;
      else if (header_write_done)
        pending <= 1'b0;
    end
  end

  // The packet's fields load in every idle cycle, so that the late answer of
  // the bank reaches only the counters and flags. The splice registers load
  // while no splice waits, which is the only time one can be set.
  always_ff @(posedge clk) begin
    if (!active) begin
      header <= dest_header[sel];
      queue  <= dest_queue[sel];
      generation <= dest_generation[sel];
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
  assign tag_load = ~active & first_ready[sel];

  rsq_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_load),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag <= head_tag[sel];
  end

  // Header of the finished packet. Its register follows the current beat while
  // it is free and holds once the last beat is written.
  assign pending_load = done & head_eop[sel];
  assign word_tag     = active ? tag : head_tag[sel];
  assign word_first   = active ? first : {target, write_cell};
  assign word_beats   = active ? beats + 9'd1 : 9'd1;

  rsq_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (~pending),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_cell  <= job_header;
    pending_queue <= active ? queue : dest_queue[sel];
    pending_generation <= active ? generation : dest_generation[sel];
    pending_beats <= word_beats;
    pending_word  <= {word_first, word_beats, head_empty[sel], word_tag};
  end

  // The header goes out only after the run's splice is queued, so a release that
  // finds the header complete also finds every link of the run.
  assign header_write      = pending & ~splice_valid;
  assign header_write_cell = pending_cell;
  assign header_write_data = pending_word;

  assign packet_end   = pending_load;
  assign commit_valid = header_write_done;
  assign commit_queue = pending_queue;
  assign commit_generation = pending_generation;
  assign commit_cells = {2'd0, pending_beats} + 11'd1;

  assign active_valid   = active;
  assign active_header  = header;
  assign pending_valid  = pending;
  assign pending_header = pending_cell;

endmodule
