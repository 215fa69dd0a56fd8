// Next-sequence counts of the ingress, one 16-bit lane per key in two 256x128 RAMs.
// A lookup reads the key's word, and in the next cycle the count comes out and the
// word with that lane stepped goes into a two-entry write buffer of its RAM, which
// forwards to later lookups and drains while the RAM is not read. The caller never
// reads one RAM in two consecutive cycles (memory_busy), which leaves a drain cycle
// and so a free entry for every update. It also keeps that RAM's entries unchanged
// until the update, so the buffer match is found in the lookup cycle.

module rsq_ingress_state (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               init_start,
  output logic               init_done,
  output logic [1:0]         memory_busy,
  input  logic               lookup_valid,
  input  logic [11:0]        lookup_key,
  output logic [9:0]         lookup_count,
  input  rsq_pkg::bist_bus_t bist,
  output logic [1:0]         bist_fail
);

  logic                     walking;
  logic [7:0]               walk_addr;

  logic                     update;
  logic [11:0]              update_key;
  logic                     update_memory;
  logic [7:0]               update_word;
  logic [1:0]               update_target;
  logic [5:0]               update_source;
  logic [7:0]               update_lane_select;
  logic [1:0]               lookup_hit;
  logic [1:0]               lookup_target;
  logic [5:0]               lookup_source;
  logic [127:0]             update_base;
  logic [127:0]             update_next;
  logic [9:0]               count;

  logic [1:0][1:0]          entry_valid;
  logic [1:0][1:0][7:0]     entry_word;
  logic [1:0][1:0][127:0]   entry_data;
  logic [1:0][1:0]          entry_load;
  logic [1:0][1:0]          entry_drain;

  logic [1:0]               read_now;
  logic [1:0]               drain;
  logic [1:0]               drain_entry;
  logic [1:0][127:0]        read_data;

  // clear walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking   <= 1'b0;
      walk_addr <= 8'd0;
      init_done <= 1'b0;
    end else if (init_start) begin
      walking   <= 1'b1;
      walk_addr <= 8'd0;
      init_done <= 1'b0;
    end else if (walking) begin
      walk_addr <= walk_addr + 8'd1;
      if (walk_addr == 8'd255) begin
        walking   <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // buffer match, free entry and word source, in the lookup cycle
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      lookup_hit[e] = entry_valid[lookup_key[11]][e] & (entry_word[lookup_key[11]][e] == lookup_key[10:3]);
    end
    if (|lookup_hit)
      lookup_target = lookup_hit;
    else if (!entry_valid[lookup_key[11]][0])
      lookup_target = 2'b01;
    else
      lookup_target = 2'b10;
  end

  // one-hot source: entries 0 to 3 (RAM * 2 + entry), then RAMs 0 and 1
  always_comb begin
    lookup_source = 6'd0;
    if (lookup_hit[0])
      lookup_source[{1'b0, lookup_key[11], 1'b0}] = 1'b1;
    else if (lookup_hit[1])
      lookup_source[{1'b0, lookup_key[11], 1'b1}] = 1'b1;
    else
      lookup_source[4 + lookup_key[11]] = 1'b1;
  end

  // lookup in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update      <= 1'b0;
      memory_busy <= 2'b00;
    end else begin
      update      <= lookup_valid;
      memory_busy <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      update_key         <= lookup_key;
      update_target      <= lookup_target;
      update_source      <= lookup_source;
      update_lane_select <= 8'd1 << lookup_key[2:0];
    end
  end

  assign update_memory = update_key[11];
  assign update_word   = update_key[10:3];

  // The RAM data arrives late in the cycle, so the word source and the lane are
  // decoded into one-hot registers ahead of it and each mux is a flat AND-OR.
  always_comb begin
    update_base = 128'd0;
    for (int m = 0; m < 2; m++) begin
      for (int e = 0; e < 2; e++) begin
        update_base = update_base | (update_source[2 * m + e] ? entry_data[m][e] : 128'd0);
      end
      update_base = update_base | (update_source[4 + m] ? read_data[m] : 128'd0);
    end
  end

  // count and stepped word, upper lane bits zero
  always_comb begin
    count = 10'd0;
    for (int l = 0; l < 8; l++) begin
      count = count | (update_lane_select[l] ? update_base[l * 16 +: 10] : 10'd0);
    end
    for (int l = 0; l < 8; l++) begin
      update_next[l * 16 +: 16] = update_lane_select[l] ? {6'd0, count + 10'd1} : update_base[l * 16 +: 16];
    end
  end

  assign lookup_count = count;

  for (genvar m = 0; m < 2; m++) begin : g_memory

    localparam bit SIDE = 1'(m);

    logic [7:0]   address;
    logic [127:0] write_data;

    assign read_now[m]    = lookup_valid & (lookup_key[11] == SIDE);
    assign drain[m]       = ~walking & ~read_now[m] & (|entry_valid[m]);
    assign drain_entry[m] = entry_valid[m][0] ? 1'b0 : 1'b1;

    for (genvar e = 0; e < 2; e++) begin : g_entry

      localparam bit INDEX = 1'(e);

      logic         valid;
      logic [7:0]   word;
      logic [127:0] data;
      logic         entry_clk;

      assign entry_load[m][e]  = update & (update_memory == SIDE) & update_target[e];
      assign entry_drain[m][e] = drain[m] & (drain_entry[m] == INDEX);
      assign entry_valid[m][e] = valid;
      assign entry_word[m][e]  = word;
      assign entry_data[m][e]  = data;

      // An entry updated in the cycle it drains stays valid with the newer word.
      always_ff @(posedge clk) begin
        if (!rst_n)
          valid <= 1'b0;
        else if (init_start)
          valid <= 1'b0;
        else
          valid <= entry_load[m][e] | (valid & ~entry_drain[m][e]);
      end

      always_ff @(posedge clk) begin
        if (entry_load[m][e])
          word <= update_word;
      end

      rsq_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_load[m][e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= update_next;
      end

    end

    // walk, lookup read or drain
    always_comb begin
      if (walking)
        address = walk_addr;
      else if (read_now[m])
        address = lookup_key[10:3];
      else
        address = entry_word[m][drain_entry[m]];
    end

    assign write_data = walking ? 128'd0 : entry_data[m][drain_entry[m]];

    rsq_sram_256x128 u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .ce        (walking | read_now[m] | drain[m]),
      .we        (walking | ~read_now[m]),
      .addr      (address),
      .wd        (write_data),
      .rd        (read_data[m]),
      .bist      (bist),
      .bist_fail (bist_fail[m])
    );

  end

  // every update must find its word or a free entry
  a_entry_free : assert property (@(posedge clk) disable iff (!rst_n)
    lookup_valid |-> (|lookup_hit) | ~&entry_valid[lookup_key[11]]);

  // one RAM is never read in consecutive cycles
  a_no_back_to_back : assert property (@(posedge clk) disable iff (!rst_n)
    ~|(read_now & memory_busy));

endmodule
