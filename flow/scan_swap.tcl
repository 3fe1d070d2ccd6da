# each flop becomes its scan twin under the same name, so that equivalence checking
# and sign-off still pair it with the rtl. SI stays open until the chains are
# stitched after global placement.
set scan_enable [$block findNet $scan_enable_port]
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin eq ""} continue
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}.scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped for their scan twins"

# clock gates that synthesis inferred have their test enable tied low, so they
# would hold their flops' clocks off while the chains shift. Every gate opens
# with scan_en, and the ties that served only those pins go.
set opened 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $scan_enable} continue
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set ties [[$iterm getInst] getName] 1
      }
    }
    $enable disconnect
  }
  $enable connect $scan_enable
  incr opened
}
set removed 0
foreach name [dict keys $ties] {
  set tie [$block findInst $name]
  set loads 0
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { incr loads }
      }
      incr loads [llength [$net getBTerms]]
    }
  }
  if {$loads > 0} continue
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $tie
  incr removed
}
puts "scan: $opened clock gates open with $scan_enable_port, $removed ties removed"
