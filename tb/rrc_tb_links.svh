  // beats are dropped by the block while its direction is in reset
  static function bit link_in_reset(input int dir);
    if (!core_rst_n) return 1'b1;
    return link_hold[dir] || link_reset_low[dir];
  endfunction

  static function void push_beat(input int dir, input logic valid, input logic [135:0] data,
                                 input int flit, input logic last, input int at_edge = -1,
                                 input int index = -1);
    beat_entry_t entry;
    entry.valid = valid;
    entry.data = data;
    entry.flit = flit;
    entry.last = last;
    entry.index = index;
    entry.at_edge = at_edge;
    beat_queue[dir].push_back(entry);
  endfunction

  // a flit of four beats, with valid-low gaps after beats 0 to 2
  static function int push_flit(input int dir, input flit_t beats, input int gap0 = 0,
                                input int gap1 = 0, input int gap2 = 0, input int at_edge = -1);
    int id;
    int gaps [3];
    id = flit_serial[dir];
    flit_serial[dir]++;
    gaps[0] = gap0;
    gaps[1] = gap1;
    gaps[2] = gap2;
    for (int k = 0; k < 4; k++) begin
      push_beat(dir, 1'b1, beats[k], id, k == 3, k == 0 ? at_edge : -1, k);
      if (k < 3) begin
        for (int g = 0; g < gaps[k]; g++) push_beat(dir, 1'b0, '0, -1, 1'b0);
      end
    end
    return id;
  endfunction

  static function void link_reset_control(input int dir);
    bit front_valid;
    int front_index;
    front_valid = beat_queue[dir].size() > 0 && beat_queue[dir][0].valid && beat_queue[dir][0].at_edge <= core_edges;
    front_index = front_valid ? beat_queue[dir][0].index : -1;
    if (!link_reset_low[dir]) begin
      if (reset_assert_at[dir] >= 0 && front_index == reset_assert_at[dir]) begin
        link_reset_low[dir] = 1'b1;
        reset_assert_at[dir] = -1;
        reset_low_count[dir] = 0;
        reset_assert_edge[dir] = core_edges;
        engine_damage(dir, core_edges);
      end
    end else begin
      reset_low_count[dir]++;
      if (reset_low_count[dir] >= reset_hold[dir] && reset_release_at[dir] >= 0 && front_index == reset_release_at[dir]) begin
        link_reset_low[dir] = 1'b0;
        engine_release(dir);
        reset_release_at[dir] = -1;
        recorded[dir].delete();
        record_beats[dir] = 1'b1;
      end
    end
  endfunction

  static task next_beat(input int dir);
    beat_entry_t entry;
    drive_valid[dir] = 1'b0;
    drive_data[dir] = noise_when_invalid ? 136'({rand32(), rand32(), rand32(), rand32(), rand32()}) : '0;
    if (stop_request) begin
      drive_mode[dir] = MODE_STOP;
      beat_queue[dir].delete();
    end
    if (drive_mode[dir] == MODE_STREAM && beat_queue[dir].size() < 4) engine_make_flit(dir);
    link_reset_control(dir);
    if (!core_rst_n) core_was_low[dir] = 1'b1;
    else if (core_was_low[dir]) begin
      core_was_low[dir] = 1'b0;
      engine_release(dir);
    end
    duty_count[dir] = (duty_count[dir] + 1) % 34;
    if (duty[dir] && duty_count[dir] >= 32) return;
    if (beat_queue[dir].size() == 0) return;
    if (beat_queue[dir][0].at_edge > core_edges) return;
    entry = beat_queue[dir].pop_front();
    if (!entry.valid) return;
    drive_valid[dir] = 1'b1;
    drive_data[dir] = entry.data;
    if (first_pin_edge[dir] < 0) begin
      first_pin_edge[dir] = core_edges;
      first_pin_ns[dir] = time_ns();
    end
    if (link_in_reset(dir)) current_flit_cut[dir] = 1'b1;
    if (record_beats[dir] && core_rst_n && !link_hold[dir] && !link_reset_low[dir]) recorded[dir].push_back(entry.data);
    if (entry.last) begin
      flit_pin_edge[dir][entry.flit] = core_edges;
      flit_cut[dir][entry.flit] = current_flit_cut[dir];
      current_flit_cut[dir] = 1'b0;
      flits_sent[dir]++;
      engine_flit_sent(dir, entry.flit);
    end
  endtask

  static task wait_sent(input int dir);
    while (beat_queue[dir].size() != 0) @(posedge core_clk);
    wait_cycles(2);
  endtask

  static task wait_both_sent();
    wait_sent(M2S);
    wait_sent(S2M);
  endtask

  // directed flits
  static task send_flit(input int dir, input slot_t s0, input slot_t s1, input slot_t s2,
                        input slot_t s3, input logic bad_crc = 1'b0, output int last_edge);
    int id;
    id = push_flit(dir, make_flit(s0, s1, s2, s3, bad_crc));
    while (!flit_pin_edge[dir].exists(id)) @(posedge core_clk);
    last_edge = flit_pin_edge[dir][id];
  endtask

  static function void put(input int dir, input slot_t slot);
    slot_stream[dir].push_back(slot);
  endfunction

  static function void put_memrd(input logic [15:0] tag, input logic [39:0] line,
                                 input logic [5:0] high = 0, input logic [5:0] low = 0);
    put(M2S, s_header(T_MEMRD, tag, line, high, low));
  endfunction

  static function void put_memwr(input logic [15:0] tag, input logic [39:0] line,
                                 input logic [31:0] data_seed);
    logic [511:0] payload;
    payload = payload_of(data_seed);
    put(M2S, s_header(T_MEMWR, tag, line));
    for (int j = 0; j < 4; j++) put(M2S, s_data(payload, j));
  endfunction

  static function void put_drs(input logic [15:0] tag, input logic [31:0] data_seed);
    logic [511:0] payload;
    payload = payload_of(data_seed);
    put(S2M, s_tag(T_DRS, tag));
    for (int j = 0; j < 4; j++) put(S2M, s_data(payload, j));
  endfunction

  static function void put_ndr(input logic [15:0] tag);
    put(S2M, s_tag(T_NDR, tag));
  endfunction

  static function void put_empty(input int dir, input int count = 1);
    for (int k = 0; k < count; k++) put(dir, s_empty());
  endfunction

  // pack the stream into flits, pad with empty slots, return the last beat's edge
  static task send_slots(input int dir, output int last_edge);
    slot_t s [4];
    int id;
    id = -1;
    while (slot_stream[dir].size() % 4 != 0) put(dir, s_empty());
    while (slot_stream[dir].size() > 0) begin
      for (int k = 0; k < 4; k++) s[k] = slot_stream[dir].pop_front();
      id = push_flit(dir, make_flit(s[0], s[1], s[2], s[3]));
    end
    last_edge = -1;
    if (id >= 0) begin
      while (!flit_pin_edge[dir].exists(id)) @(posedge core_clk);
      last_edge = flit_pin_edge[dir][id];
    end
  endtask

  // send and leave the other direction a quiet gap
  static task flush(input int dir, output int last_edge);
    send_slots(dir, last_edge);
    wait_cycles(40);
  endtask

  static task idle_flits(input int dir, input int count);
    int id;
    for (int k = 0; k < count; k++) begin
      id = push_flit(dir, make_flit(s_empty(), s_empty(), s_empty(), s_empty()));
    end
    wait_sent(dir);
  endtask

  // hunting model: slips before the first group of four recorded beats with a good crc
  static function int hunt_slips(input int dir, input int start, output int lock_beat);
    flit_t group;
    int position;
    int slips;
    position = start;
    slips = 0;
    lock_beat = -1;
    while (position + 4 <= recorded[dir].size()) begin
      for (int k = 0; k < 4; k++) group[k] = recorded[dir][position + k];
      if (crc_good(group)) begin
        lock_beat = position;
        return slips;
      end
      slips++;
      position += 5;
    end
    return -1;
  endfunction
