# Hold ECO on the routed database, one mode a session
#
# The third pass repaired with repair_timing under the router's incremental
# mode. The resizer then timed on global-route estimates, not on the extracted
# wires: it read -14.8 ps at the first iteration and +5.2 ps at the end with
# no buffer added. The legalizer also moved routed cells (414 um in all), and
# the detailed router's first pass reached 2.5 million violations. Here each
# endpoint that misses the margin on extracted wires gets a delay cell of its
# own in front of it, the unchanged cells are locked while the new ones are
# legalized, and only the nets of new cells are routed again.

source flow/common.tcl
source flow/$::env(LEVEL).tcl
source flow/closing.tcl
source flow/report.tcl
source flow/stage_reports.tcl
set out build/$design
set mode $::env(MODE)
set corners $::env(CORNERS)
set session ${mode}_[join $corners _]
set_thread_count $threads
read_db $out/$::env(INPUT)

# With one corner loaded, the top's SDC takes that corner's partition arrival
# for the MAC clocks, as the sign-off does. With both, it takes the slow one,
# which shows about 55 ps of hold missing at the MAC outputs at FF that
# neither the partition nor the sign-off sees.
if {[llength $corners] == 1} {
  set ::env(SIGNOFF_CORNER) $corners
}
read_views $corners

# Time on the wires extracted in a session of their own. The SDC comes after
# them, since its port budgets count from the register nearest the mean clock
# arrival, which the parasitics move: read before them, the top's fabric
# inputs counted from a register 96 ps later than the mean at SS.
foreach corner $corners {
  read_spef -corner $corner $out/$::env(SPEF)
}
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $sdc_shift : $sdc_func}]
set_dont_use $dont_use
set_routing_layers -signal $signal_min_layer-$top_layer -clock $clock_min_layer-$top_layer
set block [ord::get_db_block]
if {$corners eq {SS FF}} {
  report_hold eco_${mode}_before $out
} else {
  report_checks -path_delay min -group_path_count 5 -digits 1 > $out/reports/eco_${session}_before_hold_paths.txt
}

# The kit's delay cells, shortest first. The rule against fractional drives
# bars them from synthesis and from the partition's repair; an ECO names them.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set eco_margin 5.0
set setup_reserve 30.0
set first_delay 30.0
set max_chain 3

