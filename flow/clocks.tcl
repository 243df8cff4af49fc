# Clock tree procedures

# Memory clock pins that the tree builder leaves alone: write clocks of the
# queue macros and the single clock of the replay macros
set memory_clock_pins {wclk clk}

# Disconnect the memories' clock pins and return {instance pin net} for each
proc detach_memory_clocks {block} {
  set detached {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $::blocks} {
      continue
    }
    foreach name $::memory_clock_pins {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend detached [list $inst $name [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  puts "cts: detached [llength $detached] memory clock pins"
  return $detached
}

# Return the register that drives a net, through buffers and inverters
proc driving_register {net} {
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return ""
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The clock net one stage above a leaf net: the input net of the leaf's driver
proc upstream_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      foreach pin {A CLK} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          return [$input getNet]
        }
      }
    }
  }
  return $net
}

# Connect each memory clock pin one stage above the leaf net that clocks most
# of the registers that drive its inputs. Higher taps were tried: their long
# wires to the memory slow the whole branch below them.
proc attach_memory_clocks {block detached} {
  foreach entry $detached {
    lassign $entry inst name net_name
    set leaves {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set register [driving_register [$iterm getNet]]
      if {$register eq ""} {
        continue
      }
      set clock [[$register findITerm CLK] getNet]
      if {$clock ne "NULL"} {
        dict incr leaves [$clock getName]
      }
    }
    if {[dict size $leaves] == 0} {
      set target [$block findNet $net_name]
      puts "cts: [$inst getName]/$name has no registers on its inputs, back on $net_name"
    } else {
      set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
      set target [upstream_clock_net [$block findNet $leaf]]
      puts "cts: [$inst getName]/$name on [$target getName], above leaf $leaf"
    }
    [$inst findITerm $name] connect $target
  }
}

# Latest rising clock arrival at a pin for one corner, in ps
proc pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "no clock arrival at [get_full_name $pin] for $corner"
  }
  return $arrival
}

# Write, for each memory clock pin, its arrival and the mean arrival of the
# registers that drive its inputs, at each corner
proc report_memory_clocks {block detached file} {
  set handle [open $file w]
  puts $handle [format "%-44s %-6s %10s %10s %10s" pin corner memory_ps registers_ps lead_ps]
  foreach entry $detached {
    lassign $entry inst name
    set registers {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set register [driving_register [$iterm getNet]]
        if {$register ne ""} {
          lappend registers [get_pins "[$register getName]/CLK"]
        }
      }
    }
    set pin [get_pins "[$inst getName]/$name"]
    foreach corner {SS FF} {
      set memory [pin_arrival $pin $corner]
      set mean 0.0
      if {[llength $registers]} {
        set values {}
        foreach register [lsort -unique $registers] {
          lappend values [pin_arrival $register $corner]
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      }
      puts $handle [format "%-44s %-6s %10.1f %10.1f %10.1f" "[$inst getName]/$name" $corner $memory $mean [expr {$mean - $memory}]]
    }
  }
  close $handle
}

# Move a forwarded clock's output buffer from the tree's root to the tree net
# whose arrival lies closest to lead ps ahead of the registers' mean, taking
# the nearest to the port among those within 10 ps of that
proc tap_forwarded_clock {block port tree lead} {
  set bterm [$block findBTerm $port]
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    error "cts: no buffer drives $port"
  }
  set port_x [[$bterm getBBox] xCenter]
  set port_y [[$bterm getBBox] yCenter]

  # Mean arrival of the tree's registers at the slow corner
  set total 0.0
  set count 0
  set candidates {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {$name ne $tree && ![string match "clknet_*_$tree" $name]} {
      continue
    }
    lappend candidates $net
    if {![string match "clknet_leaf_*" $name]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        set total [expr {$total + [pin_arrival [get_pins "[[$iterm getInst] getName]/CLK"] SS]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "cts: no registers found on the leaves of $tree"
  }
  set mean [expr {$total / $count}]
  set target [expr {$mean - $lead}]

  # Rank the tree's nets by their driver's arrival and distance
  set ranked {}
  foreach net $candidates {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set arrival [pin_arrival [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] SS]
      lassign [$inst getLocation] x y
      set distance [expr {(abs($x - $port_x) + abs($y - $port_y)) / 1000.0}]
      set miss [expr {abs($arrival - $target)}]
      lappend ranked [list [expr {$miss > 10 ? 1000 + $miss : $distance}] $net $arrival $distance]
    }
  }
  lassign [lindex [lsort -real -index 0 $ranked] 0] rank net arrival distance
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  puts [format "cts: %s tapped from %s at %.1f ps, %.1f um from the pin; registers' mean %.1f ps" \
    $port [$net getName] $arrival $distance $mean]
}

# Split every clock gate that drives more than limit sinks into copies that
# each drive one region of them, found by halving the sinks' box along its
# longer side. A gate over a thousand registers grows a deep tree of its own
# below it, which the tree builder does not balance against the rest.
proc split_clock_gates {block limit} {
  set gates 0
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] <= $limit} {
      continue
    }
    set groups [halve_sinks $sinks $limit]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$index"]
      foreach pin {CLK ENA SE VDD VSS} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$copy findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "[$output getName]_split$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      set sx 0
      set sy 0
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
      }
      $copy setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr gates
  }
  puts "cts: split $gates clock gates, $copies copies added"
}

