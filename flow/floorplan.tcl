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

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# area of the netlist with scan flops, for the utilization on the frozen outline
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

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
  }
}
set core_area [expr {$core_width * $core_height}]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts [format "outline: cells with scan flops %.1f um2, macros %.1f um2, taps %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $tap_area [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]

source $flow_dir/pdn.tcl
source $flow_dir/scan_swap.tcl

run_hooks POST_FLOORPLAN_TCL
report_design_area
save_stage
