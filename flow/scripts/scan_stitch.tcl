# Chains are stitched by location after global placement, one set per clock
# domain, so no chain changes clock and none needs a lockup latch. SDFH has
# only QN, so every flop inverts the bit that it shifts. A chain of odd length
# ends in an inverter and one of even length in a buffer, which makes each
# scan_out a plain copy of its scan_in delayed by the chain length.

set block [ord::get_db_block]
set db [ord::get_db]

# domain of a clock pin, through clock gates and clock buffers to a port
proc scan_clock_port {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [scan_clock_port [$inst findITerm CLK]]
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
            return [scan_clock_port [$inst findITerm A]]
        }
    }
    return ""
}

# scan flops by domain
set domain_flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [scan_clock_port [$inst findITerm CLK]]
    if {![dict exists $domain_flops $domain]} {
        error "scan_stitch: [$inst getName] is clocked from '$domain', not from clk or ring_clk"
    }
    dict lappend domain_flops $domain $inst
}

# chain ports, which must still be free
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    set scan_in [$block findBTerm "scan_in\[$chain_count\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_count\]"]
    if {$scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
        error "scan_stitch: scan_in\[$chain_count\] has no scan_out or no net"
    }
    if {[llength [[$scan_in getNet] getITerms]]} {
        error "scan_stitch: scan_in\[$chain_count\] already drives a chain"
    }
    incr chain_count
}

# chains per domain
# Each domain starts with one chain, and every further chain goes to the
# domain whose chains are longest, so all chain ports are used.
set max_length 1000
set chains [dict create]
dict for {domain flops} $domain_flops {
    if {[llength $flops]} {
        dict set chains $domain 1
    }
}
if {[dict size $chains] > $chain_count} {
    error "scan_stitch: [dict size $chains] clock domains for $chain_count chains"
}
for {set spare [expr {$chain_count - [dict size $chains]}]} {$spare > 0} {incr spare -1} {
    set longest ""
    set longest_length 0
    dict for {domain count} $chains {
        set length [expr {([llength [dict get $domain_flops $domain]] + $count - 1) / $count}]
        if {$length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    dict incr chains $longest
}

# serpentine order
# Bands run across the die from the north edge, where the chain ports are,
# and the first band starts at the end nearer to the ports.
set die [$block getDieArea]
set port_x 0
for {set i 0} {$i < $chain_count} {incr i} {
    set pin [[$block findBTerm "scan_in\[$i\]"] getBBox]
    set port_x [expr {$port_x + ([$pin xMin] + [$pin xMax]) / 2}]
}
set first_eastward [expr {2 * $port_x / $chain_count < [$die xMin] + [$die xMax]}]
# Bands of eight rows gave the least chain wire on the placed design.
set band_height [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc scan_order_key {inst die band_height first_eastward} {
    set box [$inst getBBox]
    set width [expr {[$die xMax] - [$die xMin]}]
    set band [expr {(2 * [$die yMax] - [$box yMin] - [$box yMax]) / (2 * $band_height)}]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
    if {($band % 2 == 0) != $first_eastward} {
        set x [expr {$width - $x}]
    }
    return [expr {$band * ($width + 1) + $x}]
}

# flops whose D the output of a flop reaches through buffers and inverters
proc scan_next_flops {inst} {
    set found {}
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "D"} {
                lappend found $load
            } elseif {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
    return $found
}

# A synchronizer first stage is followed by its own second stage, so that
# in shift mode too it feeds that flop alone and never ends a chain.
set second_stage [dict create]
dict for {domain flops} $domain_flops {
    foreach inst $flops {
        set name [$inst getName]
        if {![string match *sync_meta* $name]} continue
        set second [scan_next_flops $inst]
        if {[llength $second] != 1 || [lsearch -exact $flops $second] < 0} {
            error "scan_stitch: $name does not feed exactly one flop of $domain"
        }
        dict set second_stage $name $second
        dict set second_stage [$second getName] ""
    }
}

set core [$block getCoreArea]
set inverter [$db findMaster INVx2_ASAP7_75t_R]
set buffer [$db findMaster BUFx4_ASAP7_75t_R]
if {$inverter eq "NULL" || $buffer eq "NULL"} {
    error "scan_stitch: no INVx2 or BUFx4 master"
}
set port_index 0
set report {}
foreach domain [lsort [dict keys $chains]] {
    set keyed {}
    foreach inst [dict get $domain_flops $domain] {
        set unit [list $inst]
        if {[dict exists $second_stage [$inst getName]]} {
            set second [dict get $second_stage [$inst getName]]
            if {$second eq ""} continue
            lappend unit $second
        }
        lappend keyed [list [scan_order_key $inst $die $band_height $first_eastward] $unit]
    }
    set order {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend order {*}[lindex $item 1]
    }

    # balanced cuts, never between the two stages of a synchronizer
    set total [llength $order]
    set count [dict get $chains $domain]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($chain + 1) * $total / $count}]
        if {$end < $total && [string match *sync_meta* [[lindex $order [expr {$end - 1}]] getName]]} {
            incr end
        }
        set flops [lrange $order $start [expr {$end - 1}]]
        set start $end
        set length [llength $flops]
        if {$length == 0 || $length > $max_length} {
            error "scan_stitch: chain $port_index has $length flops"
        }

        # input buffer beside the port, as for the functional ports
        set scan_in [$block findBTerm "scan_in\[$port_index\]"]
        set scan_out [[$block findBTerm "scan_out\[$port_index\]"] getNet]
        set input_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$port_index"]
        set previous [odb::dbNet_create $block "scan_in_buffered_$port_index"]
        [$input_buffer findITerm A] connect [$scan_in getNet]
        [$input_buffer findITerm Y] connect $previous
        set pin [$scan_in getBBox]
        set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer getWidth])}]
        set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer getHeight])}]
        $input_buffer setLocation $x $y
        $input_buffer setPlacementStatus PLACED

        # flops, then the end cell beside the last one
        foreach inst $flops {
            set shift_in [$inst findITerm SI]
            $shift_in disconnect
            $shift_in connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        foreach iterm [$scan_out getITerms] {
            set tie [$iterm getInst]
            if {![string match TIE* [[$tie getMaster] getName]]} {
                error "scan_stitch: scan_out\[$port_index\] is driven by [$tie getName]"
            }
            odb::dbInst_destroy $tie
        }
        if {$length % 2} {
            set end_master $inverter
            set end_kind inverter
        } else {
            set end_master $buffer
            set end_kind buffer
        }
        set last [lindex $flops end]
        set driver [odb::dbInst_create $block $end_master "scan_out_driver_$port_index"]
        [$driver findITerm A] connect $previous
        [$driver findITerm Y] connect $scan_out
        $driver setLocation {*}[$last getLocation]
        $driver setPlacementStatus PLACED

        lappend report [list $port_index $domain $length $end_kind [[lindex $flops 0] getName] [$last getName]]
        incr port_index
    }
}

# chain report
if {[info exists ::env(SCAN_CHAIN_REPORT)]} {
    set report_file $::env(SCAN_CHAIN_REPORT)
} else {
    set report_file $::env(REPORTS_DIR)/scan_chains.txt
}
set channel [open $report_file w]
puts $channel "chain\tdomain\tlength\tend\tfirst\tlast"
foreach row $report {
    puts $channel [join $row \t]
    puts [format "scan_stitch: chain %2d  %-8s %4d flops, %s to scan_out" {*}[lrange $row 0 3]]
}
close $channel
dict for {domain count} $chains {
    puts "scan_stitch: $domain [llength [dict get $domain_flops $domain]] flops in $count chains"
}
