# Planned clock trunk

# Build the trunk of a clock from its port: a buffered line to the middle of
# the partition row, an H over the partitions' pins, and from each branch
# point lines of one length to that column's partition pin, register taps and
# queue macro group. Return the leaves as a dict of name to {kind net what}.
proc build_clock_trunk {block memory_clocks settings} {
  set port [dict get $settings port]
  set master [[ord::get_db] findMaster [dict get $settings buffer]]
  set spacing [dict get $settings spacing]
  set root [[$block findBTerm $port] getNet]

  # Split the clock gates finer, so that each copy can drive its registers
  # without a tree of its own and within the clock slew limit
  split_gates_finer $block [dict get $settings gate_fanout]

  # Sort the loads of the port: partitions, queue write registers, the rest
  set partitions {}
  set others {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $::blocks} {
      lappend partitions [list [$inst getName] $iterm]
    } else {
      lappend others $iterm
    }
  }
  set partitions [lsort -index 0 $partitions]
  set queues [queue_groups $block $memory_clocks $root]
  set taken {}
  dict for {group entry} $queues {
    foreach iterm [dict get $entry sinks] {
      dict set taken $iterm 1
    }
  }
  set sinks {}
  foreach iterm $others {
    if {![dict exists $taken $iterm]} {
      lappend sinks $iterm
    }
  }

  # Cluster the top's own sinks into taps of about equal register count
  set gate_master [[ord::get_db] findMaster [dict get $settings gate]]
  set items {}
  set registers 0
  foreach iterm $sinks {
    lassign [iterm_point $iterm] x y
    set weight [registers_below $iterm]
    lappend items [list $x $y $weight $iterm]
    incr registers $weight
  }
  set taps [bisect_items $items [dict get $settings tap_registers] [expr {[dict get $settings tap_span] * 1000}]]
  set taps [merge_small_groups $taps [expr {[dict get $settings tap_registers] / 8}] [expr {[dict get $settings tap_span] * 1000}]]
  puts "trunk: $registers registers on [llength $sinks] sinks of $port in [llength $taps] taps"

  # Place the leaves: partition pins, tap centres and queue groups
  set halo [expr {int($::macro_halo * 1000) + 1000}]
  set leaves {}
  foreach entry $partitions {
    lassign $entry name iterm
    set box [$iterm getBBox]
    dict set leaves $name [list partition [$box xCenter] [expr {[$box yMax] + $halo}] $iterm]
  }
  set index 0
  foreach group $taps {
    if {![llength $group]} {
      continue
    }
    set members [lmap item $group {lindex $item 3}]
    foreach iterm $members {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        [$iterm getInst] swapMaster $gate_master
      }
    }
    lassign [weighted_centre $group] x y
    dict set leaves tap$index [list tap [expr {int($x)}] [expr {int($y)}] $members]
    incr index
  }
  dict for {group entry} $queues {
    lassign [free_point $block {*}[dict get $entry point]] x y
    dict set leaves queue$group [list queue $x $y $entry]
  }

  # Branch points of the H, one column over each partition pin
  set columns [lmap entry $partitions {lindex [dict get $leaves [lindex $entry 0]] 1}]
  set column_of {}
  dict for {name leaf} $leaves {
    lassign $leaf kind x
    if {$kind eq "partition"} {
      set column [lsearch -exact [lmap entry $partitions {lindex $entry 0}] $name]
    } elseif {$kind eq "queue"} {
      set column [lsearch -exact [lmap entry $partitions {lindex $entry 0}] u_port[string range $name 5 end]]
    } else {
      set column 0
      set best inf
      foreach cx $columns {
        if {abs($cx - $x) < $best} {
          set best [expr {abs($cx - $x)}]
          set column [lsearch -exact $columns $cx]
        }
      }
    }
    dict lappend column_of $column $name
  }

  # Put the spine the leaf length above the partition pins, and every other
  # leaf on the ring of that Manhattan radius around its branch point, on
  # the line to its centre. Every leaf line then runs straight, and a tap's
  # own tree spans the rest to its registers.
  set core [$block getCoreArea]
  set pin_y [lindex [dict get $leaves [lindex $partitions 0 0]] 2]
  set leaf_length [expr {max([strip_top $block] - $pin_y, int([dict get $settings leaf_length] * 1000))}]
  set spine [expr {$pin_y + $leaf_length}]
  dict for {column names} $column_of {
    set column_x [lindex $columns $column]
    foreach name $names {
      lassign [dict get $leaves $name] kind x y payload
      if {$kind eq "partition"} {
        continue
      }
      set distance [expr {abs($x - $column_x) + abs($y - $spine)}]
      set scale [expr {$distance > 0 ? double($leaf_length) / $distance : 0.0}]
      set ring_x [expr {int($column_x + $scale * ($x - $column_x))}]
      set ring_y [expr {int($spine + ($distance > 0 ? $scale * ($y - $spine) : $leaf_length))}]
      lassign [free_point $block $ring_x $ring_y] x y
      dict set leaves $name [list $kind $x $y $payload]
    }
  }
  puts [format "trunk: spine at y %.1f um, leaf lines %.1f um" [expr {$spine / 1000.0}] [expr {$leaf_length / 1000.0}]]

  # Buffer the line from the port to the middle of the row, down the west
  # side first, where the die is empty
  set ::trunk_serial 0
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set start_x [expr {[$core xMin] + $halo}]
  set start_y [$pin_box yCenter]
  set middle [h_point $columns]
  set root_buffer [trunk_buffer $block $master ${port}_root $start_x $start_y]
  set root_input [$root_buffer findITerm A]
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
  $root_input connect $root
  set net [trunk_line $block $master ${port}_trunk [[$root_buffer findITerm Y] getNet] \
    $start_x $start_y $middle $spine $spacing]

  # Buffer the H down to one branch point a column, then fan out each
  # column's leaf lines from buffers that stand at its branch point
  set result {}
  set branch_nets [h_branches $block $master $port $net $columns 0 [llength $columns] $middle $spine $spacing]
  dict for {column names} $column_of {
    set column_x [lindex $columns $column]
    set column_net [lindex $branch_nets $column]
    foreach name [lsort $names] {
      lassign [dict get $leaves $name] kind x y payload
      set fanout [trunk_buffer $block $master ${port}_${name}_0 $column_x $spine]
      [$fanout findITerm A] connect $column_net
      set net [trunk_line $block $master ${port}_${name} [[$fanout findITerm Y] getNet] \
        $column_x $spine $x $y $spacing]
      if {$kind eq "partition"} {
        $payload connect $net
      } elseif {$kind eq "tap"} {
        foreach iterm $payload {
          $iterm connect $net
        }
      } else {
        build_queue_leaf $block $net $payload $settings
      }
      dict set result $name [list $kind $net $payload]
    }
  }

  puts "trunk: $::trunk_serial buffers placed"
  return $result
}

