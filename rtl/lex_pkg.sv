package lex_pkg;

  // Thread count: planned 8, accepted 4 to 12. Four comes nearest the planned
  // 48,000 cells at the first synthesis (49,998 against 55,532 with eight).
  localparam int THREADS = 4;

  localparam int SCAN_CHAINS = 24;
  localparam int COUNTERS = 12;
  localparam int FAULT_ENTRIES = 8;
  localparam int FORCE_ENTRIES = 8;
  localparam int MAX_THREADS = 12;

  // Cycles that the link stays down, pins at link idle, before it trains again
  localparam int DOWN_CYCLES = 1024;

  // Frame types
  localparam logic [2:0] TYPE_IDLE = 3'd0;
  localparam logic [2:0] TYPE_RD_REQ = 3'd1;
  localparam logic [2:0] TYPE_WR_REQ = 3'd2;
  localparam logic [2:0] TYPE_RD_CPL = 3'd3;
  localparam logic [2:0] TYPE_WR_CPL = 3'd4;
  localparam logic [2:0] TYPE_START = 3'd5;

  // Error record codes
  localparam logic [3:0] ERR_DATA = 4'd1;
  localparam logic [3:0] ERR_TAG = 4'd2;
  localparam logic [3:0] ERR_ORDER = 4'd3;
  localparam logic [3:0] ERR_WDATA = 4'd4;

  localparam logic [30:0] SEED_STEP = 31'h4A8BE922;

  // Counter indices
  localparam int CNT_TX_FRAMES = 0;
  localparam int CNT_TX_REPLAYS = 1;
  localparam int CNT_RX_ACCEPTED = 2;
  localparam int CNT_RX_CRC_ERRORS = 3;
  localparam int CNT_NAKS_SENT = 4;
  localparam int CNT_NAKS_RECEIVED = 5;
  localparam int CNT_TIMEOUTS = 6;
  localparam int CNT_COMPLETIONS = 7;
  localparam int CNT_ERRORS = 8;
  localparam int CNT_LINK_UPS = 9;
  localparam int CNT_UP_CYCLES = 10;
  localparam int CNT_TAGS_LOST = 11;

  typedef struct packed {
    logic valid;
    logic drop;
    logic [8:0] bit_index;
    logic [19:0] frame;
  } fault_entry_t;

  typedef struct packed {
    logic valid;
    logic [19:0] frame;
  } force_entry_t;

  // Run configuration, held in pclk registers and static while CTRL.run is 1
  typedef struct packed {
    logic role;
    logic bank;
    logic [MAX_THREADS-1:0] thread_en;
    logic [MAX_THREADS-1:0][7:0] thread_start;
    logic [30:0] seed;
    logic [15:0] replay_timeout;
    logic [15:0] fault_period;
    logic [8:0] fault_bit;
    logic fault_drop;
    fault_entry_t [FAULT_ENTRIES-1:0] fault;
    force_entry_t [FORCE_ENTRIES-1:0] force_nak;
  } cfg_t;

endpackage
