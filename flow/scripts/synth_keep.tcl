# Flat synthesis merges registers of equal input, so the fill bus stage that
# each check pipe keeps beside its own macro row would be left in one pipe.
# The flops of the registers in DAC_KEEP_REGISTERS (module/wire patterns,
# parameterized copies of the module included) are made here and kept.
yosys proc
foreach pattern $::env(DAC_KEEP_REGISTERS) {
    lassign [split $pattern /] module wires
    set flops [list *$module/w:$wires %ci:+\[Q\] *$module/t:\$*dff %i]
    set count [llength [tee -q -s result.string select -list {*}$flops]]
    if {!$count} {
        error "synth_keep: $pattern names no register"
    }
    setattr -set keep 1 {*}$flops
    puts "synth_keep: $count registers of $pattern kept"
}
