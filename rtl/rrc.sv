module rrc
  import rrc_pkg::*;
(
  input  logic fclk_m2s,
  input  logic m2s_rst_n,
  input  logic m2s_valid,
  input  logic [33:0] m2s_lane0,
  input  logic [33:0] m2s_lane1,
  input  logic [33:0] m2s_lane2,
  input  logic [33:0] m2s_lane3,
  input  logic fclk_s2m,
  input  logic s2m_rst_n,
  input  logic s2m_valid,
  input  logic [33:0] s2m_lane0,
  input  logic [33:0] s2m_lane1,
  input  logic [33:0] s2m_lane2,
  input  logic [33:0] s2m_lane3,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic hclk,
  input  logic hresetn,
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic [31:0] hrdata,
  output logic hresp,
  output logic evt_valid,
  output logic [63:0] evt_data,
  input  logic evt_ready,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic core_rst;

  // core reset registered once, so that its 450 ps input budget ends at one flop and not at the tables
  always_ff @(posedge core_clk) begin
    core_rst <= !core_rst_n;
  end

  // chains are stitched after placement
  assign scan_out = '0;

  // m2s capture and crossing
  logic m2s_beat_valid;
  logic [135:0] m2s_beat_data;
  logic [1:0] m2s_beat_idle_code;
  logic m2s_read_valid;
  logic [135:0] m2s_read_data;
  logic [1:0] m2s_read_idle_code;
  logic m2s_read_lost_mark;
  logic m2s_read_reset;

  rrc_capture u_capture_m2s (
    .clk(fclk_m2s),
    .rst_n(m2s_rst_n),
    .test_enable(scan_en),
    .valid(m2s_valid),
    .lane0(m2s_lane0),
    .lane1(m2s_lane1),
    .lane2(m2s_lane2),
    .lane3(m2s_lane3),
    .beat_valid(m2s_beat_valid),
    .beat_data(m2s_beat_data),
    .beat_idle_code(m2s_beat_idle_code)
  );

  rrc_async_fifo u_fifo_m2s (
    .write_clk(fclk_m2s),
    .write_rst_n(m2s_rst_n),
    .test_enable(scan_en),
    .beat_valid(m2s_beat_valid),
    .beat_data(m2s_beat_data),
    .beat_idle_code(m2s_beat_idle_code),
    .read_clk(core_clk),
    .core_rst_n(core_rst_n),
    .read_valid(m2s_read_valid),
    .read_data(m2s_read_data),
    .read_idle_code(m2s_read_idle_code),
    .read_lost_mark(m2s_read_lost_mark),
    .read_reset(m2s_read_reset)
  );

  // s2m capture and crossing
  logic s2m_beat_valid;
  logic [135:0] s2m_beat_data;
  logic [1:0] s2m_beat_idle_code;
  logic s2m_read_valid;
  logic [135:0] s2m_read_data;
  logic [1:0] s2m_read_idle_code;
  logic s2m_read_lost_mark;
  logic s2m_read_reset;

  rrc_capture u_capture_s2m (
    .clk(fclk_s2m),
    .rst_n(s2m_rst_n),
    .test_enable(scan_en),
    .valid(s2m_valid),
    .lane0(s2m_lane0),
    .lane1(s2m_lane1),
    .lane2(s2m_lane2),
    .lane3(s2m_lane3),
    .beat_valid(s2m_beat_valid),
    .beat_data(s2m_beat_data),
    .beat_idle_code(s2m_beat_idle_code)
  );

  rrc_async_fifo u_fifo_s2m (
    .write_clk(fclk_s2m),
    .write_rst_n(s2m_rst_n),
    .test_enable(scan_en),
    .beat_valid(s2m_beat_valid),
    .beat_data(s2m_beat_data),
    .beat_idle_code(s2m_beat_idle_code),
    .read_clk(core_clk),
    .core_rst_n(core_rst_n),
    .read_valid(s2m_read_valid),
    .read_data(s2m_read_data),
    .read_idle_code(s2m_read_idle_code),
    .read_lost_mark(s2m_read_lost_mark),
    .read_reset(s2m_read_reset)
  );

  // parsers
  logic [31:0] timestamp;
  release_t m2s_release;
  release_t s2m_release;
  logic s2m_content_lost;
  logic m2s_content_lost;
  event_t m2s_parser_event;
  event_t s2m_parser_event;
  logic m2s_parser_event_valid;
  logic s2m_parser_event_valid;
  logic [NUM_COUNTERS-1:0][2:0] m2s_parser_count_add;
  logic [NUM_COUNTERS-1:0][2:0] s2m_parser_count_add;

  rrc_flit_parser #(.S2M(0)) u_parser_m2s (
    .clk(core_clk),
    .rst(m2s_read_reset),
    .test_enable(scan_en),
    .timestamp(timestamp),
    .read_valid(m2s_read_valid),
    .read_data(m2s_read_data),
    .read_idle_code(m2s_read_idle_code),
    .read_lost_mark(m2s_read_lost_mark),
    .release_out(m2s_release),
    .content_lost(m2s_content_lost),
    .event_out(m2s_parser_event),
    .event_valid(m2s_parser_event_valid),
    .count_add(m2s_parser_count_add)
  );

  rrc_flit_parser #(.S2M(1)) u_parser_s2m (
    .clk(core_clk),
    .rst(s2m_read_reset),
    .test_enable(scan_en),
    .timestamp(timestamp),
    .read_valid(s2m_read_valid),
    .read_data(s2m_read_data),
    .read_idle_code(s2m_read_idle_code),
    .read_lost_mark(s2m_read_lost_mark),
    .release_out(s2m_release),
    .content_lost(s2m_content_lost),
    .event_out(s2m_parser_event),
    .event_valid(s2m_parser_event_valid),
    .count_add(s2m_parser_count_add)
  );

  // tracker
  logic [15:0] read_timeout;
  logic [15:0] write_timeout;
  event_t m2s_side_event;
  event_t s2m_side_event;
  logic m2s_side_event_valid;
  logic s2m_side_event_valid;
  logic [NUM_COUNTERS-1:0][2:0] tracker_count_add;

  rrc_tracker u_tracker (
    .clk(core_clk),
    .rst(core_rst),
    .test_enable(scan_en),
    .read_timeout(read_timeout),
    .write_timeout(write_timeout),
    .m2s_release(m2s_release),
    .s2m_release(s2m_release),
    .m2s_content_lost(m2s_content_lost),
    .m2s_parser_reset(m2s_read_reset),
    .s2m_content_lost(s2m_content_lost),
    .m2s_side_event(m2s_side_event),
    .m2s_side_event_valid(m2s_side_event_valid),
    .s2m_side_event(s2m_side_event),
    .s2m_side_event_valid(s2m_side_event_valid),
    .count_add(tracker_count_add)
  );

  // events, counters and log
  event_t event_in [4];
  logic event_valid [4];
  logic [NUM_COUNTERS-1:0][2:0] count_add;
  logic counter_clear;
  logic event_enable;
  logic log_enable;
  logic log_hold;
  logic log_write;
  logic [255:0] log_record;
  logic [NUM_COUNTERS-1:0][31:0] counters;
  logic log_read_request;
  logic [5:0] log_read_index;
  logic log_read_done;
  logic [255:0] log_data;
  logic [5:0] log_next;
  logic log_wrapped;

  assign event_in[0] = m2s_parser_event;
  assign event_in[1] = s2m_parser_event;
  assign event_in[2] = m2s_side_event;
  assign event_in[3] = s2m_side_event;
  assign event_valid[0] = m2s_parser_event_valid;
  assign event_valid[1] = s2m_parser_event_valid;
  assign event_valid[2] = m2s_side_event_valid;
  assign event_valid[3] = s2m_side_event_valid;
  assign count_add = m2s_parser_count_add | s2m_parser_count_add | tracker_count_add;

  rrc_event_unit u_event_unit (
    .clk(core_clk),
    .rst(core_rst),
    .test_enable(scan_en),
    .event_in(event_in),
    .event_valid(event_valid),
    .count_add(count_add),
    .counter_clear(counter_clear),
    .event_enable(event_enable),
    .log_enable(log_enable),
    .log_hold(log_hold),
    .timestamp(timestamp),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .evt_ready(evt_ready),
    .log_write(log_write),
    .log_record(log_record),
    .counters(counters)
  );

  rrc_log u_log (
    .clk(core_clk),
    .rst(core_rst),
    .test_enable(scan_en),
    .log_write(log_write),
    .log_record(log_record),
    .read_request(log_read_request),
    .read_index(log_read_index),
    .read_hold(log_hold),
    .read_done(log_read_done),
    .read_data(log_data),
    .next(log_next),
    .wrapped(log_wrapped)
  );

  // registers
  logic bridge_launch;
  logic [7:0] bridge_address;
  logic bridge_write;
  logic [31:0] bridge_data;
  logic bridge_abort;
  logic bridge_ready;
  logic bridge_done;
  logic [31:0] bridge_read_data;

  // hreadyout is high from the assertion of hresetn itself, which AHB-Lite allows at any
  // time, while the slave's register and its accept term take the reset at the next edge
  logic ahb_ready;

  assign hreadyout = ahb_ready | !hresetn;

  rrc_ahb_regs u_ahb_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .test_enable(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(ahb_ready),
    .hrdata(hrdata),
    .hresp(hresp),
    .core_rst_n(core_rst_n),
    .bridge_launch(bridge_launch),
    .bridge_address(bridge_address),
    .bridge_write(bridge_write),
    .bridge_data(bridge_data),
    .bridge_abort(bridge_abort),
    .bridge_ready(bridge_ready),
    .bridge_done(bridge_done),
    .bridge_read_data(bridge_read_data)
  );

  rrc_reg_bridge u_reg_bridge (
    .hclk(hclk),
    .hresetn(hresetn),
    .test_enable(scan_en),
    .launch(bridge_launch),
    .launch_address(bridge_address),
    .launch_write(bridge_write),
    .launch_data(bridge_data),
    .abort(bridge_abort),
    .launch_ready(bridge_ready),
    .done(bridge_done),
    .done_data(bridge_read_data),
    .clk(core_clk),
    .rst(core_rst),
    .event_enable(event_enable),
    .log_enable(log_enable),
    .read_timeout(read_timeout),
    .write_timeout(write_timeout),
    .counter_clear(counter_clear),
    .log_read_request(log_read_request),
    .log_read_index(log_read_index),
    .log_read_done(log_read_done),
    .log_data(log_data),
    .log_next(log_next),
    .log_wrapped(log_wrapped),
    .counters(counters)
  );

endmodule
