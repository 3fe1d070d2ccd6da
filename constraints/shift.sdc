# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fclk_m2s -period 10000 [get_ports fclk_m2s]
create_clock -name fclk_s2m -period 10000 [get_ports fclk_s2m]
create_clock -name hclk -period 10000 [get_ports hclk]

# scan shift mode
# scan_en is held high because this mode times only the shift through the chains
set_case_analysis 1 [get_ports scan_en]
# the resets must be high while the chains shift, so they are held inactive
set_case_analysis 1 [get_ports {core_rst_n m2s_rst_n s2m_rst_n hresetn}]

source [file join [file dirname [info script]] common.sdc]

# at_mean_arrival of the sign-off command gives the mean clock arrival at the registers, which the budgets count from
source /opt/signoff/sdc.tcl

# fclk_m2s, chains 0 and 1 and the m2s bus
set m2s_clock [at_mean_arrival fclk_m2s]
set m2s_inputs [get_ports {scan_in[0] scan_in[1] m2s_valid m2s_lane*}]
set_input_delay {*}$m2s_clock -min 0 $m2s_inputs
set_input_delay {*}$m2s_clock -max 4000 $m2s_inputs
set_output_delay {*}$m2s_clock -min 0 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$m2s_clock -max 4000 [get_ports {scan_out[0] scan_out[1]}]

# fclk_s2m, chains 2 and 3 and the s2m bus
set s2m_clock [at_mean_arrival fclk_s2m]
set s2m_inputs [get_ports {scan_in[2] scan_in[3] s2m_valid s2m_lane*}]
set_input_delay {*}$s2m_clock -min 0 $s2m_inputs
set_input_delay {*}$s2m_clock -max 4000 $s2m_inputs
set_output_delay {*}$s2m_clock -min 0 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$s2m_clock -max 4000 [get_ports {scan_out[2] scan_out[3]}]

# hclk, chain 4 and ahb-lite
set ahb_clock [at_mean_arrival hclk]
set ahb_inputs [get_ports {scan_in[4] hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {scan_out[4] hreadyout hrdata[*] hresp}]
set_input_delay {*}$ahb_clock -min 0 $ahb_inputs
set_input_delay {*}$ahb_clock -max 4000 $ahb_inputs
set_output_delay {*}$ahb_clock -min 0 $ahb_outputs
set_output_delay {*}$ahb_clock -max 4000 $ahb_outputs

# core_clk, chains 5 to 15 and the event stream
set core_clock [at_mean_arrival core_clk]
set core_inputs [get_ports {scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] evt_ready}]
set core_outputs [get_ports {scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] evt_valid evt_data[*]}]
set_input_delay {*}$core_clock -min 0 $core_inputs
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
