module rrc_counters
  import rrc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic [NUM_COUNTERS-1:0][2:0] count_add,
  input  logic clear,
  output logic [NUM_COUNTERS-1:0][31:0] counters
);

  logic counter_clock_enable;
  logic counter_clk;

  // own gate, because the flit counters keep counting on an idle link
  assign counter_clock_enable = rst | clear | (|count_add);

  rrc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(counter_clock_enable),
    .test_enable(test_enable),
    .gated_clk(counter_clk)
  );

  // every source drives its increments from flops, so they go straight into the adders
  for (genvar n = 0; n < NUM_COUNTERS; n++) begin : g_counter
    always_ff @(posedge counter_clk) begin
      if (rst) begin
        counters[n] <= '0;
      end else if (clear) begin
        counters[n] <= '0;
      end else if (count_add[n] != 3'd0) begin
        counters[n] <= counters[n] + 32'(count_add[n]);
      end
    end
  end

endmodule
