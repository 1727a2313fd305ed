source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SPARE_DRY_RUN_ODB)

set ::clock_tree_built 1
source $::env(DAC_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPARE_DRY_RUN_SPEF)
}
set_propagated_clock [all_clocks]

proc routed_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
  return $nets
}

proc wire_code {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set code {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend code [$wire getOpcode $i] [$wire getData $i]
  }
  return $code
}

# segment ends, vias and patches of a wire, in any order and without its rule
proc wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      lappend shapes [list [[$decoder getLayer] getName] {*}[$decoder getPoint]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend shapes [list [[$decoder getLayer] getName] {*}[$decoder getPoint_ext]]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend shapes [[$decoder getTechVia] getName]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend shapes [[$decoder getVia] getName]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lappend shapes [list [[$decoder getLayer] getName] rect]
    }
  }
  return [lsort $shapes]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set codes_before [dict create]
foreach net [routed_nets $block] {
  dict set codes_before [$net getName] [wire_code $net]
}
set cells_before [llength [$block getInsts]]

# spare pins
set gate [$block findInst $::env(SPARE_DRY_RUN_GATE)]
set flop [$block findInst $::env(SPARE_DRY_RUN_FLOP)]
if {$gate eq "NULL" || $flop eq "NULL"} {
  error "spare_dry_run: no cell $::env(SPARE_DRY_RUN_GATE) or $::env(SPARE_DRY_RUN_FLOP)"
}
set inputs {}
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal]} {
    lappend inputs [[$iterm getMTerm] getName]
  }
}
set pins [list [$gate findITerm [lindex [lsort $inputs] 0]] [$flop findITerm D]]

# neighbour net
# The output net of the nearest unclocked logic gate (two inputs or more, so
# no buffer, inverter, tie, tap or fill) that is no spare. Clock, supply,
# dont_touch (the tie nets) and scan enable nets are left out.
set scan_enable [[$flop findITerm SE] getNet]
set box [$gate getBBox]
set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
set neighbour ""
set nearest 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]
      || $inst eq $gate || $inst eq $flop} {
    continue
  }
  set output ""
  set clocked 0
  set input_count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      set clocked 1
    }
    if {[$iterm isInputSignal]} {
      incr input_count
    }
    if {[$iterm isOutputSignal]} {
      set output $net
      set output_pin [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  if {$clocked || $input_count < 2 || $output eq "" || [$output getSigType] ne "SIGNAL"
      || [$output isDoNotTouch] || $output eq $scan_enable} {
    continue
  }
  if {[lsearch -exact [lmap iterm [$output getITerms] {[$iterm getMTerm] getName}] SE] >= 0} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
  if {$distance < $nearest} {
    set nearest $distance
    set neighbour $output
    set driver $inst
    set driver_pin $output_pin
  }
}
if {$neighbour eq ""} {
  error "spare_dry_run: no neighbour net"
}
puts [format "spare_dry_run: neighbour net %s, output of %s (%s), %.2f um from %s" [$neighbour getName] \
  [$driver getName] [[$driver getMaster] getName] [expr {double($nearest) / $dbu}] [$gate getName]]
set pin [get_pins $driver_pin]
puts [format "spare_dry_run: slack at %s before the change, setup %.1f ps, hold %.1f ps" \
  [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]

# reconnection
global_route -start_incremental
set touched [list [$neighbour getName]]
foreach iterm $pins {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    set held_net [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held_net
  }
  $iterm connect $neighbour
  $inst setDoNotTouch $held_inst
  puts "spare_dry_run: [$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])\
    from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$neighbour getName]"
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
foreach net [routed_nets $block] {
  set name [$net getName]
  if {$name ni $touched && [$net getWire] eq "NULL" && [dict get $codes_before $name] ne {}} {
    error "spare_dry_run: incremental global route dropped the wire of $name"
  }
}

# Kept nets lose the tree's double-spacing rule while the router runs, as in
# the hold stage, because their landings near the rails would otherwise count
# as spacing violations that only the fourth pass clears.
set rules [dict create]
foreach net [routed_nets $block] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set rules [$net getName] [$net getNonDefaultRule]
  }
}

# Route the touched nets between the kept wires. A pin without access point
# adds its net, and routing starts again.
set route_set $touched
set route_start [clock seconds]
for {set attempt 1} {1} {incr attempt} {
  foreach net [routed_nets $block] {
    set name [$net getName]
    if {$name in $route_set} {
      if {[dict exists $rules $name]} {
        $net setNonDefaultRule [dict get $rules $name]
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    } elseif {[dict exists $rules $name]} {
      $net setNonDefaultRule NULL
    }
  }
  set report $::env(REPORTS_DIR)/spare_dry_run_drc_$attempt.rpt
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -verbose 1} message]
  set log [utl::teeStringEnd]
  set counts [lmap {line count} [regexp -all -inline {Number of violations = (\d+)} $log] {set count}]
  puts "spare_dry_run: route attempt $attempt on [llength $route_set] nets, violations by pass $counts"
  if {!$failed} {
    break
  }
  set added {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "spare_dry_run: no cell for pin $pin"
    }
    lappend added [[[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet] getName]
  }
  if {![llength $added] || $attempt >= 3} {
    error "spare_dry_run: detailed_route stopped: $message"
  }
  puts "spare_dry_run: no access point on pins of [join $added], their nets are added"
  set route_set [lsort -unique [concat $route_set $added]]
}
dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}
if {![llength $counts]} {
  error "spare_dry_run: no routing pass found in the log of detailed_route"
}
puts "spare_dry_run: detailed route took [expr {[clock seconds] - $route_start}] s, attempts $attempt,\
  passes [llength $counts], violations [lindex $counts end]"

