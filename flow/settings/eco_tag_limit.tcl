# NAMES
# The cone's logic cells take this prefix and its nets the prefix and "net", apart from the cells'
# names; its flops keep their register names.
set eco_prefix tag_limit_

# REPAIR
# As the hold ECO of release 1.3: the 5 ps that sign-off keeps plus 3 ps for the extraction gap.
set eco_hold_margin 8           ;# ps
# The new paths aim above the sign-off target of 20 ps, as the flow's extraction reads more wire
# capacitance than sign-off's.
set eco_setup_margin 20         ;# ps

# CLOCKS
# The flop beside which the new flops of each unit are placed, and whose clock leaf they share. The
# register port keeps the limit for its reads, and a copy sits beside the count that compares
# with it in every cycle.
set eco_clock_model {issue issue.recent_valid[0] regport regport.control_enable}

# TAPS
# Register nets whose drivers have less setup slack than this in release 1.3's database (the tag
# flops on the pick's free-tag ORs, the write flag on the burst queue's gates) are read through a
# buffer of their own.
set eco_tap_slack 150           ;# ps
set eco_tap_master BUFx2_ASAP7_75t_SL
