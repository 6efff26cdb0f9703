# laypnr's tree builder spends skew on timing unless -max_skew bounds it, so
# the port registers would drift from the mean clock arrival.
set clock_tree_bounds [list -max_skew $clock_max_skew -max_slew $clock_max_slew]
