set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_wire.tcl]

# macro clock pins
# The tree builder would balance the macros with the registers. Their clock
# pins wait on a net without a driver and join early taps of the register
# tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set macro_net [odb::dbNet_create $block clk_macro_detached]
set detached 0
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
    $iterm connect $macro_net
    incr detached
  }
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$detached != $macro_count} {
  error "clock_tree: $detached of $macro_count macro clock pins on clk"
}
puts "clock_tree: $detached macro clock pins taken off clk"
