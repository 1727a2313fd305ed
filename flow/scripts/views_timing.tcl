# usage: VIEWS_CORNER=SS|TT|FF VIEWS_MODE=func|shift VIEWS_ODB=... VIEWS_SPEF=... VIEWS_WORK=...
#        VIEWS_RAW=... VIEWS_FIGURES=...
#        in the flow's run target (make views), which gives the kit's Liberty lists
# Port timing of the routed block at one corner in one mode, for its timing
# models. Only that corner is loaded, because with several the fast model
# would get the slow corner's clock-to-output.
#
# write_timing_model gives the model's pins, buses and capacitances
# (VIEWS_RAW) with nominal late arcs. The figures (VIEWS_FIGURES) are the
# block's own early and late timing with the OCV derates of its constraints,
# read from the timer for every arc, which flow/scripts/views_liberty.py
# then writes as an early and a late library:
#   loads FF...                  the loads of the output tables
#   slews PS...                  the input edges of the constraint tables
#   constraint LABEL PIN CLOCK setup|hold rise|fall SLEW PS
#     LABEL ocv: with the derates; nominal: without, with a sharp edge, to
#     compare with write_timing_model's own arcs
#   delay early|late PIN FROM rising_edge|combinational LOAD rise|fall PS SLEW
#   tree SLEW CLOCK min|max rise|fall PS
#   macros COUNT                 SRAM macros on port paths

source [file join [file dirname [info script]] port_constraints.tcl]

set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set kit_corners [dict create SS WC TT TC FF BC]
if {![dict exists $kit_corners $corner]} {
  error "views_timing: unknown corner $corner"
}
dac_read_kit_liberty [dict get $kit_corners $corner] [file join $::env(VIEWS_WORK) liberty]
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
dac_port_constraints $mode block 0

# the loads of the output tables, with the block's own 5 and 10 fF among them
set loads {1 2 5 10 20 50 100 200}
# the input edges of the constraint tables
set slews {0 20 40 80}
set clocks {clk ring_clk}
# inputs that drive something: an unread input reads zero slack
set inputs [lmap port [dac_data_inputs] {
  if {[llength [get_fanout -from $port -flat -levels 1]] < 2} continue
  set port
}]
set output [open $::env(VIEWS_FIGURES) w]
puts $output "loads $loads"
puts $output "slews $slews"

proc figure {value} {
  return [format %.4f $value]
}

# slack in ps at a port for data rising or falling there, or none
proc slack {port path_delay edge} {
  set value [get_property $port slack_${path_delay}_$edge]
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return $value
}

# Setup and hold of every input against $clock, the only clock with port
# delays, with an edge of $slew at the pin: setup = period - slack,
# hold = -slack.
proc constraints {label clock slew} {
  global inputs output
  set period [get_property [get_clocks $clock] period]
  set_input_transition $slew $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach check {setup hold} path_delay {max min} {
      foreach edge {rise fall} {
        set value [slack $port $path_delay $edge]
        if {$value eq "none"} {
          continue
        }
        if {$check eq "setup"} {
          set value [expr {$period - $value}]
        } else {
          set value [expr {-$value}]
        }
        puts $output "constraint $label $name $clock $check $edge $slew [figure $value]"
      }
    }
  }
  set_input_transition 0 $inputs
}

# Every output at $load, or at the block's loads with no argument. The
# parasitics are read again, since the timer keeps each net's reduced
# parasitics from their first use and a new load on a port moves its timing
# only in part until then.
proc outputs_at {{load {}}} {
  foreach port [all_outputs] {
    set_load [expr {$load eq "" ? [dac_port_load [get_full_name $port]] : $load}] $port
  }
  read_spef $::env(VIEWS_SPEF)
}

# Clock-to-output delay from the clock edge at the clock pin of every output
# against $clock at $load, from slack against a zero output delay: late
# = period - slack, early = slack. The slew is the pin's.
proc clock_to_output {clock load} {
  global output
  set period [get_property [get_clocks $clock] period]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach role {early late} path_delay {min max} {
      foreach edge {rise fall} {
        set value [slack $port $path_delay $edge]
        if {$value eq "none"} {
          continue
        }
        if {$role eq "late"} {
          set value [expr {$period - $value}]
        }
        set slew [get_property $port slew_${path_delay}_$edge]
        puts $output "delay $role $name $clock rising_edge $load $edge [figure $value] [figure $slew]"
      }
    }
  }
}

