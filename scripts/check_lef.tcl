# usage: CHECK_ROUTED_ODB=... CHECK_LEF=... openroad -exit scripts/check_lef.tcl
# The written abstract against the routed database: outline, every signal
# pin on its edge and layer, no M7 shape within one spacing of a reserved
# track, and every other part of M1 to M9 covered by obstructions or supply
# pins.

read_db $::env(CHECK_ROUTED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

source [file join [file dirname [info script]] .. flow scripts lef_shapes.tcl]

set failures 0
proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "check_lef: ok    $name: $detail"
  } else {
    puts "check_lef: FAIL  $name: $detail"
    incr failures
  }
}

proc edge_of {box} {
  global die
  lassign $box x_low y_low x_high y_high
  set edges {}
  if {$x_low == [$die xMin]} { lappend edges west }
  if {$x_high == [$die xMax]} { lappend edges east }
  if {$y_low == [$die yMin]} { lappend edges south }
  if {$y_high == [$die yMax]} { lappend edges north }
  return $edges
}

# LEF shapes
# Each RECT becomes {kind name layer x_low y_low x_high y_high} in database
# units, with kind pin or obs.
set shapes {}
set directions [dict create]
set size ""
set pin ""
set kind ""
set layer ""
set lines 0
set file [open $::env(CHECK_LEF)]
while {[gets $file line] >= 0} {
  incr lines
  set words [regexp -all -inline {\S+} [string map {; { ; }} $line]]
  switch -- [lindex $words 0] {
    SIZE {
      set size [list [lindex $words 1] [lindex $words 3]]
    }
    PIN {
      set pin [lindex $words 1]
      set kind pin
    }
    DIRECTION {
      dict set directions $pin [lindex $words 1]
    }
    OBS {
      set pin ""
      set kind obs
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {$kind eq ""} {
        error "check_lef: RECT outside a pin or OBS at line $lines"
      }
      set box [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]
      lappend shapes [list $kind $pin $layer {*}$box]
    }
    END {
      if {[lindex $words 1] eq $pin && $pin ne ""} {
        set kind ""
      } elseif {$kind eq "obs" && [llength $words] == 1} {
        set kind ""
      }
    }
  }
}
close $file
if {![llength $shapes]} {
  error "check_lef: no shapes read from $::env(CHECK_LEF)"
}

# outline
set die_size [list [microns [$die dx]] [microns [$die dy]]]
result outline [expr {[llength $size] == 2 && [format %.3f [lindex $size 0]] eq [lindex $die_size 0] \
  && [format %.3f [lindex $size 1]] eq [lindex $die_size 1]}] "SIZE $size against the die $die_size"

# signal pins, on the layer and edge of the database's pins
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr checked
  set name [$bterm getName]
  set expected [pin_shapes $bterm]
  set found {}
  foreach shape $shapes {
    if {[lindex $shape 0] eq "pin" && [lindex $shape 1] eq $name} {
      lappend found [lrange $shape 2 end]
    }
  }
  if {![dict exists $directions $name] || [dict get $directions $name] ne [$bterm getIoType]} {
    lappend wrong "$name has the wrong direction"
  } elseif {[lsort $found] ne [lsort $expected]} {
    lappend wrong "$name differs from the database ($found)"
  } else {
    foreach shape $found {
      if {![llength [edge_of [lrange $shape 1 end]]]} {
        lappend wrong "$name on [lindex $shape 0] does not touch the die edge"
      }
    }
  }
}
set extra [lmap name [dict keys $directions] {
  if {$name in {VDD VSS} || [$block findBTerm $name] ne "NULL"} continue
  set name
}]
if {[llength $extra]} {
  lappend wrong "[llength $extra] pins not in the database, e.g. [lindex $extra 0]"
}
result "pins" [expr {$checked > 0 && ![llength $wrong]}] \
  [expr {[llength $wrong] ? "[llength $wrong] wrong, e.g. [lindex $wrong 0]" : "$checked signal pins on their edge and layer"}]

