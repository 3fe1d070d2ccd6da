# free row stretches
set row_sites {}
set site_width 0
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_sites [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}

# taps and end caps hold their sites
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc site_free {y left right} {
  global row_sites taken
  if {![dict exists $row_sites $y]} {
    return ""
  }
  set orient ""
  foreach segment [dict get $row_sites $y] {
    lassign $segment start end row_orient
    if {$left >= $start && $right <= $end} {
      set orient $row_orient
    }
  }
  if {$orient eq "" || ![dict exists $taken $y]} {
    return $orient
  }
  foreach span [dict get $taken $y] {
    if {$left < [lindex $span 1] && [lindex $span 0] < $right} {
      return ""
    }
  }
  return $orient
}

set db [ord::get_db]
set group [list tie $spare_tie {*}$spare_cells]
set group_width 0
foreach {kind master_name} $group {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  dict set group_masters $kind $master
  incr group_width [$master getWidth]
}

lassign $spare_grid columns grid_rows
set core [$block getCoreArea]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $grid_rows}]
set reach [expr {int($pitch_x / 2 / $site_width)}]
set report {}
set moved 0
set dropped {}
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
    set y [expr {[$core yMin] + ($grid_row + 0.5) * $pitch_y}]

    # nearest free stretch of a row, sideways by up to half a pitch, which takes a
    # point over an sram out to its channel
    set row_y [expr {[$core yMin] + int(($y - [$core yMin]) / $row_height) * $row_height}]
    set start_x [expr {[$core xMin] + round(($x - $group_width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
    set candidate_rows [list $row_y]
    for {set shift 1} {$shift <= 4} {incr shift} {
      lappend candidate_rows [expr {$row_y + $shift * $row_height}] [expr {$row_y - $shift * $row_height}]
    }
    set found ""
    for {set step 0} {$step <= $reach && $found eq ""} {incr step} {
      foreach offset [list $step [expr {-$step}]] {
        set left [expr {$start_x + $offset * $site_width}]
        foreach candidate_y $candidate_rows {
          set orient [site_free $candidate_y $left [expr {$left + $group_width}]]
          if {$orient ne ""} {
            set found [list $left $candidate_y $orient]
            break
          }
        }
        if {$found ne ""} break
      }
    }
    if {$found eq ""} {
      lappend dropped "${column}_$grid_row"
      continue
    }
    lassign $found left row_y orient
    if {abs($left - $start_x) > $group_width} {
      incr moved
    }

    # cells side by side, tie first, every input on the tie and every output open
    set name [format "%s%d_%02d" $spare_prefix $column $grid_row]
    set tie_net [odb::dbNet_create $block ${name}_low]
    dict lappend taken $row_y [list $left [expr {$left + $group_width}]]
    foreach {kind master_name} $group {
      set master [dict get $group_masters $kind]
      set inst [odb::dbInst_create $block $master ${name}_$kind]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {$kind eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $tie_net
        } elseif {$kind ne "tie" && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      $inst setOrient $orient
      $inst setLocation $left $row_y
      # fixed and untouchable, so that repair and legalization leave them alone. An
      # eco clears the flag on the cells and the tie net that it takes.
      $inst setPlacementStatus LOCKED
      $inst setDoNotTouch 1
      lappend report [format "%s %s %.3f %.3f %s" ${name}_$kind $master_name \
        [expr {double($left) / $dbu}] [expr {double($row_y) / $dbu}] $orient]
      set left [expr {$left + [$master getWidth]}]
    }
    $tie_net setDoNotTouch 1
  }
}
global_connect

set groups [expr {$columns * $grid_rows - [llength $dropped]}]
set group_area [expr {double($group_width) * $row_height / $dbu / $dbu}]
set file [open $::env(OUT_DIR)/spares.rpt w]
puts $file [join $report \n]
close $file
puts [format "spares: %d groups of %d cells on a %d x %d grid, pitch %.2f x %.2f um, %.1f um2, %d moved off an sram, dropped: %s" \
  $groups [expr {[llength $group] / 2}] $columns $grid_rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] \
  [expr {$groups * $group_area}] $moved [expr {[llength $dropped] ? [join $dropped] : "none"}]]
