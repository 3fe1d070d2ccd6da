`timescale 1ns/1ps

module rrc_purge_group_tb;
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
  logic core_rst_n = 1'b0;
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
  real watchdog_ns = 400000.0;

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

  // forwarded buses
  // inputs change at the falling edge of their own clock. Valid stays low for two cycles in every
  // 34, the most that the PHY keeps it high.
  logic want_link_reset = 1'b1;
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
    m2s_rst_n <= !want_link_reset;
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

  // pack the slots into flits, send them and give the block time to act
  task automatic send(input int direction);
    slot_t s [4];
    flit_t flit;
    while (slots[direction].size() % 4 != 0) slots[direction].push_back(s_empty());
    while (slots[direction].size() > 0) begin
      for (int k = 0; k < 4; k++) s[k] = slots[direction].pop_front();
      flit = make_flit(s[0], s[1], s[2], s[3]);
      for (int k = 0; k < 4; k++) beats[direction].push_back(flit[k]);
      flits_sent[direction]++;
    end
    while (beats[direction].size() > 0) @(posedge core_clk);
    wait_cycles(40);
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

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error);
    int waits;
    @(posedge hclk);
    bus_hsel = 1'b1;
    bus_haddr = address;
    bus_hwrite = write;
    bus_hsize = 3'd2;
    bus_htrans = 2'b10;
    @(posedge hclk);
    bus_hsel = 1'b0;
    bus_htrans = 2'b00;
    bus_hwrite = 1'b0;
    bus_hwdata = write_data;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < 400);
    if (hreadyout !== 1'b1) fail($sformatf("AHB access to 0x%03h never completed", address));
    read_data = hrdata;
    error = hresp !== 1'b0;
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

  // counters
  logic [31:0] counter_base [NUM_COUNTERS];
  logic [31:0] counter_now [NUM_COUNTERS];
  int expected_delta [NUM_COUNTERS];

  task automatic read_counters();
    for (int n = 0; n < NUM_COUNTERS; n++) reg_read(A_COUNTERS + 12'(4 * n), counter_now[n]);
  endtask

  task automatic read_counter(input int n, output int value);
    logic [31:0] data;
    reg_read(A_COUNTERS + 12'(4 * n), data);
    value = int'(data - counter_base[n]);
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

  // events from index first on against the expected ones, then their log records
  task automatic check_events(input string where, input int first);
    logic [63:0] key;
    logic [31:0] word;
    logic [255:0] record;
    logic [31:0] status;
    int found [$];
    int best;
    int index;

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
      if (found[i - first] < 0) continue;
      index = i % 64;
      reg_write(A_LOG_SELECT, 32'(index));
      for (int k = 0; k < 8; k++) begin
        reg_read(A_LOG_DATA + 12'(4 * k), word);
        record[32 * k +: 32] = word;
      end
      best = found[i - first];
      if (record[255:192] !== port_events[i] || record[175:160] !== port_events[i][55:40] || record[47:32] !== 16'(i))
        fail($sformatf("%s: log record %0d does not hold event %0d, %s", where, index, i, event_text(port_events[i])));
      if (record[159:120] !== expected[best].line)
        fail($sformatf("%s: log record %0d line 0x%010h, expected 0x%010h", where, index, record[159:120], expected[best].line));
      if (record[119:88] !== expected[best].received)
        fail($sformatf("%s: log record %0d received signature 0x%08h, expected 0x%08h", where, index, record[119:88],
                       expected[best].received));
      if (record[87:56] !== expected[best].shadow)
        fail($sformatf("%s: log record %0d shadow signature 0x%08h, expected 0x%08h", where, index, record[87:56],
                       expected[best].shadow));
    end
    expected.delete();
  endtask

  // resets, each released at an edge of its own clock
  logic want_core_rst_n = 1'b0;

  always @(negedge core_clk) core_rst_n <= want_core_rst_n;

  task automatic reset_all();
    logic [31:0] status;
    int tries;
    repeat (24) @(posedge hclk);
    want_link_reset = 1'b0;
    want_hresetn = 1'b1;
    repeat (2) @(posedge hclk);
    want_core_rst_n = 1'b1;
    tries = 0;
    do begin
      reg_read(A_STATUS, status);
      tries++;
    end while (status[0] !== 1'b1 && tries < 100);
    if (status[0] !== 1'b1) fail("STATUS.CORE_READY never rose");
    wait_cycles(10);
  endtask

  // traffic identifiers
  logic [15:0] next_write_tag = 16'h1000;
  logic [15:0] next_read_tag = 16'h6000;
  logic [31:0] next_seed = 32'h5000_0000;

  function automatic logic [15:0] write_tag();
    next_write_tag++;
    return next_write_tag;
  endfunction

  function automatic logic [15:0] read_tag();
    next_read_tag++;
    return next_read_tag;
  endfunction

  function automatic logic [31:0] new_seed();
    next_seed++;
    return next_seed;
  endfunction

  // purge causes
  localparam int BY_EXPIRY = 0;
  localparam int BY_UNTRACKED_WRITE = 1;

  // one case: drain every line, purge the chosen ones, then read every line and return it. A kept
  // line returns a wrong value and must raise a MISMATCH against its own shadow signature, which
  // needs a hit at the DRS header. A purged line returns the value it drained and must be
  // unchecked, which needs a miss. The reads are inserted after the purges, so no loss record
  // can turn a verdict.
  task automatic purge_case(input string where, input logic [39:0] lines [$], input int purged [$], input int cause);
    logic [31:0] drained_seed [$];
    logic [15:0] tags [$];
    logic [15:0] filler_tags [$];
    logic [15:0] tag;
    logic [31:0] seed;
    bit is_purged;
    int first_event;
    int value;
    int batch;
    int waited;

    note($sformatf("%s: %0d lines, %0d purged", where, lines.size(), purged.size()));
    read_counters();
    counter_base = counter_now;
    foreach (expected_delta[n]) expected_delta[n] = 0;
    flits_sent = '{0, 0};
    first_event = port_events.size();

    // drains, sixteen writes at a time
    for (int i = 0; i < lines.size(); i += batch) begin
      batch = lines.size() - i < WB_ENTRIES ? lines.size() - i : WB_ENTRIES;
      tags.delete();
      for (int k = 0; k < batch; k++) begin
        tags.push_back(write_tag());
        drained_seed.push_back(new_seed());
        put_memwr(tags[k], lines[i + k], drained_seed[i + k]);
      end
      send(M2S);
      foreach (tags[k]) put_ndr(tags[k]);
      send(S2M);
    end
    expected_delta[C_WRITES] += lines.size();
    expected_delta[C_NDR_MATCHED] += lines.size();

    // purges
    if (cause == BY_EXPIRY) begin
      reg_write(A_WRITE_TIMEOUT, 32'h1);
      foreach (purged[p]) put_memwr(write_tag(), lines[purged[p]], new_seed());
      send(M2S);
      waited = 0;
      do begin
        wait_cycles(100);
        waited += 100;
        read_counter(C_WRITES_EXPIRED, value);
      end while (value < purged.size() && waited < 3000);
      if (value != purged.size()) fail($sformatf("%s: %0d of %0d purging writes expired", where, value, purged.size()));
      reg_write(A_WRITE_TIMEOUT, 32'h0);
      expected_delta[C_WRITES] += purged.size();
      expected_delta[C_WRITES_EXPIRED] += purged.size();
    end else begin
      // pending writes to lines outside every group under test fill the buffer
      for (int k = 0; k < WB_ENTRIES; k++) begin
        filler_tags.push_back(write_tag());
        put_memwr(filler_tags[k], {32'h00f0_0000 + 32'(k), 8'(8'h80 + k)}, new_seed());
      end
      send(M2S);
      foreach (purged[p]) begin
        tag = write_tag();
        put_memwr(tag, lines[purged[p]], new_seed());
        expect_event(K_UNTRACKED_WRITE, M2S, tag, lines[purged[p]], '0, '0);
      end
      send(M2S);
      foreach (filler_tags[k]) put_ndr(filler_tags[k]);
      send(S2M);
      expected_delta[C_WRITES] += WB_ENTRIES;
      expected_delta[C_NDR_MATCHED] += WB_ENTRIES;
      expected_delta[C_WRITES_UNTRACKED] += purged.size();
    end

    // checks
    tags.delete();
    foreach (lines[i]) begin
      tags.push_back(read_tag());
      put_memrd(tags[i], lines[i]);
    end
    send(M2S);
    foreach (lines[i]) begin
      is_purged = 1'b0;
      foreach (purged[p]) if (purged[p] == i) is_purged = 1'b1;
      if (is_purged) begin
        put_drs(tags[i], drained_seed[i]);
      end else begin
        seed = new_seed();
        put_drs(tags[i], seed);
        expect_event(K_MISMATCH, S2M, tags[i], lines[i], signature(payload_of(seed)), signature(payload_of(drained_seed[i])));
      end
    end
    send(S2M);
    expected_delta[C_READS] += lines.size();
    expected_delta[C_MISMATCHES] += lines.size() - purged.size();
    expected_delta[C_UNCHECKED] += purged.size();
    expected_delta[C_M2S_FLITS] += flits_sent[M2S];
    expected_delta[C_S2M_FLITS] += flits_sent[S2M];

    check_events(where, first_event);
    read_counters();
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      value = int'(counter_now[n] - counter_base[n]);
      if (value != expected_delta[n])
        fail($sformatf("%s: %s changed by %0d, expected %0d", where, counter_name(n), value, expected_delta[n]));
    end
  endtask

  // count lines in each set from first to last
  function automatic void add_lines(ref logic [39:0] lines [$], input logic [7:0] first, input logic [7:0] last,
                                    input int count, input logic [31:0] upper);
    for (int k = 0; k < count; k++) begin
      for (int s = int'(first); s <= int'(last); s++) lines.push_back({upper + 32'(k), 8'(s)});
    end
  endfunction

  function automatic int index_of(input logic [39:0] lines [$], input logic [39:0] line);
    foreach (lines[i]) if (lines[i] == line) return i;
    return -1;
  endfunction

  initial begin
    #1;
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin
    real period;
    string test_name;
    logic [39:0] lines [$];
    int purged [$];

    test_name = "purge_group";
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if (test_name != "purge_group") begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
      fclk_period = period;
    end
    reset_all();
    reg_write(A_WRITE_TIMEOUT, 32'h0);

    // lock both directions on an idle flit each
    repeat (4) slots[M2S].push_back(s_empty());
    repeat (4) slots[S2M].push_back(s_empty());
    send(M2S);
    send(S2M);
    if (port_events.size() != 0) fail($sformatf("%0d events while locking", port_events.size()));

    // design review P2, with a line in another way of the purged set and one at the end of the group
    lines = '{40'h1110, 40'h2211, 40'h3311, 40'h4417};
    purged = '{1};
    purge_case("purge 0x2211 next to 0x1110", lines, purged, BY_EXPIRY);

    // every way of every set of a group, purged in the fourth set
    lines.delete();
    add_lines(lines, 8'h38, 8'h3f, 4, 32'h0051_0000);
    purged = '{index_of(lines, {32'h0051_0002, 8'h3b})};
    purge_case("full group 0x38, purge in set 0x3b", lines, purged, BY_EXPIRY);

    // every way of every set of a group, purged in its first set by an untracked write
    lines.delete();
    add_lines(lines, 8'hf8, 8'hff, 4, 32'h0052_0000);
    purged = '{index_of(lines, {32'h0052_0003, 8'hf8})};
    purge_case("full group 0xf8, untracked write in set 0xf8", lines, purged, BY_UNTRACKED_WRITE);

    // two groups at once, purged in the last set of one and the first set of the other
    lines.delete();
    add_lines(lines, 8'h40, 8'h47, 2, 32'h0053_0000);
    add_lines(lines, 8'h60, 8'h67, 2, 32'h0054_0000);
    purged = '{index_of(lines, {32'h0053_0001, 8'h47}), index_of(lines, {32'h0054_0000, 8'h60})};
    purge_case("groups 0x40 and 0x60, purges in sets 0x47 and 0x60", lines, purged, BY_EXPIRY);

    note($sformatf("%0d events checked", port_events.size()));
    finish_run();
  end

endmodule
