`timescale 1ns/1ps

module rrc_reset_tb;

  logic core_clk = 1'b0;
  logic fclk_m2s = 1'b0;
  logic fclk_s2m = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic m2s_rst_n = 1'b0;
  logic s2m_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic evt_ready;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  logic hsel = 1'b0;
  logic hwrite = 1'b0;
  logic hready = 1'b1;
  logic [1:0] htrans = 2'b00;
  logic [2:0] hsize = 3'b010;
  logic [11:0] haddr;
  logic [31:0] hwdata;
  logic evt_valid;
  logic [63:0] evt_data;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic [15:0] scan_out;
  logic [33:0] lane_unknown = 'x;
  int checked_cycles = 0;

  always #0.5 core_clk = ~core_clk;
  always #0.5 fclk_m2s = ~fclk_m2s;
  always #0.5 fclk_s2m = ~fclk_s2m;
  always #2.0 hclk = ~hclk;

  // data inputs stay unknown: only the controls must settle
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

  task automatic expect_known(string phase);
    if ($isunknown(evt_valid))
      $error("evt_valid unknown %s at %0t", phase, $time);
    if ($isunknown(hreadyout))
      $error("hreadyout unknown %s at %0t", phase, $time);
    if ($isunknown(hresp))
      $error("hresp unknown %s at %0t", phase, $time);
    if ($isunknown(scan_out))
      $error("scan_out unknown %s at %0t", phase, $time);
  endtask

  initial begin
    evt_ready = 1'bx;
    repeat (100) @(posedge hclk);
    evt_ready = 1'b1;
    core_rst_n = 1'b1;
    m2s_rst_n = 1'b1;
    s2m_rst_n = 1'b1;
    @(posedge hclk);
    hresetn = 1'b1;
    repeat (2000) begin
      @(negedge core_clk);
      expect_known("after reset");
      checked_cycles++;
    end
    $display("four-state reset check: %0d core cycles with known controls", checked_cycles);
    $finish;
  end

  // checks during reset, once 100 core cycles have passed
  initial begin
    repeat (100) @(posedge core_clk);
    while (!core_rst_n) begin
      @(negedge core_clk);
      expect_known("in reset");
    end
  end

endmodule
