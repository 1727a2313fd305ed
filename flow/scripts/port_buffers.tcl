# Output port buffers at their pins, ahead of placement repair.
# Timing-driven global placement leaves each output port's buffer where its
# logic pulls it, up to 66 um from the pin, so that the buffer drives the long
# wire to the port. A Liberty model written from the routed block times such
# a wire 5 to 6 ps optimistically (check0_req_ready in R6 and R7). Each buffer
# that drives an output port alone moves to the nearest core point of its
# pin; repair then buffers the longer net ahead of it, and detailed placement
# makes the positions legal. Tie cells of constant outputs stay where they are.

set block [ord::get_db_block]
set core [$block getCoreArea]
set rows [$block getRows]
if {![llength $rows]} {
  error "port_buffers: no placement rows"
}
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]

proc port_buffers_clamp {value low high} {
  return [expr {max($low, min($high, $value))}]
}

set moved 0
set ties 0
set distance 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "port_buffers: output [$bterm getName] has no net"
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {[llength $drivers] != 1 || $loads != 0 || [llength [$net getBTerms]] != 1} {
    error "port_buffers: output [$bterm getName] has [llength $drivers] drivers, $loads cell loads\
      and [llength [$net getBTerms]] ports; one buffer driving the port alone was expected"
  }
  set inst [[lindex $drivers 0] getInst]
  set master [$inst getMaster]
  if {[string match TIE* [$master getName]]} {
    incr ties
    continue
  }
  if {![string match BUF* [$master getName]]} {
    error "port_buffers: output [$bterm getName] is driven by [$inst getName] ([$master getName]),\
      not by a buffer"
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [$master getWidth]
  set x [port_buffers_clamp [expr {$pin_x - $width / 2}] [$core xMin] [expr {[$core xMax] - $width}]]
  set y [port_buffers_clamp [expr {$pin_y - $row_height / 2}] [$core yMin] [expr {[$core yMax] - $row_height}]]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  lassign [$inst getLocation] old_x old_y
  set distance [expr {$distance + abs($old_x - $x) + abs($old_y - $y)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
if {!$moved} {
  error "port_buffers: no output port buffer found"
}
puts [format "port_buffers: %d output buffers moved to their pins, mean move %.1f um; %d tie cells kept" \
  $moved [expr {$distance / $moved / [$block getDbUnitsPerMicron]}] $ties]
