module rrc_tracker (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic [15:0] read_timeout,
  input  logic [15:0] write_timeout,
  /* verilator lint_off UNUSEDSIGNAL */
  input  rrc_pkg::release_t m2s_release,
  input  rrc_pkg::release_t s2m_release,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic m2s_content_lost,
  input  logic m2s_parser_reset,
  input  logic s2m_content_lost,
  output rrc_pkg::event_t m2s_side_event,
  output logic m2s_side_event_valid,
  output rrc_pkg::event_t s2m_side_event,
  output logic s2m_side_event_valid,
  output logic [rrc_pkg::NUM_COUNTERS-1:0][2:0] count_add
);

  import rrc_pkg::*;

  localparam int INDEX_BITS = $clog2(WB_DEPTH);

  logic gated_clk;
  logic unit_enable;

  // request table
  logic lookup_valid;
  logic lookup_hit;
  logic lookup_duplicate;
  logic [15:0] lookup_tag;
  logic [39:0] lookup_line;
  logic [15:0] lookup_stamp;
  logic [31:0] lookup_timestamp;
  event_t read_event;
  logic read_event_valid;
  logic [NUM_COUNTERS-1:0][2:0] table_count_add;

  // write buffer
  logic check_allowed;
  logic check_unknown;
  logic request_valid;
  logic request_drain;
  logic request_poison;
  logic [INDEX_BITS-1:0] request_index;
  logic [39:0] request_line;
  logic [31:0] request_signature;
  logic request_accept;
  logic buffer_loss_valid;
  logic [4:0] buffer_loss_group;
  event_t write_event;
  logic write_event_valid;
  logic [NUM_COUNTERS-1:0][2:0] buffer_count_add;

  // shadow table
  logic check_request;
  logic [39:0] check_request_line;
  logic check_accept;
  logic check_done;
  logic check_hit;
  logic [31:0] check_signature;
  logic drain_hold;
  logic drain_done;
  logic [INDEX_BITS-1:0] drain_index;
  logic drain_displaced_valid;
  logic [31:0] drain_displaced;
  logic [15:0] stamp;
  logic stamp_step;
  logic shadow_loss_valid;
  logic [4:0] shadow_loss_group;
  logic loss_after;

  // drs header and body
  logic drs_header_now;
  logic drs_body_now;
  logic abort_now;
  logic [1:0] header_hold;
  logic lookup_wait;
  logic abort_seen;
  logic lookup_orphan;
  logic lookup_arm;
  logic orphan_raise;
  logic [23:0] quiet_count;

  // open check
  logic check_armed;
  logic check_pending;
  logic check_issued;
  logic check_result;
  logic [15:0] check_tag;
  logic [39:0] check_line;
  logic [15:0] check_stamp;
  logic check_shadow_hit;
  logic [31:0] check_shadow_signature;
  logic body_held;
  logic [31:0] body_signature;
  logic [31:0] body_timestamp;
  logic body_ready;
  logic check_start;
  logic [31:0] start_signature;
  logic [31:0] start_timestamp;

  // second stage of the check
  logic stage_valid;
  logic [15:0] stage_tag;
  logic [39:0] stage_line;
  logic [31:0] stage_signature;
  logic [31:0] stage_timestamp;
  logic stage_loss;
  logic shadow_hit;
  logic [31:0] shadow_signature;
  logic outcome_allowed;
  logic outcome_unknown;
  logic outcome_matched;
  logic outcome_unchecked;
  logic outcome_mismatch;

  // events and counts
  event_t orphan_event;
  event_t mismatch_event;
  logic mismatch_valid;
  logic m2s_busy;
  logic s2m_busy;
  logic [3:0] count_q;
  logic [1:0] unchecked_q;
  logic [NUM_COUNTERS-1:0][2:0] check_count_add;

  // unit clock gate
  assign unit_enable = rst || m2s_content_lost || s2m_content_lost || drs_header_now || |header_hold || lookup_valid || check_pending || check_done || drs_body_now || abort_now || body_held || stage_valid || mismatch_valid || |count_q || |unchecked_q || read_event_valid || write_event_valid || m2s_busy || s2m_busy;

  rrc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  rrc_req_table u_req_table (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .read_timeout(read_timeout),
    .drain_stamp(stamp),
    .m2s_release(m2s_release),
    .s2m_release(s2m_release),
    .lookup_valid(lookup_valid),
    .lookup_hit(lookup_hit),
    .lookup_duplicate(lookup_duplicate),
    .lookup_tag(lookup_tag),
    .lookup_line(lookup_line),
    .lookup_stamp(lookup_stamp),
    .lookup_timestamp(lookup_timestamp),
    .event_out(read_event),
    .event_valid(read_event_valid),
    .count_add(table_count_add)
  );

  rrc_write_buffer u_write_buffer (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .write_timeout(write_timeout),
    .m2s_release(m2s_release),
    .s2m_release(s2m_release),
    .content_lost(m2s_content_lost),
    .check_start(check_start),
    .check_line(check_line),
    .check_stamp(check_stamp),
    .check_signature(start_signature),
    .check_allowed(check_allowed),
    .check_unknown(check_unknown),
    .request_valid(request_valid),
    .request_drain(request_drain),
    .request_poison(request_poison),
    .request_index(request_index),
    .request_line(request_line),
    .request_signature(request_signature),
    .request_accept(request_accept),
    .drain_done(drain_done),
    .drain_index(drain_index),
    .drain_displaced_valid(drain_displaced_valid),
    .drain_displaced(drain_displaced),
    .stamp(stamp),
    .stamp_step(stamp_step),
    .loss_valid(buffer_loss_valid),
    .loss_group(buffer_loss_group),
    .event_out(write_event),
    .event_valid(write_event_valid),
    .count_add(buffer_count_add)
  );

  rrc_shadow_table u_shadow_table (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .content_lost(m2s_content_lost),
    .check_request(check_request),
    .check_line(check_request_line),
    .check_accept(check_accept),
    .check_done(check_done),
    .check_hit(check_hit),
    .check_signature(check_signature),
    .drain_hold(drain_hold),
    .request_valid(request_valid),
    .request_drain(request_drain),
    .request_poison(request_poison),
    .request_index(request_index),
    .request_line(request_line),
    .request_signature(request_signature),
    .request_accept(request_accept),
    .drain_done(drain_done),
    .drain_index(drain_index),
    .drain_displaced_valid(drain_displaced_valid),
    .drain_displaced(drain_displaced),
    .loss_valid(shadow_loss_valid),
    .loss_group(shadow_loss_group)
  );

  rrc_loss_record u_loss_record (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .drain_step(drain_done),
    .content_lost(m2s_content_lost || s2m_content_lost),
    .first_valid(buffer_loss_valid),
    .first_group(buffer_loss_group),
    .second_valid(shadow_loss_valid),
    .second_group(shadow_loss_group),
    .query_group(check_line[4:0]),
    .query_stamp(check_stamp),
    .query_after(loss_after),
    .stamp(stamp),
    .stamp_step(stamp_step)
  );

  // drs messages
  always_comb begin
    drs_header_now = 1'b0;
    for (int k = 0; k < 4; k++) begin
      drs_header_now = drs_header_now || (s2m_release.valid && s2m_release.header_valid[k] && s2m_release.header_type[k] == SLOT_DRS);
    end
    drs_body_now = s2m_release.valid && s2m_release.body_valid && s2m_release.body_type == SLOT_DRS;
    abort_now = s2m_release.body_abort;
  end

  // A drain read at edge 4 or 5 of a drs header's flit would write the shadow table at edge 6 or 7, when
  // the header's check read may need it, so drains are held there. A drain read at edge 3 can only push a
  // check read from edge 5 to 6, which the check's second stage still takes in time.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      header_hold <= '0;
    end else begin
      header_hold <= {header_hold[0], drs_header_now};
    end
  end

  assign drain_hold = |header_hold || check_pending;

  // lookup result
  always_comb begin
    lookup_orphan = lookup_valid && !lookup_hit && !lookup_duplicate;
    lookup_arm = lookup_valid && lookup_hit && !abort_seen && !abort_now;
    orphan_raise = lookup_orphan && quiet_count == '0 && !m2s_parser_reset;
    check_request = lookup_arm || check_pending;
    check_request_line = lookup_arm ? lookup_line : check_line;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lookup_wait <= 1'b0;
      abort_seen <= 1'b0;
    end else if (drs_header_now || lookup_valid || abort_now) begin
      lookup_wait <= drs_header_now || (lookup_wait && !lookup_valid);
      abort_seen <= !drs_header_now && !lookup_valid && (abort_seen || (abort_now && lookup_wait));
    end
  end

  // orphans raise no event while the m2s parser is in reset and for read_timeout x 256
  // cycles after lost m2s content. the count has a gate of its own, so that the quiet
  // time does not hold the tracker's branch open on an idle link
  logic quiet_enable;
  logic quiet_clk;

  assign quiet_enable = rst || m2s_content_lost || m2s_parser_reset || quiet_count != '0;

  rrc_clock_gate u_quiet_gate (
    .clk(clk),
    .enable(quiet_enable),
    .test_enable(test_enable),
    .gated_clk(quiet_clk)
  );

  always_ff @(posedge quiet_clk) begin
    if (rst) begin
      quiet_count <= '0;
    end else if (m2s_content_lost || m2s_parser_reset) begin
      quiet_count <= {read_timeout, 8'h00};
    end else if (quiet_count != '0) begin
      quiet_count <= quiet_count - 24'd1;
    end
  end

  // open check
  always_comb begin
    body_ready = drs_body_now || body_held;
    check_start = check_armed && check_issued && body_ready && !abort_now;
    start_signature = body_held ? body_signature : s2m_release.body_signature;
    start_timestamp = body_held ? body_timestamp : s2m_release.timestamp;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      check_armed <= 1'b0;
    end else if (lookup_valid || check_start || abort_now || drs_header_now) begin
      check_armed <= lookup_arm || (check_armed && !check_start && !abort_now && !drs_header_now);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      check_pending <= 1'b0;
      check_issued <= 1'b0;
    end else if (lookup_arm || check_request) begin
      check_pending <= check_request && !check_accept;
      check_issued <= check_accept || (check_issued && !lookup_arm);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      check_tag <= '0;
      check_line <= '0;
      check_stamp <= '0;
    end else if (lookup_arm) begin
      check_tag <= lookup_tag;
      check_line <= lookup_line;
      check_stamp <= lookup_stamp;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      check_result <= 1'b0;
      check_shadow_hit <= 1'b0;
      check_shadow_signature <= '0;
    end else if (lookup_arm || check_done) begin
      check_result <= check_done;
      check_shadow_hit <= check_hit;
      check_shadow_signature <= check_signature;
    end
  end

  // a body that arrives before its shadow read has been issued waits here
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      body_held <= 1'b0;
    end else if (drs_body_now || check_start || abort_now || (lookup_valid && !lookup_arm)) begin
      body_held <= !check_start && !abort_now && !(lookup_valid && !lookup_arm) && (body_held || (drs_body_now && (check_armed || lookup_wait)));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      body_signature <= '0;
      body_timestamp <= '0;
    end else if (drs_body_now && !check_start) begin
      body_signature <= s2m_release.body_signature;
      body_timestamp <= s2m_release.timestamp;
    end
  end

  // first stage, buffer search and loss record
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= check_start;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_tag <= '0;
      stage_line <= '0;
      stage_signature <= '0;
      stage_timestamp <= '0;
      stage_loss <= 1'b0;
    end else if (check_start) begin
      stage_tag <= check_tag;
      stage_line <= check_line;
      stage_signature <= start_signature;
      stage_timestamp <= start_timestamp;
      stage_loss <= loss_after;
    end
  end

  // second stage. The shadow result of a check read issued at the body's release arrives in this cycle.
  always_comb begin
    shadow_hit = check_result ? check_shadow_hit : check_hit;
    shadow_signature = check_result ? check_shadow_signature : check_signature;
    outcome_allowed = (shadow_hit && shadow_signature == stage_signature) || check_allowed;
    outcome_unknown = !shadow_hit || stage_loss || check_unknown;
    outcome_matched = stage_valid && outcome_allowed;
    outcome_unchecked = stage_valid && !outcome_allowed && outcome_unknown;
    outcome_mismatch = stage_valid && !outcome_allowed && !outcome_unknown;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      mismatch_valid <= 1'b0;
    end else begin
      mismatch_valid <= outcome_mismatch;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      mismatch_event <= '0;
    end else if (outcome_mismatch) begin
      mismatch_event.kind <= EVT_MISMATCH;
      mismatch_event.direction <= 1'b1;
      mismatch_event.tag <= stage_tag;
      mismatch_event.line <= stage_line;
      mismatch_event.timestamp <= stage_timestamp;
      mismatch_event.signature <= stage_signature;
      mismatch_event.shadow_signature <= shadow_hit ? shadow_signature : '0;
    end
  end

  always_comb begin
    orphan_event = '0;
    orphan_event.kind = EVT_ORPHAN;
    orphan_event.direction = 1'b1;
    orphan_event.tag = lookup_tag;
    orphan_event.timestamp = lookup_timestamp;
  end

  // side events
  logic [1:0] m2s_dropped;
  logic [1:0] s2m_dropped;

  rrc_event_merge u_m2s_merge (
    .clk(gated_clk),
    .rst(rst),
    .first_event(read_event),
    .first_valid(read_event_valid),
    .second_event(write_event),
    .second_valid(write_event_valid),
    .event_out(m2s_side_event),
    .event_valid(m2s_side_event_valid),
    .dropped(m2s_dropped),
    .busy(m2s_busy)
  );

  rrc_event_merge u_s2m_merge (
    .clk(gated_clk),
    .rst(rst),
    .first_event(orphan_event),
    .first_valid(orphan_raise),
    .second_event(mismatch_event),
    .second_valid(mismatch_valid),
    .event_out(s2m_side_event),
    .event_valid(s2m_side_event_valid),
    .dropped(s2m_dropped),
    .busy(s2m_busy)
  );

  // counts
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      count_q <= '0;
      unchecked_q <= '0;
    end else begin
      count_q[0] <= outcome_matched;
      count_q[1] <= outcome_mismatch;
      count_q[2] <= lookup_orphan;
      count_q[3] <= lookup_valid && lookup_duplicate;
      unchecked_q <= 2'(outcome_unchecked) + 2'(lookup_valid && lookup_duplicate);
    end
  end

  always_comb begin
    check_count_add = '0;
    check_count_add[CNT_RETURNS_MATCHED] = {2'b00, count_q[0]};
    check_count_add[CNT_MISMATCHES] = {2'b00, count_q[1]};
    check_count_add[CNT_ORPHANS] = {2'b00, count_q[2]};
    check_count_add[CNT_DUPLICATE_TAGS] = {2'b00, count_q[3]};
    check_count_add[CNT_UNCHECKED] = {1'b0, unchecked_q};
    check_count_add[CNT_EVENTS_DROPPED] = 3'(m2s_dropped) + 3'(s2m_dropped);
  end

  assign count_add = table_count_add | buffer_count_add | check_count_add;

endmodule
