package rrc_pkg;

  // slot types
  localparam logic [3:0] SLOT_EMPTY = 4'd0;
  localparam logic [3:0] SLOT_MEMRD = 4'd1;
  localparam logic [3:0] SLOT_MEMWR = 4'd2;
  localparam logic [3:0] SLOT_DRS = 4'd3;
  localparam logic [3:0] SLOT_NDR = 4'd4;
  localparam logic [3:0] SLOT_DATA = 4'd5;

  // idle beat codes
  localparam logic [1:0] IDLE_NONE = 2'd0;
  localparam logic [1:0] IDLE_ZERO = 2'd1;
  localparam logic [1:0] IDLE_CRC_LOW = 2'd2;
  localparam logic [1:0] IDLE_CRC_HIGH = 2'd3;

  // crc of the idle flit, framing bytes 2 and 3
  localparam logic [15:0] IDLE_FLIT_CRC = 16'h2dcf;

  // event kinds
  localparam logic [3:0] EVT_MISMATCH = 4'd1;
  localparam logic [3:0] EVT_ORPHAN = 4'd2;
  localparam logic [3:0] EVT_CRC_ERROR = 4'd3;
  localparam logic [3:0] EVT_FORMAT_ERROR = 4'd4;
  localparam logic [3:0] EVT_UNTRACKED_READ = 4'd5;
  localparam logic [3:0] EVT_UNTRACKED_WRITE = 4'd6;
  localparam logic [3:0] EVT_BEATS_LOST = 4'd7;

  // counters
  localparam int NUM_COUNTERS = 24;
  localparam int CNT_M2S_FLITS = 0;
  localparam int CNT_S2M_FLITS = 1;
  localparam int CNT_M2S_CRC_ERRORS = 2;
  localparam int CNT_S2M_CRC_ERRORS = 3;
  localparam int CNT_M2S_FORMAT_ERRORS = 4;
  localparam int CNT_S2M_FORMAT_ERRORS = 5;
  localparam int CNT_M2S_BEATS_LOST = 6;
  localparam int CNT_S2M_BEATS_LOST = 7;
  localparam int CNT_M2S_SLIPS = 8;
  localparam int CNT_S2M_SLIPS = 9;
  localparam int CNT_READS = 10;
  localparam int CNT_READS_UNTRACKED = 11;
  localparam int CNT_WRITES = 12;
  localparam int CNT_WRITES_UNTRACKED = 13;
  localparam int CNT_RETURNS_MATCHED = 14;
  localparam int CNT_MISMATCHES = 15;
  localparam int CNT_UNCHECKED = 16;
  localparam int CNT_ORPHANS = 17;
  localparam int CNT_NDR_MATCHED = 18;
  localparam int CNT_NDR_ORPHANS = 19;
  localparam int CNT_READS_EXPIRED = 20;
  localparam int CNT_WRITES_EXPIRED = 21;
  localparam int CNT_EVENTS_DROPPED = 22;
  localparam int CNT_DUPLICATE_TAGS = 23;

  // write buffer depth, 16 to 48
  localparam int WB_DEPTH = 16;

  // messages of a flit that passed, from a parser to the tracker
  typedef struct packed {
    logic valid;
    logic [31:0] timestamp;
    logic [3:0] header_valid;
    logic [3:0][3:0] header_type;
    logic [3:0][15:0] header_tag;
    logic [3:0][39:0] header_line;
    logic body_valid;
    logic [3:0] body_type;
    logic [15:0] body_tag;
    logic [39:0] body_line;
    logic [31:0] body_signature;
    logic body_abort;
  } release_t;

  // event from a parser or the tracker to the event unit
  typedef struct packed {
    logic [3:0] kind;
    logic direction;
    logic [15:0] tag;
    logic [39:0] line;
    logic [31:0] timestamp;
    logic [31:0] signature;
    logic [31:0] shadow_signature;
  } event_t;

endpackage