# Registers of the queue macros' write side, one group a port: each macro's
# data registers behind a clock gate, and the enable and address registers
# that all four share. Returns for each port its macros, registers, their
# current clock pins and a point between the macros' clock pins.
proc queue_groups {block memory_clocks root} {
  set groups {}
  foreach entry $memory_clocks {
    lassign $entry inst name net_name
    if {$net_name ne [$root getName] || ![regexp {^u_queue_ram(\d+)\.} [$inst getName] -> group]} {
      continue
    }
    set data {}
    set control {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set register [driving_register [$iterm getNet]]
      if {$register eq ""} {
        continue
      }
      set clock [[$register findITerm CLK] getNet]
      if {$clock eq $root} {
        dict set control $register 1
      } else {
        dict set data $register 1
      }
    }
    dict lappend groups $group [list $inst $name [dict keys $data] [dict keys $control]]
  }

  set result {}
  dict for {group macros} $groups {
    set sinks {}
    set control {}
    set sx 0
    set sy 0
    foreach macro $macros {
      lassign $macro inst name data registers
      foreach register $registers {
        dict set control $register 1
      }
      foreach register $data {
        set gate [[[[$register findITerm CLK] getNet] getFirstOutput] getInst]
        dict set sinks [$gate findITerm CLK] 1
      }
      set box [[$inst findITerm $name] getBBox]
      incr sx [$box xCenter]
      incr sy [$box yCenter]
    }
    foreach register [dict keys $control] {
      dict set sinks [$register findITerm CLK] 1
    }
    dict set result $group [dict create name u_queue_ram$group macros $macros control [dict keys $control] \
      sinks [dict keys $sinks] point [list [expr {$sx / [llength $macros]}] [expr {$sy / [llength $macros]}]]]
  }
  return $result
}

