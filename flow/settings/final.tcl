# NETLIST
# Taps, end caps and fill carry no logic and stay out of the final netlist.
set physical_only_masters [concat $tap_master $fill_masters]
