  static function void engine_setup_lines();
    for (int k = 0; k < 8; k++) line_upper[k] = rand32();
  endfunction

  static function logic [31:0] initial_seed(input logic [39:0] line);
    return line[31:0] ^ {line[39:32], 24'h0} ^ 32'hc0ff_ee11;
  endfunction

  static function logic [31:0] memory_seed(input logic [39:0] line);
    return line_memory.exists(line) ? line_memory[line] : initial_seed(line);
  endfunction

  static function logic [39:0] universe_line();
    return {line_upper[rand32() % line_uppers], 8'(rand32() % line_sets)};
  endfunction

  static function bit retired(input logic [39:0] line);
    return line_retired.exists(line) && line_retired[line];
  endfunction

  static function int new_message(input int kind, input int dir, input int item, input int flit);
    message_t m;
    m.kind = kind;
    m.dir = dir;
    m.item = item;
    m.first_flit = flit;
    m.last_flit = (kind == MSG_MEMRD || kind == MSG_NDR) ? flit : -1;
    m.done_edge = -1;
    m.header_state = 0;
    m.state = 0;
    m.unsure = 1'b0;
    msgs.push_back(m);
    open_messages[dir].push_back(msgs.size() - 1);
    return msgs.size() - 1;
  endfunction

  // host side
  static function bit issue_read(input int k, input int flit, input logic [39:0] line,
                                 input bit planted, output slot_t slot);
    int index;
    logic [7:0] set_index;
    logic [15:0] tag;
    read_t r;
    for (int attempt = 0; attempt < 24; attempt++) begin
      set_index = 8'(rand32());
      index = 4 * int'(set_index) + k;
      if (way_owner[index] >= 0 || way_free_edge[index] > core_edges) continue;
      tag = tag_in_set(set_index, 8'(rand32()));
      if (tag_free_edge[tag] > core_edges) continue;
      r.tag = tag;
      r.line = line;
      r.way_index = index;
      r.state = R_ISSUED;
      r.ready_edge = FOREVER;
      r.planted = planted && plant_kind == 1;
      r.silent = planted && plant_kind == 2;
      r.wrong = planted;
      reads.push_back(r);
      way_owner[index] = reads.size() - 1;
      way_free_edge[index] = FOREVER;
      tag_free_edge[tag] = FOREVER;
      outstanding++;
      void'(new_message(MSG_MEMRD, M2S, reads.size() - 1, flit));
      if (planted) plant_read = reads.size() - 1;
      slot = s_header(T_MEMRD, tag, line, 6'(rand32()), 6'(rand32()), 60'({rand32(), rand32()}));
      return 1'b1;
    end
    return 1'b0;
  endfunction

  static task host_slot(input int k, input int flit, output slot_t slot);
    logic [39:0] line;
    write_t w;
    if (plant_request && plant_read < 0) begin
      if (issue_read(k, flit, plant_line, 1'b1, slot)) return;
    end
    if (write_percent > 0 && core_edges >= write_pause_until && open_writes < max_open_writes
        && chance(write_percent)) begin
      line = universe_line();
      if (!retired(line)) begin
        w.tag = next_write_tag;
        next_write_tag++;
        w.line = line;
        w.data_seed = next_seed;
        next_seed++;
        w.state = W_ISSUED;
        w.ready_edge = FOREVER;
        w.previous = line_last_write.exists(line) ? line_last_write[line] : -1;
        w.issue_edge = core_edges;
        open_writes++;
        writes.push_back(w);
        line_last_write[line] = writes.size() - 1;
        line_open[line] = line_open.exists(line) ? line_open[line] + 1 : 1;
        open_message[M2S] = new_message(MSG_MEMWR, M2S, writes.size() - 1, flit);
        open_payload[M2S] = payload_of(w.data_seed);
        open_remaining[M2S] = 4;
        begin slot = s_header(T_MEMWR, w.tag, line, 6'(rand32()), 6'(rand32()), 60'({rand32(), rand32()})); return; end
      end
    end
    if (read_percent > 0 && outstanding < max_outstanding && chance(read_percent)) begin
      if (known_lines.size() > 0 && chance(known_read_percent)) line = known_lines[rand32() % known_lines.size()];
      else line = universe_line();
      if (issue_read(k, flit, line, 1'b0, slot)) return;
    end
    begin slot = s_empty(); return; end
  endtask

  // device side
  static function int ready_write();
    int eligible [$];
    int w;
    int previous;
    for (int i = 0; i < device_writes.size() && i < 16; i++) begin
      w = device_writes[i];
      previous = writes[w].previous;
      if (writes[w].ready_edge > core_edges) continue;
      if (previous >= 0 && writes[previous].state < W_NDR_SENT) continue;
      eligible.push_back(i);
    end
    if (eligible.size() == 0) return -1;
    return eligible[rand32() % eligible.size()];
  endfunction

  static function int ready_read();
    int eligible [$];
    for (int i = 0; i < device_reads.size() && i < 32; i++) begin
      if (reads[device_reads[i]].ready_edge <= core_edges) eligible.push_back(i);
    end
    if (eligible.size() == 0) return -1;
    return eligible[rand32() % eligible.size()];
  endfunction

  static task device_slot(input int k, input int flit, output slot_t slot);
    int wi;
    int ri;
    int w;
    int r;
    logic [31:0] data_seed;
    wi = ready_write();
    ri = -1;
    if (plant_read >= 0 && reads[plant_read].state == R_AT_DEVICE && reads[plant_read].ready_edge <= core_edges) begin
      foreach (device_reads[i]) if (device_reads[i] == plant_read) ri = i;
    end
    if (ri < 0) begin
      if (wi >= 0 && chance(ndr_percent)) begin
        ri = -1;
      end else begin
        ri = ready_read();
      end
    end else begin
      wi = -1;
    end
    if (ri >= 0) begin
      r = device_reads[ri];
      device_reads.delete(ri);
      reads[r].state = R_RETURNING;
      outstanding--;
      if (!reads[r].wrong && chance(wrong_percent)) reads[r].wrong = 1'b1;
      data_seed = reads[r].wrong ? (32'hf000_0000 | 32'(r)) : memory_seed(reads[r].line);
      open_message[S2M] = new_message(MSG_DRS, S2M, r, flit);
      open_payload[S2M] = payload_of(data_seed);
      open_remaining[S2M] = 4;
      begin slot = s_tag(T_DRS, reads[r].tag, 112'({rand32(), rand32(), rand32(), rand32()})); return; end
    end
    if (wi >= 0) begin
      w = device_writes[wi];
      device_writes.delete(wi);
      writes[w].state = W_NDR_SENT;
      line_memory[writes[w].line] = writes[w].data_seed;
      line_open[writes[w].line]--;
      void'(new_message(MSG_NDR, S2M, w, flit));
      begin slot = s_tag(T_NDR, writes[w].tag, 112'({rand32(), rand32(), rand32(), rand32()})); return; end
    end
    begin slot = s_empty(); return; end
  endtask

  static function slot_t engine_slot(input int dir, input int flit);
    slot_t slot;
    if (open_remaining[dir] > 0) begin
      slot = s_data(open_payload[dir], 4 - open_remaining[dir]);
      open_remaining[dir]--;
      if (open_remaining[dir] == 0) msgs[open_message[dir]].last_flit = flit;
      return slot;
    end
    return s_empty();
  endfunction

  static task engine_make_flit(input int dir);
    slot_t s [4];
    int flit;
    flit = flit_serial[dir];
    for (int k = 0; k < 4; k++) begin
      s[k] = engine_slot(dir, flit);
      if (s[k].kind == T_EMPTY && open_remaining[dir] == 0 && engine_messages[dir]) begin
        if (dir == M2S) host_slot(k, flit, s[k]);
        else device_slot(k, flit, s[k]);
      end
    end
    void'(push_flit(dir, make_flit(s[0], s[1], s[2], s[3])));
  endtask

  // completion of messages at the pins, and their effect sixteen cycles later
  static function void engine_flit_sent(input int dir, input int flit);
    int id;
    int keep [$];
    foreach (open_messages[dir][i]) begin
      id = open_messages[dir][i];
      if (msgs[id].first_flit > flit) begin
        keep.push_back(id);
        continue;
      end
      if (msgs[id].first_flit == flit)
        msgs[id].header_state = flit_cut[dir][flit] ? ST_LOST : (msgs[id].unsure ? ST_UNSURE : ST_DONE);
      if (flit_cut[dir][flit]) msgs[id].state = ST_LOST;
      if (msgs[id].last_flit == flit) begin
        msgs[id].done_edge = core_edges;
        if (msgs[id].state == 0) msgs[id].state = msgs[id].unsure ? ST_UNSURE : ST_DONE;
        commit_queue[dir].push_back(id);
      end else begin
        keep.push_back(id);
      end
    end
    open_messages[dir] = keep;
  endfunction

  // a reset of a direction at edge_number: recent messages become unsure
  static function void engine_damage(input int dir, input int edge_number);
    int id;
    foreach (commit_queue[dir][i]) begin
      id = commit_queue[dir][i];
      if (msgs[id].done_edge >= edge_number - 12 && msgs[id].state == ST_DONE) msgs[id].state = ST_UNSURE;
      if (msgs[id].done_edge >= edge_number - 12 && msgs[id].header_state == ST_DONE) msgs[id].header_state = ST_UNSURE;
    end
    foreach (open_messages[dir][i]) begin
      id = open_messages[dir][i];
      msgs[id].unsure = 1'b1;
      if (msgs[id].header_state == ST_DONE && flit_pin_edge[dir][msgs[id].first_flit] >= edge_number - 12)
        msgs[id].header_state = ST_UNSURE;
    end
  endfunction

  // at the release of a reset the stream goes on with idle beats at the same positions,
  // so that the parser locks on an idle flit; every message not yet sent is lost
  static function void engine_release(input int dir);
    int id;
    flit_t idle;
    idle = make_flit(s_empty(), s_empty(), s_empty(), s_empty());
    engine_messages[dir] = 1'b0;
    foreach (beat_queue[dir][i]) begin
      if (beat_queue[dir][i].valid && beat_queue[dir][i].index >= 0) beat_queue[dir][i].data = idle[beat_queue[dir][i].index];
    end
    open_remaining[dir] = 0;
    foreach (open_messages[dir][i]) begin
      id = open_messages[dir][i];
      msgs[id].state = ST_LOST;
      if (msgs[id].header_state == 0) msgs[id].header_state = ST_LOST;
      msgs[id].done_edge = core_edges;
      commit_queue[dir].push_back(id);
    end
    open_messages[dir].delete();
  endfunction

  static function void hold_read(input int r, input int until_edge);
    int index;
    index = reads[r].way_index;
    if (way_owner[index] == r) way_owner[index] = -1;
    way_free_edge[index] = until_edge;
    tag_free_edge[reads[r].tag] = until_edge;
  endfunction

  static function void abandon_read(input int r);
    if (reads[r].state == R_ISSUED || reads[r].state == R_AT_DEVICE) outstanding--;
    reads[r].state = R_ABANDONED;
    hold_read(r, core_edges + expiry_hold);
  endfunction

  static function void abandon_write(input int w);
    if (writes[w].state != W_DONE && writes[w].state != W_ABANDONED) open_writes--;
    writes[w].state = W_ABANDONED;
    line_retired[writes[w].line] = 1'b1;
  endfunction

  static function void know_line(input logic [39:0] line, input int edge_number);
    if (!line_known.exists(line) || line_known[line] < m2s_loss_edge) known_lines.push_back(line);
    line_known[line] = edge_number;
  endfunction

  static function void commit(input int id);
    message_t m;
    int r;
    int w;
    m = msgs[id];
    case (m.kind)
      MSG_MEMRD: begin
        r = m.item;
        if (m.state == ST_DONE) begin
          reads[r].state = R_AT_DEVICE;
          reads[r].ready_edge = core_edges + read_latency;
          if (!reads[r].planted && read_latency_spread > 0) reads[r].ready_edge += rand_range(0, read_latency_spread);
          device_reads.push_back(r);
          tally_reads++;
        end else begin
          if (m.state == ST_UNSURE) begin
            tally_reads_unsure++;
            tally_read_expiry_unsure++;
          end
          abandon_read(r);
        end
      end
      MSG_MEMWR: begin
        w = m.item;
        if (m.state == ST_DONE) begin
          writes[w].state = W_AT_DEVICE;
          writes[w].ready_edge = core_edges + write_latency + rand_range(0, write_latency_spread);
          device_writes.push_back(w);
          tally_writes++;
        end else begin
          if (m.state == ST_UNSURE) begin
            tally_writes_unsure++;
            tally_write_expiry_unsure++;
          end
          line_open[writes[w].line]--;
          abandon_write(w);
        end
      end
      MSG_DRS: begin
        r = m.item;
        reads[r].state = R_DONE;
        if (m.header_state == ST_DONE) begin
          hold_read(r, core_edges + 40);
          if (m.state == ST_DONE) begin
            tally_returns++;
            if (reads[r].wrong) begin
              tally_wrong++;
              if (reads[r].silent) begin
              end else if (reads[r].planted) begin
                tally_planted++;
                expect_event(K_MISMATCH, S2M, reads[r].tag, reads[r].line, m.done_edge, 1'b0,
                             signature(payload_of(32'hf000_0000 | 32'(r))),
                             memory_seed_signature(reads[r].line), 1'b1, "planted mismatch");
              end else begin
                expect_event(K_MISMATCH, S2M, reads[r].tag, reads[r].line, m.done_edge, 1'b1);
                expected[expected.size() - 1].fields_known = 1'b0;
              end
            end
          end else if (m.state == ST_UNSURE) begin
            tally_returns_unsure++;
            if (reads[r].wrong) begin
              expect_event(K_MISMATCH, S2M, reads[r].tag, reads[r].line, -1, 1'b1);
              expected[expected.size() - 1].fields_known = 1'b0;
            end
          end
        end else begin
          hold_read(r, core_edges + expiry_hold);
          if (m.header_state == ST_LOST) begin
            tally_read_expiry++;
          end else begin
            tally_read_expiry_unsure++;
            tally_returns_unsure++;
            if (reads[r].wrong) begin
              expect_event(K_MISMATCH, S2M, reads[r].tag, reads[r].line, -1, 1'b1);
              expected[expected.size() - 1].fields_known = 1'b0;
            end
          end
        end
      end
      MSG_NDR: begin
        w = m.item;
        if (m.state == ST_DONE) begin
          writes[w].state = W_DONE;
          open_writes--;
          tally_ndrs++;
          // a write that was pending at a loss of M2S content drains poisoned
          if (!retired(writes[w].line) && writes[w].issue_edge > m2s_loss_edge) know_line(writes[w].line, m.done_edge);
        end else begin
          if (m.state == ST_LOST) begin
            tally_write_expiry++;
          end else begin
            tally_ndrs_unsure++;
            tally_write_expiry_unsure++;
          end
          abandon_write(w);
        end
      end
      default: ;
    endcase
  endfunction

  static function logic [31:0] memory_seed_signature(input logic [39:0] line);
    return signature(payload_of(memory_seed(line)));
  endfunction

  // the block lost every table at a core reset: the device forgets what it owes
  static function void engine_core_reset();
    foreach (reads[r]) if (reads[r].state != R_DONE && reads[r].state != R_ABANDONED) reads[r].state = R_ABANDONED;
    foreach (writes[w]) if (writes[w].state != W_DONE && writes[w].state != W_ABANDONED) writes[w].state = W_ABANDONED;
    foreach (msgs[id]) msgs[id].state = ST_LOST;
    open_messages[0].delete();
    open_messages[1].delete();
    commit_queue[0].delete();
    commit_queue[1].delete();
    device_reads.delete();
    device_writes.delete();
    known_lines.delete();
    line_open.delete();
    outstanding = 0;
    open_writes = 0;
    for (int i = 0; i < 1024; i++) begin
      way_owner[i] = -1;
      way_free_edge[i] = 0;
    end
    for (int t = 0; t < 65536; t++) tag_free_edge[t] = 0;
    plant_read = -1;
    plant_request = 1'b0;
    m2s_loss_edge = core_edges;
    engine_clear_tallies();
  endfunction

  static function void engine_clear_tallies();
    tally_reads = 0;
    tally_reads_unsure = 0;
    tally_writes = 0;
    tally_writes_unsure = 0;
    tally_returns = 0;
    tally_returns_unsure = 0;
    tally_ndrs = 0;
    tally_ndrs_unsure = 0;
    tally_read_expiry = 0;
    tally_read_expiry_unsure = 0;
    tally_write_expiry = 0;
    tally_write_expiry_unsure = 0;
    tally_wrong = 0;
    tally_planted = 0;
  endfunction

  // a line whose value the block certainly knows: drained long ago, nothing in flight
  static function bit pick_known_line(output logic [39:0] line, input int known_after, input int known_before);
    int candidates [$];
    foreach (known_lines[i]) begin
      line = known_lines[i];
      if (retired(line)) continue;
      if (line_known[line] < known_after || line_known[line] > known_before || line_known[line] > core_edges - 150) continue;
      if (line_open.exists(line) && line_open[line] != 0) continue;
      candidates.push_back(i);
    end
    if (candidates.size() == 0) return 1'b0;
    line = known_lines[candidates[rand32() % candidates.size()]];
    return 1'b1;
  endfunction

  // Stop writes, read a line and return wrong data for it. With kind 1 the line is known and
  // the return must raise a MISMATCH, with kind 2 its signature was lost before the read and
  // the return must raise nothing.
  static task plant_mismatch(output int read_index, input int kind = 1, input int known_after = -1,
                             input int known_before = FOREVER);
    logic [39:0] line;
    if (known_after < 0) known_after = m2s_loss_edge + 20;
    write_pause_until = FOREVER;
    wait_cycles(160);
    if (!pick_known_line(line, known_after, known_before)) begin
      fail($sformatf("no known line to plant a mismatch on: %0d writes, %0d NDRs, %0d known lines, %0d reads outstanding",
                     tally_writes, tally_ndrs, known_lines.size(), outstanding));
      read_index = -1;
      write_pause_until = core_edges;
      return;
    end
    plant_line = line;
    plant_kind = kind;
    plant_read = -1;
    plant_request = 1'b1;
    while (plant_read < 0) @(posedge core_clk);
    plant_request = 1'b0;
    read_index = plant_read;
    while (reads[read_index].state != R_DONE) @(posedge core_clk);
    write_pause_until = core_edges + 60;
  endtask

  // engine tallies against the counters
  static task check_engine_counters(input string where, input int wrong_low, input int wrong_high);
    int returns;
    expect_count(where, C_READS, tally_reads, tally_reads + tally_reads_unsure);
    expect_count(where, C_WRITES, tally_writes, tally_writes + tally_writes_unsure);
    expect_count(where, C_NDR_MATCHED, tally_ndrs, tally_ndrs + tally_ndrs_unsure);
    returns = delta(C_RETURNS_MATCHED) + delta(C_MISMATCHES) + delta(C_UNCHECKED);
    if (returns < tally_returns || returns > tally_returns + tally_returns_unsure)
      fail($sformatf("%s: %0d returns checked, expected %0d to %0d", where, returns, tally_returns, tally_returns + tally_returns_unsure));
    expect_count(where, C_MISMATCHES, wrong_low, wrong_high);
    if (delta(C_MISMATCHES) != count_events(K_MISMATCH, 0))
      fail($sformatf("%s: MISMATCHES %0d against %0d MISMATCH events", where, delta(C_MISMATCHES), count_events(K_MISMATCH, 0)));
    expect_count(where, C_READS_UNTRACKED, 0);
    expect_count(where, C_WRITES_UNTRACKED, 0);
    expect_count(where, C_ORPHANS, 0);
    expect_count(where, C_NDR_ORPHANS, 0);
    expect_count(where, C_DUPLICATE_TAGS, 0);
    expect_count(where, C_EVENTS_DROPPED, 0);
    expect_count(where, C_READS_EXPIRED, tally_read_expiry, tally_read_expiry + tally_read_expiry_unsure);
    expect_count(where, C_WRITES_EXPIRED, tally_write_expiry, tally_write_expiry + tally_write_expiry_unsure);
  endtask
