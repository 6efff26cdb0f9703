# EDITS
# Each file holds the Tcl edits of one change, applied in the order listed.
set eco_edits [list $flow_dir/eco_hold.tcl]

# HOLD
# The 5 ps that sign-off must keep plus 3 ps for the gap between the flow's
# extraction and sign-off's.
set eco_hold_margin 8           ;# ps
