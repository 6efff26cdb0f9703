# TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30           ;# ps, port registers within 30 ps of the mean
set clock_max_slew 60           ;# ps at the register pins
set clock_cluster_size 24

# SRAM CLOCK PINS
# Each macro's clock pin hangs on a buffer beside it, driven from the net
# that feeds the nearest leaf buffer of the register tree.
set sram_clock_buffer BUFx4_ASAP7_75t_L

# CLOCK GATES UP THE TREE
set clock_gates_up {}
set clock_gate_offset 0          ;# ps, see flow/cts.tcl

# REPAIR
set setup_margin 0
set slew_margin 15              ;# percent of the Liberty limit
set cap_margin 15
set hold_margin 5               ;# ps
set hold_buffer_percent 15
