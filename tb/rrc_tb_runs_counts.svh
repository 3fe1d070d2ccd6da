  // S2M flits of four NDR slots each, fed to the driver a few at a time
  static task send_ndr_flits(input int count, input flit_t patterns [16]);
    int queued;
    queued = 0;
    while (queued < count) begin
      while (beat_queue[S2M].size() < 8 && queued < count) begin
        void'(push_flit(S2M, patterns[queued % 16]));
        queued++;
      end
      @(posedge core_clk);
    end
    wait_sent(S2M);
    wait_cycles(40);
  endtask

  static task expect_ndr_orphans(input string where, input int total, input int flits);
    read_counters();
    expect_count(where, C_NDR_ORPHANS, total);
    expect_count(where, C_S2M_FLITS, flits);
    expect_others_zero(where, '{C_NDR_ORPHANS, C_S2M_FLITS});
    note($sformatf("%s: NDR_ORPHANS 0x%08h", where, counter_now[C_NDR_ORPHANS]));
  endtask

  // ndr count run
  static task run_ndr_count();
    localparam int BELOW_FLITS = (1 << 17) - 1;
    localparam int PAST_FLITS = 16;
    flit_t patterns [16];
    slot_t s [4];
    watchdog_ns = 700000.0;
    all_resets();
    lock_both();

    // NDRs with no MemWr are orphans, four in every flit
    for (int i = 0; i < 16; i++) begin
      for (int k = 0; k < 4; k++) s[k] = s_tag(T_NDR, 16'h7000 + 16'(4 * i + k));
      patterns[i] = make_flit(s[0], s[1], s[2], s[3]);
    end

    // every counter starts from the clear
    reg_write(A_COUNTER_CLEAR, 32'h1);
    counter_base = '{default: '0};
    flits_base = flits_sent;
    read_counters();
    for (int n = 0; n < NUM_COUNTERS; n++) expect_count("after clear", n, 0);

    // The forwarded clock runs 5% fast with the valid low two cycles in 34, the fastest feed
    // that the PHY may give, so the count crosses bit 19 in the fewest core cycles.
    fclk_period[S2M] = core_period / 1.05;
    duty[S2M] = 1'b1;
    send_ndr_flits(BELOW_FLITS, patterns);
    expect_ndr_orphans("below bit 19", 4 * BELOW_FLITS, BELOW_FLITS);

    send_ndr_flits(PAST_FLITS, patterns);
    expect_ndr_orphans("past bit 19", 4 * (BELOW_FLITS + PAST_FLITS), BELOW_FLITS + PAST_FLITS);
    check_events("ndr count");
  endtask

  // A matched DRS whose last data slot is in a flit that fails CRC is dropped without a count. The
  // read entry is gone, and a later read of the line is checked as usual.
  static task aborted_return();
    int edge_number;
    logic [39:0] line;
    logic [511:0] payload;
    all_resets();
    lock_both();
    snapshot_all();
    line = 40'h16_0000_0031;
    put_memwr(16'h0801, line, 32'h0801);
    flush(M2S, edge_number);
    put_ndr(16'h0801);
    flush(S2M, edge_number);
    put_memrd(16'h0802, line);
    flush(M2S, edge_number);

    payload = payload_of(32'h08ff);
    send_flit(S2M, s_tag(T_DRS, 16'h0802), s_data(payload, 0), s_data(payload, 1), s_data(payload, 2), 1'b0, edge_number);
    send_flit(S2M, s_data(payload, 3), s_empty(), s_empty(), s_empty(), 1'b1, edge_number);
    expect_event(K_CRC_ERROR, S2M, 0, 0, edge_number);
    wait_cycles(40);

    // the read was removed at its lookup
    put_drs(16'h0802, 32'h0801);
    flush(S2M, edge_number);
    expect_event(K_ORPHAN, S2M, 16'h0802, 0, edge_number, 1'b1);

    put_memrd(16'h0803, line);
    flush(M2S, edge_number);
    put_drs(16'h0803, 32'h08fe);
    flush(S2M, edge_number);
    expect_event(K_MISMATCH, S2M, 16'h0803, line, edge_number, 1'b0, signature(payload_of(32'h08fe)),
                 signature(payload_of(32'h0801)));
    check_events("aborted return");
    read_counters();
    expect_count("aborted return", C_M2S_FLITS, flits_sent[M2S] - flits_base[M2S]);
    expect_count("aborted return", C_S2M_FLITS, flits_sent[S2M] - flits_base[S2M] - 1);
    expect_count("aborted return", C_S2M_CRC_ERRORS, 1);
    expect_count("aborted return", C_WRITES, 1);
    expect_count("aborted return", C_NDR_MATCHED, 1);
    expect_count("aborted return", C_READS, 2);
    expect_count("aborted return", C_ORPHANS, 1);
    expect_count("aborted return", C_MISMATCHES, 1);
    expect_others_zero("aborted return", '{C_M2S_FLITS, C_S2M_FLITS, C_S2M_CRC_ERRORS, C_WRITES, C_NDR_MATCHED,
                                           C_READS, C_ORPHANS, C_MISMATCHES});
  endtask
