# TREE
# With the block's 30 ps the tree came out with 39.7 ps of skew at 833 ps, and the L1I notice
# registers, on its latest branch, reached the L1I port 49 ps after the mean clock arrival at SS in
# the first run's sign-off, against the 41.7 ps (5% of the period) that sign-off allows
# (runs/speed-1200mhz.rst). At 20 ps the tree has 25.9 ps of skew and the port registers lie
# within 17 ps of the mean.
set clock_max_skew 20           ;# ps

# CLOCK GATES UP THE TREE
# The gates of the two T2 slot registers hang on one leaf, and their branches of three buffer levels
# brought the 392 slot flops 25 ps after the mean arrival at SS. The T2 check from these flops into
# tracker.checked, the part's worst path, lost that to skew and ended at +19.73 ps in sign-off
# (run 29), where the routed repair could not go further. One level up, the flops sit at the mean
# arrival, and the paths into them, which had 33 ps and more, take the loss (runs/tracker-chain.rst).
set clock_gates_up {burst_queue.slot_register[0].gate.gate burst_queue.slot_register[1].gate.gate}
# With the RTL of 2c6ede5 synthesized for 97% of the period, the tree built the branch of
# slot_register[1] early, and one level up its flops stood 34 ps before the mean arrival at this
# stage and 43.5 ps before it at sign-off, over the 41.7 ps limit; those of slot_register[0] stood
# 27 ps and 32 ps off. Routing moved them by up to 13 ps, so a gate goes up only while its flops
# stay within 28 ps of the mean here (runs/chain-last-line.rst).
set clock_gate_offset 28        ;# ps
# SETUP REPAIR AIM
# With the tracker's port-2 rule in the RTL (commit cd3831c) the part's layout came out with two
# families of paths under its +20 ps goal in sign-off: the gating checks of the entries' dynamic
# clock gates, whose enables come from the stage-2 compare while the gates take the clock about
# 200 ps before their flops (+19.67 ps), and the l2_req_ready inputs (+20.19 ps). This stage
# repaired setup only to 0 and the routed repair stopped 5.6 ps short of its aim. Aiming this
# stage at the goal starts routing with those paths repaired (runs/port2-share.rst).
set setup_margin 20
