stage_settings scan

proc scan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan: no master $name in the libraries"
  }
  return $master
}

proc scan_net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

proc scan_new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Net that the flops' SE pins join: the scan enable port's net, or the output
# of its port buffer.
proc scan_enable_net {} {
  global scan_enable_port
  set block [ord::get_db_block]
  set bterm [$block findBTerm $scan_enable_port]
  if {$bterm eq "NULL"} {
    error "scan: no port $scan_enable_port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [scan_new_net $scan_enable_port]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out [scan_net_of [$inst findITerm Y]]
      if {$out ne ""} {
        return $out
      }
    }
  }
  return $net
}

# SWAP
# SDFH has the D, CLK and QN pins of DFFHQN plus SE and SI, so each flop is
# rebuilt under its own name with the same nets.
proc scan_swap_flops {} {
  global scan_flop_map
  set block [ord::get_db_block]
  set enable [scan_enable_net]
  set count 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $old_master]} {
      if {[string match DFF* $old_master]} {
        error "scan: flop [$inst getName] is $old_master, which has no scan twin"
      }
      continue
    }
    set name [$inst getName]
    set new [odb::dbInst_create $block [scan_master [dict get $scan_flop_map $old_master]] ${name}_scan]
    foreach pin {D CLK QN} {
      set net [scan_net_of [$inst findITerm $pin]]
      if {$net ne ""} {
        [$new findITerm $pin] connect $net
      }
    }
    [$new findITerm SE] connect $enable
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    $new rename $name
    if {$region ne "NULL"} {
      $region addInst $new
    }
    incr count
  }
  puts "scan: $count flops swapped to scan flops"

  # Clock gates that synthesis inferred come with SE tied low; in shift they
  # must pass the clock too.
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set se [$inst findITerm SE]
    set net [scan_net_of $se]
    if {$net eq $enable} {
      continue
    }
    if {$net ne ""} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        error "scan: clock gate [$inst getName] has SE on [$net getName], which is neither tied nor the scan enable"
      }
      $se disconnect
      scan_sweep_tie $net
    }
    $se connect $enable
    incr gates
  }
  puts "scan: $gates clock gates put on the scan enable"
  return $count
}

# CLOCK OF A FLOP
# Traced back through buffers, inverters and clock gates to a port.
proc scan_clock_source {net} {
  global scan_clock_memo
  set key [$net getName]
  if {[info exists scan_clock_memo($key)]} {
    return $scan_clock_memo($key)
  }
  set source ""
  set bterms [$net getBTerms]
  set driver [$net getFirstOutput]
  if {[llength $bterms]} {
    set source [[lindex $bterms 0] getName]
  } elseif {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set inputs [list [$inst findITerm CLK]]
    }
    if {[llength $inputs] == 1} {
      set source [scan_pin_clock [lindex $inputs 0]]
    }
  }
  set scan_clock_memo($key) $source
  return $source
}

proc scan_pin_clock {iterm} {
  set net [scan_net_of $iterm]
  if {$net eq ""} {
    return ""
  }
  return [scan_clock_source $net]
}

proc scan_flop_clock {inst} {
  return [scan_pin_clock [$inst findITerm CLK]]
}

