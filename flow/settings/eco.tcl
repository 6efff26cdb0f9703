# EDITS
# Each file holds the Tcl edits of one change, applied in the order listed.
set eco_edits [list $flow_dir/eco_hold.tcl $flow_dir/eco_scan_enable.tcl]

# SCAN ENABLE
# Trunk buffers of the scan enable tree that a repeater on the root net drives (eco_scan_enable.tcl).
set scan_enable_repeated {scan_enable_trunk2_2_0_0_buffer scan_enable_trunk2_2_1_0_buffer}
set scan_enable_repeater BUFx12f_ASAP7_75t_L

# HOLD
# The 5 ps that sign-off must keep plus 3 ps for the gap between the flow's
# extraction and sign-off's.
set eco_hold_margin 8           ;# ps

# SETUP
# The routed block kept 5.5 ps on the grant path (tracker.entry to tracker.stage2_line) and the
# 1.2 GHz part -8.1 ps on the T2 check, where clock skew, wire detours of twice the distance and a
# hold buffer on the path's last pin cost 20 to 60 ps (runs/speed-1200mhz.rst). Setup is repaired
# last on the extracted wires, keeping the hold margin, 5 ps above the 20 ps that sign-off must
# keep: the flow's timing and sign-off's differ by up to 5 ps either way. On the part, the
# l2_req_ready inputs, which count their budget from the mean clock arrival, read 0.7 ps more in
# the flow, and the clock gate checks 5 ps less (runs/port2-share.rst); the block read 1.2 ps less
# in sign-off than in the flow in run 32, and the repair aimed at 20 ps stopped at 20.67 ps with the
# RTL of 2c6ede5 (runs/chain-last-line.rst).
set eco_setup_margin 25         ;# ps
