# Chains are stitched once the clock tree is built, one set per clock domain,
# so no chain changes clock and none needs a lockup latch. SDFH has only QN,
# so every flop inverts the bit that it shifts. A chain of odd length ends in
# an inverter and one of even length in a buffer, which makes each scan_out a
# plain copy of its scan_in delayed by the chain length.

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

# The two clk spares of a group shift in the same order, so that a
# synchronizer made of them by a metal fix also feeds its second stage alone.
foreach inst [dict get $domain_flops clk] {
    set name [$inst getName]
    if {![regexp {^(spare_g\d+)_flop0$} $name -> group]} continue
    set second [$block findInst ${group}_flop1]
    if {$second eq "NULL"} {
        error "scan_stitch: $name has no ${group}_flop1"
    }
    dict set second_stage $name $second
    dict set second_stage ${group}_flop1 ""
}

# shortest paths from the first point, where a path costs the sum of its
# squared steps, so that it runs through dense flops in short steps
proc scan_tree {points} {
    set count [llength $points]
    set parent [lrepeat $count 0]
    set distance [lrepeat $count Inf]
    set outside {}
    for {set i 1} {$i < $count} {incr i} {
        lappend outside $i
    }
    set order {0}
    set newest 0
    lset distance 0 0
    while {[llength $outside]} {
        lassign [lindex $points $newest] newest_x newest_y
        set reached [lindex $distance $newest]
        set best Inf
        set best_position 0
        set position 0
        foreach i $outside {
            lassign [lindex $points $i] x y
            set step [expr {double(abs($x - $newest_x) + abs($y - $newest_y))}]
            set length [expr {$reached + $step * $step}]
            if {$length < [lindex $distance $i]} {
                lset distance $i $length
                lset parent $i $newest
            }
            if {[lindex $distance $i] < $best} {
                set best [lindex $distance $i]
                set best_position $position
            }
            incr position
        }
        set newest [lindex $outside $best_position]
        set outside [lreplace $outside $best_position $best_position]
        lappend order $newest
    }
    return [list $parent $order]
}