proc pin_slack {pin delay {relation -to}} {
  set worst ""
  foreach path [find_timing_paths $relation $pin -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Number the new cells after the flow's own hold buffers, so that the share
# of hold buffers counts them
set next 0
foreach inst [$block getInsts] {
  if {[regexp {^hold([0-9]+)$} [$inst getName] -> index]} {
    set next [expr {max($next, $index + 1)}]
  }
}

# Note every instance, where it stands and what it is
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

set endpoints {}
set hold_paths [expr {$mode in {setup slew clock} ? {} : [find_timing_paths -path_delay min -slack_max $eco_margin -group_path_count 10000 -endpoint_path_count 1]}]
foreach path $hold_paths {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {![dict exists $endpoints $name]} {
    dict set endpoints $name [list $pin [get_property $path slack]]
  }
}
puts "eco: $session, [dict size $endpoints] endpoints under $eco_margin ps of hold"

# Every later session also keeps the func mode's setup slack at SS, which
# the func session at SS writes, since a delay cell on a D pin slows its func
# path too. A session without SS counts a cell's slow delay as 2.5 times its
# delay at its own corner.
set func_setup {}
set writes_setup [expr {$mode eq "func" && "SS" in $corners}]
set delay_scale [expr {"SS" in $corners ? 1.0 : 2.5}]
if {!$writes_setup && $mode ni {setup slew clock}} {
  set handle [open $out/reports/eco_func_setup.txt]
  foreach {name slack} [read $handle] {
    if {![dict exists $func_setup $name] || $slack < [dict get $func_setup $name]} {
      dict set func_setup $name $slack
    }
  }
  close $handle
}

# Room left for setup at an endpoint, in this mode and in func
proc setup_room {pin name before} {
  set now [pin_slack $pin max]
  if {$now eq ""} {
    set now 1e6
  }
  set room $now
  if {[dict exists $::func_setup $name]} {
    set room [expr {min($room, [dict get $::func_setup $name] - $::delay_scale * ($before - $now))}]
  }
  return $room
}

# Swap the single-load cells on an endpoint's shortest path to the regular
# threshold voltage first, from the endpoint back. The flavours share one
# layout but their implant layer, so a swap needs no placement or routing,
# where a delay cell takes a route of the whole block: the fifth pass's ECO
# route and this pass's first one stopped with DRT-1231 on registers that
# were not touched.
proc flavour_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(L|SL|R)$} $master -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}
# An endpoint at swap_floor or more, with or without swaps, keeps no delay
# cell. The extracted timing here read the sign-off's hold to a tenth of a
# picosecond (-102.3 ps at SS in the fifth pass, +3.8 against +3.9 ps at
# rxt_data[250] in the sixth), and a delay cell costs a route of the whole
# block, which at the top takes over ten minutes an iteration. In the
# partition that route stopped with DRT-1231 on untouched registers in every
# try of the fifth and eighth passes (the eighth: two delay cells for shift
# hold at FF of +1.3 and +1.9 ps, 863 and 812 violations after the first two
# iterations of a try), where only a route of every wire remains, about two
# hours. The floor is 1.0 ps at both levels: ten times the step between this
# timing and the sign-off's.
set swap_floor 1.0
set swapped 0
dict for {name entry} $endpoints {
  lassign $entry pin slack
  set setup_before [pin_slack $pin max]
  if {$setup_before eq ""} {
    set setup_before 1e6
  }
  set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
  set cells {}
  foreach point [lreverse [get_property $path points]] {
    set path_pin [get_property $point pin]
    if {[get_property $path_pin direction] ne "output"} {
      continue
    }
    set iterm [lindex [sta::sta_to_db_pin $path_pin] 0]
    if {$iterm eq "NULL" || ![string match *dbITerm $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[llength [flavour_of [$master getName]]] == 0 || [$master isSequential]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] != 2} {
      continue
    }
    lappend cells [$inst getName]
  }
  set count 0
  foreach inst_name $cells {
    set now [pin_slack $pin min]
    if {$now eq "" || $now >= $eco_margin} {
      break
    }
    set old_master [[[$block findInst $inst_name] getMaster] getName]
    lassign [flavour_of $old_master] base flavour
    if {$flavour eq "R"} {
      continue
    }
    replace_cell $inst_name ${base}R
    if {[pin_slack $pin min] <= $now || [setup_room $pin $name $setup_before] < $setup_reserve} {
      replace_cell $inst_name $old_master
      continue
    }
    incr count
  }
  incr swapped $count
  set now [pin_slack $pin min]
  if {$count > 0} {
    puts [format "eco: %s %.1f -> %.1f ps with %d cells swapped to RVT" $name $slack $now $count]
  }
  if {$now ne "" && $now >= $swap_floor} {
    dict unset endpoints $name
  } else {
    dict set endpoints $name [list $pin $now]
  }
}
puts "eco: $session, $swapped cells swapped to RVT, [dict size $endpoints] endpoints left for delay cells"

# Setup session: swap the cells on each missing endpoint's longest path to
# SLVT, slowest arc first, where the hold through the cell keeps the margin.
# Like the RVT swaps for hold, these need no placement or routing.
if {$mode eq "setup"} {
  set setup_target 5.0
  set setup_swaps 0
  # Take the endpoints by name, since a swap frees the timer's paths
  set setup_names {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    lappend setup_names [list [get_full_name $pin] [get_property $pin is_port]]
  }
  puts "eco: $session, [llength $setup_names] endpoints under $setup_target ps of setup"
  foreach entry $setup_names {
    lassign $entry name is_port
    set pin [expr {$is_port ? [get_ports $name] : [get_pins $name]}]
    set slack [pin_slack $pin max]
    if {$slack eq "" || $slack >= $setup_target} {
      continue
    }
    set arcs {}
    set previous ""
    foreach point [get_property [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0] points] {
      set arrival [get_property $point arrival]
      set path_pin [get_property $point pin]
      if {[get_property $path_pin direction] eq "output" && $previous ne ""} {
        lappend arcs [list [expr {$arrival - $previous}] $path_pin]
      }
      set previous $arrival
    }
    set count 0
    foreach arc [lsort -real -decreasing -index 0 $arcs] {
      set now [pin_slack $pin max]
      if {$now >= $setup_target} {
        break
      }
      set path_pin [lindex $arc 1]
      set iterm [lindex [sta::sta_to_db_pin $path_pin] 0]
      if {$iterm eq "NULL" || ![string match *dbITerm $iterm]} {
        continue
      }
      set inst [$iterm getInst]
      set old_master [[$inst getMaster] getName]
      lassign [flavour_of $old_master] base flavour
      if {$base eq "" || $flavour eq "SL" || [string match ICG* $old_master]} {
        continue
      }
      replace_cell [$inst getName] ${base}SL
      set hold [pin_slack $path_pin min -through]
      if {[pin_slack $pin max] <= $now || ($hold ne "" && $hold < $eco_margin)} {
        replace_cell [$inst getName] $old_master
        continue
      }
      incr count
    }
    incr setup_swaps $count
    puts [format "eco: %s setup %.1f -> %.1f ps with %d cells swapped to SLVT" $name $slack [pin_slack $pin max] $count]
  }
  puts "eco: $session, $setup_swaps cells swapped to SLVT, worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
}

