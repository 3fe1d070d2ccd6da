module rrc_shadow_table (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic content_lost,

  input  logic check_request,
  input  logic [39:0] check_line,
  output logic check_accept,
  output logic check_done,
  output logic check_hit,
  output logic [31:0] check_signature,

  input  logic drain_hold,
  input  logic request_valid,
  input  logic request_drain,
  input  logic request_poison,
  input  logic [$clog2(rrc_pkg::WB_DEPTH)-1:0] request_index,
  input  logic [39:0] request_line,
  input  logic [31:0] request_signature,
  output logic request_accept,

  output logic drain_done,
  output logic [$clog2(rrc_pkg::WB_DEPTH)-1:0] drain_index,
  output logic drain_displaced_valid,
  output logic [31:0] drain_displaced,

  output logic loss_valid,
  output logic [4:0] loss_group
);

  localparam int INDEX_BITS = $clog2(rrc_pkg::WB_DEPTH);

  logic gated_clk;
  logic unit_enable;

  // issue
  logic write_slot;
  logic same_set;
  logic issue;
  logic [39:0] issue_line;

  // read stage
  logic read_valid;
  logic read_check;
  logic read_drain;
  logic read_poison;
  logic [INDEX_BITS-1:0] read_index;
  logic [39:0] read_line;
  logic [31:0] read_signature;

  // compare stage
  logic compare_valid;
  logic compare_check;
  logic compare_drain;
  logic compare_poison;
  logic [INDEX_BITS-1:0] compare_index;
  logic [39:0] compare_line;
  logic [31:0] compare_signature;
  logic compare_hit;
  logic [1:0] compare_way;
  logic compare_evict;
  logic [31:0] compare_old_signature;

  logic [3:0][63:0] way_read;
  logic [3:0] way_enable;
  logic [3:0] way_write;
  logic [7:0] way_address;
  logic [63:0] way_write_data;

  logic [255:0][3:0] valid_bits;
  logic [3:0] row_valid;
  logic [3:0] way_hit;
  logic hit_any;
  logic [1:0] hit_way;
  logic [1:0] free_way;
  logic [1:0] chosen_way;
  logic evict;
  logic [31:0] hit_signature;
  logic [1:0] victim;

  logic row_update;
  logic [3:0] set_mask;
  logic [3:0] clear_mask;

  // unit clock gate
  assign unit_enable = rst || content_lost || check_request || request_valid || read_valid || compare_valid;

  rrc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // one operation is read per cycle. A drain's write takes the cycle after its compare. An operation that
  // changes a set waits one cycle behind another one on the same set, whose valid bits and way are not
  // written yet. A check only reads, so it sees either state consistently and never waits for that.
  always_comb begin
    write_slot = compare_valid && compare_drain;
    same_set = read_valid && !read_check && read_line[7:0] == request_line[7:0];
    check_accept = check_request && !write_slot;
    request_accept = request_valid && !check_request && !write_slot && !same_set && !(drain_hold && request_drain);
    issue = check_accept || request_accept;
    issue_line = check_request ? check_line : request_line;
  end

  // read stage
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_check <= 1'b0;
      read_drain <= 1'b0;
      read_poison <= 1'b0;
      read_index <= '0;
      read_line <= '0;
      read_signature <= '0;
    end else if (issue) begin
      read_check <= check_accept;
      read_drain <= !check_accept && request_drain;
      read_poison <= (!check_accept && request_poison) || content_lost;
      read_index <= request_index;
      read_line <= issue_line;
      read_signature <= request_signature;
    end
  end

  // way rams
  always_comb begin
    way_address = write_slot ? compare_line[7:0] : issue_line[7:0];
    way_write_data = {compare_line[39:8], compare_signature};
    for (int w = 0; w < 4; w++) begin
      way_write[w] = write_slot && !compare_poison && compare_way == 2'(w);
      way_enable[w] = issue || way_write[w];
    end
  end

  rrc_sram_256x64 u_way0 (
    .clk(gated_clk),
    .enable(way_enable[0]),
    .write(way_write[0]),
    .address(way_address),
    .write_data(way_write_data),
    .read_data(way_read[0])
  );

  rrc_sram_256x64 u_way1 (
    .clk(gated_clk),
    .enable(way_enable[1]),
    .write(way_write[1]),
    .address(way_address),
    .write_data(way_write_data),
    .read_data(way_read[1])
  );

  rrc_sram_256x64 u_way2 (
    .clk(gated_clk),
    .enable(way_enable[2]),
    .write(way_write[2]),
    .address(way_address),
    .write_data(way_write_data),
    .read_data(way_read[2])
  );

  rrc_sram_256x64 u_way3 (
    .clk(gated_clk),
    .enable(way_enable[3]),
    .write(way_write[3]),
    .address(way_address),
    .write_data(way_write_data),
    .read_data(way_read[3])
  );

  // compare and way choice
  always_comb begin
    row_valid = valid_bits[read_line[7:0]];
    hit_way = '0;
    free_way = '0;
    hit_signature = '0;
    for (int w = 3; w >= 0; w--) begin
      way_hit[w] = row_valid[w] && way_read[w][63:32] == read_line[39:8];
      if (way_hit[w]) begin
        hit_way = 2'(w);
      end
      if (!row_valid[w]) begin
        free_way = 2'(w);
      end
    end
    for (int w = 0; w < 4; w++) begin
      if (way_hit[w]) begin
        hit_signature = hit_signature | way_read[w][31:0];
      end
    end
    hit_any = |way_hit;
    evict = !hit_any && &row_valid;
    if (hit_any) begin
      chosen_way = hit_way;
    end else if (!evict) begin
      chosen_way = free_way;
    end else begin
      chosen_way = victim;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      compare_check <= 1'b0;
      compare_drain <= 1'b0;
      compare_poison <= 1'b0;
      compare_index <= '0;
      compare_line <= '0;
      compare_signature <= '0;
      compare_hit <= 1'b0;
      compare_way <= '0;
      compare_evict <= 1'b0;
      compare_old_signature <= '0;
    end else if (read_valid) begin
      compare_check <= read_check;
      compare_drain <= read_drain;
      compare_poison <= read_poison || content_lost;
      compare_index <= read_index;
      compare_line <= read_line;
      compare_signature <= read_signature;
      compare_hit <= hit_any;
      compare_way <= chosen_way;
      compare_evict <= evict;
      compare_old_signature <= hit_signature;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      victim <= '0;
    end else if (compare_valid && compare_drain && !compare_poison && compare_evict) begin
      victim <= victim + 2'd1;
    end
  end

  // valid bits, lost content clears them all
  always_comb begin
    row_update = compare_valid && !compare_check;
    set_mask = '0;
    clear_mask = '0;
    if (compare_drain && !compare_poison) begin
      set_mask[compare_way] = 1'b1;
    end
    if ((!compare_drain || compare_poison) && compare_hit) begin
      clear_mask[compare_way] = 1'b1;
    end
  end

  for (genvar s = 0; s < 256; s++) begin : g_set
    always_ff @(posedge gated_clk) begin
      if (rst || content_lost) begin
        valid_bits[s] <= '0;
      end else if (row_update && compare_line[7:0] == 8'(s)) begin
        valid_bits[s] <= (valid_bits[s] | set_mask) & ~clear_mask;
      end
    end
  end

  // results
  assign check_done = compare_valid && compare_check;
  assign check_hit = compare_hit;
  assign check_signature = compare_old_signature;

  assign drain_done = compare_valid && compare_drain;
  assign drain_index = compare_index;
  assign drain_displaced_valid = compare_hit;
  assign drain_displaced = compare_old_signature;

  // purges, evictions and poisoned drains lose a value of the set's group
  assign loss_valid = compare_valid && !compare_check && (!compare_drain || compare_poison || compare_evict);
  assign loss_group = compare_line[4:0];

endmodule
