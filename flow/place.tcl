source [file join [file dirname [file normalize [info script]]] setup.tcl]
stage_settings place
source $flow_dir/scan.tcl

load_stage $layout_dir/2_pdn.odb 0
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Stitched by the first placement's locations, then placed again from there
# with the chains and the scan enable tree in view. The clock tree stage walks
# each chain again by clock group and writes the final chain list. The region
# is a fence for every other cell, and repair buffers join no region, so the
# tracker and issue cells are let go once they have their places in it.
scan_stitch_chains $layout_dir/scan_chains_place.tsv
foreach region [[ord::get_db_block] getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
}
global_placement -incremental -timing_driven -density $place_density

# PORT BUFFERS
# Clock inputs are left to the tree. Ports that buffer_ports passes over, such
# as inputs under case analysis, get their buffer here, and the query after it
# fails the stage on any port that still meets logic directly.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
proc port_own_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    return 0
  }
  return [regexp {^(BUF|HB)} [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]
}
proc unbuffered_ports {block} {
  global port_buffer_exempt
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $port_buffer_exempt} {
      continue
    }
    if {![port_own_buffer $bterm]} {
      lappend found $bterm
    }
  }
  return $found
}
foreach bterm [unbuffered_ports $block] {
  set net [$bterm getNet]
  set name [string map {[ _ ] _} [$bterm getName]]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer_$name \
      -net_name port_net_$name
  } else {
    # The port's net keeps the port alone; its loads and driver move to a new net.
    set inner [odb::dbNet_create $block port_net_$name]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    set box [$bterm getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] port_buffer_$name]
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
}
set unbuffered {}
foreach bterm [unbuffered_ports $block] {
  lappend unbuffered [$bterm getName]
}
if {[llength $unbuffered]} {
  error "place: [llength $unbuffered] ports without a buffer of their own: [lrange $unbuffered 0 9]"
}
puts "place: every port but $port_buffer_exempt has a buffer of its own"

# TIE CELLS
# One tie cell for each load. With a separation above zero, repair_design no
# longer gathers them onto shared ties, which left one tie driving constant
# output buffers on both the west and east edges.
repair_tie_fanout -separation $tie_separation

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set report $report_dir/place_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
foreach {name pattern} $path_reports {
  set out [open $report a]
  puts $out "\n==== $name"
  close $out
  report_checks -path_delay max -to [get_cells $pattern] -group_path_count $path_count \
    -fields {fanout} -digits 1 >> $report
}
report_design_area > $report_dir/place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

save_stage 3_place
write_def $layout_dir/3_place.def

# CONGESTION
# A trial global route, not kept, shows whether the placement can route; its
# table of usage by layer is in the log.
set_global_routing_layer_adjustment $signal_layers $place_layer_adjustment
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt -verbose
