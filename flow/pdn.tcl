source [file join [file dirname [file normalize [info script]]] setup.tcl]
stage_settings pdn

load_stage $layout_dir/1_floorplan.odb 0
set block [ord::get_db_block]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# Rows under a placement blockage go, with their end caps.
set tap [[ord::get_db] findMaster $tap_master]
set cleared {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax]
        && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      lappend cleared [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbRow_destroy $row
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap} {
    continue
  }
  set box [$inst getBBox]
  foreach area $cleared {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "pdn: [llength $cleared] rows removed under placement blockages"

# Rows that stayed without a tap (pin channels beside the macros) get one at
# their west end, so that every cell there sits within reach of a tap.
set tapped [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    dict set tapped [lindex [$inst getLocation] 1]:[lindex [$inst getLocation] 0] 1
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  dict for {key -} $tapped {
    lassign [split $key :] y x
    if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
      set has_tap 1
      break
    }
  }
  if {!$has_tap} {
    set inst [odb::dbInst_create $block $tap channel_tap_$added]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    incr added
  }
}
puts "pdn: $added taps added in rows that had none"

# SUPPLY NETS
add_global_connection -net $supply_net -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer width pitch offset} $straps {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
set lower M5
foreach {layer - - -} [lrange $straps 4 end] {
  if {[dict exists $cut_pitch $lower]} {
    add_pdn_connect -grid core -layers [list $lower $layer] -cut_pitch [dict get $cut_pitch $lower]
  } else {
    add_pdn_connect -grid core -layers [list $lower $layer]
  }
  set lower $layer
}

# MACRO GRID
# The core's M5 straps run over the macros, whose supply pins are M4 rails.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net $supply_net
check_power_grid -net $ground_net

save_stage 2_pdn
