module rrc_async_fifo
  import rrc_pkg::*;
(
  input  logic write_clk,
  input  logic write_rst_n,
  input  logic test_enable,
  input  logic beat_valid,
  input  logic [135:0] beat_data,
  input  logic [1:0] beat_idle_code,
  input  logic read_clk,
  input  logic core_rst_n,
  output logic read_valid,
  output logic [135:0] read_data,
  output logic [1:0] read_idle_code,
  output logic read_lost_mark,
  output logic read_reset
);

  localparam int DEPTH = 8;

  logic core_rst_n_write;
  logic write_block;
  logic [3:0] reset_age;
  logic write_reset;
  logic [3:0] read_pointer_write;
  logic [3:0] write_count;
  logic [3:0] write_count_next;
  logic [3:0] write_pointer;
  logic full;
  logic write;
  logic lost_pending;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0][135:0] entry_data;
  logic [DEPTH-1:0][1:0] entry_code;
  logic [DEPTH-1:0] entry_lost;

  logic write_rst_n_read;
  logic [3:0] write_pointer_read;
  logic [3:0] read_count;
  logic [3:0] read_count_next;
  logic [3:0] read_pointer;
  logic empty;

  // write side reset
  rrc_sync u_sync_core_reset (
    .clk(write_clk),
    .d(core_rst_n),
    .q(core_rst_n_write)
  );

  // writes stop at the first beat taken in reset, in step with the capture flops, and
  // start again with the first beat taken after it. pointers and entries are cleared
  // only four cycles later, when the read side has seen the reset and stopped reading,
  // so that it never pops a cleared entry or a pointer that jumped.
  always_ff @(posedge write_clk) begin
    write_block <= !write_rst_n || !core_rst_n_write;
  end

  always_ff @(posedge write_clk) begin
    if (!write_block) begin
      reset_age <= '0;
    end else begin
      reset_age <= {reset_age[2:0], 1'b1};
    end
  end

  assign write_reset = write_block && reset_age[3];

  // write pointer
  rrc_sync #(.WIDTH(4)) u_sync_read_pointer (
    .clk(write_clk),
    .d(read_pointer),
    .q(read_pointer_write)
  );

  assign full = write_pointer == {~read_pointer_write[3:2], read_pointer_write[1:0]};
  assign write = beat_valid && !full && !write_block;
  assign write_count_next = write_count + 4'd1;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_count <= '0;
      write_pointer <= '0;
    end else if (write) begin
      write_count <= write_count_next;
      write_pointer <= write_count_next ^ (write_count_next >> 1);
    end
  end

  // a dropped beat marks the next beat written
  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      lost_pending <= 1'b0;
    end else if (beat_valid && !write_block) begin
      lost_pending <= full;
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_write[i] = write && write_count[2:0] == i;
    assign entry_load[i] = entry_write[i] && beat_idle_code == IDLE_NONE;

    // the data flops take only non-idle beats, so an idle stream leaves them unclocked
    rrc_clock_gate u_entry_gate (
      .clk(write_clk),
      .enable(entry_load[i] || write_reset),
      .test_enable(test_enable),
      .gated_clk(entry_clk[i])
    );

    logic [135:0] data;
    logic [1:0] code;
    logic lost;

    always_ff @(posedge entry_clk[i]) begin
      if (write_reset) begin
        data <= '0;
      end else begin
        data <= beat_data;
      end
    end

    always_ff @(posedge write_clk) begin
      if (write_reset) begin
        code <= IDLE_NONE;
        lost <= 1'b0;
      end else if (entry_write[i]) begin
        code <= beat_idle_code;
        lost <= lost_pending;
      end
    end

    assign entry_data[i] = data;
    assign entry_code[i] = code;
    assign entry_lost[i] = lost;
  end

  // read side reset
  rrc_sync u_sync_write_reset (
    .clk(read_clk),
    .d(write_rst_n),
    .q(write_rst_n_read)
  );

  // registered, so that the wide reset tree of the core side starts at a flop
  always_ff @(posedge read_clk) begin
    read_reset <= !core_rst_n || !write_rst_n_read;
  end

  // read pointer
  rrc_sync #(.WIDTH(4)) u_sync_write_pointer (
    .clk(read_clk),
    .d(write_pointer),
    .q(write_pointer_read)
  );

  assign empty = read_pointer == write_pointer_read;
  assign read_valid = !empty && !read_reset;
  assign read_count_next = read_count + 4'd1;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_count <= '0;
      read_pointer <= '0;
    end else if (read_valid) begin
      read_count <= read_count_next;
      read_pointer <= read_count_next ^ (read_count_next >> 1);
    end
  end

  // entries below the synchronized write pointer are stable. only a non-idle
  // entry drives the data, so an idle stream leaves the read multiplexer still.
  always_comb begin
    read_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_count[2:0] == 3'(i) && entry_code[i] == IDLE_NONE) begin
        read_data = read_data | entry_data[i];
      end
    end
  end

  assign read_idle_code = entry_code[read_count[2:0]];
  assign read_lost_mark = entry_lost[read_count[2:0]];

endmodule
