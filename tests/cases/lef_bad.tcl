# usage: tclsh tests/cases/lef_bad.tcl GOOD_LEF BAD_LEF
# The abstract with a fault of each kind that the LEF check must report:
# an M7 obstruction over the reserved track at x = 19.216 um, one that ends
# 20 nm short of a wire on the track at x = 38.416 um, closer than one
# spacing, the pin check0_req_valid moved 1 um off the west edge, and no M3
# obstruction.

lassign $argv good_path bad_path
set input [open $good_path]
set output [open $bad_path w]
set pin ""
set section ""
set layer ""
while {[gets $input line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set pin [lindex $words 1] }
    OBS { set section obs }
    LAYER { set layer [lindex $words 1] }
  }
  if {$section eq "obs" && $layer eq "M3" && [lindex $words 0] eq "RECT"} {
    continue
  }
  if {$pin eq "check0_req_valid" && [lindex $words 0] eq "RECT"} {
    lassign [lrange $words 1 4] x_low y_low x_high y_high
    set line [format "        RECT %.3f %s %.3f %s ;" [expr {$x_low + 1.0}] $y_low [expr {$x_high + 1.0}] $y_high]
  }
  puts $output $line
  if {$section eq "obs" && $line eq "      LAYER M7 ;"} {
    puts $output "        RECT 19.200 50.000 19.232 60.000 ;"
    puts $output "        RECT 38.360 50.000 38.380 60.000 ;"
  }
}
close $input
close $output
