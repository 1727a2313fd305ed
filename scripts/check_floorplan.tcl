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

proc summary {} {
  global failures
  if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
  }
  puts "check_floorplan: all checks passed"
  exit 0
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal 1]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] != "INPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    incr inputs [$iterm isInputSignal]
    incr outputs [$iterm isOutputSignal]
  }
  return [expr {![[$inst getMaster] isBlock] && $inputs == 1 && $outputs == 1}]
}

# A clock is traced back through buffers, inverters and clock gates to its
# port, and every net's source is kept for the registers that share it.
set ::clock_sources [dict create]
proc clock_source {net} {
  set path {}
  set source ""
  while {$net != "NULL"} {
    if {[dict exists $::clock_sources [$net getName]]} {
      set source [dict get $::clock_sources [$net getName]]
      break
    }
    lappend path [$net getName]
    if {[llength $path] > 100} {
      break
    }
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port != ""} {
      set source $port
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $driver]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      break
    }
  }
  foreach name $path {
    dict set ::clock_sources $name $source
  }
  return $source
}

# Placement repair buffers the scan enable, so a spare's SE may sit on a
# buffered branch of the net that the other scan flops' SE pins are on.
proc enable_hops {net scan_enables} {
  for {set hops 0} {$hops < 100 && $net != "NULL"} {incr hops} {
    if {[dict exists $scan_enables [$net getName]]} {
      return $hops
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "" || ![is_buffer $driver] || [string match INV* [[$driver getMaster] getName]]} {
      return -1
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return -1
}

# Manhattan distance from a point to the nearest of {name x y} centres
proc nearest_centre {x y centres} {
  set nearest inf
  foreach centre $centres {
    set nearest [expr {min($nearest, abs($x - [lindex $centre 1]) + abs($y - [lindex $centre 2]))}]
  }
  return $nearest
}

proc reach_detail {count kind worst out_of_reach centres} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$count == 0} {
    return "no $kind found"
  }
  if {[llength $centres] == 0} {
    return "$count $kind, no complete group to reach"
  }
  set text [format "%d %s, worst %.1f um at %s (30.0 allowed)" $count $kind \
    [expr {[lindex $worst 0] / $dbu}] [lindex $worst 1]]
  if {$out_of_reach} {
    append text ", $out_of_reach out of reach"
  }
  return $text
}

read_db $::env(CHECK_PLACED_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set m4_pitch [[$tech findLayer M4] getPitch]
# bad cases plant their faults here
if {[info exists ::env(CHECK_MODIFY)]} {
  foreach script $::env(CHECK_MODIFY) {
    source $script
  }
}

# spare cell groups
# The mix, the reach and the ties are those of the specification (Floorplan,
# Spare cells). On the routed design the spare flops have their clock leaves
# and sit on the scan chains, and only the spares are checked there.
set routed [expr {[info exists ::env(CHECK_SPARES_FINAL)] && $::env(CHECK_SPARES_FINAL)}]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set spare_mix {
  INVx2_ASAP7_75t_L 3 BUFx4_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L 3
  XOR2x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 1 AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1
  AOI22x1_ASAP7_75t_L 2 OAI22x1_ASAP7_75t_L 1
  {flop0 SDFHx2_ASAP7_75t_R} 1 {flop1 SDFHx2_ASAP7_75t_R} 1 {tie TIELOx1_ASAP7_75t_R} 1
}
set ring_flop {ring_flop SDFHx2_ASAP7_75t_R}
set flop_clocks {flop0 clk flop1 clk ring_flop ring_clk}
set spare_reach [expr {30.0 * $dbu}]
set group_width [expr {8.0 * $dbu}]
set group_height [expr {0.6 * $dbu}]

set groups [dict create]
set misnamed {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g\d\d)_(\w+)$} [$inst getName] -> group role]} {
    dict set groups $group $role $inst
  } elseif {[string match spare* [$inst getName]]} {
    lappend misnamed [$inst getName]
  }
}

