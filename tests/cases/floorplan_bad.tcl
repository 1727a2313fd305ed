# A placed floorplan with three faults, each of which the check must report:
# a check-port pin on the wrong edge, a pipe 1 macro that does not mirror its
# pipe 0 twin, and one reserved M7 track without its obstruction.
set block [ord::get_db_block]

set pin [lindex [[$block findBTerm check0_req_valid] getBPins] 0]
$pin setPlacementStatus PLACED
foreach box [$pin getBoxes] {
  odb::dbBox_destroy $box
}
set die [$block getDieArea]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] [expr {[$die xMax] - 84}] 75000 \
  [$die xMax] 75024

set macro [$block findInst u_pipe1.u_context_ram.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient MX
$macro setPlacementStatus LOCKED

set m7 [[ord::get_db_tech] findLayer M7]
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] == $m7} {
    odb::dbObstruction_destroy $obstruction
    break
  }
}
