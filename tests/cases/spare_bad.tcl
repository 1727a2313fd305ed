# Spare groups with three faults, each of which the check must report: the
# first group removed, one spare input of the second group off its tie net,
# and one spare gate output of the third group driving a loaded net.
# dont_touch is cleared for each edit and then set again, because the
# database refuses to edit a dont_touch cell or net.
set block [ord::get_db_block]
set spare_groups [lsort -unique [lmap inst [$block getInsts] {
  if {![regexp {^(spare_g\d\d)_tie$} [$inst getName] -> group]} continue
  set group
}]]
lassign $spare_groups removed_group floating_group loaded_group

# group removed
set removed_cells [lmap inst [$block getInsts] {
  if {![string match ${removed_group}_* [$inst getName]]} continue
  $inst setDoNotTouch 0
  set inst
}]
set tie_net [[[$block findInst ${removed_group}_tie] findITerm L] getNet]
$tie_net setDoNotTouch 0
odb::dbNet_destroy $tie_net
foreach inst $removed_cells {
  odb::dbInst_destroy $inst
}

# spare input floating
set spare_gate [$block findInst ${floating_group}_nand0]
set spare_input [$spare_gate findITerm A]
set tie_net [$spare_input getNet]
$spare_gate setDoNotTouch 0
$tie_net setDoNotTouch 0
$spare_input disconnect
$tie_net setDoNotTouch 1
$spare_gate setDoNotTouch 1

# spare output loaded
set spare_gate [$block findInst ${loaded_group}_nor0]
set loaded_net [[$block findBTerm rst_n] getNet]
$spare_gate setDoNotTouch 0
[$spare_gate findITerm Y] connect $loaded_net
$spare_gate setDoNotTouch 1
puts "spare_bad: $removed_group removed, ${floating_group}_nand0/A open,\
  ${loaded_group}_nor0/Y on [$loaded_net getName]"
