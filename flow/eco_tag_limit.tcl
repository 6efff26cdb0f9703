source [file join [file dirname [file normalize [info script]]] setup.tcl]
stage_settings route
stage_settings final
stage_settings scan
stage_settings eco_tag_limit

set start_odb [file normalize $::env(ECO_START)]
set cone_netlist [file normalize $::env(ECO_CONE)]
source [file normalize $::env(ECO_GATES)]

load_stage $start_odb 1
foreach corner $corners {
  read_spef -corner $corner [file normalize $::env(ECO_START_SPEF)]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# QUERIES
# Registers go by their RTL names, which the flops keep up to the suffix that synthesis adds. The
# database escapes the brackets of names that are not buses.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] all register]} {
    dict set registers [string map {\\ ""} $register] $inst
  }
}

proc eco_inst {register} {
  global registers
  if {![dict exists $registers $register]} {
    error "eco: no register $register"
  }
  return [dict get $registers $register]
}

proc eco_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is unconnected"
  }
  return $net
}

# A register's value comes from its flop's QN, as every scan flop has only that output.
proc eco_register_n {name} {
  set inst [eco_inst $name]
  if {[$inst findITerm QN] eq "NULL"} {
    error "eco: [$inst getName] has no QN pin"
  }
  return [eco_pin_net $inst QN]
}

# The net behind buffers and hold buffers, where the logic drives it.
proc eco_logic_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# BINDINGS
# Each port bit of the cone, to the net of the routed design that it reads or replaces.
set binding [dict create]
dict set binding core_reset_n [eco_register_n core_reset_sync.stage_second]
for {set bit 0} {$bit < 16} {incr bit} {
  dict set binding "tag_busy_n\[$bit\]" [eco_register_n "issue.tag_busy\[$bit\]"]
  dict set binding "fw_addr_n\[$bit\]" [eco_register_n "regport.fw_addr\[$bit\]"]
}
dict set binding l2_wait_n [eco_register_n issue.l2_wait]
for {set bit 0} {$bit < 8} {incr bit} {
  dict set binding "credit_tag_n\[$bit\]" [eco_register_n "issue.credit_tag\[$bit\]"]
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set binding "credit_return_n\[$bit\]" [eco_register_n "issue.credit_return\[$bit\]"]
  dict set binding "state_n\[$bit\]" [eco_register_n "regport.state\[$bit\]"]
  dict set binding "channel_grant\[$bit\]" \
    [eco_logic_net [eco_pin_net [eco_inst "issue.recent_valid\[$bit\]"] D]]
}
dict set binding fw_write_n [eco_register_n regport.fw_write]
for {set bit 0} {$bit < 5} {incr bit} {
  dict set binding "wdata_limit_n\[$bit\]" [eco_register_n "regport.fw_wdata_high\[[expr {$bit + 8}]\]"]
}
dict set binding wdata_limit_write_n [eco_register_n "regport.fw_wdata_high\[15\]"]

remove_fillers
global_route -start_incremental
set eco_nets {}
set new_insts {}
set tap_insts {}

# TAPS
# A register net with little setup slack at its driver feeds the cone through a buffer of its own,
# placed beside the driver, so the cone adds one small pin and no long wire to it.
set tap_master [$db findMaster $eco_tap_master]
foreach port [lsort [dict keys $binding]] {
  set tapped [dict get $binding $port]
  set driver [$tapped getFirstOutput]
  if {$driver eq "NULL" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set pin "[string map {\\ ""} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"
  set slack [get_property [get_pins $pin] slack_max]
  if {$slack > $eco_tap_slack} {
    continue
  }
  set name [string map {[ _ ] ""} "${eco_prefix}tap_$port"]
  set buffer [odb::dbInst_create $block $tap_master $name]
  set out [odb::dbNet_create $block "${eco_prefix}net_tap_[string map {[ _ ] ""} $port]"]
  [$buffer findITerm A] connect $tapped
  [$buffer findITerm Y] connect $out
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend tap_insts $buffer
  lappend eco_nets [$tapped getName] [$out getName]
  dict set binding $port $out
}

# The cone's outputs take over the loads of the nets they replace: the read data flops' D pins
# and every load of the credit gates' wait and channel terms.
set takeover [dict create]
for {set bit 0} {$bit < 5} {incr bit} {
  set flop [eco_inst "regport.read_hold\[[expr {$bit + 8}]\]"]
  set d [$flop findITerm D]
  dict set binding "read_next\[$bit\]" [$d getNet]
  dict set takeover "read_next_limit\[$bit\]" [list $d]
}
foreach port {ready_first ready_second ready_second_n} {
  set net [eco_net $eco_gate_net($port)]
  dict set binding $port $net
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  dict set takeover ${port}_limit $sinks
}

# CONE NETLIST
# OpenROAD links whole designs only, so the cone's cells and nets are created with odb.
set file [open $cone_netlist]
set text [read $file]
close $file
set cells {}
foreach statement [split $text ";"] {
  if {![regexp {^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s+(\S+)\s*\((.*)\)\s*$} $statement all master name connections]} {
    continue
  }
  set pins {}
  foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^()\s]*)\)} [string map {" " "" "\n" ""} $connections]] {
    lappend pins $pin $net
  }
  lappend cells [list $master [string trimleft $name \\] $pins]
}
puts "eco: [llength $cells] cells in the cone"
foreach cell $cells {
  if {[string match ICG* [lindex $cell 0]]} {
    error "eco: the cone holds the clock gate [lindex $cell 1], and its flops go on existing clock leaves"
  }
}