# supply pins on M8 and M9
foreach net {VDD VSS} {
  set layers [lsort -unique [lmap shape $shapes {
    if {[lindex $shape 0] ne "pin" || [lindex $shape 1] ne $net} continue
    lindex $shape 2
  }]]
  result "supply $net" [expr {$layers eq {M8 M9}}] "pin shapes on [expr {[llength $layers] ? $layers : {no layer}}]"
}

# reserved M7 tracks
set clearance [reserved_clearance]
set reserved [reserved_tracks $block]
set first [lindex $reserved 0]
set pitch [expr {[lindex $reserved 1] - $first}]
set blocked {}
set m7_boxes {}
foreach shape $shapes {
  if {[lindex $shape 2] ne "M7"} {
    continue
  }
  lassign [lrange $shape 3 end] x_low y_low x_high y_high
  lappend m7_boxes [list $x_low $y_low $x_high $y_high]
  set index [expr {max(0, int(floor(double($x_low - $clearance - $first) / $pitch)))}]
  for {} {$index < [llength $reserved]} {incr index} {
    set x [lindex $reserved $index]
    if {$x - $clearance >= $x_high} {
      break
    }
    if {$x_low < $x + $clearance && $x_high > $x - $clearance} {
      set owner [expr {[lindex $shape 0] eq "pin" ? "pin [lindex $shape 1]" : "obstruction"}]
      lappend blocked "$owner [microns $x_low]..[microns $x_high] at x = [microns $x] um"
    }
  }
}
result "reserved tracks" [expr {[llength $reserved] > 0 && ![llength $blocked]}] \
  [expr {[llength $blocked] ? "[llength $blocked] M7 shapes within [microns $clearance] um of a reserved track, e.g. [lindex $blocked 0]" : \
    "[llength $reserved] tracks from x = [microns $first] um every [microns $pitch] um, each open [microns $clearance] um either side"}]

# Area covered by the union of boxes, in vertical slabs.
proc covered {boxes} {
  set edges {}
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -integer -unique $edges]
  set area 0.0
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set left [lindex $edges $i]
    set right [lindex $edges [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      if {[lindex $box 0] <= $left && [lindex $box 2] >= $right} {
        lappend spans [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set top ""
    set length 0.0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$top eq "" || $low >= $top} {
        set length [expr {$length + $high - $low}]
        set top $high
      } elseif {$high > $top} {
        set length [expr {$length + $high - $top}]
        set top $high
      }
    }
    set area [expr {$area + $length * ($right - $left)}]
  }
  return $area
}

# coverage of M1 to M9
# Only the reserved openings of M7 may stay uncovered.
set die_area [expr {double([$die dx]) * [$die dy]}]
set open_area 0.0
foreach x $reserved {
  set low [expr {max([$die xMin], $x - $clearance)}]
  set high [expr {min([$die xMax], $x + $clearance)}]
  set open_area [expr {$open_area + double($high - $low) * [$die dy]}]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set boxes {}
  foreach shape $shapes {
    if {[lindex $shape 2] eq $layer} {
      lassign [lrange $shape 3 end] x_low y_low x_high y_high
      lappend boxes [list [expr {max($x_low, [$die xMin])}] [expr {max($y_low, [$die yMin])}] \
        [expr {min($x_high, [$die xMax])}] [expr {min($y_high, [$die yMax])}]]
    }
  }
  set expected [expr {$layer eq "M7" ? $die_area - $open_area : $die_area}]
  set area [covered $boxes]
  result "coverage $layer" [expr {abs($area - $expected) < 1.0}] \
    [format "%.3f um2 covered of %.3f um2" [expr {$area / $dbu / $dbu}] [expr {$expected / $dbu / $dbu}]]
}

if {$failures} {
  puts "check_lef: FAIL $failures checks"
  exit 1
}
puts "check_lef: all checks passed on $::env(CHECK_LEF)"
