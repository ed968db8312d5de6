// Types and shared state of the bench

// random numbers
logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

// header memory
// Every header index has a default header made from a hash of the index, so the
// memory needs no table. Tests override single headers where they need to.
header_t header_override [logic [35:0]];
header_t header_previous [logic [35:0]];
bit header_window_open = 0;

// burst rules
typedef struct packed {
  logic [1:0]  kind;
  logic [39:0] address;
  logic [7:0]  length;
} burst_t;

localparam logic [1:0] KIND_BURST = 2'd0;
localparam logic [1:0] KIND_EMPTY = 2'd1;
localparam logic [1:0] KIND_DROP = 2'd2;

// cache model for isolated operations
// Follows the replacement rule of the specification; only exact while lookups and
// installs of one set are far apart, which the directed tests arrange.
logic [35:0] model_way_index [8][128][4];
bit model_way_valid [8][128][4];
logic [2:0] model_lru [8][128];

// edge counters
int unsigned cycle = 0;
int core_reset_falls = 0;
int core_low_edges = 0;
int core_high_edges = 0;
bit core_reset_done_once = 0;
bit reset_in_test_mode = 0;
realtime core_reset_fall = 0;
int idle_cycles = 0;

// failures
int error_count = 0;

// bench view of the committed configuration
descriptor_t descriptor_view [16];
descriptor_t descriptor_alternate [16];
bit descriptor_window [16];
int prefetch_view = 0;
int prefetch_window = 0;

// expectations
typedef struct packed {
  request_t         request;
  logic             port;
  logic [2:0]       slice;
  logic             allow_burst;
  logic             allow_empty;
  logic             allow_drop;
  logic             decode_legal;
  logic             decode_dropped;
  logic [2:0]       count;
  logic [3:0][47:0] candidate;
  logic [35:0]      index;
  logic [1:0]       probe;
  logic [1:0]       mode;
  logic [31:0]      accept_cycle;
  logic             seen;
} expectation_t;

localparam logic [1:0] MODE_NORMAL = 2'd0;
localparam logic [1:0] MODE_DROP = 2'd1;
localparam logic [1:0] MODE_BURST_OR_DROP = 2'd2;

localparam logic [1:0] PROBE_NONE = 2'd0;
localparam logic [1:0] PROBE_HIT = 2'd1;
localparam logic [1:0] PROBE_FILL = 2'd2;

localparam int unsigned WIDEN_HORIZON = 2000;

expectation_t expectation [logic [27:0]];
bit cancelled_tag [logic [27:0]];
bit demand_set [logic [38:0]];
bit walk_set [logic [38:0]];
int error_budget [logic [35:0]];
logic [1:0] error_code [logic [35:0]];

// bursts and fetches as seen, for directed checks
typedef struct packed {
  logic        master;
  logic [27:0] tag;
  logic [31:0] cycle;
} burst_record_t;

typedef struct packed {
  logic        master;
  logic [2:0]  slice;
  logic [4:0]  entry;
  logic [35:0] index;
  logic [31:0] cycle;
} fetch_record_t;

burst_record_t burst_log [$];
fetch_record_t fetch_log [$];
fetch_record_t fill_log [$];
int fetch_count [logic [38:0]];

// totals since the last core reset
int accepted_total = 0;
int burst_total = 0;
int fetch_total = 0;
int fill_error_expected = 0;
bit walk_possible = 0;

// fetches in flight, by slice and entry and by slice and header
bit inflight_entry [logic [7:0]];
logic [4:0] inflight_index [logic [38:0]];
bit invalidate_pending = 0;
int unsigned fill_cycle [logic [38:0]];

// installs feed the cache model only while a directed test keeps it exact
bit model_active = 0;

// reference cases answer only the headers that the case files list
bit reference_strict = 0;
int reference_unlisted = 0;

// figures
int hit_latency_worst = -1;
int fill_latency_worst = -1;
int hit_probe_count = 0;
int fill_probe_count = 0;

// request drivers
typedef struct packed {
  request_t    request;
  logic [15:0] gap;
  logic [1:0]  mode;
  logic [1:0]  probe;
} send_item_t;

send_item_t send_queue [2][$];
send_item_t send_current [2];
bit send_busy [2] = '{0, 0};
int send_wait [2] = '{0, 0};
int taken_count [2] = '{0, 0};
int first_take_edge [2] = '{0, 0};

// request words
logic [27:0] next_tag = 28'h0000100;

// AR ready
int ar_ready_percent = 100;

// AR ready patterns, used instead of the percentage when not READY_RANDOM
localparam int READY_RANDOM = 0;
localparam int READY_ALTERNATE = 1;
localparam int READY_PAIRS = 2;
localparam int READY_LONG_LOW = 3;
localparam int READY_AFTER_TAKE = 4;
localparam int READY_ON_NEW = 5;
localparam int READY_STRETCHES = 6;
int ar_ready_pattern = READY_RANDOM;
int ar_ready_phase [2] = '{0, 0};

// cycles in which a valid waited for its ready
int ar_wait_cycles [2] = '{0, 0};
int request_wait_cycles [2] = '{0, 0};

