source [file join [file dirname [file normalize [info script]]] settings kit.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# REGION OF THE ECO
# The picture frames the ECO's cells, which are selected, with a margin around them.
set block [ord::get_db_block]
set boxes {}
foreach pattern $::env(PICTURE_CELLS) {
  select -type Inst -name $pattern -highlight 0
}
foreach inst [$block getInsts] {
  foreach pattern $::env(PICTURE_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      lappend boxes [$inst getBBox]
      break
    }
  }
}
if {![llength $boxes]} {
  error "picture: no cell matches $::env(PICTURE_CELLS)"
}
set margin [ord::microns_to_dbu 10]
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  {ord::dbu_to_microns $value}]
puts "picture: [llength $boxes] cells in $area"

# CELLS ALONE
# Wires are left out, so that the selected cells stand out and the picture stays small.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set width [expr {[lindex $area 2] - [lindex $area 0]}]
save_image -area $area -resolution [expr {$width / 700.0}] $::env(PICTURE_PNG)
