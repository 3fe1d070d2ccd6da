set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow common.tcl]

set mode $::env(MODE)
set sdc_file [file normalize $::env(SDC_FILE)]

read_libraries slow
read_db $::env(IN_DIR)/rrc.odb
set ::clock_tree_built 1
# parasitics before the constraints, whose budgets take their reference register as they are read
read_spef $::env(IN_DIR)/rrc_slow.spef
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# exception commands of a constraint file and the files it sources, each with the comment above it
proc exceptions {file} {
  set found {}
  set reason {}
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    set text [string trim $line]
    if {[string match "#*" $text]} {
      lappend reason [string trim [string range $text 1 end]]
      continue
    }
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $text -> name]} {
      lappend found {*}[exceptions [file join [file dirname $file] $name]]
    } elseif {[regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_case_analysis|set_disable_timing)\s} $text]} {
      # a short first line is the group's label, and a hold exception shares the reason of the bound above it
      if {[llength $reason] > 1 && [llength [lindex $reason 0]] <= 5} {
        set reason [lrange $reason 1 end]
      }
      if {![llength $reason] && [llength $found]} {
        set reason [list [lindex $found end 2]]
      }
      lappend found [list [file tail $file] $text [join $reason " "]]
    }
    if {$text eq "" || ![string match "#*" $text]} {
      set reason {}
    }
  }
  return $found
}

# the arguments of a constraint, with its object queries run
proc arguments {command} {
  uplevel #0 "list [string range $command [string first " " $command] end]"
}

# endpoints of the paths that an exception covers, each counted once
proc covered {command} {
  set words [arguments $command]
  set options {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-from -to -through}} {
      lappend options $word [lindex $words [incr index]]
    }
  }
  if {![llength $options]} {
    error "count_exceptions: no -from, -to or -through in $command"
  }
  set endpoints {}
  foreach path [find_timing_paths -path_delay max {*}$options -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set endpoints [get_full_name [get_property $path endpoint]] 1
  }
  return [dict size $endpoints]
}

# cell inputs that a port drives through its buffer tree, since a constant stops the timer's fanout
proc driven_pins {port} {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  set nets [list $net]
  set count 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set instance [$iterm getInst]
      set outputs [lmap other [$instance getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }]
      if {[regexp {^(BUF|INV|HB)} [[$instance getMaster] getName]] && [llength $outputs] == 1} {
        lappend nets [[lindex $outputs 0] getNet]
      } else {
        incr count
      }
    }
  }
  return $count
}

set out [open $::env(OUT_FILE) w]
foreach entry [exceptions $sdc_file] {
  lassign $entry file command reason
  if {[string match set_case_analysis* $command]} {
    set count 0
    foreach port [lindex [arguments $command] end] {
      incr count [driven_pins $port]
    }
    set kind "cell inputs"
  } else {
    set count [covered $command]
    set kind "endpoints"
  }
  puts $out [join [list $mode $file $count $kind $command $reason] \t]
}
close $out