# short path through the points with both ends fixed, by nearest neighbour
# and 2-opt
proc scan_path {points scale} {
    set last [expr {[llength $points] - 1}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set path {0}
    set outside {}
    for {set i 1} {$i < $last} {incr i} {
        lappend outside $i
    }
    set current 0
    while {[llength $outside]} {
        set best Inf
        set best_position 0
        set position 0
        set x [lindex $xs $current]
        set y [lindex $ys $current]
        foreach i $outside {
            set length [expr {abs([lindex $xs $i] - $x) + abs([lindex $ys $i] - $y)}]
            if {$length < $best} {
                set best $length
                set best_position $position
            }
            incr position
        }
        set current [lindex $outside $best_position]
        set outside [lreplace $outside $best_position $best_position]
        lappend path $current
    }
    lappend path $last
    return [scan_two_opt [lmap i $path {lindex $points $i}] $path 0 0 $scale Inf Inf]
}

# cost of a step between two stops {x y leaf branch}
proc scan_step {from to near far scale} {
    lassign $from from_x from_y from_leaf from_branch
    lassign $to to_x to_y to_leaf to_branch
    set length [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
    return [expr {$length * ($scale + $length)
        + ($from_leaf eq $to_leaf ? 0 : ($from_branch eq $to_branch ? $near : $far))}]
}

# 2-opt of a path with fixed ends, in at most passes passes over reversals
# shorter than window stops, where a step of length d costs d * (scale + d),
# and a step between clock leaves costs a penalty on top, the far one where
# the leaves have no clock buffer in common within two levels. The items
# are returned in the order of their stops.
proc scan_two_opt {stops items near far scale window passes} {
    set last [expr {[llength $stops] - 1}]
    for {set pass 0} {$pass < $passes} {incr pass} {
        set improved 0
        for {set i 0} {$i < $last - 1} {incr i} {
            set b [expr {$i + 1}]
            set ab [scan_step [lindex $stops $i] [lindex $stops $b] $near $far $scale]
            set stop [expr {min($last, $i + $window)}]
            for {set j [expr {$i + 2}]} {$j < $stop} {incr j} {
                set d [expr {$j + 1}]
                set before [expr {$ab + [scan_step [lindex $stops $j] [lindex $stops $d] $near $far $scale]}]
                set after [expr {[scan_step [lindex $stops $i] [lindex $stops $j] $near $far $scale]
                    + [scan_step [lindex $stops $b] [lindex $stops $d] $near $far $scale]}]
                if {$after < $before} {
                    set stops [lreplace $stops $b $j {*}[lreverse [lrange $stops $b $j]]]
                    set items [lreplace $items $b $j {*}[lreverse [lrange $items $b $j]]]
                    set ab [scan_step [lindex $stops $i] [lindex $stops $b] $near $far $scale]
                    set improved 1
                }
            }
        }
        if {!$improved} break
    }
    return $items
}

# angle of a point around a node, counterclockwise from the direction back
# to its parent, in (0, 2 pi]
proc scan_angle {node back point} {
    set x [expr {double([lindex $point 0] - [lindex $node 0])}]
    set y [expr {double([lindex $point 1] - [lindex $node 1])}]
    lassign $back back_x back_y
    if {$x == 0 && $y == 0} {
        return [expr {acos(-1)}]
    }
    set angle [expr {atan2($back_x * $y - $back_y * $x, $back_x * $x + $back_y * $y)}]
    if {$angle <= 0} {
        set angle [expr {$angle + 2 * acos(-1)}]
    }
    return $angle
}

proc scan_sorted {node back items positions} {
    set keyed {}
    foreach item $items {
        lappend keyed [list [scan_angle $node $back [lindex $positions $item]] $item]
    }
    return [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
}

# mean position of some units
proc scan_mean {positions units} {
    set x 0
    set y 0
    foreach unit $units {
        incr x [lindex $positions $unit 0]
        incr y [lindex $positions $unit 1]
    }
    return [list [expr {$x / [llength $units]}] [expr {$y / [llength $units]}]]
}

# The clock leaves of a domain are joined in a tree rooted at the chain
# ports. The chains share the tree from west to east in the order of its
# branches, so each gets a lane that runs out from the ports, and a chain
# that passes a leaf on its way takes some of that leaf's flops. Each chain
# then visits its own flops in a short path from scan_in to scan_out. Leaves
# wider than group_width, such as the root net before the tree is built, are
# split into tiles.
proc scan_loops {positions leaves branches root outward ends group_width tile near_penalty far_penalty hop_scale} {
    set chain_count [llength $ends]

    # clock leaf groups
    set groups [dict create]
    set unit 0
    foreach leaf $leaves {
        dict lappend groups $leaf $unit
        incr unit
    }
    set nodes {}
    dict for {leaf units} $groups {
        set xs [lmap unit $units {lindex $positions $unit 0}]
        set ys [lmap unit $units {lindex $positions $unit 1}]
        if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $group_width
            && [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $group_width} {
            lappend nodes $units
            continue
        }
        set tiles [dict create]
        foreach unit $units {
            lassign [lindex $positions $unit] x y
            dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" $unit
        }
        lappend nodes {*}[dict values $tiles]
    }
    set nodes [linsert $nodes 0 {}]
    set centers [list $root]
    foreach units [lrange $nodes 1 end] {
        lappend centers [scan_mean $positions $units]
    }

    # tree, branches in angle order and units below each node
    lassign [scan_tree $centers] parent order
    set backs [lrepeat [llength $nodes] $outward]
    set children [lrepeat [llength $nodes] {}]
    foreach node [lrange $order 1 end] {
        set up [lindex $parent $node]
        lassign [lindex $centers $node] x y
        lassign [lindex $centers $up] up_x up_y
        if {$x != $up_x || $y != $up_y} {
            lset backs $node [list [expr {$up_x - $x}] [expr {$up_y - $y}]]
        } else {
            lset backs $node [lindex $backs $up]
        }
        set siblings [lindex $children $up]
        lappend siblings $node
        lset children $up $siblings
    }
    set below [lmap units $nodes {llength $units}]
    foreach node [lreverse [lrange $order 1 end]] {
        set up [lindex $parent $node]
        lset below $up [expr {[lindex $below $up] + [lindex $below $node]}]
    }

    # shares of each chain, from the root down
    set total [lindex $below 0]
    set shares [dict create]
    set root_share {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lappend root_share $chain [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
    }
    dict set shares 0 $root_share
    set taken [dict create]
    foreach node $order {
        set center [lindex $centers $node]
        set back [lindex $backs $node]
        set share [dict get $shares $node]
        set units [scan_sorted $center $back [lindex $nodes $node] $positions]

        # the node's own units, spread evenly over the chains that pass
        set spacing [expr {double([lindex $below $node]) / max(1, [llength $units])}]
        set index 0
        set left {}
        set end 0
        foreach {chain amount} $share {
            incr end $amount
            while {$index < [llength $units] && ($index + 0.5) * $spacing < $end} {
                dict lappend taken "$node $chain" [lindex $units $index]
                incr index
                incr amount -1
            }
            lappend left $chain $amount
        }

        # branches take the rest in angle order
        set keyed {}
        foreach child [lindex $children $node] {
            lappend keyed [list [scan_angle $center $back [lindex $centers $child]] $child]
        }
        foreach pair [lsort -real -index 0 $keyed] {
            set child [lindex $pair 1]
            set need [lindex $below $child]
            set child_share {}
            while {$need > 0} {
                set left [lassign $left chain amount]
                set amount_taken [expr {min($need, $amount)}]
                if {$amount_taken > 0} {
                    lappend child_share $chain $amount_taken
                }
                incr need -$amount_taken
                if {$amount > $amount_taken} {
                    set left [linsert $left 0 $chain [expr {$amount - $amount_taken}]]
                }
            }
            dict set shares $child $child_share
        }
    }

    # each chain's own pieces in a short path from scan_in to scan_out
    set loops {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lassign [lindex $ends $chain] start finish
        set pieces {}
        set points [list $start]
        dict for {key units} $taken {
            if {[lindex $key 1] != $chain} continue
            lappend pieces $units
            lappend points [scan_mean $positions $units]
        }
        lappend points $finish
        set path [scan_path $points $hop_scale]

        set walk {}
        set position $start
        foreach index [lrange $path 1 end-1] next [lrange $path 2 end] {
            set units [lindex $pieces [expr {$index - 1}]]
            lassign $position from_x from_y
            lassign [lindex $points $next] to_x to_y
            set direction_x [expr {$to_x - $from_x}]
            set direction_y [expr {$to_y - $from_y}]
            set keyed {}
            foreach unit $units {
                lassign [lindex $positions $unit] x y
                lappend keyed [list [expr {double($x - $from_x) * $direction_x + double($y - $from_y) * $direction_y}] $unit]
            }
            foreach pair [lsort -real -index 0 $keyed] {
                lappend walk [lindex $pair 1]
            }
            set position [lindex $positions [lindex $walk end]]
        }
        set stops [list [list {*}$start {} {}]]
        foreach unit $walk {
            lappend stops [list {*}[lindex $positions $unit] [lindex $leaves $unit] [lindex $branches $unit]]
        }
        lappend stops [list {*}$finish {} {}]
        set loop [scan_two_opt $stops [concat [list {}] $walk [list {}]] [expr {$near_penalty * $hop_scale}] \
            [expr {$far_penalty * $hop_scale}] $hop_scale 60 50]
        lappend loops [lrange $loop 1 end-1]
    }
    return $loops
}

# clock net two buffers above a leaf, or the highest below a gate or port
proc scan_branch {net} {
    for {set level 0} {$level < 2} {incr level} {
        set above ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set above [[[$iterm getInst] findITerm A] getNet]
            }
        }
        if {$above eq "" || $above eq "NULL"} break
        set net $above
    }
    return [$net getName]
}

proc scan_center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_place {inst pin core} {
    set box [$pin getBBox]
    set master [$inst getMaster]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc scan_distance {from to} {
    lassign $from from_x from_y
    lassign $to to_x to_y
    return [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
}

# A step between two clock leaves costs as much as 1 um more wire, and one
# between leaves with no common clock buffer within two levels as much as
# 6 um more. In R2 and C2 the shift paths needed hold buffers on 26 and 30%
# of the steps of the second kind, and on one of 2,262 of the first. Steps cost
# more than their length once they pass 20 um, so that a chain does not
# cross the die empty and collect its flops on the way back.
set dbu [$block getDbUnitsPerMicron]
set near_penalty [expr {1 * $dbu}]
set far_penalty [expr {6 * $dbu}]
set hop_scale [expr {20 * $dbu}]

# end cells
# Chains start and end beside their ports, so the scan-in buffer and the
# end cell at the port drive the port and a short net.
set core [$block getCoreArea]
set die [$block getDieArea]
set inverter [$db findMaster INVx4_ASAP7_75t_R]
set buffer [$db findMaster BUFx4_ASAP7_75t_R]
if {$inverter eq "NULL" || $buffer eq "NULL"} {
    error "scan_stitch: no INVx4 or BUFx4 master"
}

set port_index 0
set report {}
foreach domain [lsort [dict keys $chains]] {
    set count [dict get $chains $domain]
    set units {}
    set positions {}
    set leaves {}
    set branches {}

    # a unit is a flop, or both stages of a synchronizer in their order
    foreach inst [dict get $domain_flops $domain] {
        set unit [list $inst]
        if {[dict exists $second_stage [$inst getName]]} {
            set second [dict get $second_stage [$inst getName]]
            if {$second eq ""} continue
            lappend unit $second
        }
        set position [scan_center $inst]
        if {[llength $unit] == 2} {
            lassign [scan_center $second] second_x second_y
            set position [list [expr {([lindex $position 0] + $second_x) / 2}] \
                [expr {([lindex $position 1] + $second_y) / 2}]]
        }
        lappend units $unit
        lappend positions $position
        set leaf [[$inst findITerm CLK] getNet]
        lappend leaves [$leaf getName]
        lappend branches [scan_branch $leaf]
    }

    # tree root between the domain's ports, facing out of the die
    set root_x 0
    set root_y 0
    for {set chain 0} {$chain < $count} {incr chain} {
        foreach side {scan_in scan_out} {
            lassign [scan_center [$block findBTerm "$side\[[expr {$port_index + $chain}]\]"]] x y
            incr root_x $x
            incr root_y $y
        }
    }
    set root [list [expr {$root_x / (2 * $count)}] [expr {$root_y / (2 * $count)}]]
    set ends {}
    for {set chain 0} {$chain < $count} {incr chain} {
        lappend ends [list [scan_center [$block findBTerm "scan_in\[[expr {$port_index + $chain}]\]"]] \
            [scan_center [$block findBTerm "scan_out\[[expr {$port_index + $chain}]\]"]]]
    }
    set outward [list [expr {[lindex $root 0] - [$die xCenter]}] [expr {[lindex $root 1] - [$die yCenter]}]]
    set loops [scan_loops $positions $leaves $branches $root $outward $ends [expr {20 * $dbu}] [expr {10 * $dbu}] \
        $near_penalty $far_penalty $hop_scale]

    foreach loop $loops {
        set flops {}
        foreach unit $loop {
            lappend flops {*}[lindex $units $unit]
        }
        set length [llength $flops]
        if {$length == 0 || $length > $max_length} {
            error "scan_stitch: chain $port_index has $length flops"
        }
        if {[string match *sync_meta* [[lindex $flops end] getName]]} {
            error "scan_stitch: chain $port_index ends on [[lindex $flops end] getName]"
        }

        # input buffer at the port
        set scan_in [$block findBTerm "scan_in\[$port_index\]"]
        set scan_out [$block findBTerm "scan_out\[$port_index\]"]
        set input_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$port_index"]
        set previous [odb::dbNet_create $block "scan_in_buffered_$port_index"]
        [$input_buffer findITerm A] connect [$scan_in getNet]
        [$input_buffer findITerm Y] connect $previous
        scan_place $input_buffer $scan_in $core

        # flops
        set position [scan_center $scan_in]
        set first_hop [scan_distance $position [scan_center [lindex $flops 0]]]
        set longest 0
        foreach inst $flops {
            # a spare flop's SI sits on its group's dont_touch tie net, and
            # its QN is open until the chain takes it
            set shift_in [$inst findITerm SI]
            set tie [$shift_in getNet]
            if {$tie ne "NULL" && [$tie isDoNotTouch]} {
                $tie setDoNotTouch 0
                $shift_in disconnect
                $tie setDoNotTouch 1
            } else {
                $shift_in disconnect
            }
            $shift_in connect $previous
            set shift_out [$inst findITerm QN]
            if {[$shift_out getNet] eq "NULL"} {
                $shift_out connect [odb::dbNet_create $block "[$inst getName]_shift"]
            }
            set previous [$shift_out getNet]
            set longest [expr {max($longest, [scan_distance $position [scan_center $inst]])}]
            set position [scan_center $inst]
        }
        set last_hop [scan_distance $position [scan_center $scan_out]]

        # end cell at the port
        foreach iterm [[$scan_out getNet] getITerms] {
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
        set driver [odb::dbInst_create $block $end_master "scan_out_driver_$port_index"]
        [$driver findITerm A] connect $previous
        [$driver findITerm Y] connect [$scan_out getNet]
        scan_place $driver $scan_out $core

        lappend report [list $port_index $domain $length $end_kind [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        puts [format "scan_stitch: chain %2d  %-8s %4d flops, %s to scan_out, %.1f um from scan_in, %.1f um to scan_out, longest hop %.1f um" \
            $port_index $domain $length $end_kind [expr {double($first_hop) / $dbu}] \
            [expr {double($last_hop) / $dbu}] [expr {double($longest) / $dbu}]]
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
}
close $channel
dict for {domain count} $chains {
    puts "scan_stitch: $domain [llength [dict get $domain_flops $domain]] flops in $count chains"
}