# Clock one port's queue macros and their write registers from a trunk leaf.
# Each macro's data registers move onto clock gates of their own, one for
# each group within the gate fanout and span, fed by one buffer among them.
# Each macro's clock pin gets a driver beside it, and the shared enable and
# address registers a leaf buffer among them. The tree builder then joins
# these buffers to the trunk leaf, and the delay lines ahead of them are
# chosen at the fast corner.
proc build_queue_leaf {block net entry settings} {
  set db [ord::get_db]
  set driver_master [$db findMaster [lindex [dict get $settings queue_drivers] 0]]
  set gate_master [$db findMaster [dict get $settings gate]]
  set old_gates {}
  foreach macro [dict get $entry macros] {
    lassign $macro inst name data
    if {![llength $data]} {
      error "trunk: no data registers found for [$inst getName]"
    }

    # Drive the macro's clock pin from a buffer beside it
    set box [[$inst findITerm $name] getBBox]
    lassign [free_point $block [$box xCenter] [$box yCenter]] x y
    set driver [trunk_buffer $block $driver_master [$inst getName]_clock $x $y]
    [$driver findITerm A] connect $net
    [$inst findITerm $name] connect [[$driver findITerm Y] getNet]

    # Move the data registers from the split copies of their gate to gates
    # of their own, fed by one buffer among them
    set template [[[[lindex $data 0] findITerm CLK] getNet] getFirstOutput]
    set template [$template getInst]
    set feed [trunk_buffer $block $driver_master [$inst getName]_data {*}[centre_of $data]]
    [$feed findITerm A] connect $net
    set index 0
    set items [lmap register $data {list {*}[$register getLocation] 1 [$register findITerm CLK]}]
    foreach group [bisect_items $items [dict get $settings gate_fanout] [expr {[dict get $settings gate_span] * 1000}]] {
      set group [lmap item $group {lindex $item 3}]
      incr index
      set gate [odb::dbInst_create $block $gate_master [$inst getName]_gate$index]
      foreach pin {ENA SE VDD VSS} {
        set pin_net [[$template findITerm $pin] getNet]
        if {$pin_net ne "NULL"} {
          [$gate findITerm $pin] connect $pin_net
        }
      }
      [$gate findITerm CLK] connect [[$feed findITerm Y] getNet]
      place_centred $gate {*}[centre_of [lmap iterm $group {$iterm getInst}]]
      set gated [odb::dbNet_create $block [$inst getName]_gated$index]
      $gated setSigType CLOCK
      [$gate findITerm GCLK] connect $gated
      foreach iterm $group {
        dict set old_gates [[[$iterm getNet] getFirstOutput] getInst] 1
        $iterm disconnect
        $iterm connect $gated
      }
    }
  }

  # Remove the split copies that are left without registers. A copy that
  # still clocks a register that no macro input traced back to, such as a
  # scan lockup latch, goes behind a buffer of its own on the leaf. The
  # balance pads that buffer like a tap, since on the leaf itself the latch
  # came 75 ps ahead of the queue's registers at SS.
  set kept ""
  foreach gate [dict keys $old_gates] {
    set output [[$gate findITerm GCLK] getNet]
    if {$output ne "NULL" && [$output getITermCount] > 1} {
      if {$kept eq ""} {
        set kept [trunk_buffer $block [$db findMaster [dict get $settings queue_delay]] \
          [dict get $entry name]_kept {*}[$gate getLocation]]
        [$kept findITerm A] connect $net
      }
      [$gate findITerm CLK] connect [[$kept findITerm Y] getNet]
      puts "trunk: [$gate getName] keeps [expr {[$output getITermCount] - 1}] registers"
      continue
    }
    [$gate findITerm CLK] disconnect
    odb::dbInst_destroy $gate
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }

  # Clock the shared registers from a leaf buffer among them
  set control [dict get $entry control]
  if {[llength $control]} {
    set leaf [trunk_buffer $block [$db findMaster [dict get $settings queue_control]] \
      [dict get $entry name]_control {*}[centre_of $control]]
    [$leaf findITerm A] connect $net
    foreach register $control {
      [$register findITerm CLK] disconnect
      [$register findITerm CLK] connect [[$leaf findITerm Y] getNet]
    }
  }
}

# Set the delay line ahead of a buffer to count delay buffers, placed at the
# buffer, fed from the net that feeds the line now
proc set_delay_line {block buffer count master} {
  set name [$buffer getName]
  set first [$block findInst ${name}_delay1]
  set source [[[expr {$first eq "NULL" ? $buffer : $first}] findITerm A] getNet]
  for {set index 1} {[set old [$block findInst ${name}_delay$index]] ne "NULL"} {incr index} {
    set output [[$old findITerm Y] getNet]
    odb::dbInst_destroy $old
    odb::dbNet_destroy $output
  }
  set input [$buffer findITerm A]
  $input disconnect
  lassign [$buffer getLocation] x y
  set net $source
  for {set index 1} {$index <= $count} {incr index} {
    set delay [trunk_buffer $block $master ${name}_delay$index $x $y]
    incr ::trunk_serial -1
    [$delay findITerm A] connect $net
    set net [[$delay findITerm Y] getNet]
  }
  $input connect $net
}

