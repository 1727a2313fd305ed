set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set stack_pitch [expr {round(2.16 * $dbu)}]

# V6 and V7 cuts of 32 nm at a pitch of 96 nm stay clear of the deck's 45 nm
# cut spacing. The M7 landing reaches 27 nm past the outer cuts.
set cut_pitch [expr {round(0.096 * $dbu)}]
set landing [expr {round(0.027 * $dbu)}]

proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# free M7 tracks
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] == $m7} {
    dict set reserved [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set free_tracks {}
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {![dict exists $reserved $x]} {
    lappend free_tracks $x
  }
}
if {[dict size $reserved] == 0} {
  error "pdn stacks: no reserved M7 tracks found, the floorplan must create them first"
}

# stacks from M6 to M8 where straps of one net overlap
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set stacks 0
  foreach lower [strap_boxes $net M6] {
    foreach upper [strap_boxes $net M8] {
      set x_low [expr {max([$lower xMin], [$upper xMin])}]
      set x_high [expr {min([$lower xMax], [$upper xMax])}]
      set y_low [expr {max([$lower yMin], [$upper yMin])}]
      set y_high [expr {min([$lower yMax], [$upper yMax])}]
      if {$x_high <= $x_low || $y_high - $y_low < 2 * $landing} {
        continue
      }

      set cut_count [expr {($y_high - $y_low - 2 * $landing) / $cut_pitch + 1}]
      set first_cut [expr {($y_low + $y_high - ($cut_count - 1) * $cut_pitch) / 2}]
      set last_cut [expr {$first_cut + ($cut_count - 1) * $cut_pitch}]

      set next [expr {$x_low + $stack_pitch / 2}]
      foreach x $free_tracks {
        if {$x < $next || $x > $x_high - $stack_pitch / 2} {
          continue
        }
        odb::dbSBox_create $swire $m7 [expr {$x - [$m7 getWidth] / 2}] \
          [expr {$first_cut - $landing}] [expr {$x + [$m7 getWidth] / 2}] \
          [expr {$last_cut + $landing}] STRIPE
        for {set y $first_cut} {$y <= $last_cut} {incr y $cut_pitch} {
          odb::dbSBox_create $swire $via67 $x $y STRIPE
          odb::dbSBox_create $swire $via78 $x $y STRIPE
        }
        incr stacks
        set next [expr {$x + $stack_pitch}]
      }
    }
  }
  puts "pdn stacks: $net_name $stacks stacks of $cut_count cuts from M6 to M8"
  if {$stacks == 0} {
    error "pdn stacks: no M8 strap of $net_name lies over an M6 strap"
  }
}
