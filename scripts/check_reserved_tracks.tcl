# usage: CHECK_ROUTED_ODB=... openroad -exit scripts/check_reserved_tracks.tcl
# Every third M7 track, counted from the first track of the grid, is kept
# free of all metal for the SoC's I/O spine. A shape is on a reserved track
# when it overlaps the track's centre line widened to one M7 wire.

read_db $::env(CHECK_ROUTED_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set dbu [$block getDbUnitsPerMicron]

# a bad case plants its faults here
if {[info exists ::env(CHECK_MODIFY)]} {
  source $::env(CHECK_MODIFY)
}

set tracks [[$block findTrackGrid $m7] getGridX]
set first [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $first}]

# reserved track under the x range low..high, or -1
proc reserved_track {low high} {
  global first pitch half_width
  set index [expr {int(floor(double($low - $half_width - $first) / $pitch))}]
  set last [expr {int(ceil(double($high + $half_width - $first) / $pitch))}]
  for {} {$index <= $last} {incr index} {
    set x [expr {$first + $index * $pitch}]
    if {$index % 3 == 0 && $low < $x + $half_width && $high > $x - $half_width} {
      return $x
    }
  }
  return -1
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

set found [dict create signal {} via {} pin {} fill {} supply {}]
set examined [dict create signal 0 via 0 pin 0 fill 0 supply 0]
proc record {kind name low high} {
  global found examined
  dict incr examined $kind
  set x [reserved_track $low $high]
  if {$x >= 0} {
    dict lappend found $kind "$name at x = [microns $x] um"
  }
}

proc via_boxes {via x y name kind} {
  global m7
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] == $m7} {
      record $kind $name [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]
    }
  }
}

# signal wires and their vias, decoded path by path
set routed_nets 0
set patched {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  set name [$net getName]
  $decoder begin $wire
  set layer ""
  set point ""
  set width 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                      $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set point ""
    } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      if {$opcode == $::odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set extension [expr {$width / 2}]
      } else {
        lassign [$decoder getPoint_ext] x y extension
      }
      if {$point ne "" && $layer == $m7} {
        lassign $point previous_x previous_y previous_extension
        if {$x == $previous_x} {
          record signal $name [expr {$x - $width / 2}] [expr {$x + $width / 2}]
        } else {
          record signal $name [expr {min($x, $previous_x) - $extension}] \
            [expr {max($x, $previous_x) + $extension}]
        }
      }
      set point [list $x $y $extension]
    } elseif {$opcode in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
      set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lassign $point x y
      via_boxes $via $x $y $name via
      set layer [$decoder getLayer]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT && $layer == $m7} {
      lappend patched $net
    }
  }
}

# The decoder's patch rectangles cannot be read from Tcl, so when a net has
# an M7 patch the nets are written as DEF and every M7 patch is read there.
if {[llength $patched]} {
  set def_file [file tempfile def_path reserved_tracks.def]
  close $def_file
  write_def $def_path
  set def [open $def_path]
  set in_nets 0
  set name ""
  while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      set in_nets 0
    } elseif {$in_nets} {
      regexp {^\s*- (\S+)} $line -> name
      if {![regexp {(?:ROUTED|NEW) M7 (.*)} $line -> segment]} {
        continue
      }
      # a patch is relative to the last point, whose x may be given as *
      set x ""
      foreach {match patch values} [regexp -all -inline {(RECT )?\(([^)]*)\)} $segment] {
        if {$patch eq ""} {
          set point_x [lindex $values 0]
          if {$point_x ne "*"} {
            set x $point_x
          }
        } else {
          lassign $values low_x low_y high_x high_y
          record signal $name [expr {$x + $low_x}] [expr {$x + $high_x}]
        }
      }
    }
  }
  close $def
  file delete $def_path
  puts "check_reserved_tracks: M7 patches of [llength [lsort -unique $patched]] nets read from DEF"
}

# supply wires and vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        via_boxes $via $x $y [$net getName] supply
      } elseif {[$box getTechLayer] == $m7} {
        record supply [$net getName] [$box xMin] [$box xMax]
      }
    }
  }
}

# block pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] == $m7} {
        record pin [$bterm getName] [$box xMin] [$box xMax]
      }
    }
  }
}

# fill
foreach fill [$block getFills] {
  if {[$fill getTechLayer] == $m7} {
    set box [$fill getRect]
    record fill fill [$box xMin] [$box xMax]
  }
}

set failures 0
if {$routed_nets == 0} {
  puts "check_reserved_tracks: FAIL  the database has no routed nets"
  incr failures
}
set reserved [expr {([llength $tracks] + 2) / 3}]
dict for {kind shapes} $found {
  if {[llength $shapes]} {
    puts "check_reserved_tracks: FAIL  $kind: [llength $shapes] M7 shapes on reserved tracks, e.g. [lindex $shapes 0]"
    incr failures
  } else {
    puts "check_reserved_tracks: ok    $kind: none of [dict get $examined $kind] M7 shapes on the $reserved reserved tracks"
  }
}
if {$failures} {
  exit 1
}
puts "check_reserved_tracks: all checks passed, $routed_nets routed nets read"
