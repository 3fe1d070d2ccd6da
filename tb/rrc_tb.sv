`timescale 1ns/1ps

module rrc_tb;
  import rrc_tb_pkg::*;

  // clocks
  real core_period = 1.0;
  real fclk_period [2];
  real hclk_period = 4.0;
  logic core_clk = 1'b0;
  logic fclk_m2s = 1'b0;
  logic fclk_s2m = 1'b0;
  logic hclk = 1'b0;

  initial begin
    #0.100;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.370;
    forever #(fclk_period[0] / 2.0) fclk_m2s = ~fclk_m2s;
  end

  initial begin
    #0.730;
    forever #(fclk_period[1] / 2.0) fclk_s2m = ~fclk_s2m;
  end

  initial begin
    #1.210;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // design ports
  logic core_rst_n = 1'b0;
  logic m2s_rst_n = 1'b0;
  logic s2m_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic m2s_valid = 1'b0;
  logic [135:0] m2s_beat = '0;
  logic s2m_valid = 1'b0;
  logic [135:0] s2m_beat = '0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = '0;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic evt_valid;
  logic [63:0] evt_data;
  logic evt_ready = 1'b1;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // one slave on the bus
  assign hready = hreadyout;

  rrc dut (
    .fclk_m2s(fclk_m2s),
    .m2s_rst_n(m2s_rst_n),
    .m2s_valid(m2s_valid),
    .m2s_lane0(m2s_beat[33:0]),
    .m2s_lane1(m2s_beat[67:34]),
    .m2s_lane2(m2s_beat[101:68]),
    .m2s_lane3(m2s_beat[135:102]),
    .fclk_s2m(fclk_s2m),
    .s2m_rst_n(s2m_rst_n),
    .s2m_valid(s2m_valid),
    .s2m_lane0(s2m_beat[33:0]),
    .s2m_lane1(s2m_beat[67:34]),
    .s2m_lane2(s2m_beat[101:68]),
    .s2m_lane3(s2m_beat[135:102]),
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

  // run state
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int unsigned rng_state = 32'h1234_5678;
  real watchdog_ns = 200000.0;

  // cycle n is the one after core edge n; cycle 0 follows the first edge that samples core_rst_n high
  int core_edges = 0;
  int release_edge = 0;

  always @(posedge core_clk) core_edges <= core_edges + 1;

  function automatic real time_ns();
    return $realtime;
  endfunction

  // forwarded buses
  localparam int M2S = 0;
  localparam int S2M = 1;
  localparam int MODE_STOP = 0;
  localparam int MODE_STREAM = 1;

  typedef struct {
    logic valid;
    logic [135:0] data;
    int flit;
    logic last;
    int index;
    int at_edge;
  } beat_entry_t;

  beat_entry_t beat_queue [2][$];
  int drive_mode [2] = '{MODE_STOP, MODE_STOP};
  bit duty [2] = '{1'b0, 1'b0};
  int duty_count [2] = '{0, 0};
  bit noise_when_invalid = 1'b0;
  int flit_serial [2] = '{0, 0};
  int flits_sent [2] = '{0, 0};
  int flits_base [2] = '{0, 0};
  int first_pin_edge [2] = '{-1, -1};
  real first_pin_ns [2] = '{0.0, 0.0};
  int flit_pin_edge [2][int];
  bit flit_cut [2][int];
  bit current_flit_cut [2] = '{1'b0, 1'b0};
  bit record_beats [2] = '{1'b0, 1'b0};
  logic [135:0] recorded [2][$];
  bit stop_request = 1'b0;
  logic drive_valid [2] = '{1'b0, 1'b0};
  logic [135:0] drive_data [2] = '{136'h0, 136'h0};
  slot_t slot_stream [2][$];

  // forwarded resets, asserted and released by the driver at chosen beats of the stream
  int reset_assert_at [2] = '{-1, -1};
  int reset_release_at [2] = '{-1, -1};
  int reset_hold [2] = '{20, 20};
  int reset_low_count [2] = '{0, 0};
  bit link_hold [2] = '{1'b1, 1'b1};
  bit link_reset_low [2] = '{1'b0, 1'b0};
  int reset_assert_edge [2] = '{-1, -1};
  bit core_was_low [2] = '{1'b0, 1'b0};

  // Every design input changes at the falling edge of its clock and is written only by these
  // module processes. The class methods set the wanted values, because logic in the design
  // is not woken by writes made from a class method.
  always @(negedge fclk_m2s) begin
    bench::next_beat(M2S);
    m2s_valid <= drive_valid[M2S];
    m2s_beat <= drive_data[M2S];
    m2s_rst_n <= !(link_hold[M2S] || link_reset_low[M2S]);
  end

  always @(negedge fclk_s2m) begin
    bench::next_beat(S2M);
    s2m_valid <= drive_valid[S2M];
    s2m_beat <= drive_data[S2M];
    s2m_rst_n <= !(link_hold[S2M] || link_reset_low[S2M]);
  end

  logic want_core_rst_n = 1'b0;
  logic want_ready = 1'b1;
  bit ready_random = 1'b0;

  always @(negedge core_clk) begin
    if (!core_rst_n && want_core_rst_n) release_edge = core_edges + 1;
    core_rst_n <= want_core_rst_n;
    evt_ready <= ready_random ? bench::chance(45) : want_ready;
  end

  logic bus_hresetn = 1'b0;
  logic bus_hsel = 1'b0;
  logic [11:0] bus_haddr = '0;
  logic [1:0] bus_htrans = '0;
  logic bus_hwrite = 1'b0;
  logic [2:0] bus_hsize = '0;
  logic [31:0] bus_hwdata = '0;

  always @(negedge hclk) begin
    hresetn <= bus_hresetn;
    hsel <= bus_hsel;
    haddr <= bus_haddr;
    htrans <= bus_htrans;
    hwrite <= bus_hwrite;
    hsize <= bus_hsize;
    hwdata <= bus_hwdata;
  end

  // hresetn dropped between edges of hclk
  // The drop comes hresetn_drop_delay after the falling edge that follows a request made at a
  // rising edge. The AHB outputs of that moment are kept for the run to judge.
  bit hresetn_drop = 1'b0;
  real hresetn_drop_delay = 0.0;
  logic hreadyout_before_drop = 1'bx;
  logic hresp_before_drop = 1'bx;

  always @(negedge hclk) begin
    if (hresetn_drop) begin
      #(hresetn_drop_delay);
      hreadyout_before_drop = hreadyout;
      hresp_before_drop = hresp;
      bus_hresetn = 1'b0;
      hresetn = 1'b0;
      hresetn_drop = 1'b0;
    end
  end

  // event port
  typedef struct {
    logic [63:0] data;
    int port_edge;
    int ts_edge;
    bit matched;
    bit logged;
    logic [39:0] line;
    logic [31:0] received;
    logic [31:0] shadow;
    bit fields_known;
  } observed_t;

  typedef struct {
    logic [63:0] key;
    bit optional;
    int cause_edge;
    bit logged;
    logic [39:0] line;
    logic [31:0] received;
    logic [31:0] shadow;
    bit fields_known;
    bit matched;
    string label;
  } expect_t;

  observed_t port_events [$];
  expect_t expected [$];
  int checked_events = 0;
  bit monitor_on = 1'b0;
  bit stall_previous = 1'b0;
  logic [63:0] stall_data = '0;
  int busy_prefix [];
  int latency_max = 0;
  int latency_checked = 0;
  logic [15:0] watch_tag = 16'h0;
  bit watch_armed = 1'b0;
  int watch_edge = -1;
  real watch_ns = 0.0;
  int core_reset_edges = 0;

  initial begin
    busy_prefix = new[1 << 18];
    busy_prefix[0] = 0;
  end

  // A cycle is busy when evt_ready is low or an event leaves. An event may take nine cycles
  // from its timestamp plus the busy cycles in between.
  always @(posedge core_clk) begin
    int n;
    logic busy;
    n = core_edges;
    if (!core_rst_n) begin
      core_reset_edges++;
      if (core_reset_edges > 2) begin
        monitor_on = 1'b1;
        if (evt_valid !== 1'b0) bench::fail("evt_valid is not low during the core reset");
      end
      stall_previous = 1'b0;
    end else begin
      core_reset_edges = 0;
      if (monitor_on) begin
        if ($isunknown(evt_valid) || (evt_valid && $isunknown(evt_data))) bench::fail("event port unknown");
        if (stall_previous && !(evt_valid && evt_data == stall_data))
          bench::fail("an event changed or left the port while evt_ready was low");
        if (evt_valid && evt_ready) bench::record_event(n);
        stall_previous = evt_valid && !evt_ready;
        stall_data = evt_data;
      end
    end
    busy = core_rst_n && (!evt_ready || (evt_valid && evt_ready));
    if (n + 1 >= busy_prefix.size()) busy_prefix = new[busy_prefix.size() * 2](busy_prefix);
    busy_prefix[n + 1] = busy_prefix[n] + int'(busy);
  end

  // outputs in reset
  // hreadyout must be high from the assertion of hresetn itself, with no clock edge. It is checked
  // before the first hclk edge after power-up and 50 ps after every change of hresetn or
  // hreadyout, which lets a netlist's gates settle. Every other output is checked from the rising
  // edge that defines it on: the first with hresetn low, the second with core_rst_n low (the core
  // reset is registered once). Resets change at falling edges unless dropped between edges, so
  // the check at a falling edge sees what the last rising edge sampled.
  int hresetn_low_edges = 0;
  int core_rst_low_edges = 0;
  real hresetn_fall_ns = 0.0;

  always @(posedge hclk) hresetn_low_edges <= hresetn ? 0 : hresetn_low_edges + 1;
  always @(posedge core_clk) core_rst_low_edges <= core_rst_n ? 0 : core_rst_low_edges + 1;
  always @(negedge hresetn) hresetn_fall_ns = $realtime;

  initial begin
    #0.050;
    if (hclk !== 1'b0 || hresetn !== 1'b0) bench::fail("power-up: hresetn is not low before the first hclk edge");
    else if (hreadyout !== 1'b1)
      bench::fail($sformatf("AHB outputs at power-up: hreadyout %b with hresetn low before the first hclk edge, expected 1", hreadyout));
  end

  always @(hresetn or hreadyout) begin
    #0.050;
    if (hresetn === 1'b0 && hreadyout !== 1'b1)
      bench::fail($sformatf("AHB outputs in hresetn: hreadyout %b %0.3f ns after hresetn fell, expected 1 from the assertion",
                            hreadyout, $realtime - hresetn_fall_ns));
  end

  always @(negedge hclk) begin
    if (hresetn_low_edges >= 1 && (hresp !== 1'b0 || hrdata !== 32'h0))
      bench::fail($sformatf("AHB outputs in hresetn: hresp %b hrdata %h, expected 0 0", hresp, hrdata));
  end

  always @(negedge core_clk) begin
    if (core_rst_low_edges >= 2 && (evt_valid !== 1'b0 || evt_data !== 64'h0))
      bench::fail($sformatf("event port in core reset: evt_valid %b evt_data %h, expected 0 0", evt_valid, evt_data));
  end

  // ahb master, counters and log
  logic [31:0] ahb_rdata = '0;
  bit ahb_error = 1'b0;
  bit ahb_cut = 1'b0;
  int ahb_waits = 0;
  bit ahb_busy = 1'b0;
  logic [31:0] counter_base [NUM_COUNTERS];
  logic [31:0] counter_now [NUM_COUNTERS];
  logic [255:0] log_record;

  // traffic engine: the host issues MemRd and MemWr on M2S, the device answers on S2M
  // from its own memory, performing each write when it sends the NDR

  localparam int MSG_MEMRD = 1;
  localparam int MSG_MEMWR = 2;
  localparam int MSG_DRS = 3;
  localparam int MSG_NDR = 4;
  localparam int ST_DONE = 1;
  localparam int ST_UNSURE = 2;
  localparam int ST_LOST = 3;
  localparam int R_ISSUED = 0;
  localparam int R_AT_DEVICE = 1;
  localparam int R_RETURNING = 2;
  localparam int R_DONE = 3;
  localparam int R_ABANDONED = 4;
  localparam int W_ISSUED = 0;
  localparam int W_AT_DEVICE = 1;
  localparam int W_NDR_SENT = 2;
  localparam int W_DONE = 3;
  localparam int W_ABANDONED = 4;
  localparam int FOREVER = 32'h7fff_ffff;

  typedef struct {
    int kind;
    int dir;
    int item;
    int first_flit;
    int last_flit;
    int done_edge;
    int header_state;
    int state;
    bit unsure;
  } message_t;

  typedef struct {
    logic [15:0] tag;
    logic [39:0] line;
    int way_index;
    int state;
    int ready_edge;
    bit planted;
    bit silent;
    bit wrong;
  } read_t;

  typedef struct {
    logic [15:0] tag;
    logic [39:0] line;
    logic [31:0] data_seed;
    int state;
    int ready_edge;
    int previous;
    int issue_edge;
  } write_t;

  message_t msgs [$];
  read_t reads [$];
  write_t writes [$];
  int open_messages [2][$];
  int commit_queue [2][$];
  int device_reads [$];
  int device_writes [$];

  int open_message [2] = '{-1, -1};
  logic [511:0] open_payload [2];
  int open_remaining [2] = '{0, 0};

  // knobs
  bit engine_messages [2] = '{1'b0, 1'b0};
  int read_percent = 40;
  int write_percent = 10;
  int ndr_percent = 40;
  int max_outstanding = 768;
  int max_open_writes = 10;
  int open_writes = 0;
  int read_latency = 40;
  int read_latency_spread = 0;
  int write_latency = 40;
  int write_latency_spread = 60;
  int wrong_percent = 0;
  int line_uppers = 4;
  int line_sets = 256;
  int known_read_percent = 70;
  logic [31:0] line_upper [8];
  int write_pause_until = 0;
  int expiry_hold = 4000;

  // planted mismatch
  bit plant_request = 1'b0;
  logic [39:0] plant_line;
  int plant_read = -1;
  int plant_kind = 1;

  // device memory and what the block knows of each line
  logic [31:0] line_memory [logic [39:0]];
  int line_last_write [logic [39:0]];
  int line_open [logic [39:0]];
  int line_known [logic [39:0]];
  bit line_retired [logic [39:0]];
  logic [39:0] known_lines [$];
  int m2s_loss_edge = 0;

  // way and tag occupancy, kept longer than the block keeps it
  int way_owner [1024];
  int way_free_edge [1024];
  int tag_free_edge [65536];
  int outstanding = 0;
  logic [15:0] next_write_tag = 16'h0100;
  logic [31:0] next_seed = 32'h1000_0000;

  // what the block must have counted
  int tally_reads = 0;
  int tally_reads_unsure = 0;
  int tally_writes = 0;
  int tally_writes_unsure = 0;
  int tally_returns = 0;
  int tally_returns_unsure = 0;
  int tally_ndrs = 0;
  int tally_ndrs_unsure = 0;
  int tally_read_expiry = 0;
  int tally_read_expiry_unsure = 0;
  int tally_write_expiry = 0;
  int tally_write_expiry_unsure = 0;
  int tally_wrong = 0;
  int tally_planted = 0;

  initial begin
    for (int i = 0; i < 1024; i++) begin
      way_owner[i] = -1;
      way_free_edge[i] = 0;
    end
    for (int t = 0; t < 65536; t++) tag_free_edge[t] = 0;
  end

  always @(posedge core_clk) begin
    for (int dir = 0; dir < 2; dir++) begin
      while (commit_queue[dir].size() > 0 && msgs[commit_queue[dir][0]].done_edge + 16 <= core_edges) begin
        bench::commit(commit_queue[dir].pop_front());
      end
    end
  end

  // directed runs and cases
  logic [7:0] full_set = 8'h10;
  int full_high = 32;
  logic [191:0] case_words [0:2047];
  logic [31:0] manifest [0:3];
  logic [31:0] case_counters [NUM_COUNTERS];

  // the bench's procedures are class methods, so that the simulator builds one copy of each
  class bench;
    `include "rrc_tb_util.svh"
    `include "rrc_tb_links.svh"
    `include "rrc_tb_events.svh"
    `include "rrc_tb_ahb.svh"
    `include "rrc_tb_engine.svh"
    `include "rrc_tb_runs_traffic.svh"
    `include "rrc_tb_runs_control.svh"
    `include "rrc_tb_runs_pipeline.svh"
    `include "rrc_tb_runs_tracker.svh"
    `include "rrc_tb_runs_counts.svh"
  endclass

  initial begin
    #1;
    #(watchdog_ns);
    bench::fail("watchdog: the run did not finish");
    bench::finish_run();
  end

  initial begin
    real period;
    fclk_period[0] = 1.0;
    fclk_period[1] = 1.0;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
      fclk_period[0] = period;
      fclk_period[1] = period;
    end
    rng_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (rng_state == 0) rng_state = 1;
    void'(bench::rand32());
    bench::note($sformatf("test %s seed %0d core period %0.3f ns", test_name, seed, core_period));
    if (flit_crc(make_flit(s_empty(), s_empty(), s_empty(), s_empty())) != IDLE_FLIT_CRC)
      bench::fail("the bench's flit CRC does not give the idle flit's CRC");
    case (test_name)
      "workload": bench::run_workload();
      "idle": bench::run_idle();
      "saturation": bench::run_saturation();
      "errors": bench::run_errors();
      "races": bench::run_races();
      "resets": bench::run_resets();
      "hresetn": bench::run_hresetn();
      "offset": bench::run_offset();
      "registers": bench::run_registers();
      "backpressure": bench::run_backpressure();
      "cases": bench::run_cases();
      "ndr_count": bench::run_ndr_count();
      default: bench::fail($sformatf("unknown test %s", test_name));
    endcase
    bench::note($sformatf("%0d events checked for latency, the largest without stalls %0d cycles", latency_checked, latency_max));
    $display("FIGURE cycles %0d", core_edges);
    bench::finish_run();
  end

endmodule
