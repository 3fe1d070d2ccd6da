# usage: DB_FILE=rrc.odb|rrc.def PARASITICS=rrc.spef|placement CORNER=slow|fast SDC_FILES=.. OUT_FILE=figures.tsv
# openroad -exit scripts/layout_figures.tcl (or the router, which takes the same commands)
source [file join [file dirname [info script]] .. flow common.tcl]

foreach name {DB_FILE PARASITICS CORNER SDC_FILES OUT_FILE} {
  if {![info exists ::env($name)]} {
    error "layout_figures: $name is not set"
  }
}
set corner $::env(CORNER)
if {![dict exists $corner_liberty_files $corner]} {
  error "layout_figures: no corner $corner, only [dict keys $corner_liberty_files]"
}

read_libraries $corner
if {[string match *.odb $::env(DB_FILE)]} {
  read_db $::env(DB_FILE)
} else {
  read_def $::env(DB_FILE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the constraints as after the tree, clocks propagated. Extracted parasitics go in before the
# constraints, whose budgets take their reference register as they are read; the estimate needs the
# wire values that come with the constraints.
set ::clock_tree_built 1
if {$::env(PARASITICS) eq "placement"} {
  read_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  read_spef $::env(PARASITICS)
  read_constraints
  set_propagated_clock [all_clocks]
}

set out [open $::env(OUT_FILE) w]
puts $out "# corner $corner, database $::env(DB_FILE), parasitics $::env(PARASITICS)"

# early and late arrival of one edge at a pin, from the timer's own report
proc arrivals {pin clock edge} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name mark rise_early rise_late fall_early fall_late]} continue
    if {$clock ne "" && $name ne $clock} continue
    if {$edge ne "" && $mark ne $edge} continue
    lappend found [list $name $mark $rise_early $rise_late $fall_early $fall_late]
  }
  return $found
}

# clock source behind a clock pin, and the number of clock gates on the way
proc clock_source {net} {
  global clock_gate_pattern
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" $gated]
    }
    set master [[$driver getMaster] getName]
    if {[string match $clock_gate_pattern $master]} {
      incr gated
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs [lmap iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set iterm
    }]
    if {[llength $inputs] != 1} {
      return [list "" $gated]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list "" $gated]
}

# spare cells: place, status, and inputs off their tie or outputs in use
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_prefix* $name]} continue
  if {![regexp "^(${spare_prefix}\\d+_\\d+)_" $name -> group]} {
    error "layout_figures: spare cell $name is not named after its group"
  }
  set changed 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set tied [expr {$net ne "NULL" && [$net getName] eq "${group}_low"}]
    if {[$mterm getIoType] eq "INPUT" && !$tied} { incr changed }
    if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL" && !$tied} { incr changed }
  }
  set box [$inst getBBox]
  puts $out [join [list spare $name [[$inst getMaster] getName] [format %.3f [expr {double([$box xMin]) / $dbu}]] \
    [format %.3f [expr {double([$box yMin]) / $dbu}]] [$inst getPlacementStatus] $changed] \t]
}

# register clock pins: latency of the rising edge from their own clock
set flops 0
set gated_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match $spare_prefix* [$inst getName]]} continue
  if {[$master isBlock]} {
    set pin [$inst findITerm $sram_clock_pin]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      error "layout_figures: [$inst getName] has no clock"
    }
    lassign [clock_source [$pin getNet]] source gated
    foreach arrival [arrivals [get_pins [$inst getName]/$sram_clock_pin] $source ^] {
      lassign $arrival name mark rise_early rise_late
      puts $out [join [list sram $name [$inst getName] $rise_early $rise_late] \t]
    }
    continue
  }
  if {![$master isSequential]} continue
  set pin [$inst findITerm CLK]
  if {[string match $clock_gate_pattern [$master getName]]} {
    lassign [clock_source [$pin getNet]] source gates
    lassign [lindex [arrivals [get_pins [$inst getName]/CLK] $source ^] 0] name mark rise_early rise_late
    puts $out [join [list gate $source [$inst getName] [expr {$gates + 1}] $rise_early $rise_late] \t]
    continue
  }
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "layout_figures: register [$inst getName] has no clock"
  }
  lassign [clock_source [$pin getNet]] source gated
  if {$source eq ""} {
    error "layout_figures: no clock port behind [$inst getName]"
  }
  incr flops
  incr gated_flops [expr {$gated > 0}]
  set found [arrivals [get_pins [$inst getName]/CLK] $source ^]
  if {[llength $found] != 1 || [lindex $found 0 2] eq "---"} {
    error "layout_figures: no rising arrival of $source at [$inst getName]/CLK"
  }
  lassign [lindex $found 0] name mark rise_early rise_late
  puts $out [join [list latency $name [$inst getName] $rise_early $rise_late] \t]
}
puts $out [join [list flops $flops $gated_flops] \t]

# gray pointers: arrival of the launching edge at the d pin of each first stage
set pointers {}
foreach inst [$block getInsts] {
  if {![regexp {^(u_fifo_\w+\.u_sync_\w+_pointer)\.stage1} [$inst getName] -> synchronizer]} continue
  dict lappend pointers $synchronizer $inst
}
if {[dict size $pointers] == 0} {
  error "layout_figures: no gray pointer synchronizers found"
}
dict for {synchronizer members} $pointers {
  foreach inst $members {
    lassign [clock_source [[$inst findITerm CLK] getNet]] capture
    set launches [lmap arrival [arrivals [get_pins [$inst getName]/D] "" ^] {
      if {[lindex $arrival 0] eq $capture} continue
      set arrival
    }]
    if {[llength $launches] != 1} {
      error "layout_figures: [$inst getName]/D is reached by [llength $launches] launching clocks"
    }
    lassign [lindex $launches 0] name mark rise_early rise_late fall_early fall_late
    set early [tcl::mathfunc::min {*}[lsearch -all -inline -not [list $rise_early $fall_early] ---]]
    set late [tcl::mathfunc::max {*}[lsearch -all -inline -not [list $rise_late $fall_late] ---]]
    puts $out [join [list gray $synchronizer [$inst getName] $name $early $late] \t]
  }
}

# cells by threshold, and the area of the core
set cells 0
set slvt_cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $out [join [list cells $cells $slvt_cells] \t]
puts $out [join [list area $core_area $cell_area $macro_area] \t]
close $out
puts "layout_figures: wrote $::env(OUT_FILE)"
