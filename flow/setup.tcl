set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/kit.tcl

# Settings of one stage. A part that shares the block's flow gives the settings in which it differs
# in a folder of its own (PART_SETTINGS), read after the block's.
proc stage_settings {name} {
  global flow_dir
  uplevel #0 [list source $flow_dir/settings/$name.tcl]
  if {[info exists ::env(PART_SETTINGS)] && $::env(PART_SETTINGS) ne ""
      && [file exists $::env(PART_SETTINGS)/$name.tcl]} {
    uplevel #0 [list source $::env(PART_SETTINGS)/$name.tcl]
  }
}

set top doeskin_ipf
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set layout_dir [file normalize [env_or LAYOUT_DIR build/layout]]
set report_dir $layout_dir/reports
file mkdir $report_dir
set netlist [env_or NETLIST build/synth/$top.v]
set final_stage [env_or FINAL_STAGE 7_eco]
set sdc_func [env_or SDC_FUNC constraints/${top}_func.sdc]
set_thread_count [env_or THREADS 4]

proc read_views {} {
  global corners corner_tag
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_libs [dict get $corner_tag $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_kit_lefs {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# Before the clock tree the SDC times ideal clocks; after it, budgets follow
# the mean arrival at the registers.
proc read_constraints {tree_built} {
  global sdc_func rc_script
  set ::clock_tree_built $tree_built
  # The functional SDC holds scan enable low. The scan flops time SI in either
  # state, so the shift paths still get hold repair, and the enable's own net
  # stays with the tree that the scan step builds.
  read_sdc $sdc_func
  source $rc_script
  # The kit prices clock wires at 51 ohm/um; the tree is routed on M5 and up.
  set_wire_rc -clock -layer $::clock_wire_layer
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc load_stage {odb tree_built} {
  global dont_use_cells
  read_views
  read_db $odb
  set_dont_use $dont_use_cells
  read_constraints $tree_built
}

proc save_stage {name} {
  global layout_dir
  write_db $layout_dir/$name.odb
}
