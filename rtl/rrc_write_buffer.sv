module rrc_write_buffer (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic [15:0] write_timeout,
  /* verilator lint_off UNUSEDSIGNAL */
  input  rrc_pkg::release_t m2s_release,
  input  rrc_pkg::release_t s2m_release,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic content_lost,

  input  logic check_start,
  input  logic [39:0] check_line,
  input  logic [15:0] check_stamp,
  input  logic [31:0] check_signature,
  output logic check_allowed,
  output logic check_unknown,

  output logic request_valid,
  output logic request_drain,
  output logic request_poison,
  output logic [$clog2(rrc_pkg::WB_DEPTH)-1:0] request_index,
  output logic [39:0] request_line,
  output logic [31:0] request_signature,
  input  logic request_accept,

  input  logic drain_done,
  input  logic [$clog2(rrc_pkg::WB_DEPTH)-1:0] drain_index,
  input  logic drain_displaced_valid,
  input  logic [31:0] drain_displaced,
  input  logic [15:0] stamp,
  input  logic stamp_step,

  output logic loss_valid,
  output logic [4:0] loss_group,

  output rrc_pkg::event_t event_out,
  output logic event_valid,
  output logic [rrc_pkg::NUM_COUNTERS-1:0][2:0] count_add
);

  import rrc_pkg::*;

  localparam int DEPTH = WB_DEPTH;
  localparam int INDEX_BITS = $clog2(WB_DEPTH);
  localparam int NDR_DEPTH = 8;

  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_PENDING = 3'd1;
  localparam logic [2:0] STATE_COMPLETED = 3'd2;
  localparam logic [2:0] STATE_DRAINING = 3'd3;
  localparam logic [2:0] STATE_DRAINED = 3'd4;

  logic gated_clk;
  logic unit_enable;

  // input stage
  logic write_message;
  logic [3:0] ndr_message;
  logic write_valid;
  logic [15:0] write_tag;
  logic [39:0] write_line;
  logic [31:0] write_signature;
  logic [31:0] write_timestamp;
  logic [3:0] ndr_valid;
  logic [3:0][15:0] ndr_tag;

  // ndr queue
  logic [NDR_DEPTH-1:0][15:0] ndr_queue;
  logic [NDR_DEPTH-1:0][15:0] ndr_queue_next;
  logic [3:0] ndr_count;
  logic [3:0] ndr_base;
  logic [3:0][3:0] ndr_offset;
  logic [3:0] ndr_running;
  logic ndr_active;
  logic [DEPTH-1:0] ndr_match;
  logic ndr_hit;
  logic ndr_complete;

  // entries
  logic [DEPTH-1:0][2:0] entry_state;
  logic [DEPTH-1:0][15:0] entry_tag;
  logic [DEPTH-1:0][39:0] entry_line;
  logic [DEPTH-1:0][31:0] entry_signature;
  logic [DEPTH-1:0][31:0] entry_displaced;
  logic [DEPTH-1:0] entry_displaced_valid;
  logic [DEPTH-1:0][15:0] entry_stamp;
  logic [DEPTH-1:0] entry_retired;
  logic [DEPTH-1:0] entry_poison;
  logic [DEPTH-1:0] entry_old;
  logic [DEPTH-1:0][INDEX_BITS-1:0] line_pred;
  logic [DEPTH-1:0] line_pred_valid;
  logic [DEPTH-1:0] line_tail;
  logic [DEPTH-1:0][INDEX_BITS-1:0] tag_pred;
  logic [DEPTH-1:0] tag_pred_valid;
  logic [DEPTH-1:0] tag_tail;

  logic [DEPTH-1:0] is_free;
  logic [DEPTH-1:0] is_pending;
  logic [DEPTH-1:0] is_completed;
  logic [DEPTH-1:0] is_draining;
  logic [DEPTH-1:0] is_drained;
  logic [DEPTH-1:0] is_waiting;
  logic [DEPTH-1:0] is_undrained;

  // allocation
  logic any_free;
  logic [INDEX_BITS-1:0] free_index;
  logic queue_nonempty;
  logic [INDEX_BITS-1:0] head_index;
  logic write_tracked;
  logic write_untracked;
  logic reuse_head;
  logic [INDEX_BITS-1:0] alloc_index;
  logic [DEPTH-1:0] alloc_vector;
  logic [DEPTH-1:0] line_match;
  logic [DEPTH-1:0] line_same;
  logic [DEPTH-1:0] poison_passed;
  logic line_match_any;
  logic [INDEX_BITS-1:0] line_match_index;
  logic line_link;
  logic [DEPTH-1:0] tag_match;
  logic tag_match_any;
  logic [INDEX_BITS-1:0] tag_match_index;
  logic tag_link;

  // drained entries in drain order
  logic [DEPTH-1:0][INDEX_BITS-1:0] drained_queue;
  logic [INDEX_BITS-1:0] drained_head;
  logic [INDEX_BITS-1:0] drained_tail;
  logic [INDEX_BITS:0] drained_count;

  // expiry
  logic timer_run;
  logic [7:0] prescale;
  logic [15:0] unit_count;
  logic [16:0] unit_next;
  logic timer_tick;
  logic sweep_start;
  logic sweep_active;
  logic [INDEX_BITS-1:0] sweep_index;
  logic [DEPTH-1:0] sweep_vector;
  logic sweep_find;
  logic mark_old;
  logic sweep_advance;
  logic expire_pending;
  logic [DEPTH-1:0] expire_target;
  logic [INDEX_BITS-1:0] expire_index;
  logic expire_live;
  logic expire_now;
  logic expire_resolve;

  // shadow requests
  logic request_free;
  logic purge_pending;
  logic [39:0] purge_line;
  logic load_purge;
  logic [DEPTH-1:0] drain_ready;
  logic drain_any;
  logic [INDEX_BITS-1:0] drain_pick;
  logic load_drain;
  logic request_load;
  logic [DEPTH-1:0] poison_set;

  // chain updates
  logic [DEPTH-1:0] line_remove_vector;
  logic line_remove_pred_valid;
  logic [INDEX_BITS-1:0] line_remove_pred;
  logic [DEPTH-1:0] line_successor;
  logic [DEPTH-1:0] line_tail_restore;
  logic [DEPTH-1:0] tag_remove_vector;
  logic tag_remove_pred_valid;
  logic [INDEX_BITS-1:0] tag_remove_pred;
  logic [DEPTH-1:0] tag_successor;
  logic [DEPTH-1:0] tag_tail_restore;

  // check search
  logic [DEPTH-1:0] search_allowed;
  logic [DEPTH-1:0] search_unknown;
  logic [DEPTH-1:0] check_allowed_q;
  logic [DEPTH-1:0] check_unknown_q;

  logic [4:0] count_q;

  logic retire_enable;
  logic retire_clk;

  // unit clock gate
  assign unit_enable = rst || content_lost || write_message || |ndr_message || write_valid || |ndr_valid || ndr_count != '0 || request_valid || purge_pending || drain_done || |is_completed || timer_run || sweep_active || expire_pending || check_start || |count_q || event_valid || |(poison_passed & ~entry_poison);

  rrc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // released messages
  always_comb begin
    write_message = m2s_release.valid && m2s_release.body_valid && m2s_release.body_type == SLOT_MEMWR;
    for (int k = 0; k < 4; k++) begin
      ndr_message[k] = s2m_release.valid && s2m_release.header_valid[k] && s2m_release.header_type[k] == SLOT_NDR;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      ndr_valid <= '0;
    end else begin
      write_valid <= write_message;
      ndr_valid <= ndr_message;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_tag <= '0;
      write_line <= '0;
      write_signature <= '0;
      write_timestamp <= '0;
    end else if (write_message) begin
      write_tag <= m2s_release.body_tag;
      write_line <= m2s_release.body_line;
      write_signature <= m2s_release.body_signature;
      write_timestamp <= m2s_release.timestamp;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ndr_tag <= '0;
    end else if (|ndr_message) begin
      ndr_tag <= s2m_release.header_tag;
    end
  end

  // entry classes
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      is_free[i] = entry_state[i] == STATE_FREE;
      is_pending[i] = entry_state[i] == STATE_PENDING;
      is_completed[i] = entry_state[i] == STATE_COMPLETED;
      is_draining[i] = entry_state[i] == STATE_DRAINING;
      is_drained[i] = entry_state[i] == STATE_DRAINED;
      is_waiting[i] = is_pending[i] || is_completed[i];
      is_undrained[i] = is_waiting[i] || is_draining[i];
    end
  end

  // the ndrs of one flit enter the queue one cycle after its write, so a write is seen by the ndrs of its
  // own flit. The queue shifts, which keeps its head in entry 0 for the tag compare.
  always_comb begin
    ndr_base = ndr_count - 4'(ndr_active);
    ndr_running = '0;
    for (int k = 0; k < 4; k++) begin
      ndr_offset[k] = ndr_base + ndr_running;
      ndr_running = ndr_running + 4'(ndr_valid[k]);
    end
    for (int j = 0; j < NDR_DEPTH; j++) begin
      if (ndr_active && j < NDR_DEPTH - 1) begin
        ndr_queue_next[j] = ndr_queue[j + 1];
      end else begin
        ndr_queue_next[j] = ndr_queue[j];
      end
      for (int k = 0; k < 4; k++) begin
        if (ndr_valid[k] && ndr_offset[k] == 4'(j)) begin
          ndr_queue_next[j] = ndr_tag[k];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ndr_queue <= '0;
      ndr_count <= '0;
    end else if (ndr_active || |ndr_valid) begin
      ndr_queue <= ndr_queue_next;
      ndr_count <= ndr_base + ndr_running;
    end
  end

  // oldest pending entry of the tag
  always_comb begin
    ndr_active = ndr_count != '0 && !(expire_pending && ndr_count < 4'd4);
    for (int i = 0; i < DEPTH; i++) begin
      ndr_match[i] = is_pending[i] && !tag_pred_valid[i] && entry_tag[i] == ndr_queue[0];
    end
    ndr_hit = |ndr_match;
    ndr_complete = ndr_active && ndr_hit;
  end

  // allocation
  always_comb begin
    free_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (is_free[i]) begin
        free_index = INDEX_BITS'(i);
      end
    end
    any_free = |is_free;
    queue_nonempty = drained_count != '0;
    head_index = drained_queue[drained_head];
    write_tracked = write_valid && (any_free || queue_nonempty);
    write_untracked = write_valid && !any_free && !queue_nonempty;
    reuse_head = write_valid && !any_free && queue_nonempty;
    alloc_index = any_free ? free_index : head_index;
    for (int i = 0; i < DEPTH; i++) begin
      alloc_vector[i] = write_tracked && alloc_index == INDEX_BITS'(i);
    end
  end

  // youngest undrained entry of the line and youngest pending entry of the tag
  always_comb begin
    line_match_index = '0;
    tag_match_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      line_same[i] = is_undrained[i] && entry_line[i] == write_line;
      line_match[i] = line_same[i] && line_tail[i];
      tag_match[i] = is_pending[i] && tag_tail[i] && entry_tag[i] == write_tag;
      if (line_match[i]) begin
        line_match_index = INDEX_BITS'(i);
      end
      if (tag_match[i]) begin
        tag_match_index = INDEX_BITS'(i);
      end
    end
    line_match_any = |line_match;
    tag_match_any = |tag_match;
    line_link = line_match_any && !(drain_done && drain_index == line_match_index);
    tag_link = tag_match_any && !(ndr_complete && |(ndr_match & tag_match));
  end

  // expiry timer, a sweep round every write_timeout x 256 cycles while writes wait
  assign timer_run = write_timeout != '0 && |is_waiting;
  assign timer_tick = timer_run && prescale == 8'hff;
  assign unit_next = {1'b0, unit_count} + 17'd1;
  assign sweep_start = timer_tick && unit_next >= {1'b0, write_timeout};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      prescale <= '0;
    end else if (timer_run) begin
      prescale <= prescale + 8'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      unit_count <= '0;
    end else if (timer_tick) begin
      unit_count <= sweep_start ? '0 : unit_next[15:0];
    end
  end

  // the sweep marks waiting entries old and stops at one that is old already. That entry expires in a
  // later cycle, from registered terms, once the shadow request register is empty and no allocation,
  // drain result or full ndr queue changes the chains in the same cycle.
  always_comb begin
    request_free = !request_valid || request_accept;
    sweep_find = sweep_active && !expire_pending && |(sweep_vector & is_waiting & entry_old);
    mark_old = sweep_active && !expire_pending && |(sweep_vector & is_waiting & ~entry_old);
    expire_live = |(expire_target & is_waiting);
    expire_now = expire_pending && expire_live && !request_valid && !purge_pending && !write_valid && !drain_done && ndr_count < 4'd4;
    expire_resolve = expire_pending && (expire_now || !expire_live);
    sweep_advance = sweep_active && ((!expire_pending && !sweep_find) || expire_resolve);
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sweep_active <= 1'b0;
      sweep_index <= '0;
    end else if (sweep_start && !sweep_active) begin
      sweep_active <= 1'b1;
      sweep_index <= '0;
    end else if (sweep_advance) begin
      sweep_active <= sweep_index != INDEX_BITS'(DEPTH - 1);
      sweep_index <= sweep_index == INDEX_BITS'(DEPTH - 1) ? '0 : sweep_index + 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sweep_vector <= DEPTH'(1);
    end else if ((sweep_start && !sweep_active) || sweep_advance) begin
      sweep_vector <= sweep_advance ? {sweep_vector[DEPTH-2:0], sweep_vector[DEPTH-1]} : DEPTH'(1);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      expire_pending <= 1'b0;
      expire_target <= '0;
      expire_index <= '0;
    end else if (sweep_find || expire_resolve) begin
      expire_pending <= sweep_find;
      expire_target <= sweep_find ? sweep_vector : '0;
      expire_index <= sweep_index;
    end
  end

  // shadow request selection
  always_comb begin
    drain_pick = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      drain_ready[i] = is_completed[i] && !line_pred_valid[i];
      if (drain_ready[i]) begin
        drain_pick = INDEX_BITS'(i);
      end
    end
    drain_any = |drain_ready;
    load_purge = request_free && purge_pending;
    load_drain = request_free && !purge_pending && !expire_now && drain_any;
    request_load = load_purge || expire_now || load_drain;
  end

  // an entry older than a lost write on its line must not leave its own value in the shadow table, so it
  // drains as a purge. Lost content may have held a write to any line. Every undrained entry of the line is
  // older than an untracked write; behind an expired write the poison walks down the line's chain, one
  // predecessor a cycle, ahead of the drains, which go in line order.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      poison_passed[i] = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        poison_passed[i] = poison_passed[i] || (entry_poison[j] && is_undrained[j] && line_pred_valid[j] && line_pred[j] == INDEX_BITS'(i));
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      poison_set[i] = content_lost && is_undrained[i];
      poison_set[i] = poison_set[i] || (write_untracked && line_same[i]);
      poison_set[i] = poison_set[i] || (expire_now && line_pred_valid[expire_index] && line_pred[expire_index] == INDEX_BITS'(i));
      poison_set[i] = poison_set[i] || (poison_passed[i] && !entry_poison[i]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      purge_pending <= 1'b0;
      purge_line <= '0;
    end else if (write_untracked) begin
      purge_pending <= 1'b1;
      purge_line <= write_line;
    end else if (load_purge) begin
      purge_pending <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_drain <= 1'b0;
    end else if (request_accept || request_load) begin
      request_valid <= request_load;
      request_drain <= load_drain;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      request_line <= '0;
      request_signature <= '0;
      request_index <= '0;
    end else if (request_load) begin
      if (load_purge) begin
        request_line <= purge_line;
      end else if (expire_now) begin
        request_line <= entry_line[expire_index];
      end else begin
        request_line <= entry_line[drain_pick];
      end
      request_signature <= entry_signature[drain_pick];
      request_index <= drain_pick;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      request_poison <= 1'b0;
    end else if (request_load) begin
      request_poison <= entry_poison[drain_pick] || poison_set[drain_pick];
    end else if (poison_set[request_index]) begin
      request_poison <= 1'b1;
    end
  end

  // chain removal: a drained or completed entry unlinks its successor, an expired one hands it its own
  // predecessor. Successors look up the removed entries as a vector, which keeps the tag compare of an ndr
  // off an encoder.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      line_remove_vector[i] = (drain_done && drain_index == INDEX_BITS'(i)) || (expire_now && expire_target[i]);
      tag_remove_vector[i] = (ndr_complete && ndr_match[i]) || (expire_now && is_pending[i] && expire_target[i]);
    end
    line_remove_pred_valid = expire_now && line_pred_valid[expire_index];
    line_remove_pred = line_pred[expire_index];
    tag_remove_pred_valid = !ndr_complete && tag_pred_valid[expire_index];
    tag_remove_pred = tag_pred[expire_index];
    for (int i = 0; i < DEPTH; i++) begin
      line_successor[i] = line_pred_valid[i] && line_remove_vector[line_pred[i]];
      tag_successor[i] = tag_pred_valid[i] && tag_remove_vector[tag_pred[i]];
      line_tail_restore[i] = expire_now && line_tail[expire_index] && line_pred_valid[expire_index] && line_pred[expire_index] == INDEX_BITS'(i);
      tag_tail_restore[i] = expire_now && is_pending[expire_index] && tag_tail[expire_index] && tag_pred_valid[expire_index] && tag_pred[expire_index] == INDEX_BITS'(i);
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic state_load;
    logic [2:0] state_next;

    always_comb begin
      state_load = 1'b1;
      state_next = entry_state[i];
      if (alloc_vector[i]) begin
        state_next = STATE_PENDING;
      end else if (ndr_complete && ndr_match[i]) begin
        state_next = STATE_COMPLETED;
      end else if (load_drain && drain_pick == INDEX_BITS'(i)) begin
        state_next = STATE_DRAINING;
      end else if (drain_done && drain_index == INDEX_BITS'(i)) begin
        state_next = STATE_DRAINED;
      end else if (expire_now && expire_target[i]) begin
        state_next = STATE_FREE;
      end else begin
        state_load = 1'b0;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        entry_state[i] <= STATE_FREE;
      end else if (state_load) begin
        entry_state[i] <= state_next;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        entry_tag[i] <= '0;
        entry_line[i] <= '0;
        entry_signature[i] <= '0;
      end else if (alloc_vector[i]) begin
        entry_tag[i] <= write_tag;
        entry_line[i] <= write_line;
        entry_signature[i] <= write_signature;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        entry_displaced[i] <= '0;
        entry_displaced_valid[i] <= 1'b0;
        entry_stamp[i] <= '0;
      end else if (drain_done && drain_index == INDEX_BITS'(i)) begin
        entry_displaced[i] <= drain_displaced;
        entry_displaced_valid[i] <= drain_displaced_valid;
        entry_stamp[i] <= stamp;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        entry_poison[i] <= 1'b0;
      end else if (alloc_vector[i]) begin
        entry_poison[i] <= content_lost;
      end else if (poison_set[i]) begin
        entry_poison[i] <= 1'b1;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        entry_old[i] <= 1'b0;
      end else if (alloc_vector[i]) begin
        entry_old[i] <= 1'b0;
      end else if (mark_old && sweep_vector[i]) begin
        entry_old[i] <= 1'b1;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        line_pred[i] <= '0;
        line_pred_valid[i] <= 1'b0;
      end else if (alloc_vector[i]) begin
        line_pred[i] <= line_match_index;
        line_pred_valid[i] <= line_link;
      end else if (line_successor[i]) begin
        line_pred[i] <= line_remove_pred;
        line_pred_valid[i] <= line_remove_pred_valid;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        line_tail[i] <= 1'b0;
      end else if (alloc_vector[i]) begin
        line_tail[i] <= 1'b1;
      end else if (write_tracked && line_match[i]) begin
        line_tail[i] <= 1'b0;
      end else if (line_tail_restore[i]) begin
        line_tail[i] <= 1'b1;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        tag_pred[i] <= '0;
        tag_pred_valid[i] <= 1'b0;
      end else if (alloc_vector[i]) begin
        tag_pred[i] <= tag_match_index;
        tag_pred_valid[i] <= tag_link;
      end else if (tag_successor[i]) begin
        tag_pred[i] <= tag_remove_pred;
        tag_pred_valid[i] <= tag_remove_pred_valid;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        tag_tail[i] <= 1'b0;
      end else if (alloc_vector[i]) begin
        tag_tail[i] <= 1'b1;
      end else if (write_tracked && tag_match[i]) begin
        tag_tail[i] <= 1'b0;
      end else if (tag_tail_restore[i]) begin
        tag_tail[i] <= 1'b1;
      end
    end
  end

  // drain stamp retirement
  // a drained entry is retired once the stamp is 2^15 steps past its drain stamp, found
  // by an equality compare because the stamp steps by one. Without it, a read inserted
  // more than 2^15 steps after the drain would see the drain as after its insert. The
  // flags have a gate of their own that opens when the stamp steps.
  assign retire_enable = rst || stamp_step;

  rrc_clock_gate u_retire_gate (
    .clk(clk),
    .enable(retire_enable),
    .test_enable(test_enable),
    .gated_clk(retire_clk)
  );

  for (genvar i = 0; i < DEPTH; i++) begin : g_retire
    always_ff @(posedge retire_clk) begin
      if (rst) begin
        entry_retired[i] <= 1'b0;
      end else if (drain_done && drain_index == INDEX_BITS'(i)) begin
        entry_retired[i] <= 1'b0;
      end else if (is_drained[i] && stamp == {~entry_stamp[i][15], entry_stamp[i][14:0]}) begin
        entry_retired[i] <= 1'b1;
      end
    end
  end

  // drain order queue
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      drained_queue <= '0;
    end else if (drain_done) begin
      drained_queue[drained_tail] <= drain_index;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      drained_head <= '0;
      drained_tail <= '0;
      drained_count <= '0;
    end else if (drain_done || reuse_head) begin
      if (reuse_head) begin
        drained_head <= drained_head == INDEX_BITS'(DEPTH - 1) ? '0 : drained_head + 1'b1;
      end
      if (drain_done) begin
        drained_tail <= drained_tail == INDEX_BITS'(DEPTH - 1) ? '0 : drained_tail + 1'b1;
      end
      drained_count <= drained_count + (INDEX_BITS + 1)'(drain_done) - (INDEX_BITS + 1)'(reuse_head);
    end
  end

  // losses of freed, untracked and expired writes
  always_comb begin
    loss_valid = reuse_head || write_untracked || expire_now;
    if (reuse_head) begin
      loss_group = entry_line[head_index][4:0];
    end else if (write_untracked) begin
      loss_group = write_line[4:0];
    end else begin
      loss_group = entry_line[expire_index][4:0];
    end
  end

  // check search, first stage per entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic line_equal;
      logic own_equal;
      logic displaced_equal;
      logic after_insert;
      line_equal = entry_line[i] == check_line;
      own_equal = entry_signature[i] == check_signature;
      displaced_equal = entry_displaced_valid[i] && entry_displaced[i] == check_signature;
      after_insert = !entry_retired[i] && 16'(entry_stamp[i] - check_stamp) < 16'h8000;
      search_allowed[i] = line_equal && ((is_undrained[i] && own_equal) || (is_drained[i] && after_insert && (own_equal || displaced_equal)));
      search_unknown[i] = line_equal && is_drained[i] && after_insert && !entry_displaced_valid[i];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      check_allowed_q <= '0;
      check_unknown_q <= '0;
    end else if (check_start) begin
      check_allowed_q <= search_allowed;
      check_unknown_q <= search_unknown;
    end
  end

  // second stage
  assign check_allowed = |check_allowed_q;
  assign check_unknown = |check_unknown_q;

  // untracked write event
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= write_untracked;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      event_out <= '0;
    end else if (write_untracked) begin
      event_out.kind <= EVT_UNTRACKED_WRITE;
      event_out.direction <= 1'b0;
      event_out.tag <= write_tag;
      event_out.line <= write_line;
      event_out.timestamp <= write_timestamp;
      event_out.signature <= '0;
      event_out.shadow_signature <= '0;
    end
  end

  // counts
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      count_q <= '0;
    end else begin
      count_q[0] <= write_tracked;
      count_q[1] <= write_untracked;
      count_q[2] <= ndr_complete;
      count_q[3] <= ndr_active && !ndr_hit;
      count_q[4] <= expire_now;
    end
  end

  always_comb begin
    count_add = '0;
    count_add[CNT_WRITES] = {2'b00, count_q[0]};
    count_add[CNT_WRITES_UNTRACKED] = {2'b00, count_q[1]};
    count_add[CNT_NDR_MATCHED] = {2'b00, count_q[2]};
    count_add[CNT_NDR_ORPHANS] = {2'b00, count_q[3]};
    count_add[CNT_WRITES_EXPIRED] = {2'b00, count_q[4]};
  end

endmodule
