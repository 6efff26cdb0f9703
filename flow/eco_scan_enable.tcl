# SCAN ENABLE ROOT REPEATER
# The root net of the scan enable tree runs from the port buffer at the north edge to the trunk
# buffers across the die. Functional mode and shift mode both hold scan_en constant, so the flow's
# timing sees no slew on the tree, while sign-off judges it. On the block's layout of commit
# 56dd5a3 the two trunk buffers at the east edge saw 346 and 337 ps at SS against the 320 ps limit,
# and a root buffer of twice the drive left 323 ps: the wire decides. A repeater halfway between the
# port buffer and the trunk buffers named in scan_enable_repeated drives them instead
# (runs/chain-last-line.rst).
set block [ord::get_db_block]
set port_buffer [$block findInst scan_enable_port_buffer]
if {$port_buffer eq "NULL"} {
  error "eco_scan_enable: no scan_enable_port_buffer"
}
set root [[$port_buffer findITerm Y] getNet]
set loads {}
set sum_x 0
set sum_y 0
foreach name $scan_enable_repeated {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_scan_enable: no $name"
  }
  set pin [$inst findITerm A]
  if {[$pin getNet] ne $root} {
    error "eco_scan_enable: $name is not driven by the scan enable root"
  }
  lappend loads $pin
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
lassign [$port_buffer getLocation] port_x port_y
set x [expr {($port_x + $sum_x / [llength $loads]) / 2}]
set y [expr {($port_y + $sum_y / [llength $loads]) / 2}]
set net [odb::dbNet_create $block scan_enable_root_repeater_net]
set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_repeater] scan_enable_root_repeater_buffer]
[$repeater findITerm A] connect $root
[$repeater findITerm Y] connect $net
# The tree's buffers are kept from repair; each is freed for the move and kept again.
foreach pin $loads {
  set inst [$pin getInst]
  $inst setDoNotTouch 0
  $pin disconnect
  $pin connect $net
  $inst setDoNotTouch 1
}
$repeater setLocation $x $y
$repeater setPlacementStatus PLACED
$repeater setDoNotTouch 1
lappend eco_nets [$root getName] [$net getName]
puts "eco_scan_enable: [llength $loads] trunk buffers behind a repeater at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
