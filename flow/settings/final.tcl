# NETLIST
# Taps, end caps and fill carry no logic and stay out of the final netlist.
set physical_only_masters [concat $tap_master $fill_masters]

# EXTRACTION
# The technology LEF gives the cut layers no resistance, so extraction would
# leave the vias out. These are the kit's own values for its estimates, in ohm.
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
