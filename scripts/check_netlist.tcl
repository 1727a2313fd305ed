#!/usr/bin/env tclsh
# usage: tclsh scripts/check_netlist.tcl NETLIST APPROVED_LIST [TOP]

if {[llength $argv] ni {2 3}} {
    puts stderr "usage: check_netlist.tcl NETLIST APPROVED_LIST \[TOP\]"
    exit 2
}
lassign $argv netlist approved_list top
set slvt_limit_pct 25

# macros and physical-only cells of the kit stand outside the list
set outside_list {fakeram* TAPCELL* FILLER* DECAP*}
set physical {TAPCELL* FILLER* DECAP*}

set channel [open $approved_list]
set approved [dict create]
foreach cell [split [read $channel] \n] {
    if {[string trim $cell] ne ""} {
        dict set approved [string trim $cell] 1
    }
}
close $channel
if {![dict size $approved]} {
    puts stderr "check_netlist: $approved_list is empty"
    exit 2
}

# instances of each module
set channel [open $netlist]
set text [read $channel]
close $channel
proc cut {text open close} {
    set kept ""
    set from 0
    while {[set start [string first $open $text $from]] >= 0} {
        set end [string first $close $text [expr {$start + [string length $open]}]]
        if {$end < 0} {
            error "unterminated $open"
        }
        append kept [string range $text $from [expr {$start - 1}]] " "
        set from [expr {$end + [string length $close]}]
    }
    return $kept[string range $text $from end]
}
regsub -all -line {//.*$} $text "" text
set text [cut [cut $text "/*" "*/"] "(*" "*)"]

set skip {input output inout wire reg tri supply0 supply1 assign parameter localparam defparam genvar integer}
set modules [dict create]
while {[regexp -indices {\mendmodule\M} $text place]} {
    set chunk [string range $text 0 [expr {[lindex $place 0] - 1}]]
    set text [string range $text [expr {[lindex $place 1] + 1}] end]
    if {![regexp -indices {\mmodule\s+(\\\S+|[\w$]+)} $chunk -> name_place]} continue
    set name [string trimleft [string range $chunk {*}$name_place] \\]
    set counts [dict create]
    foreach statement [lrange [split [string range $chunk [lindex $name_place 1]+1 end] ";"] 1 end] {
        if {![regexp {^\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+(?:\s*\[\d+\])?)\s*\(} $statement -> cell instance]} continue
        if {$cell in $skip} continue
        dict incr counts [string trimleft $cell \\]
    }
    dict set modules $name $counts
}
if {![dict size $modules]} {
    puts stderr "check_netlist: no module in $netlist"
    exit 2
}

if {$top eq ""} {
    set used {}
    dict for {name counts} $modules {
        lappend used {*}[dict keys $counts]
    }
    set tops [lmap name [dict keys $modules] {expr {$name in $used ? [continue] : $name}}]
    if {[llength $tops] != 1} {
        puts stderr "check_netlist: name the top module, one of [join $tops {, }]"
        exit 2
    }
    set top [lindex $tops 0]
}
if {![dict exists $modules $top]} {
    puts stderr "check_netlist: no module $top in $netlist"
    exit 2
}

proc flatten {name scale totals_name} {
    global modules
    upvar $totals_name totals
    dict for {cell count} [dict get $modules $name] {
        if {[dict exists $modules $cell]} {
            flatten $cell [expr {$scale * $count}] totals
        } else {
            dict incr totals $cell [expr {$scale * $count}]
        }
    }
}
set totals [dict create]
flatten $top 1 totals

# figures
set instances 0
set aside 0
set off_list [dict create]
set flavours [dict create R 0 L 0 SL 0 other 0]
dict for {cell count} $totals {
    set is_physical 0
    foreach pattern $physical {
        if {[string match $pattern $cell]} {
            set is_physical 1
        }
    }
    if {$is_physical} {
        incr aside $count
        continue
    }
    incr instances $count
    set listed [dict exists $approved $cell]
    foreach pattern $outside_list {
        if {[string match $pattern $cell]} {
            set listed 1
        }
    }
    if {!$listed} {
        dict set off_list $cell $count
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
        dict incr flavours $flavour $count
    } else {
        dict incr flavours other $count
    }
}

set failed 0
puts "check_netlist: $netlist, top $top"
puts [format "  %-10s %d (taps, fill and decap aside: %d)" instances $instances $aside]
set missing [tcl::mathop::+ 0 {*}[dict values $off_list]]
puts [format "  %-10s %d instances of %d cells" "off list" $missing [dict size $off_list]]
foreach cell [lsort [dict keys $off_list]] {
    puts [format "    %-28s %d" $cell [dict get $off_list $cell]]
}
if {$missing || !$instances} {
    set failed 1
}
set share [expr {$instances ? 100.0 * [dict get $flavours SL] / $instances : 0.0}]
puts [format "  %-10s %d (%.1f%%, at most %d%%)" slvt [dict get $flavours SL] $share $slvt_limit_pct]
if {$share > $slvt_limit_pct} {
    set failed 1
}
puts [format "  %-10s R %d, L %d, SL %d, other %d" "vt split" {*}[dict values $flavours]]
puts "check_netlist: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
