# SCAN ENABLE TREE
# At 833 ps the clock tree stage's setup repair moves clock gates up to 80 um from the leaf that
# was built for them at placement. The first run's sign-off found eight clock gate SE pins over
# the 320 ps slew limit at SS on such a leaf (runs/speed-1200mhz.rst), so the tree is built again
# after that repair.
set scan_enable_rebuild_after_repair 1
