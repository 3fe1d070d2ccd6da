  static function logic [63:0] event_key(input logic [63:0] data);
    logic [63:0] key;
    key = data;
    key[55:40] = 16'h0;
    return key;
  endfunction

  static function string event_text(input logic [63:0] data);
    return $sformatf("%s dir %0d tag 0x%04h line 0x%06h ts %0d", kind_name(int'(data[63:60])),
                     data[59], data[39:24], data[23:0], data[55:40]);
  endfunction

  static task record_event(input int edge_number);
    observed_t seen;
    int delay;
    int stalls;
    int kind;
    seen.data = evt_data;
    seen.port_edge = edge_number;
    delay = int'(16'(16'(edge_number - release_edge) - evt_data[55:40]));
    seen.ts_edge = edge_number - delay;
    seen.matched = 1'b0;
    seen.logged = 1'b0;
    seen.line = '0;
    seen.received = '0;
    seen.shadow = '0;
    seen.fields_known = 1'b0;
    if (seen.ts_edge < release_edge) begin
      fail($sformatf("event %s has a timestamp before the core reset ended", event_text(evt_data)));
    end else begin
      stalls = busy_prefix[edge_number] - busy_prefix[seen.ts_edge];
      latency_checked++;
      if (delay - stalls > latency_max) latency_max = delay - stalls;
      if (delay > 9 + stalls) begin
        fail($sformatf("event %s on the port %0d cycles after its timestamp, %0d cycles of them stalled",
                       event_text(evt_data), delay, stalls));
      end
    end
    kind = int'(evt_data[63:60]);
    if (kind < 1 || kind > 7) fail($sformatf("event of unknown kind %0d", kind));
    if (evt_data[58:56] != 3'b000) fail($sformatf("event %s has bits 58:56 set", event_text(evt_data)));
    if ((kind == K_MISMATCH || kind == K_ORPHAN) && evt_data[59] != 1'b1)
      fail($sformatf("event %s should carry direction 1", event_text(evt_data)));
    if ((kind == K_UNTRACKED_READ || kind == K_UNTRACKED_WRITE) && evt_data[59] != 1'b0)
      fail($sformatf("event %s should carry direction 0", event_text(evt_data)));
    if ((kind == K_CRC_ERROR || kind == K_FORMAT_ERROR || kind == K_BEATS_LOST || kind == K_ORPHAN)
        && evt_data[23:0] != 24'h0)
      fail($sformatf("event %s should have a zero line", event_text(evt_data)));
    if ((kind == K_CRC_ERROR || kind == K_FORMAT_ERROR || kind == K_BEATS_LOST) && evt_data[39:24] != 16'h0)
      fail($sformatf("event %s should have a zero tag", event_text(evt_data)));
    port_events.push_back(seen);
    if (watch_armed && kind == K_MISMATCH && evt_data[39:24] == watch_tag) begin
      watch_edge = edge_number;
      watch_ns = time_ns();
      watch_armed = 1'b0;
      stop_request = 1'b1;
    end
  endtask

  // expectations
  static function void expect_event(input int kind, input int dir, input logic [15:0] tag,
                                    input logic [39:0] line, input int cause_edge,
                                    input bit optional = 1'b0, input logic [31:0] received = 0,
                                    input logic [31:0] shadow = 0, input bit logged = 1'b1,
                                    input string label = "");
    expect_t item;
    item.key = {4'(kind), 1'(dir), 3'b000, 16'h0, tag, line[23:0]};
    item.optional = optional;
    item.cause_edge = cause_edge;
    item.logged = logged;
    item.line = (kind == K_ORPHAN || kind == K_CRC_ERROR || kind == K_FORMAT_ERROR || kind == K_BEATS_LOST) ? 40'h0 : line;
    item.received = received;
    item.shadow = shadow;
    item.matched = 1'b0;
    item.fields_known = 1'b1;
    item.label = label;
    expected.push_back(item);
  endfunction

  // match the events seen since the last check against the expected ones
  static task check_events(input string where);
    int best;
    logic [63:0] key;
    for (int i = checked_events; i < port_events.size(); i++) begin
      key = event_key(port_events[i].data);
      best = -1;
      for (int e = 0; e < expected.size(); e++) begin
        if (!expected[e].matched && expected[e].key == key) begin
          if (best < 0 || (expected[best].optional && !expected[e].optional)) best = e;
        end
      end
      if (best < 0) begin
        fail($sformatf("%s: unexpected event %s", where, event_text(port_events[i].data)));
        continue;
      end
      expected[best].matched = 1'b1;
      port_events[i].matched = 1'b1;
      port_events[i].logged = expected[best].logged;
      port_events[i].line = expected[best].line;
      port_events[i].received = expected[best].received;
      port_events[i].shadow = expected[best].shadow;
      port_events[i].fields_known = expected[best].fields_known;
      if (expected[best].cause_edge >= 0) begin
        if (port_events[i].ts_edge < expected[best].cause_edge + 1
            || port_events[i].ts_edge > expected[best].cause_edge + 16) begin
          fail($sformatf("%s: event %s has timestamp %0d cycles after its flit's last beat at the pins, expected 1 to 16",
                         where, event_text(port_events[i].data),
                         port_events[i].ts_edge - expected[best].cause_edge));
        end
      end
    end
    for (int e = 0; e < expected.size(); e++) begin
      if (!expected[e].matched && !expected[e].optional) begin
        fail($sformatf("%s: missing event %s %s, caused by the flit whose last beat was at the pins in cycle %0d", where,
                       event_text(expected[e].key), expected[e].label, expected[e].cause_edge - release_edge));
      end
    end
    expected.delete();
    checked_events = port_events.size();
  endtask

  static function int count_events(input int kind, input int from);
    int total;
    total = 0;
    for (int i = from; i < port_events.size(); i++) begin
      if (int'(port_events[i].data[63:60]) == kind) total++;
    end
    return total;
  endfunction

  // forget the events of an earlier core reset
  static function void clear_events();
    port_events.delete();
    expected.delete();
    checked_events = 0;
  endfunction
