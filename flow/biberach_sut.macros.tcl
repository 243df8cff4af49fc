# Partitions and queue macros of the top level

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_width [expr {[$core dx] / 1000.0}]
set core_height [expr {[$core dy] / 1000.0}]

# Find the partitions and each port's queue macros
set partitions {}
set queues {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {^u_port(\d)$} $name -> port]} {
    dict set partitions $port $inst
  } elseif {[regexp {^u_queue_ram(\d)\.} $name -> port]} {
    dict lappend queues $port $inst
  }
}
if {[dict size $partitions] != 4} {
  error "floorplan: expected four partitions, found [dict size $partitions]"
}

# Put the partitions in a row along the south edge, port 0 in the west,
# centred, with equal channels between them
set partition_width [expr {[[[dict get $partitions 0] getMaster] getWidth] / 1000.0}]
set partition_height [expr {[[[dict get $partitions 0] getMaster] getHeight] / 1000.0}]
set row_width [expr {4 * $partition_width + 3 * $channel_width}]
if {$row_width > $core_width} {
  error "floorplan: the partitions need $row_width um, the core is $core_width um wide"
}
set row_left [expr {$core_left + round(($core_width - $row_width) / 2 / 0.054) * 0.054}]
set spans {}
foreach port {0 1 2 3} {
  set x [expr {$row_left + $port * ($partition_width + $channel_width)}]
  place_macro -macro_name u_port$port -orientation R0 -location [list $x $core_bottom]
  dict set spans $port [list $x [expr {$x + $partition_width}]]
}

# Stand each port's four queue macros in a strip above the queue read pins
# at the west end of its partition. The kit's pins are on the west edge, so
# pairs face each other across a channel for the write registers. The
# partitions block M1 to M6, so every horizontal top-level wire along their
# row runs in the channel between them and the strip. At 4 um it overflowed
# by about 20,000 with the register port's broadcast and the queue read data.
set strip_bottom [expr {$core_bottom + $partition_height + $channel_width}]
foreach port {0 1 2 3} {
  set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $queues $port]]
  if {[llength $members] != 4} {
    error "floorplan: expected four queue macros for port $port, found [llength $members]"
  }
  set width [expr {[[[lindex $members 0] getMaster] getWidth] / 1000.0}]
  set x [expr {[lindex [dict get $spans $port] 0] + $macro_halo}]
  foreach inst $members orientation {MY R0 MY R0} gap [list $channel_width [expr {2 * $macro_halo}] $channel_width 0] {
    place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $strip_bottom]
    set x [expr {$x + $width + $gap}]
  }
}

# Put each MAC, clock and reset pin straight below its partition pin, on the
# same layer, and keep its net free of buffers. Each is then a wire of the
# core margin's length. Spread over the edge and buffered, these nets had to
# reach buffers in the channels under the partitions' blockage, and global
# routing overflowed by 107,000 along the south edge.
set aligned 0
foreach port {0 1 2 3} {
  set inst [dict get $partitions $port]
  set partition_bottom [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] != $partition_bottom} {
      continue
    }
    set geometry [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$geometry getTechLayer] getName]
    set width [expr {[$box dx] / 1000.0}]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set bterm [lindex [$net getBTerms] 0]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x 0] \
      -pin_size [list $width [expr {2 * $width}]] -force_to_die_boundary
    # Keep a net free of buffers only where the partition is its one load.
    # Each rst_txP_n also reaches the top's own reset synchronizer.
    if {[$net getITermCount] == 1} {
      $net setDoNotTouch 1
    }
    incr aligned
  }
}
puts "floorplan: $aligned pins placed below their partition pins"
foreach bterm [$block getBTerms] {
  if {[regexp {^(mac_tx|mac_rx|clk_tx|clk_rx|rst_tx|rst_rx)} [$bterm getName]] && [llength [$bterm getBPins]] == 0} {
    error "floorplan: [$bterm getName] does not lead straight to a pin on a partition's south edge"
  }
}

# Put each port's receive-transport pins on the north edge straight above
# the partition's own pins, on the same layer. Left to the pin placer, each
# port's 270 pins were packed into 7 to 9 um next to the nearest partition
# pins, and port 1's, kept west of the fabric span, overflowed a column of
# the second global route by 438.
set die_top [expr {[[$block getDieArea] yMax] / 1000.0}]
set receive_spans {}
foreach port {0 1 2 3} {
  set inst [dict get $partitions $port]
  set low ""
  set high ""
  foreach bterm [$block getBTerms] {
    if {![regexp "^rxt${port}_(.*)\$" [$bterm getName] -> rest]} {
      continue
    }
    set iterm [$inst findITerm rxt_$rest]
    if {$iterm eq "NULL"} {
      error "floorplan: [$bterm getName] has no pin rxt_$rest on [$inst getName]"
    }
    set box [$iterm getBBox]
    set geometry [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$geometry getTechLayer] getName]
    set width [expr {[$box dx] / 1000.0}]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $die_top] \
      -pin_size [list $width [expr {2 * $width}]] -force_to_die_boundary
    set low [expr {$low eq "" ? $x : min($low, $x)}]
    set high [expr {$high eq "" ? $x : max($high, $x)}]
  }
  dict set receive_spans $port [list $low $high]
}

# Give the fabric the north edge between port 1's and port 2's
# receive-transport pins, with a micron clear of each
set fabric_left [expr {[lindex [dict get $receive_spans 1] 1] + 1.0}]
set fabric_right [expr {[lindex [dict get $receive_spans 2] 0] - 1.0}]
puts [format "floorplan: receive pins above their partition pins, fabric span %.1f to %.1f um" $fabric_left $fabric_right]

# Order the fabric pins by bit slice, the four lanes' bit k side by side, with
# the lane tags, the handshake and the slot and destination credits in the middle, evenly over
# the fabric span.
# The pin placer had packed them one track apart in the middle of the span,
# in the order of their names, before any cell was placed.
set names {}
for {set bit 0} {$bit < 256} {incr bit} {
  if {$bit == 128} {
    for {set index 0} {$index < 32} {incr index} {
      lappend names "fab_tuser\[$index\]"
    }
    lappend names fab_tvalid fab_tready
    for {set port 0} {$port < 4} {incr port} {
      lappend names "fab_credit\[$port\]"
    }
    for {set index 0} {[$block findBTerm "fab_destination_credit\[$index\]"] ne "NULL"} {incr index} {
      lappend names "fab_destination_credit\[$index\]"
    }
  }
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend names "fab_tdata\[[expr {$lane * 256 + $bit}]\]"
  }
}
set pitch [expr {($fabric_right - $fabric_left) / [llength $names]}]
set position 0
# Draw each pin at its layer's wire width. At 24 nm on M3, whose wires are
# 18 nm and whose shapes must be rectangles, the sixth pass's route left
# three Rect Only violations at each of the 531 fabric pins there.
foreach name $names {
  set layer [lindex $vertical_pin_layers [expr {$position % 2}]]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0}]
  place_pin -pin_name $name -layer $layer -location [list [expr {$fabric_left + ($position + 0.5) * $pitch}] $die_top] \
    -pin_size [list $width [expr {2 * $width}]] -force_to_die_boundary
  incr position
}
puts "floorplan: [llength $names] fabric pins placed by bit slice"
