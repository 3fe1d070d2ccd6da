module rrc_crc32_slot (
  input  logic [31:0] state,
  input  logic [127:0] data,
  output logic [31:0] next_state
);

  // bit 127 first, polynomial 0x04c11db7
  always_comb begin
    next_state = state;
    for (int i = 127; i >= 0; i--) begin
      next_state = {next_state[30:0], 1'b0} ^ ({32{next_state[31] ^ data[i]}} & 32'h04c1_1db7);
    end
  end

endmodule
