# A routed block with metal of each kind on reserved M7 tracks, which the
# check must report: a signal wire, a router patch, a supply stripe and a
# fill shape.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set half [expr {[$m7 getWidth] / 2}]

set net [odb::dbNet_create $block reserved_track_probe]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint [lindex $tracks 30] 20000
$encoder addPoint [lindex $tracks 30] 40000
$encoder end

set x [lindex $tracks 60]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $m7 [expr {$x - $half}] 60000 [expr {$x + $half}] 70000 STRIPE

set x [lindex $tracks 90]
odb::dbFill_create $block 0 0 $m7 [expr {$x - $half}] 80000 [expr {$x + $half}] 81000

# a router patch reaching from a free track onto a reserved one
set net [odb::dbNet_create $block reserved_track_patch]
set wire [odb::dbWire_create $net]
set x [lindex $tracks 31]
set reach [expr {[lindex $tracks 33] - $x}]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint $x 90000
$encoder addPoint $x 95000
$encoder addRect [expr {-$half}] [expr {-$half}] [expr {$reach + $half}] $half
$encoder end
