source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design rrc
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc scan_twin {master} {
  global db scan_swap
  foreach {plain scan} $scan_swap {
    if {[regsub "^${plain}_" [$master getName] "${scan}_" twin]} {
      return [$db findMaster $twin]
    }
  }
  return ""
}

# outline from the area with scan flops, 2:1 with the long edge west
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

set site_width 0.054
set row_height 0.27
set tap_area [master_area [$db findMaster $tap_master]]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set rows [expr {round($core_width * $aspect_ratio / $row_height)}]
# two end caps a row and, staggered, a tap every two tap distances
set taps_per_row [expr {2 + floor($core_width / $tap_distance / 2.0)}]
set core_area [expr {($cell_area + $macro_area + $rows * $taps_per_row * $tap_area) / $target_utilization}]
set core_width [expr {round(sqrt($core_area / $aspect_ratio) / $site_width) * $site_width}]
# a row count of 4 modulo 8 puts the core's top edge, and so the flush log sram's
# pins, on the M4 tracks
set rows [expr {8 * round(($core_width * $aspect_ratio / $row_height - 4) / 8.0) + 4}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
  $core_width $core_height $die_width $die_height $cell_area $macro_area]

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/pdn.tcl
source $flow_dir/scan_swap.tcl

run_hooks POST_FLOORPLAN_TCL
report_design_area
save_stage
