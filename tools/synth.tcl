set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count 4

# LIBRARIES
# LVT first: its units and its flops, clock gates and ties are the main flavour.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Macros come last because their Liberty is in ns and the first library sets the units.
set macro_list [open $::env(SYNTH_MACRO_LIST)]
set macro_lefs {}
while {[gets $macro_list line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    lassign [split $line "\t"] name lef lib
    read_liberty $lib
    lappend macro_lefs $lef
}
close $macro_list
read_lef [concat $::env(SYNTH_LEFS) $macro_lefs]

# CELL CHOICE
# DFFHQx4 and the other Q-output, negative-edge and set/reset flops have no scan twin among the SDFH cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# SLVT twins count this much larger, so they are taken only on paths that need them.
# SYNTH_AIM, where given, is the share of the period that synthesis aims at.
set figures [list leak_price $::env(SYNTH_SLVT_PRICE)]
if {[info exists ::env(SYNTH_AIM)] && $::env(SYNTH_AIM) ne ""} {
    lappend figures aim $::env(SYNTH_AIM)
}
set_layout_estimate -figures $figures

# REGISTERS
set_reset_inputs $::env(SYNTH_RESETS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# l2_req_ready reaches the enables of the L2 channel registers in its own cycle. A clock gate takes that
# enable ahead of the registers by its share of the tree (127 ps at the 1.2 GHz part's port), so these
# registers keep their multiplexers.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits $::env(SYNTH_GATE_MIN_BITS) \
  -except {issue.out_data* issue.out_pointer* issue.skid_data* issue.skid_pointer*}

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The port budgets count from the mean clock arrival at the registers, not from the clock pin. A zero latency
# stops gatesyn from charging its estimate of the tree's depth to the outputs and crediting it to the inputs.
set_clock_latency 0 [all_clocks]

# SYNTHESIS
# High effort also builds at medium and keeps the better. On the release 1.0 RTL it gave 13,643.4 um2 and
# 95,777 cells against 13,939.9 um2 and 102,361 at medium, with the clock met by the layout estimate, and
# the equivalence check proved it. Maximum effort gave 13,630.9 um2 and the area goal 13,751.3 um2.
synthesize -effort high -stages $out/stages
write_hints $out/hints
write_netlist $out/$top.v

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
