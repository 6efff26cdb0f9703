source [file join [file dirname [file normalize [info script]]] setup.tcl]
stage_settings eco
stage_settings route
stage_settings final

load_stage $layout_dir/6_final.odb 1
foreach corner $corners {
  read_spef -corner $corner $layout_dir/6_final.spef
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# EDITS
# The edit files change cells and connections and add the names of every net
# whose pins changed or moved to eco_nets. Cells that legalization moves or that
# an edit resized add their nets as well.
set eco_nets {}
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental
foreach edit $eco_edits {
  source $edit
}
detailed_placement
check_placement
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend eco_nets [$net getName]
    }
  }
}
puts "eco: $changed cells added, resized or moved"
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

# ROUTE
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $detail_iterations \
  -via_in_pin_bottom_layer $via_in_pin_bottom -via_in_pin_top_layer $via_in_pin_top

# SETUP ON EXTRACTED WIRES
# Where a setting asks for it, setup is repaired last on the extracted wires of the routed layout,
# keeping the hold margin, in rounds that are routed and extracted again with the via resistances
# of the extraction below. The router's routed repair comes from the hook file, and the stage stops
# without one.
if {[info exists eco_setup_margin]} {
  if {[env_or LAYOUT_HOOKS ""] ne ""} {
    source $::env(LAYOUT_HOOKS)
  }
  if {[info commands repair_setup_routed] eq ""} {
    error "eco: eco_setup_margin is set and no hook file gives repair_setup_routed"
  }
  set tech [ord::get_db_tech]
  set kept_resistance {}
  foreach {layer resistance} $via_resistance {
    lappend kept_resistance $layer [[$tech findLayer $layer] getResistance]
    [$tech findLayer $layer] setResistance $resistance
  }
  repair_setup_routed $eco_setup_margin $eco_hold_margin $rcx_rules [list -output_drc $report_dir/eco_drc.rpt \
    -droute_end_iter $detail_iterations -via_in_pin_bottom_layer $via_in_pin_bottom -via_in_pin_top_layer $via_in_pin_top]
  foreach {layer resistance} $kept_resistance {
    [$tech findLayer $layer] setResistance $resistance
  }
}

# FILL
filler_placement $fill_masters
global_connect
check_placement

save_stage 7_eco
write_def $layout_dir/7_eco.def
write_verilog -remove_cells $physical_only_masters $layout_dir/7_eco.v

# PARASITICS
# As in the final stage, with the via resistances for extraction alone.
set tech [ord::get_db_tech]
set kept_resistance {}
foreach {layer resistance} $via_resistance {
  lappend kept_resistance $layer [[$tech findLayer $layer] getResistance]
  [$tech findLayer $layer] setResistance $resistance
}
extract_parasitics -ext_model_file $rcx_rules
write_spef $layout_dir/7_eco.spef
foreach corner $corners {
  read_spef -corner $corner $layout_dir/7_eco.spef
}
foreach {layer resistance} $kept_resistance {
  [$tech findLayer $layer] setResistance $resistance
}

# REPORTS
set report $report_dir/eco_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_design_area > $report_dir/eco_area.rpt

# ELECTRICAL CHECK
set report $report_dir/eco_electrical.rpt
report_check_types -max_slew -max_capacitance -violators > $report
set file [open $report]
set violators [regexp -all {VIOLATED} [read $file]]
close $file
if {$violators} {
  foreach name {7_eco.odb 7_eco.def 7_eco.v 7_eco.spef} {
    file delete $layout_dir/$name
  }
  error "eco: $violators slew or capacitance violations on the extracted wires, see $report"
}
