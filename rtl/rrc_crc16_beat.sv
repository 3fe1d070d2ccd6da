module rrc_crc16_beat (
  input  logic [15:0] state,
  input  logic [135:0] data,
  output logic [15:0] next_state
);

  // bit 135 first, polynomial 0x1021
  always_comb begin
    next_state = state;
    for (int i = 135; i >= 0; i--) begin
      next_state = {next_state[14:0], 1'b0} ^ ({16{next_state[15] ^ data[i]}} & 16'h1021);
    end
  end

endmodule
