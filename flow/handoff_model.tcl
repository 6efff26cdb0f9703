source [file join [file dirname [file normalize [info script]]] setup.tcl]

set corner [env_or HANDOFF_CORNER slow]
set handoff_dir [file normalize [env_or HANDOFF_DIR build/handoff]]
set model_sdc [env_or HANDOFF_MODEL_SDC $handoff_dir/work/${top}_func.model.sdc]
set tag [dict get {slow SS typical TT fast FF} $corner]
file mkdir $handoff_dir/work

# ONE CORNER
# With several corners in one session the fast view took the slow clock-to-output.
set corners [list $corner]
set corner_tag [list $corner $tag]
read_views
read_db $layout_dir/$final_stage.odb
# The model is timed on the hand-off SPEF, so that it agrees with the parasitics handed off.
read_spef $handoff_dir/work/$top.spef
read_sdc $model_sdc

# MODEL
set raw $handoff_dir/work/${top}_$tag.raw.lib
write_timing_model -library_name ${top}_$tag -cell_name $top $raw

# PORT TIMING
# Setup and hold are the latest and earliest arrival at the port that the block accepts, counted
# from the capturing edge at the clock port. Clock to output is the arrival at the output from
# the launching edge. Ends under set_max_delay are listed but carry no clock relation.
proc macro_on_path {path_end} {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [get_property [get_cells -of_objects $pin] is_macro]} {
      return 1
    }
  }
  return 0
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set macro_ports {}
set channel [open $handoff_dir/work/port_timing_$tag.tsv w]
puts $channel "port\tcheck\tclock\tvalue_ps\tuncertainty_ps\tkind\tthrough_macro"
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach side {max min} check {setup hold} {
    set worst ""
    foreach path_end [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {$worst eq "" || [$path_end slack] < [$worst slack]} {
        set worst $path_end
      }
    }
    if {$worst eq ""} {
      puts $channel "$name\t$check\t-\t-\t-\tunconstrained\t0"
      continue
    }
    set first [lindex [get_property $worst points] 0]
    set port_arrival [get_property $first arrival]
    set slack [get_property $worst slack]
    set clock [get_name [$worst target_clk]]
    set edge [expr {[$worst target_clk_time] * 1e12}]
    # The uncertainty is what the required time holds beyond clock arrival, check and CRPR.
    set clock_arrival [$worst target_clk_arrival]
    set margin [$worst margin]
    set crpr [$worst check_crpr]
    set required [$worst data_required_time]
    if {$check eq "setup"} {
      set uncertainty [expr {($clock_arrival - $margin + $crpr - $required) * 1e12}]
    } else {
      set uncertainty [expr {($required - $clock_arrival - $margin + $crpr) * 1e12}]
    }
    set kind [expr {[$worst is_path_delay] ? "path_delay" : "clock"}]
    if {$check eq "setup"} {
      set value [expr {$edge - ($port_arrival + $slack)}]
    } else {
      set value [expr {$port_arrival - $slack - $edge}]
    }
    set through [macro_on_path $worst]
    if {$through} {
      dict set macro_ports $name 1
    }
    puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%d" $name $check $clock $value $uncertainty $kind $through]
  }
}
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  foreach side {max min} check {clock_to_output_max clock_to_output_min} {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      puts $channel "$name\t$check\t-\t-\t-\tunconstrained\t0"
      continue
    }
    set path_end [lindex $ends 0]
    # Both clocks rise at time 0.
    set arrival [expr {[$path_end data_arrival_time] * 1e12}]
    set clock [get_name [get_property $path_end startpoint_clock]]
    set through [macro_on_path $path_end]
    if {$through} {
      dict set macro_ports $name 1
    }
    puts $channel [format "%s\t%s\t%s\t%.3f\t0\tclock\t%d" $name $check $clock $arrival $through]
  }
}
close $channel

# DOCUMENTATION
# The SRAMs have a typical view only, so every arc through them is an estimate.
set note "Timing model of $top at $tag, written from the routed database with its extracted\
  parasitics and the functional constraints without driving cells. The SRAM macros\
  (fakeram_256x64, fakeram7_128x64) have a typical Liberty view only, which the model uses at\
  every corner with the sign-off derate of 10%, so the figures of paths through them are\
  estimates. Ports whose worst path runs through a macro: [expr {[dict size $macro_ports] ? [join [lsort -dictionary [dict keys $macro_ports]] {, }] : {none}}]."
set channel [open $raw]
set text [read $channel]
close $channel
if {![regsub {comment : "[^"]*";} $text "comment : \"$note\";" text]} {
  error "handoff_model: no comment attribute in $raw"
}
# The cell's area is the die's, the footprint that the chip sets aside, and not the sum of its cells.
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / $units / $units}]]
if {![regsub {(cell \("?[^)"]*"?\) \{\s*area : )[0-9.]+;} $text "\\1$die_area;" text]} {
  error "handoff_model: no cell area in $raw"
}
set channel [open $handoff_dir/${top}_$tag.lib w]
puts -nonewline $channel $text
close $channel
