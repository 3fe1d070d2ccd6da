module rrc_capture
  import rrc_pkg::*;
(
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic valid,
  input  logic [33:0] lane0,
  input  logic [33:0] lane1,
  input  logic [33:0] lane2,
  input  logic [33:0] lane3,
  output logic beat_valid,
  output logic [135:0] beat_data,
  output logic [1:0] beat_idle_code
);

  logic pin_valid;
  logic [135:0] pin_lanes;
  logic slot_zero;
  logic [7:0] framing;

  // pin flops without reset or enable, so that each sits next to its pin. the fifo
  // drops beats taken while rst_n is low, so the reset is not used here.
  always_ff @(posedge clk) begin
    pin_valid <= valid;
    pin_lanes <= {lane3, lane2, lane1, lane0};
  end

  assign beat_valid = pin_valid;
  assign beat_data = pin_lanes;

  // idle class
  assign slot_zero = pin_lanes[127:0] == '0;
  assign framing = pin_lanes[135:128];

  always_comb begin
    if (!slot_zero) begin
      beat_idle_code = IDLE_NONE;
    end else if (framing == 8'h00) begin
      beat_idle_code = IDLE_ZERO;
    end else if (framing == IDLE_FLIT_CRC[7:0]) begin
      beat_idle_code = IDLE_CRC_LOW;
    end else if (framing == IDLE_FLIT_CRC[15:8]) begin
      beat_idle_code = IDLE_CRC_HIGH;
    end else begin
      beat_idle_code = IDLE_NONE;
    end
  end

endmodule
