set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# a trial build can change settings from a file of its own, named in SETTINGS_OVERRIDE
if {[info exists ::env(SETTINGS_OVERRIDE)] && $::env(SETTINGS_OVERRIDE) ne ""} {
  source $::env(SETTINGS_OVERRIDE)
}

proc read_libraries {{corners slow}} {
  global tech_lef cell_lefs platform_dir macro_masters corner_liberty_files
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  if {[llength $corners] == 1} {
    foreach lib [dict get $corner_liberty_files $corners] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $corner_liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# with SHIFT_SDC_FILES the shift mode joins the functional one at every corner once the tree is
# built, so that hold repair also sees the scan ports' budgets, which the functional constraints
# leave out. The first named mode takes the place of the default one.
proc read_constraints {} {
  global platform_dir clock_wire_layer dont_use_cells corner_liberty_files
  set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  set modes [expr {$tree_built && [info exists ::env(SHIFT_SDC_FILES)]}]
  if {!$modes} {
    foreach sdc $::env(SDC_FILES) {
      read_sdc $sdc
    }
  } else {
    set scenes [lmap scene [get_scenes] { get_name $scene }]
    foreach sdc $::env(SDC_FILES) {
      read_sdc -mode func $sdc
    }
    foreach sdc $::env(SHIFT_SDC_FILES) {
      read_sdc -mode shift $sdc
    }
    foreach corner $scenes {
      if {[string match shift_* $corner] || "shift_$corner" in $scenes} continue
      define_scene shift_$corner -mode shift -liberty [dict get $corner_liberty_files $corner]
    }
  }
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $dont_use_cells
  if {!$tree_built} {
    return
  }
  if {$modes} {
    foreach mode {shift func} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  } else {
    set_propagated_clock [all_clocks]
  }
}

# routed parasitics ahead of the constraints, whose budgets take their reference register as they
# are read. Scenes that the constraints define (shift) come after the first read and get the
# parasitics and their budgets in a second round.
proc read_routed_timing {spef} {
  read_spef $spef
  set scenes [llength [get_scenes]]
  read_constraints
  if {[llength [get_scenes]] > $scenes} {
    read_spef $spef
    read_constraints
  }
}

proc run_hooks {name} {
  if {[info exists ::env($name)]} {
    foreach hook $::env($name) {
      source $hook
    }
  }
}

# options that only the tool of the make include knows
proc hook_arguments {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

proc save_stage {} {
  set out $::env(OUT_DIR)
  write_db $out/rrc.odb
  write_def $out/rrc.def
  write_verilog $out/rrc.v
}

# worst and total negative slack of each clock's endpoints, setup and hold
proc report_stage_timing {file} {
  set out [open $file w]
  set scratch $file.end
  foreach {delay check} {max setup min hold} {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      report_checks -path_delay $delay -path_group $name -group_path_count 1000000 -format end -digits 1 > $scratch
      set worst ""
      set total 0.0
      set count 0
      set endpoints 0
      set source [open $scratch]
      foreach line [split [read $source] \n] {
        if {![regexp {^\S+.*\s(-?[0-9]+\.[0-9])\s*(\(VIOLATED\)|\(MET\))?\s*$} $line -> slack]} continue
        incr endpoints
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr count
        }
      }
      close $source
      puts $out [format "%-10s %-5s endpoints %6d wns %8s tns %10.1f failing %d" $name $check $endpoints $worst $total $count]
    }
  }
  file delete $scratch
  close $out
}
