# Timing of one mode and corner, flat or of one level

set mode $::env(MODE)
source scripts/timing_session.tcl

# Write the top's tester reference registers and stop, for the flat session
if {[info exists ::env(REFERENCE_FILE)]} {
  set handle [open $::env(REFERENCE_FILE) w]
  foreach clock $::env(REFERENCE_CLOCKS) {
    if {[get_clocks -quiet $clock] eq ""} {
      continue
    }
    set words [at_mean_arrival $clock]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
      fail "no reference register for $clock"
    }
    set pin [get_full_name [lindex $words [expr {$index + 1}]]]
    puts $handle "$clock $pin"
    say "tester reference of $clock: $pin"
  }
  close $handle
  exit 0
}
set results [open $out/results.txt w]
puts $results "# Written by scripts/flat_timing.tcl: $top, $mode, $corner, $clocks clocks"

proc figure {name value} {
  puts $::results "$name $value"
  flush $::results
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Return the unit of a pin, a partition copy or the top
proc unit_of {name} {
  foreach instance $::instances {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

# Report the worst slack, total negative slack and failing endpoints. With
# no constrained path the slack stays infinite.
say "timing $mode at $corner"
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-3} {
    fail "no $check path is constrained in $mode"
  }
  set failing [sta::endpoint_violation_count $side]
  figure ${check}_ws_ps [ps $worst]
  figure ${check}_tns_ps [ps [sta::total_negative_slack_cmd $side]]
  figure ${check}_failing $failing
  say [format "%s worst slack %s ps, total %s ps, %d endpoints failing" \
    $check [ps $worst] [ps [sta::total_negative_slack_cmd $side]] $failing]

  # Worst endpoint of each capturing clock
  set by_clock {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    set slack [get_property $path slack]
    if {![dict exists $by_clock $name] || $slack < [dict get $by_clock $name]} {
      dict set by_clock $name $slack
    }
  }
  foreach name [lsort [dict keys $by_clock]] {
    figure ${check}_ws_ps/$name [format %.1f [dict get $by_clock $name]]
  }
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/${check}_paths.txt

  # Every failing endpoint with its startpoint and the clock pins of both ends
  set handle [open $out/${check}_failing.txt w]
  puts $handle "# Written by scripts/flat_timing.tcl: $top, $mode, $corner, failing $check endpoints, worst path each"
  puts $handle [format "%10s  %-40s %s" slack_ps "startpoint" endpoint]
  if {$failing > 0} {
    foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count $failing \
                    -endpoint_path_count 1 -sort_by_slack] {
      puts $handle [format "%10.1f  %-40s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  close $handle
}

# Find the paths through the partition pins by the cell pins just inside.
# OpenSTA 3.1 crashed on the next report after one through hierarchical pins.
if {[llength $instances]} {
  set boundary {}
  foreach instance $instances {
    foreach outer [get_pins $instance/*] {
      set port [string range [get_full_name $outer] [string length $instance/] end]
      if {$port in $clock_pins} {
        continue
      }
      set direction [get_property $outer direction]
      set net [get_nets -quiet [get_full_name $outer]]
      if {$net eq ""} {
        fail "$instance has no net inside for its pin $port"
      }
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin is_hierarchical]} {
          continue
        }
        if {($direction eq "input" && [get_property $pin direction] eq "input") ||
            ($direction eq "output" && [get_property $pin direction] eq "output")} {
          lappend boundary $pin
        }
      }
    }
  }
  say "tracing paths through [llength $boundary] cell pins at the partition pins"
  set handle [open $out/boundary.txt w]
  puts $handle "# Written by scripts/flat_timing.tcl: $top, $mode, $corner, $clocks clocks"
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 50 \
      -endpoint_path_count 1 -sort_by_slack]
    set crossing {}
    foreach path $paths {
      set units {}
      foreach pin [[$path path] pins] {
        set unit [unit_of [get_full_name $pin]]
        if {$unit ni $units} {
          lappend units $unit
        }
      }
      if {[llength $units] > 1} {
        set start [unit_of [get_full_name [get_property $path startpoint]]]
        set end [unit_of [get_full_name [get_property $path endpoint]]]
        lappend crossing [list [get_property $path slack] $path "$start>$end"]
      }
    }
    set crossing [lsort -real -index 0 $crossing]
    if {![llength $crossing]} {
      fail "no $check path crosses a partition pin"
    }
    figure boundary_${check}_ws_ps [format %.1f [lindex $crossing 0 0]]
    figure boundary_${check}_paths [llength $crossing]
    say [format "boundary %s worst slack %.1f ps over %d paths, %s" $check [lindex $crossing 0 0] [llength $crossing] \
      "[get_full_name [get_property [lindex $crossing 0 1] startpoint]] -> [get_full_name [get_property [lindex $crossing 0 1] endpoint]]"]
    puts $handle "Worst $check paths through the partition pins, one per endpoint"
    puts $handle [format "%10s  %-16s %-16s  %-26s %s" slack_ps launch capture units "startpoint -> endpoint"]
    foreach entry [lrange $crossing 0 19] {
      lassign $entry slack path units
      set launch [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      puts $handle [format "%10.1f  %-16s %-16s  %-26s %s -> %s" $slack \
        [expr {$launch eq "NULL" ? "-" : [get_name $launch]}] [expr {$capture eq "NULL" ? "-" : [get_name $capture]}] \
        $units [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    puts $handle ""
  }
  close $handle
}

figure complete yes
close $results
say "wrote $out/results.txt"
