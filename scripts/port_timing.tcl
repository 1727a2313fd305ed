# usage, the routed block:  PORT_TIMING_CORNER=SS PORT_TIMING_ODB=... PORT_TIMING_SPEF=...
#                           PORT_TIMING_MODE=func PORT_TIMING_OUT=... in the flow's run target
#                           (make model-check), which gives the kit's Liberty lists
# usage, its Liberty model: PORT_TIMING_MODEL=dac_ss.lib PORT_TIMING_NETLIST=... PORT_TIMING_MODE=func
#                           PORT_TIMING_OUT=... sta -exit scripts/port_timing.tcl
# Worst setup and hold slack of every check, AXI and ring port, with plain
# constraints that both sides can take: each port's own clock at the port,
# zero input and output delay, and the loads of the block's constraints.
# Each is timed once without and once with the 5% OCV derates.

set mode $::env(PORT_TIMING_MODE)
if {$mode ni {func shift}} {
  error "port_timing: unknown mode $mode"
}

if {[info exists ::env(PORT_TIMING_MODEL)]} {
  # A wrapper with the same ports instantiates the model as its one cell.
  read_liberty $::env(PORT_TIMING_MODEL)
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
  set kit_corner [dict get {SS WC TT TC FF BC} $::env(PORT_TIMING_CORNER)]
  foreach file [concat $::env(${kit_corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $file
  }
  read_db $::env(PORT_TIMING_ODB)
  read_spef $::env(PORT_TIMING_SPEF)
}

# clocks and test pins of the mode
set shift [expr {$mode eq "shift"}]
create_clock -name clk -period [expr {$shift ? 10000 : 1176}] [get_ports clk]
create_clock -name ring_clk -period [expr {$shift ? 10000 : 5000}] [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks ring_clk]
set_case_analysis $shift [get_ports {scan_en test_mode}]

# ports
proc ports {direction patterns} {
  get_ports -quiet $patterns -filter "direction == $direction"
}
set_load 5 [ports output {check* ring_*}]
set_load 10 [ports output axi_*]
set_input_delay 0 -clock clk [ports input {check* axi_*}]
set_output_delay 0 -clock clk [ports output {check* axi_*}]
set_input_delay 0 -clock ring_clk [ports input {ring_in_* ring_out_*}]
set_output_delay 0 -clock ring_clk [ports output {ring_in_* ring_out_*}]

# slack in ps, or none where no path is timed
proc slack {port side} {
  set value [get_property $port slack_$side]
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

set ports [lsort -dictionary [lmap port [get_ports {check* axi_* ring_in_* ring_out_*}] {get_full_name $port}]]
set figures [dict create]
foreach {early late} {1.0 1.0 0.95 1.05} {
  set_timing_derate -early $early
  set_timing_derate -late $late
  foreach name $ports {
    set port [get_ports $name]
    # an unconnected port reads zero slack on the block's side
    if {[get_property $port direction] eq "input"} {
      set reach [get_fanout -from $port -flat -levels 1]
    } else {
      set reach [get_fanin -to $port -flat -levels 1]
    }
    if {[llength $reach] < 2} {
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
puts "port_timing: [llength $ports] ports timed in $mode, written to $::env(PORT_TIMING_OUT)"
