`timescale 1ns/1ps

module rrc_cases_tb;
  import rrc_tb_pkg::*;

  localparam int M2S = 0;
  localparam int S2M = 1;

  // clocks
  real core_period = 1.0;
  real fclk_period = 1.0;
  real hclk_period = 4.0;
  logic core_clk = 1'b0;
  logic fclk_m2s = 1'b0;
  logic fclk_s2m = 1'b0;
  logic hclk = 1'b0;

  initial begin
    #0.100;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.370;
    forever #(fclk_period / 2.0) fclk_m2s = ~fclk_m2s;
  end

  initial begin
    #0.730;
    forever #(fclk_period / 2.0) fclk_s2m = ~fclk_s2m;
  end

  initial begin
    #1.210;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // design ports
  wire core_rst_n;
  logic m2s_rst_n = 1'b0;
  logic s2m_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic m2s_valid = 1'b0;
  logic [135:0] m2s_beat = '0;
  logic s2m_valid = 1'b0;
  logic [135:0] s2m_beat = '0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = '0;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic evt_valid;
  logic [63:0] evt_data;
  logic evt_ready = 1'b1;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  assign hready = hreadyout;

  rrc dut (
    .fclk_m2s(fclk_m2s),
    .m2s_rst_n(m2s_rst_n),
    .m2s_valid(m2s_valid),
    .m2s_lane0(m2s_beat[33:0]),
    .m2s_lane1(m2s_beat[67:34]),
    .m2s_lane2(m2s_beat[101:68]),
    .m2s_lane3(m2s_beat[135:102]),
    .fclk_s2m(fclk_s2m),
    .s2m_rst_n(s2m_rst_n),
    .s2m_valid(s2m_valid),
    .s2m_lane0(s2m_beat[33:0]),
    .s2m_lane1(s2m_beat[67:34]),
    .s2m_lane2(s2m_beat[101:68]),
    .s2m_lane3(s2m_beat[135:102]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .evt_ready(evt_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  int errors = 0;
  real watchdog_ns = 300000.0;
  int cycle = 0;

  always @(posedge core_clk) cycle++;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  task automatic note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("%0d checks failed", errors);
    end
    $finish;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_until(input int target);
    while (cycle < target) @(posedge core_clk);
  endtask

  // forwarded buses
  // inputs change at the falling edge of their own clock. Valid stays low for two cycles in every
  // 34, the most that the PHY keeps it high.
  logic want_link_reset = 1'b1;
  logic hold_m2s_reset = 1'b0;
  logic [135:0] beats [2][$];
  slot_t slots [2][$];
  int duty_count [2] = '{0, 0};
  int flits_sent [2] = '{0, 0};

  function automatic logic [136:0] next_beat(input int direction);
    duty_count[direction] = (duty_count[direction] + 1) % 34;
    if (duty_count[direction] >= 32 || beats[direction].size() == 0) return '0;
    return {1'b1, beats[direction].pop_front()};
  endfunction

  always @(negedge fclk_m2s) begin
    {m2s_valid, m2s_beat} <= next_beat(M2S);
    m2s_rst_n <= !(want_link_reset || hold_m2s_reset);
  end

  always @(negedge fclk_s2m) begin
    {s2m_valid, s2m_beat} <= next_beat(S2M);
    s2m_rst_n <= !want_link_reset;
  end

  function automatic void put_memwr(input logic [15:0] tag, input logic [39:0] line, input logic [31:0] seed);
    logic [511:0] payload;
    payload = payload_of(seed);
    slots[M2S].push_back(s_header(T_MEMWR, tag, line));
    for (int j = 0; j < 4; j++) slots[M2S].push_back(s_data(payload, j));
  endfunction

  function automatic void put_memrd(input logic [15:0] tag, input logic [39:0] line);
    slots[M2S].push_back(s_header(T_MEMRD, tag, line));
  endfunction

  function automatic void put_ndr(input logic [15:0] tag);
    slots[S2M].push_back(s_tag(T_NDR, tag));
  endfunction

  function automatic void put_drs(input logic [15:0] tag, input logic [31:0] seed);
    logic [511:0] payload;
    payload = payload_of(seed);
    slots[S2M].push_back(s_tag(T_DRS, tag));
    for (int j = 0; j < 4; j++) slots[S2M].push_back(s_data(payload, j));
  endfunction

  // pack the slots into flits and queue their beats
  task automatic push(input int direction);
    slot_t s [4];
    flit_t flit;
    while (slots[direction].size() % 4 != 0) slots[direction].push_back(s_empty());
    while (slots[direction].size() > 0) begin
      for (int k = 0; k < 4; k++) s[k] = slots[direction].pop_front();
      flit = make_flit(s[0], s[1], s[2], s[3]);
      for (int k = 0; k < 4; k++) beats[direction].push_back(flit[k]);
      flits_sent[direction]++;
    end
  endtask

  task automatic drain(input int direction);
    while (beats[direction].size() > 0) @(posedge core_clk);
    wait_cycles(40);
  endtask

  task automatic send(input int direction);
    push(direction);
    drain(direction);
  endtask

  // the header flit of a drs passes crc about this many cycles after its first beat is queued
  localparam int FLIT_LEAD = 10;

  task automatic drs_at(input int target, input logic [15:0] tag, input logic [31:0] seed);
    wait_until(target - FLIT_LEAD);
    put_drs(tag, seed);
    push(S2M);
  endtask

  // ahb master, one slave on the bus
  logic bus_hsel = 1'b0;
  logic [11:0] bus_haddr = '0;
  logic [1:0] bus_htrans = '0;
  logic bus_hwrite = 1'b0;
  logic [2:0] bus_hsize = '0;
  logic [31:0] bus_hwdata = '0;
  logic want_hresetn = 1'b0;

  always @(negedge hclk) begin
    hresetn <= want_hresetn;
    hsel <= bus_hsel;
    haddr <= bus_haddr;
    htrans <= bus_htrans;
    hwrite <= bus_hwrite;
    hsize <= bus_hsize;
    hwdata <= bus_hwdata;
  end

  // core reset, normally changed at a falling edge of core_clk
  logic want_core_rst_n = 1'b0;
  logic core_rst_held = 1'b0;
  logic core_reset_now = 1'b0;
  logic core_pulse_busy = 1'b0;

  always @(negedge core_clk) core_rst_held <= want_core_rst_n;

  assign core_rst_n = core_rst_held & !core_reset_now;

  // core_rst_n falls delay_ns after the call, with no regard to any clock, and is released at a
  // falling edge of core_clk 20 cycles later
  task automatic core_reset_pulse(input real delay_ns);
    core_pulse_busy = 1'b1;
    #(delay_ns);
    core_reset_now = 1'b1;
    want_core_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    core_reset_now = 1'b0;
    want_core_rst_n = 1'b1;
    @(negedge core_clk);
    #0.1;
    core_pulse_busy = 1'b0;
  endtask

  // an error response must show hresp high for one wait state before hreadyout rises. With
  // reset_after_ns set, a core reset pulse starts that long after the address phase edge.
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, input real reset_after_ns = -1.0);
    int waits;
    logic resp_before;
    @(posedge hclk);
    bus_hsel = 1'b1;
    bus_haddr = address;
    bus_hwrite = write;
    bus_hsize = 3'd2;
    bus_htrans = 2'b10;
    @(posedge hclk);
    if (hreadyout !== 1'b1) fail($sformatf("address phase of 0x%03h with hreadyout low", address));
    if (reset_after_ns >= 0.0) begin
      fork
        begin
          automatic real delay_ns = reset_after_ns;
          core_reset_pulse(delay_ns);
        end
      join_none
    end
    bus_hsel = 1'b0;
    bus_htrans = 2'b00;
    bus_hwrite = 1'b0;
    bus_hwdata = write_data;
    waits = 0;
    resp_before = 1'b0;
    do begin
      @(posedge hclk);
      waits++;
      if (hreadyout !== 1'b1) resp_before = hresp;
    end while (hreadyout !== 1'b1 && waits < 400);
    if (hreadyout !== 1'b1) fail($sformatf("AHB access to 0x%03h never completed", address));
    read_data = hrdata;
    error = hresp !== 1'b0;
    if (hresp === 1'bx) fail($sformatf("AHB access to 0x%03h ended with hresp unknown", address));
    if (error && (waits < 2 || resp_before !== 1'b1))
      fail($sformatf("ERROR response to 0x%03h without its first cycle", address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_access(1'b0, address, '0, data, error);
    if (error) fail($sformatf("read of 0x%03h got ERROR", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_access(1'b1, address, data, unused, error);
    if (error) fail($sformatf("write of 0x%03h got ERROR", address));
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      reg_read(A_STATUS, status);
      tries++;
    end while (status[0] !== 1'b1 && tries < 100);
    if (status[0] !== 1'b1) fail("STATUS.CORE_READY never rose");
  endtask

  // counters
  logic [31:0] counter_base [NUM_COUNTERS];
  logic [31:0] counter_now [NUM_COUNTERS];
  int expected_delta [NUM_COUNTERS];

  task automatic read_counters();
    for (int n = 0; n < NUM_COUNTERS; n++) reg_read(A_COUNTERS + 12'(4 * n), counter_now[n]);
  endtask

  task automatic start_counts();
    read_counters();
    counter_base = counter_now;
    foreach (expected_delta[n]) expected_delta[n] = 0;
    flits_sent = '{0, 0};
  endtask

  task automatic check_counts(input string where);
    int value;
    expected_delta[C_M2S_FLITS] += flits_sent[M2S];
    expected_delta[C_S2M_FLITS] += flits_sent[S2M];
    flits_sent = '{0, 0};
    read_counters();
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      value = int'(counter_now[n] - counter_base[n]);
      if (value != expected_delta[n])
        fail($sformatf("%s: %s changed by %0d, expected %0d", where, counter_name(n), value, expected_delta[n]));
    end
  endtask

  // event port, every event is logged with the reset value of CONTROL
  logic [63:0] port_events [$];

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && evt_valid === 1'b1 && evt_ready === 1'b1) port_events.push_back(evt_data);
  end

  typedef struct {
    logic [63:0] key;
    logic [39:0] line;
    logic [31:0] received;
    logic [31:0] shadow;
    bit matched;
  } expected_event_t;

  expected_event_t expected [$];
  int checked_events = 0;

  function automatic logic [63:0] event_key(input int kind, input int direction, input logic [15:0] tag,
                                            input logic [39:0] line);
    return {4'(kind), 1'(direction), 3'b000, 16'h0, tag, line[23:0]};
  endfunction

  function automatic string event_text(input logic [63:0] data);
    return $sformatf("%s tag 0x%04h line 0x%06h", kind_name(int'(data[63:60])), data[39:24], data[23:0]);
  endfunction

  function automatic void expect_event(input int kind, input int direction, input logic [15:0] tag,
                                       input logic [39:0] line, input logic [31:0] received = '0,
                                       input logic [31:0] shadow = '0);
    expected_event_t item;
    item.key = event_key(kind, direction, tag, line);
    item.line = line;
    item.received = received;
    item.shadow = shadow;
    item.matched = 1'b0;
    expected.push_back(item);
  endfunction

  // events since the last check against the expected ones, then their log records
  task automatic check_events(input string where);
    logic [63:0] key;
    logic [31:0] word;
    logic [255:0] record;
    logic [31:0] status;
    int found [$];
    int best;
    int first;

    first = checked_events;
    for (int i = first; i < port_events.size(); i++) begin
      key = port_events[i];
      key[55:40] = 16'h0;
      best = -1;
      for (int e = 0; e < expected.size(); e++) begin
        if (best < 0 && !expected[e].matched && expected[e].key == key) best = e;
      end
      found.push_back(best);
      if (best < 0) fail($sformatf("%s: unexpected event %s", where, event_text(port_events[i])));
      else expected[best].matched = 1'b1;
    end
    foreach (expected[e]) begin
      if (!expected[e].matched) fail($sformatf("%s: missing event %s", where, event_text(expected[e].key)));
    end

    reg_read(A_LOG_STATUS, status);
    if (status != {25'h0, port_events.size() >= 64, 6'(port_events.size())})
      fail($sformatf("%s: LOG_STATUS 0x%08h after %0d events", where, status, port_events.size()));
    for (int i = first; i < port_events.size(); i++) begin
      best = found[i - first];
      if (best < 0) continue;
      reg_write(A_LOG_SELECT, 32'(i % 64));
      for (int k = 0; k < 8; k++) begin
        reg_read(A_LOG_DATA + 12'(4 * k), word);
        record[32 * k +: 32] = word;
      end
      if (record[255:192] !== port_events[i] || record[175:160] !== port_events[i][55:40] || record[47:32] !== 16'(i))
        fail($sformatf("%s: log record %0d does not hold event %0d, %s", where, i % 64, i, event_text(port_events[i])));
      if (record[159:120] !== expected[best].line)
        fail($sformatf("%s: log record %0d line 0x%010h, expected 0x%010h", where, i % 64, record[159:120],
                       expected[best].line));
      if (record[119:88] !== expected[best].received)
        fail($sformatf("%s: log record %0d received signature 0x%08h, expected 0x%08h", where, i % 64,
                       record[119:88], expected[best].received));
      if (record[87:56] !== expected[best].shadow)
        fail($sformatf("%s: log record %0d shadow signature 0x%08h, expected 0x%08h", where, i % 64,
                       record[87:56], expected[best].shadow));
    end
    expected.delete();
    checked_events = port_events.size();
  endtask

  task automatic reset_all();
    repeat (24) @(posedge hclk);
    want_link_reset = 1'b0;
    want_hresetn = 1'b1;
    repeat (2) @(posedge hclk);
    want_core_rst_n = 1'b1;
    wait_core_ready();
    wait_cycles(10);
  endtask

  task automatic lock_links();
    repeat (4) slots[M2S].push_back(s_empty());
    repeat (4) slots[S2M].push_back(s_empty());
    send(M2S);
    send(S2M);
  endtask

  // traffic identifiers
  logic [15:0] next_write_tag = 16'h1000;
  logic [15:0] next_read_tag = 16'h6000;
  logic [15:0] next_orphan_tag = 16'hc000;
  logic [31:0] next_seed = 32'h7100_0000;

  function automatic logic [15:0] write_tag();
    next_write_tag++;
    return next_write_tag;
  endfunction

  function automatic logic [15:0] read_tag();
    next_read_tag++;
    return next_read_tag;
  endfunction

  function automatic logic [15:0] orphan_tag();
    next_orphan_tag++;
    return next_orphan_tag;
  endfunction

  function automatic logic [31:0] new_seed();
    next_seed++;
    return next_seed;
  endfunction

  function automatic logic [31:0] sig_of(input logic [31:0] seed);
    return signature(payload_of(seed));
  endfunction

  // read of READ_TIMEOUT across a core reset
  // the fall sweeps 3.00 to 11.95 ns after the address phase edge in 50 ps steps. Only ERROR or
  // OKAY with the value held before the reset is legal, since a request that spans the reset is
  // never served afterwards.
  localparam int SWEEP_STEPS = 180;
  localparam real SWEEP_FIRST_NS = 3.0;
  localparam real SWEEP_STEP_NS = 0.05;

  task automatic sweep_reads(input logic [31:0] value);
    logic [31:0] data;
    bit error;
    real delay_ns;
    int okay_reads;
    int error_reads;
    int wrong_reads;

    okay_reads = 0;
    error_reads = 0;
    wrong_reads = 0;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      delay_ns = SWEEP_FIRST_NS + SWEEP_STEP_NS * step;
      wait_core_ready();
      reg_read(A_READ_TIMEOUT, data);
      if (data !== 32'h0000_0040) fail($sformatf("READ_TIMEOUT 0x%08h after core reset, expected 0x00000040", data));
      if (value != 32'h0000_0040) begin
        reg_write(A_READ_TIMEOUT, value);
        reg_read(A_READ_TIMEOUT, data);
        if (data !== value) fail($sformatf("READ_TIMEOUT 0x%08h after writing 0x%08h", data, value));
      end

      ahb_access(1'b0, A_READ_TIMEOUT, '0, data, error, delay_ns);
      if (error) begin
        error_reads++;
      end else begin
        okay_reads++;
        if (data !== value) begin
          wrong_reads++;
          fail($sformatf("READ_TIMEOUT read, core reset %0.2f ns after its address phase: OKAY with 0x%08h, %s",
                         delay_ns, data, $sformatf("expected 0x%08h or ERROR", value)));
        end
      end
      wait (!core_pulse_busy);
    end
    note($sformatf("READ_TIMEOUT 0x%04h, %0d reads across core reset: %0d OKAY (%0d wrong), %0d ERROR",
                   value, SWEEP_STEPS, okay_reads, wrong_reads, error_reads));
  endtask

  task automatic run_reg_read_reset();
    sweep_reads(32'h0000_0040);
    sweep_reads(32'h0000_5a3c);

    wait_core_ready();
    start_counts();
    foreach (counter_base[n]) begin
      if (counter_base[n] !== 32'h0) fail($sformatf("%s is 0x%08h with no traffic", counter_name(n), counter_base[n]));
    end
    if (port_events.size() != 0) fail($sformatf("%0d events with no traffic", port_events.size()));
  endtask

  // drained entries older than half the stamp range
  // each malformed flit is one format error and so one stamp step, which pushes the drains of
  // w0 and w1 more than 32,768 steps behind reads inserted after it
  localparam int STORM_FLITS = 36000;

  task automatic run_drained_stamp_age();
    logic [39:0] line;
    logic [15:0] tags [4];
    logic [31:0] seeds [2];
    logic [31:0] wrong_seed;
    flit_t malformed [40];
    slot_t s [4];
    int first;

    line = 40'h00_5c3a_1e47;
    reg_write(A_READ_TIMEOUT, 32'h0);
    reg_write(A_WRITE_TIMEOUT, 32'h0);
    lock_links();
    start_counts();

    // w0 and w1 drain
    foreach (seeds[w]) begin
      tags[w] = write_tag();
      seeds[w] = new_seed();
      put_memwr(tags[w], line, seeds[w]);
      send(M2S);
      put_ndr(tags[w]);
      send(S2M);
    end
    expected_delta[C_WRITES] += 2;
    expected_delta[C_NDR_MATCHED] += 2;

    // w0 data, read at once
    tags[0] = read_tag();
    put_memrd(tags[0], line);
    send(M2S);
    put_drs(tags[0], seeds[0]);
    send(S2M);
    expect_event(K_MISMATCH, S2M, tags[0], line, sig_of(seeds[0]), sig_of(seeds[1]));
    expected_delta[C_READS] += 1;
    expected_delta[C_MISMATCHES] += 1;
    check_events("w0 data before the storm");
    check_counts("w0 data before the storm");
    start_counts();

    // malformed s2m flits, slot codes 6 to 15 in each slot position
    for (int m = 0; m < 40; m++) begin
      for (int k = 0; k < 4; k++) s[k] = s_empty();
      s[m % 4] = s_raw(4'(6 + m / 4), {96'h0, 16'(m), 16'ha5c3});
      malformed[m] = make_flit(s[0], s[1], s[2], s[3]);
    end
    for (int f = 0; f < STORM_FLITS; f++) begin
      for (int k = 0; k < 4; k++) beats[S2M].push_back(malformed[f % 40][k]);
    end
    flits_sent[S2M] += STORM_FLITS;
    drain(S2M);
    expected_delta[C_S2M_FORMAT_ERRORS] += STORM_FLITS;

    first = checked_events;
    if (port_events.size() - first != STORM_FLITS)
      fail($sformatf("%0d events during %0d malformed flits", port_events.size() - first, STORM_FLITS));
    for (int i = first; i < port_events.size(); i++) begin
      if ((port_events[i] & ~64'h00ff_ff00_0000_0000) != event_key(K_FORMAT_ERROR, S2M, 16'h0, 40'h0)) begin
        fail($sformatf("storm: event %0d is %s, expected FORMAT_ERROR on S2M", i - first, event_text(port_events[i])));
        break;
      end
    end
    checked_events = port_events.size();
    check_counts("storm");
    note($sformatf("%0d malformed S2M flits passed", STORM_FLITS));
    start_counts();

    // reads a few hundred cycles long: w0 data, unwritten data and w1 data
    for (int r = 1; r < 4; r++) begin
      tags[r] = read_tag();
      put_memrd(tags[r], line);
    end
    send(M2S);
    wait_cycles(300);
    wrong_seed = new_seed();
    put_drs(tags[1], seeds[0]);
    put_drs(tags[2], wrong_seed);
    put_drs(tags[3], seeds[1]);
    send(S2M);
    expect_event(K_MISMATCH, S2M, tags[1], line, sig_of(seeds[0]), sig_of(seeds[1]));
    expect_event(K_MISMATCH, S2M, tags[2], line, sig_of(wrong_seed), sig_of(seeds[1]));
    expected_delta[C_READS] += 3;
    expected_delta[C_MISMATCHES] += 2;
    expected_delta[C_RETURNS_MATCHED] += 1;
    check_events("reads after the storm");
    check_counts("reads after the storm");
  endtask

  // forwarded m2s reset
  int fall_cycle;
  int release_cycle;

  task automatic m2s_reset_fall();
    hold_m2s_reset = 1'b1;
    @(negedge m2s_rst_n);
    fall_cycle = cycle;
  endtask

  task automatic m2s_reset_release(input int low_cycles);
    wait_until(fall_cycle + low_cycles - 1);
    hold_m2s_reset = 1'b0;
    @(posedge m2s_rst_n);
    release_cycle = cycle;
  endtask

  // orphan drs headers while m2s_rst_n is low and around the time T after its release
  task automatic run_m2s_reset_orphan();
    int offsets [6] = '{28, 36, 60, 100, 150, 200};
    logic [15:0] tag;

    lock_links();
    reg_write(A_READ_TIMEOUT, 32'h1);
    start_counts();

    // the core reset loses m2s content while READ_TIMEOUT is 0x40, so the first orphan waits well
    // past that quiet time of 16,384 cycles
    wait_until(34000);
    tag = orphan_tag();
    put_drs(tag, new_seed());
    send(S2M);
    expect_event(K_ORPHAN, S2M, tag, '0);
    expected_delta[C_ORPHANS] += 1;
    check_events("orphan before the reset");

    m2s_reset_fall();
    foreach (offsets[i]) drs_at(fall_cycle + offsets[i], orphan_tag(), new_seed());
    drain(S2M);
    expected_delta[C_ORPHANS] += 6;
    check_events("orphans while m2s_rst_n is low");

    // T is 256 cycles, so 100 is inside it and 800 well past it
    m2s_reset_release(300);
    drs_at(release_cycle + 100, orphan_tag(), new_seed());
    drain(S2M);
    expected_delta[C_ORPHANS] += 1;
    check_events("orphan 100 cycles after the release");
    tag = orphan_tag();
    drs_at(release_cycle + 800, tag, new_seed());
    drain(S2M);
    expect_event(K_ORPHAN, S2M, tag, '0);
    expected_delta[C_ORPHANS] += 1;
    check_events("orphan 800 cycles after the release");

    // READ_TIMEOUT = 0 keeps no quiet time after the release
    reg_write(A_READ_TIMEOUT, 32'h0);
    wait_cycles(50);
    m2s_reset_fall();
    drs_at(fall_cycle + 100, orphan_tag(), new_seed());
    drain(S2M);
    expected_delta[C_ORPHANS] += 1;
    check_events("orphan while m2s_rst_n is low, READ_TIMEOUT 0");
    m2s_reset_release(300);
    tag = orphan_tag();
    drs_at(release_cycle + 100, tag, new_seed());
    drain(S2M);
    expect_event(K_ORPHAN, S2M, tag, '0);
    expected_delta[C_ORPHANS] += 1;
    check_events("orphan after the release, READ_TIMEOUT 0");
    check_counts("m2s reset orphans");
  endtask

  // a read whose write was dropped while m2s_rst_n was low
  task automatic run_m2s_reset_unchecked();
    logic [39:0] line;
    logic [15:0] tags [2];
    logic [31:0] seeds [2];
    logic [15:0] read_tags [2];

    line = 40'h00_2b71_09d6;
    lock_links();
    start_counts();

    // w0 drains, then r is inserted
    tags[0] = write_tag();
    seeds[0] = new_seed();
    put_memwr(tags[0], line, seeds[0]);
    send(M2S);
    put_ndr(tags[0]);
    send(S2M);
    read_tags[0] = read_tag();
    put_memrd(read_tags[0], line);
    send(M2S);
    expected_delta[C_WRITES] += 1;
    expected_delta[C_NDR_MATCHED] += 1;
    expected_delta[C_READS] += 1;

    // w1 goes out on the pins while the reset is low and is dropped
    m2s_reset_fall();
    wait_until(fall_cycle + 20);
    tags[1] = write_tag();
    seeds[1] = new_seed();
    put_memwr(tags[1], line, seeds[1]);
    push(M2S);
    // both flits of w1 are dropped, so they do not count
    flits_sent[M2S] -= 2;
    drs_at(fall_cycle + 100, read_tags[0], seeds[1]);
    drain(S2M);
    if (beats[M2S].size() != 0) fail("w1 still queued 100 cycles after the fall");
    m2s_reset_release(400);
    wait_cycles(40);
    expected_delta[C_UNCHECKED] += 1;
    check_events("w1 data while m2s_rst_n is low");
    check_counts("w1 data while m2s_rst_n is low");
    start_counts();

    // the shadow entry of w0 is gone, so a new read is unchecked too
    repeat (4) slots[M2S].push_back(s_empty());
    send(M2S);
    read_tags[1] = read_tag();
    put_memrd(read_tags[1], line);
    send(M2S);
    put_ndr(tags[1]);
    put_drs(read_tags[1], seeds[1]);
    send(S2M);
    expected_delta[C_READS] += 1;
    expected_delta[C_NDR_ORPHANS] += 1;
    expected_delta[C_UNCHECKED] += 1;
    check_events("w1 data after the release");
    check_counts("w1 data after the release");
  endtask

  initial begin
    #1;
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin
    real period;
    string test_name;

    test_name = "";
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
      finish_run();
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
      fclk_period = period;
    end
    reset_all();

    case (test_name)
      "reg_read_reset": run_reg_read_reset();
      "drained_stamp_age": run_drained_stamp_age();
      "m2s_reset_orphan": run_m2s_reset_orphan();
      "m2s_reset_unchecked": run_m2s_reset_unchecked();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0d events on the port", port_events.size()));
    finish_run();
  end

endmodule
