# HOLD ON EXTRACTED WIRES
# Hold repair on global routes aims above the sign-off target, but a few paths
# into the SRAM pins come out of detailed routing below it. They are repaired
# here on the extracted wires of both corners, and each new buffer's nets are
# routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $eco_hold_margin
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend eco_nets [$net getName]
    }
  }
}
puts "eco: $added cells added by hold repair on extracted wires"
