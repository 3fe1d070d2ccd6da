module rrc_event_unit
  import rrc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  event_t event_in [4],
  input  logic event_valid [4],
  input  logic [NUM_COUNTERS-1:0][2:0] count_add,
  input  logic counter_clear,
  input  logic event_enable,
  input  logic log_enable,
  input  logic log_hold,
  output logic [31:0] timestamp,
  output logic evt_valid,
  output logic [63:0] evt_data,
  input  logic evt_ready,
  output logic log_write,
  output logic [255:0] log_record,
  output logic [NUM_COUNTERS-1:0][31:0] counters
);

  // kinds are 1 to 7, so an entry keeps three kind bits
  typedef struct packed {
    logic [2:0] kind;
    logic direction;
    logic [15:0] tag;
    logic [39:0] line;
    logic [31:0] timestamp;
    logic [31:0] signature;
    logic [31:0] shadow_signature;
  } entry_t;

  typedef struct packed {
    logic [2:0] kind;
    logic direction;
    logic [15:0] timestamp;
    logic [15:0] tag;
    logic [23:0] line;
  } record_t;

  function automatic entry_t to_entry(input event_t source);
    entry_t result;
    result.kind = source.kind[2:0];
    result.direction = source.direction;
    result.tag = source.tag;
    result.line = source.line;
    result.timestamp = source.timestamp;
    result.signature = source.signature;
    result.shadow_signature = source.shadow_signature;
    return result;
  endfunction

  function automatic record_t to_record(input entry_t source);
    record_t result;
    result.kind = source.kind;
    result.direction = source.direction;
    result.timestamp = source.timestamp[15:0];
    result.tag = source.tag;
    result.line = source.line[23:0];
    return result;
  endfunction

  function automatic logic [63:0] record_bits(input record_t source);
    return {1'b0, source.kind, source.direction, 3'b000, source.timestamp, source.tag, source.line};
  endfunction

  // timestamp
  // the upper bits are enabled once every 16 cycles so that only four flops toggle each cycle
  logic [3:0] timestamp_low;
  logic [27:0] timestamp_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      timestamp_low <= '0;
    end else begin
      timestamp_low <= timestamp_low + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      timestamp_high <= '0;
    end else if (&timestamp_low) begin
      timestamp_high <= timestamp_high + 28'd1;
    end
  end

  assign timestamp = {timestamp_high, timestamp_low};

  // unit clock gate
  logic [3:0] take;
  logic [4:0] count;
  logic [1:0] skid_count;
  logic event_clock_enable;
  logic event_clk;

  assign event_clock_enable = rst | (|take) | (count != 5'd0) | (skid_count != 2'd0) | evt_valid | log_write;

  rrc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(event_clock_enable),
    .test_enable(test_enable),
    .gated_clk(event_clk)
  );

  // arrival ranks and space
  logic [3:0][1:0] rank;
  logic [3:0] room;
  logic [3:0] accept;
  logic [2:0] taken_count;
  logic [2:0] accepted_count;
  logic [2:0] dropped_count;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      take[i] = event_valid[i] & event_enable;
    end
  end

  assign rank[0] = 2'd0;
  assign rank[1] = {1'b0, take[0]};
  assign rank[2] = rank[1] + {1'b0, take[1]};
  assign rank[3] = rank[2] + {1'b0, take[2]};

  assign room[0] = count < 5'd16;
  assign room[1] = count < 5'd15;
  assign room[2] = count < 5'd14;
  assign room[3] = count < 5'd13;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      accept[i] = take[i] & room[rank[i]];
    end
  end

  assign taken_count = 3'(take[0]) + 3'(take[1]) + 3'(take[2]) + 3'(take[3]);
  assign accepted_count = 3'(accept[0]) + 3'(accept[1]) + 3'(accept[2]) + 3'(accept[3]);
  assign dropped_count = taken_count - accepted_count;

  // bank steering
  // entry q sits in bank q[1:0] at row q[3:2], so the up to four arrivals of a cycle
  // land in four different banks and each bank needs a single write port. the data
  // are steered by arrival alone, and the space check only reaches the write enables.
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0][1:0] bank_rank;
  logic [3:0][1:0] bank_row;
  logic [3:0][3:0] steer;
  logic [3:0] bank_write;
  entry_t [3:0] incoming;
  entry_t [3:0] bank_data;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      incoming[i] = to_entry(event_in[i]);
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_rank[b] = 2'(b) - write_pointer[1:0];
      bank_row[b] = write_pointer[3:2] + {1'b0, 2'(b) < write_pointer[1:0]};
      for (int i = 0; i < 4; i++) begin
        steer[b][i] = take[i] & (rank[i] == bank_rank[b]);
      end
      bank_write[b] = |(steer[b] & accept);
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_data[b] = '0;
      for (int i = 0; i < 4; i++) begin
        bank_data[b] = bank_data[b] | ({$bits(entry_t){steer[b][i]}} & incoming[i]);
      end
    end
  end

  // queue entries
  entry_t queue [16];
  logic [15:0] entry_write;

  for (genvar q = 0; q < 16; q++) begin : g_entry
    assign entry_write[q] = bank_write[q % 4] & (bank_row[q % 4] == 2'(q / 4));

    always_ff @(posedge event_clk) begin
      if (entry_write[q]) begin
        queue[q] <= bank_data[q % 4];
      end
    end
  end

  // queue pointers
  logic dequeue;

  assign dequeue = (count != 5'd0) & (skid_count != 2'd2) & !log_hold;

  // sums for every arrival count are formed from registered values, and the late
  // arrival count only selects one
  logic [4:0][3:0] write_pointer_after;
  logic [4:0][4:0] count_after;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      write_pointer_after[k] = write_pointer + 4'(k);
      count_after[k] = count + 5'(k) - 5'(dequeue);
    end
  end

  always_ff @(posedge event_clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (|accept) begin
      write_pointer <= write_pointer_after[accepted_count];
    end
  end

  always_ff @(posedge event_clk) begin
    if (rst) begin
      read_pointer <= '0;
    end else if (dequeue) begin
      read_pointer <= read_pointer + 4'd1;
    end
  end

  always_ff @(posedge event_clk) begin
    if (rst) begin
      count <= '0;
    end else if ((|accept) | dequeue) begin
      count <= count_after[accepted_count];
    end
  end

  // head of the queue, fields that its kind does not carry are cleared
  entry_t head_raw;
  entry_t head;
  logic head_mismatch;
  logic head_has_tag;
  logic head_has_line;

  assign head_raw = queue[read_pointer];
  assign head_mismatch = head_raw.kind == EVT_MISMATCH[2:0];
  assign head_has_line = head_mismatch | (head_raw.kind == EVT_UNTRACKED_READ[2:0]) | (head_raw.kind == EVT_UNTRACKED_WRITE[2:0]);
  assign head_has_tag = head_has_line | (head_raw.kind == EVT_ORPHAN[2:0]);

  always_comb begin
    head = head_raw;
    head.tag = head_raw.tag & {16{head_has_tag}};
    head.line = head_raw.line & {40{head_has_line}};
    head.signature = head_raw.signature & {32{head_mismatch}};
    head.shadow_signature = head_raw.shadow_signature & {32{head_mismatch}};
  end

  // skid buffer and port register
  // the queue only looks at registered skid space, so evt_ready steers the last mux alone
  record_t head_record;
  record_t skid [2];
  record_t port_record;
  logic skid_read;
  logic skid_write;
  logic port_free;
  logic take_skid;
  logic take_direct;
  logic skid_push;

  assign head_record = to_record(head);
  assign port_free = !evt_valid | evt_ready;
  assign take_skid = port_free & (skid_count != 2'd0);
  assign take_direct = port_free & (skid_count == 2'd0) & dequeue;
  assign skid_push = dequeue & !take_direct;

  for (genvar k = 0; k < 2; k++) begin : g_skid
    always_ff @(posedge event_clk) begin
      if (skid_push & (skid_write == 1'(k))) begin
        skid[k] <= head_record;
      end
    end
  end

  always_ff @(posedge event_clk) begin
    if (rst) begin
      skid_write <= 1'b0;
    end else if (skid_push) begin
      skid_write <= !skid_write;
    end
  end

  always_ff @(posedge event_clk) begin
    if (rst) begin
      skid_read <= 1'b0;
    end else if (take_skid) begin
      skid_read <= !skid_read;
    end
  end

  always_ff @(posedge event_clk) begin
    if (rst) begin
      skid_count <= '0;
    end else if (skid_push != take_skid) begin
      skid_count <= skid_push ? skid_count + 2'd1 : skid_count - 2'd1;
    end
  end

  always_ff @(posedge event_clk) begin
    if (rst) begin
      evt_valid <= 1'b0;
    end else if (port_free) begin
      evt_valid <= take_skid | take_direct;
    end
  end

  always_ff @(posedge event_clk) begin
    if (rst) begin
      port_record <= '0;
    end else if (take_skid | take_direct) begin
      port_record <= take_skid ? skid[skid_read] : head_record;
    end
  end

  assign evt_data = record_bits(port_record);

  // log record of the event leaving the queue
  entry_t log_entry;

  always_ff @(posedge event_clk) begin
    if (rst) begin
      log_write <= 1'b0;
    end else begin
      log_write <= dequeue & log_enable;
    end
  end

  always_ff @(posedge event_clk) begin
    if (dequeue & log_enable) begin
      log_entry <= head;
    end
  end

  assign log_record = {record_bits(to_record(log_entry)), log_entry.timestamp, log_entry.line, log_entry.signature, log_entry.shadow_signature, 56'd0};

  // counters
  // drops are registered here to keep the arrival logic off the counter adders
  logic [2:0] dropped;
  logic [NUM_COUNTERS-1:0][2:0] counter_add;

  always_ff @(posedge event_clk) begin
    if (rst) begin
      dropped <= '0;
    end else if (counter_clear) begin
      dropped <= '0;
    end else begin
      dropped <= dropped_count;
    end
  end

  logic [3:0] dropped_total;

  // drops here and in the tracker's side queues; eight in one cycle cannot happen, so the sum saturates
  always_comb begin
    dropped_total = 4'(dropped) + 4'(count_add[CNT_EVENTS_DROPPED]);
    counter_add = count_add;
    counter_add[CNT_EVENTS_DROPPED] = dropped_total[3] ? 3'd7 : dropped_total[2:0];
  end

  rrc_counters u_counters (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .count_add(counter_add),
    .clear(counter_clear),
    .counters(counters)
  );

endmodule