# Choose the delay lines of each port's queue group at the fast corner. Each
# macro's data line or clock line, whichever the lead asks for, puts the
# clock the set lead ahead of the mean of the registers that write it, and
# the shared registers' line brings them to the mean of the data registers.
# The sizes of the clock drivers and data buffers then trim each lead.
proc tune_queue_leaves {block leaves settings} {
  lassign [dict get $settings queue_lead] low high
  set aim [expr {($low + $high) / 2.0}]
  set db [ord::get_db]
  set delay_master [$db findMaster [dict get $settings queue_delay]]
  set drivers [dict get $settings queue_drivers]

  # Collect each group's macros with the registers that write them, and the
  # shared registers' leaf
  set groups {}
  set lines {}
  dict for {name leaf} $leaves {
    lassign $leaf kind net entry
    if {$kind ne "queue"} {
      continue
    }
    set macros {}
    foreach macro [dict get $entry macros] {
      lassign $macro inst pin data
      set registers [lmap register $data {string cat [$register getName] /CLK}]
      set clock [$block findInst [$inst getName]_clock]
      set feed [$block findInst [$inst getName]_data]
      lappend macros [list $inst $clock $registers $feed]
      lappend lines $clock $feed
    }
    set control ""
    set leaf_buffer [$block findInst [dict get $entry name]_control]
    if {$leaf_buffer ne "NULL"} {
      set control [list $leaf_buffer [lmap register [dict get $entry control] {string cat [$register getName] /CLK}]]
      lappend lines $leaf_buffer
    }
    dict set groups $name [list $net $macros $control]
  }

  # Measure with no delay, then with one delay buffer in every line
  set passes {}
  foreach count {0 1} {
    foreach buffer $lines {
      set_delay_line $block $buffer $count $delay_master
    }
    estimate_parasitics -placement
    lappend passes [queue_arrivals $groups FF]
  }
  lassign $passes bare single

  # Lengthen the data line where the lead is short, or else the clock line,
  # by the measured delay of a buffer, then bring the shared registers to
  # the mean of the data registers
  set counts {}
  dict for {name group} $groups {
    lassign $group net macros control
    set data_means {}
    foreach macro $macros {
      lassign $macro inst clock registers feed
      set key [$inst getName]
      set lead [dict get $bare lead $key]
      set data_step [expr {[dict get $single data $key] - [dict get $bare data $key]}]
      set clock_step [expr {[dict get $single clock $key] - [dict get $bare clock $key]}]
      set data_count [expr {$lead < $aim ? int(round(($aim - $lead) / $data_step)) : 0}]
      set clock_count [expr {$lead > $aim ? int(round(($lead - $aim) / $clock_step)) : 0}]
      set_delay_line $block $feed $data_count $delay_master
      set_delay_line $block $clock $clock_count $delay_master
      dict set counts $key [list $data_count $clock_count $data_step $clock_step]
      lappend data_means [expr {[dict get $bare data $key] + $data_count * $data_step}]
    }
    if {$control ne ""} {
      set step [expr {[dict get $single control $name] - [dict get $bare control $name]}]
      set count [expr {max(0, int(round(([mean_of $data_means] - [dict get $bare control $name]) / $step)))}]
      set_delay_line $block [lindex $control 0] $count $delay_master
      puts [format "trunk: %s shared registers after %d delay buffers" $name $count]
    }
  }

  # Measure each size of the data buffers, then of the clock drivers, and
  # take the clock driver size, and one buffer more or less on the longer
  # line, whose lead comes closest to the aim
  set by_feed {}
  foreach cell $drivers {
    dict for {name group} $groups {
      foreach macro [lindex $group 1] {
        [lindex $macro 3] swapMaster [$db findMaster $cell]
      }
    }
    estimate_parasitics -placement
    dict set by_feed $cell [dict get [queue_arrivals $groups FF] lead]
  }
  set feed_cell [lindex $drivers 0]
  dict for {name group} $groups {
    foreach macro [lindex $group 1] {
      [lindex $macro 3] swapMaster [$db findMaster $feed_cell]
    }
  }
  set by_cell {}
  foreach cell $drivers {
    dict for {name group} $groups {
      foreach macro [lindex $group 1] {
        [lindex $macro 1] swapMaster [$db findMaster $cell]
      }
    }
    estimate_parasitics -placement
    dict set by_cell $cell [dict get [queue_arrivals $groups FF] lead]
  }
  set chosen {}
  dict for {name group} $groups {
    foreach macro [lindex $group 1] {
      lassign $macro inst clock registers feed
      set key [$inst getName]
      lassign [dict get $counts $key] data_count clock_count data_step clock_step
      set best ""
      foreach cell $drivers {
        foreach change {0 -1 1} {
          if {$clock_count > 0} {
            set lead [expr {[dict get $by_cell $cell $key] - $change * $clock_step}]
            set option [list $data_count [expr {$clock_count + $change}]]
          } else {
            set lead [expr {[dict get $by_cell $cell $key] + $change * $data_step}]
            set option [list [expr {$data_count + $change}] $clock_count]
          }
          if {[tcl::mathfunc::min {*}$option] < 0} {
            continue
          }
          if {$best eq "" || abs($lead - $aim) < abs([lindex $best 1] - $aim)} {
            set best [list $cell $lead $option]
          }
        }
      }
      lassign $best cell lead option
      $clock swapMaster [$db findMaster $cell]
      set_delay_line $block $feed [lindex $option 0] $delay_master
      set_delay_line $block $clock [lindex $option 1] $delay_master
      dict set chosen $key [list $cell {*}$option $feed_cell]
    }
  }
  estimate_parasitics -placement
  set final [queue_arrivals $groups FF]

  # Correct the leads still out of range, one change a macro and round, from
  # the measured lead and the steps seen above
  for {set round 0} {$round < 5} {incr round} {
    set changed 0
    dict for {name group} $groups {
      foreach macro [lindex $group 1] {
        lassign $macro inst clock registers feed
        set key [$inst getName]
        set lead [dict get $final lead $key]
        if {$lead >= $low && $lead <= $high} {
          continue
        }
        lassign [dict get $chosen $key] cell data_count clock_count feed_cell
        lassign [dict get $counts $key] - - data_step clock_step
        set options {}
        foreach other $drivers {
          lappend options [list [expr {$lead + [dict get $by_cell $other $key] - [dict get $by_cell $cell $key]}] \
            $other $data_count $clock_count $feed_cell]
          lappend options [list [expr {$lead + [dict get $by_feed $other $key] - [dict get $by_feed $feed_cell $key]}] \
            $cell $data_count $clock_count $other]
        }
        foreach change {-1 1} {
          lappend options [list [expr {$lead + $change * $data_step}] $cell [expr {$data_count + $change}] $clock_count $feed_cell]
          lappend options [list [expr {$lead - $change * $clock_step}] $cell $data_count [expr {$clock_count + $change}] $feed_cell]
        }
        set best ""
        foreach option $options {
          if {min([lindex $option 2], [lindex $option 3]) < 0} {
            continue
          }
          if {$best eq "" || abs([lindex $option 0] - $aim) < abs([lindex $best 0] - $aim)} {
            set best $option
          }
        }
        if {[lrange $best 1 end] eq [list $cell $data_count $clock_count $feed_cell]} {
          continue
        }
        lassign $best predicted cell data_count clock_count feed_cell
        $clock swapMaster [$db findMaster $cell]
        $feed swapMaster [$db findMaster $feed_cell]
        set_delay_line $block $feed $data_count $delay_master
        set_delay_line $block $clock $clock_count $delay_master
        dict set chosen $key [list $cell $data_count $clock_count $feed_cell]
        incr changed
      }
    }
    if {!$changed} {
      break
    }
    estimate_parasitics -placement
    set final [queue_arrivals $groups FF]
  }
  dict for {key choice} $chosen {
    lassign $choice cell data_count clock_count feed_cell
    puts [format "trunk: %s data line %d and %s, clock line %d and %s, lead %.1f ps at FF" \
      $key $data_count $feed_cell $clock_count $cell [dict get $final lead $key]]
  }
}

