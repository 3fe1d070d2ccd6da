read_db $::env(IN_DIR)/rrc.odb
set block [ord::get_db_block]
set out [open $::env(OUT_FILE) w]

set clock_ports {core_clk fclk_m2s fclk_s2m hclk}
set clock_bits {core_clk 1 fclk_m2s 2 fclk_s2m 4 hclk 8}

# input ports by the clock that times them, scan ports by none
set port_clock {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob -- $name {
    m2s_* {set clock fclk_m2s}
    s2m_* {set clock fclk_s2m}
    h* {set clock hclk}
    evt_* - core_rst_n {set clock core_clk}
    default {set clock ""}
  }
  dict set port_clock $name $clock
}

proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isFiller] || [$master isEndCap] || [string match {DECAP*} $name] || [string match {TAPCELL*} $name]} {
    return physical
  }
  if {[string match {ICG*} $name]} {
    return gate
  }
  if {[$master isSequential] || [string match {SDF*} $name] || [string match {DFF*} $name]} {
    return flop
  }
  if {[string match {BUF*} $name] || [string match {INV*} $name] || [string match {CKINV*} $name] || [string match {HB*} $name]} {
    return buffer
  }
  return logic
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc is_clock_pin {iterm} {
  set mterm [$iterm getMTerm]
  expr {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk}}
}

# unit gates are the rrc_clock_gate instances of each unit. the fifo entry gates
# are rrc_clock_gate instances too, but gate one register group, so they count as leaf gates.
proc gate_role {name} {
  if {[string match {*u_clock_gate*.u_icg} $name]} {
    return unit
  }
  return leaf
}

# clock trees
set kind {}
set clock_of {}
set clock_cells {}
set sinks {}
foreach port $clock_ports {
  set net [[$block findBTerm $port] getNet]
  set todo [list [list $net $port "" "" "-"]]
  while {[llength $todo]} {
    lassign [lindex $todo end] net clock unit_gate leaf_gate parent
    set todo [lrange $todo 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      set type [cell_kind $inst]
      dict set kind $name $type
      if {$type eq "buffer"} {
        set level [expr {$leaf_gate ne "" ? "leaf" : ($unit_gate ne "" ? "unit" : "root")}]
        dict set clock_of $name $clock
        lappend clock_cells [list $name $clock $level $unit_gate $leaf_gate $parent [[$inst getMaster] getName]]
        lappend todo [list [output_net $inst] $clock $unit_gate $leaf_gate $name]
      } elseif {$type eq "gate" && [[$iterm getMTerm] getName] eq "CLK"} {
        set role [gate_role $name]
        dict set clock_of $name $clock
        lappend clock_cells [list $name $clock ${role}_gate $unit_gate $leaf_gate $parent [[$inst getMaster] getName] \
          [[output_net $inst] getName]]
        if {$role eq "unit"} {
          lappend todo [list [output_net $inst] $clock $name $leaf_gate $name]
        } else {
          lappend todo [list [output_net $inst] $clock $unit_gate $name $name]
        }
      } elseif {($type eq "flop" || $type eq "macro") && [is_clock_pin $iterm]} {
        dict set clock_of $name $clock
        lappend sinks [list $name $clock $type $unit_gate $leaf_gate $parent]
      } elseif {$type ne "gate"} {
        puts "breakdown: clock $clock reaches [[$iterm getMTerm] getName] of $name ($type)"
        lappend sinks [list $name $clock other $unit_gate $leaf_gate $parent]
      }
    }
  }
}
puts "breakdown: [llength $clock_cells] clock cells, [llength $sinks] clock sinks"

foreach row $clock_cells {
  puts $out "clock\t[join $row \t]"
}
foreach row $sinks {
  puts $out "sink\t[join $row \t]"
}

# data logic: each cell takes the clocks of the registers and ports that it feeds and
# of those that feed it, and the nearest register downstream (else upstream) names its unit
set all_kind {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $kind $name]} {
    dict set all_kind $name clock_[dict get $kind $name]
  } else {
    dict set all_kind $name [cell_kind $inst]
  }
}

proc is_logic {inst} {
  expr {[dict get $::all_kind [$inst getName]] in {logic buffer}}
}

proc spread {direction seeds} {
  set mask {}
  set nearest {}
  set queue $seeds
  set head 0
  while {$head < [llength $queue]} {
    lassign [lindex $queue $head] inst bits source
    incr head
    set name [$inst getName]
    set old [expr {[dict exists $mask $name] ? [dict get $mask $name] : 0}]
    if {![dict exists $nearest $name]} {
      dict set nearest $name $source
    }
    if {($old | $bits) == $old} continue
    dict set mask $name [expr {$old | $bits}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {$direction eq "down" && [$iterm isInputSignal]} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [is_logic [$other getInst]]} {
            lappend queue [list [$other getInst] $bits $source]
          }
        }
      } elseif {$direction eq "up" && [$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {[$other isInputSignal] && [is_logic [$other getInst]]} {
            lappend queue [list [$other getInst] $bits $source]
          }
        }
      }
    }
  }
  list $mask $nearest
}

set down_seeds {}
set up_seeds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set type [dict get $all_kind $name]
  if {$type ni {clock_flop clock_macro clock_gate flop macro}} continue
  set bits [expr {[dict exists $clock_of $name] ? [dict get $clock_bits [dict get $clock_of $name]] : 0}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal] && ![is_clock_pin $iterm]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [is_logic [$other getInst]]} {
          lappend down_seeds [list [$other getInst] $bits $name]
        }
      }
    } elseif {[$iterm isOutputSignal] && $type ne "clock_gate"} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && [is_logic [$other getInst]]} {
          lappend up_seeds [list [$other getInst] $bits $name]
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {$port in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "" || $net eq "NULL"} continue
  set clock [dict get $port_clock $port]
  set bits [expr {$clock eq "" ? 0 : [dict get $clock_bits $clock]}]
  foreach other [$net getITerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$other isOutputSignal] && [is_logic [$other getInst]]} {
      lappend down_seeds [list [$other getInst] $bits port:$port]
    } elseif {[$bterm getIoType] eq "INPUT" && [$other isInputSignal] && [is_logic [$other getInst]]} {
      lappend up_seeds [list [$other getInst] $bits port:$port]
    }
  }
}
lassign [spread down $down_seeds] down_mask down_name
lassign [spread up $up_seeds] up_mask up_name
puts "breakdown: [dict size $down_mask] logic cells feed registers, [dict size $up_mask] are fed by them"

dict for {name type} $all_kind {
  if {$type in {logic buffer}} {
    set down [expr {[dict exists $down_mask $name] ? [dict get $down_mask $name] : 0}]
    set up [expr {[dict exists $up_mask $name] ? [dict get $up_mask $name] : 0}]
    set near_down [expr {[dict exists $down_name $name] ? [dict get $down_name $name] : "-"}]
    set near_up [expr {[dict exists $up_name $name] ? [dict get $up_name $name] : "-"}]
    puts $out "logic\t$name\t$type\t$down\t$up\t$near_down\t$near_up"
  } elseif {$type in {flop macro gate physical}} {
    puts $out "$type\t$name"
  }
}
close $out
