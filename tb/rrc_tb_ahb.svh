  // one transfer: address phase, then the data phase until hreadyout
  // A transfer that ends with hresetn low was cut by the reset, so its response is not judged.
  static task ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                           input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10,
                           input bit at_once = 1'b0);
    bit error_first;
    while (ahb_busy) @(posedge hclk);
    ahb_busy = 1'b1;
    if (!at_once) @(posedge hclk);
    bus_hsel = 1'b1;
    bus_haddr = address;
    bus_hwrite = write;
    bus_hsize = size;
    bus_htrans = trans;
    @(posedge hclk);
    bus_hsel = 1'b0;
    bus_htrans = 2'b00;
    bus_hwrite = 1'b0;
    bus_haddr = 12'(rand32());
    bus_hwdata = write ? wdata : rand32();
    ahb_waits = 0;
    error_first = 1'b0;
    forever begin
      @(posedge hclk);
      if ($isunknown(hreadyout) || $isunknown(hresp)) fail("hreadyout or hresp unknown");
      if (hreadyout) break;
      if (hresp) error_first = 1'b1;
      else if (error_first) fail("ERROR response without its second cycle");
      ahb_waits++;
      if (ahb_waits > 400) begin
        fail($sformatf("AHB transfer to 0x%03h never completed", address));
        break;
      end
    end
    ahb_rdata = hrdata;
    ahb_error = hresp;
    ahb_cut = hresetn !== 1'b1;
    if (hresp && !error_first && !ahb_cut) fail($sformatf("one-cycle ERROR response at 0x%03h", address));
    ahb_busy = 1'b0;
  endtask

  static task reg_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, '0);
    if (ahb_error) fail($sformatf("read of 0x%03h got ERROR", address));
    data = ahb_rdata;
  endtask

  static task reg_write(input logic [11:0] address, input logic [31:0] data);
    ahb_transfer(1'b1, address, data);
    if (ahb_error) fail($sformatf("write of 0x%03h got ERROR", address));
  endtask

  static task reg_expect(input logic [11:0] address, input logic [31:0] value, input string label);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", label, address, data, value));
  endtask

  static task wait_core_ready();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      reg_read(A_STATUS, status);
      tries++;
    end while (status[0] !== 1'b1 && tries < 100);
    if (status[0] !== 1'b1) fail("STATUS.CORE_READY never rose");
  endtask

  static task read_counters();
    for (int n = 0; n < NUM_COUNTERS; n++) reg_read(A_COUNTERS + 12'(4 * n), counter_now[n]);
  endtask

  static task counters_snapshot();
    read_counters();
    counter_base = counter_now;
  endtask

  static function int delta(input int n);
    return int'(counter_now[n] - counter_base[n]);
  endfunction

  static task expect_count(input string where, input int n, input int low, input int high = -1);
    int value;
    if (high < 0) high = low;
    value = delta(n);
    if (value < low || value > high) begin
      if (low == high) fail($sformatf("%s: %s changed by %0d, expected %0d", where, counter_name(n), value, low));
      else fail($sformatf("%s: %s changed by %0d, expected %0d to %0d", where, counter_name(n), value, low, high));
    end
  endtask

  // every counter not in the list must be unchanged
  static task expect_others_zero(input string where, input int listed [$]);
    bit skip;
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      skip = 1'b0;
      foreach (listed[i]) if (listed[i] == n) skip = 1'b1;
      if (!skip) expect_count(where, n, 0);
    end
  endtask

  static task print_counters(input string where);
    string text;
    text = where;
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      if (delta(n) != 0) text = {text, $sformatf(" %s=%0d", counter_name(n), delta(n))};
    end
    note(text);
  endtask

  static task read_log_record(input int index);
    logic [31:0] word;
    reg_write(A_LOG_SELECT, 32'(index));
    for (int k = 0; k < 8; k++) begin
      reg_read(A_LOG_DATA + 12'(4 * k), word);
      log_record[32 * k +: 32] = word;
    end
  endtask

  static task check_log(input string where, input int max_records = 64);
    logic [31:0] status;
    int logged [$];
    int total;
    int first;
    int index;
    observed_t seen;
    foreach (port_events[i]) if (port_events[i].logged) logged.push_back(i);
    total = logged.size();
    reg_read(A_LOG_STATUS, status);
    if (status[5:0] != 6'(total % 64) || status[6] != (total >= 64) || status[31:7] != 0) begin
      fail($sformatf("%s: LOG_STATUS 0x%08h after %0d logged events", where, status, total));
    end
    first = total > max_records ? total - max_records : 0;
    if (total > 64 && first < total - 64) first = total - 64;
    for (int r = first; r < total; r++) begin
      seen = port_events[logged[r]];
      index = r % 64;
      read_log_record(index);
      if (log_record[255:192] !== seen.data)
        fail($sformatf("%s: log record %0d holds event 0x%016h, the port gave 0x%016h", where, index, log_record[255:192], seen.data));
      if (log_record[191:160] !== 32'(seen.ts_edge - release_edge))
        fail($sformatf("%s: log record %0d timestamp %0d, expected %0d", where, index, log_record[191:160], seen.ts_edge - release_edge));
      if (log_record[55:48] !== 8'h0 || log_record[31:0] !== 32'h0)
        fail($sformatf("%s: log record %0d has nonzero reserved bits", where, index));
      if (log_record[47:32] !== 16'(r))
        fail($sformatf("%s: log record %0d sequence number %0d, expected %0d", where, index, log_record[47:32], r));
      if (!seen.fields_known) continue;
      if (log_record[159:120] !== seen.line)
        fail($sformatf("%s: log record %0d line 0x%010h, expected 0x%010h", where, index, log_record[159:120], seen.line));
      if (log_record[119:88] !== seen.received)
        fail($sformatf("%s: log record %0d received signature 0x%08h, expected 0x%08h", where, index, log_record[119:88], seen.received));
      if (log_record[87:56] !== seen.shadow)
        fail($sformatf("%s: log record %0d shadow signature 0x%08h, expected 0x%08h", where, index, log_record[87:56], seen.shadow));
    end
  endtask

  // resets, each released at an edge of its own clock
  static task all_resets();
    want_core_rst_n = 1'b0;
    link_hold = '{1'b1, 1'b1};
    bus_hresetn = 1'b0;
    repeat (24) @(posedge hclk);
    link_hold = '{1'b0, 1'b0};
    bus_hresetn = 1'b1;
    repeat (2) @(posedge hclk);
    core_release();
    wait_core_ready();
  endtask

  static task core_release();
    want_core_rst_n = 1'b1;
    while (core_rst_n !== 1'b1) @(negedge core_clk);
    while (core_was_low[M2S] || core_was_low[S2M]) @(negedge core_clk);
    clear_events();
    engine_core_reset();
  endtask