# Input-to-output delays (the reset bypass in shift) at each load, by path.
proc input_to_output {pairs} {
  global loads output
  foreach load $loads {
    outputs_at $load
    foreach pair $pairs {
      lassign $pair from to
      set port [get_ports $to]
      foreach role {early late} path_delay {min max} {
        foreach edge {rise fall} {
          set ends [find_timing_paths -from [get_ports $from] -${edge}_to $port -path_delay $path_delay]
          if {![llength $ends]} {
            continue
          }
          set points [get_property [lindex $ends 0] points]
          set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
          set slew [get_property $port slew_${path_delay}_$edge]
          puts $output "delay $role $to $from combinational $load $edge [figure $delay] [figure $slew]"
        }
      }
    }
  }
  outputs_at
}

# A model gives each output its own load, so no two timed outputs may share
# a driving net.
set drivers [dict create]
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {[slack $port max rise] eq "none" && [slack $port max fall] eq "none"} {
    continue
  }
  foreach pin [get_fanin -to $port -flat -levels 1 -trace_arcs all] {
    if {[get_full_name $pin] ne $name} {
      dict lappend drivers [get_full_name $pin] $name
    }
  }
}
dict for {driver names} $drivers {
  if {[llength $names] > 1} {
    error "views_timing: outputs [join $names {, }] share their driver $driver"
  }
}

# inputs with a path to an output
set pairs {}
foreach port $inputs {
  foreach pin [get_fanout -from $port -flat -endpoints_only -trace_arcs enabled] {
    set target [get_full_name $pin]
    if {[get_ports -quiet $target] ne "" && [get_property [get_ports $target] direction] eq "output"} {
      lappend pairs [list [get_full_name $port] $target]
    }
  }
}
input_to_output $pairs

# From here on, paths from inputs end at registers only, so that clock-to-
# output arcs start at registers and constraints end at them.
set_false_path -from $inputs -to [all_outputs]
dac_async_hold
write_timing_model -library_name dac_raw -cell_name dac $::env(VIEWS_RAW)
foreach clock $clocks {
  dac_port_delays $inputs [all_outputs] $clock
  dac_derates block 0
  constraints nominal $clock 0
  dac_derates block 1
  foreach slew $slews {
    constraints ocv $clock $slew
  }
}
foreach load $loads {
  outputs_at $load
  foreach clock $clocks {
    dac_port_delays $inputs [all_outputs] $clock
    clock_to_output $clock $load
  }
}
outputs_at
# clock tree: the earliest and the latest arrival at a register or macro
# from the clock edge at the clock pin, with a sharp edge there and with an
# edge of 40 ps, for the size of the clock's slew effect
foreach slew {0 40} {
  set_input_transition $slew [get_ports $clocks]
  foreach clock $clocks {
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
    if {$clock eq "clk"} {
      set pins [concat $pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]]
    }
    if {![llength $pins]} {
      error "views_timing: no clock pins found on $clock"
    }
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} offset [list 0 [expr {$period / 2.0}]] {
      set early {}
      set late {}
      foreach pin $pins {
        lappend early [get_property $pin arrival_min_$edge]
        lappend late [get_property $pin arrival_max_$edge]
      }
      puts $output "tree $slew $clock min $edge [figure [expr {[tcl::mathfunc::min {*}$early] - $offset}]]"
      puts $output "tree $slew $clock max $edge [figure [expr {[tcl::mathfunc::max {*}$late] - $offset}]]"
    }
  }
}
set_input_transition 0 [get_ports $clocks]
close $output

# macros on port paths
# A port path that passes an SRAM macro rests on its typical-only view.
set macros [lmap cell [get_cells -quiet -filter "ref_name =~ fakeram*" *] {get_full_name $cell}]
if {![llength $macros]} {
  error "views_timing: no SRAM macro found"
}
set cone [concat [get_fanout -from $inputs -flat -only_cells] [get_fanin -to [all_outputs] -flat -only_cells]]
set on_paths [lsort -unique [lmap cell $cone {
  set name [get_full_name $cell]
  if {$name ni $macros} continue
  set name
}]]
set output [open $::env(VIEWS_FIGURES) a]
puts $output "macros [llength $on_paths]"
close $output
puts "views_timing: $corner $mode figures written, [llength $pairs] input-to-output pairs,\
[llength $cone] cells on port paths, [llength $on_paths] of them SRAM macros"
