source [file join [file dirname [file normalize [info script]]] setup.tcl]
stage_settings cts
source $flow_dir/scan.tcl

load_stage $layout_dir/3_place.odb 0
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers, which costs hold buffers at every macro input.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "cts: macro [$inst getName] has no clock"
    }
    lappend sram_pins [list $inst [$net getName]]
    $pin disconnect
  }
}

# TREE
# The router's own bounds on skew and slew, where it has them, come from the
# hook file (clock_tree_bounds); the port registers must stay near the mean.
set clock_tree_bounds {}
if {[env_or LAYOUT_HOOKS ""] ne ""} {
  source $::env(LAYOUT_HOOKS)
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size {*}$clock_tree_bounds

# SRAM CLOCK PINS ON THE TREE
# Leaf buffers are those that drive register clock pins, found from each
# clock's port without passing a clock gate.
proc leaf_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} {
      continue
    }
    set drives_registers 0
    foreach load [$out getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && ![string match BUF* [[[$load getInst] getMaster] getName]]
          && ![string match ICG* [[[$load getInst] getMaster] getName]]} {
        set drives_registers 1
        break
      }
    }
    if {$drives_registers} {
      lappend found [list $inst $net]
    }
    lappend found {*}[leaf_buffers $out]
  }
  return $found
}

set leaves_by_net [dict create]
foreach entry $sram_pins {
  lassign $entry inst net_name
  if {![dict exists $leaves_by_net $net_name]} {
    dict set leaves_by_net $net_name [leaf_buffers [$block findNet $net_name]]
  }
  set leaves [dict get $leaves_by_net $net_name]
  if {![llength $leaves]} {
    error "cts: no leaf buffer on $net_name for [$inst getName]"
  }
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set best ""
  foreach leaf $leaves {
    lassign $leaf buffer feed
    set box [$buffer getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $feed]
    }
  }
  set name [string map {\\ {} . _ / _ [ _ ] _} [$inst getName]]
  set net [odb::dbNet_create $block sram_clock_$name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$name]
  [$buffer findITerm A] connect [lindex $best 1]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
}
detailed_placement

# CLOCK GATES UP THE TREE
# The tree builder hangs a clock gate on a leaf and builds its branch below, which can leave the
# gate's flops later than the registers they feed. A gate that the settings name is moved to the
# net that drives its leaf buffer, which brings its flops earlier by that buffer's delay. The port
# budgets and the port registers' limit count from the mean clock arrival at the registers, so the
# move stays only where it leaves the gate's flops within clock_gate_offset of that mean, or nearer
# to it than at the leaf: a branch that the tree built early ends up too far off
# (runs/chain-last-line.rst).
proc normal_name {name} {
  string map {\\ {}} $name
}
# Mean clock arrival at the registers, midway between early and late, macros and gates aside.
proc register_clock_arrivals {} {
  set found [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      continue
    }
    dict set found [normal_name [get_full_name $cell]] [expr {($late + $early) / 2.0}]
  }
  return $found
}
# The instances that a gate clocks, through the buffers of its branch.
proc gate_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found [normal_name [$inst getName]]
      }
    }
  }
  return $found
}
# The largest distance of the gate's registers from the mean arrival.
proc gate_offset {gate} {
  set arrivals [register_clock_arrivals]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst 0.0
  set count 0
  foreach name [gate_registers $gate] {
    if {[dict exists $arrivals $name]} {
      set offset [expr {abs([dict get $arrivals $name] - $mean)}]
      if {$offset > $worst} {
        set worst $offset
      }
      incr count
    }
  }
  if {$count == 0} {
    error "cts: no timed register behind [$gate getName]"
  }
  return $worst
}
if {[llength $clock_gates_up]} {
  read_constraints 1
  estimate_parasitics -placement
}
foreach name $clock_gates_up {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "cts: no clock gate $name"
  }
  set leaf_net [[$gate findITerm CLK] getNet]
  set leaf [[$leaf_net getFirstOutput] getInst]
  if {![string match BUF* [[$leaf getMaster] getName]]} {
    error "cts: clock gate $name is not driven by a buffer of the tree"
  }
  set feed [[$leaf findITerm A] getNet]
  set at_leaf [gate_offset $gate]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $feed
  estimate_parasitics -placement
  set up [gate_offset $gate]
  if {$up < $at_leaf || $up <= $clock_gate_offset} {
    puts [format "cts: %s moved from %s to %s, its registers at most %.1f ps from the mean arrival, %.1f at the leaf" \
      $name [$leaf_net getName] [$feed getName] $up $at_leaf]
  } else {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $leaf_net
    estimate_parasitics -placement
    puts [format "cts: %s stays on %s, its registers at most %.1f ps from the mean arrival, %.1f one level up" \
      $name [$leaf_net getName] $at_leaf $up]
  }
}

