# usage: CLOCK_REPORT_ODB=... CLOCK_REPORT_SDC=... openroad -exit scripts/clock_report.tcl
# Latency and skew of every clock at each corner, the macro clock lead, and
# the hold buffers that repair put in front of macro inputs.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_REPORT_ODB)
read_sdc $::env(CLOCK_REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CLOCK_REPORT_SPEF)
  }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set block [ord::get_db_block]
set failures 0

# rising arrival in ps at one corner: early, late and their midpoint
proc arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^} [$path tag] -> path_corner] && $path_corner eq $corner} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return {}
  }
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  return [list $early $late [expr {($early + $late) / 2}]]
}

proc is_macro {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

proc summary {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# register latency and skew
puts [format "%-9s %-5s %6s %8s %8s %8s %8s" clock corner sinks min mean max skew]
set corners $::env(CORNERS)
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[is_macro $pin]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  foreach corner $corners {
    set times {}
    foreach pin $registers {
      set found [arrival $pin $corner]
      if {[llength $found]} {
        lappend times [lindex $found 2]
      }
    }
    if {![llength $times]} {
      puts "clock_report: FAIL $name reaches no register at $corner"
      incr failures
      continue
    }
    lassign [summary $times] low mean high
    dict set register_mean $name $corner $mean
    puts [format "%-9s %-5s %6d %8.1f %8.1f %8.1f %8.1f" $name $corner [llength $times] \
      $low $mean $high [expr {$high - $low}]]
  }
  dict set macro_pins $name $macros
}

# macro clock lead over the register mean
puts ""
puts [format "%-40s %-5s %8s %8s" macro corner arrival lead]
dict for {name pins} $macro_pins {
  foreach pin $pins {
    foreach corner $corners {
      set found [arrival $pin $corner]
      if {![llength $found]} {
        puts "clock_report: FAIL [get_full_name $pin] is not clocked at $corner"
        incr failures
        continue
      }
      set time [lindex $found 2]
      set lead [expr {[dict get $register_mean $name $corner] - $time}]
      dict lappend leads $corner $lead
      puts [format "%-40s %-5s %8.1f %8.1f" [get_full_name [$pin instance]] $corner $time $lead]
    }
  }
}
dict for {corner values} $leads {
  lassign [summary $values] low mean high
  puts [format "macro lead at %s: %.1f to %.1f ps, mean %.1f ps" $corner $low $high $mean]
}

# hold buffers on macro inputs
# Repair names its hold buffers hold*. Each macro input is traced back
# through buffers to its first driver that is not one.
set hold_buffers {}
set macro_inputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
    incr macro_inputs
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
      if {[string match hold* [$driver getName]]} {
        dict set hold_buffers [$driver getName] 1
      }
      set net [[$driver findITerm A] getNet]
    }
  }
}
puts ""
puts "hold buffers on $macro_inputs macro inputs: [dict size $hold_buffers]"

# worst hold on macro inputs
foreach corner $corners {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
        lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set worst ""
  foreach path_end [find_timing_paths -path_delay min -to $pins -corner $corner -group_path_count 1] {
    set worst [expr {[$path_end slack] * 1e12}]
  }
  puts [format "worst hold on macro inputs at %s: %s ps" $corner \
    [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
}

if {$failures} {
  puts "clock_report: $failures problems"
  exit 1
}
