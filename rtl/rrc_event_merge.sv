module rrc_event_merge (
  input  logic clk,
  input  logic rst,
  input  rrc_pkg::event_t first_event,
  input  logic first_valid,
  input  rrc_pkg::event_t second_event,
  input  logic second_valid,
  output rrc_pkg::event_t event_out,
  output logic event_valid,
  output logic [1:0] dropped,
  output logic busy
);

  import rrc_pkg::*;

  event_t [1:0] queue_event;
  logic queue_head;
  logic [1:0] queue_count;

  logic take_queue;
  logic output_load;
  event_t output_next;
  logic push_first;
  logic push_second;
  logic queue_tail;
  logic [1:0] push_count;
  logic want_first;
  logic want_second;
  logic [1:0] space;

  // the queue is served first, so events leave in arrival order. Four untracked reads and an untracked
  // write in one flit overrun the two entries, so an event that finds no space is dropped and counted.
  always_comb begin
    take_queue = queue_count != '0;
    output_load = take_queue || first_valid || second_valid;
    if (take_queue) begin
      output_next = queue_event[queue_head];
    end else if (first_valid) begin
      output_next = first_event;
    end else begin
      output_next = second_event;
    end
    space = 2'd2 - queue_count + 2'(take_queue);
    want_first = first_valid && take_queue;
    want_second = second_valid && (take_queue || first_valid);
    push_first = want_first && (space != 2'd0);
    push_second = want_second && (space > 2'(push_first));
    queue_tail = queue_head ^ queue_count[0];
    push_count = 2'(push_first) + 2'(push_second);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= output_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_out <= '0;
    end else if (output_load) begin
      event_out <= output_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_event <= '0;
    end else if (push_first || push_second) begin
      if (push_first) begin
        queue_event[queue_tail] <= first_event;
      end
      if (push_second) begin
        queue_event[queue_tail ^ push_first] <= second_event;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= 1'b0;
      queue_count <= '0;
    end else if (take_queue || push_first || push_second) begin
      queue_head <= queue_head ^ take_queue;
      queue_count <= queue_count + push_count - 2'(take_queue);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped <= '0;
    end else begin
      dropped <= 2'(want_first && !push_first) + 2'(want_second && !push_second);
    end
  end

  assign busy = take_queue || event_valid || (dropped != '0);

endmodule
