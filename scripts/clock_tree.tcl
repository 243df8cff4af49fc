# Clock insertion delay and skew

source scripts/timing_session.tcl
set results [open $out/results.txt w]
puts $results "# Written by scripts/clock_tree.tcl: $top, $corner, $clocks clocks"

# Limits in ps
set insertion_limit 600
set block_skew_limit 100
set partition_skew_limit 80
set pin_limit 380
set inside_limit 180
set budget_pins [expr {[info exists ::env(BUDGET_PINS)] ? $::env(BUDGET_PINS) : {clk_fab}}]

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Measure the trees as built, without the OCV derates of timing
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# A generated clock joins the domain of the clock at the inputs of the cell
# that drives it, so that clk_tx_queue joins its clk_tx
set domains {}
proc domain_of {name path} {
  if {[dict exists $::domains $name]} {
    return [dict get $::domains $name]
  }
  set domain $name
  if {[[sta::find_clock $name] is_generated]} {
    set root [get_cells -quiet -of_objects [lindex [$path pins] end]]
    foreach input [get_pins -quiet -of_objects $root -filter "direction==input"] {
      foreach master [get_property $input clocks] {
        set domain [get_name $master]
      }
    }
  }
  dict set ::domains $name $domain
  return $domain
}

# Latest arrival of each clock's rising edge at a pin, as {clock latency_ps domain}
proc arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \^max (\S+) ([\^v]) \(clock (prop|ideal)\)} [$path tag] -> name mark]} {
      continue
    }
    set clock [sta::find_clock $name]
    set latency [ps [expr {[$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]]
    if {![dict exists $found $name] || $latency > [lindex [dict get $found $name] 1]} {
      dict set found $name [list $name $latency [domain_of $name $path]]
    }
  }
  $paths finish
  return [dict values $found]
}

# Judge the partition alone as one copy, from its own pins
set copies $instances
if {![llength $instances] && [info exists ::env(PARTITION)] && $top eq $::env(PARTITION)} {
  set copies [list ""]
  set clock_pins [expr {[info exists ::env(PARTITION_CLOCKS)] ? $::env(PARTITION_CLOCKS) : {clk_fab clk_tx clk_rx}}]
}

