set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

proc read_libraries {} {
  global tech_lef cell_lefs platform_dir macro_masters liberty_files
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach lib $liberty_files {
    read_liberty $lib
  }
}

proc read_constraints {} {
  global platform_dir clock_wire_layer dont_use_cells
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $dont_use_cells
}

proc run_hooks {name} {
  if {[info exists ::env($name)]} {
    foreach hook $::env($name) {
      source $hook
    }
  }
}

proc save_stage {} {
  set out $::env(OUT_DIR)
  write_db $out/rrc.odb
  write_def $out/rrc.def
  write_verilog $out/rrc.v
}

# worst and total negative setup slack of each clock's endpoints
proc report_stage_timing {file} {
  set out [open $file w]
  set scratch $file.end
  foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -path_delay max -path_group $name -group_path_count 1000000 -format end -digits 1 > $scratch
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
    puts $out [format "%-10s endpoints %6d wns %8s tns %10.1f failing %d" $name $endpoints $worst $total $count]
  }
  file delete $scratch
  close $out
}