# Mean arrivals of each group's data registers, macro clocks and shared
# registers, and each macro's lead over the registers that write it
proc queue_arrivals {groups corner} {
  set result {}
  dict for {name group} $groups {
    lassign $group net macros control
    set control_values {}
    if {$control ne ""} {
      set control_values [lmap pin [lindex $control 1] {pin_arrival [get_pins $pin] $corner}]
      dict set result control $name [mean_of $control_values]
    }
    foreach macro $macros {
      lassign $macro inst driver registers
      set key [$inst getName]
      set values [lmap pin $registers {pin_arrival [get_pins $pin] $corner}]
      set clock [pin_arrival [get_pins "$key/wclk"] $corner]
      dict set result data $key [mean_of $values]
      dict set result clock $key $clock
      dict set result lead $key [expr {[mean_of [concat $values $control_values]] - $clock}]
    }
  }
  return $result
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Build the trees below the tap and queue leaves, and from each queue data
# buffer to its gates, with the tree builder. The gates are sinks of these
# trees and drive their registers directly. Without the list of nets the
# builder buffers the trunk again.
proc build_tap_trees {block leaves port options} {
  set nets {}
  dict for {name leaf} $leaves {
    lassign $leaf kind net entry
    if {$kind ne "partition"} {
      lappend nets [$net getName]
    }
    if {$kind eq "queue"} {
      foreach macro [dict get $entry macros] {
        set feed [$block findInst [[lindex $macro 0] getName]_data]
        lappend nets [[[$feed findITerm Y] getNet] getName]
      }
    }
  }

  # Add the other clocks' nets, which the list would leave unbuilt, such as
  # each partition's forwarded clock to its queue macros
  set root [[$block findBTerm $port] getNet]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL"} {
        set net [$bterm getNet]
      } else {
        set inst [$block findInst [file dirname $name]]
        set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm [file tail $name]] getNet]}]
      }
      if {$net ne "NULL" && $net ne $root} {
        lappend nets [$net getName]
      }
    }
  }
  puts "trunk: tree builder on [llength [lsort -unique $nets]] nets"
  clock_tree_synthesis -clk_nets [join [lsort -unique $nets]] {*}$options
}

