source [file join [file dirname [file normalize [info script]]] setup.tcl]
stage_settings floorplan
stage_settings scan
if {[env_or CHECK_OVERRIDE ""] ne ""} {
  source $::env(CHECK_OVERRIDE)
}

# TARGETS
set target_utilization 0.66
set utilization_tolerance 0.01
set target_aspect 1.5
set aspect_tolerance 0.01
set pin_sides {
  pred_*  west
  l1i_*   west
  l2_*    east
  reg_*   south
  clk     north
  rst_n   north
  scan_*  north
}
set side_layers {west M4 east M4 north M5 south M5}
set lowest_signal_layer 1
set highest_signal_layer 7
set chain_count 16
set chain_clocks {clk {0 14} reg_clk {15 15}}
set least_pin_channel 7.9
set least_keepout 0.5
set most_scan_enable_fanout 48

set failures 0
set passes 0
set opens 0

# OPEN ITEMS
# A miss whose name signoff/pending lists is reported as open, not failed.
set pending_file [env_or PENDING_FILE signoff/pending]
set pending [dict create]
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+(.*)$} [string trim $line] - key reason] && [string index $key 0] ne "#"} {
      dict set pending $key $reason
    }
  }
  close $channel
}
proc fail_or_open {name message} {
  global pending pending_file opens
  if {[dict exists $pending $name]} {
    puts "OPEN: $message ($pending_file $name)"
    incr opens
  } else {
    fail $message
  }
}
proc fail {message} {
  global failures
  puts "CHECK FAILED: $message"
  incr failures
}
proc pass {message} {
  global passes
  puts "check: $message"
  incr passes
}
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc side_of {name} {
  global pin_sides
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return ""
}
proc layer_number {name} {
  if {![regexp {^M([0-9]+)$} $name - number]} {
    return -1
  }
  return $number
}

# SETTINGS
if {abs($start_utilization - $target_utilization) > 1e-6} {
  fail "the floorplan settings start at [expr {100 * $start_utilization}] % utilization, the target is [expr {100 * $target_utilization}] %"
}
if {abs($aspect_width / double($aspect_height) - $target_aspect) > 1e-6} {
  fail "the floorplan settings ask for an aspect of $aspect_width:$aspect_height"
}
foreach {interface edge items span} $pin_plan {
  foreach item [concat {*}$items] {
    set name [lindex [split $item :] 0]
    set want [side_of $name]
    if {$want eq ""} {
      fail "the pin plan's $interface interface holds $name, which has no side in the targets"
    } elseif {$want ne $edge} {
      fail "the pin plan puts $name ($interface) on the $edge edge, the target is $want"
    }
  }
}
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] low high
  if {[layer_number $low] < $lowest_signal_layer || [layer_number $high] > $highest_signal_layer} {
    fail "$kind routing on $range leaves M$lowest_signal_layer to M$highest_signal_layer"
  }
}
if {$pin_layer_horizontal ne [dict get $side_layers west] || $pin_layer_vertical ne [dict get $side_layers north]} {
  fail "pins are set on $pin_layer_horizontal and $pin_layer_vertical"
}
if {$scan_chain_clocks ne $chain_clocks} {
  fail "the scan settings give the chains $scan_chain_clocks, the target is $chain_clocks"
}

# DATABASE
read_views
read_db $layout_dir/3_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($die_aspect / $target_aspect - 1.0) > $aspect_tolerance} {
  fail [format "die aspect %.4f, target %.2f within %.0f %%" $die_aspect $target_aspect [expr {100 * $aspect_tolerance}]]
} else {
  pass [format "die %.2f x %.2f um, aspect %.4f" [um [$die dx]] [um [$die dy]] $die_aspect]
}

