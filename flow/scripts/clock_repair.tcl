# scan chains by clock leaf, before the constraints that find their ports
if {[info exists ::env(DAC_SCAN_STITCH_TCL)]} {
  source $::env(DAC_SCAN_STITCH_TCL)
}

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(DAC_SDC_FILE)
estimate_parasitics -placement

# leaves first, since moving a leaf buffer shifts the branch below it
source [file join [file dirname [info script]] clock_leaves.tcl]
dac_center_clock_leaves 60.0 30.0
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] macro_clock.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]

# The leaf, gate and macro steps move the register nearest the mean clock
# arrival, which the port budgets count from, so the constraints are read
# once more on the finished tree, as sign-off reads them on the routed one.
source $::env(DAC_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
