kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_64x256 = 1.5

[timing]
max_delay_ns = 1.0

# clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# forwarded clocks at the fastest rate that the interface allows, 2% above core_clk
[[timing.clock]]
name = ["fclk_m2s", "fclk_s2m"]
modes = ["func"]
period_ns = 0.98
uncertainty_ns = [0.008, 0.030]

# forwarded buses
[[timing.port]]
name = ["m2s_*", "s2m_*"]
modes = ["func"]
input_ns = [0.150, 0.450]
against = "pin"

# event stream and core reset
[[timing.port]]
name = ["evt_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.400]

# ahb-lite
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# throughput of the sustained workload
[[goal]]
figure = "bench_flits_per_kcycle"
min = 495

# outline fixed at RTL freeze: 53% starting utilization on a 2:1 die of 137.268 x 273.240 um
[[goal]]
figure = "die_area_um2"
max = 37508
