# Floorplan faults for the check test

read_db $env(DATABASE)
set block [ord::get_db_block]
set core [$block getCoreArea]

# Find the replay macro at the west edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [[$inst getBBox] xMin] == [$core xMin]} {
    set west $inst
  }
}

switch $env(FAULT) {
  moved_macro {
    puts "fault: move [$west getName] 5 um east"
    $west setPlacementStatus PLACED
    lassign [$west getLocation] x y
    $west setLocation [expr {$x + 5000}] $y
    $west setPlacementStatus FIRM
  }
  unmirrored_macro {
    puts "fault: turn [$west getName] so its pins face the core edge"
    $west setPlacementStatus PLACED
    $west setOrient R0
    $west setPlacementStatus FIRM
  }
  pin_side {
    puts "fault: put mac_tx_valid on the north edge"
    set die [$block getDieArea]
    place_pin -pin_name mac_tx_valid -layer M5 -pin_size {0.024 0.024} \
      -location [list [expr {[$die dx] / 4000.0}] [expr {[$die yMax] / 1000.0}]] -force_to_die_boundary
  }
}
write_db $env(OUTPUT)
