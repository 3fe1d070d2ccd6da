set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow common.tcl]
set constraints_dir [file join $script_dir .. constraints]

set side $::env(SIDE)
set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)
set out [open $::env(OUT_FILE) w]

proc figure {args} {
  puts $::out [join [list $::corner $::side {*}$args] \t]
}

# port groups and the clock of their budgets
set port_groups {
  m2s fclk_m2s {m2s_valid m2s_lane* m2s_rst_n} {}
  s2m fclk_s2m {s2m_valid s2m_lane* s2m_rst_n} {}
  ahb hclk {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready} {hreadyout hrdata[*] hresp}
  event core_clk {evt_ready core_rst_n} {evt_valid evt_data[*]}
}

# port delays count from the clock edge at the block's pin on the model and block sides, so that the
# comparison does not rest on the register that at_mean_arrival picks as reference. The model side takes
# the common constraints' uncertainty, loads and global derates as a chip would: the model's delay arcs
# are written without derates, its checks with them, and the crossings' exceptions are inside it.
rename source source_file
proc source {args} {
  set file [lindex $args end]
  if {$::side eq "model" && [file tail $file] eq "common.sdc"} {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[regexp {^\s*(set_clock_uncertainty|set_load)\s} $line]
          || [regexp {^\s*set_timing_derate(\s+-[a-z_]+)+\s+[0-9.]+\s*$} $line]} {
        uplevel #0 $line
      }
    }
    close $channel
    return
  }
  set result [uplevel 1 [list source_file {*}$args]]
  if {[file tail $file] eq "sdc.tcl" && $::side in {model block}} {
    proc ::at_mean_arrival {clock} { list -clock $clock }
  }
  return $result
}

# a chip-level wrapper with the block's ports, taken from the netlist view
proc write_wrapper {netlist file} {
  set source [open $netlist]
  set declarations {}
  set names {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|[A-Za-z_][A-Za-z0-9_]*\s+[\\A-Za-z_])} $line] && [llength $names]} {
      break
    }
  }
  close $source
  if {![llength $names]} {
    error "read_views: no port declarations in $netlist"
  }
  set wrapper [open $file w]
  puts $wrapper "module rrc_chip ([join $names {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  rrc u_rrc ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  return [llength $names]
}

if {$side eq "model"} {
  read_lef $tech_lef
  read_lef $view_dir/rrc.lef
  read_liberty $::env(LIB_FILE)
  set wrapper [file rootname $::env(OUT_FILE)].v
  write_wrapper $view_dir/rrc.v $wrapper
  read_verilog $wrapper
  link_design rrc_chip
  read_sdc $constraints_dir/func.sdc
  set_propagated_clock [all_clocks]
} elseif {$side eq "block"} {
  read_libraries $corner
  read_db $::env(IN_DIR)/rrc.odb
  set ::clock_tree_built 1
  # the copy without input drivers that the model was written from
  read_sdc $view_dir/sdc_$corner/func.sdc
  source $platform_dir/setRC.tcl
  set_propagated_clock [all_clocks]
  read_spef $::env(IN_DIR)/rrc_$corner.spef
} elseif {$side eq "abstract"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $view_dir/rrc.lef
  read_liberty $::env(LIB_FILE)
  set wrapper [file rootname $::env(OUT_FILE)].v
  write_wrapper $view_dir/rrc.v $wrapper
  read_verilog $wrapper
  link_design rrc_chip
} elseif {$side eq "routed"} {
  read_libraries $corner
  read_db $::env(IN_DIR)/rrc.odb
  set ::clock_tree_built 1
  # parasitics before the constraints, whose budgets take their reference register as they are read
  source $platform_dir/setRC.tcl
  read_spef $::env(IN_DIR)/rrc_$corner.spef
  read_sdc $constraints_dir/func.sdc
  set_propagated_clock [all_clocks]
} elseif {$side eq "netlist"} {
  read_libraries $corner
  read_verilog $view_dir/rrc.v
  link_design rrc
  read_sdc $view_dir/rrc_func.sdc
  read_spef $view_dir/rrc_$corner.spef
} else {
  error "read_views: SIDE is model, block, routed or netlist, not $side"
}

# worst path of a group; slack and data arrival in ps
proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_property $path arrival]]
}

# the same, leaving out paths that start or end at a port: a path from an input port straight
# to an output port has a budget of its own, so it counts neither as an input nor as an output
proc worst_registered {delay skip args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 10000 -endpoint_path_count 4 -sort_by_slack {*}$args]
  foreach path $paths {
    set pin [get_property $path [expr {$skip eq "start" ? "startpoint" : "endpoint"}]]
    if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
    return [list [get_property $path slack] [get_property $path arrival]]
  }
  return {}
}

