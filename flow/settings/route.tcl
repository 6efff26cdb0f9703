# GLOBAL ROUTE
set layer_adjustment 0.25
set congestion_iterations 100

# REPAIR ON GLOBAL ROUTES
set slew_margin 20              ;# percent of the Liberty limit
set cap_margin 20

# DETAILED ROUTE
set detail_iterations 64
set via_in_pin_bottom M1
set via_in_pin_top M1
