# Routing of the hold ECO's nets

source flow/common.tcl
source flow/$::env(LEVEL).tcl
source flow/closing.tcl
set out build/$design
set_thread_count $threads
read_db $out/$::env(INPUT)
set_routing_layers -signal $signal_min_layer-$top_layer -clock $clock_min_layer-$top_layer
set block [ord::get_db_block]

# Drop the last route's violations, which only a route of this session writes again
file delete -force $out/reports/eco_drc.rpt

# Destroy the wires of every net on the instances whose pins stopped an
# earlier try. The router can find a pin of an untouched cell without an
# access point (DRT-1231) once a new neighbour or a rerouted net takes it,
# and it then stops, many minutes into its iterations.
# The router prints the names as the database holds them, with escaped
# brackets, so they are split on spaces and not read as a Tcl list.
set stopped {}
if {[info exists ::env(CLEAR_INSTANCES)]} {
  foreach name [split [string trim $::env(CLEAR_INSTANCES)]] {
    if {$name ne ""} {
      lappend stopped $name
    }
  }
}
set cells {}
foreach name $stopped {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name in $::env(INPUT)"
  }
  lappend cells $inst
}

# Take up the cells within a micron of each one in its row as well, since
# their wires may hold the pin's last access point
set reach 1000
set near {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box yMin] == [$box yMin] && [$other_box xMax] >= [$box xMin] - $reach
        && [$other_box xMin] <= [$box xMax] + $reach} {
      lappend near $other
    }
  }
}
set destroyed 0
foreach inst $near {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
}
puts "eco: [llength $stopped] instances from earlier tries, [llength $near] cells near them, $destroyed more nets to route"

# Destroy the wires of the nets that a route left in violation
if {[info exists ::env(CLEAR_NETS)]} {
  set cleared_nets 0
  foreach name [split [string trim $::env(CLEAR_NETS)]] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: no net $name in $::env(INPUT)"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared_nets
    }
  }
  puts "eco: $cleared_nets nets in violation to route again"
}

# Count the nets that have pins to join and no wires
proc count_open_nets {block} {
  set open 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr open
    }
  }
  return $open
}

# Take up every signal wire on the last try, and route the whole block again
# on the new guides, where taking up the stopped pins' nets was not enough.
# Where the sessions left no net to route, every wire stays.
set all_wires [expr {[info exists ::env(ALL_WIRES)] && $::env(ALL_WIRES)}]
if {$all_wires && [count_open_nets $block] > 0} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: every signal wire taken up, $destroyed nets to route"
}

# Trim each signal pin wider than its layer's width to the track that runs
# through it. The top's fabric pins were drawn 24 nm wide on M3, whose wires
# are 18 nm and whose shapes must be rectangles: its route left 1,593 Rect
# Only violations, three at each of the 531 fabric pins on M3. The supply
# pins keep their shapes: the ninth pass trimmed its 504 M7 straps to 32 nm.
proc trim_pins {block} {
  set trimmed 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set width [$layer getWidth]
        if {[$layer getDirection] ne "VERTICAL" || [$box getDX] <= $width} {
          continue
        }
        lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
        set index [expr {int(ceil(double([$box xMin] + $width / 2 - $origin) / $step))}]
        set centre [expr {$origin + $index * $step}]
        if {$centre + $width / 2 > [$box xMax]} {
          continue
        }
        if {$centre eq ""} {
          continue
        }
        set bottom [$box yMin]
        set top [$box yMax]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer [expr {$centre - $width / 2}] $bottom [expr {$centre + $width / 2}] $top
        incr trimmed
      }
    }
  }
  return $trimmed
}

# Write the database as it is where every net kept its wires, as after an
# ECO of threshold-voltage swaps alone
set open_nets [count_open_nets $block]
puts "eco: [trim_pins $block] pins trimmed to their tracks"
if {$open_nets == 0} {
  write_db $out/$::env(OUTPUT)
  puts "eco: no net to route, wrote $out/$::env(OUTPUT)"
  exit
}

# Route the whole block globally for the guides of the new nets. The global
# router's incremental mode spent over 25 minutes in its maze router on the
# 2,976 nets of the partition's shift session, where a full route takes five.
# Only the new nets keep their guides, so overflow elsewhere is let stand.
set top_index [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach {layer adjustment} $routing_adjustments {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= $top_index} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $out/reports/eco_congestion.rpt

# Leave guides only on the nets to route. The router assigns tracks on every
# guide, and on a net that keeps its wires the new track wires lie beside the
# old ones: the third pass's route of 776 nets read 2.5 million violations.
set cleared 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getGuides]] == 0} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    incr cleared
  } else {
    incr unrouted
  }
}
puts "eco: guides taken off $cleared routed nets, $unrouted nets to route"

detailed_route \
  -droute_end_iter $route_end_iteration \
  -output_drc $out/reports/eco_drc.rpt \
  -verbose 1
write_db $out/$::env(OUTPUT)
puts "eco: wrote $out/$::env(OUTPUT)"
