`timescale 1ns/1ps

module rrc_reset_tb;

  // clocks with unrelated phases
  logic core_clk = 1'b0;
  logic fclk_m2s = 1'b0;
  logic fclk_s2m = 1'b0;
  logic hclk = 1'b0;

  initial begin
    #0.100;
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    #0.370;
    forever #0.5 fclk_m2s = ~fclk_m2s;
  end

  initial begin
    #0.730;
    forever #0.5 fclk_s2m = ~fclk_s2m;
  end

  initial begin
    #1.210;
    forever #2.0 hclk = ~hclk;
  end

  // design ports
  logic core_rst_n = 1'b0;
  logic m2s_rst_n = 1'b0;
  logic s2m_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic evt_ready = 1'bx;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  logic hsel = 1'b0;
  logic hwrite = 1'b0;
  logic [1:0] htrans = 2'b00;
  logic [2:0] hsize = 3'b010;
  logic [11:0] haddr = 'x;
  logic [31:0] hwdata = 'x;
  logic hready;
  logic evt_valid;
  logic [63:0] evt_data;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic [15:0] scan_out;
  logic [33:0] lane_unknown = 'x;

  assign hready = hreadyout;

  // data inputs stay unknown: only the outputs' controls and reset values are judged
  rrc dut (
    .fclk_m2s(fclk_m2s),
    .m2s_rst_n(m2s_rst_n),
    .m2s_valid(1'b0),
    .m2s_lane0(lane_unknown),
    .m2s_lane1(lane_unknown),
    .m2s_lane2(lane_unknown),
    .m2s_lane3(lane_unknown),
    .fclk_s2m(fclk_s2m),
    .s2m_rst_n(s2m_rst_n),
    .s2m_valid(1'b0),
    .s2m_lane0(lane_unknown),
    .s2m_lane1(lane_unknown),
    .s2m_lane2(lane_unknown),
    .s2m_lane3(lane_unknown),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .evt_ready(evt_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // wanted levels, applied at the falling edge of each input's clock
  bit core_hold = 1'b1;
  bit m2s_hold = 1'b1;
  bit s2m_hold = 1'b1;
  bit ahb_hold = 1'b1;
  logic want_ready = 1'bx;
  bit bus_read = 1'b0;
  logic [11:0] bus_address = 'x;

  always @(negedge core_clk) begin
    core_rst_n <= !core_hold;
    evt_ready <= want_ready;
  end

  always @(negedge fclk_m2s) m2s_rst_n <= !m2s_hold;
  always @(negedge fclk_s2m) s2m_rst_n <= !s2m_hold;

  always @(negedge hclk) begin
    hresetn <= !ahb_hold;
    hsel <= bus_read;
    htrans <= bus_read ? 2'b10 : 2'b00;
    haddr <= bus_address;
  end

  // rising edges that sampled each reset low
  int core_low_edges = 0;
  int hresetn_low_edges = 0;

  always @(posedge core_clk) core_low_edges <= core_rst_n ? 0 : core_low_edges + 1;
  always @(posedge hclk) hresetn_low_edges <= hresetn ? 0 : hresetn_low_edges + 1;

  // The netlist's scan_out follows the last flop of each chain, which may hold data, so it is
  // judged in the RTL only.
  bit netlist = 1'b0;
  bit core_defined = 1'b0;
  bit ahb_defined = 1'b0;
  int known_cycles = 0;
  int core_reset_cycles = 0;
  int ahb_reset_cycles = 0;

  initial netlist = $test$plusargs("netlist");

  // hreadyout is high from power-up, with hresetn low and before any hclk edge
  initial begin
    #1.0;
    if (hclk !== 1'b0 || hresetn !== 1'b0) $error("power-up: hresetn is not low before the first hclk edge");
    else if (hreadyout !== 1'b1) $error("power-up: hreadyout %b with hresetn low before the first hclk edge, expected 1", hreadyout);
  end

  // checks at falling edges, from the defining edge on
  always @(negedge core_clk) begin
    if (core_low_edges >= 2) begin
      core_defined = 1'b1;
      core_reset_cycles++;
      if (evt_valid !== 1'b0 || evt_data !== 64'h0)
        $error("core reset: evt_valid %b evt_data %h at %0.1f ns, expected 0 0", evt_valid, evt_data, $realtime);
    end else if (core_defined) begin
      known_cycles++;
      if ($isunknown(evt_valid) || (evt_valid === 1'b1 && $isunknown(evt_data)))
        $error("event port unknown at %0.1f ns: evt_valid %b evt_data %h", $realtime, evt_valid, evt_data);
    end
    if (!netlist && scan_out !== 16'h0)
      $error("scan_out %h at %0.1f ns, expected 0", scan_out, $realtime);
  end

  always @(negedge hclk) begin
    if (hresetn_low_edges >= 1) begin
      ahb_defined = 1'b1;
      ahb_reset_cycles++;
      if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0)
        $error("hresetn: hreadyout %b hresp %b hrdata %h at %0.1f ns, expected 1 0 0", hreadyout, hresp, hrdata, $realtime);
    end else if (ahb_defined) begin
      if ($isunknown(hreadyout) || $isunknown(hresp) || $isunknown(hrdata))
        $error("AHB outputs unknown at %0.1f ns: hreadyout %b hresp %b hrdata %h", $realtime, hreadyout, hresp, hrdata);
    end
  end

  // one-cycle read from the address phase at the next rising edge of hclk
  task automatic read_start(input logic [11:0] address);
    @(posedge hclk);
    bus_read = 1'b1;
    bus_address = address;
    @(posedge hclk);
    bus_read = 1'b0;
    bus_address = 'x;
  endtask

  initial begin
    // every reset low from power-up, with the event port's ready unknown
    repeat (24) @(posedge hclk);
    core_hold = 1'b0;
    m2s_hold = 1'b0;
    s2m_hold = 1'b0;
    ahb_hold = 1'b0;
    want_ready = 1'b1;
    repeat (200) @(posedge core_clk);

    // core reset alone
    core_hold = 1'b1;
    repeat (20) @(posedge core_clk);
    core_hold = 1'b0;
    repeat (200) @(posedge core_clk);

    // each forwarded reset alone
    m2s_hold = 1'b1;
    repeat (20) @(posedge fclk_m2s);
    m2s_hold = 1'b0;
    repeat (100) @(posedge core_clk);
    s2m_hold = 1'b1;
    repeat (20) @(posedge fclk_s2m);
    s2m_hold = 1'b0;
    repeat (100) @(posedge core_clk);

    // hresetn alone, asserted in the first wait state of a CONTROL read
    read_start(12'h100);
    ahb_hold = 1'b1;
    @(negedge hclk);
    if (hreadyout !== 1'b0) $error("the CONTROL read had no wait state at %0.1f ns", $realtime);
    #0.5;
    if (hreadyout !== 1'b1) $error("hresetn: hreadyout %b 0.5 ns after hresetn fell in a wait state, expected 1", hreadyout);
    repeat (16) @(posedge hclk);
    ahb_hold = 1'b0;

    // the ID read in the first cycle after the release is accepted
    @(posedge hclk);
    bus_read = 1'b1;
    bus_address = 12'h000;
    @(posedge hclk);
    bus_read = 1'b0;
    bus_address = 'x;
    @(negedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h52524331)
      $error("ID read after hresetn: hreadyout %b hresp %b hrdata %h", hreadyout, hresp, hrdata);
    repeat (200) @(posedge core_clk);

    $display("four-state reset check: %0d core cycles with known controls, %0d core and %0d hclk cycles at reset values",
             known_cycles, core_reset_cycles, ahb_reset_cycles);
    $finish;
  end

endmodule