# CROSSINGS
# Sources of a D pin within a few levels of logic: flops by their clock, and
# asynchronous ports. Buffers and inverters count as no level, because
# placement's repair puts them on the paths before the chains are stitched.
proc scan_cone {net depth} {
  global scan_async_ports
  set found {}
  foreach bterm [$net getBTerms] {
    if {[lsearch -exact $scan_async_ports [$bterm getName]] >= 0} {
      lappend found async
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $found
  }
  set inst [$driver getInst]
  set clock [$inst findITerm CLK]
  if {[[$inst getMaster] isBlock]} {
    set clock [$inst findITerm clk]
  }
  if {$clock ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
    lappend found clock:[scan_pin_clock $clock]
  } elseif {$depth > 0} {
    set level [expr {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] ? $depth : $depth - 1}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [scan_net_of $iterm]
        if {$input ne ""} {
          lappend found {*}[scan_cone $input $level]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc scan_is_crossing {inst clock} {
  global scan_cone_depth
  set net [scan_net_of [$inst findITerm D]]
  if {$net eq ""} {
    return 0
  }
  foreach source [scan_cone $net $scan_cone_depth] {
    if {$source eq "async" || $source ne "clock:$clock"} {
      return 1
    }
  }
  return 0
}

# Second stage of a synchronizer: the one flop that the first stage's output
# reaches through buffers or inverters.
proc scan_next_stage {inst} {
  set net [scan_net_of [$inst findITerm QN]]
  for {set hop 0} {$net ne "" && $hop < 3} {incr hop} {
    set loads [$net getITerms]
    set loads [lsearch -all -inline -not -exact $loads [$inst findITerm QN]]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      return ""
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    set master [[$next getMaster] getName]
    if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} {
      return $next
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [scan_net_of [$next findITerm Y]]
  }
  return ""
}

# UNITS
# Synchronizer stages stay together as one unit, first stage ahead, and no
# chain ends on a crossing. The crossing flops go to the named dict.
proc scan_units {flops clock crossing_name} {
  upvar $crossing_name crossing
  set crossing [dict create]
  set follower [dict create]
  foreach inst $flops {
    if {[scan_is_crossing $inst $clock]} {
      dict set crossing $inst 1
      set next [scan_next_stage $inst]
      if {$next ne "" && [scan_flop_clock $next] eq $clock} {
        dict set follower $inst $next
      }
    }
  }
  set taken [dict create]
  dict for {inst next} $follower {
    dict set taken $next 1
  }
  set units {}
  foreach inst $flops {
    if {[dict exists $taken $inst]} {
      continue
    }
    set unit [list $inst]
    set step $inst
    while {[dict exists $follower $step]} {
      set step [dict get $follower $step]
      lappend unit $step
    }
    lappend units $unit
  }
  return $units
}

# The last unit that ends on no crossing flop moves to the end of the chain.
proc scan_end_off_crossing {ordered crossing chain} {
  set end [llength $ordered]
  while {[incr end -1] > 0 && [dict exists $crossing [lindex $ordered $end end]]} {}
  set ordered [concat [lreplace $ordered $end $end] [list [lindex $ordered $end]]]
  set chain_flops [concat {*}$ordered]
  if {[dict exists $crossing [lindex $chain_flops end]]} {
    error "scan: chain $chain can only end on a crossing flop"
  }
  return $chain_flops
}

# ORDER BY LOCATION
proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walks one half of a strip in bands of rows, east and west in turn, from the
# north edge down (down = 1) or from the south edge up.
proc scan_walk {units down} {
  global scan_band
  set band [ord::microns_to_dbu $scan_band]
  set keyed {}
  foreach unit $units {
    lassign [scan_center [lindex $unit 0]] x y
    set row [expr {$y / $band}]
    if {$down} {
      set row [expr {-$row}]
    }
    lappend keyed [list $row $x $unit]
  }
  set ordered {}
  set rows [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  set east 1
  foreach row $rows {
    set in_row [lsearch -all -inline -index 0 -integer $keyed $row]
    set in_row [lsort -integer -index 1 [expr {$east ? "-increasing" : "-decreasing"}] $in_row]
    foreach item $in_row {
      lappend ordered [lindex $item 2]
    }
    set east [expr {!$east}]
  }
  return $ordered
}

# Each strip holds an equal share of the clock's flops; a chain runs down
# its western half and back up its eastern half, so it starts and ends at
# the north edge where its ports are.
proc scan_order {units count} {
  set keyed {}
  foreach unit $units {
    lappend keyed [list [lindex [scan_center [lindex $unit 0]] 0] $unit]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set total [llength $keyed]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $keyed $first $last]
    set half [expr {[llength $strip] / 2}]
    set west [lmap item [lrange $strip 0 [expr {$half - 1}]] {lindex $item 1}]
    set east [lmap item [lrange $strip $half end] {lindex $item 1}]
    lappend chains [concat [scan_walk $west 1] [scan_walk $east 0]]
  }
  return $chains
}

# PORTS
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

proc scan_place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# scan_in is unread in the RTL: a port buffer drives the first SI.
proc scan_connect_in {port flop} {
  global scan_port_buffer
  set block [ord::get_db_block]
  set bterm [scan_port_net $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [scan_new_net $port]
    $bterm connect $net
  }
  set name [string map {[ _ ] _} $port]
  set buffer [odb::dbInst_create $block [scan_master $scan_port_buffer] scan_in_buffer_$name]
  set out [scan_new_net scan_in_net_$name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  [$flop findITerm SI] connect $out
  lassign [scan_center $flop] x y
  scan_place_near $buffer $x $y
}

# scan_out is tied low in the RTL, behind a port buffer: that buffer now takes
# the last QN, and the tie cell goes once nothing reads it.
proc scan_connect_out {port flop} {
  global scan_port_buffer
  set block [ord::get_db_block]
  set bterm [scan_port_net $port]
  set qn [scan_net_of [$flop findITerm QN]]
  if {$qn eq ""} {
    set qn [scan_new_net [$flop getName]_qn]
    [$flop findITerm QN] connect $qn
  }
  set net [$bterm getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    set tie [scan_net_of $input]
    $input disconnect
    $input connect $qn
    if {$tie ne ""} {
      scan_sweep_tie $tie
    }
    return
  }
  if {$net ne "NULL"} {
    $bterm disconnect
    scan_sweep_tie $net
  }
  set name [string map {[ _ ] _} $port]
  set buffer [odb::dbInst_create $block [scan_master $scan_port_buffer] scan_out_buffer_$name]
  set net [scan_new_net scan_out_net_$name]
  [$buffer findITerm A] connect $qn
  [$buffer findITerm Y] connect $net
  $bterm connect $net
  lassign [scan_center $flop] x y
  scan_place_near $buffer $x $y
}

proc scan_sweep_tie {net} {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# SCAN ENABLE TREE
# Buffers that placement put on the scan enable net are taken out, and the
# tree is built anew by location: leaf buffers drive the SE pins of one bin
# each, trunk buffers a group of leaves, and a root buffer at the port drives
# the trunks.
proc scan_enable_sinks {net inverted sinks_name buffers_name} {
  upvar $sinks_name sinks $buffers_name buffers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master kind]} {
      lappend buffers $inst
      set out [scan_net_of [$inst findITerm Y]]
      if {$out ne ""} {
        scan_enable_sinks $out [expr {$inverted ^ ($kind ni {BUF HB})}] sinks buffers
      }
    } elseif {$inverted} {
      error "scan: [$inst getName] ($master) sees the scan enable inverted"
    } else {
      lappend sinks $iterm
    }
  }
}

# One level of the tree: loads ({iterm x y}) are grouped by bins of the
# given size, bins over the fanout cut from west to east, and each group gets
# a buffer at its centre. Returns the buffers' inputs as loads of the next
# level.
proc scan_enable_level {loads master bin_um level} {
  global scan_enable_fanout
  set bin [ord::microns_to_dbu $bin_um]
  set binned [dict create]
  foreach load $loads {
    lassign $load iterm x y
    dict lappend binned "[expr {$x / $bin}]_[expr {$y / $bin}]" $load
  }
  set inputs {}
  dict for {key members} $binned {
    set members [lsort -integer -index 1 $members]
    set groups [expr {([llength $members] + $scan_enable_fanout - 1) / $scan_enable_fanout}]
    set size [expr {([llength $members] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set part [lrange $members [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      # Buffer and net take distinct names, because a netlist reader refuses a cell named like a net.
      set name scan_enable_${level}_${key}_$group
      set net [scan_new_net ${name}_net]
      set sum_x 0
      set sum_y 0
      foreach load $part {
        lassign $load iterm x y
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $part]}]
      set y [expr {$sum_y / [llength $part]}]
      set buffer [odb::dbInst_create [ord::get_db_block] [scan_master $master] ${name}_buffer]
      [$buffer findITerm Y] connect $net
      scan_place_near $buffer $x $y
      lappend inputs [list [$buffer findITerm A] $x $y]
    }
  }
  return $inputs
}

proc scan_enable_tree {} {
  global scan_enable_port scan_enable_bin scan_enable_group scan_enable_leaf scan_enable_trunk scan_enable_fanout
  set block [ord::get_db_block]
  set bterm [$block findBTerm $scan_enable_port]
  set port_net [$bterm getNet]
  set sinks {}
  set buffers {}
  scan_enable_sinks $port_net 0 sinks buffers
  # A tree built before is protected from repair, and is taken out whole.
  foreach buffer $buffers {
    $buffer setDoNotTouch 0
  }
  foreach buffer $buffers {
    set out [scan_net_of [$buffer findITerm Y]]
    odb::dbInst_destroy $buffer
    if {$out ne "" && [llength [$out getBTerms]] == 0} {
      foreach iterm [$out getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $out
    }
  }
  set loads {}
  foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    lappend loads [list $iterm {*}[scan_center [$iterm getInst]]]
  }

  # Leaves, then trunks on bins a few times wider, until the port buffer can
  # drive what is left.
  set loads [scan_enable_level $loads $scan_enable_leaf $scan_enable_bin leaf]
  set counts [llength $loads]
  set bin [expr {$scan_enable_bin * $scan_enable_group}]
  set level 1
  while {[llength $loads] > $scan_enable_fanout} {
    set loads [scan_enable_level $loads $scan_enable_trunk $bin trunk$level]
    lappend counts [llength $loads]
    set bin [expr {$bin * $scan_enable_group}]
    incr level
  }
  set root [scan_new_net scan_enable_root]
  foreach load $loads {
    [lindex $load 0] connect $root
  }
  set pin [$bterm getBBox]
  set buffer [odb::dbInst_create $block [scan_master $scan_enable_trunk] scan_enable_port_buffer]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $root
  scan_place_near $buffer [$pin xMin] [$pin yMin]

  # Setup repair times scan_en held low, so it would take the tree's buffers
  # out as needless and leave its leaves over the slew limit.
  foreach inst [$block getInsts] {
    if {[string match scan_enable_*_buffer [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts "scan: scan enable tree over [llength $sinks] pins, buffers by level from the leaves: $counts"
}

# STITCH
proc scan_stitch_chains {chain_file} {
  global scan_chain_clocks scan_in_port scan_out_port
  set block [ord::get_db_block]
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend by_clock [scan_flop_clock $inst] $inst
    }
  }
  dict for {clock flops} $by_clock {
    if {![dict exists $scan_chain_clocks $clock]} {
      error "scan: [llength $flops] flops on clock '$clock', which has no chains, such as [[lindex $flops 0] getName]"
    }
  }

  set out [open $chain_file w]
  puts $out "# chain\tposition\tinstance\tclock (every SDFH stage inverts: SI to QN)"
  dict for {clock range} $scan_chain_clocks {
    lassign $range first last
    if {![dict exists $by_clock $clock]} {
      error "scan: no flops on clock $clock for chains $first to $last"
    }
    set flops [dict get $by_clock $clock]

    set units [scan_units $flops $clock crossing]
    set count [expr {$last - $first + 1}]
    set chain $first
    foreach ordered [scan_order $units $count] {
      set chain_flops [scan_end_off_crossing $ordered $crossing $chain]
      scan_connect_in "$scan_in_port\[$chain\]" [lindex $chain_flops 0]
      for {set i 1} {$i < [llength $chain_flops]} {incr i} {
        set from [lindex $chain_flops [expr {$i - 1}]]
        set qn [scan_net_of [$from findITerm QN]]
        if {$qn eq ""} {
          set qn [scan_new_net [$from getName]_qn]
          [$from findITerm QN] connect $qn
        }
        [[lindex $chain_flops $i] findITerm SI] connect $qn
      }
      scan_connect_out "$scan_out_port\[$chain\]" [lindex $chain_flops end]
      set position 0
      foreach inst $chain_flops {
        puts $out "$chain\t$position\t[$inst getName]\t$clock"
        incr position
      }
      puts "scan: chain $chain on $clock, [llength $chain_flops] flops"
      incr chain
    }
  }
  close $out
  scan_enable_tree
}

# RESTITCH BY CLOCK ARRIVAL
# Run once the clock tree is built and timed. Each chain keeps its flops, its
# ports and its rule on crossings, but is walked again one clock group at a
# time (the flops that share a clock net), so that most shift paths start and
# end under one leaf buffer, where the whole clock path is common. From one
# group to the next the chain goes to the same or an earlier clock arrival,
# never later than scan_arrival_window beyond the last group: a hold check
# on SI gains what the capture clock comes early.
proc scan_clock_arrival {inst} {
  set pin [sta::find_pin "[string map {\\[ [ \\] ]} [$inst getName]]/CLK"]
  return [get_property $pin arrival_min_rise]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest unit first, from the given point.
proc scan_nearest_walk {units point} {
  set left [lmap unit $units {list [scan_center [lindex $unit 0]] $unit}]
  set ordered {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $left {
      set distance [scan_distance [lindex $item 0] $point]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend ordered [lindex $item 1]
    set point [scan_center [lindex $item 1 end]]
  }
  return [list $ordered $point]
}

proc scan_arrival_order {units point} {
  global scan_arrival_window
  set groups [dict create]
  set arrivals [dict create]
  foreach unit $units {
    set first [lindex $unit 0]
    set net [[[$first findITerm CLK] getNet] getName]
    dict lappend groups $net $unit
    dict lappend arrivals $net [scan_clock_arrival $first]
  }
  set left {}
  dict for {net members} $groups {
    set times [dict get $arrivals $net]
    lappend left [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $members]
  }
  set ordered {}
  while {[llength $left]} {
    set latest [tcl::mathfunc::max {*}[lmap item $left {lindex $item 0}]]
    set best -1
    set best_distance -1
    set index 0
    foreach item $left {
      if {[lindex $item 0] >= $latest - $scan_arrival_window} {
        foreach unit [lindex $item 1] {
          set distance [scan_distance [scan_center [lindex $unit 0]] $point]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
      }
      incr index
    }
    lassign [scan_nearest_walk [lindex $left $best 1] $point] walked point
    lappend ordered {*}$walked
    set left [lreplace $left $best $best]
  }
  return $ordered
}

# Net that the first SI hangs on, and the input of the buffer that drives
# scan_out. Setup repair may have shared the path from the last QN to that
# buffer with functional loads, so the chain is taken off at the buffer.
proc scan_head_net {flop} {
  return [scan_net_of [$flop findITerm SI]]
}

proc scan_tail_input {port} {
  set net [[scan_port_net $port] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [[$driver getInst] findITerm A]
}

# Buffers and inverters left without loads once their SI pins moved away.
proc scan_sweep_buffers {nets} {
  set removed 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set input [scan_net_of [$inst findITerm A]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      if {$input ne ""} {
        lappend next $input
      }
    }
    set nets $next
  }
  return $removed
}

proc scan_restitch_chains {old_file chain_file} {
  global scan_chain_clocks scan_in_port scan_out_port
  set block [ord::get_db_block]
  set listed [dict create]
  set clock_of [dict create]
  set file [open $old_file]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line \t] chain position name clock
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan: $old_file lists $name, which is not in the design"
    }
    dict lappend listed $chain $inst
    dict set clock_of $chain $clock
  }
  close $file

  set out [open $chain_file w]
  puts $out "# chain\tposition\tinstance\tclock (every SDFH stage inverts: SI to QN)"
  set hops 0
  set shared 0
  set swept 0
  dict for {chain flops} $listed {
    set clock [dict get $clock_of $chain]
    set head [scan_head_net [lindex $flops 0]]
    set tail [scan_tail_input "$scan_out_port\[$chain\]"]
    if {$head eq "" || $tail eq ""} {
      error "scan: chain $chain has lost its scan_in or scan_out connection"
    }

    # The SI pins come off first, so that a synchronizer's first stage
    # again drives its second stage alone.
    set loose {}
    foreach inst $flops {
      set si [$inst findITerm SI]
      set net [scan_net_of $si]
      if {$net ne ""} {
        $si disconnect
        lappend loose $net
      }
    }
    set units [scan_units $flops $clock crossing]
    set driver [$head getFirstOutput]
    set start [scan_center [expr {$driver eq "NULL" ? [lindex $flops 0] : [$driver getInst]}]]
    set chain_flops [scan_end_off_crossing [scan_arrival_order $units $start] $crossing $chain]
    [[lindex $chain_flops 0] findITerm SI] connect $head
    for {set i 1} {$i < [llength $chain_flops]} {incr i} {
      set from [lindex $chain_flops [expr {$i - 1}]]
      set to [lindex $chain_flops $i]
      set qn [scan_net_of [$from findITerm QN]]
      if {$qn eq ""} {
        set qn [scan_new_net [$from getName]_qn]
        [$from findITerm QN] connect $qn
      }
      [$to findITerm SI] connect $qn
      incr hops
      if {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]} {
        incr shared
      }
    }
    lappend loose [scan_net_of $tail]
    $tail disconnect
    set last_qn [scan_net_of [[lindex $chain_flops end] findITerm QN]]
    if {$last_qn eq ""} {
      set last_qn [scan_new_net [[lindex $chain_flops end] getName]_qn]
      [[lindex $chain_flops end] findITerm QN] connect $last_qn
    }
    $tail connect $last_qn
    incr swept [scan_sweep_buffers [lsort -unique $loose]]

    set position 0
    foreach inst $chain_flops {
      puts $out "$chain\t$position\t[$inst getName]\t$clock"
      incr position
    }
  }
  close $out
  puts "scan: chains walked again by clock group, $shared of $hops shift paths within one clock net, $swept buffers left idle taken out"
}
