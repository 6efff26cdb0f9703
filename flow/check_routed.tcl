source [file join [file dirname [file normalize [info script]]] setup.tcl]
stage_settings pdn

set mode [env_or CHECK_MODE func]
set check_dir [file normalize [env_or CHECK_DIR $layout_dir/check_routed]]
set pending_file [env_or PENDING_FILE signoff/pending]
set sdc_shift [env_or SDC_SHIFT constraints/${top}_shift.sdc]
set check_case [env_or CHECK_CASE ""]
set spef $check_dir/final.spef
set drc_report $report_dir/route_drc.rpt
file mkdir $check_dir

# OPEN ITEMS
# A row of signoff/pending is 'NAME:CHECK[:ITEM]  reason', with * allowed in
# each part.
set pending {}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    regexp {^(\S+)\s*(.*)$} $line - key reason
    lappend pending $key $reason
  }
  close $channel
}

proc pending_reason {check item} {
  global pending top
  foreach {key reason} $pending {
    set parts [split $key :]
    lassign $parts name listed_check listed_item
    if {[llength $parts] > 3 || ![string match $name $top] || ![string match $listed_check $check]} {
      continue
    }
    if {[llength $parts] == 2 || [string match $listed_item $item]} {
      return [list $key $reason]
    }
  }
  return ""
}

# RESULTS
# Each session appends its items to one file, and marks its end.
file delete $check_dir/$mode.done
set results [open $check_dir/items.txt a]
proc item {status check item text {coverable 1}} {
  global results top
  set key $top:$check:$item
  if {$status eq "FAIL" && $coverable} {
    set listed [pending_reason $check $item]
    if {[llength $listed]} {
      set status OPEN
      append text " (signoff/pending [lindex $listed 0]: [lindex $listed 1])"
    }
  }
  set line [format "%-4s  %-36s  %s" $status $key $text]
  puts $line
  puts $results $line
  flush $results
}
# A step that stops with an error fails its item, and pending rows do not
# cover it.
proc broken {check item message} {
  item FAIL $check $item "could not run: $message" 0
}
# Runs a step with its messages kept, and gives whether it stopped, the
# error line and the messages.
proc captured {script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} message]
  set text [utl::teeStringEnd]
  set errors [regexp -all -inline -line {^\[ERROR[^\n]*} $text]
  if {$failed && [llength $errors]} {
    set message [lindex $errors end]
  }
  return [list $failed [lindex [split $message \n] 0] $text]
}
proc warnings_in {text} {
  return [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $text]
}

# SUMMARY
# The shift session judges the items of both, and the functional session's
# count only if it ran to its end.
proc finish {} {
  global results mode check_dir
  close $results
  close [open $check_dir/$mode.done w]
  if {$mode ne "shift"} {
    exit 0
  }
  file delete $check_dir/final.spef
  set channel [open $check_dir/items.txt]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set counts {PASS 0 FAIL 0 OPEN 0}
  foreach line $lines {
    set status [lindex [split $line " "] 0]
    if {[dict exists $counts $status]} {
      dict incr counts $status
    }
  }
  foreach session {func shift} {
    if {![file exists $check_dir/$session.done]} {
      puts "CHECK FAILED: the $session session did not finish, see [file join $check_dir $session.log]"
      exit 1
    }
  }
  set items [tcl::mathop::+ {*}[dict values $counts]]
  if {[dict get $counts FAIL]} {
    puts "CHECK FAILED: [dict get $counts FAIL] of $items items failed, [dict get $counts OPEN] open on signoff/pending, [dict get $counts PASS] passed"
    exit 1
  }
  puts "CHECK PASSED: [dict get $counts PASS] of $items items passed, [dict get $counts OPEN] open on signoff/pending"
  exit 0
}

# DESIGN AND CONSTRAINTS
# The SDC is read as the flow reads it after the tree. An object that matches
# nothing is only a warning, so every warning of the read fails the item.
lassign [captured {
  read_views
  read_db $layout_dir/$final_stage.odb
}] failed message
if {$failed} {
  broken design $mode $message
  finish
}
set block [ord::get_db_block]

if {$mode eq "shift"} {
  set sdc_func $sdc_shift
}
lassign [captured {
  read_constraints 1
  if {$check_case ne ""} {
    source $check_case
  }
}] failed message text
set sdc_name [file tail $sdc_func]
if {$failed} {
  item FAIL constrained $mode.sdc "$sdc_name stops: $message"
} elseif {[llength [warnings_in $text]]} {
  set found [warnings_in $text]
  item FAIL constrained $mode.sdc "$sdc_name: warnings [llength $found], first: [lindex $found 0]"
} else {
  item PASS constrained $mode.sdc "$sdc_name read with 0 warnings"
}

# PARASITICS
# Extracted once, in the functional session, as the final stage does.
lassign [captured {
  if {$mode eq "func"} {
    file delete $spef
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
  }
  read_spef $spef
}] failed message
if {$failed} {
  broken parasitics $mode $message
}

# CONSTRAINT GAPS
if {[catch {with_output_to_variable text {check_setup -verbose}} message]} {
  broken constrained $mode.setup [lindex [split $message \n] 0]
} else {
  set counts [regexp -all -inline -line {^Warning: There (?:are|is) ([0-9]+) ([^\n]*)} $text]
  set total 0
  set kinds {}
  foreach {- count kind} $counts {
    incr total $count
    lappend kinds "$count [string trimright $kind .]"
  }
  if {$total} {
    item FAIL constrained $mode.setup "check_setup: [join $kinds {, }]"
  } elseif {[string trim $text] ne ""} {
    item FAIL constrained $mode.setup "check_setup printed what is not understood: [lindex [split [string trim $text] \n] 0]"
  } else {
    item PASS constrained $mode.setup "check_setup finds no unconstrained endpoint, missing delay or unclocked register"
  }
}