# Halve a list of pins along the longer side of their box until no part has
# more than limit pins
proc halve_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend keyed [list $x $y $iterm]
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $keyed]
  set half [expr {[llength $sorted] / 2}]
  set first {}
  set second {}
  foreach item [lrange $sorted 0 [expr {$half - 1}]] {
    lappend first [lindex $item 2]
  }
  foreach item [lrange $sorted $half end] {
    lappend second [lindex $item 2]
  }
  return [concat [halve_sinks $first $limit] [halve_sinks $second $limit]]
}

# Pad the early branches of a clock tree at the slow corner, up to the
# arrival that the given share of its registers reaches. A partition counts
# with its pin's arrival plus the mean arrival of its registers, and its pin
# is held to limit ps. Each net is delayed by as many pad buffers of about
# step ps as the earliest sink below it allows, from the root down, and the
# passes repeat on the new arrivals. The tree builder balances with its own
# delay estimates and leaves its gated branches tens of ps apart.
proc pad_clock_tree {block port share limit cell step passes} {
  set master [[ord::get_db] findMaster $cell]
  if {[info exists ::env(PARTITION_ARRIVAL)]} {
    source $::env(PARTITION_ARRIVAL)
  } else {
    source constraints/sut_port_arrival.tcl
  }
  set inside [dict get $partition_arrival SS $port]
  set root [[$block findBTerm $port] getNet]
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set ::pad_sinks {}
    set ::pad_children {}
    set ::pad_partitions {}
    set ::pad_registers {}
    clock_arrivals $root $limit $inside
    if {$pass == 1} {
      set sorted [lsort -real $::pad_registers]
      set target [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
      puts [format "cts: pad target %.1f ps, registers %.1f to %.1f ps" $target [lindex $sorted 0] [lindex $sorted end]]
    }
    set added [pad_net $block $root $target 0.0 $master $step]
    incr total $added
    puts "cts: pad pass $pass, $added buffers"
    if {$added == 0} {
      break
    }
  }
  puts "cts: $total pad buffers on $port"
}

# Walk a clock net down to its sinks. Keep the arrivals of each net's sinks
# in pad_sinks as {arrival room}, the nets that it drives in pad_children,
# its partition pins in pad_partitions as {pin arrival room} and every
# register's arrival in pad_registers.
proc clock_arrivals {net limit inside} {
  set sinks {}
  set children {}
  set partitions {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$master isBlock]} {
      if {[$master getName] in $::blocks} {
        set arrival [pin_arrival [get_pins $pin] SS]
        lappend sinks [list [expr {$arrival + $inside}] [expr {$limit - $arrival}]]
        lappend partitions [list $iterm [expr {$arrival + $inside}] [expr {$limit - $arrival}]]
      }
    } elseif {[string match ICG* [$master getName]]} {
      lappend children [[$inst findITerm GCLK] getNet]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      set arrival [pin_arrival [get_pins $pin] SS]
      lappend sinks [list $arrival 1e9]
      lappend ::pad_registers $arrival
    } elseif {[$inst findITerm Y] ne "NULL"} {
      lappend children [[$inst findITerm Y] getNet]
    }
  }
  set children [lsearch -all -inline -not -exact $children NULL]
  dict set ::pad_sinks [$net getName] $sinks
  dict set ::pad_children [$net getName] $children
  dict set ::pad_partitions [$net getName] $partitions
  foreach child $children {
    clock_arrivals $child $limit $inside
  }
}

# Least slack of the sinks below a net against target
proc clock_slack {net target} {
  set least 1e9
  foreach sink [dict get $::pad_sinks [$net getName]] {
    lassign $sink arrival room
    set least [expr {min($least, $target - $arrival, $room)}]
  }
  foreach child [dict get $::pad_children [$net getName]] {
    set least [expr {min($least, [clock_slack $child $target])}]
  }
  return $least
}

