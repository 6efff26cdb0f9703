# GLOBAL PLACEMENT
set place_density 0.62

# PORT BUFFERS
set port_buffer BUFx2_ASAP7_75t_L
set port_buffer_exempt {clk reg_clk}

# REPAIR
set tie_separation 0.5          ;# um
set slew_margin 10              ;# percent of the Liberty limit
set cap_margin 10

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
