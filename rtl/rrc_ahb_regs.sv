module rrc_ahb_regs (
  input  logic hclk,
  input  logic hresetn,
  input  logic test_enable,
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
  input  logic core_rst_n,
  output logic bridge_launch,
  output logic [7:0] bridge_address,
  output logic bridge_write,
  output logic [31:0] bridge_data,
  output logic bridge_abort,
  input  logic bridge_ready,
  input  logic bridge_done,
  input  logic [31:0] bridge_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h52524331;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_ERROR,
    PHASE_BRIDGE
  } phase_t;

  logic reset;
  logic core_ready;
  phase_t phase;
  phase_t phase_next;
  logic scratch_write;
  logic [31:0] scratch;
  logic [7:0] pending_address;
  logic pending_write;
  logic launched;

  assign reset = !hresetn;

  // core reset as seen from hclk
  rrc_sync u_sync_core_ready (
    .clk(hclk),
    .d(core_rst_n),
    .q(core_ready)
  );

  // unit clock gate
  logic ahb_clock_enable;
  logic ahb_clk;

  assign ahb_clock_enable = reset | (hsel & htrans[1]) | (phase != PHASE_IDLE) | hresp | scratch_write;

  rrc_clock_gate u_clock_gate (
    .clk(hclk),
    .enable(ahb_clock_enable),
    .test_enable(test_enable),
    .gated_clk(ahb_clk)
  );

  // address phase decode
  logic accept;
  logic [7:0] word;
  logic in_range;
  logic local_hit;
  logic core_hit;
  logic legal;
  logic reject;
  logic start_error;
  logic start_local;
  logic start_bridge;

  assign accept = hsel & htrans[1] & hready & hreadyout;
  assign word = haddr[9:2];
  assign in_range = haddr[11:10] == 2'b00;
  assign local_hit = in_range & (word < 8'h03);
  assign core_hit = in_range & (word inside {[8'h40:8'h45], [8'h48:8'h4f], [8'h80:8'h97]});
  assign legal = (hsize == 3'b010) & (haddr[1:0] == 2'b00) & (local_hit | core_hit);
  assign reject = !legal | (core_hit & !core_ready);
  assign start_error = accept & reject;
  assign start_local = accept & !reject & local_hit;
  assign start_bridge = accept & !reject & core_hit;

  // core register access through the bridge
  // a read starts in its address phase, a write one cycle later when hwdata is valid
  logic waiting;
  logic launch_now;
  logic launch_later;
  logic finish;

  assign waiting = phase == PHASE_BRIDGE;
  assign launch_now = start_bridge & !hwrite & bridge_ready;
  assign launch_later = waiting & !launched & core_ready & bridge_ready;
  assign finish = waiting & launched & core_ready & bridge_done;

  assign bridge_launch = launch_now | launch_later;
  assign bridge_address = waiting ? pending_address : word;
  assign bridge_write = waiting ? pending_write : hwrite;
  assign bridge_data = hwdata;
  assign bridge_abort = waiting & !core_ready;

  always_ff @(posedge ahb_clk) begin
    if (reset) begin
      pending_address <= '0;
      pending_write <= 1'b0;
    end else if (start_bridge) begin
      pending_address <= word;
      pending_write <= hwrite;
    end
  end

  always_ff @(posedge ahb_clk) begin
    if (reset) begin
      launched <= 1'b0;
    end else if (start_bridge) begin
      launched <= launch_now;
    end else if (launch_later) begin
      launched <= 1'b1;
    end
  end

  // data phase
  always_comb begin
    if (start_error) begin
      phase_next = PHASE_ERROR;
    end else if (start_bridge) begin
      phase_next = PHASE_BRIDGE;
    end else if (phase == PHASE_ERROR) begin
      phase_next = PHASE_IDLE;
    end else if (bridge_abort) begin
      phase_next = PHASE_ERROR;
    end else if (finish) begin
      phase_next = PHASE_IDLE;
    end else begin
      phase_next = phase;
    end
  end

  always_ff @(posedge ahb_clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
    end else begin
      phase <= phase_next;
    end
  end

  always_ff @(posedge ahb_clk) begin
    if (reset) begin
      hreadyout <= 1'b1;
    end else begin
      hreadyout <= phase_next == PHASE_IDLE;
    end
  end

  always_ff @(posedge ahb_clk) begin
    if (reset) begin
      hresp <= 1'b0;
    end else begin
      hresp <= (phase_next == PHASE_ERROR) | (phase == PHASE_ERROR);
    end
  end

  // local registers
  // a read of SCRATCH right behind a write to it takes the write data
  logic [31:0] local_value;

  always_comb begin
    case (word[1:0])
      2'd0: local_value = ID_VALUE;
      2'd1: local_value = {31'd0, core_ready};
      2'd2: local_value = scratch_write ? hwdata : scratch;
      default: local_value = '0;
    endcase
  end

  always_ff @(posedge ahb_clk) begin
    if (reset) begin
      scratch_write <= 1'b0;
    end else begin
      scratch_write <= start_local & hwrite & (word[1:0] == 2'd2);
    end
  end

  always_ff @(posedge ahb_clk) begin
    if (reset) begin
      scratch <= '0;
    end else if (scratch_write) begin
      scratch <= hwdata;
    end
  end

  always_ff @(posedge ahb_clk) begin
    if (reset) begin
      hrdata <= '0;
    end else if (start_local & !hwrite) begin
      hrdata <= local_value;
    end else if (finish & !pending_write) begin
      hrdata <= bridge_read_data;
    end
  end

endmodule