# Size the driver of each column's branch point so that the partition pins
# arrive together at the slow corner. The columns fan out to different
# numbers of leaves. Each column takes the cell that comes closest to the
# latest column's fastest arrival.
proc tune_column_drivers {block leaves settings} {
  set db [ord::get_db]
  set drivers {}
  dict for {name leaf} $leaves {
    lassign $leaf kind net
    if {$kind eq "partition"} {
      set fanout [$block findInst [dict get $settings port]_${name}_0]
      dict set drivers $name [[[[$fanout findITerm A] getNet] getFirstOutput] getInst]
    }
  }
  set_propagated_clock [all_clocks]
  set arrivals {}
  foreach cell [dict get $settings column_drivers] {
    dict for {name driver} $drivers {
      $driver swapMaster [$db findMaster $cell]
    }
    estimate_parasitics -placement
    dict for {name driver} $drivers {
      dict set arrivals $name $cell [pin_arrival [get_pins $name/[dict get $settings port]] SS]
    }
  }
  set target 0.0
  dict for {name by_cell} $arrivals {
    set target [expr {max($target, [tcl::mathfunc::min {*}[dict values $by_cell]])}]
  }
  dict for {name driver} $drivers {
    set best ""
    dict for {cell arrival} [dict get $arrivals $name] {
      if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
        set best [list $cell $arrival]
      }
    }
    $driver swapMaster [$db findMaster [lindex $best 0]]
    puts [format "trunk: %s branch driver %s, pin at %.1f ps at SS" $name {*}$best]
  }
  estimate_parasitics -placement
}

# Delay the early leaves of the trunk until their arrivals at the slow corner
# meet: a partition counts with its pin's arrival plus the view's mean
# latency, a tap with the given share of its registers. Taps are also padded
# inside, net by net, with the pad procedures of the stock tree. A queue
# group is padded only at its leaf, which keeps its registers' lead over the
# macros, and at the buffer of its kept gates.
proc balance_clock_trunk {block leaves port share limit cell step passes} {
  set master [[ord::get_db] findMaster $cell]
  if {[info exists ::env(PARTITION_ARRIVAL)]} {
    source $::env(PARTITION_ARRIVAL)
  } else {
    source constraints/sut_port_arrival.tcl
  }
  set inside [dict get $partition_arrival SS $port]
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set ::pad_sinks {}
    set ::pad_children {}
    set ::pad_partitions {}
    set arrivals {}
    set tap_means {}
    dict for {name leaf} $leaves {
      lassign $leaf kind net
      if {$kind eq "partition"} {
        set pin [pin_arrival [get_pins [lindex [clock_sinks $net] 0 0]] SS]
        dict set arrivals $name [list [expr {$pin + $inside}] [expr {$limit - $pin}]]
      } elseif {$kind eq "tap"} {
        set ::pad_registers {}
        clock_arrivals $net $limit $inside
        set sorted [lsort -real $::pad_registers]
        dict set arrivals $name [list [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]] 1e9]
        lappend tap_means [mean_of $sorted]
      } else {
        dict set arrivals $name [list [mean_of [lmap pin [leaf_sinks $net] {pin_arrival [get_pins $pin] SS}]] 1e9]
        set kept [$block findInst [dict get [lindex $leaf 2] name]_kept]
        if {$kept ne "NULL"} {
          clock_arrivals [[$kept findITerm Y] getNet] $limit $inside
        }
      }
    }

    # Take the target from the partitions and taps. A queue group's write
    # registers stand where placement put them, up to 190 um from their
    # macro, and its mean is brought to the taps' mean instead.
    set target 0.0
    set latest ""
    set reach 0.0
    dict for {name leaf} $leaves {
      lassign [dict get $arrivals $name] arrival room
      if {[lindex $leaf 0] eq "partition"} {
        set reach [expr {max($reach, $arrival + max($room, 0.0))}]
      }
      if {[lindex $leaf 0] ne "queue" && $arrival > $target} {
        set target $arrival
        set latest $name
      }
    }

    # Hold the target to the latest partition at its pin limit. The
    # partitions cannot follow further, and with the latest tap's share as
    # the target the top's registers came 60 ps after the partitions' at SS.
    if {$target > $reach} {
      set target $reach
      set latest partitions
    }
    set queue_target [mean_of $tap_means]
    set added 0
    dict for {name leaf} $leaves {
      lassign $leaf kind net
      lassign [dict get $arrivals $name] arrival room
      if {$kind eq "tap"} {
        incr added [pad_net $block $net $target 0.0 $master $step]
        continue
      }
      set aim [expr {$kind eq "queue" ? $queue_target : $target}]
      set count [expr {int(floor(min($aim - $arrival, $room) / $step))}]
      if {$count > 0} {
        incr added [pad_driver $block $net $count $master]
      }
      if {$kind eq "queue"} {
        set kept [$block findInst [dict get [lindex $leaf 2] name]_kept]
        if {$kept ne "NULL"} {
          incr added [pad_net $block [[$kept findITerm Y] getNet] $target [expr {max($count, 0) * $step}] $master $step]
        }
      }
    }
    puts [format "trunk: balance pass %d, target %.1f ps at SS set by %s, %d buffers" $pass $target $latest $added]
    incr total $added
    if {$added == 0} {
      break
    }
  }
  puts "trunk: $total balance buffers"

  # Hold the balanced tree's buffers from repair. Setup repair swapped eight
  # trunk buffers to SLVT after the balance, which took 30 to 45 ps off the
  # arrivals at SS, more in the west, and put the partition pins 16 ps apart.
  set held [tree_buffers [[$block findBTerm $port] getNet]]
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  puts "trunk: [llength $held] clock buffers held from repair"
}

