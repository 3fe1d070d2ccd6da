  // assert a forwarded reset at a beat of the stream and release it at another, then
  // find from the recorded beats how many slips the parser needs
  static task link_reset(input int dir, input int assert_beat, input int release_beat, output int slips);
    int lock_beat;
    reset_assert_at[dir] = assert_beat;
    reset_release_at[dir] = release_beat;
    while (reset_assert_at[dir] >= 0 || reset_release_at[dir] >= 0) @(posedge core_clk);
    while (recorded[dir].size() < 80) @(posedge core_clk);
    record_beats[dir] = 1'b0;
    slips = hunt_slips(dir, 0, lock_beat);
    if (slips < 0) fail($sformatf("%s reset: no flit boundary in the beats after the release", dir == M2S ? "m2s" : "s2m"));
    note($sformatf("%s reset: low at cycle %0d for %0d fclk cycles, released at beat %0d, %0d slips expected",
                   dir == M2S ? "m2s" : "s2m", reset_assert_edge[dir] - release_edge, reset_hold[dir], release_beat, slips));
    engine_messages[dir] = 1'b1;
    if (dir == M2S) m2s_loss_edge = core_edges;
  endtask

  // hresetn pulse over a core register write in its wait states
  static task hreset_pulse(input int first_access);
    fork
      ahb_transfer(1'b1, A_READ_TIMEOUT, 32'd3);
      begin
        repeat (3) @(posedge hclk);
        bus_hresetn = 1'b0;
      end
    join
    repeat (20) @(posedge hclk);
    @(posedge hclk);
    bus_hresetn = 1'b1;
    case (first_access)
      0: ahb_transfer(1'b1, A_SCRATCH, 32'hcafe_0001, 3'd2, 2'b10, 1'b1);
      1: ahb_transfer(1'b0, A_SCRATCH, 32'h0, 3'd2, 2'b10, 1'b1);
      default: ahb_transfer(1'b0, A_CONTROL, 32'h0, 3'd2, 2'b10, 1'b1);
    endcase
  endtask

  // hresetn falls between edges: after the given rising edges of hclk, delay ns after the next
  // falling edge
  static task hresetn_drop_after(input int edges, input real delay);
    repeat (edges) @(posedge hclk);
    hresetn_drop_delay = delay;
    hresetn_drop = 1'b1;
    while (hresetn_drop) @(posedge core_clk);
  endtask

  // Hold hresetn low and end the hold with transfers that must not be accepted. The SCRATCH write
  // ends at the last edge with hresetn low, so that no later reset edge can hide it. The first
  // access is in the first hclk cycle after the release.
  static task hresetn_release(input string where, input int first_access, output logic [31:0] first_data);
    if (hresetn !== 1'b0) fail($sformatf("%s: hresetn is not low", where));
    repeat (12) @(posedge hclk);
    ahb_transfer(1'b0, A_CONTROL, 32'h0);
    ahb_transfer(1'b1, A_LOG_SELECT, 32'h2a);
    ahb_transfer(1'b1, A_SCRATCH, 32'h5a5a_5a5a);
    if (!ahb_cut) fail($sformatf("%s: a transfer in hresetn did not end in the reset", where));
    bus_hresetn = 1'b1;
    case (first_access)
      0: begin
        ahb_transfer(1'b0, A_ID, 32'h0, 3'd2, 2'b10, 1'b1);
        if (ahb_error || ahb_waits != 0 || ahb_rdata !== ID_VALUE)
          fail($sformatf("%s: first-cycle ID read gave 0x%08h, error %0d, %0d wait states", where, ahb_rdata, ahb_error, ahb_waits));
      end
      1: begin
        ahb_transfer(1'b0, A_SCRATCH, 32'h0, 3'd2, 2'b10, 1'b1);
        if (ahb_error || ahb_waits != 0 || ahb_rdata !== 32'h0)
          fail($sformatf("%s: first-cycle SCRATCH read gave 0x%08h, error %0d, %0d wait states", where, ahb_rdata, ahb_error, ahb_waits));
      end
      2: begin
        ahb_transfer(1'b1, A_SCRATCH, 32'hcafe_0002, 3'd2, 2'b10, 1'b1);
        if (ahb_error || ahb_waits != 0)
          fail($sformatf("%s: first-cycle SCRATCH write got error %0d, %0d wait states", where, ahb_error, ahb_waits));
      end
      3: begin
        ahb_transfer(1'b0, A_CONTROL, 32'h0, 3'd2, 2'b10, 1'b1);
        if (ahb_error || ahb_rdata !== 32'h3)
          fail($sformatf("%s: first-cycle CONTROL read gave 0x%08h, error %0d", where, ahb_rdata, ahb_error));
      end
      4: begin
        ahb_transfer(1'b1, A_READ_TIMEOUT, 32'h41, 3'd2, 2'b10, 1'b1);
        if (ahb_error) fail($sformatf("%s: first-cycle READ_TIMEOUT write got ERROR", where));
        reg_expect(A_READ_TIMEOUT, 32'h41, $sformatf("%s, first-cycle write", where));
        reg_write(A_READ_TIMEOUT, 32'h40);
      end
      5: begin
        ahb_transfer(1'b0, 12'h00c, 32'h0, 3'd2, 2'b10, 1'b1);
        if (!ahb_error) fail($sformatf("%s: first-cycle read of unmapped 0x00c got OKAY, expected ERROR", where));
      end
      default: begin
        ahb_transfer(1'b0, A_COUNTERS + 12'(4 * C_M2S_FLITS), 32'h0, 3'd2, 2'b10, 1'b1);
        if (ahb_error) fail($sformatf("%s: first-cycle M2S_FLITS read got ERROR", where));
      end
    endcase
    first_data = ahb_rdata;
    reg_expect(A_SCRATCH, first_access == 2 ? 32'hcafe_0002 : 32'h0, $sformatf("%s, SCRATCH", where));
    reg_expect(A_LOG_SELECT, 32'h15, $sformatf("%s, LOG_SELECT written in the reset", where));
  endtask

  // AHB reset alone in mid-traffic, with hresetn falling between edges of hclk. The module's
  // outputs-in-reset check judges hreadyout from the fall on.
  static task run_hresetn();
    int plant;
    logic [31:0] data;
    logic [31:0] flits_before;
    real delays [4];
    watchdog_ns = 40000.0;
    all_resets();
    engine_setup_lines();
    read_percent = 30;
    write_percent = 12;
    ndr_percent = 50;
    max_outstanding = 64;
    read_latency = 40;
    read_latency_spread = 80;
    snapshot_all();
    start_streams(1'b1, 1'b1);
    reg_write(A_LOG_SELECT, 32'h15);
    wait_cycles(800);

    // back-to-back transfers, four points of the hclk cycle
    delays = '{0.4, 1.5, 2.6, 3.7};
    for (int k = 0; k < 4; k++) begin
      fork
        for (int j = 0; j < 3; j++) begin
          ahb_transfer(1'b0, A_COUNTERS + 12'(4 * C_S2M_FLITS), 32'h0);
          ahb_transfer(1'b1, A_SCRATCH, 32'h1111_0000 + 32'(j));
          ahb_transfer(1'b0, A_ID, 32'h0);
        end
        hresetn_drop_after(3 + 5 * k, delays[k]);
      join
      note($sformatf("hresetn, mid-traffic %0d: fell at %0.2f ns with hreadyout %b hresp %b", k, hresetn_fall_ns,
                     hreadyout_before_drop, hresp_before_drop));
      hresetn_release($sformatf("hresetn, mid-traffic %0d", k), k, data);
    end

    // a core register write in its wait states, which may or may not take effect
    reg_read(A_COUNTERS + 12'(4 * C_M2S_FLITS), flits_before);
    fork
      ahb_transfer(1'b1, A_WRITE_TIMEOUT, 32'h44);
      hresetn_drop_after(3, 1.3);
    join
    if (hreadyout_before_drop !== 1'b0 || hresp_before_drop !== 1'b0)
      fail($sformatf("hresetn, wait state: hreadyout %b hresp %b when hresetn fell, expected a wait state", hreadyout_before_drop, hresp_before_drop));
    hresetn_release("hresetn, wait state", 6, data);
    if (data <= flits_before) fail("hresetn, wait state: M2S_FLITS did not keep counting");
    reg_read(A_WRITE_TIMEOUT, data);
    if (data !== 32'h40 && data !== 32'h44) fail($sformatf("hresetn, wait state: WRITE_TIMEOUT 0x%08h after an interrupted write", data));
    reg_write(A_WRITE_TIMEOUT, 32'h40);

    // the first and the second cycle of an ERROR response
    fork
      ahb_transfer(1'b0, 12'h00c, 32'h0);
      hresetn_drop_after(1, 2.7);
    join
    if (hreadyout_before_drop !== 1'b0 || hresp_before_drop !== 1'b1)
      fail($sformatf("hresetn, ERROR first cycle: hreadyout %b hresp %b when hresetn fell, expected 0 1", hreadyout_before_drop, hresp_before_drop));
    hresetn_release("hresetn, ERROR first cycle", 5, data);
    fork
      ahb_transfer(1'b1, A_SCRATCH, 32'h0, 3'd0);
      hresetn_drop_after(3, 0.8);
    join
    if (hreadyout_before_drop !== 1'b1 || hresp_before_drop !== 1'b1)
      fail($sformatf("hresetn, ERROR second cycle: hreadyout %b hresp %b when hresetn fell, expected 1 1", hreadyout_before_drop, hresp_before_drop));
    hresetn_release("hresetn, ERROR second cycle", 4, data);

    reg_read(A_STATUS, data);
    if (data !== 32'h1) fail($sformatf("hresetn: STATUS 0x%08h, the core must stay out of reset", data));
    wait_cycles(300);
    plant_mismatch(plant);
    wait_cycles(200);
    engine_messages[M2S] = 1'b0;
    drain_engine(4000);
    wait_cycles(400);
    stop_streams();
    check_events("hresetn");
    read_counters();
    expect_flits("hresetn");
    check_engine_counters("hresetn", tally_planted, tally_planted);
    expect_count("hresetn", C_M2S_SLIPS, 0);
    expect_count("hresetn", C_S2M_SLIPS, 0);
    expect_count("hresetn", C_M2S_CRC_ERRORS, 0);
    expect_count("hresetn", C_S2M_CRC_ERRORS, 0);
    expect_count("hresetn", C_M2S_FORMAT_ERRORS, 0);
    expect_count("hresetn", C_S2M_FORMAT_ERRORS, 0);
    print_counters("hresetn");
    check_log("hresetn");
  endtask

  static task run_resets();
    int plant;
    int slips;
    int expected_slips [2];
    int allowed_low [2];
    int allowed_high [2];
    int lock_beat;
    int ready_time;
    int release_time;
    logic [31:0] data;
    logic [31:0] flits_before;
    watchdog_ns = 100000.0;
    all_resets();
    reg_write(A_READ_TIMEOUT, 32'd2);
    reg_write(A_WRITE_TIMEOUT, 32'd2);
    engine_setup_lines();
    read_percent = 30;
    write_percent = 16;
    ndr_percent = 60;
    max_outstanding = 24;
    reset_hold = '{20, 40};
    read_latency = 40;
    read_latency_spread = 120;
    write_latency = 40;
    write_latency_spread = 60;
    expiry_hold = 1400;
    expected_slips = '{0, 0};
    snapshot_all();
    start_streams(1'b1, 1'b1);
    wait_cycles(1200);
    plant_mismatch(plant);
    wait_cycles(200);

    // m2s reset in the middle of a flit, released at beat 2 of a flit; the shadow table is
    // emptied, so a line known before it returns wrong data unchecked
    link_reset(M2S, 1, 2, slips);
    expected_slips[M2S] += slips;
    wait_cycles(1200);
    plant_mismatch(plant);
    plant_mismatch(plant, 2, 0, reset_assert_edge[M2S] - 100);
    wait_cycles(200);

    // s2m reset, released at beat 1: the lost DRS and NDR leave reads and writes to expire
    link_reset(S2M, 2, 1, slips);
    expected_slips[S2M] += slips;
    wait_cycles(600);
    plant_mismatch(plant, 1, m2s_loss_edge + 20, reset_assert_edge[S2M] - 100);
    wait_cycles(200);

    // answer everything, let the orphaned entries expire, then compare
    engine_messages[M2S] = 1'b0;
    drain_engine(4000);
    wait_cycles(1200);
    check_events("forwarded resets");
    read_counters();
    check_engine_counters("forwarded resets", tally_planted, tally_planted);
    expect_count("forwarded resets", C_M2S_SLIPS, expected_slips[M2S]);
    expect_count("forwarded resets", C_S2M_SLIPS, expected_slips[S2M]);
    expect_count("forwarded resets", C_M2S_CRC_ERRORS, 0);
    expect_count("forwarded resets", C_S2M_CRC_ERRORS, 0);
    expect_count("forwarded resets", C_M2S_FORMAT_ERRORS, 0);
    expect_count("forwarded resets", C_S2M_FORMAT_ERRORS, 0);
    expect_count("forwarded resets", C_M2S_BEATS_LOST, 0);
    expect_count("forwarded resets", C_S2M_BEATS_LOST, 0);
    print_counters("forwarded resets");
    note($sformatf("forwarded resets: expiries %0d+%0d reads, %0d+%0d writes", tally_read_expiry,
                   tally_read_expiry_unsure, tally_write_expiry, tally_write_expiry_unsure));
    if (tally_read_expiry == 0 || tally_write_expiry == 0)
      fail("forwarded resets: the s2m reset lost no DRS header or no NDR, nothing was shown to expire");

    // core reset in mid-traffic
    engine_messages[M2S] = 1'b1;
    wait_cycles(600);
    engine_damage(M2S, core_edges);
    engine_damage(S2M, core_edges);

    // a counter read waits in its wait states when the core reset falls: it must end
    fork
      ahb_transfer(1'b0, A_COUNTERS + 12'(4 * C_READS), 32'h0);
      begin
        @(posedge hclk);
        @(posedge hclk);
        want_core_rst_n = 1'b0;
      end
    join
    note($sformatf("core reset: the counter read in flight ended with %s", ahb_error ? "ERROR" : "OKAY"));
    wait_cycles(4);
    ahb_transfer(1'b0, A_CONTROL, 32'h0);
    if (!ahb_error) fail("core reset: CONTROL answered OKAY while the core was in reset");
    ahb_transfer(1'b0, A_COUNTERS, 32'h0);
    if (!ahb_error) fail("core reset: a counter answered OKAY while the core was in reset");
    reg_read(A_STATUS, data);
    if (data[0] !== 1'b0) fail("core reset: STATUS.CORE_READY is 1 during the core reset");
    reg_expect(A_ID, ID_VALUE, "core reset");
    wait_cycles(20);
    recorded[M2S].delete();
    recorded[S2M].delete();
    record_beats = '{1'b1, 1'b1};
    fork
      core_release();
      begin
        // the documented behaviour of the first access: ERROR until CORE_READY, else the value
        while (core_rst_n !== 1'b1) @(posedge hclk);
        release_time = int'(time_ns());
        ahb_transfer(1'b0, A_CONTROL, 32'h0, 3'd2, 2'b10, 1'b1);
        if (!ahb_error && ahb_rdata !== 32'h3) fail($sformatf("core reset: first CONTROL access read 0x%08h", ahb_rdata));
        ready_time = -1;
        for (int k = 0; k < 10 && ready_time < 0; k++) begin
          reg_read(A_STATUS, data);
          if (data[0]) ready_time = int'(time_ns());
        end
        if (ready_time < 0) fail("core reset: STATUS.CORE_READY did not rise");
        else if (real'(ready_time - release_time) > 8.0 * hclk_period)
          fail($sformatf("core reset: CORE_READY seen %0d ns after the release", ready_time - release_time));
      end
    join
    counter_base = '{default: 32'h0};
    flits_base = flits_sent;
    reg_expect(A_CONTROL, 32'h3, "after core reset");
    reg_expect(A_READ_TIMEOUT, 32'h40, "after core reset");
    reg_expect(A_WRITE_TIMEOUT, 32'h40, "after core reset");
    reg_expect(A_LOG_STATUS, 32'h0, "after core reset");
    read_counters();
    for (int n = C_READS; n < NUM_COUNTERS; n++) expect_count("after core reset", n, 0);
    while (recorded[M2S].size() < 80 || recorded[S2M].size() < 80) @(posedge core_clk);
    record_beats = '{1'b0, 1'b0};
    for (int dir = 0; dir < 2; dir++) begin
      allowed_low[dir] = 1000;
      allowed_high[dir] = -1;
      for (int start = 0; start < 4; start++) begin
        slips = hunt_slips(dir, start, lock_beat);
        if (slips >= 0 && slips < allowed_low[dir]) allowed_low[dir] = slips;
        if (slips > allowed_high[dir]) allowed_high[dir] = slips;
      end
    end
    reg_write(A_READ_TIMEOUT, 32'd2);
    reg_write(A_WRITE_TIMEOUT, 32'd2);
    m2s_loss_edge = core_edges;
    engine_messages = '{1'b1, 1'b1};
    wait_cycles(1500);
    plant_mismatch(plant);
    wait_cycles(300);

    // hresetn alone, three times, with a different first access after each
    reg_write(A_SCRATCH, 32'h1234_5678);
    reg_read(A_COUNTERS + 12'(4 * C_M2S_FLITS), flits_before);
    hreset_pulse(0);
    if (ahb_error) fail("hresetn: the SCRATCH write in the first cycle got ERROR");
    reg_expect(A_SCRATCH, 32'hcafe_0001, "hresetn, first-cycle write");
    hreset_pulse(1);
    if (ahb_error || ahb_rdata !== 32'h0) fail($sformatf("hresetn: first-cycle SCRATCH read gave 0x%08h, error %0d", ahb_rdata, ahb_error));
    hreset_pulse(2);
    if (ahb_error || ahb_rdata !== 32'h3) fail($sformatf("hresetn: first-cycle CONTROL read gave 0x%08h, error %0d", ahb_rdata, ahb_error));
    reg_read(A_READ_TIMEOUT, data);
    if (data !== 32'd2 && data !== 32'd3) fail($sformatf("hresetn: READ_TIMEOUT 0x%08h after an interrupted write", data));
    reg_write(A_READ_TIMEOUT, 32'd2);
    reg_read(A_COUNTERS + 12'(4 * C_M2S_FLITS), data);
    if (data <= flits_before) fail("hresetn: M2S_FLITS did not keep counting");
    wait_cycles(600);
    plant_mismatch(plant);
    wait_cycles(200);

    engine_messages[M2S] = 1'b0;
    drain_engine(4000);
    wait_cycles(1200);
    stop_streams();
    check_events("core and AHB resets");
    read_counters();
    check_engine_counters("core and AHB resets", tally_planted, tally_planted);
    expect_count("core and AHB resets", C_M2S_SLIPS, allowed_low[M2S], allowed_high[M2S]);
    expect_count("core and AHB resets", C_S2M_SLIPS, allowed_low[S2M], allowed_high[S2M]);
    expect_count("core and AHB resets", C_M2S_CRC_ERRORS, 0);
    expect_count("core and AHB resets", C_S2M_CRC_ERRORS, 0);
    expect_count("core and AHB resets", C_M2S_FORMAT_ERRORS, 0);
    expect_count("core and AHB resets", C_S2M_FORMAT_ERRORS, 0);
    print_counters("core and AHB resets");
    check_log("resets");
  endtask

  // registers run
  static task expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string label);
    ahb_transfer(write, address, 32'hdead_beef, size);
    if (!ahb_error) fail($sformatf("%s: %s of 0x%03h size %0d got OKAY, expected ERROR", label, write ? "write" : "read", address, size));
  endtask

  static task fill_set(input logic [7:0] index);
    int edge_number;
    for (int k = 0; k < 4; k++) put_memrd(tag_in_set(index, 8'(k + 1)), {32'h0700_0000, index});
    send_slots(M2S, edge_number);
  endtask

  static task untracked_reads(input int count, input bit sent, input bit logged, input bit optional = 1'b0);
    int edge_number;
    logic [15:0] tag;
    logic [39:0] line;
    logic [15:0] tags [$];
    logic [39:0] lines [$];
    for (int k = 0; k < count; k++) begin
      tag = tag_in_set(full_set, 8'(5 + full_high % 251));
      line = {32'h0800_0000 + 32'(full_high), full_set};
      full_high++;
      put_memrd(tag, line, 6'(k), 6'(k));
      tags.push_back(tag);
      lines.push_back(line);
      if (tags.size() == 4 || k == count - 1) begin
        send_slots(M2S, edge_number);
        if (sent) begin
          foreach (tags[i]) expect_event(K_UNTRACKED_READ, M2S, tags[i], lines[i], edge_number, optional, 0, 0, logged);
        end
        tags.delete();
        lines.delete();
      end
    end
  endtask

  static task run_registers();
    logic [31:0] data;
    logic [31:0] count_before;
    int edge_number;
    logic [39:0] line;
    watchdog_ns = 60000.0;
    all_resets();

    // reset values
    reg_expect(A_ID, ID_VALUE, "reset value");
    reg_expect(A_STATUS, 32'h1, "reset value");
    reg_expect(A_SCRATCH, 32'h0, "reset value");
    reg_expect(A_CONTROL, 32'h3, "reset value");
    reg_expect(A_READ_TIMEOUT, 32'h40, "reset value");
    reg_expect(A_WRITE_TIMEOUT, 32'h40, "reset value");
    reg_expect(A_COUNTER_CLEAR, 32'h0, "reset value");
    reg_expect(A_LOG_STATUS, 32'h0, "reset value");
    reg_expect(A_LOG_SELECT, 32'h0, "reset value");
    for (int k = 0; k < 8; k++) reg_expect(A_LOG_DATA + 12'(4 * k), 32'h0, "reset value");
    for (int n = 0; n < NUM_COUNTERS; n++) reg_expect(A_COUNTERS + 12'(4 * n), 32'h0, "reset value");

    // wait states
    ahb_transfer(1'b0, A_ID, 0);
    if (ahb_waits != 0) fail($sformatf("ID answered with %0d wait states", ahb_waits));
    ahb_transfer(1'b0, A_STATUS, 0);
    if (ahb_waits != 0) fail($sformatf("STATUS answered with %0d wait states", ahb_waits));
    ahb_transfer(1'b1, A_SCRATCH, 32'h0bad_f00d);
    if (ahb_waits != 0) fail($sformatf("SCRATCH write took %0d wait states", ahb_waits));
    ahb_transfer(1'b0, A_SCRATCH, 0);
    if (ahb_waits != 0 || ahb_rdata !== 32'h0bad_f00d) fail("SCRATCH read back");
    ahb_transfer(1'b0, A_CONTROL, 0);
    if (ahb_waits > 24) fail($sformatf("CONTROL answered after %0d wait states", ahb_waits));
    note($sformatf("core register read took %0d wait states", ahb_waits));

    // idle and busy transfers
    ahb_transfer(1'b0, A_CONTROL, 0, 3'd2, 2'b00);
    if (ahb_error || ahb_waits != 0) fail("IDLE transfer did not get OKAY without wait states");
    ahb_transfer(1'b1, A_COUNTERS, 0, 3'd2, 2'b01);
    if (ahb_error || ahb_waits != 0) fail("BUSY transfer did not get OKAY without wait states");

    // read-write bits
    reg_write(A_SCRATCH, 32'hffff_ffff);
    reg_expect(A_SCRATCH, 32'hffff_ffff, "SCRATCH");
    reg_write(A_SCRATCH, 32'ha5a5_5a5a);
    reg_expect(A_SCRATCH, 32'ha5a5_5a5a, "SCRATCH");
    reg_write(A_CONTROL, 32'hffff_fffc);
    reg_expect(A_CONTROL, 32'h0, "CONTROL reserved bits");
    reg_write(A_CONTROL, 32'hffff_ffff);
    reg_expect(A_CONTROL, 32'h3, "CONTROL");
    reg_write(A_READ_TIMEOUT, 32'hffff_ffff);
    reg_expect(A_READ_TIMEOUT, 32'hffff, "READ_TIMEOUT");
    reg_write(A_READ_TIMEOUT, 32'h0001_5a5a);
    reg_expect(A_READ_TIMEOUT, 32'h5a5a, "READ_TIMEOUT");
    reg_write(A_WRITE_TIMEOUT, 32'hffff_ffff);
    reg_expect(A_WRITE_TIMEOUT, 32'hffff, "WRITE_TIMEOUT");
    reg_write(A_WRITE_TIMEOUT, 32'h0000_a5a5);
    reg_expect(A_WRITE_TIMEOUT, 32'ha5a5, "WRITE_TIMEOUT");
    reg_write(A_LOG_SELECT, 32'hffff_ffff);
    reg_expect(A_LOG_SELECT, 32'h3f, "LOG_SELECT");
    reg_write(A_LOG_SELECT, 32'h15);
    reg_expect(A_LOG_SELECT, 32'h15, "LOG_SELECT");
    reg_write(A_READ_TIMEOUT, 32'h40);
    reg_write(A_WRITE_TIMEOUT, 32'h40);

    // read-only registers ignore writes
    reg_write(A_ID, 32'h0);
    reg_expect(A_ID, ID_VALUE, "ID after a write");
    reg_write(A_STATUS, 32'h0);
    reg_expect(A_STATUS, 32'h1, "STATUS after a write");
    reg_write(A_LOG_STATUS, 32'h7f);
    reg_expect(A_LOG_STATUS, 32'h0, "LOG_STATUS after a write");
    reg_read(A_LOG_DATA, data);
    reg_write(A_LOG_DATA, ~data);
    reg_expect(A_LOG_DATA, data, "LOG_DATA0 after a write");
    reg_write(A_COUNTERS + 12'(4 * C_READS), 32'h55);
    reg_expect(A_COUNTERS + 12'(4 * C_READS), 32'h0, "READS after a write");

    // error responses, which change nothing
    reg_write(A_SCRATCH, 32'h0000_1111);
    expect_error(1'b1, A_SCRATCH, 3'd0, "byte");
    expect_error(1'b1, A_SCRATCH, 3'd1, "halfword");
    expect_error(1'b1, A_SCRATCH, 3'd3, "doubleword");
    expect_error(1'b0, A_ID, 3'd0, "byte");
    expect_error(1'b0, A_CONTROL, 3'd1, "halfword");
    expect_error(1'b1, A_CONTROL, 3'd0, "byte");
    expect_error(1'b0, A_COUNTERS, 3'd3, "doubleword");
    expect_error(1'b1, 12'h009, 3'd2, "unaligned");
    expect_error(1'b0, 12'h002, 3'd2, "unaligned");
    expect_error(1'b0, 12'h101, 3'd2, "unaligned");
    expect_error(1'b1, 12'h102, 3'd2, "unaligned");
    expect_error(1'b0, 12'h203, 3'd2, "unaligned");
    expect_error(1'b0, 12'h00c, 3'd2, "unmapped");
    expect_error(1'b0, 12'h010, 3'd2, "unmapped");
    expect_error(1'b1, 12'h0fc, 3'd2, "unmapped");
    expect_error(1'b0, 12'h118, 3'd2, "unmapped");
    expect_error(1'b1, 12'h11c, 3'd2, "unmapped");
    expect_error(1'b0, 12'h140, 3'd2, "unmapped");
    expect_error(1'b0, 12'h1fc, 3'd2, "unmapped");
    expect_error(1'b0, 12'h260, 3'd2, "unmapped");
    expect_error(1'b1, 12'h300, 3'd2, "unmapped");
    expect_error(1'b0, 12'h800, 3'd2, "unmapped");
    expect_error(1'b0, 12'hffc, 3'd2, "unmapped");
    reg_expect(A_SCRATCH, 32'h0000_1111, "SCRATCH after refused writes");
    reg_expect(A_CONTROL, 32'h3, "CONTROL after refused writes");

    // the log ring wraps, and its records hold the events
    reg_write(A_READ_TIMEOUT, 32'h0);
    lock_both();

    // A write that reuses entry 0 waits for an older write of its line in entry 1, whose NDR comes
    // last. It must drain once that one has, so that only its own value is allowed afterwards.
    snapshot_all();
    line = 40'h16_0000_0f0b;
    put_memwr(16'h3401, 40'h16_0000_0001, 32'h3401);
    flush(M2S, edge_number);
    put_ndr(16'h3401);
    flush(S2M, edge_number);
    put_memwr(16'h3402, line, 32'h3402);
    for (int k = 0; k < WB_ENTRIES - 2; k++) put_memwr(16'h3410 + 16'(k), {32'h1600_0100 + 32'(k), 8'(8'h10 + k)}, 32'h3410 + 32'(k));
    flush(M2S, edge_number);
    for (int k = 0; k < WB_ENTRIES - 2; k++) put_ndr(16'h3410 + 16'(k));
    flush(S2M, edge_number);
    put_memwr(16'h3403, line, 32'h3403);
    flush(M2S, edge_number);
    put_ndr(16'h3403);
    flush(S2M, edge_number);
    put_ndr(16'h3402);
    flush(S2M, edge_number);
    put_memrd(16'h3501, line);
    flush(M2S, edge_number);
    put_drs(16'h3501, 32'h3402);
    flush(S2M, edge_number);
    expect_event(K_MISMATCH, S2M, 16'h3501, line, edge_number, 1'b0, signature(payload_of(32'h3402)),
                 signature(payload_of(32'h3403)));
    check_events("line chain through a reused entry");
    read_counters();
    expect_count("line chain through a reused entry", C_WRITES, WB_ENTRIES + 1);
    expect_count("line chain through a reused entry", C_NDR_MATCHED, WB_ENTRIES + 1);
    expect_count("line chain through a reused entry", C_READS, 1);
    expect_count("line chain through a reused entry", C_MISMATCHES, 1);
    expect_others_zero("line chain through a reused entry", '{C_M2S_FLITS, C_S2M_FLITS, C_WRITES, C_NDR_MATCHED, C_READS, C_MISMATCHES});

    fill_set(full_set);
    untracked_reads(70, 1'b1, 1'b1);
    line = 40'h09_8765_4321;
    put_memwr(16'h3001, line, 32'h3001);
    flush(M2S, edge_number);
    put_ndr(16'h3001);
    flush(S2M, edge_number);
    put_memrd(16'h3101, line);
    flush(M2S, edge_number);
    put_drs(16'h3101, 32'h3002);
    flush(S2M, edge_number);
    expect_event(K_MISMATCH, S2M, 16'h3101, line, edge_number, 1'b0, signature(payload_of(32'h3002)),
                 signature(payload_of(32'h3001)));
    wait_cycles(40);
    check_events("log ring");
    check_log("log ring");

    // enables
    reg_write(A_CONTROL, 32'h1);
    untracked_reads(2, 1'b1, 1'b0);
    wait_cycles(40);
    reg_write(A_CONTROL, 32'h0);
    untracked_reads(2, 1'b0, 1'b0);
    wait_cycles(40);
    reg_write(A_CONTROL, 32'h2);
    untracked_reads(2, 1'b0, 1'b0);
    wait_cycles(40);
    reg_write(A_CONTROL, 32'h3);
    untracked_reads(2, 1'b1, 1'b1);
    wait_cycles(40);
    check_events("enables");
    check_log("enables", 8);
    read_counters();
    if (counter_now[C_READS_UNTRACKED] !== 32'd78) fail($sformatf("READS_UNTRACKED %0d, expected 78", counter_now[C_READS_UNTRACKED]));

    // counter clear: only bit 0 clears, and a counter cleared while it counts reads low
    reg_write(A_COUNTER_CLEAR, 32'h0);
    reg_write(A_COUNTER_CLEAR, 32'h2);
    reg_expect(A_COUNTERS + 12'(4 * C_READS_UNTRACKED), 32'd78, "after COUNTER_CLEAR writes without bit 0");
    reg_write(A_COUNTER_CLEAR, 32'h1);
    reg_expect(A_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR");
    for (int n = 0; n < NUM_COUNTERS; n++) reg_expect(A_COUNTERS + 12'(4 * n), 32'h0, "after COUNTER_CLEAR");
    start_streams(1'b0, 1'b0);
    wait_cycles(1000);
    reg_read(A_COUNTERS + 12'(4 * C_S2M_FLITS), count_before);
    reg_write(A_COUNTER_CLEAR, 32'h1);
    reg_read(A_COUNTERS + 12'(4 * C_S2M_FLITS), data);
    if (count_before < 200 || data > 40) fail($sformatf("counter clear under traffic: S2M_FLITS %0d before, %0d after", count_before, data));
    stop_streams();
    reg_expect(A_LOG_STATUS, 32'(8'h40 | ((1 + 70 + 1 + 2) % 64)), "LOG_STATUS at the end");

    // Every entry has drained, the first-drained ones are freed in order, and the line chain above
    // leaves entry 4 to the second write here. That write gets no NDR and must expire, which makes a
    // wrong return of a known line of its group, read before, unchecked.
    snapshot_all();
    reg_write(A_WRITE_TIMEOUT, 32'h1);
    put_memwr(16'h3201, 40'h15_0000_0024, 32'h3201);
    put_memwr(16'h3204, 40'h15_0000_0044, 32'h3204);
    flush(M2S, edge_number);
    put_ndr(16'h3201);
    flush(S2M, edge_number);
    put_memrd(16'h3301, 40'h15_0000_0024);
    flush(M2S, edge_number);
    wait_cycles(900);
    put_drs(16'h3301, 32'h32ff);
    flush(S2M, edge_number);
    check_events("expired write's group");
    read_counters();
    expect_count("expired write's group", C_WRITES, 2);
    expect_count("expired write's group", C_NDR_MATCHED, 1);
    expect_count("expired write's group", C_WRITES_EXPIRED, 1);
    expect_count("expired write's group", C_READS, 1);
    expect_count("expired write's group", C_UNCHECKED, 1);
    expect_others_zero("expired write's group", '{C_M2S_FLITS, C_S2M_FLITS, C_WRITES, C_NDR_MATCHED, C_WRITES_EXPIRED,
                                                   C_READS, C_UNCHECKED});
    chain_in_last_entries();
    expired_entries();
    displaced_signatures();
    expiry_inside_chains();
    shadow_every_set();
  endtask

  static task set_ready(input logic value);
    want_ready = value;
    wait_cycles(1);
  endtask

  static task run_backpressure();
    int first;
    int delivered;
    watchdog_ns = 150000.0;
    all_resets();
    reg_write(A_READ_TIMEOUT, 32'h0);
    lock_both();
    fill_set(full_set);
    wait_cycles(40);
    snapshot_all();

    // ready low for a long stretch: ten events wait and all arrive
    set_ready(1'b0);
    first = port_events.size();
    untracked_reads(10, 1'b1, 1'b1);
    wait_cycles(300);
    if (port_events.size() != first) fail("an event left the port while evt_ready was low");
    set_ready(1'b1);
    wait_cycles(60);
    check_events("ready low");
    read_counters();
    expect_count("ready low", C_EVENTS_DROPPED, 0);
    expect_count("ready low", C_READS_UNTRACKED, 10);

    // forty events against a full queue: the ones that find it full are dropped and counted
    snapshot_all();
    set_ready(1'b0);
    first = port_events.size();
    untracked_reads(40, 1'b1, 1'b1, 1'b1);
    wait_cycles(200);
    set_ready(1'b1);
    wait_cycles(80);
    check_events("queue overflow");
    delivered = port_events.size() - first;
    read_counters();
    note($sformatf("queue overflow: %0d of 40 events delivered", delivered));
    if (delivered < 16) fail($sformatf("queue overflow: only %0d events delivered, the queue holds 16", delivered));
    expect_count("queue overflow", C_EVENTS_DROPPED, 40 - delivered);
    expect_count("queue overflow", C_READS_UNTRACKED, 40);
    check_log("queue overflow");

    // random ready with a steady trickle of events: every one arrives once
    snapshot_all();
    ready_random = 1'b1;
    for (int k = 0; k < 120; k++) begin
      untracked_reads(1 + (k % 2), 1'b1, 1'b1);
      wait_cycles(8 + int'(rand32() % 12));
    end
    ready_random = 1'b0;
    set_ready(1'b1);
    wait_cycles(80);
    check_events("random ready");
    read_counters();
    expect_count("random ready", C_EVENTS_DROPPED, 0);
    expect_count("random ready", C_READS_UNTRACKED, 180);
    check_log("random ready");

    // events of both tracker sides in the same cycles: a mismatch beside four untracked reads
    snapshot_all();
    ready_random = 1'b1;
    for (int k = 0; k < 24; k++) begin
      logic [39:0] line;
      int edge_m2s;
      int edge_s2m;
      logic [15:0] tags [4];
      logic [39:0] lines [4];
      logic [511:0] payload;
      line = {32'h0a00_0000 + 32'(k), 8'(8'h40 + k)};
      put_memwr(16'h6000 + 16'(k), line, 32'h6000 + 32'(k));
      flush(M2S, edge_m2s);
      put_ndr(16'h6000 + 16'(k));
      flush(S2M, edge_s2m);
      put_memrd(16'h6100 + 16'(k), line);
      flush(M2S, edge_m2s);
      payload = payload_of(32'h6f00 + 32'(k));
      void'(push_flit(S2M, make_flit(s_empty(), s_empty(), s_empty(), s_tag(T_DRS, 16'h6100 + 16'(k)))));
      for (int j = 0; j < 4; j++) begin
        tags[j] = tag_in_set(full_set, 8'(5 + full_high % 251));
        lines[j] = {32'h0800_0000 + 32'(full_high), full_set};
        full_high++;
      end
      wait_sent(S2M);
      edge_s2m = core_edges + 8;
      void'(push_flit(M2S, make_flit(s_header(T_MEMRD, tags[0], lines[0]), s_header(T_MEMRD, tags[1], lines[1]),
                                     s_header(T_MEMRD, tags[2], lines[2]), s_header(T_MEMRD, tags[3], lines[3])),
                      0, 0, 0, edge_s2m + (k % 8) - 1));
      void'(push_flit(S2M, make_flit(s_data(payload, 0), s_data(payload, 1), s_data(payload, 2), s_data(payload, 3)),
                      0, 0, 0, edge_s2m));
      wait_both_sent();
      for (int j = 0; j < 4; j++) expect_event(K_UNTRACKED_READ, M2S, tags[j], lines[j], -1);
      expect_event(K_MISMATCH, S2M, 16'h6100 + 16'(k), line, -1, 1'b0, signature(payload), signature(payload_of(32'h6000 + 32'(k))));
      wait_cycles(40);
    end
    ready_random = 1'b0;
    set_ready(1'b1);
    wait_cycles(80);
    check_events("both tracker sides");
    read_counters();
    expect_count("both tracker sides", C_EVENTS_DROPPED, 0);
    expect_count("both tracker sides", C_READS_UNTRACKED, 96);
    expect_count("both tracker sides", C_MISMATCHES, 24);
    check_log("both tracker sides");

    // two events of one tracker side from one flit: MISMATCH and ORPHAN, then UNTRACKED_WRITE
    // and UNTRACKED_READ; READ_TIMEOUT = 0 gives orphans no quiet time
    snapshot_all();
    ready_random = 1'b1;
    for (int k = 0; k < 6; k++) begin
      logic [39:0] line;
      logic [511:0] payload;
      logic [511:0] other;
      int edge_number;
      line = {32'h0b00_0000 + 32'(k), 8'(8'h80 + k)};
      put_memwr(16'h6200 + 16'(k), line, 32'h6200 + 32'(k));
      flush(M2S, edge_number);
      put_ndr(16'h6200 + 16'(k));
      flush(S2M, edge_number);
      put_memrd(16'h6300 + 16'(k), line);
      flush(M2S, edge_number);
      payload = payload_of(32'h6e00 + 32'(k));
      other = payload_of(32'h6d00 + 32'(k));
      put(S2M, s_tag(T_DRS, 16'h6300 + 16'(k)));
      for (int j = 0; j < 4; j++) put(S2M, s_data(payload, j));
      put(S2M, s_tag(T_DRS, 16'h6400 + 16'(k)));
      for (int j = 0; j < 4; j++) put(S2M, s_data(other, j));
      flush(S2M, edge_number);
      expect_event(K_MISMATCH, S2M, 16'h6300 + 16'(k), line, -1, 1'b0, signature(payload),
                   signature(payload_of(32'h6200 + 32'(k))));
      expect_event(K_ORPHAN, S2M, 16'h6400 + 16'(k), 0, -1);
    end
    for (int k = 0; k < WB_ENTRIES; k++) put_memwr(16'h6500 + 16'(k), {32'h0c00_0000 + 32'(k), 8'(k)}, 32'h6500 + 32'(k));
    begin
      int edge_number;
      flush(M2S, edge_number);
    end
    for (int k = 0; k < 6; k++) begin
      logic [511:0] payload;
      logic [39:0] line;
      int edge_number;
      logic [15:0] tags [3];
      logic [39:0] lines [3];
      line = {32'h0d00_0000 + 32'(k), 8'(k)};
      payload = payload_of(32'h6600 + 32'(k));
      for (int j = 0; j < 3; j++) begin
        tags[j] = tag_in_set(full_set, 8'(5 + full_high % 251));
        lines[j] = {32'h0800_0000 + 32'(full_high), full_set};
        full_high++;
      end
      put(M2S, s_header(T_MEMWR, 16'h6600 + 16'(k), line));
      for (int j = 0; j < 4; j++) put(M2S, s_data(payload, j));
      for (int j = 0; j < 3; j++) put(M2S, s_header(T_MEMRD, tags[j], lines[j]));
      flush(M2S, edge_number);
      expect_event(K_UNTRACKED_WRITE, M2S, 16'h6600 + 16'(k), line, edge_number);
      for (int j = 0; j < 3; j++) expect_event(K_UNTRACKED_READ, M2S, tags[j], lines[j], edge_number);
    end
    for (int k = 0; k < WB_ENTRIES; k++) put_ndr(16'h6500 + 16'(k));
    begin
      int edge_number;
      flush(S2M, edge_number);
    end
    ready_random = 1'b0;
    set_ready(1'b1);
    wait_cycles(80);
    check_events("one side, two events");
    read_counters();
    expect_count("one side, two events", C_EVENTS_DROPPED, 0);
    expect_count("one side, two events", C_MISMATCHES, 6);
    expect_count("one side, two events", C_ORPHANS, 6);
    expect_count("one side, two events", C_WRITES_UNTRACKED, 6);
    expect_count("one side, two events", C_READS_UNTRACKED, 18);
    expect_count("one side, two events", C_WRITES, 6 + WB_ENTRIES);
    expect_count("one side, two events", C_NDR_MATCHED, 6 + WB_ENTRIES);
    check_log("one side, two events");

    // COUNTER_CLEAR clears EVENTS_DROPPED too
    reg_write(A_COUNTER_CLEAR, 32'h1);
    reg_expect(A_COUNTERS + 12'(4 * C_EVENTS_DROPPED), 32'h0, "EVENTS_DROPPED after COUNTER_CLEAR");

    // orphans must raise their events from here on
    begin
      int edge_number;
      send_flit(M2S, s_empty(), s_empty(), s_empty(), s_empty(), 1'b1, edge_number);
      expect_event(K_CRC_ERROR, M2S, 0, 0, edge_number);
      wait_cycles(40);
      check_events("lost M2S content");
    end
    for (int k = 1; k < 4; k++) fill_set(full_set + 8'(k));
    side_queue_stream("untracked writes and reads", 12, 0);
    side_queue_stream("event queue overflow", 16, 8);
    clear_among_drops();
    note($sformatf("largest unstalled event latency %0d cycles over %0d events", latency_max, latency_checked));
  endtask

  // Untracked reads of four full sets and untracked writes, as groups of read_flits flits of four
  // MemRd followed by [MemWr, data x 3] and [data, MemRd x 3], with orphans on S2M all the while and
  // evt_ready high. The write's event and the first read's come from one flit in the same cycle.
  // Every event reaches the port or is counted in EVENTS_DROPPED. Below one event a cycle none
  // may be dropped.
  static task side_queue_stream(input string where, input int groups, input int read_flits);
    int edge_number;
    int first;
    int reads;
    int writes;
    int orphans;
    int delivered;
    int m2s_flits;
    bit overload;
    logic [15:0] tag;
    logic [39:0] line;
    logic [511:0] payload;
    slot_t s [4];
    overload = read_flits > 0;

    // a write buffer full of writes that wait for their NDR
    for (int k = 0; k < WB_ENTRIES; k++) put_memwr(16'h6b00 + 16'(k), {32'h0e00_0000 + 32'(k), 8'(8'h40 + k)}, 32'h6b00 + 32'(k));
    flush(M2S, edge_number);
    snapshot_all();
    first = port_events.size();
    reads = 0;
    writes = 0;
    m2s_flits = 0;
    for (int g = 0; g < groups; g++) begin
      for (int f = 0; f <= read_flits; f++) begin
        for (int k = 0; k < 4; k++) begin
          if (f == read_flits && k == 0) begin
            s[k] = s_header(T_MEMWR, 16'h6c00 + 16'(writes), {32'h0f00_0000 + 32'(writes), 8'(8'h60 + writes % 32)});
            expect_event(K_UNTRACKED_WRITE, M2S, 16'h6c00 + 16'(writes), {32'h0f00_0000 + 32'(writes), 8'(8'h60 + writes % 32)}, -1, overload);
            payload = payload_of(32'h6c00 + 32'(writes));
            writes++;
            continue;
          end
          if (f == read_flits) begin
            s[k] = s_data(payload, k - 1);
            continue;
          end
          tag = tag_in_set(full_set + 8'(k), 8'(8'h20 + reads % 200));
          line = {32'h0e10_0000 + 32'(reads), full_set + 8'(k)};
          s[k] = s_header(T_MEMRD, tag, line);
          expect_event(K_UNTRACKED_READ, M2S, tag, line, -1, overload);
          reads++;
        end
        void'(push_flit(M2S, make_flit(s[0], s[1], s[2], s[3])));
        m2s_flits++;
      end
      s[0] = s_data(payload, 3);
      for (int k = 1; k < 4; k++) begin
        tag = tag_in_set(full_set + 8'(k), 8'(8'h20 + reads % 200));
        line = {32'h0e10_0000 + 32'(reads), full_set + 8'(k)};
        s[k] = s_header(T_MEMRD, tag, line);
        expect_event(K_UNTRACKED_READ, M2S, tag, line, -1, overload);
        reads++;
      end
      void'(push_flit(M2S, make_flit(s[0], s[1], s[2], s[3])));
      m2s_flits++;
    end
    orphans = 4 * m2s_flits / 5;
    for (int n = 0; n < orphans; n++) begin
      put(S2M, s_tag(T_DRS, 16'he000 + 16'(n)));
      payload = payload_of(32'h6d00 + 32'(n));
      for (int j = 0; j < 4; j++) put(S2M, s_data(payload, j));
      expect_event(K_ORPHAN, S2M, 16'he000 + 16'(n), 0, -1, overload);
    end
    send_slots(S2M, edge_number);
    wait_both_sent();
    wait_cycles(60);
    if (reads != groups * (4 * read_flits + 3) || writes != groups || m2s_flits != groups * (read_flits + 2))
      fail($sformatf("%s: the stream was built wrong", where));
    delivered = port_events.size() - first;
    check_events(where);
    read_counters();
    expect_count(where, C_READS_UNTRACKED, reads);
    expect_count(where, C_WRITES_UNTRACKED, writes);
    expect_count(where, C_ORPHANS, orphans);
    if (delivered + delta(C_EVENTS_DROPPED) != reads + writes + orphans)
      fail($sformatf("%s: %0d events raised, %0d reached the port and %0d were counted as dropped",
                     where, reads + writes + orphans, delivered, delta(C_EVENTS_DROPPED)));
    if (!overload) expect_count(where, C_EVENTS_DROPPED, 0);
    else if (delta(C_EVENTS_DROPPED) == 0) fail($sformatf("%s: no event was dropped, the stream did not overload the port", where));
    note($sformatf("%s: %0d events over %0d M2S flits, %0d delivered, %0d dropped", where,
                   reads + writes + orphans, m2s_flits, delivered, delta(C_EVENTS_DROPPED)));
    expect_others_zero(where, '{C_M2S_FLITS, C_S2M_FLITS, C_READS_UNTRACKED, C_WRITES_UNTRACKED, C_ORPHANS, C_EVENTS_DROPPED});
    check_log(where);

    // the waiting writes get their NDRs
    for (int k = 0; k < WB_ENTRIES; k++) put_ndr(16'h6b00 + 16'(k));
    flush(S2M, edge_number);
  endtask

  // With evt_ready low and the queue full, the event of every CRC error is dropped. The CRC error
  // and its drop are counted in the cycle of the error, so a COUNTER_CLEAR in any cycle of a
  // stream of CRC errors must leave EVENTS_DROPPED equal to the sum of the CRC error counters.
  // Eight runs shift the stream by one cycle each against the clear, whose cycle is fixed by the
  // phase of hclk, so that some run has an error in the cycle of the clear.
  static task clear_among_drops();
    int base;
    int dropped;
    int crc_errors;
    flit_t idle;
    flit_t bad;
    string where;
    idle = make_flit(s_empty(), s_empty(), s_empty(), s_empty());
    bad = make_flit(s_empty(), s_empty(), s_empty(), s_empty(), 1'b1);
    set_ready(1'b0);
    untracked_reads(20, 1'b1, 1'b1, 1'b1);
    wait_cycles(40);
    for (int phase = 0; phase < 8; phase++) begin
      where = $sformatf("COUNTER_CLEAR among drops, phase %0d", phase);
      @(posedge hclk);
      base = core_edges + 8 + phase;
      for (int k = 0; k < 24; k++) begin
        for (int dir = 0; dir < 2; dir++) begin
          void'(push_flit(dir, bad, 0, 0, 0, base + 8 * k + 4 * dir));
          void'(push_flit(dir, idle, 0, 0, 0, base + 8 * k + 4 * dir + 4));
          expect_event(K_CRC_ERROR, dir, 0, 0, -1, 1'b1);
        end
      end
      repeat (12) @(posedge hclk);
      reg_write(A_COUNTER_CLEAR, 32'h1);
      wait_both_sent();
      wait_cycles(20);
      reg_read(A_COUNTERS + 12'(4 * C_EVENTS_DROPPED), counter_now[C_EVENTS_DROPPED]);
      reg_read(A_COUNTERS + 12'(4 * C_M2S_CRC_ERRORS), counter_now[C_M2S_CRC_ERRORS]);
      reg_read(A_COUNTERS + 12'(4 * C_S2M_CRC_ERRORS), counter_now[C_S2M_CRC_ERRORS]);
      dropped = int'(counter_now[C_EVENTS_DROPPED]);
      crc_errors = int'(counter_now[C_M2S_CRC_ERRORS]) + int'(counter_now[C_S2M_CRC_ERRORS]);
      if (crc_errors == 0 || crc_errors >= 48) fail($sformatf("%s: the clear did not fall inside the stream, %0d CRC errors after it", where, crc_errors));
      if (dropped != crc_errors)
        fail($sformatf("%s: EVENTS_DROPPED %0d after the clear, %0d CRC errors after it", where, dropped, crc_errors));
    end
    set_ready(1'b1);
    wait_cycles(80);
    check_events("COUNTER_CLEAR among drops");
  endtask

  static task run_case(input int number);
    string path;
    logic [191:0] word;
    int op;
    int origin;
    int end_pin;
    int count;
    logic [63:0] event_data;
    bit event_optional;
    bit event_logged;
    int event_pin;
    path = $sformatf("tests/cases/case_%02d.hex", number);
    for (int i = 0; i < 2048; i++) case_words[i] = '0;
    $readmemh(path, case_words);
    all_resets();
    noise_when_invalid = 1'b1;
    for (int i = 0; i < 2048; i++) begin
      word = case_words[i];
      if (word[191:184] == 8'h02 && word[175:144] == 32'h0) reg_write(word[43:32], word[31:0]);
    end
    wait_cycles(10);
    origin = core_edges + 20;
    end_pin = -1;
    count = 0;
    for (int i = 0; i < 2048; i++) begin
      word = case_words[i];
      op = int'(word[191:184]);
      if (op == 0) break;
      count++;
      case (op)
        1: push_beat(int'(word[176]), 1'b1, word[135:0], -1, 1'b0, origin + int'(word[175:144]));
        2: if (word[175:144] != 0) begin
          fork
            automatic logic [191:0] job = word;
            begin
              wait_until_edge(origin + int'(job[175:144]));
              reg_write(job[43:32], job[31:0]);
            end
          join_none
        end
        3: begin
          event_data = word[63:0];
          event_optional = word[176];
          event_logged = word[177];
          event_pin = int'(word[175:144]);
          word = case_words[i + 1];
          expect_event(int'(event_data[63:60]), int'(event_data[59]), event_data[39:24], word[39:0],
                       origin + event_pin, event_optional, word[71:40], word[103:72], event_logged,
                       $sformatf("case %0d", number));
        end
        5: case_counters[int'(word[183:176])] = word[31:0];
        6: end_pin = int'(word[175:144]);
        default: ;
      endcase
    end
    if (end_pin < 0) fail($sformatf("case %0d: no end record in %s", number, path));
    wait_until_edge(origin + end_pin + 200);
    wait_both_sent();
    wait_cycles(40);
    check_events($sformatf("case %0d", number));
    read_counters();
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      if (counter_now[n] !== case_counters[n])
        fail($sformatf("case %0d: %s is %0d, the model gives %0d", number, counter_name(n), counter_now[n], case_counters[n]));
    end
    check_log($sformatf("case %0d", number));
    note($sformatf("case %0d: %0d records, %0d events", number, count, port_events.size()));
  endtask

  static task run_cases();
    int total;
    watchdog_ns = 150000.0;
    manifest[0] = '0;
    $readmemh("tests/cases/manifest.hex", manifest);
    total = int'(manifest[0]);
    if (total == 0) fail("no cases in tests/cases/manifest.hex");
    for (int n = 0; n < total; n++) run_case(n);
  endtask