# START UTILIZATION
# Cell and macro area of the synthesized netlist over the core.
set text [read [open $netlist]]
set start_area 0.0
set unknown {}
foreach {- master} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $text] {
  set lef [[ord::get_db] findMaster $master]
  if {$lef eq "NULL"} {
    lappend unknown $master
    continue
  }
  set start_area [expr {$start_area + [um [$lef getWidth]] * [um [$lef getHeight]]}]
}
set unknown [lsearch -all -inline -not -exact [lsort -unique $unknown] module]
if {[llength $unknown]} {
  fail "the netlist names masters without a view: [lrange $unknown 0 5]"
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$start_area / $core_area}]
# Once the outline is frozen, the core must be that outline and the starting
# utilization may not pass the figure of the freeze. It is compared at the two
# decimals that the figure was given with.
if {[llength $frozen_core]} {
  lassign $frozen_core frozen_width frozen_height
  if {abs([um [$core dx]] - $frozen_width) > 1e-3 || abs([um [$core dy]] - $frozen_height) > 1e-3} {
    fail [format "core %.3f x %.3f um, the frozen outline is %.3f x %.3f um" [um [$core dx]] [um [$core dy]] \
      $frozen_width $frozen_height]
  } else {
    pass [format "core %.3f x %.3f um as frozen" [um [$core dx]] [um [$core dy]]]
  }
  if {round(10000 * $utilization) > round(10000 * $frozen_utilization)} {
    fail_or_open starting_utilization [format "start utilization %.2f %% in the frozen outline, over the %.2f %% of the freeze (%.1f um2 over %.1f um2)" \
      [expr {100 * $utilization}] [expr {100 * $frozen_utilization}] $start_area $core_area]
  } else {
    pass [format "start utilization %.2f %% in the frozen outline, the freeze gave %.2f %% (%.1f um2 over %.1f um2)" \
      [expr {100 * $utilization}] [expr {100 * $frozen_utilization}] $start_area $core_area]
  }
} elseif {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail [format "start utilization %.2f %%, target %.0f %% within %.0f points" [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
} else {
  pass [format "start utilization %.2f %% (%.1f um2 over %.1f um2)" [expr {100 * $utilization}] $start_area $core_area]
}

# MACROS
proc macro_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
# A macro's pins lie on its west edge upright (R0, MX) and on its east edge
# mirrored (MY, R180).
proc pin_edge {inst} {
  return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}

set macros [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]
if {[llength $macros] != 32} {
  fail "[llength $macros] macros, 32 expected"
}
set grid [[ord::get_db_tech] getManufacturingGrid]
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set macro_faults 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] is not inside the core"
    incr macro_faults
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
    incr macro_faults
  }
  if {![$inst isFixed]} {
    fail "macro [$inst getName] is not fixed"
    incr macro_faults
  }
  set pin [$inst findITerm addr_in\[0\]]
  set center [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
  if {[lsearch -exact -integer $m4_tracks $center] < 0} {
    fail "macro [$inst getName] has its pins off the M4 tracks"
    incr macro_faults
  }
}
foreach one $macros {
  set a [$one getBBox]
  foreach other $macros {
    set b [$other getBBox]
    if {$one ne $other && [$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
      fail "macros [$one getName] and [$other getName] overlap"
      incr macro_faults
    }
  }
}

# BANKS, ROWS AND ORIENTATION
set width [$core dx]
foreach {kind pattern count parts} [list trigger $trigger_pattern 8 {0 1} descriptor $descriptor_pattern 8 {0 1}] {
  for {set bank 0} {$bank < $count} {incr bank} {
    set pair {}
    foreach part $parts {
      set found [macro_named [format $pattern $bank $part]]
      if {[llength $found] != 1} {
        fail "[llength $found] macros match [format $pattern $bank $part]"
        incr macro_faults
        continue
      }
      lappend pair [lindex $found 0]
    }
    if {[llength $pair] != 2} {
      continue
    }
    lassign $pair west east
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if {[pin_edge $west] ne "east" || [pin_edge $east] ne "west"} {
      fail "$kind bank $bank: pins face [pin_edge $west] and [pin_edge $east], not each other"
      incr macro_faults
    }
    set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    if {$channel < $least_pin_channel || [$west_box yMin] != [$east_box yMin]} {
      fail [format "%s bank %d: pin channel %.3f um, halves at y %.3f and %.3f" $kind $bank $channel \
        [um [$west_box yMin]] [um [$east_box yMin]]]
      incr macro_faults
    }
    set north [expr {$bank < 4}]
    set row_edge [expr {$north ? [$core yMax] : [$core yMin]}]
    set touching [expr {$north ? [$west_box yMax] : [$west_box yMin]}]
    if {$kind eq "descriptor"} {
      # The stack of two banks meets the edge: the even bank in the north, bank 4 and 6 in the south.
      set stacked [expr {$bank % 2}]
      set touching [expr {$north ? [$west_box yMax] + $stacked * [$west_box dy] : [$west_box yMin] - $stacked * [$west_box dy]}]
    }
    if {abs($touching - $row_edge) > [ord::microns_to_dbu 1.0]} {
      fail "$kind bank $bank is not flush with the [expr {$north ? "north" : "south"}] core edge"
      incr macro_faults
    }
    if {$kind eq "trigger" && [$east_box xMax] > [$core xMin] + 2 * $width / 3} {
      fail "trigger bank $bank reaches past the west two thirds"
      incr macro_faults
    }
    if {$kind eq "descriptor" && [$west_box xMin] < [$core xMin] + 2 * $width / 3} {
      fail "descriptor bank $bank reaches into the west two thirds"
      incr macro_faults
    }
  }
}
if {$macro_faults == 0} {
  pass "32 macros fixed on grid and track, in facing pairs, banks in their rows and thirds"
}

# KEEP-OUTS
set keepout [ord::microns_to_dbu $least_keepout]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
    [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}] [$inst getName]]
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} {
    continue
  }
  set box [$inst getBBox]
  foreach keep $boxes {
    lassign $keep x0 y0 x1 y1 name
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      if {$intruders < 5} {
        fail "[$inst getName] lies within $least_keepout um of macro $name"
      }
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside macro keep-outs"
} else {
  pass "no cell within $least_keepout um of a macro"
}

