# Floorplan

source flow/common.tcl
source flow/$::env(LEVEL).tcl
set out build/$design
set_thread_count $threads

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $out/1_synth.v
link_design $design
set db [ord::get_db]
set block [ord::get_db_block]

# Sum the cell area as placed, with every flop at its scan size
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set area [expr {[$scan getWidth] * [$scan getHeight] / 1.0e6}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Size a core of the set shape for the target utilization. Repair and taps
# add to the cells after this, so leave room for them.
set site_width 0.054
set row_height 0.27
set core_area [expr {($cell_area * $repair_growth + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / $height_per_width)}]
set core_width [expr {ceil($core_width / (2 * $site_width)) * 2 * $site_width}]
set core_height [expr {ceil($core_width * $height_per_width / (2 * $row_height)) * 2 * $row_height}]

# Take the outline that the level fixes, once its RTL is frozen
if {[info exists core_outline]} {
  puts [format "floorplan: core %.3f x %.3f um from the cells, %.3f x %.3f um fixed" $core_width $core_height {*}$core_outline]
  lassign $core_outline core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Place the macros
source flow/$::env(LEVEL).macros.tcl

# Give every tied pin a tie cell of its own, placed with its load. Synthesis
# maps all constants to one tie cell of each kind: at the top, a tie-high net
# reached 1,040 pins across the die, the queue macros' write masks among them,
# and in the partition a tie-low drove 20 pins with 442.9 ps of slew, which
# repair leaves alone on a constant net.
read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_*.lib*] 0]
repair_tie_fanout -separation 1 [join $tie_high /]
repair_tie_fanout -separation 1 [join $tie_low /]

# The new ties stand where the repair put them, off the rows and the grid,
# which the grid check counts as unconnected: leave them to global placement,
# which places them with the rest, each beside its one load
set ties 0
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
    incr ties
  }
}
puts "floorplan: $ties tie cells left to placement"

# Place the pins by the plan
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}
foreach entry $pin_plan {
  lassign $entry edge from to patterns
  set length [expr {$edge in {top bottom} ? $die_width : $die_height}]
  set names [ports_matching $patterns]
  set_io_pin_constraint -pin_names $names \
    -region [format "%s:%.3f-%.3f" $edge [expr {$from * $length}] [expr {$to * $length}]]
}
# Keep four tracks between pins of a layer. At one track the pin placer
# packed the partition's MAC transmit pins next to their registers, and the
# fifth pass's route left five shorts and a cut spacing among them, with the
# clock root's double spacing breaking against the pins beside clk_rx and
# clk_fab.
place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers -min_distance 4 -min_distance_in_tracks

# Insert taps, with the rows cut around the macros
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep cells out of the macro halos in global placement too, which does not
# follow the cut rows
set halo [expr {int($macro_halo * 1000)}]
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# Swap every flop for its scan twin, with the shift enable connected. The
# chains are stitched once the flops have places.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "floorplan: $swapped flops swapped for scan flops"

write_db $out/2_floorplan.odb
puts "floorplan: wrote $out/2_floorplan.odb"
