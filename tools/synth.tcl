# usage: gatesyn tools/synth.tcl OUT_DIR SDC FILES..
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(THREADS)

# lvt first, because the first library sets the units
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# cells with no scan twin, weak drives, and slvt state
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
set_dont_use {DFFHQN*_SL ICGx*_ASAP7_75t_L}

# registers by name, so that scan and equivalence see the source's flops
set_register_policy keep
set_keep_registers
# written-out xor trees and adders are rebuilt as balanced trees
set_design_rules -same_polarity -rebuild {parities adders chains}
# a register group with one enable takes one gate for up to 64 bits, with a small tree
# behind it, in place of a gate for every eight: the tree up to the gates runs on every
# edge, while the one behind a gate runs only when the gate is open
set_clock_gating -cells ICGx1_ASAP7_75t_SL -max_bits 64

read_rtl -top rrc {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# the forwarded clocks are taken at core_clk's period here. With them at 980 ps the tool
# gated 292 register groups in place of 651 and full-load power rose from 14.3 to 19.6 mW,
# while their own paths keep over 250 ps of slack; layout and sign-off time them at 980 ps
create_clock -name fclk_m2s -period 1000 [get_ports fclk_m2s]
create_clock -name fclk_s2m -period 1000 [get_ports fclk_s2m]

synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/rrc.v

report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
