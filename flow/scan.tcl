# Scan chains

# Return the clock port behind a register clock pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Order flops in rows of bands, alternating direction, so each hop is short
proc order_by_location {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set result {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend result [lindex $item 2]
  }
  return $result
}

# Return the net on an output pin, making one if the pin is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitch the scan flops into chains. Flops are grouped by clock in the given
# order, then by location, and split evenly over the chains. A lockup latch on
# the launching clock sits at every change of clock and in front of a tail
# pin on another tree, so shift hold has half a test clock of margin.
proc stitch_scan_chains {heads tails tail_kind clock_order synchronizers} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

  # Group the scan flops by their clock port
  set by_clock {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan: no clock port found behind [$inst getName]"
    }
    dict lappend by_clock $clock $inst
  }
  set flops {}
  foreach clock [concat $clock_order [lsort [dict keys $by_clock]]] {
    if {[dict exists $by_clock $clock]} {
      lappend flops {*}[order_by_location [dict get $by_clock $clock] 10000]
      dict unset by_clock $clock
    }
  }

  # Split evenly over the chains
  set count [llength $heads]
  set total [llength $flops]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set chain [lrange $flops $first $last]

    # Keep a synchronizer stage off the end of a chain
    for {set position [expr {[llength $chain] - 1}]} {$position > 0} {incr position -1} {
      set name [[lindex $chain $position] getName]
      set held 0
      foreach pattern $synchronizers {
        if {[string match $pattern $name]} {
          set held 1
        }
      }
      if {!$held} {
        break
      }
    }
    if {$position < [llength $chain] - 1} {
      set moved [lindex $chain $position]
      set chain [concat [lreplace $chain $position $position] [list $moved]]
    }
    lappend chains $chain
  }

  # Connect each chain from its head net through its flops to its tail
  set lockups 0
  set report {}
  foreach chain $chains head $heads tail $tails {
    set net $head
    set previous ""
    foreach inst $chain {
      if {$previous ne "" && [clock_source [$previous findITerm CLK]] ne [clock_source [$inst findITerm CLK]]} {
        set net [insert_lockup $block $lockup_master $previous $net [incr lockups]]
      }
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
      set previous $inst
    }
    if {$tail_kind eq "partition" && $previous ne ""} {
      set net [insert_lockup $block $lockup_master $previous $net [incr lockups]]
    }
    if {$tail_kind eq "port"} {
      drive_port $block $tail $net $previous
    } else {
      $tail disconnect
      $tail connect $net
    }
    lappend report [llength $chain]
  }
  puts "scan: [llength $chains] chains of [join $report {, }] flops, $lockups lockup latches"
  return $chains
}

# Put a latch, open while the launching clock is low, after a flop
proc insert_lockup {block master launcher net index} {
  set latch [odb::dbInst_create $block $master "scan_lockup_$index"]
  lassign [$launcher getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [[$launcher findITerm CLK] getNet]
  [$latch findITerm D] connect $net
  [$latch findITerm VDD] connect [$block findNet VDD]
  [$latch findITerm VSS] connect [$block findNet VSS]
  set output [odb::dbNet_create $block "scan_lockup_${index}_q"]
  [$latch findITerm Q] connect $output
  return $output
}

# Drive a scan output from a chain through a buffer. Whatever held the port
# low is removed, or keeps its other loads on a net of its own, so that no
# two nets in the netlist carry the port's name.
proc drive_port {block bterm net last} {
  set port_net [$bterm getNet]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set held [odb::dbNet_create $block "${name}_held"]
  set sinks 0
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $held
    if {![$iterm isOutputSignal]} {
      incr sinks
    }
  }
  if {!$sinks} {
    foreach iterm [$held getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $held
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${name}_buffer"]
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
}