set new_nets [dict create]
proc eco_cone_net {name} {
  global binding takeover new_nets block eco_prefix
  set bit [string trimleft $name \\]
  if {[dict exists $binding $bit]} {
    return [dict get $binding $bit]
  }
  if {![dict exists $new_nets $bit]} {
    dict set new_nets $bit [odb::dbNet_create $block [string map {[ \\[ ] \\]} "${eco_prefix}net$bit"]]
  }
  return [dict get $new_nets $bit]
}

foreach cell $cells {
  lassign $cell master_name name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[string match DFF* $master_name]} {
    set inst_name [string map {[ \\[ ] \\]} $name]
    set master [$db findMaster [dict get $scan_flop_map $master_name]]
  } else {
    set inst_name "$eco_prefix$name"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  lappend new_insts $inst
  foreach {pin net} $pins {
    if {$pin eq "CLK"} {
      continue
    }
    [$inst findITerm $pin] connect [eco_cone_net $net]
  }
}

# Output ports drive their own new nets, which take the loads over.
dict for {port sinks} $takeover {
  set net [eco_cone_net $port]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
}
dict for {bit net} $new_nets {
  lappend eco_nets [$net getName]
}

# Each new flop starts beside the flop whose clock leaf it takes (CLOCKS AND SCAN below), so the
# leaf gains a sink next to its others and the flop's logic gathers around it.
set cone_insts {}
foreach inst $new_insts {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set unit [lindex [split [$inst getName] .] 0]
    lassign [[eco_inst [dict get $eco_clock_model $unit]] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  } else {
    lappend cone_insts $inst
  }
}
set new_insts [concat $tap_insts $new_insts]

# PLACEMENT
# Each new logic cell starts at the mean of its placed neighbours, in three passes so that cells
# between new cells settle too; the flops and taps stay where they were put. Every cell of release 1.3 is locked, so
# legalization fills free sites only.
proc eco_inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $cone_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || (![$peer isPlaced] && $pass == 0)} {
          continue
        }
        lassign [eco_inst_center $peer] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# Free sites over which release 1.3's wires cover most of the row's M2 tracks are blocked while the
# new cells are legalized (scripts/eco_route_room.py lists them from release 1.3's DEF): a cell there
# brings pins that the router can reach only by moving those wires, and every net so moved counts as
# rerouted. The blockages go again once the cells stand.
source [file normalize $::env(ECO_BUSY)]
proc eco_block_busy {} {
  global eco_busy_spans block
  set made {}
  foreach span $eco_busy_spans {
    lassign $span x1 y1 x2 y2
    lappend made [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  }
  puts "eco: [llength $made] busy spans blocked"
  return $made
}
proc eco_unblock {made} {
  foreach blockage $made {
    odb::dbBlockage_destroy $blockage
  }
}
set busy [eco_block_busy]
detailed_placement
eco_unblock $busy
check_placement

# CLOCKS AND SCAN
# A new flop takes the clock leaf of the flop beside which it was placed: a grant flop, which the
# grants reach with time to spare, or CONTROL.enable for the register port's copy of the limit.
# The leaf must come from the clk port through buffers and inverters alone, with no clock gate.
proc eco_ungated {net} {
  set driver [$net getFirstOutput]
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "clk"} {
      return 1
    }
  }
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  return [eco_ungated [[$inst findITerm A] getNet]]
}

