module rrc_req_table (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic [15:0] read_timeout,
  input  logic [15:0] drain_stamp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  rrc_pkg::release_t m2s_release,
  input  rrc_pkg::release_t s2m_release,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic lookup_valid,
  output logic lookup_hit,
  output logic lookup_duplicate,
  output logic [15:0] lookup_tag,
  output logic [39:0] lookup_line,
  output logic [15:0] lookup_stamp,
  output logic [31:0] lookup_timestamp,
  output rrc_pkg::event_t event_out,
  output logic event_valid,
  output logic [rrc_pkg::NUM_COUNTERS-1:0][2:0] count_add
);

  import rrc_pkg::*;

  logic gated_clk;
  logic unit_enable;

  logic [255:0][3:0] valid_q;
  logic [255:0][3:0] age_q;
  logic [255:0][3:0] valid_d;
  logic [255:0][3:0] age_d;
  logic [255:0][3:0] insert_mark;
  logic [255:0] lookup_here;
  logic [255:0] sweep_here;
  logic [31:0] group_enable;
  logic table_occupied;

  logic [3:0] read_slot;
  logic [3:0][7:0] release_set;
  logic [3:0] return_slot;
  logic insert_now;
  logic lookup_now;

  logic [3:0][15:0] slot_tag_q;
  logic [3:0][39:0] slot_line_q;
  logic [31:0] slot_time_q;

  logic [1:0] pair_valid_q;
  logic [1:0][7:0] pair_set_q;
  logic pair_upper_q;
  logic [1:0] rest_valid_q;
  logic [1:0][7:0] rest_set_q;

  logic [1:0][7:0] pair_high;
  logic [1:0][39:0] pair_line;
  logic [3:0] first_busy;
  logic [3:0] second_busy;
  logic [3:0] first_hot;
  logic [3:0] second_hot;
  logic [1:0][3:0] pair_way_hot;
  logic [1:0][1:0] pair_way;
  logic [1:0] pair_found;
  logic [1:0] pair_ok;
  logic [1:0] pair_drop;
  logic [1:0] free_ok;
  logic [3:0] insert_drop;
  logic [1:0] insert_count;
  logic [1:0] drop_count;

  logic [15:0] return_tag;
  logic [7:0] return_set;
  logic [3:0] return_inserted;
  logic [3:0] queue_pending;
  logic [3:0] queue_match;
  logic [39:0] queue_line;
  logic [15:0] queue_stamp;

  logic compare_valid_q;
  logic [15:0] compare_tag_q;
  logic [7:0] compare_set_q;
  logic [31:0] compare_time_q;
  logic [3:0] compare_inserted_q;
  logic [3:0] compare_pending_q;
  logic [3:0] compare_queue_q;
  logic [39:0] compare_line_q;
  logic [15:0] compare_stamp_q;

  logic [3:0][63:0] way_read;
  logic [3:0] way_enable;
  logic [3:0] way_write;
  logic [3:0][7:0] way_address;
  logic [3:0] write_valid;
  logic [3:0][7:0] write_set;
  logic [3:0][63:0] write_data;
  logic queue_busy;

  logic [3:0] compare_snapshot;
  logic [3:0] sram_hit;
  logic [3:0] queue_hit;
  logic [3:0] compare_match;
  logic [2:0] match_count;
  logic [39:0] match_line;
  logic [15:0] match_stamp;

  logic [7:0] sweep_set;
  logic [15:0] sweep_round;
  logic timer_run;
  logic sweep_active;
  logic [3:0] sweep_expire;
  logic [3:0] expire_counted;
  logic [2:0] expire_count;

  logic [3:0] event_pending_q;
  logic [3:0] event_source;
  logic [3:0] event_first;
  logic [15:0] event_tag;
  logic [39:0] event_line;
  logic [15:0] event_tag_q;
  logic [39:0] event_line_q;
  logic [31:0] event_time_q;

  logic [1:0] reads_q;
  logic [1:0] untracked_q;
  logic [2:0] expired_q;

  // unit clock gate
  assign unit_enable = rst || insert_now || lookup_now || |pair_valid_q || |rest_valid_q || compare_valid_q || queue_busy
                       || lookup_valid || event_valid || |event_pending_q || |reads_q || |untracked_q || |expired_q || timer_run;

  rrc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // released headers
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_slot[k] = m2s_release.valid && m2s_release.header_valid[k] && m2s_release.header_type[k] == SLOT_MEMRD;
      return_slot[k] = s2m_release.valid && s2m_release.header_valid[k] && s2m_release.header_type[k] == SLOT_DRS;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      release_set[k] = m2s_release.header_tag[k][7:0] ^ m2s_release.header_tag[k][15:8];
    end
  end

  assign insert_now = |read_slot;
  assign lookup_now = |return_slot;

  // insert stage
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      slot_tag_q <= '0;
      slot_line_q <= '0;
      slot_time_q <= '0;
    end else if (insert_now) begin
      slot_tag_q <= m2s_release.header_tag;
      slot_line_q <= m2s_release.header_line;
      slot_time_q <= m2s_release.timestamp;
    end
  end

  // slots 0 and 1 are allocated in the cycle after the release and slots 2 and 3 one cycle later,
  // or at once when 0 and 1 hold no MemRd.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pair_valid_q <= '0;
      pair_set_q <= '0;
      pair_upper_q <= 1'b0;
      rest_valid_q <= '0;
      rest_set_q <= '0;
    end else if (insert_now && read_slot[1:0] == 2'b00) begin
      pair_valid_q <= read_slot[3:2];
      pair_set_q <= release_set[3:2];
      pair_upper_q <= 1'b1;
      rest_valid_q <= '0;
    end else if (insert_now) begin
      pair_valid_q <= read_slot[1:0];
      pair_set_q <= release_set[1:0];
      pair_upper_q <= 1'b0;
      rest_valid_q <= read_slot[3:2];
      rest_set_q <= release_set[3:2];
    end else if (|rest_valid_q) begin
      pair_valid_q <= rest_valid_q;
      pair_set_q <= rest_set_q;
      pair_upper_q <= 1'b1;
      rest_valid_q <= '0;
    end else if (|pair_valid_q) begin
      pair_valid_q <= '0;
    end
  end

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      pair_high[j] = pair_upper_q ? slot_tag_q[2 + j][15:8] : slot_tag_q[j][15:8];
      pair_line[j] = pair_upper_q ? slot_line_q[2 + j] : slot_line_q[j];
    end
  end

  // way choice, slot k from way k on, the first of the pair first
  function automatic logic [3:0] free_way(input logic [3:0] busy, input logic [1:0] preferred);
    logic [1:0] way;
    free_way = '0;
    for (int step = 3; step >= 0; step--) begin
      way = preferred + 2'(step);
      if (!busy[way]) begin
        free_way = 4'b0001 << way;
      end
    end
  endfunction

  function automatic logic [1:0] way_index(input logic [3:0] hot);
    way_index = '0;
    for (int w = 0; w < 4; w++) begin
      if (hot[w]) begin
        way_index = 2'(w);
      end
    end
  endfunction

  always_comb begin
    first_busy = valid_q[pair_set_q[0]];
    first_hot = pair_valid_q[0] ? free_way(first_busy, {pair_upper_q, 1'b0}) : '0;
    second_busy = valid_q[pair_set_q[1]];
    if (pair_set_q[0] == pair_set_q[1]) begin
      second_busy = second_busy | first_hot;
    end
    second_hot = pair_valid_q[1] ? free_way(second_busy, {pair_upper_q, 1'b1}) : '0;
    pair_way_hot = {second_hot, first_hot};
    pair_way[0] = way_index(first_hot);
    pair_way[1] = way_index(second_hot);
    pair_found = {|second_hot, |first_hot};
  end

  // queue space and drops
  always_comb begin
    pair_ok[0] = pair_found[0] && free_ok[0];
    pair_ok[1] = pair_found[1] && free_ok[pair_found[0]];
    pair_drop = pair_valid_q & ~pair_ok;
    insert_drop = pair_upper_q ? {pair_drop, 2'b00} : {2'b00, pair_drop};
    insert_count = 2'(pair_ok[0]) + 2'(pair_ok[1]);
    drop_count = 2'(pair_drop[0]) + 2'(pair_drop[1]);
  end

  // lookup address cycle
  always_comb begin
    return_tag = '0;
    for (int k = 0; k < 4; k++) begin
      if (return_slot[k]) begin
        return_tag = return_tag | s2m_release.header_tag[k];
      end
    end
    return_set = return_tag[7:0] ^ return_tag[15:8];
    return_inserted = '0;
    for (int j = 0; j < 2; j++) begin
      if (pair_set_q[j] == return_set) begin
        return_inserted = return_inserted | pair_way_hot[j];
      end
    end
  end

  rrc_req_queue u_queue (
    .clk(gated_clk),
    .rst(rst),
    .insert_valid(pair_ok),
    .insert_second_rank(pair_found[0]),
    .insert_set(pair_set_q),
    .insert_high(pair_high),
    .insert_way(pair_way),
    .insert_line(pair_line),
    .insert_stamp(drain_stamp),
    .free_ok(free_ok),
    .lookup_set(return_set),
    .lookup_high(return_tag[15:8]),
    .lookup_pending(queue_pending),
    .lookup_match(queue_match),
    .lookup_line(queue_line),
    .lookup_stamp(queue_stamp),
    .write_block(lookup_now),
    .write_valid(write_valid),
    .write_set(write_set),
    .write_data(write_data),
    .clear_set(compare_set_q),
    .clear_ways(compare_match),
    .expire_set(sweep_set),
    .expire_ways(sweep_expire),
    .busy(queue_busy)
  );

  // way rams, a lookup read takes every way
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_enable[w] = lookup_now || write_valid[w];
      way_write[w] = !lookup_now && write_valid[w];
      way_address[w] = lookup_now ? return_set : write_set[w];
    end
  end

  rrc_sram_256x64 u_way0 (
    .clk(gated_clk),
    .enable(way_enable[0]),
    .write(way_write[0]),
    .address(way_address[0]),
    .write_data(write_data[0]),
    .read_data(way_read[0])
  );

  rrc_sram_256x64 u_way1 (
    .clk(gated_clk),
    .enable(way_enable[1]),
    .write(way_write[1]),
    .address(way_address[1]),
    .write_data(write_data[1]),
    .read_data(way_read[1])
  );

  rrc_sram_256x64 u_way2 (
    .clk(gated_clk),
    .enable(way_enable[2]),
    .write(way_write[2]),
    .address(way_address[2]),
    .write_data(write_data[2]),
    .read_data(way_read[2])
  );

  rrc_sram_256x64 u_way3 (
    .clk(gated_clk),
    .enable(way_enable[3]),
    .write(way_write[3]),
    .address(way_address[3]),
    .write_data(write_data[3]),
    .read_data(way_read[3])
  );

  // compare stage
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      compare_valid_q <= 1'b0;
    end else begin
      compare_valid_q <= lookup_now;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      compare_tag_q <= '0;
      compare_set_q <= '0;
      compare_time_q <= '0;
      compare_inserted_q <= '0;
      compare_pending_q <= '0;
      compare_queue_q <= '0;
      compare_line_q <= '0;
      compare_stamp_q <= '0;
    end else if (lookup_now) begin
      compare_tag_q <= return_tag;
      compare_set_q <= return_set;
      compare_time_q <= s2m_release.timestamp;
      compare_inserted_q <= return_inserted;
      compare_pending_q <= queue_pending;
      compare_queue_q <= queue_pending & queue_match;
      compare_line_q <= queue_line;
      compare_stamp_q <= queue_stamp;
    end
  end

  // the valid bits are read one cycle after the address cycle. Ways allocated at the edge between are
  // taken out, and ways cleared there would not have matched, so the result is that of the address cycle.
  always_comb begin
    compare_snapshot = compare_valid_q ? valid_q[compare_set_q] & ~compare_inserted_q : '0;
    match_count = '0;
    match_line = '0;
    match_stamp = '0;
    for (int w = 0; w < 4; w++) begin
      sram_hit[w] = compare_snapshot[w] && !compare_pending_q[w] && way_read[w][63:56] == compare_tag_q[15:8];
      queue_hit[w] = compare_snapshot[w] && compare_queue_q[w];
      compare_match[w] = sram_hit[w] || queue_hit[w];
      match_count = match_count + 3'(compare_match[w]);
      if (sram_hit[w]) begin
        match_line = match_line | way_read[w][55:16];
        match_stamp = match_stamp | way_read[w][15:0];
      end
    end
    if (|queue_hit) begin
      match_line = match_line | compare_line_q;
      match_stamp = match_stamp | compare_stamp_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_hit <= 1'b0;
      lookup_duplicate <= 1'b0;
    end else begin
      lookup_valid <= compare_valid_q;
      lookup_hit <= match_count == 3'd1;
      lookup_duplicate <= match_count > 3'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lookup_tag <= '0;
      lookup_line <= '0;
      lookup_stamp <= '0;
      lookup_timestamp <= '0;
    end else if (compare_valid_q) begin
      lookup_tag <= compare_tag_q;
      lookup_line <= match_line;
      lookup_stamp <= match_stamp;
      lookup_timestamp <= compare_time_q;
    end
  end

  // sweep timer, one round of 256 sets every read_timeout rounds
  assign table_occupied = |valid_q;
  assign timer_run = read_timeout != '0 && table_occupied;
  assign sweep_active = timer_run && sweep_round == '0;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sweep_set <= '0;
      sweep_round <= '0;
    end else if (timer_run) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == 8'hff) begin
        sweep_round <= sweep_round >= read_timeout - 1'b1 ? '0 : sweep_round + 1'b1;
      end
    end
  end

  // A way that the lookup removes at the same edge counts as a hit, not as expired.
  always_comb begin
    sweep_expire = sweep_active ? age_q[sweep_set] : '0;
    expire_counted = sweep_expire;
    if (compare_set_q == sweep_set) begin
      expire_counted = expire_counted & ~compare_match;
    end
    expire_count = 3'(expire_counted[0]) + 3'(expire_counted[1]) + 3'(expire_counted[2]) + 3'(expire_counted[3]);
  end

  // valid and age bits, groups of eight sets
  always_comb begin
    insert_mark = '0;
    for (int j = 0; j < 2; j++) begin
      if (pair_ok[j]) begin
        insert_mark[pair_set_q[j]] = insert_mark[pair_set_q[j]] | pair_way_hot[j];
      end
    end
  end

  // an age bit is set only with its valid bit, so an old entry is one whose age bit is set.
  always_comb begin
    for (int s = 0; s < 256; s++) begin
      lookup_here[s] = compare_set_q == 8'(s);
      sweep_here[s] = sweep_active && sweep_set == 8'(s);
      for (int w = 0; w < 4; w++) begin
        valid_d[s][w] = valid_q[s][w] ? !(lookup_here[s] && compare_match[w]) && !(sweep_here[s] && age_q[s][w]) : insert_mark[s][w];
        age_d[s][w] = valid_q[s][w] && (age_q[s][w] ^ sweep_here[s]) && !(lookup_here[s] && compare_match[w]);
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      group_enable[g] = compare_valid_q && compare_set_q[7:3] == 5'(g);
      group_enable[g] = group_enable[g] || (sweep_active && sweep_set[7:3] == 5'(g));
      for (int j = 0; j < 2; j++) begin
        group_enable[g] = group_enable[g] || (pair_valid_q[j] && pair_set_q[j][7:3] == 5'(g));
      end
    end
  end

  for (genvar g = 0; g < 32; g++) begin : g_group
    always_ff @(posedge gated_clk) begin
      if (rst) begin
        valid_q[g*8 +: 8] <= '0;
        age_q[g*8 +: 8] <= '0;
      end else if (group_enable[g]) begin
        valid_q[g*8 +: 8] <= valid_d[g*8 +: 8];
        age_q[g*8 +: 8] <= age_d[g*8 +: 8];
      end
    end
  end

  // untracked reads, one event a cycle in slot order
  always_comb begin
    event_source = insert_drop | event_pending_q;
    event_first = event_source & (~event_source + 1'b1);
    event_tag = '0;
    event_line = '0;
    for (int k = 0; k < 4; k++) begin
      if (event_first[k]) begin
        event_tag = event_tag | slot_tag_q[k];
        event_line = event_line | slot_line_q[k];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      event_pending_q <= '0;
      event_valid <= 1'b0;
    end else begin
      event_pending_q <= event_source & ~event_first;
      event_valid <= |event_source;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      event_tag_q <= '0;
      event_line_q <= '0;
      event_time_q <= '0;
    end else if (|event_source) begin
      event_tag_q <= event_tag;
      event_line_q <= event_line;
      event_time_q <= slot_time_q;
    end
  end

  always_comb begin
    event_out = '0;
    event_out.kind = EVT_UNTRACKED_READ;
    event_out.tag = event_tag_q;
    event_out.line = event_line_q;
    event_out.timestamp = event_time_q;
  end

  // counts
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      reads_q <= '0;
      untracked_q <= '0;
      expired_q <= '0;
    end else begin
      reads_q <= insert_count;
      untracked_q <= drop_count;
      expired_q <= expire_count;
    end
  end

  always_comb begin
    count_add = '0;
    count_add[CNT_READS] = 3'(reads_q);
    count_add[CNT_READS_UNTRACKED] = 3'(untracked_q);
    count_add[CNT_READS_EXPIRED] = expired_q;
  end

endmodule
