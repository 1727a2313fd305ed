# usage, the routed block:  PORT_TIMING_CORNER=SS PORT_TIMING_ODB=... PORT_TIMING_SPEF=...
#                           PORT_TIMING_MODE=func PORT_TIMING_WORK=... PORT_TIMING_OUT=...
#                           in the flow's run target (make model-check), which gives the
#                           kit's Liberty lists
# usage, its timing models: PORT_TIMING_EARLY=dac_func_ss_early.lib PORT_TIMING_LATE=dac_func_ss_late.lib
#                           PORT_TIMING_NETLIST=... PORT_TIMING_MODE=func PORT_TIMING_OUT=...
#                           sta -exit scripts/port_timing.tcl
# Worst setup and hold slack of every data port, with the port constraints
# of the models (flow/scripts/port_constraints.tcl): each clock at its own
# pin, zero input and output delay, the block's loads and OCV derates. The
# models are read as the integration notes prescribe: the early library with
# read_liberty -min, the late one with -max, the derates on everything but
# the model's own cell. Inputs are timed with a sharp edge and again with a
# 40 ps edge at the pin.

source [file join [file dirname [info script]] .. flow scripts port_constraints.tcl]

set mode $::env(PORT_TIMING_MODE)
if {$mode ni {func shift}} {
  error "port_timing: unknown mode $mode"
}

if {[info exists ::env(PORT_TIMING_LATE)]} {
  # A wrapper with the same ports instantiates the model as its one cell.
  set side model
  read_liberty -max $::env(PORT_TIMING_LATE)
  read_liberty -min $::env(PORT_TIMING_EARLY)
  set input [open $::env(PORT_TIMING_NETLIST)]
  set netlist [read $input]
  close $input
  set names {}
  set declarations {}
  foreach {match direction range name} [regexp -all -inline -line \
      {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $netlist] {
    lappend names $name
    lappend declarations "  $direction $range$name;"
  }
  if {![llength $names]} {
    error "port_timing: no ports found in $::env(PORT_TIMING_NETLIST)"
  }
  set wrapper [file rootname $::env(PORT_TIMING_OUT)]_wrapper.v
  set output [open $wrapper w]
  puts $output "module dac_wrapper ([join $names {, }]);"
  puts $output [join $declarations \n]
  puts $output "  dac u_dac ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
  puts $output "endmodule"
  close $output
  read_verilog $wrapper
  link_design dac_wrapper
} else {
  set side block
  set kit_corner [dict get {SS WC TT TC FF BC} $::env(PORT_TIMING_CORNER)]
  dac_read_kit_liberty $kit_corner [file join $::env(PORT_TIMING_WORK) liberty]
  read_db $::env(PORT_TIMING_ODB)
  # PORT_TIMING_COUPLING 0 leaves the coupling capacitance out, which the
  # timer otherwise counts to ground once
  set coupling 1.0
  if {[info exists ::env(PORT_TIMING_COUPLING)]} {
    set coupling $::env(PORT_TIMING_COUPLING)
  }
  read_spef -coupling_reduction_factor $coupling $::env(PORT_TIMING_SPEF)
}
dac_port_constraints $mode $side

# slack in ps, or none where no path is timed
proc slack {port side} {
  set value [get_property $port slack_$side]
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

set inputs [dac_data_inputs]
set ports [lsort -dictionary [lmap port [concat $inputs [all_outputs]] {get_full_name $port}]]
set figures [dict create]
foreach edge {0 40} {
  set_input_transition $edge $inputs
  foreach name $ports {
    set port [get_ports $name]
    set input [expr {[get_property $port direction] eq "input"}]
    # an unconnected port reads zero slack on the block's side
    if {$input} {
      set reach [get_fanout -from $port -flat -levels 1]
    } else {
      set reach [get_fanin -to $port -flat -levels 1]
    }
    if {[llength $reach] < 2 || (!$input && $edge != 0)} {
      dict lappend figures $name none none
      continue
    }
    dict lappend figures $name [slack $port max] [slack $port min]
  }
}

set output [open $::env(PORT_TIMING_OUT) w]
foreach name $ports {
  puts $output "$name [get_property [get_ports $name] direction] [dict get $figures $name]"
}
close $output
puts "port_timing: [llength $ports] ports of the $side timed in $mode, written to $::env(PORT_TIMING_OUT)"
