# Placed figures

# Write area, utilization, flavour share and timing of the placed design
proc report_placed {stage out} {
  set block [ord::get_db_block]
  set handle [open $out/reports/${stage}_summary.txt w]

  # Count cells, taps and macros
  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set flavours {L 0 R 0 SL 0}
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    set name [$master getName]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* $name]} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr flavours $flavour
      }
      if {[string match SDFH* $name]} {
        incr flops
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
  puts $handle [format "cells %d (scan flops %d)" $cells $flops]
  puts $handle [format "cell_area_um2 %.1f" $cell_area]
  puts $handle [format "tap_area_um2 %.1f" $tap_area]
  puts $handle [format "macro_area_um2 %.1f" $macro_area]
  puts $handle [format "core_um %.3f x %.3f" [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}]]
  puts $handle [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  dict for {flavour count} $flavours {
    puts $handle [format "cells_%sVT %d (%.1f%%)" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
  }

  # Slack at the slow corner
  puts $handle [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $handle [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_delay max -scenes SS -path_group $name -group_path_count 1]
    if {[llength $paths]} {
      puts $handle [format "setup_wns_%s_ps %.1f" $name [get_property [lindex $paths 0] slack]]
    }
  }
  close $handle

  # Worst endpoint of each unit, with its startpoint
  set units {}
  foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set unit [unit_of $end]
    if {![dict exists $units $unit]} {
      dict set units $unit [list $slack 0 $start $end]
    }
    if {$slack < 0} {
      dict set units $unit [lreplace [dict get $units $unit] 1 1 [expr {[lindex [dict get $units $unit] 1] + 1}]]
    }
  }
  set handle [open $out/reports/${stage}_units.txt w]
  puts $handle [format "%-28s %10s %9s  %s" unit slack_ps failing "worst path"]
  foreach {unit values} [lsort -stride 2 -real -index {1 0} $units] {
    lassign $values slack failing start end
    puts $handle [format "%-28s %10.1f %9d  %s -> %s" $unit $slack $failing $start $end]
  }
  close $handle
  report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/reports/${stage}_paths.txt
}

# The unit of a pin: its instance's first two levels of hierarchy, or ports
proc unit_of {pin} {
  if {[string first / $pin] < 0} {
    return "(ports)"
  }
  set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set parts [split $instance .]
  if {[llength $parts] < 2} {
    return "(top)"
  }
  return [join [lrange $parts 0 [expr {min(2, [llength $parts] - 1) - 1}]] .]
}
