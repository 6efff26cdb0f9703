source [file join [file dirname [file normalize [info script]]] setup.tcl]
stage_settings floorplan
source $flow_dir/scan.tcl

read_kit_lefs
read_views
read_verilog $netlist
link_design $top
set block [ord::get_db_block]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# NETLIST AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    if {[lsearch -exact $macro_masters [$master getName]] < 0} {
      error "floorplan: macro [$inst getName] is [$master getName], which is not in the macro list"
    }
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The height is held to whole steps of rows and M4 tracks, plus a half step:
# the north row is flipped, so its pins sit 24 nm off the grid of the south
# row's pins unless the row edges are that much out of step. Of the widths
# for each height, the one is taken whose die ratio and utilization stray
# least from their targets.
set core_target [expr {($cell_area + $macro_area) / $start_utilization}]
set ratio [expr {$aspect_width / $aspect_height}]
set best ""
set steps [expr {int((sqrt($core_target / $ratio) - $outline_offset_y) / $outline_step_y)}]
foreach height_steps [list [expr {$steps - 1}] $steps [expr {$steps + 1}] [expr {$steps + 2}]] {
  set height [expr {$height_steps * $outline_step_y + $outline_offset_y}]
  set middle [snap [expr {$core_target / $height}] $outline_step_x]
  for {set step -20} {$step <= 20} {incr step} {
    set width [expr {$middle + $step * $outline_step_x}]
    set ratio_miss [expr {($width + 2 * $core_margin) / ($height + 2 * $core_margin) / $ratio - 1.0}]
    set area_miss [expr {$width * $height / $core_target - 1.0}]
    set miss [expr {max(abs($ratio_miss), abs($area_miss))}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $width $height]
    }
  }
}
lassign $best - core_width core_height
if {[llength $frozen_core]} {
  lassign $frozen_core core_width core_height
}
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $track_script

