#!/usr/bin/env tclsh
# usage: tclsh scripts/cell_list.tcl LIBERTY_DIR OUT_DIR

if {[llength $argv] != 2} {
    puts stderr "usage: cell_list.tcl LIBERTY_DIR OUT_DIR"
    exit 2
}
lassign $argv liberty_dir out_dir

set flavours {RVT R LVT L SLVT SL}
set corners {SS TT FF}
set keywords {cell pin pg_pin ff latch statetable direction function state_function internal_node next_state clocked_on
    clear preset clear_preset_var1 clear_preset_var2 data_in enable table clock_gating_integrated_cell bus bundle}

# liberty reading
proc liberty_lines {path} {
    global keywords
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation lf -encoding iso8859-1
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set pattern "^\[ \t\]*(?:[join $keywords |])\[ \t\]*\[(:\].*$"
    return [regexp -all -inline -line $pattern $text]
}

proc read_cells {path} {
    set cells [dict create]
    set cell ""
    set pin ""
    set group ""
    set statements {}
    foreach line [liberty_lines $path] {
        foreach statement [regexp -all -inline {[^\x7b\x7d;]*[^\x7b\x7d;\s][^\x7b\x7d;]*[\x7b;]?} $line] {
            lappend statements $statement
        }
    }
    foreach line $statements {
        if {[regexp {^\s*(\w+)\s*\((.*)\)\s*\{?\s*$} $line -> key value]} {
            set value [string trim [string map {\" ""} $value]]
        } elseif {[regexp {^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$} $line -> key value]} {
            set value [string trim [string map {\" ""} $value]]
        } else {
            error "$path: cannot read '$line'"
        }
        switch -- $key {
            cell {
                set cell $value
                set pin ""
                set group ""
                dict set cells $cell {pins {} groups {} gating {}}
            }
            pin {
                set pin $value
                set group ""
                dict set cells $cell pins $pin {}
            }
            pg_pin {
                set pin <supply>
                set group ""
            }
            ff - latch - statetable {
                set pin ""
                set group "$key [regsub -all {\s+} $value ""]"
                dict with cells $cell {
                    lappend groups $group
                }
            }
            bus - bundle {
                error "$path: $cell has a $key, which this script does not read"
            }
            clock_gating_integrated_cell {
                dict set cells $cell gating $value
            }
            direction - function - state_function - internal_node {
                if {$pin eq ""} {
                    error "$path: $key outside a pin in $cell"
                }
                if {$pin eq "<supply>"} continue
                dict set cells $cell pins $pin $key [regsub -all {\s+} $value " "]
            }
            default {
                if {$group eq ""} {
                    error "$path: $key outside a sequential group in $cell"
                }
                dict with cells $cell {
                    lappend groups "$key=[regsub -all {\s+} $value ""]"
                }
            }
        }
    }
    return $cells
}

# boolean functions as truth tables, one bit a row
proc variable_table {index count} {
    set table 0
    for {set row 0} {$row < (1 << $count)} {incr row} {
        if {($row >> $index) & 1} {
            set table [expr {$table | (1 << $row)}]
        }
    }
    return $table
}

proc evaluate {text names} {
    set count [llength $names]
    set mask [expr {(1 << (1 << $count)) - 1}]
    set values [dict create 0 0 1 $mask]
    foreach name $names {
        dict set values $name [variable_table [lsearch -exact $names $name] $count]
    }
    set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_.\[\]]*|[01]|[!'()*&+|^]} $text]
    if {[join $tokens ""] ne [regsub -all {\s+} $text ""]} {
        error "cannot read the function '$text'"
    }
    set position 0
    set result [parse_or $tokens position $values $mask]
    if {$position != [llength $tokens]} {
        error "cannot read the function '$text'"
    }
    return $result
}

proc parse_or {tokens position_name values mask} {
    upvar $position_name position
    set result [parse_and $tokens position $values $mask]
    while {[lindex $tokens $position] in {+ |}} {
        incr position
        set result [expr {$result | [parse_and $tokens position $values $mask]}]
    }
    return $result
}

proc parse_and {tokens position_name values mask} {
    upvar $position_name position
    set result [parse_xor $tokens position $values $mask]
    while {$position < [llength $tokens]} {
        set token [lindex $tokens $position]
        if {$token in {* &}} {
            incr position
        } elseif {$token in {+ | ) ^ '}} {
            break
        }
        set result [expr {$result & [parse_xor $tokens position $values $mask]}]
    }
    return $result
}

proc parse_xor {tokens position_name values mask} {
    upvar $position_name position
    set result [parse_factor $tokens position $values $mask]
    while {[lindex $tokens $position] eq "^"} {
        incr position
        set result [expr {$result ^ [parse_factor $tokens position $values $mask]}]
    }
    return $result
}

proc parse_factor {tokens position_name values mask} {
    upvar $position_name position
    set token [lindex $tokens $position]
    incr position
    if {$token eq "!"} {
        set result [expr {$mask ^ [parse_factor $tokens position $values $mask]}]
    } elseif {$token eq "("} {
        set result [parse_or $tokens position $values $mask]
        if {[lindex $tokens $position] ne ")"} {
            error "unbalanced parentheses"
        }
        incr position
    } elseif {[dict exists $values $token]} {
        set result [dict get $values $token]
    } else {
        error "unknown name '$token'"
    }
    while {[lindex $tokens $position] eq "'"} {
        incr position
        set result [expr {$mask ^ $result}]
    }
    return $result
}

proc bit {table row} {
    return [expr {($table >> $row) & 1}]
}

proc parity_table {count} {
    set table 0
    for {set index 0} {$index < $count} {incr index} {
        set table [expr {$table ^ [variable_table $index $count]}]
    }
    return $table
}

proc majority_table {} {
    lassign [list [variable_table 0 3] [variable_table 1 3] [variable_table 2 3]] a b c
    return [expr {($a & $b) | ($a & $c) | ($b & $c)}]
}

proc is_either {table reference count} {
    set mask [expr {(1 << (1 << $count)) - 1}]
    return [expr {$table == $reference || $table == ($mask ^ $reference)}]
}

# read-once structure of a unate function
proc sub_table {table count keep fixed} {
    set result 0
    set size [llength $keep]
    for {set sub 0} {$sub < (1 << $size)} {incr sub} {
        set row [expr {$fixed ? (1 << $count) - 1 : 0}]
        for {set index 0} {$index < $size} {incr index} {
            set place [lindex $keep $index]
            set row [expr {($row & ~(1 << $place)) | ((($sub >> $index) & 1) << $place)}]
        }
        if {[bit $table $row]} {
            set result [expr {$result | (1 << $sub)}]
        }
    }
    return $result
}

proc components {sets count} {
    set parts {}
    foreach members $sets {
        set merged $members
        set others {}
        foreach part $parts {
            if {$part & $merged} {
                set merged [expr {$merged | $part}]
            } else {
                lappend others $part
            }
        }
        set parts [linsert $others end $merged]
    }
    set result {}
    foreach part $parts {
        set places {}
        for {set index 0} {$index < $count} {incr index} {
            if {($part >> $index) & 1} {
                lappend places $index
            }
        }
        lappend result $places
    }
    return $result
}

proc decompose {table names} {
    set count [llength $names]
    if {$count == 1} {
        return [list leaf [lindex $names 0]]
    }
    set implicants {}
    set implicates {}
    set full [expr {(1 << $count) - 1}]
    for {set row 0} {$row <= $full} {incr row} {
        set minimal 1
        set maximal 1
        for {set index 0} {$index < $count} {incr index} {
            set flag [expr {1 << $index}]
            if {($row & $flag) && [bit $table [expr {$row & ~$flag}]]} {
                set minimal 0
            }
            if {!($row & $flag) && ![bit $table [expr {$row | $flag}]]} {
                set maximal 0
            }
        }
        if {[bit $table $row] && $minimal} {
            lappend implicants $row
        }
        if {![bit $table $row] && $maximal} {
            lappend implicates [expr {$full & ~$row}]
        }
    }
    foreach {kind sets fixed} [list or $implicants 0 and $implicates 1] {
        set parts [components $sets $count]
        if {[llength $parts] > 1} {
            set children {}
            foreach places $parts {
                set sub [sub_table $table $count $places $fixed]
                set sub_names {}
                foreach place $places {
                    lappend sub_names [lindex $names $place]
                }
                lappend children [decompose $sub $sub_names]
            }
            return [list $kind $children]
        }
    }
    return [list other $names]
}

# sizes of the inner groups; a root gate's own inputs are groups of one
proc group_sizes {tree {root 1}} {
    lassign $tree kind children
    set sizes {}
    if {$kind in {or and}} {
        set inputs 0
        foreach child $children {
            if {[lindex $child 0] eq "leaf"} {
                incr inputs
            } else {
                lappend sizes {*}[group_sizes $child 0]
            }
        }
        if {!$root} {
            lappend sizes $inputs
        }
    }
    return $sizes
}

proc compound_groups {table names} {
    set count [llength $names]
    set rising 0
    set falling 0
    for {set index 0} {$index < $count} {incr index} {
        for {set row 0} {$row < (1 << $count)} {incr row} {
            if {($row >> $index) & 1} continue
            set low [bit $table $row]
            set high [bit $table [expr {$row | (1 << $index)}]]
            if {$low < $high} {
                set rising 1
            } elseif {$low > $high} {
                set falling 1
            }
        }
    }
    if {$rising && $falling} {
        return {}
    }
    if {$falling} {
        set table [expr {((1 << (1 << $count)) - 1) ^ $table}]
    }
    return [group_sizes [decompose $table $names]]
}

# function, structure and drive of each cell
proc describe {cell attributes} {
    set inputs {}
    set outputs {}
    set sequential [expr {[llength [dict get $attributes groups]] || [dict get $attributes gating] ne ""}]
    foreach pin [lsort -dictionary [dict keys [dict get $attributes pins]]] {
        set pin_attributes [dict get $attributes pins $pin]
        set direction ""
        if {[dict exists $pin_attributes direction]} {
            set direction [dict get $pin_attributes direction]
        }
        switch -- $direction {
            input { lappend inputs $pin }
            output { lappend outputs $pin }
            internal {}
            default { error "$cell/$pin has no direction" }
        }
    }
    set tables {}
    if {!$sequential} {
        foreach pin $outputs {
            if {![dict exists $attributes pins $pin function]} {
                error "$cell/$pin has no function"
            }
            lappend tables $pin [evaluate [dict get $attributes pins $pin function] $inputs]
        }
        set signature [list combinational $inputs $tables]
    } else {
        set pins {}
        foreach pin [lsort -dictionary [dict keys [dict get $attributes pins]]] {
            lappend pins $pin [dict get $attributes pins $pin]
        }
        set signature [list sequential $pins [lsort [dict get $attributes groups]] [dict get $attributes gating]]
    }

    set reason ""
    set count [llength $inputs]
    if {!$sequential} {
        set parity 0
        set majority 0
        foreach {pin table} $tables {
            if {$count >= 2 && [is_either $table [parity_table $count] $count]} {
                set parity 1
            }
            if {$count == 3 && [is_either $table [majority_table] 3]} {
                set majority 1
            }
        }
        if {$parity && [llength $outputs] > 1} {
            set reason [expr {$count == 3 ? "full adder" : "half adder"}]
        } elseif {$majority} {
            set reason "majority"
        } elseif {$parity && $count == 3} {
            set reason "three-input xor"
        } elseif {[llength $outputs] == 1} {
            set sizes [compound_groups [lindex $tables 1] $inputs]
            if {[llength $sizes] && [tcl::mathfunc::max {*}$sizes] >= 3} {
                set reason "and-or group of [tcl::mathfunc::max {*}$sizes]"
            }
        }
    }
    set inverter [expr {!$sequential && $count == 1 && [llength $outputs] == 1 && [lindex $tables 1] == 1}]

    set drive ""
    if {[regexp {x(\d*)(?:p(\d+))?[A-Za-z]*_ASAP7_75t_[A-Z]+$} $cell -> whole fraction]} {
        set drive [expr {double("[expr {$whole eq "" ? 0 : $whole}].[expr {$fraction eq "" ? 0 : $fraction}]")}]
    }
    return [list signature $signature reason $reason inverter $inverter drive $drive]
}

# the kit's liberty, every flavour and corner
set kit [dict create]
foreach {flavour suffix} $flavours {
    foreach corner $corners {
        set paths [lsort [glob -nocomplain -directory $liberty_dir asap7sc7p5t_*_${flavour}_${corner}_nldm_*.lib*]]
        set paths [lsearch -all -inline -regexp $paths "_${flavour}_${corner}_nldm_\\d+\\.lib(\\.gz)?\$"]
        if {![llength $paths]} {
            puts stderr "cell_list: no $flavour $corner liberty in $liberty_dir"
            exit 1
        }
        foreach path $paths {
            dict for {cell attributes} [read_cells $path] {
                if {![string match *_ASAP7_75t_$suffix $cell]} {
                    puts stderr "cell_list: $cell in [file tail $path] is not of the $flavour flavour"
                    exit 1
                }
                set found [describe $cell $attributes]
                if {[dict exists $kit $cell $corner] && [dict get $kit $cell $corner] ne $found} {
                    puts stderr "cell_list: $cell differs between files of the $corner corner"
                    exit 1
                }
                dict set kit $cell $corner $found
                dict set kit $cell flavour $flavour
            }
        }
    }
}

set removed [dict create]
foreach cell [lsort [dict keys $kit]] {
    set found ""
    foreach corner $corners {
        if {![dict exists $kit $cell $corner]} {
            puts stderr "cell_list: $cell has no $corner view"
            exit 1
        }
        if {$found ne "" && [dict get $kit $cell $corner] ne $found} {
            puts stderr "cell_list: $cell has another function at $corner"
            exit 1
        }
        set found [dict get $kit $cell $corner]
    }
    dict set kit $cell found $found
    if {[dict get $found reason] ne ""} {
        dict set removed $cell [dict get $found reason]
    }
}

# weakest drive of each function, by flavour
set functions [dict create]
dict for {cell entry} $kit {
    set found [dict get $entry found]
    if {[dict exists $removed $cell] || [dict get $found inverter]} continue
    dict lappend functions [list [dict get $entry flavour] [dict get $found signature]] $cell
}
dict for {key members} $functions {
    if {[llength $members] < 2} continue
    set drives {}
    foreach cell $members {
        set drive [dict get $kit $cell found drive]
        if {$drive eq ""} {
            puts stderr "cell_list: no drive in the name of $cell, which shares its function with [join $members {, }]"
            exit 1
        }
        lappend drives $drive
    }
    set weakest [tcl::mathfunc::min {*}$drives]
    if {$weakest == [tcl::mathfunc::max {*}$drives]} continue
    set stronger [lindex [lsort -real $drives] end]
    foreach cell $members drive $drives {
        if {$drive == $weakest} {
            dict set removed $cell "weakest drive ([format %g $weakest] of up to [format %g $stronger])"
        }
    }
}

# lists
file mkdir $out_dir
set approved {}
set barred {}
foreach cell [lsort [dict keys $kit]] {
    if {[dict exists $removed $cell]} {
        lappend barred $cell
    } else {
        lappend approved $cell
    }
}
foreach {name lines} [list approved.txt $approved dont_use.txt $barred \
        removed.txt [lmap cell $barred {format "%-28s %s" $cell [dict get $removed $cell]}]] {
    set part $out_dir/$name.[pid]
    set channel [open $part w]
    puts $channel [join $lines \n]
    close $channel
    file rename -force $part $out_dir/$name
}

foreach {flavour suffix} $flavours {
    set total [llength [lsearch -all [dict keys $kit] *_ASAP7_75t_$suffix]]
    set kept [llength [lsearch -all $approved *_ASAP7_75t_$suffix]]
    puts [format "cell_list: %-4s %3d cells, %3d approved, %3d removed" $flavour $total $kept [expr {$total - $kept}]]
}
set reasons [dict create]
dict for {cell reason} $removed {
    dict incr reasons [regsub { \(.*} $reason ""]
}
dict for {reason count} $reasons {
    puts [format "cell_list: %4d removed as %s" $count $reason]
}
puts "cell_list: [llength $approved] approved of [dict size $kit], lists in $out_dir"
