# clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  global clock_roots
  set root ""
  set seen {}
  while {$net ne "NULL"} {
    if {[dict exists $clock_roots $net]} {
      set root [dict get $clock_roots $net]
      break
    }
    lappend seen $net
    set root ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set inputs [lmap iterm [$driver getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  foreach net $seen {
    dict set clock_roots $net $root
  }
  return $root
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# serpentine through bands of the strip, up one half and down the other
proc serpentine {flops up} {
  global scan_band dbu
  set band [expr {round($scan_band * $dbu)}]
  set keyed {}
  foreach flop $flops {
    lassign [inst_center $flop] x y
    set row [expr {$y / $band}]
    if {!$up} { set row [expr {-$row}] }
    set column [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $column $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set clock_roots {}
set domains {}
foreach inst [$block getInsts] {
  if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} continue
  if {[string match $spare_prefix* [$inst getName]]} continue
  dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
}

set scan_enable [$block findNet $scan_enable_port]
set chain 0
set chain_report {}
foreach {clock count} $scan_chains {
  if {![dict exists $domains $clock]} {
    error "scan: no flops in the $clock domain, found [dict keys $domains]"
  }
  set flops [dict get $domains $clock]
  dict unset domains $clock

  # strips of equal count from west to east
  set by_x [lmap entry [lsort -integer -index 0 [lmap flop $flops { list [lindex [inst_center $flop] 0] $flop }]] { lindex $entry 1 }]
  set size [expr {int(ceil([llength $by_x] / double($count)))}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set members [lrange $by_x [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    set half [expr {[llength $members] / 2}]
    set order [concat [serpentine [lrange $members 0 [expr {$half - 1}]] 1] \
                      [serpentine [lrange $members $half end] 0]]

    # a chain must not end on a synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [string match $sync_first_stage_pattern [[lindex $order $last] getName]]} {
      incr last -1
    }
    if {$last < 0} {
      error "scan: chain $chain holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tie [$out getNet]
    $out connect $previous
    if {[llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] <= 1} {
      foreach iterm [$tie getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie
    }
    lappend chain_report [format "chain %2d %-9s %5d flops, last %s" $chain $clock [llength $order] [[lindex $order end] getName]]
    incr chain
  }
}
if {[dict size $domains] > 0} {
  error "scan: flops in domains without chains: [dict keys $domains]"
}
set file [open $::env(OUT_DIR)/scan_chains.rpt w]
puts $file [join $chain_report \n]
close $file
puts [join $chain_report \n]
