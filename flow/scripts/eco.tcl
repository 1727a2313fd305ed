# Hold repair on the routed design, from its extracted parasitics at every
# corner. Only new and moved cells are placed, and only the nets that they
# touch are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)

# repair keeps to the approved cell list, which the stock stages set on load
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(DAC_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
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

proc pin_places {block} {
  set places [dict create]
  foreach net [routed_nets $block] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set places [$net getName] $pins
  }
  return $places
}

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# the encoded wire, which changes with any segment, via or patch
proc wire_data {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set data {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return $data
}

proc wires {block} {
  set wires [dict create]
  foreach net [routed_nets $block] {
    dict set wires [$net getName] [wire_data $net]
  }
  return $wires
}

# the paths and vias of a wire, in any order and without its rule
proc wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      if {[llength $path]} {
        lappend paths $path
      }
      set path [list [[$decoder getLayer] getName]]
      if {$opcode != $odb::dbWireDecoder_PATH} {
        lappend path junction [$decoder getJunctionValue]
      }
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lappend path [$decoder getPoint]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend path [$decoder getPoint_ext]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend path [[$decoder getTechVia] getName]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend path [[$decoder getVia] getName]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lappend path rect
    }
  }
  lappend paths $path
  return [lsort $paths]
}

set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  puts [format "eco: %s setup %.1f hold %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
set pins_before [pin_places $block]
set cells_before [cell_places $block]
set wires_before [wires $block]

remove_fillers
set count_before [llength [$block getInsts]]
global_route -start_incremental

# unchanged cells stay where they are
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
# Leaves whose routed clock slew is still over the limit get the move of the
# tree stage. Judging a move needs placement estimates, so the routed
# parasitics are read again afterwards.
source [file join [file dirname [info script]] clock_leaves.tcl]
dac_center_clock_leaves $::env(ECO_CLOCK_SLEW)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# slew close to the Liberty limit, as on a scan-out driver of R2
repair_design -slew_margin 5
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# New cells keep one site free on either side. Abutting the locked cells,
# the new hold buffers of R6 left 11 end-of-line and short markers on M2 at
# their pins and their neighbours' that four attempts did not move.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
if {[llength $new_cells]} {
  set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
}
detailed_placement
foreach inst $fixed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# touched nets and cells
set touched {}
dict for {name pins} [pin_places $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched $name
  }
}
set edited_cells {}
dict for {name place} [cell_places $block] {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} {
    lappend edited_cells $name
  }
}
puts "eco: [expr {[llength [$block getInsts]] - $count_before}] cells added,\
  [llength $edited_cells] cells new or moved, [llength $touched] nets touched"
global_route -end_incremental

# The incremental global route drops the wires of every net on a cell that
# moved, also when the clock-leaf step put the cell back. Those nets get their
# own wires again from the routed database.
set original [odb::dbDatabase_create]
odb::read_db $original $::env(ECO_ODB)
set original_block [[$original getChip] getBlock]
set restored 0
foreach net [routed_nets $block] {
  set name [$net getName]
  if {[$net getWire] ne "NULL" || $name in $touched || [dict get $wires_before $name] eq {}} {
    continue
  }
  set source [$original_block findNet $name]
  [odb::dbWire_create $net] append [$source getWire]
  $net setWireType [$source getWireType]
  if {[wire_data $net] ne [dict get $wires_before $name]} {
    error "eco: wire of $name not restored"
  }
  incr restored
}
puts "eco: $restored wires restored on nets whose pins stayed"

# Kept nets lose the tree's double-spacing rule while the router runs. Their
# wires land on clock-cell pins 18 to 27 nm from the rails, which the router
# reports as spacing violations once they are kept wires, and it can rip a
# kept net up only from its fourth pass (E1: 737 of 744 violations).
set rules [dict create]
foreach net [routed_nets $block] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set rules [$net getName] [$net getNonDefaultRule]
  }
}

