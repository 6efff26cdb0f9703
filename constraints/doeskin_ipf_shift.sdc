# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode holds scan shift on, so every scan flop takes its scan input and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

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

# CORE PORTS (clk)
# Chains 0 to 14 hold the clk flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat rst_n scan_en $core_scan_in pred_valid pred_site l1i_hit_valid l1i_hit_id \
    l2_req_ready l2_credit_return l2_credit_tag l2_idle]]
set_input_delay {*}$clk_outside -max 4000 $core_inputs
set_input_delay {*}$clk_outside -min 0 $core_inputs
set core_outputs [get_ports [concat $core_scan_out l1i_req_valid l1i_req_data l2_req_valid l2_req_data]]
set_output_delay {*}$clk_outside -max 4000 $core_outputs
set_output_delay {*}$clk_outside -min 0 $core_outputs

# REGISTER PORT (reg_clk)
# Chain 15 holds the reg_clk flops.
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr reg_wdata scan_in[15]}]
set_input_delay {*}$reg_clk_outside -max 4000 $register_inputs
set_input_delay {*}$reg_clk_outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata scan_out[15]}]
set_output_delay {*}$reg_clk_outside -max 4000 $register_outputs
set_output_delay {*}$reg_clk_outside -min 0 $register_outputs

# CLOCK CROSSINGS
# No scan chain crosses between clk and reg_clk, so shift timing has no path from one to the other. The functional
# handshake paths stay bounded by one shift period, the receiving clock's period in this mode, as in the functional
# mode where the held word settles a full period before its synchronized flag is used.

# Request flag and held request, address and write data into clk.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The clk side samples the held request only through the synchronized flag, so it has no hold relation to reg_clk.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Acknowledge flag, held read data and the core reset state into reg_clk.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The reg_clk side samples the held read data only through the synchronized flag, so it has no hold relation to clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ASYNCHRONOUS RESETS
# The resets are asserted at any time and reach only two-flop synchronizers, each bounded to one shift period.

# Core reset into its synchronizers.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# A synchronizer takes a reset edge at any phase, so rst_n has no hold check.
set_false_path -hold -from [get_ports rst_n]
# Register port reset into its synchronizers.
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
# A synchronizer takes a reset edge at any phase, so reg_rst_n has no hold check.
set_false_path -hold -from [get_ports reg_rst_n]
