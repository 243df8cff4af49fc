# Physical targets check

# Take the level and its database from the environment
if {![info exists env(LEVEL)] || ![info exists env(DATABASE)]} {
  puts "physical: set LEVEL and DATABASE"
  puts "check_physical: FAIL"
  exit 2
}
set level $env(LEVEL)
set database $env(DATABASE)

# Targets of each level. The outline is the die's height over its width,
# the shares are of standard-cell area (hold buffers) and of cells (SLVT).
#                outline  utilization_pct  channel_um  hold_pct  slvt_pct
set targets {
  sut_port      {2.0      58               12          8         28}
  biberach_sut  {0.5      52               12          10        28}
}
if {![dict exists $targets $level]} {
  puts "physical: unknown level $level"
  puts "check_physical: FAIL"
  exit 2
}
lassign [dict get $targets $level] outline utilization channel hold slvt

# Allow the outline 5% either way, as the floorplan check does. Utilization
# is a maximum held to the whole percent, so 58.4% meets 58%.
set outline_tolerance 0.05
set utilization_margin 0.5

# Gaps from 40 um up are areas for logic, not channels. The narrowest as
# placed are 63.2 um between the queue strips at the top and 73.7 um
# between the replay macros of the partition.
set open_width 40

if {![file readable $database]} {
  puts "physical: can't read $database"
  puts "check_physical: FAIL"
  exit 2
}
puts "physical: $level from $database"
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / 1000.0}]
}

# Collect results for the table
set rows {}
set failed 0
proc judge {name limit measured passed} {
  lappend ::rows [list $name $limit $measured [expr {$passed ? "pass" : "FAIL"}]]
  if {!$passed} {
    incr ::failed
  }
}

# Sort the instances as the sign-off counts them: fill and decap left out,
# taps and macros apart from the standard cells
puts "physical: counting cells"
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
set hold_cells 0
set hold_area 0.0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  set area [expr {[$master getWidth] * double([$master getHeight]) / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend blocks $inst
  } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    continue
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || [string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
      incr slvt_cells
    }
    if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / 1.0e6}]
puts [format "physical: %d cells of %.1f um2, taps %.1f um2, %d macros of %.1f um2, core %.1f um2" \
  $cells $cell_area $tap_area [llength $blocks] $macro_area $core_area]
if {$cells == 0 || $core_area <= 0} {
  puts "physical: the database holds no standard cells or no core"
  puts "check_physical: FAIL"
  exit 1
}

# Outline
set shape [expr {[$die dy] / double([$die dx])}]
judge outline [format "%.2f +-%d%%" $outline [expr {round($outline_tolerance * 100)}]] \
  [format "%.3f (%.1f x %.1f um)" $shape [um [$die dx]] [um [$die dy]]] \
  [expr {abs($shape - $outline) <= $outline_tolerance * $outline}]

