// Next-expected state: 4096 keys of 16 bits in four 256x64 macros, with a word
// write buffer. Bank is key[1:0], word key[9:2] and lane key[11:10]. A write goes
// into the buffer and drains into its bank in any cycle that the decision pipeline
// is not reading that bank. Reads are forwarded from the buffer and from the write
// of the cycle itself, so the word seen one cycle later is always the newest.

module rsq_next_expected #(
  parameter int BUFFER = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic               init_start,
  output logic               init_done,

  input  logic               read,
  input  logic [11:0]        read_key,
  output logic [63:0]        read_word,

  input  logic               write,
  input  logic [1:0]         write_bank,
  input  logic [7:0]         write_word,
  input  logic [63:0]        write_data,
  output logic [4:0]         buffer_count,

  input  rsq_pkg::bist_bus_t bist,
  output logic [3:0]         bist_fail
);

  // write buffer
  logic [BUFFER-1:0]       entry_valid;
  logic [BUFFER-1:0][1:0]  entry_bank;
  logic [BUFFER-1:0][7:0]  entry_word;
  logic [BUFFER-1:0][63:0] entry_data;

  // init walk
  logic       init_busy;
  logic [7:0] init_index;

  // read path
  logic [1:0]       read_bank;
  logic [7:0]       read_address;
  logic             forward_hit;
  logic [63:0]      forward_data;
  logic             forward_hit_q;
  logic [63:0]      forward_data_q;
  logic [1:0]       read_bank_q;
  logic [7:0]       read_address_q;
  logic [3:0][63:0] macro_rd;

  // drain and update
  logic [3:0]              drain;
  logic [3:0][3:0]         drain_index;
  logic [3:0][7:0]         drain_word;
  logic [3:0][63:0]        drain_data;
  logic [BUFFER-1:0]       drained;
  logic                    match;
  logic [3:0]              match_index;
  logic                    free_found;
  logic [3:0]              free_index;
  logic [3:0]              macro_ce;
  logic [3:0]              macro_we;
  logic [3:0][7:0]         macro_addr;
  logic [3:0][63:0]        macro_wd;

  assign read_bank    = read_key[1:0];
  assign read_address = read_key[9:2];

  // forward from the buffer, or from this cycle's write, which is newer
  always_comb begin
    forward_hit  = 1'b0;
    forward_data = '0;
    for (int i = 0; i < BUFFER; i++) begin
      if (entry_valid[i] && entry_bank[i] == read_bank && entry_word[i] == read_address) begin
        forward_hit  = 1'b1;
        forward_data = entry_data[i];
      end
    end
    if (write && write_bank == read_bank && write_word == read_address) begin
      forward_hit  = 1'b1;
      forward_data = write_data;
    end
  end

  always_ff @(posedge clk) begin
    forward_hit_q  <= forward_hit;
    forward_data_q <= forward_data;
    read_bank_q    <= read_bank;
    read_address_q <= read_address;
  end

  // The write of this cycle belongs to the event just before the one being
  // decided, so it is checked again here.
  always_comb begin
    if (write && write_bank == read_bank_q && write_word == read_address_q)
      read_word = write_data;
    else if (forward_hit_q)
      read_word = forward_data_q;
    else
      read_word = macro_rd[read_bank_q];
  end

  // one buffered word to each bank that is not being read
  always_comb begin
    drain       = '0;
    drain_index = '0;
    drain_word  = '0;
    drain_data  = '0;
    drained     = '0;
    for (int b = 0; b < 4; b++) begin
      for (int i = BUFFER - 1; i >= 0; i--) begin
        if (entry_valid[i] && entry_bank[i] == b[1:0]) begin
          drain[b]       = 1'b1;
          drain_index[b] = 4'(i);
          drain_word[b]  = entry_word[i];
          drain_data[b]  = entry_data[i];
        end
      end
      if (init_busy || (read && read_bank == b[1:0]))
        drain[b] = 1'b0;
      if (drain[b])
        drained[drain_index[b]] = 1'b1;
    end
  end

  always_comb begin
    match       = 1'b0;
    match_index = 4'd0;
    free_found  = 1'b0;
    free_index  = 4'd0;
    for (int i = BUFFER - 1; i >= 0; i--) begin
      if (entry_valid[i] && entry_bank[i] == write_bank && entry_word[i] == write_word) begin
        match       = 1'b1;
        match_index = 4'(i);
      end
      if (!entry_valid[i]) begin
        free_found = 1'b1;
        free_index = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush || init_start) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < BUFFER; i++) begin
        if (drained[i])
          entry_valid[i] <= 1'b0;
      end
      if (write && match)
        entry_valid[match_index] <= 1'b1;
      else if (write && free_found)
        entry_valid[free_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write && match) begin
      entry_data[match_index] <= write_data;
    end else if (write && free_found) begin
      entry_bank[free_index] <= write_bank;
      entry_word[free_index] <= write_word;
      entry_data[free_index] <= write_data;
    end
  end

  always_comb begin
    buffer_count = '0;
    for (int i = 0; i < BUFFER; i++)
      buffer_count = buffer_count + {4'd0, entry_valid[i]};
  end

  // init walk: every word to zero
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      init_busy  <= 1'b0;
      init_done  <= 1'b0;
      init_index <= 8'd0;
    end else if (init_start) begin
      init_busy  <= 1'b1;
      init_done  <= 1'b0;
      init_index <= 8'd0;
    end else if (init_busy) begin
      init_index <= init_index + 8'd1;
      if (init_index == 8'd255) begin
        init_busy <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // macros
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (init_busy) begin
        macro_ce[b]   = 1'b1;
        macro_we[b]   = 1'b1;
        macro_addr[b] = init_index;
        macro_wd[b]   = '0;
      end else if (read && read_bank == b[1:0]) begin
        macro_ce[b]   = 1'b1;
        macro_we[b]   = 1'b0;
        macro_addr[b] = read_address;
        macro_wd[b]   = drain_data[b];
      end else begin
        macro_ce[b]   = drain[b];
        macro_we[b]   = drain[b];
        macro_addr[b] = drain_word[b];
        macro_wd[b]   = drain_data[b];
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    rsq_sram_256x64 u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .ce        (macro_ce[b]),
      .we        (macro_we[b]),
      .addr      (macro_addr[b]),
      .wd        (macro_wd[b]),
      .rd        (macro_rd[b]),
      .bist      (bist),
      .bist_fail (bist_fail[b])
    );
  end

endmodule
