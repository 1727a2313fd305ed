set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "check_floorplan: ok    $name: $detail"
  } else {
    puts "check_floorplan: FAIL  $name: $detail"
    incr failures
  }
}

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc find_macro {block pattern} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

# utilization at the floorplan: standard cells and macros over the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_ODB)
set floorplan [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core_box [$floorplan getCoreArea]
set utilization [expr {100.0 * $area / ([$core_box dx] * double([$core_box dy]))}]
result utilization [expr {$utilization >= 45.0 && $utilization <= 55.0}] \
  [format "%.1f%% at the floorplan (45 to 55)" $utilization]

read_db $::env(CHECK_PLACED_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set m4_pitch [[$tech findLayer M4] getPitch]
# a bad case plants its faults here
if {[info exists ::env(CHECK_MODIFY)]} {
  source $::env(CHECK_MODIFY)
}

# outline, as set in the flow
set aspect [expr {double([$die dx]) / [$die dy]}]
set setting [lmap value $::env(DIE_AREA) {expr {round($value * [$block getDbUnitsPerMicron])}}]
set as_set [expr {$setting == [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]}]
result outline [expr {$aspect >= 1.3 && $aspect <= 1.5 && $as_set}] \
  [format "%s x %s um, %.2f to 1, %s DIE_AREA" [microns [$die dx]] [microns [$die dy]] $aspect \
    [expr {$as_set ? "as in" : "differs from"}]]

# macro rows
# Pins of the fakerams are on the west edge in R0, so the pair partners face
# each other: even positions MY (pipe 1 R180), odd positions R0 (pipe 1 MX).
set row_order {
  u_range_ram0 u_range_ram1 u_range_ram2 u_range_ram3 u_range_tag_ram
  u_granule_ram0 u_granule_ram1 u_granule_tag_ram u_context_ram
}
set expected_orient {0 {MY R0} 1 {R180 MX}}
foreach pipe {0 1} {
  set previous ""
  set position 0
  set problems {}
  foreach name $row_order {
    set inst [find_macro $block u_pipe$pipe.$name.u_macro]
    if {$inst == ""} {
      lappend problems "$name missing"
      continue
    }
    set box [$inst getBBox]
    set orient [lindex [dict get $expected_orient $pipe] [expr {$position % 2}]]
    if {[$inst getOrient] != $orient} {
      lappend problems "$name is [$inst getOrient], not $orient"
    }
    if {$previous != "" && [$box xMin] < [[$previous getBBox] xMax]} {
      lappend problems "$name is not east of [$previous getName]"
    }
    if {$pipe == 0 && [$box yMin] - [$core yMin] >= $m4_pitch} {
      lappend problems "$name is not flush with the south edge"
    }
    if {$pipe == 1} {
      if {[$core yMax] - [$box yMax] >= $m4_pitch} {
        lappend problems "$name is not flush with the north edge"
      }
      set twin [[find_macro $block u_pipe0.$name.u_macro] getBBox]
      if {[$box xMin] != [$twin xMin] || [$box yMin] + [$twin yMax] != [$die yMin] + [$die yMax]} {
        lappend problems "$name does not mirror pipe 0"
      }
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus]"
    }
    set previous $inst
    incr position
  }
  result "macro row $pipe" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "order, orientation, edge and mirror image correct"}]
}

# level-0 macro, east end of the middle band
set level0 [find_macro $block u_walker.u_level0_ram.u_macro]
if {$level0 == ""} {
  result "level-0 macro" 0 "u_walker.u_level0_ram.u_macro missing"
} else {
  set box [$level0 getBBox]
  set band_low [[[find_macro $block u_pipe0.u_context_ram.u_macro] getBBox] yMax]
  set band_high [[[find_macro $block u_pipe1.u_context_ram.u_macro] getBBox] yMin]
  set east [expr {[$box xMin] > [$die xMin] + 3 * [$die dx] / 4}]
  set middle [expr {[$box yMin] > $band_low && [$box yMax] < $band_high}]
  result "level-0 macro" [expr {$east && $middle}] \
    "at ([microns [$box xMin]], [microns [$box yMin]]), [$level0 getOrient]"
}

