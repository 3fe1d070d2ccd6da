proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc srams {master pattern} {
  set found {}
  foreach inst [get_cells -hierarchical $pattern] {
    if {[get_property [get_lib_cells -of_objects $inst] name] eq $master} {
      lappend found [get_name $inst]
    }
  }
  lsort -dictionary $found
}

proc place_sram {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set way_master [$db findMaster fakeram_256x64]
set way_width [expr {[$way_master getWidth] / double($dbu)}]
set way_height [expr {[$way_master getHeight] / double($dbu)}]
set log_master [$db findMaster fakeram7_64x256]
set log_width [expr {[$log_master getWidth] / double($dbu)}]
set log_height [expr {[$log_master getHeight] / double($dbu)}]

set request_ways [srams fakeram_256x64 $request_table_pattern]
set shadow_ways [srams fakeram_256x64 $shadow_table_pattern]
set log_rams [srams fakeram7_64x256 *]
if {[llength $request_ways] != 4 || [llength $shadow_ways] != 4 || [llength $log_rams] != 1} {
  error "expected 4 request, 4 shadow and 1 log srams, found: $request_ways / $shadow_ways / $log_rams"
}

# log sram in the north-east corner, pins west
set log_x [snap [expr {$core_right - $log_width}] 0.054]
set log_y [expr {$core_top - $log_height}]
if {$log_x + $log_width > $core_right} { set log_x [expr {$log_x - 0.054}] }
place_sram [lindex $log_rams 0] $log_x $log_y R0

# both tables stand in one column block, a pin channel west of the log sram. The
# left column is mirrored so that every way faces the central channel.
set right_x [snap [expr {$log_x - $pin_channel - $way_width}] 0.054]
set left_x [snap [expr {$right_x - $pin_channel - $way_width}] 0.054]
set gap [expr {($core_top - $core_bottom - 4 * $way_height - 2 * $way_gap) / 3.0}]
set shadow_y [snap [expr {$core_bottom + $gap}] 2.16]
set request_y [snap [expr {$shadow_y + 2 * $way_height + $way_gap + $gap}] 2.16]

foreach {ways base_y} [list $request_ways $request_y $shadow_ways $shadow_y] {
  lassign $ways way0 way1 way2 way3
  set upper_y [expr {$base_y + $way_height + $way_gap}]
  place_sram $way0 $left_x $upper_y MY
  place_sram $way1 $left_x $base_y MY
  place_sram $way2 $right_x $upper_y R0
  place_sram $way3 $right_x $base_y R0
}
