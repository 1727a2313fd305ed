# A few leaves of the gated clocks get sinks far from their buffer, and their
# slew then breaks the clock limit at TT (R1: 73 ps on 22 pins). Each such
# buffer moves to the centroid of its sinks. A move that leaves the leaf's
# worst slew higher, for instance because legalization pushed the buffer off
# a macro, is taken back. The limit is at the slow corner, whose slew is
# about 11% above TT's.
proc ::dac_leaf_slew {net_name} {
  set worst 0
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc ::dac_center_clock_leaves {limit_ps} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $limit_ps} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    dict set leaves [get_full_name [get_cells -of_objects $driver]] [get_full_name $net]
  }

  set moves [dict create]
  dict for {name net_name} $leaves {
    set inst [$block findInst $name]
    set x_sum 0
    set y_sum 0
    set count 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
      incr count
    }
    dict set moves $name [list [$inst getLocation] [dac_leaf_slew $net_name]]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
  }
  if {![dict size $moves]} {
    return 0
  }
  detailed_placement
  estimate_parasitics -placement

  set kept 0
  dict for {name move} $moves {
    lassign $move location before
    set after [dac_leaf_slew [dict get $leaves $name]]
    if {$after < $before} {
      puts [format "clock_leaves: %s moved, worst sink slew %.1f to %.1f ps" $name $before $after]
      incr kept
    } else {
      [$block findInst $name] setLocation {*}$location
      puts [format "clock_leaves: %s left in place, worst sink slew %.1f, %.1f if moved" $name $before $after]
    }
  }
  if {$kept < [dict size $moves]} {
    detailed_placement
    estimate_parasitics -placement
  }
  return $kept
}