# Route the touched nets between the kept wires. A pin without access point
# adds its net before the next attempt, and a route that ends with
# violations stops the stage.
file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/eco_route_drc*]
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
  set report $::env(REPORTS_DIR)/eco_route_drc_$attempt.rpt
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -drc_report_iter_step 1 \
    -droute_end_iter 64 -verbose 1} message]
  set log [utl::teeStringEnd]
  set counts [regexp -all -inline {Number of violations = (\d+)} $log]
  if {!$failed && ![llength $counts]} {
    error "eco: no routing pass found in the log of detailed_route"
  }
  puts "eco: route attempt $attempt on [llength $route_set] nets, violations by pass\
    [lmap {line count} $counts {set count}]"

  if {$failed} {
    set added {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no cell for pin $pin"
      }
      lappend added [[[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet] getName]
    }
    if {![llength $added] || $attempt >= 4} {
      error "eco: detailed_route stopped: $message"
    }
    puts "eco: no access point on pins of [join $added], their nets are added"
  } elseif {[lindex $counts end] > 0} {
    error "eco: [lindex $counts end] violations after attempt $attempt"
  } else {
    break
  }
  set route_set [lsort -unique [concat $route_set $added]]
}
dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}
puts "eco: route took [expr {[clock seconds] - $route_start}] s in $attempt attempts"

# Every wire outside the routed set must be as it was, except where the
# router's repair passes ripped up a kept net around one of its violations.
# Such a net must lie within the reach of a worker (ECO_ROUTE_REACH, um) of a
# violation in a pass report of the last attempt.
set markers {}
foreach report [glob -nocomplain $::env(REPORTS_DIR)/eco_route_drc_$attempt.rpt-*] {
  set file [open $report]
  foreach {line x_low y_low x_high y_high} [regexp -all -inline \
    {bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)} [read $file]] {
    lappend markers [list $x_low $y_low $x_high $y_high]
  }
  close $file
}
set reach $::env(ECO_ROUTE_REACH)
set rerouted 0
set rewritten 0
set repaired {}
set unexplained {}
dict for {name data} [wires $block] {
  if {[dict exists $wires_before $name] && [dict get $wires_before $name] eq $data} {
    continue
  }
  if {$name in $route_set} {
    incr rerouted
    continue
  }
  # The router writes back a kept net whose rule it was not given without
  # the rule. The same shapes get their original wire again.
  set net [$block findNet $name]
  set source [[$original_block findNet $name] getWire]
  if {[wire_shapes [$net getWire]] eq [wire_shapes $source]} {
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $source
    if {[wire_data $net] ne [dict get $wires_before $name]} {
      error "eco: wire of $name not restored"
    }
    incr rewritten
    continue
  }
  # extent of the kept wire
  set decoder [odb::dbWireDecoder]
  $decoder begin $source
  set x_low 1e9
  set y_low 1e9
  set x_high -1e9
  set y_high -1e9
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      set x [expr {$x / 1000.0}]
      set y [expr {$y / 1000.0}]
      set x_low [expr {min($x_low, $x)}]
      set y_low [expr {min($y_low, $y)}]
      set x_high [expr {max($x_high, $x)}]
      set y_high [expr {max($y_high, $y)}]
    }
  }
  set distance 1e9
  foreach marker $markers {
    lassign $marker marker_x_low marker_y_low marker_x_high marker_y_high
    set dx [expr {max(0, max($marker_x_low - $x_high, $x_low - $marker_x_high))}]
    set dy [expr {max(0, max($marker_y_low - $y_high, $y_low - $marker_y_high))}]
    set distance [expr {min($distance, $dx + $dy)}]
  }
  if {$distance <= $reach} {
    lappend repaired $name
  } else {
    lappend unexplained $name
  }
  puts [format "eco: %s changed outside the routed set, %.1f um from a violation" $name $distance]
}
odb::dbDatabase_destroy $original
set kept [expr {[dict size $wires_before] - $rerouted - [llength $repaired] - [llength $unexplained]}]
puts "eco: wires changed on $rerouted of [llength $route_set] routed nets\
  ([llength $touched] touched), on [llength $repaired] kept nets within $reach um\
  of a violation and on [llength $unexplained] others; $kept wires kept,\
  $rewritten of them restored after a rewrite without their rule"
if {[llength $unexplained]} {
  error "eco: wires changed away from every violation: [join $unexplained]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
write_db $::env(ECO_OUT)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_OUT)/6_1_fill.sdc
file copy -force $::env(ECO_OUT)/6_1_fill.sdc $::env(ECO_OUT)/6_final.sdc