# pin pairing, grid and tracks of every macro
set m4 [$tech findLayer M4]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
set m4_first [lindex $m4_tracks 0]
set grid [$tech getManufacturingGrid]
set problems {}
set pin_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "[$inst getName] off the manufacturing grid"
  }
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] != "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($centre - $m4_first) % $m4_pitch} {
      lappend problems "[$iterm getName] off the M4 tracks"
    }
    dict set sides [expr {[$pin xMin] == [$box xMin] ? "west" : "east"}] 1
    incr pin_count
  }
  if {[dict size $sides] != 1} {
    lappend problems "[$inst getName] has pins on both edges"
  }
  set name [$inst getName]
  if {[regexp {^u_pipe\d\.(\w+)\.u_macro$} $name -> unit]} {
    set position [lsearch $row_order $unit]
    set toward [expr {$position % 2 ? "west" : "east"}]
    if {[dict keys $sides] != $toward} {
      lappend problems "$name pins face [dict keys $sides], not $toward"
    }
  }
}
result "macro pins" [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "$pin_count pins on M4 tracks, pairs face their channel"}]

# keep-outs: macro halos free of cells, pin channels blocked in part
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
set intruders {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    if {[$cell xMax] > [$macro xMin] - $halo_x && [$cell xMin] < [$macro xMax] + $halo_x
        && [$cell yMax] > [$macro yMin] - $halo_y && [$cell yMin] < [$macro yMax] + $halo_y} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result "macro halos" [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells inside, e.g. [lrange $intruders 0 4]" : "no cell within [microns $halo_x] um of a macro"}]
set channels 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr channels
  }
}
result "pin channels" [expr {$channels == 8}] "$channels soft blockages (8 expected)"

# pin sides
set rules {
  check0_*  west  lower
  check1_*  west  upper
  clk       west  any
  rst_n     west  any
  axi_*     east  any
  ring*     north any
  scan_*    north any
  test_mode north any
}
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set max_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set problems {}
set port_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] != "SIGNAL"} {
    continue
  }
  incr port_count
  set name [$bterm getName]
  set rule ""
  foreach {pattern edge half} $rules {
    if {[string match $pattern $name]} {
      set rule [list $edge $half]
      break
    }
  }
  if {$rule == ""} {
    lappend problems "$name has no side"
    continue
  }
  lassign $rule edge half
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {[llength $boxes] == 0} {
    lappend problems "$name is not placed"
    continue
  }
  foreach box $boxes {
    set on_edge [dict create \
      west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
      north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}]]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict get $on_edge $edge]
        || ($half == "lower" && $y >= $centre_y) || ($half == "upper" && $y <= $centre_y)} {
      lappend problems "$name not on the $edge edge ($half)"
    }
    if {[[$box getTechLayer] getRoutingLevel] > $max_layer} {
      lappend problems "$name on [[$box getTechLayer] getName]"
    }
  }
}
result "pin sides" [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "$port_count ports on their edges"}]

# routing layers
set settings_ok [expr {$::env(MAX_ROUTING_LAYER) == "M7"}]
result "routing layers" $settings_ok \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), signal pins at or below it"

# reserved M7 tracks
set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] == $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set covered [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box xMin] [$box xMax]]
  }
}
set tracks [[$block findTrackGrid $m7] getGridX]
set missing {}
set reserved {}
for {set index 0} {$index < [llength $tracks]} {incr index 3} {
  set x [lindex $tracks $index]
  if {![dict exists $covered $x]
      || [lindex [dict get $covered $x] 0] > $x - $half_width
      || [lindex [dict get $covered $x] 1] < $x + $half_width} {
    lappend missing [microns $x]
  } else {
    lappend reserved $x
  }
}
result "reserved M7 tracks" [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "[llength $missing] without obstruction, e.g. x = [lrange $missing 0 4] um" : "[llength $reserved] of [llength $tracks] tracks, every third, obstructed over the die height"}]

# supply metal on reserved tracks
set m7_first [lindex $tracks 0]
set m7_pitch [expr {[lindex $tracks 1] - $m7_first}]
set crossings 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shapes {}
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via == "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] via_x via_y
        foreach cut [$via getBoxes] {
          if {[$cut getTechLayer] == $m7} {
            lappend shapes [list [expr {$via_x + [$cut xMin]}] [expr {$via_x + [$cut xMax]}]]
          }
        }
      } elseif {[$box getTechLayer] == $m7} {
        lappend shapes [list [$box xMin] [$box xMax]]
      }
      foreach shape $shapes {
        lassign $shape low high
        set first [expr {($low - $half_width - $m7_first) / $m7_pitch}]
        set last [expr {($high + $half_width - $m7_first) / $m7_pitch + 1}]
        for {set index $first} {$index <= $last} {incr index} {
          set x [expr {$m7_first + $index * $m7_pitch}]
          if {$index % 3 == 0 && $low < $x + $half_width && $high > $x - $half_width} {
            incr crossings
          }
        }
      }
    }
  }
}
result "supply on reserved tracks" [expr {$crossings == 0}] "$crossings M7 supply shapes on reserved tracks"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
