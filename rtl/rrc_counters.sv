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

  logic flit_clock_enable;
  logic flit_clk;
  logic counter_clock_enable;
  logic counter_clk;
  logic [NUM_COUNTERS-1:0][2:0] other_add;

  // the flit counters keep counting on an idle link, so they have a gate of their own
  assign flit_clock_enable = rst | clear | (|count_add[CNT_M2S_FLITS]) | (|count_add[CNT_S2M_FLITS]);

  rrc_clock_gate u_flit_gate (
    .clk(clk),
    .enable(flit_clock_enable),
    .test_enable(test_enable),
    .gated_clk(flit_clk)
  );

  always_comb begin
    other_add = count_add;
    other_add[CNT_M2S_FLITS] = 3'd0;
    other_add[CNT_S2M_FLITS] = 3'd0;
  end

  assign counter_clock_enable = rst | clear | (|other_add);

  rrc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(counter_clock_enable),
    .test_enable(test_enable),
    .gated_clk(counter_clk)
  );

  // every source drives its increments from flops, so they go straight into the adders
  for (genvar n = 0; n < NUM_COUNTERS; n++) begin : g_counter
    logic count_clk;

    if (n == CNT_M2S_FLITS || n == CNT_S2M_FLITS) begin : g_flit
      assign count_clk = flit_clk;
    end else begin : g_other
      assign count_clk = counter_clk;
    end

    always_ff @(posedge count_clk) begin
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
