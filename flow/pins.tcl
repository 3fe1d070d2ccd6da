proc port_names {args} {
  set names {}
  foreach pattern $args {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  }
  return $names
}

# the clock goes in the middle of its bus, the rest evenly from one end to the other
proc place_bus {edge layer clock pins from to} {
  global die_width die_height
  set half [expr {[llength $pins] / 2}]
  set ordered [concat [lrange $pins 0 [expr {$half - 1}]] $clock [lrange $pins $half end]]
  set step [expr {($to - $from) / double([llength $ordered] - 1)}]
  set position $from
  foreach pin $ordered {
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_height] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set middle [expr {$die_height / 2.0}]

# forwarded buses, west: m2s in the north half, s2m in the south half
foreach {direction from to} [list m2s [expr {$middle + $pin_edge_margin}] [expr {$die_height - $pin_edge_margin}] \
                                  s2m $pin_edge_margin [expr {$middle - $pin_edge_margin}]] {
  set bus [port_names ${direction}_rst_n ${direction}_valid ${direction}_lane0* ${direction}_lane1* \
                      ${direction}_lane2* ${direction}_lane3*]
  place_bus west $west_layer fclk_$direction $bus $from $to
}

# event stream, east, below the log sram
set event_top [expr {min($middle + 60.0, $log_y - $pin_edge_margin)}]
set event_bottom [expr {2 * $middle - $event_top}]
place_bus east $east_layer core_clk [port_names core_rst_n evt_ready evt_valid evt_data*] $event_bottom $event_top

# ahb, north, west of the log sram
set ahb [port_names hresetn hsel htrans* hwrite hsize* hready haddr* hwdata* hreadyout hresp hrdata*]
place_bus north $north_layer hclk $ahb $pin_edge_margin [expr {$log_x - $pin_edge_margin}]

# scan, south, chains in index order from west to east
set scan {}
foreach in [port_names scan_in*] out [port_names scan_out*] {
  lappend scan $in $out
}
place_bus south $south_layer $scan_enable_port $scan $pin_edge_margin [expr {$die_width - $pin_edge_margin}]