# Buffers and inverters below a clock net, through clock gates
proc tree_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[$inst findITerm CLK] ne "NULL" || [$inst findITerm Y] eq "NULL"} {
      continue
    } else {
      set output [[$inst findITerm Y] getNet]
      lappend buffers $inst
    }
    if {$output ne "NULL"} {
      lappend buffers {*}[tree_buffers $output]
    }
  }
  return $buffers
}

# Macro clock pins and register clock pins below a net, through buffers and
# clock gates
proc clock_sinks {net} {
  set macros {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[[$inst getMaster] isBlock]} {
      lappend macros $pin
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      lassign [clock_sinks [[$inst findITerm GCLK] getNet]] more_macros more_registers
      lappend macros {*}$more_macros
      lappend registers {*}$more_registers
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      lappend registers $pin
    } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
      lassign [clock_sinks [[$inst findITerm Y] getNet]] more_macros more_registers
      lappend macros {*}$more_macros
      lappend registers {*}$more_registers
    }
  }
  return [list $macros $registers]
}

# Register clock pins below a net
proc leaf_sinks {net} {
  return [lindex [clock_sinks $net] 1]
}

# Write each leaf's wire length along the trunk, its buffers and its arrival
# at the loaded corners
proc report_clock_trunk {block leaves port file} {
  set handle [open $file w]
  puts $handle [format "%-10s %-10s %10s %8s %10s %10s" leaf kind wire_um buffers SS_ps FF_ps]
  dict for {name leaf} $leaves {
    lassign $leaf kind net
    set length 0
    set buffers 0
    set current $net
    while {1} {
      set driver [$current getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set upstream [$input getNet]
      set from [$upstream getFirstOutput]
      if {$from eq "NULL"} {
        break
      }
      lassign [iterm_point $from] x1 y1
      lassign [iterm_point $input] x2 y2
      incr length [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
      incr buffers
      set current $upstream
    }
    set arrivals {}
    foreach corner {SS FF} {
      lappend arrivals [pin_arrival [get_pins "[[[$net getFirstOutput] getInst] getName]/Y"] $corner]
    }
    puts $handle [format "%-10s %-10s %10.1f %8d %10.1f %10.1f" $name $kind [expr {$length / 1000.0}] $buffers {*}$arrivals]
  }
  close $handle
}

# Registers clocked through a sink: one for a register, all behind a gate
proc registers_below {iterm} {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  set output [[$inst findITerm GCLK] getNet]
  return [expr {$output eq "NULL" ? 0 : [$output getITermCount] - 1}]
}

# Join each group under the given weight to the nearest heavier group within
# reach. A group farther out stays a tap of its own. Merged across the die, a
# lone register by the west pins stretched one tap over 216 um, and that
# tap's late registers set the balance target.
proc merge_small_groups {groups weight reach} {
  set large {}
  set small {}
  set far {}
  foreach group $groups {
    set total [tcl::mathop::+ 0 {*}[lmap item $group {lindex $item 2}]]
    lappend [expr {$total >= $weight ? "large" : "small"}] $group
  }
  if {![llength $large]} {
    return $groups
  }
  set centres [lmap group $large {weighted_centre $group}]
  foreach group $small {
    lassign [weighted_centre $group] x y
    set best 0
    set distance inf
    for {set index 0} {$index < [llength $centres]} {incr index} {
      lassign [lindex $centres $index] cx cy
      if {abs($cx - $x) + abs($cy - $y) < $distance} {
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        set best $index
      }
    }
    if {$distance <= $reach} {
      lset large $best [concat [lindex $large $best] $group]
    } else {
      lappend far $group
    }
  }
  return [concat $large $far]
}

proc weighted_centre {items} {
  set sx 0.0
  set sy 0.0
  set total 0
  foreach item $items {
    lassign $item x y weight
    set weight [expr {max($weight, 1)}]
    set sx [expr {$sx + $x * $weight}]
    set sy [expr {$sy + $y * $weight}]
    incr total $weight
  }
  return [list [expr {$sx / $total}] [expr {$sy / $total}]]
}

# Halve weighted items {x y weight payload} along the longer side of their
# box, at the weighted median, until each part holds at most the given
# weight and spans at most the given length
proc bisect_items {items weight span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set total [tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]]
  if {[llength $items] <= 1 || ($total <= $weight && max($width, $height) <= $span)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set sum 0
  set split 0
  foreach item $sorted {
    if {$sum + [lindex $item 2] / 2.0 > $total / 2.0 && $split > 0} {
      break
    }
    incr sum [lindex $item 2]
    incr split
  }
  set split [expr {min($split, [llength $sorted] - 1)}]
  return [concat [bisect_items [lrange $sorted 0 [expr {$split - 1}]] $weight $span] \
    [bisect_items [lrange $sorted $split end] $weight $span]]
}

# Split every clock gate over limit registers into copies for regions of
# them, as the split of the tree stage does, with copies named apart from
# that split's
proc split_gates_finer {block limit} {
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set sinks [lsearch -all -inline -not -exact [$output getITerms] [$inst findITerm GCLK]]
    if {![llength $sinks]} {
      continue
    }
    set groups [halve_sinks $sinks $limit]

    # Stand the gate itself among the registers it keeps. The split of the
    # tree stage leaves it where placement put it, up to 100 um away.
    lassign [centre_of [lmap iterm [lindex $groups 0] {$iterm getInst}]] x y
    place_centred $inst $x $y
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_part$index"]
      foreach pin {CLK ENA SE VDD VSS} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$copy findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "[$output getName]_part$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      lassign [centre_of [lmap iterm $group {$iterm getInst}]] x y
      place_centred $copy $x $y
      incr copies
    }
  }
  puts "trunk: clock gates split to $limit registers, $copies copies added"
}

