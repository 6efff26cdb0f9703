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