proc eco_distance {a b} {
  lassign [eco_inst_center $a] ax ay
  lassign [eco_inst_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set flops {}
foreach inst $new_insts {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach flop $flops {
  set unit [lindex [split [$flop getName] .] 0]
  set model [eco_inst [dict get $eco_clock_model $unit]]
  set clock [[$model findITerm CLK] getNet]
  if {![eco_ungated $clock]} {
    error "eco: the clock of [$model getName] passes a clock gate"
  }
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect [[$model findITerm SE] getNet]
  lappend eco_nets [[[$model findITerm SE] getNet] getName]
  puts "eco: [$flop getName] on the clock of [$model getName]"
}
set candidates {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $flops $inst] < 0 && [string match SDF* [[$inst getMaster] getName]]} {
    lappend candidates $inst
  }
}

# The new flops join the chain in front of the listed flop nearest to them, in nearest-neighbour
# order: the net that fed its SI feeds the first new flop, and the last new flop feeds its SI.
set chains [dict create]
set file [open $::env(ECO_CHAINS_IN)]
set header [gets $file]
while {[gets $file line] >= 0} {
  lassign [split $line \t] chain position name clock
  dict lappend chains $chain [list $name $clock]
}
close $file
set anchor ""
foreach flop $flops {
  foreach inst $candidates {
    set distance [eco_distance $flop $inst]
    if {$anchor eq "" || $distance < $anchor_distance} {
      set anchor $inst
      set anchor_distance $distance
    }
  }
}
set order {}
set left $flops
set here $anchor
while {[llength $left]} {
  set best ""
  foreach flop $left {
    set distance [eco_distance $here $flop]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  lappend order $best
  set left [lsearch -all -inline -not -exact $left $best]
  set here $best
}
set anchor_si [$anchor findITerm SI]
set feed [$anchor_si getNet]
foreach flop $order {
  [$flop findITerm SI] connect $feed
  lappend eco_nets [$feed getName]
  set feed [[$flop findITerm QN] getNet]
}
$anchor_si disconnect
$anchor_si connect $feed
lappend eco_nets [$feed getName]

set out [open $layout_dir/scan_chains.tsv w]
puts $out $header
set anchor_name [$anchor getName]
set placed 0
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    lassign $member name clock
    if {$name eq $anchor_name} {
      foreach flop $order {
        puts $out "$chain\t$position\t[$flop getName]\t$clock"
        incr position
      }
      set placed 1
    }
    puts $out "$chain\t$position\t$name\t$clock"
    incr position
  }
}
close $out
if {!$placed} {
  error "eco: $anchor_name is in no chain of $::env(ECO_CHAINS_IN)"
}
puts "eco: [llength $order] flops stitched in front of $anchor_name"

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
save_stage 8_tag_limit_placed

# ROUTE
# Only the nets that the ECO touched lose their wires, and the router takes them up again.
proc eco_unwire {names} {
  foreach name [lsort -unique $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc eco_route {} {
  global report_dir detail_iterations via_in_pin_bottom via_in_pin_top
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $detail_iterations \
    -via_in_pin_bottom_layer $via_in_pin_bottom -via_in_pin_top_layer $via_in_pin_top
}

# As in the final stage, with the via resistances for extraction alone.
proc eco_extract {spef} {
  global via_resistance rcx_rules corners
  set tech [ord::get_db_tech]
  set kept_resistance {}
  foreach {layer resistance} $via_resistance {
    lappend kept_resistance $layer [[$tech findLayer $layer] getResistance]
    [$tech findLayer $layer] setResistance $resistance
  }
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  foreach {layer resistance} $kept_resistance {
    [$tech findLayer $layer] setResistance $resistance
  }
}

eco_unwire $eco_nets
global_route -end_incremental
eco_route
eco_extract $layout_dir/8_tag_limit_routed.spef
save_stage 8_tag_limit_routed
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/eco_routed_timing.rpt
report_worst_slack -max >> $report_dir/eco_routed_timing.rpt
report_worst_slack -min >> $report_dir/eco_routed_timing.rpt

# REPAIR
# On the extracted wires, only the ECO's cells may be sized or buffered: every cell and net of
# release 1.3 is marked do-not-touch.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[lsearch -exact $new_insts $inst] < 0} {
    $inst setDoNotTouch 1
  }
}
set eco_net_names [dict create]
foreach name $eco_nets {
  dict set eco_net_names $name 1
}
foreach net [$block getNets] {
  if {![dict exists $eco_net_names [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Repair's own buffers are placed like the ECO's cells, and the nets of every cell that repair
# added, resized or moved are routed again; the other new nets keep the wires of the first route.
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added by repair"
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [lsearch -exact $new_insts $inst] < 0 \
        && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set busy [eco_block_busy]
detailed_placement
eco_unblock $busy
check_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq \
        [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched [$net getName]
    }
  }
}
puts "eco: [llength [lsort -unique $touched]] nets of cells that repair added, resized or moved"
eco_unwire $touched
global_route -end_incremental
eco_route

# FILL AND OUTPUTS
filler_placement $fill_masters
global_connect
check_placement

save_stage 8_tag_limit
write_def $layout_dir/8_tag_limit.def
write_verilog -remove_cells $physical_only_masters $layout_dir/8_tag_limit.v
eco_extract $layout_dir/8_tag_limit.spef

# REPORTS
set report $report_dir/eco_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
set report $report_dir/eco_new_paths.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells -quiet "$eco_prefix*"]] -digits 1 > $report
report_checks -path_delay max -to [get_pins {issue.limit_one*/D issue.limit_two*/D issue.tags_in_use*/D}] -digits 1 >> $report
report_checks -path_delay min -to [get_pins {issue.limit_one*/D issue.limit_two*/D issue.tags_in_use*/D regport.control_tag_limit*/D}] -digits 1 >> $report
report_design_area > $report_dir/eco_area.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_electrical.rpt
