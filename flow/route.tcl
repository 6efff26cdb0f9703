source [file join [file dirname [file normalize [info script]]] setup.tcl]
stage_settings route

load_stage $layout_dir/4_cts.odb 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# GLOBAL ROUTE
# Global routing fails where overflow is left, and detailed routing then does
# not start; the database is kept for a look at the congestion.
if {[catch {global_route -congestion_iterations $congestion_iterations \
              -congestion_report_file $report_dir/congestion.rpt -verbose} message]} {
  save_stage 5_global_route
  error "route: global routing left overflow ($message), see $report_dir/congestion.rpt"
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp
# Setup repair sizes drivers down on nets that then sit close to the slew
# limit, and extraction adds to them; the margin covers that.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_tns > $report_dir/global_route_timing.rpt
report_wns >> $report_dir/global_route_timing.rpt
report_worst_slack -min >> $report_dir/global_route_timing.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/global_route_electrical.rpt

# DETAILED ROUTE
set_thread_count [env_or THREADS 4]
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $detail_iterations \
  -via_in_pin_bottom_layer $via_in_pin_bottom -via_in_pin_top_layer $via_in_pin_top

save_stage 5_route