# Branch point of a run of columns: the middle of its two halves' points
proc h_point {columns} {
  if {[llength $columns] == 1} {
    return [lindex $columns 0]
  }
  set half [expr {[llength $columns] / 2}]
  return [expr {([h_point [lrange $columns 0 [expr {$half - 1}]]] + [h_point [lrange $columns $half end]]) / 2}]
}

# Buffer the H from a branch point at x down to its columns, and return the
# net at each column's point
proc h_branches {block master port net columns first last x y spacing} {
  if {$last - $first == 1} {
    return [list $net]
  }
  set half [expr {($first + $last) / 2}]
  set result {}
  foreach {from to} [list $first $half $half $last] {
    set child [h_point [lrange $columns $from [expr {$to - 1}]]]
    set branch [trunk_line $block $master ${port}_h${from}_$to $net $x $y $child $y $spacing]
    lappend result {*}[h_branches $block $master $port $branch $columns $from $to $child $y $spacing]
  }
  return $result
}

# Buffer a straight or L-shaped line from a driver's point to an end point in
# equal steps of at most spacing um, with the last buffer at the end, and
# return its output net
proc trunk_line {block master prefix net x1 y1 x2 y2 spacing} {
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set count [expr {int(ceil($length / ($spacing * 1000.0)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {double($length) * $index / $count}]
    set first_leg [expr {abs($y2 - $y1)}]
    if {$along <= $first_leg} {
      set px $x1
      set py [expr {$y1 + ($y2 > $y1 ? 1 : -1) * $along}]
    } else {
      set px [expr {$x1 + ($x2 > $x1 ? 1 : -1) * ($along - $first_leg)}]
      set py $y2
    }
    lassign [free_point $block [expr {int($px)}] [expr {int($py)}]] px py
    set buffer [trunk_buffer $block $master ${prefix}_$index $px $py]
    [$buffer findITerm A] connect $net
    set net [[$buffer findITerm Y] getNet]
  }
  return $net
}

# Highest edge of the queue macros, with their halo
proc strip_top {block} {
  set top 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $::blocks} {
      set top [expr {max($top, [[$inst getBBox] yMax])}]
    }
  }
  return [expr {$top + int($::macro_halo * 1000) + 1000}]
}

# Nearest point to a point that lies in the core and off every macro and
# partition with its halo, searched on rings of growing size
proc free_point {block x y} {
  set halo [expr {int($::macro_halo * 1000) + 500}]
  set core [$block getCoreArea]
  if {![info exists ::trunk_boxes]} {
    set ::trunk_boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::trunk_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      }
    }
  }
  for {set ring 0} {$ring <= 100000} {incr ring 500} {
    foreach {sx sy} {0 0 1 0 -1 0 0 1 0 -1 1 1 -1 1 1 -1 -1 -1} {
      set px [expr {$x + $sx * $ring}]
      set py [expr {$y + $sy * $ring}]
      if {$px < [$core xMin] + 1000 || $px > [$core xMax] - 2000 || $py < [$core yMin] + 1000 || $py > [$core yMax] - 1000} {
        continue
      }
      set free 1
      foreach box $::trunk_boxes {
        lassign $box x1 y1 x2 y2
        if {$px >= $x1 && $px <= $x2 && $py >= $y1 && $py <= $y2} {
          set free 0
          break
        }
      }
      if {$free} {
        return [list $px $py]
      }
      if {$ring == 0} {
        break
      }
    }
  }
  error "trunk: no free point near ($x $y)"
}

# Place a clock buffer centred on a point, with an output net of its own
proc trunk_buffer {block master name x y} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  place_centred $buffer $x $y
  incr ::trunk_serial
  return $buffer
}

proc place_centred {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc centre_of {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}