# MACROS BY QUERY
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern, one expected"
  }
  return [lindex $found 0]
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set macro_width [um [[[find_macro [format $trigger_pattern 0 0]] getMaster] getWidth]]
set trigger_height [um [[[find_macro [format $trigger_pattern 0 0]] getMaster] getHeight]]
set descriptor_height [um [[[find_macro [format $descriptor_pattern 0 0]] getMaster] getHeight]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set upright_offset [snap [expr {$macro_width + $pin_channel}] $site_width]
set pair_width [snap_up [expr {$upright_offset + $macro_width + $pair_gap}] $site_width]

# A pair is the mirrored macro, the pin channel and the upright macro. Pairs
# stand back to back, a gap apart that clears the spacing of the macros' M4
# obstructions.
proc put_pair {west_macro east_macro x y orient} {
  global upright_offset
  put_macro $west_macro $x $y [dict get $orient mirrored]
  put_macro $east_macro [expr {$x + $upright_offset}] $y [dict get $orient upright]
}

set trigger_columns 4
set descriptor_columns 2
set group_gap [expr {$core_width - ($trigger_columns + $descriptor_columns) * $pair_width}]
if {$group_gap < 0} {
  error "floorplan: the macro rows need [format %.2f [expr {$core_width - $group_gap}]] um, the core is [format %.2f $core_width] um wide"
}
if {$trigger_columns * $pair_width > 2.0 * $core_width / 3.0} {
  error "floorplan: trigger banks reach past the west two thirds of the core"
}
set descriptor_west [expr {$core_ux - $descriptor_columns * $pair_width + [snap_up $pair_gap $site_width]}]
if {$descriptor_west < $core_lx + 2.0 * $core_width / 3.0 - $site_width} {
  error "floorplan: descriptor banks reach past the east third of the core"
}

set north_y [expr {$core_uy - $trigger_height}]
for {set column 0} {$column < $trigger_columns} {incr column} {
  set x [expr {$core_lx + $column * $pair_width}]
  set north_bank $column
  set south_bank [expr {$column + $trigger_columns}]
  put_pair [find_macro [format $trigger_pattern $north_bank 0]] \
           [find_macro [format $trigger_pattern $north_bank 1]] $x $north_y $north_orient
  put_pair [find_macro [format $trigger_pattern $south_bank 0]] \
           [find_macro [format $trigger_pattern $south_bank 1]] $x $core_ly $south_orient
}

# Descriptor banks stack two high; bank 0 (4 in the south) sits at the core
# edge. The gap between the levels keeps the wires to the pins at a macro's
# inner end clear of the other macro's M4 obstruction.
for {set column 0} {$column < $descriptor_columns} {incr column} {
  set x [expr {$descriptor_west + $column * $pair_width}]
  for {set level 0} {$level < 2} {incr level} {
    set north_bank [expr {2 * $column + $level}]
    set south_bank [expr {$north_bank + 4}]
    set north_y [expr {$core_uy - ($level + 1) * $descriptor_height - $level * $stack_gap}]
    set south_y [expr {$core_ly + $level * ($descriptor_height + $stack_gap)}]
    put_pair [find_macro [format $descriptor_pattern $north_bank 0]] \
             [find_macro [format $descriptor_pattern $north_bank 1]] $x $north_y $north_orient
    put_pair [find_macro [format $descriptor_pattern $south_bank 0]] \
             [find_macro [format $descriptor_pattern $south_bank 1]] $x $south_y $south_orient
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "floorplan: macro [$inst getName] ([[$inst getMaster] getName]) matches no bank"
  }
}

# KEEP-OUTS
# Rows shorter than the tap reach beside a macro get no taps, so a narrow gap
# between the trigger and descriptor groups is blocked over the height of the
# trigger macros.
set band_south 0.0
set band_north $core_uy
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    $inst setHalo [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo]
    if {[um [expr {[$box yMin] + [$box yMax]}]] < $core_ly + $core_uy} {
      set band_south [expr {max($band_south, [um [$box yMax]])}]
    } else {
      set band_north [expr {min($band_north, [um [$box yMin]])}]
    }
  }
}
set trigger_east [expr {$core_lx + $trigger_columns * $pair_width - [snap_up $pair_gap $site_width]}]
if {$descriptor_west - $trigger_east > 0 && $descriptor_west - $trigger_east < $least_tapped_row} {
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set reach [snap_up [expr {$trigger_height + $macro_halo}] $row_height]
  create_blockage -region [list $trigger_east $core_ly $descriptor_west [expr {$core_ly + $reach}]]
  create_blockage -region [list $trigger_east [expr {$core_uy - $reach}] $descriptor_west $core_uy]
}

# PINS
# Each interface takes its share of the usable edge; its ports are spread
# evenly, buses in bit order.
proc bus_ports {item} {
  if {[regexp {^(.*):([0-9]+)-([0-9]+)$} $item - name first last]} {
    set ports {}
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend ports "$name\[$bit\]"
    }
    return $ports
  }
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $item} {
      return [list $name]
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $name - bus bit] && $bus eq $item} {
      lappend ports [list $bit $name]
    }
  }
  if {![llength $ports]} {
    error "floorplan: no port matches $item"
  }
  return [lmap entry [lsort -integer -index 0 $ports] {lindex $entry 1}]
}

proc interface_ports {items} {
  set ports {}
  foreach item $items {
    if {[llength $item] > 1} {
      # Buses listed together alternate bit by bit.
      set lists [lmap part $item {bus_ports $part}]
      for {set i 0} {$i < [llength [lindex $lists 0]]} {incr i} {
        foreach list $lists {
          lappend ports [lindex $list $i]
        }
      }
    } else {
      lappend ports {*}[bus_ports $item]
    }
  }
  return $ports
}

