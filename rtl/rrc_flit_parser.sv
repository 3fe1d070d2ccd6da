module rrc_flit_parser
  import rrc_pkg::*;
#(
  parameter bit S2M = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic [31:0] timestamp,
  input  logic read_valid,
  input  logic [135:0] read_data,
  input  logic [1:0] read_idle_code,
  input  logic read_lost_mark,
  output release_t release_out,
  output logic content_lost,
  output event_t event_out,
  output logic event_valid,
  output logic [NUM_COUNTERS-1:0][2:0] count_add
);

  localparam int CNT_FLITS = S2M ? CNT_S2M_FLITS : CNT_M2S_FLITS;
  localparam int CNT_CRC_ERRORS = S2M ? CNT_S2M_CRC_ERRORS : CNT_M2S_CRC_ERRORS;
  localparam int CNT_FORMAT_ERRORS = S2M ? CNT_S2M_FORMAT_ERRORS : CNT_M2S_FORMAT_ERRORS;
  localparam int CNT_BEATS_LOST = S2M ? CNT_S2M_BEATS_LOST : CNT_M2S_BEATS_LOST;
  localparam int CNT_SLIPS = S2M ? CNT_S2M_SLIPS : CNT_M2S_SLIPS;
  localparam logic [3:0] SLOT_OPENER = S2M ? SLOT_DRS : SLOT_MEMWR;

  logic gated_clk;
  logic clock_enable;

  logic stage1_valid;
  logic [1:0] stage1_code;
  logic stage1_lost;
  logic [135:0] stage1_data;
  logic [15:0] stage1_slot_crc16;
  logic [31:0] stage1_slot_crc32;

  logic stage2_valid;
  logic [1:0] stage2_code;
  logic stage2_lost;
  logic [15:0] stage2_slot_crc16;
  logic [31:0] stage2_slot_crc32;
  logic [7:0] stage2_framing;
  logic [15:0] stage2_tag;
  logic [39:0] stage2_line;

  logic [1:0] beat_position;
  logic idle_run;
  logic [15:0] crc_advanced_q;
  logic [3:0] slot1_type_q;
  logic [7:0] slot23_types_q;
  logic [7:0] received_low_q;
  logic hunting;
  logic [1:0] failures;
  logic slip_pending;
  logic leading;
  logic [2:0] need;
  logic message_open;
  logic [15:0] message_tag;
  logic [39:0] message_line;
  logic [31:0] signature;
  logic format_error_seen;
  logic [2:0] headers_seen;
  logic body_seen;
  logic after_reset;

  logic beat_slip;
  logic beat_used;
  logic beat_lost;
  logic [1:0] position;
  logic group_idle;
  logic [1:0] expected_code;
  logic beat_quiet;
  logic [7:0] framing;
  logic [15:0] slot_crc16;
  logic [31:0] slot_crc32;
  logic [15:0] slot_tag;
  logic [39:0] slot_line;

  logic [15:0] idle_state [5];
  logic [15:0] crc_base;
  logic [7:0] framing_masked;
  logic [15:0] framing_crc;
  logic [15:0] crc_state;
  logic [15:0] crc_advanced;
  logic [15:0] received_crc;
  logic crc_pass;

  logic [3:0] slot_type;
  logic slot_legal;
  logic slot_data;
  logic slot_header;
  logic slot_opener;
  logic [2:0] need_in;
  logic leading_in;
  logic format_error_in;
  logic [3:0] headers_in;
  logic body_in;
  logic slot_needed;
  logic take_data;
  logic slot_error;
  logic open_now;
  logic header_now;
  logic body_now;
  logic [2:0] need_next;
  logic [3:0] headers_final;
  logic body_final;
  logic flit_error;

  logic [31:0] signature_base;
  logic [31:0] signature_advanced;
  logic [31:0] signature_next;

  logic flit_end;
  logic flit_pass;
  logic flit_good;
  logic flit_format;
  logic flit_crc_error;
  logic flit_slip;
  logic message_abort;
  logic report;

  logic release_valid;
  logic [3:0] release_header_valid;
  logic [3:0][15:0] release_header_tag;
  logic [3:0][39:0] release_header_line;
  logic release_body_valid;
  logic [15:0] release_body_tag;
  logic [39:0] release_body_line;
  logic [31:0] release_body_signature;
  logic release_body_abort;
  logic [31:0] report_timestamp;
  logic [2:0] event_kind;
  logic count_flit;
  logic count_crc_error;
  logic count_format_error;
  logic count_beats_lost;
  logic count_slip;

  // unit clock gate
  // the gate stays shut for flits of idle beats at their own positions, which change
  // nothing behind it. terms are left out where another one covers them: a pending
  // slip and the end of reset come with hunting, an open message with a nonzero need
  // or a non-idle beat, and every pulse but a release with leading or hunting.
  assign clock_enable = rst
                        || (read_valid && read_idle_code == IDLE_NONE)
                        || (stage1_valid && stage1_code == IDLE_NONE)
                        || (stage2_valid && (stage2_lost || !beat_quiet))
                        || hunting
                        || failures != 2'd0
                        || leading
                        || need != 3'd0
                        || release_valid;

  rrc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // edge 0: beat out of the fifo
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_code <= IDLE_NONE;
      stage1_lost <= 1'b0;
    end else begin
      stage1_valid <= read_valid;
      stage1_code <= read_idle_code;
      stage1_lost <= read_lost_mark;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage1_data <= '0;
    end else if (read_valid && read_idle_code == IDLE_NONE) begin
      stage1_data <= read_data;
    end
  end

  // edge 1: crc terms of the slot bits
  rrc_crc16_beat u_slot_crc16 (
    .state(16'h0000),
    .data({8'h00, stage1_data[127:0]}),
    .next_state(stage1_slot_crc16)
  );

  rrc_crc32_slot u_slot_crc32 (
    .state(32'h0000_0000),
    .data(stage1_data[127:0]),
    .next_state(stage1_slot_crc32)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage2_code <= IDLE_NONE;
      stage2_lost <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_code <= stage1_code;
      stage2_lost <= stage1_lost;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage2_slot_crc16 <= '0;
      stage2_slot_crc32 <= '0;
      stage2_framing <= '0;
      stage2_tag <= '0;
      stage2_line <= '0;
    end else if (stage1_valid && stage1_code == IDLE_NONE) begin
      stage2_slot_crc16 <= stage1_slot_crc16;
      stage2_slot_crc32 <= stage1_slot_crc32;
      stage2_framing <= stage1_data[135:128];
      stage2_tag <= stage1_data[15:0];
      stage2_line <= stage1_data[61:22];
    end
  end

  // stage 2 beat, rebuilt from its idle code
  assign beat_slip = stage2_valid && !stage2_lost && slip_pending;
  assign beat_used = stage2_valid && !beat_slip;
  assign beat_lost = stage2_valid && stage2_lost;

  // a marked beat starts a new group
  assign position = stage2_lost ? 2'd0 : beat_position;
  assign group_idle = stage2_lost || idle_run;

  always_comb begin
    case (position)
      2'd2: expected_code = IDLE_CRC_LOW;
      2'd3: expected_code = IDLE_CRC_HIGH;
      default: expected_code = IDLE_ZERO;
    endcase
  end

  assign beat_quiet = group_idle && stage2_code == expected_code;

  always_comb begin
    case (stage2_code)
      IDLE_ZERO: framing = 8'h00;
      IDLE_CRC_LOW: framing = IDLE_FLIT_CRC[7:0];
      IDLE_CRC_HIGH: framing = IDLE_FLIT_CRC[15:8];
      default: framing = stage2_framing;
    endcase
  end

  assign slot_crc16 = stage2_code == IDLE_NONE ? stage2_slot_crc16 : 16'h0000;
  assign slot_crc32 = stage2_code == IDLE_NONE ? stage2_slot_crc32 : 32'h0000_0000;
  assign slot_tag = stage2_code == IDLE_NONE ? stage2_tag : 16'h0000;
  assign slot_line = stage2_code == IDLE_NONE ? stage2_line : 40'h00_0000_0000;

  // flit crc
  // the crc register holds the state advanced over one zero beat. after a run of idle
  // beats from position 0 the state is a constant, and the register is not clocked.
  assign idle_state[0] = 16'hffff;

  for (genvar k = 0; k < 4; k++) begin : g_idle_state
    rrc_crc16_beat u_idle_beat (
      .state(idle_state[k]),
      .data(136'h0),
      .next_state(idle_state[k+1])
    );
  end

  always_comb begin
    case ({group_idle, position})
      3'b100: crc_base = idle_state[1];
      3'b101: crc_base = idle_state[2];
      3'b110: crc_base = idle_state[3];
      3'b111: crc_base = idle_state[4];
      default: crc_base = crc_advanced_q;
    endcase
  end

  assign framing_masked = position[1] ? 8'h00 : framing;

  rrc_crc16_beat u_framing_crc (
    .state(16'h0000),
    .data({framing_masked, 128'h0}),
    .next_state(framing_crc)
  );

  assign crc_state = crc_base ^ slot_crc16 ^ framing_crc;

  rrc_crc16_beat u_crc_advance (
    .state(crc_state),
    .data(136'h0),
    .next_state(crc_advanced)
  );

  assign received_crc = {framing, group_idle ? IDLE_FLIT_CRC[7:0] : received_low_q};
  assign crc_pass = crc_state == received_crc;

  // slot type and format
  // framing bytes of idle beats left behind are zero
  always_comb begin
    if (position == 2'd0) begin
      slot_type = framing[3:0];
    end else if (group_idle) begin
      slot_type = SLOT_EMPTY;
    end else if (position == 2'd1) begin
      slot_type = slot1_type_q;
    end else if (position == 2'd2) begin
      slot_type = slot23_types_q[3:0];
    end else begin
      slot_type = slot23_types_q[7:4];
    end
  end

  always_comb begin
    case (slot_type)
      SLOT_EMPTY: slot_legal = 1'b1;
      SLOT_DATA: slot_legal = 1'b1;
      SLOT_MEMRD: slot_legal = !S2M;
      SLOT_MEMWR: slot_legal = !S2M;
      SLOT_DRS: slot_legal = S2M;
      SLOT_NDR: slot_legal = S2M;
      default: slot_legal = 1'b0;
    endcase
  end

  assign slot_data = slot_type == SLOT_DATA;
  assign slot_opener = slot_type == SLOT_OPENER;
  assign slot_header = S2M ? (slot_type == SLOT_DRS || slot_type == SLOT_NDR) : slot_type == SLOT_MEMRD;

  // a marked beat finds no open message and a new flit
  assign need_in = stage2_lost ? 3'd0 : need;
  assign leading_in = stage2_lost || leading;
  assign format_error_in = !stage2_lost && format_error_seen;
  assign headers_in = stage2_lost ? 4'h0 : {1'b0, headers_seen};
  assign body_in = !stage2_lost && body_seen;

  // data slots that lead the first flit after a discard belong to a lost message and
  // are skipped without a format error
  assign slot_needed = need_in != 3'd0;
  assign take_data = slot_needed && slot_data;
  assign slot_error = !slot_legal || (slot_needed && !slot_data) || (!slot_needed && slot_data && !leading_in);
  assign open_now = !slot_needed && slot_opener;
  assign header_now = !slot_needed && slot_header;
  assign body_now = take_data && need_in == 3'd1;

  always_comb begin
    if (take_data) begin
      need_next = need_in - 3'd1;
    end else if (open_now) begin
      need_next = 3'd4;
    end else begin
      need_next = need_in;
    end
  end

  assign headers_final = headers_in | ({3'b000, header_now} << position);
  assign body_final = body_in || body_now;
  assign flit_error = format_error_in || slot_error;

  // data signature
  assign signature_base = need_in == 3'd4 ? 32'hffff_ffff : signature;

  rrc_crc32_slot u_signature_advance (
    .state(signature_base),
    .data(128'h0),
    .next_state(signature_advanced)
  );

  assign signature_next = signature_advanced ^ slot_crc32;

  // flit outcome
  assign flit_end = beat_used && position == 2'd3;
  assign flit_pass = flit_end && crc_pass;
  assign flit_good = flit_pass && !flit_error;
  assign flit_format = flit_pass && flit_error;
  assign flit_crc_error = flit_end && !crc_pass && !hunting;
  assign flit_slip = flit_end && !crc_pass && hunting;
  assign message_abort = flit_format || flit_crc_error || beat_lost;
  assign report = message_abort || (flit_good && (headers_final != 4'h0 || body_final));

  // beat position and idle run
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_position <= 2'd0;
    end else if (beat_used) begin
      beat_position <= position + 2'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      idle_run <= 1'b1;
    end else if (beat_used) begin
      idle_run <= position == 2'd3 || beat_quiet;
    end
  end

  // crc state and framing bytes
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      crc_advanced_q <= '0;
    end else if (beat_used && !beat_quiet && position != 2'd3) begin
      crc_advanced_q <= crc_advanced;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      slot1_type_q <= SLOT_EMPTY;
    end else if (beat_used && !beat_quiet && position == 2'd0) begin
      slot1_type_q <= framing[7:4];
    end
  end

  // framing byte 1 was not stored when the idle run ends at beat 2, and is zero
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      slot23_types_q <= '0;
    end else if (beat_used && !beat_quiet && position == 2'd1) begin
      slot23_types_q <= framing;
    end else if (beat_used && !beat_quiet && position == 2'd2 && group_idle) begin
      slot23_types_q <= 8'h00;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      received_low_q <= '0;
    end else if (beat_used && !beat_quiet && position == 2'd2) begin
      received_low_q <= framing;
    end
  end

  // framing state
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      hunting <= 1'b1;
      failures <= 2'd0;
    end else if (beat_lost || flit_pass) begin
      hunting <= beat_lost;
      failures <= 2'd0;
    end else if (flit_crc_error) begin
      hunting <= failures == 2'd3;
      failures <= failures + 2'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      slip_pending <= 1'b0;
    end else if (stage2_valid) begin
      slip_pending <= flit_slip;
    end
  end

  // messages
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      leading <= 1'b1;
    end else if (beat_used) begin
      leading <= flit_end ? !flit_good : leading_in && slot_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      need <= 3'd0;
    end else if (beat_used) begin
      need <= (flit_end && !flit_good) ? 3'd0 : need_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      message_open <= 1'b0;
    end else if (beat_lost || flit_end) begin
      message_open <= flit_good && need_next != 3'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      message_tag <= '0;
      message_line <= '0;
    end else if (beat_used && open_now) begin
      message_tag <= slot_tag;
      message_line <= slot_line;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      signature <= '0;
    end else if (beat_used && take_data) begin
      signature <= signature_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      format_error_seen <= 1'b0;
      headers_seen <= 3'h0;
      body_seen <= 1'b0;
    end else if (beat_used) begin
      format_error_seen <= !flit_end && flit_error;
      headers_seen <= flit_end ? 3'h0 : headers_final[2:0];
      body_seen <= !flit_end && body_final;
    end
  end

  // edge 2: release
  for (genvar k = 0; k < 4; k++) begin : g_header
    always_ff @(posedge gated_clk) begin
      if (rst) begin
        release_header_tag[k] <= '0;
        release_header_line[k] <= '0;
      end else if (beat_used && header_now && position == k) begin
        release_header_tag[k] <= slot_tag;
        release_header_line[k] <= slot_line;
      end
    end

    // a header of M2S is always a MemRd, one of S2M a DRS or an NDR
    if (S2M) begin : g_type
      logic ndr;

      always_ff @(posedge gated_clk) begin
        if (rst) begin
          ndr <= 1'b0;
        end else if (beat_used && header_now && position == k) begin
          ndr <= slot_type == SLOT_NDR;
        end
      end

      assign release_out.header_type[k] = ndr ? SLOT_NDR : SLOT_DRS;
    end else begin : g_type
      assign release_out.header_type[k] = SLOT_MEMRD;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      release_body_tag <= '0;
      release_body_line <= '0;
      release_body_signature <= '0;
    end else if (beat_used && body_now) begin
      release_body_tag <= message_tag;
      release_body_line <= message_line;
      release_body_signature <= signature_next;
    end
  end

  // the parser is told the timestamp two cycles after the read
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      report_timestamp <= '0;
    end else if (report) begin
      report_timestamp <= timestamp - 32'd2;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      release_valid <= 1'b0;
      release_header_valid <= 4'h0;
      release_body_valid <= 1'b0;
      release_body_abort <= 1'b0;
    end else begin
      release_valid <= flit_good && (headers_final != 4'h0 || body_final);
      release_header_valid <= flit_good ? headers_final : 4'h0;
      release_body_valid <= flit_good && body_final;
      release_body_abort <= after_reset || (message_abort && message_open);
    end
  end

  assign release_out.valid = release_valid;
  assign release_out.timestamp = report_timestamp;
  assign release_out.header_valid = release_header_valid;
  assign release_out.header_tag = release_header_tag;
  assign release_out.header_line = release_header_line;
  assign release_out.body_valid = release_body_valid;
  assign release_out.body_type = SLOT_OPENER;
  assign release_out.body_tag = release_body_tag;
  assign release_out.body_line = release_body_line;
  assign release_out.body_signature = release_body_signature;
  assign release_out.body_abort = release_body_abort;

  // events, counts and lost content
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      after_reset <= 1'b1;
    end else begin
      after_reset <= 1'b0;
    end
  end

  // m2s content counts as lost from the first cycle of the reset, once, so that a long
  // reset steps the loss stamp only there and at the release
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      event_valid <= 1'b0;
      content_lost <= !S2M && !after_reset;
    end else begin
      event_valid <= message_abort;
      content_lost <= after_reset || message_abort;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      event_kind <= 3'd0;
    end else if (message_abort) begin
      event_kind <= beat_lost ? EVT_BEATS_LOST[2:0] : flit_format ? EVT_FORMAT_ERROR[2:0] : EVT_CRC_ERROR[2:0];
    end
  end

  assign event_out.kind = {1'b0, event_kind};
  assign event_out.direction = S2M;
  assign event_out.tag = 16'h0000;
  assign event_out.line = 40'h00_0000_0000;
  assign event_out.timestamp = report_timestamp;
  assign event_out.signature = 32'h0000_0000;
  assign event_out.shadow_signature = 32'h0000_0000;

  // flits are counted on the ungated clock because idle flits count too
  always_ff @(posedge clk) begin
    if (rst) begin
      count_flit <= 1'b0;
    end else begin
      count_flit <= flit_pass;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      count_crc_error <= 1'b0;
      count_format_error <= 1'b0;
      count_beats_lost <= 1'b0;
      count_slip <= 1'b0;
    end else begin
      count_crc_error <= flit_crc_error;
      count_format_error <= flit_format;
      count_beats_lost <= beat_lost;
      count_slip <= flit_slip;
    end
  end

  always_comb begin
    count_add = '0;
    count_add[CNT_FLITS] = {2'b00, count_flit};
    count_add[CNT_CRC_ERRORS] = {2'b00, count_crc_error};
    count_add[CNT_FORMAT_ERRORS] = {2'b00, count_format_error};
    count_add[CNT_BEATS_LOST] = {2'b00, count_beats_lost};
    count_add[CNT_SLIPS] = {2'b00, count_slip};
  end

endmodule
