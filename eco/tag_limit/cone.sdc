# CLOCK
# The cone's cells are spread between the register port and the issue unit, so synthesis keeps
# 200 ps of the cycle for their wires on top of the block's uncertainty.
create_clock -name clk -period 892.857 [get_ports clk]
set_clock_uncertainty -setup 227 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ARRIVALS IN THE ROUTED NETLIST
# Register outputs come early. Read data bits 12:8 reach their flops with 157 ps of slack at SS in
# release 1.3's final database, and the grants reach the recent grant flops with 326 ps. The new
# flops are placed farther away, so the grants are taken as late and synthesis selects with them
# last.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_input_delay 60 -clock clk [all_inputs]
set_input_delay 520 -clock clk [get_ports channel_grant*]
set_input_delay 650 -clock clk [get_ports {read_next[*]}]

# The wait and channel terms of the credit gates come from flops and have about 110 ps to spare
# in release 1.3's final database.
set_load 5 [all_outputs]
set_input_delay 150 -clock clk [get_ports ready_*]
set_output_delay 0 -clock clk [get_ports read_next_limit*]
set_output_delay 550 -clock clk [get_ports ready_*_limit]
