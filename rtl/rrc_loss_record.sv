module rrc_loss_record (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic drain_step,
  input  logic content_lost,
  input  logic first_valid,
  input  logic [4:0] first_group,
  input  logic second_valid,
  input  logic [4:0] second_group,
  input  logic [4:0] query_group,
  input  logic [15:0] query_stamp,
  output logic query_after,
  output logic [15:0] stamp,
  output logic stamp_step
);

  // A record is dropped once its age in steps of 64 reaches this, between 0x7f41 and 0x7fe1 steps with the
  // sweep, before its distance can pass 2^15 and alias.
  localparam logic [9:0] RETIRE_AGE = 10'h1fe;

  logic gated_clk;
  logic unit_enable;

  logic [31:0] group_valid;
  logic [31:0][15:0] group_stamp;
  logic global_valid;
  logic [15:0] global_stamp;

  logic [31:0] group_write;
  logic [5:0] retire_index;
  logic [9:0] retire_stamp;
  logic retire_live;
  logic [9:0] retire_age;
  logic retire_due;
  logic retire_flag;
  logic [5:0] retire_target;
  logic [32:0] written;
  logic retire_now;


  // unit clock gate
  assign unit_enable = rst || stamp_step;

  rrc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // the stamp steps once in every cycle with a drain or a loss, and all of them take the value from before
  // the step. An insert stamped later therefore sees each of them as before it.
  assign stamp_step = drain_step || content_lost || first_valid || second_valid;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stamp <= '0;
    end else if (stamp_step) begin
      stamp <= stamp + 16'd1;
    end
  end

  // updates
  always_comb begin
    for (int g = 0; g < 32; g++) begin
      group_write[g] = (first_valid && first_group == 5'(g)) || (second_valid && second_group == 5'(g));
    end
  end

  // retirement, one record per step, the global record last. A record found old at one step is dropped at
  // the next, unless it is written at either of them. Every write is itself a step, and the writes of the
  // first step are kept aside to veto the drop.
  logic retire_written;

  always_comb begin
    if (retire_index[5]) begin
      retire_stamp = global_stamp[15:6];
      retire_live = global_valid;
    end else begin
      retire_stamp = group_stamp[retire_index[4:0]][15:6];
      retire_live = group_valid[retire_index[4:0]];
    end
    retire_age = stamp[15:6] - retire_stamp;
    retire_due = retire_live && retire_age >= RETIRE_AGE;
    retire_written = retire_target[5] ? written[32] : written[retire_target[4:0]];
    retire_now = stamp_step && retire_flag && !retire_written;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      retire_index <= '0;
      retire_flag <= 1'b0;
      retire_target <= '0;
      written <= '0;
    end else if (stamp_step) begin
      retire_index <= retire_index[5] ? '0 : retire_index + 6'd1;
      retire_flag <= retire_due;
      retire_target <= retire_index;
      written <= {content_lost, group_write};
    end
  end

  for (genvar g = 0; g < 32; g++) begin : g_group
    always_ff @(posedge gated_clk) begin
      if (rst) begin
        group_valid[g] <= 1'b0;
        group_stamp[g] <= '0;
      end else if (group_write[g]) begin
        group_valid[g] <= 1'b1;
        group_stamp[g] <= stamp;
      end else if (retire_now && retire_target == 6'(g)) begin
        group_valid[g] <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      global_valid <= 1'b0;
      global_stamp <= '0;
    end else if (content_lost) begin
      global_valid <= 1'b1;
      global_stamp <= stamp;
    end else if (retire_now && retire_target[5]) begin
      global_valid <= 1'b0;
    end
  end

  // a loss at or after the insert stamp
  assign query_after = (group_valid[query_group] && 16'(group_stamp[query_group] - query_stamp) < 16'h8000) || (global_valid && 16'(global_stamp - query_stamp) < 16'h8000);

endmodule
