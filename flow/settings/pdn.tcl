# GRID
set supply_net VDD
set ground_net VSS
set rail_width 0.018
set rail_pitch 0.54
# layer width pitch offset
# The M7 offset puts a strap of each net over every descriptor macro column,
# the east one included, so that no macro feeds one net sideways along M6.
# M8 carries no signals and runs at half the M9 pitch, so that both nets
# reach the north and south macro rows within 5.4 um.
set straps {
  M5 0.12  5.4  0.3
  M6 0.288 5.4  0.513
  M7 0.544 21.6 8.14
  M8 1.6   10.8 2.0
  M9 1.6   21.6 8.0
}
set pin_layer M9
# Via pitches above M6 that the rule deck accepts where the generated arrays
# stand too close.
set cut_pitch {
  M6 0.078
  M7 0.078
  M8 0.114
}
set macro_grid_halo 0.54

# TAPS
set tap_distance 25

# IR ANALYSIS
# The kit gives M8 and M9 no resistance, which stops the drop analysis.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}
