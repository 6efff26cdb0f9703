source [file join [file dirname [file normalize [info script]]] setup.tcl]
stage_settings final

set handoff_dir [file normalize [env_or HANDOFF_DIR build/handoff]]

# LAYOUT
read_kit_lefs
read_def $layout_dir/$final_stage.def

# PARASITICS
# Sign-off extracts with the open extractor from the final DEF, and the router's own extraction
# reads some 8% more wire capacitance, which cost 9 ps of setup at SS. The hand-off SPEF is
# extracted here as sign-off does it, so that the integration times what sign-off judged.
set tech [ord::get_db_tech]
foreach {layer resistance} $via_resistance {
  [$tech findLayer $layer] setResistance $resistance
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $handoff_dir/work/$top.spef
