source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
set out $::env(OUT_DIR)

# one corner a session, since with several loaded a view takes the slow corner's clock to output
set corner [expr {$view in {slow typical fast} ? $view : "slow"}]
read_libraries $corner
read_db $::env(IN_DIR)/rrc.odb
set ::clock_tree_built 1

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/rrc.lef
} elseif {$view eq "physical"} {
  write_verilog $out/rrc_physical.v
} elseif {$view eq "netlist"} {
  # fill, decap and taps carry no function, so the logical netlist leaves them out
  write_verilog -remove_cells [concat $fill_cells $tap_master] $out/rrc.v
} elseif {$view in {func shift}} {
  # the parasitics go in first, since the budgets take their reference register as the constraints are read
  read_spef $::env(IN_DIR)/rrc.spef
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  write_sdc $out/rrc_$view.sdc
} else {
  # the timing model would count the input drivers into every arc, so it is
  # written from a copy of the constraints without them
  set model_sdc $out/sdc_$view
  file mkdir $model_sdc
  foreach sdc [glob [file dirname [lindex $::env(SDC_FILES) 0]]/*.sdc] {
    set source [open $sdc]
    set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
    close $source
    set copy [open $model_sdc/[file tail $sdc] w]
    puts $copy [join $lines \n]
    close $copy
  }
  foreach sdc $::env(SDC_FILES) {
    read_sdc $model_sdc/[file tail $sdc]
  }
  source $platform_dir/setRC.tcl
  set_propagated_clock [all_clocks]
  read_spef $::env(IN_DIR)/rrc.spef
  write_timing_model -library_name rrc_$view -cell_name rrc $out/rrc_$view.lib
}
