# Timing session of one level or both

source flow/common.tcl
set tool $::env(TOOL)
set corner $::env(CORNER)
# Give the top's SDC this corner's partition arrival for the MAC clocks, as
# the sign-off does. Without it the SDC takes the slow corner's, and the MAC
# outputs read 0.4 ps of hold missing at TT.
set ::env(SIGNOFF_CORNER) $corner
set top $::env(TOP)
set instances [expr {[info exists ::env(INSTANCES)] ? $::env(INSTANCES) : {}}]
set partition [expr {[llength $instances] ? $::env(PARTITION) : {}}]
set out $::env(OUT)
file mkdir $out

proc say {text} {
  puts "$::tool: $text"
  flush stdout
}

proc fail {text} {
  say "FAIL $text"
  exit 1
}

# Replace the corner in a path and insist on the file
proc corner_file {template what} {
  set path [string map [list \{CORNER\} $::corner] $template]
  if {![file readable $path]} {
    fail "$what $path is missing"
  }
  return $path
}

# Return a variable of a level's flow settings, read in an interpreter of its own
proc level_setting {level name} {
  set child [interp create]
  $child eval [list set ::env(FLOW_HOME) $::env(FLOW_HOME)]
  $child eval {source flow/common.tcl}
  $child eval [list source flow/$level.tcl]
  set value [$child eval [list set $name]]
  interp delete $child
  return $value
}

# List the macro views of the corner. A partition's own Liberty view is left
# out, since the flat netlist times the partition from its cells.
proc macro_views {} {
  if {[info exists ::env(MACRO_LIBS)]} {
    return [lmap template $::env(MACRO_LIBS) {corner_file $template "macro view"}]
  }
  set views [dict get [level_setting $::top macro_libs] $::corner]
  if {$::partition eq ""} {
    return $views
  }
  set blocks [level_setting $::top blocks]
  set kept [dict get [level_setting $::partition macro_libs] $::corner]
  foreach view $views {
    set block_view 0
    foreach block $blocks {
      if {[string match ${block}_*.lib [file tail $view]]} {
        set block_view 1
      }
    }
    if {!$block_view && $view ni $kept} {
      lappend kept $view
    }
  }
  return $kept
}

# Read the views of the corner. The first sets the units, ps and fF.
set cell_views [cell_libs $corner]
set macro_views [macro_views]
say "reading [llength $cell_views] cell and [llength $macro_views] macro views at $corner"
foreach file [concat $cell_views $macro_views] {
  read_liberty $file
}

# Read and link the netlists
if {$partition ne ""} {
  set partition_netlist [corner_file $::env(PARTITION_NETLIST) "partition netlist"]
  say "reading $partition_netlist"
  read_verilog $partition_netlist
}
set top_netlist [corner_file $::env(TOP_NETLIST) "netlist"]
say "reading $top_netlist"
read_verilog $top_netlist
if {[catch {link_design $top} message] || ![sta::network_is_linked]} {
  fail "can't link $top: $message"
}

# Check the partition copies, and that every other cell has a timing view
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne $partition || ![get_property $cell is_hierarchical]} {
    fail "$instance is not a linked copy of $partition"
  }
}
set physical_cells [expr {[info exists ::env(PHYSICAL_CELLS)] ? $::env(PHYSICAL_CELLS) : {TAPCELL_* FILLER* DECAP*}}]
set unknown {}
set physical 0
set leaves 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaves
  if {[get_property $cell liberty_cell] ne "NULL"} {
    continue
  }
  set name [get_property $cell ref_name]
  set matched 0
  foreach pattern $physical_cells {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {$matched} {
    incr physical
  } else {
    lappend unknown "[get_full_name $cell] ($name)"
  }
}
if {[llength $unknown]} {
  fail "[llength $unknown] cells have no timing view, such as [join [lrange $unknown 0 2] {, }]"
}
if {[llength $instances]} {
  say "linked $top with [llength $instances] copies of $partition, $leaves cells ($physical physical only)"
} else {
  say "linked $top, $leaves cells ($physical physical only)"
}