# mix and box of each group
set mix_problems {}
set box_problems {}
set spare_count 0
set ring_count 0
set complete_centres {}
set ring_centres {}
set widest 0
set tallest 0
dict for {group cells} $groups {
  set found [dict create]
  set x_low {}
  set y_low {}
  set x_high {}
  set y_high {}
  dict for {role inst} $cells {
    set master [[$inst getMaster] getName]
    if {$role in {flop0 flop1 ring_flop tie}} {
      dict incr found [list $role $master]
    } else {
      dict incr found $master
    }
    if {$role != "tie"} {
      incr spare_count
    }
    set box [$inst getBBox]
    lappend x_low [$box xMin]
    lappend y_low [$box yMin]
    lappend x_high [$box xMax]
    lappend y_high [$box yMax]
  }
  set expected $spare_mix
  set ring [dict exists $cells ring_flop]
  if {$ring} {
    dict set expected $ring_flop 1
    incr ring_count
  }
  set differences {}
  foreach key [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
    set wanted [expr {[dict exists $expected $key] ? [dict get $expected $key] : 0}]
    set held [expr {[dict exists $found $key] ? [dict get $found $key] : 0}]
    if {$held != $wanted} {
      lappend differences "$held [join $key], not $wanted"
    }
  }
  set left [tcl::mathfunc::min {*}$x_low]
  set bottom [tcl::mathfunc::min {*}$y_low]
  set width [expr {[tcl::mathfunc::max {*}$x_high] - $left}]
  set height [expr {[tcl::mathfunc::max {*}$y_high] - $bottom}]
  set widest [expr {max($widest, $width)}]
  set tallest [expr {max($tallest, $height)}]
  if {$width > $group_width || $height > $group_height} {
    lappend box_problems [format "%s spans %.2f x %.2f um" $group [expr {$width / $dbu}] [expr {$height / $dbu}]]
  }
  if {[llength $differences]} {
    lappend mix_problems "$group holds [join $differences {, }]"
    continue
  }
  set centre [list $group [expr {$left + $width / 2.0}] [expr {$bottom + $height / 2.0}]]
  lappend complete_centres $centre
  if {$ring} {
    lappend ring_centres $centre
  }
}
set group_count [dict size $groups]
set problems {}
if {$group_count != 32} {
  lappend problems "$group_count groups (32 expected)"
}
if {$ring_count == 0} {
  lappend problems "no ring group"
}
if {[llength $misnamed]} {
  lappend problems "[llength $misnamed] cells named as spares outside a group, e.g. [lrange $misnamed 0 4]"
}
result "spares groups" [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "$group_count groups, $ring_count ring groups, $spare_count spares"}]
result "spares mix" [expr {[llength $mix_problems] == 0}] \
  [expr {[llength $mix_problems] ? [join [lrange $mix_problems 0 9] "; "] : "[llength $complete_centres] complete groups, each with 20 spares (21 in a ring group) and a tie cell"}]
result "spares box" [expr {[llength $box_problems] == 0}] \
  [expr {[llength $box_problems] ? [join [lrange $box_problems 0 9] "; "] : [format "largest group %.2f x %.2f um (8 x 0.6 allowed)" [expr {$widest / $dbu}] [expr {$tallest / $dbu}]]}]

# reach of the nearest group
# Tap, fill and decap cells have no signal pins and take no fix.
set signal_masters [dict create]
set worst {-1 ""}
set ring_worst {-1 ""}
set out_of_reach 0
set ring_out_of_reach 0
set cell_count 0
set ring_registers 0
set untraced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [string match ENDCAP* [$master getType]] || [string match -nocase *decap* [$master getName]]} {
    continue
  }
  if {![dict exists $signal_masters [$master getName]]} {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    dict set signal_masters [$master getName] $signals
  }
  if {[dict get $signal_masters [$master getName]] == 0} {
    continue
  }
  incr cell_count
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest [nearest_centre $x $y $complete_centres]
  if {$nearest > [lindex $worst 0]} {
    set worst [list $nearest [$inst getName]]
  }
  if {$nearest > $spare_reach} {
    incr out_of_reach
  }

  set clock [$inst findITerm CLK]
  if {$clock == "NULL" || [string match ICG* [$master getName]]} {
    continue
  }
  set source [clock_source [$clock getNet]]
  if {$source == ""} {
    lappend untraced [$inst getName]
    continue
  }
  if {$source != "ring_clk"} {
    continue
  }
  incr ring_registers
  set nearest [nearest_centre $x $y $ring_centres]
  if {$nearest > [lindex $ring_worst 0]} {
    set ring_worst [list $nearest [$inst getName]]
  }
  if {$nearest > $spare_reach} {
    incr ring_out_of_reach
  }
}
result "spares reach" [expr {$cell_count && [llength $complete_centres] && !$out_of_reach}] \
  [reach_detail $cell_count "cells with signal pins" $worst $out_of_reach $complete_centres]
set ring_ok [expr {$ring_registers && [llength $ring_centres] && !$ring_out_of_reach && ![llength $untraced]}]
set detail [reach_detail $ring_registers "ring_clk registers" $ring_worst $ring_out_of_reach $ring_centres]
if {[llength $untraced]} {
  append detail ", [llength $untraced] registers without a traced clock, e.g. [lrange $untraced 0 4]"
}
result "spares ring reach" $ring_ok $detail

