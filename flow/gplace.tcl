# Global placement and scan stitching

source flow/common.tcl
source flow/$::env(LEVEL).tcl
source flow/scan.tcl
source flow/clocks.tcl
set out build/$design
set_thread_count $threads
read_db $out/3_pdn.odb
read_views {SS FF}
read_sdc $sdc_func
set_wire_values
set_dont_use $dont_use
set block [ord::get_db_block]

# Place with the scan enable still open, so the chains follow the flops
global_placement -density $placement_density -pad_left 1 -pad_right 1

# Move each register that writes one queue macro to the macro pin it drives,
# and one shared by several to the middle of their pins, for legalization in
# the channel beside them. Placed by their fan-in, one macro's 64 data
# registers stood up to 190 um away, which put 104 ps of skew on the trunk's
# queue leaf.
if {[info exists queue_macro_pattern]} {
  set loads {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $queue_macro_pattern [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set register [driving_register [$iterm getNet]]
      if {$register ne "" && ![string match ICG* [[$register getMaster] getName]]} {
        dict lappend loads $register [$iterm getBBox]
      }
    }
  }
  dict for {register boxes} $loads {
    set x 0
    set y 0
    foreach box $boxes {
      incr x [$box xCenter]
      incr y [$box yCenter]
    }
    $register setLocation [expr {$x / [llength $boxes]}] [expr {$y / [llength $boxes]}]
  }
  puts "gplace: [dict size $loads] queue write registers moved to their macro pins"
}

# Move each register that drives an output of the set pattern to its pin,
# inside the core, for legalization beside it. Placed by their fan-in, the
# destination credit registers of port 0 stood by its queue writer, about
# 300 um from their pins in the middle of the north edge, and missed the
# 450 ps output budget by 20.4 ps at the eleventh pass's global route.
if {[info exists output_register_pattern]} {
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match $output_register_pattern [$bterm getName]]} {
      continue
    }
    set register [driving_register [$bterm getNet]]
    if {$register eq ""} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]
    $register setLocation $x $y
    incr moved
  }
  puts "gplace: $moved output registers moved to their pins"
}

# Find each chain's head net, at its scan input, and its tail pin: the scan
# output, or the scan input of the partition that the chain runs on into
set heads {}
set tails {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  lappend heads $net
  if {$scan_tail eq "port"} {
    lappend tails [$block findBTerm "scan_out\[$index\]"]
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend tails $iterm
    }
  }
}
if {[llength $tails] != $scan_chains} {
  error "gplace: found [llength $tails] scan chain tails, expected $scan_chains"
}
stitch_scan_chains $heads $tails $scan_tail $clock_order $synchronizer_patterns

# Connect the new cells to the supplies
global_connect

write_db $out/4_1_gplace.odb
puts "gplace: wrote $out/4_1_gplace.odb"
