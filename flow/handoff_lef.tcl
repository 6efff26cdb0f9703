source [file join [file dirname [file normalize [info script]]] setup.tcl]

set handoff_dir [file normalize [env_or HANDOFF_DIR build/handoff]]
file mkdir $handoff_dir/work

read_db $layout_dir/$final_stage.odb

# ABSTRACT
# Its obstructions are redrawn afterwards, to cover every metal up to M8 and keep the pin windows.
write_abstract_lef -bloat_occupied_layers $handoff_dir/work/${top}.abstract.lef
