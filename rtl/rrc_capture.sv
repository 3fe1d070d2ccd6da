module rrc_capture
  import rrc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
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
  logic [135:0] lanes;
  logic [7:0] pin_framing;
  logic slot_zero;
  logic [7:0] framing;

  assign lanes = {lane3, lane2, lane1, lane0};

  // pin flops without reset, so that each sits next to its pin. the fifo drops
  // beats taken while rst_n is low, so the reset is not used here.
  always_ff @(posedge clk) begin
    pin_valid <= valid;
    pin_framing <= lanes[135:128];
  end

  assign pin_lanes[135:128] = pin_framing;

  // the slot bits of each lane are gated. a gate opens while the pins or the
  // flops hold a nonzero value, so a shut gate holds zero where zero arrives and
  // the flops always equal the pins of the edge before. an idle stream of zero
  // slots leaves them unclocked. the reset opens the gate like every other, so
  // that the flops take known pins in reset and never hold an unknown value
  // that keeps their own enable unknown.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    localparam int LOW = 34 * lane;
    localparam int HIGH = lane == 3 ? 127 : 34 * lane + 33;

    logic lane_enable;
    logic lane_clk;
    logic [HIGH-LOW:0] pin_slot;

    assign lane_enable = !rst_n | (|lanes[HIGH:LOW]) | (|pin_slot);

    rrc_clock_gate u_lane_gate (
      .clk(clk),
      .enable(lane_enable),
      .test_enable(test_enable),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      pin_slot <= lanes[HIGH:LOW];
    end

    assign pin_lanes[HIGH:LOW] = pin_slot;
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