# PINS
set pin_faults 0
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set want [side_of $name]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    incr pin_faults
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set side ""
      if {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
      }
      if {$side ne $want} {
        fail "port $name is on the [expr {$side eq "" ? "inside" : $side}] edge, the target is $want"
        incr pin_faults
      } elseif {$layer ne [dict get $side_layers $side]} {
        fail "port $name is on $layer, the $side edge takes [dict get $side_layers $side]"
        incr pin_faults
      }
    }
  }
}
if {$pin_faults == 0} {
  pass "every port on its interface's edge and layer"
}

# SUPPLY PINS AND ROUTING LAYERS
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  if {[lsort -unique $layers] ne "M9"} {
    fail "supply $net_name has pins on [lsort -unique $layers], M9 expected"
  }
}
set high_wires 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[$shape getTechVia] getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {$layer ne "NULL" && [layer_number [$layer getName]] > $highest_signal_layer} {
      incr high_wires
      break
    }
  }
}
set top_layer [$block getMaxRoutingLayer]
if {$top_layer > 0} {
  set name [[[ord::get_db_tech] findRoutingLayer $top_layer] getName]
  if {[layer_number $name] > $highest_signal_layer} {
    fail "the database allows routing up to $name"
  }
}
if {$high_wires} {
  fail "$high_wires signal nets have wire above M$highest_signal_layer"
} else {
  pass "signals within M$lowest_signal_layer to M$highest_signal_layer, supply pins on M9"
}

# REGION
# Placement releases the region's members after the first pass, so the
# tracker and issue registers are held to its box.
set region [$block findRegion $region_name]
if {$region eq "NULL"} {
  fail "no region $region_name"
} else {
  set area [lindex [$region getBoundaries] 0]
  set outside 0
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set match 0
    foreach pattern $region_instances {
      if {[string match $pattern [$inst getName]]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    incr members
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMin] || [$box xMax] > [$area xMax] || [$box yMin] < [$area yMin] || [$box yMax] > [$area yMax]} {
      incr outside
    }
  }
  if {$members == 0 || $outside > 0.1 * $members} {
    fail "$outside of $members tracker and issue registers lie outside region $region_name"
  } elseif {[$area xMax] != [$core xMax]} {
    fail "region $region_name does not reach the east core edge"
  } else {
    pass "[expr {$members - $outside}] of $members tracker and issue registers inside region $region_name from x = [format %.1f [um [$area xMin]]] um"
  }
}

