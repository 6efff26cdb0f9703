# SETUP
# The l2_req_ready inputs count their budget from the mean clock arrival, which the flow's timing
# finds apart from sign-off's: on the part's layout these paths read 0.7 ps more in the flow than in
# sign-off, while the clock gate checks read 5 ps less. The routed repair aims 5 ps above the
# goal, so that it takes up the inputs too (runs/port2-share.rst).
set eco_setup_margin 25
