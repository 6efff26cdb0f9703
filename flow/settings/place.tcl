# GLOBAL PLACEMENT
set place_density 0.62

# REPORTS
# Path groups by their endpoints: the issue pick registers, and the trigger
# (L1) and descriptor (D1) SRAM input pins.
set path_reports {
  issue_pick      issue.*
  l1_trigger_pins *trig_b*
  d1_descriptor   *desc_b*
}
set path_count 5

# CONGESTION
set place_layer_adjustment 0.25
