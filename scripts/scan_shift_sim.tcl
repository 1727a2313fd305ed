# stitched netlist for the shift simulation
# A database from a flow that already stitched its chains is only written
# out. Otherwise a copy is stitched here and legalized.

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

set first_input [[$block findBTerm "scan_in\[0\]"] getNet]
if {[llength [$first_input getITerms]] == 0} {
    source $::env(SCAN_STITCH_TCL)
    detailed_placement
    check_placement
} else {
    puts "scan_stitch: chains already stitched by the flow"
}
write_db $::env(SCAN_OUT_DIR)/dac_scan.odb

# taps and fill have no signal pins and no simulation model
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $physical [$master getName]] >= 0} continue
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set signal 1
        }
    }
    if {!$signal} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $::env(SCAN_OUT_DIR)/dac_scan.v
