source [file join [file dirname [info script]] common.tcl]

read_libraries $timing_corners
read_db $::env(IN_DIR)/rrc.odb
set ::clock_tree_built 1
# this stage changes no wire, so the routed parasitics stand for its own
read_routed_timing $::env(IN_DIR)/rrc.spef
set out $::env(OUT_DIR)

check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $out/antenna.rpt
run_hooks FINISH_CHECK_TCL

# the database and the def go out ahead of extraction, which drops the router's patches
save_stage

# the kit has one set of extraction rules, so one extraction serves every corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/rrc.spef
foreach corner {slow typical fast} {
  file delete $out/rrc_$corner.spef
  file link -hard $out/rrc_$corner.spef $out/rrc.spef
}
read_spef $out/rrc.spef

report_design_area
report_stage_timing $out/timing_summary.rpt
foreach corner $timing_corners {
  report_clock_latency -scenes $corner > $out/clock_latency_$corner.rpt
  report_clock_skew -scenes $corner > $out/clock_skew_$corner.rpt
}
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $out/timing_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
run_hooks STAGE_REPORT_TCL
