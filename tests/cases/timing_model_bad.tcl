# usage: tclsh tests/cases/timing_model_bad.tcl GOOD_LIB BAD_LIB
# A Liberty model that is 10 ps optimistic on two ports, which the model
# check must report against the routed block: the setup of check0_req_valid
# and the clock-to-output of axi_rready are both 10 ps shorter.

lassign $argv good_path bad_path
set input [open $good_path]
set output [open $bad_path w]
set pin ""
set timing_type ""
set table ""
set moved 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    set timing_type $type
  } elseif {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
    if {($pin eq "check0_req_valid" && $timing_type eq "setup_rising"
         && $table in {rise_constraint fall_constraint})
        || ($pin eq "axi_rready" && $timing_type eq "rising_edge" && $table in {cell_rise cell_fall})} {
      set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - 10.0}]}]
      set line "$head[join $values ,]$tail"
      incr moved
    }
  } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> group]} {
    set table $group
  }
  puts $output $line
}
close $input
close $output
if {$moved != 4} {
  error "timing_model_bad: $moved tables moved instead of 4"
}
