# CLOCKS
create_clock -name clk -period 892.857 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds scan shift off, so the scan muxes select functional data and the clock gates' test enables are low.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays carry 10% each way instead of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]

# PREDICTOR (clk, west)
set predictor_inputs [get_ports {pred_valid pred_site}]
set_input_delay {*}$clk_outside -max 360 $predictor_inputs
set_input_delay {*}$clk_outside -min 0 $predictor_inputs

# L1I (clk, west)
set l1i_inputs [get_ports {l1i_hit_valid l1i_hit_id}]
set_input_delay {*}$clk_outside -max 400 $l1i_inputs
set_input_delay {*}$clk_outside -min 0 $l1i_inputs
set l1i_outputs [get_ports {l1i_req_valid l1i_req_data}]
set_output_delay {*}$clk_outside -max 400 $l1i_outputs
set_output_delay {*}$clk_outside -min 0 $l1i_outputs

# L2 (clk, east)
set l2_inputs [get_ports {l2_req_ready l2_credit_return l2_credit_tag l2_idle}]
set_input_delay {*}$clk_outside -max 490 $l2_inputs
set_input_delay {*}$clk_outside -min 0 $l2_inputs
set l2_outputs [get_ports {l2_req_valid l2_req_data}]
set_output_delay {*}$clk_outside -max 490 $l2_outputs
set_output_delay {*}$clk_outside -min 0 $l2_outputs

# CLOCK AND TEST (clk, north)
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set test_inputs [get_ports [concat rst_n scan_en $core_scan_in]]
set_input_delay {*}$clk_outside -max 450 $test_inputs
set_input_delay {*}$clk_outside -min 0 $test_inputs
set_output_delay {*}$clk_outside -max 450 [get_ports $core_scan_out]
set_output_delay {*}$clk_outside -min 0 [get_ports $core_scan_out]

# REGISTER PORT (reg_clk, south)
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr reg_wdata}]
set_input_delay {*}$reg_clk_outside -max 1800 $register_inputs
set_input_delay {*}$reg_clk_outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata}]
set_output_delay {*}$reg_clk_outside -max 1800 $register_outputs
set_output_delay {*}$reg_clk_outside -min 0 $register_outputs

# Chain 15 holds the reg_clk flops, so its scan pins belong to reg_clk.
set_input_delay {*}$reg_clk_outside -max 450 [get_ports {scan_in[15]}]
set_input_delay {*}$reg_clk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_clk_outside -max 450 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_clk_outside -min 0 [get_ports {scan_out[15]}]

# CLOCK CROSSINGS
# The register port crosses with a four-phase handshake. Address, write data and read data stay in their registers
# while the request or acknowledge flag is up, and the flag passes a two-flop synchronizer before the receiving side
# copies the held word, which is two receiving edges after the flag is caught at the earliest. Every crossing path is
# bounded by one period of the receiving clock, so the held word settles a full period before the flag is used.

# Request flag and held request, address and write data into clk.
set_max_delay 892.857 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The clk side samples the held request only through the synchronized flag, so it has no hold relation to reg_clk.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Acknowledge flag, held read data and the core reset state into reg_clk.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The reg_clk side samples the held read data only through the synchronized flag, so it has no hold relation to clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ASYNCHRONOUS RESETS
# The resets are asserted at any time and reach only two-flop synchronizers. rst_n is bounded to one clk period
# from its input delay to the capturing edge, clock latencies counted, because the interface counts the reset and
# cycle 0 in clk edges after the port changes. reg_rst_n is bounded to one reg_clk period, which counts the port
# budget and the clock insertion at the pin. The 32 ns minimum low time is eight reg_clk periods.

# Core reset into its synchronizer.
set_max_delay 892.857 -from [get_ports rst_n] -to [get_clocks clk]
# A synchronizer takes a reset edge at any phase, so rst_n has no hold check.
set_false_path -hold -from [get_ports rst_n]
# Register port reset into its synchronizers.
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
# A synchronizer takes a reset edge at any phase, so reg_rst_n has no hold check.
set_false_path -hold -from [get_ports reg_rst_n]
