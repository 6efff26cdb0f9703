source [file join [file dirname [file normalize [info script]]] setup.tcl]
stage_settings final
stage_settings pdn

load_stage $layout_dir/5_route.odb 1

# FILL
filler_placement $fill_masters
global_connect
check_placement

# DATABASE AND VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final
write_def $layout_dir/6_final.def
write_verilog -remove_cells $physical_only_masters $layout_dir/6_final.v
write_verilog -include_pwr_gnd -remove_cells $physical_only_masters $layout_dir/6_final_power.v

# PARASITICS
# The via resistances hold for extraction alone; the drop analysis below keeps
# the grid model it was set up with.
set tech [ord::get_db_tech]
set kept_resistance {}
foreach {layer resistance} $via_resistance {
  lappend kept_resistance $layer [[$tech findLayer $layer] getResistance]
  [$tech findLayer $layer] setResistance $resistance
}
extract_parasitics -ext_model_file $rcx_rules
write_spef $layout_dir/6_final.spef
read_spef $layout_dir/6_final.spef
foreach {layer resistance} $kept_resistance {
  [$tech findLayer $layer] setResistance $resistance
}

# REPORTS
set report $report_dir/final_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_clock_skew >> $report
report_design_area > $report_dir/final_area.rpt

# IR DROP
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
foreach net [list $supply_net $ground_net] {
  analyze_power_grid -net $net -corner slow -voltage_file $report_dir/ir_$net.csv
}

# ELECTRICAL CHECK
# Slew and load limits on the extracted wires at both corners. A failure
# removes the stage's outputs, so that make does not take them as done.
set report $report_dir/final_electrical.rpt
report_check_types -max_slew -max_capacitance -violators > $report
set file [open $report]
set violators [regexp -all {VIOLATED} [read $file]]
close $file
if {$violators} {
  foreach name {6_final.odb 6_final.def 6_final.v 6_final_power.v 6_final.spef} {
    file delete $layout_dir/$name
  }
  error "final: $violators slew or capacitance violations on the extracted wires, see $report"
}
