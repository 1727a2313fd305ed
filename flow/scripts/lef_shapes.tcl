proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# shapes of a pin, each {layer x_low y_low x_high y_high}
proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# reserved M7 tracks
# Every third track from the first of the grid stays open, together with
# one spacing on either side, so that a minimum-width wire on it is legal
# against the block's own M7 on the neighbouring tracks.
proc reserved_tracks {block} {
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
  set reserved {}
  for {set index 0} {$index < [llength $tracks]} {incr index 3} {
    lappend reserved [lindex $tracks $index]
  }
  return $reserved
}

proc reserved_clearance {} {
  set m7 [[ord::get_db_tech] findLayer M7]
  return [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
}
