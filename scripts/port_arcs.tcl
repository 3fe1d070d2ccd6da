# usage: IN_DIR=build/rrc/final CORNER=slow|fast MODE=func|shift SDC_FILE=.. FROM=port TO=port OUT_FILE=arcs.tsv
# openroad -exit scripts/port_arcs.tcl (or the router, which takes the same commands)
source [file join [file dirname [info script]] .. flow common.tcl]

foreach name {IN_DIR CORNER MODE SDC_FILE FROM TO OUT_FILE} {
  if {![info exists ::env($name)]} {
    error "port_arcs: $name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set from $::env(FROM)
set to $::env(TO)

read_libraries $corner
read_db $::env(IN_DIR)/rrc.odb
set ::clock_tree_built 1
set ::env(SDC_FILES) $::env(SDC_FILE)
# parasitics before the constraints, whose budgets take their reference register as they are read
read_spef $::env(IN_DIR)/rrc_$corner.spef
read_constraints
set_propagated_clock [all_clocks]

# worst path of one kind, as "slack start end", or "none" where nothing is timed
proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return none
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  return [list [format %.1f $slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set out [open $::env(OUT_FILE) w]
foreach {delay check} {max setup min hold} {
  set arc [worst $delay -from [get_ports $from] -to [get_ports $to]]
  set port [worst $delay -to [get_ports $to]]
  puts $out [join [list $mode $corner $check $from $to {*}$arc] \t]
  puts $out [join [list $mode $corner $check * $to {*}$port] \t]
  report_checks -path_delay $delay -from [get_ports $from] -to [get_ports $to] -digits 1 \
    -fields {capacitance slew} > [file rootname $::env(OUT_FILE)]_$check.rpt
}
close $out
