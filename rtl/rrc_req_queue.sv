module rrc_req_queue (
  input  logic clk,
  input  logic rst,
  input  logic [1:0] insert_valid,
  input  logic insert_second_rank,
  input  logic [1:0][7:0] insert_set,
  input  logic [1:0][7:0] insert_high,
  input  logic [1:0][1:0] insert_way,
  input  logic [1:0][39:0] insert_line,
  input  logic [15:0] insert_stamp,
  output logic [1:0] free_ok,
  input  logic [7:0] lookup_set,
  input  logic [7:0] lookup_high,
  output logic [3:0] lookup_pending,
  output logic [3:0] lookup_match,
  output logic [39:0] lookup_line,
  output logic [15:0] lookup_stamp,
  input  logic write_block,
  output logic [3:0] write_valid,
  output logic [3:0][7:0] write_set,
  output logic [3:0][63:0] write_data,
  input  logic [7:0] clear_set,
  input  logic [3:0] clear_ways,
  input  logic [7:0] expire_set,
  input  logic [3:0] expire_ways,
  output logic busy
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0] live_q;
  logic [DEPTH-1:0][7:0] set_q;
  logic [DEPTH-1:0][7:0] high_q;
  logic [DEPTH-1:0][1:0] way_q;
  logic [DEPTH-1:0][39:0] line_q;
  logic [DEPTH-1:0][15:0] stamp_q;

  logic [DEPTH-1:0] free_first;
  logic [DEPTH-1:0] free_rest;
  logic [DEPTH-1:0] free_second;
  logic [1:0][DEPTH-1:0] load_hot;
  logic [DEPTH-1:0] load;

  logic [DEPTH-1:0] set_equal;
  logic [DEPTH-1:0] tag_equal;

  logic [DEPTH-1:0] first_hot;
  logic [DEPTH-1:0] second_candidate;
  logic [DEPTH-1:0] second_hot;
  logic first_valid;
  logic second_valid;
  logic [1:0] first_way;
  logic [1:0] second_way;
  logic [7:0] first_set;
  logic [7:0] second_set;
  logic [63:0] first_data;
  logic [63:0] second_data;
  logic [DEPTH-1:0] leave;
  logic [DEPTH-1:0] kill;

  // two lowest free entries
  always_comb begin
    free_first = ~live_q & (live_q + 1'b1);
    free_rest = ~live_q & ~free_first;
    free_second = free_rest & (~free_rest + 1'b1);
    free_ok[0] = |free_first;
    free_ok[1] = |free_second;
  end

  always_comb begin
    load_hot[0] = insert_valid[0] ? free_first : '0;
    load_hot[1] = insert_valid[1] ? (insert_second_rank ? free_second : free_first) : '0;
    load = load_hot[0] | load_hot[1];
  end

  // lookup compare
  always_comb begin
    lookup_pending = '0;
    lookup_match = '0;
    lookup_line = '0;
    lookup_stamp = '0;
    for (int e = 0; e < DEPTH; e++) begin
      set_equal[e] = live_q[e] && set_q[e] == lookup_set;
      tag_equal[e] = set_equal[e] && high_q[e] == lookup_high;
      if (set_equal[e]) begin
        lookup_pending[way_q[e]] = 1'b1;
      end
      if (tag_equal[e]) begin
        lookup_match[way_q[e]] = 1'b1;
        lookup_line = lookup_line | line_q[e];
        lookup_stamp = lookup_stamp | stamp_q[e];
      end
    end
  end

  // two write ports: the lowest entry, and the lowest entry of another way
  always_comb begin
    first_hot = live_q & (~live_q + 1'b1);
    first_valid = |live_q;
    first_way = '0;
    first_set = '0;
    first_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (first_hot[e]) begin
        first_way = first_way | way_q[e];
        first_set = first_set | set_q[e];
        first_data = first_data | {high_q[e], line_q[e], stamp_q[e]};
      end
    end
    for (int e = 0; e < DEPTH; e++) begin
      second_candidate[e] = live_q[e] && way_q[e] != first_way;
    end
    second_hot = second_candidate & (~second_candidate + 1'b1);
    second_valid = |second_candidate;
    second_way = '0;
    second_set = '0;
    second_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (second_hot[e]) begin
        second_way = second_way | way_q[e];
        second_set = second_set | set_q[e];
        second_data = second_data | {high_q[e], line_q[e], stamp_q[e]};
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      write_valid[w] = (first_valid && first_way == 2'(w)) || (second_valid && second_way == 2'(w));
      write_set[w] = first_way == 2'(w) ? first_set : second_set;
      write_data[w] = first_way == 2'(w) ? first_data : second_data;
    end
  end

  // written or removed entries
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      leave[e] = !write_block && (first_hot[e] || second_hot[e]);
      kill[e] = set_q[e] == clear_set && clear_ways[way_q[e]];
      kill[e] = kill[e] || (set_q[e] == expire_set && expire_ways[way_q[e]]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      live_q <= '0;
    end else begin
      live_q <= load | (live_q & ~leave & ~kill);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (rst) begin
        set_q[e] <= '0;
        high_q[e] <= '0;
        way_q[e] <= '0;
        line_q[e] <= '0;
        stamp_q[e] <= '0;
      end else if (load[e]) begin
        set_q[e] <= load_hot[0][e] ? insert_set[0] : insert_set[1];
        high_q[e] <= load_hot[0][e] ? insert_high[0] : insert_high[1];
        way_q[e] <= load_hot[0][e] ? insert_way[0] : insert_way[1];
        line_q[e] <= load_hot[0][e] ? insert_line[0] : insert_line[1];
        stamp_q[e] <= insert_stamp;
      end
    end
  end

  assign busy = |live_q;

endmodule