# a chip of the block alone, with a ring of 10.8 um, routed from its edge to every block pin. The block
# goes down by place_macro, which puts its pins on the chip's tracks: at an origin off the 48 nm grid
# the router finds no access point on any pin.
if {$side eq "abstract"} {
  set master [[ord::get_db] findMaster rrc]
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set ring 10.8
  set width [expr {double([$master getWidth]) / $units + 2 * $ring}]
  set height [expr {double([$master getHeight]) / $units + 2 * $ring}]
  initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list $ring $ring [expr {$width - $ring}] [expr {$height - $ring}]] -site $site
  source $platform_dir/openRoad/make_tracks.tcl
  place_macro -macro_name u_rrc -location [list $ring $ring]
  place_pins -hor_layers $west_layer -ver_layers $north_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  global_route
  set drc_file [file rootname $::env(OUT_FILE)]_drc.rpt
  detailed_route -output_drc $drc_file
  set channel [open $drc_file]
  set report [read $channel]
  close $channel
  set markers [regexp -all -line {^\s*violation type} $report]
  if {!$markers && [string trim $report] ne ""} {
    error "read_views: unparsed router check report $drc_file"
  }
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  set origin [[[ord::get_db_block] findInst u_rrc] getLocation]
  figure abstract origin [expr {double([lindex $origin 0]) / $units}] [expr {double([lindex $origin 1]) / $units}]
  figure abstract nets [llength [[ord::get_db_block] getNets]]
  figure abstract routed_nets $routed
  figure abstract drc_markers $markers
  close $out
  exit
}

# the netlist, spef and sdc views against the routed database, both with the block's own constraints
if {$side in {routed netlist}} {
  foreach clock [all_clocks] {
    foreach {delay check} {max setup min hold} {
      set found [worst $delay -to $clock]
      if {[llength $found]} {
        figure [get_name $clock] ${check}_slack [format %.2f [lindex $found 0]]
      }
    }
  }
  close $out
  exit
}

foreach {group clock inputs outputs} $port_groups {
  set clock_object [get_clocks $clock]
  if {[llength $inputs]} {
    set ports [get_ports $inputs]
    figure $group ports [llength $ports]
    foreach {delay check} {max input_setup min input_hold} {
      set found [worst_registered $delay end -from $ports -to $clock_object]
      if {[llength $found]} {
        figure $group ${check}_slack [format %.2f [lindex $found 0]]
      }
    }
  }
  if {[llength $outputs]} {
    set ports [get_ports $outputs]
    figure $group output_ports [llength $ports]
    foreach {delay check} {max output_setup min output_hold} {
      set found [worst_registered $delay start -from $clock_object -to $ports]
      if {[llength $found]} {
        figure $group ${check}_slack [format %.2f [lindex $found 0]]
        figure $group ${check}_clock_to_output [format %.2f [lindex $found 1]]
      }
    }
  }
  if {[llength $inputs] && [llength $outputs]} {
    foreach {delay check} {max through_setup min through_hold} {
      set found [worst $delay -from [get_ports $inputs] -to [get_ports $outputs]]
      if {[llength $found]} {
        figure $group ${check}_slack [format %.2f [lindex $found 0]]
      }
    }
  }
}

# insertion delay at the registers, early and late, without the macros and the clock gates
proc insertion {clock} {
  set early {}
  set late {}
  set head "($clock ^) r "
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {$master in $::macro_masters || [string match $::clock_gate_pattern $master]} continue
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f rise_early rise_late] != 2} {
      error "read_views: no rising arrival of $clock at [get_full_name $pin]"
    }
    lappend early $rise_early
    lappend late $rise_late
  }
  if {![llength $early]} {
    error "read_views: no register of $clock"
  }
  set middle [lmap a $early b $late { expr {($a + $b) / 2} }]
  list [llength $early] [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

if {$side eq "block"} {
  foreach clock {core_clk fclk_m2s fclk_s2m hclk} {
    lassign [insertion $clock] count mean earliest latest
    figure $clock insertion_registers $count
    figure $clock insertion_mean [format %.2f $mean]
    figure $clock insertion_earliest [format %.2f $earliest]
    figure $clock insertion_latest [format %.2f $latest]
  }
}

# the abstract as the chip reads it
if {$side eq "model"} {
  set master [[ord::get_db] findMaster rrc]
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  figure lef size [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]
  set terms {}
  foreach term [$master getMTerms] {
    set layers [lsort -unique [concat {*}[lmap pin [$term getMPins] {
      lmap shape [$pin getGeometry] { [$shape getTechLayer] getName }
    }]]]
    dict set terms [$term getName] [list [$term getSigType] [$term getIoType] $layers]
  }
  set missing 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $terms $name]} {
      incr missing
      figure lef missing_pin $name
    }
  }
  figure lef ports_without_pin $missing
  foreach supply {VDD VSS} {
    if {[dict exists $terms $supply]} {
      lassign [dict get $terms $supply] type direction layers
      figure lef supply $supply $type [join $layers ,]
    } else {
      figure lef supply $supply none none
    }
  }
  set obstructed [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
  figure lef obstructions [join $obstructed ,]
}
close $out