# Utilization: cells, taps and macros over the core
set used [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
judge utilization [format "%d%% max" $utilization] [format "%.1f%%" $used] \
  [expr {$used < $utilization + $utilization_margin}]

# Return the gap from a box to another in a direction and the span over
# which they face each other, or nothing if they don't face
proc facing {box other direction} {
  lassign $box x0 y0 x1 y1
  lassign $other u0 v0 u1 v1
  switch $direction {
    east {set gap [expr {$u0 - $x1}]; set from [expr {max($y0, $v0)}]; set to [expr {min($y1, $v1)}]}
    west {set gap [expr {$x0 - $u1}]; set from [expr {max($y0, $v0)}]; set to [expr {min($y1, $v1)}]}
    north {set gap [expr {$v0 - $y1}]; set from [expr {max($x0, $u0)}]; set to [expr {min($x1, $u1)}]}
    south {set gap [expr {$y0 - $v1}]; set from [expr {max($x0, $u0)}]; set to [expr {min($x1, $u1)}]}
  }
  if {$gap < 0 || $to <= $from} {
    return {}
  }
  return [list $gap $from $to]
}

# Return the parts of a span that an interval leaves free
proc subtract {parts from to} {
  set left {}
  foreach part $parts {
    lassign $part a b
    if {$to <= $a || $from >= $b} {
      lappend left $part
      continue
    }
    if {$from > $a} {
      lappend left [list $a $from]
    }
    if {$to < $b} {
      lappend left [list $to $b]
    }
  }
  return $left
}

# Channels: from each side of each macro or partition, the gap to whatever
# it faces first, another block or the core edge. A neighbour only counts
# where no nearer block stands in between.
puts "physical: measuring channels between [llength $blocks] macros and partitions"
set edges [list \
  "core west edge" [list [$core xMin] [$core yMin] [$core xMin] [$core yMax]] \
  "core east edge" [list [$core xMax] [$core yMin] [$core xMax] [$core yMax]] \
  "core south edge" [list [$core xMin] [$core yMin] [$core xMax] [$core yMin]] \
  "core north edge" [list [$core xMin] [$core yMax] [$core xMax] [$core yMax]]]
set boxes {}
foreach inst $blocks {
  set box [$inst getBBox]
  dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set gaps {}
dict for {name box} $boxes {
  foreach direction {east west north south} {
    set candidates {}
    foreach {other shape} [concat $boxes $edges] {
      if {$other eq $name} {
        continue
      }
      set face [facing $box $shape $direction]
      if {$face ne ""} {
        lappend candidates [list {*}$face $other]
      }
    }
    lassign $box x0 y0 x1 y1
    set free [expr {$direction in {east west} ? [list [list $y0 $y1]] : [list [list $x0 $x1]]}]
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate gap from to other
      set length 0
      foreach part $free {
        lassign $part a b
        set length [expr {$length + max(0, min($b, $to) - max($a, $from))}]
      }
      set free [subtract $free $from $to]

      # Skip corners that only touch across the gap
      if {$length >= 1000 && $gap > 0} {
        set pair [expr {[string match "core *" $other] ? [list $name $other] : [lsort [list $name $other]]}]
        if {![dict exists $gaps $pair] || [lindex [dict get $gaps $pair] 1] < $length} {
          dict set gaps $pair [list $gap $length]
        }
      }
      if {![llength $free]} {
        break
      }
    }
  }
}

# Judge each gap narrower than an area for logic as a channel
set channels {}
set widest 0
set areas {}
dict for {pair values} $gaps {
  lassign $values gap length
  if {$gap >= $open_width * 1000} {
    lappend areas $gap
    continue
  }
  lappend channels [list $gap $length {*}$pair]
  set widest [expr {max($widest, $gap)}]
}
set too_wide 0
foreach entry [lsort -integer -index 0 $channels] {
  lassign $entry gap length first second
  set verdict [expr {$gap <= $channel * 1000 ? "" : "FAIL "}]
  if {$verdict ne ""} {
    incr too_wide
  }
  puts [format "physical: %schannel %.2f um between %s and %s, %.1f um long" $verdict [um $gap] $first $second [um $length]]
}
if {[llength $areas]} {
  puts [format "physical: %d gaps of %d um and more left to logic, the narrowest %.2f um" \
    [llength $areas] $open_width [um [tcl::mathfunc::min {*}$areas]]]
}
judge channels [format "%d um max" $channel] \
  [format "%d, widest %.2f um" [llength $channels] [um $widest]] [expr {$too_wide == 0}]

# Hold buffers, by the names that hold repair gives them. A routed level
# with none means the repair was not run or its names changed.
set hold_share [expr {100.0 * $hold_area / $cell_area}]
if {$hold_cells == 0} {
  puts "physical: FAIL no hold buffers (hold*) in the database"
}
judge "hold buffers" [format "%d%% of cell area" $hold] \
  [format "%.2f%% (%d, %.1f um2)" $hold_share $hold_cells $hold_area] \
  [expr {$hold_cells > 0 && $hold_share <= $hold}]

# SLVT cells
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
judge "SLVT cells" [format "%d%% of cells" $slvt] [format "%.2f%% (%d)" $slvt_share $slvt_cells] \
  [expr {$slvt_share <= $slvt}]

# Ports into the hardened partitions. The sign-off's port_buffers item
# stops at a partition's pin, and the partition's own run finds the buffer
# behind it, so each such port may meet partition pins and buffers only.
set partitions [expr {[info exists env(PARTITIONS)] ? $env(PARTITIONS) : "sut_port"}]
set into 0
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set reaches 0
  set other 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {$master in $partitions} {
      set reaches 1
    } elseif {![regexp {^(BUF|INV)} $master]} {
      set other 1
    }
  }
  if {$reaches} {
    incr into
    if {$other} {
      lappend unbuffered [$bterm getName]
    }
  }
}
foreach name [lrange $unbuffered 0 4] {
  puts "physical: FAIL port $name meets a partition pin and other logic with no buffer"
}
judge "block ports" "partition or buffer" \
  [format "%d of %d" [expr {$into - [llength $unbuffered]}] $into] [expr {[llength $unbuffered] == 0}]

# Print the table and the verdict
puts [format "physical: %-13s %-18s %-32s %s" target limit measured result]
foreach row $rows {
  puts [format "physical: %-13s %-18s %-32s %s" {*}$row]
}
puts "check_physical: [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed > 0}]
