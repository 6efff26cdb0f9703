# EDITS
# Each file holds the Tcl edits of one change, applied in the order listed.
set eco_edits [list $flow_dir/eco_hold.tcl]

# HOLD
# The 5 ps that sign-off must keep plus 3 ps for the gap between the flow's
# extraction and sign-off's.
set eco_hold_margin 8           ;# ps

# SETUP
# The routed block kept 5.5 ps on the grant path (tracker.entry to tracker.stage2_line) and the
# 1.2 GHz part -8.1 ps on the T2 check, where clock skew, wire detours of twice the distance and a
# hold buffer on the path's last pin cost 20 to 60 ps (runs/speed-1200mhz.rst). Setup is repaired
# last on the extracted wires, keeping the hold margin, to the 20 ps that sign-off must keep; the
# flow's timing has read 3 to 5 ps below sign-off's.
set eco_setup_margin 20         ;# ps