set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
set placed_pins {}
foreach {interface edge items span} $pin_plan {
  set ports [interface_ports $items]
  if {$edge in {west east}} {
    set low [expr {$band_south + $pin_edge_clearance}]
    set high [expr {$band_north - $pin_edge_clearance}]
    set layer $pin_layer_horizontal
  } else {
    set low [expr {$core_lx + $pin_edge_clearance}]
    set high [expr {$core_ux - $pin_edge_clearance}]
    set layer $pin_layer_vertical
  }
  lassign $span from to
  set start [expr {$low + $from * ($high - $low)}]
  set step [expr {($to - $from) * ($high - $low) / [llength $ports]}]
  set index 0
  foreach port $ports {
    if {[lsearch -exact $placed_pins $port] >= 0} {
      error "floorplan: port $port is in two interfaces"
    }
    set along [expr {$start + ($index + 0.5) * $step}]
    switch $edge {
      west  {set location [list 0 $along]}
      east  {set location [list $die_ux $along]}
      south {set location [list $along 0]}
      north {set location [list $along $die_uy]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    lappend placed_pins $port
    incr index
  }
  puts "floorplan: $interface, [llength $ports] pins on the $edge edge ($layer)"
}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_pins [$bterm getName]] < 0} {
    error "floorplan: port [$bterm getName] is in no interface"
  }
}

# SCAN FLOPS
scan_swap_flops

# TRACKER AND ISSUE REGION
# Other cells stay out of a region, so it is sized for its members (scan
# flops included) at the density of the rest of the design, and reaches from
# the east core edge over the band between the macro rows.
# Synthesis keeps the names of registers only, so the region takes the
# tracker and issue registers by name and the logic that feeds them alone.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL"}]
}

proc mark_fanin {iterms tag marks_name} {
  upvar $marks_name marks
  set queue $iterms
  while {[llength $queue]} {
    set iterm [lindex $queue end]
    set queue [lreplace $queue end end]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst] || [dict exists $marks $inst $tag]} {
      continue
    }
    dict set marks $inst $tag 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend queue $input
      }
    }
  }
}

set registers {}
set inside {}
set outside {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set inputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
  set member 0
  foreach pattern $region_instances {
    if {[string match $pattern [$inst getName]]} {
      set member 1
      break
    }
  }
  if {$member} {
    lappend registers $inst
    lappend inside {*}$inputs
  } else {
    lappend outside {*}$inputs
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getIoType] eq "OUTPUT"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend outside {*}[lsearch -all -inline -not [lmap iterm [[$driver getInst] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
      if {![is_register [$driver getInst]]} {
        dict set marks [$driver getInst] outside 1
      }
    }
  }
}
if {![llength $registers]} {
  error "floorplan: no register matches $region_instances"
}
set marks [dict create]
mark_fanin $inside inside marks
mark_fanin $outside outside marks

set members $registers
dict for {inst tags} $marks {
  if {[dict exists $tags inside] && ![dict exists $tags outside]} {
    lappend members $inst
  }
}
set member_area 0.0
foreach inst $members {
  set master [$inst getMaster]
  set member_area [expr {$member_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set cell_area_now 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area_now [expr {$cell_area_now + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set free_area [expr {$core_width * $core_height}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set free_area [expr {$free_area - ([um [$box dx]] + 2 * $macro_halo) * ([um [$box dy]] + $macro_halo)}]
  }
}
set design_density [expr {$cell_area_now / $free_area}]
set region_south [expr {$band_south + $macro_halo}]
set region_north [expr {$band_north - $macro_halo}]
set region_width [expr {$member_area / ($region_fill * $design_density * ($region_north - $region_south))}]
set region_west [snap_up [expr {$core_ux - $region_width}] $site_width]
set region [odb::dbRegion_create $block $region_name]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu $region_west] [dbu $region_south] [dbu $core_ux] [dbu $region_north]
foreach inst $members {
  $region addInst $inst
}


# REPORT
set report [open $report_dir/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, aspect %.4f" $die_ux $die_uy [expr {$die_ux / $die_uy}]]
puts $report [format "core %.3f x %.3f um, %.1f um2, aspect %.4f" $core_width $core_height \
  [expr {$core_width * $core_height}] [expr {$core_width / $core_height}]]
puts $report [format "cells %.1f um2, macros %.1f um2, utilization %.2f %%" $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "band between the macro rows %.3f to %.3f um" $band_south $band_north]
puts $report [format "region %s from x = %.3f um, %d registers and %d logic cells, %.1f um2 at density %.3f" \
  $region_name $region_west [llength $registers] [expr {[llength $members] - [llength $registers]}] $member_area $design_density]
close $report
puts [read [open $report_dir/floorplan.rpt]]

save_stage 1_floorplan
