# A built tree with its busiest register leaf driven by a BUFx2 moved 60 um
# from its sinks, whose clock pins the report must show over the slew limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set leaf ""
set most 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" \
        && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] > $most} {
    set leaf $net
    set most [llength $registers]
    set sink [lindex $registers 0]
  }
}
if {$leaf eq ""} {
  error "clock_slew_bad: no register leaf found"
}

foreach iterm [$leaf getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
$driver swapMaster $weak
lassign [$driver getLocation] x y
set die [$block getDieArea]
set shift [expr {60 * $dbu}]
set x [expr {$x + $shift < [$die xMax] - $shift ? $x + $shift : $x - $shift}]
$driver setLocation $x $y
set name [string map {\\ {}} "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
puts "clock_slew_bad: [$driver getName] on [$leaf getName] ($most registers), sink $name"