// top fill_ready must stay 1 outside reset while this is set
bit fill_ready_watch = 0;

// fill responders
typedef struct packed {
  logic [7:0]   id;
  logic [35:0]  index;
  logic [31:0]  due;
  logic         injected;
  logic         bad_entry;
  logic         pinned;
  logic         unpinned;
  logic [127:0] data;
  logic [1:0]   resp;
} fill_job_t;

fill_job_t fill_jobs [2][$];
fill_job_t fill_current [2];
bit fill_busy [2] = '{0, 0};
bit fill_hold_all = 0;
bit fill_hold [logic [35:0]];
bit fill_random_order = 0;
int fill_delay_minimum = 2;
int fill_delay_maximum = 2;
int fill_stall_percent = 0;
int fill_exokay_percent = 0;

// miss-tracker entries of a slice, as specified
localparam int TRACKER_ENTRIES = 8;

// fill valid held low in cycles whose bit (cycle % 8) of the pattern is 0
logic [7:0] fill_valid_pattern = 8'hff;

// AR channel checks
typedef struct packed {
  logic [39:0] address;
  logic [7:0]  length;
  logic [2:0]  size;
  logic [1:0]  burst;
  logic [7:0]  id;
  logic [27:0] user;
} ar_payload_t;

bit ar_waiting [2] = '{0, 0};
ar_payload_t ar_saved [2];
int payload_handshakes [2] = '{0, 0};

// counter checks set by a test, -1 where a count is not known
int expected_hits = -1;
int expected_misses = -1;
int expected_prefetches = -1;
bit fetches_equal_lookups = 0;

// AHB-Lite master
localparam int AHB_OKAY = 0;
localparam int AHB_ERROR = 1;
localparam int AHB_ABORTED = 2;

localparam logic [2:0] HSIZE_WORD = 3'd2;
localparam logic [1:0] HTRANS_IDLE = 2'b00;
localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

int ahb_last_wait = 0;
realtime ahb_last_end = 0;

// back-to-back transfers and their responses
typedef struct packed {
  logic        write;
  logic [11:0] address;
  logic [31:0] data;
  logic [2:0]  size;
} ahb_access_t;

ahb_access_t ahb_batch [$];
logic [31:0] ahb_batch_rdata [$];
int ahb_batch_status [$];
int ahb_batch_wait [$];
realtime ahb_batch_end [$];

// bus monitor
int fabric_low_edges = 0;
int fabric_high_edges = 0;
bit ahb_data_phase = 0;
bit ahb_data_read = 0;
bit ahb_data_first = 0;
bit ahb_error_first = 0;

// hclk edge counts at the last fall and rise of rst_n, for pulses between two edges too
int unsigned hclk_edges = 0;
int unsigned core_fall_mark = 0;
int unsigned core_rise_mark = 0;
int unsigned ahb_last_end_edge = 0;

// An access sampled at edge 17 after rst_n rises is the first that comes a whole 16 hclk
// cycles after the rise, so it is the first that must complete normally.
localparam int CORE_SETTLE_EDGES = 17;

// a core reset pulse of any length ends a waiting access by this edge after rst_n falls
localparam int SHORT_RESET_END_EDGES = 10;
localparam int AHB_WAIT_LIMIT = 16;

// core reset falls across a clk cycle
localparam int FALL_TRIALS = 18;
localparam int FALL_HOLD_CYCLES = 40;
localparam int FALL_REQUESTS = 128;
localparam int FALL_AR_HOLD_CYCLES = 24;

// edge at which the last transfer was sampled, counted from the rise of hresetn and of rst_n
int ahb_fabric_edge = 0;
int ahb_core_edge = 0;

// register model
logic [31:0] model_base_low [16];
logic [31:0] model_base_high [16];
logic [31:0] model_control [16];
logic [3:0] model_prefetch = 0;

// surfaces used by the tests
localparam int SURFACE_PLAIN = 0;
localparam int SURFACE_WIDE = 1;
localparam int SURFACE_MOVING = 2;
localparam int SURFACE_WRAP = 3;
localparam int SURFACE_DISABLED = 4;
localparam int SURFACE_WALK = 5;
localparam int SURFACE_STAGED = 6;
localparam int SURFACE_NARROW = 8;
localparam int SURFACE_FLAT = 9;
localparam int SURFACE_GRID = 10;
localparam int SURFACE_CAP = 11;
localparam int SURFACE_RACE = 12;
localparam int SURFACE_SWEEP = 13;
localparam int SURFACE_HUGE = 15;

// cases from the reference model
localparam int REFERENCE_REQUESTS = 8192;
localparam int REFERENCE_HEADERS = 16384;

logic [68:0] reference_descriptor [16];
logic [7:0] reference_prefetch [1];
logic [15:0] reference_count [1];
logic [15:0] reference_header_count [1];
logic [35:0] reference_header_index [REFERENCE_HEADERS];
logic [127:0] reference_header_data [REFERENCE_HEADERS];
logic [80:0] reference_request [REFERENCE_REQUESTS];
logic [78:0] reference_expected [REFERENCE_REQUESTS];
