// Egress: return-stream FIFOs, key pipeline, hold buffer, release engine and merge

module rsq_egress #(
  parameter int HOLD_QUEUES = 128
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     mbist_mode,
  input  logic                     init_start,
  output logic                     next_expected_init_done,
  output logic                     hold_buffer_init_done,
  input  logic                     ports_enable,

  input  logic [1:0]               epoch,
  input  logic [15:0]              tick_div,
  input  logic [11:0]              timeout_ticks,
  input  logic [10:0]              queue_limit,

  input  logic                     ae_valid,
  output logic                     ae_ready,
  input  logic [255:0]             ae_data,
  input  logic                     ae_sop,
  input  logic                     ae_eop,
  input  logic [4:0]               ae_empty,
  input  logic [63:0]              ae_tag,

  input  logic                     sw_valid,
  output logic                     sw_ready,
  input  logic [255:0]             sw_data,
  input  logic                     sw_sop,
  input  logic                     sw_eop,
  input  logic [4:0]               sw_empty,
  input  logic [63:0]              sw_tag,

  output logic                     tm_valid,
  input  logic                     tm_ready,
  output logic [255:0]             tm_data,
  output logic                     tm_sop,
  output logic                     tm_eop,
  output logic [4:0]               tm_empty,
  output logic [63:0]              tm_tag,
  output logic                     tm_packet,
  output logic                     tm_late,

  output logic                     held_packet,
  output logic                     timeout_event,
  output logic                     overflow_event,
  output logic [7:0]               active_queues,
  output logic [11:0]              free_cells,

  input  rsq_pkg::bist_bus_t       bist_expected,
  output logic [3:0]               bist_expected_fail,
  input  rsq_pkg::bist_bus_t [7:0] bist_bank,
  output logic [7:0][4:0]          bist_bank_fail
);

  // return streams, index 0 ae_rx and 1 sw_rx
  logic [1:0]         in_valid;
  logic [1:0]         in_ready;
  logic [1:0][255:0]  in_data;
  logic [1:0]         in_sop;
  logic [1:0]         in_eop;
  logic [1:0][4:0]    in_empty;
  logic [1:0][63:0]   in_tag;
  logic [1:0]         take_first;
  logic [1:0]         stream_space;
  logic [1:0]         dest_push;
  logic               dest_push_hold;
  logic [10:0]        dest_push_header;
  logic [7:0]         dest_push_queue;
  logic [rsq_pkg::GENERATION_W-1:0] dest_push_generation;
  logic [1:0]         head_valid;
  logic [1:0][255:0]  head_data;
  logic [1:0]         head_sop;
  logic [1:0]         head_eop;
  logic [1:0][4:0]    head_empty;
  logic [1:0][63:0]   head_tag;
  logic [1:0]         dest_valid;
  logic [1:0]         dest_hold;
  logic [1:0][10:0]   dest_header;
  logic [1:0][2:0]    dest_bank;
  logic [1:0][7:0]    dest_queue;
  logic [1:0][rsq_pkg::GENERATION_W-1:0] dest_generation;
  logic [1:0]         merge_pop;
  logic [1:0]         writer_pop;
  logic [1:0][4:0]    busy_valid;
  logic [1:0][4:0][10:0] busy_cell;

  // tickets
  logic               ticket_first_valid;
  logic [1:0]         ticket_first_kind;
  logic               ticket_first_late;
  logic               ticket_second_valid;
  logic [1:0]         ticket_second_kind;
  logic               ticket_second_late;
  logic [4:0]         ticket_count;

  // jobs
  logic               job_valid;
  logic               job_drain;
  logic [7:0]         job_queue;
  logic [rsq_pkg::GENERATION_W-1:0] job_generation;
  logic [10:0]        job_header;
  logic [9:0]         job_base;
  logic [1:0]         job_chain_valid;
  logic [1:0][10:0]   job_chain_head;
  logic [1:0][9:0]    job_chain_seq;
  logic [1:0][10:0]   job_chain_tail;
  logic               early_request;
  logic [10:0]        early_cell;
  logic               fast_read;
  logic [10:0]        fast_cell;
  logic [3:0]         job_count;

  // hold buffer
  logic               link_read;
  logic               link_yield;
  logic               link_refused;
  logic [10:0]        link_read_cell;
  logic [20:0]        link_result;
  logic [10:0]        link_copy_cell;
  logic               append;
  logic [10:0]        append_cell;
  logic [20:0]        append_data;
  logic               header_take;
  logic [10:0]        header_take_cell;
  logic [10:0]        header_candidate;
  logic               header_ok;
  logic [11:0]        usable_cells;
  logic [1:0]         packet_end;
  logic               commit_valid;
  logic [7:0]         commit_queue;
  logic [rsq_pkg::GENERATION_W-1:0] commit_generation;
  logic [10:0]        commit_cells;
  logic [3:0]         pending_valid;
  logic [3:0][10:0]   pending_header;
  logic               header_request;
  logic               drain_request;
  logic [10:0]        header_cell;
  logic [10:0]        drain_cell;
  logic [63:0]        header_tag;
  logic [10:0]        header_first;
  logic [8:0]         header_beats;
  logic [4:0]         header_empty;
  logic [20:0]        header_link;
  logic               walk_request;
  logic               walk_link;
  logic               walk_read;
  logic [10:0]        walk_cell;
  logic [255:0]       walk_data;
  logic [10:0]        walk_next;
  logic [7:0]         forced;
  logic               free_valid;
  logic [2:0]         free_bank;
  logic [7:0]         free_start;
  logic [7:0]         free_last;
  logic [8:0]         free_length;
  logic               free_ready;
  logic               free_next_valid;
  logic [2:0]         free_next_bank;
  logic [7:0]         free_next_start;
  logic [7:0]         free_next_last;
  logic [8:0]         free_next_length;
  logic               free_next_ready;

  // engine to merge
  logic               release_valid;
  logic [7:0]         release_queue;
  logic [rsq_pkg::GENERATION_W-1:0] release_generation;
  logic [10:0]        release_cells;
  logic               beat_valid;
  logic               beat_sop;
  logic               beat_eop;
  logic [4:0]         beat_empty;
  logic [63:0]        beat_tag;
  logic               beat_end;
  logic               grant;
  logic               room;

  // mbist_mode comes synchronized and ports_enable only opens after a clear, so
  // one flop each keeps them off the decision paths
  logic flush;
  logic enable;

  always_ff @(posedge clk) begin
    flush  <= mbist_mode;
    enable <= ports_enable;
  end

  // glue
  assign in_valid = {sw_valid, ae_valid};
  assign in_data  = {sw_data, ae_data};
  assign in_sop   = {sw_sop, ae_sop};
  assign in_eop   = {sw_eop, ae_eop};
  assign in_empty = {sw_empty, ae_empty};
  assign in_tag   = {sw_tag, ae_tag};
  assign ae_ready = in_ready[0];
  assign sw_ready = in_ready[1];

  for (genvar s = 0; s < 2; s++) begin : g_stream
    rsq_egress_stream_fifo u_fifo (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .flush            (flush),
      .in_valid         (in_valid[s]),
      .in_ready         (in_ready[s]),
      .in_data          (in_data[s]),
      .in_sop           (in_sop[s]),
      .in_eop           (in_eop[s]),
      .in_empty         (in_empty[s]),
      .in_tag           (in_tag[s]),
      .take_first       (take_first[s]),
      .space            (stream_space[s]),
      .dest_push        (dest_push[s]),
      .dest_push_hold   (dest_push_hold),
      .dest_push_header (dest_push_header),
      .dest_push_queue  (dest_push_queue),
      .dest_push_generation (dest_push_generation),
      .head_valid       (head_valid[s]),
      .head_data        (head_data[s]),
      .head_sop         (head_sop[s]),
      .head_eop         (head_eop[s]),
      .head_empty       (head_empty[s]),
      .head_tag         (head_tag[s]),
      .dest_valid       (dest_valid[s]),
      .dest_hold        (dest_hold[s]),
      .dest_header      (dest_header[s]),
      .dest_bank        (dest_bank[s]),
      .dest_queue       (dest_queue[s]),
      .dest_generation  (dest_generation[s]),
      .pop              (merge_pop[s] | writer_pop[s]),
      .busy_valid       (busy_valid[s]),
      .busy_cell        (busy_cell[s])
    );
  end

  rsq_egress_key_pipeline #(
    .HOLD_QUEUES (HOLD_QUEUES)
  ) u_key_pipeline (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .flush               (flush),
    .init_start          (init_start),
    .init_done           (next_expected_init_done),
    .epoch               (epoch),
    .tick_div            (tick_div),
    .timeout_ticks       (timeout_ticks),
    .queue_limit         (queue_limit),
    .ports_enable        (enable),
    .first_valid         (in_valid & in_sop),
    .first_tag           (in_tag),
    .stream_space        (stream_space),
    .take_first          (take_first),
    .dest_push           (dest_push),
    .dest_hold           (dest_push_hold),
    .dest_header         (dest_push_header),
    .dest_queue          (dest_push_queue),
    .dest_generation     (dest_push_generation),
    .ticket_first_valid  (ticket_first_valid),
    .ticket_first_kind   (ticket_first_kind),
    .ticket_first_late   (ticket_first_late),
    .ticket_second_valid (ticket_second_valid),
    .ticket_second_kind  (ticket_second_kind),
    .ticket_second_late  (ticket_second_late),
    .ticket_count        (ticket_count),
    .job_valid           (job_valid),
    .job_drain           (job_drain),
    .job_queue           (job_queue),
    .job_generation      (job_generation),
    .job_header          (job_header),
    .job_base            (job_base),
    .job_chain_valid     (job_chain_valid),
    .job_chain_head      (job_chain_head),
    .job_chain_seq       (job_chain_seq),
    .job_chain_tail      (job_chain_tail),
    .job_count           (job_count),
    .early_request       (early_request),
    .early_cell          (early_cell),
    .link_read           (link_read),
    .link_read_cell      (link_read_cell),
    .link_yield          (link_yield),
    .link_refused        (link_refused),
    .fast_read           (fast_read),
    .fast_cell           (fast_cell),
    .link_result         (link_result),
    .link_copy_cell      (link_copy_cell),
    .walk_request        (walk_request),
    .walk_link           (walk_link),
    .drain_request       (drain_request),
    .forced              (forced),
    .append              (append),
    .append_cell         (append_cell),
    .append_data         (append_data),
    .header_take         (header_take),
    .header_take_cell    (header_take_cell),
    .header_candidate    (header_candidate),
    .header_ok           (header_ok),
    .free_cells          (usable_cells),
    .busy_valid          ({pending_valid, busy_valid[1], busy_valid[0]}),
    .busy_cell           ({pending_header, busy_cell[1], busy_cell[0]}),
    .packet_end          (packet_end),
    .commit_valid        (commit_valid),
    .commit_queue        (commit_queue),
    .commit_generation   (commit_generation),
    .commit_cells        (commit_cells),
    .release_valid       (release_valid),
    .release_queue       (release_queue),
    .release_generation  (release_generation),
    .release_cells       (release_cells),
    .held_packet         (held_packet),
    .timeout_event       (timeout_event),
    .overflow_event      (overflow_event),
    .active_queues       (active_queues),
    .bist                (bist_expected),
    .bist_fail           (bist_expected_fail)
  );

  rsq_hold_buffer u_hold_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .flush            (flush),
    .init_start       (init_start),
    .init_done        (hold_buffer_init_done),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_sop         (head_sop),
    .head_eop         (head_eop),
    .head_empty       (head_empty),
    .head_tag         (head_tag),
    .dest_valid       (dest_valid),
    .dest_hold        (dest_hold),
    .dest_header      (dest_header),
    .dest_bank        (dest_bank),
    .dest_queue       (dest_queue),
    .dest_generation  (dest_generation),
    .pop              (writer_pop),
    .link_read        (link_read),
    .link_read_cell   (link_read_cell),
    .link_yield       (link_yield),
    .link_refused     (link_refused),
    .fast_read        (fast_read),
    .fast_cell        (fast_cell),
    .link_result      (link_result),
    .link_copy_cell   (link_copy_cell),
    .append           (append),
    .append_cell      (append_cell),
    .append_data      (append_data),
    .header_take      (header_take),
    .header_take_cell (header_take_cell),
    .header_candidate (header_candidate),
    .header_ok        (header_ok),
    .free_cells       (free_cells),
    .usable_cells     (usable_cells),
    .packet_end       (packet_end),
    .commit_valid     (commit_valid),
    .commit_queue     (commit_queue),
    .commit_generation (commit_generation),
    .commit_cells     (commit_cells),
    .pending_valid    (pending_valid),
    .pending_header   (pending_header),
    .header_request   (header_request),
    .drain_request    (drain_request),
    .header_cell      (header_cell),
    .drain_cell       (drain_cell),
    .header_tag       (header_tag),
    .header_first     (header_first),
    .header_beats     (header_beats),
    .header_empty     (header_empty),
    .header_link      (header_link),
    .walk_request     (walk_request),
    .walk_link        (walk_link),
    .walk_read        (walk_read),
    .walk_cell        (walk_cell),
    .walk_data        (walk_data),
    .walk_next        (walk_next),
    .forced           (forced),
    .free_valid       (free_valid),
    .free_bank        (free_bank),
    .free_start       (free_start),
    .free_last        (free_last),
    .free_length      (free_length),
    .free_ready       (free_ready),
    .free_next_valid  (free_next_valid),
    .free_next_bank   (free_next_bank),
    .free_next_start  (free_next_start),
    .free_next_last   (free_next_last),
    .free_next_length (free_next_length),
    .free_next_ready  (free_next_ready),
    .bist             (bist_bank),
    .bist_fail        (bist_bank_fail)
  );

  rsq_release_engine u_release_engine (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .flush           (flush),
    .job_valid       (job_valid),
    .job_drain       (job_drain),
    .job_queue       (job_queue),
    .job_generation  (job_generation),
    .job_header      (job_header),
    .job_base        (job_base),
    .job_chain_valid (job_chain_valid),
    .job_chain_head  (job_chain_head),
    .job_chain_seq   (job_chain_seq),
    .job_chain_tail  (job_chain_tail),
    .job_count       (job_count),
    .early_request   (early_request),
    .early_cell      (early_cell),
    .link_read       (link_read),
    .link_read_bank  (link_read_cell[10:8]),
    .link_yield      (link_yield),
    .forced          (forced),
    .busy_valid      ({pending_valid, busy_valid[1], busy_valid[0]}),
    .busy_cell       ({pending_header, busy_cell[1], busy_cell[0]}),
    .grant           (grant),
    .room            (room),
    .header_request  (header_request),
    .drain_request   (drain_request),
    .header_cell     (header_cell),
    .drain_cell      (drain_cell),
    .header_tag      (header_tag),
    .header_first    (header_first),
    .header_beats    (header_beats),
    .header_empty    (header_empty),
    .header_link     (header_link),
    .walk_request    (walk_request),
    .walk_link       (walk_link),
    .walk_read       (walk_read),
    .walk_cell       (walk_cell),
    .walk_next       (walk_next),
    .free_valid      (free_valid),
    .free_bank       (free_bank),
    .free_start      (free_start),
    .free_last       (free_last),
    .free_length     (free_length),
    .free_ready      (free_ready),
    .free_next_valid (free_next_valid),
    .free_next_bank  (free_next_bank),
    .free_next_start (free_next_start),
    .free_next_last  (free_next_last),
    .free_next_length(free_next_length),
    .free_next_ready (free_next_ready),
    .beat_valid      (beat_valid),
    .beat_sop        (beat_sop),
    .beat_eop        (beat_eop),
    .beat_empty      (beat_empty),
    .beat_tag        (beat_tag),
    .beat_end        (beat_end),
    .release_valid   (release_valid),
    .release_queue   (release_queue),
    .release_generation (release_generation),
    .release_cells   (release_cells)
  );

  rsq_egress_merge u_merge (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .flush               (flush),
    .ticket_first_valid  (ticket_first_valid),
    .ticket_first_kind   (ticket_first_kind),
    .ticket_first_late   (ticket_first_late),
    .ticket_second_valid (ticket_second_valid),
    .ticket_second_kind  (ticket_second_kind),
    .ticket_second_late  (ticket_second_late),
    .ticket_count        (ticket_count),
    .head_valid          (head_valid),
    .head_data           (head_data),
    .head_sop            (head_sop),
    .head_eop            (head_eop),
    .head_empty          (head_empty),
    .head_tag            (head_tag),
    .dest_valid          (dest_valid),
    .dest_hold           (dest_hold),
    .pop                 (merge_pop),
    .beat_valid          (beat_valid),
    .beat_sop            (beat_sop),
    .beat_eop            (beat_eop),
    .beat_empty          (beat_empty),
    .beat_tag            (beat_tag),
    .beat_end            (beat_end),
    .beat_data           (walk_data),
    .grant               (grant),
    .room                (room),
    .tm_valid            (tm_valid),
    .tm_ready            (tm_ready),
    .tm_data             (tm_data),
    .tm_sop              (tm_sop),
    .tm_eop              (tm_eop),
    .tm_empty            (tm_empty),
    .tm_tag              (tm_tag),
    .sent_packet         (tm_packet),
    .sent_late           (tm_late)
  );

endmodule
