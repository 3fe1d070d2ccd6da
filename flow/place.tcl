source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $::env(IN_DIR)/rrc.odb
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1 -random_seed $place_seed
run_hooks POST_GLOBAL_PLACE_TCL

source $flow_dir/scan_stitch.tcl

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
run_hooks POST_REPAIR_TCL
source $flow_dir/spares.tcl

detailed_placement -max_displacement $detail_max_displacement
improve_placement
check_placement
optimize_mirroring

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_design_area
report_stage_timing $::env(OUT_DIR)/timing_summary.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $::env(OUT_DIR)/timing_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(OUT_DIR)/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT_DIR)/electrical.rpt
run_hooks POST_PLACE_TCL
save_stage
