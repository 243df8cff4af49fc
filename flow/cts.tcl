# Clock trees, then setup and hold repair

source flow/common.tcl
source flow/$::env(LEVEL).tcl
source flow/closing.tcl
source flow/report.tcl
source flow/clocks.tcl
source flow/clock_trunk.tcl
source flow/scan_reorder.tcl
source flow/stage_reports.tcl
set out build/$design
set_thread_count $threads
read_db $out/4_place.odb
read_views {SS FF}
read_sdc $sdc_func
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_min_layer-$top_layer -clock $clock_min_layer-$top_layer
set block [ord::get_db_block]

# Estimate clock wires on M5, where the trees are routed, since the kit's
# estimate uses a lower layer with about 2.7 times the resistance
set_wire_rc -clock -layer $clock_wire_layer

# Split the large clock gates, so that each copy drives a short tree
split_clock_gates $block $clock_gate_fanout
detailed_placement

# Take the memories' clock pins off the trees. The tree builder would put
# them on a tree of their own, balanced apart from the registers that write
# them.
set memory_clocks [detach_memory_clocks $block]

# Build the trees from the settings of the level. A level with a planned
# trunk builds it first and leaves only the trees below its leaves to the
# tree builder.
set tree_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -dont_use_dummy_load]
if {[info exists clock_macro_cluster_size]} {
  lappend tree_options -macro_clustering_size $clock_macro_cluster_size \
    -macro_clustering_max_diameter $clock_macro_cluster_diameter
}
if {[info exists clock_trunk]} {
  set trunk_leaves [build_clock_trunk $block $memory_clocks $clock_trunk]
  detailed_placement
  tune_column_drivers $block $trunk_leaves $clock_trunk
  build_tap_trees $block $trunk_leaves [dict get $clock_trunk port] $tree_options
} else {
  clock_tree_synthesis {*}$tree_options
}
set_propagated_clock [all_clocks]

# Move far sinks onto nearer leaves
move_far_sinks $block $clock_cluster_diameter

# Reorder the scan chains along the leaves of the trees
reorder_scan_chains $block
estimate_parasitics -placement

# Hang each memory's clock pin on the tree above the leaf that clocks the
# registers feeding it, so the memory clock leads those registers and their
# data meets the memory's hold time with fewer buffers. The trunk has hung
# the queue macros on leaves of their own and sets their lead here, without
# derates.
if {[info exists clock_trunk]} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  tune_queue_leaves $block $trunk_leaves $clock_trunk
} else {
  attach_memory_clocks $block $memory_clocks
  estimate_parasitics -placement
}

# Tap each forwarded clock so that it reaches the top level's macros about
# when the partition's registers see their clock
foreach forwarded $forwarded_clocks {
  tap_forwarded_clock $block {*}$forwarded
}
estimate_parasitics -placement
repair_clock_nets

# Delay the port clocks that reach the level's pins ahead of the trunk's
# clock in scan shift. Each line goes in at its port, above the memories and
# the forwarded clock's tap. It comes after the first tap, because until then
# the forwarded clock's output buffer hangs on the tree's root with a long
# wire that slows the registers by about 50 ps. The forwarded clocks are then
# tapped again on the delayed tree, without derates, since the first tap
# measured the registers with that wire on the root.
if {[info exists clock_trunk_arrival]} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach port $clock_delay_ports {
    insert_delay_line $block $port $clock_delay_reference [dict get $clock_trunk_arrival SS] \
      $clock_delay_cell $clock_buffers
  }
  detailed_placement
  estimate_parasitics -placement
  foreach forwarded $forwarded_clocks {
    tap_forwarded_clock $block {*}$forwarded
  }
  estimate_parasitics -placement
  foreach port [concat $clock_delay_reference $clock_delay_ports] {
    foreach corner {SS FF} {
      puts [format "cts: %s registers' mean %.1f ps at %s" $port [port_register_mean $block $port $corner] $corner]
    }
  }
  foreach port $clock_delay_ports {
    report_delay_line $block $port {SS FF}
  }
}

# Pad the early branches where the level asks for it, once the long clock
# wires are buffered. Timing derates are left out here and come back with
# the SDC below.
if {[info exists clock_pad]} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  if {[info exists clock_trunk]} {
    balance_clock_trunk $block $trunk_leaves {*}$clock_pad
  } else {
    pad_clock_tree $block {*}$clock_pad
  }
}
detailed_placement
if {[info exists clock_trunk]} {
  estimate_parasitics -placement
  report_clock_trunk $block $trunk_leaves [dict get $clock_trunk port] $out/reports/cts_trunk.txt
}

# Take the port budgets from the built tree
set ::clock_tree_built 1
read_sdc $sdc_func
report_memory_clocks $block $memory_clocks $out/reports/cts_memory_clocks.txt

# Time the scan shift paths with the functional clocks, so that hold repair
# also covers the chains
unset_case_analysis [get_ports scan_en]

# Repair setup, then hold with a margin at both corners
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization 90
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_utilization 90 -max_buffer_percent 20
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization 90
detailed_placement
check_placement -verbose
global_connect

# Report and write
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_placed cts $out
report_hold cts $out
report_clocks cts $out
write_db $out/5_cts.odb
puts "cts: wrote $out/5_cts.odb"
