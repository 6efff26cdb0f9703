source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/settings/eco.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/final.tcl

load_stage $layout_dir/6_final.odb 1
read_spef $layout_dir/6_final.spef
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# EDITS
# The edit files change cells and connections and add the names of every net
# whose pins changed or moved to eco_nets.
set eco_nets {}
remove_fillers
global_route -start_incremental
foreach edit $eco_edits {
  source $edit
}
detailed_placement
check_placement
foreach name [lsort -unique $eco_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $detail_iterations \
  -via_in_pin_bottom_layer $via_in_pin_bottom -via_in_pin_top_layer $via_in_pin_top
filler_placement $fill_masters
global_connect

save_stage 7_eco
write_def $layout_dir/7_eco.def
write_verilog -remove_cells $physical_only_masters $layout_dir/7_eco.v
extract_parasitics -ext_model_file $rcx_rules
write_spef $layout_dir/7_eco.spef
read_spef $layout_dir/7_eco.spef
report_tns > $report_dir/eco_timing.rpt
report_wns >> $report_dir/eco_timing.rpt
report_worst_slack -min >> $report_dir/eco_timing.rpt