# SCAN CHAINS
proc net_of {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : $net}]
}
# Loads behind buffers and inverters, each with the count of inversions on
# the way, which repair may add in pairs.
proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return 0
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return 1
  }
  return ""
}
proc buffered_loads {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [repeater_kind $inst]
    if {$kind ne ""} {
      set out [net_of [$inst findITerm Y]]
      if {$out ne ""} {
        lappend loads {*}[buffered_loads $out [expr {$inverted ^ $kind}]]
      }
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return $loads
}
proc reaches_port {net port {inverted 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return [expr {$inverted ? "inverted" : "yes"}]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kind [repeater_kind $inst]
    if {[$iterm isInputSignal] && $kind ne ""} {
      set out [net_of [$inst findITerm Y]]
      if {$out ne ""} {
        set found [reaches_port $out $port [expr {$inverted ^ $kind}]]
        if {$found ne "no"} {
          return $found
        }
      }
    }
  }
  return no
}
proc clock_port {net} {
  for {set hop 0} {$hop < 64} {incr hop} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [net_of [$inst findITerm CLK]]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [net_of [$inst findITerm A]]
    } else {
      return ""
    }
    if {$net eq ""} {
      return ""
    }
  }
  return ""
}

# The last flop must not sample another clock or a reset port. Its D cone is
# searched over a few levels of logic, where buffers and inverters count as no
# level, for the clocks of the flops and the ports that it reaches.
set end_cone_depth 3
proc cone_sources {net depth} {
  set sources {}
  foreach bterm [$net getBTerms] {
    lappend sources port:[$bterm getName]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $sources
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set clock [$inst findITerm [expr {[$master isBlock] ? "clk" : "CLK"}]]
  if {$clock ne "NULL" && ![string match ICG* [$master getName]]} {
    return [list clock:[clock_port [net_of $clock]]]
  }
  if {$depth <= 0} {
    return $sources
  }
  set level [expr {[regexp {^(BUF|HB|INV)} [$master getName]] ? $depth : $depth - 1}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [net_of $iterm]
      if {$input ne ""} {
        lappend sources {*}[cone_sources $input $level]
      }
    }
  }
  return [lsort -unique $sources]
}
proc end_sources {last_flop} {
  global end_cone_depth
  set d [net_of [$last_flop findITerm D]]
  if {$d eq ""} {
    return {}
  }
  return [cone_sources $d $end_cone_depth]
}

# The placed netlist follows the chain list of placement. The clock tree
# stage walks each chain again, so its list must hold the same flops per chain.
proc read_chain_list {file} {
  global chain_count
  set listed [dict create]
  if {![file exists $file]} {
    fail "no chain list $file"
    return $listed
  }
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line \t] chain position name clock
    dict lappend listed $chain $name
  }
  close $channel
  if {[dict size $listed] != $chain_count} {
    fail "the chain list $file holds [dict size $listed] chains, $chain_count expected"
  }
  return $listed
}
set listed [read_chain_list $layout_dir/scan_chains_place.tsv]
set walked [read_chain_list $layout_dir/scan_chains.tsv]