set inserted 0
set left {}
dict for {name entry} $endpoints {
  lassign $entry pin slack
  set setup_before [pin_slack $pin max]
  if {$setup_before eq ""} {
    set setup_before 1e6
  }
  set room [setup_room $pin $name $setup_before]
  if {$room < $setup_reserve + $first_delay} {
    lappend left [format "%s hold %.1f setup room %.1f" $name $slack $room]
    continue
  }

  # Place one delay cell beside the endpoint
  set term [$block findBTerm $name]
  foreach object [sta::sta_to_db_pin $pin] {
    if {$object ne "NULL"} {
      set term $object
      break
    }
  }
  # Place the cell of an output port at the port's driver. At the pins, the
  # 256 cells of the receive data outputs overflowed the north edge.
  if {[string match *dbITerm $term]} {
    lassign [$term getAvgXY] found x y
  } else {
    lassign [[[$term getNet] getFirstOutput] getAvgXY] found x y
  }
  # Chain more cells in front of the first where the largest one is not
  # enough: in shift mode the crossings' first stages missed by up to 102 ps
  # at SS, HB4xp67 gives about 67, and two left three of them at -2.5 ps
  set load $pin
  set chain {}
  while {[llength $chain] < $max_chain} {
    set cell hold$next
    incr next
    insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $load \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name $cell -net_name ${cell}_net
    # The command may number the name it was given: take the new driver of
    # the load's net and name it as the flow's hold buffers
    set load_term [lindex [sta::sta_to_db_pin $load] 0]
    if {$load_term eq "NULL"} {
      set load_term $term
    }
    set driver [[[$load_term getNet] getFirstOutput] getInst]
    if {[$driver getName] ne $cell} {
      $driver rename $cell
    }
    incr inserted
    lappend chain $cell

    # Size it up until the margin is met, keeping the setup reserve
    set chosen [lindex $delay_cells 0]
    set short 0
    foreach master [lrange $delay_cells 1 end] {
      set now [pin_slack $pin min]
      if {$now eq "" || $now >= $eco_margin} {
        break
      }
      replace_cell $cell $master
      if {[setup_room $pin $name $setup_before] < $setup_reserve} {
        replace_cell $cell $chosen
        set short 1
        break
      }
      set chosen $master
    }
    set now [pin_slack $pin min]
    if {$short || $now eq "" || $now >= $eco_margin
        || [setup_room $pin $name $setup_before] < $setup_reserve + $first_delay} {
      break
    }
    set load [get_pins $cell/A]
  }
  puts [format "eco: %s %.1f -> %.1f ps with %d cells, setup room %.1f ps" $name $slack [pin_slack $pin min] [llength $chain] [setup_room $pin $name $setup_before]]
}
foreach line $left {
  puts "eco: left, setup too short: $line"
}
puts "eco: $session, $inserted delay cells"

# Slew session: buffer and size the nets over the slew and capacitance
# limits on the extracted wires. The sixth pass's top routed with 131 pins
# over the 320 ps limit at SS, on nets that its global-route repair had
# left within its margin: long register-port and configuration nets across
# the four partitions, and BUFx2 and delay-cell drivers of 70 to 140 um nets.
# Each driver of a pin over the limit is first swapped to SLVT, which needs
# no route: the eighth pass's partition routed with one pin over, 330.2 ps at
# SS at the BUFx2 that an SDFHx1 scan flop drives beside its chain's next
# SI, and the SLVT flop brought it under the limit. The partition then stops
# there, since a buffer costs it a route of the whole block, which stopped
# with DRT-1231 in every try (see swap_floor); the top goes on to buffer and
# size with 5% margin.
# Worst slew at the loads of a net, and at the inputs of a cell
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
proc input_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set worst [expr {max($worst, [net_slew [get_nets -of_objects $pin]])}]
  }
  return $worst
}

