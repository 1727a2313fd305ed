set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc find_macro {masters pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch -glob $masters [$master getName]] >= 0
        && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern ($masters)"
  }
  return [lindex $found 0]
}

# starting utilization
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, utilization %.1f%%" \
  $cell_area $macro_area [microns [$core dx]] [microns [$core dy]] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# macro rows of the two pipes
# Pins of the fakerams sit on their west edge in R0. Even positions turn them
# east, so each pair shares one pin channel and pairs meet back to back.
set row_order {
  u_range_ram0 u_range_ram1 u_range_ram2 u_range_ram3 u_range_tag_ram
  u_granule_ram0 u_granule_ram1 u_granule_tag_ram u_context_ram
}
set row_masters {fakeram_256x64 fakeram7_256x32}

# Pin channels are 10.8 um wide, or narrower where the outline leaves less
# than 20 um east of the rows for the walker, fence and ring node.
set channel_count [expr {[llength $row_order] / 2}]
set channel_limit [expr {round(10.8 * $dbu)}]
set east_end [expr {20 * $dbu}]
set row_width 0
foreach name $row_order {
  set inst [find_macro $row_masters u_pipe0.$name.u_macro]
  incr row_width [[$inst getMaster] getWidth]
}
set channel [expr {([$core dx] - $row_width - $east_end) / $channel_count}]
set channel [expr {min($channel, $channel_limit) / $site_width * $site_width}]
if {$channel < 4 * $dbu} {
  error "floorplan: pin channels of [microns $channel] um do not fit the outline"
}

set m4_pitch [[$tech findLayer M4] getPitch]
set channel_boxes {}
foreach pipe {0 1} {
  set x [$core xMin]
  set position 0
  foreach name $row_order {
    set inst [find_macro $row_masters u_pipe$pipe.$name.u_macro]
    set master [$inst getMaster]
    set pins_east [expr {$position % 2 == 0}]
    if {$pipe == 0} {
      set y [$core yMin]
      set orientation [expr {$pins_east ? "MY" : "R0"}]
    } else {
      set y [expr {[$core yMax] - [$master getHeight]}]
      set orientation [expr {$pins_east ? "R180" : "MX"}]
    }
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
      -orientation $orientation

    # place_macro moves the macro up until its M4 pins are on track, which
    # can push pipe 1's row out of the core. One track lower is then on track.
    if {[[$inst getBBox] yMax] > [$core yMax]} {
      lassign [$inst getLocation] location_x location_y
      $inst setPlacementStatus PLACED
      $inst setLocation $location_x [expr {$location_y - $m4_pitch}]
      $inst setPlacementStatus LOCKED
    }
    set x [expr {$x + [$master getWidth]}]
    set x [expr {($x + $site_width - 1) / $site_width * $site_width}]
    if {$pins_east && $position < [llength $row_order] - 1} {
      lappend channel_boxes [list $x [$inst getBBox] $channel]
      set x [expr {$x + $channel}]
    }
    incr position
  }
}
puts [format "floorplan: macro rows %.1f um long, pin channels %.2f um" \
  [microns [expr {$x - [$core xMin]}]] [microns $channel]]

# level-0 macro, east end of the middle band
# It stands 20 um in from the east edge, with its pins towards the AXI port
# registers and the walker.
set level0 [find_macro fakeram_32x46 u_walker.u_level0_ram.u_macro]
set level0_master [$level0 getMaster]
set x [expr {[$core xMax] - $east_end - [$level0_master getWidth]}]
set x [expr {$x / $site_width * $site_width}]
set y [expr {([$core yMin] + [$core yMax] - [$level0_master getHeight]) / 2}]
place_macro -macro_name [$level0 getName] -location [list [microns $x] [microns $y]] \
  -orientation MY

# pin channels
# Soft blockages keep global placement out of the channels, which carry the
# escapes of up to 278 macro pins and would otherwise fill with logic and
# overflow at their mouths. Legalization and repair may still use the rows.
foreach channel_box $channel_boxes {
  lassign $channel_box x macro_box width
  set blockage [odb::dbBlockage_create $block $x [$macro_box yMin] [expr {$x + $width}] \
    [$macro_box yMax]]
  $blockage setSoft
}

# reserved M7 tracks
# The SoC takes every third M7 track across the block for its I/O spine. Each
# one gets a full-height obstruction of one wire width, which also keeps the
# power grid's vias off it.
set m7 [$tech findLayer M7]
set m7_width [$m7 getWidth]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set reserved 0
for {set index 0} {$index < [llength $m7_tracks]} {incr index 3} {
  set track [lindex $m7_tracks $index]
  odb::dbObstruction_create $block $m7 [expr {$track - $m7_width / 2}] [$die yMin] \
    [expr {$track + $m7_width / 2}] [$die yMax]
  incr reserved
}
puts "floorplan: $reserved of [llength $m7_tracks] M7 tracks reserved"

source [file join [file dirname [info script]] pins.tcl]