if {$mode eq "func"} {
  # PLACEMENT
  lassign [captured {check_placement -verbose}] failed message text
  if {$failed} {
    set faults [regexp -all -inline -line {^\[WARNING DPL[^\n]*} $text]
    item FAIL placement legal "check_placement: $message [join $faults { }]"
  } elseif {[llength [warnings_in $text]]} {
    item FAIL placement legal "check_placement: [lindex [warnings_in $text] 0]"
  } else {
    item PASS placement legal "check_placement finds no fault in [llength [$block getInsts]] instances"
  }

  # MACROS
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "[$inst getName] is not placed"
    } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "[$inst getName] leaves the die"
    }
  }
  foreach one $macros {
    set a [$one getBBox]
    foreach other [lrange $macros [expr {[lsearch -exact $macros $one] + 1}] end] {
      set b [$other getBBox]
      if {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
        lappend faults "[$one getName] overlaps [$other getName]"
      }
    }
  }
  if {![llength $macros]} {
    item FAIL macros outline "no macro in the database"
  } elseif {[llength $faults]} {
    item FAIL macros outline "[llength $faults] faults of [llength $macros] macros, first: [lindex $faults 0]"
  } else {
    item PASS macros outline "[llength $macros] macros placed inside the die, none overlapping"
  }

  # SUPPLY
  # Every pin of a supply type must sit on its net, and each net's shapes
  # must be joined to its pins.
  foreach {net type} [list $supply_net POWER $ground_net GROUND] {
    set pins 0
    set strays {}
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne $type} {
          continue
        }
        incr pins
        set on [$iterm getNet]
        if {$on eq "NULL" || [$on getName] ne $net} {
          lappend strays "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    lassign [captured {check_power_grid -net $net}] failed message text
    if {$failed} {
      item FAIL grid $net "check_power_grid: $message"
    } elseif {[llength [warnings_in $text]]} {
      item FAIL grid $net "check_power_grid: [lindex [warnings_in $text] 0]"
    } elseif {[llength $strays]} {
      item FAIL grid $net "[llength $strays] of $pins $type pins off $net, first: [lindex $strays 0]"
    } elseif {$pins == 0} {
      item FAIL grid $net "no $type pin in the database"
    } else {
      item PASS grid $net "all $pins $type pins on $net, shapes joined"
    }
  }

  # SIGNAL WIRES
  set routed 0
  set open {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
    } else {
      incr routed
    }
  }
  if {[llength $open]} {
    item FAIL routing wires "[llength $open] of [expr {$routed + [llength $open]}] signal nets with two or more terminals have no wires, first: [lindex $open 0]"
  } elseif {$routed == 0} {
    item FAIL routing wires "no signal net in the database"
  } else {
    item PASS routing wires "all $routed signal nets with two or more terminals have wires"
  }

  # ROUTER VIOLATIONS
  # The route stage writes the detailed router's violations before it saves
  # 5_route.odb, so a report from another run is refused. Each violation is a
  # type line followed by its sources and box.
  set stages [list $layout_dir/4_cts.odb $layout_dir/5_route.odb]
  if {![file exists $drc_report]} {
    broken routing drc "no router report $drc_report"
  } elseif {![file exists [lindex $stages 0]] || ![file exists [lindex $stages 1]]} {
    broken routing drc "[join $stages { or }] is missing, so the report's run is unknown"
  } elseif {[file mtime $drc_report] < [file mtime [lindex $stages 0]]
            || [file mtime $drc_report] > [file mtime [lindex $stages 1]]} {
    broken routing drc "[file tail $drc_report] is not from the run that wrote 5_route.odb"
  } else {
    set channel [open $drc_report]
    set violations 0
    set unknown {}
    foreach line [split [read $channel] \n] {
      if {[regexp {^violation type:} $line]} {
        incr violations
      } elseif {[string trim $line] ne "" && ![regexp {^\s+(srcs:|bbox = )} $line]} {
        lappend unknown $line
      }
    }
    close $channel
    if {[llength $unknown]} {
      broken routing drc "[file tail $drc_report] not understood at: [lindex $unknown 0]"
    } elseif {$violations} {
      item FAIL routing drc "$violations router violations in [file tail $drc_report]"
    } else {
      item PASS routing drc "0 router violations in [file tail $drc_report]"
    }
  }
}

# SLACK
# Worst slack of every path group, setup and hold, at each corner.
foreach corner $corners {
  foreach {side delay} {setup max hold min} {
    if {[catch {with_output_to_variable text \
          {report_checks -path_delay $delay -scenes $corner -format slack_only -digits 2}} message]} {
      broken slack $mode.$corner.$side [lindex [split $message \n] 0]
      continue
    }
    set worst ""
    foreach {- group slack} [regexp -all -inline -line {^(\S.*?)\s+(-?[0-9]+\.[0-9]+)$} $text] {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_group $group
      }
    }
    if {$worst eq ""} {
      item FAIL slack $mode.$corner.$side "no $side path found at $corner"
      continue
    }
    set figure [format "%s %s at %s: %+.2f ps (group %s)" $mode $side $corner $worst $worst_group]
    item [expr {$worst < 0 ? "FAIL" : "PASS"}] slack $mode.$corner.$side $figure
  }
}
finish
