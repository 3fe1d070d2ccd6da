module rrc_reg_bridge
  import rrc_pkg::*;
(
  input  logic hclk,
  input  logic hresetn,
  input  logic test_enable,
  input  logic launch,
  input  logic [7:0] launch_address,
  input  logic launch_write,
  input  logic [31:0] launch_data,
  input  logic abort,
  output logic launch_ready,
  output logic done,
  output logic [31:0] done_data,

  input  logic clk,
  input  logic rst,
  output logic event_enable,
  output logic log_enable,
  output logic [15:0] read_timeout,
  output logic [15:0] write_timeout,
  output logic counter_clear,
  output logic log_read_request,
  output logic [5:0] log_read_index,
  input  logic log_read_done,
  input  logic [255:0] log_data,
  input  logic [5:0] log_next,
  input  logic log_wrapped,
  input  logic [NUM_COUNTERS-1:0][31:0] counters
);

  // word addresses, haddr[9:2]
  localparam logic [7:0] WORD_CONTROL = 8'h40;
  localparam logic [7:0] WORD_READ_TIMEOUT = 8'h41;
  localparam logic [7:0] WORD_WRITE_TIMEOUT = 8'h42;
  localparam logic [7:0] WORD_COUNTER_CLEAR = 8'h43;
  localparam logic [7:0] WORD_LOG_STATUS = 8'h44;
  localparam logic [7:0] WORD_LOG_SELECT = 8'h45;

  logic request;
  logic acknowledge;
  logic request_seen;
  logic acknowledge_seen;

  // request side (hclk)
  logic host_reset;
  logic releasing;
  logic host_clock_enable;
  logic host_clk;
  logic [7:0] request_address;
  logic request_write;
  logic [31:0] request_data;

  assign host_reset = !hresetn;

  rrc_sync u_sync_acknowledge (
    .clk(hclk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  assign host_clock_enable = host_reset | launch | request | releasing;

  rrc_clock_gate u_clock_gate_host (
    .clk(hclk),
    .enable(host_clock_enable),
    .test_enable(test_enable),
    .gated_clk(host_clk)
  );

  assign launch_ready = !request & (!releasing | !acknowledge_seen);
  assign done = request & acknowledge_seen;

  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (done | abort) begin
      request <= 1'b0;
    end
  end

  // after reset the request side waits for the acknowledge to be low before it starts
  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      releasing <= 1'b1;
    end else if (request & (done | abort)) begin
      releasing <= 1'b1;
    end else if (!acknowledge_seen) begin
      releasing <= 1'b0;
    end
  end

  // the bundle is held while the request is high and has no reset, so that an AHB
  // reset in the middle of an access cannot change what the core side captures
  always_ff @(posedge host_clk) begin
    if (launch) begin
      request_address <= launch_address;
      request_write <= launch_write;
    end
  end

  always_ff @(posedge host_clk) begin
    if (launch & launch_write) begin
      request_data <= launch_data;
    end
  end

  // register side (core)
  typedef enum logic [2:0] {
    CORE_WAIT_LOW,
    CORE_IDLE,
    CORE_ACCESS,
    CORE_LOG_WAIT,
    CORE_ACK
  } core_state_t;

  core_state_t state;
  logic core_clock_enable;
  logic core_clk;
  logic capture;
  logic access;
  logic [7:0] access_address;
  logic access_write;
  logic [31:0] access_data;
  logic [1:0] control;
  logic [5:0] log_select;
  logic [31:0] read_value;
  logic [31:0] acknowledge_data;
  logic select_write;

  rrc_sync u_sync_request (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  assign core_clock_enable = rst | request_seen | (state != CORE_IDLE);

  rrc_clock_gate u_clock_gate_core (
    .clk(clk),
    .enable(core_clock_enable),
    .test_enable(test_enable),
    .gated_clk(core_clk)
  );

  assign capture = (state == CORE_IDLE) & request_seen;
  assign access = state == CORE_ACCESS;
  assign select_write = access & access_write & (access_address == WORD_LOG_SELECT);

  // a request still high after a core reset was started before it and is never served
  always_ff @(posedge core_clk) begin
    if (rst) begin
      state <= CORE_WAIT_LOW;
    end else begin
      case (state)
        CORE_WAIT_LOW: begin
          if (!request_seen) begin
            state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (request_seen) begin
            state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          state <= select_write ? CORE_LOG_WAIT : CORE_ACK;
        end
        CORE_LOG_WAIT: begin
          if (log_read_done) begin
            state <= CORE_ACK;
          end
        end
        CORE_ACK: begin
          if (!request_seen) begin
            state <= CORE_IDLE;
          end
        end
        default: begin
          state <= CORE_WAIT_LOW;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else if ((access & !select_write) | ((state == CORE_LOG_WAIT) & log_read_done)) begin
      acknowledge <= 1'b1;
    end else if ((state == CORE_ACK) & !request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // bundle capture, qualified by the synchronized request
  always_ff @(posedge core_clk) begin
    if (capture) begin
      access_address <= request_address;
      access_write <= request_write;
      access_data <= request_data;
    end
  end

  // core registers
  always_ff @(posedge core_clk) begin
    if (rst) begin
      control <= 2'b11;
    end else if (access & access_write & (access_address == WORD_CONTROL)) begin
      control <= access_data[1:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      read_timeout <= 16'h0040;
    end else if (access & access_write & (access_address == WORD_READ_TIMEOUT)) begin
      read_timeout <= access_data[15:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      write_timeout <= 16'h0040;
    end else if (access & access_write & (access_address == WORD_WRITE_TIMEOUT)) begin
      write_timeout <= access_data[15:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      log_select <= '0;
    end else if (select_write) begin
      log_select <= access_data[5:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      counter_clear <= 1'b0;
    end else begin
      counter_clear <= access & access_write & (access_address == WORD_COUNTER_CLEAR) & access_data[0];
    end
  end

  assign event_enable = control[0];
  assign log_enable = control[1];
  assign log_read_request = select_write;
  assign log_read_index = access_data[5:0];

  // read data, stable while the acknowledge is high
  always_comb begin
    read_value = '0;
    case (access_address) inside
      WORD_CONTROL: read_value = {30'd0, control};
      WORD_READ_TIMEOUT: read_value = {16'd0, read_timeout};
      WORD_WRITE_TIMEOUT: read_value = {16'd0, write_timeout};
      WORD_LOG_STATUS: read_value = {25'd0, log_wrapped, log_next};
      WORD_LOG_SELECT: read_value = {26'd0, log_select};
      [8'h48:8'h4f]: read_value = log_data[32 * access_address[2:0] +: 32];
      default: read_value = '0;
    endcase
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      if (access_address == 8'h80 + 8'(n)) begin
        read_value = counters[n];
      end
    end
  end

  // no reset, so that a core reset that clears the acknowledge while it crosses
  // cannot change the data that the host side takes with it
  always_ff @(posedge core_clk) begin
    if (access & !access_write) begin
      acknowledge_data <= read_value;
    end
  end

  assign done_data = acknowledge_data;

endmodule