# ties, outputs, clocks, scan enable and dont_touch
set scan_enables [dict create]
foreach inst [$block getInsts] {
  if {![string match spare* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net != "NULL"} {
      dict set scan_enables [$net getName] 1
    }
  }
}
set tie_problems {}
set output_problems {}
set clock_problems {}
set enable_problems {}
set buffered 0
set touch_problems {}
set tied 0
set open_outputs 0
dict for {group cells} $groups {
  set tie_net "NULL"
  if {[dict exists $cells tie]} {
    set tie_output [[dict get $cells tie] findITerm L]
    if {$tie_output != "NULL"} {
      set tie_net [$tie_output getNet]
    }
  }
  if {$tie_net == "NULL"} {
    lappend tie_problems "$group has no tie net"
  } else {
    set members [lmap inst [dict values $cells] {$inst getName}]
    foreach iterm [$tie_net getITerms] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[[$iterm getInst] getName] ni $members} {
        lappend tie_problems "[$tie_net getName] reaches $name"
      } elseif {[$iterm isOutputSignal] && $name != "[[dict get $cells tie] getName]/L"} {
        lappend tie_problems "[$tie_net getName] is driven by $name too"
      }
    }
    foreach bterm [$tie_net getBTerms] {
      lappend tie_problems "[$tie_net getName] reaches port [$bterm getName]"
    }
    if {![$tie_net isDoNotTouch]} {
      lappend touch_problems "[$tie_net getName] is not dont_touch"
    }
  }

  dict for {role inst} $cells {
    set name [$inst getName]
    set flop [dict exists $flop_clocks $role]
    if {$role == "tie"} {
      if {![$inst isDoNotTouch]} {
        lappend touch_problems "$name is not dont_touch"
      }
      continue
    }
    if {$flop && [$inst isDoNotTouch]} {
      lappend touch_problems "$name is dont_touch"
    } elseif {!$flop && ![$inst isDoNotTouch]} {
      lappend touch_problems "$name is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        set loads [expr {$net == "NULL" ? {} : [net_loads $net]}]
        if {!$flop} {
          if {[llength $loads]} {
            lappend output_problems "$name/$pin is on the loaded net [$net getName]"
          } else {
            incr open_outputs
          }
        } elseif {!$routed} {
          if {$net != "NULL"} {
            lappend output_problems "$name/$pin is on [$net getName]"
          } else {
            incr open_outputs
          }
        } else {
          # the chain: the next flop's SI, or a scan_out port, through the
          # hold buffers of the shift path and the chain's end cell
          set on_chain 0
          set hop_net $net
          set hop_loads $loads
          for {set hop 0} {$hop < 20} {incr hop} {
            if {[llength [$hop_net getBTerms]]} {
              set on_chain [expr {[llength $hop_loads] == 1 && [string match scan_out* [[lindex [$hop_net getBTerms] 0] getName]]}]
              break
            }
            if {[llength $hop_loads] != 1} break
            set load [lindex $hop_loads 0]
            set next [$load getInst]
            if {[string match SDFH* [[$next getMaster] getName]] && [[$load getMTerm] getName] == "SI"} {
              set on_chain 1
              break
            }
            if {![is_buffer $next]} break
            set hop_net "NULL"
            foreach output [$next getITerms] {
              if {[$output isOutputSignal]} {
                set hop_net [$output getNet]
              }
            }
            if {$hop_net == "NULL"} break
            set hop_loads [net_loads $hop_net]
          }
          if {$on_chain} {
            incr open_outputs
          } else {
            lappend output_problems "$name/$pin does not drive exactly one scan input"
          }
        }
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$flop && $pin == "CLK"} {
        set port [dict get $flop_clocks $role]
        if {$routed} {
          set source [expr {$net == "NULL" ? "" : [clock_source $net]}]
          if {$source != $port} {
            lappend clock_problems "$name/CLK traces to [expr {$source == "" ? "no port" : $source}], not $port"
          }
        } elseif {$net != [[$block findBTerm $port] getNet]} {
          lappend clock_problems "$name/CLK is on [expr {$net == "NULL" ? "no net" : [$net getName]}], not $port"
        }
      } elseif {$flop && $pin == "SE"} {
        set hops [enable_hops $net $scan_enables]
        if {$hops < 0} {
          lappend enable_problems "$name/SE is on [expr {$net == "NULL" ? "no net" : [$net getName]}]"
        } elseif {$hops > 0} {
          incr buffered
        }
      } elseif {$flop && $pin == "SI" && $routed} {
        continue
      } elseif {$net == "NULL" || $net != $tie_net} {
        lappend tie_problems "$name/$pin is on [expr {$net == "NULL" ? "no net" : [$net getName]}]"
      } else {
        incr tied
      }
    }
  }
}
result "spares ties" [expr {[llength $tie_problems] == 0}] \
  [expr {[llength $tie_problems] ? [join [lrange $tie_problems 0 9] "; "] : "$tied inputs on their group's tie net, each driven by its own tie cell alone"}]
result "spares outputs" [expr {[llength $output_problems] == 0}] \
  [expr {[llength $output_problems] ? [join [lrange $output_problems 0 9] "; "] : "$open_outputs outputs [expr {$routed ? "open or on the chains" : "open"}]"}]
result "spares clocks" [expr {[llength $clock_problems] == 0}] \
  [expr {[llength $clock_problems] ? [join [lrange $clock_problems 0 9] "; "] : "every spare flop [expr {$routed ? "traced to" : "on"}] its clock port"}]
result "spares scan enable" [expr {[llength $enable_problems] == 0}] \
  [expr {[llength $enable_problems] ? [join [lrange $enable_problems 0 9] "; "] : "every spare flop on the scan enable of the other scan flops, $buffered through repair buffers"}]
result "spares dont_touch" [expr {[llength $touch_problems] == 0}] \
  [expr {[llength $touch_problems] ? [join [lrange $touch_problems 0 9] "; "] : "gates, tie cells and tie nets dont_touch, flops free"}]

if {$routed} {
  summary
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

summary
