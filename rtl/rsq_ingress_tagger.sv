// Ingress tagger: keys every packet from cls, stamps its sequence number and epoch,
// and steers it whole to ae (flow-table hit) or sw (miss). A beat enters p1 with the
// CRC of its tag already reduced to the 12-bit key. A first beat moves on to p2 only
// if its state RAM was not read in the cycle before, and reads its count as it moves.
// The count arrives while the beat sits in p2 and is kept there if the output stalls.

module rsq_ingress_tagger (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         epoch,
  input  logic               init_start,
  output logic               init_done,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [255:0]       in_data,
  input  logic               in_sop,
  input  logic               in_eop,
  input  logic [4:0]         in_empty,
  input  logic [127:0]       in_tag,
  output logic               ae_valid,
  input  logic               ae_ready,
  output logic [255:0]       ae_data,
  output logic               ae_sop,
  output logic               ae_eop,
  output logic [4:0]         ae_empty,
  output logic [63:0]        ae_tag,
  output logic               sw_valid,
  input  logic               sw_ready,
  output logic [255:0]       sw_data,
  output logic               sw_sop,
  output logic               sw_eop,
  output logic [4:0]         sw_empty,
  output logic [63:0]        sw_tag,
  input  rsq_pkg::bist_bus_t bist,
  output logic [1:0]         bist_fail
);

  logic [15:0]  crc;
  logic         route;

  logic         p1_valid;
  logic [255:0] p1_data;
  logic         p1_sop;
  logic         p1_eop;
  logic [4:0]   p1_empty;
  logic [11:0]  p1_key;
  logic [31:0]  p1_meta;
  logic         p1_hit;

  logic         p2_valid;
  logic [255:0] p2_data;
  logic         p2_sop;
  logic         p2_eop;
  logic [4:0]   p2_empty;
  logic [11:0]  p2_key;
  logic [31:0]  p2_meta;
  logic         p2_hit;
  logic         p2_count_new;
  logic [9:0]   p2_count;

  logic         accept;
  logic         p1_move;
  logic         p2_move;
  logic         lookup;
  logic [1:0]   memory_busy;
  logic [9:0]   lookup_count;
  logic [9:0]   sequence_number;
  logic [63:0]  tag;
  logic         p1_clk;
  logic         p2_clk;

  // key of the arriving first beat
  rsq_crc16 u_crc (
    .tuple (in_tag[103:0]),
    .crc   (crc)
  );

  // pipeline control
  assign p2_move  = p2_valid & (p2_hit ? ae_ready : sw_ready);
  assign p1_move  = p1_valid & (~p2_valid | p2_move) & (~p1_sop | (init_done & ~memory_busy[p1_key[11]]));
  assign lookup   = p1_move & p1_sop;
  assign in_ready = init_done & (~p1_valid | p1_move);
  assign accept   = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid     <= 1'b0;
      p2_valid     <= 1'b0;
      p2_count_new <= 1'b0;
      route        <= 1'b0;
    end else begin
      p1_valid     <= accept | (p1_valid & ~p1_move);
      p2_valid     <= p1_move | (p2_valid & ~p2_move);
      p2_count_new <= lookup;
      if (accept & in_sop)
        route <= in_tag[104];
    end
  end

  // p1 and p2 beat registers
  rsq_clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_data  <= in_data;
    p1_sop   <= in_sop;
    p1_eop   <= in_eop;
    p1_empty <= in_empty;
    p1_key   <= crc[11:0];
    p1_meta  <= in_tag[127:96];
    p1_hit   <= in_sop ? in_tag[104] : route;
  end

  rsq_clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (p1_move),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_data  <= p1_data;
    p2_sop   <= p1_sop;
    p2_eop   <= p1_eop;
    p2_empty <= p1_empty;
    p2_key   <= p1_key;
    p2_meta  <= p1_meta;
    p2_hit   <= p1_hit;
  end

  // count arrives the cycle after the lookup
  always_ff @(posedge clk) begin
    if (p2_count_new)
      p2_count <= lookup_count;
  end

  assign sequence_number = p2_count_new ? lookup_count : p2_count;

  // key state
  rsq_ingress_state u_state (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .init_start   (init_start),
    .init_done    (init_done),
    .memory_busy  (memory_busy),
    .lookup_valid (lookup),
    .lookup_key   (p1_key),
    .lookup_count (lookup_count),
    .bist         (bist),
    .bist_fail    (bist_fail)
  );

  // outputs
  assign tag = {p2_meta, 8'd0, epoch, sequence_number, p2_key};

  assign ae_valid = p2_valid & p2_hit;
  assign ae_data  = p2_data;
  assign ae_sop   = p2_sop;
  assign ae_eop   = p2_eop;
  assign ae_empty = p2_empty;
  assign ae_tag   = tag;

  assign sw_valid = p2_valid & ~p2_hit;
  assign sw_data  = p2_data;
  assign sw_sop   = p2_sop;
  assign sw_eop   = p2_eop;
  assign sw_empty = p2_empty;
  assign sw_tag   = tag;

endmodule