# Delay a net by the buffers that its least slack allows beyond what its
# parents already took, at most eight, then its children; return the
# buffers added. A net with no register or partition below it, such as a
# memory's, is left alone.
proc pad_net {block net target taken master step} {
  set slack [clock_slack $net $target]
  if {$slack >= 1e9} {
    return 0
  }
  set count [expr {min(int(floor(($slack - $taken) / $step)), 8)}]
  set added 0
  if {$count > 0} {
    set added [pad_driver $block $net $count $master]
    set taken [expr {$taken + $added * $step}]
  }
  foreach child [dict get $::pad_children [$net getName]] {
    incr added [pad_net $block $child $target $taken $master $step]
  }

  # Pad each partition pin on its own for what its net could not take, one
  # buffer a pass, since the pin's limit leaves no room to overshoot
  foreach entry [dict get $::pad_partitions [$net getName]] {
    lassign $entry iterm arrival room
    if {min($target - $arrival, $room) - $taken >= $step} {
      incr added [pad_pin $block $iterm $master]
    }
  }
  return $added
}

# Put a buffer ahead of a partition's clock pin, placed at the pin
proc pad_pin {block iterm master} {
  set net [$iterm getNet]
  set box [$iterm getBBox]
  $iterm disconnect
  $iterm connect [pad_buffer $block $master $net [$box xCenter] [$box yMax]]
  return 1
}

# Place one pad buffer driven by a net and return its output net
proc pad_buffer {block master input x y} {
  set name "clkpad_[incr ::pad_serial]"
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Put count buffers in a chain ahead of the input of a net's driver, placed
# at the driver. The driver keeps its load, so each buffer drives one input
# and adds about the same delay. A net driven by the port is left alone.
proc pad_driver {block net count master} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return 0
  }
  set input [$driver findITerm A]
  if {$input eq "NULL"} {
    set input [$driver findITerm CLK]
  }
  lassign [$driver getLocation] x y
  set previous [$input getNet]
  $input disconnect
  for {set index 0} {$index < $count} {incr index} {
    set previous [pad_buffer $block $master $previous $x $y]
  }
  $input connect $previous
  return $count
}
set pad_serial 0

# Move each register or memory clock pin that lies more than limit um from
# the driver of its leaf net onto the nearest other leaf of the same tree
# whose driver lies within limit of it. With a cluster diameter of 40 um the
# tree builder left three fifo_write_data registers of the partition about
# 60 um from their leaf buffer, whose clock pins then missed the slew limit.
proc move_far_sinks {block limit} {
  set leaves {}
  foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend leaves $tree [list $net {*}[iterm_centre $iterm]]
      }
    }
  }
  set moved 0
  set stranded 0
  dict for {tree nets} $leaves {
    foreach leaf $nets {
      lassign $leaf net driver_x driver_y
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_clock_sink $iterm]} {
          continue
        }
        lassign [iterm_centre $iterm] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} {
          continue
        }
        set best ""
        set nearest $limit
        foreach other $nets {
          lassign $other other_net other_x other_y
          set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
          if {$other_net ne $net && $distance <= $nearest} {
            set best $other_net
            set nearest $distance
          }
        }
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set far [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$best eq ""} {
          puts [format "cts: %s lies %.1f um from the driver of %s, with no other leaf within %s um" $name $far [$net getName] $limit]
          incr stranded
          continue
        }
        $iterm disconnect
        $iterm connect $best
        puts [format "cts: %s moved from %s (%.1f um) to %s (%.1f um)" $name [$net getName] $far [$best getName] $nearest]
        incr moved
      }
    }
  }
  puts "cts: $moved far clock sinks moved, $stranded left without a nearer leaf"
}

# Centre of a pin, in um
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
}

# A register's or a memory's clock pin, but no partition's, clock gate's or
# tree buffer's
proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return [expr {[$master getName] ni $::blocks && [[$iterm getMTerm] getName] in $::memory_clock_pins}]
  }
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]}]
}

# Clock pins of the registers below a net, through buffers, inverters and
# clock gates
proc registers_of_net {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      continue
    } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
      set next [[$inst findITerm GCLK] getNet]
    } elseif {$pin eq "CLK"} {
      lappend pins [get_pins "[$inst getName]/CLK"]
      continue
    } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]] && [$inst findITerm Y] ne "NULL"} {
      set next [[$inst findITerm Y] getNet]
    } else {
      continue
    }
    if {$next ne "NULL"} {
      lappend pins {*}[registers_of_net $next]
    }
  }
  return $pins
}

