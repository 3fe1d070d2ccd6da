module rrc_log (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic log_write,
  input  logic [255:0] log_record,
  input  logic read_request,
  input  logic [5:0] read_index,
  output logic read_hold,
  output logic read_done,
  output logic [255:0] read_data,
  output logic [5:0] next,
  output logic wrapped
);

  logic [15:0] sequence_number;
  logic read_pending;
  logic [5:0] pending_index;
  logic read_issued;
  logic issue;
  logic log_clock_enable;
  logic log_clk;

  // unit clock gate
  assign log_clock_enable = rst | log_write | read_request | read_pending | read_issued;

  rrc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(log_clock_enable),
    .test_enable(test_enable),
    .gated_clk(log_clk)
  );

  // ring position and sequence number
  // the first record after reset has sequence number 0, so its low six bits are the ring position
  always_ff @(posedge log_clk) begin
    if (rst) begin
      sequence_number <= '0;
    end else if (log_write) begin
      sequence_number <= sequence_number + 16'd1;
    end
  end

  always_ff @(posedge log_clk) begin
    if (rst) begin
      wrapped <= 1'b0;
    end else if (log_write & (&sequence_number[5:0])) begin
      wrapped <= 1'b1;
    end
  end

  assign next = sequence_number[5:0];

  // register read, waits for a cycle without a record write
  assign issue = read_pending & !log_write;

  always_ff @(posedge log_clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else if (read_request) begin
      read_pending <= 1'b1;
    end else if (issue) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge log_clk) begin
    if (read_request) begin
      pending_index <= read_index;
    end
  end

  always_ff @(posedge log_clk) begin
    if (rst) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= issue;
    end
  end

  // the event unit skips a dequeue while a read waits, so the read waits at most two cycles
  assign read_hold = read_pending;
  assign read_done = read_issued;

  // record memory
  logic sram_enable;
  logic [5:0] sram_address;
  logic [255:0] sram_write_data;
  logic [255:0] sram_read_data;

  assign sram_enable = log_write | issue;
  assign sram_address = log_write ? sequence_number[5:0] : pending_index;
  assign sram_write_data = {log_record[255:48], sequence_number, log_record[31:0]};

  rrc_sram_64x256 u_sram (
    .clk(log_clk),
    .enable(sram_enable),
    .write(log_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  always_ff @(posedge log_clk) begin
    if (rst) begin
      read_data <= '0;
    end else if (read_issued) begin
      read_data <= sram_read_data;
    end
  end

endmodule
