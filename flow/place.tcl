source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/scan.tcl

load_stage $layout_dir/2_pdn.odb 0
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Stitched by the first placement's locations, then placed again from there
# with the chains and the scan enable tree in view. The region is a fence for
# every other cell, and repair buffers join no region, so the tracker and
# issue cells are let go once they have their places in it.
scan_stitch_chains $layout_dir/scan_chains.tsv
foreach region [[ord::get_db_block] getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
}
global_placement -incremental -timing_driven -density $place_density

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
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
