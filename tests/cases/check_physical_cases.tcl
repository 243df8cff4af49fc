# Databases for the physical check test

# Read the kit
set platform $env(FLOW_HOME)/platforms/asap7
set case $env(CASE)
set output $env(OUTPUT)
proc um {value} {
  return [expr {round($value * 1000)}]
}

# Move the macro nearest the core's east edge of a built level so that it
# stands 20 um off that edge
if {$case eq "moved_macro"} {
  read_db $env(DATABASE)
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set east ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ($east eq "" || [[$inst getBBox] xMax] > [[$east getBBox] xMax])} {
      set east $inst
    }
  }
  set box [$east getBBox]
  puts "case: move [$east getName] to 20 um from the core's east edge"
  $east setPlacementStatus PLACED
  $east setLocation [expr {[$core xMax] - [um 20] - ([$box xMax] - [$box xMin])}] [$box yMin]
  $east setPlacementStatus FIRM
  write_db $output
  exit
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# Partition of 80 um by 164.16 um of core with a replay macro at each side.
# Each case changes one figure from the clean one.
set core_height 164.16
set east_gap 0.0
set logic 1000
set slvt 300
set flops 1000
set holds 330
switch $case {
  clean {}
  outline {set core_height 132.03}
  crowded {set flops 17000}
  wide_channel {set east_gap 20.0}
  hold_share {set holds 1000}
  no_hold {set holds 0}
  slvt_share {set slvt 1500}
  partition_port {}
  default {
    puts "case: unknown case $case"
    exit 1
  }
}
puts "case: $case"
set handle [open [file rootname $output].v w]
puts $handle "module sut_port ();\nendmodule"
close $handle
read_verilog [file rootname $output].v
link_design sut_port
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 84.32 [expr {$core_height + 4.32}]] \
  -core_area [list 2.16 2.16 82.16 [expr {$core_height + 2.16}]]
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# Place the replay macros on the south edge, pins facing inwards
foreach name {west east} orient {MY R0} {
  set inst [odb::dbInst_create $block [$db findMaster fakeram_256x128] u_replay_$name]
  set x [expr {$name eq "west" ? [$core xMin] : [$core xMax] - [um $east_gap] - [um 16.72]}]
  $inst setOrient $orient
  $inst setLocation $x [$core yMin]
  $inst setPlacementStatus FIRM
}

# Add cells by count, all on one spot. The SLVT fill and decap would break
# the SLVT share if the check counted them.
proc add_cells {prefix master count} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cell [[ord::get_db] findMaster $master]
  for {set index 1} {$index <= $count} {incr index} {
    set inst [odb::dbInst_create $block $cell $prefix$index]
    $inst setLocation [expr {[$core xMin] + [um 20]}] [expr {[$core yMin] + [um 100]}]
    $inst setPlacementStatus PLACED
  }
}
add_cells logic_ NAND2xp5_ASAP7_75t_L $logic
add_cells fast_ NAND2xp5_ASAP7_75t_SL $slvt
add_cells flop_ DFFHQNx1_ASAP7_75t_L $flops
add_cells hold HB1xp67_ASAP7_75t_L $holds
add_cells tap_ TAPCELL_ASAP7_75t_L 200
add_cells fill_ FILLER_ASAP7_75t_SL 3000
add_cells decap_ DECAPx10_ASAP7_75t_SL 2000

# Take a port to the east macro's pin and, unbuffered, to a gate as well.
# The test names that macro a partition.
if {$case eq "partition_port"} {
  set net [odb::dbNet_create $block wdata]
  set port [odb::dbBTerm_create $net wdata]
  $port setIoType INPUT
  [[$block findInst u_replay_east] findITerm {wd_in[0]}] connect $net
  [[$block findInst logic_1] findITerm A] connect $net
}
write_db $output
puts "case: wrote $output"
