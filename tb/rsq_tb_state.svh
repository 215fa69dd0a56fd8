// Constants, types and run state of the testbench

  // Run state and packet records

  localparam int AE = 0;
  localparam int SW = 1;
  localparam int CLS = 2;
  localparam int TM = 2;

  localparam int CELLS = 2048;
  localparam int BIG_CELLS = 289;
  // cells the reserve test leaves out, which a writer may not reach
  localparam int UNREACHED_CELLS = 14;
  localparam int MAX_BEATS = 288;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // Packet states
  localparam int QUEUED = 0;
  localparam int INSIDE = 1;
  localparam int DONE = 2;
  localparam int DROPPED = 3;

  string       test_name = "order";
  string       then_name = "";
  int unsigned seed = 1;
  real         period_ns = 0.952;
  longint      cycle = 0;
  longint      ctl_cycle = 0;
  longint      cycle_limit = 400000;
  int          errors = 0;
  bit          checking = 1'b0;

  // A packet offered on ae_rx or sw_rx, by packet id. The id also sits in tag
  // bits [63:41] (the classifier's metadata), so that tm names the packet.
  typedef struct {
    logic [63:0] tag;
    int          port;
    int          beats;
    int          empty;
    bit          closed;
    int          cut;
    int          gap;
    longint      not_before;
    int          entered;
    longint      t_first;
    longint      t_last;
    int          state;
    longint      t_out;
    longint      t_end;
    bit          late;
    bit          held;
    bit          model_held;
    bit          model_released;
  } packet_t;

  packet_t packets [int];
  int      next_id = 1;

  // A packet offered on cls
  typedef struct {
    int           id;
    logic [127:0] tag;
    int           beats;
    int           empty;
    int           cut;
    int           gap;
    longint       not_before;
  } cls_item_t;

  // A packet expected on ae_tx or sw_tx
  typedef struct {
    int          id;
    logic [63:0] tag;
    int          beats;
    int          empty;
    bit          closed;
  } tx_expect_t;

  // AXI4-Lite registers and the control domain

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_TICK_DIV = 12'h010;
  localparam logic [11:0] REG_TIMEOUT_TICKS = 12'h014;
  localparam logic [11:0] REG_QUEUE_LIMIT = 12'h018;
  localparam logic [11:0] REG_IN_PACKETS = 12'h040;
  localparam logic [11:0] REG_AE_PACKETS = 12'h044;
  localparam logic [11:0] REG_SW_PACKETS = 12'h048;
  localparam logic [11:0] REG_TM_PACKETS = 12'h04c;
  localparam logic [11:0] REG_LATE_COUNT = 12'h050;
  localparam logic [11:0] REG_TIMEOUT_COUNT = 12'h054;
  localparam logic [11:0] REG_OVERFLOW_COUNT = 12'h058;
  localparam logic [11:0] REG_HELD_PACKETS = 12'h05c;
  localparam logic [11:0] REG_CUT_COUNT = 12'h060;
  localparam logic [11:0] REG_ACTIVE_QUEUES = 12'h064;
  localparam logic [11:0] REG_FREE_CELLS = 12'h068;
  localparam logic [11:0] REG_BIST_CTRL = 12'h080;
  localparam logic [11:0] REG_BIST_STATUS = 12'h084;
  localparam logic [11:0] REG_BIST_CYCLES = 12'h088;

  // ID fields
  localparam logic [23:0] BLOCK_IDENTITY = 24'h525351;
  localparam logic [3:0] BASE_REVISION = 4'd1;
  int metal_revision = 0;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] DECERR = 2'd3;

  // Configuration as the block should hold it
  int cfg_tick_div = 255;
  int cfg_timeout_ticks = 40;
  int cfg_queue_limit = 1024;

  bit     axi_busy = 1'b0;
  bit     axi_lost = 1'b0;
  int     axi_timeout = 3000;
  longint ctl_reset_count = 0;

  // Control reset windows, counted in ctl_clk edges as for the core
  int ctl_low_edges = 0;
  int ctl_high_edges = 2;
  bit ctl_blocked = 1'b0;
  bit ctl_first_edge = 1'b0;

  // The bench's accesses queue for one process that owns the port. Each waits
  // for its own answer, so that the access code is not repeated at every call.
  typedef struct {
    int          kind;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          order;
  } axi_request_t;

  localparam int AXI_READ = 0;
  localparam int AXI_WRITE = 1;
  localparam int AXI_BOTH = 2;

  axi_request_t axi_requests [$];
  int           axi_issued = 0;
  int           axi_answered = 0;
  logic [31:0]  axi_answer_data [int];
  logic [1:0]   axi_answer_resp [int];
  logic [1:0]   axi_answer_write_resp [int];
  bit           axi_answer_lost [int];
  longint       axi_answer_cycle [int];

  // Reference model of the egress

  localparam int HOLD = 0;
  localparam int GIVE_UP = 1;
  localparam int UNSURE = 2;

  int model_epoch = 0;
  int hold_queues = 0;
  int decision_window = 24;
  int step_margin = 32;
  int release_slowdown = 1;
  bit strict = 1'b1;
  bit verbose = 1'b0;

  // Per key
  int     expected [4096];
  int     ingress_seq [4096];
  int     seen_expected [4096];
  int     jump_base [4096];
  bit     jumping [4096];
  bit     queue_on [4096];
  bit     releasing [4096];
  longint event_lo [4096];
  longint event_hi [4096];
  int     waiting_for [4096];
  int     chains [8192][$];
  int     predicted [4096][$];
  bit     unsure [4096];
  bit     race_allowed [4096];
  bit     order_only [4096];
  longint freed_until [4096];
  int     inside_count [4096];
  longint last_out [4096];
  longint last_in [4096];

  // Per key and return port
  longint last_arrival [8192];
  longint arrival_due [8192];
  bit     arrival_seen [8192];
  int     last_arrival_id [8192];
  int     arrival_base [8192];
  int     arrival_class [8192];

  bit active_keys [int];
  int recent_waits [$];
  longint window_cycle = -1;
  int window_cached = 0;

  // Order of packets on the outputs, for the cases from files
  typedef string words_t [$];
  int         tm_order [$];
  int         tx_order [2][$];
  tx_expect_t tx_done [int];
  int late_ahead [4096][$];
  longint timeout_due [4096];
  bit floating [int];
  bit in_block [int];
  int releases_pending [$];

  // Counts since the last core reset
  int count_in = 0;
  int count_ae = 0;
  int count_sw = 0;
  int count_tm = 0;
  int count_late = 0;
  int count_held = 0;
  int count_cut = 0;
  int model_timeouts = 0;
  int model_overflows = 0;
  int unsure_jumps = 0;

  // Counts over the run
  int unsure_keys = 0;
  int predicted_packets = 0;
  int tm_packets_seen = 0;

  // Streams and return paths

  // Return inputs, by port
  logic         rx_valid [2];
  logic [255:0] rx_data [2];
  logic         rx_sop [2];
  logic         rx_eop [2];
  logic [4:0]   rx_empty [2];
  logic [63:0]  rx_tag [2];
  logic         rx_ready [2];

  // Outputs, by port
  logic         out_valid [3];
  logic [255:0] out_data [3];
  logic         out_sop [3];
  logic         out_eop [3];
  logic [4:0]   out_empty [3];
  logic [63:0]  out_tag [3];
  logic         out_ready [3];

  // Knobs set by the cases
  int  ready_percent [3] = '{100, 100, 100};
  int  rx_gap [2] = '{0, 0};
  int  cls_gap = 0;
  bit  loop_on = 1'b0;
  int  loop_ae_delay [2] = '{4, 20};
  int  loop_sw_delay [2] = '{100, 400};
  int  loop_loss = 0;
  int  loop_swap = 0;
  bit  loop_hold = 1'b0;
  int  held_back [$];

  // Beat counts per port for the rate figures: cls, ae_rx, sw_rx in, ae_tx, sw_tx, tm out
  longint beats_in [3] = '{0, 0, 0};
  longint beats_out [3] = '{0, 0, 0};
  longint first_beats_out [3] = '{0, 0, 0};
  longint last_activity = 0;
  longint first_accept_after_reset = -1;
  int     orphan_beats = 0;
  int     lost_packets = 0;

  // Classifier driver
  cls_item_t cls_items [$];
  cls_item_t cls_db [int];
  cls_item_t cls_item;
  bit        cls_busy = 1'b0;
  int        cls_beat = 0;

  // Return drivers
  int rx_items [2][$];
  int rx_id [2] = '{0, 0};
  int rx_beat [2] = '{0, 0};
  bit rx_busy [2] = '{1'b0, 1'b0};

  // Monitors and reset windows
  tx_expect_t tx_expect [2][$];
  tx_expect_t tx_current [2];
  bit         tx_open [2] = '{1'b0, 1'b0};
  int         tx_beat [2] = '{0, 0};
  bit         cls_open = 1'b0;
  int         cls_open_id = 0;
  bit         rx_open [2] = '{1'b0, 1'b0};
  int         rx_open_id [2] = '{0, 0};
  bit         tm_open = 1'b0;
  int         tm_id = 0;
  int         tm_beat = 0;
  bit         out_waiting [3] = '{1'b0, 1'b0, 1'b0};
  logic [255:0] out_last_data [3];
  logic [70:0]  out_last_control [3];

  int  mbist_edges = 0;
  int  core_low_edges = 0;
  int  core_high_edges = 2;
  bit  core_blocked = 1'b0;
  bit  both_in_reset = 1'b0;
  int  core_resets = 0;
  bit  first_reset_done = 1'b0;

  // Runs

  bit key_used [4096] = '{default: 1'b0};
  int tm_log [4096][$];

  // Packets in sequence for a set of keys on one return port
  int next_seq [4096] = '{default: 0};

  // Flows that miss a few times and then hit, through the whole loop
  logic [103:0] flow_tuple [$];
  int           flow_misses [$];

  // Hold queues of the build under test, for the timeout bound
  int queue_count = 81;

  // FREE_CELLS and ACTIVE_QUEUES read while traffic runs
  bit     polling = 1'b0;
  longint reading_cycle [$];
  int     reading_free [$];
  int     reading_active [$];

  // Beats of one packet on tm, kept for a case that checks them itself
  int           tm_watch = 0;
  longint       watch_cycle [$];
  logic [255:0] watch_data [$];

  // Rises of mbist_mode during releases: cases run, cases failed and which
  int           rise_runs = 0;
  int           rise_failures = 0;
  string        rise_failed = "";
