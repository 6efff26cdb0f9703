set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/kit.tcl

set top doeskin_ipf
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set model $::env(HANDOFF_MODEL)

# VIEWS
foreach lib [kit_libs [dict get {slow SS typical TT fast FF} $corner]] {
  read_liberty $lib
}
read_verilog $handoff_dir/$top.v
link_design $top
read_spef $handoff_dir/$top.$corner.spef
read_sdc $handoff_dir/${top}_$mode.sdc

# TIMING
# The counts show that the views joined up. Unannotated drivers are outputs that drive no net.
report_parasitic_annotation
if {![llength [all_clocks]]} {
  error "handoff_readback: ${top}_$mode.sdc defines no clock"
}
# With scan_en at 1 the timer passes no clock edge through the clock gates (test enable high),
# so in shift mode the registers behind them stay untimed here and only their count is shown.
# Sign-off times them.
if {$mode eq "shift"} {
  check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
  with_output_to_variable unconstrained {check_setup -unconstrained_endpoints}
  puts "unconstrained in shift: [string trim $unconstrained]"
} else {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
puts "clocks: [llength [all_clocks]]"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min_max -digits 1

# MODEL
# The timing model is read beside the netlist, as a library of one cell.
read_liberty $handoff_dir/$model.lib
set cell [get_lib_cells $model/$top]
puts "model: $model, cell [get_name $cell], [llength [get_lib_pins -of_objects $cell]] pins and buses"
puts "READBACK DONE $corner $mode"
