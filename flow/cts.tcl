source [file join [file dirname [info script]] common.tcl]

read_libraries $timing_corners
read_db $::env(IN_DIR)/rrc.odb
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# the tree builder would give the srams a macro tree of their own, clocked well
# ahead of their registers, so their clock pins stay off until the tree stands
set sram_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $sram_clock_pin]
  dict set sram_clock_nets [$inst getName] [$pin getNet]
  $pin disconnect
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getIoType] eq $direction} {
      return $iterm
    }
  }
  error "cts: [$inst getName] has no $direction pin"
}

proc leaf_buffers {root} {
  set found {}
  set todo [list $root]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend todo [[signal_pin $inst OUTPUT] getNet]
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match $::clock_gate_pattern [$master getName]]} {
        incr registers
      }
    }
    set driver [net_driver $net]
    if {$registers > 0 && $net ne $root && [string match BUF* [[$driver getMaster] getName]]} {
      lappend found $driver
    }
  }
  return $found
}

# unit gates start their branches: each goes to the median of its sinks and
# stays there, so that its branch is built outward from it and the root tree
# reaches only the gates and the free-running flops
proc gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  return $sinks
}

set unit_gates {}
foreach inst [$block getInsts] {
  foreach pattern $unit_gate_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend unit_gates $inst
      break
    }
  }
}
if {[llength $unit_gates] == 0} {
  error "cts: no unit gate matches $unit_gate_patterns"
}

foreach gate $unit_gates {
  set sinks [gate_sinks [[$gate findITerm GCLK] getNet]]
  if {[llength $sinks] == 0} {
    error "cts: unit gate [$gate getName] drives nothing"
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [inst_center $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $sinks] / 2}]
  set x [lindex [lsort -integer $xs] $middle]
  set y [lindex [lsort -integer $ys] $middle]
  lassign [inst_center $gate] old_x old_y
  $gate setLocation [expr {round($x - [[$gate getMaster] getWidth] / 2)}] [expr {round($y - [[$gate getMaster] getHeight] / 2)}]
  $gate setPlacementStatus PLACED
  puts [format "cts: unit gate %s with %d sinks at %.1f %.1f um, moved %.1f um" [$gate getName] [llength $sinks] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]]
}
detailed_placement -max_displacement $detail_max_displacement
foreach gate $unit_gates {
  $gate setPlacementStatus FIRM
}
check_placement

run_hooks PRE_CTS_TCL
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_sink_cluster_size -sink_clustering_max_diameter $clock_sink_cluster_diameter \
  -apply_ndr $clock_ndr {*}[hook_arguments CTS_ARGS]

# each sram hangs on the register tree of its own branch: a buffer of its own at
# its clock pin takes the place of the nearest leaf buffer, from that buffer's input
set sram_buffer_master [$db findMaster $sram_clock_buffer]
set sram_index 0
dict for {name root} $sram_clock_nets {
  set sram [$block findInst $name]
  set pin [$sram findITerm $sram_clock_pin]
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach leaf [leaf_buffers $root] {
    lassign [inst_center $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer under [$root getName] for $name"
  }
  set feed [[signal_pin $best INPUT] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$sram_index]
  set net [odb::dbNet_create $block sram_clock_net_$sram_index]
  $net setSigType CLOCK
  [signal_pin $buffer INPUT] connect $feed
  [signal_pin $buffer OUTPUT] connect $net
  $pin connect $net
  lassign [inst_center $sram] sram_x
  set width [[$buffer getMaster] getWidth]
  set clearance [expr {round($macro_halo * $dbu)}]
  set buffer_x [expr {$x < $sram_x ? $x - $clearance - $width : $x + $clearance}]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clock from %s, beside %s %.1f um away" $name [$feed getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  incr sram_index
}
global_connect

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $timing_corners {
  report_clock_latency -scenes $corner > $::env(OUT_DIR)/clock_latency_${corner}_tree.rpt
}
run_hooks POST_CTS_TCL

# port budgets follow the tree: the constraints take the mean arrival once it is built
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
run_hooks POST_REPAIR_TCL

detailed_placement -max_displacement $detail_max_displacement
check_placement
global_connect

estimate_parasitics -placement
report_design_area
foreach corner $timing_corners {
  report_clock_latency -scenes $corner > $::env(OUT_DIR)/clock_latency_$corner.rpt
  report_clock_skew -scenes $corner > $::env(OUT_DIR)/clock_skew_$corner.rpt
}
report_stage_timing $::env(OUT_DIR)/timing_summary.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $::env(OUT_DIR)/timing_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(OUT_DIR)/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT_DIR)/electrical.rpt
run_hooks STAGE_REPORT_TCL
save_stage
