# SCAN CELLS
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_port_buffer BUFx2_ASAP7_75t_L

# CHAINS
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_clocks {clk {0 14} reg_clk {15 15}}
set scan_async_ports {rst_n reg_rst_n}
set scan_cone_depth 3
set scan_band 1.08              ;# row band walked east or west in turn

# SCAN ENABLE TREE
set scan_enable_bin 8.0
set scan_enable_group 4         ;# leaf bins per trunk bin side
set scan_enable_fanout 32
set scan_enable_leaf BUFx4_ASAP7_75t_L
set scan_enable_trunk BUFx12f_ASAP7_75t_L
# The clock tree stage's setup repair moves clock gates away from the scan enable leaf that was
# built for them at placement: at the 1.2 GHz part's 833 ps up to 80 um, which left eight clock
# gate SE pins over the 320 ps slew limit at SS in its first sign-off (runs/speed-1200mhz.rst), and
# in the block's layout of commit 9fe2f63 four (clockgate$_32 at 357 ps, runs/port2-share.rst).
# The tree is built again after that repair.
set scan_enable_rebuild_after_repair 1

# RESTITCH AFTER THE CLOCK TREE
set scan_arrival_window 2.0     ;# ps a chain may step to a later clock group
