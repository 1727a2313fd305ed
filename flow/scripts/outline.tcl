read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set utilization 0.50
set aspect 1.4

# synthesized area
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# scratch floorplan, only for the site and the track grid
initialize_floorplan -die_area {0 0 100 100} -core_area {0 0 100 100} -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_offset [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_offset}]

# Height in whole rows plus one row of margin at each end. The die height must
# also keep the M4 track grid symmetric about the centre line, so that pipe 1's
# mirrored macro row lands on track as pipe 0's does.
set rows [expr {round(sqrt($core_area / $aspect) * $dbu / $row_height) + 2}]
set symmetric 0
for {set step 0} {$step < 32 && !$symmetric} {incr step} {
  set candidate [expr {$rows + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
  set symmetric [expr {($candidate * $row_height - 2 * $m4_offset) % $m4_pitch == 0}]
}
if {!$symmetric} {
  error "outline: no row count near $rows keeps the M4 tracks symmetric"
}
set rows $candidate
set height [expr {$rows * $row_height}]
set core_height [expr {$height - 2 * $row_height}]
set width [expr {round($core_area * $dbu * $dbu / $core_height / $site_width) * $site_width}]

set file [open $::env(OUTLINE_FILE) w]
puts $file "# Written by 'make -f flow/flow.mk outline' from the synthesized netlist, and"
puts $file "# frozen with the RTL. Areas in um2, sizes in um."
puts $file [format "OUTLINE_CELL_AREA  = %.1f" $cell_area]
puts $file [format "OUTLINE_MACRO_AREA = %.1f" $macro_area]
puts $file [format "OUTLINE_WIDTH      = %.3f" [expr {double($width) / $dbu}]]
puts $file [format "OUTLINE_HEIGHT     = %.3f" [expr {double($height) / $dbu}]]
puts $file ""
puts $file "# One row of margin at the south and north keeps the outer rails inside the die."
puts $file "export DIE_AREA  = 0 0 \$(OUTLINE_WIDTH) \$(OUTLINE_HEIGHT)"
puts $file [format "export CORE_AREA = 0 %.3f \$(OUTLINE_WIDTH) %.3f" \
  [expr {double($row_height) / $dbu}] [expr {double($height - $row_height) / $dbu}]]
close $file

puts [format "outline: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um (%.2f to 1), core utilization %.1f%%" \
  $cell_area $macro_area [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
  [expr {double($width) / $height}] \
  [expr {100 * ($cell_area + $macro_area) * $dbu * $dbu / $width / $core_height}]]