proc unit_of {name} {
  foreach instance $::copies {
    if {$instance eq "" || [string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

proc copy_name {instance} {
  return [expr {$instance eq "" ? $::top : $instance}]
}

# Collect the sinks: register, latch and macro clock pins. OpenSTA counts
# no clock gate among the registers.
sta::worst_slack_cmd max
set sinks {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set found [arrivals $pin]
  if {![llength $found]} {
    lappend unclocked $name
  }
  foreach entry $found {
    lassign $entry clock latency domain
    dict lappend sinks $domain [list $latency $name [unit_of $name]]
  }
}
say "measured [dict size $sinks] domains"

# Statistics of a list of {latency name unit}: min, max, mean, skew, earliest and latest sink
proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  set sum 0.0
  foreach entry $sorted {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list [lindex $low 0] [lindex $high 0] [expr {$sum / [llength $sorted]}] \
    [expr {[lindex $high 0] - [lindex $low 0]}] [lindex $low 1] [lindex $high 1]]
}

# A sink that no clock reaches can't be measured
set violations [expr {[llength $unclocked] > 0}]
if {$violations} {
  say "FAIL [llength $unclocked] sinks without a clock, such as [join [lrange $unclocked 0 2] {, }]"
  puts $results "violation sinks_without_clock [llength $unclocked] 0"
}

proc judge {what value limit} {
  if {$value > $limit} {
    incr ::violations
    say [format "FAIL %s %.1f ps, over %d ps" $what $value $limit]
    puts $::results [format "violation %s %.1f %d" [string map {" " _} $what] $value $limit]
  }
}

# Take the arrival at each copy's clock pins at the cells right inside
set pin_arrival {}
foreach instance $copies {
  foreach pin $clock_pins {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet [string trimleft $instance/$pin /]] -filter "direction==input"] {
      foreach entry [arrivals $load] {
        lassign $entry clock latency domain
        if {![dict exists $pin_arrival $instance $pin] || $latency > [lindex [dict get $pin_arrival $instance $pin] 0]} {
          dict set pin_arrival $instance $pin [list $latency $domain [get_full_name $load]]
        }
      }
    }
    if {![dict exists $pin_arrival $instance $pin]} {
      incr violations
      say "FAIL no clock reaches [string trimleft $instance/$pin /]"
    }
  }
}

# Report each domain over the block, then inside each copy
set handle [open $out/clock_tree.txt w]
puts $handle "# Written by scripts/clock_tree.tcl: $top, $corner, $clocks clocks, without derates, in ps"
puts $handle ""
puts $handle [format "%-10s %-16s %7s %8s %8s %8s %8s  %s" domain unit sinks min max mean skew "earliest / latest sink"]
dict for {domain entries} $sinks {
  lassign [spread $entries] low high mean skew early late
  puts $handle [format "%-10s %-16s %7d %8.1f %8.1f %8.1f %8.1f  %s / %s" $domain block [llength $entries] $low $high $mean $skew $early $late]
  say [format "%s: %d sinks, %.1f to %.1f ps, mean %.1f, skew %.1f" $domain [llength $entries] $low $high $mean $skew]
  judge "$domain insertion at $late" $high $insertion_limit
  judge "$domain skew over the block" $skew $block_skew_limit
  set row [list $domain [llength $entries] $low $high $mean $skew]
  set worst_partition_skew 0.0
  set worst_pin -
  set worst_inside -
  foreach instance $copies {
    set inside [lsearch -all -inline -exact -index 2 $entries $instance]
    if {![llength $inside]} {
      continue
    }
    set copy [copy_name $instance]
    lassign [spread $inside] low high mean skew early late
    puts $handle [format "%-10s %-16s %7d %8.1f %8.1f %8.1f %8.1f  %s / %s" "" $copy [llength $inside] $low $high $mean $skew $early $late]
    judge "$domain skew inside $copy" $skew $partition_skew_limit
    set worst_partition_skew [expr {max($worst_partition_skew, $skew)}]

    # Budget to the partition pin and inside it
    foreach pin $budget_pins {
      if {![dict exists $pin_arrival $instance $pin]} {
        continue
      }
      lassign [dict get $pin_arrival $instance $pin] pin_latency pin_domain load
      if {$pin_domain ne $domain} {
        continue
      }
      set deepest [expr {$high - $pin_latency}]
      set pin_name [string trimleft $instance/$pin /]
      puts $handle [format "%-10s %-16s %7s %8s %8.1f %8s %8s  pin, at %s, deepest sink %.1f after it" "" $pin_name "" "" $pin_latency "" "" $load $deepest]
      judge "$domain at $pin_name" $pin_latency $pin_limit
      judge "$domain inside $copy" $deepest $inside_limit
      set worst_pin [format %.1f [expr {$worst_pin eq "-" ? $pin_latency : max($worst_pin, $pin_latency)}]]
      set worst_inside [format %.1f [expr {$worst_inside eq "-" ? $deepest : max($worst_inside, $deepest)}]]
    }
  }
  puts $results [format "domain %s %d %.1f %.1f %.1f %.1f %s %s %s" $domain [llength $entries] [lindex $row 2] [lindex $row 3] \
    [lindex $row 4] [lindex $row 5] [expr {[llength $copies] ? [format %.1f $worst_partition_skew] : "-"}] $worst_pin $worst_inside]
}
puts $handle ""
puts $handle "Limits: insertion $insertion_limit, skew $block_skew_limit over the block and $partition_skew_limit inside a partition,\
  [join $budget_pins /] $pin_limit to a partition pin and $inside_limit inside"

# Lead of each queue macro's write clock on the registers that drive its
# write pins, judged at the fast corner, where write-side hold is tightest
set memory_pins [expr {[info exists ::env(MEMORY_PINS)] ? $::env(MEMORY_PINS) : {*/wclk}}]
set memory_inputs [expr {[info exists ::env(MEMORY_INPUTS)] ? $::env(MEMORY_INPUTS) : {w*_in*}}]
set memory_corner [expr {[info exists ::env(MEMORY_CORNER)] ? $::env(MEMORY_CORNER) : "FF"}]
lassign [expr {[info exists ::env(MEMORY_LEAD)] ? $::env(MEMORY_LEAD) : {25 30}}] lead_low lead_high
set clock_pins_found [get_pins -quiet -hierarchical $memory_pins]
puts $handle ""
if {![llength $clock_pins_found]} {
  puts $handle "No memory write clock pins ($memory_pins) at this level"
  say "no memory write clock pins ($memory_pins) at this level"
} else {
  puts $handle [format "%-44s %8s %10s %8s  %s" "memory write clock" clock_ps registers_ps lead_ps registers]
}
set lead_min ""
set lead_max ""
foreach pin $clock_pins_found {
  set name [get_full_name $pin]
  set clock_latency ""
  foreach entry [arrivals $pin] {
    set clock_latency [lindex $entry 1]
  }
  set registers {}
  set cell [get_cells -of_objects $pin]
  foreach input [get_pins -quiet -of_objects $cell -filter "direction==input"] {
    if {![string match $memory_inputs [get_name $input]] || [get_full_name $input] eq $name} {
      continue
    }
    foreach start [get_fanin -to $input -flat -startpoints_only] {
      if {[get_property $start direction] eq "input" && [get_cells -quiet -of_objects $start] ne ""} {
        lappend registers $start
      }
    }
  }
  set registers [lsort -unique $registers]
  set latencies {}
  foreach register $registers {
    foreach entry [arrivals $register] {
      lappend latencies [lindex $entry 1]
    }
  }
  if {$clock_latency eq "" || ![llength $latencies]} {
    incr violations
    say "FAIL no clocked write registers or no clock at $name"
    puts $results "violation memory_lead_unmeasured_$name 0 0"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set lead [expr {$mean - $clock_latency}]
  puts $handle [format "%-44s %8.1f %10.1f %8.1f  %d" $name $clock_latency $mean $lead [llength $registers]]
  set lead_min [expr {$lead_min eq "" ? $lead : min($lead_min, $lead)}]
  set lead_max [expr {$lead_max eq "" ? $lead : max($lead_max, $lead)}]
  if {$corner eq $memory_corner && ($lead < $lead_low || $lead > $lead_high)} {
    incr violations
    say [format "FAIL write registers of %s arrive %.1f ps after its clock, outside %s to %s ps" $name $lead $lead_low $lead_high]
    puts $results [format "violation memory_lead_%s %.1f %s" $name $lead [expr {$lead < $lead_low ? $lead_low : $lead_high}]]
  }
}
if {$lead_min ne ""} {
  say [format "memory write clocks: %d pins, registers %.1f to %.1f ps later%s" [llength $clock_pins_found] $lead_min $lead_max \
    [expr {$corner eq $memory_corner ? " (judged against $lead_low to $lead_high ps)" : ""}]]
  puts $results [format "memory %d %.1f %.1f" [llength $clock_pins_found] $lead_min $lead_max]
}
close $handle

if {![dict size $sinks]} {
  fail "no clock reaches a sink"
}
puts $results "violations $violations"
puts $results "complete yes"
close $results
say "wrote $out/clock_tree.txt, $violations limits exceeded"
