# hreadyout high while hresetn is low, on a spare NAND2: metal only
source [file join [pwd] flow common.tcl]

set in $::env(IN_DIR)
set out $::env(OUT_DIR)

# the session starts from the def, with the libraries of the slow corner
read_libraries slow
read_def $in/rrc.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  return $found
}

proc expect_master {inst pattern what} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "eco: [$inst getName] is $master, expected $what"
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# port, output buffer, the inverter that gives the register value, and the register's QN
set port_net [[$block findBTerm hreadyout] getNet]
set output_buffer [[driver $port_net] getInst]
expect_master $output_buffer BUF* "the output buffer of hreadyout"
set value_net [[$output_buffer findITerm A] getNet]
set inverter [[driver $value_net] getInst]
expect_master $inverter INV* "an inverter behind the output buffer"
set complement_net [[$inverter findITerm A] getNet]
set register [[driver $complement_net] getInst]
if {![[$register getMaster] isSequential]} {
  error "eco: [$register getName] drives hreadyout's inverter and is not a register"
}
puts "eco: hreadyout from [$register getName] through [$inverter getName] and [$output_buffer getName]"

# hresetn after its input buffer
set reset_port_net [[$block findBTerm hresetn] getNet]
set input_buffers [lmap iterm [loads $reset_port_net] { $iterm getInst }]
if {[llength $input_buffers] != 1} {
  error "eco: hresetn has [llength $input_buffers] loads, expected its input buffer alone"
}
set input_buffer [lindex $input_buffers 0]
expect_master $input_buffer BUF* "the input buffer of hresetn"
set reset_net [[$input_buffer findITerm Y] getNet]

# spare NAND2 cells: output open, both inputs on the net of a tie-low cell
set spare_master [dict get $spare_cells nand]
set target_register [center $register]
set bterm_box [[$block findBTerm hreadyout] getBBox]
set target_pin [list [expr {([$bterm_box xMin] + [$bterm_box xMax]) / 2}] [expr {([$bterm_box yMin] + [$bterm_box yMax]) / 2}]]
set spare ""
set spare_cost 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $spare_master} continue
  if {[[$inst findITerm Y] getNet] ne "NULL"} continue
  set tie_net [[$inst findITerm A] getNet]
  if {$tie_net eq "NULL" || [[$inst findITerm B] getNet] ne $tie_net} continue
  if {![string match TIELO* [[[[driver $tie_net] getInst] getMaster] getName]]} continue
  set place [center $inst]
  set cost [expr {[distance $place $target_register] + [distance $place $target_pin]}]
  if {$spare eq "" || $cost < $spare_cost} {
    set spare $inst
    set spare_cost $cost
  }
}
if {$spare eq ""} {
  error "eco: no spare $spare_master is left"
}
set tie_net [[$spare findITerm A] getNet]
lassign [center $spare] spare_x spare_y
puts [format "eco: spare %s at %.3f %.3f um, %.1f um from the register and the pin together" [$spare getName] \
  [expr {double($spare_x) / $dbu}] [expr {double($spare_y) / $dbu}] [expr {double($spare_cost) / $dbu}]]

# hreadyout = !(!register & hresetn): the spare takes the register's QN and the buffered hresetn, and
# drives the output buffer. The inverter keeps driving the slave's accept term.
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
[$spare findITerm A] disconnect
[$spare findITerm B] disconnect
[$spare findITerm A] connect $complement_net
[$spare findITerm B] connect $reset_net
set ready_net [odb::dbNet_create $block hreadyout_in_reset]
[$output_buffer findITerm A] disconnect
[$output_buffer findITerm A] connect $ready_net
[$spare findITerm Y] connect $ready_net

set changed [list $complement_net $reset_net $value_net $ready_net $tie_net]
set changed_names [lmap net $changed { $net getName }]
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# every other net keeps its wires: they become special wires, which the routers leave alone and
# route around, so that only the changed nets are routed
proc via_origin {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set box [$via getBBox]
  return [list $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
}

set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed_names} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [via_origin $shape] via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wires, [llength $changed] routed: [join $changed_names {, }]"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layers adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
file delete $out/congestion.rpt
global_route -congestion_report_file $out/congestion.rpt -verbose
if {[file exists $out/congestion.rpt]} {
  error "eco: global route overflows, see $out/congestion.rpt"
}
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -verbose 1
write_def $out/eco_routed.def

# the changed nets' entries of the routed def replace theirs in the frozen def, and the new net joins them
proc def_nets {file} {
  set source [open $file]
  set text [read $source]
  close $source
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < 0} {
    error "eco: $file has no NETS section"
  }
  set header_end [string first "\n" $text [expr {$start + 1}]]
  set entries {}
  foreach entry [regexp -all -inline -lineanchor {^ *- [^;]*;} [string range $text $header_end $end]] {
    regexp {^ *- (\S+)} $entry -> name
    dict set entries $name $entry
  }
  return [list $text $start $header_end $end $entries]
}

lassign [def_nets $in/rrc.def] frozen_text frozen_start frozen_header_end frozen_end frozen_entries
lassign [def_nets $out/eco_routed.def] routed_text - - - routed_entries
set spliced $frozen_entries
foreach name $changed_names {
  set def_name [string map {\[ \\\[ \] \\\]} $name]
  set found ""
  foreach candidate [list $name $def_name] {
    if {[dict exists $routed_entries $candidate]} {
      set found $candidate
    }
  }
  if {$found eq ""} {
    error "eco: the routed def has no net $name"
  }
  dict set spliced $found [dict get $routed_entries $found]
}
set body [join [dict values $spliced] "\n"]
set result [string range $frozen_text 0 $frozen_start]
append result "NETS [dict size $spliced] ;\n" $body [string range $frozen_text $frozen_end end]
set target [open $out/rrc.def w]
puts -nonewline $target $result
close $target

set report [open $out/changes.rpt w]
puts $report "spare [$spare getName]"
puts $report "cells_added 0\ncells_removed 0\ncells_resized 0\ncells_moved 0"
puts $report "nets_rerouted [llength $changed_names]"
foreach name $changed_names {
  puts $report "  $name"
}
close $report
puts "eco: [$spare getName] joined, [llength $changed_names] nets routed again, def written for the database"
