# the database of a layout that an eco wrote as def, with its parasitics
source [file join [file dirname [info script]] common.tcl]

set out $::env(OUT_DIR)

read_libraries $timing_corners
read_def $::env(IN_DIR)/rrc.def
set block [ord::get_db_block]

# the def keeps no do-not-touch flag and no locked status: unused spares get theirs back, found as
# cells whose inputs all hang on a tie-low cell and whose outputs are open, with the tie cells and
# their nets
set spares 0
foreach net [$block getNets] {
  set tie ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq ""} continue
  set unused {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $tie} continue
    set open 1
    foreach pin [$inst getITerms] {
      set type [[$pin getMTerm] getSigType]
      if {$type in {POWER GROUND}} continue
      set pin_net [$pin getNet]
      if {[[$pin getMTerm] getIoType] eq "OUTPUT" && $pin_net ne "NULL"} { set open 0 }
      if {[[$pin getMTerm] getIoType] eq "INPUT" && $pin_net ne $net} { set open 0 }
    }
    if {$open} {
      lappend unused $inst
    }
  }
  if {[llength $unused] == 0} continue
  $tie setDoNotTouch 1
  $tie setPlacementStatus LOCKED
  $net setDoNotTouch 1
  foreach inst [lsort -unique $unused] {
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
    incr spares
  }
}
puts "load: $spares unused spare cells kept untouchable"

check_placement
save_stage

set ::clock_tree_built 1
read_constraints
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/rrc.spef
