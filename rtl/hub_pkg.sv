// Sizes, channel numbering and beat formats shared by the hub's units
package hub_pkg;

  // AXI and ACE widths
  localparam int ADDR_WIDTH = 40;
  localparam int ID_WIDTH = 6;
  localparam int DATA_WIDTH = 128;
  localparam int STRB_WIDTH = DATA_WIDTH / 8;
  localparam int IRQ_WIDTH = 8;

  // Offsets and pipeline
  localparam int OFFSET_WIDTH = 6;
  localparam int MAX_OFFSET = 32;
  localparam int LINE_LATENCY = 6;
  localparam int SLOT_DELAY = 2;
  localparam int FIFO_DEPTH = 48;
  localparam int SKID_DEPTH = 3;

  // Tracker
  localparam int TRACKER_ENTRIES = 24;
  localparam int SNOOP_ENTRIES = 8;
  localparam int TIMEOUT_WIDTH = 16;

  // State transfer
  localparam int STATE_ADDR_WIDTH = 12;
  localparam int STATE_REG_BEATS = 64;
  localparam int STATE_SETS = 128;
  localparam int STATE_DATA_BEATS_PER_SET = 16;
  localparam int STATE_TAG_BASE = STATE_REG_BEATS;
  localparam int STATE_DATA_BASE = STATE_TAG_BASE + STATE_SETS;
  localparam int STATE_BEATS = STATE_DATA_BASE + STATE_SETS * STATE_DATA_BEATS_PER_SET;
  localparam int SET_WIDTH = 7;
  localparam int LINE_OFFSET_WIDTH = 6;

  // Cores
  localparam int CORES = 3;

  // Outbound channels, voted in this order
  localparam int CH_AW = 0;
  localparam int CH_AR = 1;
  localparam int CH_W = 2;
  localparam int CH_CR = 3;
  localparam int CH_CD = 4;
  localparam int CH_RACK = 5;
  localparam int CH_WACK = 6;
  localparam int OUT_CHANNELS = 7;
  localparam int GRANTED_CHANNELS = 5;

  // Modes
  typedef enum logic [1:0] {
    MODE_TRIPLE = 2'd0,
    MODE_DUAL = 2'd1,
    MODE_RESYNC = 2'd2,
    MODE_QUIESCE = 2'd3
  } mode_t;

  // Beat formats
  typedef struct packed {
    logic [ID_WIDTH-1:0] id;
    logic [ADDR_WIDTH-1:0] addr;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic lock;
    logic [3:0] cache;
    logic [2:0] prot;
    logic [3:0] qos;
    logic [3:0] region;
    logic [2:0] snoop;
    logic [1:0] domain;
    logic [1:0] bar;
    logic unique_line;
  } aw_t;

  typedef struct packed {
    logic [ID_WIDTH-1:0] id;
    logic [ADDR_WIDTH-1:0] addr;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic lock;
    logic [3:0] cache;
    logic [2:0] prot;
    logic [3:0] qos;
    logic [3:0] region;
    logic [3:0] snoop;
    logic [1:0] domain;
    logic [1:0] bar;
  } ar_t;

  typedef struct packed {
    logic [DATA_WIDTH-1:0] data;
    logic [STRB_WIDTH-1:0] strb;
    logic last;
  } w_t;

  typedef struct packed {
    logic [ID_WIDTH-1:0] id;
    logic [DATA_WIDTH-1:0] data;
    logic [3:0] resp;
    logic last;
  } r_t;

  typedef struct packed {
    logic [ID_WIDTH-1:0] id;
    logic [1:0] resp;
  } b_t;

  typedef struct packed {
    logic [ADDR_WIDTH-1:0] addr;
    logic [3:0] snoop;
    logic [2:0] prot;
  } ac_t;

  typedef struct packed {
    logic [4:0] resp;
  } cr_t;

  typedef struct packed {
    logic [DATA_WIDTH-1:0] data;
    logic last;
  } cd_t;

  // Inbound bundle: one per hub cycle, replayed to every core at its offset
  typedef struct packed {
    logic r_valid;
    r_t r;
    logic b_valid;
    b_t b;
    logic ac_valid;
    ac_t ac;
    logic [IRQ_WIDTH-1:0] irq;
    logic [GRANTED_CHANNELS-1:0] grant;
    logic halt;
  } bundle_t;

  localparam int BUNDLE_WIDTH = $bits(bundle_t);

  // Everything a core drives, as sampled at its port
  typedef struct packed {
    logic aw_valid;
    aw_t aw;
    logic ar_valid;
    ar_t ar;
    logic w_valid;
    w_t w;
    logic cr_valid;
    cr_t cr;
    logic cd_valid;
    cd_t cd;
    logic rack;
    logic wack;
    logic r_ready;
    logic b_ready;
    logic ac_ready;
    logic halted;
    logic st_req_ready;
    logic st_rsp_valid;
    logic [DATA_WIDTH-1:0] st_rsp_rdata;
  } core_out_t;

  // Everything the hub drives towards a core
  typedef struct packed {
    logic aw_ready;
    logic ar_ready;
    logic w_ready;
    logic cr_ready;
    logic cd_ready;
    logic r_valid;
    r_t r;
    logic b_valid;
    b_t b;
    logic ac_valid;
    ac_t ac;
    logic [IRQ_WIDTH-1:0] irq;
    logic halt_req;
    logic core_rst_n;
    logic st_req_valid;
    logic st_req_write;
    logic [STATE_ADDR_WIDTH-1:0] st_req_addr;
    logic [DATA_WIDTH-1:0] st_req_wdata;
  } core_in_t;

  // State port request, engine to core group
  typedef struct packed {
    logic valid;
    logic write;
    logic [STATE_ADDR_WIDTH-1:0] addr;
    logic [DATA_WIDTH-1:0] wdata;
  } state_req_t;

  // Released beats, core group to voter
  typedef struct packed {
    logic [OUT_CHANNELS-1:0] valid;
    aw_t aw;
    ar_t ar;
    w_t w;
    cr_t cr;
    cd_t cd;
  } release_t;

  // Mismatch log entry
  typedef struct packed {
    logic [31:0] cycle;
    logic [2:0] channel;
    logic [CORES-1:0] cores;
    logic [1:0] mode;
    logic [ID_WIDTH-1:0] id;
    logic [3:0] kind;
    logic [13:0] reserved;
  } log_entry_t;

  localparam logic [3:0] LOG_KIND_VOTE = 4'd0;
  localparam logic [3:0] LOG_KIND_READY = 4'd1;
  localparam logic [3:0] LOG_KIND_TIMEOUT = 4'd2;
  localparam logic [3:0] LOG_KIND_STATE = 4'd3;

endpackage
