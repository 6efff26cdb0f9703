# GLOBAL ROUTE
set layer_adjustment 0.25
set congestion_iterations 100

# REPAIR ON GLOBAL ROUTES
set slew_margin 20              ;# percent of the Liberty limit
set cap_margin 20
# Sign-off finds hold about 5 ps worse than global routes foretell, mostly on
# long clock nets, whose vias the estimates undercount. The margin is the 5 ps
# that sign-off must keep plus that gap.
set hold_margin 10              ;# ps

# DETAILED ROUTE
set detail_iterations 64
set via_in_pin_bottom M1
set via_in_pin_top M1
