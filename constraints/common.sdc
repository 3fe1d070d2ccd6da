# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the sram macros have a typical view only, so they are derated twice as far
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# crossings
# every crossing is bounded from the launching clock pin to its first synchronizer stage or qualified register,
# and hold across it is not checked because a synchronizer or a held bundle resolves it

# m2s fifo
# the write pointer is gray coded and synchronized into core_clk, and 400 ps plus the launch skew keeps its bits within 500 ps
set_max_delay -ignore_clock_latency 400 -from [get_clocks fclk_m2s] -to [get_pins {u_fifo_m2s.u_sync_write_pointer.stage1*/D}]
set_false_path -hold -from [get_clocks fclk_m2s] -to [get_pins {u_fifo_m2s.u_sync_write_pointer.stage1*/D}]
# the read pointer is gray coded and synchronized into fclk_m2s, with the same 400 ps as the write pointer
set_max_delay -ignore_clock_latency 400 -from [get_clocks core_clk] -to [get_pins {u_fifo_m2s.u_sync_read_pointer.stage1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_fifo_m2s.u_sync_read_pointer.stage1*/D}]
# an entry is read two core cycles after the first stage takes the new write pointer at the earliest, and one period bounds it
set_max_delay -ignore_clock_latency 1000 -from [get_cells {u_fifo_m2s.g_entry*.data* u_fifo_m2s.g_entry*.code* u_fifo_m2s.g_entry*.lost*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_fifo_m2s.g_entry*.data* u_fifo_m2s.g_entry*.code* u_fifo_m2s.g_entry*.lost*}] -to [get_clocks core_clk]
# core_rst_n resets the write side through a two-flop synchronizer in fclk_m2s
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n] -to [get_pins {u_fifo_m2s.u_sync_core_reset.stage1*/D}]
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins {u_fifo_m2s.u_sync_core_reset.stage1*/D}]
# m2s_rst_n resets the read side and the parser through a two-flop synchronizer in core_clk
set_max_delay -ignore_clock_latency 1000 -from [get_ports m2s_rst_n] -to [get_pins {u_fifo_m2s.u_sync_write_reset.stage1*/D}]
set_false_path -hold -from [get_ports m2s_rst_n] -to [get_pins {u_fifo_m2s.u_sync_write_reset.stage1*/D}]

# s2m fifo
# the write pointer is gray coded and synchronized into core_clk, and 400 ps plus the launch skew keeps its bits within 500 ps
set_max_delay -ignore_clock_latency 400 -from [get_clocks fclk_s2m] -to [get_pins {u_fifo_s2m.u_sync_write_pointer.stage1*/D}]
set_false_path -hold -from [get_clocks fclk_s2m] -to [get_pins {u_fifo_s2m.u_sync_write_pointer.stage1*/D}]
# the read pointer is gray coded and synchronized into fclk_s2m, with the same 400 ps as the write pointer
set_max_delay -ignore_clock_latency 400 -from [get_clocks core_clk] -to [get_pins {u_fifo_s2m.u_sync_read_pointer.stage1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_fifo_s2m.u_sync_read_pointer.stage1*/D}]
# an entry is read two core cycles after the first stage takes the new write pointer at the earliest, and one period bounds it
set_max_delay -ignore_clock_latency 1000 -from [get_cells {u_fifo_s2m.g_entry*.data* u_fifo_s2m.g_entry*.code* u_fifo_s2m.g_entry*.lost*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_fifo_s2m.g_entry*.data* u_fifo_s2m.g_entry*.code* u_fifo_s2m.g_entry*.lost*}] -to [get_clocks core_clk]
# core_rst_n resets the write side through a two-flop synchronizer in fclk_s2m
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n] -to [get_pins {u_fifo_s2m.u_sync_core_reset.stage1*/D}]
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins {u_fifo_s2m.u_sync_core_reset.stage1*/D}]
# s2m_rst_n resets the read side and the parser through a two-flop synchronizer in core_clk
set_max_delay -ignore_clock_latency 1000 -from [get_ports s2m_rst_n] -to [get_pins {u_fifo_s2m.u_sync_write_reset.stage1*/D}]
set_false_path -hold -from [get_ports s2m_rst_n] -to [get_pins {u_fifo_s2m.u_sync_write_reset.stage1*/D}]

# register bridge and ahb status
# the request rises and falls in hclk and is synchronized into core_clk
set_max_delay -ignore_clock_latency 1000 -from [get_clocks hclk] -to [get_pins {u_reg_bridge.u_sync_request.stage1*/D}]
set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_reg_bridge.u_sync_request.stage1*/D}]
# the acknowledge rises and falls in core_clk and is synchronized into hclk
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_pins {u_reg_bridge.u_sync_acknowledge.stage1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_reg_bridge.u_sync_acknowledge.stage1*/D}]
# the request bundle is held while the request is high and taken only after the synchronized request rises
set_max_delay -ignore_clock_latency 1000 -from [get_cells {u_reg_bridge.request_address* u_reg_bridge.request_write* u_reg_bridge.request_data*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_reg_bridge.request_address* u_reg_bridge.request_write* u_reg_bridge.request_data*}] -to [get_clocks core_clk]
# the read data is held while the acknowledge is high and taken only after the synchronized acknowledge rises
set_max_delay -ignore_clock_latency 1000 -from [get_cells {u_reg_bridge.acknowledge_data*}] -to [get_clocks hclk]
set_false_path -hold -from [get_cells {u_reg_bridge.acknowledge_data*}] -to [get_clocks hclk]
# core_rst_n reaches STATUS.CORE_READY through a two-flop synchronizer in hclk
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n] -to [get_pins {u_ahb_regs.u_sync_core_ready.stage1*/D}]
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins {u_ahb_regs.u_sync_core_ready.stage1*/D}]