# The router writes a kept net whose rule it was not given back without the
# rule. Where the shapes are the same, the net gets its original wire again.
set original [odb::dbDatabase_create]
odb::read_db $original $::env(SPARE_DRY_RUN_ODB)
set original_block [[$original getChip] getBlock]
set rerouted {}
set rewritten 0
foreach net [routed_nets $block] {
  set name [$net getName]
  if {[dict get $codes_before $name] eq [wire_code $net]} {
    continue
  }
  set source [[$original_block findNet $name] getWire]
  if {$name ni $route_set && $source ne "NULL" && [$net getWire] ne "NULL"
      && [wire_shapes [$net getWire]] eq [wire_shapes $source]} {
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $source
    if {[wire_code $net] ne [dict get $codes_before $name]} {
      error "spare_dry_run: wire of $name not restored"
    }
    incr rewritten
    continue
  }
  lappend rerouted $name
}
odb::dbDatabase_destroy $original
set kept_changed {}
foreach name $rerouted {
  if {$name ni $route_set} {
    lappend kept_changed $name
  }
}
puts "spare_dry_run: [llength $rerouted] nets rerouted, [llength $kept_changed] of them outside the\
  [llength $route_set] routed nets, $rewritten kept wires restored after a rewrite without their rule"
foreach name $kept_changed {
  puts "spare_dry_run: kept net $name rerouted"
}

if {[lindex $counts end] > 0} {
  error "spare_dry_run: [lindex $counts end] routing violations remain"
}
if {[llength [$block getInsts]] != $cells_before} {
  error "spare_dry_run: the number of cells changed"
}
check_placement -verbose
if {![design_is_routed]} {
  error "spare_dry_run: unrouted nets remain"
}
write_db $::env(SPARE_DRY_RUN_OUT)/6_1_fill.odb
write_sdc -no_timestamp $::env(SPARE_DRY_RUN_OUT)/6_1_fill.sdc
file copy -force $::env(SPARE_DRY_RUN_OUT)/6_1_fill.sdc $::env(SPARE_DRY_RUN_OUT)/6_final.sdc
