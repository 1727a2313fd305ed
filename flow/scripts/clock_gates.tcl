set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] clock_arrival.tcl]

proc ::dac_mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# registers of one clock by the clock gate that they follow, "" for none
proc ::dac_gate_registers {clock_port} {
  set block [ord::get_db_block]
  set groups [dict create]
  set pending [list [list [[$block findBTerm $clock_port] getNet] ""]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net gate
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend pending [list [[$inst findITerm GCLK] getNet] [$inst getName]]
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output_net [[$inst findITerm Y] getNet]
        if {$output_net ne "NULL" && [llength [$output_net getITerms]] > 1} {
          lappend pending [list $output_net $gate]
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[$inst getMaster] isBlock]} {
        dict lappend groups $gate "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $groups
}

# registers spread evenly over a list, to keep each round short
proc ::dac_sample {names count} {
  set step [expr {max(1, [llength $names] / $count)}]
  set picked {}
  for {set i 0} {$i < [llength $names]} {incr i $step} {
    lappend picked [lindex $names $i]
  }
  return $picked
}

proc ::dac_mean_arrival {names corner} {
  return [::dac_mean [lmap name $names {::dac_named_arrival $name $corner}]]
}

proc ::dac_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A gate's setting is the tree net that it taps and the number of delay
# buffers between that net and its clock pin.
proc ::dac_gate_setting {inst} {
  set net [[$inst findITerm CLK] getNet]
  set count 0
  while {1} {
    set driver [::dac_net_driver $net]
    if {$driver eq "" || ![string match *_gate_delay_* [$driver getName]]} break
    set net [[$driver findITerm A] getNet]
    incr count
  }
  return [list $net $count]
}

# delay buffers in front of a clock pin, placed on its cell
proc ::dac_delay_pin {clock_pin count master stem} {
  set block [ord::get_db_block]
  set location [[$clock_pin getInst] getLocation]
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $master ${stem}_delay_$i]
    set delayed [odb::dbNet_create $block ${stem}_delayed_$i]
    $delayed setSigType CLOCK
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $delayed
    [$buffer findITerm Y] connect $delayed
  }
}

proc ::dac_set_gate {inst tap count master} {
  set block [ord::get_db_block]
  set clock_pin [$inst findITerm CLK]
  while {1} {
    set net [$clock_pin getNet]
    set driver [::dac_net_driver $net]
    if {$driver eq "" || ![string match *_gate_delay_* [$driver getName]]} break
    set parent [[$driver findITerm A] getNet]
    $clock_pin disconnect
    [$driver findITerm A] disconnect
    [$driver findITerm Y] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $clock_pin connect $parent
  }
  $clock_pin disconnect
  $clock_pin connect $tap
  set prefix [string map {. _ \\ {} [ _ ] _} [$inst getName]]
  ::dac_delay_pin $clock_pin $count $master ${prefix}_gate
}

# The input net of a delay buffer of the tree builder that drives a tree
# net, or "". Other tree nets are left alone, because gates moved onto them
# load every branch below and make the other gates there late.
proc ::dac_parent_net {net} {
  set driver [::dac_net_driver $net]
  if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} {
    return ""
  }
  set parent [[$driver findITerm A] getNet]
  return [expr {$parent eq "NULL" ? "" : $parent}]
}

# ungated nets of one clock's tree, from its port through repeaters
proc ::dac_tree_nets {clock_port} {
  set block [ord::get_db_block]
  set nets {}
  set pending [list [[$block findBTerm $clock_port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $nets
}

# A late gate without a delay buffer to lose taps the net of the nearest
# ungated tree sink that brings it closest to the target, within reach_um.
# The gate's registers follow its clock pin, so the change in their offset
# is the change in the pin's arrival.
proc ::dac_earlier_tap {inst offset clock_port corner reach_um} {
  set block [ord::get_db_block]
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  set clock_pin [$inst findITerm CLK]
  set own [$clock_pin getNet]
  set arrival [::dac_named_arrival [$inst getName]/CLK $corner]
  lassign [$inst getLocation] gate_x gate_y
  set best ""
  set best_offset [expr {abs($offset)}]
  foreach net [::dac_tree_nets $clock_port] {
    if {$net eq $own} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $gate_x) + abs($y - $gate_y) > $reach} continue
      set time [::dac_named_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $corner]
      if {$time eq ""} continue
      set moved [expr {abs($offset + $time - $arrival)}]
      if {$moved < $best_offset - 5.0} {
        set best $net
        set best_offset $moved
      }
    }
  }
  return $best
}