set scan_flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] $inst
  } elseif {[string match DFF* $master]} {
    fail "flop [$inst getName] ($master) is no scan flop"
  }
}
set chained [dict create]
set chain_faults 0
dict for {clock range} $chain_clocks {
  lassign $range first last
  for {set chain $first} {$chain <= $last} {incr chain} {
    set in [$block findBTerm "$scan_in_port\[$chain\]"]
    set out_port "$scan_out_port\[$chain\]"
    if {$in eq "NULL" || [$in getNet] eq "NULL"} {
      fail "chain $chain: $scan_in_port\[$chain\] drives nothing"
      incr chain_faults
      continue
    }
    set loads [buffered_loads [$in getNet]]
    set order {}
    while {1} {
      set next {}
      foreach load $loads {
        lassign $load iterm inverted
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          lappend next $load
        }
      }
      if {[llength $next] != 1} {
        break
      }
      lassign [lindex $next 0] iterm inverted
      if {$inverted} {
        fail "chain $chain: an odd number of inverters before [[$iterm getInst] getName]"
        incr chain_faults
      }
      set flop [$iterm getInst]
      if {[dict exists $chained [$flop getName]]} {
        fail "chain $chain: [$flop getName] is on a chain twice"
        incr chain_faults
        break
      }
      dict set chained [$flop getName] $chain
      lappend order $flop
      set qn [net_of [$flop findITerm QN]]
      if {$qn eq ""} {
        break
      }
      set loads [buffered_loads $qn]
    }
    if {![llength $order]} {
      fail "chain $chain: no flop behind $scan_in_port\[$chain\]"
      incr chain_faults
      continue
    }
    set last_flop [lindex $order end]
    set qn [net_of [$last_flop findITerm QN]]
    if {$qn eq "" || [reaches_port $qn $out_port] ne "yes"} {
      fail "chain $chain: the last flop [$last_flop getName] does not drive $out_port"
      incr chain_faults
    }
    set names [lmap flop $order {$flop getName}]
    if {[dict exists $listed $chain] && [dict get $listed $chain] ne $names} {
      fail "chain $chain: the chain list differs from the netlist"
      incr chain_faults
    }
    set strangers 0
    foreach flop $order {
      if {[clock_port [net_of [$flop findITerm CLK]]] ne $clock} {
        incr strangers
      }
    }
    if {$strangers} {
      fail "chain $chain: $strangers flops not on $clock"
      incr chain_faults
    }
    foreach source [end_sources $last_flop] {
      if {$source in {port:rst_n port:reg_rst_n} || ([string match clock:* $source] && $source ne "clock:$clock")} {
        fail "chain $chain ends on [$last_flop getName], which samples $source"
        incr chain_faults
      }
    }
    if {![dict exists $walked $chain]} {
      continue
    }
    set final [dict get $walked $chain]
    if {[lsort $final] ne [lsort $names]} {
      fail "chain $chain: the chain list after the clock tree holds other flops than the placed chain"
      incr chain_faults
      continue
    }
    set final_last [$block findInst [lindex $final end]]
    foreach source [end_sources $final_last] {
      if {$source in {port:rst_n port:reg_rst_n} || ([string match clock:* $source] && $source ne "clock:$clock")} {
        fail "chain $chain ends on [$final_last getName] after the clock tree, which samples $source"
        incr chain_faults
      }
    }
  }
}
set unchained [expr {[dict size $scan_flops] - [dict size $chained]}]
if {$unchained} {
  fail "$unchained scan flops are on no chain"
  incr chain_faults
}
if {$chain_faults == 0} {
  pass "$chain_count chains hold all [dict size $scan_flops] scan flops, each on its own clock, from scan_in to scan_out, and keep their flops after the clock tree"
}

# SCAN ENABLE TREE
set enable [$block findBTerm $scan_enable_port]
set reached {}
set widest 0
set tree_faults 0
proc enable_walk {net inverted} {
  upvar reached reached widest widest tree_faults tree_faults
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set kind [repeater_kind $inst]
    if {$kind ne ""} {
      set out [net_of [$inst findITerm Y]]
      if {$out ne ""} {
        enable_walk $out [expr {$inverted ^ $kind}]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE" && !$inverted} {
      lappend reached $iterm
    } else {
      puts "CHECK FAILED: scan enable reaches [$inst getName] pin [[$iterm getMTerm] getName][expr {$inverted ? " inverted" : ""}]"
      incr tree_faults
    }
  }
  set widest [expr {max($widest, $loads)}]
}
enable_walk [$enable getNet] 0
set se_pins 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
    incr se_pins
  }
}
incr failures $tree_faults
if {[llength $reached] != $se_pins} {
  fail "the scan enable tree reaches [llength $reached] of $se_pins SE pins"
} elseif {$widest > $most_scan_enable_fanout} {
  fail "a scan enable net drives $widest pins, over $most_scan_enable_fanout"
} elseif {$tree_faults == 0} {
  pass "scan enable reaches all $se_pins SE pins through buffers and inverter pairs, fanout at most $widest"
}

if {$failures} {
  puts "CHECK FAILED: $failures faults, $passes checks passed, $opens open"
  exit 1
}
puts "CHECK PASSED: $passes checks, $opens open on the pending list"
