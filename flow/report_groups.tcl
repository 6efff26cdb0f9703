source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Failing endpoints, total negative slack and the worst path of each group of paths, at one stage.
# GROUPS_STAGE names the database; placement is timed on estimated wires with ideal clocks, later
# stages on their extracted wires with the clock tree.
set stage [env_or GROUPS_STAGE 3_place]
set report [file normalize [env_or GROUPS_REPORT $report_dir/groups_$stage.rpt]]

if {$stage eq "3_place"} {
  load_stage $layout_dir/3_place.odb 0
  source $rc_script
  estimate_parasitics -placement
} else {
  load_stage $layout_dir/$stage.odb 1
  read_spef $layout_dir/$stage.spef
}

# GROUPS
# Ports first, by the side of the path that leaves or enters the block, then the register or macro
# pin at the end of the path, by the unit that holds it. The first pattern that matches names the group.
set groups {
  output_ports       {port_end}
  input_ports        {port_start}
  pick_to_stage2     {tracker.stage2_line*}
  tracker_check      {tracker.checked*}
  tracker_other      {tracker.*}
  issue_credit_gate  {issue.*}
  lookup_crossbar    {lookup.*}
  descriptor_banks   {desc_table.*}
  trigger_banks      {trigger*}
  burst_queue        {burst_queue.*}
  register_port      {regport.* reg_reset_sync.* core_reset_sync.*}
  other              {*}
}

proc path_group {start end} {
  global groups
  foreach {name patterns} $groups {
    foreach pattern $patterns {
      if {$pattern eq "port_end"} {
        if {[string first / $end] < 0} { return $name }
      } elseif {$pattern eq "port_start"} {
        if {[string first / $start] < 0} { return $name }
      } elseif {[string match $pattern $end]} {
        return $name
      }
    }
  }
}

# The worst path of every endpoint. Endpoints below zero count as failing; the worst path of a group
# is given even when it passes.
proc group_paths {delay corner} {
  set table [dict create]
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 200000 \
    -endpoint_path_count 1 -slack_max 1e6]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set group [path_group $start $end]
    if {![dict exists $table $group]} {
      dict set table $group [list 0 0.0 $slack $start $end]
    }
    lassign [dict get $table $group] count total worst worst_start worst_end
    if {$slack < 0} {
      incr count
      set total [expr {$total + $slack}]
    }
    if {$slack < $worst} {
      set worst $slack
      set worst_start $start
      set worst_end $end
    }
    dict set table $group [list $count $total $worst $worst_start $worst_end]
  }
  return $table
}

proc write_table {stream title table} {
  global groups
  puts $stream $title
  puts $stream [format "%-18s %9s %11s %9s  %s" group endpoints "tns (ps)" "wns (ps)" "worst path"]
  foreach {name patterns} $groups {
    if {![dict exists $table $name]} {
      puts $stream [format "%-18s %9s %11s %9s" $name - - -]
      continue
    }
    lassign [dict get $table $name] count total worst start end
    puts $stream [format "%-18s %9d %11.1f %9.1f  %s -> %s" $name $count $total $worst $start $end]
  }
  puts $stream ""
}

set stream [open $report w]
puts $stream "stage $stage, functional SDC [file tail $sdc_func]"
puts $stream [format "worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]
puts $stream ""
write_table $stream "SETUP AT SS" [group_paths max slow]
write_table $stream "HOLD AT FF" [group_paths min fast]
close $stream
puts "groups: $report"
