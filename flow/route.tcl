source [file join [file dirname [info script]] common.tcl]

read_libraries $timing_corners
read_db $::env(IN_DIR)/rrc.odb
set ::clock_tree_built 1
read_constraints
set out $::env(OUT_DIR)

# a global route that leaves a gcell over its capacity stops the stage, with its congestion report.
# The router writes that report only when there is congestion.
proc check_congestion {report} {
  set overflow 0
  if {[file exists $report]} {
    set file [open $report]
    set overflow [regexp -all -line {^violation type:} [read $file]]
    close $file
  }
  puts "global route: $overflow gcell edges over capacity"
  if {$overflow > 0} {
    error "global route overflows on $overflow gcell edges, see $report"
  }
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layers adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
run_hooks PRE_GLOBAL_ROUTE_TCL
file delete $out/congestion.rpt $out/congestion_repair.rpt
global_route -congestion_iterations $global_route_iterations -congestion_report_file $out/congestion.rpt -verbose
check_congestion $out/congestion.rpt

# repair on global routes. Each time the parasitics change, the constraints are read again, since
# the budgets take their reference register from the arrivals that stand as they are read.
estimate_parasitics -global_routing
read_constraints
report_stage_timing $out/timing_global_route.rpt
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $detail_max_displacement
check_placement

# routed again in full, since the incremental update left single gcell edges over capacity
global_route -congestion_iterations $global_route_iterations -congestion_report_file $out/congestion_repair.rpt -verbose
check_congestion $out/congestion_repair.rpt

estimate_parasitics -global_routing
read_constraints
report_stage_timing $out/timing_global_route_repair.rpt

# fill and decap go in ahead of the wires, because decap cells placed after
# detailed routing can break spacing to them
filler_placement $fill_cells
global_connect
check_placement

# antennas
set antenna_violations [check_antennas -report_file $out/antenna_global_route.rpt]
if {$antenna_violations > 0} {
  repair_antennas -ratio_margin $antenna_margin
  check_placement
}

detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -verbose 1
run_hooks POST_DETAIL_ROUTE_TCL
global_connect
check_antennas -report_file $out/antenna.rpt

# the router's patches go with extraction, so the database is written first
save_stage

extract_parasitics -ext_model_file $extraction_rules
write_spef $out/rrc.spef
read_spef $out/rrc.spef
read_constraints
report_design_area
report_stage_timing $out/timing_summary.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $out/timing_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
run_hooks STAGE_REPORT_TCL
