`timescale 1ns/1ps

package rrc_tb_pkg;

  // slot types
  localparam logic [3:0] T_EMPTY = 4'd0;
  localparam logic [3:0] T_MEMRD = 4'd1;
  localparam logic [3:0] T_MEMWR = 4'd2;
  localparam logic [3:0] T_DRS = 4'd3;
  localparam logic [3:0] T_NDR = 4'd4;
  localparam logic [3:0] T_DATA = 4'd5;

  // event kinds
  localparam int K_MISMATCH = 1;
  localparam int K_ORPHAN = 2;
  localparam int K_CRC_ERROR = 3;
  localparam int K_FORMAT_ERROR = 4;
  localparam int K_UNTRACKED_READ = 5;
  localparam int K_UNTRACKED_WRITE = 6;
  localparam int K_BEATS_LOST = 7;

  // counters
  localparam int C_M2S_FLITS = 0;
  localparam int C_S2M_FLITS = 1;
  localparam int C_M2S_CRC_ERRORS = 2;
  localparam int C_S2M_CRC_ERRORS = 3;
  localparam int C_M2S_FORMAT_ERRORS = 4;
  localparam int C_S2M_FORMAT_ERRORS = 5;
  localparam int C_M2S_BEATS_LOST = 6;
  localparam int C_S2M_BEATS_LOST = 7;
  localparam int C_M2S_SLIPS = 8;
  localparam int C_S2M_SLIPS = 9;
  localparam int C_READS = 10;
  localparam int C_READS_UNTRACKED = 11;
  localparam int C_WRITES = 12;
  localparam int C_WRITES_UNTRACKED = 13;
  localparam int C_RETURNS_MATCHED = 14;
  localparam int C_MISMATCHES = 15;
  localparam int C_UNCHECKED = 16;
  localparam int C_ORPHANS = 17;
  localparam int C_NDR_MATCHED = 18;
  localparam int C_NDR_ORPHANS = 19;
  localparam int C_READS_EXPIRED = 20;
  localparam int C_WRITES_EXPIRED = 21;
  localparam int C_EVENTS_DROPPED = 22;
  localparam int C_DUPLICATE_TAGS = 23;
  localparam int NUM_COUNTERS = 24;

  // write buffer entries
  localparam int WB_ENTRIES = 16;

  // registers
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_SCRATCH = 12'h008;
  localparam logic [11:0] A_CONTROL = 12'h100;
  localparam logic [11:0] A_READ_TIMEOUT = 12'h104;
  localparam logic [11:0] A_WRITE_TIMEOUT = 12'h108;
  localparam logic [11:0] A_COUNTER_CLEAR = 12'h10C;
  localparam logic [11:0] A_LOG_STATUS = 12'h110;
  localparam logic [11:0] A_LOG_SELECT = 12'h114;
  localparam logic [11:0] A_LOG_DATA = 12'h120;
  localparam logic [11:0] A_COUNTERS = 12'h200;
  localparam logic [31:0] ID_VALUE = 32'h5252_4331;

  localparam logic [15:0] IDLE_FLIT_CRC = 16'h2dcf;

  typedef struct packed {
    logic [3:0] kind;
    logic [127:0] bits;
  } slot_t;

  typedef logic [3:0][135:0] flit_t;

  function automatic string counter_name(input int n);
    /* verilator no_inline_task */
    case (n)
      C_M2S_FLITS: return "M2S_FLITS";
      C_S2M_FLITS: return "S2M_FLITS";
      C_M2S_CRC_ERRORS: return "M2S_CRC_ERRORS";
      C_S2M_CRC_ERRORS: return "S2M_CRC_ERRORS";
      C_M2S_FORMAT_ERRORS: return "M2S_FORMAT_ERRORS";
      C_S2M_FORMAT_ERRORS: return "S2M_FORMAT_ERRORS";
      C_M2S_BEATS_LOST: return "M2S_BEATS_LOST";
      C_S2M_BEATS_LOST: return "S2M_BEATS_LOST";
      C_M2S_SLIPS: return "M2S_SLIPS";
      C_S2M_SLIPS: return "S2M_SLIPS";
      C_READS: return "READS";
      C_READS_UNTRACKED: return "READS_UNTRACKED";
      C_WRITES: return "WRITES";
      C_WRITES_UNTRACKED: return "WRITES_UNTRACKED";
      C_RETURNS_MATCHED: return "RETURNS_MATCHED";
      C_MISMATCHES: return "MISMATCHES";
      C_UNCHECKED: return "UNCHECKED";
      C_ORPHANS: return "ORPHANS";
      C_NDR_MATCHED: return "NDR_MATCHED";
      C_NDR_ORPHANS: return "NDR_ORPHANS";
      C_READS_EXPIRED: return "READS_EXPIRED";
      C_WRITES_EXPIRED: return "WRITES_EXPIRED";
      C_EVENTS_DROPPED: return "EVENTS_DROPPED";
      C_DUPLICATE_TAGS: return "DUPLICATE_TAGS";
      default: return "?";
    endcase
  endfunction

  function automatic string kind_name(input int kind);
    /* verilator no_inline_task */
    case (kind)
      K_MISMATCH: return "MISMATCH";
      K_ORPHAN: return "ORPHAN";
      K_CRC_ERROR: return "CRC_ERROR";
      K_FORMAT_ERROR: return "FORMAT_ERROR";
      K_UNTRACKED_READ: return "UNTRACKED_READ";
      K_UNTRACKED_WRITE: return "UNTRACKED_WRITE";
      K_BEATS_LOST: return "BEATS_LOST";
      default: return "?";
    endcase
  endfunction

  // crc-16 of a flit, framing bytes 2 and 3 taken as zero
  function automatic logic [15:0] flit_crc(input flit_t beats);
    /* verilator no_inline_task */
    logic [15:0] crc;
    logic [135:0] beat;
    logic feedback;
    crc = 16'hffff;
    for (int k = 0; k < 4; k++) begin
      beat = beats[k];
      if (k >= 2) beat[135:128] = 8'h00;
      for (int i = 135; i >= 0; i--) begin
        feedback = crc[15] ^ beat[i];
        crc = {crc[14:0], 1'b0};
        if (feedback) crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  function automatic logic crc_good(input flit_t beats);
    /* verilator no_inline_task */
    return flit_crc(beats) == {beats[3][135:128], beats[2][135:128]};
  endfunction

  // crc-32 data signature over four data slots
  function automatic logic [31:0] signature(input logic [511:0] payload);
    /* verilator no_inline_task */
    logic [31:0] crc;
    logic feedback;
    crc = 32'hffff_ffff;
    for (int j = 0; j < 4; j++) begin
      for (int i = 127; i >= 0; i--) begin
        feedback = crc[31] ^ payload[128 * j + i];
        crc = {crc[30:0], 1'b0};
        if (feedback) crc = crc ^ 32'h04c1_1db7;
      end
    end
    return crc;
  endfunction

  // 64 data bytes for a seed, byte i in bits [8i+7:8i]
  function automatic logic [511:0] payload_of(input logic [31:0] seed);
    /* verilator no_inline_task */
    logic [31:0] state;
    logic [511:0] data;
    state = seed * 32'h9e37_79b1 + 32'h7f4a_7c15;
    if (state == 0) state = 1;
    for (int w = 0; w < 16; w++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      data[32 * w +: 32] = state;
    end
    return data;
  endfunction

  function automatic logic [51:0] address_of(input logic [39:0] line, input logic [5:0] high,
                                             input logic [5:0] low);
                                               /* verilator no_inline_task */
    return {high, line, low};
  endfunction

  // slots
  function automatic slot_t s_empty();
    /* verilator no_inline_task */
    return '{kind: T_EMPTY, bits: '0};
  endfunction

  function automatic slot_t s_header(input logic [3:0] kind, input logic [15:0] tag,
                                     input logic [39:0] line, input logic [5:0] high = 0,
                                     input logic [5:0] low = 0, input logic [59:0] upper = 0);
                                       /* verilator no_inline_task */
    slot_t slot;
    slot.kind = kind;
    slot.bits = {upper, address_of(line, high, low), tag};
    return slot;
  endfunction

  function automatic slot_t s_tag(input logic [3:0] kind, input logic [15:0] tag,
                                  input logic [111:0] upper = 0);
                                    /* verilator no_inline_task */
    slot_t slot;
    slot.kind = kind;
    slot.bits = {upper, tag};
    return slot;
  endfunction

  function automatic slot_t s_data(input logic [511:0] payload, input int j);
    /* verilator no_inline_task */
    slot_t slot;
    slot.kind = T_DATA;
    slot.bits = payload[128 * j +: 128];
    return slot;
  endfunction

  function automatic slot_t s_raw(input logic [3:0] kind, input logic [127:0] bits);
    /* verilator no_inline_task */
    slot_t slot;
    slot.kind = kind;
    slot.bits = bits;
    return slot;
  endfunction

  function automatic flit_t make_flit(input slot_t s0, input slot_t s1, input slot_t s2,
                                      input slot_t s3, input logic bad_crc = 1'b0);
                                        /* verilator no_inline_task */
    flit_t beats;
    logic [15:0] crc;
    beats[0] = {s1.kind, s0.kind, s0.bits};
    beats[1] = {s3.kind, s2.kind, s1.bits};
    beats[2] = {8'h00, s2.bits};
    beats[3] = {8'h00, s3.bits};
    crc = flit_crc(beats);
    if (bad_crc) crc = crc ^ 16'h0100;
    beats[2][135:128] = crc[7:0];
    beats[3][135:128] = crc[15:8];
    return beats;
  endfunction

  function automatic logic [7:0] set_of(input logic [15:0] tag);
    /* verilator no_inline_task */
    return tag[7:0] ^ tag[15:8];
  endfunction

  function automatic logic [15:0] tag_in_set(input logic [7:0] index, input logic [7:0] high);
    /* verilator no_inline_task */
    return {high, index ^ high};
  endfunction

endpackage
