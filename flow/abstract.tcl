# Partition views for the top level

source flow/common.tcl
source flow/$::env(LEVEL).tcl
source flow/closing.tcl
source flow/clocks.tcl
set out build/$design
set corner $::env(CORNER)
set input [expr {[info exists ::env(INPUT)] ? $::env(INPUT) : "6_final.odb"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : $out}]
file mkdir $views
set_thread_count $threads
read_db $out/$input

# Load one corner alone, so each view keeps its own clock-to-output
define_corners $corner
foreach file [concat [cell_libs $corner] [dict get $macro_libs $corner]] {
  read_liberty $file
}

# Time the ports without the drivers, which the top level supplies itself
set abstract_view 1
set clock_tree_built 1
read_sdc $sdc_func

# Leave derating to the top level, which derates the whole partition
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fakeram_256x128]

# Estimate the wires of a global-route database, read a routed one's SPEF
if {$input eq "5_1_grt.odb"} {
  set_wire_values
  estimate_parasitics -global_routing
} else {
  read_spef $out/[file rootname $input].spef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# Turn each forwarded clock's two edge arcs into one combinational arc, so
# that the top level propagates the clock through the partition and its
# generated clock starts with the partition's insertion delay. The model
# writer gives a clock-to-output arc, which the timer does not follow.
proc combine_clock_arcs {file port} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    error "abstract: no pin $port in $file"
  }
  set end [group_end $text [string first "\{" $text $start]]

  # Take the rising output from the rising-edge arc, the falling output from
  # the falling-edge arc
  set groups {}
  set related ""
  set position $start
  while {[set open [string first "timing() \{" $text $position]] >= 0 && $open < $end} {
    set close [group_end $text [string first "\{" $text $open]]
    set arc [string range $text $open $close]
    regexp {related_pin : "([^"]+)";} $arc -> related
    regexp {timing_type : (\w+);} $arc -> type
    foreach table {cell_rise rise_transition cell_fall fall_transition} {
      set first [string first "$table\(" $arc]
      if {$first >= 0} {
        dict set groups $type $table [string range $arc $first [group_end $arc [string first "\{" $arc $first]]]
      }
    }
    set position $close
  }
  if {![dict exists $groups rising_edge cell_rise] || ![dict exists $groups falling_edge cell_fall]} {
    error "abstract: $port in $file has no rising and falling edge arcs"
  }
  set pin "pin(\"$port\") \{
      direction : output;
      capacitance : 0.0000;
      timing() \{
        related_pin : \"$related\";
        timing_sense : positive_unate;
        timing_type : combinational;
        [dict get $groups rising_edge cell_rise]
        [dict get $groups rising_edge rise_transition]
        [dict get $groups falling_edge cell_fall]
        [dict get $groups falling_edge fall_transition]
      \}
    \}"
  set handle [open $file w]
  puts -nonewline $handle [string replace $text $start $end $pin]
  close $handle
}

# Return the index of the brace that closes the group opened at index open
proc group_end {text open} {
  set depth 0
  set length [string length $text]
  for {set index $open} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" {incr depth}
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $index
        }
      }
    }
  }
  error "abstract: unbalanced braces"
}
foreach forwarded $forwarded_clocks {
  combine_clock_arcs $views/${design}_$corner.lib [lindex $forwarded 0]
}
puts "abstract: wrote $views/${design}_$corner.lib"

# Write the mean clock arrival at the registers of each clock, which the top
# level's port budgets count from
set handle [open $views/${design}_arrival_$corner.tcl w]
foreach clock [all_clocks] {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match fake* [[[$pin instance] cell] name]]} {
      set total [expr {$total + [pin_arrival $pin $corner]}]
      incr count
    }
  }
  if {$count > 0} {
    puts $handle [format "dict set partition_arrival %s %s %.1f" $corner [get_name $clock] [expr {$total / $count}]]
  }
}
close $handle
puts "abstract: wrote $views/${design}_arrival_$corner.tcl"

# Write the abstract once, with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "abstract: wrote $views/$design.lef"

  # Describe each supply strap on the pin layer as pieces one M5 pitch long.
  # The top's IR solver draws a block's current at the middle of each pin
  # rectangle, so a whole strap would carry the partition's current along
  # its own length to the middle, where in the partition it leaves the strap
  # for the M5 straps at every crossing.
  set piece [expr {[info exists grid_pitches] ? [dict get $grid_pitches M5] : 5.4}]
  set handle [open $views/$design.lef]
  set lines [split [read $handle] \n]
  close $handle
  set written {}
  set supply 0
  set layer ""
  set pieces 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set supply [expr {$pin in {VDD VSS}}]
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$supply && $layer eq $grid_pin_layer
              && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
              && $x1 - $x0 > $y1 - $y0} {
      set count [expr {max(1, round(($x1 - $x0) / $piece))}]
      set step [expr {($x1 - $x0) / $count}]
      for {set index 0} {$index < $count} {incr index} {
        set left [expr {$index == 0 ? $x0 : round(($x0 + $index * $step) / 0.004) * 0.004}]
        set right [expr {$index == $count - 1 ? $x1 : round(($x0 + ($index + 1) * $step) / 0.004) * 0.004}]
        lappend written [format "%sRECT  %s %s %s %s ;" $indent [format %.3f $left] $y0 [format %.3f $right] $y1]
        incr pieces
      }
      continue
    }
    lappend written $line
  }
  set handle [open $views/$design.lef w]
  puts -nonewline $handle [join $written \n]
  close $handle
  puts "abstract: supply straps written as $pieces pieces of about $piece um"
}
