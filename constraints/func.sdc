# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
# the forwarded clocks may run up to 2% faster than core_clk, so they are timed at that rate
create_clock -name fclk_m2s -period 980 [get_ports fclk_m2s]
create_clock -name fclk_s2m -period 980 [get_ports fclk_s2m]
create_clock -name hclk -period 4000 [get_ports hclk]

# functional mode
# scan_en is held low by case analysis because the block only shifts with it high
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# at_mean_arrival of the sign-off command gives the mean clock arrival at the registers, which the other budgets count from
source /opt/signoff/sdc.tcl

# forwarded buses
# the phy launches on the rising edge of the forwarded clock, and these delays count from that edge at the clock pin
set_input_delay -clock fclk_m2s -min 150 [get_ports {m2s_*}]
set_input_delay -clock fclk_m2s -max 450 [get_ports {m2s_*}]
set_input_delay -clock fclk_s2m -min 150 [get_ports {s2m_*}]
set_input_delay -clock fclk_s2m -max 450 [get_ports {s2m_*}]

# ahb-lite
set ahb_clock [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$ahb_clock -min 0 $ahb_inputs
set_input_delay {*}$ahb_clock -max 1800 $ahb_inputs
set_output_delay {*}$ahb_clock -min 0 $ahb_outputs
set_output_delay {*}$ahb_clock -max 1800 $ahb_outputs

# event stream and core reset
set core_clock [at_mean_arrival core_clk]
set_input_delay {*}$core_clock -min 0 [get_ports {evt_ready core_rst_n}]
set_input_delay {*}$core_clock -max 450 [get_ports {evt_ready core_rst_n}]
set_output_delay {*}$core_clock -min 0 [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$core_clock -max 400 [get_ports {evt_valid evt_data[*]}]

# scan ports
# the chains are stitched after placement, and until then scan_in reads nothing and scan_out is tied low
if {[llength [get_fanout -from [get_ports {scan_in[*]}] -endpoints_only -flat]]} {
  # scan_in reaches only scan inputs, which are deselected while scan_en is low, so it is bounded as an asynchronous input
  set_max_delay -ignore_clock_latency 1000 -from [get_ports {scan_in[*]}]
  # scan_out shows the last flop of each chain, which nothing outside reads in this mode, so it is only bounded
  set_max_delay -ignore_clock_latency 1000 -to [get_ports {scan_out[*]}]
}