# The tree builder hangs the clock gates on a tree of their own and balances
# the gated trees against the register tree only on average, so single gated
# branches arrive up to 80 ps away from the ungated registers at SS. Each
# gate is brought to the mean of its clock's ungated registers, a step a
# round: an early gate gets one more delay buffer in front of its clock pin,
# a late one loses one or, without any, skips a delay buffer of the tree
# builder or moves to an earlier tap of the ungated tree nearby. Each gate
# ends on the best setting that it has had. The tolerance is half the
# delay of a BUFx2 at SS, so that no gate swings between two settings. The
# slow corner decides, since skew there is the aim, and the fast corner
# follows within a few ps.
set corner slow
set tolerance_ps 15.0
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set early_ps 25.0

foreach clock_port {clk ring_clk} {
  # A few ungated registers hang on a branch net of the tree and arrive up
  # to 50 ps before the others. Each one more than 25 ps early gets delay
  # buffers in front of its clock pin. Delaying the 90 or so that are 15 to
  # 25 ps early as well gained 0.5 ps of skew for 64 more hold buffers.
  estimate_parasitics -placement
  set groups [::dac_gate_registers $clock_port]
  if {[dict exists $groups ""]} {
    set target [::dac_mean_arrival [::dac_sample [dict get $groups ""] 400] $corner]
    set delayed 0
    foreach name [dict get $groups ""] {
      set early [expr {$target - [::dac_named_arrival $name $corner]}]
      if {$early <= $early_ps} continue
      set count [expr {int(($early + $tolerance_ps) / (2 * $tolerance_ps))}]
      set split [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
      set clock_pin [$inst findITerm [string range $name [expr {$split + 1}] end]]
      set prefix [string map {. _ \\ {} [ _ ] _ $ _} [$inst getName]]
      ::dac_delay_pin $clock_pin $count $delay_master ${prefix}_clock
      incr delayed
    }
    puts [format "clock_gates: %s %d ungated registers over %.0f ps early, delayed" $clock_port $delayed $early_ps]
  }

  set best [dict create]
  for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    set groups [::dac_gate_registers $clock_port]
    if {![dict exists $groups ""] || [dict size $groups] < 2} break
    set target [::dac_mean_arrival [::dac_sample [dict get $groups ""] 400] $corner]
    set changed 0
    set worst 0.0
    dict for {gate names} $groups {
      if {$gate eq ""} continue
      set inst [$block findInst $gate]
      set offset [expr {[::dac_mean_arrival [::dac_sample $names 12] $corner] - $target}]
      lassign [::dac_gate_setting $inst] tap count
      if {![dict exists $best $gate] || abs($offset) < [lindex [dict get $best $gate] 0]} {
        dict set best $gate [list [expr {abs($offset)}] $tap $count]
      }
      set worst [expr {max($worst, abs($offset))}]
      if {abs($offset) <= $tolerance_ps || $round == 8} continue
      if {$offset < 0} {
        incr count
      } elseif {$count > 0} {
        incr count -1
      } else {
        set parent [::dac_parent_net $tap]
        if {$parent eq ""} {
          set parent [::dac_earlier_tap $inst $offset $clock_port $corner 40.0]
        }
        if {$parent eq ""} continue
        set tap $parent
      }
      ::dac_set_gate $inst $tap $count $delay_master
      incr changed
    }
    puts [format "clock_gates: %s round %d, target %.1f ps at %s, worst gate %.1f ps off, %d gates changed" \
      $clock_port $round $target $corner $worst $changed]
    if {!$changed} break
  }

  # best settings
  set restored 0
  set buffers 0
  dict for {gate record} $best {
    set inst [$block findInst $gate]
    lassign $record offset tap count
    incr buffers $count
    if {[::dac_gate_setting $inst] ne [list $tap $count]} {
      ::dac_set_gate $inst $tap $count $delay_master
      incr restored
    }
  }
  puts "clock_gates: $clock_port gates with $buffers delay buffers, $restored set back to their best setting"

}
detailed_placement
estimate_parasitics -placement