# TIMING WITH THE TREE
read_constraints 1
estimate_parasitics -placement

# SCAN CHAINS BY CLOCK GROUP
# Before any hold repair, so that the shift paths need few hold buffers.
scan_restitch_chains $layout_dir/scan_chains_place.tsv $layout_dir/scan_chains.tsv
estimate_parasitics -placement
report_clock_latency > $report_dir/cts_tree.rpt
# The last steps of setup repair would bend the tree, which moves the port
# registers away from the mean arrival that the port budgets count from.
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
report_clock_latency >> $report_dir/cts_tree.rpt

# SCAN ENABLE TREE ON THE REPAIRED PLACEMENT
# Setup repair places the cells again, and can carry the sinks of a scan enable leaf far from its
# buffer. Where the settings ask for it, the tree is built anew here.
if {$scan_enable_rebuild_after_repair} {
  scan_enable_tree
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
estimate_parasitics -placement

save_stage 4_cts

# REPORTS
set report $report_dir/cts_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_clock_skew > $report_dir/cts_clock.rpt
report_clock_latency >> $report_dir/cts_clock.rpt

proc pin_arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text - early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}
# Registers that a port reaches through buffers, or that drive a port, by
# the clock port that their clock pins trace back to.
proc sta_pin {inst pin} {
  return [sta::find_pin "[string map {\\\[ \[ \\\] \]} [$inst getName]]/$pin"]
}
proc repeated {net direction} {
  set found {}
  if {$direction eq "down"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend found {*}[repeated $out down]
        }
      } elseif {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] in {D SI}} {
        lappend found $inst
      }
    }
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set in [[$inst findITerm A] getNet]
        if {$in ne "NULL"} {
          lappend found {*}[repeated $in up]
        }
      } elseif {[$inst findITerm CLK] ne "NULL"} {
        lappend found $inst
      }
    }
  }
  return $found
}
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk reg_clk scan_en}} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "down" : "up"}]
  foreach inst [repeated $net $direction] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ne ""} {
      dict set port_registers $clock [$inst getName] [sta_pin $inst CLK]
    }
  }
}

set out [open $report_dir/cts_clock.rpt a]
foreach corner $corners {
  dict for {clock pins} $port_registers {
    set mean [mean_clock_arrival $clock $corner]
    set offsets {}
    dict for {name pin} $pins {
      set arrival [pin_arrival $pin $corner $clock]
      if {$arrival ne ""} {
        lappend offsets [expr {$arrival - $mean}]
      }
    }
    set offsets [lsort -real $offsets]
    puts $out [format "\n%s at %s: mean register arrival %.1f; %d port registers from %+.1f to %+.1f" \
      $clock $corner $mean [llength $offsets] [lindex $offsets 0] [lindex $offsets end]]
  }
  set mean [mean_clock_arrival clk $corner]
  puts $out "SRAM clock pins against the clk mean at $corner"
  foreach entry $sram_pins {
    set inst [lindex $entry 0]
    set arrival [pin_arrival [sta_pin $inst clk] $corner clk]
    puts $out [format "  %-48s %+7.1f" [$inst getName] [expr {$arrival eq "" ? "nan" : $arrival - $mean}]]
  }
}
close $out
