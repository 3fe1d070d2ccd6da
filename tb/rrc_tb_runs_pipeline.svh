  // Tallies of one tag since a mark. Every line that the tag's MemRds name is known and every
  // return is wrong, so a DRS that finds an entry raises a MISMATCH with that entry's line and any
  // other DRS is an orphan. An inserted MemRd must be found exactly once, by whichever DRS.
  // The expectations are added after the count, because the simulator loses what a loop body
  // writes to a local before it calls a class method, as seen after the loop.
  static function string tag_tally(input string where, input int from, input logic [15:0] tag,
                                   input logic [39:0] lines [$], input int returns);
    logic [23:0] keys [$];
    int inserted [$];
    int found [$];
    int seen_kind [$];
    logic [23:0] seen_line [$];
    int orphan_count;
    int found_count;
    int slot;
    logic [63:0] data;
    string problem;
    foreach (lines[i]) begin
      slot = -1;
      foreach (keys[k]) if (keys[k] == lines[i][23:0]) slot = k;
      if (slot < 0) begin
        keys.push_back(lines[i][23:0]);
        inserted.push_back(0);
        found.push_back(0);
        slot = keys.size() - 1;
      end
      inserted[slot] = inserted[slot] + 1;
    end
    orphan_count = 0;
    found_count = 0;
    for (int i = from; i < port_events.size(); i++) begin
      data = port_events[i].data;
      slot = -1;
      foreach (keys[k]) if (keys[k] == data[23:0]) slot = k;
      if (data[39:24] != tag) begin
      end else if (int'(data[63:60]) == K_ORPHAN) begin
        orphan_count = orphan_count + 1;
        seen_kind.push_back(K_ORPHAN);
        seen_line.push_back(24'h0);
      end else if (slot >= 0 && int'(data[63:60]) == K_UNTRACKED_READ) begin
        inserted[slot] = inserted[slot] - 1;
        seen_kind.push_back(K_UNTRACKED_READ);
        seen_line.push_back(keys[slot]);
      end else if (slot >= 0 && int'(data[63:60]) == K_MISMATCH) begin
        found[slot] = found[slot] + 1;
        found_count = found_count + 1;
        seen_kind.push_back(K_MISMATCH);
        seen_line.push_back(keys[slot]);
      end
    end
    problem = "";
    foreach (keys[k]) begin
      if (found[k] != inserted[k])
        problem = {problem, $sformatf(" line 0x%06h found %0d times by %0d inserted MemRds,", keys[k], found[k], inserted[k])};
    end
    if (found_count + orphan_count != returns)
      problem = {problem, $sformatf(" %0d returns, %0d found an entry, %0d orphans", returns, found_count, orphan_count)};
    if (problem != "") problem = $sformatf("%s: tag 0x%04h%s", where, tag, problem);
    foreach (seen_kind[i]) begin
      expect_event(seen_kind[i], seen_kind[i] == K_UNTRACKED_READ ? M2S : S2M, tag, {16'h0, seen_line[i]}, -1);
      expected[expected.size() - 1].fields_known = 1'b0;
    end
    return problem;
  endfunction

  static task account_tag(input string where, input int from, input logic [15:0] tag,
                          input logic [39:0] lines [$], input int returns);
    string problem;
    problem = tag_tally(where, from, tag, lines, returns);
    if (problem != "") fail(problem);
  endtask

  static task write_known_lines(input logic [39:0] lines [$], input logic [15:0] tag_base);
    int edge_number;
    foreach (lines[i]) put_memwr(tag_base + 16'(i), lines[i], 32'h7a00 + 32'(i));
    flush(M2S, edge_number);
    foreach (lines[i]) put_ndr(tag_base + 16'(i));
    flush(S2M, edge_number);
    wait_cycles(40);
  endtask

  // wrong data for every return
  static function logic [511:0] wrong_payload(input int n);
    return payload_of(32'h7f00_0000 + 32'(n));
  endfunction

  static task push_drs_at(input logic [15:0] tag, input int n, input int at_edge);
    logic [511:0] payload;
    payload = wrong_payload(n);
    void'(push_flit(S2M, make_flit(s_empty(), s_empty(), s_empty(), s_tag(T_DRS, tag)), 0, 0, 0, at_edge));
    void'(push_flit(S2M, make_flit(s_data(payload, 0), s_data(payload, 1), s_data(payload, 2), s_data(payload, 3))));
  endtask

  static task wrong_drs(input logic [15:0] tag, input int n);
    logic [511:0] payload;
    payload = wrong_payload(n);
    put(S2M, s_tag(T_DRS, tag));
    for (int j = 0; j < 4; j++) put(S2M, s_data(payload, j));
  endtask

  // fill ways 0 to 2 of four sets, so that a flit of four MemRd to them queues four inserts for way 3
  static task fill_three_ways(input logic [7:0] index, input logic [7:0] high, output logic [15:0] tags [$]);
    int edge_number;
    logic [15:0] tag;
    tags.delete();
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 3; k++) begin
        tag = tag_in_set(8'(index + j), 8'(high + k));
        tags.push_back(tag);
        put_memrd(tag, {32'h2600_0000, 8'(index + j)});
      end
      put_empty(M2S);
    end
    flush(M2S, edge_number);
  endtask

  static task return_all(input logic [15:0] tags [$]);
    int edge_number;
    foreach (tags[i]) put_drs(tags[i], 32'h7e00 + 32'(i));
    flush(S2M, edge_number);
  endtask

  // P3: lost M2S content while a drain of the line is in flight; afterwards the line has no
  // shadow entry, and a wrong return of a read inserted later is unchecked
  static task race_drain_loss(input int d, input logic [39:0] line);
    int edge_number;
    int m2s_edge;
    logic [15:0] tag;
    string where;
    where = $sformatf("drain against lost M2S content %0d", d);
    tag = 16'h7300 + 16'(d + 16);
    snapshot_all();
    put_memwr(tag, line, 32'h7300 + 32'(d + 16));
    flush(M2S, edge_number);
    put_ndr(tag);
    flush(S2M, edge_number);
    put_memwr(tag + 16'h0100, line, 32'h7400 + 32'(d + 16));
    flush(M2S, edge_number);
    m2s_edge = core_edges + 20;
    void'(push_flit(M2S, make_flit(s_empty(), s_empty(), s_empty(), s_empty(), 1'b1), 0, 0, 0, m2s_edge));
    void'(push_flit(S2M, make_flit(s_tag(T_NDR, tag + 16'h0100), s_empty(), s_empty(), s_empty()), 0, 0, 0, m2s_edge + d));
    wait_both_sent();
    expect_event(K_CRC_ERROR, M2S, 0, 0, flit_edge(M2S, flit_serial[M2S] - 1));
    wait_cycles(40);
    put_memrd(tag + 16'h0200, line);
    flush(M2S, edge_number);
    put_drs(tag + 16'h0200, 32'h7500 + 32'(d + 16));
    flush(S2M, edge_number);
    check_events(where);
    read_counters();
    expect_count(where, C_M2S_CRC_ERRORS, 1);
    expect_count(where, C_WRITES, 2);
    expect_count(where, C_NDR_MATCHED, 2);
    expect_count(where, C_READS, 1);
    expect_count(where, C_UNCHECKED, 1);
    expect_others_zero(where, '{C_M2S_FLITS, C_S2M_FLITS, C_M2S_CRC_ERRORS, C_WRITES, C_NDR_MATCHED, C_READS, C_UNCHECKED});
  endtask

  // P1: MemRd and DRS of one tag released around the same cycle, with an old word of the same tag
  // and another line in the way; any outcome leaves at most the entry for one later DRS
  static task race_same_cycle(input int d, input logic [39:0] old_line, input logic [39:0] line);
    int from;
    int edge_number;
    int m2s_edge;
    logic [15:0] tag;
    string where;
    where = $sformatf("same-cycle race %0d", d);
    tag = tag_in_set(8'(16 + d + 6), 8'h71);
    from = port_events.size();
    put(M2S, s_empty());
    put(M2S, s_empty());
    put(M2S, s_empty());
    put_memrd(tag, old_line);
    flush(M2S, edge_number);
    wrong_drs(tag, 0);
    flush(S2M, edge_number);
    m2s_edge = core_edges + 20;
    void'(push_flit(M2S, make_flit(s_empty(), s_empty(), s_empty(), s_header(T_MEMRD, tag, line)), 0, 0, 0, m2s_edge));
    push_drs_at(tag, 1, m2s_edge + d);
    wait_both_sent();
    wait_cycles(40);
    wrong_drs(tag, 2);
    flush(S2M, edge_number);
    put_memrd(tag, line);
    flush(M2S, edge_number);
    wrong_drs(tag, 3);
    flush(S2M, edge_number);
    wrong_drs(tag, 4);
    flush(S2M, edge_number);
    account_tag(where, from, tag, '{old_line, line, line}, 5);
    check_events(where);
  endtask

  // P2: a DRS of a removed tag whose old word is still in the way SRAM, while a new MemRd of that
  // set waits in the insert queue for the same way; the DRS must be an orphan and leave the new entry
  static task race_queued_way(input int d, input logic [39:0] old_line, input logic [39:0] line);
    int from;
    int edge_number;
    int m2s_edge;
    logic [7:0] index;
    logic [15:0] old_tag;
    logic [15:0] tag;
    logic [15:0] fillers [$];
    slot_t s [4];
    string where;
    where = $sformatf("queued way %0d", d);
    index = 8'(8'h94 + 4 * (d + 4));
    old_tag = tag_in_set(index + 3, 8'h72);
    tag = tag_in_set(index + 3, 8'h73);
    from = port_events.size();
    put(M2S, s_empty());
    put(M2S, s_empty());
    put(M2S, s_empty());
    put_memrd(old_tag, old_line);
    flush(M2S, edge_number);
    wrong_drs(old_tag, 10);
    flush(S2M, edge_number);
    fill_three_ways(index, 8'h74, fillers);
    for (int j = 0; j < 3; j++) begin
      fillers.push_back(tag_in_set(8'(index + j), 8'h77));
      s[j] = s_header(T_MEMRD, fillers[fillers.size() - 1], {32'h2700_0000, 8'(index + j)});
    end
    s[3] = s_header(T_MEMRD, tag, line);
    m2s_edge = core_edges + 20;
    void'(push_flit(M2S, make_flit(s[0], s[1], s[2], s[3]), 0, 0, 0, m2s_edge));
    push_drs_at(old_tag, 11, m2s_edge + d);
    wait_both_sent();
    wait_cycles(40);
    wrong_drs(tag, 12);
    flush(S2M, edge_number);
    wrong_drs(tag, 13);
    wrong_drs(old_tag, 14);
    flush(S2M, edge_number);
    return_all(fillers);
    account_tag(where, from, old_tag, '{old_line}, 3);
    account_tag(where, from, tag, '{line}, 2);
    check_events(where);
  endtask

  // P4: a DRS removes a MemRd whose insert is still queued, a second DRS of the tag follows at
  // once and a MemRd of another tag takes the freed way; the removed insert is never found again
  static task race_removed_insert(input int d, input logic [39:0] line, input logic [39:0] other_line);
    int from;
    int edge_number;
    int m2s_edge;
    logic [7:0] index;
    logic [15:0] tag;
    logic [15:0] other;
    logic [15:0] fillers [$];
    logic [511:0] first;
    logic [511:0] second;
    slot_t s [4];
    string where;
    where = $sformatf("removed insert %0d", d);
    index = 8'(8'hd0 + 4 * (d + 4));
    tag = tag_in_set(index + 3, 8'h78);
    other = tag_in_set(index + 3, 8'h79);
    from = port_events.size();
    fill_three_ways(index, 8'h7a, fillers);
    for (int j = 0; j < 3; j++) begin
      fillers.push_back(tag_in_set(8'(index + j), 8'h7d));
      s[j] = s_header(T_MEMRD, fillers[fillers.size() - 1], {32'h2800_0000, 8'(index + j)});
    end
    s[3] = s_header(T_MEMRD, tag, line);
    m2s_edge = core_edges + 20;
    void'(push_flit(M2S, make_flit(s[0], s[1], s[2], s[3]), 0, 0, 0, m2s_edge));
    void'(push_flit(M2S, make_flit(s_empty(), s_empty(), s_empty(), s_header(T_MEMRD, other, other_line))));
    first = wrong_payload(20);
    second = wrong_payload(21);
    void'(push_flit(S2M, make_flit(s_empty(), s_empty(), s_empty(), s_tag(T_DRS, tag)), 0, 0, 0, m2s_edge + d));
    void'(push_flit(S2M, make_flit(s_data(first, 0), s_data(first, 1), s_data(first, 2), s_data(first, 3))));
    void'(push_flit(S2M, make_flit(s_tag(T_DRS, tag), s_data(second, 0), s_data(second, 1), s_data(second, 2))));
    void'(push_flit(S2M, make_flit(s_data(second, 3), s_empty(), s_empty(), s_empty())));
    wait_both_sent();
    wait_cycles(40);
    wrong_drs(other, 22);
    flush(S2M, edge_number);
    wrong_drs(other, 23);
    wrong_drs(tag, 24);
    flush(S2M, edge_number);
    return_all(fillers);
    account_tag(where, from, tag, '{line}, 3);
    account_tag(where, from, other, '{other_line}, 2);
    check_events(where);
  endtask

  // table pipeline races; with READ_TIMEOUT = 0 every orphan raises its event once the first
  // drain race has lost M2S content
  static task run_pipeline_races();
    int first;
    logic [39:0] known [$];
    reg_write(A_READ_TIMEOUT, 32'h0);
    for (int d = -16; d <= 8; d++) race_drain_loss(d, {32'h2900_0000 + 32'(d + 16), 8'(32 + d + 16)});
    known = '{40'h2a_0000_0031, 40'h2a_0000_0132, 40'h2a_0000_0233, 40'h2a_0000_0334, 40'h2a_0000_0435};
    write_known_lines(known, 16'h7600);
    snapshot_all();
    first = port_events.size();
    for (int d = -6; d <= 6; d++) race_same_cycle(d, known[0], known[1]);
    for (int d = -4; d <= 10; d++) race_queued_way(d, known[2], known[3]);
    for (int d = -4; d <= 10; d++) race_queued_way_zero(d, known[2], known[3]);
    for (int d = -4; d <= 10; d++) race_removed_insert(d, known[3], known[4]);
    read_counters();
    expect_count("pipeline races", C_DUPLICATE_TAGS, 0);
    expect_count("pipeline races", C_READS_EXPIRED, 0);
    expect_count("pipeline races", C_MISMATCHES, count_events(K_MISMATCH, first));
    expect_count("pipeline races", C_ORPHANS, count_events(K_ORPHAN, first));
    print_counters("pipeline races");
    check_log("pipeline races");
  endtask