# Mean arrival of the registers below a clock port at one corner, in ps
proc port_register_mean {block port corner} {
  set values {}
  foreach pin [registers_of_net [[$block findBTerm $port] getNet]] {
    lappend values [pin_arrival $pin $corner]
  }
  if {![llength $values]} {
    error "cts: no registers below $port"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Put a line of clock buffers between a clock port and its loads, long enough
# that the port's registers reach the reference port's mean register arrival
# plus extra ps at the slow corner. The line starts at one stage's guessed
# delay and is trimmed on the measured delay of each stage, then with the
# size of its last buffer among sizes. Timing derates must be off.
proc insert_delay_line {block port reference extra cell sizes} {
  set master [[ord::get_db] findMaster $cell]
  set bterm [$block findBTerm $port]
  set core [$block getCoreArea]
  set x [expr {min(max([[$bterm getBBox] xCenter], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([[$bterm getBBox] yCenter], [$core yMin]), [$core yMax])}]
  estimate_parasitics -placement
  set target [expr {[port_register_mean $block $reference SS] + $extra}]
  set mean [port_register_mean $block $port SS]
  set start $mean
  set step 20.0
  set line {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    set count [expr {int(round(($target - $mean) / $step))}]
    if {$count == 0} {
      break
    }
    if {$count < 0} {
      set count [expr {max($count, -[llength $line])}]
      for {set index 0} {$index > $count} {incr index -1} {
        set line [lrange $line 0 end-1]
        shorten_delay_line $block $port
      }
    } else {
      for {set index 0} {$index < $count} {incr index} {
        lappend line [lengthen_delay_line $block $port $master $x $y]
      }
    }
    estimate_parasitics -placement
    set previous $mean
    set mean [port_register_mean $block $port SS]
    if {$count != 0 && $mean != $previous} {
      set step [expr {max(($mean - $previous) / $count, 2.0)}]
    }
    puts [format "cts: %s delay line pass %d, %d buffers, registers' mean %.1f ps against %.1f ps" \
      $port $pass [llength $line] $mean $target]
  }

  # Trim the rest with the size of the last buffer, which drives the tree
  if {[llength $line]} {
    set last [lindex $line end]
    set best [list [expr {abs($mean - $target)}] [[$last getMaster] getName] $mean]
    foreach size $sizes {
      if {$size eq [lindex $best 1]} {
        continue
      }
      $last swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set trial [port_register_mean $block $port SS]
      if {abs($trial - $target) < [lindex $best 0]} {
        set best [list [expr {abs($trial - $target)}] $size $trial]
      }
    }
    $last swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    set mean [lindex $best 2]
  }
  puts [format "cts: %s delayed by %d buffers, registers' mean %.1f to %.1f ps at SS, target %.1f ps" \
    $port [llength $line] $start $mean $target]
}

# Add one buffer at the end of a port's delay line, between the line and the
# loads it drives, and return it
proc lengthen_delay_line {block port master x y} {
  set net [delay_line_end $block $port]
  set index [expr {[llength [delay_line_buffers $block $port]] + 1}]
  set name "clkdelay_${port}_$index"
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Take the last buffer off a port's delay line
proc shorten_delay_line {block port} {
  set buffer [lindex [delay_line_buffers $block $port] end]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  [$buffer findITerm A] disconnect
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Buffers of a port's delay line, from the port on
proc delay_line_buffers {block port} {
  set buffers {}
  for {set index 1} {[set buffer [$block findInst "clkdelay_${port}_$index"]] ne "NULL"} {incr index} {
    lappend buffers $buffer
  }
  return $buffers
}

# The net at the end of a port's delay line, or the port's own net
proc delay_line_end {block port} {
  set buffers [delay_line_buffers $block $port]
  if {![llength $buffers]} {
    return [[$block findBTerm $port] getNet]
  }
  return [[[lindex $buffers end] findITerm Y] getNet]
}

# Write the arrival at the output of every buffer of a port's delay line
proc report_delay_line {block port corners} {
  foreach buffer [delay_line_buffers $block $port] {
    set line [format "cts: %-20s %-18s" [$buffer getName] [[$buffer getMaster] getName]]
    foreach corner $corners {
      append line [format " %s %.1f ps" $corner [pin_arrival [get_pins "[$buffer getName]/Y"] $corner]]
    }
    puts $line
  }
}
