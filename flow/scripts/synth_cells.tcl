# synthesis alone keeps logic to its own flavour and flops to theirs
set dont_use $::env(DAC_SYNTH_DONT_USE)
if {[info exists ::env(DONT_USE_CELLS)]} {
    set dont_use [concat $::env(DONT_USE_CELLS) $dont_use]
}
set ::env(DONT_USE_CELLS) [lsort -unique $dont_use]

source $::env(SCRIPTS_DIR)/synth.tcl
