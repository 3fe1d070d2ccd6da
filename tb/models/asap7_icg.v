// simulation model of the kit's integrated clock gates: a latch open while CLK is low, ANDed with CLK
module ICGx1_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule
