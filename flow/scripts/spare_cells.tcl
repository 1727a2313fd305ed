# Spare cell groups for metal-only fixes, placed once the logic is placed
# globally and before legalization. The group mix, the reach and the grid are
# derived in the specification (Floorplan, Spare cells).

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {30.0 * $dbu}]
set allowance [expr {2.0 * $dbu}]

# group mix
# Each entry is a name and a master. The flops are scan flops of the
# registers' flavour, the gates of the synthesis flavour.
set gate_mix {
  inv0 INVx2_ASAP7_75t_L inv1 INVx2_ASAP7_75t_L inv2 INVx2_ASAP7_75t_L
  buf0 BUFx4_ASAP7_75t_L buf1 BUFx4_ASAP7_75t_L
  nand0 NAND2x1_ASAP7_75t_L nand1 NAND2x1_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L
  nor0 NOR2x1_ASAP7_75t_L nor1 NOR2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L
  xor0 XOR2x1_ASAP7_75t_L xnor0 XNOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L
  aoi22a AOI22x1_ASAP7_75t_L aoi22b AOI22x1_ASAP7_75t_L oai22 OAI22x1_ASAP7_75t_L
}
set flop_mix {flop0 SDFHx2_ASAP7_75t_R flop1 SDFHx2_ASAP7_75t_R}
set ring_flop_mix {ring_flop SDFHx2_ASAP7_75t_R}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# clock and scan enable nets
set clock_nets [dict create]
foreach port {clk ring_clk} {
  dict set clock_nets $port [[$block findBTerm $port] getNet]
}
set scan_enable ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_enable [[$inst findITerm SE] getNet]
    break
  }
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} {
  error "spare_cells: no scan flop with a scan enable net"
}

# macro rows, halos and channels
# The rows stop at each macro's halo, so a halo side is the gap to the
# nearest row edge within 5 um that faces it. Macros flush with the core's
# south or north edge form the macro rows. Other macros, such as the level-0
# macro in the band, are obstacles only.
set core [$block getCoreArea]
set row_boxes [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set near [expr {5 * $dbu}]
set south_top [$core yMin]
set north_bottom [$core yMax]
set row_macros {}
set ::spare_obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $near}]
  set bottom [expr {[$box yMin] - $near}]
  set right [expr {[$box xMax] + $near}]
  set top [expr {[$box yMax] + $near}]
  foreach row $row_boxes {
    lassign $row row_left row_bottom row_right row_top
    set beside [expr {$row_bottom < [$box yMax] && $row_top > [$box yMin]}]
    set above_below [expr {$row_left < [$box xMax] && $row_right > [$box xMin]}]
    if {$beside && $row_right <= [$box xMin]} {
      set left [expr {max($left, $row_right)}]
    }
    if {$beside && $row_left >= [$box xMax]} {
      set right [expr {min($right, $row_left)}]
    }
    if {$above_below && $row_top <= [$box yMin]} {
      set bottom [expr {max($bottom, $row_top)}]
    }
    if {$above_below && $row_bottom >= [$box yMax]} {
      set top [expr {min($top, $row_bottom)}]
    }
  }
  # no row within 5 um: the macro edge itself
  if {$left == [$box xMin] - $near} {set left [$box xMin]}
  if {$right == [$box xMax] + $near} {set right [$box xMax]}
  if {$bottom == [$box yMin] - $near} {set bottom [$box yMin]}
  if {$top == [$box yMax] + $near} {set top [$box yMax]}
  set halo_box [list $left $bottom $right $top]
  lappend ::spare_obstacles $halo_box
  if {[$box yMin] - [$core yMin] < $near} {
    set south_top [expr {max($south_top, $top)}]
    lappend row_macros [list south {*}$halo_box]
  } elseif {[$core yMax] - [$box yMax] < $near} {
    set north_bottom [expr {min($north_bottom, $bottom)}]
    lappend row_macros [list north {*}$halo_box]
  }
}

# regions: the band between the macro rows, and the free stretches of each
# macro row, which are the pin channels and the corners beyond the last macro
set regions [list [list band [$core xMin] $south_top [$core xMax] $north_bottom]]
foreach {side y_low y_high} [list south [$core yMin] $south_top north $north_bottom [$core yMax]] {
  set spans {}
  foreach macro $row_macros {
    if {[lindex $macro 0] eq $side} {
      lappend spans [list [lindex $macro 1] [lindex $macro 3]]
    }
  }
  set x [$core xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low - $x > 2 * $dbu} {
      lappend regions [list $side $x $y_low $low $y_high]
    }
    set x [expr {max($x, $high)}]
  }
  if {[$core xMax] - $x > 2 * $dbu} {
    lappend regions [list $side $x $y_low [$core xMax] $y_high]
  }
}

# channels' blockages, which a channel group must lie inside
set ::spare_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# port buffers
# Output buffers move to their pins before repair, so the pins' surroundings
# are kept free for them to 3 um. The buffers where they stand now are kept
# free as well.
set ::spare_keep_out {}
set clearance [expr {3 * $dbu}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  if {[llength [$net getITerms]] != 1} continue
  set box [[[lindex [$net getITerms] 0] getInst] getBBox]
  lappend ::spare_keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    lappend ::spare_keep_out [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}

# group centres
# A region of W by H gets nx by ny groups at the centres of equal tiles, the
# fewest for which W / 2nx + H / 2ny stays within the reach less the
# allowance, so that every point of the region lies within the reach of its
# tile's group.
set centres {}
foreach region $regions {
  lassign $region side x_low y_low x_high y_high
  set width [expr {double($x_high - $x_low)}]
  set height [expr {double($y_high - $y_low)}]
  set best ""
  for {set ny 1} {$ny <= 8} {incr ny} {
    set rest [expr {$reach - $allowance - $height / (2 * $ny)}]
    if {$rest <= 0} continue
    set nx [expr {int(ceil($width / (2 * $rest)))}]
    if {$best eq "" || $nx * $ny < [lindex $best 0] * [lindex $best 1]} {
      set best [list $nx $ny]
    }
  }
  lassign $best nx ny
  puts "spare_cells: region $side [expr {$x_low/double($dbu)}] [expr {$y_low/double($dbu)}] [expr {$x_high/double($dbu)}] [expr {$y_high/double($dbu)}] $nx x $ny"
  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      lappend centres [list $side [expr {round($x_low + ($i + 0.5) * $width / $nx)}] \
        [expr {round($y_low + ($j + 0.5) * $height / $ny)}] \
        [list $x_low $y_low $x_high $y_high] [list $nx $ny]]
    }
  }
}

# ring groups
# A group whose tile holds a ring_clk register also holds a ring_clk flop.
set ring_registers {}
foreach iterm [[dict get $clock_nets ring_clk] getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$gated isInputSignal]} {
        lappend ring_registers [[$gated getInst] getLocation]
      }
    }
  } elseif {[$iterm isInputSignal]} {
    lappend ring_registers [$inst getLocation]
  }
}

proc ::spare_overlaps {box boxes} {
  lassign $box x_low y_low x_high y_high
  foreach other $boxes {
    lassign $other other_x_low other_y_low other_x_high other_y_high
    if {$x_low < $other_x_high && $other_x_low < $x_high && $y_low < $other_y_high && $other_y_low < $y_high} {
      return 1
    }
  }
  return 0
}

proc ::spare_inside {box boxes} {
  lassign $box x_low y_low x_high y_high
  foreach other $boxes {
    lassign $other other_x_low other_y_low other_x_high other_y_high
    if {$x_low >= $other_x_low && $x_high <= $other_x_high && $y_low >= $other_y_low && $y_high <= $other_y_high} {
      return 1
    }
  }
  return 0
}

