# Hold repair on the routed design, from its extracted parasitics at every
# corner. Only new cells are placed.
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

proc pin_places {block} {
  set places [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]
    }
    dict set places [$net getName] $pins
  }
  return $places
}

set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  puts [format "eco: %s setup %.1f hold %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
set before [pin_places $block]

remove_fillers
set cells_before [llength [$block getInsts]]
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
detailed_placement
foreach inst $fixed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# A route of the changed nets alone, between the kept wires, did not converge
# (R1: 759 violations, 729 after a second pass). When anything changed, every
# signal and clock wire is routed again along the guides.
set after [pin_places $block]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    incr changed
  }
}
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $changed nets changed"
global_route -end_incremental
if {$changed > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -droute_end_iter 64 -verbose 1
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