# Database location of a pin, and of a net's driver (a cell pin or a port)
proc pin_location {pin} {
  set term [lindex [sta::sta_to_db_pin $pin] 0]
  lassign [$term getAvgXY] found x y
  return [list $x $y]
}
proc driver_location {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver]} {
    return [pin_location $driver]
  }
  set port [get_ports -of_objects $net]
  set box [[[ord::get_db_block] findBTerm [get_full_name $port]] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Put a buffer named PREFIX and the first free number at (x, y) in dbu in
# front of the given loads, and return its name and the loads' new net. The
# command may number the name that it was given.
proc eco_buffer {master loads x y prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst $prefix$index] ne "NULL"} {
    incr index
  }
  set cell $prefix$index
  insert_buffer -buffer_cell $master -load_pins $loads \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name $cell -net_name ${cell}_net
  set net [[lindex [sta::sta_to_db_pin [lindex $loads 0]] 0] getNet]
  set driver [[$net getFirstOutput] getInst]
  if {[$driver getName] ne $cell} {
    $driver rename $cell
  }
  return [list $cell $net]
}

if {$mode eq "slew"} {
  set slew_before [sta::max_slew_violation_count]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set slew_swaps 0
  foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      lassign [flavour_of [get_property $inst ref_name]] base flavour
      if {$flavour in {L R}} {
        replace_cell [get_full_name $inst] ${base}SL
        incr slew_swaps
      }
    }
  }
  puts "eco: $session, slew violations $slew_before -> [sta::max_slew_violation_count] with $slew_swaps drivers swapped to SLVT"

  # The eighth pass's top kept 32 pins over the limit after the swaps, on 12
  # nets of 50 to 170 um that its global-route repair had passed. There
  # repair_design timed without the extracted wires (EST-0027, wire load
  # models) and added no buffer. Here each driver left is sized up on the
  # extracted wires instead, and a net that no size brings 10% under the
  # limit is split, to 5% under it: its RC dominates (BUFx24 left 482 ps of
  # 572 ps on one).
  if {$design ne "sut_port"} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set slew_report [sta::redirect_string_end]
    set slew_nets {}
    foreach line [split $slew_report \n] {
      if {![regexp {^(\S+)\s+(\S+)\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name limit]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        continue
      }
      set net_name [get_full_name [get_nets -of_objects $pin]]
      if {![dict exists $slew_nets $net_name] || $limit < [dict get $slew_nets $net_name]} {
        dict set slew_nets $net_name $limit
      }
    }

    # Size each driver up within its family, smallest area first, to 10%
    # under the limit: a sized cell moves in legalization and its net is
    # routed again, and the ninth pass's BUFx4 sized for 298 ps read
    # 322.3 ps after that route
    set split {}
    dict for {net_name limit} $slew_nets {
      set net [get_nets $net_name]
      set target [expr {0.90 * $limit}]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      set old_master ""
      if {[llength $driver]} {
        set inst [get_cells -of_objects $driver]
        set old_master [get_property $inst ref_name]
      }
      if {![regexp {^(.*x)[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $old_master -> family]} {
        lappend split $net_name [expr {0.95 * $limit}]
        continue
      }
      set upstream_before [input_slew $inst]
      set candidates {}
      foreach cell [get_lib_cells */${family}*_ASAP7_75t_SL] {
        set cell_name [get_name $cell]
        if {[regexp "^${family}\[0-9p\]+f?_ASAP7_75t_SL\$" $cell_name]} {
          lappend candidates [list $cell_name [get_property $cell area]]
        }
      }
      set old_area [get_property [get_lib_cells */$old_master] area]
      set sized 0
      foreach candidate [lsort -unique -real -index 1 $candidates] {
        lassign $candidate cell_name area
        if {$area <= [lindex $old_area 0]} {
          continue
        }
        replace_cell [get_full_name $inst] $cell_name
        if {[net_slew $net] <= $target && [input_slew $inst] <= max($target, $upstream_before)} {
          set sized 1
          break
        }
      }
      if {$sized} {
        puts [format "eco: %s sized %s -> %s, slew %.0f ps" $net_name $old_master $cell_name [net_slew $net]]
      } else {
        replace_cell [get_full_name $inst] $old_master
        lappend split $net_name [expr {0.95 * $limit}]
      }
    }

    # Split the rest: a buffer at the middle of a single load's wire, or at
    # the centre of the loads over the target
    foreach {net_name target} $split {
      set net [get_nets $net_name]
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set far {}
      set x 0
      set y 0
      foreach load $loads {
        if {[get_property $load slew_max] > $target} {
          lappend far $load
          lassign [pin_location $load] load_x load_y
          set x [expr {$x + $load_x}]
          set y [expr {$y + $load_y}]
        }
      }
      if {[llength $far] == 0} {
        continue
      }
      set x [expr {$x / [llength $far]}]
      set y [expr {$y / [llength $far]}]
      if {[llength $loads] == 1} {
        lassign [driver_location $net] driver_x driver_y
        set x [expr {($x + $driver_x) / 2}]
        set y [expr {($y + $driver_y) / 2}]
      }
      set cell [lindex [eco_buffer BUFx6f_ASAP7_75t_SL $far $x $y slew_split] 0]
      puts [format "eco: %s split, %d of %d loads on %s at (%.1f, %.1f)" $net_name [llength $far] [llength $loads] $cell [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr inserted
    } elseif {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  puts "eco: $session, slew violations $slew_before -> [sta::max_slew_violation_count] before the new nets are routed, $inserted new and $resized resized cells"
  incr inserted $resized
}

# Clock session: register clock pins over 90% of the specification's
# clock-slew limit (60 ps at the typical corner), net by net. Where half the
# net's registers or more are over, its driver goes to SLVT, and if that is
# not enough one buffer at the centre of its loads takes them all. Single
# pins get a buffer halfway along the wire from the driver: half the wire
# has a quarter of its RC, and the buffer's delay roughly makes up the half
# of the wire delay that it saves, so the register's clock moves little.
# The partition's placement leaves one receive FIFO write register
# (fifo_write_data[114]) 80 um from the rest of its clock leaf, with no
# other leaf of its tree within 40 um for flow/clocks.tcl to move it to
# (71.0 ps at TT), and the top's staging slots' clock gates drive eight
# registers each, up to 74.4 ps at TT. Buffers are of the tree's threshold
# voltage.
set clock_slew_limit 60.0
set clock_slew_buffer BUFx4_ASAP7_75t_L
if {$mode eq "clock"} {
  set clock_target [expr {0.9 * $clock_slew_limit}]
  set clock_swaps 0
  set clock_nets {}
  foreach pin [all_registers -clock_pins] {
    # A macro's clock pin is no register's: the memories hang on the tree
    # above its leaves on purpose (flow/clocks.tcl)
    if {[[[[lindex [sta::sta_to_db_pin $pin] 0] getInst] getMaster] isBlock]} {
      continue
    }
    if {[get_property $pin slew_max] > $clock_target} {
      dict lappend clock_nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  puts [format "eco: %s, %d register clock pins over %.1f ps on %d nets" $session \
    [llength [concat {*}[dict values $clock_nets]]] $clock_target [dict size $clock_nets]]
  dict for {net_name pins} $clock_nets {
    set net [get_nets $net_name]
    # Where half the net's registers or more are over, first the driver to
    # SLVT, which needs no route and moves the clock of every register on
    # the net alike: the top's staging slots' clock gates (ICGx5, the
    # largest) put out about 53 ps into their eight registers
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] && 2 * [llength $pins] >= [llength $loads]} {
      set inst [get_cells -of_objects $driver]
      set old_master [get_property $inst ref_name]
      lassign [flavour_of $old_master] base flavour
      if {$flavour in {L R}} {
        set before_worst [net_slew $net]
        replace_cell [get_full_name $inst] ${base}SL
        if {[net_slew $net] < $before_worst} {
          incr clock_swaps
          puts [format "eco: %s driver %s to SLVT, slew %.1f -> %.1f ps" $net_name $old_master $before_worst [net_slew $net]]
        } else {
          replace_cell [get_full_name $inst] $old_master
        }
      }
    }
    # Then, where half the net's registers or more are still over, one
    # buffer at the centre of all of them takes the whole net, so that they
    # keep one clock; otherwise a buffer halfway along the wire of each pin
    # still over
    set over {}
    foreach pin $pins {
      if {[get_property $pin slew_max] > $clock_target} {
        lappend over $pin
      }
    }
    if {[llength $over] > 1 && 2 * [llength $over] >= [llength $loads]} {
      set x 0
      set y 0
      foreach load $loads {
        lassign [pin_location $load] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      set x [expr {$x / [llength $loads]}]
      set y [expr {$y / [llength $loads]}]
      set worst [net_slew $net]
      lassign [eco_buffer $clock_slew_buffer $loads $x $y clock_slew] cell load_net
      $load_net setSigType CLOCK
      incr inserted
      puts [format "eco: %s clock slew %.1f ps at %d of %d registers, %s at (%.1f, %.1f) takes them all" $net_name \
        $worst [llength $over] [llength $loads] $cell [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      continue
    }
    foreach pin $over {
      set slew [get_property $pin slew_max]
      if {$slew <= $clock_target} {
        continue
      }
      lassign [pin_location $pin] x y
      lassign [driver_location $net] driver_x driver_y
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
      lassign [eco_buffer $clock_slew_buffer $pin $x $y clock_slew] cell load_net
      # The new wire is part of the clock tree: route it on the clock layers
      $load_net setSigType CLOCK
      incr inserted
      puts [format "eco: %s clock slew %.1f ps, %s at (%.1f, %.1f) on %s" [get_full_name $pin] $slew $cell \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] $net_name]
    }
  }
  puts "eco: $session, $clock_swaps drivers swapped to SLVT, $inserted clock buffers"
}

# Keep the func setup slack of every endpoint near its limit for the shift
# session
if {$writes_setup} {
  set handle [open $out/reports/eco_func_setup.txt w]
  foreach path [find_timing_paths -path_delay max -slack_max 300 -group_path_count 1000000 -endpoint_path_count 1] {
    puts $handle [format "{%s} %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $handle
}

# Legalize the new cells alone, a site clear of their neighbours. Abutted,
# a delay cell can take the last access point of a register's SE pin, and
# the router then stops with DRT-1231 many minutes in: the fifth pass's ECO
# route stopped so on two receive FIFO and framer registers, and the fourth
# pass's on a third.
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend new_cells $inst
    continue
  }
  # A cell sized to another footprint is legalized with the new ones
  set master [lindex [dict get $before $name] 1]
  set now_master [[$inst getMaster] getName]
  if {$master ne $now_master && [lindex [flavour_of $master] 0] ne [lindex [flavour_of $now_master] 0]} {
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# Pad the database instances themselves: a list of their names goes through
# the timer's pattern match, which takes an escaped bracket as two backslashes
foreach inst $new_cells {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}

# Destroy the wires of every net on a new, moved or changed instance, so that
# the router takes them up again
set touched {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location master
    set now_master [[$inst getMaster] getName]
    set same_layout [expr {[lindex [flavour_of $master] 0] ne "" && [lindex [flavour_of $master] 0] eq [lindex [flavour_of $now_master] 0]}]
    if {$location eq [$inst getLocation] && ($master eq $now_master || $same_layout)} {
      continue
    }
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# Also destroy the wires on the cells that abut a changed one in its row. A
# new neighbour can take a pin's last access point, and the router then stops
# (DRT-1231) on a net that kept its wires: the partition's first ECO route
# stopped so in its third pass, on the scan enable of a receive FIFO register.
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    dict lappend rows [lindex [$inst getLocation] 1] $inst
  }
}
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  foreach other [dict get $rows [lindex [$inst getLocation] 1]] {
    set near [$other getBBox]
    if {$other eq $inst || [$near xMax] < [$box xMin] || [$near xMin] > [$box xMax]} {
      continue
    }
    incr neighbours
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "eco: $session, [llength $changed] changed cells, $neighbours abutting cells"
# Stop before destroying more than the new cells can account for
if {[dict size $touched] > 12 * $inserted + 100} {
  error "eco: $session would route [dict size $touched] nets again for $inserted new cells"
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $session, [dict size $touched] nets to route again"
global_connect

# Leave the new nets unrouted. The last session's database is routed by
# flow/eco_route.tcl, since each route of the whole block costs three passes
# of the router over every region.
write_db $out/$::env(OUTPUT)
puts "eco: wrote $out/$::env(OUTPUT), its new nets unrouted"
