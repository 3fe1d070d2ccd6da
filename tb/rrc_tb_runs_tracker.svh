  // A read returned around the sweep of the set before its own, one pass after the sweep aged it,
  // is either found or expired, never both. Each try starts from a core reset, so that the sweep
  // starts at set 0 with the first insert and reaches set 0 again 256 cycles later.
  static task return_against_sweep();
    int m2s_edge;
    int found;
    int expired;
    int orphans;
    logic [15:0] tag;
    logic [15:0] other;
    logic [511:0] payload;
    string where;
    for (int d = -6; d <= 6; d++) begin
      where = $sformatf("return against the sweep %0d", d);
      all_resets();
      reg_write(A_READ_TIMEOUT, 32'd1);
      lock_both();
      snapshot_all();
      tag = tag_in_set(8'h01, 8'(8'h50 + d + 6));
      other = tag_in_set(8'h80, 8'h4f);
      payload = payload_of(32'h0700 + 32'(d + 6));

      // the read in slot 3 takes way 3 of set 1, the one in slot 0 keeps the table occupied
      m2s_edge = core_edges + 20;
      void'(push_flit(M2S, make_flit(s_header(T_MEMRD, other, 40'h14_0000_0080), s_empty(), s_empty(),
                                     s_header(T_MEMRD, tag, 40'h14_0000_0001)), 0, 0, 0, m2s_edge));
      void'(push_flit(S2M, make_flit(s_empty(), s_empty(), s_empty(), s_tag(T_DRS, tag)), 0, 0, 0, m2s_edge + 257 + d));
      void'(push_flit(S2M, make_flit(s_data(payload, 0), s_data(payload, 1), s_data(payload, 2), s_data(payload, 3))));
      wait_both_sent();
      wait_until_edge(m2s_edge + 900);
      expect_event(K_ORPHAN, S2M, tag, 0, -1, 1'b1);
      check_events(where);
      read_counters();
      found = delta(C_UNCHECKED);
      expired = delta(C_READS_EXPIRED);
      orphans = delta(C_ORPHANS);
      expect_count(where, C_READS, 2);
      if (found + orphans != 1) fail($sformatf("%s: one DRS, %0d found its entry and %0d were orphans", where, found, orphans));
      if (found + expired != 2) fail($sformatf("%s: two reads, %0d returned and %0d expired", where, found, expired));
      expect_others_zero(where, '{C_M2S_FLITS, C_S2M_FLITS, C_READS, C_UNCHECKED, C_ORPHANS, C_READS_EXPIRED});
    end
  endtask

  // An eviction in any group makes a wrong return of a known line of that group, read before it,
  // unchecked. The eviction is the last drain before the return.
  static task evicted_groups();
    int edge_number;
    logic [39:0] line;
    logic [15:0] tag;
    string where;
    all_resets();
    lock_both();
    for (int g = 0; g < 32; g++) begin
      where = $sformatf("eviction in group %0d", g);
      snapshot_all();
      line = {32'h2b00_0000 + 32'(g), 8'(g)};
      tag = 16'h1a00 + 16'(g);
      put_memwr(tag, line, 32'h5b00 + 32'(g));
      flush(M2S, edge_number);
      put_ndr(tag);
      flush(S2M, edge_number);
      put_memrd(tag + 16'h0100, line);
      flush(M2S, edge_number);

      // five lines of another set of the group, the fifth evicts one of the first four
      for (int k = 0; k < 5; k++) put_memwr(16'h1c00 + 16'(8 * g + k), {32'h2b00_0100 + 32'(8 * g + k), 8'(8'h60 + g)}, 32'h5c00 + 32'(8 * g + k));
      flush(M2S, edge_number);
      for (int k = 0; k < 5; k++) put_ndr(16'h1c00 + 16'(8 * g + k));
      flush(S2M, edge_number);
      put_drs(tag + 16'h0100, 32'h5bff);
      flush(S2M, edge_number);
      check_events(where);
      read_counters();
      expect_count(where, C_WRITES, 6);
      expect_count(where, C_NDR_MATCHED, 6);
      expect_count(where, C_READS, 1);
      expect_count(where, C_UNCHECKED, 1);
      expect_others_zero(where, '{C_M2S_FLITS, C_S2M_FLITS, C_WRITES, C_NDR_MATCHED, C_READS, C_UNCHECKED});
    end
  endtask

  // fill ways 1 to 3 of four sets, so that a flit of four MemRd to them queues four inserts for way 0
  static task fill_upper_ways(input logic [7:0] index, input logic [7:0] high, output logic [15:0] tags [$]);
    int edge_number;
    logic [15:0] tag;
    tags.delete();
    for (int j = 0; j < 4; j++) begin
      put_empty(M2S);
      for (int k = 0; k < 3; k++) begin
        tag = tag_in_set(8'(index + j), 8'(high + k));
        tags.push_back(tag);
        put_memrd(tag, {32'h2c00_0000, 8'(index + j)});
      end
    end
    flush(M2S, edge_number);
  endtask

  // P2 for way 0: ways 1 to 3 of four sets are held, so that a flit of four MemRd queues four
  // inserts for way 0, the new MemRd of the old tag's set last
  static task race_queued_way_zero(input int d, input logic [39:0] old_line, input logic [39:0] line);
    int from;
    int edge_number;
    int m2s_edge;
    logic [7:0] index;
    logic [15:0] old_tag;
    logic [15:0] tag;
    logic [15:0] fillers [$];
    slot_t s [4];
    string where;
    where = $sformatf("queued way 0, %0d", d);
    index = 8'(8'h20 + 4 * (d + 4));
    old_tag = tag_in_set(index + 3, 8'h82);
    tag = tag_in_set(index + 3, 8'h83);
    from = port_events.size();
    put_memrd(old_tag, old_line);
    flush(M2S, edge_number);
    wrong_drs(old_tag, 30);
    flush(S2M, edge_number);

    fill_upper_ways(index, 8'h84, fillers);
    for (int j = 0; j < 3; j++) begin
      fillers.push_back(tag_in_set(8'(index + j), 8'h87));
      s[j] = s_header(T_MEMRD, fillers[fillers.size() - 1], {32'h2d00_0000, 8'(index + j)});
    end
    s[3] = s_header(T_MEMRD, tag, line);
    m2s_edge = core_edges + 20;
    void'(push_flit(M2S, make_flit(s[0], s[1], s[2], s[3]), 0, 0, 0, m2s_edge));
    push_drs_at(old_tag, 31, m2s_edge + d);
    wait_both_sent();
    wait_cycles(40);
    wrong_drs(tag, 32);
    flush(S2M, edge_number);
    wrong_drs(tag, 33);
    wrong_drs(old_tag, 34);
    flush(S2M, edge_number);
    return_all(fillers);
    account_tag(where, from, old_tag, '{old_line}, 3);
    account_tag(where, from, tag, '{line}, 2);
    check_events(where);
  endtask

  // The first write of a line goes to entry 14 and the second to entry 15, whose NDR comes first.
  // The second must still drain last and be the only value allowed afterwards.
  static task chain_in_last_entries();
    int edge_number;
    logic [39:0] line;
    string where;
    where = "line chain in the last entries";
    all_resets();
    lock_both();
    snapshot_all();
    line = 40'h17_0000_0c21;
    for (int k = 0; k < WB_ENTRIES - 2; k++) put_memwr(16'h3600 + 16'(k), {32'h1700_0100 + 32'(k), 8'(8'h30 + k)}, 32'h3600 + 32'(k));
    put_memwr(16'h3620, line, 32'h3620);
    put_memwr(16'h3621, line, 32'h3621);
    flush(M2S, edge_number);
    for (int k = 0; k < WB_ENTRIES - 2; k++) put_ndr(16'h3600 + 16'(k));
    put_ndr(16'h3621);
    flush(S2M, edge_number);
    put_ndr(16'h3620);
    flush(S2M, edge_number);
    put_memrd(16'h3701, line);
    put_memrd(16'h3702, line);
    flush(M2S, edge_number);
    put_drs(16'h3701, 32'h3620);
    flush(S2M, edge_number);
    expect_event(K_MISMATCH, S2M, 16'h3701, line, edge_number, 1'b0, signature(payload_of(32'h3620)),
                 signature(payload_of(32'h3621)));
    put_drs(16'h3702, 32'h3621);
    flush(S2M, edge_number);
    check_events(where);
    read_counters();
    expect_count(where, C_WRITES, WB_ENTRIES);
    expect_count(where, C_NDR_MATCHED, WB_ENTRIES);
    expect_count(where, C_READS, 2);
    expect_count(where, C_MISMATCHES, 1);
    expect_count(where, C_RETURNS_MATCHED, 1);
    expect_others_zero(where, '{C_M2S_FLITS, C_S2M_FLITS, C_WRITES, C_NDR_MATCHED, C_READS, C_MISMATCHES, C_RETURNS_MATCHED});
  endtask

  // Two writes without NDR expire from entries 1 and 6 of a fresh buffer. The expiry of entry 1
  // loses only its own group, so a wrong return of the known line in entry 3, read before, is a
  // MISMATCH. A later write of entry 6's line links to it, and must drain once it has expired,
  // long before its own expiry can come.
  static task expired_entries();
    int edge_number;
    int written;
    logic [39:0] lost_line;
    logic [39:0] known_line;
    logic [39:0] line;
    string where;
    where = "expired entries";
    all_resets();
    reg_write(A_WRITE_TIMEOUT, 32'h1);
    lock_both();
    snapshot_all();
    lost_line = 40'h18_0000_0003;
    known_line = 40'h18_0000_0015;
    line = 40'h18_0000_0007;
    put_memwr(16'h3800, 40'h18_0001_0041, 32'h3800);
    put_memwr(16'h3801, lost_line, 32'h3801);
    put_memwr(16'h3802, 40'h18_0001_0042, 32'h3802);
    put_memwr(16'h3803, known_line, 32'h3803);
    put_memwr(16'h3804, 40'h18_0001_0044, 32'h3804);
    put_memwr(16'h3805, 40'h18_0001_0045, 32'h3805);
    put_memwr(16'h3806, line, 32'h3806);
    flush(M2S, written);
    for (int k = 0; k < 6; k++) if (k != 1) put_ndr(16'h3800 + 16'(k));
    flush(S2M, edge_number);
    put_memrd(16'h3901, known_line);
    flush(M2S, edge_number);

    // both expire between 256 and 552 cycles after they were tracked
    wait_until_edge(written + 400);
    put_memwr(16'h3807, line, 32'h3807);
    flush(M2S, edge_number);
    put_ndr(16'h3807);
    flush(S2M, edge_number);
    wait_until_edge(written + 700);
    put_drs(16'h3901, 32'h38ff);
    flush(S2M, edge_number);
    expect_event(K_MISMATCH, S2M, 16'h3901, known_line, edge_number, 1'b0, signature(payload_of(32'h38ff)),
                 signature(payload_of(32'h3803)));
    put_memrd(16'h3902, line);
    flush(M2S, edge_number);
    put_drs(16'h3902, 32'h38fe);
    flush(S2M, edge_number);
    expect_event(K_MISMATCH, S2M, 16'h3902, line, edge_number, 1'b0, signature(payload_of(32'h38fe)),
                 signature(payload_of(32'h3807)));
    wait_cycles(600);
    check_events(where);
    read_counters();
    expect_count(where, C_WRITES, 8);
    expect_count(where, C_NDR_MATCHED, 6);
    expect_count(where, C_WRITES_EXPIRED, 2);
    expect_count(where, C_READS, 2);
    expect_count(where, C_MISMATCHES, 2);
    expect_others_zero(where, '{C_M2S_FLITS, C_S2M_FLITS, C_WRITES, C_NDR_MATCHED, C_WRITES_EXPIRED, C_READS, C_MISMATCHES});
  endtask

  // A read inserted between two drains of its line may return the older value, which the block
  // then holds only as the displaced signature of the newer entry. The newer writes take entries
  // 8 to 15 in the first round, and entries 0 to 7 in the second, which frees the entries that
  // drained first. The later drains of other lines must leave each displaced signature alone.
  static task displaced_signatures();
    int edge_number;
    string where;
    where = "displaced signatures";
    all_resets();
    lock_both();
    snapshot_all();

    // first values
    for (int k = 0; k < 8; k++) put_memwr(16'h3a00 + 16'(k), {32'h1a00_0000 + 32'(k), 8'(8'h48 + 8 * k)}, 32'h3a00 + 32'(k));
    flush(M2S, edge_number);
    for (int k = 0; k < 8; k++) put_ndr(16'h3a00 + 16'(k));
    flush(S2M, edge_number);

    // read, then overwrite
    for (int k = 0; k < 8; k++) put_memrd(16'h3b00 + 16'(k), {32'h1a00_0000 + 32'(k), 8'(8'h48 + 8 * k)});
    flush(M2S, edge_number);
    for (int k = 0; k < 8; k++) put_memwr(16'h3a10 + 16'(k), {32'h1a00_0000 + 32'(k), 8'(8'h48 + 8 * k)}, 32'h3a10 + 32'(k));
    flush(M2S, edge_number);
    for (int k = 0; k < 8; k++) put_ndr(16'h3a10 + 16'(k));
    flush(S2M, edge_number);
    for (int k = 0; k < 8; k++) put_drs(16'h3b00 + 16'(k), 32'h3a00 + 32'(k));
    flush(S2M, edge_number);

    // overwrite in flight, then read
    for (int k = 0; k < 8; k++) put_memwr(16'h3a20 + 16'(k), {32'h1a00_0000 + 32'(k), 8'(8'h48 + 8 * k)}, 32'h3a20 + 32'(k));
    flush(M2S, edge_number);
    for (int k = 0; k < 8; k++) put_memrd(16'h3b10 + 16'(k), {32'h1a00_0000 + 32'(k), 8'(8'h48 + 8 * k)});
    flush(M2S, edge_number);
    for (int k = 0; k < 8; k++) put_ndr(16'h3a20 + 16'(k));
    flush(S2M, edge_number);
    for (int k = 0; k < 8; k++) put_drs(16'h3b10 + 16'(k), 32'h3a10 + 32'(k));
    flush(S2M, edge_number);

    check_events(where);
    read_counters();
    expect_count(where, C_WRITES, 24);
    expect_count(where, C_NDR_MATCHED, 24);
    expect_count(where, C_READS, 16);
    expect_count(where, C_RETURNS_MATCHED, 16);
    expect_others_zero(where, '{C_M2S_FLITS, C_S2M_FLITS, C_WRITES, C_NDR_MATCHED, C_READS, C_RETURNS_MATCHED});
  endtask

  // Three lines each hold an older write Q, a write P and a younger write S, and only S gets an
  // NDR. Whatever the order of the two expiries, S must drain once Q and P are gone. The fillers
  // drain in the order 9, 3, 10, 1, 12, 2, 8, 0, 15, so that Q and P take entries 9 and 3, 10 and 1,
  // 12 and 2, and S takes entries 8, 0 and 15. With WRITE_TIMEOUT = 0 up to then the sweep timer
  // starts with the first Q and S is tracked between two rounds, so that P expires first and hands
  // Q to S as its predecessor.
  static task expiry_inside_chains();
    int edge_number;
    int written;
    int order [16];
    string where;
    where = "expiry inside line chains";
    all_resets();
    reg_write(A_WRITE_TIMEOUT, 32'h0);
    lock_both();
    snapshot_all();
    order = '{9, 3, 10, 1, 12, 2, 8, 0, 15, 4, 5, 6, 7, 11, 13, 14};

    // fillers in a chosen drain order
    for (int k = 0; k < WB_ENTRIES; k++) put_memwr(16'h3c00 + 16'(k), {32'h1e00_0000 + 32'(k), 8'(8'h90 + k)}, 32'h3c00 + 32'(k));
    flush(M2S, edge_number);
    for (int k = 0; k < 9; k++) begin
      put_ndr(16'h3c00 + 16'(order[k]));
      flush(S2M, edge_number);
    end
    for (int k = 9; k < WB_ENTRIES; k++) put_ndr(16'h3c00 + 16'(order[k]));
    flush(S2M, edge_number);
    reg_write(A_WRITE_TIMEOUT, 32'h1);

    // Q and P, then S of each line
    for (int j = 0; j < 3; j++) begin
      put_memwr(16'h3c20 + 16'(j), {32'h1f00_0000 + 32'(j), 8'(8'hc0 + 8 * j)}, 32'h3c20 + 32'(j));
      put_memwr(16'h3c30 + 16'(j), {32'h1f00_0000 + 32'(j), 8'(8'hc0 + 8 * j)}, 32'h3c30 + 32'(j));
    end
    send_slots(M2S, written);

    // S comes more than 312 cycles after P, so it cannot expire before P and Q have expired
    wait_until_edge(written + 360);
    for (int j = 0; j < 3; j++) put_memwr(16'h3c40 + 16'(j), {32'h1f00_0000 + 32'(j), 8'(8'hc0 + 8 * j)}, 32'h3c40 + 32'(j));
    flush(M2S, edge_number);
    for (int j = 0; j < 3; j++) put_ndr(16'h3c40 + 16'(j));
    flush(S2M, edge_number);

    // past the last expiry that S could have had
    wait_until_edge(written + 1000);
    for (int j = 0; j < 3; j++) put_memrd(16'h3d00 + 16'(j), {32'h1f00_0000 + 32'(j), 8'(8'hc0 + 8 * j)});
    flush(M2S, edge_number);
    for (int j = 0; j < 3; j++) begin
      put_drs(16'h3d00 + 16'(j), 32'h3cf0 + 32'(j));
      flush(S2M, edge_number);
      expect_event(K_MISMATCH, S2M, 16'h3d00 + 16'(j), {32'h1f00_0000 + 32'(j), 8'(8'hc0 + 8 * j)}, edge_number, 1'b0,
                   signature(payload_of(32'h3cf0 + 32'(j))), signature(payload_of(32'h3c40 + 32'(j))));
    end
    check_events(where);
    read_counters();
    expect_count(where, C_WRITES, WB_ENTRIES + 9);
    expect_count(where, C_NDR_MATCHED, WB_ENTRIES + 3);
    expect_count(where, C_WRITES_EXPIRED, 6);
    expect_count(where, C_READS, 3);
    expect_count(where, C_MISMATCHES, 3);
    expect_others_zero(where, '{C_M2S_FLITS, C_S2M_FLITS, C_WRITES, C_NDR_MATCHED, C_WRITES_EXPIRED, C_READS, C_MISMATCHES});
  endtask

  // One known line in each of the 256 shadow sets, read after its drain and returned wrong, must
  // raise a MISMATCH against its own signature. The lines go sixteen at a time, and each batch
  // frees the entries of the one before, before its reads are inserted.
  static task shadow_every_set();
    int edge_number;
    string where;
    where = "shadow table, every set";
    all_resets();
    lock_both();
    snapshot_all();
    for (int b = 0; b < 16; b++) begin
      for (int k = 0; k < 16; k++) put_memwr(16'h4000 + 16'(16 * b + k), {32'h1c00_0000 + 32'(16 * b + k), 8'(16 * b + k)}, 32'h4000 + 32'(16 * b + k));
      flush(M2S, edge_number);
      for (int k = 0; k < 16; k++) put_ndr(16'h4000 + 16'(16 * b + k));
      flush(S2M, edge_number);
      for (int k = 0; k < 16; k++) put_memrd(tag_in_set(8'(16 * b + k), 8'h51), {32'h1c00_0000 + 32'(16 * b + k), 8'(16 * b + k)});
      flush(M2S, edge_number);
      for (int k = 0; k < 16; k++) put_drs(tag_in_set(8'(16 * b + k), 8'h51), 32'h4f00 + 32'(16 * b + k));
      flush(S2M, edge_number);
      for (int k = 0; k < 16; k++)
        expect_event(K_MISMATCH, S2M, tag_in_set(8'(16 * b + k), 8'h51), {32'h1c00_0000 + 32'(16 * b + k), 8'(16 * b + k)}, -1, 1'b0,
                     signature(payload_of(32'h4f00 + 32'(16 * b + k))), signature(payload_of(32'h4000 + 32'(16 * b + k))));
      check_events($sformatf("%s, sets 0x%02h to 0x%02h", where, 16 * b, 16 * b + 15));
    end
    read_counters();
    expect_count(where, C_WRITES, 256);
    expect_count(where, C_NDR_MATCHED, 256);
    expect_count(where, C_READS, 256);
    expect_count(where, C_MISMATCHES, 256);
    expect_others_zero(where, '{C_M2S_FLITS, C_S2M_FLITS, C_WRITES, C_NDR_MATCHED, C_READS, C_MISMATCHES});
  endtask
