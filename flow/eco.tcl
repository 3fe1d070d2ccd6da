source [file join [file dirname [info script]] common.tcl]

set in $::env(IN_DIR)
set out $::env(OUT_DIR)
set figure_columns {setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing max_slew max_capacitance max_fanout}

proc read_figures {file} {
  set source [open $file]
  set fields [split [string trim [read $source]]]
  close $source
  set fields [lsearch -all -inline -not -exact $fields ""]
  if {[llength $fields] != [llength $::figure_columns] + 2} {
    error "eco: $file does not hold one row of figures"
  }
  set figures {}
  foreach name [concat when corner $::figure_columns] value $fields {
    dict set figures $name $value
  }
  return $figures
}

# figures of one corner, in a session of its own as sign-off times it
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "figures"} {
  set corner $::env(CORNER)
  set when $::env(ECO_WHEN)
  define_corners $corner
  read_libraries $corner
  read_db $in/rrc.odb
  set ::clock_tree_built 1
  read_routed_timing $in/rrc.spef

  set row [list $when $corner]
  foreach delay {max min} {
    lappend row [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
    lappend row [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
    lappend row [sta::endpoint_violation_count $delay]
  }
  lappend row [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
  set remaining [expr {[lindex $row 4] + [lindex $row 7] + [tcl::mathop::+ {*}[lrange $row 8 end]]}]
  if {$when eq "after" && $remaining > 0} {
    puts "eco: $remaining violations remain at $corner"
  }
  set file [open $out/${when}_$corner.rpt w]
  puts $file [format "%-6s %-6s %9s %9s %6s %9s %9s %6s %6s %6s %6s" {*}$row]
  close $file

  report_checks -path_delay max -group_path_count 5 -digits 1 > $out/${when}_${corner}_setup_paths.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $out/${when}_${corner}_hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${when}_${corner}_electrical.rpt

  # the table of every row so far
  set table [open $out/figures.rpt w]
  puts $table [format "%-6s %-6s %9s %9s %6s %9s %9s %6s %6s %6s %6s" when corner {*}[string map {_failing _fail max_ ""} $figure_columns]]
  foreach name {before after} {
    foreach corner_file [lsort [glob -nocomplain $out/${name}_*.rpt]] {
      if {![regexp "/${name}_\[a-z\]+\\.rpt\$" $corner_file]} continue
      set source [open $corner_file]
      puts -nonewline $table [read $source]
      close $source
    }
  }
  close $table
  exit 0
}

# nothing fails at any corner: the routed database passes through
set failing {}
foreach corner $timing_corners {
  set figures [read_figures $out/before_$corner.rpt]
  foreach name {setup_failing hold_failing max_slew max_capacitance max_fanout} {
    dict incr failing $name [dict get $figures $name]
  }
}
if {[tcl::mathop::+ {*}[dict values $failing]] == 0} {
  # the copies take the time of the copy, or make would find them older than their inputs
  foreach name {rrc.odb rrc.def rrc.v rrc.spef} {
    file copy -force $in/$name $out/$name
    file mtime $out/$name [clock seconds]
  }
  puts "eco: no setup, hold, slew, capacitance or fanout violation at [join $timing_corners { or }], database passed through unchanged"
  exit 0
}
puts "eco: violations before repair: $failing"

read_libraries $timing_corners
read_db $in/rrc.odb
set ::clock_tree_built 1
read_routed_timing $in/rrc.spef
set block [ord::get_db_block]

# cells and connections before the repair, fill aside
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set places_before [cell_places $block]
set pins_before [net_pins $block]

remove_fillers
global_route -start_incremental

if {[dict get $failing max_slew] + [dict get $failing max_capacitance] + [dict get $failing max_fanout] > 0} {
  repair_design
}
if {[dict get $failing setup_failing] > 0} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning
}
if {[dict get $failing hold_failing] > 0} {
  repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_gate_cloning {*}[hook_arguments ECO_HOLD_ARGS]
}

# only new and resized cells are legalized, the rest stay where they were routed
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name]} continue
  if {[lindex [dict get $places_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement -max_displacement $detail_max_displacement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# nets whose pins changed, moved or are new lose their wires and are routed again
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set names [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  if {![dict exists $pins_before $name] || [lsort $names] ne [dict get $pins_before $name]} {
    dict set touched $name $net
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set place [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {$place ne [dict get $places_before [$inst getName]]} {
      dict set touched $name $net
      break
    }
  }
}
set cells_added 0
set cells_resized 0
set cells_moved 0
dict for {name place} [cell_places $block] {
  if {![dict exists $places_before $name]} {
    incr cells_added
  } elseif {[lindex $place 0] ne [lindex [dict get $places_before $name] 0]} {
    incr cells_resized
  } elseif {$place ne [dict get $places_before $name]} {
    incr cells_moved
  }
}
set cells_removed [expr {[dict size $places_before] + $cells_added - [dict size [cell_places $block]]}]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "eco: %d cells added, %d removed, %d resized, %d moved, %d nets routed again" \
  $cells_added $cells_removed $cells_resized $cells_moved [dict size $touched]]
set changes [open $out/changes.rpt w]
puts $changes "cells_added $cells_added\ncells_removed $cells_removed\ncells_resized $cells_resized\ncells_moved $cells_moved"
puts $changes "nets_rerouted [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $changes "  $name"
}
close $changes

# the router writes the congestion report only when a gcell edge is over capacity
file delete $out/congestion.rpt
global_route -end_incremental -congestion_report_file $out/congestion.rpt
if {[file exists $out/congestion.rpt]} {
  error "eco: the incremental global route overflows, see $out/congestion.rpt"
}

filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -verbose 1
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
run_hooks STAGE_REPORT_TCL
