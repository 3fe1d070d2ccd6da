  static task snapshot_all();
    counters_snapshot();
    flits_base = flits_sent;
  endtask

  static task expect_flits(input string where);
    expect_count(where, C_M2S_FLITS, flits_sent[M2S] - flits_base[M2S]);
    expect_count(where, C_S2M_FLITS, flits_sent[S2M] - flits_base[S2M]);
  endtask

  static task lock_both();
    idle_flits(M2S, 1);
    idle_flits(S2M, 1);
    wait_cycles(20);
  endtask

  static task start_streams(input bit m2s_messages, input bit s2m_messages);
    engine_messages[M2S] = m2s_messages;
    engine_messages[S2M] = s2m_messages;
    stop_request = 1'b0;
    drive_mode[M2S] = MODE_STREAM;
    drive_mode[S2M] = MODE_STREAM;
  endtask

  // stop at a flit boundary of each direction
  static task stop_streams();
    engine_messages[M2S] = 1'b0;
    engine_messages[S2M] = 1'b0;
    while (open_remaining[M2S] != 0 || open_remaining[S2M] != 0) @(posedge core_clk);
    wait_cycles(12);
    drive_mode[M2S] = MODE_STOP;
    drive_mode[S2M] = MODE_STOP;
    wait_both_sent();
    wait_cycles(40);
  endtask

  // the host stops issuing, the device answers everything it owes
  static task drain_engine(input int limit);
    int start;
    int saved_read;
    int saved_write;
    start = core_edges;
    saved_read = read_percent;
    saved_write = write_percent;
    read_percent = 0;
    write_percent = 0;
    while ((outstanding > 0 || device_reads.size() > 0 || device_writes.size() > 0
            || commit_queue[M2S].size() > 0 || commit_queue[S2M].size() > 0)
           && core_edges - start < limit) @(posedge core_clk);
    if (core_edges - start >= limit) fail("the device did not answer every request in time");
    read_percent = saved_read;
    write_percent = saved_write;
  endtask

  static function int flit_edge(input int dir, input int flit);
    return flit_pin_edge[dir].exists(flit) ? flit_pin_edge[dir][flit] : -1;
  endfunction

  // workload run
  static task run_workload();
    int plant;
    int window;
    int total;
    int start;
    watchdog_ns = 80000.0;
    all_resets();
    engine_setup_lines();
    read_percent = 45;
    write_percent = 12;
    ndr_percent = 35;
    max_outstanding = 768;
    read_latency = 40;
    read_latency_spread = 0;
    wrong_percent = 0;
    first_pin_edge = '{-1, -1};
    snapshot_all();
    start_streams(1'b1, 1'b1);
    wait_cycles(2000);
    for (int k = 0; k < 3; k++) begin
      plant_mismatch(plant);
      wait_cycles(2500);
    end
    note($sformatf("workload: %0d reads outstanding, %0d reads and %0d writes so far", outstanding, tally_reads, tally_writes));
    plant_final(plant);
    while (drive_mode[M2S] != MODE_STOP || drive_mode[S2M] != MODE_STOP) @(posedge core_clk);
    wait_cycles(100);
    check_events("workload");
    read_counters();
    expect_flits("workload");
    check_engine_counters("workload", tally_planted, tally_planted);
    expect_count("workload", C_M2S_CRC_ERRORS, 0);
    expect_count("workload", C_S2M_CRC_ERRORS, 0);
    expect_count("workload", C_M2S_FORMAT_ERRORS, 0);
    expect_count("workload", C_S2M_FORMAT_ERRORS, 0);
    expect_count("workload", C_M2S_SLIPS, 0);
    expect_count("workload", C_S2M_SLIPS, 0);
    print_counters("workload");
    total = delta(C_M2S_FLITS) + delta(C_S2M_FLITS);
    start = first_pin_edge[M2S] < first_pin_edge[S2M] ? first_pin_edge[M2S] : first_pin_edge[S2M];
    window = watch_edge - start;
    if (watch_edge < 0 || window <= 0) begin
      fail("workload: the final planted mismatch never reached the port");
    end else begin
      $display("FIGURE flits_per_kcycle %0.2f", real'(total) * 1000.0 / real'(window));
      $display("FIGURE workload_window_cycles %0d", window);
      $display("FIGURE workload_start_ns %0d", int'(first_pin_ns[M2S] < first_pin_ns[S2M] ? first_pin_ns[M2S] : first_pin_ns[S2M]));
      $display("FIGURE workload_end_ns %0d", int'(watch_ns));
    end
    check_log("workload");
  endtask

  // the last planted mismatch closes the window: its event stops both streams
  static task plant_final(output int read_index);
    logic [39:0] line;
    write_pause_until = FOREVER;
    wait_cycles(160);
    if (!pick_known_line(line, m2s_loss_edge + 20, FOREVER)) begin
      fail("no known line to plant the final mismatch on");
      read_index = -1;
      return;
    end
    plant_line = line;
    plant_kind = 1;
    plant_read = -1;
    plant_request = 1'b1;
    while (plant_read < 0) @(posedge core_clk);
    plant_request = 1'b0;
    read_index = plant_read;
    watch_tag = reads[read_index].tag;
    watch_edge = -1;
    watch_armed = 1'b1;
    while (watch_armed && core_edges < release_edge + 40000) @(posedge core_clk);
    if (watch_armed) begin
      watch_armed = 1'b0;
      stop_request = 1'b1;
    end
  endtask

  // idle run
  static task run_idle();
    watchdog_ns = 30000.0;
    all_resets();
    snapshot_all();
    start_streams(1'b0, 1'b0);
    $display("FIGURE idle_start_ns %0d", int'(time_ns()));
    wait_cycles(6000);
    $display("FIGURE idle_end_ns %0d", int'(time_ns()));
    stop_streams();
    check_events("idle");
    read_counters();
    expect_flits("idle");
    expect_others_zero("idle", '{C_M2S_FLITS, C_S2M_FLITS});
    print_counters("idle");
  endtask

  // offset run
  static task run_offset();
    int plant;
    watchdog_ns = 60000.0;
    all_resets();
    fclk_period[M2S] = core_period / 1.005;
    fclk_period[S2M] = core_period / 1.05;
    duty[M2S] = 1'b1;
    duty[S2M] = 1'b1;
    engine_setup_lines();
    read_percent = 45;
    write_percent = 12;
    max_outstanding = 512;
    snapshot_all();
    start_streams(1'b1, 1'b1);
    wait_cycles(3000);
    plant_mismatch(plant);
    wait_cycles(3000);
    plant_mismatch(plant);
    wait_cycles(1000);
    engine_messages[M2S] = 1'b0;
    drain_engine(20000);
    stop_streams();
    wait_cycles(100);
    check_events("offset");
    read_counters();
    expect_flits("offset");
    check_engine_counters("offset", tally_planted, tally_planted);
    expect_count("offset", C_M2S_BEATS_LOST, 0);
    expect_count("offset", C_S2M_BEATS_LOST, 0);
    expect_count("offset", C_M2S_SLIPS, 0);
    expect_count("offset", C_S2M_SLIPS, 0);
    expect_count("offset", C_M2S_CRC_ERRORS, 0);
    expect_count("offset", C_S2M_CRC_ERRORS, 0);
    print_counters("offset");
  endtask

  // saturation run
  static task run_saturation();
    int edge_number;
    int untracked;
    int flood_first;
    logic [15:0] tag;
    logic [15:0] flood_tags [$];
    logic [15:0] lookup_tags [$];
    logic [15:0] prefill_tags [$];
    logic [39:0] lu;
    logic [39:0] lk;
    watchdog_ns = 120000.0;
    all_resets();
    lock_both();

    // fifth read of a set
    snapshot_all();
    for (int k = 0; k < 4; k++) put_memrd(tag_in_set(8'h3c, 8'(16 * k + 1)), 40'h00_0100_0000 + 40'(k));
    flush(M2S, edge_number);
    put_memrd(tag_in_set(8'h3c, 8'h71), 40'h00_0100_0004);
    flush(M2S, edge_number);
    expect_event(K_UNTRACKED_READ, M2S, tag_in_set(8'h3c, 8'h71), 40'h00_0100_0004, edge_number);
    for (int k = 0; k < 4; k++) put_drs(tag_in_set(8'h3c, 8'(16 * k + 1)), 32'(k));
    flush(S2M, edge_number);
    put_drs(tag_in_set(8'h3c, 8'h71), 32'h77);
    flush(S2M, edge_number);
    expect_event(K_ORPHAN, S2M, tag_in_set(8'h3c, 8'h71), 0, edge_number, 1'b1);
    check_events("full set");
    read_counters();
    expect_flits("full set");
    expect_count("full set", C_READS, 4);
    expect_count("full set", C_READS_UNTRACKED, 1);
    expect_count("full set", C_UNCHECKED, 4);
    expect_count("full set", C_ORPHANS, 1);
    expect_others_zero("full set", '{C_M2S_FLITS, C_S2M_FLITS, C_READS, C_READS_UNTRACKED, C_UNCHECKED, C_ORPHANS});

    // insert queue overflow: only way 3 free in the flooded sets, lookups at full rate
    snapshot_all();
    for (int s = 0; s < 96; s++) begin
      for (int k = 0; k < 3; k++) begin
        tag = tag_in_set(8'(s), 8'(k + 1));
        prefill_tags.push_back(tag);
        put_memrd(tag, {32'h0200_0000, 8'(s)});
      end
      put_empty(M2S);
    end
    for (int s = 0; s < 48; s++) begin
      tag = tag_in_set(8'(8'ha0 + s), 8'h05);
      lookup_tags.push_back(tag);
      put(M2S, s_header(T_MEMRD, tag, {32'h0300_0000, 8'(s)}));
    end
    flush(M2S, edge_number);
    for (int s = 0; s < 96; s++) begin
      tag = tag_in_set(8'(s), 8'h09);
      flood_tags.push_back(tag);
      put_memrd(tag, {32'h0400_0000, 8'(s)});
      expect_event(K_UNTRACKED_READ, M2S, tag, {32'h0400_0000, 8'(s)}, -1, 1'b1);
    end
    foreach (lookup_tags[i]) put_drs(lookup_tags[i], 32'(100 + i));
    fork
      begin
        int last;
        send_slots(M2S, last);
      end
      begin
        int last;
        send_slots(S2M, last);
      end
    join
    wait_cycles(60);
    flood_first = checked_events;
    check_events("insert queue");
    untracked = count_events(K_UNTRACKED_READ, flood_first);
    note($sformatf("insert queue: %0d of 96 inserts dropped", untracked));
    if (untracked == 0) fail("insert queue: the flood with every free way in one SRAM never filled the queue");
    read_counters();
    expect_count("insert queue", C_READS_UNTRACKED, untracked);
    expect_count("insert queue", C_READS, 288 + 48 + 96 - untracked);
    expect_count("insert queue", C_UNCHECKED, 48);
    expect_others_zero("insert queue", '{C_M2S_FLITS, C_S2M_FLITS, C_READS, C_READS_UNTRACKED, C_UNCHECKED});

    // every entry that was inserted answers once, the dropped ones are orphans
    snapshot_all();
    foreach (prefill_tags[i]) put_drs(prefill_tags[i], 32'(300 + i));
    foreach (flood_tags[i]) begin
      put_drs(flood_tags[i], 32'(700 + i));
      expect_event(K_ORPHAN, S2M, flood_tags[i], 0, -1, 1'b1);
    end
    flush(S2M, edge_number);
    check_events("insert queue returns");
    read_counters();
    expect_count("insert queue returns", C_ORPHANS, untracked);
    expect_count("insert queue returns", C_UNCHECKED, 288 + 96 - untracked);
    expect_others_zero("insert queue returns", '{C_M2S_FLITS, C_S2M_FLITS, C_ORPHANS, C_UNCHECKED});

    // no stale entry: four reads fit again in eight of the sets
    snapshot_all();
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 4; k++) put_memrd(tag_in_set(8'(s), 8'(8'h40 + k)), {32'h0500_0000, 8'(s)});
    end
    flush(M2S, edge_number);
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 4; k++) put_drs(tag_in_set(8'(s), 8'(8'h40 + k)), 32'(900 + k));
    end
    flush(S2M, edge_number);
    check_events("stale entries");
    read_counters();
    expect_count("stale entries", C_READS, 32);
    expect_count("stale entries", C_UNCHECKED, 32);
    expect_others_zero("stale entries", '{C_M2S_FLITS, C_S2M_FLITS, C_READS, C_UNCHECKED});

    // write buffer full of pending writes: untracked write, and its line reads unchecked. A read of
    // a known line inserted before the buffer frees that line's drained entry returns wrong data
    // after more than 33 later drains and losses: the loss of its group must still make it unchecked.
    snapshot_all();
    lu = 40'h06_0000_0a45;
    lk = 40'h06_0000_0b29;
    put_memwr(16'h2002, lk, 32'h2002);
    put_memwr(16'h2000, lu, 32'h2000);
    flush(M2S, edge_number);
    put_ndr(16'h2002);
    put_ndr(16'h2000);
    flush(S2M, edge_number);
    put_memrd(16'h2200, lk);
    flush(M2S, edge_number);
    for (int k = 0; k < WB_ENTRIES; k++) put_memwr(16'h2100 + 16'(k), 40'h06_0001_0010 + 40'(k * 257), 32'h2100 + 32'(k));
    flush(M2S, edge_number);
    put_memwr(16'h2001, lu, 32'h2001);
    flush(M2S, edge_number);
    expect_event(K_UNTRACKED_WRITE, M2S, 16'h2001, lu, edge_number);
    put_memrd(16'h2201, lu);
    flush(M2S, edge_number);
    put_drs(16'h2201, 32'h2001);
    flush(S2M, edge_number);
    put_ndr(16'h2001);
    flush(S2M, edge_number);
    for (int k = 0; k < WB_ENTRIES; k++) put_ndr(16'h2100 + 16'(k));
    flush(S2M, edge_number);
    for (int round = 0; round < 3; round++) begin
      for (int k = 8 * round; k < 8 * round + 8; k++) put_memwr(16'h2300 + 16'(k), {32'h0600_0200 + 32'(k), 8'(8'h50 + k % 4)}, 32'h2300 + 32'(k));
      flush(M2S, edge_number);
      for (int k = 8 * round; k < 8 * round + 8; k++) put_ndr(16'h2300 + 16'(k));
      flush(S2M, edge_number);
    end
    put_drs(16'h2200, 32'h2003);
    flush(S2M, edge_number);
    check_events("write buffer full");
    read_counters();
    expect_count("write buffer full", C_WRITES, WB_ENTRIES + 26);
    expect_count("write buffer full", C_WRITES_UNTRACKED, 1);
    expect_count("write buffer full", C_NDR_MATCHED, WB_ENTRIES + 26);
    expect_count("write buffer full", C_NDR_ORPHANS, 1);
    expect_count("write buffer full", C_READS, 2);
    expect_count("write buffer full", C_UNCHECKED, 2);
    expect_others_zero("write buffer full", '{C_M2S_FLITS, C_S2M_FLITS, C_WRITES, C_WRITES_UNTRACKED,
                                               C_NDR_MATCHED, C_NDR_ORPHANS, C_READS, C_UNCHECKED});

    // many long reads while writes free drained entries, with shadow evictions and wrong returns
    snapshot_all();
    engine_setup_lines();
    engine_clear_tallies();
    line_uppers = 6;
    line_sets = 12;
    read_percent = 50;
    write_percent = 22;
    ndr_percent = 45;
    max_outstanding = 768;
    read_latency = 40;
    read_latency_spread = 2500;
    wrong_percent = 20;
    known_read_percent = 80;
    start_streams(1'b1, 1'b1);
    wait_cycles(6000);
    engine_messages[M2S] = 1'b0;
    drain_engine(40000);
    stop_streams();
    check_events("long reads");
    read_counters();
    check_engine_counters("long reads", 0, tally_wrong);
    if (delta(C_RETURNS_MATCHED) > tally_returns - tally_wrong)
      fail($sformatf("long reads: %0d returns matched but only %0d were correct", delta(C_RETURNS_MATCHED), tally_returns - tally_wrong));
    if (tally_writes <= 4 * WB_ENTRIES) fail("long reads: too few writes to free drained entries");
    print_counters("long reads");
    note($sformatf("long reads: %0d returns, %0d wrong, %0d writes", tally_returns, tally_wrong, tally_writes));
  endtask

  // errors run
  static task run_errors();
    int edge_number;
    int first;
    int lost;
    logic [39:0] line;
    logic [511:0] payload;
    watchdog_ns = 80000.0;
    all_resets();
    reg_write(A_READ_TIMEOUT, 32'd1);
    reg_write(A_WRITE_TIMEOUT, 32'd1);
    noise_when_invalid = 1'b1;
    lock_both();

    // crc errors while locked
    snapshot_all();
    send_flit(M2S, s_header(T_MEMRD, 16'h0101, 40'h10), s_empty(), s_empty(), s_empty(), 1'b1, edge_number);
    expect_event(K_CRC_ERROR, M2S, 0, 0, edge_number);
    wait_cycles(40);
    send_flit(S2M, s_tag(T_NDR, 16'h0102), s_empty(), s_empty(), s_empty(), 1'b1, edge_number);
    expect_event(K_CRC_ERROR, S2M, 0, 0, edge_number);
    wait_cycles(40);
    idle_flits(M2S, 1);
    idle_flits(S2M, 1);
    wait_cycles(40);
    check_events("crc errors");
    read_counters();
    expect_count("crc errors", C_M2S_FLITS, flits_sent[M2S] - flits_base[M2S] - 1);
    expect_count("crc errors", C_S2M_FLITS, flits_sent[S2M] - flits_base[S2M] - 1);
    expect_count("crc errors", C_M2S_CRC_ERRORS, 1);
    expect_count("crc errors", C_S2M_CRC_ERRORS, 1);
    expect_others_zero("crc errors", '{C_M2S_FLITS, C_S2M_FLITS, C_M2S_CRC_ERRORS, C_S2M_CRC_ERRORS});

    // format errors
    snapshot_all();
    send_flit(M2S, s_header(T_MEMRD, 16'h0201, 40'h20), s_raw(4'd9, '0), s_empty(), s_empty(), 1'b0, edge_number);
    expect_event(K_FORMAT_ERROR, M2S, 0, 0, edge_number, 1'b0, 0, 0, 1'b1, "bad slot type");
    wait_cycles(40);
    send_flit(M2S, s_empty(), s_tag(T_NDR, 16'h0202), s_empty(), s_empty(), 1'b0, edge_number);
    expect_event(K_FORMAT_ERROR, M2S, 0, 0, edge_number, 1'b0, 0, 0, 1'b1, "NDR on M2S");
    wait_cycles(40);
    send_flit(S2M, s_empty(), s_empty(), s_header(T_MEMWR, 16'h0203, 40'h30), s_empty(), 1'b0, edge_number);
    expect_event(K_FORMAT_ERROR, S2M, 0, 0, edge_number, 1'b0, 0, 0, 1'b1, "MemWr on S2M");
    wait_cycles(40);
    payload = payload_of(32'h0204);
    send_flit(S2M, s_tag(T_DRS, 16'h0204), s_data(payload, 0), s_data(payload, 1), s_data(payload, 2), 1'b0, edge_number);
    expect_event(K_ORPHAN, S2M, 16'h0204, 0, edge_number, 1'b1);
    send_flit(S2M, s_empty(), s_empty(), s_empty(), s_empty(), 1'b0, edge_number);
    expect_event(K_FORMAT_ERROR, S2M, 0, 0, edge_number, 1'b0, 0, 0, 1'b1, "missing data slot");
    wait_cycles(40);
    payload = payload_of(32'h0205);
    send_flit(M2S, s_header(T_MEMWR, 16'h0205, 40'h50), s_data(payload, 0), s_header(T_MEMWR, 16'h0206, 40'h60), s_data(payload, 1), 1'b0, edge_number);
    expect_event(K_FORMAT_ERROR, M2S, 0, 0, edge_number, 1'b0, 0, 0, 1'b1, "header while open");
    wait_cycles(40);
    send_flit(M2S, s_header(T_MEMRD, 16'h0207, 40'h70), s_empty(), s_empty(), s_empty(), 1'b0, edge_number);
    wait_cycles(40);
    put_drs(16'h0207, 32'h0207);
    flush(S2M, edge_number);
    check_events("format errors");
    read_counters();
    expect_flits("format errors");
    expect_count("format errors", C_M2S_FORMAT_ERRORS, 3);
    expect_count("format errors", C_S2M_FORMAT_ERRORS, 2);
    expect_count("format errors", C_READS, 1);
    expect_count("format errors", C_UNCHECKED, 1);
    expect_count("format errors", C_ORPHANS, 1);
    expect_others_zero("format errors", '{C_M2S_FLITS, C_S2M_FLITS, C_M2S_FORMAT_ERRORS, C_S2M_FORMAT_ERRORS, C_READS, C_UNCHECKED, C_ORPHANS});

    // lost beats: the forwarded clock runs at twice the core rate for a while
    for (int dir = 0; dir < 2; dir++) begin
      snapshot_all();
      first = port_events.size();
      for (int k = 0; k < 40; k++) expect_event(K_BEATS_LOST, dir, 0, 0, -1, 1'b1);
      drive_mode[dir] = MODE_STREAM;
      engine_messages[dir] = 1'b0;
      wait_cycles(40);
      fclk_period[dir] = core_period * 0.45;
      wait_cycles(30);
      fclk_period[dir] = core_period;
      wait_cycles(200);
      drive_mode[dir] = MODE_STOP;
      wait_sent(dir);
      if (dir == M2S) put_memrd(16'h0301, 40'h80);
      else put_ndr(16'h0302);
      flush(dir, edge_number);
      if (dir == M2S) begin
        put_drs(16'h0301, 32'h0301);
        flush(S2M, edge_number);
      end
      check_events(dir == M2S ? "M2S lost beats" : "S2M lost beats");
      lost = count_events(K_BEATS_LOST, first);
      read_counters();
      if (lost == 0) fail("lost beats: no BEATS_LOST event");
      expect_count("lost beats", dir == M2S ? C_M2S_BEATS_LOST : C_S2M_BEATS_LOST, lost);
      expect_count("lost beats", dir == M2S ? C_M2S_SLIPS : C_S2M_SLIPS, 0, 200);
      expect_count("lost beats", dir == M2S ? C_READS : C_NDR_ORPHANS, 1);
      expect_count("lost beats", C_UNCHECKED, dir == M2S ? 1 : 0);
      expect_others_zero("lost beats", '{C_M2S_FLITS, C_S2M_FLITS, C_M2S_BEATS_LOST, C_S2M_BEATS_LOST,
                                         C_M2S_SLIPS, C_S2M_SLIPS, C_READS, C_NDR_ORPHANS, C_UNCHECKED});
      print_counters(dir == M2S ? "M2S lost beats" : "S2M lost beats");
    end

    // wait out the quiet time of orphans after the last loss of M2S content
    wait_cycles(1500);
    snapshot_all();
    put_drs(16'h0401, 32'h0401);
    flush(S2M, edge_number);
    first = flit_serial[S2M];
    expect_event(K_ORPHAN, S2M, 16'h0401, 0, flit_edge(S2M, first - 2));
    put_ndr(16'h0402);
    flush(S2M, edge_number);
    line = 40'h12_3456_7801;
    put_memwr(16'h0403, line, 32'h0403);
    flush(M2S, edge_number);
    put_ndr(16'h0403);
    flush(S2M, edge_number);
    put_memrd(16'h0404, line);
    flush(M2S, edge_number);
    put_drs(16'h0404, 32'h0999);
    flush(S2M, edge_number);
    expect_event(K_MISMATCH, S2M, 16'h0404, line, edge_number, 1'b0, signature(payload_of(32'h0999)),
                 signature(payload_of(32'h0403)));
    // an S2M crc error keeps the shadow table
    send_flit(S2M, s_empty(), s_empty(), s_empty(), s_empty(), 1'b1, edge_number);
    expect_event(K_CRC_ERROR, S2M, 0, 0, edge_number);
    wait_cycles(40);
    put_memrd(16'h0405, line);
    flush(M2S, edge_number);
    put_drs(16'h0405, 32'h0998);
    flush(S2M, edge_number);
    expect_event(K_MISMATCH, S2M, 16'h0405, line, edge_number, 1'b0, signature(payload_of(32'h0998)),
                 signature(payload_of(32'h0403)));
    // an M2S crc error empties it, and a later drain to another set brings no way of it back
    send_flit(M2S, s_empty(), s_empty(), s_empty(), s_empty(), 1'b1, edge_number);
    expect_event(K_CRC_ERROR, M2S, 0, 0, edge_number);
    wait_cycles(40);
    put_memwr(16'h0407, 40'h12_3456_7877, 32'h0407);
    flush(M2S, edge_number);
    put_ndr(16'h0407);
    flush(S2M, edge_number);
    put_memrd(16'h0406, line);
    flush(M2S, edge_number);
    put_drs(16'h0406, 32'h0997);
    flush(S2M, edge_number);
    check_events("orphan, NDR orphan, mismatch");
    read_counters();
    expect_count("late errors", C_ORPHANS, 1);
    expect_count("late errors", C_NDR_ORPHANS, 1);
    expect_count("late errors", C_NDR_MATCHED, 2);
    expect_count("late errors", C_WRITES, 2);
    expect_count("late errors", C_READS, 3);
    expect_count("late errors", C_MISMATCHES, 2);
    expect_count("late errors", C_UNCHECKED, 1);
    expect_count("late errors", C_M2S_CRC_ERRORS, 1);
    expect_count("late errors", C_S2M_CRC_ERRORS, 1);
    expect_others_zero("late errors", '{C_M2S_FLITS, C_S2M_FLITS, C_ORPHANS, C_NDR_ORPHANS, C_NDR_MATCHED,
                                        C_WRITES, C_READS, C_MISMATCHES, C_UNCHECKED, C_M2S_CRC_ERRORS, C_S2M_CRC_ERRORS});

    // a write whose NDR never comes expires and unblocks the next write of its line, unless
    // that one expires first: a later wrong return is a MISMATCH exactly when it drained
    snapshot_all();
    line = 40'h12_3456_7842;
    put_memwr(16'h0501, line, 32'h0501);
    flush(M2S, edge_number);
    put_memwr(16'h0502, line, 32'h0502);
    flush(M2S, edge_number);
    put_ndr(16'h0502);
    flush(S2M, edge_number);
    wait_cycles(1200);
    put_memrd(16'h0503, line);
    flush(M2S, edge_number);
    put_drs(16'h0503, 32'h0599);
    flush(S2M, edge_number);
    expect_event(K_MISMATCH, S2M, 16'h0503, line, edge_number, 1'b1, signature(payload_of(32'h0599)),
                 signature(payload_of(32'h0502)));
    check_events("write expiry");
    read_counters();
    expect_count("write expiry", C_WRITES, 2);
    expect_count("write expiry", C_NDR_MATCHED, 1);
    expect_count("write expiry", C_WRITES_EXPIRED, 1, 2);
    expect_count("write expiry", C_READS, 1);
    expect_count("write expiry", C_MISMATCHES, delta(C_WRITES_EXPIRED) == 1 ? 1 : 0);
    expect_count("write expiry", C_UNCHECKED, delta(C_WRITES_EXPIRED) == 1 ? 0 : 1);
    note($sformatf("write expiry: %0d writes expired", delta(C_WRITES_EXPIRED)));

    // Reads in the first sets of four groups of eight, returned after the sweep has aged most of
    // them and before it expires any; a later read keeps the sweep going. Only that read expires,
    // so an age bit left behind by a lookup shows as an extra expiry.
    snapshot_all();
    for (int k = 0; k < 4; k++) put_memrd(tag_in_set(8'(8'h08 + 64 * k), 8'h31), {32'h1300_0000, 8'(k)});
    send_slots(M2S, edge_number);
    wait_until_edge(edge_number + 190);
    for (int k = 0; k < 4; k++) put_drs(tag_in_set(8'(8'h08 + 64 * k), 8'h31), 32'h0600 + 32'(k));
    flush(S2M, edge_number);
    put_memrd(tag_in_set(8'h30, 8'h32), 40'h13_0000_0030);
    flush(M2S, edge_number);
    wait_cycles(600);
    read_counters();
    expect_count("aged returns", C_READS, 5);
    expect_count("aged returns", C_UNCHECKED, 4);
    expect_count("aged returns", C_READS_EXPIRED, 1);
    expect_others_zero("aged returns", '{C_M2S_FLITS, C_S2M_FLITS, C_READS, C_UNCHECKED, C_READS_EXPIRED});
    check_events("aged returns");
    check_log("errors");
    return_against_sweep();
    aborted_return();
  endtask

  // races run
  static task run_races();
    int edge_number;
    int m2s_edge;
    int orphans_before;
    bit found_first;
    logic [39:0] l1;
    logic [39:0] l2;
    logic [39:0] l3;
    logic [39:0] l4;
    logic [39:0] l5;
    logic [39:0] l6;
    logic [39:0] l7;
    logic [39:0] set_lines [5];
    logic [31:0] value;
    logic [15:0] tag;
    logic [7:0] index;
    flit_t flood;
    slot_t s [4];
    watchdog_ns = 200000.0;
    all_resets();
    noise_when_invalid = 1'b1;
    lock_both();
    snapshot_all();

    // a read racing a write, NDR before DRS: the old value and the new one both match
    l1 = 40'h21_0000_0011;
    put_memwr(16'h1001, l1, 32'h5000);
    flush(M2S, edge_number);
    put_ndr(16'h1001);
    flush(S2M, edge_number);
    put_memrd(16'h1101, l1);
    put_memrd(16'h1102, l1);
    put_memrd(16'h1103, l1);
    flush(M2S, edge_number);
    put_memwr(16'h1002, l1, 32'h5001);
    flush(M2S, edge_number);
    put_ndr(16'h1002);
    flush(S2M, edge_number);
    put_drs(16'h1101, 32'h5000);
    put_drs(16'h1102, 32'h5001);
    flush(S2M, edge_number);
    put_drs(16'h1103, 32'h5002);
    flush(S2M, edge_number);
    expect_event(K_MISMATCH, S2M, 16'h1103, l1, edge_number, 1'b0, signature(payload_of(32'h5002)), signature(payload_of(32'h5001)));

    // line not in the shadow, write in flight, old memory data: unchecked
    l2 = 40'h21_0000_0052;
    put_memwr(16'h1003, l2, 32'h5100);
    flush(M2S, edge_number);
    put_memrd(16'h1104, l2);
    flush(M2S, edge_number);
    put_drs(16'h1104, 32'h5101);
    flush(S2M, edge_number);
    put_ndr(16'h1003);
    flush(S2M, edge_number);

    // W1 drained, W2 in flight: W1 and W2 match, the value before W1 does not
    l3 = 40'h21_0000_0093;
    put_memwr(16'h1004, l3, 32'h5200);
    flush(M2S, edge_number);
    put_ndr(16'h1004);
    flush(S2M, edge_number);
    put_memwr(16'h1005, l3, 32'h5201);
    flush(M2S, edge_number);
    put_ndr(16'h1005);
    flush(S2M, edge_number);
    put_memwr(16'h1006, l3, 32'h5202);
    flush(M2S, edge_number);
    put_memrd(16'h1105, l3);
    put_memrd(16'h1106, l3);
    put_memrd(16'h1107, l3);
    flush(M2S, edge_number);
    put_drs(16'h1105, 32'h5201);
    put_drs(16'h1106, 32'h5202);
    flush(S2M, edge_number);
    put_drs(16'h1107, 32'h5200);
    flush(S2M, edge_number);
    expect_event(K_MISMATCH, S2M, 16'h1107, l3, edge_number, 1'b0, signature(payload_of(32'h5200)), signature(payload_of(32'h5201)));
    put_ndr(16'h1006);
    flush(S2M, edge_number);

    // three writes drained before the read: only the newest
    l4 = 40'h21_0000_00d4;
    put_memwr(16'h1007, l4, 32'h5300);
    put_memwr(16'h1008, l4, 32'h5301);
    put_memwr(16'h1009, l4, 32'h5302);
    flush(M2S, edge_number);
    put_ndr(16'h1007);
    put_ndr(16'h1008);
    put_ndr(16'h1009);
    flush(S2M, edge_number);
    put_memrd(16'h1108, l4);
    put_memrd(16'h1109, l4);
    put_memrd(16'h110a, l4);
    flush(M2S, edge_number);
    put_drs(16'h1108, 32'h5302);
    flush(S2M, edge_number);
    put_drs(16'h1109, 32'h5301);
    flush(S2M, edge_number);
    expect_event(K_MISMATCH, S2M, 16'h1109, l4, edge_number, 1'b0, signature(payload_of(32'h5301)), signature(payload_of(32'h5302)));
    put_drs(16'h110a, 32'h5300);
    flush(S2M, edge_number);
    expect_event(K_MISMATCH, S2M, 16'h110a, l4, edge_number, 1'b0, signature(payload_of(32'h5300)), signature(payload_of(32'h5302)));

    // NDR of the second write first: it drains after the first
    l5 = 40'h21_0000_0115;
    put_memwr(16'h100a, l5, 32'h5400);
    flush(M2S, edge_number);
    put_ndr(16'h100a);
    flush(S2M, edge_number);
    put_memwr(16'h100b, l5, 32'h5401);
    put_memwr(16'h100c, l5, 32'h5402);
    flush(M2S, edge_number);
    put_ndr(16'h100c);
    flush(S2M, edge_number);
    put_memrd(16'h110b, l5);
    flush(M2S, edge_number);
    put_drs(16'h110b, 32'h5400);
    flush(S2M, edge_number);
    put_ndr(16'h100b);
    flush(S2M, edge_number);
    put_memrd(16'h110c, l5);
    put_memrd(16'h110d, l5);
    flush(M2S, edge_number);
    put_drs(16'h110c, 32'h5402);
    flush(S2M, edge_number);
    put_drs(16'h110d, 32'h5401);
    flush(S2M, edge_number);
    expect_event(K_MISMATCH, S2M, 16'h110d, l5, edge_number, 1'b0, signature(payload_of(32'h5401)), signature(payload_of(32'h5402)));

    // two writes with one tag: the first NDR completes the older one
    l6 = 40'h21_0000_0156;
    l7 = 40'h21_0000_0197;
    put_memwr(16'h100d, l6, 32'h5500);
    put_memwr(16'h100d, l7, 32'h5501);
    flush(M2S, edge_number);
    put_ndr(16'h100d);
    flush(S2M, edge_number);
    put_memrd(16'h110e, l6);
    put_memrd(16'h110f, l7);
    flush(M2S, edge_number);
    put_drs(16'h110e, 32'h5502);
    flush(S2M, edge_number);
    expect_event(K_MISMATCH, S2M, 16'h110e, l6, edge_number, 1'b0, signature(payload_of(32'h5502)), signature(payload_of(32'h5500)));
    put_drs(16'h110f, 32'h5503);
    flush(S2M, edge_number);
    put_ndr(16'h100d);
    flush(S2M, edge_number);

    // duplicate tag: both entries removed, unchecked, then an orphan
    put_memrd(16'h1110, 40'h21_0000_01d8);
    flush(M2S, edge_number);
    put_memrd(16'h1110, 40'h21_0000_0219);
    flush(M2S, edge_number);
    put_drs(16'h1110, 32'h5600);
    flush(S2M, edge_number);
    put_drs(16'h1110, 32'h5601);
    flush(S2M, edge_number);
    expect_event(K_ORPHAN, S2M, 16'h1110, 0, edge_number, 1'b1);

    // a full shadow set: one of the four older lines is evicted
    for (int k = 0; k < 5; k++) begin
      set_lines[k] = {32'h2200_0000 + 32'(k), 8'h5a};
      put_memwr(16'h1010 + 16'(k), set_lines[k], 32'h5700 + 32'(k));
      flush(M2S, edge_number);
      put_ndr(16'h1010 + 16'(k));
      flush(S2M, edge_number);
    end
    for (int k = 0; k < 5; k++) put_memrd(16'h1120 + 16'(k), set_lines[k]);
    flush(M2S, edge_number);
    for (int k = 0; k < 5; k++) begin
      put_drs(16'h1120 + 16'(k), 32'h57f0 + 32'(k));
      flush(S2M, edge_number);
      expect_event(K_MISMATCH, S2M, 16'h1120 + 16'(k), set_lines[k], edge_number, k < 4,
                   signature(payload_of(32'h57f0 + 32'(k))), signature(payload_of(32'h5700 + 32'(k))));
    end
    check_events("races");
    read_counters();
    expect_flits("races");
    expect_count("races", C_RETURNS_MATCHED, 7);
    expect_count("races", C_MISMATCHES, 10);
    expect_count("races", C_UNCHECKED, 4);
    expect_count("races", C_DUPLICATE_TAGS, 1);
    expect_count("races", C_ORPHANS, 1);
    expect_count("races", C_READS, 22);
    expect_count("races", C_WRITES, 19);
    expect_count("races", C_NDR_MATCHED, 19);
    expect_others_zero("races", '{C_M2S_FLITS, C_S2M_FLITS, C_RETURNS_MATCHED, C_MISMATCHES, C_UNCHECKED,
                                  C_DUPLICATE_TAGS, C_ORPHANS, C_READS, C_WRITES, C_NDR_MATCHED});
    check_log("races");

    // An eviction loses a value of its set's group: a wrong return of a known line of that group,
    // read before five drains to another set of the group, is unchecked.
    snapshot_all();
    l1 = 40'h25_0000_0003;
    put_memwr(16'h1030, l1, 32'h5a00);
    flush(M2S, edge_number);
    put_ndr(16'h1030);
    flush(S2M, edge_number);
    put_memrd(16'h1130, l1);
    flush(M2S, edge_number);
    for (int k = 0; k < 5; k++) begin
      put_memwr(16'h1031 + 16'(k), {32'h2500_0100 + 32'(k), 8'h23}, 32'h5a01 + 32'(k));
      flush(M2S, edge_number);
      put_ndr(16'h1031 + 16'(k));
      flush(S2M, edge_number);
    end
    put_drs(16'h1130, 32'h5aff);
    flush(S2M, edge_number);
    check_events("evicted group");
    read_counters();
    expect_count("evicted group", C_WRITES, 6);
    expect_count("evicted group", C_NDR_MATCHED, 6);
    expect_count("evicted group", C_READS, 1);
    expect_count("evicted group", C_UNCHECKED, 1);
    expect_others_zero("evicted group", '{C_M2S_FLITS, C_S2M_FLITS, C_WRITES, C_NDR_MATCHED, C_READS, C_UNCHECKED});

    // MemRd and DRS of one tag at pin offsets from -8 to +12 cycles; the MemRd's insert waits
    // behind three others for the same way SRAM
    for (int d = -8; d <= 12; d++) begin
      index = 8'(8'h40 + 4 * (d + 8));
      for (int j = 0; j < 4; j++) begin
        for (int k = 0; k < 3; k++) put_memrd(tag_in_set(8'(index + j), 8'(k + 1)), {32'h2300_0000, 8'(index + j)});
        put_empty(M2S);
      end
      flush(M2S, edge_number);
      tag = tag_in_set(index + 3, 8'h0b);
      for (int j = 0; j < 4; j++) s[j] = s_header(T_MEMRD, tag_in_set(8'(index + j), 8'h0b), {32'h2400_0000, 8'(index + j)});
      snapshot_all();
      m2s_edge = core_edges + 20;
      void'(push_flit(M2S, make_flit(s[0], s[1], s[2], s[3]), 0, 0, 0, m2s_edge));
      value = 32'h5800 + 32'(d + 8);
      flood = make_flit(s_empty(), s_empty(), s_empty(), s_tag(T_DRS, tag));
      void'(push_flit(S2M, flood, 0, 0, 0, m2s_edge + d));
      flood = make_flit(s_data(payload_of(value), 0), s_data(payload_of(value), 1), s_data(payload_of(value), 2), s_data(payload_of(value), 3));
      void'(push_flit(S2M, flood));
      wait_both_sent();
      wait_cycles(40);
      expect_event(K_ORPHAN, S2M, tag, 0, -1, 1'b1);
      expect_event(K_ORPHAN, S2M, tag, 0, -1, 1'b1);
      reg_read(A_COUNTERS + 12'(4 * C_ORPHANS), counter_now[C_ORPHANS]);
      orphans_before = delta(C_ORPHANS);
      found_first = orphans_before == 0;
      if (d >= 7 && !found_first) fail($sformatf("race %0d: a DRS %0d cycles after its MemRd found no entry", d, d));
      if (d <= -7 && found_first) fail($sformatf("race %0d: a DRS %0d cycles before its MemRd found the entry", d, -d));
      put_drs(tag, value);
      flush(S2M, edge_number);
      put_drs(tag, value);
      flush(S2M, edge_number);
      for (int j = 0; j < 3; j++) begin
        put_drs(tag_in_set(8'(index + j), 8'h0b), 32'h5900);
        for (int k = 0; k < 3; k++) put_drs(tag_in_set(8'(index + j), 8'(k + 1)), 32'h5900);
      end
      for (int k = 0; k < 3; k++) put_drs(tag_in_set(8'(index + 3), 8'(k + 1)), 32'h5900);
      flush(S2M, edge_number);
      check_events($sformatf("race %0d", d));
      read_counters();
      expect_count($sformatf("race %0d", d), C_ORPHANS, 2);
      expect_count($sformatf("race %0d", d), C_UNCHECKED, 16);
      expect_count($sformatf("race %0d", d), C_READS, 4);
      expect_others_zero($sformatf("race %0d", d), '{C_M2S_FLITS, C_S2M_FLITS, C_ORPHANS, C_UNCHECKED, C_READS});
    end

    run_pipeline_races();
    evicted_groups();
  endtask
