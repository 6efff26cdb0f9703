# EDITS
# The part's layout of commit 9a34362 keeps the scan enable slew limit with the tree as built, so
# its ECO stage adds no repeater on the tree's root net (eco_scan_enable.tcl).
set eco_edits [list $flow_dir/eco_hold.tcl]