# Read the parasitics, each copy's under its instance
set top_spef [corner_file $::env(TOP_SPEF) "parasitics"]
say "reading $top_spef"
read_spef $top_spef
if {$partition ne ""} {
  set partition_spef [corner_file $::env(PARTITION_SPEF) "partition parasitics"]
  foreach instance $instances {
    say "reading $partition_spef for $instance"
    read_spef -path $instance $partition_spef
  }
}

# Check that every loaded driver is annotated, up to each of its loads
report_parasitic_annotation -report_unannotated > $out/annotation.txt
set handle [open $out/annotation.txt]
set section ""
set missing {}
set partial {}
while {[gets $handle line] >= 0} {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
    set section partial
  } elseif {$section eq "unannotated" && [string trim $line] ne ""} {
    lappend missing [string trim $line]
  } elseif {$section eq "partial" && [regexp {^ (\S+)} $line -> driver]} {
    lappend partial $driver
  }
}
close $handle
if {$section ne "partial"} {
  fail "no annotation figures in $out/annotation.txt"
}
set loaded {}
foreach name $missing {
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  }
}
say "parasitics: [llength $loaded] loaded drivers unannotated, [llength $partial] in part,\
  [expr {[llength $missing] - [llength $loaded]}] drivers without loads"
if {[llength $loaded] || [llength $partial]} {
  fail "parasitics miss [llength $loaded] loaded drivers and [llength $partial] in part, such as\
    [join [lrange [concat $loaded $partial] 0 2] {, }] (see $out/annotation.txt)"
}

# Read the constraints, with the clocks propagated unless told otherwise
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
set ::clock_tree_built [expr {$clocks eq "propagated"}]
set sdc [corner_file $::env(SDC) "constraints"]
say "reading $sdc with $clocks clocks"
read_sdc $sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Add what the partition's own constraints carry. The top's constraints time
# each copy by its Liberty view, so they hold neither the 10% derate on the
# partition's typical-only macros nor its crossing bounds.
if {$partition ne ""} {
  set typical_only [expr {[info exists ::env(TYPICAL_ONLY)] ? $::env(TYPICAL_ONLY) : {fakeram_256x128 fakeregfile_128x64}}]
  foreach name $typical_only {
    set cells [get_lib_cells -quiet */$name]
    if {[llength $cells]} {
      set_timing_derate -cell_delay -early 0.90 $cells
      set_timing_derate -cell_delay -late 1.10 $cells
      say "derating $name by 10%"
    } else {
      say "no view of $name loaded, so no derate for it"
    }
  }

  # Pair the clocks that reach each copy's clock pins
  set clock_pins [expr {[info exists ::env(PARTITION_CLOCKS)] ? $::env(PARTITION_CLOCKS) : {clk_fab clk_tx clk_rx}}]
  set pairs {}
  foreach instance $instances {
    set reached {}
    foreach pin $clock_pins {
      set loads [get_pins -quiet -of_objects [get_nets -quiet $instance/$pin] -filter "direction==input"]
      if {![llength $loads]} {
        fail "$instance/$pin drives no cell inside the partition"
      }
      foreach clock [get_property [lindex $loads 0] clocks] {
        if {[get_name $clock] ni $reached} {
          lappend reached [get_name $clock]
        }
      }
    }
    foreach launch $reached {
      foreach capture $reached {
        if {$launch ne $capture && [list $launch $capture] ni $pairs} {
          lappend pairs [list $launch $capture]
        }
      }
    }
  }

  # Bound each crossing with the value of the partition's own constraints
  if {[llength $pairs]} {
    set partition_sdc [corner_file $::env(PARTITION_SDC) "partition constraints"]
    set handle [open $partition_sdc]
    set text [read $handle]
    close $handle
    if {![regexp {set_max_delay\s+(\S+)\s+-ignore_clock_latency\s+-from\s+\[get_clocks \$launch\]} $text -> bound]} {
      fail "no crossing bound between the partition's clocks in $partition_sdc"
    }
    foreach pair $pairs {
      lassign $pair launch capture
      set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
      set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
    say "bounding [llength $pairs] clock crossings inside the partitions at $bound ps, without hold"
  }
}
