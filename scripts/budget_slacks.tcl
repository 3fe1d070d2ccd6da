# worst setup and hold slack of the paths from and to each group of budgeted ports, with the
# parasitics read before or after the constraints, to show what the order does to the budgets'
# reference register (at_mean_arrival takes the arrivals that stand as the constraints are read)
# usage: IN_DIR=build/rrc/final CORNER=slow|fast ORDER=spef_first|sdc_first SDC_FILE=.. OUT_FILE=slacks.tsv
#   openroad -exit scripts/budget_slacks.tcl (or the router, which takes the same commands)
source [file join [file dirname [info script]] .. flow common.tcl]

foreach name {IN_DIR CORNER ORDER SDC_FILE OUT_FILE} {
  if {![info exists ::env($name)]} {
    error "budget_slacks: $name is not set"
  }
}
set order $::env(ORDER)
if {$order ni {spef_first sdc_first}} {
  error "budget_slacks: ORDER is spef_first or sdc_first, not $order"
}
read_libraries $::env(CORNER)
read_db $::env(IN_DIR)/rrc.odb
set ::clock_tree_built 1
set ::env(SDC_FILES) $::env(SDC_FILE)
if {$order eq "spef_first"} {
  read_spef $::env(IN_DIR)/rrc_$::env(CORNER).spef
  read_constraints
} else {
  read_constraints
  read_spef $::env(IN_DIR)/rrc_$::env(CORNER).spef
}
set_propagated_clock [all_clocks]

# the ports whose budgets count from the mean register arrival
set groups {
  ahb_in {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready} in
  ahb_out {hreadyout hrdata[*] hresp} out
  event_in {evt_ready core_rst_n} in
  event_out {evt_valid evt_data[*]} out
}
set out [open $::env(OUT_FILE) w]
foreach {group ports direction} $groups {
  set option [expr {$direction eq "in" ? "-from" : "-to"}]
  foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack $option [get_ports $ports]]
    if {[llength $paths] == 0} {
      error "budget_slacks: nothing timed $option $group"
    }
    set path [lindex $paths 0]
    puts $out [join [list $order $::env(CORNER) $group $check [format %.2f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
  }
}
close $out
