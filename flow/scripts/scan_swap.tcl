# Every DFFHQN becomes the SDFH of its drive and flavour, under its own name.
# Both have only QN with the same polarity, so D and QN keep their nets.
# SE goes to scan_en. SI takes the D net until the chains are stitched, so
# that shift behaves like capture and no new net is made.

set block [ord::get_db_block]
set db [ord::get_db]

set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_swap: no scan_en port with a net"
}
set scan_enable [$port getNet]

set swapped [dict create]
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)(_ASAP7_75t_\w+)$} $old_master -> drive flavour]} continue
    set new_master [$db findMaster SDFHx[expr {max($drive, 2)}]$flavour]
    if {$new_master eq "NULL"} {
        error "scan_swap: no scan flop for $old_master"
    }

    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    foreach pin {CLK D QN} {
        if {![dict exists $nets $pin]} {
            error "scan_swap: $name has no net on $pin"
        }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]

    $inst rename ${name}.scan_swap
    set scan [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets D]
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
    }
    odb::dbInst_destroy $inst
    dict incr swapped "$old_master -> [$new_master getName]"
}

set plain {}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
dict for {swap count} $swapped {
    puts "scan_swap: $count $swap"
}
if {[llength $plain]} {
    error "scan_swap: [llength $plain] flops have no scan twin, first [lindex $plain 0] ([[[$block findInst [lindex $plain 0]] getMaster] getName])"
}
