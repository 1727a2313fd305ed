# Port constraints of the timing models and of their check, in one mode:
# each clock at its own pin, a sharp edge at every data pin with zero input
# and output delay, the OCV derates and the loads of the block's constraints,
# and the mode's test pins. The model generator (flow/scripts/views_timing.tcl)
# and the model check (scripts/port_timing.tcl) source this file, so that
# both time the block alike.

# The kit's Liberty at one corner (WC, TC or BC) with the macros' views. The
# kit's integrated clock gates pass a clock edge only while ENA or SE is
# known to be 1 ('when' on their clock arc), and OpenSTA reads a constant 1 on
# SE (the test_mode tree in shift) as no edge at all, which would leave every
# gated register of the chains untimed. A run-time copy of each file that
# holds such an arc, under $work, drops that one condition: the gate is then
# a clock buffer while it is open, which is what it is with SE at 1.
proc dac_read_kit_liberty {kit_corner work} {
  file mkdir $work
  set patched 0
  foreach file [concat $::env(${kit_corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    set input [open $file rb]
    if {[string match *.gz $file]} {
      zlib push gunzip $input
    }
    set text [read $input]
    close $input
    set count [regsub -all {\n *when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    if {$count} {
      # written aside and renamed, as sessions of other corners and modes may
      # write the same copy at the same time
      set file [file join $work [file tail [regsub {\.gz$} $file {}]]]
      set output [open $file.[pid] w]
      puts -nonewline $output $text
      close $output
      file rename -force $file.[pid] $file
      incr patched $count
    }
    read_liberty $file
  }
  if {!$patched} {
    error "port_constraints: no clock gate arc with an ENA or SE condition found in the $kit_corner Liberty"
  }
  return $patched
}

# The mode's clocks, test pins, derates, loads and port delays. $side is
# block (the routed block) or model (a wrapper around the model).
proc dac_port_constraints {mode side {async_hold 1}} {
  if {$mode ni {func shift}} {
    error "port_constraints: unknown mode $mode"
  }
  set shift [expr {$mode eq "shift"}]
  create_clock -name clk -period [expr {$shift ? 10000 : 1176}] [get_ports clk]
  create_clock -name ring_clk -period [expr {$shift ? 10000 : 5000}] [get_ports ring_clk]
  set_propagated_clock [all_clocks]
  set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks ring_clk]
  set_case_analysis $shift [get_ports {scan_en test_mode}]

  dac_derates $side 1

  # the block's loads
  foreach port [all_outputs] {
    set_load [dac_port_load [get_full_name $port]] $port
  }

  dac_port_delays [dac_data_inputs] [all_outputs] {clk ring_clk}

  # The resets may change at any time, and ring_id is static: as in the
  # block's constraints, they have no hold relation. The model generator
  # leaves this out at first, to read the earliest delays of the reset
  # bypass in shift.
  if {$async_hold} {
    dac_async_hold
  }
}

proc dac_async_hold {} {
  set_false_path -hold -from [get_ports {rst_n ring_rst_n ring_id*}]
}

# The block's OCV derates (on 1) or none (on 0). A model is timed with the
# derates on the SoC's cells and none on its own cell, whose arcs hold them.
proc dac_derates {side on} {
  set cells [expr {$on ? 0.05 : 0.0}]
  set macros [expr {$on ? 0.10 : 0.0}]
  set_timing_derate -early [expr {1.0 - $cells}] -cell_delay -net_delay
  set_timing_derate -late [expr {1.0 + $cells}] -cell_delay -net_delay
  if {$side eq "block"} {
    set macro_cells [get_lib_cells */fakeram*]
    if {![llength $macro_cells]} {
      error "port_constraints: no fakeram Liberty is loaded"
    }
    set_timing_derate -early [expr {1.0 - $macros}] -cell_delay $macro_cells
    set_timing_derate -late [expr {1.0 + $macros}] -cell_delay $macro_cells
  } else {
    set model [get_cells u_dac]
    foreach role {-early -late} {
      set_timing_derate $role 1.0 -cell_delay $model
      set_timing_derate $role 1.0 -cell_check $model
    }
  }
}

# Zero input and output delay against each clock of $clocks, and none
# against the others. The clocks are asynchronous, so with both each path is
# timed against its own clock only.
proc dac_port_delays {inputs outputs clocks} {
  foreach clock {clk ring_clk} {
    unset_input_delay -clock [get_clocks $clock] $inputs
    unset_output_delay -clock [get_clocks $clock] $outputs
  }
  foreach clock $clocks {
    set_input_delay 0 -clock $clock -add_delay $inputs
    set_output_delay 0 -clock $clock -add_delay $outputs
  }
}

# the block's load on an output, in fF
proc dac_port_load {name} {
  expr {[string match axi_* $name] ? 10 : 5}
}

# every input but the clocks and the test pins
proc dac_data_inputs {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in {clk ring_clk scan_en test_mode}} {
      continue
    }
    lappend inputs $port
  }
  return $inputs
}
