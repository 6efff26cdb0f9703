# TREE
# With the block's 30 ps the tree came out with 39.7 ps of skew at 833 ps, and the L1I notice
# registers, on its latest branch, reached the L1I port 49 ps after the mean clock arrival at SS in
# the first run's sign-off, against the 41.7 ps (5% of the period) that sign-off allows
# (runs/speed-1200mhz.rst). At 20 ps the tree has 25.9 ps of skew and the port registers lie
# within 17 ps of the mean.
set clock_max_skew 20           ;# ps
