# A few leaves of the gated clocks get sinks far from their buffer, and their
# slew then breaks the clock limit at TT (R1: 73 ps on 22 pins). Each such
# buffer moves to the centroid of its sinks. A move that leaves the leaf's
# worst slew higher, for instance because legalization pushed the buffer off
# a macro, is taken back. The limit is at the slow corner, whose slew is
# about 11% above TT's.
#
# The placement estimate does not see the detour around a macro, so a leaf
# whose sinks sit in a macro channel 40 to 60 um from its buffer passed here
# and reached 135 ps at TT after global routing. With far_um set, a leaf
# with a sink further than that from its buffer moves too, and the move is
# kept if it brings the farthest sink nearer without raising the slew over
# the limit. Dummy loads of the tree builder move with their buffer.
proc ::dac_leaf_slew {net_name} {
  set worst 0
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc ::dac_is_dummy_load {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# farthest sink of a leaf from its buffer in um
proc ::dac_leaf_reach {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] driver_x driver_y
  set reach 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal] || [::dac_is_dummy_load $iterm]} continue
    lassign [[$iterm getInst] getLocation] x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  return [expr {$reach / double($dbu)}]
}

proc ::dac_center_clock_leaves {limit_ps {far_um 0}} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {![llength $driver]} continue
    set name [get_full_name [get_cells -of_objects $driver]]
    if {[dict exists $leaves $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set far [expr {$far_um > 0 && [regexp {^BUF} [[$inst getMaster] getName]] && [::dac_leaf_reach $inst] > $far_um}]
    if {$far || [get_property $pin slew_max] > $limit_ps} {
      dict set leaves $name [get_full_name $net]
    }
  }

  set moves [dict create]
  dict for {name net_name} $leaves {
    set inst [$block findInst $name]
    set x_sum 0
    set y_sum 0
    set count 0
    set dummies {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[::dac_is_dummy_load $iterm]} {
        lappend dummies [$iterm getInst]
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
      incr count
    }
    if {!$count} continue
    dict set moves $name [list [$inst getLocation] [dac_leaf_slew $net_name] [::dac_leaf_reach $inst] $dummies]
    set x [expr {$x_sum / $count}]
    set y [expr {$y_sum / $count}]
    foreach cell [concat $inst $dummies] {
      $cell setPlacementStatus PLACED
      $cell setLocation $x $y
    }
  }
  if {![dict size $moves]} {
    return 0
  }
  detailed_placement
  estimate_parasitics -placement

  set kept 0
  dict for {name move} $moves {
    lassign $move location before reach_before dummies
    set inst [$block findInst $name]
    set after [dac_leaf_slew [dict get $leaves $name]]
    set reach_after [::dac_leaf_reach $inst]
    if {$after < $before || ($reach_after < $reach_before - 5.0 && $after <= $limit_ps)} {
      puts [format "clock_leaves: %s moved, worst sink slew %.1f to %.1f ps, farthest sink %.0f to %.0f um" \
        $name $before $after $reach_before $reach_after]
      incr kept
    } else {
      foreach cell [concat $inst $dummies] {
        $cell setLocation {*}$location
      }
      puts [format "clock_leaves: %s left in place, worst sink slew %.1f, %.1f if moved" $name $before $after]
    }
  }
  if {$kept < [dict size $moves]} {
    detailed_placement
    estimate_parasitics -placement
  }
  return $kept
}