# rows by their lower edge, with the fixed cells on them
set ::spare_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box dy]]
}
set ::spare_fixed [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend ::spare_fixed [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# cells side by side from x in one row, each hopping over the fixed cells
# in its way, as {x ...}, or "" past the row's end
proc ::spare_pack {x row_high widths fixed} {
  set places {}
  foreach width $widths {
    set moved 1
    while {$moved} {
      set moved 0
      foreach box $fixed {
        if {$x < [lindex $box 2] && [lindex $box 0] < $x + $width} {
          set x [lindex $box 2]
          set moved 1
        }
      }
    }
    if {$x + $width > $row_high} {
      return ""
    }
    lappend places $x
    incr x $width
  }
  return $places
}

# A group takes two neighbouring rows, with its cells split between them in
# order. Spots are tried a site at a time outwards from the tile's centre,
# in rows ever further from it, and a spot must lie on row sites clear of
# macro halos and port buffers, and inside a channel's blockage exactly
# when the group is a channel's. The group's centre may move at most the
# allowance from the tile's centre, which the tiling leaves for it.
proc ::spare_place_group {name centre cells allowance} {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $centre side centre_x centre_y
  set total 0
  foreach {suffix master_name} $cells {
    incr total [[$db findMaster $master_name] getWidth]
  }
  set parts {{} {}}
  set widths {{} {}}
  set lower_width 0
  foreach {suffix master_name} $cells {
    set width [[$db findMaster $master_name] getWidth]
    set half [expr {2 * ($lower_width + $width) <= $total + $width ? 0 : 1}]
    if {$half == 0} {
      incr lower_width $width
    }
    lset parts $half [concat [lindex $parts $half] [list $suffix $master_name]]
    lset widths $half [concat [lindex $widths $half] $width]
  }
  set span [expr {max($lower_width, $total - $lower_width)}]
  set in_channel [::spare_inside [list $centre_x $centre_y [expr {$centre_x + 1}] [expr {$centre_y + 1}]] $::spare_blockages]

  set order [lsort -integer -index 1 [lmap y [dict keys $::spare_rows] {list $y [expr {abs($y - $centre_y)}]}]]
  foreach candidate $order {
    set y [lindex $candidate 0]
    set row_height [lindex [dict get $::spare_rows $y] 0 4]
    set y_upper [expr {$y + $row_height}]
    if {abs($y - $centre_y) > $allowance + $row_height} break
    if {abs($y_upper - $centre_y) > $allowance || ![dict exists $::spare_rows $y_upper]} continue
    set lower_fixed [expr {[dict exists $::spare_fixed $y] ? [dict get $::spare_fixed $y] : {}}]
    set upper_fixed [expr {[dict exists $::spare_fixed $y_upper] ? [dict get $::spare_fixed $y_upper] : {}}]
    foreach row [dict get $::spare_rows $y] {
      lassign $row row_low row_high orient site
      set start [expr {$row_low + (($centre_x - $span / 2 - $row_low) / $site) * $site}]
      for {set step 0} {$step < 2 * $allowance / $site} {incr step} {
        set x [expr {$start + (($step + 1) / 2) * $site * ($step % 2 ? 1 : -1)}]
        if {$x < $row_low} continue
        set upper_row ""
        foreach other [dict get $::spare_rows $y_upper] {
          if {[lindex $other 0] <= $x && [lindex $other 1] > $x} {
            set upper_row $other
          }
        }
        if {$upper_row eq ""} continue
        set lower_places [::spare_pack $x $row_high [lindex $widths 0] $lower_fixed]
        set upper_places [::spare_pack $x [lindex $upper_row 1] [lindex $widths 1] $upper_fixed]
        if {$lower_places eq "" || $upper_places eq ""} continue
        set right [expr {max([lindex $lower_places end] + [lindex $widths 0 end], \
          [lindex $upper_places end] + [lindex $widths 1 end])}]
        set box [list $x $y $right [expr {$y_upper + $row_height}]]
        if {abs(($x + $right) / 2 - $centre_x) + abs($y_upper - $centre_y) > $allowance} continue
        if {[::spare_overlaps $box $::spare_obstacles] || [::spare_overlaps $box $::spare_keep_out]} continue
        if {[::spare_inside $box $::spare_blockages] != $in_channel} continue
        set move [expr {abs(($x + $right) / 2 - $centre_x) + abs($y_upper - $centre_y)}]
        return [list $move [list $y $orient [lindex $parts 0] $lower_places] \
          [list $y_upper [lindex $upper_row 2] [lindex $parts 1] $upper_places]]
      }
    }
  }
  error "spare_cells: no room for $name within [expr {$allowance / double($dbu)}] um of [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] um"
}

# groups
# Every spare input is tied low by the group's own tie cell, and every output
# is left open. Flops take their clock's port net, so that the tree builder
# gives them a leaf, and the scan enable, and the stitcher puts them on the
# chains later. Gates and the tie cell are dont_touch, so that repair leaves
# them alone. The flops stay free until the tree is built.
set group_index 0
set untouchable {}
set spare_count 0
set ring_groups 0
set largest_move 0
foreach centre $centres {
  lassign $centre side centre_x centre_y tile tiling
  lassign $tile x_low y_low x_high y_high
  lassign $tiling nx ny
  set cells [concat $gate_mix $flop_mix]
  foreach location $ring_registers {
    lassign $location x y
    if {2 * abs($x - $centre_x) <= ($x_high - $x_low) / $nx && 2 * abs($y - $centre_y) <= ($y_high - $y_low) / $ny} {
      set cells [concat $cells $ring_flop_mix]
      incr ring_groups
      break
    }
  }
  lappend cells tie [$tie_master getName]
  set name [format spare_g%02d $group_index]
  set halves [lassign [::spare_place_group $name $centre $cells $allowance] move]
  set largest_move [expr {max($largest_move, $move)}]

  set tie_net [odb::dbNet_create $block ${name}_low]
  $tie_net setSigType SIGNAL
  foreach half $halves {
    lassign $half row_y row_orient parts places
    foreach {suffix master_name} $parts cell_x $places {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$suffix]
      $inst setOrient $row_orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      if {$suffix eq "tie"} {
        [$inst findITerm L] connect $tie_net
        lappend untouchable $inst
        continue
      }
      incr spare_count
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
          $iterm connect [dict get $clock_nets [expr {$suffix eq "ring_flop" ? "ring_clk" : "clk"}]]
        } elseif {$pin eq "SE"} {
          $iterm connect $scan_enable
        } else {
          $iterm connect $tie_net
        }
      }
      if {![string match *flop* $suffix]} {
        lappend untouchable $inst
      }
    }
  }
  lappend untouchable $tie_net
  incr group_index
}

# supplies first, since global_connect skips dont_touch cells
global_connect
foreach object $untouchable {
  $object setDoNotTouch 1
}

puts "spare_cells: $group_index groups ($ring_groups with a ring_clk flop), $spare_count spare cells,\
  reach [expr {$reach / $dbu}] um, largest move from a tile centre [format %.2f [expr {$largest_move / $dbu}]] um"
