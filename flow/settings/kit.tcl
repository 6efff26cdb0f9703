# KIT
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $kit_dir/lef
set lib_dir $kit_dir/lib/NLDM

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeram7_128x64}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $lef_dir/$master.lef
}

# LIBERTY BY CORNER
proc kit_libs {corner} {
  global lib_dir macro_masters
  set libs {}
  # Flops, latches and clock gates come in LVT only; logic also in SLVT.
  set libs [list $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
    }
  }
  # The macros have a typical view only, so both corners read it.
  foreach master $macro_masters {
    lappend libs $lib_dir/$master.lib
  }
  return $libs
}
set corners {slow fast}
set corner_tag {slow SS fast FF}

# CELLS
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
# Fill of each flavour, since SLVT cells sit on their own implant.
set fill_masters {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$flavour
  }
}
# Scan and clock-gate cells stay out of repair; the flops come in by the scan swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set hold_buffer BUFx2_ASAP7_75t_L

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set clock_wire_layer M5
set pin_layer_horizontal M4
set pin_layer_vertical M5
set rc_script $kit_dir/setRC.tcl
set rcx_rules $kit_dir/rcx_patterns.rules
set track_script $kit_dir/openRoad/make_tracks.tcl
